# gbn_slice, hardened partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_256x34 = 1.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# The outline frozen with the RTL (die 62.856 x 147.420 um), kept by A0, B0 and every later change
[[goal]]
figure = "die_area_um2"
min = 9266.2
max = 9266.3
