# gbn_rx synthesis settings for OpenROAD-flow-scripts

export DESIGN_NAME = gbn_rx
export PLATFORM = asap7

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
SLICE_VIEWS ?= $(PROJECT_DIR)/build/gbn_slice

# Sources and constraints
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/gbn_rx_flow.sdc
export SYNTH_HDL_FRONTEND = slang

# Hardened slice and macros
# The slice is a black box with its RTL ports and its abstract LEF from the placed slice
# run. Its Liberty is read by the later stages only: given to synthesis as well, it
# would replace the black box by a cell without the NAK_TRACKER_ENTRIES parameter
# that the instances carry, and elaboration stops.
export SYNTH_BLACKBOXES = gbn_slice
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(SLICE_VIEWS)/gbn_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# The slice's own wrappers are parsed with the rest of rtl/, and the front end wants
# their macros declared even though the slice body is not elaborated.
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Corner and cells
# The platform defaults to the fast corner, so mapping and ABC would size for FF.
export CORNER = WC

# The first flavour sets the flops, tie cells and clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT

# Mapping
# ABC is given the period directly because the flow SDC sets it through a variable.
export ABC_CLOCK_PERIOD_IN_PS = 1250

# The stock adder map gives ripple chains of HAxp5 cells, which miss the period on
# the credit counters and queue pointers; without it the adders go to ABC through the
# Kogge-Stone carry map.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
