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
reason = "asynchronously asserted resets, released through a two-flop synchroniser in each domain; in core_clk both synchronised resets pass two more flops without reset, so that they assert on a clock edge"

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
names = ["lane0_data[24]", "lane0_data[26]", "lane0_data[27]", "lane0_data[28]", "lane0_data[29]", "lane0_data[30]", "lane0_data[43]", "lane0_data[44]", "lane0_data[45]", "lane0_data[46]", "lane0_data[47]", "lane0_data[49]", "lane0_data[50]", "lane0_data[51]", "lane0_data[52]", "lane0_data[53]", "lane0_data[54]", "lane0_data[55]", "lane0_data[56]", "lane0_data[57]", "lane0_data[58]", "lane0_data[59]", "lane0_data[60]", "lane0_data[61]", "lane0_data[62]", "lane0_data[63]", "lane0_data[64]", "lane0_data[65]", "lane0_data[66]", "lane0_data[67]", "lane0_data[68]", "lane0_data[69]", "lane0_data[70]", "lane0_data[71]", "lane0_data[72]", "lane0_data[73]", "lane0_data[74]", "lane0_data[75]", "lane0_data[76]", "lane0_data[77]", "lane0_data[78]", "lane0_data[79]", "lane0_data[80]", "lane0_data[81]", "lane0_data[82]", "lane0_data[83]", "lane0_data[84]", "lane0_data[85]", "lane0_data[86]", "lane0_data[87]", "lane0_data[88]", "lane0_data[89]", "lane0_data[90]", "lane0_data[91]", "lane0_data[92]", "lane0_data[93]", "lane0_data[94]", "lane0_data[95]", "lane1_data[24]", "lane1_data[26]", "lane1_data[27]", "lane1_data[28]", "lane1_data[29]", "lane1_data[30]", "lane1_data[43]", "lane1_data[44]", "lane1_data[45]", "lane1_data[46]", "lane1_data[47]", "lane1_data[49]", "lane1_data[50]", "lane1_data[51]", "lane1_data[52]", "lane1_data[53]", "lane1_data[54]", "lane1_data[55]", "lane1_data[56]", "lane1_data[57]", "lane1_data[58]", "lane1_data[59]", "lane1_data[60]", "lane1_data[61]", "lane1_data[62]", "lane1_data[63]", "lane1_data[64]", "lane1_data[65]", "lane1_data[66]", "lane1_data[67]", "lane1_data[68]", "lane1_data[69]", "lane1_data[70]", "lane1_data[71]", "lane1_data[72]", "lane1_data[73]", "lane1_data[74]", "lane1_data[75]", "lane1_data[76]", "lane1_data[77]", "lane1_data[78]", "lane1_data[79]", "lane1_data[80]", "lane1_data[81]", "lane1_data[82]", "lane1_data[83]", "lane1_data[84]", "lane1_data[85]", "lane1_data[86]", "lane1_data[87]", "lane1_data[88]", "lane1_data[89]", "lane1_data[90]", "lane1_data[91]", "lane1_data[92]", "lane1_data[93]", "lane1_data[94]", "lane1_data[95]"]
reason = "header bit 24 (the first-packet bit of the message position, which no decision needs), the reserved opcode bits 30 to 26 and the reserved bits 47 to 43 and 95 to 49 are not read"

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
