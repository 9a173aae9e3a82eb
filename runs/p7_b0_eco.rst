B0, the congestion-mark echo
============================

Runs run20 to run24. B0 adds the congestion-mark echo to the signed-off A0 design and
must keep its outlines, pins and macro positions. The change is a patch to the RTL,
testbench and reference model (``eco/b0.patch``), applied by ``make b0-src`` to a copy
of the sources, and both levels are built from the routed A0 databases.

How the ECO is built
--------------------

The floorplan stage of B0 (``flow/scripts/eco_floorplan.tcl``) reads the routed A0
database of its level and removes every standard cell but the taps, and every signal
wire. The die, rows, tracks, pins, macros with their halos, the placement blockages and
the power grid stay as they are. The synthesised B0 netlist is then loaded into it by
name, port nets onto the A0 ports, and the stage stops if a port, a macro or a block's
pin differs. The A0 stages follow from scan insertion on. At the top, pin placement
after global placement would move the pins (it moved 301 of 463 in run21), so
``eco_pins.tcl`` puts them back where A0 has them before detailed placement.

We place the cells again rather than patch cone by cone. The change reaches every
stage of the slice from the lanes to the record queue (the mark travels with the
header, the count with the state word and the echo with the record), and in the loop it
joins the acknowledgment decision, which is the slice's critical logic.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells at synthesis, A0
     - Cells at synthesis, B0
   * - gbn_slice
     - 17,351
     - 17,787
   * - gbn_rx
     - 7,349
     - 7,450

The slice grew by 2.5% of its cells, well under the 8% that the requirements estimate,
because most of the change is wiring of bits that A0 already carried (the state word's
spare byte was forwarded and written in A0 too).

Run20: the slice, first pass
----------------------------

The slice routed clean, and its sign-off run (timing, layout, decks and logic only,
since the B0 bench was not in yet) passed every check but the electrical one. The
frozen check passed on ports, pins, pin order and outline against A0's routed slice,
and equivalence passed against the B0 netlist::

  fail slew/func/SS: 22 pins over; worst _17349_/A 0.3316 ns (at most 0.32), _17350_/A1 0.3315 ns (at most 0.32)
  fail slew/func/FF: 28 pins over; worst _17349_/A 0.345 ns (at most 0.32), _17350_/A1 0.3449 ns (at most 0.32)

All of them hang on one net, the input queue's read select (95 loads, driven by a
BUFx10 from placement repair). Its slew at global route was under the limit, and the
detailed routes came out longer. A threshold swap of the driver to SLVT, tried on a
copy of the routed database, took only 3 ps off (345 to 342 ps at FF), because the
slew is in the wire. The slice's global-route repair now takes a slew margin, as the
top's does, and B0 sets it to 15% (``SLICE_SLEW_MARGIN``; A0 keeps 0, so its database
is unchanged). With it the repair buffered two nets.

Run21: the top, first pass
--------------------------

The top was built on run20's slice views, since the slice's outline and pins do not
change. The route-repair stage balanced the clock with one delay buffer ahead of the
ungated registers, placed against the root delay buffer, and after its two rounds that
net had no wires. The sign-off timing run showed it::

  fail SS: 1 of 10757 loaded nets have no or partial parasitics (unrouted or open?): ungated_clock_balance_0

The net's two pins stand 36 database units apart in one gcell, and the incremental
global route gave it no guide, also when the net was marked changed again in a scratch
session, so the detailed router never saw it. The repair stage now gives each such net
guides on M1 to M3 over its gcell after the incremental global route, and it stops if a
net with two pins or more is left without wires. Timing was met in that run (setup
+21.8 ps at SS, hold +10.0 ps at FF).

Run22 and run23
---------------

Run22 is the slice again from global route with the slew margin. Run23 is the top's
repair stage and the stages after it again, on run22's views, with the guide fix; its
placement and clock tree are run21's, which were built on run20's views. A clean
``make b0-handoff`` builds the whole top on the final views.

The full sign-off runs (``signoff run signoff/gbn_slice_b0.toml -j 6 --record`` and
``signoff run signoff/gbn_rx_b0.toml -j 10 --record``, flow and patch of commit 2c6cf5f)
give SIGNOFF PASS at both levels, the slice with 28 checks passed and the top with 30::

  gbn_slice-b0  setup_slack_ns=0.023246 hold_slack_ns=0.004168 cell_area_um2=3152.7 drop 0.45%
  gbn_rx-b0     setup_slack_ns=0.018108 hold_slack_ns=0.009498 cell_area_um2=1511.8 drop 1.50%
                port_skew_ns=0.0286 clock_slew_ps=41.9 power_mw=202.13

A first top run stopped in its levels check, which read a partial slice run left in the
same output folder (power and IR drop had failed there because the B0 bench was not in
yet). The folder was cleared and the top run repeated. The bench first had thirteen
runs, one more than the sign-off tool takes, so B0's test=echo now follows test=registers
in one run.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - slice setup (SS) / hold (FF)
     - +155.3 / +5.9 ps
     - +23.2 / +4.2 ps
   * - slice utilization
     - 50.80%
     - 51.64%
   * - top setup (SS) / hold (FF)
     - +75.0 / +7.2 ps
     - +18.1 / +9.5 ps
   * - mutants, slice / top (all, control)
     - 27, 18 / 30, 20
     - 28, 18 / 29, 20

The loss of setup slack is not in the echo logic. The slice's worst path runs from
``core_rst_n`` at its 0.5 ns input budget through the reset fan-out (an INVx1 driving a
52-load buffer, 146 ps) to a timer clock gate's enable, and the top's from
``resp_ready`` at its 625 ps budget through a 104 ps hold buffer to an output-queue
clock gate. Both placements differ from A0's, and both paths still meet. The slice's
surviving mutants are A0's known ones (the armed array's reset and the entry-1 clock
gate of a timer buffer).

.. image:: images/top_run23_routed.png
   :width: 500

.. image:: images/slice_run22_routed.png
   :width: 150

Own scripts
-----------

``make signoff-own CHECKS_BUILD=build/b0 DESIGN_VARIANT=_b0 UTILIZATION_TARGET= UTILIZATION_WINDOW=``
and ``make check-eco-floorplan`` on run22 and run23: scan shift (eleven chains),
four-state simulation (RTL and netlists), utilization 51.64% (at most 56%), SLVT 5.71%
slice and 5.89% overall, combined IR drop 1.91% on VSS (1.95% adding each level's worst rail), clock-tree slews (worst 76.3 ps at SS
in the slice, no clock-path limit) and the rows and macro places against A0 pass. Flat
timing fails in one session::

  mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  (ps)
  func   SS          -20.4       -20.4      29.8        0.0  FAIL
  func   FF          257.4         0.0       4.2        0.0  PASS

The endpoint is the top's path from ``resp_ready`` to an output-queue slot gate. Flat
timing counts the 625 ps input budget from a clock arrival of 339 ps, where the top's
own run counts it from 298 ps, and the path carries a 104 ps hold buffer (HB4xp67) at
the port. In A0 the same path type lost 26 ps from the top's figure to the flat one and
kept +49.3 ps.

Run24: input paths swapped on the routed top
--------------------------------------------

The reference register for the port budgets is the one nearest the mean clock arrival
over the registers that the session reads. The top alone reads the slices as timing
views, so only its own 1,960 flops count. Flat timing reads the slice netlists too, and
their flops, at the ends of the slice trees, pull the mean later. So an input of the top
has about 40 ps less in flat timing than at the top alone, which no run of the top can
see. The swap stage (``slew_swap.tcl``, after the routed repair) now also takes every
input path with less than 50 ps of setup slack at SS, the 41 ps of run23 and 9 ps to
spare, and moves its cells to the next faster threshold flavour, one step at a time
from the port. A step is kept only if the FF hold slack through the cell stays at the
10 ps hold margin. The flavours share footprint and pins, so no wire changes. In run24
the stage made two steps on one cell::

  input swap, step 1: hold7243 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, path slack was 20.7 ps, hold through it 38.8 ps
  input swap, step 2: hold7243 HB4xp67_ASAP7_75t_L to HB4xp67_ASAP7_75t_SL, path slack was 49.5 ps, hold through it 35.9 ps
  worst input path after the swaps: 65.0 ps at the slow corner

Run24 is the B0 top built again by ``make`` from the committed files of 13130bc (the
synthesis stamp had changed, because run23's placement was made on run20's slice
views). It came out equal to run23 at every stage up to the routed repair (global route
+2.5 ps and -1.1 ps hold at FF, after repair +24.7 ps and +9.5 ps), so run23's own
figures and pictures stand for its layout. The sign-off run then gave every check a
pass but ``record``, whose recorded setup slack was run23's (0.018108 against 0.062402
ns). With the row updated, the full run was repeated.

.. list-table::
   :header-rows: 1

   * - Figure
     - run23
     - run24
   * - top setup (SS) / hold (FF), sign-off
     - +18.1 / +9.5 ps
     - +62.4 / +9.5 ps
   * - flat timing func SS / FF
     - -20.4 / +4.2 ps
     - +23.9 / +4.2 ps
   * - flat timing shift SS / FF
     - +894.2 / +4.2 ps
     - +894.2 / +4.2 ps
   * - SLVT cells at the top
     - 727
     - 728

``make check-flat-timing CHECKS_BUILD=build/b0 DESIGN_VARIANT=_b0`` on run22 and run24::

  mode   corner  setup WNS   setup TNS  hold WNS   hold TNS  (ps)
  func   SS           23.9         0.0      29.8        0.0  PASS
  func   FF          257.4         0.0       4.2        0.0  PASS
  shift  SS          894.2         0.0      29.8        0.0  PASS
  shift  FF         1011.1         0.0       4.2        0.0  PASS

The worst flat path is still the same ``resp_ready`` path, now +23.9 ps, and the next
is ``resp_ready`` to ``u_nak_report.nak_sent_valid[0]`` at +56.0 ps. The other own
scripts and the check of rows and macros against A0 pass on run22 and run24 as they
did on run23 (SLVT 7.43% at the top alone and 5.89% overall, combined IR drop 1.945%,
worst clock slew 106.2 ps at the top's root buffer at SS).

.. image:: images/top_run24_routed.png
   :width: 500

Not run
-------

No cone-by-cone patch was tried, so B0 is not a metal-only change and its frozen check
does not hold placement. The top of run23 rests on run21's placement and clock tree,
built on run20's slice views; a clean build from the committed files has not been run
for B0. The Murphi models were not extended with the echo, which adds no ordering rule.
CI took 21.9 minutes on its landing run, which shared the machine with the top's
sign-off run, against the 20 minutes aimed at.
