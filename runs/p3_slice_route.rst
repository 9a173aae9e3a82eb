Slice to GDS and its first sign-off run
=======================================

Runs run08 (slice placement of commit e5b754d's RTL) and run09 (the slice from
placement to GDS and a full sign-off run, on the RTL of commit def51eb, that is before
the event-age and write-buffer change). NUM_CORES = 4.

Placement of the changed RTL (run08)
------------------------------------

The RTL with per-entry event ages and the write buffer's slot claim placed at
+221.1 ps (SS, OCV, uncertainty), hold +11.7 ps with ideal clocks, 48.0% utilization,
17,341 cells without taps and macros, 8.0% SLVT. Synthesis gave 17,301 cells.

Clock tree, routing and GDS (run09)
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Change
     - Stage
     - SS setup (ps)
     - Hold SS / FF (ps)
     - Utilization
   * - 1
     - RTL of def51eb, 48 tracker entries
     - placed, ideal clock
     - +233.8
     - +11.9 / 
     - 48.2%
   * - 2
     - clock tree, stock settings
     - stopped: CTS-0118, no layout for the dummy-load inverter
     - 
     - 
     - 
   * - 3
     - ``-dont_use_dummy_load``, 10 ps hold margin
     - clock tree
     - +77.5
     - +21.6 / +4.5
     - 54.8%
   * - 4
     - BUFx8, x12f and x16f tree, clusters 8 / 15 um, a buffer for each macro's clock pin, 6 ps margin
     - clock tree
     - +85.1
     - +20.7 / +6.0
     - 53.7%
   * - 4
     - global route of step 4
     - stopped, not converging
     - 
     - 
     - 
   * - 5
     - scan chain order fixed
     - clock tree
     - +82.2
     - +17.0 / -0.1
     - 54.5%
   * - 6
     - HB delay cells for hold repair only (1,532 in place of about 2,000 buffers)
     - clock tree
     - +81.7
     - +19.2 / +3.9
     - 54.1%
   * - 7
     - global route with repair, overflow 0
     - global route
     - +67.2
     - +23.0 / +6.0
     - 54.3%
   * - 8
     - detailed routing, 64 iterations, 75 min
     - routed, 2 markers
     - 
     - 
     - 
   * - 9
     - fill, extraction, GDS, views
     - final
     - +67.1
     - +21.6 / +4.1
     - 54.3%

Global routing of step 4 overflowed by 105,587 and did not converge. Its demand was
vertical across the whole slice (M3 at 135%, M5 at 93%, M2 at 61%, M4 at 44%), and the
nets' spans added up to 222,000 um vertical against 44,000 um horizontal, almost all of
it scan links about 120 um long. Wider outlines (62.1 and 68.0 um) and smaller layer
adjustments still overflowed. The stitch script's serpentine sort had its two keys in
the wrong order, so chains zigzagged over the full slice height. With the fix, total
wirelength fell from 380,000 to 170,000 um and global routing finished with no
overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              141732         56302           39.72%             0 /  0 /  0
  M3              196290        100479           51.19%             0 /  0 /  0
  M4              152903         40275           26.34%             0 /  0 /  0
  M5              140544         28148           20.03%             0 /  0 /  0
  Total           631469        225204           35.66%             0 /  0 /  0

Detailed routing went from 6,917 violations to 2 in 64 iterations. The worst setup path
after routing is the core_rst_n input into a clock gate's enable, +67.1 ps at SS; the
worst hold is +4.1 ps at FF.

Sign-off (run09)
----------------

``signoff run signoff/gbn_slice.toml -j 4`` gave SIGNOFF FAIL with 23 checks passed,
among them bench, coverage (100% of lines and branches at this level), gatesim, equiv,
rtl, structure, crossings, placement, macros, grid, drc, lvs, corners, parasitics,
slack, clocks, electrical, sdc, constrained and exceptions. Figures::

  setup_slack_func_SS_ns 0.070   hold_slack_func_FF_ns 0.004
  setup_slack_shift_SS_ns 8.820  hold_slack_shift_FF_ns 0.004
  clock_slew_ps 21.0   clock_skew_ns 0.046   port_skew_ns 0.022
  synth_cells 16896   placed_cells 19132   cell_area_um2 2962.8
  die_area_um2 8359.3 (56.808 x 147.15 um)   router_violations 2   drc_violations 0

The failures and what followed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure and cause
     - Fix
   * - routing
     - 2 Metal_Spacing markers on M4 at (8.934, 44.184) and (47.883, 44.184) um: read_data[0]
       of u_state_bank1 and u_state_bank3 lies on the macro's bottom edge, which touched the
       timer RAM below
     - open: stacking the macros 0.48 um apart (run10) broke detailed placement (below)
   * - power, ir
     - the workload was named without its seed, so the run could not be found
     - named ``test=workload,seed=1``; in a scratch copy with that line, power was 46.65 mW
       and the drop 0.22% on VDD and 0.43% on VSS (limit 1%), an estimate since the macros
       have typical views only
   * - mutants
     - 21 of 30 caught over all modules (bar 26)
     - better tests: 27 of 30 with the bench of commit 736fd5e
   * - record
     - runs/signoff.csv had no row for gbn_slice
     - open until a sign-off run of the current RTL is recorded

Utilization by the specification's definition was 54.3% (3,001.4 um2 over 7,959.6 um2
of core less 2,435.5 um2 of macros), against the 51% that A0 must sit at. The
standard-cell area grew by 1.17 from the synthesised and scan-swapped netlist to the
routed slice, not the 1.10 the floorplan assumed, so the growth factor is now 1.17. The
FF hold margin of 4.1 ps is less than the 4 to 6 ps that hold is known to lose when the
slice is timed flat in the top, which the flat timing script will show.

.. image:: images/slice_run09_routed.png
   :width: 200

Stack gap (run10)
-----------------

Run run10 stacked the macros of each column 0.48 um apart (ten M4 pitches) and took the
area growth of 1.17, on the RTL of e5b754d. Detailed placement stopped::

  [WARNING DPL-0011] Padding check failed (2).
   u_tables.u_ack_bank0.u_macro
   u_tables.u_ack_bank1.u_macro
  [ERROR DPL-0033] detailed placement checks failed.

The gap is not a multiple of the row height, and the rows in it put cells against the
macros within the placement padding. The gap was taken back; the growth of 1.17 stays.
A gap of whole rows with a placement blockage over it is the next attempt. The two M4
markers stay open in signoff/pending.
