# Bad input for the floorplan check: the first SRAM macro turned on its side

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set victim ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match "fake*" [$master getName]]} {
    set victim $inst
    break
  }
}
if {$victim eq ""} {
  error "no SRAM macro in $::env(CHECK_DB)"
}
$victim setPlacementStatus PLACED
$victim setOrient R90
$victim setPlacementStatus FIRM
puts "turned [$victim getName] to R90"
write_db $::env(BAD_DB)
