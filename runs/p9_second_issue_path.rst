Second issue path and the second freeze
=======================================

Runs run29 to run31, and the bench runs that decided the change. The specification's
limits gained a goal that the signed-off design missed: one slice offered one header per
cycle over its 512 connections, with every ACK coming by coalescing timer, must accept
at least 0.99 header per cycle. test=timers measures it as the limits define it (count
15, one-tick timers, prescaler at its reset value, a window of 20,480 cycles from the
slice's first ACK by timer)::

  FIGURE slice_headers_per_cycle_timers 0.7857
  fail bench_slice_headers_per_cycle_timers: 0.7857 (at least 0.99)

That was commit 02fe73f. Each lapsed timer took an issue slot of its own, and the scan
finds up to a quarter of an event per cycle, so about a fifth of the slots went to
events. The fix is a second issue path in the slice. A timer event issues beside a
header whose ``c[0]`` differs, so the two share no state macro, acknowledgment macro or
timer RAM, and a narrow event loop judges it beside the header loop. The gbn_rx
specification, section Issue, describes it.

Bench
-----

The bench runs through ``signoff run --only design,bench`` on the merged RTL and bench,
before the checker of the state table was added (its runs are in the test plan).

.. list-table::
   :header-rows: 1

   * - Figure
     - 02fe73f
     - Second issue path
   * - headers per cycle, both lanes (test=workload, timers running)
     - 2.0
     - 2.0
   * - headers per cycle, one connection back to back
     - 1.0
     - 1.0
   * - headers per cycle in one slice under timer load
     - 0.7857
     - 1.0000
   * - the same over the 256 connections of one ``c[0]``, which cannot pair
     - not measured
     - 0.8821
   * - NAK latency, quiet slice / beside timer events (80 probes)
     - 10 / not measured
     - 10 / 12
   * - longest wait of a packet for its ACK under timer load
     - 2517 cycles
     - 2294 cycles

A NAK beside paired events leaves at edge 12 at worst, which the pairing rule allows
(an event that builds a record pairs only while the record queue is empty and at most
one other such event is in flight). The slice with every busy connection on one
``c[0]`` gives 0.8821, above the 0.8 that the first estimate gave, because the scan
reads that RAM once every eight cycles. The bench of the sign-off runs, with the later
tests, gives 0.8813 and a longest wait of 2315 cycles (run50 to run53).

Size and tracker
----------------

Synthesis gave 22,157 cells with 48 tracker entries and 20,054 with 16, against 17,359
before the change (``make synth-slice``). 16 is the setting in the accepted range that
brings the slice nearest the planned 20,000 cells. With 16 entries test=backpressure
defers 36 of the 52 NAKs that it holds in each slice, against 4 of 52 with 48. Once the
checker of the state table is instantiated, synthesis maps the slice to 20,015 cells,
since ABC lands differently although no cell of the checker is kept.

Outline
-------

run29 routed the new slice in an outline derived from its synthesised area (core 63.666
x 143.100 um) with 16 tracker entries: 3,265.9 um² of standard cells, 48.9% of the core
less the macros, no overflow, no router marker, +147.9 ps setup at SS and +7.7 ps hold at
FF (the flow's own figures, worst path from the ``core_rst_n`` port). At that area 51%
needs a core 61.776 um wide, which is now frozen in flow/slice.mk. run30 routed the slice
in that outline at 3,273.0 um², 51.1%. The top's floorplan derives its die from the
slice's width, 308.448 x 169.290 um.

.. list-table::
   :header-rows: 1

   * - Run
     - Core (um)
     - Cells at synthesis
     - Utilization
     - Setup SS / hold FF (flow)
     - DRC
   * - run29
     - 63.666 x 143.100
     - 20,054
     - 48.9%
     - +147.9 / +7.7 ps
     - 0
   * - run30
     - 61.776 x 143.100
     - 20,054
     - 51.1%
     - +153.0 / +5.7 ps
     - 0

The loop's own paths in run30, at SS on the routed database with the flow's parasitics:

.. list-table::
   :header-rows: 1

   * - Path
     - Slack
   * - header loop register to itself (forward select, compare, next state)
     - +356.5 ps
   * - header loop register to the timer RAM's inputs
     - +290.0 ps
   * - event loop register to itself
     - +426.8 ps
   * - worst register to register in the slice (timer scan to event queue age)
     - +284.7 ps

At placement, with 48 entries and ideal clocks, the header loop had +317.3 ps, so the
compare kept its margin as the review of the change expected: it takes no input from
the event path.

.. image:: images/slice_run30_routed.png
   :width: 200

Sign-off of run30
-----------------

``signoff run signoff/gbn_slice.toml`` on run30 gave SIGNOFF FAIL with 24 checks
passed, among them slack in every mode and corner, equivalence, LVS, DRC, the grid, IR
drop, gate-level simulation, coverage and mutants. Three failed::

  fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": rec_tag[4], rec_tag[5]
  fail slew/func/SS: 8 pins over; worst _35100_/A 0.4996 ns (at most 0.32), _35103_/A 0.4864 ns (at most 0.32)
  fail listed: 2 figures are not in runs/signoff.csv (--record writes them): ...

The tracker tag has six bits for up to 48 entries, and with 16 its two upper bits are
0. They are now listed with that reason. The slew fault is one ``TIELOx1`` driving 44
loads, the status bits of both acknowledgment macros' write data (32 macro pins) and 12
buffers, at 193 fF. The top already gave each constant load a tie cell of its own after
global placement, and the slice now does the same. The record check fails because
runs/signoff.csv still holds the first design's figures. It is rewritten once the new
design signs off.

run31
-----

run31 is the slice of the frozen RTL in the frozen outline, with the state table's
checker instantiated (20,015 cells at synthesis) and a tie cell for each constant load.
It routed in 55 minutes at four threads with no overflow and no router marker:

.. list-table::
   :header-rows: 1

   * - Figure
     - run30
     - run31
   * - cells at synthesis
     - 20,054
     - 20,015
   * - standard-cell area, utilization
     - 3,273.0 um², 51.1%
     - 3,267.9 um², 51.0%
   * - worst setup SS / hold FF (flow)
     - +153.0 / +5.7 ps
     - +50.1 / +4.5 ps
   * - header loop register to itself
     - +356.5 ps
     - +331.1 ps
   * - event loop register to the timer RAM
     - 
     - +304.7 ps
   * - worst register to register
     - +284.7 ps
     - +241.6 ps

The worst setup path of run31 runs from the ``core_rst_n`` port (500 ps input budget)
through the reset fan-out to a clock gate of the timer write buffer. The different
netlist that the checker's instance leaves after ABC placed that fan-out less well than
in run30.

``signoff run signoff/gbn_slice.toml`` on run31 passed 27 checks, among them structure
and electrical, which had failed on run30, slack in every mode and corner (setup +51.7 ps
at SS, hold +4.5 ps at FF), goals (the frozen ``die_area_um2``), gate-level simulation,
IR drop, DRC, LVS and mutants. It failed only ``record``::

  fail setup_slack_ns: 0.051694, recorded as 0.15531 (within 0.025)

runs/signoff.csv still held run18's figures for the slice. They were written again from
run31 (``--only size,placement,routing,constrained,bench --record`` and ``--only
slack,power --record``), and a second full run on run31 compared them: SIGNOFF PASS, with every check passed or not applicable.

.. image:: images/slice_run31_routed.png
   :width: 200

What was not run
----------------

The top was not placed or routed for the new slice, so A0 has no top layout, and B0
(rebased onto the new A0) was synthesised but not placed. The flat timing, the
combined IR drop and the other own scripts need both levels and were not run. No
``make signoff`` has run on this RTL.

Workload for power
------------------

The slice's sign-off power and IR drop take their activity from one bench run, counted
on ``u_slice0`` of the top's bench over the whole run. To see whether test=workload is
the busiest run for that figure, we ran the sign-off command's power and IR steps
(``--only lock,design,bench,power,ir``) on run31's slice, with ``[power]`` set to seven
of the bench's runs in a scratch copy of the slice configuration. Every run annotated
100% of the pins and passed. Internal, switching and leakage power include the macros'
Liberty figures, and the total adds the 11 mW of macro estimates on top. Headers and
records are counted at the slice's ports over the same time as the power.

.. list-table::
   :header-rows: 1

   * - Power run on run31's slice with
     - Total
     - Internal / switching / leakage
     - Standard cells
     - IR drop (VSS)
     - Headers in / records out of slice 0, per cycle
   * - test=random
     - 46.97 mW
     - 33.25 / 1.66 / 1.06 mW
     - 4.80 mW
     - 0.374%, 2.62 mV
     - 0.136 / 0.048
   * - test=workload
     - 46.94 mW
     - 33.22 / 1.67 / 1.06 mW
     - 4.77 mW
     - 0.373%, 2.61 mV
     - 0.071 / 0.012
   * - test=timers
     - 46.83 mW
     - 33.19 / 1.59 / 1.06 mW
     - 4.67 mW
     - 0.373%, 2.61 mV
     - 0.002 / 0.0003
   * - test=review
     - 46.79 mW
     - 33.17 / 1.56 / 1.06 mW
     - 4.62 mW
     - 0.372%, 2.61 mV
     - 0.061 / 0.031
   * - test=backpressure
     - 46.71 mW
     - 33.12 / 1.53 / 1.06 mW
     - 4.54 mW
     - 0.370%, 2.59 mV
     - 0.035 / 0.010
   * - test=connections
     - 46.67 mW
     - 33.11 / 1.51 / 1.06 mW
     - 4.51 mW
     - 0.373%, 2.61 mV
     - 0.063 / 0.022
   * - test=lanes
     - 46.63 mW
     - 33.08 / 1.49 / 1.06 mW
     - 4.46 mW
     - 0.370%, 2.59 mV
     - 0.032 / 0.030
   * - test=workload, two-lane window only
     - 48.23 mW
     - 33.76 / 2.41 / 1.06 mW
     - 6.01 mW
     - 0.380%, 2.66 mV
     - 0.500 / 0.085
   * - test=connections, slice 0 saturated only
     - 46.50 mW
     - 33.08 / 1.36 / 1.06 mW
     - 4.32 mW
     - 0.368%, 2.58 mV
     - 0.996 / 0.067

The test=workload run repeats run31's sign-off figure (46.94 mW). The whole runs lie
within 0.34 mW of each other, because 42.17 mW of each figure is the eight macros, whose
Liberty power is clock power that hardly moves with the workload, and about 2.1 mW is
the clock tree. test=random comes out 0.02 mW (0.05%) above test=workload, which is no
reason to move sign-off off the sustained workload, so ``[power]`` keeps test=workload
at both levels.

test=workload does not have every kind of activity in slice 0. The top's lanes run full
at 2.0 headers per cycle, but the run puts slices 0 and 2 on lane 0 and slices 1 and 3
on lane 1, so ``hdr1_valid`` of slice 0 never rises, and slice 0 takes 0.5 header per
cycle during the 2,000-cycle window and 0.071 over the whole run. Records flow, ACKs by
count at 0.085 per cycle from slice 0 in that window. The coalescing timers are armed
but cannot lapse while traffic runs, so they lapse only for the packets left pending at
the end of each phase, and one NAK probe per slice is the only NAK. No run puts all
three into slice 0. The timer load of test=timers (one header per cycle, lanes
alternating, every ACK by timer) runs in slice 2, so slice 0 is almost idle in that run.

The last two rows count a window of the run instead of the whole run. The windows' ends
were found on a copy of the bench that printed them (6,565 to 9,065 ns for
test=workload, 266,370 to 283,683 ns for test=connections). The two-lane window gives
1.3 mW (2.7%) more than the whole run and 0.007 percentage points more IR drop, against
the 1% limit. Slice 0 at one header per cycle on one connection at a time, with twelve
timer ACKs near the end, gives less than any whole run, since one connection keeps the
table addresses and most of the data still. We left ``[power]`` without a window,
because the committed bench prints no figure that marks one and a fixed time would move
with any change to the bench.

Not run here: the top's power and IR drop (it has no layout of this design), B0, and the
five other bench runs (registers, wrap and the three reset runs). ``lock`` compared
nothing (not applicable) in the checkout that they ran from. Glitch power is left out
and the macro figures are estimates, as in every sign-off power figure.
