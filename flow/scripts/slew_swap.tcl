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

# Input budgets
# Flat timing counts the port budgets from the mean clock arrival over every register,
# the slices' flops included. Those sit at the ends of the slice trees, so the flat mean
# comes later than the top's own (339 against 298 ps at SS in run23), and an input path
# has that much less time there than here. Input paths with less than PORT_GUARD of
# setup slack at the slow corner therefore get faster cells, one flavour step at a time
# from the port, and a step is kept only while the hold slack through the cell at the
# fast corner stays at HOLD_MARGIN or more.
proc worst_slack {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_full_name $cell] ni [lmap known $cells {get_full_name $known}]} {
      lappend cells $cell
    }
  }
  return $cells
}

set inputs [all_inputs -no_clocks]
set guard $::env(PORT_GUARD)
set hold_margin $::env(HOLD_MARGIN)
set refused {}
for {set step 1} {$step <= 50} {incr step} {
  set paths [find_timing_paths -from $inputs -path_delay max -scenes slow -sort_by_slack -group_path_count 1]
  set path [lindex $paths 0]
  if {$path eq "" || [get_property $path slack] >= $guard} {
    break
  }

  # A new parasitics read drops the timer's paths, so the path is kept by its figures.
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set swapped 0
  foreach cell [path_cells $path] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getName] in $refused} {
      continue
    }
    set old [[$inst getMaster] getName]
    set new [faster_master $old]
    if {$new eq ""} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    foreach corner [sta::scenes] {
      read_spef -corner $corner $spef
    }
    set hold [worst_slack -through [get_pins -of_objects $cell] -path_delay min -scenes fast]
    if {$hold < $hold_margin} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      foreach corner [sta::scenes] {
        read_spef -corner $corner $spef
      }
      lappend refused [$inst getName]
      puts [format "input swap: %s (%s) kept, hold through it would be %.1f ps" [$inst getName] $old $hold]
      continue
    }
    lappend edits [list swap [$inst getName] $new]
    puts [format "input swap, step %d: %s %s to %s, path slack was %.1f ps, hold through it %.1f ps" \
      $step [$inst getName] $old $new $slack $hold]
    set swapped 1
    break
  }
  if {!$swapped} {
    puts [format "input swap: no cell left to swap on the path to %s (%.1f ps)" $endpoint $slack]
    break
  }
}
puts [format "worst input path after the swaps: %.1f ps at the slow corner" \
  [worst_slack -from $inputs -path_delay max -scenes slow]]

# Edits from flat timing
# The slice views give an input pin the load of its first cells only, so a top driver
# that feeds a long wire inside a slice looks faster here than in flat timing. Such
# drivers are listed by hand in FLAT_EDITS, one "swap INSTANCE FROM TO" a line, each
# from a flat timing run. A line that names another master than the routed one stops
# the stage, since the list then belongs to another layout. Resizes, which need new
# sites and wires, are left to the flat ECO stage (flat_eco.tcl).
if {[info exists ::env(FLAT_EDITS)] && $::env(FLAT_EDITS) ne ""} {
  set stream [open $::env(FLAT_EDITS) r]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "resize"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "swap"} {
      error "unreadable flat edit: $line"
    }
    lassign $line kind name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "flat edit: no instance $name"
    }
    if {[[$inst getMaster] getName] ne $from} {
      error "flat edit: $name is [[$inst getMaster] getName], not $from"
    }
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      error "flat edit: no master $to"
    }
    $inst swapMaster $master
    lappend edits [list swap $name $to]
    puts "flat edit: $name $from to $to"
  }
  close $stream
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
