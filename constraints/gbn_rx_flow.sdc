# gbn_rx, implementation flow (functional and scan shift)

# The flow closes both modes with one SDC. It takes the functional clocks and budgets, which are tighter than shift's,
# and leaves scan_en free so that scan paths and the scan enable itself get setup and hold repair.
source [file join [file dirname [info script]] gbn_rx_func.sdc]

# Scan enable released for the flow, on core_clk with the functional budget
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max 625 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]

# scan_en is held by case analysis in the functional sign-off mode, and in shift mode it has 6 ns (a 10 ns clock
# less its 4 ns input delay). The flow clock is 1.25 ns, so we give the scan enable four core_clk cycles for setup
# and keep its hold check at the launch edge. Its tree is then buffered and hold-repaired like the shift paths,
# without being sized for a 1.25 ns path that no mode has. The sign-off SDCs carry no such exception.
set_multicycle_path -setup 4 -from [get_ports scan_en]
set_multicycle_path -hold 3 -from [get_ports scan_en]

# The crossing bound from core_clk to reg_clk also takes the scan enable's paths to the reg_clk flops, and it outranks
# the multicycle above. Those paths have 6 ns in shift mode and none in func, so they get the same four core_clk cycles
# here by a more specific bound.
set_max_delay 5000 -from [get_ports scan_en] -to [get_clocks reg_clk]
