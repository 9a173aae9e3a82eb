# gbn_slice synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = gbn_slice
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/gbn_slice_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Corner and cells
# The platform defaults to the fast corner, so mapping and ABC would size for FF.
export CORNER = WC

# The first flavour sets the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# ABC is given the period directly because the flow SDC sets it through a variable.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map gives ripple chains of HAxp5 cells, and the loop's 24-bit
# compare and increments then miss the period by hundreds of picoseconds. Without it
# the adders go to ABC through the Kogge-Stone carry map, and ABC sees the coarse
# netlist because the internal fast ABC pass is skipped.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
