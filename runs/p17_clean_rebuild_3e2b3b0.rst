A rebuild from a clean checkout of the present flow
===================================================

The last build from a clean checkout (run50 to run53) was made at 7d7d5ef. Since then
the RTL gained assertions that synthesis drops and the slice's clock tree script
changed (d740da0), and those commits were signed off on the databases of run50 to run53
without a rebuild. run70 to run73 are ``make -j3 signoff NUM_CORES=4`` on a fresh clone
of 3e2b3b0 with an empty build folder, started at 09:03, with the locked limits in reach
of the clone. It ended at 15:27 (6 hours 24 minutes) with every step passed::

  signoff: every step passed

Every database of the flow came out equal byte for byte to the one of run50 to run53,
from synthesis through floorplan, scan stitch, placement, clock tree and routing to the
final database, netlist and DEF. The GDS and SPEF files differ only in the time stamp
that they carry, and the synthesised netlist only in the path of its sources::

  < (* src = "../../../var/cache/gbn/s15/clean/rtl/gbn_slice.sv:2.8" *)
  > (* src = "../../../var/cache/gbn/s12/clean/rtl/gbn_slice.sv:2.8" *)
  < *DATE "10:11:58 Sunday December 27, 2026"
  > *DATE "17:05:32 Saturday December 26, 2026"

The new clock tree script therefore gives the trees of run50 and run52 in a full build
from synthesis, as it did on the clock tree stage alone.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run70
     - gbn_slice
     - 09:04 to 10:11, sign-off to 10:44
     - SIGNOFF PASS, 29 checks
     - +87.0 / +7.9 ps
     - 49.27 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100% (550 / 239)
   * - run71
     - gbn_rx
     - 10:13 to 11:46, sign-off to 12:43
     - SIGNOFF PASS, 30 checks
     - +70.1 / +8.9 ps
     - 212.44 mW, 1.538%
     - 30 / 20 of 30 / 20, 100% / 100% (853 / 370)
   * - run72
     - gbn_slice (B0)
     - 10:13 to 11:37, sign-off to 12:25
     - SIGNOFF PASS, 30 checks
     - +95.9 / +9.2 ps
     - 49.63 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100% (570 / 248)
   * - run73
     - gbn_rx (B0)
     - 11:49 to 14:12, sign-off to 15:05
     - SIGNOFF PASS, 31 checks
     - +81.0 / +9.7 ps
     - 214.04 mW, 1.549%
     - 30 / 20 of 30 / 20, 100% / 100% (876 / 380)

Each sign-off run passed ``lock`` and ``record``, so every figure is the one in
runs/signoff.csv within its tolerance::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS gbn_rx: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's own scripts passed on A0 at 13:04 with the figures of run50 with run51::

  func   SS           24.7         0.0      28.9        0.0  slew 0 pins over 320 ps (worst slack 22.3)  PASS
  func   FF          252.5         0.0       7.9        0.0  slew 0 pins over 320 ps (worst slack 25.4)  PASS
  PASS  worst of each level: 1.940% (at most 3.0%)
  own checks passed: 18 checks and self-tests

The B0 top is the one level whose layout has depended on the build order before (run53
took its floorplan from run51 where run48 had taken it from run45). Here it took it from
run71, equal to run51, and came out equal to run53 at every stage. The own scripts passed
on B0 with the figures of run52 with run53, the case analysis and floorplan checks
included::

  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  func   FF          256.5         0.0       9.2        0.0  slew 0 pins over 320 ps (worst slack 30.0)  PASS
  PASS  worst of each level: 1.926% (at most 3.0%)
  own checks passed: 18 checks and self-tests
  PASS  func: 9 objects under case analysis, 0 driven by the netlist, 0 calls not read

The make took 6 hours 24 minutes against 4 hours 44 minutes for run50 to run53. The A0
slice took 67 minutes against 57, with ``make planted`` and CI beside it, and the B0
top's routed repair about 90 minutes against 64, on the same input and with the same
result.

Since the databases are equal, the layout pictures are those of run44 (A0 slice), run46
(B0 slice), run47 (A0 top, in the README) and run53 (B0 top):

.. image:: images/top_run53_routed.png

What was not run
----------------

- The clone holds 3e2b3b0. The two planted faults of b4bf1d8 change only
  tests/planted, and the documents of 3a2a9ad change no build input, so the build
  stands for the head as well.
- The build ran on the machine of run50 to run53, so it shows that ``make`` repeats
  there, not that a top repeats on another machine.
