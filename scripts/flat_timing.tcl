# Flat setup and hold of one corner and mode, run by sta

source [file join [file dirname [info script]] sta_load.tcl]

report_checks -path_delay max -group_path_count 3 -digits 1 > $work/setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $work/hold_paths.rpt

report_parasitic_annotation > $work/annotation.rpt

puts "RESULT setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] hold_wns [worst_slack -min] hold_tns [total_negative_slack -min]"
