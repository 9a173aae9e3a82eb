# Self-test input for the slice pin sides: tick[0] moved to the north edge and a port that
# no rule names, run by openroad

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

# tick[0] to the north edge, at the same x
set bterm [$block findBTerm {tick[0]}]
if {$bterm eq "NULL"} {
  error "no port tick\[0\]"
}
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]
$bpin setPlacementStatus PLACED
puts "MOVED tick\[0\] to the north edge"

# A spare input beside it on the south edge
set net [odb::dbNet_create $block selftest_spare]
set spare [odb::dbBTerm_create $net selftest_spare]
$spare setIoType INPUT
set bpin [odb::dbBPin_create $spare]
odb::dbBox_create $bpin $layer $x0 [$die yMin] $x1 [expr {[$die yMin] + $height}]
$bpin setPlacementStatus PLACED
puts "ADDED selftest_spare on the south edge"
write_db $::env(BAD_DB)
