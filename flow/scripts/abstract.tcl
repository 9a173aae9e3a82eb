# Slice abstract: LEF and one Liberty view per session

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/3_place.odb
set corner $::env(CORNER)
read_libraries $corner

# write_timing_model counts a port's driving cell into every arc, so the SDC is read
# with set_driving_cell disabled.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename flow_set_driving_cell set_driving_cell

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

set name [[ord::get_db_block] getName]
write_timing_model -library_name ${name}_[string tolower $corner] \
  $::env(BUILD_LEVEL_DIR)/${name}_[string tolower $corner].lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_LEVEL_DIR)/$name.lef
}
