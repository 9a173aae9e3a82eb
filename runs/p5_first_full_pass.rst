First full pass of both levels
==============================

Runs run12 and run13 (the slice from synthesis to its hand-off views) and run14 (the top
from synthesis against run13's views to GDS), all on the RTL of commit e5b754d, with the
flow of commit 7aeab0c (run14's GDS step as fixed in 91ddc58). NUM_CORES = 8 for the
slice and 6 for the top.

Slice
-----

Two changes went into the slice before this pass. The macros of each column now stand one
M4 pitch (48 nm) apart. A macro's lowest pin (``rdata_out[0]``, ``rd_out[0]``) lies 48 nm
above its bottom edge, and the M4 obstruction of the macro below is wide metal, which the
technology LEF holds to 72 nm::

  SPACINGTABLE
   PARALLELRUNLENGTH 0.0
   WIDTH 0.0 0.024
   WIDTH 0.025 0.072 ;

Abutted, the router left a marker at each such pin (run09). A gap of one pitch keeps
every pin on its track, and no row fits in it, so the detailed placer's padding check
(DPL-0033 in run10, with a 0.48 um gap) has nothing to find. The hold margin went from
6 to 12 ps, since routing took 2 ps of run09's margin and flat timing is known to lose
another 4 to 6.

Run12 used the growth factor of 1.17 from run09 and reached 52.4% at global route, with
3,127.0 um2 of cells against 2,602.6 um2 synthesised and swapped (1.20 with the larger
hold margin). It was stopped in detailed routing, and run13 sized the outline with 1.21.

.. list-table::
   :header-rows: 1

   * - Stage (run13)
     - SS setup (ps)
     - Hold SS / FF (ps)
     - Utilization
   * - placed, ideal clock
     - +217.2
     - +11.4 /
     - 43.2% (placed)
   * - clock tree
     - +113.5
     - +29.6 / +12.0
     -
   * - global route, overflow 0
     - +99.6
     - +30.0 / +12.0
     - 50.6%
   * - routed, filled, extracted
     - +123.1
     - +29.6 / +9.3
     - 50.6%

Detailed routing went from 6,217 violations to none in four iterations and 27 minutes
(run09 needed 64 iterations and 75 minutes on 4 threads). The whole slice took 33
minutes from synthesis to views. Die 61.290 x 147.420 um, core 60.210 x 143.100 um,
3,129.5 um2 of standard cells over 8,616.1 um2 of core less 2,435.5 um2 of macros.

``signoff run signoff/gbn_slice.toml -j 6 --record`` passed every check but two, and
both failures were the pending rows of run09, under which nothing failed any more
(routing and record). The rows were removed. Figures::

  setup_slack_ns 0.123   hold_slack_ns 0.009   synth_cells 17293
  die_area_um2 9035.4    cell_area_um2 3090.9  wire_length_um 131794
  power_mw 46.87 (estimate: typical-only macro views)

The worst paths: at SS, ``core_rst_n`` into a counter's clock-gate enable (+123.1 ps);
at FF, an issue register into ``u_state_bank1``'s write port (+9.3 ps hold), where the
SRAM's clock pin hangs on a leaf about 80 ps after the registers; at SS hold, two input
queue entries on a scan link (+29.6 ps).

.. image:: images/slice_run13_routed.png
   :width: 150

Top
---

The top's flow SDC bound every path from ``core_clk`` to ``reg_clk`` to one core
period, and that bound outranks the scan enable's multicycle, so the scan enable's paths
to the ``reg_clk`` flops missed by 62 ps in run11. A more specific bound of four core
periods now covers them. A trial of the top's clock tree on run09's slice views stopped
in hold repair (RSZ-0060, 3,985 buffers inserted and 1,847 endpoints still below the
margin). With the HB delay cells freed for hold repair, as in the slice, 1,160 cells
served.

Run14 routed with no marker in 18 minutes (3,598 violations after the first pass) and
went to GDS and views. Die 302.184 x 169.290 um. The sign-off run was stopped before
its drc and mutants checks, once the netlist error below was clear. Seven checks (rtl,
structure, crossings, equiv, power, ir and the final gate-level simulation) could not
run, because the tree script gave the buffers that it makes the names of their output
nets, and the netlist reader rejects an instance and a net of one name::

  ERROR: Cannot add cell `\macro_clock_0' because a signal with the same name was
  already created at .../layout/final.v:9026.7-9026.20!

The buffers are now named with a ``_buffer`` suffix, and run15 repeated the top from
the clock tree with that change only. Its routing went through the same violation
counts as run14's. Its sign-off run (``signoff run signoff/gbn_rx.toml -j 8 --record``) failed on
these checks, which signoff/pending lists (21 checks passed, drc and mutants among
them; setup +89.3 ps at SS):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - clocks, port skew at SS, TT and FF
     - 160 ps at SS against 62.5, on all 101 lane registers
     - the lane band's leaves hang on a branch whose node the tree placed at the south
       edge, 150 um away across the slice row, so they are clocked 160 ps after the mean
   * - clocks, clock-pin slew at TT
     - 74.2 ps against 60, on 7 pins of ``u_reg_map``
     - a leaf with a long wire
   * - slack, hold in both modes
     - -101 ps at FF, 97 endpoints, all lane registers (scan input or lane data)
     - the same late lane clock; hold repair after routing was not run
   * - electrical, slew
     - 101 pins over at SS, worst 454 ps against 320
     - long signal nets that repair at global route sized for its estimate
   * - ir
     - VDD 57.9% at ``slice_clock_3_buffer``, VSS 3.3% at ``u_slice1``, against 2%
     - the buffers at the slice clock pins stand where their supply does not reach the
       grid; the VSS figure is the slices' drop seen from the top's M7 pins
   * - equiv, rtl
     - 8 slice inputs differ (``u_slice*/scan_in``)
     - the flow joins the slices' scan inputs to the top's chains after synthesis, and
       ``[[inserted]]`` names ports only
   * - structure, crossings
     - ``reg_wdata[63:48]`` unread; the register port's held data and the
       acknowledgment had no ``[[crossing]]`` entry
     - configuration: both now listed with their reasons, and a run of these checks
       alone passes (``--only structure,crossings``)

Routing, LVS, grid, placement, macros, parasitics, corners, sdc, constrained,
exceptions, bench, coverage, power and the gate-level simulation passed. The lane registers need a branch of their own near the clock port with
the latency of the mean, which is the next change to the top's tree script.

.. image:: images/top_run15_routed.png
   :width: 400

Own scripts
-----------

``make signoff-own`` on the sign-off outputs of run13 and run15:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - scan shift
     - pass: both slice chains (1,840 flops) and all nine top chains (2,074 to 2,075 flops
       on core_clk, 65 on reg_clk) shift without a wrong bit
   * - four-state simulation
     - fail: Icarus rejects ``entry_age[read_pointer][5]`` in a continuous assignment
       (``rtl/gbn_timer_queue.sv`` line 112, "Array index expressions must be constant
       here"), so the check could not run on the RTL of e5b754d
   * - utilization
     - pass: 50.64% of the slice (target 51%, ceiling 56%)
   * - SLVT share
     - pass: slice 6.88%, top without slices 6.49%, whole design 6.84% of 91,517 cells
   * - flat timing
     - fail: setup +2.6 ps at SS, hold -65.1 ps at SS and -101.0 ps at FF, the lane
       registers as in the top's own run
   * - combined IR drop
     - fail: VDD 0.21% + 57.85% and VSS 0.48% + 3.34% against 3%. The first try failed
       in the script, which held the sign-off figure to its rounded item exactly; it
       now allows the item's last digit
   * - clock tree
     - slice: pass at both modes and every corner, worst clock slew 41.2 ps at SS (the
       SDC sets no clock-path limit); top: OpenSTA exits on signal 11 in each flat
       session after counting the registers, so the check fails there

Flat timing finds the worst setup path between the levels, from ``u_slice0``'s record
queue (``u_records.out_valid``) into the merge register ``u_merge.merge_record[39]``, at
+2.6 ps at SS. Each level alone meets setup (+123.3 ps in the slice), so the slice's
output budget and the top's merge are nearly spent together, and that path is the first
to read after the lane clock branch.
