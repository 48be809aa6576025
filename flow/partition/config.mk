export PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export DESIGN_NAME = lds_partition
export DESIGN_NICKNAME = lds_partition
export PLATFORM = asap7

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
	lds_partition.v lds_lane_regs.v lds_bank.v lds_bank_ram.v lds_atomic_pair.v lds_atomic_unit.v \
	lds_return_xbar.v lds_bank_bist.v lds_ring_segment.v lds_sync.v lds_clock_gate.v)
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE = $(PROJECT_ROOT)/constraints/lds_partition.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# SYNTHESIS
# The slow corner maps the logic, and LVT first gives the flops and clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1000

# The stock adder map (FAx1, HAxp5) leaves the atomic adders slow, so ABC maps them from gates.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
