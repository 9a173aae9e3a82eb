# Physical flow of gbn_slice and gbn_rx

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
NUM_CORES ?= 4

BUILD_DIR ?= $(PROJECT_DIR)/build
SLICE_DIR := $(BUILD_DIR)/gbn_slice
TOP_DIR := $(BUILD_DIR)/gbn_rx

SLICE_FLOW_SDC ?= $(PROJECT_DIR)/constraints/gbn_slice_flow.sdc
TOP_FLOW_SDC ?= $(PROJECT_DIR)/constraints/gbn_rx_a0_flow.sdc
SLICE_MODEL_SDC ?= $(SLICE_FLOW_SDC)

# Input slews of a block view's constraint tables, in ps (flow/scripts/abstract.tcl): the
# kit's own table index. The last is the limit on the view's inputs, which the top's SDCs
# also set on every pin.
VIEW_INPUT_SLEWS := 5 10 20 40 80 160 320
VIEW_MAX_TRANSITION := 320

# The flow SDCs source the functional ones, so every SDC of a level is an input.
SLICE_SDC_FILES = $(sort $(SLICE_FLOW_SDC) $(wildcard $(dir $(SLICE_FLOW_SDC))gbn_slice_*.sdc))
TOP_SDC_FILES = $(sort $(TOP_FLOW_SDC) $(wildcard $(dir $(TOP_FLOW_SDC))gbn_rx_*.sdc))

# An ECO builds from a patched copy of the RTL. The design configs name rtl/, so the
# copy's files are given to ORFS on its command line.
RTL_DIR ?= $(PROJECT_DIR)/rtl
RTL_FILES := $(sort $(wildcard $(RTL_DIR)/*.sv))
ORFS_RTL := $(if $(filter $(PROJECT_DIR)/rtl,$(RTL_DIR)),,VERILOG_FILES="$(RTL_FILES)")
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# The platform assigns DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ORFS names 1_2_yosys.v and 1_2_yosys.sdc as two targets of one recipe, so under a parallel
# make it can run synthesis twice into one folder at once. It is always run serially.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)" $(ORFS_RTL)

STAGE_ENV = FLOW_SCRIPTS=$(FLOW_SCRIPTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RUN_STAGE = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth-top floorplan-top place-top flow-ci check-floorplan-selftest
.PHONY: check-floorplan-slice check-floorplan-top

# The flow SDCs source their functional SDC beside them, but ORFS reads a copy in its
# results folder, so it is given a one-line SDC that sources the original by full path.
define sdc_wrapper
	mkdir -p $(dir $(1))
	echo "source $(abspath $(2))" > $(1)
endef

# Our own stages write their log beside the database and show its end on a failure.
define run_stage
	mkdir -p $(dir $(2))/logs $(dir $(2))/reports
	$(STAGE_ENV) BUILD_LEVEL_DIR=$(dir $(2)) $(3) $(RUN_STAGE) $(FLOW_SCRIPTS)/$(1) \
		> $(dir $(2))/logs/$(notdir $(basename $(2))).log 2>&1 \
		|| (tail -30 $(dir $(2))/logs/$(notdir $(basename $(2))).log; exit 1)
endef

# A stage's settings are kept in a file that is rewritten only when they change, so
# that a new value reruns that stage and those after it.
define settings_file
	mkdir -p $(dir $(1))
	echo '$(2)' | cmp -s - $(1) || echo '$(2)' > $(1)
endef

# $(call keep_same_synthesis,RESULTS,LEVEL_DIR,STAMP)
# A synthesis that gives the same database again, as an RTL change in assertions alone
# does, leaves the level's database and its date as they were and dates the stamp back
# to it, so that the stages after it are not redone. The netlist is always copied,
# since its source attributes carry the checkout's path and line numbers.
define keep_same_synthesis
	cp $(1)/1_2_yosys.v $(2)/1_synth.v
	if cmp -s $(1)/1_synth.odb $(2)/1_synth.odb; then touch -r $(2)/1_synth.odb $(3); \
	else cp $(1)/1_synth.odb $(2)/1_synth.odb; fi
endef

# A stage's inputs are its settings and the content of its source files (RTL, configs,
# SDCs, scripts). Their hashes are kept in a stamp that is rewritten only when one of
# them changes, so a fresh checkout, whose files all carry new dates, rebuilds nothing.
# Paths are taken relative to the checkout, so that it may move.
# $(call input_stamp,STAMP,FILES,SETTINGS)
define input_stamp
	mkdir -p $(dir $(1))
	{ echo '$(subst $(PROJECT_DIR)/,,$(3))'; $(if $(strip $(2)),cd $(PROJECT_DIR) && sha1sum $(patsubst $(PROJECT_DIR)/%,%,$(2));) } > $(1).new
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: flow-settings
flow-settings:

# The picture needs Qt without a display.
PICTURE = QT_QPA_PLATFORM=offscreen BUILD_LEVEL_DIR=$(1)/ $(RUN_STAGE) $(FLOW_SCRIPTS)/picture.tcl \
	> $(1)/logs/3_picture.log 2>&1 || (tail -20 $(1)/logs/3_picture.log; exit 1)

# The slice has its own fragment; the top reads its views.
include $(FLOW_DIR)/slice.mk

# The top has its own fragment, after the slice's views are known.
include $(FLOW_DIR)/top.mk
