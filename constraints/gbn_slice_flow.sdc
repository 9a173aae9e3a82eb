# gbn_slice, implementation flow (functional and scan shift)

# The flow closes both modes with one SDC. It takes the functional clock and budgets, which are tighter than shift's,
# and leaves scan_en free so that scan paths and the scan enable itself get setup and hold repair.
source [file join [file dirname [info script]] gbn_slice_func.sdc]

# Scan enable released for the flow, with the budget of every other slice input
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_reference -max 500 [get_ports scan_en]
set_input_delay {*}$core_reference -min 0 [get_ports scan_en]
