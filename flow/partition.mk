PARTITION_BUILD := $(BUILD)/partition
PARTITION_ORFS := $(abspath $(PARTITION_BUILD))/orfs
PARTITION_THREADS := 6
PARTITION_STAGE = mkdir -p $(PARTITION_BUILD)/logs && \
	/usr/bin/time -f "$(notdir $@) %e s" -a -o $(PARTITION_BUILD)/runtimes.txt \
	openroad -exit -no_init -threads $(PARTITION_THREADS) -log $(PARTITION_BUILD)/logs/$(basename $(notdir $@)).log

# DFFHQx4 has no scan twin, so synthesis keeps to DFFHQN flops, which the scan stage swaps for SDFH.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PARTITION_FLOW := flow/partition/settings.tcl
PARTITION_SDC := $(wildcard constraints/lds_partition.*.sdc)

.PHONY: partition-synth partition-floorplan partition-place partition-report partition-floorplan-check floorplan-check

partition-synth: $(PARTITION_BUILD)/1_synth.v
partition-floorplan: $(PARTITION_BUILD)/2_3_scan.odb
partition-place: $(PARTITION_BUILD)/3_place.odb

# SYNTHESIS
# ORFS tracks the sources itself, and the copies keep its time stamps, so an unchanged netlist starts nothing downstream.
$(PARTITION_BUILD)/1_synth.v: flow/partition/config.mk $(wildcard rtl/*.v rtl/*.vh) constraints/lds_partition.func.sdc
	mkdir -p $(PARTITION_BUILD)
	/usr/bin/time -f "$(notdir $@) %e s" -a -o $(PARTITION_BUILD)/runtimes.txt \
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/partition/config.mk) WORK_HOME=$(PARTITION_ORFS) \
		NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" synth
	cp -p $(PARTITION_ORFS)/results/asap7/lds_partition/base/1_2_yosys.v $@
	cp -p $(PARTITION_ORFS)/reports/asap7/lds_partition/base/synth_stat.txt $(PARTITION_BUILD)/1_synth_stat.txt

# FLOORPLAN, POWER GRID AND SCAN
$(PARTITION_BUILD)/2_1_floorplan.odb: $(PARTITION_BUILD)/1_synth.v flow/partition/floorplan.tcl $(PARTITION_FLOW)
	$(PARTITION_STAGE) flow/partition/floorplan.tcl

$(PARTITION_BUILD)/2_2_pdn.odb: $(PARTITION_BUILD)/2_1_floorplan.odb flow/partition/pdn.tcl $(PARTITION_FLOW)
	$(PARTITION_STAGE) flow/partition/pdn.tcl

$(PARTITION_BUILD)/2_3_scan.odb: $(PARTITION_BUILD)/2_2_pdn.odb flow/partition/scan.tcl flow/common/scan_swap.tcl $(PARTITION_FLOW)
	$(PARTITION_STAGE) flow/partition/scan.tcl

# PLACEMENT
$(PARTITION_BUILD)/3_1_global_place.odb: $(PARTITION_BUILD)/2_3_scan.odb flow/partition/global_place.tcl \
		flow/partition/open.tcl flow/common/scan_stitch.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/global_place.tcl

$(PARTITION_BUILD)/3_place.odb: $(PARTITION_BUILD)/3_1_global_place.odb flow/partition/detail_place.tcl \
		flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/detail_place.tcl

# REPORTS AND CHECKS
partition-report: $(PARTITION_BUILD)/3_place.odb
	for mode in func bist shift; do \
		REPORT_MODE=$$mode openroad -exit -no_init -threads $(PARTITION_THREADS) \
			-log $(PARTITION_BUILD)/logs/report_$$mode.log flow/partition/report.tcl || exit 1; \
	done
	SLVT_DB=$< openroad -exit -no_init scripts/slvt_share.tcl | tee $(PARTITION_BUILD)/reports/slvt_share.txt

partition-floorplan-check: $(PARTITION_BUILD)/3_place.odb
	CHECK_DB=$< CHECK_TARGETS=flow/partition/targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl

floorplan-check: partition-floorplan-check
