# ECO floorplan: a signed-off database with its logic replaced by a new netlist

source $::env(FLOW_SCRIPTS)/common.tcl

# The signed-off database keeps its outline, rows, tracks, pins, macros, halos,
# blockages, taps and power grid. Its other cells and its signal wiring go.
read_db $::env(START_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set kept 0
set removed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
puts "start database: kept $kept macros and taps, removed $removed cells"

# A port's net is kept empty, so that its pin shapes stay as they are.
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  $net setNonDefaultRule NULL
}

# New netlist
set netlist_db [odb::dbDatabase_create]
odb::read_db $netlist_db $::env(BUILD_LEVEL_DIR)/1_synth.odb
set netlist [[$netlist_db getChip] getBlock]

# A hardened block keeps the start database's view, so the new one must match it.
set block_masters {}
foreach library [$netlist_db getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters $master
    }
  }
}
foreach master $block_masters {
  set original [$db findMaster [$master getName]]
  if {$original eq "NULL"} {
    continue
  }
  if {[$master getWidth] != [$original getWidth] || [$master getHeight] != [$original getHeight]} {
    error "block [$master getName] has another size than in the start database"
  }
  foreach mterm [$master getMTerms] {
    set original_mterm [$original findMTerm [$mterm getName]]
    if {$original_mterm eq "NULL"} {
      error "pin [$mterm getName] of block [$master getName] is not in the start database"
    }
    set box [$mterm getBBox]
    set original_box [$original_mterm getBBox]
    foreach corner {xMin yMin xMax yMax} {
      if {[$box $corner] != [$original_box $corner]} {
        error "pin [$mterm getName] of block [$master getName] has moved from the start database"
      }
    }
  }
}

foreach inst [$netlist getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set existing [$block findInst $name]
  if {$existing ne "NULL"} {
    if {[[$existing getMaster] getName] ne $master_name} {
      error "instance $name is a $master_name in the netlist but a [[$existing getMaster] getName] in the start database"
    }
    continue
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "master $master_name of $name is not in the start database's libraries"
  }
  odb::dbInst_create $block $master $name
}

foreach bterm [$netlist getBTerms] {
  if {[$block findBTerm [$bterm getName]] eq "NULL"} {
    error "port [$bterm getName] of the netlist is not a port of the start database"
  }
}
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial]} {
    incr signal_ports
  }
}
if {[llength [$netlist getBTerms]] != $signal_ports} {
  error "the netlist has [llength [$netlist getBTerms]] ports and the start database $signal_ports"
}

set connections 0
foreach net [$netlist getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] > 0} {
    set target [[$block findBTerm [[lindex $bterms 0] getName]] getNet]
    foreach bterm [lrange $bterms 1 end] {
      if {[[$block findBTerm [$bterm getName]] getNet] ne $target} {
        error "ports [[lindex $bterms 0] getName] and [$bterm getName] share a net in the netlist only"
      }
    }
  } else {
    set target [odb::dbNet_create $block [$net getName]]
    if {$target eq "NULL"} {
      error "net [$net getName] already exists in the start database"
    }
  }
  $target setSigType [$net getSigType]
  foreach iterm [$net getITerms] {
    set inst [$block findInst [[$iterm getInst] getName]]
    [$inst findITerm [[$iterm getMTerm] getName]] connect $target
    incr connections
  }
}

# Checks
set cells 0
foreach inst [$netlist getInsts] {
  incr cells
}
set placed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr placed
  }
}
puts "netlist: $cells instances, $connections pin connections"
foreach inst [$netlist getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr placed
  }
}
if {$placed != $cells} {
  error "the database holds $placed of the netlist's $cells instances"
}

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
report_floorplan_utilization $block
write_db $::env(BUILD_LEVEL_DIR)/2_floorplan.odb
