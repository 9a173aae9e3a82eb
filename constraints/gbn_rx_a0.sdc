# gbn_rx, A0 only, read after the mode's SDC

# The A0 slice ties rec_echo low, since the field carries the congestion-mark echo only in B0. Its timing view
# therefore has no arc for it, and the top registers that capture it are constant in A0. B0's slices drive these
# pins, so B0 never reads this file.
set_case_analysis 0 [get_pins {u_slice*/rec_echo[*]}]
