# gbn_rx resizes from flat timing, placed and routed on the repaired top

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/5_4_swap.odb
set block [ord::get_db_block]
set reports $::env(BUILD_LEVEL_DIR)/reports

# Resizes
# One "resize INSTANCE FROM TO" a line of FLAT_EDITS, where TO is wider than FROM. A line
# that names another master than the routed one stops the stage, since the list then
# belongs to another layout. The threshold swaps of the same file are applied by the
# swap stage, as they change no footprint.
set resized {}
if {[info exists ::env(FLAT_EDITS)] && $::env(FLAT_EDITS) ne ""} {
  set stream [open $::env(FLAT_EDITS) r]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [lindex $line 0] eq "swap"} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 0] ne "resize"} {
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
    lappend resized [list $inst $master]
  }
  close $stream
}

if {[llength $resized] == 0} {
  puts "no resize listed, database passed on unchanged"
  write_db $::env(BUILD_LEVEL_DIR)/5_5_flat_eco.odb
  exit
}

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental

foreach edit $resized {
  lassign $edit inst master
  puts "flat edit: [$inst getName] [[$inst getMaster] getName] to [$master getName]"
  $inst swapMaster $master
}

# Legalization
# Every other cell is locked, so that the detailed placer moves only the resized ones
# into the nearest free sites.
set states {}
foreach inst [$block getInsts] {
  dict set states [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set resized_names [lmap edit $resized {[lindex $edit 0] getName}]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized_names} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

set moved {}
foreach inst [$block getInsts] {
  if {[dict get $states [$inst getName]] ne [list [$inst getLocation] [$inst getOrient]]} {
    lappend moved $inst
  }
}
foreach edit $resized {
  set inst [lindex $edit 0]
  if {$inst ni $moved} {
    lappend moved $inst
  }
}

foreach inst $moved {
  lassign [$inst getLocation] x y
  puts "placed: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Wires
# With the wires of only the resized cells' nets removed, the detailed router read the
# other routed wires of this database as 157 spacing violations on M1 and M2, fixed
# none of them in two passes of 14 minutes each, and did not converge. Every signal wire
# is therefore removed, as in the routed repair, and the router follows the guides,
# which the incremental global route renews for the changed nets only.
set nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    lappend nets $net
  }
}
set removed 0
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "wires of $removed nets removed"

global_route -end_incremental
set drc_file $reports/5_5_flat_eco_drc.rpt
detailed_route -output_drc $drc_file -drc_report_iter_step 5 -verbose 1
set markers "no report, so unknown"
if {[file exists $drc_file]} {
  set in [open $drc_file r]
  set markers [regexp -all -line {^\s*violation type} [read $in]]
  close $in
}
puts "$markers DRC markers after detailed routing"
check_antennas -report_file $reports/5_5_flat_eco_antennas.rpt

# Open nets
set open_nets {}
foreach net $nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "[llength $open_nets] nets left without wires: [lrange $open_nets 0 9]"
}

write_db $::env(BUILD_LEVEL_DIR)/5_5_flat_eco.odb
