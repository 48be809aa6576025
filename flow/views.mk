TOP_VIEWS := $(BUILD)/top/views
TOP_VIEW_OPENROAD := openroad -exit -no_init -threads 4

.PHONY: top-views views

# VIEWS OF THE TOP
# Each Liberty view is written in a session with its corner alone.
top-views: $(TOP_VIEWS)/lds_top.lef $(TOP_VIEWS)/lds_top_slow.lib $(TOP_VIEWS)/lds_top_fast.lib

$(TOP_VIEWS)/lds_top.lef: $(BUILD)/top/6_final.odb flow/top/views.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER= $(TOP_VIEW_OPENROAD) -log $(BUILD)/top/logs/views.log flow/top/views.tcl

$(TOP_VIEWS)/lds_top_%.lib: $(BUILD)/top/6_final.odb flow/top/views.tcl constraints/lds_top.views.sdc \
		$(BUILD)/partition/views/lds_partition_%.lib
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=$* PARTITION_VIEWS=$(BUILD)/partition/views $(TOP_VIEW_OPENROAD) -log $(BUILD)/top/logs/views_$*.log flow/top/views.tcl

# HAND-OFF
# GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, gathered in one folder
views: partition-all top top-views
	mkdir -p $(BUILD)/handoff/lds_top $(BUILD)/handoff/lds_partition
	cp $(BUILD)/top/6_final.gds $(BUILD)/top/6_final.v $(BUILD)/top/6_final.spef $(TOP_VIEWS)/* constraints/lds_top.*.sdc \
		$(BUILD)/handoff/lds_top/
	cp $(BUILD)/partition/6_final.gds $(BUILD)/partition/6_final.spef $(BUILD)/partition/views/* constraints/lds_partition.*.sdc \
		$(BUILD)/handoff/lds_partition/
