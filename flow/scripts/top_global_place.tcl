# gbn_rx global placement, pin placement and scan stitching

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/top_pins.tcl

read_db $::env(BUILD_LEVEL_DIR)/2_scan.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)

# Start
# The quadratic start puts many cells inside the slices and over the SRAMs, where the
# density field is flat and the placer can't push them out, so it stalls near 14%
# overflow. The placement is stopped at 30%, and each cell still inside a macro is
# moved to just outside the nearest edge that faces logic (north or south of a slice,
# the pin side of an SRAM) before the placement goes on.
global_placement -skip_io -density $::env(PLACE_DENSITY) -overflow 0.30 \
  -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

set margin [expr {2 * [[find_site asap7sc7p5t] getHeight]}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  lassign [inst_center $inst] x y
  foreach macro $macros {
    set box [$macro getBBox]
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    if {[[$macro getMaster] getName] eq "gbn_slice"} {
      set exits [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $margin}] \
                      [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $margin}]]
    } elseif {[$macro getOrient] eq "MY"} {
      set exits [list 0 [expr {[$box xMax] + $margin}] $y]
    } else {
      set exits [list 0 [expr {[$box xMin] - $margin}] $y]
    }
    set best ""
    foreach {distance new_x new_y} $exits {
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target [list $new_x $new_y]
      }
    }
    lassign $target new_x new_y
    set master [$inst getMaster]
    $inst setLocation [expr {$new_x - [$master getWidth] / 2}] [expr {$new_y - [$master getHeight] / 2}]
    incr moved
    break
  }
}
puts "cells moved out of macros after the initial placement: $moved"

# Pins beside their cells
# The floorplan's pins stand anywhere in their regions, so a placement without them
# finds where the cells gather, and the pins are then placed again.
global_placement -skip_io -skip_initial_place -density $::env(PLACE_DENSITY) \
  -overflow $::env(PLACE_OVERFLOW) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
place_top_pins $block

# Placement
global_placement -timing_driven -skip_initial_place -density $::env(PLACE_DENSITY) \
  -overflow $::env(PLACE_OVERFLOW) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)

# Constants
# Synthesis leaves one tie cell for the top's constants, among them the threshold that
# every slice reads, so each load gets a tie cell of its own beside it.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1 $tie
}

# Scan chains
stitch_top $block $::env(BUILD_LEVEL_DIR) $::env(SLICE_SCAN_CHAINS) gbn_slice
puts "scan stitch: [remove_dead_cells $block] cells removed"

global_connect
report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/3_3_place_gp.odb
