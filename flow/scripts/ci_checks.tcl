# Landing checks on a placed database: constraints, macros and supplies

source $::env(FLOW_SCRIPTS)/common.tcl

set failures 0
proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS  $name  $detail"
  } else {
    puts "FAIL  $name  $detail"
    incr failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
read_libraries SS

# Constraints
# Every warning of the SDC read is kept, and one about an object that is not found
# fails the landing, because that constraint then covers nothing.
sta::with_output_to_variable sdc_log {
  read_sdc $::env(SDC_FILE)
}
puts $sdc_log
set missing [regexp -all -line {STA-[0-9]+.*not found} $sdc_log]
verdict sdc_objects [expr {$missing == 0}] "$missing constraint objects not found"

sta::with_output_to_variable setup_log {
  set ::setup_clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks]
}
puts $setup_log
verdict constrained $::setup_clean "check_setup: unconstrained endpoints, unclocked registers, loops"

# Macros
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict macros_found [expr {[llength $macros] > 0}] "[llength $macros] macros"

set allowed $::env(MACRO_ORIENTATIONS)
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict macro_inside_core $inside "$name [um [$box xMin]] [um [$box yMin]]"
  verdict macro_on_grid $on_grid "$name origin $x $y, grid $grid"
  verdict macro_fixed $placed "$name [$inst getPlacementStatus]"
  verdict macro_orientation [expr {[lsearch -exact [dict get $allowed default] $orient] >= 0 ||
    ([dict exists $allowed [[$inst getMaster] getName]] &&
     [lsearch -exact [dict get $allowed [[$inst getMaster] getName]] $orient] >= 0)}] "$name $orient"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    set overlap [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                       [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
    if {$overlap} {
      verdict macro_overlap 0 "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      if {$unconnected <= 10} {
        puts "  unconnected [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
verdict supply_pins [expr {$unconnected == 0}] "$unconnected supply pins unconnected"
# The grid is checked with the cells at their global positions, which are not yet on
# rows, so only the grid and the fixed cells (taps, macros) are judged here.
foreach net {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $net -floorplanning} message]}]
  verdict power_grid_$net $ok [expr {$ok ? "one connected grid" : $message}]
}

puts "ci checks: $failures failed"
if {$failures > 0} {
  exit 1
}
