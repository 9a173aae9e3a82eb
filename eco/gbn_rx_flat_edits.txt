# Threshold swaps on the B0 top from flat timing (scripts/sta_checks.py flat-timing), one
# "swap INSTANCE FROM TO" a line. None stands: run42 needed one on config_ram_write_data[4]
# (_06366_, INVx3 from R to L), whose net into u_slice2 and u_slice3 read 321.8 ps of slew
# at SS in flat timing against 307.5 ps at the top alone. The list names one layout's
# cells, so it starts empty for a new layout.
