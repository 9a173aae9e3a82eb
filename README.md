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

![routed A0 top of the third layout, run47 and run51](runs/images/top_run47_routed.png)

The documents are in doc/: the gbn_rx specification (with B0 in its section B0), the
gbn_rx interface document (ports and registers), the gbn_rx timing constraints, the
gbn_rx test plan and the design review. The runs are in runs/, one table of every run
and a record of each run that decided something.

## Targets and results

The slice issues a timer event beside a header on a second issue path, so that it keeps
one header per cycle while timers lapse (run record "Second issue path and the second
freeze"). The figures below are those of run50 to run53, in which ``make -j3 signoff``
built the third layout of that design from a clean checkout of 7d7d5ef and passed every
step: the sign-off command at all four levels and the project's own scripts (run record
"B0 flat-timing swap and a rebuild from a clean checkout"). The slices and the A0 top
came out equal byte for byte to run44, run46 and run47 (run record "Third layout: dead
cells, the scan_in budget and hand-off SDCs"). The RTL then gained three assertions,
which synthesis does not keep, and the bench two cases. run54 to run57 (commit fc01f97)
and run58 to run61 (commit 5b87e3c) signed the same databases off again with the same
timing and power (run record "Three more assertions and a sign-off on the same
layouts"). Two more assertions came at d740da0 and a third at 791db4a, and run62 to
run65 and run66 to run69 signed the same databases off at those commits, with the locked
limits compared in each run (run record "Re-send and MSN assertions, the slice tree
script, and a sign-off against the lock"). run70 to run73 then built the whole design
again from a clean checkout of 3e2b3b0, with the new clock tree script, and every
database came out equal byte for byte to those of run50 to run53, with the same sign-off
figures (run record "A rebuild from a clean checkout of the present flow"). Bench, mutant
and coverage figures are those of run66 to run69, and again of run70 to run73.

| target | limit | measured | run |
|---|---|---|---|
| headers per cycle, both lanes (timers running) | at least 1.98 | 2.0 | run66 to run69, test=workload |
| headers per cycle, one connection back to back | at least 0.99 | 1.0 | run66 to run69, test=workload |
| headers per cycle in one slice while timers lapse | at least 0.99 | 1.0000 (0.7857 on one issue path) | run66 to run69, test=timers |
| the same with every busy connection on one ``c[0]`` | none, stated | 0.8813 (B0 0.8804) | run66 to run69, test=timers |
| longest wait for an ACK at that load (all / one ``c[0]``) | none, reported | 2315 / 2248 cycles | run51 and run59, test=timers |
| NAK latency, quiet / beside timer events | at most 13 cycles | 10 / 12 | run66 to run69, test=workload / test=connections |
| mutants caught, top (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | run67, run69 |
| mutants caught, slice (all / control) | 26 of 30 / 14 of 20 | 30 / 20 (B0 30 / 20) | run66, run68 |
| coverage, top and slice (lines / branches) | 90% / 90% | 100% / 100% at each level of A0 and B0 (B0 99.9% / 99.5% and 100% / 99.6% before the two cases) | run66 to run69 (run56, run57) |
| slice utilization (routed) | 51% at freeze, 56% ceiling | 51.10% A0, 53.03% B0 | run50, run52 |
| setup / hold, slice (sign-off) | 0 / 0 | +87.0 ps SS / +7.9 ps FF A0, +95.9 / +9.2 ps B0 | run50 and run66, run52 and run68 |
| header loop, worst register path into the loop register, SS | 0 | +330.8 ps A0, +303.2 ps B0 | run50, run52 |
| setup / hold, top (sign-off) | 0 / 0 | +70.1 ps SS / +8.9 ps FF A0, +81.0 / +9.7 ps B0 | run51 and run67, run53 and run69 |
| flat timing, func SS setup / FF hold | 0 / 0 | +24.7 / +7.9 ps A0, +46.7 / +9.2 ps B0 | run50 with run51, run52 with run53 |
| combined IR drop, worst rail of each level added | 3.0% | 1.940% A0, 1.926% B0 | run50 with run51, run52 with run53 |
| SLVT share of all cells | at most 28% | 4.62% A0, 9.51% B0 | run50 with run51, run52 with run53 |
| sign-off | SIGNOFF PASS | SIGNOFF PASS at all four levels | run50 to run53, again in run54 to run57, run58 to run61, run62 to run65, run66 to run69 and run70 to run73 |

### A0 and B0

| figure | A0 | B0 |
|---|---|---|
| slice cells at synthesis (sign-off count) | 20,007 | 20,596 |
| slice standard-cell area (routed, flow) | 3,272.7 um² (run50) | 3,396.5 um² (run52) |
| slice utilization | 51.10% (run50) | 53.03% (run52, at most 56%) |
| slice worst setup (SS) / hold (FF), sign-off | +87.0 / +7.9 ps | +95.9 / +9.2 ps |
| top cells at synthesis (sign-off count) | 7,389 | 7,447 |
| top standard-cell area (routed, flow) | 1,563.3 um² (run51) | 1,602.2 um² (run53) |
| top worst setup (SS) / hold (FF), sign-off | +70.1 / +8.9 ps | +81.0 / +9.7 ps |
| power, whole design (sign-off, peak window of test=workload) | 212.44 mW (run51) | 214.04 mW (run53) |
| die area, slice / top | 9,266.2 / 52,217.2 um² | the same (frozen) |
| sign-off | SIGNOFF PASS (run50 and run66, run51 and run67) | SIGNOFF PASS (run52 and run68, run53 and run69) |

The power figures count the busiest window of the bench (slice 0 at one header a cycle
from both lanes, with timers lapsing and records flowing) and put the macros at the
estimates of the specification, so they are estimates. The earlier layouts were signed
off on the whole of test=workload, which gave 202.15 mW (A0) and 202.97 mW (B0).

## State

A0 and B0 are signed off. One ``make -j3 signoff`` from a clean checkout (run50 to
run53, and again run70 to run73 at 3e2b3b0) gave SIGNOFF PASS at all four levels, in
identical outlines and pins, and the project's own scripts passed on both designs. The third layout removes the cells that
the scan stitch left driving nothing, gives the slices' ``scan_in`` pins the budget that
the top delivers, and hands off one SDC for each sign-off mode. The B0 top carries one
threshold swap from flat timing (eco/gbn_rx_flat_edits.txt), chosen on run48, where a
top net into slice 3 read 329.5 ps of slew at ``u_slice3/hold7295/A`` against the
320 ps limit. A trial synthesis that changed the slice netlist showed that the slice's
clock tree script stopped (ODB-1200) when the two clock pins of one register file lay
nearest to different register leaves. Since d740da0 the pins of a macro share the leaf of
its first pin, which gives the trees of run50 and run52 again byte for byte, also in the
full build of run70 to run73. Still open
or thin:

- B0's flat timing leaves 1.5 ps of slew margin, at 318.5 ps on the top buffer
  ``place5057`` (run52 with run53). An LVT swap of its driver ``_06368_`` reads
  290.6 ps there in a flat session, but the next pin, ``_06644_/A`` at 315.2 ps, is
  driven by a slice output pin that the B0 top cannot change, so a swap would gain
  3.3 ps and the layout was kept;
- the layout of a top repeats exactly only on one machine. On another, the record check
  (25 ps of slack) can fail, as it did for run40 against run37, and the B0 top's list of
  flat-timing edits names a cell of this layout;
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
16 NAK tracker entries, and the B0 patch's RTL at b2fc98d. Since then the RTL changed only
where synthesis does not see it: the read registers' fold cases are parallel instead of
unique (0788705), and assertions were added, with one default arm written on one line
(2241743, 6b55f5e, fc01f97, d740da0, 791db4a). The synthesised databases of both levels
of A0 and B0 are the same byte for byte as those of the frozen RTL (run31, run40, run41,
run43, run54 to run57 for fc01f97, and run62 to run69 for d740da0 and 791db4a). The first freeze was at e5b754d.

| level | cells at synthesis (sign-off count) | die (um) | die area (um²) | core (um) |
|---|---|---|---|---|
| gbn_slice | 20,007 | 62.856 x 147.420 | 9,266.2 | 61.776 x 143.100 |
| gbn_rx | 7,389 | 308.448 x 169.290 | 52,217.2 | 307.368 x 168.210 |

The flow's synthesis report counts 20,015 and 7,396, with the macro and slice instances.
The slice's core width puts the routed slice at 51% of the core less the macros: run29
routed it at 3,265.9 um² in a wider outline, and 51% at that area gives 61.776 um. The
top's outline follows from the slice's width. The locked limits hold ``die_area_um2`` to
this outline at both levels, and B0 keeps it.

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
| `make bench-random-start` | the reset and workload runs on the RTL from three random start states |
| `make planted` | each planted fault of tests/planted against the assertion or bench check that must catch it |
| `make model` | the Murphi models of the messages and of the slice pipeline |
| `make cases` | regenerates tests/cases from the reference model |
| `make signoff-own` | the project's own scripts and their self-tests: scan shift, four-state simulation, utilization, Vt share, flat timing, combined IR drop, clock tree, dead cells |
| `make b0-src` | the B0 sources: a copy of rtl/, tb/, tests/ and model/ with eco/b0.patch applied, in build/b0/src |
| `make b0-handoff` | B0 at both levels from the routed A0 databases to GDS and views, in build/b0 |
| `make b0-signoff` | B0's sign-off runs, the own scripts on them, and the check of rows and macro places against A0 |

build/ holds every result and is never committed. Each stage is redone when the
content of its inputs changes.
