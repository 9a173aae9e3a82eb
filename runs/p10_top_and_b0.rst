Top of the second issue path, and B0 on it
==========================================

Runs run32 to run34: the A0 top on run31's slice views, then B0 at both levels from the
routed A0 databases, in the frozen outlines and pins. Every stage ran at four threads.
The flow scripts are those of run31 (commit e25de04), and the RTL is the frozen A0 RTL
of 39080df with the B0 patch of b2fc98d. The constraints are those of 6425ac6, which
hold the two upper ``rec_tag`` bits at 0 in both modes.

run32, the A0 top
-----------------

The top synthesised at 7,389 cells (the sign-off's count) against the slice's placed
views. Placement, the clock tree and global routing took three minutes. Global routing
left no overflow, and M4 was the busiest layer at 36%. Detailed routing took 30 minutes
and ended with no marker::

  M2   228028   67142   29.44%   0 / 0 / 0
  M4   238989   86818   36.33%   0 / 0 / 0
  [INFO DRT-0199]   Number of violations = 0.

The routed repair then took 57 minutes in two rounds. The first put two delay buffers
ahead of the ungated registers' clock branch (the clock balance) and mended the slews.
It left 394 endpoints short of hold at FF, and the second round inserted 256 hold
buffers::

  before repair: slew violations 27, ... slow setup 96.7 ps hold 28.9 ps, fast setup 283.0 ps hold -0.7 ps
  after round 1: slew violations 2, ... slow setup 14.4 ps hold 23.6 ps, fast setup 247.0 ps hold -22.4 ps
  after round 2: slew violations 1, ... slow setup 12.5 ps hold 29.9 ps, fast setup 245.3 ps hold 7.3 ps

The worst path then ran from ``resp_ready`` (118.5 ps before the repair) through a hold
buffer that the repair had put on that input (``hold3743``, HB4xp67 in RVT,
87 ps) to ``u_nak_report.nak_sent_valid[0]``. The scripted swap stage moved that buffer
to SLVT in two steps, keeping 61 ps of hold through it, and gave the inverter on the one
slow net an LVT master::

  slew swap, pass 1: _10143_ INVx3_ASAP7_75t_R to INVx3_ASAP7_75t_L
  input swap, step 1: hold3743 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, path slack was 16.0 ps, hold through it 64.4 ps
  input swap, step 2: hold3743 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, path slack was 39.1 ps, hold through it 60.8 ps
  worst input path after the swaps: 51.7 ps at the slow corner

The flow's final report has +51.7 ps at SS and +7.3 ps of hold at FF, with 1,587.9 um² of
standard cells (18.8% of the core) and 12.8% of the cells in SLVT.

.. image:: images/top_run32_routed.png
   :width: 500

Sign-off of run32
~~~~~~~~~~~~~~~~~

The first full ``signoff run signoff/gbn_rx.toml`` on run32 passed 27 checks, among them
slack (setup +54.1 ps at SS, hold +7.3 ps at FF), DRC, LVS, mutants and the bench, and
failed two:

- ``levels``: the slice's own sign-off on run31 was running beside it and had not
  written its report when the top's run read it. A later ``--only lock,levels`` run
  passed.
- ``gatesim``: every run stopped at time 0, from each random start and from all ones,
  in the slice's RTL::

    %Error: gbn_tables.sv:272: Assertion failed in gbn_rx_tb.dut.u_u_slice0.u_tables: unique case, but multiple matches found for '1'h1'

  The top's gate-level runs took the slices as RTL. The two ``unique case (1'b1)``
  statements that fold the forwarded state into the read registers see the fold
  selects' start values before reset, and more than one of them is 1. The RTL bench
  starts every flop at 0 and does not reach it, and the slice's own gate-level runs
  take the slice as its netlist. The first design folded with a chain of ``if``
  statements and had no such check.

A plain ``case`` there synthesises to 20,265 cells against 20,015, so the fix would
reopen the freeze and the layouts of both levels. The top's sign-off configurations now
take the slice as its routed netlist in gate-level runs (the ``[[macro]]`` model of
``gbn_slice``, with empty models of the filler and tap cells), so that those runs
simulate the top's netlist over the slices' routed netlists. The bench still runs the
slice's RTL, with its checkers. With that setting, ``--only lock,design,gatesim`` passed
its 24 runs. The assertion's start-up fault stays in the RTL and is listed in the test
plan.

Because ``levels`` had failed, the first run counted no slice power (14.38 mW for the
top alone), and runs/signoff.csv took that figure with ``--record``.

A second full run on run32 passed every check, with the slices' power counted again
(the record was written from it). The project's own scripts then passed on A0 except
flat timing, which found one input path short at SS in func mode::

  mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  (ps)
  func   SS           -8.8        -8.8      29.7        0.0  FAIL

  scan_in[0] (in)                                  973.6
  place1899/Y (BUFx5_ASAP7_75t_L)     57.3 fF     1054.5
  u_slice0/hold2649/A                 484.9 ps slew  1214.6
  u_slice0/hold2649/Y (HB4xp67_ASAP7_75t_R)       1466.5
  u_slice0/u_control.conn[7]$_DFF_P_/SI           1506.5   slack -8.8

``scan_in[0]`` and ``scan_in[1]`` each enter ``u_slice0`` on a long wire to a hold buffer
inside the slice. The slice's views give the pin the load of that buffer alone, so the
top's own timing never sees the 485 ps of slew that the wire causes at the buffer (it
had the path from scan_in[0] to the slice pin at +153.0 ps before the repair). We
tried faster flavours of the drivers in sta on the flat netlists and kept three swaps,
which need no new wires: ``wire482`` and ``place1899`` on scan_in[0] and ``place1900`` on
scan_in[1]. They gave +15.8 and +28.7 ps on the two paths at SS, and hold through them
stayed above 227 ps at FF in both modes. The swap stage of the top now applies the edits
listed in flow/gbn_rx/flat_edits.txt, and stops if a listed cell is missing or has
another master than the list says.

With the swaps (the layout of run32 with three cells in another flavour, GDS and views
written again), the third full run gave SIGNOFF PASS with 30 checks passed, the record
among them::

  setup_slack_ns=0.054077 hold_slack_ns=0.007316 power_mw=202.17 cell_area_um2=1536.9
  SIGNOFF PASS gbn_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

and flat timing on it passed in both modes:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
   * - func, SS
     - +15.8 ps
     - +29.7 ps
   * - func, FF
     - +194.8 ps
     - +5.5 ps
   * - shift, SS
     - +893.3 ps
     - +29.7 ps
   * - shift, FF
     - +1011.0 ps
     - +5.5 ps

The slice's own sign-off was run again on run31 at commit dcd6397, with the test of the
event loop's open bit in the bench, and passed with its record. The mutant check on
that commit caught 30 of 30 and 20 of 20 at the slice.

run33, the B0 slice
-------------------

The B0 slice (20,596 cells in the sign-off's count) was placed in the floorplan, grid
and pins of run31 and routed in 52 minutes with no overflow and no marker. It came out
at 3,398.6 um² of standard cells, 53.1% of the core less the macros, under the 56%
ceiling. The flow's final report has +97.4 ps at SS and +7.6 ps of hold at FF. Its
sign-off passed at once with ``--record`` (setup +94.8 ps, hold +7.6 ps, 47.13 mW), and
again with the record compared, on the B0 sources of commit dcd6397.

.. image:: images/slice_run33_routed.png
   :width: 200

run34, the B0 top
-----------------

The B0 top was built from the die, core, rows, grid, pins and macro places of run32,
against run33's views, with B0's own mode SDCs (no case analysis on ``rec_echo``). Global
routing left no overflow, detailed routing took 28 minutes with no marker, and the
routed repair took 67 minutes in two rounds::

  before repair: slew violations 31, ... slow setup 68.3 ps hold 27.5 ps, fast setup 261.4 ps hold 5.7 ps
  after round 1: slew violations 5, ... slow setup 30.9 ps hold 30.1 ps, fast setup 223.6 ps hold 9.2 ps
  after round 2: slew violations 1, ... slow setup 32.0 ps hold 30.6 ps, fast setup 230.4 ps hold 9.5 ps

The swap stage gave the last slow driver (a register of ``u_reg_crossing``) an SLVT
master and one buffer on an input path an LVT master, and took none of A0's flat edits::

  slew swap, pass 1: u_reg_crossing.reg_rdata\[54\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL
  input swap, step 1: wire5681 BUFx16f_ASAP7_75t_R to BUFx16f_ASAP7_75t_L, path slack was 35.1 ps, hold through it 228.5 ps
  worst input path after the swaps: 51.8 ps at the slow corner

The flow's final report has +51.8 ps at SS and +9.5 ps of hold at FF, with 1,635.2 um² of
standard cells (19.4% of the core). The rows, macros, die and core of both B0 levels
equal A0's (``make check-eco-floorplan``).

.. image:: images/top_run34_routed.png
   :width: 500

Sign-off of run34
~~~~~~~~~~~~~~~~~

``signoff run signoff/gbn_rx_b0.toml`` on run34, with run33's sign-off in place, passed
30 checks at once, among them ``frozen`` (ports, pins, pin order and outline as in
run32), slack (setup +48.4 ps at SS, hold +9.5 ps at FF), gate-level simulation with the
B0 slices as netlists, DRC, LVS and mutants (30 of 30, 20 of 20). runs/signoff.csv took
its figures with ``--record`` (7,447 cells, 202.93 mW).

B0's echo paths run from the slices' ``rec_echo`` pins into the top's merge register.
Timed flat in func mode on B0's own SDC, the worst of them has +515.2 ps of setup at SS
(``u_slice0/u_records.out_record[11]`` to ``u_merge.merge_record[64]``) and +85.3 ps of
hold at FF.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - A0 (run31, run32)
     - B0 (run33, run34)
   * - scan shift, two slice chains and nine top chains
     - pass
     - pass
   * - four-state simulation, RTL and netlists
     - pass
     - pass
   * - slice utilization
     - 51.02%
     - 53.06%
   * - SLVT share, whole design
     - 4.63%
     - 9.49%
   * - flat timing, func SS setup / FF hold
     - +15.8 / +5.5 ps
     - -63.1 / +7.6 ps, FAIL
   * - flat timing, shift SS setup / FF hold
     - +893.3 / +5.5 ps
     - +894.0 / +7.6 ps
   * - combined IR drop, VDD / VSS
     - 1.728% / 1.814%
     - 1.719% / 1.863%
   * - combined IR drop, worst rail of each level added
     - 1.838%
     - 1.887%
   * - clock-tree slews
     - pass
     - pass
   * - rows and macros against A0
     -
     - pass

B0's flat timing misses setup on the same kind of path as run32 did, and by more::

  scan_in[0] (in)                                    975.4
  wire4587/Y (BUFx12f_ASAP7_75t_R)       59.9 fF    1009.3
  u_slice0/hold9596/Y (HB4xp67_ASAP7_75t_R)         1414.6
  u_slice0/hold7357/Y (HB4xp67_ASAP7_75t_R)         1529.7
  u_slice0/u_control.data[19]$_DFF_P_/SI            1566.5   slack -63.1

The B0 slice put two hold buffers in series behind its ``scan_in[0]`` pin, the first at
the end of a long wire. An SLVT master on the top's driver alone gives -45.3 ps in sta.
SLVT masters on the two hold buffers inside the slice as well gave +102.9 ps, with
184 ps of hold left at FF in shift mode on the flat netlists, but they change the B0
slice, whose sign-off and the top's would then have to be run again. That did not fit
in this session, so B0's own flat timing stays failed and is listed in signoff/pending.
Timed alone on its own SDCs, the B0 slice keeps +29.7 ps of hold at FF on that path with
both buffers in SLVT (+35.5 ps in LVT), and has +406.9 ps of setup at SS as routed.

The cause lies in the budgets rather than in the slice's layout. The top's limits give
``scan_in`` an input budget of 625 ps in func mode, as every other port without a budget
of its own, while the slice's SDC gives its ``scan_in`` pins 500 ps. The top feeds
``scan_in[0]`` to ``scan_in[7]`` straight to slice pins, so a flat path arrives at the slice
pin 125 ps plus the top's wire later than the slice was built for, and only its spare slack decides
whether it passes (A0 before the swaps: -8.8 ps, B0: -63.1 ps). These paths end only on
the SI pins of scan flops, which func mode never selects, so a fix can either give the
slice's scan inputs a func budget of the top's 625 ps plus the top's wire, and repair
the slice to it, or time them in shift mode alone with a proof that they reach nothing
else. Either changes a constraint of both designs and needs the slices and tops built
and signed off again.

What was not run
----------------

No ``make -j3 signoff`` has run from a clean checkout on this design. The flow's
inputs for run32 to run34 are the committed files of 8471c2e, but the results were
built stage by stage in one build folder, where run31's slice was copied in from an
earlier clone of the same flow and RTL.
