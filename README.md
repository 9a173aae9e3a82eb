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

![routed A0 top, run78](runs/images/top_run78_routed.png)

The documents are in doc/: the gbn_rx specification (with B0 in its section B0), the
gbn_rx interface document (ports and registers), the gbn_rx timing constraints, the
gbn_rx test plan and the design review. The runs are in runs/, one table of every run
and a record of each run that decided something.

## Targets and results

The slice issues a timer event beside a header on a second issue path, so that it keeps
one header per cycle while timers lapse (run record "Second issue path and the second
freeze"). In ``core_clk`` both resets pass two retiming flops after their synchronisers,
so that they assert on a clock edge (the gbn_rx specification, section Resets). The
figures below are those of run74 to run77 at commit 34713f2 (run record "Resets retimed
into core_clk, and the tops laid out again") and of run78 and run79 at b7d253d and
1e578cb (run record "Flat ECO of the A0 top"). Both tops were laid out on the retimed
resets in the frozen outlines, pins and macro places, and the A0 top then took one wider
buffer and one threshold swap from flat timing (run78). One ``make -j3 signoff`` at
1fef6cd on a new machine, from an empty build folder, rebuilt all four levels with the
same figures and passed at every step (run80 to run83, run record "make signoff at
1fef6cd on a new machine").

| target | limit | measured | run |
|---|---|---|---|
| headers per cycle, both lanes (timers running) | at least 1.98 | 2.0 | run74 to run77, test=workload |
| headers per cycle, one connection back to back | at least 0.99 | 1.0 | run74 to run77, test=workload |
| headers per cycle in one slice while timers lapse | at least 0.99 | 1.0000 (0.7857 on one issue path) | run74 to run77, test=timers |
| the same with every busy connection on one ``c[0]`` | none, stated | 0.8811 (B0 0.8812) | run74 to run77, test=timers |
| longest wait for an ACK at that load (all / one ``c[0]``) | none, reported | 2315 / 2248 cycles | run51 and run59, test=timers |
| NAK latency, quiet / beside timer events | at most 13 cycles | 10 / 12 | run74 to run77, test=workload / test=connections |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | run78, run79 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | run74, run76 |
| coverage, top and slice (lines / branches) | 90% / 90% | 100% / 100% at each level of A0 and B0 | run74 to run77 |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 51.10% A0, 53.03% B0 | run74, run76 |
| setup / hold, slice (sign-off) | 0 / 0 | +87.0 ps SS / +7.9 ps FF A0, +95.9 / +9.2 ps B0 | run74, run76 |
| header loop, worst register path into the loop register, SS | 0 | +330.8 ps A0, +303.2 ps B0 | run50, run52 (the same slice layouts as run74, run76) |
| setup / hold, top (sign-off) | 0 / 0 | +52.3 ps SS / +6.2 ps FF A0, +54.3 / +8.3 ps B0 | run78, run79 |
| flat timing, func SS setup / FF hold | 0 / 0 | +10.8 / +6.2 ps A0, +60.4 / +8.8 ps B0 | run74 with run78, run76 with run77 |
| flat timing, slew at every pin of both levels | 320 ps | 315.1 ps A0, 318.8 ps B0 | run74 with run78, run76 with run77 |
| combined IR drop, worst rail of each level added | 3.0% | 1.940% A0, 1.925% B0 | run74 with run78, run76 with run77 |
| SLVT share of all cells | at most 28% | 4.08% A0, 10.24% B0 | run74 with run78, run76 with run77 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at all four levels | run74, run76, run78, run79; one make at run80 to run83 |

### A0 and B0

| figure | A0 | B0 |
|---|---|---|
| slice cells at synthesis (sign-off count) | 20,007 | 20,596 |
| slice standard-cell area (routed, flow) | 3,272.7 um² (run74) | 3,396.5 um² (run76) |
| slice utilization | 51.10% (run74) | 53.03% (run76, at most 56%) |
| slice worst setup (SS) / hold (FF), sign-off | +87.0 / +7.9 ps | +95.9 / +9.2 ps |
| top cells at synthesis (sign-off count) | 7,357 | 7,452 |
| top standard-cell area (routed, flow) | 1,584.7 um² (run78) | 1,569.2 um² (run77, run79) |
| top worst setup (SS) / hold (FF), sign-off | +52.3 / +6.2 ps (run78) | +54.3 / +8.3 ps (run79) |
| power, whole design (sign-off, peak window of test=workload) | 212.53 mW (run78) | 213.85 mW (run79) |
| die area, slice / top | 9,266.2 / 52,217.2 um² | the same (frozen) |
| sign-off | SIGNOFF PASS (run74, run78) | SIGNOFF PASS (run76, run79) |

The power figures count the busiest window of the bench (slice 0 at one header a cycle
from both lanes, with timers lapsing and records flowing) and put the macros at the
estimates of the specification, so they are estimates. The earlier layouts were signed
off on the whole of test=workload, which gave 202.15 mW (A0) and 202.97 mW (B0).

## State

A0 and B0 are signed off. One ``make -j3 signoff NUM_CORES=4`` at 1fef6cd, started on an
empty build folder, gave SIGNOFF PASS at all four levels, in identical outlines and pins,
and the project's own scripts passed on both (run80 to run83). Its figures equal those of
run74, run76, run78 and run79, which were built stage by stage on an earlier machine.

The A0 top's list of flat-timing edits (flow/gbn_rx/flat_edits.txt) resizes one buffer
and swaps one inverter of the layout of run75, and the flat ECO stage places and routes
them (run78). The B0 top reads no list. The B0 top's earlier list of swaps
(eco/gbn_rx_flat_edits.txt) names a cell of the B0 top laid out at 8b92362 (run53,
run73), where it applies. The build no longer reads it. Still open or thin:

- flat timing leaves little slew margin: 4.9 ps in A0, at 315.1 ps on
  ``u_slice3/hold2459/A`` at SS (run74 with run78), and 1.2 ps in B0, at 318.8 ps on the
  scan enable pin of the clock gate ``u_reg_crossing.u_core_rdata_gate.u_icg`` at SS
  (run76 with run77);
- a top's figures repeated across machines for run80 to run83, but not for run40 against
  run37, where the record check (25 ps of slack) failed;
- no test splits the flops of a slice at a core reset (design review, finding W2). The
  testbench judges assertions only from the fourth ``core_clk`` edge of the first reset,
  since the retimed reset holds any value before it;
- the state table's checker and the other RTL assertions run only in RTL bench runs,
  since the netlists of the gate-level runs hold none of them, and ``one_writer`` has
  fired on a planted fault only beside another assertion (the gbn_rx test plan, section
  Planted faults);
- the NAK tracker's take of two entries in one cycle is seen by the tracker's free-count
  assertion and not at the port. With the event's entry made the header's, the records
  at the port still pass (planted fault ``tracker_same_entry``, the gbn_rx test plan,
  section Mutants and coverage);
- the pairing limit and the adding of both status-counter increments are caught by the
  testbench alone, each in one run (planted faults ``nak_pairing`` and ``counter_sum``).

Two checks that the sign-off command does not make are the project's own. The B0 top of
the first design had been signed off without its echo paths, because the A0-only case
analysis on ``u_slice*/rec_echo`` was in the SDCs that B0 read too, and a CI step now
fails when a B0 SDC holds a pin constant that the B0 netlists drive. The tops up to
run34 brought up to 561 ps of slew to slice inputs, which the slice views neither limited
nor timed, and the views now carry the kit's 320 ps limit and give each input's setup and
hold as a table over its slew (the gbn_rx timing constraints, section Clocks and modes).

## RTL freeze

The A0 RTL is frozen at commit 39080df, for the design with the second issue path and
16 NAK tracker entries, and the B0 patch's RTL at b2fc98d. Since then the slice's RTL
changed only where synthesis does not see it: the read registers' fold cases are
parallel instead of unique (0788705), and assertions were added (2241743, 6b55f5e,
fc01f97, d740da0, 791db4a). The top's RTL changed once more, at d867e1b, when both resets
were retimed into ``core_clk`` (the gbn_rx specification, section Resets). That change
adds the retiming flops to the top's netlist and leaves the slice's synthesis as it was.
The first freeze was at e5b754d.

| level | cells at synthesis (sign-off count) | die (um) | die area (um²) | core (um) |
|---|---|---|---|---|
| gbn_slice | 20,007 | 62.856 x 147.420 | 9,266.2 | 61.776 x 143.100 |
| gbn_rx | 7,357 | 308.448 x 169.290 | 52,217.2 | 307.368 x 168.210 |

The flow's synthesis report counts 20,015 and 7,364, with the macro and slice instances.
The slice's core width puts the routed slice at 51% of the core less the macros: run29
routed it at 3,265.9 um² in a wider outline, and 51% at that area gives 61.776 um. The
top's outline follows from the slice's width. The locked limits hold ``die_area_um2`` to
this outline at both levels, and B0 keeps it.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after installing what it uses. It
runs the sign-off tool's source checks (lock, design, bench, mutants, coverage) at both
levels of A0 and of B0, the test of a register reset in the sampling cycle of an access
with its self-test, the A0 slice through global placement with its floorplan and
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
| `make bench-random-start` | the reset and workload runs on the RTL from three random start states |
| `make check-reset-split` | a register reset just before the edge that samples an access, with each endpoint of that edge taking its old or new value (16 runs); `make check-reset-split-selftest` must see it fail on a request that falls with the reset |
| `make planted` | each planted fault of tests/planted against the assertion or bench check that must catch it |
| `make model` | the Murphi models of the messages and of the slice pipeline |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-own` | the project's own scripts and their self-tests: scan shift, four-state simulation, utilization, Vt share, flat timing, combined IR drop, clock tree, dead cells |
| `make b0-src` | the B0 sources: a copy of rtl/, tb/, tests/ and model/ with eco/b0.patch applied, in build/b0/src |
| `make b0-handoff` | B0 at both levels from the routed A0 databases to GDS and views, in build/b0 |
| `make b0-signoff` | B0's sign-off runs, the own scripts on them, and the check of rows and macro places against A0 |

build/ holds every result and is never committed. Each stage is redone when the
content of its inputs changes.
