Re-send and MSN assertions, the slice tree script, and a sign-off against the lock
==================================================================================

Runs run62 to run65 are the sign-off of A0 and B0 at both levels at commit d740da0, and
run66 to run69 the same at commit 791db4a with one more assertion, all on the databases
of run50 to run53. Two rules that the test plan listed as unchecked now
have assertions. The NAK tracker looks up a connection two stages ahead of the event
loop's take, with forwarding of the entries taken in between, and no assertion held the
result: with the tracker hit ignored, a NAK event re-sent while the gap's NAK still held
its entry, and only test=backpressure's count of records noticed. The state table's
checker held no MSN, so the event loop's MSN forward was checked only against the MSN
that the loop had forwarded itself.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Assertion
     - Rule
     - Planted fault that fires it
   * - re-send assertion (``gbn_nak_tracker``, one for each entry)
     - when the event path takes an entry, no valid entry holds the same connection,
       judged on the entries as they stand at the take
     - ``tracker_hit_ignored``, test=backpressure, alone
   * - ``expected_msn`` (checker, both paths)
     - an acknowledgment-table write and every record carry the checker's MSN, plus one
       after an in-order header that ends a message, or the MSN of an OPEN
     - ``event_msn``, test=timers, alone on the event path

``make planted`` at d740da0 failed all 30 faults as the gbn_rx test plan, section
Planted faults, gives (27 minutes, two targets of two threads beside the sign-off).
``expected_msn`` also fails beside the other assertions on ``compare`` and
``event_valid_nak``.

Synthesis, and a fault in the slice's clock-tree script
-------------------------------------------------------

The first version of the tracker assertion compared the entries on a named vector,
``conn_held``, that only the assertion read. Synthesis did not come out the same: the
slice's database had 10,704,311 bytes against 10,740,051, so ``make`` in the build of
run50 to run53 redid the slice's floorplan and placement and then stopped in the clock
tree step::

  u_timers.u_timer_bank1.u_macro/clk on clknet_leaf_97_core_clk_regs, 15.4 um from its buffer
  [ERROR ODB-1200] InsertBufferBeforeLoads: Load pin 'u_tables.u_state_bank1.u_macro/rclk' is not connected to net 'clknet_leaf_10_core_clk_regs'.
  Error: cts.tcl, 123 ODB-1200

flow/scripts/cts.tcl took each macro clock pin off the tree, hung it on the register
leaf nearest to it, and then put one buffer at the macro's pins, inserted on the net of
its first pin with all of its pins as loads. The register files have two clock pins
(``rclk`` and ``wclk``). In the new placement they lay nearest to two different leaves,
so the second pin was not on the net that the buffer was inserted on. In run50 and run52
each macro's two pins had found the same leaf. The script now hangs every clock pin of a
macro on the leaf found for its first pin. On the placements of run50 and run52, the
clock tree step with the new script gives a 4_cts.odb equal byte for byte to the one in
the build, and on the placement of the changed netlist it completes. The top's script
moves each load onto its buffer's net by itself and has no such fault.

The overwritten floorplan and placement databases of the A0 slice were made again from
the kept synthesis database. They came out equal byte for byte to those of the CI build
of baf9af6 and were given their old dates, and the stamps of the clock tree step in the
A0 and B0 slice folders were rewritten with the new script's hash at their old dates,
since that step's result is unchanged. Written inline in a generate loop, one assertion
for each entry, the tracker assertion leaves synthesis the same. Before the sign-off, the
synthesised databases of all four levels at d740da0 were compared with those of run50
to run53 and were equal byte for byte.

As a trial of the flow on a netlist that differs from the frozen one, the slice with
the named vector was built on through routing in a scratch folder (see What was not run).

Sign-off
--------

``make -j3 signoff NUM_CORES=4`` ran from 03:44 in the folder of run50 to run53, and no
stage of the flow ran. The checkout of that folder now reaches the locked limits, so
``lock`` passed in every sign-off run, where run50 to run61 gave it as not applicable.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run62
     - gbn_slice
     - SIGNOFF PASS, 29 checks
     - +87.0 / +7.9 ps
     - 49.27 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100% (550 / 239)
   * - run63
     - gbn_rx
     - SIGNOFF PASS, 30 checks
     - +70.1 / +8.9 ps
     - 212.44 mW, 1.538%
     - 30 / 20 of 30 / 20, 100% / 100% (853 / 370)
   * - run64
     - gbn_slice (B0)
     - SIGNOFF PASS, 30 checks
     - +95.9 / +9.2 ps
     - 49.63 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100% (570 / 248)
   * - run65
     - gbn_rx (B0)
     - SIGNOFF PASS, 31 checks
     - +81.0 / +9.7 ps
     - 214.04 mW, 1.549%
     - 30 / 20 of 30 / 20, 100% / 100% (876 / 380)

The bench figures came out as in run50 to run53: 2.0 and 1.0 headers per cycle, 1.0000
under timer load (0.8813 in A0 and 0.8804 in B0 with every busy connection on one
``c[0]``), and a NAK latency of 10 cycles, 12 beside paired events.

The own scripts passed on A0 with the figures of run50 with run51 (flat timing +24.7 /
+7.9 ps with 22.3 ps of slew slack, combined IR drop 1.940%), and on B0 with those of
run52 with run53 (flat timing +46.7 / +9.2 ps with 1.5 ps of slew slack, combined IR drop
1.926%), the checks of case analysis and of rows and macro places against A0 included::

  func   SS           24.7         0.0      28.9        0.0  slew 0 pins over 320 ps (worst slack 22.3)  PASS
  PASS  worst of each level: 1.940% (at most 3.0%)
  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  PASS  worst of each level: 1.926% (at most 3.0%)
  own checks passed: 18 checks and self-tests
  PASS  func: 9 objects under case analysis, 0 driven by the netlist, 0 calls not read
  PASS  eco floorplan: die, core, 530 rows and 8 macros as in .../build/gbn_slice/6_final.odb
  PASS  eco floorplan: die, core, 691 rows and 7 macros as in .../build/gbn_rx/6_final.odb
  signoff: every step passed

The make ended at 05:39 with every step passed, after 1 hour 56 minutes.

A third assertion and a second sign-off
---------------------------------------

The checker's copy holds each timer's open, armed, tag and kind bits, but no assertion
held the event path to them: the event loop's own assertion that a stale event writes
nothing judges staleness on the state that the loop forwarded and by its own match, so
``stale_coalesce`` (a coalescing event matched on any tag) was caught by the testbench
alone. Since commit 791db4a the checker asserts that an event writes state, arms a timer
or builds a record exactly when its copy shows the timer live (``event_live_write``).
With the patch of ``stale_coalesce``, the new planted fault ``stale_coalesce_live``
fails it alone in test=review, and ``stale_coalesce`` itself still ends in the
testbench's mismatch. ``make planted`` at 791db4a failed all 31 faults as the test plan
gives, and ``event_live_write`` also fails beside ``expected_psn`` on
``event_header_forward``. The synthesised slice databases of A0 and B0 came out the same
byte for byte, first in scratch folders and then in the make below.

``make -j3 signoff NUM_CORES=4`` ran again in the same folder from 06:07, and no stage
of the flow ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run66
     - gbn_slice
     - SIGNOFF PASS, 29 checks
     - +87.0 / +7.9 ps
     - 49.27 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100% (550 / 239)
   * - run67
     - gbn_rx
     - SIGNOFF PASS, 30 checks
     - +70.1 / +8.9 ps
     - 212.44 mW, 1.538%
     - 30 / 20 of 30 / 20, 100% / 100% (853 / 370)
   * - run68
     - gbn_slice (B0)
     - SIGNOFF PASS, 30 checks
     - +95.9 / +9.2 ps
     - 49.63 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100% (570 / 248)
   * - run69
     - gbn_rx (B0)
     - SIGNOFF PASS, 31 checks
     - +81.0 / +9.7 ps
     - 214.04 mW, 1.549%
     - 30 / 20 of 30 / 20, 100% / 100% (876 / 380)

The bench gave the same figures as in run62 to run65, and ``lock`` passed in each run.
The own scripts passed on both designs with the same figures as before, and the make
ended at 08:12 with every step passed::

  func   SS           24.7         0.0      28.9        0.0  slew 0 pins over 320 ps (worst slack 22.3)  PASS
  PASS  worst of each level: 1.940% (at most 3.0%)
  func   SS           46.7         0.0      22.9        0.0  slew 0 pins over 320 ps (worst slack 1.5)  PASS
  PASS  worst of each level: 1.926% (at most 3.0%)
  own checks passed: 18 checks and self-tests
  signoff: every step passed

The signed-off B0 top, the database of run53 (the A0 top of run51 is in the README):

.. image:: images/top_run53_routed.png

What was not run
----------------

- No layout stage ran, so the layouts, pictures and flow figures are those of run50 to
  run53.
- The new clock tree script was run on the two slice placements and, within ``make``
  from synthesis, on the trial netlist below. No build of the frozen RTL has run it
  from synthesis.
- The two new assertions, like the others, run only in RTL bench runs.
- The trial slice with the named vector (a netlist that differs from the frozen one) was
  built with ``make gds-slice NUM_CORES=4`` in a scratch folder in 58 minutes, beside the
  sign-off. It routed with no violation and gave, by the flow's own report, +63.4 ps of
  setup at SS, +6.5 ps of hold at FF and 51.1% utilization. It was not signed off and is
  no deliverable.
- No clean-checkout ``make signoff`` was run at d740da0 or 791db4a.
