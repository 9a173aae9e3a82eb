# Self-test input for check_utilization: the database with buffers added, run by openroad
#
# The buffers are left unplaced, since the check reads masters and not positions.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R in the database's libraries"
}
set core [$block getCoreArea]
set extra [expr {$::env(EXTRA_PCT) / 100.0 * [$core dx] * [$core dy] / $units / $units}]
set each [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
set count [expr {int(ceil($extra / $each))}]
for {set k 0} {$k < $count} {incr k} {
  odb::dbInst_create $block $master "selftest_crowd_$k"
}
puts "added $count buffers, [format %.1f [expr {$count * $each}]] um2"
write_db $::env(BAD_DB)
