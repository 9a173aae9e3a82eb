# Timing repair, detailed placement and the placement reports

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/3_3_place_gp.odb
set block [ord::get_db_block]
read_libraries SS
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_flow_dont_use
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M2-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Repair
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
estimate_parasitics -placement

# Reports
set reports $::env(BUILD_LEVEL_DIR)/reports
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 > $reports/3_place_hold.rpt
write_placement_summary $block $reports/3_place_summary.txt

write_db $::env(BUILD_LEVEL_DIR)/3_place.odb
write_def $::env(BUILD_LEVEL_DIR)/3_place.def
