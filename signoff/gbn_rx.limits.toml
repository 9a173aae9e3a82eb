# gbn_rx, top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_2048x39 = 2.0

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = ["lane0_*", "lane1_*"]
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "resp_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_headers_per_cycle"
min = 1.98

[[goal]]
figure = "bench_slice_headers_per_cycle"
min = 0.99

[[goal]]
figure = "bench_nak_latency_cycles"
max = 13

# One header per cycle per slice while timers lapse: one slice offered one header per
# cycle (both lanes) spread uniformly over its 512 open connections, every header in
# order, coalescing count at its largest value so that ACKs come by timer, coalescing
# timer 1 tick, tick prescaler at its reset value; headers accepted per cycle in that
# slice over at least 20,000 cycles after the first ACK by timer.
[[goal]]
figure = "bench_slice_headers_per_cycle_timers"
min = 0.99

# The outline frozen with the RTL (die 308.448 x 169.290 um), kept by A0, B0 and every later change
[[goal]]
figure = "die_area_um2"
min = 52217.1
max = 52217.2
