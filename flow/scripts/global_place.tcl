# Global placement and scan stitching

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

read_db $::env(BUILD_LEVEL_DIR)/2_scan.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use

# Placement
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Scan chains
if {$::env(LEVEL) eq "slice"} {
  stitch_slice $block $::env(BUILD_LEVEL_DIR)
} else {
  stitch_top $block $::env(BUILD_LEVEL_DIR) $::env(SLICE_SCAN_CHAINS) gbn_slice
}
puts "scan stitch: [remove_dead_cells $block] cells removed"

# Constants
# Synthesis leaves one tie cell for many constants, such as the status bits in the write
# data of both acknowledgment macros (44 loads and a 0.5 ns slew in run30), so each load
# gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $tie
}

global_connect
report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/3_3_place_gp.odb
