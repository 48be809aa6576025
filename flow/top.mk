TOP_BUILD := build/top
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_THREADS := 4
TOP_OPENROAD := taskset -c 0-3 openroad -threads $(TOP_THREADS) -no_init -exit

# DFFHQx4 has no scan twin, so synthesis must not use it. The platform sets DONT_USE_CELLS
# itself, so the whole list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TOP_ORFS := taskset -c 0-3 $(MAKE) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	ABSTRACT_DIR=$(CURDIR)/$(TOP_BUILD)/abstract NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="$(TOP_DONT_USE)"

# The partition's databases give the abstract once they exist. Pointing this at an empty folder gives the stand-in.
TOP_PARTITION_BUILD ?= build/partition

TOP_STAGE_ENV := PLATFORM_DIR=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) \
	ABSTRACT_DIR=$(TOP_BUILD)/abstract TOP_THREADS=$(TOP_THREADS)

.PHONY: top-abstract top-synth top-floorplan top-pdn top-scan top-place top-report top-congestion top-floorplan-check

# Runs one stage script and keeps its log and time.
define top_stage
mkdir -p $(TOP_BUILD)/logs
$(TOP_STAGE_ENV) /usr/bin/time -f "$(1) %e s %M kB" -a -o $(TOP_BUILD)/runtimes.txt \
	$(TOP_OPENROAD) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(1).log 2>&1
endef

# PARTITION ABSTRACT
$(TOP_BUILD)/abstract/lds_partition_ports.v: rtl/lds_partition.v rtl/lds_params.vh
	mkdir -p $(@D)
	yosys -q -p "read_verilog -Irtl -lib rtl/lds_partition.v; write_verilog -blackboxes $@"

$(TOP_BUILD)/abstract/lds_partition.lef: flow/top/abstract.tcl $(TOP_BUILD)/abstract/lds_partition_ports.v \
		$(wildcard $(TOP_PARTITION_BUILD)/[0-9]*.odb)
	$(TOP_STAGE_ENV) PARTITION_BUILD=$(TOP_PARTITION_BUILD) PARTITION_PORTS=$(TOP_BUILD)/abstract/lds_partition_ports.v \
		PARTITION_WIDTH=172.8 PARTITION_HEIGHT=86.4 \
		$(TOP_OPENROAD) flow/top/abstract.tcl > $(TOP_BUILD)/abstract.log 2>&1

top-abstract: $(TOP_BUILD)/abstract/lds_partition.lef

# SYNTHESIS
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/abstract/lds_partition.lef flow/top/config.mk constraints/lds_top.func.sdc \
		$(wildcard rtl/*.v) rtl/lds_params.vh
	$(TOP_ORFS) synth
	cp $(TOP_BUILD)/orfs/results/asap7/lds_top/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/lds_top/base/synth_stat.txt $(TOP_BUILD)/1_synth_stat.txt

top-synth: $(TOP_BUILD)/1_synth.v

# PHYSICAL STAGES
TOP_SETTINGS := flow/top/settings.tcl $(TOP_BUILD)/abstract/lds_partition.lef

$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v flow/top/floorplan.tcl $(TOP_SETTINGS) constraints/lds_top.func.sdc
	$(call top_stage,floorplan)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl
	$(call top_stage,pdn)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb flow/top/scan.tcl flow/common/scan_swap.tcl
	$(call top_stage,scan)

$(TOP_BUILD)/5_global_place.odb: $(TOP_BUILD)/4_scan.odb flow/top/global_place.tcl flow/common/scan_stitch.tcl
	$(call top_stage,global_place)

$(TOP_BUILD)/6_detail_place.odb: $(TOP_BUILD)/5_global_place.odb flow/top/detail_place.tcl
	$(call top_stage,detail_place)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/6_detail_place.odb
top: top-place

# REPORTS
TOP_MODES := func bist shift
top-report: $(TOP_BUILD)/6_detail_place.odb flow/top/report.tcl
	for mode in $(TOP_MODES); do \
		$(TOP_STAGE_ENV) TOP_STAGE=6_detail_place TOP_MODE=$$mode \
			$(TOP_OPENROAD) flow/top/report.tcl > $(TOP_BUILD)/logs/report_$$mode.log 2>&1 || exit 1; \
	done
	SLVT_DB=$(TOP_BUILD)/6_detail_place.odb $(TOP_OPENROAD) scripts/slvt_share.tcl \
		> $(TOP_BUILD)/reports/6_detail_place_slvt.rpt; status=$$?; \
		cat $(TOP_BUILD)/reports/6_detail_place_slvt.rpt; exit $$status
	cat $(TOP_BUILD)/reports/6_detail_place_*.summary.rpt

# A trial global route of the placed design for the load at the centre cut; it writes no database.
top-congestion: $(TOP_BUILD)/6_detail_place.odb flow/top/congestion.tcl
	$(TOP_STAGE_ENV) $(TOP_OPENROAD) flow/top/congestion.tcl > $(TOP_BUILD)/logs/congestion.log 2>&1
	cat $(TOP_BUILD)/reports/6_detail_place_centre_cut.rpt

# FLOORPLAN CHECK
top-floorplan-check: $(TOP_BUILD)/6_detail_place.odb flow/top/targets.tcl scripts/check_floorplan.tcl
	CHECK_TARGETS=flow/top/targets.tcl CHECK_DB=$(TOP_BUILD)/6_detail_place.odb \
		$(TOP_OPENROAD) scripts/check_floorplan.tcl > $(TOP_BUILD)/reports/floorplan_check.rpt; status=$$?; \
		cat $(TOP_BUILD)/reports/floorplan_check.rpt; exit $$status
