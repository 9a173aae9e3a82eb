# Hand-off constraints of one sign-off mode, resolved on the routed database

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
read_libraries SS

# The port delays take their reference register from the built tree, so the clocks are
# timed on extracted wires.
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1

foreach file $::env(MODE_SDCS) {
  read_sdc $file
}
write_sdc -no_timestamp $::env(VIEWS_DIR)/[$block getName]_$::env(MODE).sdc
