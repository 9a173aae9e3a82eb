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
one slice, including the same connection back to back. That covers an 800G port at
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
     - ``gbn_rx``, 7,356 cells at synthesis (estimate 10,000) and 3 macros, routed to M7
   * - Hardened partition
     - ``gbn_slice``, instances ``u_slice0`` to ``u_slice3`` from one abstract, about
       17,500 cells and 8 macros each, routed to M5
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
       released through a two-flop synchroniser in each domain
   * - Parameter
     - ``NAK_TRACKER_ENTRIES`` of ``gbn_slice``, 16 to 48, set to 48

Every register resets synchronously from the synchronised reset of its domain,
because no ASAP7 scan flop has an asynchronous reset. Only the synchroniser flops are
reset asynchronously, and they are kept off the scan chains.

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
west. The west column holds the half of the connections with ``c[8] = 0``
(``u_state_bank0``, ``u_state_bank1``, ``u_ack_bank0``, ``u_timer_bank0``), the east
column the other half. Each macro keeps a routing halo on its pin side.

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

At RTL freeze (the RTL of commit e5b754d) the slice outline is 61.290 x 147.420 um
(9,035.4 um²) with a core of 60.210 x 143.100 um, which puts the routed A0 slice at
50.6% (run run13 in the run record First full pass of both levels). The width follows
from the synthesised and scan-swapped cell area (2,602.6 um²) times a growth of 1.21
through repair, clock tree and hold buffers, at 51%. B0 keeps this outline.

The first synthesis gave 16,384 cells at 32 tracker entries, and each entry adds about
62 cells. At 48 entries, the bound nearest the planned 20,000, the slice is about 17,500
cells, which is about 2,500 under the estimate. We correct the planned size to that
figure rather than pad the logic. The first placements at 32 entries (runs run02 and run03 in the run
record First placement of both levels) reached 47.6% and 48.1% placed utilization.

Header pins (``hdr0_*``, ``hdr1_*``) and the credit and ready outputs (``hdr_dequeue``,
``slice_ready``) are on the north edge, because the lane registers and the credit
counters sit in the band north of the slices. Record, control and setting pins are on
the south edge, next to the merge band. All signal pins are on M5.

Top
---

The four slices stand in one row across the upper part of the die, with plain
channels of at most 10 um between them. With the frozen slice outline the row is 4 x
61.29 + 3 x 2.16 = 251.6 um wide, and the top die is 302.184 x 169.290 um (run run14).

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
     - slice issue register
     - input queue or bypass, issue arbiter, table read addresses leave
   * - 3
     - slice macros
     - state and acknowledgment tables read
   * - 4
     - slice read register
     - read data registered, forwarding selects and tracker lookup registered
   * - 5
     - slice loop register
     - state loop (decision and next state)
   * - 6
     - slice macros and output
     - tables written, record registered at the slice output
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
limit of 13 cycles. We keep the three spare cycles for repeater registers on long top
wires in case placement asks for them. The testbench measures the latency from the edge
at which the header that opens a gap is accepted to the edge after which its NAK is
valid on ``resp_``, and test=workload gives 10 cycles.

The issue arbiter takes one operation a cycle in this order of priority: a control
command from the register port, a timer event that has waited 32 cycles since it was
queued, a header (head of the input queue, or bypass), then any other timer event. Each
queue entry keeps its own age from the cycle it was queued, not from the cycle it reached
the head of the queue (see Timer events at full load). Nothing waits after issue.
The arbiter issues only when the record queue has room for every operation in flight
plus the new one (see Flow control).

The state loop
==============

The state loop is the critical path of the slice. In one cycle the loop must select the
forwarded state, compare the incoming PSN with the expected PSN, decide and
form the next state.

The state and acknowledgment tables are written at edge 6 of an operation, one edge
after its loop register, and a register file read returns the old word when a read and
a write meet on one row at the same edge. An operation that reads at edge 3 therefore
misses the results of the three operations just ahead of it. Those three results are
held in the loop register and in two write-back registers behind it, and the loop
selects among them and the SRAM word:

- the result of the operation one ahead (loop register),
- the result of the operation two ahead (first write-back register),
- the result of the operation three ahead (second write-back register),
- the word read from the table.

The youngest matching result wins. The selects are one-hot registers compared one cycle
ahead at the read register stage. The loop path is then a 4:1 mux, a 24-bit subtract, the
decision and the next-state mux. The increments of the expected PSN and of the MSN are
computed beside the compare, not after it. The same forwarding covers the acknowledgment
table and the NAK tracker, where an entry taken by the operation just ahead must be
seen.

As an example, take one connection receiving PSN 7, 8 and 9 on three consecutive
cycles. When 9 reaches the loop, 8 is in the loop register and 7 in the first write-back
register, and neither had reached the table when 9 was read. The select points at the loop
register, the loop sees expected PSN 9, and 9 is accepted one cycle after 8.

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
that setting is 0. Later accepts in the same run leave the armed timer as it is.

Early packet
------------

An early packet is dropped. If no NAK is outstanding, the slice sets NAK outstanding,
clears the pending count (a NAK acknowledges all packets before it), arms the NAK
timer with the NAK retry interval and builds a NAK for the expected PSN. When the NAK
tracker is full, no NAK record is built. The timer is armed with the shorter defer
interval instead, and the NAK goes out on that defer event (see NAK tracker). Either way
this early packet is the one NAK decision of the gap, and a later early packet in the
same gap is dropped silently.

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

The slice-local connection index ``c`` is nine bits (global index bits ``[10:2]``). As
an example, global connection 0x2A7 belongs to slice 3 with ``c = 169``. Its state word
is row 41 of ``u_state_bank1``, its acknowledgment entry is the upper half of row 84 of
``u_ack_bank0``, and its timer word is row 169 of ``u_timer_bank0``.

.. list-table::
   :header-rows: 1
   :widths: 18 27 27 28

   * - Table
     - Macros
     - Addressing
     - Access
   * - state
     - 4 x ``fakeregfile_128x64`` (two-port)
     - macro ``c[8:7]``, row ``c[6:0]``
     - read and written by the loop every cycle
   * - acknowledgment
     - 2 x ``fakeregfile_128x64`` (two-port)
     - macro ``c[8]``, row ``c[7:1]``, half ``c[0]`` by write mask
     - read and written by the loop every cycle
   * - timers
     - 2 x ``fakeram7_256x34`` (single-port)
     - macro ``c[8]``, row ``c[7:0]``
     - written by the loop to arm, read by the timer scan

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
armed bit per connection (512 bits), set and cleared by the loop at the table-write
edge (edge 6), together with the state word. The scan raises an event only for a lapsed
word whose armed bit is set in this array. A word left behind by a disarm therefore does
not become an event.

We arm only because the RAM port is shared with the scan. With a coalescing count of 2
on one connection back to back, odd headers arm and even headers disarm, and writing
both would need nine accesses in eight cycles (gbn_rx design review, finding R1).

Scan
----

The scan walks both RAMs side by side. A cycle counter modulo 8 gives RAM 0 its scan
slot at 0 and RAM 1 at 4. In its slot a RAM is read at the row pointer, which walks rows
0 to 255. One pass over the 512 connections takes 2048 cycles. A word read by the
scan becomes an event when all of these hold:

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
packet, plus the wait for an issue slot (about 32 cycles after it was queued, plus one
cycle for each aged event ahead of it).

Write buffer
------------

Outside its slot, a RAM takes the arm write of the loop at edge 6. An arm write that
meets the slot waits in a two-entry buffer for that RAM, with these rules:

- a newer arm write to a row already in the buffer replaces the buffered one,
- every arm write, including one that goes straight to the RAM, cancels any buffered
  write to the same row,
- the buffer drains in a cycle with no slot and no direct write,
- while the buffer is full, or while an entry has waited 8 cycles, the scan gives its
  next slot to the buffer, for at most eight slots in a row, after which the scan takes
  its slot and the issue arbiter does not issue in the cycle that would put an arm write
  on that slot.

The cancel rule matters when two arms of one connection land on each side of a slot.
Say a coalescing arm with tag 7 meets the slot and is buffered, and a NAK arm with tag 8
goes straight to the RAM in the next cycle. Without the cancel rule the buffer would
drain later and put tag 7 back over tag 8, and the live NAK timer would not lapse.
With the rule the RAM keeps tag 8.

Arms meet the slot most often on a connection that arms on each header, for example
with alternating early and expected packets. In test=review that case runs at 1.0
header per cycle, the same as one connection back to back at a coalescing count of 2.

The age rule is needed because the scan reads only the RAM. Without it, a buffered arm
drains only in a free cycle or in a slot yielded to a full buffer. With direct arms to
other rows in every cycle outside the slot, it could wait without bound, and its lapse
would be missed (gbn_rx design review, finding S5). With the rule a buffered arm reaches
its RAM within 16 cycles, and an assertion in the timer unit holds that bound. After the
sweep the buffer therefore holds at most one entry, and its second entry is used only by
arms during the sweep.

The issue hold is sound because the slot period of one RAM (8 cycles) is at least the
distance from issue to the arm write (4 cycles).

Event queue and staleness
-------------------------

A lapsed word becomes an event ``{conn, kind, tag}`` in an eight-entry queue. Events
enter the loop through the issue arbiter. The loop judges an event on the forwarded
state, not on the SRAM word, to see a rearm by the operation just ahead. An
event is live only when the connection is open, its armed bit is set, the tag matches
the state tag and the kind matches the NAK-outstanding bit. A stale event is dropped and
writes nothing at all (no state write, no RAM write, no change to the armed array),
because the RAM already holds, or is about to hold, the live timer. It still passes
through the loop like any other operation. The loop register keeps the forwarded state
unchanged, and the operations behind it forward from that result as usual. Only its
writes are turned off.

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

The tracker has ``NAK_TRACKER_ENTRIES`` entries. The loop takes the lowest free entry
when it builds a NAK record, and the entry index leaves with the record as its tag. The
top reports the tag back when that NAK leaves the response port, and the entry is freed.
The lookup (a hit is any valid entry of the connection, full is no free entry) is made
at the read register stage. For the operation just ahead, the loop register forwards its
hit bit and the mask of the entry it took. A free that happens between the lookup and
the loop is not seen. That can only suppress or defer a NAK once more.

A live NAK event for a connection that still has a NAK in the output path is suppressed.
The timer is rearmed with the retry interval and no record is built. Back-pressure
therefore cannot queue two NAKs for one gap. When the tracker is full, a new NAK is deferred. The
gap is recorded in the state word, the timer is armed with the defer interval (2 ticks
at reset) and the NAK goes out on that event, if an entry is free by then. Each deferral
is counted in the NAKs-deferred counter.

Without back-pressure an entry is held from its take at edge 5 until the report of the
sent NAK reaches the slice about seven cycles later. Since a slice builds at most one
NAK a cycle, about seven entries cover a slice at full rate, and the remaining entries
hold NAKs that wait in the output queue under back-pressure. The size was set within
the accepted range of 16 to 48 at the first synthesis, and it is 48, the bound nearest
the planned slice size (see Floorplan). In test=backpressure, with 52 gaps held open at
once in each slice against the 48 entries, 4 NAKs per slice (7.7%) are deferred.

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

Each operation in the loop makes at most one record, and nothing stalls after issue.
Four operations can be in flight between the issue register and the slice output (edges
2 to 5). The arbiter issues only when the 8-entry record queue has room for all
operations in flight plus the new one, that is five entries. With 8 entries the slice
keeps issuing while up to three records wait for the merge, which covers the short
waits of the round robin. The record queue is bypassed when empty.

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

The core end of the register crossing (request synchroniser, acknowledge flop and
read-data register) is reset by ``reg_rst_n`` through a separate synchroniser in
``core_clk``, not by ``core_rst_n``.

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

The register side and the core end of the crossing return to idle and ``reg_ack`` falls
at once. An access that the core has already sampled is marked abandoned. It still
takes effect in the core, but it sets no acknowledgment, and the core samples no new
request until it has finished. Lane traffic and records carry on untouched.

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
   this.
#. The registered ``ready`` and ``resp_valid`` must themselves be cleared by an edge
   while the reset is still asserted. Otherwise the AND gate would open at release
   while the register still holds 1 and the logic behind it is in reset. The assertion
   reaches the flops through the clear of the synchroniser and its output net, and
   this delay must stay below one period (1.25 ns, the bound set on the reset input).
   The next edge comes at most one period later, which gives 1.25 + 1.25 = 2.5 ns. The
   routed delay of the assertion path is (figure from run R?), and its distance to the
   bound is the hold margin at that edge.
#. The pipeline needs only that one edge, because all registers reset in parallel.
#. After release the synchroniser holds the reset for two more edges and the sweep runs
   from there. That time is not part of the length that the driver must give.
#. The register handshake adds nothing, because ``core_rst_n`` does not reset the core
   end of the crossing.

``reg_rst_n``, 2 ``reg_clk`` cycles (10 ns):

#. The assertion clears the register-side synchroniser and the core-side copy at once,
   and ``reg_ack`` falls at once.
#. The ``reg_clk`` acknowledge flop must be cleared by a ``reg_clk`` edge while the
   reset is asserted, for the same reason as ``ready``. That needs 1.25 + 5.0 =
   6.25 ns.
#. The core end of the crossing (request synchroniser, acknowledge flop and read-data
   register) must be idle, and an access in flight must be marked abandoned, before the
   register side leaves reset and can sample it. Both happen at the first ``core_clk``
   edge after the reset arrives, within 1.25 + 1.25 = 2.5 ns.
#. The longer of steps 2 and 3 is 6.25 ns, and 2 cycles of ``reg_clk`` give 10 ns.

We do not have to cover back-pressure. An access to a slice can wait for as long as
``resp_ready`` is held low, because the slice issues no command while its record queue
is short of room. Without the abandoned-access rule, a register reset would have to
last until that access finished, or the old access would acknowledge the first access
after the reset (gbn_rx design review, finding S3). With the rule the old access sets
no acknowledgment and blocks new sampling until it is done. The reset then only has to
clear the crossing itself.

Slice port budgets
==================

Each slice input comes from a top register (or a decode of one) and each slice output
leaves a slice register. The budgets are 0.50 ns input delay and 0.50 ns output delay on
all slice signal ports, measured from the mean ``core_clk`` arrival, which the top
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

The budgets of the top ports are given in the gbn_rx interface document.

Utilization, power and IR drop
==============================

Utilization is the standard-cell area of the routed design, with tap cells, clock tree
and repair buffers included and fill and decap cells excluded, divided by the core area
less the macro area. The slice outline is fixed at RTL freeze so that A0 sits at 51%.
B0 must stay at or below 56% in the same outline. A0 routed at 50.80% (run18), and 8%
more cells of the same mix give 50.80% x 1.08 = 54.9%, so the outline takes up to 10%
growth of the routed cell area.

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

The standard-cell power comes from the activity of the workload run (figure from
run R?).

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

Each lapsed timer takes one issue slot, the same as a header. A slice offered one header
per cycle over many connections whose ACKs come by timer therefore gives up header
slots to events (gbn_rx design review, finding R12). There is no small fix short of a
second issue path through the fixed macros.

If ``e`` is the number of lapsed timers per header, the header rate of the slice is
``h = 1 / (1 + e)``. When the connections are touched so rarely that each header finds
nothing pending, each header arms a timer and later causes one event, and ``e``
approaches 1. The design review estimates about 1.6 slots a header for this traffic
(``e`` of about 0.6), which gives about 0.6 header per cycle.

The scan limits the events. It reads two timer words in eight cycles, and a slice
therefore produces at most 0.25 events per cycle. With ``h x e <= 0.25`` and ``h = 1 / (1 + e)``
we get ``e <= 1/3`` and ``h >= 0.75``. Timers that lapse faster than the scan can find
them wait in the RAM, and further packets join their pending runs meanwhile, which
lowers ``e``. We therefore expect about 0.75 header per cycle in steady state, less the
cycles that the write buffer takes from the arbiter, which is above the estimate of the
design review. Bursts can be lower, because up to eight aged events can take consecutive
slots.

test=timers saturates one slice with headers of connections whose ACKs come by timer.
The table compares two forms of the event age. On the RTL of commit 1f74882 an event
aged only while it was at the head of the queue. Headers then kept nearly every slot,
and a packet could wait 7721 cycles for its ACK. With each event aged from the cycle it
was queued, which is the rule of this specification, the rate comes close to the
estimate above and the longest wait is 2319 cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Event age
     - Headers per cycle
     - Live events per cycle
     - Longest wait for an ACK (cycles)
   * - from the head of the queue (commit 1f74882)
     - 0.9695
     - 0.0303
     - 7721
   * - from the cycle it was queued
     - 0.7897
     - 0.2106
     - 2319

The requirement of one header per cycle per slice is met for headers, including one
connection back to back. At the full rate of two headers per cycle spread over four
slices, each slice averages half a header per cycle, which leaves room for one event per
header.

Invariants and models
=====================

We treat faults of the state tables as broken invariants, as in Common State Bugs (AMBA
CHI, Cache State Management), and bind assertions on them in the RTL:

- the expected PSN changes only on an in-order accept or an open,
- a NAK record is built only when NAK outstanding goes from 0 to 1 or on a live NAK
  timer event, so a gap has at most one NAK in the output path,
- a stale timer event writes no state, no timer word and no armed bit,
- no input queue, record queue, landing buffer or output queue overflows,
- a tracker entry is never taken twice or freed while free,
- no arm write is lost between the loop, the write buffer and the RAM,
- a buffered arm reaches its RAM within 16 cycles,
- no transfer completes on a port while its domain is in reset.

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
ACK by count, by request, by the coalescing timer, for the answer to a duplicate and for
a forced ACK, and the count includes the header that builds the ACK. A NAK carries 0 and
leaves the count alone, so the next ACK reports the marks accepted before the gap. A
coalescing event that finds no pending packet builds no record and keeps the count.

An accepted header with its mark set forces an ACK when its new count is above the
threshold (``count > ECHO_THRESHOLD``). Early and duplicate headers never force one. The forced ACK is built like one by request: it
clears the pending count and disarms the timer. Because the count saturates at 255, a
threshold of 255 is never passed and turns forcing off, which is the reset value. A
threshold of 0 acknowledges every marked packet at once.

For example, with a threshold of 2 and a coalescing count of 8, the accepted packets
marked, plain, marked, marked give counts 1, 1, 2 and 3, and the fourth packet builds an
ACK with echo 3 while the pending count is 4. The next accepted packet starts again from
a count of 0.

The threshold is the register ``ECHO_THRESHOLD`` (``[7:0]``, read and write) of the
register map. The top drives it to all four slices, and each slice registers it at its
input. A write is seen by the loop two core cycles after the register takes it, well
before the access is acknowledged on the register port, so every header that reaches
the loop after the acknowledgment is judged against the new value.

Cost and timing
---------------

The mark travels with the header through the input queue and the pipeline (one bit a
stage), the count is forwarded with the rest of the state word, and each record carries
the 8-bit echo through the record queue. In the loop the compare of the count
with the threshold is made on both of the loop's state sources (the read register and
the loop register) beside the PSN compare, and only the select of the result joins the
ACK decision. Because the count before the header is compared (``count >= threshold``,
with 255 excluded), no increment lies on that path. The increment is formed beside it
and does not depend on the PSN compare.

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
