export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
export ABSTRACT_DIR ?= $(PROJECT_ROOT)/build/top/abstract

export DESIGN_NAME = lds_top
export DESIGN_NICKNAME = lds_top
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(filter-out %/lds_partition.v,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/lds_top.func.sdc

# MACROS
# The partitions are hardened blocks here, read through their abstract and timing model.
export SYNTH_BLACKBOXES = lds_partition
export ADDITIONAL_LEFS = $(ABSTRACT_DIR)/lds_partition.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(ABSTRACT_DIR)/lds_partition_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE :=
export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
