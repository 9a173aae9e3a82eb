B0 flat-timing swap and a rebuild from a clean checkout
=======================================================

run49 is the B0 top of run48 with one threshold swap that flat timing asked for. The
project's own scripts then passed on B0 as well as A0, and the whole design was built
again from a clean checkout with ``make -j3 signoff``.

B0 top, one swap from flat timing (run49)
-----------------------------------------

Flat timing of run46 with run48 read one pin over the 320 ps slew limit at SS, in both
modes::

  func   SS           47.0         0.0      22.8        0.0  slew 1 pins over 320 ps (worst slack -9.5)  FAIL
  u_slice3/hold7295/A                   320.0  329.5   -9.5 (VIOLATED)

``hold7295`` is the first cell inside the slice on its input ``nak_retry_ticks[1]``. At
the top that net is driven by ``_06377_``, an RVT INVx2, and it also feeds two OA211
gates, a BUFx5 and the same pin of ``u_slice2``. The slice views give the pin the load
of its first cell only, so the top's own sign-off sees a faster edge there than flat
timing does. The net was read in flat timing with the cell replaced in place, on the
parasitics of run46 and run48:

.. list-table::
   :header-rows: 1

   * - ``_06377_``
     - slew at ``u_slice3/hold7295/A``, SS (rise / fall)
     - worst hold through it, FF
   * - INVx2, RVT (run48)
     - 329.5 / 273.7 ps
     - +65.9 ps
   * - INVx2, LVT
     - 288.2 / 247.4 ps
     - +62.0 ps
   * - INVx2, SLVT
     - 265.1 / 234.0 ps
     - not read

The LVT cell clears the limit by 31.8 ps, so the swap went into eco/gbn_rx_flat_edits.txt
and the B0 top was run again from its threshold-swap stage (5_3_repair.odb of run48).
The stage applied it with no other change::

  flat edit: _06377_ INVx2_ASAP7_75t_R to INVx2_ASAP7_75t_L

A threshold swap moves no shape, so the layout picture is that of run48
(images/top_run48_routed.png). The sign-off of run49, with ``--record``, gave
the figures of run48, and runs/signoff.csv did not change::

  SIGNOFF PASS gbn_rx-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - run48
     - run49
   * - setup (SS) / hold (FF), sign-off
     - +81.0 / +9.7 ps
     - +81.0 / +9.7 ps
   * - power, peak window
     - 214.04 mW
     - 214.04 mW
   * - IR drop
     - 1.549%
     - 1.549%
   * - flat timing, func SS setup / FF hold
     - +47.0 / +9.2 ps
     - +47.0 / +9.2 ps
   * - flat timing, worst slew at SS
     - 329.5 ps, u_slice3/hold7295/A
     - 315.5 ps, _06644_/A (top)
   * - own scripts and self-tests (B0)
     - 17 of 18 checks
     - all pass

The project's own scripts then passed on run46 with run49, the case analysis and
floorplan checks of B0 included::

  func   SS           47.0         0.0      22.8        0.0  slew 0 pins over 320 ps (worst slack 4.5)  PASS
  PASS  VDD: 0.259% in the slice + 1.549% at the top = 1.808% (at most 3.0%)
  PASS  gbn_rx with four slices: SLVT 9.51% of 104038 cells (at most 28.0%); LVT 28641, RVT 65499, SLVT 9898
  PASS  check-eco-floorplan

The worst slew left in flat timing is on a pin of the top, 4.5 ps inside the limit. The
top's sign-off found no pin over the limit (its ``electrical`` check passed).

Rebuild from a clean checkout (run50 to run53)
----------------------------------------------

The whole design was then built once from a fresh clone of 7d7d5ef, with an empty build
folder, by ``make -j3 signoff NUM_CORES=4``: A0 at both levels, B0 from A0's routed
databases, the sign-off command at each of the four levels without ``--record``, and
the project's own scripts. It started at 16:08 and ended at 20:52 (4 hours 44 minutes), in one pass, and every
step passed::

  signoff: every step passed

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built
     - Setup (SS) / hold (FF), sign-off
     - Verdict
     - Equal to
   * - run50
     - gbn_slice
     - 16:09 to 17:06, sign-off 17:27
     - +87.0 / +7.9 ps
     - SIGNOFF PASS
     - run44, database byte for byte
   * - run51
     - gbn_rx
     - 17:06 to 18:11, sign-off 18:48
     - +70.1 / +8.9 ps
     - SIGNOFF PASS
     - run47, database byte for byte
   * - run52
     - gbn_slice (B0)
     - 17:06 to 18:05, sign-off 18:35
     - +95.9 / +9.2 ps
     - SIGNOFF PASS
     - run46, database byte for byte
   * - run53
     - gbn_rx (B0)
     - 18:12 to 19:50, sign-off 20:48
     - +81.0 / +9.7 ps
     - SIGNOFF PASS
     - none, see below

Each sign-off run compared its figures with runs/signoff.csv and passed (``record``,
21 or 23 items). ``lock`` had nothing to compare in the clone and said so (not
applicable).

The B0 top is a layout of its own. ``make`` takes its floorplan from the A0 top's routed
database, run47 here, where run48 and run49 had taken it from run45. The two floorplans
have the same outline, rows, pins and macro places, but the ECO floorplan stage writes
them into the database in another order (run45's database held 14 more cells), and
the run went its own way from there: placement gave the same wire length (HPWL 165,718.7
um), while detailed routing and the routed repair did not::

  run48   [INFO RCX-0040] Final 99455 rc segments
  run53   [INFO RCX-0040] Final 99442 rc segments

  run53   after round 1: slew violations 1, capacitance violations 0, slow setup 87.5 ps hold 20.7 ps, fast setup 263.1 ps hold 9.4 ps

``_06377_`` was still an RVT INVx2 after the repair, so the flat-timing swap applied as
it did in run49. Its net routed shorter in run53: flat timing read 132.2 ps at
``u_slice3/hold7295/A`` with the top's parasitics from the flow, so the swap is not needed there and
costs nothing. The sign-off figures of run53 equal run49's to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - run49
     - run53
   * - setup (SS) / hold (FF), sign-off
     - +81.0 / +9.7 ps
     - +81.0 / +9.7 ps
   * - standard-cell area (routed, flow)
     - 1,599.9 um²
     - 1,602.2 um²
   * - power, peak window
     - 214.04 mW
     - 214.04 mW
   * - IR drop
     - 1.549%
     - 1.549%
   * - flat timing, func SS setup / FF hold
     - +47.0 / +9.2 ps
     - +46.7 / +9.2 ps
   * - flat timing, worst slew at SS
     - 315.5 ps, 4.5 ps inside the limit
     - 318.5 ps at place5057/A (top), 1.5 ps inside
   * - combined IR drop, worst rails
     - 1.926%
     - 1.926%
   * - SLVT share, overall
     - 9.51% of 104,038 cells
     - 9.51% of 104,057 cells

.. image:: images/top_run53_routed.png
   :width: 500

The project's own scripts passed on A0 with the figures of run44 with run47 (flat timing
+24.7 / +7.9 ps, combined IR drop 1.940%, SLVT 4.62%, utilization 51.10%, no dead
cells), and on B0 with those above, the checks of case analysis and of rows and macro
places against A0 included::

  func   SS           24.7         0.0      28.9        0.0  slew 0 pins over 320 ps (worst slack 22.3)  PASS
  own checks passed: 18 checks and self-tests
  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  own checks passed: 18 checks and self-tests
  PASS  eco floorplan: die, core, 691 rows and 7 macros as in .../build/gbn_rx/6_final.odb

The margin left on B0's flat slew is small. ``place5057`` is a top buffer, and the
top's sign-off, which reads the slice views, found no pin over the limit. A later
B0 layout that loses those 1.5 ps would need one more entry in the list of flat-timing
edits.

Figures read on the delivered databases
---------------------------------------

After the rebuild, sta sessions on the sign-off results of run50 to run53 (the slices'
and tops' final netlists and SPEF, read by scripts/sta_load.tcl with the sign-off SDCs)
gave the figures that the documents lacked for this layout.

The header loop of the A0 slice (run50, func, SS) closes with +330.8 ps, from one loop
register bit back to another through the forward select, the compare and the
decision::

  Startpoint: u_loop.loop_result[56]$_DFF_P_
  Endpoint: u_loop.loop_result[23]$_DFF_P_
     5   12.0  156.7  122.5  369.3 ^ u_loop.loop_result[56]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     1    0.8   27.3   76.9  580.7 v _28719_/Y (OR5x1_ASAP7_75t_R)
    12    9.0  104.3   62.0  955.2 ^ _29449_/Y (NOR2x1_ASAP7_75t_SL)
                             330.8   slack (MET)

In the B0 slice (run52) the worst register path into the loop register starts at the
read register's select of the loop register, ``u_tables.read_same_as_loop``, and has
+303.2 ps. The loop register to itself has +350.4 ps there. The worst paths of both
slices start at the ``core_rst_n`` pin and end at a clock gate's enable (+86.9 and
+94.6 ps in these sessions, +87.0 and +95.9 ps in sign-off).

Timed flat with B0's SDCs (run52 with run53), the 32 ``rec_echo`` pins carry the worst
echo path from ``u_slice0/u_records.out_record[7]`` to ``u_merge.merge_record[60]`` with
+510.7 ps at SS, and the worst hold through them, into the landing buffer of slice 2,
has +99.3 ps at FF.

The worst flat slew of B0, 318.5 ps at ``place5057/A``, is on the top net
``config_ram_write_data[6]``, which ``_06368_`` (``INVx3_ASAP7_75t_R``) drives into four
loads. With that inverter replaced by its LVT flavour in the flat session, the pin reads
290.6 ps and the worst slew slack becomes 4.8 ps, set by ``_06644_/A`` at 315.2 ps. That
pin's net is driven by the output pin ``u_slice3/ctl_rdata[44]``, which the B0 top cannot
change. Setup and hold through ``_06368_`` stay above +200 and +88 ps at both corners. A
swap would gain 3.3 ps, so it was not made.

The lock was compared at commit 6896640 in a checkout that reaches the locked limits:
``signoff run --only lock`` passed for each of the four sign-off configurations.

What was not run
----------------

- The stages of run49 after the swap were started by hand in run48's build folder with
  the commands that ``make`` gives for them, because that folder's dates come from
  another clone. run53 is the B0 top that ``make`` builds, and the README gives its
  figures.
- The flat-timing swap of ``_06377_`` was chosen on run48, where it was needed. In
  run53 it is not needed, and it was kept so that the committed list is the one that
  ``make`` ran.
- The tops repeat exactly only on one machine, so the figures of run51 and run53 hold
  for this machine.
