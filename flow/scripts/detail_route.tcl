# Detailed routing

source $::env(FLOW_SCRIPTS)/common.tcl

read_db $::env(BUILD_LEVEL_DIR)/5_1_grt.odb
set block [ord::get_db_block]

set reports $::env(BUILD_LEVEL_DIR)/reports
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1

check_antennas -report_file $reports/5_2_antennas.rpt
write_db $::env(BUILD_LEVEL_DIR)/5_2_route.odb
