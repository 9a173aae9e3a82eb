# gbn_rx floorplan: slice row, bands, response-path macros, pins, taps and power grid

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site asap7sc7p5t]
set row_height [$site getHeight]

proc snap_up {value step} {
  return [expr {int(ceil(double($value) / $step)) * $step}]
}

# Blocks and macros
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gbn_slice"} {
    lappend slices $inst
  }
}
if {[llength $slices] != 4} {
  error "expected four gbn_slice instances, found [llength $slices]"
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
lassign [find_macros $block {
  fakeram7_2048x39 u_config_ram
  fakeram_256x128 u_queue_bank0
  fakeram_256x128 u_queue_bank1
}] config_ram queue_bank0 queue_bank1

set slice_master [[lindex $slices 0] getMaster]
set slice_width [$slice_master getWidth]
set slice_height [$slice_master getHeight]

# Turned macros swap their sides: the configuration macro lies along the row with its
# pins facing north to the merge band, the queue banks below it face the response band.
set config_width [[$config_ram getMaster] getHeight]
set config_height [[$config_ram getMaster] getWidth]
set bank_width [[$queue_bank0 getMaster] getHeight]
set bank_height [[$queue_bank0 getMaster] getWidth]

# Row of slices
# A channel of twice the halo leaves no row between two slices. Its width is a
# multiple of both the site and the M5 pitch, so every copy's pins stay on track.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [snap_up [expr {round($::env(CHANNEL) * $dbu)}] 432]
set core_width [expr {4 * $slice_width + 3 * $channel}]

# Bands from the cell area
# The logic gathers along the slice pins, so the bands, not the rows beside the
# macros, are sized for it: the merge band takes 80% of the expected cell area, the
# response band and the lane band 10% each, at the target utilization over the
# core width, plus the halo of every macro edge that it meets.
set cell_area [standard_cell_area $block]
set scan_area [scan_swap_area $block]
set expected_area [expr {($cell_area + $scan_area) * $::env(AREA_GROWTH)}]
set free_area [expr {$expected_area / ($::env(UTILIZATION) / 100.0)}]
set minimum_band [expr {round($::env(MIN_BAND) * $dbu)}]
proc band_height {share edges} {
  global free_area core_width halo minimum_band row_height dbu
  set height [expr {$share * $free_area / [um $core_width] * $dbu + $edges * $halo}]
  return [snap_up [expr {max($minimum_band, $height)}] $row_height]
}
set lane_band [band_height 0.10 1]
set merge_band [band_height 0.80 2]
set response_band [band_height 0.10 1]
puts [format "cells %.1f um2, scan swap %.1f um2, expected %.1f um2, free area wanted %.1f um2" \
  $cell_area $scan_area $expected_area $free_area]
puts [format "bands: lane %.2f, merge %.2f, response %.2f um" \
  [um $lane_band] [um $merge_band] [um $response_band]]

set macro_stack [snap_up [expr {$bank_height + $config_height}] $row_height]
set core_height [expr {$response_band + $macro_stack + $merge_band + $slice_height + $lane_band}]

set margin_x [expr {10 * [$site getWidth]}]
set margin_y [expr {8 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um [expr {$core_x1 + $margin_x}]] [um [expr {$core_y1 + $margin_y}]]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Placement of the slices, west to east in index order
set row_y [expr {$core_y1 - $lane_band - $slice_height}]
set x $core_x0
foreach slice $slices {
  place_macro -macro_name [$slice getName] -orientation R0 -location [list [um $x] [um $row_y]]
  odb::dbBox_create $slice $halo $halo $halo $halo
  set x [expr {$x + $slice_width + $channel}]
}

# Response-path macros, flush with the west edge of the core
set bank_y [expr {$core_y0 + $response_band}]
place_macro -macro_name [$queue_bank0 getName] -orientation R90 \
  -location [list [um $core_x0] [um $bank_y]]
place_macro -macro_name [$queue_bank1 getName] -orientation R90 \
  -location [list [um [expr {$core_x0 + $bank_width}]] [um $bank_y]]
place_macro -macro_name [$config_ram getName] -orientation R270 \
  -location [list [um $core_x0] [um [expr {$bank_y + $bank_height}]]]
foreach inst [list $config_ram $queue_bank0 $queue_bank1] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 carry the grid across the slices and macros. The M6-M7 cut pitch keeps the
# V6 spacing that the default via arrays break.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.952 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Each slice is joined on its M5 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gbn_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# The turned SRAMs have vertical M4 stripes, which only the M6 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128} \
  -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M6}
pdngen

# Pins
# Lanes enter along the north edge over the lane band, the clock and reset at its
# centre; records leave south from the response band; the register port is on the
# west side of the merge band and the scan ports east, both on M6 above the macros.
set die_x1 [expr {$core_x1 + $margin_x}]
set centre [um [expr {$die_x1 / 2}]]
set merge_y0 [um [expr {$row_y - $merge_band}]]
set merge_y1 [um $row_y]
set_io_pin_constraint -pin_names [port_names $block {^core_clk$ ^core_rst_n$}] \
  -region top:[expr {$centre - 5}]-[expr {$centre + 5}]
set_io_pin_constraint -pin_names [port_names $block {^lane[01]_}] -region top:*
set_io_pin_constraint -pin_names [port_names $block {^resp_}] -region bottom:*
set_io_pin_constraint -pin_names [port_names $block {^reg_}] \
  -region left:[um $core_y0]-$merge_y1
set_io_pin_constraint -pin_names [port_names $block {^scan_}] -region right:*
place_pins -hor_layers M6 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/2_floorplan.odb
