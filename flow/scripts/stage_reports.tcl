# Timing and area reports of the stages after placement, one corner at a time

proc corner_slack {corner side} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc corner_tns {corner side} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -slack_max 0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc write_stage_reports {block stage} {
  set reports $::env(BUILD_LEVEL_DIR)/reports
  foreach corner [sta::scenes] {
    report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corner}_setup.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${stage}_${corner}_hold.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt

  set classes {}
  set flavours {}
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set class [cell_class $master]
    dict incr classes $class
    if {$class in {macro tap fill}} {
      continue
    }
    incr cells
    dict incr flavours [cell_flavour $master]
  }

  set out [open $reports/${stage}_summary.txt w]
  foreach corner [sta::scenes] {
    puts $out [format "%s worst setup slack\t%.1f ps" $corner [corner_slack $corner max]]
    puts $out [format "%s total negative setup slack\t%.1f ps" $corner [corner_tns $corner max]]
    puts $out [format "%s worst hold slack\t%.1f ps" $corner [corner_slack $corner min]]
    puts $out [format "%s total negative hold slack\t%.1f ps" $corner [corner_tns $corner min]]
  }
  puts $out [format "utilization\t%.1f %%" [utilization $block]]
  puts $out [format "standard-cell area\t%.1f um2" [standard_cell_area $block]]
  puts $out "cells, taps and macros excluded\t$cells"
  foreach class [lsort [dict keys $classes]] {
    puts $out "class $class\t[dict get $classes $class]"
  }
  foreach flavour {LVT RVT SLVT} {
    set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
    puts $out [format "flavour %s\t%d\t%.1f %%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  close $out
  set in [open $reports/${stage}_summary.txt r]
  puts [read $in]
  close $in
}

# Clock skew and the worst slew at a clock pin
proc write_clock_reports {stage} {
  set reports $::env(BUILD_LEVEL_DIR)/reports
  set out [open $reports/${stage}_clock.txt w]
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock==1"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "worst clock-pin slew of the loaded corners\t%.1f ps at %s" $worst $worst_pin]
  sta::with_output_to_variable skew {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
  }
  puts $out $skew
  close $out
  set in [open $reports/${stage}_clock.txt r]
  puts [read $in]
  close $in
}
