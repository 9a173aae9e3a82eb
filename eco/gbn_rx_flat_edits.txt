# The build no longer reads this list. It belongs to the B0 top laid out at commit
# 8b92362 (run53 and run73), whose cell names it gives.
# Threshold swaps on the B0 top from flat timing (scripts/sta_checks.py flat-timing), one
# "swap INSTANCE FROM TO" a line. The list names one layout's cells, so a new layout
# starts it empty (run42's swap on _06366_ went with its layout).
# _06377_ drives nak_retry_ticks[1] to the register map's logic and to u_slice2 and
# u_slice3. With the slices' own wires on the net, flat timing read 329.5 ps at
# u_slice3/hold7295/A at SS, over the 320 ps limit, which the top's sign-off with the
# slice views does not see. The LVT inverter gives 288.2 ps there in flat timing, and
# the worst hold through it at FF goes from +65.9 to +62.0 ps (run46 with run48).
swap _06377_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L
