CHECKS_BUILD := $(BUILD)/checks
CHECKS_TOP_OUT := $(BUILD)/signoff/lds_top
CHECKS_PARTITION_OUT := $(BUILD)/signoff/lds_partition
CHECKS_PARTITION_DB := $(BUILD)/partition/6_final.odb
CHECKS_TOP_DB := $(BUILD)/top/6_final.odb

.PHONY: checks scan-check-partition scan-check-top flat-timing ir-sum targets-report

checks: scan-check-partition scan-check-top flat-timing ir-sum targets-report

# SCAN SHIFT
scan-check-partition:
	SCAN_BUILD=$(CHECKS_BUILD)/scan_partition \
		tests/scan/scan_shift.sh partition $(CHECKS_PARTITION_OUT)/layout/final.v

scan-check-top:
	SCAN_BUILD=$(CHECKS_BUILD)/scan_top \
		tests/scan/scan_shift.sh top $(CHECKS_TOP_OUT)/layout/final.v $(CHECKS_PARTITION_OUT)/layout/final.v

# FLAT TIMING
flat-timing:
	FLAT_TOP_OUT=$(CHECKS_TOP_OUT) FLAT_PARTITION_OUT=$(CHECKS_PARTITION_OUT) FLAT_BUILD=$(CHECKS_BUILD)/flat_timing \
		sta -no_init -exit scripts/flat_timing.tcl

# IR DROP ACROSS THE LEVELS
ir-sum:
	python3 scripts/ir_sum.py --top $(CHECKS_TOP_OUT) --partition $(CHECKS_PARTITION_OUT)

# TARGETS OUTSIDE SIGN-OFF
# SLVT share, utilization, outline, macro and pin placement, chains and routing layers of the final databases
targets-report:
	mkdir -p $(CHECKS_BUILD)/targets
	set -o pipefail; SLVT_DB=$(CHECKS_PARTITION_DB) openroad -exit -no_init scripts/slvt_share.tcl | tee $(CHECKS_BUILD)/targets/partition_slvt.rpt
	set -o pipefail; SLVT_DB=$(CHECKS_TOP_DB) openroad -exit -no_init scripts/slvt_share.tcl | tee $(CHECKS_BUILD)/targets/top_slvt.rpt
	set -o pipefail; CHECK_DB=$(CHECKS_PARTITION_DB) CHECK_TARGETS=flow/partition/targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl \
		| tee $(CHECKS_BUILD)/targets/partition_floorplan.rpt
	set -o pipefail; CHECK_DB=$(CHECKS_TOP_DB) CHECK_TARGETS=flow/top/targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl \
		| tee $(CHECKS_BUILD)/targets/top_floorplan.rpt
