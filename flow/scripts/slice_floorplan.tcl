# gbn_slice floorplan: outline, macro columns, pins, taps and power grid

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro columns
# Each column holds the macros of one value of c[0], listed from north to south.
set west_column {
  fakeregfile_128x64 u_state_bank0
  fakeregfile_128x64 u_ack_bank0
  fakeregfile_128x64 u_state_bank1
  fakeram7_256x34 u_timer_bank0
}
set east_column {
  fakeregfile_128x64 u_state_bank2
  fakeregfile_128x64 u_ack_bank1
  fakeregfile_128x64 u_state_bank3
  fakeram7_256x34 u_timer_bank1
}
set west_macros [find_macros $block $west_column]
set east_macros [find_macros $block $east_column]

# Stacked macros stand one M4 pitch apart. A macro's lowest pin (rdata_out[0], rd_out[0])
# lies 48 nm above its bottom edge, and the M4 obstruction of the macro below, being wide
# metal, needs 72 nm to it; abutted, the router left a spacing marker at each such pin.
set stack_gap [expr {round(0.048 * $dbu)}]
set column_height [expr {([llength $west_macros] - 1) * $stack_gap}]
set column_width 0
foreach inst $west_macros {
  set master [$inst getMaster]
  set column_height [expr {$column_height + [$master getHeight]}]
  set column_width [expr {max($column_width, [$master getWidth])}]
}
set macro_area 0.0
foreach inst [concat $west_macros $east_macros] {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Outline from the cell area
# The scan swap and the expected growth through repair, clock tree and hold buffers are
# added before sizing, so that the routed design lands on the utilization target.
set row_height [[find_site asap7sc7p5t] getHeight]
set site_width [[find_site asap7sc7p5t] getWidth]
set cell_area [standard_cell_area $block]
set scan_area [scan_swap_area $block]
set utilization [expr {$::env(UTILIZATION) / 100.0}]
set growth $::env(AREA_GROWTH)
set expected_area [expr {($cell_area + $scan_area) * $growth}]

set rows [expr {int(ceil(double($column_height) / $row_height))}]
set core_height [expr {$rows * $row_height}]
if {[info exists ::env(CORE_WIDTH)] && $::env(CORE_WIDTH) ne ""} {
  set core_width [expr {round($::env(CORE_WIDTH) * $dbu)}]
} else {
  set free_area [expr {$expected_area / $utilization}]
  set core_width_um [expr {($free_area + $macro_area) / ($core_height / double($dbu))}]
  set core_width [expr {int(ceil($core_width_um * $dbu / $site_width)) * $site_width}]
}
puts [format "cells %.1f um2, scan swap %.1f um2, growth %.2f, expected %.1f um2" \
  $cell_area $scan_area $growth $expected_area]
puts [format "macro column %.3f um, core %.3f x %.3f um" \
  [expr {$column_height / double($dbu)}] [expr {$core_width / double($dbu)}] \
  [expr {$core_height / double($dbu)}]]

# The vertical margin of 2.16 um is a multiple of both the row height and the M4 pitch.
set margin_x [expr {10 * $site_width}]
set margin_y [expr {round(2.16 * $dbu)}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$die_x1 / double($dbu)}] [expr {$die_y1 / double($dbu)}]] \
  -core_area [list [expr {$core_x0 / double($dbu)}] [expr {$core_y0 / double($dbu)}] \
                   [expr {$core_x1 / double($dbu)}] [expr {$core_y1 / double($dbu)}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Macro placement
# Columns are stacked from the south edge of the core, whose offset keeps the macros'
# M4 pins on track. The west column is mirrored so that its pins, on the left edge of the master, face east.
# The halo box holds keep-out widths in the master's frame, and odb orders its corners,
# so the halo is set on both sides in x. The outer side lies beyond the core edge.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set y $core_y0
foreach inst [lreverse $west_macros] {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -orientation MY -exact \
    -location [list [expr {$core_x0 / double($dbu)}] [expr {$y / double($dbu)}]]
  odb::dbBox_create $inst $halo 0 $halo 0
  set y [expr {$y + [$master getHeight] + $stack_gap}]
}
set y $core_y0
foreach inst [lreverse $east_macros] {
  set master [$inst getMaster]
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {($core_x1 - [$master getWidth]) / double($dbu)}] [expr {$y / double($dbu)}]]
  odb::dbBox_create $inst $halo 0 $halo 0
  set y [expr {$y + [$master getHeight] + $stack_gap}]
}

# Rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y 0

# Power grid
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The straps over each macro column reach only that column, and those over the logic
# only the rails, so a ring in the die margin joins them into one grid; without it
# the slice holds three islands until the top's M6 straps land on it.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_ring -grid core -layers {M5 M4} -widths {0.12 0.12} -spacings {0.072} -core_offset {0.084}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5 \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M4 M5}

# The macros' supply pins are horizontal M4 stripes, which the core grid's M5 straps cross.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 MY} -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Pins
# Headers arrive from the lane band north of the slice row and records leave for the
# merge band south of it. The credit and ready returns go north with the headers; the
# tick, timer settings and scan ports come from the register and merge logic in the south.
set pin_left [um [expr {$core_x0 + $column_width + $halo}]]
set pin_right [um [expr {$core_x1 - $column_width - $halo}]]
set north_pins [port_names $block {^hdr[01]_ ^hdr_dequeue$ ^slice_ready$ ^core_clk$ ^core_rst_n$}]
set south_pins [port_names $block {^rec_ ^ctl_ ^nak_sent_ ^tick ^nak_retry_ticks ^nak_defer_ticks ^dup_hold_ticks ^echo_threshold ^scan_}]
set_io_pin_constraint -pin_names $north_pins -region top:$pin_left-$pin_right
set_io_pin_constraint -pin_names $south_pins -region bottom:$pin_left-$pin_right
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/2_floorplan.odb
