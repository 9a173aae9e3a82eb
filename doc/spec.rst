=====================
gbn_rx specification
=====================

gbn_rx is the Go-back-N receive sequencing and retransmit-request unit of one port
of an 800G NIC. The receive parser hands it packet headers on two lanes. For each
header the unit decides whether the packet is the next one its connection expects,
and it sends acknowledgment (ACK) and negative acknowledgment (NAK) records to the
transmit scheduler on one response stream. The NIC carries two instances, one per
port.

The unit serves 2048 connections. Four identical slices own 512 connections each,
selected by the low two bits of the connection index. The state of a connection lives
in one slice only, and the slices do not talk to each other. The top level steers
headers to the slices, merges their records, adds the configuration of the connection
(peer queue number and traffic class) and queues the records for the response port.
A request/acknowledge register port programs the configuration and opens connections.

The unit takes two headers per cycle across the slices and one header per cycle in any
one slice, including the same connection back to back, while the records they build
need no more than the one record a cycle of the response port. That covers an 800G port at
minimum packet size. It is built in the ASAP7 PDK at 800 MHz.

Here is a short example of normal operation. Connection 0x2A7 is opened with expected
PSN 100 and a coalescing count of 4. Headers with PSN 100 to 103 are accepted, and the
fourth one builds an ACK with PSN 104, meaning that all packets below 104 have been
received. Packet 104 is then lost and 105 arrives. It is early, and the slice drops it
and sends a NAK with PSN 104. The sender goes back to 104 and resends 104 and 105,
which are accepted, and the gap is closed.

The ports, field formats, register map and ordering rules are given in the gbn_rx
interface document. This document explains how the unit works and where its sizes
come from.

Levels, clocks and modes
========================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Value
   * - Top level
     - ``gbn_rx``, 7,357 cells at synthesis (estimate 10,000) and 3 macros, routed to M7
   * - Hardened partition
     - ``gbn_slice``, instances ``u_slice0`` to ``u_slice3`` from one abstract, 20,007
       cells at synthesis and 8 macros each, routed to M5
   * - Core clock
     - ``core_clk``, 1.25 ns (800 MHz)
   * - Register clock
     - ``reg_clk``, 5.0 ns (200 MHz), asynchronous to ``core_clk``
   * - Clock uncertainty
     - 38 ps setup, 8 ps hold
   * - Modes
     - ``func`` (``scan_en`` at 0) and ``shift`` (``scan_en`` at 1, both clocks at
       10 ns)
   * - Corners
     - setup at SS, 0.63 V, 100 C with 5% OCV, hold at SS and FF, power at TT
   * - Threshold voltages
     - LVT without limit, SLVT on at most 28% of the cells
   * - Resets
     - ``core_rst_n`` and ``reg_rst_n``, active low, asserted asynchronously and
       released through a two-flop synchroniser in each domain, then in ``core_clk``
       retimed by two more flops so that they assert on an edge
   * - Parameter
     - ``NAK_TRACKER_ENTRIES`` of ``gbn_slice``, 16 to 48, set to 16

The cell counts are the sign-off's (``synth_cells``), from run31 for the frozen slice RTL
and run75 for the top with retimed resets. The flow's synthesis report gives 20,015 and
7,364, because it also counts the macro instances, and at the top the slice instances.

Every register resets synchronously from the synchronised reset of its domain,
because no ASAP7 scan flop has an asynchronous reset. Only the reset synchronisers
and the ``reg_clk`` acknowledge synchroniser are reset asynchronously, and they are kept
off the scan chains. The retiming flops and the request synchroniser have no reset and
are scanned like the other flops.

The macros have a typical timing view only. Their delays carry a 10% derate at all
corners, and the figures that rest on them are estimates.

Floorplan
=========

Data flows from north to south. Headers enter at the north edge, records leave at the
south edge, the register port sits on the west edge and the scan ports on the east edge.

Slice
-----

A slice holds six ``fakeregfile_128x64`` register files (8.36 x 33.6 um) and two
``fakeram7_256x34`` timer RAMs (8.93 x 42.0 um). Their pins are on one long edge and
their supply pins are horizontal M4 stripes. The slice routes only up to M5, and its
vertical M5 straps can cross those stripes only while the macro keeps its original
orientation. A macro is therefore mirrored, never turned.

The macros stand in two columns, one on each long side of the slice, with the loop
logic between them. Each column holds three register files and one timer RAM, stacked
one M4 pitch (48 nm) apart, which gives a column height of 3 x 33.6 + 42.0 + 3 x 0.048 =
142.944 um. The gap is there because a macro's lowest pin lies 48 nm above its bottom
edge, and the M4 obstruction of the macro below is wide metal, which needs 72 nm of
spacing. With abutted macros the router left a spacing marker at each such pin (run
run09). The west column is mirrored (MY)
so that its pins face east, and the east column is unmirrored (R0) with its pins facing
west. The west column holds the macros of the connections with ``c[0] = 0``
(``u_state_bank0``, ``u_state_bank1``, ``u_ack_bank0``, ``u_timer_bank0``), the east
column those with ``c[0] = 1`` (see Tables), so the two operations of an issue pair use
one column each. Each macro keeps a routing halo on its pin side.

The outline is tall and narrow. Its height follows from the column plus margins, about
145 um. Its width follows from the synthesised cell area at the utilization target of
51%. With the planned 20,000 cells the estimate is 44 um:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - Core area, 145 x 44 um
     - 6380 um²
   * - Macro area, 6 x 8.36 x 33.6 + 2 x 8.93 x 42.0
     - 2436 um²
   * - Area for standard cells
     - 3944 um²
   * - Standard-cell area at 51%
     - 2011 um², about 0.10 um² a cell

The outline is frozen with the RTL. The slice is 62.856 x 147.420 um (9,266.2 um²)
with a core of 61.776 x 143.100 um, and the top is 308.448 x 169.290 um (52,217.2 um²)
with a core of 307.368 x 168.210 um, which the top's floorplan derives from the slice's
width. The width puts the routed A0 slice at 51% of the core less the macros: run29
routed the slice at 3,265.9 um² of standard cells in a core 63.666 um wide (48.9%), and
51% at that area gives 61.776 um. run30, in the frozen outline, routed at 3,273.0 um²,
51.1%. B0 keeps this outline, and the locked limits hold ``die_area_um2`` to it at both
levels.

The first outline was frozen at commit e5b754d, 61.290 x 147.420 um for a slice of
17,351 cells. The second issue path (see Issue) grows the slice to 22,157 cells at
synthesis with 48 tracker entries and to 20,054 with 16 (``make synth-slice``, before
the checker of the state table was added). Each
entry costs about 66 cells, and 16 is the setting in the accepted range of 16 to 48
that brings the slice nearest the planned 20,000 cells.

Header pins (``hdr0_*``, ``hdr1_*``) and the credit and ready outputs (``hdr_dequeue``,
``slice_ready``) are on the north edge, because the lane registers and the credit
counters sit in the band north of the slices. Record, control and setting pins are on
the south edge, next to the merge band. All signal pins are on M5.

Top
---

The four slices stand in one row across the upper part of the die, with plain
channels of at most 10 um between them. With the frozen slice outline the row is four
slices of 62.856 um and three channels of about 2.16 um, and the top die is 308.448 x
169.290 um (run40).

The lane registers and credit counters are placed in a band along the north edge, so
each lane reaches the north edge of all four slices directly and no top wire crosses a
slice. Under the row is the merge band, with the register port logic at its west end
next to the ``reg_*`` pins. The three top macros stand upright in one column east of
the row: the configuration macro ``u_config_ram`` (``fakeram7_2048x39``, 20.33 x
166.6 um) mirrored with its pins facing east, and the queue banks ``u_queue_bank0`` and
``u_queue_bank1`` (``fakeram_256x128``, 16.72 x 84.0 um, stacked) with their pins facing
west. The record build, the output queue and the NAK-sent report sit in a narrow column
between those pin edges, with the response register at its foot next to the
``resp_*`` pins.

The macros are not turned on their side, although that would lay them along the south
edge of the row. A fakeram's M4 supply stripe starts 48 nm inside its pin edge, and on a
turned macro M4 runs along that edge, so many pins can only be reached by a via whose
M4 cover breaks the spacing to the stripe: the router found no access point for them
(run run07 in the run records). The upright column costs 5.9% more die area than the
turned stack (run run11).

The outline of the top is the slice row plus these bands and macros, with no spare
area. Lane pins are on the north edge with ``core_clk`` and ``core_rst_n`` at its
centre, ``resp_*`` on the south edge, ``reg_*`` on the west edge and ``scan_*`` on the
east edge.

Clocking and scan
=================

One ``core_clk`` tree at the top feeds the four slice clock pins, the registers of the
top and the three top macros. Each slice builds its own tree, and the top balances the
slice clock pins by the insertion delay given in the timing view of the slice. SRAM
clock pins are balanced with the flop clock pins on the same tree rather than on a
separate macro tree. A small ``reg_clk`` tree serves the register port flops at the
west end of the merge band.

The lane registers stand in the band above the slice row, away from every other top
register, and the tree builder reached them from its nodes in the merge band across the
row, 160 ps after the mean arrival that the lane budgets count from (run15). They
therefore have a tree of their own from the clock port: a root beside the port, branch
buffers along the band and one leaf buffer for every eight registers. Delay buffers
ahead of its root bring its mean arrival to that of the other registers. Once routed,
the branches behind clock gates came out about 60 ps later than the ungated registers
(run17), because the tree is balanced on estimated wires, so the repair stage on the
routed top adds delay buffers at the clock port ahead of the ungated branch and of the
lane tree until their means meet the gated registers' mean at the slow corner.

Clock gates are ICG cells (``ICGx1_ASAP7_75t_L``) behind the ``gbn_clock_gate``
wrapper, with the test enable tied to ``scan_en``. They gate wide register banks that
load rarely, such as queue entries, the tracker, the counters and the armed flop array.

Every flop except the synchronisers is a scan flop. Each slice has two chains. The top
extends each of the eight slice chains with an eighth of the top ``core_clk`` flops,
which gives eight ``core_clk`` chains balanced within 10%, and puts its ``reg_clk`` flops
on a ninth, short chain outside that balance. No chain mixes the two clocks, and no
chain ends on the first stage of a synchroniser.

Pipeline
========

Cycle numbers count from the edge at which a header is accepted at its lane port
(edge 0). The table gives the path of a header that meets no queue.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - Edge
     - Where
     - What happens
   * - 0
     - top, lane register
     - header accepted (``valid`` and the registered ``ready``)
   * - 1
     - slice input register
     - the top decodes the slice from ``conn[1:0]`` and drives both lanes to all
       slices, each slice seeing only its headers
   * - 2
     - slice issue registers
     - input queue or bypass, issue arbiter loads the header path and the event path,
       table read addresses leave
   * - 3
     - slice macros
     - state and acknowledgment tables read
   * - 4
     - slice read registers
     - read data registered with older results folded in, forwarding selects and
       tracker lookup registered
   * - 5
     - slice loop registers
     - header loop and event loop (decision and next state)
   * - 6
     - slice macros and output
     - tables written, tracker entries taken, record registered at the slice output
   * - 7
     - top merge register
     - round robin over the four slices, one record a cycle
   * - 8
     - configuration macro
     - configuration of the record's connection read
   * - 9
     - top record register
     - record built from the slice record and the configuration
   * - 10
     - top response register
     - output queue bypassed when empty

A NAK therefore leaves in cycle 10 when nothing contends for the path, against the
limit of 13 cycles. Event records queued ahead of it in its slice can hold it for two
more cycles at most (see Record queue). We keep the spare cycles for repeater registers
on long top wires in case placement asks for them. The testbench measures the latency
from the edge at which the header that opens a gap is accepted to the edge after which
its NAK is valid on ``resp_``, and test=workload gives 10 cycles.

Issue
-----

A slice has two issue paths through the same pipeline. The header path carries headers
and control commands into the header loop, and the event path carries timer events into
the event loop beside it. Each cycle the issue arbiter loads both issue registers in this
order of priority:

- a control command from the register port, alone,
- a timer event that has waited 32 cycles since it was queued, beside the waiting header
  if the two can pair, else alone,
- a header (head of the input queue, or bypass), with the event at the head of the event
  queue beside it if the two can pair,
- a timer event, alone, when no header is waiting.

A header and an event can pair when their connections differ in ``c[0]``. Their state
macro, acknowledgment macro and timer RAM then all differ (see Tables), so every macro
still sees at most one read and one write a cycle. An event also pairs only while the
record queue is empty and at most one other event is in flight between issue and the
record queue, which bounds the wait of a NAK behind event records (see Record queue).
The event queue offers only its head, and each entry keeps its own age from the cycle it
was queued, not from the cycle it reached the head of the queue (see Timer events at
full load).

Nothing waits after issue. The arbiter issues only when the record queue has room for
every operation in flight plus the new ones (see Flow control), and in the one cycle that
the write buffer rule reserves it issues on neither path (see Write buffer).

The state loop
==============

The state loop is the critical path of the slice. In one cycle the header loop must
select the forwarded state, compare the incoming PSN with the expected PSN, decide and
form the next state. The event loop beside it judges one timer event a cycle and has no
PSN compare.

The state and acknowledgment tables are written at edge 6 of an operation, one edge
after its loop register, and a register file read returns the old word when a read and
a write meet on one row at the same edge. An operation that reads at edge 3 therefore
misses the results of the three issue cycles just ahead of it, on both paths. Those
results are forwarded in two steps:

- the results two and three cycles ahead (the loop registers and the write-back
  registers behind them, of both paths) are folded into the read register at edge 4 in
  place of the table word,
- the result one cycle ahead is taken by the loop from the loop registers themselves.

The youngest matching result wins. The two operations of one issue cycle differ in
``c[0]``, so at most one result of each cycle can match. The selects are one-hot
registers compared one cycle ahead. The same forwarding covers the acknowledgment table
and the NAK tracker, where an entry taken by an operation just ahead must be seen.

An event never changes the expected PSN or the MSN. It can change only the pending
count, the duplicate-answered bit, the armed bit and the timer tag. The header loop
therefore takes the expected PSN and the MSN from its own loop register or its read
register, and only those four fields also take the event loop register when the event
one cycle ahead had the same connection. The loop path is then a 24-bit subtract
against each of the two sources, a 2:1 select, the decision and the next-state mux, and
no signal of the event path enters the subtract or its select. The increments of the
expected PSN and of the MSN are computed beside the compare, not after it.

In the delivered A0 slice (run50, at SS) the worst path of the loop runs from the
header loop register through the select, the compare and the decision back to the loop
register, with +330.8 ps of setup slack. In B0 (run52) the worst register path into the
loop register starts at the read register's select of the loop register and has
+303.2 ps, and the loop register to itself has +350.4 ps. The slices' worst setup
paths overall start at the ``core_rst_n`` pin (+87.0 and +95.9 ps in sign-off).

As an example, take one connection receiving PSN 7, 8 and 9 on three consecutive
cycles. When 9 reaches the loop, 8 is in the header loop register and 7 has already been
folded into the read register of 9, since neither had reached the table when 9 was read.
The select points at the loop register, the loop sees expected PSN 9, and 9 is accepted
one cycle after 8.

Event path
----------

The event loop takes its state from the event read register, or from either loop
register when the operation one cycle ahead on that path had the same connection. It
takes whole words from both paths, because an event writes back the whole state word.
It judges liveness by tag and kind, builds the ACK or the NAK record, and disarms or
rearms the timer (see Event queue and staleness). It writes no acknowledgment entry.

For example, a coalescing event of connection 12 builds its ACK and clears the pending
count, and a header of connection 12 issues one cycle later. The header loop takes the
expected PSN from its read register, which the event has not changed, and the pending
count and the armed bit from the event loop register. The accept then starts a new
pending run at 1 and arms a new coalescing timer with the next tag.

Decisions
=========

The loop takes ``diff = (psn - expected) mod 2^24`` and classifies the header:

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Class
     - Range of ``diff``
     - Action
   * - accept
     - 0
     - expected PSN advances, MSN advances on a last or only packet, pending count rises
   * - early
     - 1 to 2^23 - 1
     - dropped, NAK for the expected PSN unless one is outstanding
   * - duplicate
     - 2^23 to 2^24 - 1
     - dropped, answered by one ACK unless already answered or a NAK is outstanding

The modular compare is correct only while no packet lives in the network for longer
than half the PSN space (2^23 PSNs), because an older packet would be taken for an early
one. A header for a connection that is not open is dropped and counted, with no record and
no state change.

Accept
------

An accepted header advances the expected PSN, and on a last or only packet the MSN. It
clears the duplicate-answered bit. If a NAK was outstanding, the gap is closed, the NAK
outstanding bit clears and the NAK timer is disarmed. The pending count then rises, and
an ACK is built when it reaches the coalescing count of the connection (a count of 0 is
taken as 1) or when the opcode requests an acknowledgment. Building the ACK clears the
pending count and disarms the timer. If no ACK is built and the pending count has just
gone from 0 to 1, a coalescing timer is armed with the coalescing timer setting, unless
that setting is 0. With a setting of 0 the accept disarms any armed timer, such as a
duplicate-hold timer. Later accepts in the same run leave the armed timer as it is.

Early packet
------------

An early packet is dropped. If no NAK is outstanding, the slice sets NAK outstanding,
clears the pending count (a NAK acknowledges all packets before it), arms the NAK
timer with the NAK retry interval and builds a NAK for the expected PSN. When the NAK
tracker is full, no NAK record is built. The timer is armed with the shorter defer
interval instead, and the NAK goes out on that defer event (see NAK tracker). Either way
this early packet is the one NAK decision of the gap, and a later early packet in the
same gap is dropped silently. Duplicate answered is left as it is.

For example, with expected PSN 0xFFFFFE, a header with PSN 0x000001 gives ``diff = 3``
and is early. At the 2^23 boundary, ``diff = 2^23 - 1`` is early and ``diff = 2^23`` is
a duplicate.

Duplicate
---------

A duplicate is dropped. If no NAK is outstanding and the duplicate-answered bit is
clear, the slice builds an ACK of the current state, sets duplicate answered, clears the
pending count and arms a duplicate-hold timer (coalescing kind, hold interval). A
go-back-N resend of 64 packets that were already accepted therefore costs one record,
not 64. When the hold timer lapses it clears duplicate answered without a record, and a
later resend is answered again if the first ACK was lost in the network. While a NAK is
outstanding, duplicates are dropped silently, because the NAK timer resends the NAK and
it carries the same PSN.

For example, with expected PSN 0x000010, a header with PSN 0x000005 gives
``diff = 0xFFFFF5`` and is a duplicate.

Closed connection
-----------------

A connection is closed after reset and after a configuration write that clears its
enable bit. Its headers are dropped, counted in the closed-connection counter, and
change nothing. Its timer events are stale, because closing clears the armed bit.

Both lanes on one connection
----------------------------

When both lanes carry headers of one connection in the same cycle, lane 0 is taken
first. With expected PSN 5, lane 0 carrying 5 and lane 1 carrying 6 gives two accepts.
With lane 0 carrying 6 and lane 1 carrying 5, the 6 is early and raises a NAK for 5,
then the 5 is accepted and closes the gap.

Tables
======

The slice-local connection index ``c`` is nine bits (global index bits ``[10:2]``). The
macros are interleaved on its low bits. The acknowledgment macro and the timer RAM are
chosen by ``c[0]`` and the state macro by ``c[1:0]``, so a header and an event whose
``c[0]`` differ never share a macro and can issue in one cycle. Consecutive connections,
which software tends to open from 0 upward, then alternate between the macro columns.
As an example, global connection 0x2A7 belongs to slice 3 with ``c = 169`` (binary
0_1010_1001). Its state word is row 42 of ``u_state_bank2``, its acknowledgment entry is
the lower half of row 42 of ``u_ack_bank1``, and its timer word is row 84 of
``u_timer_bank1``.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Table
     - Macros
     - Addressing
     - Access
   * - state
     - 4 x ``fakeregfile_128x64`` (two-port)
     - ``u_state_bank`` number ``{c[0], c[1]}``, row ``c[8:2]``
     - read and written by both loops every cycle
   * - acknowledgment
     - 2 x ``fakeregfile_128x64`` (two-port)
     - macro ``c[0]``, row ``c[8:2]``, half ``c[1]`` by write mask
     - read by both loops, written by the header loop
   * - timers
     - 2 x ``fakeram7_256x34`` (single-port)
     - macro ``c[0]``, row ``c[8:1]``
     - written by both loops to arm, read by the timer scan

The state bank numbers keep banks 0 and 1 in the west column with the other ``c[0] = 0``
macros: ``u_state_bank0`` holds ``c[1:0] = 00``, ``u_state_bank1`` holds ``10``,
``u_state_bank2`` holds ``01`` and ``u_state_bank3`` holds ``11``.

Because pairs are made on ``c[0]``, a slice whose busy connections all share ``c[0]``
never pairs (see Timer events at full load). No mapping avoids such a set of
connections, since the two operations of a pair must use different acknowledgment
macros and there are two of them.

The state word has 64 bits for one connection.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [23:0]
     - expected PSN
   * - [24]
     - open
   * - [25]
     - NAK outstanding (when set, an armed timer is a NAK timer, else a coalescing timer)
   * - [26]
     - duplicate answered
   * - [27]
     - timer armed
   * - [43:28]
     - timer tag
   * - [47:44]
     - pending count
   * - [51:48]
     - coalescing count setting
   * - [55:52]
     - coalescing timer setting
   * - [63:56]
     - spare, written 0 in A0 (congestion count in B0)

An acknowledgment entry is 32 bits, two to a row. It holds the MSN in ``[23:0]``, and
``[31:24]`` is reserved and written 0.

A timer word is 34 bits. It holds armed in ``[0]``, the kind in ``[1]`` (0 coalescing,
1 NAK), the deadline in ``[17:2]`` and the tag in ``[33:18]``.

A NAK tracker entry holds a valid bit and the nine-bit connection. The entry index is
the tag that travels with the NAK record.

Timers
======

A connection runs at most one timer at a time, because a NAK acknowledges everything
before it and nothing is accepted while a NAK is outstanding. The coalescing timer, the
duplicate-hold timer and the NAK timer therefore share one timer word and one armed
bit, and the NAK-outstanding bit tells which kind is armed.

Arming and disarming
--------------------

The timer RAMs are written only to arm a timer, whole words with no read-modify-write.
Arming bumps the tag in the state word, sets its armed bit and writes
``{armed = 1, kind, deadline = tick + interval, tag}``. Disarming clears the armed bit
in the state word and writes nothing to the RAM. A flop array beside the scan holds one
armed bit per connection (512 bits), set and cleared by the loops at the table-write
edge (edge 6), together with the state word. The scan raises an event only for a lapsed
word whose armed bit is set in this array. A word left behind by a disarm therefore does
not become an event. The array is split into two halves by ``c[0]``, and each half takes
the update of the loop whose connection has its ``c[0]``. The two updates of one cycle,
for example a paired coalescing event that disarms while the header beside it arms,
therefore never meet in one half.

We arm only because the RAM port is shared with the scan. With a coalescing count of 2
on one connection back to back, odd headers arm and even headers disarm, and writing
both would need nine accesses in eight cycles (gbn_rx design review, finding R1).

Scan
----

The scan walks both RAMs side by side. A cycle counter modulo 8 gives RAM 0 its scan
slot at 0 and RAM 1 at 4. In its slot a RAM is read at the row pointer, which walks rows
0 to 255, and row ``r`` of RAM ``k`` holds connection ``c = 2r + k``. One pass over the
512 connections takes 2048 cycles. A word read by the scan becomes an event when all of
these hold:

- the word has its armed bit set,
- the armed flop array has the bit of its connection set,
- ``(tick - deadline) mod 2^16 < 2^15``,
- no event of the same connection is queued,
- the event queue has room.

Only the event queue counts for the fourth condition. An event that has already issued
does not block the row, so the scan can queue a second event for the same word. The
loop judges that event stale, because the first one rearmed or disarmed the timer.

If the event queue is full, the row pointer does not advance. The tick is a 16-bit count
from the prescaler at the top, one step every ``TICK_PRESCALE + 1`` core cycles (256 at
reset). A timer armed with ``n`` ticks therefore lapses between ``n - 1`` and ``n`` ticks
after it was armed, and its event is queued within one pass after that while the event
queue has room. At the reset prescale a pass is 8 ticks. A coalescing timer of 4 ticks
then gives its ACK between 3 and 12 ticks (about 1 to 4 us) after the first pending
packet, plus the wait for an issue slot. Beside headers that is a cycle or two, and an
event that finds no partner issues alone once it has waited 32 cycles, plus one cycle
for each aged event ahead of it.

Write buffer
------------

Outside its slot, a RAM takes the arm write of the loops at edge 6. The two loops arm
connections of different ``c[0]`` in one cycle, so each RAM takes at most one arm a
cycle, as it did with one issue path. An arm write that meets the slot waits in a
one-entry buffer for that RAM, with these rules:

- an arm write that goes straight to the RAM cancels a buffered write to the same row,
- the buffer drains in a cycle with no slot and no direct write,
- while the buffer holds a write, the scan gives its next slot to the buffer, for at
  most eight slots in a row, after which the scan takes its slot and the issue arbiter
  does not issue in the cycle that would put an arm write on that slot.

The cancel rule matters when two arms of one connection land on each side of a slot.
Say a coalescing arm with tag 7 meets the slot and is buffered, and a NAK arm with tag 8
goes straight to the RAM in the next cycle. Without the cancel rule the buffer would
drain later and put tag 7 back over tag 8, and the live NAK timer would not lapse.
With the rule the RAM keeps tag 8.

One entry is enough, because no input can present a second buffered write while the
first still waits. An arm meets a busy port only in a slot of its RAM, since the slices
issue nothing until the sweep is done. The next slot of that RAM comes eight cycles
later. The scan gives it to the buffer, which drains in it while a newer arm can take the
entry in the same cycle, or the scan takes it back by force, and then the arbiter has
issued nothing that arms in it. An assertion in the timer unit fires if an arm is
buffered while the entry holds a write that does not drain in that cycle.

Arms meet the slot most often on a connection that arms on each header, for example
with alternating early and expected packets. In test=review that case runs at 1.0
header per cycle, the same as one connection back to back at a coalescing count of 2.

The slot claim is needed because the scan reads only the RAM. Without it, a buffered arm
would drain only in a free cycle, and with direct arms to other rows in every cycle
outside the slot it could wait without bound, so its lapse would be missed (gbn_rx
design review, finding S5). With the claim a buffered arm reaches its RAM within 16
cycles, and a second assertion in the timer unit holds that bound.

The issue hold is sound because the slot period of one RAM (8 cycles) is at least the
distance from issue to the arm write (4 cycles). It stops both issue paths, whose arms
reach the RAMs at the same edge.

Event queue and staleness
-------------------------

A lapsed word becomes an event ``{conn, kind, tag}`` in an eight-entry queue. Events
enter the event loop through the issue arbiter. The loop judges an event on the
forwarded state, not on the SRAM word, to see a rearm by an operation just ahead on
either path. An event is live only when the connection is open, its armed bit is set,
the tag matches the state tag and the kind matches the NAK-outstanding bit. A stale
event is dropped and writes nothing at all (no state write, no RAM write, no change to
the armed array), because the RAM already holds, or is about to hold, the live timer. It
still passes through the event loop like any other operation. The loop register keeps
the forwarded state unchanged, and the operations behind it on both paths forward from
that result as usual. Only its writes are turned off.

A live coalescing event builds an ACK if the pending count is nonzero, clears the
pending count and duplicate answered, and disarms. With a pending count of 0 it is the
lapse of a duplicate-hold timer and builds no record. A live NAK event resends the NAK
and rearms the NAK timer with a new tag, unless the tracker suppresses or defers it
(see NAK tracker).

Here is the case that needs the forwarded judgement. A coalescing timer of connection 9
lapses and its event waits in the queue. Meanwhile the count builds the ACK and a new
packet arms a new coalescing timer with a new tag. The old event then issues. It is
stale against the forwarded state and writes nothing, and the new timer still fires.

Limitation
~~~~~~~~~~

The lapse test sees a deadline as passed only during the 2^15 ticks after it. If the
scan is held for longer than that, for example because the event queue stays full while
``resp_ready`` is held low, a lapsed word looks unlapsed until the tick comes round
again, and its timer fires up to 2^15 ticks late. At the reset prescale this needs
back-pressure of more than 10 ms.

NAK tracker
===========

The tracker has ``NAK_TRACKER_ENTRIES`` entries and a register that counts the free
ones. A loop decides on that count less the entries that the two loop registers take in
the same cycle. The header loop sees the tracker full when no entry is left. The event
loop sees it full when no entry is left or, with a header beside it, when fewer than two
are left, because the header's claim is decided in the same cycle. An event NAK beside
a header can therefore be deferred while one entry is still free. A free in the cycle of
the decision is not counted either. Both can only defer or suppress a NAK once more.

Entries are given out one edge later, at edge 6, from the loop registers. A NAK record
of a loop register takes the lowest free entry, the header's first, so at most two
entries are taken in a cycle, and the entry index leaves with the record as its tag. The
top reports the tag back when that NAK leaves the response port, and the entry is freed.

Only the event loop asks whether a connection has a NAK in the tracker (a hit is any
valid entry of the connection). The lookup is made in the event path's access stage
against the entries and the takes of the loop registers, and registered at the read
register stage. The event loop then adds the take of either loop register whose
operation, one cycle ahead, had the same connection.

A live NAK event for a connection that still has a NAK in the output path is suppressed.
The timer is rearmed with the retry interval and no record is built. Back-pressure
therefore cannot queue two NAKs for one gap. When the tracker is full, a new NAK is deferred. The
gap is recorded in the state word, the timer is armed with the defer interval (2 ticks
at reset) and the NAK goes out on that event, if an entry is free by then. Each deferral
is counted in status counter 6, so a NAK deferred again on its defer event is counted
again.

Without back-pressure an entry is held from its take at edge 6 until the report of the
sent NAK reaches the slice about six cycles later. Since records leave a slice at most
one a cycle, about seven entries cover a slice at full rate, and the remaining entries
hold NAKs that wait in the output queue under back-pressure. The size was set within
the accepted range of 16 to 48 to bring the slice nearest the planned 20,000 cells at
synthesis, and it is 16 (see Floorplan). About seven entries cover a slice at full
rate, so deferral needs back-pressure. In test=backpressure, with 52 gaps held open at
once in each slice against the 16 entries, 36 NAKs per slice (69.2%) are deferred, and
each goes out on its defer timer once an entry is free. The single-issue design with
48 entries deferred 4 (7.7%) in the same case.

Flow control
============

Lanes to slices
---------------

The top keeps a credit counter for each slice beside the lane ``ready`` register. It
starts at the input queue depth of 16, falls by the headers accepted for that slice at
each edge, and rises by the ``hdr_dequeue`` pulses of the slice. Both lanes share one
``ready`` register, which is loaded as 1 when each slice has at least two credits left
after this edge, all ``slice_ready`` outputs are 1 and the core is out of reset. Two credits
cover the worst next edge, in which both lanes carry headers for one slice.

The input queue depth follows from the credit round trip. A header accepted at edge 0
is issued at edge 2 at the earliest, its ``hdr_dequeue`` is registered at the same edge,
the counter takes it at edge 3, and a header that uses the returned credit can be
accepted at edge 4. A round trip of 4 cycles plus the two-credit reserve gives a minimum
of 6 entries to keep one slice at one header per cycle. The 16 entries leave 10 for
repeater registers on the lane or credit path, each of which lengthens the round trip
by one cycle and costs only throughput and not an entry, and for bursts in which both
lanes feed one slice.

Record queue
------------

Each operation in the loops makes at most one record, so the record queue takes up to
two records a cycle, the header path's first, and sends one a cycle. Nothing stalls
after issue. Four issue cycles can be in flight between the issue registers and the
slice output (edges 2 to 5). The arbiter issues only when the 8-entry record queue has
room for every header and event in flight plus the new operations. With headers alone
that is five entries, and with 8 entries the slice keeps issuing while up to three
records wait for the merge, which covers the short waits of the round robin. The record
queue is bypassed when empty. When two records reach an empty queue, the header's
record bypasses it and the event's record waits.

An event beside a header adds a record to a queue that drains one a cycle. An event
therefore pairs only while the record queue is empty and at most one other event is in
flight between issue and the record queue. A pair issued into an empty queue then
leaves at most two event records in it beyond the one a cycle that headers bring, its
own and that of the other event in flight, and no later pair issues until the queue is
empty again. An event that issues alone takes the cycle of a header and adds nothing.
So while the merge takes one record a cycle from the slice, a header's NAK waits at
most two cycles behind event records, and it leaves by edge 12 against the limit of 13.

A control command (connection open, configuration update or state read) builds no
record, so once issued it is not counted among the operations in flight, and a header
behind it issues as soon as the room for the records really in flight allows. With six
records queued and nothing in flight, for example, a command and two headers issue in
three consecutive cycles.

Slice to merge
--------------

Each slice has a two-entry landing buffer at the top and a credit counter for it, reset
to 2. The slice loads its output register only when it holds a credit, counting a
``rec_credit`` pulse that arrives in the same cycle. A record loaded at edge 6 is taken
by the top at edge 7, straight into the merge register when its buffer is empty and it
wins the round robin, else into the buffer. The top sends ``rec_credit`` when the record
leaves the buffer or bypasses it, registered at edge 7 at the earliest, and the slice can
use that credit at edge 8. The credit round trip is therefore two cycles, and two
entries sustain one record per cycle from one slice.

The merge takes a record only when the output path has room for the records in flight
in the merge, configuration and record registers plus this one. Back-pressure on
``resp_ready`` therefore reaches the slices, then the input queues and the lanes,
without dropping a record. In test=lanes, with ``resp_ready`` held low, the lanes stop
with 537 to 538 records held.

Output queue
------------

The output queue holds 512 words of 128 bits in two single-port banks of 256 words.
A word carries the record, the slice number, the tracker tag and the kind, which the
top needs for the report of a sent NAK. Entries alternate between the banks. When a
write and a read meet on one bank, small flop buffers on the write and read sides hold
the word for a cycle, and one write and one read are sustained each cycle. When the
queue is empty, a record bypasses it into the response register.

A configuration access from the register port takes one cycle from the merge, which
idles in that cycle, because the configuration macro is single-port.

Registers
=========

The register port is a four-phase request/acknowledge handshake on ``reg_clk``. The
request crosses into ``core_clk`` through a two-flop synchroniser, and the address and
data are held stable by the requester and sampled once the synchronised request is seen.
The acknowledgment returns through a synchroniser in the same way.

The map holds the configuration entries ``CONFIG[c]`` (peer queue number, traffic
class, coalescing count and timer, enable), the connection-open command ``CONN[c]``,
which also reads the connection state back, the tick prescaler, the timer intervals,
the current tick and eight status counters per slice. A write to ``CONFIG[c]`` also
sends the new coalescing settings and enable to the owning slice. The top sends one
command at a time to a slice and waits for ``ctl_done``. The full map with reset values
is in the gbn_rx interface document, section Register map.

Resets
======

While a domain is in reset, its ports accept nothing. Lane ``ready`` and ``resp_valid``
are low while ``core_rst_n`` is asserted, and ``reg_ack`` is low while ``reg_rst_n`` is
asserted. Because the registers reset synchronously, these three outputs are also
ANDed with the raw reset of their domain, so that no transfer completes at the edge
after the reset is asserted. That path is bounded by a maximum delay of 1.25 ns.

In ``core_clk`` the output of each reset synchroniser passes two more flops without
reset before it reaches any register, so the core reset and the crossing reset assert
on a ``core_clk`` edge as well as release on one. Otherwise a reset that asserts inside
a cycle could reach one register before an edge and another after it, and two registers
that take one decision, such as the access state and the clock gate of the access
registers, could disagree. Retimed, every register sees the assertion at the same edge. The first retiming flop
is the one register that samples the asynchronous assertion, and the second resolves
its metastability. The core registers are cleared at the third ``core_clk`` edge after
the assertion. Until then lane ``ready`` and ``resp_valid`` are held low by the raw
reset and by the synchroniser output, which stays low until two edges after the release,
and the retimed reset holds them low for two edges more, after the registers behind them
have been cleared.

The core end of the register crossing (request synchroniser, acknowledge flop,
``abandoned`` flag and read-data register) is reset by ``reg_rst_n`` through its own
synchroniser and retiming flops in ``core_clk``, not by ``core_rst_n``. The request
synchroniser has no reset. Its output is ANDed with the retimed crossing reset, and the
requester keeps ``reg_req`` low while ``reg_rst_n`` is asserted.

Core reset alone
----------------

All core registers are cleared, and headers and records in flight are lost. After
release the slices sweep their tables to closed, the state and acknowledgment tables in
the first 128 cycles and the timer RAMs in 256 cycles. ``slice_ready`` rises when the
sweep is done, and lane ``ready`` can rise only after all four slices are ready, about 260
cycles after release. The configuration macro keeps its contents, and the global
registers return to their reset values.

On the register port, an access whose acknowledgment is already set completes normally,
because the core end of the crossing is not reset. An access that was sampled but not
yet performed is dropped by the reset. Since ``reg_req`` is still high and the
acknowledge flop is still 0, it is sampled again and performed once the core has left
reset and the sweep is done. A new access waits, unacknowledged, for the same point.

Register reset alone
--------------------

The register side returns to idle and ``reg_ack`` falls at once. The core end of the
crossing follows at the third ``core_clk`` edge after the assertion reaches its
synchroniser. An access that the core sampled before the crossing reset is marked
abandoned. It still takes effect in the core, but it sets no acknowledgment, and the
core samples no new request until it has finished. Lane traffic and records carry on
untouched.

Both resets
-----------

With both resets asserted, in any order and overlap, the core behaves as in a core reset
and the register side as in a register reset. An access in flight is dropped. The
releases may come in either order. An access started after both releases is performed
once the sweep is done.

Minimum lengths
---------------

Each reset must be held long enough to clear the clock domains, pipelines and handshakes
that it resets.

``core_rst_n``, 2 ``core_clk`` cycles (2.5 ns):

#. The assertion clears both stages of the core reset synchroniser at once, and the
   gated outputs (lane ``ready``, ``resp_valid``) fall at once. No edge is needed for
   this. The assertion reaches the clear pins and the gates within 1.25 ns, the bound
   set on the reset input. The synchroniser's clear to output arc is not a timed path
   through the flop, so the raw reset keeps its own term in the gates, where its path
   is bounded.
#. The synchroniser output stays low until the second edge after the release, however
   short the pulse. The first retiming flop takes it at the next edge, the retimed reset
   falls at the edge after, and every core register, the registered ``ready`` and
   ``resp_valid`` among them, is cleared at the third edge.
#. The gated outputs must stay low until those registers are cleared, or a port would
   open while its register still holds 1. The retimed reset falls while the synchroniser
   output is still low, and it rises two edges after it, so the ports open only after
   the third edge, whatever the length of the pulse.
#. The driver therefore has to give only the pulse that clears the synchroniser flops.
   The 2 cycles of the interface cover it, and the skew between the clear pins and the
   gates, with a wide margin.
#. After release the synchroniser and the retiming flops hold the reset for four more
   edges and the sweep runs from there. That time is not part of the length that the
   driver must give.
#. The register handshake adds nothing, because ``core_rst_n`` does not reset the core
   end of the crossing.

``reg_rst_n``, 2 ``reg_clk`` cycles (10 ns):

#. The assertion clears the register-side synchroniser and the core-side copy at once,
   and ``reg_ack`` falls at once.
#. The ``reg_clk`` acknowledge flop must be cleared by a ``reg_clk`` edge while the
   reset is asserted, for the same reason as ``ready``. That needs 1.25 + 5.0 =
   6.25 ns.
#. The core end of the crossing must be idle, and an access in flight must be marked
   abandoned, before the register side leaves reset and can send a new request. The
   assertion reaches the core-side copy within one ``reg_clk`` period of the
   ``reg_clk`` edge that launches it (the multicycle bound of the gbn_rx timing
   constraints, input delay included). The retimed crossing reset falls two edges later,
   which stops new sampling at once, and the acknowledge flop and the ``abandoned`` flag
   take it at the third edge. That gives 5.0 + 3 x 1.25 = 8.75 ns. The copy holds the
   reset for two edges after the release, so a shorter pulse would still reach them.
#. The longer of steps 2 and 3 is 8.75 ns, and 2 cycles of ``reg_clk`` give 10 ns.

We do not have to cover back-pressure. An access to a slice can wait for as long as
``resp_ready`` is held low, because the slice issues no command while its record queue
is short of room. Without the abandoned-access rule, a register reset would have to
last until that access finished, or the old access would acknowledge the first access
after the reset (gbn_rx design review, finding S3). With the rule the old access sets
no acknowledgment and blocks new sampling until it is done. The reset then only has to
clear the crossing itself.

Slice port budgets
==================

Each slice input but ``scan_in`` comes from a top register (or a decode of one) and each
slice output leaves a slice register. The budgets are 0.50 ns input delay and 0.50 ns
output delay on the slice signal ports, measured from the mean ``core_clk`` arrival, which the top
balances across the slice clock pins. A cycle has 1250 - 38 = 1212 ps after setup
uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Top side of a top-to-slice path
     - Delay
   * - top flop clock-to-output
     - about 60 ps
   * - wire and buffers from the lane band or merge band to the slice pin, across a
       channel of at most 10 um and along the row
     - up to about 250 ps
   * - margin for skew between top and slice trees and for OCV
     - about 190 ps
   * - input delay given to the slice
     - 500 ps

The slice then has 1212 - 500 = 712 ps from its pin to the setup of its first register,
where it needs about 100 ps of buffering and setup. Outputs mirror this. The slice has
712 ps from its clock to the pin, using about 150 ps, and the top has 500 ps for the
wire, the landing buffer or merge mux and its setup. The budgets add up to the cycle,
and the top closes against the slice abstract with the same numbers.

``scan_in`` is the one input without a top register ahead of it. The top wires its
``scan_in[0]`` to ``scan_in[7]`` ports straight to the slice pins, so the slice's budget is
the top port's 625 ps plus the top's buffered wire from the east edge to the farthest
slice (190 ps at SS in run40), rounded up to 850 ps. The slice keeps 1212 - 850 = 362 ps
for its hold buffers and the setup of the first scan flop, which took 228 ps in run31.
In ``shift`` the same sum gives 4000 + 250 = 4250 ps.

The budgets of the top ports are given in the gbn_rx interface document.

Utilization, power and IR drop
==============================

Utilization is the standard-cell area of the routed design, with tap cells, clock tree
and repair buffers included and fill and decap cells excluded, divided by the core area
less the macro area. The slice outline is fixed at RTL freeze so that A0 sits at 51%.
B0 must stay at or below 56% in the same outline. The first design's A0 routed at
50.80% (run18), and 8% more cells of the same mix give 50.80% x 1.08 = 54.9%, so the
outline takes up to 10% growth of the routed cell area. With the second issue path, A0
routed at 51.02% (run31) and B0 at 53.1% (run33) in the frozen outline, and in the third
layout at 51.10% (run44 and run50) and 53.03% (run46 and run52).

Macro power is taken as 1.5 mW for each 128x64 and 256x128, 1.0 mW for each 256x34 and
2.0 mW for the 2048x39 (estimates):

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Level
     - Macro power
   * - slice, 6 x 1.5 + 2 x 1.0
     - 11 mW
   * - top, 2 x 1.5 + 2.0
     - 5 mW
   * - all, 4 x 11 + 5
     - 49 mW

The standard-cell power comes from the activity of the busiest window of the workload
run, in which slice 0 takes one header a cycle from both lanes while timers lapse and
records flow (gbn_rx test plan, section Runs). At TT the sign-off gave 49.28 mW for the
slice, of which 42.26 mW is the macros' and 7.02 mW the standard cells' (run74), and
212.53 mW for the top, of which 4 x 49.28 mW is the slices' (run75). B0 gives 49.59 mW
for the slice (run76) and 213.85 mW for the top (run77). The macro
figures come from the macros' own Liberty views and the estimates above, so they are
estimates.

The static IR-drop limit of 3% per rail is shared between the levels, because the drop
of the top grid and the drop inside a slice add along the path to a slice cell. The
slice takes 1% and the top 2%, which at the nominal 0.7 V are 7 mV and 14 mV. The top
carries the current of all four slices and of its own cells across M6 and M7, while a
slice grid spans only its 145 um height on dense M5 straps. The top therefore gets the
larger share. The
slice grid uses M1 rails and M2 to M5, with M5 straps crossing the M4 stripes of the
macros. The top grid adds M6 and M7 and joins each slice on M5.

The static IR analysis joins each full-height supply strap of a slice to the grid at
the strap's middle, so the whole current of a slice (about 67 mA a rail) enters the top
grid at the slice's mid-height. With the M6 straps placed from the core edge, the
nearest pair stood 2.7 um away and the slices read 3.3% (run15). One M6 pair is now
centred on that line, which gave 1.5% in a study on run15's database. The rows above
and below a slice end at its halo, where the grid could not place the via from the
edge rail to the M5 straps, so for the grid the slices' halo is two rows shorter in y
than the gap that the rows keep.

Timer events at full load
=========================

Each lapsed timer becomes an event that must pass through a loop. With one issue path
every event took an issue slot of its own, and a slice offered one header per cycle over
many connections whose ACKs come by timer gave up header slots to events (gbn_rx design
review, finding R12). Events now issue on the event path beside headers (see Issue), so
they cost a header slot only when they find no partner.

The scan reads two timer words in eight cycles, so a slice produces at most 0.25 events
per cycle, about one every four cycles. The event queue offers only its head. A header
pairs with it when their ``c[0]`` differ, which is half of all cycles when the busy
connections are spread evenly over ``c[0]``. An event then waits a cycle or two for a
partner and rarely comes near the age of 32 cycles at which it issues alone. The record
queue rule holds an event back only while another event record is in flight, and under
this traffic headers build no records, so the queue is nearly always empty.

The specification's limits measure the timer load with one slice offered one in-order
header per cycle on both lanes, spread uniformly over its 512 open connections, each with
a coalescing count of 15 and a one-tick coalescing timer, the prescaler at its reset
value, and the headers accepted per cycle in that slice counted over 20,480 cycles from
the slice's first ACK by timer. The limit is 0.99. The table gives test=timers for this
case and for its heavier case, in which 480 connections have one-tick timers at a
prescale of 0 and the scan finds events at its full rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - Case
     - Headers per cycle
     - Live events per cycle
   * - one issue path (commit 02fe73f)
     - limits
     - 0.7857
     -
   * - event path (commit cca2e2a)
     - limits
     - 1.0000
     -
   * - event path (commit cca2e2a)
     - heavier
     - 1.0002
     - 0.2345

A slice whose busy connections all share ``c[0]`` never pairs. Each event then takes an
issue slot alone, as on one issue path. test=timers runs this case over the 256
connections of timer RAM 0 of one slice and gives 0.8811 header per cycle in the
sign-off runs of A0 (run74 and run75) and 0.8812 in those of B0 (run76 and run77).
That is above the one-path figure, because the scan reads that RAM once every eight
cycles.

An event that finds no partner ages from the cycle it was queued, not from the cycle it
reached the head of the queue. On one issue path (commit 1f74882) aging from the head
let headers keep nearly every slot, and a packet could wait 7721 cycles for its ACK,
against 2319 cycles with the age taken from the queue. With both issue paths, the
longest wait of an accepted packet for its ACK, from the lane port to ``resp_``, is
2315 cycles at the limits' load and 2248 cycles with every busy connection on one
``c[0]`` (test=timers in run51). A one-tick timer lapses within a tick (256 cycles at
the reset prescale) and the scan finds it within one pass of 8 ticks (2,048 cycles), so
about 2,300 cycles is the bound that the scan sets.

Invariants and models
=====================

We treat faults of the state tables as broken invariants, as in Common State Bugs (AMBA
CHI, Cache State Management), and bind assertions on them in the RTL:

- the expected PSN changes only on an in-order accept or an open, and an event never
  changes the expected PSN or the MSN,
- a NAK record is built only when NAK outstanding goes from 0 to 1 or on a live NAK
  timer event, and every gap gets its NAK at once or a deferral that arms the NAK timer,
- a stale timer event writes no state, no timer word and no armed bit,
- the two operations of an issue cycle never share a macro, and the two loops never
  write one macro column, arm one timer RAM or update one half of the armed array in a
  cycle,
- no input queue, record queue, landing buffer or output queue overflows,
- a tracker entry is taken only while free and never freed while free, the free count
  matches the entries, and the event path takes no entry for a connection that still
  holds one,
- an arm is buffered only while the write buffer is free or draining, so no arm write
  is lost between the loops, the write buffer and the RAM,
- a buffered arm reaches its RAM within 16 cycles,
- every bit of the armed array is clear in the first cycle after reset,
- no transfer completes on a port while its domain is in reset, and the register map
  performs no access before every slice has swept its tables.

The first two are also checked from outside the loops. Each slice carries a checker,
``gbn_invariant_check``, with its own copy of each connection's expected PSN, NAK
outstanding bit, armed bit, timer tag and MSN. It takes the operations of both paths at
issue, delays them to the loop registers itself, and compares each state-table write,
acknowledgment-table write and record with its copy, which it updates only from those
writes and from the open and settings commands. It reads none of the loops' forwarding
selects or decisions, so a wrong forward select, compare or increment on either path
shows as a difference. It drives nothing, and synthesis keeps none of its cells.

The checker also holds each event to its own copy: an event writes state, arms a timer
or builds a record exactly when the copy shows its timer live. It holds no pending count
or duplicate-answered bit, and it lets any write clear the armed bit. A gap has at most one NAK
in the output path because the tracker suppresses a live NAK event while the gap's NAK
is still there (see NAK tracker). The tracker asserts that suppression at each take by
the event path, against its entries as they stand then, apart from the lookup two stages
earlier that decides it. No assertion checks the
pairing limit of the record queue either (see Record queue). test=connections catches
its removal through a NAK latency of 13 cycles against the 12 that this traffic allows,
and so does the pipeline model.

At the top, lane and response transfers are asserted against the synchronised core
reset and the slices' sweep, the register map's accesses against the sweep, and
``reg_ack`` against both ends of the register crossing and an access that ``reg_rst_n``
cut short. The gbn_rx test plan, section Planted
faults, gives the faults planted in a copy of the RTL and what caught them. Every
assertion of the checker has fired on one, on both paths, ``in_order_write`` apart,
which has nothing to check on the event path. ``one_writer`` fires only beside another
assertion, since a write for another operation's connection already breaks that path's
check of the expected PSN. The lane and response assertions have fired through their raw
reset and sweep terms. Their term for the synchronised reset cannot fire on its own,
because the sweep counter is cleared at every edge of the synchronised reset.

Under back-pressure the arbiter issues nothing while the record queue lacks room, so the
32-cycle age rule bounds an event's wait only while the top takes records.

The Go-back-N rules are model-checked with two Murphi models at the smallest sizes at
which requests collide. The message model contains a sender, a channel that loses,
reorders and duplicates, and this receiver with its NAK, coalescing and duplicate-hold
timers. The pipeline model follows the slice cycle by cycle with both issue paths, its
tables, forwarding across the paths, a write buffer and scan slot for each timer RAM, the
armed array, the event queue, the record queue and the tracker, over eight traffic mixes
of three connections. Both run without error and with every cover hit. The message model
proves its liveness property, the pipeline model checks bounded waits instead, and each
of fourteen rule mutants is caught. The pipeline model finds no counterexample for the
two issue paths. A NAK record waits at most two cycles in the record queue, and the
model reaches that wait. The bound comes from the pairing limit alone, because it also
holds with the event's record first on a tie. Sizes, results, the points that the
pipeline model had to decide and what the models leave out are given in gbn_rx protocol
models.

B0
==

B0 adds the congestion-mark echo. Each slice counts the marked packets of a connection
in the spare bits of its state word, returns the count in the next ACK and clears it,
and forces an immediate ACK once the count passes a programmed threshold. It is about 8%
more logic, most of it in the acknowledgment decision of the loop.

The slice pins for B0 are already present in A0, and B0 keeps the outlines, pins and
macro positions of A0 (gbn_rx design review, finding S4). The pins are ``hdr0_mark``,
``hdr1_mark``, ``echo_threshold`` (8 bits) and ``rec_echo`` (8 bits). In A0 the marks
and the threshold are not read, the top drives the threshold with 0, and ``rec_echo``
is 0.

Echo rules
----------

The congestion mark is lane bit 48. The slice counts every header of an open
connection whose mark is set, whether it is accepted, early or a duplicate. A switch
marks each transmission on its own, so the resent copy of a dropped packet need not
carry the mark again, and a mark is therefore counted where it arrives. Headers of a
closed connection are not counted. The count is held in state bits ``[63:56]`` and
saturates at 255. Opening the connection clears it, and closing it keeps it.

Every ACK carries the count in record bits ``[95:88]`` and clears it. That holds for an
ACK by count, by request, by the coalescing timer (built on the event path), for the
answer to a duplicate and for a forced ACK, and the count includes the header that builds
the ACK. A NAK carries 0 and leaves the count alone, whether the header path builds it or
a NAK event re-sends it, so the next ACK reports the marks accepted before the gap. A
coalescing event that finds no pending packet builds no record and keeps the count.

An ACK goes out at once when the count has passed the threshold, whether the header
that finds it there is marked or not. Every accepted header whose count, after its own
mark is counted, is above the threshold (``count > ECHO_THRESHOLD``) forces an ACK. The
forced ACK is built like one by request: it clears the pending count and disarms the
timer. Because the count saturates at 255, a threshold of 255 is never passed and turns
forcing off, which is the reset value. A threshold of 0 forces an ACK on every marked
accept.

Early and duplicate headers never build a forced ACK of their own. When the mark of a
dropped header takes the count past the threshold, the count is kept and the next
accepted header forces the ACK. A marked early header that opens a gap builds its NAK as
usual, and the NAK carries 0. A marked duplicate that is answered builds its answer ACK
as usual, and that ACK carries and clears the count like every other ACK.

For example, with a threshold of 2 and a coalescing count of 8, the accepted packets
marked, plain, marked, marked give counts 1, 1, 2 and 3, and the fourth packet builds an
ACK with echo 3 while the pending count is 4. The next accepted packet starts again from
a count of 0.

A lost packet shows why the rule looks at the count rather than at the mark. With the
same settings, packets 100 to 103 are accepted and 104 is lost. Packets 105 to 168
arrive marked, 105 raises the NAK for 104, and all 64 marks are counted. The sender
resends 104 to 168 without marks. The accept of 104 finds a count of 64 and builds an
ACK with PSN 105 and echo 64 at once, and the resends after it are acknowledged by count
with echo 0. If only a marked accept could force, the 64 marks would wait for the eighth
accept or for the coalescing timer.

The threshold is the register ``ECHO_THRESHOLD`` (``[7:0]``, read and write) of the
register map. The top drives it to all four slices, and each slice registers it at its
input. A write is seen by the loop two core cycles after the register takes it, well
before the access is acknowledged on the register port, so every header that reaches
the loop after the acknowledgment is judged against the new value.

Both issue paths
----------------

The count lives in the state word, so it is forwarded with the state across both issue
paths (see The state loop). The read registers fold in whole words from both loop
registers as before. The event loop takes whole words from both loop registers, so a
coalescing event sees the count that a header one cycle ahead has just raised. The header
loop takes the count from the event loop register together with the pending count, the
duplicate-answered bit and the timer, so a header one cycle behind a coalescing ACK
counts from 0. The expected PSN and the MSN still never take the event path.

For example, in one slice the connection ``c = 248`` receives a marked header in every
other cycle, and the headers in between belong to ``c = 249``. The coalescing event of
248 pairs with a header of 249, one cycle behind a header of 248 that took the count
from 2 to 3. The event loop takes the count of 3 from the header loop register and
builds an ACK with echo 3. The next header of 248, one cycle behind the event, takes the
count of 0 from the event loop register and leaves it at 1.

Only an accept forces an ACK, so the event loop has no threshold compare.

Cost and timing
---------------

The mark travels with the header through the input queue and the header path (one bit a
stage), the count is forwarded with the rest of the state word, and each record carries
the 8-bit echo through the record queue. In the header loop the compare of the count
with the threshold is made on each of the loop's three state sources (the read
register, the header loop register and the event loop register) beside the PSN compare,
and only the select of the result joins the ACK decision. Because the count before the
header is compared, no increment lies on that path, and the PSN compare and its forward
select take nothing new. The new count is above the threshold when the count before a
marked header is at least the threshold (``count >= threshold``, with 255 excluded
because a saturated count does not grow), and when the count before an unmarked header
is above it (``count > threshold``). The mark is registered with the header, so it
picks between the two compares of each source early in the cycle. The increment is
formed beside the compare and does not depend on the PSN compare.

At synthesis (``make b0-synth``) the B0 slice has 20,660 cells and 5,020 um2 of
standard cells, against 20,054 cells and 4,935 um2 for the A0 slice with 16 tracker
entries, both without the checker of the state table. The echo therefore costs 606
cells (3.0%), well under the 8% planned. With the checker instantiated, which moves
ABC's mapping, the counts are 20,604 and 20,015.

Build
-----

B0 is built as an ECO on the A0 database. The A0 RTL and scripts stay as they are, and
the RTL and testbench change is a patch that the build applies to a copy of the
sources. B0 is synthesised from that copy and placed and routed in the floorplan of the
A0 slice and top: the die, rows, pins and macros are taken from the A0 routed database,
and the standard cells are placed again. The cells of the change are spread through the
loop, which is the slice's critical logic, so the whole slice is placed again rather
than patched cone by cone. B0 is signed off under its own configuration with the same
limits, and its frozen check compares ports, pins and outline with A0's routed
database.
