# Scan stitching by location, sourced after global placement

proc clock_source {block iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICG} $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

proc scan_flops_by_clock {block} {
  set groups {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_source $block [$inst findITerm CLK]]
    if {$clock eq ""} {
      error "no clock port found for scan flop [$inst getName]"
    }
    dict lappend groups $clock $inst
  }
  return $groups
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops in bands of ten rows, walked from the south, each band in the opposite
# direction to the one below it.
proc serpentine_order {flops} {
  set band_height [expr {10 * [[find_site asap7sc7p5t] getHeight]}]
  set keyed {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so sorting along the band first and by band last orders the flops
  # band by band.
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc by_x {flops} {
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [inst_center $inst] 0] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

# Cut a list sorted by x into groups of the given sizes, west first.
proc split_sizes {flops sizes} {
  set groups {}
  set start 0
  foreach size $sizes {
    lappend groups [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $groups
}

proc even_sizes {count parts} {
  set sizes {}
  for {set k 0} {$k < $parts} {incr k} {
    lappend sizes [expr {($count * ($k + 1)) / $parts - ($count * $k) / $parts}]
  }
  return $sizes
}

proc net_of_output {block iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create $block "[$inst getName]_scan_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive an output port from a new net, and drop the tie cell that drove it in the RTL.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} {
    return
  }
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set ties {}
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach tie $ties {
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# Cells left driving nothing once the ports and chains are rewired: the RTL's buffers on
# tied scan outputs, and the buffers that the placer's repair put on them. Removing one can
# leave its driver without loads, so the sweep repeats until nothing is left.
proc remove_dead_cells {block} {
  set removed 0
  while {1} {
    set dead {}
    foreach inst [$block getInsts] {
      if {![regexp {^CORE} [[$inst getMaster] getType]]} {
        continue
      }
      set outputs 0
      set loaded 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
          set loaded 1
        }
      }
      if {$outputs > 0 && !$loaded} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} {
      break
    }
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      puts "scan stitch: removing [$inst getName] ([[$inst getMaster] getName]), which drives nothing"
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      incr removed
    }
  }
  return $removed
}

# The net ahead of any buffers that the placer's repair put on a net.
proc buffered_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

# Link the flops in order from a start net; returns the net of the last QN.
proc link_chain {block start_net flops} {
  set net $start_net
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [net_of_output $block [$inst findITerm QN]]
  }
  return $net
}

# SDFH has only QN, so every flop inverts the shifted bit and a chain of odd length
# inverts; the shift simulation reads that column.
proc write_chain_report {file chains} {
  set out [open $file w]
  puts $out "# chain\tlength\tinverts\tclock\tfirst\tlast\tsegments"
  foreach chain $chains {
    dict with chain {
      puts $out [join [list $index $length [expr {$length % 2 ? "yes" : "no"}] $clock $first $last $segments] "\t"]
    }
  }
  close $out
}

proc write_chain_order {file chains} {
  set out [open $file w]
  foreach chain $chains {
    set position 0
    foreach item [dict get $chain order] {
      puts $out "[dict get $chain index]\t$position\t$item"
      incr position
    }
  }
  close $out
}

# Two chains in the slice, west and east halves of its flops.
proc stitch_slice {block report_dir} {
  set groups [scan_flops_by_clock $block]
  if {[dict keys $groups] ne "core_clk"} {
    error "slice scan flops on clocks [dict keys $groups]"
  }
  set flops [by_x [dict get $groups core_clk]]
  set chains {}
  set index 0
  foreach group [split_sizes $flops [even_sizes [llength $flops] 2]] {
    set ordered [serpentine_order $group]
    set last [link_chain $block [port_net $block "scan_in\[$index\]"] $ordered]
    drive_port $block "scan_out\[$index\]" $last
    set names {}
    foreach inst $ordered {
      lappend names [$inst getName]
    }
    lappend chains [dict create index $index length [llength $ordered] clock core_clk \
      first [lindex $names 0] last [lindex $names end] segments "flops [llength $ordered]" order $names]
    incr index
  }
  write_chain_report $report_dir/scan_chains.txt $chains
  write_chain_order $report_dir/scan_order.txt $chains
  return $chains
}

proc read_chain_lengths {file} {
  set lengths {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] < 6} {
      error "unreadable chain report line: $line"
    }
    dict set lengths [lindex $fields 0] [lindex $fields 1]
  }
  close $in
  if {[dict size $lengths] != 2} {
    error "expected two slice chains in $file"
  }
  return $lengths
}

# Eight core_clk chains, each one slice chain followed by an eighth of the top's flops,
# sized so that the totals are balanced; the reg_clk flops form the ninth chain. The
# slices' scan inputs stay on the scan_in ports as the RTL joins them, so only the
# scan_out ports move to the end of the top's flops.
proc stitch_top {block report_dir slice_report slice_pattern} {
  set groups [scan_flops_by_clock $block]
  foreach clock [dict keys $groups] {
    if {$clock ni {core_clk reg_clk}} {
      error "top scan flops on clock $clock"
    }
  }
  set slice_lengths [read_chain_lengths $slice_report]
  set slices [lsort -command compare_x [find_instances_of $block $slice_pattern]]
  if {[llength $slices] != 4} {
    error "expected four slices, found [llength $slices]"
  }

  set core_flops [expr {[dict exists $groups core_clk] ? [by_x [dict get $groups core_clk]] : {}}]
  set total [llength $core_flops]
  dict for {chain length} $slice_lengths {
    set total [expr {$total + 4 * $length}]
  }
  set sizes {}
  set assigned 0
  for {set k 0} {$k < 8} {incr k} {
    set target [expr {($total * ($k + 1)) / 8 - ($total * $k) / 8}]
    set size [expr {max(0, $target - [dict get $slice_lengths [expr {$k % 2}]])}]
    if {$k == 7} {
      set size [expr {[llength $core_flops] - $assigned}]
    }
    lappend sizes $size
    incr assigned $size
  }

  set chains {}
  set k 0
  foreach group [split_sizes $core_flops $sizes] {
    set slice [lindex $slices [expr {$k / 2}]]
    set slice_chain [expr {$k % 2}]
    set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
    set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
    set port [port_net $block "scan_in\[$k\]"]
    set source [buffered_source [$slice_in getNet]]
    if {$source eq "NULL" || [$source getId] != [$port getId]} {
      error "[$slice getName]/scan_in\[$slice_chain\] is not driven from the port scan_in\[$k\]"
    }
    set ordered [serpentine_order $group]
    set last [link_chain $block [net_of_output $block $slice_out] $ordered]
    drive_port $block "scan_out\[$k\]" $last

    set slice_length [dict get $slice_lengths $slice_chain]
    set names [list "[$slice getName]/chain$slice_chain:$slice_length"]
    foreach inst $ordered {
      lappend names [$inst getName]
    }
    set last_name [expr {[llength $ordered] ? [lindex $names end] : "[$slice getName]/scan_out\[$slice_chain\]"}]
    lappend chains [dict create index $k length [expr {[llength $ordered] + $slice_length}] \
      clock core_clk first "[$slice getName]/scan_in\[$slice_chain\]" last $last_name \
      segments "[$slice getName] chain $slice_chain $slice_length, top [llength $ordered]" \
      order $names]
    incr k
  }

  set reg_flops [expr {[dict exists $groups reg_clk] ? [dict get $groups reg_clk] : {}}]
  set ordered [serpentine_order $reg_flops]
  set last [link_chain $block [port_net $block "scan_in\[8\]"] $ordered]
  drive_port $block "scan_out\[8\]" $last
  set names {}
  foreach inst $ordered {
    lappend names [$inst getName]
  }
  lappend chains [dict create index 8 length [llength $ordered] clock reg_clk \
    first [lindex $names 0] last [lindex $names end] segments "top [llength $ordered]" order $names]

  write_chain_report $report_dir/scan_chains.txt $chains
  write_chain_order $report_dir/scan_order.txt $chains
  return $chains
}

proc find_instances_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc compare_x {a b} {
  return [expr {[lindex [inst_center $a] 0] - [lindex [inst_center $b] 0]}]
}
