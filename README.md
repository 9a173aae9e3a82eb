# gbn_rx

gbn_rx is the Go-back-N receive sequencing and retransmit-request unit of one port of
an 800G NIC, in ASAP7 at 800 MHz. It takes packet headers from the receive parser on
two 96-bit lanes, decides for each header whether it is the next packet its connection
expects, and sends ACK and NAK records to the transmit scheduler on one 96-bit stream.
Four hardened slices (`gbn_slice`, 512 connections and eight SRAM macros each) sit
under the top level (`gbn_rx`), which steers headers, merges records, adds each
connection's configuration and queues the records for the response port. A0 is the
base design. B0 adds the congestion-mark echo as an ECO in the same outlines and pins:
each slice counts the marked headers of a connection, returns the count in its next
ACK, and forces an ACK once the count passes a programmed threshold.

![routed top, run19](runs/images/top_run19_routed.png)

The design is described in doc/spec.rst (the gbn_rx specification, with B0 in its
section B0), its ports and registers in doc/interface.rst, the design review in
doc/design_review.rst and the runs in runs/runs.rst.

## Targets and results

| target | limit | measured | run, commit |
|---|---|---|---|
| headers per cycle, both lanes | at least 1.98 | 2.0 | bench test=workload, e5b754d |
| headers per cycle, one connection | at least 0.99 | 1.0 | bench test=workload, e5b754d |
| headers per cycle in one slice while timers lapse | at least 0.99 | 0.7857, missed | bench test=timers, 02fe73f |
| NAK latency | at most 13 cycles | 10 | bench test=workload, e5b754d |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 20 | bench of d2b9d55 on the RTL of 16bb151 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 27 / 18 | bench of d2b9d55 on the RTL of 16bb151 |
| coverage, top and slice (lines / branches) | 90% / 90% | 100% / 100% | the same runs |
| slice setup / hold, every mode (sign-off) | 0 / 0 | +155.3 ps SS / +5.9 ps FF | run18, 8b50de8 |
| slice IR drop | 1% | 0.44% (estimate, typical-only macro views) | run18 |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 50.8% | run18 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS | run18 |
| top setup / hold (sign-off) | 0 / 0 | +75.0 ps SS / +7.2 ps FF | run19, 3031992 |
| top port-register skew | 62.5 ps | 37.7 ps | run19 |
| top IR drop | 2% | 1.50% VDD, 1.46% VSS; with the slice 1.70% VDD, 1.90% VSS, 1.94% adding each level's worst rail (at most 3%) | run19, run18 |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS | run19 |
| flat timing across the hierarchy | 0 / 0 | +49.3 ps SS / +5.9 ps FF | run18 and run19 |
| slice and top routed to M5 / M7 | | both routed with no router marker | run18, run19 |

### A0 and B0

B0 is signed off under its own configurations (signoff/gbn_slice_b0.toml,
signoff/gbn_rx_b0.toml), which include the same locked limits and a frozen check of
ports, pins, pin order and outline against A0's routed databases. Die and core sizes
are A0's at both levels, and the project's own check finds the rows and every macro
where A0 has them.

| figure | A0 | B0 |
|---|---|---|
| slice cells at synthesis | 17,351 | 17,787 |
| slice placed cells | 20,338 | 20,800 |
| slice standard-cell area (sign-off) | 3,100.9 um² | 3,152.7 um² |
| slice utilization (plan's definition) | 50.80% | 51.64% (at most 56%) |
| slice worst setup (SS) / hold (FF) | +155.3 ps / +5.9 ps | +23.2 ps / +4.2 ps |
| slice IR drop | 0.44% | 0.45% |
| top cells at synthesis | 7,349 | 7,443 |
| top standard-cell area (sign-off) | 1,513.5 um² | 1,511.8 um² |
| top worst setup (SS) / hold (FF) | +75.0 ps / +7.2 ps | +62.4 ps / +9.5 ps |
| die area, slice / top | 9,035.4 / 51,156.7 um² | 9,035.4 / 51,156.7 um² |
| sign-off | SIGNOFF PASS (run18, run19) | SIGNOFF PASS (run22, run24) |
| top IR drop | 1.50% | 1.50% |
| top port-register skew | 37.7 ps | 28.6 ps |
| flat timing, func SS / FF | +49.3 ps / +5.9 ps | +23.9 ps / +4.2 ps |
| mutants caught, slice (all / control) | 27 / 18 | 28 / 18 |
| mutants caught, top (all / control) | 30 / 20 | 29 / 20 |
| coverage, both levels (lines / branches) | 100% / 100% | 100% / 100% |

Both B0 worst setup paths are port budgets, not the echo logic: the slice's runs from
``core_rst_n`` (0.5 ns input budget) through the reset fan-out to a timer clock gate,
and the top's from ``resp_ready`` (625 ps input budget) to an output-queue clock gate.
The top's figures are run24's, which is run23's layout with the hold buffer on
``resp_ready`` moved to the SLVT flavour (runs/p7_b0_eco.rst).

## State

gbn_rx misses one limit of its specification and is not signed off against the present
limits (SIGNOFF OPEN). One slice offered one header per cycle over its 512 connections,
with every ACK coming by coalescing timer, accepts 0.7857 header per cycle in test=timers
(commit 02fe73f), against at least 0.99. Every lapsed timer takes an issue slot of its
own, so the events take about a fifth of the slots. The fix is a second issue path in
the slice, on which a timer event issues beside a header that shares none of its
macros. Until it lands the miss stands in signoff/pending. The sign-off runs described
below passed before this limit was added.

A0 is signed off at both levels. The slice passes its full sign-off run in the frozen
outline (run18, SIGNOFF PASS) and the top on run18's views (run19, SIGNOFF PASS, flow of
commit 3031992). The project's own scripts (`make signoff-own`) pass on those results:
scan shift through all eleven chains, the four-state simulation of RTL and netlists,
utilization (50.80%), the SLVT share (5.04% overall), flat timing, the combined IR drop
and the clock-tree slews. runs/p6_top_closure.rst has
the work that closed the top.

B0 is built as an ECO on the A0 databases (eco/b0.patch on a copy of the sources, and
a floorplan stage that keeps A0's outline, rows, pins, macros, taps and grid). The
slice passes its full sign-off run (run22, SIGNOFF PASS) and the top its own (run24,
SIGNOFF PASS), so both levels of B0 pass in the outlines and pins of A0. The project's
own scripts on B0 pass: scan shift through all eleven chains, the four-state
simulation, utilization 51.64%, SLVT 5.89% overall, combined IR drop 1.91% (VSS; 1.95% adding
each level's worst rail), clock-tree
slews, rows and macro places against A0, and flat timing (+23.9 ps at SS, +4.2 ps at
FF). Flat timing had missed by 20.4 ps in run23, because it counts the top's input
budgets from a clock arrival about 40 ps later than the top alone does. The top's swap
stage now keeps 50 ps on every input path. signoff/pending lists nothing.
runs/p7_b0_eco.rst has the B0 runs.

The whole design was also built once from a fresh clone with an empty build folder, by
`make -j3 signoff` (runs run25 to run28, runs/p8_clean_rebuild.rst, 4 hours 40 minutes).
Every level came out equal to run18, run19, run22 and run24 in every recorded figure,
each with SIGNOFF PASS, and the project's own scripts passed on A0 and B0. That run
signed off both designs under the limits of that time, which did not yet hold the
timer-load goal.

## RTL freeze

The RTL was frozen at commit e5b754d. Commit 16bb151 changed one line for the
four-state simulation, which Icarus could not build (a bit select after a variable
index in a continuous assignment), and synthesis then gave the slice 17,351 cells. The
outline stays as frozen, with the core width now set in the flow.

| level | cells at synthesis | placed cells (taps and macros excluded) | die (um) | die area (um²) | core (um) |
|---|---|---|---|---|---|
| gbn_slice | 17,293 (17,351 since 16bb151) | 20,273 | 61.290 x 147.420 | 9,035.4 | 60.210 x 143.100 |
| gbn_rx | 7,356 | 10,425 | 302.184 x 169.290 | 51,156.7 | 301.104 x 168.210 |

The slice outline puts the routed A0 slice at 50.6% of the core less the macros
(run13; 50.8% in run18), and B0 keeps it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It
runs the sign-off tool's source checks (lock, design, bench, mutants, coverage) at both
levels of A0 and of B0, the A0 slice through global placement with its floorplan and
scan check, and the early constraint checks of both levels of A0 and B0 (B0 on its
synthesised netlists).

The project needs these tools: `signoff` (the sign-off command, which judges every
level), OpenROAD-flow-scripts ($FLOW_HOME) with its ASAP7 platform, OpenROAD, Yosys,
Verilator, Icarus Verilog, KLayout, and rumur from Debian's packages for `make model`.

| target | what it does |
|---|---|
| `make ci` | the landing checks |
| `make place-slice`, `make route-slice`, `make views-slice` | the slice through placement, routing, hand-off views into build/ |
| `make handoff` | GDS, LEF, Liberty of each corner, netlist, SPEF and SDC of both levels |
| `make place-top`, `make cts-top`, `make route-top` | the same for the top |
| `make -j3 signoff` | both levels of A0 and B0 to GDS, `signoff run` at each level, and the project's own scripts (hours, outside CI). Each step's status is kept in build/signoff_status |
| `make bench` | every bench run locally with Verilator |
| `make model` | the Murphi models of the messages and of the slice pipeline |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-own` | the project's own scripts: scan shift, four-state simulation, utilization, Vt share, flat timing, combined IR drop, clock tree |
| `make b0-src` | the B0 sources: a copy of rtl/, tb/, tests/ and model/ with eco/b0.patch applied, in build/b0/src |
| `make b0-handoff` | B0 at both levels from the routed A0 databases to GDS and views, in build/b0 |
| `make b0-signoff` | B0's sign-off runs, the own scripts on them, and the check of rows and macro places against A0 |

build/ holds every result and is never committed. Each stage is redone when the
content of its inputs changes.
