Flat ECO of the A0 top
======================

The A0 top of run75 passed the sign-off command, but the project's flat timing, which
reads each slice instance as its routed netlist and parasitics, failed on slew at two
slice pins at SS in both modes::

  u_slice0/input2127/A                  320.0  368.8  -48.8 (VIOLATED)
  u_slice3/hold2384/A                   320.0  320.0   -0.0 (VIOLATED)

The first pin is on ``net3401``, which the top buffer ``wire3409`` (BUFx2_ASAP7_75t_L)
drives along the slice row into slices 0 to 2. The slice views give each input the load
of its first cells only, so the top sees less load on that net than the slices' own
wires add. The second is on ``nak_retry_ticks[0]``, driven by ``_06297_``
(INVx2_ASAP7_75t_R). In a flat session an SLVT BUFx2 gave 344.5 ps at the first pin and
an LVT BUFx4 296.8 ps. An LVT inverter gave 272.3 ps at the second (run record "Resets
retimed into core_clk, and the tops laid out again", section Flat timing).

Fix
---

The list of flat-timing edits of the top (flow/gbn_rx/flat_edits.txt) now takes
``resize`` lines beside ``swap`` lines. The swap stage applies the swaps as before, since
they keep the footprint. A new stage, ``5_5_flat_eco`` (flow/scripts/flat_eco.tcl),
applies the resizes to the swapped database, legalizes the resized cells with every other
cell locked, and routes the top again before the final stage. A0's list holds::

  resize wire3409 BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
  swap _06297_ INVx2_ASAP7_75t_R INVx2_ASAP7_75t_L

The B0 top reads no list, because the list names A0's cells.

The first trial, on a copy of the swapped database, routed only the two nets of
``wire3409`` again and kept every other wire. The detailed router read the kept wires as 162 violations, 157 of them spacing on
M1 and M2, and after two passes of 14 minutes each it still had 157::

  [INFO DRT-0199]   Number of violations = 162.
  [INFO DRT-0199]   Number of violations = 157.
  Viol/Layer          M1     M2
  Metal Spacing       53    104

That trial was stopped. The stage now removes every signal wire and routes the top
again from its guides, as the routed repair does, and the incremental global route
renews the guides of the changed nets. The legalizer moved ``wire3409`` by 0.3 um, to
the row below, and the top routed with 0 markers in 48 minutes of detailed routing at
four threads::

  placed: wire3409 BUFx4_ASAP7_75t_L at 189.162 14.85 um
  wires of 10901 nets removed
  [INFO DRT-0199]   Number of violations = 0.
  0 DRC markers after detailed routing

Runs
----

run78 is the A0 top built with ``make handoff NUM_CORES=4`` at commit b7d253d, from the
repaired database of run75, which ``make`` kept. Only the swap stage, the new stage and
the stages after them were redone. It was signed off with ``signoff run`` and
``--record``. The B0 top takes its floorplan from the A0 top's final database, so it was
built again with ``make b0-handoff-top`` (run79). Its run of the new stage
first stopped on a top-level ``return``, which openroad rejects::

  no resize listed, database passed on unchanged
  Error: flat_eco.tcl, 46 invoked "return" outside of a proc.

The stage now ends its session with ``exit`` there (commit 1e578cb). That changed the
stage's script, so the A0 top's stage and those after it were run again, and they gave
the final database, DEF, netlist and views of run78 byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 top before (run75)
     - A0 top (run78)
   * - flow, setup (SS) / hold (FF)
     - +53.1 / +6.2 ps
     - +53.3 / +6.2 ps
   * - sign-off, setup (SS) / hold (FF)
     - +52.0 / +6.2 ps
     - +52.3 / +6.2 ps
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks
   * - power, whole design / IR drop of the top
     - 212.53 mW / 1.539%
     - 212.53 mW / 1.539%
   * - standard-cell area, flow / sign-off
     - 1,584.7 / 1,533.74 um²
     - 1,584.7 / 1,533.77 um²
   * - wire length (sign-off)
     - 196,466 um
     - 196,476 um
   * - flat timing, worst slew at SS
     - 368.8 ps at ``u_slice0/input2127/A``
     - 315.1 ps at ``u_slice3/hold2459/A``
   * - ``u_slice0/input2127/A`` / ``u_slice3/hold2384/A``, SS rise
     - 368.8 / 320.0 ps
     - 297.1 / 272.4 ps
   * - flat timing, func SS setup / FF hold
     - +10.4 / +6.2 ps
     - +10.8 / +6.2 ps

The project's own scripts passed on A0 (run74 with run78), 18 checks and self-tests, with
flat timing's slew within the limit in both modes and corners::

  func   SS           10.8         0.0      30.7        0.0  slew 0 pins over 320 ps (worst slack 4.9)  PASS
  func   FF          245.4         0.0       6.2        0.0  slew 0 pins over 320 ps (worst slack 25.4)  PASS
  shift  SS          903.3         0.0      30.7        0.0  slew 0 pins over 320 ps (worst slack 4.9)  PASS
  shift  FF         1037.8         0.0       6.2        0.0  slew 0 pins over 320 ps (worst slack 25.4)  PASS
  PASS  worst of each level: 1.940% (at most 3.0%)
  PASS  gbn_rx with four slices: SLVT 4.08% of 100241 cells (at most 28.0%); LVT 26619, RVT 69536, SLVT 4086
  own checks passed: 18 checks and self-tests

The worst slew is now 315.1 ps at ``u_slice3/hold2459/A``, 4.9 ps inside the limit.
signoff/pending holds no item.

The B0 top (run79) was built again from run78's floorplan at eight threads. Its stages
through placement gave run77's cells and places, its routed repair needed one round as
before, and its final DEF and netlist equal run77's byte for byte. It was signed off
again with ``--record``::

  PASS  gatesim      24 of 24 items passed, 2539 s
  PASS  drc          3 of 3 items passed, 3655 s
  PASS  mutants      2 of 2 items passed, 3990 s
  SIGNOFF PASS gbn_rx-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures equal run77's: +54.3 ps setup at SS, +8.3 ps hold at FF, 213.85 mW, and
1,518.3 um² of cell area at sign-off, so runs/signoff.csv kept its B0 rows.

The B0 top's floorplan against A0's, with run78 as the A0 top, passed with its self-test::

  PASS  eco floorplan: die, core, 691 rows and 7 macros as in /work/main/build/gbn_rx/6_final.odb

The project's own scripts on B0 (run76 with run79) passed, 18 checks and self-tests, with
the figures of run76 with run77, and so did the case analysis check of B0's SDCs with its
self-test::

  func   SS           60.4         0.0      27.0        0.0  slew 0 pins over 320 ps (worst slack 1.2)  PASS
  func   FF          252.1         0.0       8.8        0.0  slew 0 pins over 320 ps (worst slack 2.3)  PASS
  PASS  worst of each level: 1.925% (at most 3.0%)
  PASS  gbn_rx with four slices: SLVT 10.24% of 103917 cells (at most 28.0%); LVT 28786, RVT 64494, SLVT 10637
  own checks passed: 18 checks and self-tests

.. image:: images/top_run78_routed.png

What was not run
----------------

- No single ``make -j3 signoff`` was run on this commit. Both tops were signed off by
  hand with ``--record``, after the slices of run74 and run76, whose databases and
  sign-off runs stand, and the own scripts were started by hand on each design, as
  ``make signoff`` starts them.
- The slices were neither built nor signed off again, since nothing that they read
  changed.
