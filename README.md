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

![routed A0 top of the second issue path, run40](runs/images/top_run40_routed.png)

The design is described in doc/spec.rst (the gbn_rx specification, with B0 in its
section B0), its ports and registers in doc/interface.rst, the design review in
doc/design_review.rst and the runs in runs/runs.rst.

## Targets and results

The slice issues a timer event beside a header on a second issue path, so that it keeps
one header per cycle while timers lapse (runs/p9_second_issue_path.rst). A0 and B0 of
that design have been built at both levels in the frozen outlines, and the sign-off
command passes all four (runs/p10_top_and_b0.rst). The tops were built again on slice views
whose input constraints are tables over the input slew, with a 320 ps slew limit on the
slice pins (runs/p11_slice_pin_slew.rst), and the project's own scripts now pass on A0 and
B0. A rebuild from a clean checkout by ``make -j3 signoff`` (runs/p12_clean_rebuild.rst)
gave the slices of run31 and run33 again, and tops of its own, run40 and run43. Bench,
mutant and coverage figures are those of the sign-off runs of the slices at commit
a52345f and of the tops of run40 and run43, unless a commit is named.

| target | limit | measured | run, commit |
|---|---|---|---|
| headers per cycle, both lanes (timers running) | at least 1.98 | 2.0 | bench test=workload, a52345f |
| headers per cycle, one connection back to back | at least 0.99 | 1.0 | bench test=workload, a52345f |
| headers per cycle in one slice while timers lapse | at least 0.99 | 1.0000 (0.7857 before the change) | bench test=timers, a52345f (02fe73f) |
| the same with every busy connection on one ``c[0]`` | none, stated | 0.8813 (B0 0.8804) | bench test=timers, a52345f |
| NAK latency, quiet / beside timer events | at most 13 cycles | 10 / 12 | bench test=workload / test=connections, 39080df |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | A0 and B0 top sign-off, run40, run43 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | A0 and B0 slice sign-off, a52345f |
| coverage, top and slice (lines / branches) | 90% / 90% | 100% / 99.7%, 100% / 99.6% | A0 sign-off, run40, a52345f |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 51.0% A0 (run31), 53.1% B0 (run33) | run31, run33 |
| setup / hold, slice (sign-off) | 0 / 0 | +51.7 ps SS / +4.5 ps FF A0, +94.8 / +7.6 ps B0 | run31, run33 |
| setup / hold, top (sign-off) | 0 / 0 | +118.6 ps SS / +4.8 ps FF A0, +52.6 / +5.3 ps B0 | run40, run43 |
| flat timing, func SS setup / FF hold | 0 / 0 | +87.1 / +4.8 ps A0, +45.8 / +5.3 ps B0 | run31 with run40, run33 with run43 |
| combined IR drop, worst rail of each level added | 3.0% | 1.838% A0, 1.887% B0 | run31 with run40, run33 with run43 |
| B0 echo paths at the top, SS setup / FF hold (flat) | 0 / 0 | +494.0 / +95.0 ps | run33 with run43 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at all four levels | run31, run33 (a52345f), run40, run43; clean checkout, run39 to run43 |

### A0 and B0

| figure | A0, second issue path | B0, second issue path | A0, first design | B0, first design |
|---|---|---|---|---|
| slice cells at synthesis (sign-off count) | 20,007 | 20,596 | 17,351 | 17,787 |
| slice standard-cell area (routed, flow) | 3,267.9 um² (run31) | 3,398.6 um² (run33) | 3,100.9 um² (sign-off) | 3,152.7 um² |
| slice utilization (plan's definition) | 51.02% (run31) | 53.1% (run33, flow) | 50.80% | 51.64% (at most 56%) |
| slice worst setup (SS) / hold (FF), sign-off | +51.7 / +4.5 ps | +94.8 / +7.6 ps | +155.3 ps / +5.9 ps | +23.2 ps / +4.2 ps |
| top cells at synthesis (sign-off count) | 7,389 | 7,447 | 7,349 | 7,443 |
| top standard-cell area (routed, flow) | 1,571.5 um² (run40) | 1,602.5 um² (run43) | | |
| top worst setup (SS) / hold (FF), sign-off | +118.6 / +4.8 ps | +52.6 / +5.3 ps | +75.0 ps / +7.2 ps | +62.4 ps / +9.5 ps |
| power, whole design (sign-off, test=workload) | 202.15 mW (run40) | 202.97 mW (run43) | 201.75 mW | 202.13 mW |
| die area, slice / top | 9,266.2 / 52,217.2 um² | the same (frozen) | 9,035.4 / 51,156.7 um² | 9,035.4 / 51,156.7 um² |
| sign-off | SIGNOFF PASS (run31, run40) | SIGNOFF PASS (run33, run43) | SIGNOFF PASS (run18, run19) | SIGNOFF PASS (run22, run24) |

## State

A0 and B0 of the second issue path give SIGNOFF PASS at both levels, and the project's
own scripts pass on both, flat timing included. One ``make -j3 signoff`` in a checkout
cloned clean at cf88cd6 built every level (runs run39 to run42) and, in its third pass
at b6bf41d, passed every step: the sign-off command at all four levels, the own scripts
of A0 and B0, and the B0 top's rows and macro places against A0
(runs/p12_clean_rebuild.rst). The first pass had failed the A0 top's record check and
B0's flat slew check, and the second ran the tops' sign-off beside the slices'. Each
was fixed before the next pass.
The slices came out byte for byte as run31 and run33. The tops did not repeat run37 and
run38, because the A0 top's placement gives another result on this machine, so the
record of the A0 top was renewed from run40. Still open:

- the tops repeat exactly only on one machine. On another, the record check (25 ps of
  slack) can fail again, as it did for run40 against run37;
- the frozen outline is held by ``die_area_um2`` goals in the sign-off configurations
  of both levels, since the locked limits carry no such goal;
- the slice RTL's two ``unique case`` statements on the fold selects stop a simulation
  that starts from random values before reset. The bench starts at 0, and the top's
  gate-level runs take the slices as their routed netlists. The fix changes the
  slice's netlist, so it waits for the next change of the RTL and its layouts (the gbn_rx
  test plan, section Gate-level runs);
- sign-off power counts test=workload over its whole run, in which slice 0 sees neither
  lane 1 nor a lapsing timer under load. Power runs of seven bench runs put every whole
  run within 0.34 mW of it, and its two-lane window alone gives 1.3 mW more
  (run record "Second issue path and the second freeze", section Workload for power).

signoff/pending lists the second item. Two faults that the sign-off did not see are
now checked by the project. The B0 top of the first design had been signed off without
its echo paths, because the A0-only case analysis on ``u_slice*/rec_echo`` was in the SDCs
that B0 read too. That case analysis now sits in constraints/gbn_rx_a0.sdc, which only A0
reads, and a CI step fails when a B0 SDC holds a pin constant that the B0 netlists drive
(doc/constraints.rst). The tops up to run34 brought up to 561 ps of slew to slice inputs,
which the slice views neither limited nor timed. The views now carry the kit's 320 ps
limit and give each input's setup and hold as a table over its slew, and flat timing
checks the slew of every pin of both levels (doc/constraints.rst).

## RTL freeze

The A0 RTL is frozen at commit 39080df, for the design with the second issue path and
16 NAK tracker entries, and the B0 patch's RTL at b2fc98d (its bench part last changed in
a52345f). The first freeze was at e5b754d.

| level | cells at synthesis | die (um) | die area (um²) | core (um) |
|---|---|---|---|---|
| gbn_slice | 20,015 | 62.856 x 147.420 | 9,266.2 | 61.776 x 143.100 |
| gbn_rx | 7,396 | 308.448 x 169.290 | 52,217.2 | 307.368 x 168.210 |

The slice's core width puts the routed slice at 51% of the core less the macros: run29
routed it at 3,265.9 um² in a wider outline, and 51% at that area gives 61.776 um. run30
and run31 routed it in the frozen outline at 51.1% and 51.0%. The top's outline
follows from the slice's width. Both levels hold ``die_area_um2`` to this outline in
their sign-off configurations, and B0 keeps it. The tops of A0 and B0 were routed in it
in run32 and run34, again in run37 and run38, and from a clean checkout in run40 and
run43.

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
| `make handoff` | GDS, LEF, Liberty and SPEF of each corner, netlist, and an SDC of each sign-off mode, at both levels |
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
