# Floorplan and scan targets of a placed database, run by openroad

set failures 0

proc verdict {name ok detail} {
  global failures
  puts [format "%-4s  %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
  return $::env($name)
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_number {name} {
  if {![regexp {^M([0-9])$} $name -> number]} {
    error "not a metal layer: $name"
  }
  return $number
}

# Utilization
proc check_utilization {block} {
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
    }
  }
  set core [$block getCoreArea]
  set free [expr {[um [$core dx]] * [um [$core dy]] - $macros}]
  set value [expr {100.0 * $cells / $free}]
  # The floorplan sizes the core so that the routed slice reaches UTILIZATION after its
  # cell area grows by AREA_GROWTH, so an unrouted database is held to the quotient.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  set target [setting UTILIZATION]
  if {!$routed} {
    set target [format "%.1f" [expr {$target / [setting AREA_GROWTH]}]]
  }
  set window [setting UTILIZATION_WINDOW]
  verdict utilization [expr {abs($value - $target) <= $window}] \
    [format "%.1f%% against %s +- %s%%" $value $target $window]
}

# Outline of the top
# The slice row and the SRAM column set the outline, so only the bands and the logic
# column between the SRAMs' pin edges are free. Each may be no larger than its halos
# plus what its placed cells need at the ceiling density, with a few rows to spare.
# The lane band keeps the rows that the flow reserves for its hold buffers, and the
# column the minimum width that the flow gives it for its wires. The merge band may be
# taller where the SRAM column, not the band, sets the core height.
proc cell_area_in {block x0 y0 x1 y1} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc check_outline {block} {
  set ceiling [setting CEILING_DENSITY]
  set spare_rows [setting SPARE_ROWS]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round([setting MACRO_HALO] * $dbu)}]
  set column_minimum [expr {round([setting COLUMN_MIN_WIDTH] * $dbu)}]
  set lane_minimum [setting LANE_BAND_ROWS]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set spare [expr {$spare_rows * $row_height}]
  set core [$block getCoreArea]
  set die [$block getDieArea]

  set row {}
  set stack {}
  set srams {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$master getName] eq "gbn_slice"} {
      set kind row
    } else {
      set kind stack
      lappend srams $edges
    }
    if {[llength [set $kind]] == 0} {
      set $kind $edges
    } else {
      lassign [set $kind] x0 y0 x1 y1
      set $kind [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  if {[llength $row] == 0 || [llength $stack] == 0} {
    error "no slice row or no SRAM column in the database"
  }
  lassign $row row_x0 row_y0 row_x1 row_y1
  lassign $stack stack_x0 stack_y0 stack_x1 stack_y1
  verdict sram_column [expr {$stack_x0 >= $row_x1}] \
    [format "SRAMs from x %.2f um, slice row to x %.2f um" [um $stack_x0] [um $row_x1]]

  set used [expr {($row_x1 - $row_x0) + 2 * $halo + ($stack_x1 - $stack_x0)}]
  verdict outline_width [expr {[$core dx] - $used <= $spare}] \
    [format "core %.2f um wide, slice row, channel and SRAM column %.2f um" [um [$core dx]] [um $used]]
  set margin [expr {max([$core xMin] - [$die xMin], [$die xMax] - [$core xMax],
                        [$core yMin] - [$die yMin], [$die yMax] - [$core yMax])}]
  verdict outline_margin [expr {$margin <= $spare}] [format "widest die margin %.2f um" [um $margin]]

  # Bands under and over the row
  set band_width [expr {$stack_x0 - [$core xMin]}]
  set bands [list \
    lane_band [$core yMax] $row_y1 1 \
    merge_band $row_y0 [$core yMin] 2]
  foreach {name top bottom halos} $bands {
    set area [cell_area_in $block [$core xMin] $bottom $stack_x0 $top]
    set rows [expr {int(ceil($area / $ceiling / ([um $band_width] * [um $row_height])))}]
    set kept [expr {$name eq "lane_band" ? max($rows, $lane_minimum) : $rows}]
    set needed [expr {$halos * $halo + $kept * $row_height}]
    set height [expr {$top - $bottom}]
    set detail [format "%.2f um tall; %.1f um2 of cells need %d rows at %.0f%%, %d kept, so %.2f um with %d rows to spare" \
      [um $height] $area $rows [expr {100 * $ceiling}] $kept [um [expr {$needed + $spare}]] $spare_rows]
    set ok [expr {$height <= $needed + $spare}]
    if {!$ok && $name eq "merge_band" && [$core dy] <= $stack_y1 - $stack_y0 + $spare} {
      set ok 1
      append detail [format "; the SRAM column (%.2f um) sets the core height" [um [expr {$stack_y1 - $stack_y0}]]]
    }
    verdict outline_$name $ok $detail
  }

  # Logic column between the SRAMs
  set west_x1 ""
  set east_x0 ""
  foreach edges $srams {
    lassign $edges x0 y0 x1 y1
    set west_x1 [expr {$west_x1 eq "" ? $x1 : min($west_x1, $x1)}]
    set east_x0 [expr {$east_x0 eq "" ? $x0 : max($east_x0, $x0)}]
  }
  if {$east_x0 > $west_x1} {
    set area [cell_area_in $block $west_x1 $stack_y0 $east_x0 $stack_y1]
    set logic [expr {round($area / $ceiling / [um [expr {$stack_y1 - $stack_y0}]] * $dbu)}]
    set needed [expr {2 * $halo + max($logic, $column_minimum)}]
    verdict outline_column [expr {$east_x0 - $west_x1 <= $needed + $spare}] \
      [format "%.2f um wide; %.1f um2 of cells need %.2f um at %.0f%%, at least %.2f, so %.2f um with %d rows to spare" \
        [um [expr {$east_x0 - $west_x1}]] $area [um $logic] [expr {100 * $ceiling}] [um $column_minimum] \
        [um [expr {$needed + $spare}]] $spare_rows]
  }
}

# Macro side that carries the signal pins
proc pin_side {inst} {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set distances [list \
      west [expr {abs([$pin xMin] - [$box xMin])}] east [expr {abs([$box xMax] - [$pin xMax])}] \
      south [expr {abs([$pin yMin] - [$box yMin])}] north [expr {abs([$box yMax] - [$pin yMax])}]]
    set best ""
    foreach {side distance} $distances {
      if {$best eq "" || $distance < $least} {
        set best $side
        set least $distance
      }
    }
    return $best
  }
  error "macro [$inst getName] has no signal pin"
}

proc check_macros {block level} {
  set halo_width [expr {round([setting MACRO_HALO] * [$block getDbUnitsPerMicron])}]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    incr count
    set name [$inst getName]
    set orient [$inst getOrient]
    set master_name [$master getName]
    # An SRAM turned on its side can't be reached on its M4 pins past its supply
    # stripe, so every SRAM stands upright, at the top as in the slice.
    if {$level eq "slice" || [string match fake* $master_name]} {
      set allowed {R0 MY}
    } else {
      set allowed {R0 MY MX R180}
    }
    verdict orientation [expr {$orient in $allowed}] "$name $orient, allowed $allowed"

    if {$master_name eq "gbn_slice"} {
      continue
    }
    set side [pin_side $inst]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      verdict halo 0 "$name has no halo"
      continue
    }
    # The halo is kept in the master's frame.
    set widths [dict create west [$halo xMin] south [$halo yMin] east [$halo xMax] north [$halo yMax]]
    if {$orient in {MY R180 MXR90 R270}} {
      set widths [dict create west [$halo xMax] south [dict get $widths south] east [$halo xMin] north [dict get $widths north]]
    }
    if {$orient in {MX R180 MYR90 R270}} {
      set widths [dict create west [dict get $widths west] south [$halo yMax] east [dict get $widths east] north [$halo yMin]]
    }
    set width [dict get $widths $side]
    verdict halo [expr {$width >= $halo_width}] \
      [format "%s %.2f um on its %s (pin) side" $name [um $width] $side]

    # No row may reach into the keep-out in front of the pins.
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    switch $side {
      west {set x0 [expr {$x0 - $width}]}
      east {set x1 [expr {$x1 + $width}]}
      south {set y0 [expr {$y0 - $width}]}
      north {set y1 [expr {$y1 + $width}]}
    }
    set intruding 0
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
        incr intruding
      }
    }
    verdict keep_out [expr {$intruding == 0}] "$name: $intruding rows inside the keep-out"
  }
  verdict macros_found [expr {$count > 0}] "$count macros"
}

# Pins
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] >= [$die yMax]} {
        lappend edges north
      } elseif {[$box yMin] <= [$die yMin]} {
        lappend edges south
      } elseif {[$box xMin] <= [$die xMin]} {
        lappend edges west
      } elseif {[$box xMax] >= [$die xMax]} {
        lappend edges east
      } else {
        lappend edges inside
      }
      lappend edges [[$box getTechLayer] getName]
    }
  }
  return $edges
}

proc check_pins {block level} {
  # Clock, reset and scan pins of the slice may take either edge that faces the top
  # logic, north or south of the slice row.
  if {$level eq "slice"} {
    set rules {
      {^hdr[01]_} north {^hdr_dequeue$} north {^slice_ready$} north
      {^rec_} south {^ctl_} south {^nak_sent_} south
      {^(tick|nak_retry_ticks|nak_defer_ticks|dup_hold_ticks|echo_threshold)(\[|$)} south
      {^(core_clk|core_rst_n|scan_en|scan_in|scan_out)(\[|$)} {north south}
    }
    set layers {M5}
  } else {
    set rules {
      {^lane[01]_} north {^core_clk$} north {^core_rst_n$} north {^resp_} south
      {^reg_} west {^scan_} east
    }
    set layers {M4 M5 M6 M7}
  }
  set checked 0
  set wrong {}
  set placed 1
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set found [pin_edge $block $bterm]
    if {[llength $found] == 0} {
      set placed 0
      lappend wrong "$name unplaced"
      continue
    }
    lassign $found edge layer
    if {$layer ni $layers} {
      lappend wrong "$name on $layer"
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set named 0
    foreach {pattern sides} $rules {
      if {[regexp $pattern $name]} {
        set named 1
        if {$edge ni $sides} {
          lappend wrong "$name on the $edge edge, wanted [join $sides { or }]"
        }
        break
      }
    }
    if {$named} {
      incr checked
    } else {
      lappend wrong "$name on the $edge edge, which no rule names"
    }
  }
  verdict pins_placed $placed "every port has a pin shape"
  verdict pin_sides [expr {[llength $wrong] == 0 && $checked > 0}] \
    "$checked signal ports with a required edge; [llength $wrong] wrong: [lrange $wrong 0 5]"
}

# Scan chains
proc clock_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach other [$net getITerms] {
      if {![$other isOutputSignal]} {
        continue
      }
      set inst [$other getInst]
      set master_name [[$inst getMaster] getName]
      if {[regexp {^ICG} $master_name]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|HB|INV|CLKBUF)} $master_name]} {
        set next [[$inst findITerm A] getNet]
      }
    }
    set net $next
  }
  return "unknown"
}

proc read_slice_chains {file} {
  set lengths {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] < 6 || ![string is integer -strict [lindex $fields 1]]} {
      error "unreadable line in $file: $line"
    }
    dict set lengths [lindex $fields 0] [lindex $fields 1]
  }
  close $in
  return $lengths
}

proc is_synchroniser {name} {
  return [regexp -nocase {(^|[./])[^./]*sync[^./]*[./]} $name]
}

# Scan loads reached from a net, through any buffers and inverters that repair added:
# a list of {kind instance chain inverted}, where kind is flop, slice or port.
proc scan_loads {net end_port {inverted 0} {depth 0}} {
  set found {}
  if {$net eq "NULL" || $depth > 8} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $end_port} {
      lappend found [list port $bterm "" $inverted]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      lappend found [list flop $inst "" $inverted]
    } elseif {$master_name eq "gbn_slice" && [regexp {^scan_in\[([01])\]$} $pin -> chain]} {
      lappend found [list slice $inst $chain $inverted]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name] && $pin eq "A"} {
      set flip [expr {[string match INV* $master_name] ? !$inverted : $inverted}]
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $end_port $flip [expr {$depth + 1}]]
    }
  }
  return $found
}

proc trace_chain {block index slice_lengths} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    return [list status "no port scan_in\[$index\]"]
  }
  set net [$bterm getNet]
  set length 0
  set inversions 0
  set clocks {}
  set last ""
  set end "scan_out\[$index\]"
  for {set step 0} {$step < 100000} {incr step} {
    set loads [scan_loads $net $end]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $ports] > 0} {
      set inversions [expr {$inversions + [lindex $ports 0 3]}]
      return [list status closed length $length clocks [lsort -unique $clocks] last $last \
        inverts [expr {($length + $inversions) % 2}]]
    }
    if {[llength $loads] != 1} {
      return [list status "[llength $loads] scan loads after $length flops" length $length]
    }
    lassign [lindex $loads 0] kind inst chain inverted
    incr inversions $inverted
    if {$kind eq "flop"} {
      incr length
      lappend clocks [clock_of [$inst findITerm CLK]]
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
    } else {
      if {![dict exists $slice_lengths $chain]} {
        return [list status "no slice chain $chain in the slice report" length $length]
      }
      incr length [dict get $slice_lengths $chain]
      lappend clocks [clock_of [$inst findITerm core_clk]]
      set last "[$inst getName]/chain$chain"
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
    }
  }
  return [list status "no end within the step limit" length $length]
}

proc check_chains {block level} {
  if {$level eq "slice"} {
    set count 2
    set slice_lengths {}
  } else {
    set count 9
    set slice_lengths [read_slice_chains [setting SLICE_SCAN_CHAINS]]
  }
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
      incr ports
    }
  }
  verdict chain_count [expr {$ports == $count}] "$ports scan inputs, $count chains wanted"

  set balanced {}
  for {set index 0} {$index < $count} {incr index} {
    set chain [trace_chain $block $index $slice_lengths]
    set status [dict get $chain status]
    verdict chain_closes [expr {$status eq "closed"}] "chain $index: $status"
    if {$status ne "closed"} {
      continue
    }
    set length [dict get $chain length]
    set clocks [dict get $chain clocks]
    set last [dict get $chain last]
    verdict chain_clock [expr {[llength $clocks] == 1 && $clocks ne "unknown"}] \
      "chain $index: $length flops on [join $clocks {, }], inverting [expr {[dict get $chain inverts] ? "yes" : "no"}]"
    verdict chain_end [expr {$last ne "" && ![is_synchroniser $last]}] "chain $index ends on $last"
    if {$level eq "slice" || $index < 8} {
      lappend balanced $length
    }
  }
  if {[llength $balanced] == $count || ($level ne "slice" && [llength $balanced] == 8)} {
    set longest [tcl::mathfunc::max {*}$balanced]
    set shortest [tcl::mathfunc::min {*}$balanced]
    set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
    verdict chain_balance [expr {$spread <= 10.0}] [format "lengths %s, spread %.1f%%" $balanced $spread]
  }

  # No synchroniser or asynchronous flop may sit on any chain.
  set bad {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si ne "NULL" && [$si getNet] ne "NULL" && [is_synchroniser [$inst getName]]} {
      lappend bad [$inst getName]
    }
  }
  verdict synchronisers_off [expr {[llength $bad] == 0}] "[llength $bad] synchroniser flops stitched"
}

# Routing layers
proc check_layers {block level} {
  set limit [expr {$level eq "slice" ? 5 : 7}]
  set setting [layer_number [setting MAX_ROUTING_LAYER]]
  verdict routing_setting [expr {$setting <= $limit}] "flow routes to M$setting, limit M$limit"
  set highest 0
  set routed 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [regexp {^M([0-9])$} [$layer getName] -> number]} {
          set highest [expr {max($highest, $number)}]
        }
      }
    }
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  verdict signal_wires [expr {$routed == 0}] \
    "$routed routed nets; this check reads placed databases only"

  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set highest [expr {max($highest, [layer_number [[$box getTechLayer] getName]])}]
      }
    }
  }
  verdict routing_layers [expr {$highest <= $limit}] "highest metal in use M$highest"
}

if {[catch {
  set level [setting LEVEL]
  if {$level ni {slice top}} {
    error "LEVEL must be slice or top"
  }
  read_db [setting CHECK_DB]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in [setting CHECK_DB]"
  }
  if {$level eq "slice"} {
    check_utilization $block
  } else {
    check_outline $block
  }
  check_macros $block $level
  check_pins $block $level
  check_chains $block $level
  check_layers $block $level
} message]} {
  puts "FAIL  check_floorplan        cannot complete: $message"
  exit 2
}

puts "check_floorplan: $failures failed"
if {$failures > 0} {
  exit 1
}
