Slew at the slice pins
======================

Runs run35 to run38: both tops rebuilt twice on the slices of run31 (A0) and run33 (B0),
whose layouts did not change, with new slice views and a slew limit at the top. Every
stage ran at four threads. The RTL is the frozen A0 RTL of 39080df with the B0 patch.

The fault
---------

B0's own flat timing had missed setup by 63.1 ps at SS on ``scan_in[0]`` into
``u_slice0`` (run33 with run34), while the top's sign-off had the same path at +65.3 ps.
The flat path showed where the difference came from::

  wire4587/Y (BUFx12f_ASAP7_75t_R)       59.9 fF       18.5    1009.3
  u_slice0/hold9596/A                               470.0    1165.3
  u_slice0/hold9596/Y (HB4xp67_ASAP7_75t_R)          50.4    1414.6
  u_slice0/u_control.data[19]$_DFF_P_/SI                      1566.5   slack -63.1

The top's wire to the slice pin has 4.7 kOhm and 59 fF, and it brought 470 ps of slew
to the first cell inside the slice, a hold buffer, which then took 249 ps. The top alone
could not see this. The slice's views gave each input's setup and hold as a single value
taken at an ideal edge, and they put no slew limit on the pins, while the kit's own
320 ps limit binds only its cells. Timed alone with the views, the top of run34 brought
more than 320 ps to 173 of its 820 slice input pins at SS, up to 561 ps on
``u_slice0/ctl_data[25]``. Flat timing with a slew check, run on A0 (run31 with run32),
fails with 271 pins over 320 ps at SS::

  func   SS           15.8         0.0      29.7        0.0  slew 271 pins over 320 ps (worst slack -263.3)  FAIL
  func   FF          194.8         0.0       5.5        0.0  slew 24 pins over 320 ps (worst slack -174.5)  FAIL

The earlier record of this path put the cause in the port budgets (625 ps at the top,
500 ps in the slice). That was wrong. The budgets do differ, but the top's own timing
already counts the real arrival at the slice pin against the view's setup value. The
128 ps between the top's +65.3 ps and the flat -63.1 ps is the slew.

The fix
-------

Three changes, in commit abb5c10 and then b0ece0f:

- The top's SDCs set the kit's 320 ps limit on the design, so that it binds the slice
  pins as well, and each input pin of every slice view carries it as its
  ``max_transition``.
- The slice views give each input's setup and hold as a table over the input's slew,
  from 5 to 320 ps (the kit's own table index), in every corner. ``abstract.tcl`` writes
  the model once for each slew and joins the values, and stops if the models differ in
  anything else.
- Flat timing checks the slew of every pin of both levels and fails on any pin over its
  limit or on a mode that sets none.

The first attempt took each single value at 320 ps in the slow view and at an ideal edge
in the fast one (abb5c10). It was safe for setup and hold, and A0 passed with it (run35).
The B0 top of run36 then met every pin's slew but read ``scan_in[0]`` at -46.2 ps in its
own timing, against +42.4 ps flat, because the pin saw 54 ps and the setup value, taken at
320 ps, was 212.3 ps. Routed repair could not win it back: each round's estimate of that
200 um net was 24 to 57 ps better than its extraction after routing. With the tables the
same value is read at the pin's own slew.

.. list-table::
   :header-rows: 1

   * - Run
     - Top
     - Views
     - Sign-off setup / hold (ps)
     - Flat func SS setup / FF hold (ps)
     - Slew over 320 ps, flat
   * - run32
     - A0
     - single values, ideal edge
     - +54.1 / +7.3
     - +15.8 / +5.5
     - 271 pins
   * - run34
     - B0
     - single values, ideal edge
     - +48.4 / +9.5
     - -63.1 / +7.6
     - not run
   * - run35
     - A0
     - single values at 320 ps (SS)
     - +60.2 / +3.1, SIGNOFF PASS
     - +47.3 / +3.1
     - 0
   * - run36
     - B0
     - single values at 320 ps (SS)
     - -46.2 / +9.4 (slack check only)
     - +42.4 / +7.6
     - 0

run37, the A0 top
-----------------

With the tables, placement met setup by 186.8 ps (127.8 ps with the single values at
320 ps, 189.7 ps in run32) and global routing by 31.4 ps, with no overflow. Detailed
routing took 28 minutes and left no marker. One round of routed repair inserted 10
buffers for slew and 37 for hold, and the swap stage found nothing to do::

  before repair: slew violations 0, capacitance violations 0, slow setup 87.6 ps hold 29.9 ps, fast setup 257.6 ps hold -2.4 ps
  after round 1: slew violations 0, capacitance violations 0, slow setup 96.4 ps hold 16.0 ps, fast setup 264.9 ps hold 8.8 ps
  worst input path after the swaps: 87.1 ps at the slow corner

The sign-off passed with 29 checks, and its figures were written to the record::

  setup_slack_ns=0.089068 hold_slack_ns=0.00881 power_mw=202.13 cell_area_um2=1519 synth_cells=7389
  SIGNOFF PASS gbn_rx: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Timed alone at SS, the slowest of the 820 slice input pins now sees 281 ps
(``u_slice0/ctl_data[48]``), and 104 pins see more than 200 ps. Flat timing passes in
both modes with no pin over its limit::

  func   SS           77.2         0.0      19.4        0.0  slew 0 pins over 320 ps (worst slack 4.3)  PASS
  func   FF          261.5         0.0       5.5        0.0  slew 0 pins over 320 ps (worst slack 24.5)  PASS
  shift  SS          911.8         0.0      19.4        0.0  slew 0 pins over 320 ps (worst slack 4.3)  PASS
  shift  FF         1039.2         0.0       5.5        0.0  slew 0 pins over 320 ps (worst slack 24.5)  PASS

The other own scripts pass as before: scan shift on every chain, four-state simulation,
slice utilization 51.02%, SLVT 4.63% of the whole design, and a combined IR drop of
1.838% at the worst rail of each level. The flat edits of run32 are gone, since no input
path needed them.

The top's own views could not be joined like the slice's: its paths from inputs to
outputs have delay tables over the load, which change with the input slew, and
``abstract.tcl`` stopped on them. The top's views are for hand-off only, so they are
written once at an ideal edge (ee7df23). The slice views came out of that change byte
for byte equal, so nothing else ran again.

.. image:: images/top_run37_routed.png

run38, the B0 top
-----------------

The B0 top was built as in run34, from the floorplan, grid and pins of the routed A0 top
of run32, whose outline, rows, macro places and pins run37 keeps. Placement met setup by
91.5 ps and global routing by 16.7 ps, with no overflow. The routed top had 57 pins over
the slew limit, most of them slice inputs, and the repair took two rounds::

  before repair: slew violations 57, capacitance violations 0, slow setup 33.8 ps hold 28.3 ps, fast setup 242.8 ps hold -5.1 ps
  after round 1: slew violations 2, capacitance violations 0, slow setup 52.6 ps hold 16.5 ps, fast setup 259.9 ps hold 8.5 ps
  after round 2: slew violations 0, capacitance violations 0, slow setup 54.7 ps hold 15.5 ps, fast setup 261.3 ps hold 5.7 ps

The swap stage moved one driver on ``scan_in[0]`` (``wire4700``) to LVT. The sign-off
passed with 30 checks, frozen among them, and its figures were written to the record::

  setup_slack_ns=0.053466 hold_slack_ns=0.005743 power_mw=202.96 cell_area_um2=1554.8 synth_cells=7447
  SIGNOFF PASS gbn_rx-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

B0's own scripts now pass, flat timing among them, and so does the check of rows and
macro places against run37::

  func   SS           44.0         0.0      30.6        0.0  slew 0 pins over 320 ps (worst slack 5.4)  PASS
  func   FF          261.2         0.0       5.7        0.0  slew 0 pins over 320 ps (worst slack 38.6)  PASS
  PASS  worst of each level: 1.887% (at most 3.0%)
  PASS  eco floorplan: die, core, 691 rows and 7 macros as in .../gbn_rx/6_final.odb

The 32 ``rec_echo`` pins, timed flat, have +497.0 ps of setup slack at SS and +95.3 ps of
hold slack at FF. Slice utilization is 53.06% and the SLVT share 9.51% of the whole
design.

.. image:: images/top_run38_routed.png

Slices
------

The slices' layouts are those of run31 and run33. Both were signed off again at a52345f
with the new test in test=timers (the gbn_rx test plan, section Mutants and coverage):
SIGNOFF PASS at both, every mutant caught at both, and the unpaired timer figure renewed
in the record (0.8813 in A0, 0.8804 in B0). Only their views were written again.

What was not run
----------------

No ``make -j3 signoff`` has run from a clean checkout on these commits. One started on
abb5c10 rebuilt the A0 slice byte for byte equal to run31 (netlist and DEF) and gave it
SIGNOFF PASS with its record compared, and was then stopped, because the slice views
changed in b0ece0f. run37 and run38 were built stage by stage in one build folder, and
run38 took its floorplan from run32's database rather than run37's, whose floorplan the
check above finds equal.
