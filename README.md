# gbn_rx

gbn_rx is the Go-back-N receive sequencing and retransmit-request unit of one port of
an 800G NIC, in ASAP7 at 800 MHz. It takes packet headers from the receive parser on
two 96-bit lanes, decides for each header whether it is the next packet its connection
expects, and sends ACK and NAK records to the transmit scheduler on one 96-bit stream.
Four hardened slices (`gbn_slice`, 512 connections each, eight SRAM macros each) sit
under the top level (`gbn_rx`), which steers headers, merges records, adds each
connection's configuration and queues the records for the response port.

![placed top](runs/images/top_t4_placed.png)

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| headers per cycle, both lanes | at least 1.98 | 2.0 | bench test=workload, 4a5a4a9 + slice RTL 3961cdf |
| headers per cycle, one connection | at least 0.99 | 1.0 | bench test=workload |
| NAK latency | at most 13 cycles | 10 | bench test=workload |
| slice placed WNS at SS | no worse than -62 ps | -5.5 ps (scan_en, since fixed) | run03 |
| top placed WNS at SS | no worse than -62 ps | -419.6 ps (scan_en, since fixed) | run04 |
| SLVT share | at most 28% | slice 5.9%, top 8.4% | run03, run04 |

## State

Not signed off. The RTL, testbench, constraints and the flow through placement are
in; clock tree, routing and the full sign-off run are not yet done at either level.

## Building and testing

The test command is `make ci` (also run by `.ci/run`). It runs the sign-off tool's
source checks at both levels, the slice through global placement with its floorplan
check, and the early constraint checks at both levels.

The project needs these tools on the machine: `signoff` (the sign-off command),
OpenROAD-flow-scripts ($FLOW_HOME) with the ASAP7 platform, OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, and rumur from Debian's packages for `make model`.

| target | what it does |
|---|---|
| `make place-slice`, `make place-top` | synthesis, floorplan, scan, placement of a level into build/ |
| `make bench` | every bench run locally with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-own` | the project's own sign-off scripts |
