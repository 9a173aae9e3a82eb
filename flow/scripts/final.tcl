# Fill, final database, parasitics and the routed reports

source $::env(FLOW_SCRIPTS)/common.tcl
source $::env(FLOW_SCRIPTS)/stage_reports.tcl

# The top reads its repaired database (ROUTED_DB), the slice its detailed route.
set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "5_2_route.odb"}]
read_db $::env(BUILD_LEVEL_DIR)/$routed_db
set block [ord::get_db_block]

# Fill
# Plain filler cells only: decap cells placed after routing can break spacing to the
# routed wires. Each threshold flavour fills the gaps beside its own cells.
set fillers {}
foreach flavour {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the router's patches.
# They take their final names only once the reports are written.
set final $::env(BUILD_LEVEL_DIR)/6_final
write_db $final.partial.odb
write_def $final.partial.def
write_verilog $final.partial.v

# Parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF, each by
# its own read_spef.
read_repair_corners
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_LEVEL_DIR)/6_final.spef
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(BUILD_LEVEL_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The SDC's output loads are timed wrongly until the SPEF is read again.
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(BUILD_LEVEL_DIR)/6_final.spef
}
write_sdc -no_timestamp $::env(BUILD_LEVEL_DIR)/6_final.sdc

# Reports
write_stage_reports $block 6_final
write_clock_reports 6_final

foreach suffix {odb def v} {
  file rename -force $final.partial.$suffix $final.$suffix
}
