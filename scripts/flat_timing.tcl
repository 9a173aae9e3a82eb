# Flat setup and hold of one corner and mode, run by sta

source [file join [file dirname [info script]] sta_load.tcl]

report_checks -path_delay max -group_path_count 3 -digits 1 > $work/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/hold_paths.rpt

report_parasitic_annotation > $work/annotation.rpt

# Slew against the SDC's limit, on every pin of both levels. The slices' views take their
# input arcs at that slew, so a slice pin above it makes the top's own timing optimistic.
report_check_types -max_slew -violators -digits 1 > $work/slew.rpt
puts "SLEW limit [sta::max_slew_check_limit] slack [sta::max_slew_check_slack] violations [sta::max_slew_violation_count]"

puts "RESULT setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]"

# Multicycle endpoints
# A multicycle is argued from the endpoints that it covers, so the endpoints of each
# one are listed with the -from and -to that the SDC gives it.
set index 0
foreach call $sdc_calls(set_multicycle_path) {
  incr index
  lassign $call sdc arguments
  array unset keys
  array unset flags
  sta::parse_key_args set_multicycle_path arguments keys {-from -to} flags {-setup -hold -start -end}
  if {[llength $arguments] != 1 || ![info exists keys(-from)] || ![info exists keys(-to)]} {
    puts "UNREAD $sdc: set_multicycle_path [lindex $call 1]"
    continue
  }
  set from [object_names $keys(-from)]
  set to [object_names $keys(-to)]
  set paths [find_timing_paths -from $keys(-from) -to $keys(-to) -path_delay max \
    -group_path_count 100000 -endpoint_path_count 1]
  puts "MULTICYCLE $index from {$from} to {$to} endpoints [llength $paths]"
  foreach path $paths {
    puts "MULTICYCLE_END $index [get_full_name [$path pin]]"
  }
}

# RESETN pins of the core_clk copy of the register reset synchroniser
foreach pin [get_pins -quiet u_crossing_reset_sync.*/RESETN] {
  puts "CROSSING_RESETN [get_full_name $pin]"
}
