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

What was not run
----------------

- The stages after the swap were started by hand in run48's build folder with the
  commands that ``make`` gives for them, because that folder's dates come from another
  clone. The swap on its own database was not built by ``make`` there.
