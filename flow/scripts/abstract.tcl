# Block views: LEF and one Liberty view per session

source $::env(FLOW_SCRIPTS)/common.tcl

set database [expr {[info exists ::env(ABSTRACT_DB)] ? $::env(ABSTRACT_DB) : "$::env(BUILD_LEVEL_DIR)/3_place.odb"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $::env(BUILD_LEVEL_DIR)}]
file mkdir $views
read_db $database
set block [ord::get_db_block]
set name [$block getName]
set corner $::env(CORNER)
set suffix [string tolower $corner]
read_libraries $corner

# Parasitics
# A routed database is extracted and its clock tree timed as built. A placed one has
# estimated wires and an ideal clock.
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
} else {
  estimate_parasitics -placement
}

# write_timing_model counts a port's driving cell into every arc, so the SDC is read
# with set_driving_cell disabled.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell

# Views
write_timing_model -library_name ${name}_$suffix $views/${name}_$suffix.lib
if {$routed} {
  write_spef $views/${name}_$suffix.spef
}
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$name.lef
  if {$routed} {
    write_verilog $views/$name.v
    write_sdc -no_timestamp $views/$name.sdc
  }
}
