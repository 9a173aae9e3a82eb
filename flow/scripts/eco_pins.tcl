# ECO pins: the pin shapes of a signed-off database, put back after pin placement

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start [[$start_db getChip] getBlock]

set moved 0
foreach bterm [$block getBTerms] {
  set original [$start findBTerm [$bterm getName]]
  if {$original eq "NULL"} {
    error "port [$bterm getName] is not a port of the start database"
  }
  set same 1
  set pins [$bterm getBPins]
  set original_pins [$original getBPins]
  if {[llength $pins] != [llength $original_pins]} {
    set same 0
  }
  foreach pin $pins original_pin $original_pins {
    if {!$same} {
      break
    }
    set box [$pin getBBox]
    set original_box [$original_pin getBBox]
    foreach corner {xMin yMin xMax yMax} {
      if {[$box $corner] != [$original_box $corner]} {
        set same 0
      }
    }
  }
  if {$same} {
    continue
  }
  foreach pin $pins {
    odb::dbBPin_destroy $pin
  }
  foreach original_pin $original_pins {
    set pin [odb::dbBPin_create $bterm]
    foreach box [$original_pin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $pin setPlacementStatus [$original_pin getPlacementStatus]
  }
  incr moved
}
puts "pins put back at their place in the start database: $moved of [llength [$block getBTerms]]"

write_db $::env(ECO_DB)
