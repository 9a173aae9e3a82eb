# Case analysis of a mode's SDCs on pins that the netlist drives, run by sta

source [file join [file dirname [info script]] sta_load.tcl]

set checked 0
set driven 0
set unread 0
foreach call $sdc_calls(set_case_analysis) {
  lassign $call sdc arguments
  lassign $arguments value objects
  if {[llength $arguments] != 2 || [llength $objects] == 0} {
    puts "UNREAD $sdc: set_case_analysis $arguments holds no port or pin"
    incr unread
    continue
  }
  foreach object $objects {
    set kind [expr {[regexp {^_[0-9a-f]+_p_} $object] ? [sta::object_type $object] : "name"}]

    # A top input is held by whoever drives the port
    if {$kind eq "Port"} {
      if {[get_property $object direction] ne "input"} {
        puts "DRIVEN [get_full_name $object] is an output port held at $value in $sdc"
        incr driven
      }
      incr checked
      continue
    }
    if {$kind ne "Pin"} {
      puts "UNREAD $sdc: set_case_analysis $value on [object_names $object], which is not a port or pin object"
      incr unread
      continue
    }

    # A pin is driven by logic when a timed path runs through it once the constant is lifted
    # The path objects die with the next constraint change, so they are read first.
    unset_case_analysis $object
    set paths [find_timing_paths -through $object -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] != 0} {
      set end [get_full_name [[lindex $paths 0] pin]]
      puts "DRIVEN [get_full_name $object] is held at $value in $sdc, and a timed path to $end runs through it"
      incr driven
    }
    sta_set_case_analysis $value $object
    incr checked
  }
}
puts "RESULT checked $checked driven $driven unread $unread"
