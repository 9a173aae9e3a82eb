# The swaps and renames that slew_swap.tcl decided, applied to the routed database

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/5_3_repair.odb
set block [ord::get_db_block]

set stream [open $::env(BUILD_LEVEL_DIR)/5_4_swap_edits.txt r]
foreach edit [split [string trim [read $stream]] "\n"] {
  lassign $edit kind name value
  switch $kind {
    swap {
      set inst [$block findInst $name]
      set master [[ord::get_db] findMaster $value]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "cannot swap $name to $value"
      }
      $inst swapMaster $master
    }
    rename {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name to rename"
      }
      $net rename $value
    }
    default {
      error "unreadable edit: $edit"
    }
  }
  puts "applied: $edit"
}
close $stream

write_db $::env(BUILD_LEVEL_DIR)/5_4_swap.odb
