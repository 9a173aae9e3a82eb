Runs
====

One row a run. Slack is at SS with 5% OCV and the 38 ps setup uncertainty; hold before
the clock tree is with ideal clocks. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - run01
     - gbn_slice
     - before 3961cdf
     - detailed placement, failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - p1_first_placement
   * - run02
     - gbn_slice
     - before 3961cdf
     - placement
     - +146.7
     - 0
     - +11.6
     - 
     - 
     - 
     - p1_first_placement
   * - run03
     - gbn_slice
     - 3961cdf
     - placement
     - -5.5
     - -63.2
     - +11.4
     - 
     - 
     - 2,660
     - p1_first_placement
   * - run04
     - gbn_rx
     - 3961cdf
     - placement (global placement at 15% overflow)
     - -419.6
     - -6,630
     - +6.5
     - 0.15 (placer)
     - 
     - 1,334
     - p1_first_placement
