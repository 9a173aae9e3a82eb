make signoff at 1fef6cd on a new machine
========================================

The machine that had built run74 to run79 was replaced, and none of its build folders
were kept. run80 to run83 are ``make -j3 signoff NUM_CORES=4`` at 1fef6cd on the
checkout with an empty build folder, started at 15:05 with signoff 1.6. An earlier start
at 14:45 was stopped at 15:04, in the slice's detailed routing, and its build folder was
emptied before this one began, so every result below comes from the one make.

Every level came out with the figures of the run that it repeats: run80 those of run74,
run81 those of run78, run82 those of run76 and run83 those of run79. The routed repair of
the A0 top printed run75's lines again, and the flat ECO stage placed ``wire3409`` where
it had in run78::

  after round 1: slew violations 1, capacitance violations 0, slow setup 69.0 ps hold 20.2 ps, fast setup 272.4 ps hold 3.7 ps
  after round 2: slew violations 0, capacitance violations 0, slow setup 13.7 ps hold 19.9 ps, fast setup 270.7 ps hold 6.2 ps
  placed: wire3409 BUFx4_ASAP7_75t_L at 189.162 14.85 um
  0 DRC markers after detailed routing

The picture of the A0 top's final database is the committed picture of run78 byte for
byte (runs/images/top_run78_routed.png). The earlier machine's databases were not kept,
so the databases themselves were not compared, only the figures that the flow and the
sign-off command print.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run80
     - gbn_slice
     - 15:06 to 16:05, sign-off to 16:28
     - SIGNOFF PASS, 29 checks
     - +87.0 / +7.9 ps
     - 49.28 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run81
     - gbn_rx
     - 16:05 to 18:31, sign-off to 19:12
     - SIGNOFF PASS, 30 checks
     - +52.3 / +6.2 ps
     - 212.53 mW, 1.539%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run82
     - gbn_slice (B0)
     - 16:05 to 17:09, sign-off to 17:45
     - SIGNOFF PASS, 30 checks
     - +95.9 / +9.2 ps
     - 49.59 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100%
   * - run83
     - gbn_rx (B0)
     - 18:32 to 19:16 (eight threads), sign-off to 20:02
     - SIGNOFF PASS, 31 checks
     - +54.3 / +8.3 ps
     - 213.85 mW, 1.548%
     - 30 / 20 of 30 / 20, 100% / 100%

Each level passed one check more than its earlier run, because those were signed off with
``--record``, which leaves the record check out. Here the record check compared each
level's figures with runs/signoff.csv and passed.

The A0 top's routed repair needed two rounds again, each a full detailed route of the
top (about 35 minutes each at four threads here), and the flat ECO stage a third (34
minutes). The B0 top needed one round at eight threads, with the lines of run77::

  after round 1: slew violations 0, capacitance violations 0, slow setup 64.8 ps hold 12.8 ps, fast setup 236.8 ps hold 8.3 ps

The project's own scripts passed on A0 (run80 with run81), with the figures of run74 with
run78::

  func   SS           10.8         0.0      30.7        0.0  slew 0 pins over 320 ps (worst slack 4.9)  PASS
  func   FF          245.4         0.0       6.2        0.0  slew 0 pins over 320 ps (worst slack 25.4)  PASS
  PASS  utilization 51.10% of gbn_slice (target 51% within 1 points, ceiling 56%)
  PASS  gbn_rx with four slices: SLVT 4.08% of 100241 cells (at most 28.0%); LVT 26619, RVT 69536, SLVT 4086
  PASS  worst of each level: 1.940% (at most 3.0%)
  own checks passed: 18 checks and self-tests

The project's own scripts passed on B0 (run82 with run83), with the figures of run76 with
run77, and so did the case analysis check of B0's SDCs, the floorplan check against A0
and their self-tests. The make then ended at 20:28, 5 hours 23 minutes after its start::

  func   SS           60.4         0.0      27.0        0.0  slew 0 pins over 320 ps (worst slack 1.2)  PASS
  func   FF          252.1         0.0       8.8        0.0  slew 0 pins over 320 ps (worst slack 2.3)  PASS
  PASS  gbn_rx with four slices: SLVT 10.24% of 103917 cells (at most 28.0%); LVT 28786, RVT 64494, SLVT 10637
  PASS  worst of each level: 1.925% (at most 3.0%)
  own checks passed: 18 checks and self-tests
  signoff: every step passed

The same commit passed CI on this machine before the make, in a fresh clone run by
``.ci/run`` with an empty HOME (23 minutes)::

  CI PASS

What was not compared
---------------------

- The databases, DEF, netlists and GDS of the earlier machine were not kept, so only the
  printed figures and the picture of the A0 top were compared with run74 to run79.
