# Bad input for the top outline check: ten empty rows added over the lane band

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set top_row ""
foreach row [$block getRows] {
  if {$top_row eq "" || [[$row getBBox] yMax] > [[$top_row getBBox] yMax]} {
    set top_row $row
  }
}
set site [$top_row getSite]
set height [$site getHeight]
lassign [$top_row getOrigin] x y
set count [$top_row getSiteCount]
set orient [$top_row getOrient]
for {set k 1} {$k <= 10} {incr k} {
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  odb::dbRow_create $block "grown_$k" $site $x [expr {$y + $k * $height}] $orient HORIZONTAL \
    $count [$site getWidth]
}
set die [$block getDieArea]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 10 * $height}]
$block setDieArea $grown
set core [$block getCoreArea]
set grown_core [odb::Rect]
$grown_core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + 10 * $height}]
$block setCoreArea $grown_core
puts "grew the outline by 10 rows to [expr {[$grown yMax] / double([$block getDbUnitsPerMicron])}] um"
write_db $::env(BAD_DB)
