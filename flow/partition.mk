PARTITION_BUILD := $(BUILD)/partition
PARTITION_ORFS := $(abspath $(PARTITION_BUILD))/orfs
PARTITION_THREADS := 8
PARTITION_CPUS := 6-13
PARTITION_OPENROAD = taskset -c $(PARTITION_CPUS) openroad -exit -no_init -threads $(PARTITION_THREADS)
PARTITION_STAGE = mkdir -p $(PARTITION_BUILD)/logs && \
	/usr/bin/time -f "$(notdir $@) %e s" -a -o $(PARTITION_BUILD)/runtimes.txt \
	$(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/$(basename $(notdir $@)).log

# DFFHQx4 has no scan twin, so synthesis keeps to DFFHQN flops, which the scan stage swaps for SDFH.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

PARTITION_FLOW := flow/partition/settings.tcl flow/partition/fences.tcl
PARTITION_VIEWS := $(PARTITION_BUILD)/views
PARTITION_LIBS := $(foreach corner,slow fast typical,$(PARTITION_VIEWS)/lds_partition_$(corner).lib)

# The bank macro has no layout in the kit, so it stays an empty cell in the GDS and is judged by its LEF.
PARTITION_PLATFORM := $(FLOW_HOME)/platforms/asap7
PARTITION_LEFS := $(PARTITION_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PARTITION_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PARTITION_PLATFORM)/lef/fakeram7_256x32.lef
PARTITION_GDS := $(foreach vt,R L SL,$(PARTITION_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
PARTITION_GDS_EMPTY := fakeram7_256x32
# The stages read the mode constraints; the views constraints only the timing views.
PARTITION_SDC := $(filter-out %.views.sdc,$(wildcard constraints/lds_partition.*.sdc))

.PHONY: partition-synth partition-floorplan partition-place partition-cts partition-route partition-eco partition-tune partition-patch partition-final \
	partition-views partition-pictures partition-all partition-report partition-report-final partition-floorplan-check floorplan-check

partition-synth: $(PARTITION_BUILD)/1_synth.v
partition-floorplan: $(PARTITION_BUILD)/2_3_scan.odb
partition-place: $(PARTITION_BUILD)/3_place.odb
partition-cts: $(PARTITION_BUILD)/4_cts.odb
partition-route: $(PARTITION_BUILD)/5_2_route.odb
partition-eco: $(PARTITION_BUILD)/5_3_eco.odb
partition-tune: $(PARTITION_BUILD)/5_4_tune.odb
partition-patch: $(PARTITION_BUILD)/5_5_patch.odb
partition-final: $(PARTITION_BUILD)/6_final.gds
partition-views: $(PARTITION_VIEWS)/lds_partition.lef $(PARTITION_LIBS)
partition-pictures: $(PARTITION_BUILD)/lds_partition_congestion.png $(PARTITION_BUILD)/lds_partition_layout.png
partition-all: partition-final partition-views partition-pictures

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

# CLOCK TREE
$(PARTITION_BUILD)/4_cts.odb: $(PARTITION_BUILD)/3_place.odb flow/partition/cts.tcl flow/partition/timing.tcl \
		flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/cts.tcl

# ROUTING
$(PARTITION_BUILD)/5_1_grt.odb: $(PARTITION_BUILD)/4_cts.odb flow/partition/global_route.tcl flow/partition/timing.tcl flow/common/eco.tcl \
		flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/global_route.tcl

$(PARTITION_BUILD)/5_2_route.odb: $(PARTITION_BUILD)/5_1_grt.odb flow/partition/detail_route.tcl $(PARTITION_FLOW)
	$(PARTITION_STAGE) flow/partition/detail_route.tcl

# REPAIR ON THE ROUTED DATABASE
$(PARTITION_BUILD)/5_3_eco.odb: $(PARTITION_BUILD)/5_2_route.odb flow/partition/eco.tcl flow/common/eco.tcl flow/common/eco_buffers.tcl \
		flow/common/extract.tcl \
		flow/partition/timing.tcl flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/eco.tcl

# FLAVOUR SWAPS ON THE REPAIRED ROUTE
$(PARTITION_BUILD)/5_4_tune.odb: $(PARTITION_BUILD)/5_3_eco.odb flow/partition/tune.tcl flow/common/eco.tcl \
		flow/common/extract.tcl flow/partition/timing.tcl flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/tune.tcl

# REPEATERS ON THE SWAPPED ROUTE
$(PARTITION_BUILD)/5_5_patch.odb: $(PARTITION_BUILD)/5_4_tune.odb flow/partition/patch.tcl flow/common/eco.tcl \
		flow/common/eco_buffers.tcl flow/partition/timing.tcl flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/patch.tcl

# FILL AND LAYOUT
$(PARTITION_BUILD)/6_final.odb: $(PARTITION_BUILD)/5_5_patch.odb flow/partition/final.tcl flow/partition/timing.tcl \
		flow/partition/open.tcl $(PARTITION_FLOW) $(PARTITION_SDC)
	$(PARTITION_STAGE) flow/partition/final.tcl

# The technology file names its LEFs relative to the DEF, which KLayout reads from the build folder.
$(PARTITION_BUILD)/6_final.gds: $(PARTITION_BUILD)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(PARTITION_BUILD)/klayout.lyt --reference-dir $(PARTITION_BUILD) \
		--lef-files $(PARTITION_LEFS)
	/usr/bin/time -f "$(notdir $@) %e s" -a -o $(PARTITION_BUILD)/runtimes.txt \
	env GDS_ALLOW_EMPTY="$(PARTITION_GDS_EMPTY)" klayout -zz -rd design_name=lds_partition \
		-rd in_def=$(PARTITION_BUILD)/6_final.def -rd in_files="$(PARTITION_GDS)" -rd seal_file="" \
		-rd out_file=$@ -rd tech_file=$(PARTITION_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(PARTITION_BUILD)/logs/6_gds.log 2>&1

# PICTURES
$(PARTITION_BUILD)/lds_partition_congestion.png: $(PARTITION_BUILD)/5_1_grt.odb flow/partition/picture.tcl
	PICTURE_STAGE=5_1_grt QT_QPA_PLATFORM=offscreen $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/picture_grt.log \
		flow/partition/picture.tcl

$(PARTITION_BUILD)/lds_partition_layout.png: $(PARTITION_BUILD)/6_final.odb flow/partition/picture.tcl
	PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/picture_final.log \
		flow/partition/picture.tcl

# VIEWS FOR THE TOP
# Each Liberty view is written in a session with its corner alone, because with several corners loaded every view
# takes the slow corner's clock-to-output.
$(PARTITION_VIEWS)/lds_partition.lef: $(PARTITION_BUILD)/6_final.odb flow/partition/views.tcl $(PARTITION_FLOW)
	mkdir -p $(PARTITION_VIEWS)
	VIEW_CORNER= $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/views.log flow/partition/views.tcl

$(PARTITION_VIEWS)/lds_partition_%.lib: $(PARTITION_BUILD)/6_final.odb flow/partition/views.tcl flow/partition/open.tcl \
		$(PARTITION_FLOW) constraints/lds_partition.views.sdc
	mkdir -p $(PARTITION_VIEWS)
	VIEW_CORNER=$* $(PARTITION_OPENROAD) -log $(PARTITION_BUILD)/logs/views_$*.log flow/partition/views.tcl

# REPORTS AND CHECKS
partition-report: $(PARTITION_BUILD)/3_place.odb
	for mode in func bist shift; do \
		REPORT_MODE=$$mode openroad -exit -no_init -threads $(PARTITION_THREADS) \
			-log $(PARTITION_BUILD)/logs/report_$$mode.log flow/partition/report.tcl || exit 1; \
	done
	SLVT_DB=$< openroad -exit -no_init scripts/slvt_share.tcl | tee $(PARTITION_BUILD)/reports/slvt_share.txt

partition-report-final: $(PARTITION_BUILD)/6_final.odb
	for mode in func bist shift; do \
		REPORT_STAGE=final REPORT_MODE=$$mode $(PARTITION_OPENROAD) \
			-log $(PARTITION_BUILD)/logs/report_final_$$mode.log flow/partition/report.tcl || exit 1; \
	done
	SLVT_DB=$< openroad -exit -no_init scripts/slvt_share.tcl | tee $(PARTITION_BUILD)/reports/final_slvt_share.txt

partition-floorplan-check: $(PARTITION_BUILD)/3_place.odb
	CHECK_DB=$< CHECK_TARGETS=flow/partition/targets.tcl openroad -exit -no_init scripts/check_floorplan.tcl

floorplan-check: partition-floorplan-check
