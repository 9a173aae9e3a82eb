# gbn_slice B0, the congestion-mark echo as an ECO on the signed-off A0 slice
include = ["signoff/gbn_slice.limits.toml", "signoff/gbn_slice.common.toml"]
name = "gbn_slice-b0"
design = "designs/gbn_slice_b0.json"
patience = 3

[files]
synth = "build/b0/gbn_slice/1_synth.v"
odb = "build/b0/gbn_slice/6_final.odb"
gds = "build/b0/gbn_slice/6_final.gds"

[frozen]
start = "build/gbn_slice/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "B0 keeps the die, core and pins of the signed-off A0 slice; its logic changes and its cells are placed again"
