# Utilization of a routed database, run by openroad through check_utilization.sh
#
# Standard-cell area (taps, clock tree and repair buffers in, fill and decap out) over
# the core area less the macros' area.

foreach name {CHECK_DB CEILING} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "setting $name is missing"
  }
}
if {![file isfile $::env(CHECK_DB)]} {
  error "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

# Areas by kind of master
set cells 0.0
set macros 0.0
set left_out 0.0
set counted 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    set left_out [expr {$left_out + $area}]
  } else {
    set cells [expr {$cells + $area}]
    incr counted
  }
}
if {$counted == 0} {
  error "the database holds no standard cell"
}

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]
set free [expr {$core_area - $macros}]
set value [expr {100.0 * $cells / $free}]
puts [format "cells %d, cell area %.1f um2, fill and decap %.1f um2 left out" $counted $cells $left_out]
puts [format "core %.1f um2, macros %.1f um2, free %.1f um2" $core_area $macros $free]

set ok [expr {$value <= $::env(CEILING)}]
set bounds [format "ceiling %s%%" $::env(CEILING)]
if {[info exists ::env(TARGET)] && $::env(TARGET) ne ""} {
  set ok [expr {$ok && abs($value - $::env(TARGET)) <= $::env(WINDOW)}]
  set bounds [format "target %s%% within %s points, %s" $::env(TARGET) $::env(WINDOW) $bounds]
}
puts [format "%s  utilization %.2f%% of %s (%s)" [expr {$ok ? "PASS" : "FAIL"}] $value [$block getName] $bounds]
exit [expr {$ok ? 0 : 1}]
