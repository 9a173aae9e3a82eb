# gbn_slice, the hardened partition: implementation side of its sign-off
include = "signoff/gbn_slice.limits.toml"
design = "designs/gbn_slice.json"
patience = 3

[files]
synth = "build/gbn_slice/1_synth.v"
odb = "build/gbn_slice/6_final.odb"
gds = "build/gbn_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gbn_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbn_slice_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["hdr0_mark", "hdr1_mark", "echo_threshold"]
reason = "pins reserved for the congestion-mark echo of B0, so that B0 keeps the A0 slice pins"

[[allow]]
what = "constant_output"
names = ["rec_echo"]
reason = "the congestion-mark echo count is zero in A0; B0 drives it from the loop"

[power]
workload = "test=workload"

# Slice port budgets, derived in the gbn_rx specification (section Slice port budgets)
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
