# gbn_rx floorplan: slice row, bands, macro column, pins, taps and power grid

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/top_pins.tcl

read_db $::env(BUILD_LEVEL_DIR)/1_synth.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [find_site asap7sc7p5t]
set row_height [$site getHeight]
set site_width [$site getWidth]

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
set config_width [[$config_ram getMaster] getWidth]
set config_height [[$config_ram getMaster] getHeight]
set bank_width [[$queue_bank0 getMaster] getWidth]
set bank_height [[$queue_bank0 getMaster] getHeight]

# The upper queue bank stands one M4 pitch above the lower one. Its lowest pin
# (rd_out[0]) lies 48 nm above its bottom edge, and the lower bank's M4 obstruction,
# being wide metal, needs 72 nm to it.
set stack_gap [expr {round(0.048 * $dbu)}]

# Row of slices
# A channel of twice the halo leaves no row between two slices. Its width is a
# multiple of both the site and the M5 pitch, so every copy's pins stay on track.
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set channel [snap_up [expr {round($::env(CHANNEL) * $dbu)}] 432]
set row_width [expr {4 * $slice_width + 3 * $channel}]

# Cells by destination
# Registers carry their module's name, so a region's share of the logic is taken from
# its registers' area, and the unnamed gates are shared out in the same proportion.
# The lane band holds the lane registers and credits. The record build, the output
# queue and the NAK-sent report go to the column between the SRAMs' pin edges, and
# the merge band under the row takes the landing buffers, the merge, the register
# port and the tick.
set named {lane 0.0 column 0.0 merge 0.0}
set unnamed 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set name [$inst getName]
  if {[string match u_lanes.* $name]} {
    dict set named lane [expr {[dict get $named lane] + $area}]
  } elseif {[regexp {^u_(out_queue|record_build|nak_report)\.} $name]} {
    dict set named column [expr {[dict get $named column] + $area}]
  } elseif {[regexp {^u_[a-z_]+\.} $name]} {
    dict set named merge [expr {[dict get $named merge] + $area}]
  } else {
    set unnamed [expr {$unnamed + $area}]
  }
}
set named_total [tcl::mathop::+ {*}[dict values $named]]
set growth [expr {(1.0 + [scan_swap_area $block] / [standard_cell_area $block]) * $::env(AREA_GROWTH)}]
set density $::env(BAND_DENSITY)
set minimum_rows $::env(MIN_BAND_ROWS)
set row_area [expr {[um $row_width] * [um $row_height]}]

proc expected_area {group} {
  global named named_total unnamed growth
  set share [dict get $named $group]
  return [expr {($share + $unnamed * $share / $named_total) * $growth}]
}

proc rows_for {area} {
  global density row_area
  return [expr {int(ceil($area / $density / $row_area))}]
}

# Macro column
# The SRAMs stand upright at the east end of the row, because a turned one can't be
# reached on its M4 pins past its supply stripe. The configuration macro is mirrored
# so that its pins face east, and the two banks stand on each other with their pins
# facing west, across a column that holds the record build and the output queue.
# The column is sized for its logic over the height of the bank stack, and never
# narrower than COLUMN_MIN_WIDTH, which the banks' data wires need on M3 to M7.
set stack_height [expr {max(2 * $bank_height + $stack_gap, $config_height)}]
set column_logic [expr {[expected_area column] / $density / [um $stack_height]}]
set column [snap_up [expr {round(max($column_logic, $::env(COLUMN_MIN_WIDTH)) * $dbu) + 2 * $halo}] $site_width]
set column_width [expr {$config_width + $column + $bank_width}]

# Bands
# The lane band keeps LANE_BAND_ROWS at least: its registers are clocked about 45 ps
# after the mean arrival that the lane budget counts from, so after the clock tree
# every lane input takes a few hold buffers, which must stand beside its pin. Six rows
# could not hold them (DPL-0036 after hold repair). While the SRAM column sets the core
# height, the band's rows are taken from the merge band and cost no area.
# The merge band gets the rows for its logic, unless the macro column is taller than
# the row and its bands, in which case the column sets the height. The extra pitch on
# the column leaves room to put the SRAM pins on track.
set lane_rows [expr {max($::env(LANE_BAND_ROWS), [rows_for [expected_area lane]])}]
set merge_rows [expr {max($minimum_rows, [rows_for [expected_area merge]])}]
puts [format "expected logic: lane %.1f, merge band %.1f, macro column %.1f um2" \
  [expected_area lane] [expected_area merge] [expected_area column]]

set lane_band [snap_up [expr {$halo + $lane_rows * $row_height}] $row_height]
set merge_band [snap_up [expr {2 * $halo + $merge_rows * $row_height}] $row_height]
set core_height [snap_up [expr {max($stack_height + 48, $merge_band + $slice_height + $lane_band)}] $row_height]
set merge_band [expr {$core_height - $slice_height - $lane_band}]
puts [format "bands: lane %.2f, merge %.2f um; column %.2f um wide, stack %.2f um" \
  [um $lane_band] [um $merge_band] [um $column] [um $stack_height]]

set margin_x [expr {10 * $site_width}]
set margin_y [expr {2 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + [snap_up [expr {$row_width + $channel + $column_width}] $site_width]}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $margin_x}]
set die_y1 [expr {$core_y1 + $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_x1] [um $die_y1]] \
  -core_area [list [um $core_x0] [um $core_y0] [um $core_x1] [um $core_y1]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slices, west to east in index order
set row_y [expr {$core_y1 - $lane_band - $slice_height}]
set x $core_x0
foreach slice $slices {
  place_macro -macro_name [$slice getName] -orientation R0 -location [list [um $x] [um $row_y]]
  odb::dbBox_create $slice $halo $halo $halo $halo
  set x [expr {$x + $slice_width + $channel}]
}

# Response-path macros
# Every SRAM stands on the south edge of the core, so the read data at the foot of its
# pin edge adjoins the record register and the response register at the column's foot.
set config_x [expr {$core_x0 + $row_width + $channel}]
set bank_x [expr {$core_x1 - $bank_width}]
place_macro -macro_name [$config_ram getName] -orientation MY -exact \
  -location [list [um $config_x] [um $core_y0]]
place_macro -macro_name [$queue_bank0 getName] -orientation R0 -exact \
  -location [list [um $bank_x] [um $core_y0]]
place_macro -macro_name [$queue_bank1 getName] -orientation R0 -exact \
  -location [list [um $bank_x] [um [expr {$core_y0 + $bank_height + $stack_gap}]]]

# Each SRAM is moved west and up by less than a pitch until its M4 pins sit on an M4
# row and an M5 column. The bank height is a whole number of M4 pitches, so the two
# banks move alike and keep their gap.
proc snap_to_tracks {inst} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set m4 [$block findTrackGrid [$tech findLayer M4]]
  set m5 [$block findTrackGrid [$tech findLayer M5]]
  lassign [$m5 getGridPatternX 0] x_origin x_count x_step
  lassign [$m4 getGridPatternY 0] y_origin y_count y_step
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      break
    }
  }
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set dx [expr {-(($pin_x - $x_origin) % $x_step)}]
  set dy [expr {($y_origin - $pin_y) % $y_step}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

foreach inst [list $config_ram $queue_bank0 $queue_bank1] {
  snap_to_tracks $inst
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Placement blockages
# No cell may land on a macro. The placer otherwise drags cells that join the bands
# across the macro stack and leaves them there when it stops.
foreach inst [concat $slices [list $config_ram $queue_bank0 $queue_bank1]] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Rows and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)

# Power grid
# The grid stops its M5 straps one rail short of a macro's halo, because a via on the
# rail at the halo's edge would reach into it. That rail is the edge of the rows above
# and below a slice, whose cells then had no supply (run15 and run17). The slices' halo
# in y is therefore made two rows shorter for the grid, once the rows are cut.
set grid_halo [expr {$halo - 2 * [[find_site asap7sc7p5t] getHeight]}]
foreach slice $slices {
  odb::dbBox_destroy [$slice getHalo]
  odb::dbBox_create $slice $halo $grid_halo $halo $grid_halo
}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M6 and M7 carry the grid across the slices and macros. The M6-M7 cut pitch keeps the
# V6 spacing that the default via arrays break.
# The IR analysis joins each of a slice's full-height supply straps to the grid at the
# strap's middle, so a slice's whole current enters the top at its mid-height. One M6
# pair is centred on that line to take it straight to M7. pdngen counts the offset from
# the core's bottom edge to the centre of the first strap, which is VSS.
set slice_pins [[$slice_master findMTerm VSS] getBBox]
set slice_middle [expr {$row_y + ([$slice_pins yMin] + [$slice_pins yMax]) / 2}]
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset [format %.3f [expr {fmod([um [expr {$slice_middle - $core_y0}]] - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]]
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.952 -offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Each slice is joined on its M5 straps.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells gbn_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# The SRAMs' supply pins are horizontal M4 stripes, which the core grid's M5 straps cross.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells {fakeram7_2048x39 fakeram_256x128} \
  -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}
pdngen

# Pins
# Placement moves each pin beside its cells within the same regions.
place_top_pins $block

report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/2_floorplan.odb
