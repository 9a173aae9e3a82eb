# gbn_slice, from synthesis to the hand-off views

.PHONY: synth-slice floorplan-slice place-slice abstract-slice cts-slice route-slice
.PHONY: final-slice gds-slice views-slice

SLICE_STAMPS := $(SLICE_DIR)/stamps
SLICE_COMMON := $(FLOW_SCRIPTS)/common.tcl

# Slice synthesis
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/gbn_slice/config.mk \
	WORK_HOME=$(SLICE_DIR)/orfs SDC_FILE=$(SLICE_DIR)/orfs_flow.sdc $(SLICE_ORFS_ARGS)
SLICE_ORFS_RESULTS := $(SLICE_DIR)/orfs/results/asap7/gbn_slice/base

synth-slice: $(SLICE_DIR)/1_synth.odb

$(SLICE_DIR)/orfs_flow.sdc: flow-settings
	$(call settings_file,$@,source $(abspath $(SLICE_FLOW_SDC)))

$(SLICE_STAMPS)/synth: flow-settings
	$(call input_stamp,$@,$(RTL_FILES) $(FLOW_DIR)/gbn_slice/config.mk $(SLICE_SDC_FILES),$(DONT_USE_CELLS) $(SLICE_ORFS_ARGS))

# ORFS judges its own results by date, so they are removed to make it run again. The
# wrapper SDC names the checkout's path, so it is only required to exist: the content
# of the SDCs that it sources is in the stamp.
$(SLICE_DIR)/1_synth.odb: $(SLICE_STAMPS)/synth | $(SLICE_DIR)/orfs_flow.sdc
	mkdir -p $(SLICE_DIR)/reports
	rm -rf $(SLICE_ORFS_RESULTS) $(SLICE_DIR)/orfs/logs $(SLICE_DIR)/orfs/reports $(SLICE_DIR)/orfs/objects
	$(SLICE_ORFS) synth
	$(call keep_same_synthesis,$(SLICE_ORFS_RESULTS),$(SLICE_DIR),$(SLICE_STAMPS)/synth)
	cp $(SLICE_DIR)/orfs/reports/asap7/gbn_slice/base/synth_stat.txt $(SLICE_DIR)/reports/synth_stat.txt

# Slice floorplan
SLICE_UTILIZATION ?= 51
# Standard-cell area grows by about 1.21 from synthesis with scan flops to the routed
# slice, mostly in hold buffers on scan links. With the 12 ps hold margin, run12 had
# 2,602.6 um2 synthesised and swapped and 3,127.0 um2 at global route (1.20); routing
# added 0.2% in run09.
SLICE_AREA_GROWTH ?= 1.21
# The outline is frozen with the RTL at this core width, so that a later netlist, which
# synthesis sizes a few cells apart, keeps the same outline and pins. run29 routed the
# slice with the second issue path at 3,265.9 um2 in a derived core 63.666 um wide (48.9%),
# and 51% of the core less the macros (2,435.5 um2) at that area gives 61.776 um.
SLICE_CORE_WIDTH ?= 61.776
SLICE_MACRO_HALO ?= 2.0
SLICE_FLOORPLAN_ENV = UTILIZATION=$(SLICE_UTILIZATION) AREA_GROWTH=$(SLICE_AREA_GROWTH) \
	CORE_WIDTH=$(SLICE_CORE_WIDTH) MACRO_HALO=$(SLICE_MACRO_HALO)

floorplan-slice: $(SLICE_DIR)/2_scan.odb

$(SLICE_STAMPS)/floorplan: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/slice_floorplan.tcl $(SLICE_COMMON),$(SLICE_FLOORPLAN_ENV))

# An ECO (SLICE_START_DB set) takes the floorplan, grid and pins of a signed-off
# database in place of a new one.
ifeq ($(SLICE_START_DB),)
$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.odb $(SLICE_STAMPS)/floorplan
	$(call run_stage,slice_floorplan.tcl,$@,$(SLICE_FLOORPLAN_ENV))
else
$(SLICE_STAMPS)/eco_floorplan: flow-settings $(SLICE_START_DB)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/eco_floorplan.tcl $(SLICE_COMMON) $(SLICE_START_DB),)

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.odb $(SLICE_STAMPS)/eco_floorplan
	$(call run_stage,eco_floorplan.tcl,$@,START_DB=$(SLICE_START_DB))
endif

$(SLICE_STAMPS)/scan: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/scan_swap.tcl $(SLICE_COMMON),)

$(SLICE_DIR)/2_scan.odb: $(SLICE_DIR)/2_floorplan.odb $(SLICE_STAMPS)/scan
	$(call run_stage,scan_swap.tcl,$@,)

# Slice placement
SLICE_PLACE_DENSITY ?= 0.60
SLICE_CELL_PAD ?= 1
SLICE_PLACE_ENV = LEVEL=slice SDC_FILE=$(SLICE_FLOW_SDC) MAX_ROUTING_LAYER=M5 \
	PLACE_DENSITY=$(SLICE_PLACE_DENSITY) PLACE_OVERFLOW=0.1 CELL_PAD=$(SLICE_CELL_PAD)

$(SLICE_STAMPS)/global_place: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl \
		$(SLICE_COMMON) $(SLICE_SDC_FILES),$(SLICE_PLACE_ENV))

$(SLICE_DIR)/3_3_place_gp.odb: $(SLICE_DIR)/2_scan.odb $(SLICE_STAMPS)/global_place
	$(call run_stage,global_place.tcl,$@,$(SLICE_PLACE_ENV))

$(SLICE_DIR)/scan_chains.txt: $(SLICE_DIR)/3_3_place_gp.odb

place-slice: $(SLICE_DIR)/3_place.odb $(SLICE_DIR)/reports/3_place.png

$(SLICE_STAMPS)/place: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/place.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES),$(SLICE_PLACE_ENV))

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/3_3_place_gp.odb $(SLICE_STAMPS)/place
	$(call run_stage,place.tcl,$@,$(SLICE_PLACE_ENV))

$(SLICE_STAMPS)/picture: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/picture.tcl,)

$(SLICE_DIR)/reports/3_place.png: $(SLICE_DIR)/3_place.odb $(SLICE_STAMPS)/picture
	$(call PICTURE,$(SLICE_DIR))

# Placement abstract
# An early view for the top while the slice is not routed yet, written apart from the
# routed views. One corner a session: with several loaded, every view would get the
# slow clock-to-output.
SLICE_EARLY_VIEWS := $(SLICE_DIR)/abstract
SLICE_ABSTRACT_ENV = $(SLICE_PLACE_ENV) SDC_FILE=$(SLICE_MODEL_SDC) VIEWS_DIR=$(SLICE_EARLY_VIEWS) VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
	ABSTRACT_DB=$(SLICE_DIR)/3_place.odb

abstract-slice: $(SLICE_EARLY_VIEWS)/gbn_slice.lef $(SLICE_EARLY_VIEWS)/gbn_slice_tt.lib \
	$(SLICE_EARLY_VIEWS)/gbn_slice_ff.lib

$(SLICE_STAMPS)/abstract: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/abstract.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES),$(SLICE_ABSTRACT_ENV))

$(SLICE_EARLY_VIEWS)/gbn_slice.lef $(SLICE_EARLY_VIEWS)/gbn_slice_ss.lib &: $(SLICE_DIR)/3_place.odb $(SLICE_STAMPS)/abstract
	$(call run_stage,abstract.tcl,$(SLICE_EARLY_VIEWS)/abstract_ss,$(SLICE_ABSTRACT_ENV) CORNER=SS)

$(SLICE_EARLY_VIEWS)/gbn_slice_tt.lib: $(SLICE_EARLY_VIEWS)/gbn_slice_ss.lib
	$(call run_stage,abstract.tcl,$(SLICE_EARLY_VIEWS)/abstract_tt,$(SLICE_ABSTRACT_ENV) CORNER=TT)

$(SLICE_EARLY_VIEWS)/gbn_slice_ff.lib: $(SLICE_EARLY_VIEWS)/gbn_slice_tt.lib
	$(call run_stage,abstract.tcl,$(SLICE_EARLY_VIEWS)/abstract_ff,$(SLICE_ABSTRACT_ENV) CORNER=FF)

# Clock tree
# Hold is repaired with a margin because hold inside the slice reads 4 to 6 ps
# worse when the top is timed flat than when the slice is timed alone, and routing took
# another 2 ps from the 6 ps margin of run09 (FF hold +4.1 ps after routing).
SLICE_HOLD_MARGIN ?= 12
SLICE_SETUP_MARGIN ?= 0
SLICE_CLOCK_WIRE_LAYER ?= M5
SLICE_CLOCK_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
SLICE_CLOCK_CLUSTER_SIZE ?= 8
SLICE_CLOCK_CLUSTER_DIAMETER ?= 15
SLICE_CTS_ENV = $(SLICE_PLACE_ENV) HOLD_MARGIN=$(SLICE_HOLD_MARGIN) SETUP_MARGIN=$(SLICE_SETUP_MARGIN) \
	CLOCK_WIRE_LAYER=$(SLICE_CLOCK_WIRE_LAYER) CLOCK_BUFFERS="$(SLICE_CLOCK_BUFFERS)" \
	CLOCK_CLUSTER_SIZE=$(SLICE_CLOCK_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(SLICE_CLOCK_CLUSTER_DIAMETER)

cts-slice: $(SLICE_DIR)/4_cts.odb

$(SLICE_STAMPS)/cts: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/cts.tcl $(SLICE_COMMON) \
		$(SLICE_SDC_FILES),$(SLICE_CTS_ENV))

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/3_place.odb $(SLICE_STAMPS)/cts
	$(call run_stage,cts.tcl,$@,$(SLICE_CTS_ENV))

# Routing
# Layer adjustments are read from the congestion at global route (see the run records).
SLICE_LAYER_ADJUSTMENTS ?= M2 0.25 M3 0.25 M4 0.25 M5 0.25
SLICE_SLEW_MARGIN ?= 0
SLICE_ROUTE_ENV = $(SLICE_CTS_ENV) LAYER_ADJUSTMENTS="$(SLICE_LAYER_ADJUSTMENTS)" SLEW_MARGIN=$(SLICE_SLEW_MARGIN)

route-slice: $(SLICE_DIR)/5_2_route.odb

$(SLICE_STAMPS)/global_route: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/global_route.tcl $(SLICE_COMMON) \
		$(SLICE_SDC_FILES),$(SLICE_ROUTE_ENV))

$(SLICE_DIR)/5_1_grt.odb: $(SLICE_DIR)/4_cts.odb $(SLICE_STAMPS)/global_route
	$(call run_stage,global_route.tcl,$@,$(SLICE_ROUTE_ENV))

$(SLICE_STAMPS)/detail_route: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/detail_route.tcl $(SLICE_COMMON),$(SLICE_ROUTE_ENV))

$(SLICE_DIR)/5_2_route.odb: $(SLICE_DIR)/5_1_grt.odb $(SLICE_STAMPS)/detail_route
	$(call run_stage,detail_route.tcl,$@,$(SLICE_ROUTE_ENV))

# Fill, final database and reports
final-slice: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/reports/6_final.png

$(SLICE_STAMPS)/final: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/final.tcl $(SLICE_COMMON) \
		$(SLICE_SDC_FILES),$(SLICE_ROUTE_ENV))

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v &: $(SLICE_DIR)/5_2_route.odb $(SLICE_STAMPS)/final
	$(call run_stage,final.tcl,$(SLICE_DIR)/6_final.odb,$(SLICE_ROUTE_ENV))

$(SLICE_DIR)/reports/6_final.png: $(SLICE_DIR)/6_final.odb $(SLICE_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen BUILD_LEVEL_DIR=$(SLICE_DIR)/ PICTURE_DB=6_final.odb PICTURE_FILE=$@ \
		$(RUN_STAGE) $(FLOW_SCRIPTS)/picture.tcl > $(SLICE_DIR)/logs/6_picture.log 2>&1 \
		|| (tail -20 $(SLICE_DIR)/logs/6_picture.log; exit 1)

# GDS
# KLayout streams the DEF with the platform's layer map and merges the cell layouts.
# Its technology file finds the LEFs relative to the DEF, so it is written beside it.
# The fakeregfile and fakeram views ship no layout, so their cells stay empty.
SLICE_GDS_ALLOW_EMPTY ?= fake.*
SLICE_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
SLICE_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-slice: $(SLICE_DIR)/6_final.gds

$(SLICE_STAMPS)/gds: flow-settings
	$(call input_stamp,$@,,$(SLICE_GDS_ALLOW_EMPTY) $(SLICE_LEFS) $(SLICE_GDS_FILES))

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/6_final.def $(SLICE_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(SLICE_DIR)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_DIR)
	GDS_ALLOW_EMPTY='$(SLICE_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=gbn_slice \
		-rd in_def=$(SLICE_DIR)/6_final.def -rd in_files="$(SLICE_GDS_FILES)" -rd seal_file= \
		-rd out_file=$(SLICE_DIR)/6_final.partial.gds -rd tech_file=$(SLICE_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_DIR)/logs/6_gds.log 2>&1 \
		|| (tail -20 $(SLICE_DIR)/logs/6_gds.log; exit 1)
	mv $(SLICE_DIR)/6_final.partial.gds $@

# Hand-off views
# Each corner is written in a session of its own from the routed database and its
# extracted parasitics, from an SDC without set_driving_cell. The top and its sign-off
# read the LEF and Liberty under the names beside the database.
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_VIEW_ENV = $(SLICE_ROUTE_ENV) SDC_FILE=$(SLICE_MODEL_SDC) VIEWS_DIR=$(SLICE_VIEWS) VIEW_INPUT_SLEWS="$(VIEW_INPUT_SLEWS)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
	ABSTRACT_DB=$(SLICE_DIR)/6_final.odb

views-slice: $(SLICE_DIR)/gbn_slice.lef $(foreach corner,ss tt ff,$(SLICE_DIR)/gbn_slice_$(corner).lib) \
	$(foreach mode,func shift,$(SLICE_VIEWS)/gbn_slice_$(mode).sdc)

$(SLICE_STAMPS)/views: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/abstract.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES),$(SLICE_VIEW_ENV))

$(SLICE_VIEWS)/gbn_slice_ss.lib $(SLICE_VIEWS)/gbn_slice.lef &: $(SLICE_DIR)/6_final.odb $(SLICE_STAMPS)/views
	$(call run_stage,abstract.tcl,$(SLICE_VIEWS)/views_ss,$(SLICE_VIEW_ENV) CORNER=SS)

$(SLICE_VIEWS)/gbn_slice_tt.lib: $(SLICE_VIEWS)/gbn_slice_ss.lib
	$(call run_stage,abstract.tcl,$(SLICE_VIEWS)/views_tt,$(SLICE_VIEW_ENV) CORNER=TT)

$(SLICE_VIEWS)/gbn_slice_ff.lib: $(SLICE_VIEWS)/gbn_slice_tt.lib
	$(call run_stage,abstract.tcl,$(SLICE_VIEWS)/views_ff,$(SLICE_VIEW_ENV) CORNER=FF)

# Hand-off constraints, one file for each sign-off mode, resolved on the routed slice
SLICE_MODE_SDCS_func = $(PROJECT_DIR)/constraints/gbn_slice_func.sdc
SLICE_MODE_SDCS_shift = $(PROJECT_DIR)/constraints/gbn_slice_shift.sdc

$(SLICE_STAMPS)/handoff_sdc: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/handoff_sdc.tcl $(SLICE_COMMON) $(SLICE_SDC_FILES),$(SLICE_VIEW_ENV))

$(SLICE_VIEWS)/gbn_slice_func.sdc $(SLICE_VIEWS)/gbn_slice_shift.sdc: $(SLICE_VIEWS)/gbn_slice_%.sdc: \
		$(SLICE_DIR)/6_final.odb $(SLICE_STAMPS)/handoff_sdc
	$(call run_stage,handoff_sdc.tcl,$(SLICE_VIEWS)/handoff_$*,$(SLICE_VIEW_ENV) MODE=$* MODE_SDCS="$(SLICE_MODE_SDCS_$*)")

$(SLICE_DIR)/gbn_slice.lef: $(SLICE_VIEWS)/gbn_slice.lef
	cp $< $@

$(SLICE_DIR)/gbn_slice_%.lib: $(SLICE_VIEWS)/gbn_slice_%.lib
	cp $< $@

# Landing checks
# The slice runs through global placement; the SDC, macros, supplies, floorplan and
# scan chains of that database are then checked.
SLICE_CHECK_ENV = LEVEL=slice UTILIZATION=$(SLICE_UTILIZATION) AREA_GROWTH=$(SLICE_AREA_GROWTH) UTILIZATION_WINDOW=5 \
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
