# gbn_slice, functional mode

# Clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 38 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# Scan enable is held low in this mode, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The table macros have a typical view only, so their own delays are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x34]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x34]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Reference for port budgets
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]

# Headers and input queue credit
set header_inputs [get_ports {hdr0_valid hdr0_conn[*] hdr0_psn[*] hdr0_last hdr0_ack_req hdr0_mark
                              hdr1_valid hdr1_conn[*] hdr1_psn[*] hdr1_last hdr1_ack_req hdr1_mark}]
set_input_delay {*}$core_reference -max 500 $header_inputs
set_input_delay {*}$core_reference -min 0 $header_inputs
set_output_delay {*}$core_reference -max 500 [get_ports {hdr_dequeue slice_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {hdr_dequeue slice_ready}]

# Records and NAK report
set record_inputs [get_ports {rec_credit nak_sent_valid nak_sent_tag[*]}]
set record_outputs [get_ports {rec_valid rec_kind[*] rec_conn[*] rec_psn[*] rec_msn[*] rec_echo[*] rec_tag[*]}]
set_input_delay {*}$core_reference -max 500 $record_inputs
set_input_delay {*}$core_reference -min 0 $record_inputs
set_output_delay {*}$core_reference -max 500 $record_outputs
set_output_delay {*}$core_reference -min 0 $record_outputs

# Control commands
set control_inputs [get_ports {ctl_valid ctl_op[*] ctl_conn[*] ctl_data[*]}]
set control_outputs [get_ports {ctl_done ctl_rdata[*]}]
set_input_delay {*}$core_reference -max 500 $control_inputs
set_input_delay {*}$core_reference -min 0 $control_inputs
set_output_delay {*}$core_reference -max 500 $control_outputs
set_output_delay {*}$core_reference -min 0 $control_outputs

# Time base and global settings
set setting_inputs [get_ports {tick[*] nak_retry_ticks[*] nak_defer_ticks[*] dup_hold_ticks[*] echo_threshold[*]}]
set_input_delay {*}$core_reference -max 500 $setting_inputs
set_input_delay {*}$core_reference -min 0 $setting_inputs

# Synchronised reset from the top
set_input_delay {*}$core_reference -max 500 [get_ports core_rst_n]
set_input_delay {*}$core_reference -min 0 [get_ports core_rst_n]

# Scan chains
# The top wires its scan_in ports straight to these pins, so their budget is the top port's
# 625 ps plus the top's buffered wire to the farthest slice (190 ps at SS in run40), rounded up.
set_input_delay {*}$core_reference -max 850 [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
