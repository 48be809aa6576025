CHECKS_BUILD := $(BUILD)/checks
CHECKS_TOP_OUT := $(BUILD)/signoff/lds_top
CHECKS_PARTITION_OUT := $(BUILD)/signoff/lds_partition
CHECKS_PARTITION_DB := $(BUILD)/partition/6_final.odb
CHECKS_TOP_DB := $(BUILD)/top/6_final.odb
CHECKS_PARTITION_SPEF := $(BUILD)/partition/6_final.spef
CHECKS_TOP_SPEF := $(BUILD)/top/6_final.spef
CHECKS_PARTITION_VIEWS := $(BUILD)/partition/views
CHECKS_TOP_VIEWS := $(BUILD)/top/views
CHECKS_CORNERS := slow fast typical
CHECKS_LIBRARIES := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks scan-check-partition scan-check-top flat-timing ir-sum targets-report liberty-check

checks: scan-check-partition scan-check-top flat-timing ir-sum targets-report liberty-check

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

# LIBERTY VIEWS AGAINST THEIR LAYOUT
# The top's sign-off takes the partition's Liberty as given, and no sign-off judges a view against its layout. Each
# level and corner is a session of its own; a failed one does not stop the rest.
liberty-check:
	rm -rf $(CHECKS_BUILD)/liberty
	mkdir -p $(CHECKS_BUILD)/liberty
	status=0; \
	for corner in $(CHECKS_CORNERS); do \
		LIBERTY_CORNER=$$corner LIBERTY_DB=$(CHECKS_PARTITION_DB) LIBERTY_SPEF=$(CHECKS_PARTITION_SPEF) \
			LIBERTY_SDC=constraints/lds_partition.views.sdc LIBERTY_VIEW=$(CHECKS_PARTITION_VIEWS)/lds_partition_$$corner.lib \
			LIBERTY_MACROS="$(CHECKS_LIBRARIES)/fakeram7_256x32.lib" \
			openroad -exit -no_init scripts/liberty_check.tcl > $(CHECKS_BUILD)/liberty/partition_$$corner.rpt 2>&1 || status=1; \
		LIBERTY_CORNER=$$corner LIBERTY_DB=$(CHECKS_TOP_DB) LIBERTY_SPEF=$(CHECKS_TOP_SPEF) \
			LIBERTY_SDC=constraints/lds_top.views.sdc LIBERTY_VIEW=$(CHECKS_TOP_VIEWS)/lds_top_$$corner.lib \
			LIBERTY_MACROS="$(CHECKS_LIBRARIES)/fakeregfile_64x64.lib $(CHECKS_PARTITION_VIEWS)/lds_partition_$$corner.lib" \
			openroad -exit -no_init scripts/liberty_check.tcl > $(CHECKS_BUILD)/liberty/top_$$corner.rpt 2>&1 || status=1; \
	done; \
	for report in $(CHECKS_BUILD)/liberty/*.rpt; do \
		echo "$$report: $$(grep -h '^LIBERTY CHECK' $$report || echo 'no verdict, see the report')"; \
	done; \
	exit $$status
