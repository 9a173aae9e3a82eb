# gbn_rx, the top level: implementation side of its sign-off
include = ["signoff/gbn_rx.limits.toml", "signoff/gbn_rx.common.toml"]
design = "designs/gbn_rx.json"
patience = 4

# The slice views for the top: the routed hand-off views by default; CI points this at the
# views of the placed slice.
[vars]
slice_views = "build/gbn_slice"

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
lib = { slow = "$slice_views/gbn_slice_ss.lib", typical = "$slice_views/gbn_slice_tt.lib", fast = "$slice_views/gbn_slice_ff.lib" }
