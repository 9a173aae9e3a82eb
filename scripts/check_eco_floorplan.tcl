# An ECO database against its start: the same die, core, rows and macro places

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
set start [[$start_db getChip] getBlock]
set eco_db [odb::dbDatabase_create]
odb::read_db $eco_db $::env(ECO_DB)
set eco [[$eco_db getChip] getBlock]
set failed 0

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
foreach {what getter} {die getDieArea core getCoreArea} {
  set was [box_text [$start $getter]]
  set now [box_text [$eco $getter]]
  if {$was ne $now} {
    puts "FAIL  $what: $now, was $was"
    incr failed
  }
}

# Rows
set rows {}
foreach row [$start getRows] {
  lappend rows [list [$row getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount]]
}
set eco_rows {}
foreach row [$eco getRows] {
  lappend eco_rows [list [$row getName] {*}[$row getOrigin] [$row getOrient] [$row getSiteCount]]
}
if {[lsort $rows] ne [lsort $eco_rows]} {
  puts "FAIL  rows: [llength $eco_rows] rows differ from the start's [llength $rows]"
  incr failed
}

# Macros
set macros 0
foreach inst [$start getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set name [$inst getName]
  set other [$eco findInst $name]
  if {$other eq "NULL"} {
    puts "FAIL  macro $name: missing"
    incr failed
    continue
  }
  set was "[$inst getLocation] [$inst getOrient]"
  set now "[$other getLocation] [$other getOrient]"
  if {$was ne $now} {
    puts "FAIL  macro $name: at $now, was $was"
    incr failed
  }
}
set eco_macros 0
foreach inst [$eco getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr eco_macros
  }
}
if {$eco_macros != $macros} {
  puts "FAIL  macros: $eco_macros, was $macros"
  incr failed
}

if {$failed} {
  puts "FAIL  eco floorplan: $failed differences from $::env(START_DB)"
  exit 1
}
puts "PASS  eco floorplan: die, core, [llength $rows] rows and $macros macros as in $::env(START_DB)"
