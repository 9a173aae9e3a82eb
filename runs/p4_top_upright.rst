Top with upright macros, through global routing
===============================================

Run run11: the top floorplan redrawn so that no macro is turned, on the RTL of e5b754d,
NUM_CORES = 4, with the slice's routed views of run09 (written before that RTL, so the
figures are estimates).

The turned macros of run07 could not be pin-accessed, so the three top macros now stand
upright in one column east of the slice row: the configuration macro mirrored with its
pins facing east, the two queue banks unmirrored with their pins facing west, and a
logic column of 10.2 um between those pin edges that holds the record build, the output
queue and the NAK-sent report, with the response register at its foot and resp_* on the
south edge under it. The lane band along the north edge has 14 rows (six left no room
for the lane registers' hold buffers after the clock tree, DPL-0036 on 615 cells), the
merge band lies under the row with reg_* on the west edge, and scan_* stays east. The
die is 284.26 x 169.29 um (48,120 um2), 5.9% more than run05's, and the SRAM column
(168.0 um) sets the core height. The outline check now holds the width to the slice row,
a channel and the SRAM column, and the orientation check allows R0 and MY only at the
top too; its self-test fails on a top with a turned SRAM.

.. list-table::
   :header-rows: 1

   * - Step
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - Cell area (um2)
   * - P2
     - placed, ideal clock
     - +36.4
     - 0
     - +11.0
     - 
     - 1,308.5
   * - C2
     - clock tree
     - -17.5 (scan_en); core_clk +52.6
     - -0.72
     - +10.7, FF +5.0
     - 
     - 1,708.6
   * - G2
     - global route
     - -62.4 (scan_en); core_clk +0.7
     - -2.61
     - +12.9, FF +0.9
     - 0
     - 1,746.9

Global routing found an access point on every macro pin (no DRT-0073) and ended with no
overflow after three extra iterations, 217,860 um of wire. Before those iterations it
had 14,195 overflow, 12,212 of it on M6 at the straps in the merge and lane bands, so
the margin is thin. The incremental route after repair ended congested (GRT-0116) and
the top is routed again in full, which loses the setup repair of the scan_en paths.

Every failing path starts at scan_en, on the east edge, and ends at the scan-enable pins
of the reg_clk flops at the west end, under the 1,250 ps bound that the crossing
constraint from core_clk to reg_clk also puts on scan_en. These paths exist in no
sign-off mode (scan_en is held at 0 in func and shift runs at 10 ns), so the flow SDC's
crossing bound must leave scan_en out; that is the next change. Detailed routing was
not started.

.. image:: images/top_run11_placed.png
   :width: 400
