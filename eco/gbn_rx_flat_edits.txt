# Threshold swaps on the B0 top from flat timing (scripts/sta_checks.py flat-timing), one
# "swap INSTANCE FROM TO" a line.
# _06366_ drives config_ram_write_data[4] to the configuration macro and to ctl_data[4] of
# u_slice2 and u_slice3. With the slices' own wires on the net, flat timing read 321.8 ps
# at place5105/A at SS, against 307.5 ps in the top's sign-off with the slice views; the
# faster flavour gives 290.9 ps flat (run42).
swap _06366_ INVx3_ASAP7_75t_R INVx3_ASAP7_75t_L
