# A copy of a database with its first macro moved one site east, for the floorplan checks

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 54}] $y
    puts "moved [$inst getName] by 54 database units"
    break
  }
}
write_db $::env(BAD_DB)
