# Case analysis of a mode's SDCs on pins that the netlist drives, run by sta

source [file join [file dirname [info script]] sta_load.tcl]

set checked 0
set driven 0
foreach sdc $sdc_files {
  set stream [open $sdc r]
  set lines [split [read $stream] "\n"]
  close $stream
  foreach line $lines {
    if {![regexp {^\s*set_case_analysis\s+(\S+)\s+\[(get_pins|get_ports)\s+(.*)\]\s*$} $line -> value kind pattern]} {
      continue
    }
    set objects [$kind {*}$pattern]
    if {[llength $objects] == 0} {
      puts "ERROR $sdc: no object for: $line"
      continue
    }

    # A top input is held by whoever drives the port
    if {$kind eq "get_ports"} {
      foreach port $objects {
        if {[get_property $port direction] ne "input"} {
          puts "DRIVEN [get_full_name $port] is an output port held at $value in $sdc"
          incr driven
        }
        incr checked
      }
      continue
    }

    # A pin is driven by logic when a timed path runs through it once the constant is lifted
    # The path objects die with the next constraint change, so they are read first.
    foreach pin $objects {
      unset_case_analysis $pin
      set paths [find_timing_paths -through $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
      if {[llength $paths] != 0} {
        set end [get_full_name [[[lindex $paths 0] path] pin]]
        puts "DRIVEN [get_full_name $pin] is held at $value in $sdc, and a timed path to $end runs through it"
        incr driven
      }
      set_case_analysis $value $pin
      incr checked
    }
  }
}
puts "RESULT checked $checked driven $driven"
