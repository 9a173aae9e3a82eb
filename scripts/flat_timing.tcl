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
