# gbn_rx, from synthesis against the slice views to the final database

.PHONY: synth-top floorplan-top place-top check-floorplan-top check-floorplan-top-selftest

TOP_STAMPS := $(TOP_DIR)/stamps
TOP_COMMON := $(FLOW_SCRIPTS)/common.tcl

# The slice's LEF and Liberty views; another folder of views may stand in for a run.
TOP_SLICE_VIEWS ?= $(SLICE_DIR)

# Top synthesis against the slice abstract
# A stamp that hashes a slice result names it as a prerequisite too, so that make -j
# builds the slice first.
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/gbn_rx/config.mk SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
	WORK_HOME=$(TOP_DIR)/orfs SDC_FILE=$(TOP_DIR)/orfs_flow.sdc $(TOP_ORFS_ARGS)
TOP_ORFS_RESULTS := $(TOP_DIR)/orfs/results/asap7/gbn_rx/base
SLICE_ABSTRACT := $(TOP_SLICE_VIEWS)/gbn_slice.lef $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib
SLICE_LIBS := $(foreach corner,ss tt ff,$(TOP_SLICE_VIEWS)/gbn_slice_$(corner).lib)
TOP_SLICE_FAST_SLOW := $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib $(TOP_SLICE_VIEWS)/gbn_slice_ff.lib

synth-top: $(TOP_DIR)/1_synth.odb

$(TOP_DIR)/orfs_flow.sdc: flow-settings
	$(call settings_file,$@,source $(abspath $(TOP_FLOW_SDC)))

$(TOP_STAMPS)/synth: flow-settings $(SLICE_ABSTRACT)
	$(call input_stamp,$@,$(RTL_FILES) $(FLOW_DIR)/gbn_rx/config.mk $(TOP_SDC_FILES) $(SLICE_ABSTRACT),$(DONT_USE_CELLS) $(TOP_ORFS_ARGS))

# Yosys writes the slice instances with the RTL parameter, which OpenSTA's netlist
# reader rejects on a cell, so the parameter block is taken out before the netlist is
# read. ORFS judges its own results by date, so they are removed to make it run again.
$(TOP_DIR)/1_synth.odb: $(TOP_STAMPS)/synth $(TOP_DIR)/orfs_flow.sdc
	mkdir -p $(TOP_DIR)/reports
	rm -rf $(TOP_ORFS_RESULTS) $(TOP_DIR)/orfs/logs $(TOP_DIR)/orfs/reports $(TOP_DIR)/orfs/objects
	$(TOP_ORFS) $(TOP_ORFS_RESULTS)/1_2_yosys.v
	perl -0pi -e 's/gbn_slice\s+#\((?:[^()]|\([^()]*\))*\)\s*/gbn_slice /g' $(TOP_ORFS_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) synth
	$(call keep_same_synthesis,$(TOP_ORFS_RESULTS),$(TOP_DIR),$(TOP_STAMPS)/synth)
	cp $(TOP_DIR)/orfs/reports/asap7/gbn_rx/base/synth_stat.txt $(TOP_DIR)/reports/synth_stat.txt

# Top floorplan
# Each band is sized for its logic at BAND_DENSITY, and never below MIN_BAND_ROWS rows.
# The column between the SRAMs' pin edges is never narrower than TOP_COLUMN_MIN_WIDTH.
TOP_AREA_GROWTH ?= 1.10
TOP_BAND_DENSITY ?= 0.60
TOP_MIN_BAND_ROWS ?= 4
TOP_LANE_BAND_ROWS ?= 14
TOP_CHANNEL ?= 2.16
TOP_MACRO_HALO ?= 1.08
TOP_COLUMN_MIN_WIDTH ?= 8
TOP_REGISTER_PIN_REACH ?= 6
TOP_FLOORPLAN_ENV = AREA_GROWTH=$(TOP_AREA_GROWTH) BAND_DENSITY=$(TOP_BAND_DENSITY) \
	MIN_BAND_ROWS=$(TOP_MIN_BAND_ROWS) LANE_BAND_ROWS=$(TOP_LANE_BAND_ROWS) CHANNEL=$(TOP_CHANNEL) MACRO_HALO=$(TOP_MACRO_HALO) \
	COLUMN_MIN_WIDTH=$(TOP_COLUMN_MIN_WIDTH) REGISTER_PIN_REACH=$(TOP_REGISTER_PIN_REACH) \
	EXTRA_LIBS=$(TOP_SLICE_VIEWS)/gbn_slice_ss.lib

floorplan-top: $(TOP_DIR)/2_scan.odb

$(TOP_STAMPS)/floorplan: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/top_floorplan.tcl $(FLOW_SCRIPTS)/top_pins.tcl $(TOP_COMMON),$(TOP_FLOORPLAN_ENV))

# An ECO (TOP_START_DB set) takes the floorplan, grid and pins of a signed-off
# database in place of a new one, and puts its pins back after global placement.
ifeq ($(TOP_START_DB),)
$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(call run_stage,top_floorplan.tcl,$@,$(TOP_FLOORPLAN_ENV))
else
$(TOP_STAMPS)/eco_floorplan: flow-settings $(TOP_START_DB)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/eco_floorplan.tcl $(FLOW_SCRIPTS)/eco_pins.tcl $(TOP_COMMON) $(TOP_START_DB),)

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.odb $(TOP_STAMPS)/eco_floorplan
	$(call run_stage,eco_floorplan.tcl,$@,START_DB=$(TOP_START_DB))
endif

$(TOP_STAMPS)/scan: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/scan_swap.tcl $(TOP_COMMON),)

$(TOP_DIR)/2_scan.odb: $(TOP_DIR)/2_floorplan.odb $(TOP_STAMPS)/scan
	$(call run_stage,scan_swap.tcl,$@,)

# Top placement
# Global placement stops at 15% overflow. With nine tenths of the core under macros it
# settles near 13% on its fine bins, although the cells stand at the target density
# when counted over 4 um tiles, and it diverges if it is asked for less. The detailed
# placer then moves the cells by a fraction of a row.
TOP_PLACE_DENSITY ?= 0.60
TOP_PLACE_OVERFLOW ?= 0.15
TOP_PLACE_ENV = LEVEL=top SDC_FILE=$(TOP_FLOW_SDC) MAX_ROUTING_LAYER=M7 REGISTER_PIN_REACH=$(TOP_REGISTER_PIN_REACH) \
	PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_OVERFLOW=$(TOP_PLACE_OVERFLOW) CELL_PAD=1 \
	EXTRA_LIBS=$(TOP_SLICE_VIEWS)/gbn_slice_ss.lib SLICE_SCAN_CHAINS=$(SLICE_DIR)/scan_chains.txt

place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place.png

$(TOP_STAMPS)/global_place: flow-settings $(SLICE_DIR)/scan_chains.txt $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/top_global_place.tcl $(FLOW_SCRIPTS)/top_pins.tcl \
		$(FLOW_SCRIPTS)/scan_stitch.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(SLICE_DIR)/scan_chains.txt \
		$(TOP_SLICE_VIEWS)/gbn_slice_ss.lib,$(TOP_PLACE_ENV))

$(TOP_DIR)/3_3_place_gp.odb: $(TOP_DIR)/2_scan.odb $(TOP_STAMPS)/global_place
	$(call run_stage,top_global_place.tcl,$@,$(TOP_PLACE_ENV))
	$(if $(TOP_START_DB),$(call run_stage,eco_pins.tcl,$(TOP_DIR)/3_3_eco_pins,START_DB=$(TOP_START_DB) ECO_DB=$@))

$(TOP_DIR)/scan_chains.txt: $(TOP_DIR)/3_3_place_gp.odb

$(TOP_STAMPS)/place: flow-settings $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/place.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib,$(TOP_PLACE_ENV))

$(TOP_DIR)/3_place.odb: $(TOP_DIR)/3_3_place_gp.odb $(TOP_STAMPS)/place
	$(call run_stage,place.tcl,$@,$(TOP_PLACE_ENV))

$(TOP_STAMPS)/picture: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/picture.tcl,)

$(TOP_DIR)/reports/3_place.png: $(TOP_DIR)/3_place.odb $(TOP_STAMPS)/picture
	$(call PICTURE,$(TOP_DIR))

# Outline and floorplan check
# The slice's utilization window does not apply at the top, whose outline is set by
# the slice row and the SRAM column. The check holds each band and the logic column to
# its halos plus what its placed cells need at TOP_CEILING_DENSITY, with TOP_SPARE_ROWS
# to spare.
TOP_CEILING_DENSITY ?= 0.70
TOP_SPARE_ROWS ?= 4
TOP_CHECK_ENV = LEVEL=top CEILING_DENSITY=$(TOP_CEILING_DENSITY) SPARE_ROWS=$(TOP_SPARE_ROWS) \
	MACRO_HALO=$(TOP_MACRO_HALO) LANE_BAND_ROWS=$(TOP_LANE_BAND_ROWS) COLUMN_MIN_WIDTH=$(TOP_COLUMN_MIN_WIDTH) MAX_ROUTING_LAYER=M7 \
	SLICE_SCAN_CHAINS=$(SLICE_DIR)/scan_chains.txt

check-floorplan-top: $(TOP_DIR)/3_place.odb
	$(TOP_CHECK_ENV) CHECK_DB=$< $(CHECK_FLOORPLAN)

# The check must fail on the placed top with ten empty rows over the lane band, and
# on the placed top with an SRAM turned on its side.
TOP_SELFTEST_DIR := $(TOP_DIR)/selftest

check-floorplan-top-selftest: $(TOP_DIR)/3_place.odb
	mkdir -p $(TOP_SELFTEST_DIR)
	CHECK_DB=$< BAD_DB=$(TOP_SELFTEST_DIR)/grown_outline.odb $(RUN_STAGE) $(PROJECT_DIR)/scripts/grow_outline.tcl \
		> $(TOP_SELFTEST_DIR)/grow_outline.log 2>&1 || (tail -20 $(TOP_SELFTEST_DIR)/grow_outline.log; exit 1)
	$(TOP_CHECK_ENV) CHECK_DB=$(TOP_SELFTEST_DIR)/grown_outline.odb $(CHECK_FLOORPLAN) \
		> $(TOP_SELFTEST_DIR)/check.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(TOP_SELFTEST_DIR)/check.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan exited $$status on the grown outline, expected 1"; exit 1; fi; \
	grep -q '^FAIL  outline_lane_band' $(TOP_SELFTEST_DIR)/check.log || { echo "no lane band failure reported"; exit 1; }; \
	echo "check_floorplan rejects the grown outline as it should"
	CHECK_DB=$< BAD_DB=$(TOP_SELFTEST_DIR)/turned_macro.odb $(RUN_STAGE) $(PROJECT_DIR)/scripts/turn_macro.tcl \
		> $(TOP_SELFTEST_DIR)/turn_macro.log 2>&1 || (tail -20 $(TOP_SELFTEST_DIR)/turn_macro.log; exit 1)
	$(TOP_CHECK_ENV) CHECK_DB=$(TOP_SELFTEST_DIR)/turned_macro.odb $(CHECK_FLOORPLAN) \
		> $(TOP_SELFTEST_DIR)/check_turned.log 2>&1; status=$$?; \
	grep -E '^FAIL' $(TOP_SELFTEST_DIR)/check_turned.log; \
	if [ $$status -ne 1 ]; then echo "check_floorplan exited $$status on the turned SRAM, expected 1"; exit 1; fi; \
	grep -q '^FAIL  orientation' $(TOP_SELFTEST_DIR)/check_turned.log || { echo "no orientation failure reported"; exit 1; }; \
	echo "check_floorplan rejects the turned SRAM as it should"

# Clock tree
# One core_clk tree reaches the slices' clock pins, the top's registers and the SRAMs.
# The tree builder balances each slice pin by the insertion delay that the slice's
# Liberty gives, and the SRAM clock pins are hung on the register leaves. Repair runs
# at the slow and fast corners, each with its own slice view.
.PHONY: cts-top route-top repair-top final-top gds-top

TOP_HOLD_MARGIN ?= 10
TOP_SETUP_MARGIN ?= 0
TOP_CLOCK_WIRE_LAYER ?= M6
TOP_CLOCK_BUFFERS ?= BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
TOP_CLOCK_CLUSTER_SIZE ?= 8
TOP_CLOCK_CLUSTER_DIAMETER ?= 15
TOP_SRAM_CLOCK_LEAD ?= 150
TOP_LANE_LEAF_SIZE ?= 8
TOP_LANE_LEAF_BUFFER ?= BUFx12f_ASAP7_75t_L
TOP_LANE_BRANCH_BUFFER ?= BUFx16f_ASAP7_75t_L
TOP_LANE_DELAY_BUFFER ?= BUFx4f_ASAP7_75t_L
TOP_LANE_DELAY_LIMIT ?= 16
TOP_CLOCK_GATE_DIAMETER ?= 40
TOP_CLOCK_BUFFER_DISTANCE ?= 60
TOP_CTS_ENV = $(TOP_PLACE_ENV) HOLD_MARGIN=$(TOP_HOLD_MARGIN) SETUP_MARGIN=$(TOP_SETUP_MARGIN) \
	CLOCK_WIRE_LAYER=$(TOP_CLOCK_WIRE_LAYER) CLOCK_BUFFERS="$(TOP_CLOCK_BUFFERS)" \
	CLOCK_CLUSTER_SIZE=$(TOP_CLOCK_CLUSTER_SIZE) CLOCK_CLUSTER_DIAMETER=$(TOP_CLOCK_CLUSTER_DIAMETER) \
	SRAM_CLOCK_LEAD=$(TOP_SRAM_CLOCK_LEAD) LANE_LEAF_SIZE=$(TOP_LANE_LEAF_SIZE) \
	LANE_LEAF_BUFFER=$(TOP_LANE_LEAF_BUFFER) LANE_BRANCH_BUFFER=$(TOP_LANE_BRANCH_BUFFER) \
	LANE_DELAY_BUFFER=$(TOP_LANE_DELAY_BUFFER) LANE_DELAY_LIMIT=$(TOP_LANE_DELAY_LIMIT) \
	CLOCK_GATE_DIAMETER=$(TOP_CLOCK_GATE_DIAMETER) CLOCK_BUFFER_DISTANCE=$(TOP_CLOCK_BUFFER_DISTANCE) \
	EXTRA_LIBS_SS=$(TOP_SLICE_VIEWS)/gbn_slice_ss.lib EXTRA_LIBS_FF=$(TOP_SLICE_VIEWS)/gbn_slice_ff.lib

cts-top: $(TOP_DIR)/4_cts.odb

$(TOP_STAMPS)/cts: flow-settings $(TOP_SLICE_FAST_SLOW)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/top_cts.tcl $(FLOW_SCRIPTS)/stage_reports.tcl $(TOP_COMMON) \
		$(TOP_SDC_FILES) $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib $(TOP_SLICE_VIEWS)/gbn_slice_ff.lib,$(TOP_CTS_ENV))

$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_STAMPS)/cts
	$(call run_stage,top_cts.tcl,$@,$(TOP_CTS_ENV))

# Routing
TOP_LAYER_ADJUSTMENTS ?= M2 0.30 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.10
TOP_SLEW_MARGIN ?= 15
TOP_ROUTE_ENV = $(TOP_CTS_ENV) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" SLEW_MARGIN=$(TOP_SLEW_MARGIN)

route-top: $(TOP_DIR)/5_2_route.odb

$(TOP_STAMPS)/global_route: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/stage_reports.tcl $(TOP_COMMON) \
		$(TOP_SDC_FILES),$(TOP_ROUTE_ENV))

$(TOP_DIR)/5_1_grt.odb: $(TOP_DIR)/4_cts.odb $(TOP_STAMPS)/global_route
	$(call run_stage,top_global_route.tcl,$@,$(TOP_ROUTE_ENV))

$(TOP_STAMPS)/detail_route: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/detail_route.tcl $(TOP_COMMON),$(TOP_ROUTE_ENV))

$(TOP_DIR)/5_2_route.odb: $(TOP_DIR)/5_1_grt.odb $(TOP_STAMPS)/detail_route
	$(call run_stage,detail_route.tcl,$@,$(TOP_ROUTE_ENV))

# Repair on the routed top
# Slew, capacitance and hold are repaired on extracted parasitics at both corners. The
# new and resized cells are legalized around the others, and every signal net is
# routed again along its guides, which are renewed for the changed nets.
repair-top: $(TOP_DIR)/5_3_repair.odb

$(TOP_STAMPS)/route_repair: flow-settings $(TOP_SLICE_FAST_SLOW)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/route_repair.tcl $(FLOW_SCRIPTS)/stage_reports.tcl $(TOP_COMMON) \
		$(TOP_SDC_FILES) $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib $(TOP_SLICE_VIEWS)/gbn_slice_ff.lib,$(TOP_ROUTE_ENV))

$(TOP_DIR)/5_3_repair.odb: $(TOP_DIR)/5_2_route.odb $(TOP_STAMPS)/route_repair
	$(call run_stage,route_repair.tcl,$@,$(TOP_ROUTE_ENV))

# Threshold swap of the drivers left over the slew limit, and of the cells on input
# paths with less than TOP_PORT_GUARD of setup slack. Flat timing counts the input
# budgets from a clock arrival 41 ps later than the top alone does (run23), and the
# guard leaves 9 ps beyond that.
TOP_PORT_GUARD ?= 50
# Drivers into slice pins that flat timing found short (flow/gbn_rx/flat_edits.txt)
TOP_FLAT_EDITS ?= $(FLOW_DIR)/gbn_rx/flat_edits.txt
TOP_SWAP_ENV = $(TOP_ROUTE_ENV) PORT_GUARD=$(TOP_PORT_GUARD) FLAT_EDITS=$(TOP_FLAT_EDITS)

$(TOP_STAMPS)/slew_swap: flow-settings $(TOP_SLICE_FAST_SLOW)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/slew_swap.tcl $(FLOW_SCRIPTS)/apply_edits.tcl $(FLOW_SCRIPTS)/stage_reports.tcl $(TOP_COMMON) \
		$(TOP_SDC_FILES) $(TOP_SLICE_VIEWS)/gbn_slice_ss.lib $(TOP_SLICE_VIEWS)/gbn_slice_ff.lib $(TOP_FLAT_EDITS),$(TOP_SWAP_ENV))

$(TOP_DIR)/5_4_swap.odb: $(TOP_DIR)/5_3_repair.odb $(TOP_STAMPS)/slew_swap
	$(call run_stage,slew_swap.tcl,$(TOP_DIR)/5_4_swap_edits.txt,$(TOP_SWAP_ENV))
	$(call run_stage,apply_edits.tcl,$@,$(TOP_SWAP_ENV))

# Resizes from flat timing, legalized and routed again. With no resize listed the
# database passes through unchanged.
$(TOP_STAMPS)/flat_eco: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/flat_eco.tcl $(TOP_COMMON) $(TOP_FLAT_EDITS),$(TOP_SWAP_ENV))

$(TOP_DIR)/5_5_flat_eco.odb: $(TOP_DIR)/5_4_swap.odb $(TOP_STAMPS)/flat_eco
	$(call run_stage,flat_eco.tcl,$@,$(TOP_SWAP_ENV))

# Fill, final database and reports
final-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/reports/6_final.png

$(TOP_STAMPS)/final: flow-settings
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/final.tcl $(FLOW_SCRIPTS)/stage_reports.tcl $(TOP_COMMON) \
		$(TOP_SDC_FILES),$(TOP_ROUTE_ENV))

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v &: $(TOP_DIR)/5_5_flat_eco.odb $(TOP_STAMPS)/final
	$(call run_stage,final.tcl,$(TOP_DIR)/6_final.odb,$(TOP_ROUTE_ENV) ROUTED_DB=5_5_flat_eco.odb)

$(TOP_DIR)/reports/6_final.png: $(TOP_DIR)/6_final.odb $(TOP_STAMPS)/picture
	QT_QPA_PLATFORM=offscreen BUILD_LEVEL_DIR=$(TOP_DIR)/ PICTURE_DB=6_final.odb PICTURE_FILE=$@ \
		$(RUN_STAGE) $(FLOW_SCRIPTS)/picture.tcl > $(TOP_DIR)/logs/6_picture.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/logs/6_picture.log; exit 1)

# GDS
# The slice's own GDS is merged in as a cell, as the standard cells' are. The SRAM
# views ship no layout, so their cells stay empty.
TOP_GDS_ALLOW_EMPTY ?= fake.*
TOP_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(TOP_SLICE_VIEWS)/gbn_slice.lef
TOP_GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
	$(SLICE_DIR)/6_final.gds

gds-top: $(TOP_DIR)/6_final.gds

$(TOP_STAMPS)/gds: flow-settings $(SLICE_DIR)/6_final.gds
	$(call input_stamp,$@,$(SLICE_DIR)/6_final.gds,$(TOP_GDS_ALLOW_EMPTY) $(TOP_LEFS) $(TOP_GDS_FILES))

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/6_final.def $(TOP_STAMPS)/gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
		--output $(TOP_DIR)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(TOP_DIR)
	GDS_ALLOW_EMPTY='$(TOP_GDS_ALLOW_EMPTY)' klayout -zz -rd design_name=gbn_rx \
		-rd in_def=$(TOP_DIR)/6_final.def -rd in_files="$(TOP_GDS_FILES)" -rd seal_file= \
		-rd out_file=$(TOP_DIR)/6_final.partial.gds -rd tech_file=$(TOP_DIR)/klayout.lyt -rd layer_map= \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_DIR)/logs/6_gds.log 2>&1 \
		|| (tail -20 $(TOP_DIR)/logs/6_gds.log; exit 1)
	mv $(TOP_DIR)/6_final.partial.gds $@

# Hand-off views
# As for the slice, each corner is written in a session of its own, with that corner's
# slice view, from an SDC read without set_driving_cell.
.PHONY: views-top
TOP_VIEWS := $(TOP_DIR)/views
# The top's own views are for hand-off only. Its paths from inputs to outputs have delay
# tables over the load alone, which a join over input slews would have to turn into
# tables of two variables, so the model is written once, at an ideal edge.
TOP_VIEW_INPUT_SLEWS := 0
TOP_VIEW_ENV = $(TOP_ROUTE_ENV) SDC_FILE=$(TOP_FLOW_SDC) VIEWS_DIR=$(TOP_VIEWS) ABSTRACT_DB=$(TOP_DIR)/6_final.odb \
	VIEW_INPUT_SLEWS="$(TOP_VIEW_INPUT_SLEWS)" VIEW_MAX_TRANSITION=$(VIEW_MAX_TRANSITION) \
	EXTRA_LIBS_TT=$(TOP_SLICE_VIEWS)/gbn_slice_tt.lib

views-top: $(TOP_VIEWS)/gbn_rx.lef $(foreach corner,ss tt ff,$(TOP_VIEWS)/gbn_rx_$(corner).lib) \
	$(foreach mode,func shift,$(TOP_VIEWS)/gbn_rx_$(mode).sdc)

# Hand-off constraints, one file for each sign-off mode, resolved on the routed top. A0
# adds its case analysis on the slices' rec_echo pins, which B0's slices drive.
TOP_MODE_EXTRA_SDC ?= $(PROJECT_DIR)/constraints/gbn_rx_a0.sdc
TOP_MODE_SDCS_func = $(PROJECT_DIR)/constraints/gbn_rx_func.sdc $(TOP_MODE_EXTRA_SDC)
TOP_MODE_SDCS_shift = $(PROJECT_DIR)/constraints/gbn_rx_shift.sdc $(TOP_MODE_EXTRA_SDC)

$(TOP_STAMPS)/handoff_sdc: flow-settings $(SLICE_LIBS)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/handoff_sdc.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(SLICE_LIBS),$(TOP_VIEW_ENV) $(TOP_MODE_EXTRA_SDC))

$(TOP_VIEWS)/gbn_rx_func.sdc $(TOP_VIEWS)/gbn_rx_shift.sdc: $(TOP_VIEWS)/gbn_rx_%.sdc: \
		$(TOP_DIR)/6_final.odb $(TOP_STAMPS)/handoff_sdc
	$(call run_stage,handoff_sdc.tcl,$(TOP_VIEWS)/handoff_$*,$(TOP_VIEW_ENV) EXTRA_LIBS_SS=$(TOP_SLICE_VIEWS)/gbn_slice_ss.lib \
		MODE=$* MODE_SDCS="$(TOP_MODE_SDCS_$*)")

$(TOP_STAMPS)/views: flow-settings $(SLICE_LIBS)
	$(call input_stamp,$@,$(FLOW_SCRIPTS)/abstract.tcl $(TOP_COMMON) $(TOP_SDC_FILES) $(SLICE_LIBS),$(TOP_VIEW_ENV))

$(TOP_VIEWS)/gbn_rx_ss.lib $(TOP_VIEWS)/gbn_rx.lef &: $(TOP_DIR)/6_final.odb $(TOP_STAMPS)/views
	$(call run_stage,abstract.tcl,$(TOP_VIEWS)/views_ss,$(TOP_VIEW_ENV) CORNER=SS)

$(TOP_VIEWS)/gbn_rx_tt.lib: $(TOP_VIEWS)/gbn_rx_ss.lib
	$(call run_stage,abstract.tcl,$(TOP_VIEWS)/views_tt,$(TOP_VIEW_ENV) CORNER=TT)

$(TOP_VIEWS)/gbn_rx_ff.lib: $(TOP_VIEWS)/gbn_rx_tt.lib
	$(call run_stage,abstract.tcl,$(TOP_VIEWS)/views_ff,$(TOP_VIEW_ENV) CORNER=FF)
