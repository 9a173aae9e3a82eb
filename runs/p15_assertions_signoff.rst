Three more assertions and a sign-off on the same layouts
=========================================================

Runs run54 to run57, the sign-off of A0 and B0 at both levels at commit fc01f97, and
run58 to run61, the same at commit 5b87e3c with two more bench cases, all on the
databases of run50 to run53. Three rules of the specification had no assertion behind
them. The checker of the state table held that a gap gets at most one NAK from headers,
but not that a new gap gets one at all. Nothing held the register map to the sweep after
a core reset. The mutant notes on the armed array's reset terms said that no legal
input reaches a wrong array bit, with no assertion to fire if one did. The RTL now has:

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Assertion
     - Rule
     - Planted fault that fires it
   * - ``gap_nak`` (checker, both paths)
     - a header that opens a gap builds its NAK record, or a deferral that arms the NAK
       timer
     - ``nak_dropped``, test=random, and ``loop_boundary_early`` beside ``gap_state``
   * - ``reg_after_sweep`` (top)
     - the register map finishes no access while a slice is still sweeping
     - ``reg_before_sweep``, test=reset_core
   * - armed array after reset (``gbn_timer_armed``)
     - every bit of the array is 0 in the first cycle after reset
     - ``armed_reset``, test=reset_core from a random start

The planted faults also cover, for the first time, the checker's assertions on the event
path, the write buffer's two assertions and the response assertion's sweep term. ``make
planted`` failed all 28 faults as the gbn_rx test plan, section Planted faults, gives.
``make bench-random-start`` passed its twelve runs on the new RTL, and the four-state
simulation of both RTL levels passed.

Synthesis
---------

The assertions and the flop that only an assertion reads are not kept by synthesis. The
synthesised databases of both levels of A0 and B0 came out equal byte for byte to those
of run50 to run53, in a scratch build and then in the build folder of that make. Only
the netlists' source attributes differ, by path and line number. Synthesis now keeps a
database that comes out the same, with its date, and dates the stamp back to it, so
``make -j3 signoff`` in the folder of run50 to run53 redid synthesis at the four levels
and no layout stage. The final databases kept their dates of run50 to run53, and the
only ``openroad`` sessions in the make log are those of the own scripts' self-tests.

Sign-off
--------

``make -j3 signoff NUM_CORES=4`` ran from 22:09. Every sign-off run compared its
figures with runs/signoff.csv and passed ``record``, and ``lock`` had nothing to compare
in the clone (not applicable), as in run50 to run53.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run54
     - gbn_slice
     - SIGNOFF PASS, 28 checks
     - +87.0 / +7.9 ps
     - 49.27 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run55
     - gbn_rx
     - SIGNOFF PASS, 29 checks
     - +70.1 / +8.9 ps
     - 212.44 mW, 1.538%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run56
     - gbn_slice (B0)
     - SIGNOFF PASS, 29 checks
     - +95.9 / +9.2 ps
     - 49.63 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 99.6%
   * - run57
     - gbn_rx (B0)
     - SIGNOFF PASS, 30 checks
     - +81.0 / +9.7 ps
     - 214.04 mW, 1.549%
     - 30 / 20 of 30 / 20, 99.9% / 99.5%

The bench figures are those of run50 to run53: 2.0 and 1.0 headers per cycle, 1.0000
under timer load (0.8813 in A0 and 0.8804 in B0 with every busy connection on one
``c[0]``), and a NAK latency of 10 cycles. The own scripts passed on A0 with the
figures of run50 with run51 (flat timing +24.7 / +7.9 ps with 22.3 ps of slew slack,
combined IR drop 1.940%)::

  PASS  worst of each level: 1.940% (at most 3.0%)
  own checks passed: 18 checks and self-tests

On B0 they passed with the figures of run52 with run53 (flat timing +46.7 / +9.2 ps with
1.5 ps of slew slack, combined IR drop 1.926%), the checks of case analysis and of rows
and macro places against A0 included, and the make ended at 23:50::

  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  PASS  worst of each level: 1.926% (at most 3.0%)
  own checks passed: 18 checks and self-tests
  PASS  eco floorplan: die, core, 691 rows and 7 macros as in .../build/gbn_rx/6_final.odb
  signoff: every step passed

Two bench cases and a second sign-off
-------------------------------------

run54 to run57 left two points of B0 uncovered that A0 reaches, the NAK tracker's take
of two entries in one cycle and the global registers' default arm. A0's runs reached the
first only by chance, twice in test=workload, and B0's marks and echo threshold move that
traffic. test=timers now places 48 gap-opening headers around a NAK re-send whose cycle
it predicts, and test=registers writes the read-only ``TICK`` and two ``STATUS``
counters (the gbn_rx test plan, section Mutants and coverage). The B0 patch was
regenerated so that it applies without offsets, with the same patched sources. ``make
planted`` failed all 28 faults as expected at 5b87e3c.

``make -j3 signoff NUM_CORES=4`` ran again in the same folder from 00:22. Nothing but the
sign-off runs and the own scripts had new inputs, so no stage of the flow ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run58
     - gbn_slice
     - SIGNOFF PASS, 28 checks
     - +87.0 / +7.9 ps
     - 49.27 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run59
     - gbn_rx
     - SIGNOFF PASS, 29 checks
     - +70.1 / +8.9 ps
     - 212.44 mW, 1.538%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run60
     - gbn_slice (B0)
     - SIGNOFF PASS, 29 checks
     - +95.9 / +9.2 ps
     - 49.63 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run61
     - gbn_rx (B0)
     - SIGNOFF PASS, 30 checks
     - +81.0 / +9.7 ps
     - 214.04 mW, 1.549%
     - 30 / 20 of 30 / 20, 100% / 100%

The own scripts passed on both designs with the figures above, and the make ended at
02:06 with every step passed::

  func   SS           24.7         0.0      28.9        0.0  slew 0 pins over 320 ps (worst slack 22.3)  PASS
  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  signoff: every step passed

What was not run
----------------

- No layout stage ran, so the layouts, pictures and flow figures are those of run50 to
  run53.
- The checker and the new assertions run only in RTL bench runs. The gate-level runs
  simulate netlists, which hold none of them.
- ``reg_after_sweep`` looks at accesses that the register map finishes. An access that
  the map samples during the sweep and drops at a later reset is not seen.
