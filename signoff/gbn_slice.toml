# gbn_slice, the hardened partition: implementation side of its sign-off
include = ["signoff/gbn_slice.limits.toml", "signoff/gbn_slice.common.toml"]
design = "designs/gbn_slice.json"
patience = 3

[files]
synth = "build/gbn_slice/1_synth.v"
odb = "build/gbn_slice/6_final.odb"
gds = "build/gbn_slice/6_final.gds"

[[allow]]
what = "unread_input"
names = ["hdr0_mark", "hdr1_mark", "echo_threshold"]
reason = "pins reserved for the congestion-mark echo of B0, so that B0 keeps the A0 slice pins"

[[allow]]
what = "constant_output"
names = ["rec_echo"]
reason = "the congestion-mark echo count is zero in A0; B0 drives it from the loop"
