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
TOP_FLOW_SDC ?= $(PROJECT_DIR)/constraints/gbn_rx_flow.sdc
SLICE_MODEL_SDC ?= $(SLICE_FLOW_SDC)

# The flow SDCs source the functional ones, so every SDC of a level is an input.
SLICE_SDC_FILES = $(SLICE_FLOW_SDC) $(wildcard $(dir $(SLICE_FLOW_SDC))gbn_slice_*.sdc)
TOP_SDC_FILES = $(TOP_FLOW_SDC) $(wildcard $(dir $(TOP_FLOW_SDC))gbn_rx_*.sdc)

RTL_FILES := $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
FLOW_SCRIPTS := $(FLOW_DIR)/scripts

# The platform assigns DONT_USE_CELLS with '=', so only the command line can extend it.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

STAGE_ENV = FLOW_SCRIPTS=$(FLOW_SCRIPTS) PLATFORM_DIR=$(PLATFORM_DIR) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

RUN_STAGE = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: synth-slice floorplan-slice place-slice abstract-slice
.PHONY: synth-top floorplan-top place-top flow-ci check-floorplan-selftest
.PHONY: check-floorplan-slice check-floorplan-top

# The flow SDCs source their functional SDC beside them, but ORFS reads a copy in its
# results folder, so it is given a one-line SDC that sources the original by full path.
define sdc_wrapper
	mkdir -p $(dir $(1))
	echo "source $(abspath $(2))" > $(1)
endef

# Slice synthesis
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/gbn_slice/config.mk \
	WORK_HOME=$(SLICE_DIR)/orfs SDC_FILE=$(SLICE_DIR)/orfs_flow.sdc $(SLICE_ORFS_ARGS)
SLICE_ORFS_RESULTS := $(SLICE_DIR)/orfs/results/asap7/gbn_slice/base

synth-slice: $(SLICE_DIR)/1_synth.odb

$(SLICE_DIR)/orfs_flow.sdc: $(SLICE_SDC_FILES)
	$(call sdc_wrapper,$@,$(SLICE_FLOW_SDC))

$(SLICE_DIR)/1_synth.odb: $(RTL_FILES) $(FLOW_DIR)/gbn_slice/config.mk $(SLICE_DIR)/orfs_flow.sdc
	mkdir -p $(SLICE_DIR)/reports
	$(SLICE_ORFS) synth
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $(SLICE_DIR)/1_synth.v
	cp $(SLICE_ORFS_RESULTS)/1_synth.odb $@
	cp $(SLICE_DIR)/orfs/reports/asap7/gbn_slice/base/synth_stat.txt $(SLICE_DIR)/reports/synth_stat.txt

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

.PHONY: flow-settings
flow-settings:

# Slice floorplan
SLICE_UTILIZATION ?= 51
SLICE_AREA_GROWTH ?= 1.10
SLICE_CORE_WIDTH ?=
SLICE_MACRO_HALO ?= 2.0
SLICE_FLOORPLAN_ENV = UTILIZATION=$(SLICE_UTILIZATION) AREA_GROWTH=$(SLICE_AREA_GROWTH) \
	CORE_WIDTH=$(SLICE_CORE_WIDTH) MACRO_HALO=$(SLICE_MACRO_HALO)

floorplan-slice: $(SLICE_DIR)/2_scan.odb

$(SLICE_DIR)/floorplan.settings: flow-settings
	$(call settings_file,$@,$(SLICE_FLOORPLAN_ENV))

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.odb $(SLICE_DIR)/floorplan.settings \
		$(FLOW_SCRIPTS)/slice_floorplan.tcl $(FLOW_SCRIPTS)/common.tcl
	$(call run_stage,slice_floorplan.tcl,$@,$(SLICE_FLOORPLAN_ENV))

$(SLICE_DIR)/2_scan.odb: $(SLICE_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call run_stage,scan_swap.tcl,$@,)

# Slice placement
SLICE_PLACE_ENV = LEVEL=slice SDC_FILE=$(SLICE_FLOW_SDC) MAX_ROUTING_LAYER=M5 \
	PLACE_DENSITY=$(SLICE_PLACE_DENSITY) PLACE_OVERFLOW=0.1 CELL_PAD=$(SLICE_CELL_PAD)
SLICE_PLACE_DENSITY ?= 0.60
SLICE_CELL_PAD ?= 1

$(SLICE_DIR)/place.settings: flow-settings
	$(call settings_file,$@,$(SLICE_PLACE_ENV))

$(SLICE_DIR)/3_3_place_gp.odb: $(SLICE_DIR)/2_scan.odb $(SLICE_DIR)/place.settings $(SLICE_SDC_FILES) \
		$(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(call run_stage,global_place.tcl,$@,$(SLICE_PLACE_ENV))

place-slice: $(SLICE_DIR)/3_place.odb

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_3_place_gp.odb $(FLOW_SCRIPTS)/place.tcl
	$(call run_stage,place.tcl,$@,$(SLICE_PLACE_ENV))

# The picture needs Qt without a display.
PICTURE = QT_QPA_PLATFORM=offscreen BUILD_LEVEL_DIR=$(1)/ $(RUN_STAGE) $(FLOW_SCRIPTS)/picture.tcl \
	> $(1)/logs/3_picture.log 2>&1 || (tail -20 $(1)/logs/3_picture.log; exit 1)

place-slice: $(SLICE_DIR)/reports/3_place.png

$(SLICE_DIR)/reports/3_place.png: $(SLICE_DIR)/3_place.odb $(FLOW_SCRIPTS)/picture.tcl
	$(call PICTURE,$(SLICE_DIR))

# Slice abstract
# One corner a session, slow first: with several loaded, every view would get the
# slow clock-to-output.
abstract-slice: $(SLICE_DIR)/gbn_slice.lef $(SLICE_DIR)/gbn_slice_tt.lib $(SLICE_DIR)/gbn_slice_ff.lib

$(SLICE_DIR)/gbn_slice.lef $(SLICE_DIR)/gbn_slice_ss.lib &: $(SLICE_DIR)/3_place.odb $(SLICE_SDC_FILES) $(FLOW_SCRIPTS)/abstract.tcl
	$(call run_stage,abstract.tcl,$(SLICE_DIR)/4_abstract_ss,$(SLICE_PLACE_ENV) CORNER=SS SDC_FILE=$(SLICE_MODEL_SDC))

$(SLICE_DIR)/gbn_slice_tt.lib: $(SLICE_DIR)/gbn_slice_ss.lib
	$(call run_stage,abstract.tcl,$(SLICE_DIR)/4_abstract_tt,$(SLICE_PLACE_ENV) CORNER=TT SDC_FILE=$(SLICE_MODEL_SDC))

$(SLICE_DIR)/gbn_slice_ff.lib: $(SLICE_DIR)/gbn_slice_tt.lib
	$(call run_stage,abstract.tcl,$(SLICE_DIR)/4_abstract_ff,$(SLICE_PLACE_ENV) CORNER=FF SDC_FILE=$(SLICE_MODEL_SDC))

# Landing checks
# The slice runs through global placement; the SDC, macros, supplies, floorplan and
# scan chains of that database are then checked.
SLICE_CHECK_ENV = LEVEL=slice UTILIZATION=$(SLICE_UTILIZATION) UTILIZATION_WINDOW=5 \
	MACRO_HALO=$(SLICE_MACRO_HALO) MAX_ROUTING_LAYER=M5
CHECK_FLOORPLAN = $(OPENROAD) -no_init -no_splash -threads $(NUM_CORES) -exit $(PROJECT_DIR)/scripts/check_floorplan.tcl

flow-ci: $(SLICE_DIR)/3_3_place_gp.odb
	$(STAGE_ENV) $(SLICE_PLACE_ENV) CHECK_DB=$< MACRO_ORIENTATIONS="default {R0 MY}" \
		$(RUN_STAGE) $(FLOW_SCRIPTS)/ci_checks.tcl > $(SLICE_DIR)/logs/ci_checks.log 2>&1 \
		|| (grep -E '^(PASS|FAIL)|Error' $(SLICE_DIR)/logs/ci_checks.log; exit 1)
	grep -E '^(PASS|FAIL)' $(SLICE_DIR)/logs/ci_checks.log
	$(SLICE_CHECK_ENV) CHECK_DB=$< $(CHECK_FLOORPLAN)

check-floorplan-slice: $(SLICE_DIR)/3_place.odb
	$(SLICE_CHECK_ENV) CHECK_DB=$< $(CHECK_FLOORPLAN)

# The floorplan check must fail on a slice with one macro turned R90, and say why.
SELFTEST_DIR := $(SLICE_DIR)/selftest

check-floorplan-selftest: $(SLICE_DIR)/3_3_place_gp.odb
	mkdir -p $(SELFTEST_DIR)
	CHECK_DB=$< BAD_DB=$(SELFTEST_DIR)/turned_macro.odb $(RUN_STAGE) $(PROJECT_DIR)/scripts/turn_macro.tcl \
		> $(SELFTEST_DIR)/turn_macro.log 2>&1 || (tail -20 $(SELFTEST_DIR)/turn_macro.log; exit 1)
	$(SLICE_CHECK_ENV) CHECK_DB=$(SELFTEST_DIR)/turned_macro.odb $(CHECK_FLOORPLAN) \
		> $(SELFTEST_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(SELFTEST_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan exited $$status on the turned macro, expected 1"; exit 1; fi; \
	grep -q '^FAIL  orientation' $(SELFTEST_DIR)/check.log || (echo "no orientation failure reported"; exit 1); \
	echo "check_floorplan rejects the turned macro as it should"
	$(STAGE_ENV) $(SLICE_PLACE_ENV) CHECK_DB=$(SELFTEST_DIR)/turned_macro.odb MACRO_ORIENTATIONS="default {R0 MY}" \
		$(RUN_STAGE) $(FLOW_SCRIPTS)/ci_checks.tcl > $(SELFTEST_DIR)/ci_checks.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(SELFTEST_DIR)/ci_checks.log; \
	if [ $$status -ne 1 ]; then echo "ci_checks exited $$status on the turned macro, expected 1"; exit 1; fi; \
	grep -q '^FAIL  macro_orientation' $(SELFTEST_DIR)/ci_checks.log || (echo "no macro failure reported"; exit 1); \
	echo "ci_checks rejects the turned macro as it should"

# Top synthesis against the slice abstract
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/gbn_rx/config.mk SLICE_VIEWS=$(SLICE_DIR) \
	WORK_HOME=$(TOP_DIR)/orfs SDC_FILE=$(TOP_DIR)/orfs_flow.sdc $(TOP_ORFS_ARGS)
TOP_ORFS_RESULTS := $(TOP_DIR)/orfs/results/asap7/gbn_rx/base
SLICE_ABSTRACT := $(SLICE_DIR)/gbn_slice.lef $(SLICE_DIR)/gbn_slice_ss.lib

synth-top: $(TOP_DIR)/1_synth.odb

$(TOP_DIR)/orfs_flow.sdc: $(TOP_SDC_FILES)
	$(call sdc_wrapper,$@,$(TOP_FLOW_SDC))

# Yosys writes the slice instances with the RTL parameter, which OpenSTA's netlist
# reader rejects on a cell, so the parameter block is taken out before the netlist is read.
$(TOP_DIR)/1_synth.odb: $(RTL_FILES) $(FLOW_DIR)/gbn_rx/config.mk $(TOP_DIR)/orfs_flow.sdc $(SLICE_ABSTRACT)
	mkdir -p $(TOP_DIR)/reports
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	perl -0pi -e 's/gbn_slice\s+#\((?:[^()]|\([^()]*\))*\)\s*/gbn_slice /g' $(TOP_ORFS_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) synth
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $(TOP_DIR)/1_synth.v
	cp $(TOP_ORFS_RESULTS)/1_synth.odb $@
	cp $(TOP_DIR)/orfs/reports/asap7/gbn_rx/base/synth_stat.txt $(TOP_DIR)/reports/synth_stat.txt

# Top floorplan
TOP_UTILIZATION ?= 51
TOP_AREA_GROWTH ?= 1.10
TOP_CHANNEL ?= 2.16
TOP_MACRO_HALO ?= 1.08
TOP_MIN_BAND ?= 2.7
TOP_FLOORPLAN_ENV = UTILIZATION=$(TOP_UTILIZATION) AREA_GROWTH=$(TOP_AREA_GROWTH) \
	CHANNEL=$(TOP_CHANNEL) MACRO_HALO=$(TOP_MACRO_HALO) MIN_BAND=$(TOP_MIN_BAND) \
	EXTRA_LIBS=$(SLICE_DIR)/gbn_slice_ss.lib

floorplan-top: $(TOP_DIR)/2_scan.odb

$(TOP_DIR)/floorplan.settings: flow-settings
	$(call settings_file,$@,$(TOP_FLOORPLAN_ENV))

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.odb $(TOP_DIR)/floorplan.settings \
		$(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/common.tcl
	$(call run_stage,top_floorplan.tcl,$@,$(TOP_FLOORPLAN_ENV))

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call run_stage,scan_swap.tcl,$@,)

# Top placement
# Global placement stops at 15% overflow at the top. Logic that joins the merge band
# to the response band is pulled across the macro stack by the initial placement, and
# the placer does not move it out from over the macros, so the overflow settles near
# 12% and the run diverges; the detailed placer then moves those cells to free rows.
TOP_PLACE_DENSITY ?= 0.60
TOP_PLACE_OVERFLOW ?= 0.15
TOP_PLACE_ENV = LEVEL=top SDC_FILE=$(TOP_FLOW_SDC) MAX_ROUTING_LAYER=M7 \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_OVERFLOW=$(TOP_PLACE_OVERFLOW) CELL_PAD=1 \
	EXTRA_LIBS=$(SLICE_DIR)/gbn_slice_ss.lib SLICE_SCAN_CHAINS=$(SLICE_DIR)/scan_chains.txt

place-top: $(TOP_DIR)/reports/3_place.png

$(TOP_DIR)/place.settings: flow-settings
	$(call settings_file,$@,$(TOP_PLACE_ENV))

$(TOP_DIR)/3_3_place_gp.odb: $(TOP_DIR)/2_scan.odb $(TOP_DIR)/place.settings $(TOP_SDC_FILES) \
		$(SLICE_DIR)/scan_chains.txt $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(call run_stage,global_place.tcl,$@,$(TOP_PLACE_ENV))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_3_place_gp.odb $(FLOW_SCRIPTS)/place.tcl
	$(call run_stage,place.tcl,$@,$(TOP_PLACE_ENV))

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_place.odb $(FLOW_SCRIPTS)/picture.tcl
	$(call PICTURE,$(TOP_DIR))

TOP_CHECK_ENV = LEVEL=top UTILIZATION=$(TOP_UTILIZATION) UTILIZATION_WINDOW=5 \
	MACRO_HALO=$(TOP_MACRO_HALO) MAX_ROUTING_LAYER=M7 SLICE_SCAN_CHAINS=$(SLICE_DIR)/scan_chains.txt

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(TOP_CHECK_ENV) CHECK_DB=$< $(CHECK_FLOORPLAN)
