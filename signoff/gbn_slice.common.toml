# gbn_slice sign-off settings shared by A0 and B0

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

# The slice is tested where it stands, in the top's bench, which needs the top's macros too
[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# Coverage exclusions: code that no input reaches
[[coverage.exclude]]
module = "gbn_state_loop"
text = ["default: other_decision = DECISION_INVALID;"]
reason = "the header path carries only OP_HEADER and the control kinds OP_OPEN, OP_SETTINGS and OP_READ_STATE, so OP_EVENT and op-kind codes 5 to 7 never reach the header loop"

[[coverage.exclude]]
module = "gbn_state_loop"
text = ["default: begin"]
reason = "the outcome case lists every decision except DECISION_INVALID, which only the unreachable op-kind default produces"

[[allow]]
what = "constant_output"
names = ["rec_tag[4]", "rec_tag[5]"]
reason = "the record's tracker tag is six bits wide for up to 48 entries, and with NAK_TRACKER_ENTRIES at 16 its two upper bits are 0"

# Activity of the workload run's peak phase, in the window that the run prints
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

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
