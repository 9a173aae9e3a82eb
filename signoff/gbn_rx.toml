# gbn_rx, the top level: implementation side of its sign-off
include = ["signoff/gbn_rx.limits.toml", "signoff/gbn_rx.common.toml"]
design = "designs/gbn_rx.json"
patience = 4

# Slice views and netlist for the top: the routed hand-off files by default. CI points
# the views at those of the placed slice, and the netlist at the slice's RTL, since it
# has no routed slice and runs no gate-level simulation.
[vars]
slice_views = "build/gbn_slice"
slice_netlist = "build/gbn_slice/6_final.v"

# A0's slices tie rec_echo low, and gbn_rx_a0.sdc holds those pins at 0
[[mode]]
name = "func"
sdc = ["constraints/gbn_rx_func.sdc", "constraints/gbn_rx_a0.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbn_rx_shift.sdc", "constraints/gbn_rx_a0.sdc"]

[files]
synth = "build/gbn_rx/1_synth.v"
odb = "build/gbn_rx/6_final.odb"
gds = "build/gbn_rx/6_final.gds"

[[macro]]
name = "gbn_slice"
lef = "$slice_views/gbn_slice.lef"
gds = "build/gbn_slice/6_final.gds"
# Gate-level runs of the top take the slice as its routed netlist, so that they simulate
# the whole design as gates. The bench still runs the slice's RTL with its checkers.
model = ["$slice_netlist", "macros/physical_cells.v"]
lib = { slow = "$slice_views/gbn_slice_ss.lib", typical = "$slice_views/gbn_slice_tt.lib", fast = "$slice_views/gbn_slice_ff.lib" }
