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

# Transition limit on the clock network
# A -clock_path limit on the clocks binds their tree, and so does a limit on the whole
# design, so the lower of the two is used. Rise-only or fall-only limits are not read.
set limit ""
set limit_kind ""
foreach call $sdc_calls(set_max_transition) {
  lassign $call sdc arguments
  array unset flags
  sta::parse_key_args set_max_transition arguments keys {} flags {-clock_path -data_path -rise -fall}
  if {[llength $arguments] != 2 || [info exists flags(-rise)] || [info exists flags(-fall)]} {
    puts "UNREAD $sdc: set_max_transition [lindex $call 1]"
    continue
  }
  lassign $arguments value objects
  sta::parse_clk_cell_port_args $objects clocks cells ports
  set kinds {}
  if {[llength $clocks] > 0 && ![info exists flags(-data_path)]} {
    lappend kinds clock_path
  }
  if {[llength $cells] > 0} {
    lappend kinds design
  }
  foreach kind $kinds {
    if {$limit eq "" || $value < $limit} {
      set limit $value
      set limit_kind $kind
    }
  }
}
# With no limit in the SDC, the kit's own limit binds: the lowest default_max_transition
# of the standard-cell libraries of the corner.
if {$limit eq ""} {
  foreach file [glob -nocomplain $library_dir/asap7sc7p5t_*_${corner}_nldm_*.lib*] {
    if {[file extension $file] eq ".gz"} {
      set text [exec zcat $file]
    } else {
      set stream [open $file r]
      set text [read $stream]
      close $stream
    }
    if {![regexp {default_max_transition\s*:\s*([0-9.]+)\s*;} $text -> value]} {
      puts "UNREAD $file: no default_max_transition"
      continue
    }
    if {$limit eq "" || $value < $limit} {
      set limit $value
      set limit_kind liberty
    }
  }
}
puts "LIMIT [expr {$limit eq "" ? "none" : "$limit $limit_kind"}]"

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
