# gbn_rx

gbn_rx is the Go-back-N receive sequencing and retransmit-request unit of one port of
an 800G NIC, in ASAP7 at 800 MHz. It takes packet headers from the receive parser on
two 96-bit lanes, decides for each header whether it is the next packet its connection
expects, and sends ACK and NAK records to the transmit scheduler on one 96-bit stream.
Four hardened slices (`gbn_slice`, 512 connections and eight SRAM macros each) sit
under the top level (`gbn_rx`), which steers headers, merges records, adds each
connection's configuration and queues the records for the response port.

![placed top, run11](runs/images/top_run11_placed.png)

The design is described in doc/spec.rst (the gbn_rx specification), its ports and
registers in doc/interface.rst, the design review in doc/design_review.rst and the
runs in runs/runs.rst.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| headers per cycle, both lanes | at least 1.98 | 2.0 | bench test=workload, e5b754d |
| headers per cycle, one connection | at least 0.99 | 1.0 | bench test=workload, e5b754d |
| NAK latency | at most 13 cycles | 10 | bench test=workload, e5b754d |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 28 / 18 | signoff mutants, e5b754d with bench 82b363d |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 27 / 18 | signoff mutants, e5b754d with bench 736fd5e |
| coverage, top (lines / branches) | 90% / 90% | 98.8% / 98.1% | signoff coverage, e5b754d |
| slice placed WNS at SS | no worse than -62 ps | +221.1 ps | run08, e5b754d |
| top placed WNS at SS | no worse than -62 ps | +36.4 ps | run11, e5b754d |
| slice routed setup / hold (sign-off) | 0 / 0 | +70.4 ps SS / +4.1 ps FF | run09, def51eb |
| slice IR drop | 1% | 0.43% (estimate, typical-only macro views) | run09 with the workload named, def51eb |
| SLVT share | at most 28% | slice 5.1% (run09), top 6.6% (run06) | |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 54.3% | run09 |
| slice and top routed to M5 / M7 | | slice routed; top through global route only | run09, run11 |

## State

Not signed off. The full sign-off run of the slice (run09, on the RTL before commit
e5b754d) passed 23 checks, among them timing at every mode and corner, DRC and LVS,
and failed on two M4 spacing markers, the power workload's name (since fixed),
mutants (since caught by better tests) and the missing sign-off record. signoff/pending
lists what is still open. The top has not been routed in detail, and its full sign-off
run has not been made. The RTL is not frozen yet: the slice outline still follows the
RTL.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It
runs the sign-off tool's source checks (lock, design, bench, mutants) at both levels,
the slice through global placement with its floorplan and scan check, and the early
constraint checks of both levels.

The project needs these tools: `signoff` (the sign-off command, which judges every
level), OpenROAD-flow-scripts ($FLOW_HOME) with its ASAP7 platform, OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, and rumur from Debian's packages for `make model`.

| target | what it does |
|---|---|
| `make ci` | the landing checks |
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, routing, hand-off views into build/ |
| `make place-top`, `make cts-top`, `make route-top` | the same for the top |
| `make signoff` | both levels to GDS, `signoff run` at each level, and the project's own scripts (hours, outside CI) |
| `make bench` | every bench run locally with Verilator |
| `make model` | the Murphi models of the messages and of the slice pipeline |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-own` | the project's own scripts: scan shift, four-state simulation, utilization, Vt share, flat timing, combined IR drop, clock tree |

build/ holds every result and is never committed; each stage is redone when the
content of its inputs changes.
