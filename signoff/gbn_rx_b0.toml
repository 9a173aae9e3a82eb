# gbn_rx B0, the congestion-mark echo as an ECO on the signed-off A0 top
include = ["signoff/gbn_rx.limits.toml", "signoff/gbn_rx.common.toml"]
name = "gbn_rx-b0"
design = "designs/gbn_rx_b0.json"
patience = 4

# Slice views and netlist for the top: the routed hand-off files by default. CI points
# the views at those of the placed slice, and the netlist at the slice's RTL, since it
# has no routed slice and runs no gate-level simulation.
[vars]
slice_views = "build/b0/gbn_slice"
slice_netlist = "build/b0/gbn_slice/6_final.v"

# B0's slices drive rec_echo, so its modes read no A0 case analysis
[[mode]]
name = "func"
sdc = ["constraints/gbn_rx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbn_rx_shift.sdc"]

[files]
synth = "build/b0/gbn_rx/1_synth.v"
odb = "build/b0/gbn_rx/6_final.odb"
gds = "build/b0/gbn_rx/6_final.gds"

[[macro]]
name = "gbn_slice"
lef = "$slice_views/gbn_slice.lef"
gds = "build/b0/gbn_slice/6_final.gds"
# Gate-level runs of the top take the slice as its routed netlist, so that they simulate
# the whole design as gates. The bench still runs the slice's RTL with its checkers.
model = ["$slice_netlist", "macros/physical_cells.v"]
lib = { slow = "$slice_views/gbn_slice_ss.lib", typical = "$slice_views/gbn_slice_tt.lib", fast = "$slice_views/gbn_slice_ff.lib" }

[frozen]
start = "build/gbn_rx/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "B0 keeps the die, core and pins of the signed-off A0 top; its logic changes and its cells are placed again"
