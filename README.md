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

![routed top of the first design, run19](runs/images/top_run19_routed.png)

The design is described in doc/spec.rst (the gbn_rx specification, with B0 in its
section B0), its ports and registers in doc/interface.rst, the design review in
doc/design_review.rst and the runs in runs/runs.rst.

## Targets and results

The slice now issues a timer event beside a header on a second issue path, so that it
keeps one header per cycle while timers lapse (runs/p9_second_issue_path.rst). The RTL,
the bench and the slice outline are frozen again for that design. Its slice has been
routed in the new outline, and its top has not yet been built, so neither A0 nor B0 of
this design is signed off. The layout figures of the first design, which was signed
off at both levels before the timer-load limit was added, are kept below for
comparison.

| target | limit | measured | run, commit |
|---|---|---|---|
| headers per cycle, both lanes (timers running) | at least 1.98 | 2.0 | bench test=workload, 39080df |
| headers per cycle, one connection back to back | at least 0.99 | 1.0 | bench test=workload, 39080df |
| headers per cycle in one slice while timers lapse | at least 0.99 | 1.0000 (0.7857 before the change) | bench test=timers, 39080df (02fe73f) |
| the same with every busy connection on one ``c[0]`` | none, stated | 0.8821 | bench test=timers, 39080df |
| NAK latency, quiet / beside timer events | at most 13 cycles | 10 / 12 | bench test=workload / test=connections, 39080df |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 20 | 39080df |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 29 / 20 | 39080df |
| coverage, top and slice (lines / branches) | 90% / 90% | 100% / 99.7%, 100% / 99.6% | 39080df |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 51.1% (run30), 51.0% (run31) | run30, run31 |
| slice setup / hold | 0 / 0 | +153.0 ps SS / +5.7 ps FF (run30, flow), +51.7 ps SS / +4.5 ps FF (run31, sign-off) | run30, run31 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS (run31; setup +51.7 ps SS, hold +4.5 ps FF) | run31, e25de04 |
| top layout and sign-off | SIGNOFF PASS | not built | |

### A0 and B0

| figure | A0, second issue path | B0, second issue path | A0, first design | B0, first design |
|---|---|---|---|---|
| slice cells at synthesis | 20,015 | 20,604 | 17,351 | 17,787 |
| slice standard-cell area (routed, flow) | 3,267.9 um² (run31) | not placed | 3,100.9 um² (sign-off) | 3,152.7 um² |
| slice utilization (plan's definition) | 51.0% (run31) | not placed | 50.80% | 51.64% (at most 56%) |
| slice worst setup (SS) / hold (FF) | +50.1 ps SS / +4.5 ps FF (run31, flow) | not placed | +155.3 ps / +5.9 ps | +23.2 ps / +4.2 ps |
| top cells at synthesis | 7,396 | not synthesised for layout | 7,349 | 7,443 |
| top worst setup (SS) / hold (FF) | not built | not built | +75.0 ps / +7.2 ps | +62.4 ps / +9.5 ps |
| die area, slice / top | 9,266.2 / 52,217.2 um² | the same (frozen) | 9,035.4 / 51,156.7 um² | 9,035.4 / 51,156.7 um² |
| sign-off | slice SIGNOFF PASS (run31), top not built | not run | SIGNOFF PASS (run18, run19) | SIGNOFF PASS (run22, run24) |

## State

gbn_rx is not signed off. The first design passed every check at both levels, in A0 and
in B0 (runs run18, run19, run22 and run24, and again from a clean checkout in run25 to
run28, runs/p8_clean_rebuild.rst), but it missed the timer-load limit that the
specification's limits now hold: 0.7857 header per cycle against 0.99. The second issue
path meets it in the bench (1.0000), and the slice of that design routes in the frozen
outline, where it gives SIGNOFF PASS (run31). Still open:

- the top of the new design, its sign-off, and the project's own scripts on A0;
- B0 on the new A0: its patch is rebased and its bench, mutants and coverage pass, but
  neither level has been placed or signed off;
- a clean-checkout ``make -j3 signoff`` of both designs.

signoff/pending lists these. The B0 top of the first design had been signed off without
its echo paths, because the A0-only case analysis on ``u_slice*/rec_echo`` was in the
SDCs that B0 read too. That case analysis now sits in constraints/gbn_rx_a0.sdc, which
only A0 reads, and a CI step fails when a B0 SDC holds a pin constant that the B0
netlists drive (doc/constraints.rst).

## RTL freeze

The A0 RTL is frozen at commit 39080df, for the design with the second issue path and
16 NAK tracker entries, and the B0 patch at b2fc98d. The first freeze was at e5b754d.

| level | cells at synthesis | die (um) | die area (um²) | core (um) |
|---|---|---|---|---|
| gbn_slice | 20,015 | 62.856 x 147.420 | 9,266.2 | 61.776 x 143.100 |
| gbn_rx | 7,396 | 308.448 x 169.290 | 52,217.2 | 307.368 x 168.210 |

The slice's core width puts the routed slice at 51% of the core less the macros: run29
routed it at 3,265.9 um² in a wider outline, and 51% at that area gives 61.776 um. run30
and run31 routed it in the frozen outline at 51.1% and 51.0%. The top's outline
follows from the slice's width. Both levels hold ``die_area_um2`` to this outline in
their sign-off configurations, and B0 keeps it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It
runs the sign-off tool's source checks (lock, design, bench, mutants, coverage) at both
levels of A0 and of B0, the A0 slice through global placement with its floorplan and
scan check, and the early constraint checks of both levels of A0 and B0. The B0 slice
is placed in the floorplan of the placed A0 slice for the B0 top's early check, and the
B0 netlists are checked for SDC case analysis on pins that they drive.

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
