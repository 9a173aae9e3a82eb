# gbn_rx threshold swap of the drivers that the routed repair leaves over the slew limit, and net names

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

read_db $::env(BUILD_LEVEL_DIR)/5_3_repair.odb
set block [ord::get_db_block]

read_repair_corners
source $::env(PLATFORM_DIR)/setRC.tcl
set spef $::env(BUILD_LEVEL_DIR)/5_4_swap.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner [sta::scenes] {
  read_spef -corner $corner $spef
}

# Swap
# A few drivers miss the slew limit by a few picoseconds after the last routing round.
# Each is moved to the next faster threshold flavour of the same cell, whose footprint
# and pins are those of the old one, so no wire changes. L is faster than R, and SL
# than L.
proc faster_master {name} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [string range $name 0 end-[string length $from]]$to
      if {[[ord::get_db] findMaster $faster] ne "NULL"} {
        return $faster
      }
    }
  }
  return ""
}

# The violators are taken from the timer's own check, each pin against its own limit.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set stream [open $file r]
  set drivers {}
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "output"} {
      lappend drivers [get_cells -of_objects $pin]
    } else {
      foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        lappend drivers [get_cells -of_objects $driver]
      }
    }
  }
  close $stream
  return $drivers
}

set reports $::env(BUILD_LEVEL_DIR)/reports
set edits {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers [slew_violators $reports/5_4_swap_violators_$pass.rpt]
  if {[llength $drivers] == 0} {
    break
  }
  foreach cell [lsort -unique $drivers] {
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    set new [faster_master $old]
    if {$new eq ""} {
      puts "slew swap: [$inst getName] ($old) has no faster flavour"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend edits [list swap [$inst getName] $new]
    puts "slew swap, pass $pass: [$inst getName] $old to $new"
  }
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }
}

# Port names
# The scan stitch moves each scan_out port to the end of its chain, and the net that it
# leaves keeps the port's name. The netlist writer then writes that net as the port, so
# the port has two drivers (sign-off structure check of run19). Such nets are renamed.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne "NULL" && [[$port getNet] getId] != [$net getId]} {
    lappend edits [list rename $name ${name}_chain]
    puts "net $name renamed ${name}_chain, apart from its port"
  }
}

# Reports
write_stage_reports $block 5_4_swap

# Extraction drops the router's patches from this session's database, so the edits
# are written out and applied to the routed database in a session of their own
# (apply_edits.tcl).
set out [open $::env(BUILD_LEVEL_DIR)/5_4_swap_edits.txt w]
foreach edit $edits {
  puts $out $edit
}
close $out
