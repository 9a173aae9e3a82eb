# Clock skew, register latency and clock-tree slew of one corner and mode, run by sta

source [file join [file dirname [info script]] sta_load.tcl]

# Skew and latency at the registers
report_clock_skew -setup -digits 2 > $work/skew_setup.rpt
report_clock_skew -hold -digits 2 > $work/skew_hold.rpt
report_clock_latency -digits 2 > $work/latency.rpt

foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "CLOCK $name registers [llength [all_registers -clock_pins -clock $name]]"
}

# Clock-path transition limit from the SDC, if it sets one
set limit ""
foreach sdc $sdc_files {
  set stream [open $sdc r]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.eE+-]+)\s+.*-clock_path} $line -> value]
        || [regexp {^\s*set_max_transition\s+-clock_path\s+([0-9.eE+-]+)} $line -> value]} {
      set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
    }
  }
  close $stream
}
puts "LIMIT [expr {$limit eq "" ? "none" : $limit}]"

# Slew at every pin of the clock network
# The pins are taken cell by cell, since OpenSTA stops on signal 11 when the is_clock
# filter of get_pins meets the slices' hierarchical pins in a flat session of the top.
set pins {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[sta::is_clock $pin]} {
      lappend pins $pin
    }
  }
}
set worst 0.0
set worst_pin ""
set over 0
set out [open $work/clock_slew.rpt w]
foreach pin $pins {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    puts $out "[get_full_name $pin] $slew"
  }
}
close $out
puts "SLEW pins [llength $pins] worst $worst at $worst_pin over $over"
