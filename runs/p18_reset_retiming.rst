Resets retimed into core_clk, and the tops laid out again
=========================================================

The core end of the register crossing had a request synchroniser that the crossing
reset cleared asynchronously, and the crossing reset asserted with ``reg_rst_n`` at any
point of a ``core_clk`` cycle. The register map forms ``start`` from that request with no
register between, and ``start`` feeds two endpoints at one edge: the enable of the
access registers' clock gate and the access state. A register reset just before the
edge that samples an access could let the state take ``start`` while the gate stayed
shut. The access registers still held the previous access, which was then performed
again. The core reset had the same form one level down: the flops of a slice's command
port took its assertion as a synchronous input, so ``ctl_done`` could rise while part of
``ctl_rdata`` was cleared, and the crossing, which ``core_rst_n`` does not reset,
acknowledged the read with that data.

Fix
---

Each reset synchroniser in ``core_clk`` is now followed by two flops without reset
(``gbn_edge_sync``), so the core reset and the crossing reset assert on an edge as well
as release on one (commit d867e1b). The request synchroniser has no reset, and its output
is ANDed with the retimed crossing reset. Lane ``ready`` and ``resp_valid`` are gated by
the raw reset, the synchroniser output and the retimed reset. The minimum reset lengths
stay at 2 ``core_clk`` and 2 ``reg_clk`` cycles (the gbn_rx specification, section
Resets, Minimum lengths). The slice's RTL is unchanged.

``make check-reset-split`` runs the case of the fault. It opens connection 5 at PSN 100,
sends PSN 100 to 109, starts a ``TICK`` read and asserts ``reg_rst_n`` 0.1 ns before the
sampling edge, then lets each ``core_clk`` endpoint whose input changes in that window
take its old or its new value at the edge, in all 16 combinations. On the RTL of 8b92362
(without the endpoints of the two new flops) the combination of the gate keeping its new
value 0 and the state its old value 1 failed::

  CONN[5] holds expected PSN 100 after the register reset, read 0001000200000064, reference 000100020a00006e
  record after PSN 110 is not an ACK: NAK conn 5 psn 000064 msn 000200 peer 00a5a5 class 1 echo 0

On the present RTL all 16 pass in 15 s. The self-test, which lets the request fall with
the register side's asynchronous reset, fails in the four combinations with the gate shut
and the state taking the access. Both run in CI.

The retimed reset is a flop without reset, so from a random start it holds any value for
the first two edges of the first reset. The first sign-off run of the A0 slice on this
RTL failed its gate-level runs from random starts and from all ones, 24 of 24, on an
assertion of the top's RTL that judged that state::

  FAIL  gatesim      0 of 24 items passed, 1064 s
  [2000] %Error: gbn_record_build.sv:72: Assertion failed in gbn_rx_tb.dut.u_record_build.config_port_shared

RTL runs from random starts fired four more assertions at 2 ns. The testbench now turns
the assertions off at time 0 and on at the fourth ``core_clk`` edge of the first reset
(commit 69c0a49).

Runs
----

The slices were built again from the frozen slice RTL, on a machine that held none of
the earlier builds, with ``make gds-slice views-slice b0-handoff-slice NUM_CORES=4``. The
A0 top was built with ``make handoff NUM_CORES=4`` and the B0 top with ``make
b0-handoff-top``, at eight threads (commit 5f0829d). Each level was then signed off with
``signoff run`` and ``--record``, which renewed its figures in runs/signoff.csv, in the
order that ``make signoff`` gives.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built
     - Verdict
     - Setup (SS) / hold (FF)
     - Power, IR drop
     - Mutants, coverage (lines / branches)
   * - run74
     - gbn_slice
     - 22:27 to 23:32, sign-off 00:21 to 00:51
     - SIGNOFF PASS, 28 checks
     - +87.0 / +7.9 ps
     - 49.28 mW, 0.402%
     - 30 / 20 of 30 / 20, 100% / 100% (550 / 239)
   * - run75
     - gbn_rx
     - 23:34 to 01:53, sign-off 01:53 to 02:39
     - SIGNOFF PASS, 29 checks
     - +52.0 / +6.2 ps
     - 212.53 mW, 1.539%
     - 30 / 20 of 30 / 20, 100% / 100% (856 / 370)
   * - run76
     - gbn_slice (B0)
     - 23:32 to 00:49, sign-off 01:07 to 01:50
     - SIGNOFF PASS, 29 checks
     - +95.9 / +9.2 ps
     - 49.59 mW, 0.377%
     - 30 / 20 of 30 / 20, 100% / 100% (570 / 248)
   * - run77
     - gbn_rx (B0)
     - 01:53 to 02:39 (eight threads), sign-off 02:42 to 03:45
     - SIGNOFF PASS, 30 checks
     - +54.3 / +8.3 ps
     - 213.85 mW, 1.548%
     - 30 / 20 of 30 / 20, 100% / 100% (879 / 380)

The slices came out with the figures of run50 and run52: the same standard-cell area
(3,272.7 and 3,396.5 um²), wire length, utilization and sign-off slacks. The slice's
synthesis database is 10,740,051 bytes, the size of run50's, and ``make`` kept it when
the top's RTL changed, so no slice stage was redone. Only the bench's figures moved. In
A0 the peak power window of test=workload starts at 76,575.4 ns instead of 80,750.4 ns,
and the slice's power in it is 49.28 mW against 49.27 mW. In B0 the window is where it
was, and the slice gives 49.59 mW against 49.63 mW.

Both tops were placed and routed again in the frozen floorplan. The A0 top's floorplan
script gave the frozen die, 308.448 x 169.290 um, and the B0 top took it from the A0 top
as before. The A0 top's routed repair needed its second round, which rerouted the whole
top for 14 cells::

  after round 1: slew violations 1, capacitance violations 0, slow setup 69.0 ps hold 20.2 ps, fast setup 272.4 ps hold 3.7 ps
  after round 2: slew violations 0, capacitance violations 0, slow setup 13.7 ps hold 19.9 ps, fast setup 270.7 ps hold 6.2 ps

The threshold swap of the cells on input paths then brought the worst setup path, from
``resp_ready`` into ``u_merge.path_free[7]``, to +53.1 ps in the flow and +52.0 ps at
sign-off. The B0 top needed one round.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 before (run51)
     - A0 (run75)
     - B0 before (run53)
     - B0 (run77)
   * - top cells at synthesis (sign-off count)
     - 7,389
     - 7,357
     - 7,447
     - 7,452
   * - top standard-cell area (routed, flow)
     - 1,563.3 um²
     - 1,584.7 um²
     - 1,602.2 um²
     - 1,569.2 um²
   * - setup (SS) / hold (FF), sign-off
     - +70.1 / +8.9 ps
     - +52.0 / +6.2 ps
     - +81.0 / +9.7 ps
     - +54.3 / +8.3 ps
   * - power, whole design
     - 212.44 mW
     - 212.53 mW
     - 214.04 mW
     - 213.85 mW
   * - flat timing, func SS setup / FF hold
     - +24.7 / +7.9 ps
     - +10.4 / +6.2 ps, slew 368.8 ps over 320
     - +46.7 / +9.2 ps
     - +60.4 / +8.8 ps, slew 318.8 ps
   * - combined IR drop
     - 1.940%
     - 1.940%
     - 1.926%
     - 1.925%

The layout pictures of the routed tops:

.. image:: images/top_run75_routed.png

.. image:: images/top_run77_routed.png


Flat timing
-----------

The project's flat timing, with each slice instance as its routed netlist and
parasitics, passes setup and hold on A0 (+10.4 ps at SS, +6.2 ps at FF) but fails on
slew at two slice pins, at SS in both modes::

  u_slice0/input2127/A                  320.0  368.8  -48.8 (VIOLATED)
  u_slice3/hold2384/A                   320.0  320.0   -0.0 (VIOLATED)

The first is on ``net3401``, which the top buffer ``wire3409`` (BUFx2_ASAP7_75t_L) drives
along the row into slices 0 to 2. The top sees the slice pin with the load of the slice's
first cell only, and the slice's own wire behind the pin adds the rest. The second is on
``nak_retry_ticks[0]`` from the inverter ``_06297_`` (INVx2_ASAP7_75t_R). Swaps tried in a
flat session at SS:

.. list-table::
   :header-rows: 1

   * - Swap
     - ``u_slice0/input2127/A``
     - ``u_slice3/hold2384/A``
   * - none
     - 368.8 ps
     - 320.0 ps
   * - ``wire3409`` to BUFx2_ASAP7_75t_SL
     - 344.5 ps
     - 320.0 ps
   * - ``wire3409`` to BUFx4_ASAP7_75t_L
     - 296.8 ps
     - 320.0 ps
   * - ``_06297_`` to INVx2_ASAP7_75t_L
     - 368.8 ps
     - 272.3 ps

A flavour swap keeps the footprint and needs no routing, but it clears only the second
pin. The BUFx4 is two sites wider, so it needs a routed ECO, and the top's routed repair
reroutes every signal net for a changed cell, since detailed routing over kept wires
failed there before. A new A0 top database would also redo the B0 top, whose floorplan
stage reads it. That did not fit in the time left, so the miss stands in signoff/pending
(item a0-flat-slew) and A0 is not signed off. The B0 top passes flat timing with no
swap: +60.4 ps at SS, +8.8 ps at FF, and 318.8 ps of slew at worst.

The project's own scripts on B0 passed, 18 checks and self-tests::

  func   SS           60.4         0.0      27.0        0.0  slew 0 pins over 320 ps (worst slack 1.2)  PASS
  func   FF          252.1         0.0       8.8        0.0  slew 0 pins over 320 ps (worst slack 2.3)  PASS
  PASS  worst of each level: 1.925% (at most 3.0%)
  own checks passed: 18 checks and self-tests

The case analysis check of B0's SDCs and the check of B0's rows and macro places against
A0, with their self-tests, passed as well. On A0 every check and self-test passed but flat timing, with 1.940% of combined IR drop
and 4.08% SLVT cells.

What was not run
----------------

- No single ``make -j3 signoff`` was run on this commit. The levels were built by their
  flow targets and signed off by hand, in the order of ``make signoff``, with
  ``--record``, so the record check compared nothing in these runs.
- The A0 slice's first sign-off on this RTL (before the bench fix) is not in the table.
  Its layout is the same, and only its gate-level runs failed.
- The ECO on ``wire3409`` was not run.
