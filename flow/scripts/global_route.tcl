# Global routing, repair on its parasitics, antenna check

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

read_db $::env(BUILD_LEVEL_DIR)/4_cts.odb
set block [ord::get_db_block]
read_repair_corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# Routing resources
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routing
# The SDC is read first with ideal clocks, so that the router knows the clock nets and
# keeps them on the clock layers.
read_sdc $::env(SDC_FILE)
set reports $::env(BUILD_LEVEL_DIR)/reports
pin_access
global_route -congestion_iterations 30 -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Constraints from the built tree
# The SDC is read again once the wires are estimated, because the port budgets count
# from the mean register arrival.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
write_stage_reports $block 5_1_grt_before_repair

# Repair
# Slews on the detailed routes can read above their estimate here (B0's input queue
# select, 95 loads, came out 25 ps over the limit), so a margin can be asked for.
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100

# The platform bars the HB delay cells with the other small cells. Hold repair may use
# them, because they give more delay for their area than the smallest buffer.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_dont_use [get_lib_cells HB*]

detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_after_repair.rpt

# Antennas
# The ASAP7 technology LEF states no antenna rules, so this check has nothing to find.
check_antennas -report_file $reports/5_1_antennas.rpt

# Reports
estimate_parasitics -global_routing
write_stage_reports $block 5_1_grt
write_clock_reports 5_1_grt

write_guides $::env(BUILD_LEVEL_DIR)/5_1_route.guide
write_db $::env(BUILD_LEVEL_DIR)/5_1_grt.odb
