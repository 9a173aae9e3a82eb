=========================
gbn_rx timing constraints
=========================

gbn_rx runs on two clocks. ``core_clk`` (1.25 ns) clocks the lanes, the four slices, the
merge, the output queue and the core end of the register port. ``reg_clk`` (5.0 ns) is
asynchronous to it and clocks only the register side of the four-phase handshake. Each
level has one SDC for each sign-off mode and one for the implementation flow, all in
``constraints/``. Times are in ps and loads in fF, the units of the ASAP7 Liberty files.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - File
     - Level
     - Read by
   * - ``gbn_rx_func.sdc``
     - gbn_rx
     - sign-off, mode ``func`` (A0 and B0)
   * - ``gbn_rx_shift.sdc``
     - gbn_rx
     - sign-off, mode ``shift`` (A0 and B0)
   * - ``gbn_rx_a0.sdc``
     - gbn_rx
     - A0 only, after the mode's SDC in sign-off, flow and flat timing
   * - ``gbn_rx_flow.sdc``
     - gbn_rx
     - placement, clock tree and repair of B0
   * - ``gbn_rx_a0_flow.sdc``
     - gbn_rx
     - placement, clock tree and repair of A0 (``gbn_rx_flow.sdc`` and ``gbn_rx_a0.sdc``)
   * - ``gbn_slice_func.sdc``
     - gbn_slice
     - sign-off, mode ``func``
   * - ``gbn_slice_shift.sdc``
     - gbn_slice
     - sign-off, mode ``shift``
   * - ``gbn_slice_flow.sdc``
     - gbn_slice
     - placement, clock tree and repair

Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Level
     - ``func``
     - ``shift``
     - Uncertainty (setup, hold)
   * - ``core_clk``
     - both
     - 1250
     - 10000
     - 38, 8
   * - ``reg_clk``
     - gbn_rx
     - 5000
     - 10000
     - 38, 8

In ``func`` the case analysis holds ``scan_en`` at 0. In ``shift`` it holds ``scan_en``
at 1, and at the top it also holds ``core_rst_n`` and ``reg_rst_n`` at 1, because the
tester keeps both resets released while it shifts. The reset paths are therefore timed
in ``func`` only.

The A0 slice ties its ``rec_echo`` outputs low, so its timing view has no arc to them.
``gbn_rx_a0.sdc`` holds those pins at 0 in both modes, and only A0 reads it: its
sign-off configuration lists it after each mode's SDC, its flow SDC sources it, and
flat timing takes the SDCs of each mode from the sign-off configuration of the design.
The B0 slices drive ``rec_echo`` from their record register, and B0's modes read the
mode SDCs alone, so the echo paths into the top's record register are placed for,
repaired and timed. Before this split the case analysis was in the mode SDCs that B0
read too, and the B0 top of run24 was built and signed off without those paths. On
run24's routed databases, timed flat with the SDCs of B0, the worst echo path has
+625.2 ps of setup slack at SS and +20.0 ps of hold slack at FF, so the layout
met them without having been built for them. In the delivered B0 (run52 with run53,
timed flat) the worst echo path runs from ``u_slice0/u_records.out_record[7]`` to the
merge record register with +510.7 ps at SS, and the worst hold through the pins has
+99.3 ps at FF, into the landing buffer of slice 2.

Both designs also hold ``u_slice*/rec_tag[4]`` and ``rec_tag[5]`` at 0 in the mode
SDCs. The tracker tag has six bits for up to 48 entries, and with 16 entries the slice
ties the two upper bits low, in A0 and in B0.

CI guards the split. On the synthesised B0 netlists of both levels, sta lifts each case
analysis of B0's SDCs in turn and fails where a timed path then runs through the pin.
The same check with A0's SDCs fails on the 32 ``rec_echo`` pins (the CI step
``b0_case_analysis_selftest``).

Every cell and net delay is derated by 5% early and late. The RAM macros have a typical
Liberty view only, so their own delays get 10% instead: ``fakeram7_2048x39`` and
``fakeram_256x128`` at the top, ``fakeregfile_128x64`` and ``fakeram7_256x34`` in the
slice. Every input is driven by a ``BUFx4_ASAP7_75t_L``, clock ports included.

Every pin is held to 320 ps of slew, the limit that the kit's Liberty puts on its cells
and the end of their delay tables. Inside each level the cells carry it, and the top's
SDCs also set it on the design, so that it binds the slice pins, which are timing-view
pins with no limit of their own. The setup and hold of a slice input depend on the slew
that the top's wire brings to the pin, while ``write_timing_model`` gives each as a
single value, taken at one input slew. The slice's views are therefore written at each
slew of the kit's table index (5 to 320 ps), and each input's setup and hold become a
table over its transition, in every corner. Each input also carries 320 ps as its
``max_transition``, so the top's flow repairs its wires to stay inside the table and the
top's sign-off checks it.

Before this the views had neither. The top of run34 brought up to 561 ps of slew to slice
inputs at SS (173 pins above 320 ps), and ``scan_in[0]``, timed at +65.3 ps by the top
alone, missed setup by 63.1 ps in flat timing, where a hold buffer inside the slice took
249 ps at 470 ps of input slew. Single values taken at 320 ps were tried next (run35 and
run36). The B0 top then met every pin's slew, but read the same path at -46.2 ps against
+42.4 ps flat, because the pin saw 54 ps. Flat timing checks the slew of every pin of both
levels too.

The views still give a slice input the load of its first cells only, not the slice's
wire behind the pin. A top net into slice pins therefore has more load, and slower
edges, in flat timing than the top sees alone. On the B0 top of run42 that was 14 ps at
one pin (321.8 ps flat against 307.5 ps). The A0 top's list of flat-timing edits
(flow/gbn_rx/flat_edits.txt) swaps such a driver to a faster flavour, or resizes it where
a flavour is not enough, and the flat ECO stage then places the wider cell and routes the
top again. On the A0 top of run75 one pin read 368.8 ps flat, 344.5 ps with its driver
in SLVT and 297.1 ps with a BUFx4 (run78). The B0 top of run77 needs no edit.

Port delays count from the mean clock arrival at the registers of the level. Each SDC
sources ``/opt/signoff/sdc.tcl`` and takes its ``-clock`` and ``-reference_pin`` words
from ``at_mean_arrival``. Before the clock tree is built this gives ``-clock`` alone.
Once ``clock_tree_built`` is set, the SDC propagates the clocks and picks the register
nearest the mean as reference, so the insertion delay of the tree does not come out of
the budget. Every minimum delay is 0.

Note that the mean depends on what is read. The top alone sees only its own registers,
because each slice is a timing view. Flat timing reads the slices' netlists too, and
their flops, reached through the slice trees, move the mean later: in B0 (run23) the
reference register's clock arrived at 339 ps flat against 298 ps for the top alone at
SS. An input of the top has that much less time in flat timing, and an output that much
more. The top's swap stage therefore moves the cells of any input path with less than
50 ps of setup slack to faster threshold flavours, as long as hold through them keeps
its margin.

Budgets of gbn_rx
=================

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 10

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load
   * - ``lane0_valid``, ``lane0_data``, ``lane1_valid``, ``lane1_data`` (in)
     - ``core_clk``
     - 560
     - 4000
     -
   * - ``lane0_ready``, ``lane1_ready`` (out)
     - ``core_clk``
     - 560
     - 4000
     - 10
   * - ``resp_ready`` (in)
     - ``core_clk``
     - 625
     - 4000
     -
   * - ``resp_valid``, ``resp_data`` (out)
     - ``core_clk``
     - 625
     - 4000
     - 20
   * - ``reg_rst_n`` (in)
     - ``reg_clk``
     - 2000
     - held at 1
     -
   * - ``reg_ack``, ``reg_rdata`` (out)
     - ``reg_clk``
     - 2000
     - 4000
     - 10
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` (in)
     - ``reg_clk``
     - 0, bounded to 1250
     - 0, bounded to 1250
     -
   * - ``core_rst_n`` (in)
     - ``core_clk``
     - 0, bounded to 1250
     - held at 1
     -
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - ``core_clk``
     - 625
     - 4000
     - 10
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - ``reg_clk``
     - 625
     - 4000
     - 10
   * - ``scan_en`` (in)
     -
     - held at 0
     - held at 1
     -

Note that the register request fields and ``core_rst_n`` carry an input delay of 0.
They are sampled only by ``core_clk`` logic, to which they are asynchronous, so their
real constraint is the 1250 ps bound below. A ``set_max_delay`` counts the input delay
into the path, and the longest bound allowed is 1250 ps, so the 2.0 ns of the register
port can't be carried into these paths.

Budgets of gbn_slice
====================

Every slice signal port but ``scan_in`` has 500 ps of input or output delay on
``core_clk``, in both modes. That includes ``core_rst_n``, which the top has already
synchronised, so it is an ordinary synchronous input here. The budget is derived in the
gbn_rx specification, section Slice port budgets. It stands for the top register, the
wiring and the margin between the top and slice trees, none of which changes with the
clock period, so ``shift`` keeps it. Every output has a 10 fF load.

``scan_in`` is the exception, because the top wires its own ``scan_in[0]`` to
``scan_in[7]`` ports straight to the slice pins, with no top register between. Its
budget is the top port's (625 ps in ``func``, 4000 ps in ``shift``) plus the top's
buffered wire from the east edge to the farthest slice, 190 ps at SS in run40, rounded
up to 850 ps and 4250 ps. Before this the slice was built for 500 ps, 125 ps plus the
wire earlier than the top delivers, and only flat timing covered the difference.

The slice SDCs contain no exception apart from the case analysis on ``scan_en``. The flow
SDC adds the multicycle on ``scan_en`` that section Flow SDC explains.

Exceptions of gbn_rx
====================

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Paths
     - Exception
     - Reason
   * - from ``core_rst_n``
     - ``set_max_delay 1250 -ignore_clock_latency``, hold cut
     - The reset asserts at any time and reaches the ``core_clk`` reset synchroniser and
       the gates on lane ``ready`` and ``resp_valid``. Its release is resynchronised, so
       only a bound is needed. The gate paths get 1250 - 560 = 690 ps (lanes) and
       1250 - 625 = 625 ps (``resp_valid``), because the output delay counts in.
   * - from ``reg_rst_n`` to ``core_clk`` (the core-end copy of its reset synchroniser)
     - ``set_multicycle_path -setup 4 -end``, hold cut, ``func`` only
     - ``reg_rst_n`` must be a 2.0 ns ``reg_clk`` input, since its gate on ``reg_ack``
       is a normal ``reg_clk`` path with a 2.0 ns output delay, which no bound of
       1250 ps could meet. Its release into ``core_clk`` then gets one ``reg_clk``
       period (four ``core_clk`` cycles) in place of a max delay.
   * - from ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``set_max_delay 1250 -ignore_clock_latency``, hold cut
     - The requester holds the fields while ``reg_req`` is high, and the core samples
       them at least two ``core_clk`` edges after the request reaches its two-flop
       synchroniser. A bound of one period keeps the fields ahead of the synchronised
       request with one cycle to spare.
   * - from ``core_clk`` to ``reg_clk``
     - ``set_max_delay 1250 -ignore_clock_latency``, hold cut
     - These are the acknowledge flop into its ``reg_clk`` synchroniser and the
       read-data register, which ``reg_clk`` loads only after the synchronised
       acknowledge has risen. The clocks are never cut apart by clock groups, so an
       unexpected crossing still shows as a bounded path.

Every exception in the files has its reason in a comment right above it. In the sign-off
SDCs no path inside one clock has a false path or a multicycle. The multicycle on
``reg_rst_n`` is their only one, and it ends at the asynchronous pins of a synchroniser.
The flow SDCs add a multicycle and a bound on ``scan_en``, which section Flow SDC explains. Its function rests on the
reset tests of the testbench (``test=reset_reg``, ``test=reset_min``), which release
``reg_rst_n`` in each cycle of a register transfer.

Flow SDC
========

The flow closes both modes with one SDC for each level (at the top of A0,
``gbn_rx_a0_flow.sdc``, which adds A0's case analysis). ``gbn_rx_flow.sdc`` and
``gbn_slice_flow.sdc`` source the level's ``func`` SDC and then release ``scan_en`` from
its case analysis, with the level's usual input budget on ``core_clk`` (625 ps at the
top, 500 ps in the slice). With ``scan_en`` free, the scan paths and the scan enable net
itself are timed, so they get setup and hold repair in the flow. A separate shift SDC
in the flow is not needed. The functional periods and budgets are tighter than the
shift ones for setup, and hold does not depend on the period, so a design that closes
under the flow SDC should close in ``shift`` too, which sign-off then checks.

With ``scan_en`` free, a path from it would have to settle in one 1.25 ns cycle, which no
mode asks for: ``func`` holds it at 0 and ``shift`` at 1, so neither times a transition,
and the interface requires it to settle before the first shift edge. The flow SDCs
therefore give paths from ``scan_en`` four ``core_clk`` cycles for setup
(``set_multicycle_path -setup 4``, hold kept at the launch edge by ``-hold 3``), and at
the top a bound of 5000 ps into ``reg_clk``, which would otherwise take the 1250 ps
crossing bound. These exceptions exist only in the flow SDCs and shape how the flow
buffers the net. They hide no path of the design: both sign-off modes hold ``scan_en``
constant by case analysis, so no signed-off path starts with a transition of it, and
the sign-off times every other path of the net without them.

The flow sources the SDC again after the clock tree is built, with
``clock_tree_built`` set, so that the port delays pick up their reference pins.

Hand-off SDC
============

The hand-off views carry one SDC for each sign-off mode of each level
(``gbn_slice_func.sdc``, ``gbn_slice_shift.sdc``, ``gbn_rx_func.sdc`` and
``gbn_rx_shift.sdc`` in the level's ``views`` folder), which ``make views-slice`` and
``make views-top`` write from the routed database with ``write_sdc``. Each is the mode's
sign-off SDCs as sta evaluates them on the built tree, so the port delays name their
reference register and no file of the sign-off tool is needed to read them. The A0 top
adds its case analysis on ``rec_echo``, and the B0 top does not. The flow SDC, with the
``scan_en`` exceptions above, is not handed off.
