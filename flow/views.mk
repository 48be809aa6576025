TOP_VIEWS := $(BUILD)/top/views
TOP_VIEW_OPENROAD := openroad -exit -no_init -threads 4
VIEW_CORNERS := slow fast typical
HANDOFF := $(BUILD)/handoff
HANDOFF_MANIFEST := runs/views.rst

.PHONY: top-views views

# VIEWS OF THE TOP
# Each Liberty view is written in a session with its corner alone.
top-views: $(TOP_VIEWS)/lds_top.lef $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/lds_top_$(corner).lib)

$(TOP_VIEWS)/lds_top.lef: $(BUILD)/top/6_final.odb flow/top/views.tcl
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER= $(TOP_VIEW_OPENROAD) -log $(BUILD)/top/logs/views.log flow/top/views.tcl

$(TOP_VIEWS)/lds_top_%.lib: $(BUILD)/top/6_final.odb flow/top/views.tcl constraints/lds_top.views.sdc \
		$(BUILD)/partition/views/lds_partition_%.lib
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=$* PARTITION_VIEWS=$(BUILD)/partition/views $(TOP_VIEW_OPENROAD) -log $(BUILD)/top/logs/views_$*.log flow/top/views.tcl

# The top's settings have no typical libraries, so this session names them before it runs the top's view script.
$(TOP_VIEWS)/lds_top_typical.lib: $(BUILD)/top/6_final.odb flow/top/views.tcl flow/views/top_typical.tcl \
		constraints/lds_top.views.sdc $(BUILD)/partition/views/lds_partition_typical.lib
	mkdir -p $(TOP_VIEWS)
	VIEW_CORNER=typical PARTITION_VIEWS=$(BUILD)/partition/views $(TOP_VIEW_OPENROAD) \
		-log $(BUILD)/top/logs/views_typical.log flow/views/top_typical.tcl

# The partition's Liberty views are written from the views SDC, which its own rules do not list.
$(PARTITION_LIBS): constraints/lds_partition.views.sdc

# SIGN-OFF RUNS
# The hand-off takes each level's power and IR drop from its sign-off run. make signoff runs both before it collects
# the views, so the command runs here only for a level without a run or with a run older than its layout. A level that
# fails still hands off its reports, with the verdict in the manifest, and a run that writes no report stops here.
$(BUILD)/signoff/lds_partition/report.json: $(BUILD)/partition/6_final.odb $(BUILD)/partition/6_final.gds
	$(SIGNOFF) run signoff/lds_partition.toml -j 8 --out $(@D); test -f $@

$(BUILD)/signoff/lds_top/report.json: $(BUILD)/top/6_final.odb $(BUILD)/top/6_final.gds \
		$(BUILD)/partition/views/lds_partition.lef $(PARTITION_LIBS) $(BUILD)/signoff/lds_partition/report.json
	$(SIGNOFF) run signoff/lds_top.toml -j 8 --out $(@D); test -f $@

# HAND-OFF
# One folder a level. The platform has one RC rule set, so one SPEF serves every corner. The manifest checks that the
# reports are of the handed-off layouts and that the top was signed off with the handed-off partition.
views: partition-all top top-views $(BUILD)/signoff/lds_partition/report.json $(BUILD)/signoff/lds_top/report.json
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lds_partition/ir $(HANDOFF)/lds_top/ir
	cp $(BUILD)/partition/6_final.gds $(HANDOFF)/lds_partition/lds_partition.gds
	cp $(BUILD)/partition/6_final.spef $(HANDOFF)/lds_partition/lds_partition.spef
	cp $(BUILD)/partition/views/lds_partition.lef $(BUILD)/partition/views/lds_partition.v $(PARTITION_LIBS) \
		constraints/lds_partition.func.sdc constraints/lds_partition.shift.sdc constraints/lds_partition.bist.sdc \
		$(HANDOFF)/lds_partition/
	cp $(BUILD)/top/6_final.gds $(HANDOFF)/lds_top/lds_top.gds
	cp $(BUILD)/top/6_final.spef $(HANDOFF)/lds_top/lds_top.spef
	cp $(TOP_VIEWS)/lds_top.lef $(TOP_VIEWS)/lds_top.v $(foreach corner,$(VIEW_CORNERS),$(TOP_VIEWS)/lds_top_$(corner).lib) \
		constraints/lds_top.func.sdc constraints/lds_top.shift.sdc constraints/lds_top.bist.sdc $(HANDOFF)/lds_top/
	for level in lds_partition lds_top; do \
		cp $(BUILD)/signoff/$$level/report.json $(BUILD)/signoff/$$level/ir/VDD.log $(BUILD)/signoff/$$level/ir/VSS.log \
			$(BUILD)/signoff/$$level/power/instances.tsv $(BUILD)/signoff/$$level/activity/activity.tcl \
			$(HANDOFF)/$$level/ir/ || exit 1; \
		cp $(BUILD)/signoff/$$level/activity/run.log $(HANDOFF)/$$level/ir/workload.log || exit 1; \
		cp $(BUILD)/signoff/$$level/activity/run.log.cmd $(HANDOFF)/$$level/ir/workload.cmd || exit 1; \
	done
	python3 scripts/views_manifest.py --handoff $(HANDOFF) --out $(HANDOFF_MANIFEST)
	cp $(HANDOFF_MANIFEST) $(HANDOFF)/views.rst
