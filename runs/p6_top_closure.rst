Top clock tree, grid and routed repair
======================================

Runs run16 to run19, after the first full pass. They take up the misses of run15's
top sign-off: the lane registers' clock, the supply of the rows next to the slices and
the drop at the slices, the slew of long top nets, the slices' scan inputs, and the
four-state simulation that Icarus could not build.

Two RTL changes
---------------

Both have a report as their reason. Icarus rejects a bit select after a variable index
in a continuous assignment (``entry_age[read_pointer][5]``), so the four-state
simulation could not run; the head's age is now read through a signal of its own. The
equivalence and RTL checks of run15 failed on the macros, because the flow cut the
slices' scan inputs off the ``scan_in`` ports and fed them from the top's flops. The
stitch now keeps each slice's scan input on its port as the RTL joins it, and the top's
flops follow the slice chain, ending on ``scan_out``. The timing-driven placer buffers
the long port net, so the stitch checks the slice pin's source through buffers.

Synthesis then gave 17,351 slice cells instead of 17,293, and the floorplan, which
sized the outline from the cell area, grew the core by three sites (run16, 61.452 um
wide, SIGNOFF PASS at +105.2 ps setup and +7.9 ps hold). The outline is frozen, so the
core width is now set to the frozen 60.210 um, and run18 repeated the slice in it
(50.8% routed utilization).

Lane band clock
---------------

Run15's tree builder reached the 101 lane registers from a node in the merge band,
150 um away across the slice row, 160 ps after the mean. Probes of the clock tree step
on run15's placement, each timed on estimated wires at SS (late) and FF (early):

.. list-table::
   :header-rows: 1

   * - Probe
     - Lane registers (ps)
     - Other registers (ps)
     - Worst clock-pin slew (ps)
   * - run15's tree
     - 411 / 245
     - 333 (301 to 375) / 185
     - 75 (``u_reg_map``)
   * - lane buffer at the port, left to the builder
     - 406 / 239
     - 423 (394 to 454) / 234
     -
   * - lane tree of its own, no delay
     - 98 / 51
     - 345 / 190
     - 75
   * - and obstruction handling off
     - 148 / 67
     - 325 (310 to 348) / 171
     - 80 (a queue bank's slot gate)
   * - and delay buffers ahead of the lane root
     - 316 / 154
     - 321 (309 to 347) / 168
     - 86
   * - and branches buffered every 60 um (the flow)
     - 296 / 144
     - 302 (289 to 324) / 158
     - 29

Left to the builder, a buffer at the port made every register 90 ps later, since the
builder balanced the whole tree to the lane branch. With obstruction handling on, the
builder put every buffer of the merge band in the core's bottom row, up to 80 um from
its registers: it appears to take the hull of the slices and macros as one obstruction.
A second ``clock_tree_synthesis`` call for the lane net alone stopped with CTS-0065, so
the lane tree is built by the script. ``repair_clock_nets`` on the long branches fixed
the slot gate's slew but spread the other registers over 125 ps, and
``-distance_between_buffers 60`` did both.

Run17 (top on run16's views) had the lane registers at 299.6 ps against 308.3 ps after
the tree. A sign-off run of the clocks, slack, electrical, ir, equiv, rtl and crossings
checks on it::

  fail port_skew/func/SS/core_clk: 0.065012 ns (at most 0.0625), u_merge.path_free[6]$_SDFF_PN0_/CLK at 0.2433, mean 0.3083; 6 of 225 port registers over
  fail port_skew/func/FF/core_clk: 0.062973 ns (at most 0.0625), u_lanes.credit[1][3]$_SDFF_PN0_/CLK at 0.1427, mean 0.2057; 16 of 225 port registers over
  fail drop/VDD: 78.198 % (at most 2), 547 mV at clkbuf_0_u_out_queue.g_buffer[0].entry_clk (253.044, 15.93)
  fail slew/func/SS: 101 pins over; worst _10088_/Y 0.5314 ns (at most 0.32)

Hold (+8.2 ps), clock slew (31.8 ps at TT), equivalence and the RTL check passed. The
port skew had moved from the lane registers to the ungated registers of the merge band.
Routed and extracted, the registers behind clock gates averaged 351 ps, the ungated ones
289 and the lane band 289, where the tree step's estimate had 332, 316 and 311. The
repair stage on the routed top now measures the three groups on extracted parasitics
and puts delay buffers at the clock port ahead of the ungated branch and the lane tree
until their means meet the gated one.

Rows beside the slices
----------------------

The grid stops its M5 straps one rail short of a macro's halo, because a via on the
rail at the halo's edge would reach into it. That rail is the edge of the rows above
and below the slices, so their cells had no supply: run15's slice clock buffers read
57.9% on the lane band's edge rail (164.97 um). A halo two rows shorter in y reaches that
rail, but the rows follow the instance halo too, and in run17 they grew by two rows to
the new edge, whose rail again had no via (78.2% at 15.93 um). The floorplan now cuts the
rows at the full halo and shortens the halo for the grid after that.

The 3.3% at the slices comes from how the IR analysis joins a macro. A netlist written
by ``write_pg_spice`` on run15's database shows one node for each supply strap of a
slice, at the strap's middle, tied to the slice's single current node, so all 67 mA of
a rail enter at the slice's mid-height. Splitting each strap into 27 pieces in a scratch
copy brought the figure from 23.4 to 1.3 mV, which confirms it. Grid variants rebuilt on
that copy (drop at the slices, VDD / VSS):

.. list-table::
   :header-rows: 1

   * - Grid
     - Slices (mV)
     - Merge band (mV)
   * - run15
     - 23.3 / 23.4
     - 244.7 / 1.6 (the unsupplied rail)
   * - halo two rows shorter in y
     - 23.3 / 23.4
     - 2.1 / 1.6
   * - and M6 pitch 2.7 um
     - 11.7 / 8.6
     - 2.0 / 1.6
   * - and one M6 pair centred on the slices' mid-height
     - 10.5 / 10.3
     - 2.6 / 2.0
   * - and M7 at 5.4 um pitch, 0.288 um wide
     - 6.1 / 6.1
     - 2.5 / 1.9

The flow takes the centred pair, which costs no track, and keeps the M7 pitch.

Slew of the top's nets
----------------------

The nets that broke the slew limit in run15 and run17 run from one inverter to all four
slices (``ctl_data``, ``hdr1_psn``, ``nak_sent_tag``), about 250 um. The global route
stage routes the top again in full after its repair, and those routes came out slower
than the incremental ones that the repair saw. The stage now repairs slew with a 15%
margin, and again after the hold buffers have loaded their nets: run19 left 3 pins over
at global route, against 81 in run17.

A new stage repairs the routed top on extracted parasitics at both corners, with the
other cells locked while the new and resized ones are legalized. Removing only the
changed nets' wires left the detailed router reading zero-length segments of the routed
database (432,245 markers on run15's top, then a connectivity error), so every signal
wire is removed and the top is routed again along its guides. On run15's database two
rounds took the slew misses from 103 to 3 and hold at FF from -101.0 to +10.1 ps, with
setup at SS at -1.0 ps, 78 minutes at three threads.

Run19
-----

Run19 is the top from synthesis against run18's views with all of the above. The
outline came out at the frozen 302.184 x 169.290 um. Global routing left 3 pins over
the slew limit. At the repair stage on the routed top, the clock balance measured the
ungated registers at 282.4 ps and the lane band at 287.9 ps against 300.6 ps behind the
clock gates, and put two and one delay buffers at the port. Its figures (worst over all
path groups):

.. list-table::
   :header-rows: 1

   * - Repair stage
     - Slew misses
     - SS setup / hold (ps)
     - FF setup / hold (ps)
   * - routed, before repair
     - 21
     - +77.7 / +26.6
     - +292.2 / +6.0
   * - after round 1
     - 2
     - +71.7 / +29.3
     - +277.5 / -0.6
   * - after round 2
     - 3
     - +72.3 / +31.2
     - +278.3 / +7.2

A first sign-off run of this database (stopped once these were clear) passed port skew,
clock slew, hold, IR drop, equivalence and the RTL check, and failed on three more
things. The repair stage wrote its database after extracting parasitics, which drops
the router's patches, so the routing check found 7,047 M2 minimum-area markers and
corner spacing on M2 to M6 (``final.tcl`` already writes ahead of extraction); it now
writes after each detailed route. Three drivers stayed over the slew limit by up to
6 ps; a stage after the repair moves such drivers to the next faster threshold flavour
of the same cell, which changes no wire. And the structure check found two drivers on
``scan_out[4]`` to ``scan_out[7]``::

  fail drivers: 4 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[4], scan_out[5], scan_out[6], scan_out[7]

When the stitch moved a ``scan_out`` port to the end of its chain, the net it left kept
the port's name, and the netlist writer wrote that net as the port. The same stage
renames such nets. The repair stage was then run again from the routed database.

The full sign-off run of run19 (``signoff run signoff/gbn_rx.toml -j 12 --record``,
flow of commit 3031992, run18's slice views) gives SIGNOFF PASS with 29 checks passed::

  setup_slack_ns=0.074985 hold_slack_ns=0.007212 port_skew_ns 0.0377 clock_slew_ps 28.1
  drop/VDD 1.4964 % (at most 2), 10.5 mV at u_slice1 (94.548, 90.18)
  drop/VSS 1.4649 % (at most 2), 10.3 mV at u_slice3 (221.238, 90.18)
  synth_cells=7349 die_area_um2=51157 cell_area_um2=1513.5 power_mw=201.75

The slice's run (run18, ``signoff run signoff/gbn_slice.toml -j 6 --record``) gives
SIGNOFF PASS with setup +155.3 ps at SS, hold +5.9 ps at FF and 0.44% IR drop. The
project's own scripts, run on these two results:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - all eleven chains pass (two in the slice, nine at the top)
   * - four-state simulation
     - no unknown control output, RTL and synthesised netlists of both levels
   * - utilization
     - 50.80% of the slice
   * - SLVT share
     - 4.83% slice, 6.84% top alone, 5.04% overall
   * - flat timing
     - setup +49.3 ps at SS, hold +5.9 ps at FF, both modes
   * - combined IR drop
     - VDD 0.21% + 1.50% = 1.70%, VSS 0.44% + 1.46% = 1.90%; the worst rail of each
       level added, 0.44% + 1.50% = 1.94% (1.936%)
   * - clock tree
     - no clock-path limit in the SDC; worst clock slew 154.6 ps at SS, at the top's root
       buffer input, and 60.5 ps in the slice

.. image:: images/top_run19_routed.png
   :width: 500

.. image:: images/slice_run18_routed.png
   :width: 150

Not run
-------

The antenna check has no rules to apply in this kit. The bench was not rerun on the
netlists of run19 outside the sign-off run. The repair stage routes every signal net
again in each round (about 15 minutes at ten threads), because the incremental route
failed on the routed database. The M7 change of the grid study was not taken. The lane
tree's delay chain and the clock balance buffers are sized on the slow corner only.
