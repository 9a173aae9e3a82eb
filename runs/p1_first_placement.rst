First placement of both levels
==============================

Runs run01 to run03 (slice) and run04 (top), flow through ORFS synthesis and the project's
floorplan, scan and placement stages, NUM_CORES = 4, tracker at 32 entries.

Slice
-----

Run run01 stopped in detailed placement::

  [ERROR DPL-0033] detailed placement failed on ...

The floorplan had 50% density strips in front of the macro pins, and the detailed
placer treats their sites as blocked. The strips were removed; the pin-side halos
stay.

Runs run02 and run03 placed the slice on its column floorplan (three register files and a timer
RAM on each side, west column mirrored, pins facing the loop logic). Each run took
about three minutes through placement. Run run03 had the latest RTL of the first RTL pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesised cells
     - Placed cells (no taps)
     - WNS (ps)
     - TNS (ps)
     - Hold, ideal clock (ps)
     - Utilization
     - SLVT
   * - run02
     - 16,384 (first synthesis)
     - 16,376
     - +146.7
     - 0
     - +11.6
     - 47.6%
     - 4.6%
   * - run03
     - 16,904
     - 17,037
     - -5.5
     - -63.2
     - +11.4
     - 48.1%
     - 5.9%

Every path of run03 under +229 ps starts at scan_en. The flow SDC had released scan_en with
the 500 ps functional input budget, and it drives about 3,600 scan-enable pins::

  Startpoint: scan_en (input port clocked by core_clk)
  Endpoint: u_counters.g_counter[0].value[12]$_SDFF_PN0_
                        500.0  500.0 v input external delay
      37   46.8   49.1   75.3 1134.0 v load_slew775/Y (BUFx16f_ASAP7_75t_R)
                            1155.6   data arrival time
                            1150.1   data required time
                              -5.5   slack (VIOLATED)

No mode has such a path: the functional sign-off mode holds scan_en at 0, and shift
runs at 10 ns with a 4 ns input delay. The flow SDCs now give scan_en four core_clk
cycles for setup and keep its hold check.

Tracker size
------------

The first synthesis gave 16,384 cells at 32 tracker entries, against a planned
20,000. Yosys counts of the slice RTL alone were 12,228, 13,412 and 14,395 cells at 16,
32 and 48 entries, about 62 cells an entry. NAK_TRACKER_ENTRIES is therefore set to 48,
the bound nearest the planned 20,000 cells. The slice stays about 2,500 cells under its estimate at
that bound, so the planned slice size is corrected to about 17,500 cells, not padded.

Top
---

Run run04 placed the top with slice views from run02: die 228.1 x 205.2 um, four slices in one
row with 2.16 um channels, the configuration macro turned R270 over the two queue
banks turned R90. Synthesis gave 7,356 cells (1,942 flops, 18 clock gates), against an
estimate of 10,000.

Global placement stopped at 15% overflow with about 86 cells over the configuration
macro, WNS -419.6 ps (TNS -6.63 ns), all from scan_en as in the slice (+143.6 ps without
those paths), and 19.2% utilization, with most of the spare area east of the macros.
The floorplan is being redrawn.

.. image:: images/slice_r1_placed.png
   :width: 200

.. image:: images/top_t4_placed.png
   :width: 400

Not checked in these runs: clock tree, routing, IR drop, DRC.
