# Standard cells of a final database that serve no port or macro, run by openroad
#
# A cell is live when one of its outputs reaches an output port or a macro input, directly
# or through live cells, so a buffer that feeds only a dead buffer is dead too.

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] in [list $direction INOUT]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_standard_cell {inst} {
  return [string match CORE* [[$inst getMaster] getType]]
}

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : ""}]
if {[catch {
  if {![file isfile $database]} {
    error "no database '$database'"
  }
  read_db $database
  set block [ord::get_db_block]
  set level [$block getName]

  # Loads that serve the function
  set pending {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] in {OUTPUT INOUT} && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  foreach inst [$block getInsts] {
    if {![is_standard_cell $inst]} {
      foreach iterm [signal_iterms $inst INPUT] {
        if {[$iterm getNet] ne "NULL"} {
          lappend pending [$iterm getNet]
        }
      }
    }
  }
  if {[llength $pending] == 0} {
    error "$level has no output port and no macro input"
  }

  # Drivers of live nets, back to the inputs
  array set seen {}
  array set live {}
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if {[$net getSigType] in {POWER GROUND} || [info exists seen([$net getId])]} {
      continue
    }
    set seen([$net getId]) 1
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set inst [$iterm getInst]
      if {[$mterm getIoType] ni {OUTPUT INOUT} || ![is_standard_cell $inst] || [info exists live([$inst getId])]} {
        continue
      }
      set live([$inst getId]) 1
      foreach input [signal_iterms $inst INPUT] {
        if {[$input getNet] ne "NULL"} {
          lappend pending [$input getNet]
        }
      }
    }
  }

  # Cells with outputs that reach nothing
  set cells 0
  set dead 0
  foreach inst [$block getInsts] {
    set outputs [signal_iterms $inst OUTPUT]
    if {![is_standard_cell $inst] || [llength $outputs] == 0} {
      continue
    }
    incr cells
    if {[info exists live([$inst getId])]} {
      continue
    }
    incr dead
    set loads 0
    foreach output $outputs {
      set net [$output getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    set reason [expr {$loads == 0 ? "no load" : $loads == 1 ? "its one load is a dead cell" : "its $loads loads are dead cells"}]
    puts "DEAD  $level [$inst getName] [[$inst getMaster] getName]: $reason"
  }
  if {$cells == 0} {
    error "$level has no standard cell with an output"
  }
} message]} {
  puts "FAIL  dead cells of $database: cannot complete: $message"
  exit 2
}

puts [format "%s  dead cells of %s: %d of %d standard cells with outputs reach no output port or macro input" \
  [expr {$dead == 0 ? "PASS" : "FAIL"}] $level $dead $cells]
exit [expr {$dead == 0 ? 0 : 1}]
