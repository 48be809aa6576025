SHELL := /bin/bash
export TMPDIR := /tmp

BUILD := build
SIGNOFF := signoff

.PHONY: all help check model bench bench-partition early early-partition early-top xcheck \
	floorplan-check partition top views signoff clean

all: partition top views

help:
	@echo "make check        CI checks: lock, design, bench, mutants, partition to global placement, early runs, floorplan and scan targets"
	@echo "make model        protocol models (rumur)"
	@echo "make partition    partition from synthesis to its last stage"
	@echo "make top          top level from synthesis to its last stage"
	@echo "make views        hand-off views of both levels"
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

# FLOW STAGES
-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk

# CONTINUOUS INTEGRATION
check:
	scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
