# gbn_rx repair on the routed top: slew, capacitance and hold on extracted parasitics

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

read_db $::env(BUILD_LEVEL_DIR)/5_2_route.odb
set block [ord::get_db_block]
set reports $::env(BUILD_LEVEL_DIR)/reports

# A filled database is accepted too, and fill is placed again by the final stage.
set filled [llength [lsearch -all -inline -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^(FILLER|DECAP)}]]
remove_fillers
puts "fill cells removed: $filled"

read_repair_corners
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics
# Both corners read the same SPEF, because the kit has one set of extraction rules.
proc load_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

proc repair_figures {label} {
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set line [format "%s: slew violations %d, capacitance violations %d" $label $slew $capacitance]
  set clean [expr {$slew == 0 && $capacitance == 0}]
  foreach corner [sta::scenes] {
    set setup [corner_slack $corner max]
    set hold [corner_slack $corner min]
    append line [format ", %s setup %.1f ps hold %.1f ps" $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      set clean 0
    }
  }
  puts $line
  set out [open $::env(BUILD_LEVEL_DIR)/reports/5_3_repair_figures.txt a]
  puts $out $line
  close $out
  return $clean
}

file delete $reports/5_3_repair_figures.txt
set spef $::env(BUILD_LEVEL_DIR)/5_3_repair.spef
load_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The SDC's output loads are timed wrongly until the SPEF is read again.
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
write_stage_reports $block 5_3_repair_before
set clean [repair_figures "before repair"]

# Cells before each round, to count what the repair changed
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# Clock balance
# The tree is balanced at placement on estimated wires. Routed, the branches behind
# clock gates came out 60 ps later than the ungated registers and the lane band (run17),
# which put ungated port registers 65 ps ahead of the mean arrival that the port budgets
# count from. Delay buffers therefore go ahead of each early group's own branch, at the
# clock port, until the group's mean at the slow corner is within half a buffer of the
# gated registers' mean. The repair round below places and routes them.
proc clock_groups {block} {
  set groups [dict create gated {} ungated {} lane {}]
  set heads [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {![string match SDF* [get_property $cell ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "core_clk"} {
      continue
    }
    set group ungated
    set head ""
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
      }
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set group gated
      } elseif {[string match lane_clock* [$driver getName]] && $group ne "gated"} {
        set group lane
      }
      set head $driver
      set net [[$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]] getNet]
    }
    dict lappend groups $group $pin
    if {$group ne "gated"} {
      dict set heads $group [$head getName] 1
    }
  }
  return [list $groups $heads]
}

proc group_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc balance_clock {block} {
  lassign [clock_groups $block] groups heads
  set gated [group_mean [dict get $groups gated]]
  foreach group {ungated lane} {
    set names [dict keys [dict get $heads $group]]
    if {[llength $names] != 1} {
      puts "clock balance: the $group registers hang on [llength $names] branches at the clock port ($names), so they are left as they are"
      continue
    }
    set head [$block findInst [lindex $names 0]]
    set pins [dict get $groups $group]
    set mean [group_mean $pins]
    puts [format "clock balance: %s registers %.1f ps, gated registers %.1f ps" $group $mean $gated]
    set step 0.0
    set count 0
    while {$mean + $step / 2 < $gated} {
      if {$count == $::env(LANE_DELAY_LIMIT)} {
        error "the $group registers are still [format %.1f [expr {$gated - $mean}]] ps early after $count delay buffers"
      }
      set input [$head findITerm A]
      set net [$input getNet]
      set master [[ord::get_db] findMaster $::env(LANE_DELAY_BUFFER)]
      set buffer [odb::dbInst_create $block $master ${group}_clock_balance_${count}_buffer]
      lassign [$head getLocation] x y
      $buffer setLocation [expr {$x - ($count + 1) * [$master getWidth]}] $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block ${group}_clock_balance_$count]
      $output setSigType CLOCK
      $input disconnect
      $input connect $output
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      set head $buffer
      incr count
      set new_mean [group_mean $pins]
      set step [expr {$new_mean - $mean}]
      set mean $new_mean
    }
    puts [format "clock balance: %d delay buffers ahead of the %s registers, now %.1f ps" $count $group $mean]
  }
}

set cells_before [cell_states $block]
balance_clock $block
set clean 0

# The incremental global route gave no guide to a net whose two pins stand a few
# nanometres apart in one gcell (the clock balance buffer abutting the root buffer in
# the B0 top), and the detailed router then left that net open. Such a net gets guides
# on M1 to M3 over the gcells of its pins.
proc guide_local_nets {block} {
  set tech [[ord::get_db] getTech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set guided {}
  foreach net [signal_nets $block] {
    set terms [concat [$net getITerms] [$net getBTerms]]
    if {[llength $terms] < 2 || [llength [$net getGuides]] > 0} {
      continue
    }
    set x0 ""
    foreach term [$net getITerms] {
      set box [$term getBBox]
      if {$x0 eq ""} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
      } else {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      }
    }
    if {$x0 eq "" || [llength [$net getBTerms]] > 0} {
      error "net [$net getName] has no guide and is not local to its cells"
    }
    set gx0 [lindex $grid_x [expr {max(0, [lsearch -integer -sorted -bisect $grid_x $x0])}]]
    set gy0 [lindex $grid_y [expr {max(0, [lsearch -integer -sorted -bisect $grid_y $y0])}]]
    set gx1 [lindex $grid_x [expr {min([llength $grid_x] - 1, [lsearch -integer -sorted -bisect $grid_x $x1] + 1)}]]
    set gy1 [lindex $grid_y [expr {min([llength $grid_y] - 1, [lsearch -integer -sorted -bisect $grid_y $y1] + 1)}]]
    set box [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
    foreach {layer above} {M1 M2 M2 M3 M3 M4} {
      odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $box 0
    }
    lappend guided [$net getName]
  }
  if {[llength $guided] > 0} {
    puts "guides set over the gcells of [llength $guided] local nets: $guided"
  }
}

proc signal_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Rounds
# A second round is run only if the first leaves a violation. Hold misses that come
# from the clock tree itself can remain after both.
for {set round 1} {!$clean && $round <= 2} {incr round} {
  if {$round > 1} {
    set cells_before [cell_states $block]
  }

  global_route -start_incremental

  # Repair
  # The resizer has no estimate for the nets that it creates here (EST-0027), so a
  # margin is kept on slew and capacitance for the wires that the router then adds.
  repair_design -slew_margin 10 -cap_margin 10
  set setup_needed 0
  foreach corner [sta::scenes] {
    if {[corner_slack $corner max] < 0} {
      set setup_needed 1
    }
  }
  if {$setup_needed} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
  }
  unset_dont_use [get_lib_cells HB*]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
  set_dont_use [get_lib_cells HB*]

  # Legalization of the new and resized cells
  # Every other cell is locked, so that the detailed placer moves only those.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
        && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Wires
  # Detailed routing over the routed wires of this database failed: on the run15 top,
  # with only the changed nets' wires removed, its first pass read zero-length segments,
  # left 432,245 markers and stopped on a connectivity error (resp_data[4]). Every signal
  # wire is therefore removed, and the router follows the guides, which the incremental
  # global route renews for the changed nets only.
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
      incr changed_cells
    }
  }
  set removed 0
  foreach net [signal_nets $block] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "round $round: $changed_cells cells new, resized or moved, wires of $removed nets removed"

  # Routing
  global_route -end_incremental
  guide_local_nets $block
  set drc_file $reports/5_3_repair_drc_$round.rpt
  detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
  set markers "no report, so unknown"
  if {[file exists $drc_file]} {
    set in [open $drc_file r]
    set markers [regexp -all -line {^\s*violation type} [read $in]]
    close $in
  }
  puts "round $round: $markers DRC markers after detailed routing"
  check_antennas -report_file $reports/5_3_repair_antennas_$round.rpt

  # Extraction drops the router's patches, so the database is written ahead of it. A
  # second round removes every wire and routes again in any case.
  write_db $::env(BUILD_LEVEL_DIR)/5_3_repair.odb
  load_parasitics $spef
  set clean [repair_figures "after round $round"]
}

# Open nets
set open_nets {}
foreach net [signal_nets $block] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}

# Reports
write_stage_reports $block 5_3_repair
write_clock_reports 5_3_repair
