Top floorplan, clock tree and the first global route
====================================================

Runs run05 (top floorplan and placement), run06 (top clock tree) and run07 (top global
route), NUM_CORES = 4, flow SDC, slice views noted below. The flow scripts are those of
the commit that carries this record.

Floorplan (run05)
-----------------

The first top (run04) had a 228 x 205 um die with most of its spare area east of the
macros, and global placement stopped at 15% overflow with cells over the configuration
macro. The floorplan is now drawn from the data flow: the four slices in one row with
2.16 um channels, a lane band of six rows along the north edge, a merge band of four
rows under the row, the macro stack flush east (configuration macro R270 with its pins
north, over the two queue banks turned with their pins south), and the register port,
landing buffers, merge, record build and output queue in the region west of the stack.
Each band is its halos plus the rows that its logic needs at 60%. Hard blockages lie
over every macro. The floorplan check now holds the top to an outline rule in place of
the slice's 51% window: no band may exceed its halos plus the rows its cells need at
70%, plus four rows.

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - WNS (ps)
     - Hold, ideal (ps)
     - Die (um)
     - Outcome
   * - P1
     - bands sized per logic
     - 
     - 
     - 228.1 x 195.75
     - global placement diverged (GPL-0305) at 14% overflow
   * - P2
     - stop at 30%, move 237 cells off the macros, stop at 15%
     - +11.6
     - -4.6
     - 228.1 x 195.75
     - merge band 5.94 um against 5.40 allowed
   * - P3
     - merge band at four rows
     - +221.7
     - -4.5
     - 228.1 x 193.05
     - outline check passes
   * - P5
     - slice views from the slice's clock tree, tie cells split
     - +23.7
     - +7.3
     - 234.79 x 193.59
     - outline check passes, utilization 25.3%

Placed cell area in P5 is 1,356 um2 for 8,445 cells. Utilization is fixed by the slice row
and the macro stack, not by the top's logic, so the 51% rule of the slice does not apply.

Clock tree (run06)
------------------

The slice views of the placed slice load their clock pin with 927 fF, which put the
slice clock pins at 514 ps and ran hold repair out of buffers (RSZ-0060). From P4 on,
the views were written from the slice's clock-tree database (clock pin 19.9 fF,
insertion 177 to 272 ps). Those views are not the slice's hand-off views, so the figures
below are estimates. The SRAM clock pins hang on an early tree net, a trunk buffer drives
one buffer per slice, and hold repair needed `-max_buffer_percent 40` (about 2,000 hold
buffers, mostly on scan links).

After the tree (C10): WNS -55.7 ps (TNS -2.70 ns), all on scan_en into the reg_clk flops'
scan-enable pins, where the crossing bound of 1,250 ps from core_clk to reg_clk also
catches scan_en; core_clk paths at +102 ps; hold +16.2 ps at FF and +49.1 ps at SS;
worst clock-pin slew 93.5 ps at SS (TT not measured; sign-off's limit is 60 ps at TT);
81 slew violations of about 400 ps against 320 ps on the lane registers' outputs, which
fan out to all four slices.

Global route (run07)
--------------------

Global routing stopped in pin access::

  [ERROR DRT-0073] No access point for u_config_ram.u_macro/rd_out[0] (fakeram7_2048x39).
  [ERROR DRT-0073] No access point for u_queue_bank0.u_macro/rd_out[0] (fakeram_256x128).

Each macro's M4 supply stripe starts 48 nm inside the pin edge. On a macro turned on its
side M4 runs along that edge, so such a pin can only be reached by a via to M5, whose M4
cover comes within 24 nm of the 96 nm stripe, against 72 nm required from wide metal.
About a quarter of the bank pins and many configuration read-data pins are affected.
Moving the macros by 12 to 48 nm, other turned orientations, removing halos and
blockages, and via-in-pin all failed. With these LEFs the turned top macros cannot be
routed, so the top floorplan must stand them upright.

A trial without pin access (in a scratch folder) ended with 7,621 overflow after five
iterations, 6,659 of it on M6, in a column at x 60 to 100 um, y 0 to 80 um: the east edge
of the region west of the stack, through which every record, register read-back and
bank 1 data wire passes::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M6              491867        149930           30.48%            11 /  0 / 6659
  Total          2161260        465217           21.53%            21 /  5 / 7621

Detailed routing was not started. Both findings go into the next top floorplan: upright
top macros, and the top logic spread along the macros' pin edges instead of one region.

.. image:: images/top_run05_placed.png
   :width: 400
