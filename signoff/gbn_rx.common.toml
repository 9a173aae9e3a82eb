# gbn_rx sign-off settings shared by A0 and B0

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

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
reason = "the top's own flops are swapped for scan flops and stitched into the chains by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronously asserted resets, released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["reg_req"]
reason = "four-phase request into core_clk through a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.acknowledge"]
reason = "the core's acknowledgment of the four-phase handshake into reg_clk through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held stable by the requester while reg_req is high, and loaded into the core only once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.core_rdata"]
reason = "held by the core until the handshake ends, and loaded into reg_rdata only once the synchronised acknowledgment is seen"

[[allow]]
what = "unread_input"
names = ["reg_wdata[48]", "reg_wdata[49]", "reg_wdata[50]", "reg_wdata[51]", "reg_wdata[52]", "reg_wdata[53]", "reg_wdata[54]", "reg_wdata[55]", "reg_wdata[56]", "reg_wdata[57]", "reg_wdata[58]", "reg_wdata[59]", "reg_wdata[60]", "reg_wdata[61]", "reg_wdata[62]", "reg_wdata[63]"]
reason = "no register is wider than 48 bits, and unused bits of a register are ignored on a write"

[[allow]]
what = "unread_input"
names = ["lane0_data", "lane1_data"]
reason = "header bits outside PSN, opcode position and acknowledge request, connection index and congestion mark are reserved and unread"

# Coverage exclusions: code that no input reaches
[[coverage.exclude]]
module = "gbn_state_loop"
text = ["default: other_decision = DECISION_INVALID;"]
reason = "the header path carries only OP_HEADER and the control kinds OP_OPEN, OP_SETTINGS and OP_READ_STATE, so OP_EVENT and op-kind codes 5 to 7 never reach the header loop"

[[coverage.exclude]]
module = "gbn_state_loop"
text = ["default: begin"]
reason = "the outcome case lists every decision except DECISION_INVALID, which only the unreachable op-kind default produces"

[[coverage.exclude]]
module = "gbn_reg_map"
text = ["default: state <= S_IDLE;"]
reason = "the access state resets to S_IDLE and every transition names one of the five defined states, so codes 5 to 7 never occur; assertion state_defined fires if one does"

# Activity of the workload run's peak phase, in the window that the run prints
[power]
workload = "test=workload,seed=1"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# The outline frozen with the RTL (308.448 x 169.290 um), which A0, B0 and every later change keep
[[goal]]
figure = "die_area_um2"
min = 52217.1
max = 52217.2
