SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all help check model bench bench-partition xcheck reload-check read-legs-check supply-check signoff clean

all: views

help:
	@echo "make check        CI checks: lock, design, bench, mutants, partition to global placement, early runs, floorplan and scan targets"
	@echo "make model        protocol models (rumur)"
	@echo "make partition-all  partition from synthesis to GDS and its views for the top"
	@echo "make top          top level from synthesis to GDS"
	@echo "make views        hand-off views and IR reports of both levels in build/handoff, listed in runs/views.rst"
	@echo "make signoff      every level from a clean build, then the full sign-off and the project's own checks"

# PROTOCOL MODELS
model:
	MODEL_BUILD=$(BUILD)/model model/run.sh

# FUNCTION
bench:
	$(SIGNOFF) run signoff/lds_top.toml --only lock,design,bench --out $(BUILD)/signoff/ci_top_bench

bench-partition:
	$(SIGNOFF) run signoff/lds_partition.toml --only lock,design,bench --out $(BUILD)/signoff/ci_partition_bench

xcheck:
	tests/xcheck/run.sh $(BUILD)/xcheck

reload-check:
	tests/reload/run.sh $(BUILD)/reload

# QUEUE READ LEGS OF THE SYNTHESIZED TOP
read-legs-check: $(BUILD)/top/1_synth.v
	for mode in func bist; do \
		MODE=$$mode NETLIST=$< PARTITION_LIB=$(BUILD)/top/abstract/lds_partition_slow.lib \
			sta -no_init -exit scripts/check_read_legs.tcl | grep -E "^(func|bist|READ)" > $(BUILD)/top/read_legs_$$mode.txt; \
		cat $(BUILD)/top/read_legs_$$mode.txt; \
		grep -qx "READ LEGS PASS $$mode" $(BUILD)/top/read_legs_$$mode.txt || exit 1; \
	done

# SUPPLY PINS AND GRID OF THE PLACED PARTITION
supply-check: $(BUILD)/partition/3_place.odb
	CHECK_DB=$< openroad -exit -no_init scripts/check_supply.tcl

# FLOW STAGES
-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/views.mk

# SIGN-OFF
# Both levels from a clean build, the sign-off command at each, then the hand-off, which takes the power and IR drop
# of these runs, and the project's own checks. A failed level does not stop the rest, so every miss of one run is
# seen; the last line gives the overall result.
signoff:
	rm -rf $(BUILD)/partition $(BUILD)/top $(BUILD)/signoff/lds_partition $(BUILD)/signoff/lds_top
	$(MAKE) partition-all top
	status=0; \
	$(SIGNOFF) run signoff/lds_partition.toml -j 8 --out $(BUILD)/signoff/lds_partition || status=1; \
	$(SIGNOFF) run signoff/lds_top.toml -j 8 --out $(BUILD)/signoff/lds_top || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) xcheck || status=1; \
	if [ $$status -ne 0 ]; then echo "MAKE SIGNOFF: misses above"; exit 1; fi; echo "MAKE SIGNOFF: all passed"

# CONTINUOUS INTEGRATION
check:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
