Third layout: dead cells, the scan_in budget and hand-off SDCs
==============================================================

Runs run44 to run48. A review of the signed-off design of run39 to run43 found standard
cells that drive nothing in every level, a budget on the slices' ``scan_in`` pins that
was 125 ps tighter than what the top delivers, and hand-off views whose SDC was the flow
SDC rather than the signed-off constraints of each mode. Each was fixed at its cause, so
all four levels were built again from synthesis in a fresh clone, with ``make -j3
NUM_CORES=4`` for the flow and the sign-off command run by hand with ``--record`` at each
level, since every figure of the record was expected to move. The same clone also
carried the busier power workload and the new tests, so these are the sign-off runs of
both.

Causes and fixes
----------------

**Dead cells.** The RTL ties the scan outputs low, through a buffer that synthesis
puts on each of them. The scan stitch connects each ``scan_out`` port to the last flop
of its chain and dropped only a tie cell that drove the port directly, so the buffer
and its tie cell stayed, driving nothing. At the top, timing-driven global placement
had also buffered the tied net toward its far port, and those wire buffers and their
drivers were left as well::

  slice: _35029_, _35030_ (BUFx2) and their TIELO cells
  top:   wire589, wire590, wire591, wire593, wire1445, wire1446 (BUFx16f),
         place2118 to place2121, place2124, place2125 (BUFx3), _11609_ (BUFx2) and its TIELO

Both placement scripts now remove, after the stitch, every standard cell whose outputs
drive nothing, and repeat until none is left (``remove_dead_cells`` in
flow/scripts/scan_stitch.tcl). The slice's script got the call first and the top's only
after its first run (run45) still showed the 14 cells, because the top places and
stitches in a script of its own. The project's own check ``check-dead-cells`` holds every
level to it.

**The scan_in budget.** The top wires its ``scan_in[0]`` to ``scan_in[7]`` ports straight
to the slice pins, with 625 ps of input delay at the port and about 190 ps of buffered
wire to the farthest slice at SS (run40). The slices were built for 500 ps, so only flat
timing held the difference. The slice SDCs now give ``scan_in`` 850 ps in ``func`` and
4250 ps in ``shift`` (gbn_rx specification, section Slice port budgets).

**Hand-off SDC.** The views stage wrote the flow SDC into the views, with its
``scan_en`` multicycle and bound that no sign-off mode has. The views now carry one SDC
for each sign-off mode of each level, written with ``write_sdc`` from the routed
database (flow/scripts/handoff_sdc.tcl).

**A race in synthesis.** The first restart of the flow stopped in the slice's synthesis::

  json.decoder.JSONDecodeError: Expecting property name enclosed in double quotes: line 11373 column 27

ORFS names ``1_2_yosys.v`` and ``1_2_yosys.sdc`` as two targets of one recipe, and under
the parallel make that calls it both ran synthesis into one folder at once. ORFS is now
called with ``-j1``.

Two changes of the RTL since the freeze came with this layout: the fold cases of
``gbn_tables`` are parallel instead of unique (0788705), and ``gbn_reg_map`` has an
assertion that its access state holds a defined code, with its default arm on one line
(2241743, 6b55f5e). Synthesis gave the same databases byte for byte as the frozen RTL:
``1_synth.odb`` of both slices equals run31's and run41's, and of both tops run40's and
run43's. The B0 top's flat-timing edit list of run43 named a cell of that layout, so it
starts empty here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Flow (SS setup / FF hold, flow's own report)
     - Sign-off
   * - run44
     - gbn_slice
     - +87.1 / +7.9 ps, 3,272.7 um², 51.1%
     - SIGNOFF PASS, +87.0 / +7.9 ps, 49.27 mW, IR 0.402%
   * - run45
     - gbn_rx
     - +72.3 / +8.5 ps, 1,569.9 um²
     - not signed off: 14 dead cells, as the top's placement script lacked the removal.
       Its sign-off run was stopped
   * - run46
     - gbn_slice (B0)
     - +97.5 / +9.2 ps, 3,396.5 um², 53.0%
     - SIGNOFF PASS, +95.9 / +9.2 ps, 49.63 mW, IR 0.377%
   * - run47
     - gbn_rx
     - +70.1 / +8.9 ps, 1,563.3 um², 0 dead cells
     - SIGNOFF PASS in its second run, +70.1 / +8.9 ps, 212.44 mW, IR 1.538%
   * - run48
     - gbn_rx (B0)
     - +77.4 / +9.7 ps, 1,599.9 um², 0 dead cells
     - SIGNOFF PASS, +81.0 / +9.7 ps, 214.04 mW, IR 1.549%

The A0 slice improved by 35 ps of setup and 3 ps of hold against run31, with the
same utilization. Its scan_in paths now hold the budget that the top gives them, and
the two dead buffers and their ties are gone. The B0 slice was built on run44's
floorplan, grid and pins, as B0 always is.

The B0 top took its floorplan, grid, pins and macro places from run45's database. The
top's dead cells are removed after its pins are placed, so run45 and run47 have the
same floorplan, pins and macro places, which the check of B0's rows and macros against
A0 confirms (own checks below). A later ``make`` reads run47 there, and gives the same
floorplan.

.. image:: images/slice_run44_routed.png
   :width: 220

.. image:: images/top_run47_routed.png
   :width: 500

The B0 slice (run46) and the B0 top (run48):

.. image:: images/slice_run46_routed.png
   :width: 220

.. image:: images/top_run48_routed.png
   :width: 500

Sign-off
--------

Every sign-off run of this layout ran in a checkout that can reach the locked limits, so
``lock`` compared them and passed. In the clean clone of the earlier record it had
nothing to compare and said so (not applicable). Each run wrote its figures to
runs/signoff.csv with ``--record``.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Power (peak window)
     - IR drop
     - Coverage (lines / branches)
     - Mutants (all / control)
   * - gbn_slice (run44)
     - SIGNOFF PASS, 28 checks
     - +87.0 / +7.9 ps
     - 49.27 mW
     - 0.402%
     - 100% / 100%
     - 30 / 20 of 30 / 20
   * - gbn_rx (run47)
     - SIGNOFF PASS, 29 checks (second run)
     - +70.1 / +8.9 ps
     - 212.44 mW
     - 1.538%
     - 100% / 100%
     - 30 / 20 of 30 / 20
   * - gbn_slice, B0 (run46)
     - SIGNOFF PASS, 29 checks
     - +95.9 / +9.2 ps
     - 49.63 mW
     - 0.377%
     - 100% / 99.6%
     - 30 / 20 of 30 / 20
   * - gbn_rx, B0 (run48)
     - SIGNOFF PASS, 30 checks
     - +81.0 / +9.7 ps
     - 214.04 mW
     - 1.549%
     - 99.9% / 99.5%
     - 30 / 20 of 30 / 20

The first sign-off run of run47 failed one check, because the A0 slice had been signed
off before the register map's default arm moved onto one line::

  FAIL  levels       0 of 1 items passed, 0 s
          fail gbn_slice: build/signoff/gbn_slice/report.json says PASS, but changed since: rtl/gbn_reg_map.sv

Its other 28 checks passed. The A0 slice was signed off again on the same database
(SIGNOFF PASS, the same figures), and then the A0 top. The second run of run47 passed every check, ``levels`` included, with the figures of the first.

B0's ``frozen`` check found no change of ports, pins, pin order or outline against A0,
and the project's check of rows and macro places passed on run46 against run44 and on
run48 against run47::

  PASS  eco floorplan: die, core, 530 rows and 8 macros as in .../gbn_slice/6_final.odb
  PASS  eco floorplan: die, core, 691 rows and 7 macros as in .../gbn_rx/6_final.odb

Own scripts
-----------

``make signoff-own`` ran on each design with the strict checks below, against the
sign-off outputs of run44 with run47 (A0) and run46 with run48 (B0). Every self-test
passed, each check failing on its bad input as it should.

.. list-table::
   :header-rows: 1

   * - Own script
     - A0 (run44, run47)
     - B0 (run46, run48)
   * - scan shift, eleven chains, resets released
     - pass
     - pass
   * - four-state simulation, RTL and netlists
     - pass
     - pass
   * - slice utilization
     - 51.10% (50% to 52%)
     - 53.03% (at most 56%)
   * - SLVT share, overall
     - 4.62%
     - 9.51%
   * - flat timing, func SS setup / FF hold
     - +24.7 / +7.9 ps, pass
     - +47.0 / +9.2 ps, FAIL on one pin's slew
   * - combined IR drop, worst rails
     - 1.940%
     - 1.926%
   * - dead cells
     - 0 in the slice, 0 at the top
     - 0 in the slice, 0 at the top
   * - clock trees, worst slew
     - 69.5 ps slice, 124.0 ps top, against 320 ps
     - 65.3 ps slice, 141.8 ps top, against 320 ps
   * - rows, macros and pins of B0 against A0
     -
     - pass

B0's flat timing found one pin over the slew limit, in both modes at SS::

  func   SS           47.0         0.0      22.8        0.0  slew 1 pins over 320 ps (worst slack -9.5)  FAIL
  u_slice3/hold7295/A                   320.0  329.5   -9.5 (VIOLATED)

It is the case that the B0 top's list of flat-timing edits is for: the slice views give
an input pin the load of its first cells only, so the top alone sees a faster edge on
the net into the slice than flat timing does. The list was emptied for this layout,
since it named a cell of run42, and it has no swap for this net yet. The item stands in
signoff/pending.

The four-state check first failed on A0's RTL, because Icarus cannot parse ``inside``
in the register map's new assertion::

  rtl/gbn_reg_map.sv:258: sorry: "inside" expressions not supported yet.

Icarus skips concurrent assertions in any case, so it now reads copies of the RTL
without them, with the line numbers kept.

A0's worst flat setup path at SS is now the reset gate on ``resp_valid``, from
``core_rst_n`` under its 1250 ps bound less the 625 ps output delay, at +24.7 ps
(+88.9 ps in run40). In run47 the gate is an RVT AND2x2 followed by a BUFx2, where run40
had an SLVT AND2x4 driving the output buffer. The next path ends in slice 0, from
``scan_in[1]``, at +97.6 ps, now that the slices are built to the scan_in budget.

Own checks made strict
----------------------

The review also found that several of the project's own checks could not fail in the
cases that matter, and that ``make signoff-own`` ran none of their self-tests. The
changes:

- ``check-dead-cells`` reads ``6_final.odb`` of both levels. A standard cell with outputs
  counts as live when one of its outputs reaches an output port or a macro input,
  directly or through live cells, so a buffer that feeds only a dead buffer is dead too.
- ``signoff-own`` runs every check and then every self-test, one ``PASS`` or ``FAIL`` line
  each. A self-test passes only when its check fails on its bad input for the stated
  reason. B0's step also runs the B0 case-analysis and ECO floorplan checks and their
  self-tests.
- The sta sessions record each ``set_case_analysis``, ``set_max_transition`` and
  ``set_multicycle_path`` as sta evaluates the SDC, so a trailing comment or a continued
  line no longer hides one. A call that a check cannot interpret fails it. The clock-tree
  check takes the clock-path limit, else the design-wide one, else the libraries'
  ``default_max_transition`` (320 ps), and names the one it used. Before, it reported
  ``LIMIT none`` for today's SDCs and passed without judging a pin.
- A0 utilization is held to 51% within 1 point (it was 5). Every slice signal pin must
  be on its edge, where only four pin groups were checked. Scan shift runs with both
  resets released after a reset, as the shift SDC states, where it shifted with both
  asserted.
- Flat timing lists the endpoints of each multicycle. The one from ``reg_rst_n`` into
  ``core_clk`` passes only when they are exactly the two RESETN pins of
  ``u_crossing_reset_sync``.

Each self-test was seen to do its job on run31 and run40, where the checks first ran.
The bad inputs and what the checks printed:

.. list-table::
   :header-rows: 1

   * - Self-test
     - Bad input
     - What the check printed (A0)
   * - check-scan-shift-selftest
     - final slice netlist with the scan input of the last flop of chain 0 tied low
     - ``FAIL  gbn_slice chain 0: 1778 flops, not inverting, 927 of 1845 bits wrong at scan_out``
   * - check-xprop-selftest
     - synthesised slice with the ``slice_ready`` driver moved to another net
     - ``XPROP gbn_slice: 600 cycles judged, 600 unknown values``
   * - check-utilization-selftest
     - final slice with buffers worth 10 points of its core area added
     - ``FAIL  utilization 64.83% of gbn_slice (target 51% within 1 points, ceiling 56%)``
   * - check-vt-selftest
     - final slice netlist with every RVT cell made SLVT
     - ``FAIL  gbn_slice: SLVT 74.44% of 22529 cells (at most 28.0%)``
   * - check-flat-timing-selftest
     - functional SDC with a 300 ps ``core_clk``
     - ``func SS -1059.6 -7386932.4 14.2 0.0 ... FAIL``
   * - check-flat-timing-reset-selftest
     - final top netlist with the RESETN pin of ``u_core_reset_sync.stage1`` moved onto the
       crossing synchroniser's reset net
     - ``multicycle from reg_rst_n to core_clk: 3 core_clk endpoints; not a RESETN pin of
       u_crossing_reset_sync: u_core_reset_sync.stage1$_DFF_PN0_/RESETN  FAIL``
   * - check-ir-combined-selftest
     - reports of 1.2% in the slice and 1.9% at the top
     - ``FAIL  VDD: 1.200% in the slice + 1.900% at the top = 3.100% (at most 3.0%)``
   * - check-clock-tree-selftest
     - slice SDC with ``set_max_transition -clock_path \`` and ``1 [all_clocks]`` on two
       lines, and with ``set_max_transition 1 [current_design] ;# every pin``
     - ``limit 1 ps (clock-path set_max_transition), 4871 pins over``;
       ``limit 1 ps (design-wide set_max_transition), 4871 pins over``
   * - check-dead-cells-selftest
     - final slice with the only load of ``input2142`` cut and a loose BUFx2 added
     - ``DEAD  gbn_slice input2142 BUFx2_ASAP7_75t_L: no load``,
       ``DEAD  gbn_slice hold2508 HB4xp67_ASAP7_75t_R: its one load is a dead cell``,
       ``DEAD  gbn_slice selftest_loose_buffer BUFx2_ASAP7_75t_R: no load``
   * - check-pin-sides-selftest
     - placed slice with ``tick[0]`` moved to the north edge and a port added on the south
     - ``2 wrong: {tick[0] on the north edge, wanted south} {selftest_spare on the south
       edge, which no rule names}``
   * - check-case-analysis-b0-selftest (B0)
     - A0's functional SDCs on B0's netlists; B0's SDC with a commented
       ``set_case_analysis`` on ``u_slice0/rec_valid`` and one on a missing pin
     - ``41 objects under case analysis, 32 driven``; ``1 driven by the netlist, 1 calls
       not read``
   * - check-eco-floorplan-selftest (B0)
     - B0 slice with ``u_ack_bank0`` moved
     - ``FAIL  macro u_tables.u_ack_bank0.u_macro: at 594 77856 MY, was 540 77856 MY``

On run31 and run40 the dead-cell check found the cells listed above and failed, which
led to the flow fix. The old case-analysis script, run by hand on the commented line,
skipped it and never saw the held ``u_slice0/rec_valid``.

Workload for power
------------------

Sign-off power and IR drop came from the whole of test=workload, in which slice 0 never
sees lane 1 and no coalescing timer lapses under load. test=workload now ends with a
phase that runs all of that at once, and ``[power]`` at both levels takes the window that
the phase prints (``from_ns = "power_from_ns"``, ``to_ns = "power_to_ns"``). The earlier
phases, their figures and the run's random sequence up to the new phase are unchanged.

In the phase slice 0 takes one header a cycle over 256 connections, from lane 0 and
lane 1 in turn, while slices 1 to 3 take the other beats of both lanes, 2.0 headers per
cycle in all. Coalescing counts are 2 to 4, or 15 on one connection in four, with
one-tick coalescing timers at a prescale of 3, so ACKs come both by count and by timer.
One header in 96 loses its packet, and the sender goes back to it 600 to 3000 beats
later, so NAKs and their re-sends by timer occur too. The window lasts 4,096 cycles::

  FIGURE power_from_ns 80750.4
  FIGURE power_to_ns 85870.4
  peak window: 4096 cycles, 2.0000 headers per cycle at the lanes, 0.6128 records per cycle at resp_
  peak window: 1765 ACKs by count, 588 ACKs by timer, 80 NAKs, 77 NAKs re-sent by timer
  peak window, slice 0: 1.0000 headers in and 0.3064 records out per cycle

Every record of the phase is checked against its connection's state history, an ACK
must cover at least one packet and at most the count, each gap gives one NAK, and
``STATUS`` must count the records that left ``resp_``. A count compare planted to build
an ACK at three packets for a count of 2 failed only in the new phase, and event-path
ACKs left out of the ``STATUS`` counter failed its count check. The window's rate checks
and the final acknowledgment check were not seen to fail.

The power and IR steps of the sign-off command, run on run31's slice with ``[power]``
set in a scratch configuration, put the window above every other workload tried:

.. list-table::
   :header-rows: 1

   * - Power run on run31's slice with
     - Total
     - IR drop (VSS)
     - Slice 0 headers in / records out, per cycle
   * - test=workload, peak window
     - 49.26 mW
     - 0.395%
     - 1.000 / 0.306
   * - the same with the load spread over the four slices
     - 48.37 mW
     - 0.387%
     - 0.500 / 0.167
   * - test=workload, two-lane window (the earlier record's)
     - 48.23 mW
     - 0.380%
     - 0.500 / 0.085
   * - test=workload, whole run with the peak phase
     - 47.08 mW
     - 0.376%
     - not counted
   * - test=workload, whole earlier run (run31's sign-off setting)
     - 46.94 mW
     - 0.373%
     - 0.071 / 0.012

test=workload now simulates 90 us instead of 23 us and takes 1.5 to 2.5 s; the twelve
runs took 18.8 to 25.4 s together on a loaded machine. In B0 an ACK forced by the echo
threshold also covers fewer packets than the count, so B0's count of ACKs by timer
includes those, and B0's window lies at 78,185 to 83,305 ns.

What failed or was not run
--------------------------

- B0's flat timing fails on one pin's slew (above), so B0's own scripts do not all
  pass. run49 fixes it with one threshold swap (run record "B0 flat-timing swap and a
  rebuild from a clean checkout").
- No single ``make -j3 signoff`` ran on this layout. The flow ran through ``make`` in
  a fresh clone, restarted three times: once to drop the sign-off steps, which would
  have failed the record check before ``--record``, once after the ORFS race, and once
  for the tops after the dead cells of run45. Where a restart found a stage's input
  changed only in RTL that synthesis does not see, the new synthesis database was
  compared with the one before (equal byte for byte) and the dates were set back, so that
  the stages after it were not run again. The sign-off runs were started by hand.
- The B0 top took its floorplan from run45 rather than run47. Both have the same
  floorplan, pins and macro places, which B0's own checks confirm against run47.
- The tops repeat exactly only on one machine, so the figures of run47 and run48 hold
  for this machine.
- The hand-off SDCs were written from the routed databases, and no run read them back.
