# gbn_rx, scan shift mode

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Scan enable is held high in this mode, so every scan flop captures its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# The record's tracker tag has six bits for up to 48 entries. With NAK_TRACKER_ENTRIES at 16 the slice ties its two
# upper bits low, so its timing view has no arc to them, and the top registers that capture them are constant.
set_case_analysis 0 [get_pins {u_slice*/rec_tag[4] u_slice*/rec_tag[5]}]

# Shift runs with both resets released, as the test protocol requires, so the asynchronous reset paths and the reset gates
# on lane ready, resp_valid and reg_ack are timed in functional mode only.
set_case_analysis 1 [get_ports {core_rst_n reg_rst_n}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The RAM macros have a typical view only, so their own delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_2048x39]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [get_ports {lane0_ready lane1_ready reg_ack reg_rdata[*] scan_out[*]}]
set_load 20 [get_ports {resp_valid resp_data[*]}]

# Slew limit: the kit's own limit on its cells' pins and the end of its delay tables. Set on
# the design, it binds the slice pins too, where the slices' views end their constraint
# tables at this slew (VIEW_INPUT_SLEWS in flow/flow.mk). With no limit there, the top
# wires of run34 brought up to 561 ps of slew to slice inputs at SS.
set_max_transition 320 [current_design]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set reg_reference [at_mean_arrival reg_clk]

# Header lanes and response stream
set core_inputs [get_ports {lane0_valid lane0_data[*] lane1_valid lane1_data[*] resp_ready}]
set core_outputs [get_ports {lane0_ready lane1_ready resp_valid resp_data[*]}]
set_input_delay {*}$core_reference -max 4000 $core_inputs
set_input_delay {*}$core_reference -min 0 $core_inputs
set_output_delay {*}$core_reference -max 4000 $core_outputs
set_output_delay {*}$core_reference -min 0 $core_outputs

# Register port
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_reference -max 4000 $reg_outputs
set_output_delay {*}$reg_reference -min 0 $reg_outputs

# Scan chains
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_reference -max 4000 $core_scan_inputs
set_input_delay {*}$core_reference -min 0 $core_scan_inputs
set_output_delay {*}$core_reference -max 4000 $core_scan_outputs
set_output_delay {*}$core_reference -min 0 $core_scan_outputs
set_input_delay {*}$reg_reference -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$reg_reference -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$reg_reference -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$reg_reference -min 0 [get_ports {scan_out[8]}]

# Register requests into the core
# The requester holds reg_write, reg_addr and reg_wdata while reg_req is high, and the core samples them only once reg_req
# has passed its two-flop synchroniser. Nothing on reg_clk samples these inputs, so we bound their paths into the core to
# 1250 ps, as in functional mode, and drop hold. The input delay is 0 because the bound counts it in.
set reg_requests [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_reference 0 $reg_requests
set_max_delay 1250 -ignore_clock_latency -from $reg_requests
set_false_path -hold -from $reg_requests

# Acknowledge and read data to reg_clk
# The synchronisers are not on the scan chains and keep clocking during shift. Every core_clk to reg_clk path is the
# acknowledge flop into its reg_clk synchroniser or the read-data register, so we bound them to 1250 ps and drop hold.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
