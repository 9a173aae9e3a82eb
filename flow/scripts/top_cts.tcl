# gbn_rx clock tree: the register tree, the slices hung on its root, repair at both corners

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

read_db $::env(BUILD_LEVEL_DIR)/3_place.odb
set block [ord::get_db_block]
read_repair_corners
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire estimate is 51 ohm/um, and the tree is routed on M4 and M5
# at about 20, so the tree is sized with the upper layer's values.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Macro clock pins off the tree
# The tree builder would give the SRAMs a tree of their own, balanced apart from the
# registers, so their clock pins are taken off the net here and hung on the nearest
# register leaf after the tree is built. The slices' clock pins are taken off as well.
# Balanced by their insertion delay, the builder delays the register branch instead,
# with hundreds of delay buffers in the lane band that the detailed placer can't fit.
set macro_clock_pins {}
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} {
      continue
    }
    if {[regexp {^[rw]?clk$} $pin]} {
      lappend macro_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    } elseif {[[$inst getMaster] getName] eq "gbn_slice" && $pin eq "core_clk"} {
      lappend slice_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "macro clock pins taken off the tree: [llength $macro_clock_pins], slice clock pins: [llength $slice_clock_pins]"

# A clock buffer made in the database, placed at a point and driving the given pins;
# insert_buffer stops here on the parasitics that the tree step leaves (EST-0104).
# The buffer and its output net must not share a name, because the netlist reader of
# the gate-level simulation rejects it.
proc add_clock_buffer {master_name net loads x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  if {$net ne ""} {
    [$buffer findITerm A] connect $net
  }
  [$buffer findITerm Y] connect $output
  return $buffer
}

# Lane band off the tree
# The lane registers stand in the band above the slice row. The tree builder reached
# them from its nodes in the merge band, across the row, 160 ps after the mean arrival
# that the lane budgets count from. So they are taken off the tree here and get a tree
# of their own from the clock port once the main tree is built.
set slice_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "gbn_slice"} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
  }
}
set lane_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm CLK]
  if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "core_clk"
      && [lindex [$inst getLocation] 1] > $slice_top} {
    lappend lane_pins $iterm
  }
}
set row_height [[find_site asap7sc7p5t] getHeight]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set lane_root [add_clock_buffer $::env(LANE_BRANCH_BUFFER) "" $lane_pins [$port_box xMin] \
  [expr {[$port_box yMin] - 3 * $row_height}] lane_clock]
puts "lane band registers taken off the tree: [llength $lane_pins]"

# Tree
# With two corners loaded the builder finds no layout for the inverter that it picks
# as a dummy load (CTS-0118), so the leaves are balanced without dummy loads.
# With its obstruction handling on, the builder put every buffer of the merge band in
# the core's bottom row, up to 80 um from its registers, so that is turned off. The
# few upper nodes that it then aims at the slice row are legalized into the merge band,
# 40 um away at most, and their siblings move alike.
# The clock gates are clustered within CLOCK_GATE_DIAMETER, and branches are buffered
# every CLOCK_BUFFER_DISTANCE, because a queue bank's slot gate beside its SRAM was
# otherwise reached by 150 um of unbuffered wire (80 ps of slew at its clock pin).
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -no_obstruction_aware \
  -buf_list $::env(CLOCK_BUFFERS) -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -macro_clustering_size 4 -macro_clustering_max_diameter $::env(CLOCK_GATE_DIAMETER) \
  -distance_between_buffers $::env(CLOCK_BUFFER_DISTANCE)

# Macro clock pins on the register tree
# An SRAM input needs 50 ps of hold at every corner, and its pins lie up to 190 um
# from the nearest register leaf, whose long wire would clock the SRAM later still.
# Each SRAM is therefore hung on the net of the register tree whose edge, with about
# 0.3 ps/um of wire to the SRAM, comes SRAM_CLOCK_LEAD ahead of the median register.
# That covers the hold of its inputs without buffers, at the cost of the same time
# from the setup slack of its write paths, which have several hundred picoseconds.
proc tree_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  error "clock tree deeper than 64 levels at [$net getName]"
}

proc tree_nets {block root} {
  set found {}
  foreach net [$block getNets] {
    if {![regexp {^clknet_} [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
          && [tree_root $net] eq $root} {
        lappend found [list $net [$iterm getInst]]
      }
    }
  }
  return $found
}

proc median_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

estimate_parasitics -placement
set_propagated_clock [all_clocks]
set target [expr {[median_register_arrival] - $::env(SRAM_CLOCK_LEAD)}]
set macro_leaves {}
foreach entry $macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach candidate [tree_nets $block $root] {
    lassign $candidate net buffer
    lassign [$buffer getLocation] x y
    set distance [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    set error [expr {abs($arrival + 0.3 * $distance - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $net
      set best_buffer $buffer
      set best_error $error
      set best_arrival $arrival
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree net of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict lappend macro_leaves [[$iterm getInst] getName] [list $iterm $best $best_buffer]
  puts [format "%s/%s on %s, %.1f um from its buffer, edge at %.1f ps against %.1f ps wanted" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$best getName] $best_distance \
    $best_arrival $target]
}

# A macro clock pin loads 25 fF, so each macro gets a buffer of its own at its pins.
# The chosen net's buffer lies up to 220 um away, along the merge band and up the
# column, so repeaters stand on that path every CLOCK_BUFFER_DISTANCE. Unrepeated, the
# wire gave the pin buffers 445 ps of slew (run17), over the 320 ps limit.
set macro_buffer [lindex $::env(CLOCK_BUFFERS) end]
set spacing [expr {round($::env(CLOCK_BUFFER_DISTANCE) * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set index 0
dict for {name pins} $macro_leaves {
  set loads {}
  foreach pin $pins {
    lappend loads [lindex $pin 0]
  }
  lassign [[lindex $pins 0 0] getAvgXY] found pin_x pin_y
  lassign [[lindex $pins 0 2] getLocation] source_x source_y
  set across [expr {$pin_x - $source_x}]
  set up [expr {$pin_y - $source_y}]
  set length [expr {abs($across) + abs($up)}]
  set stages [expr {max(1, int(ceil(double($length) / $spacing)))}]
  set net [lindex $pins 0 1]
  for {set stage 1} {$stage < $stages} {incr stage} {
    set along [expr {$length * $stage / $stages}]
    if {$along <= abs($across)} {
      set x [expr {$source_x + ($across < 0 ? -$along : $along)}]
      set y $source_y
    } else {
      set x $pin_x
      set y [expr {$source_y + ($up < 0 ? -1 : 1) * ($along - abs($across))}]
    }
    add_clock_buffer $macro_buffer $net {} $x $y macro_clock_${index}_$stage
    set net [$block findNet macro_clock_${index}_$stage]
  }
  add_clock_buffer $macro_buffer $net $loads $pin_x $pin_y macro_clock_$index
  incr index
}

# Slice clock pins
# Each slice gets a buffer of its own at its clock pin, and one trunk buffer beside the
# clock port drives the four across the lane band, so a slice pin sees the edge two
# buffers after the port with a sharp slew. The slice's Liberty adds its insertion
# delay (the max_clock_tree_path arc), and the register tree of the top is about that
# much longer, which the report after this step shows.
set slice_buffer [lindex $::env(CLOCK_BUFFERS) end]
set index 0
set slice_buffer_pins {}
foreach entry $slice_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set buffer [add_clock_buffer $slice_buffer [$block findNet $root] [list $iterm] $pin_x \
    [expr {$pin_y + $row_height}] slice_clock_$index]
  lappend slice_buffer_pins [$buffer findITerm A]
  incr index
}
if {[llength $slice_clock_pins] > 0} {
  set root [lindex $slice_clock_pins 0 1]
  add_clock_buffer $slice_buffer [$block findNet $root] $slice_buffer_pins [$port_box xMin] \
    [expr {[$port_box yMin] - 2 * $row_height}] slice_clock_trunk
}

# Lane band tree
# The lane registers are split by x into groups of LANE_LEAF_SIZE, each with a leaf
# buffer at its centre, and the leaves into groups of four under branch buffers, all
# driven by the root beside the clock port. The band is one register deep, so the
# groups need no clustering in y.
proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_groups {master_name net loads size prefix} {
  set keyed {}
  foreach iterm $loads {
    lappend keyed [list [lindex [iterm_centre $iterm] 0] $iterm]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  set count [expr {int(ceil([llength $sorted] / double($size)))}]
  set inputs {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {([llength $sorted] * $k) / $count}]
    set last [expr {([llength $sorted] * ($k + 1)) / $count - 1}]
    set group [lrange $sorted $first $last]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [add_clock_buffer $master_name $net $group [expr {$sum_x / [llength $group]}] \
      [expr {$sum_y / [llength $group]}] ${prefix}_$k]
    lappend inputs [$buffer findITerm A]
  }
  return $inputs
}

set lane_net [$block findNet lane_clock]
set leaves [buffer_groups $::env(LANE_LEAF_BUFFER) $lane_net $lane_pins $::env(LANE_LEAF_SIZE) lane_clock_leaf]
buffer_groups $::env(LANE_BRANCH_BUFFER) $lane_net $leaves 4 lane_clock_branch
[$lane_root findITerm A] connect [$block findNet core_clk]

# Lane band delay
# The lane tree is about three buffers deep against the main tree's eight, so delay
# buffers go ahead of its root, one at a time, until the lane registers' mean arrival
# at the slow corner is within half a buffer of the other core_clk registers' mean.
proc lane_and_other_means {} {
  set lane 0.0
  set lane_count 0
  set other 0.0
  set other_count 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[string match lane_clock_leaf_* $driver]} {
      set lane [expr {$lane + $arrival}]
      incr lane_count
    } else {
      set other [expr {$other + $arrival}]
      incr other_count
    }
  }
  if {$lane_count == 0 || $other_count == 0} {
    error "no lane or other core_clk registers found on the tree"
  }
  return [list [expr {$lane / $lane_count}] [expr {$other / $other_count}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [lane_and_other_means] lane_mean other_mean
puts [format "lane tree: lane registers %.1f ps, other registers %.1f ps" $lane_mean $other_mean]
set step 0.0
set delay_count 0
while {$lane_mean + $step / 2 < $other_mean} {
  if {$delay_count == $::env(LANE_DELAY_LIMIT)} {
    error "the lane registers are still [format %.1f [expr {$other_mean - $lane_mean}]] ps early after $delay_count delay buffers"
  }
  set input [$lane_root findITerm A]
  set lane_root [add_clock_buffer $::env(LANE_DELAY_BUFFER) [$input getNet] [list $input] \
    [expr {[$port_box xMin] + ($delay_count + 1) * 4 * [[find_site asap7sc7p5t] getWidth]}] \
    [expr {[$port_box yMin] - 5 * $row_height}] lane_clock_delay_$delay_count]
  incr delay_count
  estimate_parasitics -placement
  lassign [lane_and_other_means] new_mean other_mean
  set step [expr {$new_mean - $lane_mean}]
  set lane_mean $new_mean
}
puts [format "lane tree: %d delay buffers, lane registers %.1f ps, other registers %.1f ps" \
  $delay_count $lane_mean $other_mean]

# Legalization of the tree
set_placement_padding -global -left $::env(CELL_PAD) -right $::env(CELL_PAD)
detailed_placement
estimate_parasitics -placement
puts [format "median register clock arrival at the slow corner %.1f ps" [median_register_arrival]]
foreach inst {u_config_ram.u_macro u_queue_bank0.u_macro u_queue_bank1.u_macro} {
  puts [format "%s/clk arrival at the slow corner %.1f ps" $inst [get_property [get_pins $inst/clk] arrival_max_rise]]
}
foreach entry $slice_clock_pins {
  set name [[[lindex $entry 0] getInst] getName]
  puts [format "%s/core_clk arrival at the slow corner %.1f ps" $name \
    [get_property [get_pins $name/core_clk] arrival_max_rise]]
}

# Constraints from the built tree
# The port budgets count from the mean register arrival, which is known only now.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_stage_reports $block 4_cts_before_repair

# Repair
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
# Most hold repair is on the scan links, flop to flop with no logic between, and on
# the lane inputs, whose registers are clocked up to 70 ps after the mean arrival that
# the lane budget counts from. The resizer's budget of buffers (RSZ-0060 at 40% of the
# instances, 3,985 buffers) is therefore raised, and the HB delay cells, which the
# platform bars with the other small cells, are freed for hold repair only, because
# they give more delay for their area than the smallest buffer.
unset_dont_use [get_lib_cells HB*]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 70
set_dont_use [get_lib_cells HB*]
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
write_stage_reports $block 4_cts
write_clock_reports 4_cts

write_db $::env(BUILD_LEVEL_DIR)/4_cts.odb
