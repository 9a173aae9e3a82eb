# Self-test input for check_dead_cells: the database with one load cut and one loose buffer, run by openroad

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# A buffer whose only load is a flop's data input loses that load
set cut ""
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "D"
        && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set cut $inst
      set load $iterm
    }
  }
  if {$cut ne ""} {
    break
  }
}
if {$cut eq ""} {
  error "no buffer with a flop's data input as its only load"
}
$load disconnect
puts "CUT [$cut getName], whose only load [[$load getInst] getName]/[[$load getMTerm] getName] is disconnected"

# A buffer with nothing on its pins
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$master eq "NULL"} {
  error "no BUFx2_ASAP7_75t_R in the database's libraries"
}
odb::dbInst_create $block $master selftest_loose_buffer
puts "ADDED selftest_loose_buffer"
write_db $::env(BAD_DB)
