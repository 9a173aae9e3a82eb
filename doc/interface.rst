================
gbn_rx interface
================

gbn_rx takes packet headers on two valid/ready lanes, returns ACK and NAK records on one
valid/ready response stream, and is programmed through a four-phase register port on
its own clock. A transfer on a valid/ready port completes at a rising edge of its clock
at which both ``valid`` and ``ready`` are 1. On the lanes, valid may fall and the header
may change before a transfer, and only a transferred header is taken. On ``resp_``, valid
and data hold until the transfer. This document gives what is seen at the
ports of ``gbn_rx`` and of the hardened slice ``gbn_slice``, the field formats, the
register map, and the outcome wherever requests can meet. How the unit works inside is
explained in the gbn_rx specification.

Ports of gbn_rx
===============

The inputs are driven by a ``BUFx4_ASAP7_75t_L`` and the outputs see 10 fF, except the
``resp_`` outputs, which see 20 fF. Budgets are input or output delays counted from the
mean arrival of the port's clock at the registers of gbn_rx, as the sign-off times them,
not from the clock edge at the clock port. The difference is the clock tree's insertion
delay: in the A0 top of run47 the mean arrival was 276 ps after the ``core_clk`` port
at SS and 176 ps at FF, and 174 ps and 106 ps for ``reg_clk``. For example,
``resp_data`` is valid 1250 - 625 = 625 ps after the mean arrival, which is 901 ps after
the ``core_clk`` edge at the port at SS. Whoever budgets the channel to the scheduler
from the port edge must add the insertion delay of the layout at hand.

.. list-table::
   :header-rows: 1
   :widths: 16 7 6 6 10 18 37

   * - Port
     - Edge
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - north
     - in
     - 1
     -
     -
     - core clock, 1.25 ns in func, 10 ns in shift
   * - ``core_rst_n``
     - north
     - in
     - 1
     - async
     - max delay 1.25 ns
     - core reset, active low
   * - ``lane0_valid``, ``lane1_valid``
     - north
     - in
     - 1
     - ``core_clk``
     - 560 ps input
     - header valid
   * - ``lane0_data``, ``lane1_data``
     - north
     - in
     - 96
     - ``core_clk``
     - 560 ps input
     - header (section Header)
   * - ``lane0_ready``, ``lane1_ready``
     - north
     - out
     - 1
     - ``core_clk``
     - 560 ps output
     - one shared value on both lanes, low while ``core_rst_n`` is asserted
   * - ``resp_valid``
     - south
     - out
     - 1
     - ``core_clk``
     - 625 ps output
     - record valid, low while ``core_rst_n`` is asserted
   * - ``resp_data``
     - south
     - out
     - 96
     - ``core_clk``
     - 625 ps output
     - record (section Record), defined only while ``resp_valid`` is 1
   * - ``resp_ready``
     - south
     - in
     - 1
     - ``core_clk``
     - 625 ps input
     - scheduler ready
   * - ``reg_clk``
     - west
     - in
     - 1
     -
     -
     - register clock, 5.0 ns, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - west
     - in
     - 1
     - ``reg_clk``
     - 2.0 ns input in func, held at 1 in shift
     - register reset, active low; asserted at any time, released on ``reg_clk``
   * - ``reg_req``
     - west
     - in
     - 1
     - ``reg_clk``
     - see below
     - four-phase request
   * - ``reg_write``
     - west
     - in
     - 1
     - ``reg_clk``
     - see below
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - west
     - in
     - 13
     - ``reg_clk``
     - see below
     - 64-bit word address
   * - ``reg_wdata``
     - west
     - in
     - 64
     - ``reg_clk``
     - see below
     - write data
   * - ``reg_ack``
     - west
     - out
     - 1
     - ``reg_clk``
     - 2.0 ns output
     - four-phase acknowledgment, low while ``reg_rst_n`` is asserted
   * - ``reg_rdata``
     - west
     - out
     - 64
     - ``reg_clk``
     - 2.0 ns output
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``scan_en``
     - east
     - in
     - 1
     -
     - none, static in each mode
     - held at 0 in func, 1 in shift
   * - ``scan_in``
     - east
     - in
     - 9
     - see description
     - 625 ps in func, 4.0 ns in shift
     - chains 0 to 7 on ``core_clk``, chain 8 on ``reg_clk``
   * - ``scan_out``
     - east
     - out
     - 9
     - see ``scan_in``
     - 625 ps in func, 4.0 ns in shift
     - chain outputs

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are launched on ``reg_clk``
but read only by ``core_clk`` logic, to which they are asynchronous, so they carry no
input delay. Every path from them is bounded to 1250 ps instead, and the requester must
hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the edge that raises
``reg_req`` until ``reg_ack`` rises. ``scan_en`` is static in each mode and is not timed as
a transition: it must settle before the first shift edge and after the last one.

Ports of gbn_slice
==================

Each slice signal port has a budget of 0.50 ns, as input delay on inputs and output
delay on outputs, from the mean ``core_clk`` arrival. The derivation is in the gbn_rx
specification, section Slice port budgets. Each input but ``scan_in`` comes from a top
register and each output leaves a slice register. ``scan_in`` comes straight from the
top's ports and has 0.85 ns in ``func`` and 4.25 ns in ``shift``. All signal pins are on M5. Pins marked floorplan
are placed on the edge where their route to the top logic is shortest.

.. list-table::
   :header-rows: 1
   :widths: 22 8 6 6 10 10 38

   * - Port
     - Edge
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``core_clk``
     - floorplan
     - in
     - 1
     -
     -
     - core clock
   * - ``core_rst_n``
     - floorplan
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - synchronised core reset from the top, used as a synchronous reset
   * - ``scan_en``
     - floorplan
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - scan enable
   * - ``scan_in``, ``scan_out``
     - floorplan
     - in, out
     - 2
     - ``core_clk``
     - 0.50 ns
     - two chains
   * - ``hdr0_valid``, ``hdr1_valid``
     - north
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - header of this slice on lane 0 or 1
   * - ``hdr0_conn``, ``hdr1_conn``
     - north
     - in
     - 9
     - ``core_clk``
     - 0.50 ns
     - slice-local connection, global ``conn[10:2]``
   * - ``hdr0_psn``, ``hdr1_psn``
     - north
     - in
     - 24
     - ``core_clk``
     - 0.50 ns
     - PSN
   * - ``hdr0_last``, ``hdr1_last``
     - north
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - opcode position is last or only
   * - ``hdr0_ack_req``, ``hdr1_ack_req``
     - north
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - opcode acknowledge request
   * - ``hdr0_mark``, ``hdr1_mark``
     - north
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - congestion mark (B0), not read in A0
   * - ``hdr_dequeue``
     - north
     - out
     - 1
     - ``core_clk``
     - 0.50 ns
     - one input queue entry or bypassed header consumed, returns one credit
   * - ``slice_ready``
     - north
     - out
     - 1
     - ``core_clk``
     - 0.50 ns
     - 1 once the table sweep after reset is done
   * - ``rec_valid``
     - south
     - out
     - 1
     - ``core_clk``
     - 0.50 ns
     - record valid, one cycle per record
   * - ``rec_kind``
     - south
     - out
     - 2
     - ``core_clk``
     - 0.50 ns
     - ``01`` ACK, ``10`` NAK
   * - ``rec_conn``
     - south
     - out
     - 9
     - ``core_clk``
     - 0.50 ns
     - slice-local connection
   * - ``rec_psn``
     - south
     - out
     - 24
     - ``core_clk``
     - 0.50 ns
     - expected PSN after the decision
   * - ``rec_msn``
     - south
     - out
     - 24
     - ``core_clk``
     - 0.50 ns
     - MSN after the decision
   * - ``rec_echo``
     - south
     - out
     - 8
     - ``core_clk``
     - 0.50 ns
     - congestion echo count (B0), 0 in A0
   * - ``rec_tag``
     - south
     - out
     - 6
     - ``core_clk``
     - 0.50 ns
     - tracker entry of a NAK, 0 for an ACK
   * - ``rec_credit``
     - south
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - one pulse per record taken out of the landing buffer of this slice
   * - ``nak_sent_valid``
     - south
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - a NAK of this slice left ``resp_``
   * - ``nak_sent_tag``
     - south
     - in
     - 6
     - ``core_clk``
     - 0.50 ns
     - tracker entry of that NAK
   * - ``ctl_valid``
     - south
     - in
     - 1
     - ``core_clk``
     - 0.50 ns
     - one-cycle command pulse, at most one command outstanding
   * - ``ctl_op``
     - south
     - in
     - 2
     - ``core_clk``
     - 0.50 ns
     - 0 OPEN, 1 SETTINGS, 2 READ_STATE, 3 READ_COUNTER
   * - ``ctl_conn``
     - south
     - in
     - 9
     - ``core_clk``
     - 0.50 ns
     - connection, or the counter index in ``[2:0]`` for READ_COUNTER
   * - ``ctl_data``
     - south
     - in
     - 56
     - ``core_clk``
     - 0.50 ns
     - command data (section Slice commands)
   * - ``ctl_done``
     - south
     - out
     - 1
     - ``core_clk``
     - 0.50 ns
     - one-cycle pulse, command performed
   * - ``ctl_rdata``
     - south
     - out
     - 64
     - ``core_clk``
     - 0.50 ns
     - read data with ``ctl_done`` for READ_STATE and READ_COUNTER, else 0
   * - ``tick``
     - south
     - in
     - 16
     - ``core_clk``
     - 0.50 ns
     - time base from the prescaler
   * - ``nak_retry_ticks``
     - south
     - in
     - 8
     - ``core_clk``
     - 0.50 ns
     - NAK retry interval
   * - ``nak_defer_ticks``
     - south
     - in
     - 8
     - ``core_clk``
     - 0.50 ns
     - NAK defer interval
   * - ``dup_hold_ticks``
     - south
     - in
     - 8
     - ``core_clk``
     - 0.50 ns
     - duplicate-hold interval
   * - ``echo_threshold``
     - south
     - in
     - 8
     - ``core_clk``
     - 0.50 ns
     - echo threshold from ``ECHO_THRESHOLD`` (B0). In A0 it is not read and the top
       drives it with 0

The slice holds a credit counter for its landing buffer at the top, reset to 2, and
loads ``rec_valid`` only when the counter plus a ``rec_credit`` pulse in the same cycle
is above 0.

Formats
=======

Header
------

Only these bits of ``lane0_data`` and ``lane1_data`` are read. All other bits are
reserved and not read.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - PSN
   * - [31:24]
     - opcode
   * - [42:32]
     - connection index (``[1:0]`` select the slice, ``[10:2]`` the slice-local index)
   * - [48]
     - congestion mark

Opcode
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Meaning
   * - [1:0]
     - position in the message (0 first, 1 middle, 2 last, 3 only)
   * - [6:2]
     - reserved, not read
   * - [7]
     - acknowledge request

The MSN advances on an accepted last or only packet. The acknowledge request forces an
ACK when the packet is accepted and has no effect on an early packet or a duplicate.

Record
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [1:0]
     - kind, ``01`` for an ACK and ``10`` for a NAK (``00`` and ``11`` are not sent)
   * - [12:2]
     - connection index
   * - [36:13]
     - PSN, the expected PSN after the decision (for an ACK all packets below it were
       received, for a NAK the sender resends from it)
   * - [60:37]
     - MSN, completed messages modulo 2^24
   * - [84:61]
     - peer queue number from the configuration
   * - [87:85]
     - traffic class from the configuration
   * - [95:88]
     - congestion echo count (B0), 0 in A0 and in every NAK

The record is 96 bits in A0 and B0. The peer queue number and traffic class are read
from the configuration when the record is merged at the top, not when the connection is
opened.

In B0 the echo field of an ACK carries the number of marked headers (lane bit 48) of
that connection since its previous ACK, counted over accepted, early and duplicate
headers while the connection is open, including the header that builds the ACK, and
saturating at 255. Every ACK clears the count. A NAK carries 0 and keeps the count.

An accepted header whose count, after its own mark is counted, is greater than
``ECHO_THRESHOLD`` builds an ACK at once, as an acknowledge request does, whether the
header is marked or not. An early or duplicate header forces no ACK itself. When its
mark takes the count past the threshold, the count is kept and the next accepted header
builds the ACK. A duplicate that is answered builds its answer ACK, which carries and
clears the count as every ACK does. A threshold of 255 never forces. The rules and
examples are given in the gbn_rx specification, section B0.

Configuration entry
-------------------

``CONFIG[c]`` holds one 39-bit entry per connection.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - peer queue number
   * - [26:24]
     - traffic class
   * - [30:27]
     - coalescing count, an ACK is built when the pending count reaches it (0 acts as 1)
   * - [34:31]
     - coalescing timer in ticks, 0 for none (ACKs only by count or request)
   * - [35]
     - enable, 0 closes the connection
   * - [38:36]
     - reserved, written 0 and read 0

Connection state
----------------

A read of ``CONN[c]`` returns the state of the connection.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [23:0]
     - expected PSN
   * - [47:24]
     - MSN
   * - [48]
     - open
   * - [49]
     - NAK outstanding
   * - [50]
     - duplicate answered
   * - [51]
     - timer armed
   * - [55:52]
     - pending count
   * - [63:56]
     - congestion count (B0), 0 in A0

Slice commands
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Command
     - ``ctl_data`` and effect
   * - OPEN
     - ``[23:0]`` PSN, ``[47:24]`` MSN, ``[51:48]`` coalescing count, ``[55:52]``
       coalescing timer. The state becomes open with this expected PSN and settings,
       all flags clear, pending count 0 and no timer armed. The acknowledgment entry
       takes the MSN.
   * - SETTINGS
     - ``[51:48]`` count, ``[55:52]`` timer, ``[47]`` enable. The settings are
       replaced. With enable 0 the connection is closed and its timer disarmed. With
       enable 1 the open bit is left as it is. Every other field of the state is kept.
   * - READ_STATE
     - no write, ``ctl_rdata`` in the connection state format, taken from the
       forwarded state
   * - READ_COUNTER
     - ``ctl_rdata`` is the counter of ``ctl_conn[2:0]``, zero-extended

Register map
============

``reg_addr`` is a 64-bit word address. Unused bits of a register read as 0 and are
ignored on a write. A write to a register marked R, such as ``TICK`` or a ``STATUS``
counter, is acknowledged and changes nothing.

.. list-table::
   :header-rows: 1
   :widths: 16 16 10 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000 to 0x07FF
     - ``CONFIG[c]``
     - RW
     - not reset
     - configuration entry of connection ``c = addr[10:0]`` in ``[38:0]``. A write also
       sends SETTINGS to the owning slice.
   * - 0x0800 to 0x0FFF
     - ``CONN[c]``
     - W, R
     - 0 after the sweep
     - write: open connection ``c`` with PSN ``wdata[23:0]``, MSN ``wdata[47:24]`` and
       the coalescing settings of ``CONFIG[c]``. Read: connection state.
   * - 0x1000
     - ``TICK_PRESCALE``
     - RW
     - 0x00FF
     - ``[15:0]`` core cycles per tick minus 1. After a write the next tick comes within
       the new value + 1 core cycles.
   * - 0x1001
     - ``TIMERS``
     - RW
     - 0x100240
     - ``[7:0]`` NAK retry (64), ``[15:8]`` NAK defer (2), ``[23:16]`` duplicate hold
       (16), in ticks
   * - 0x1002
     - ``ECHO_THRESHOLD``
     - RW
     - 0xFF
     - ``[7:0]`` congestion count above which an accept forces an ACK (B0). In
       A0 the register reads 0 and ignores writes
   * - 0x1003
     - ``TICK``
     - R
     - 0
     - ``[15:0]`` current tick
   * - 0x1100 to 0x111F
     - ``STATUS[s][k]``
     - R
     - 0
     - counter ``k = addr[2:0]`` of slice ``s = addr[4:3]`` in ``[31:0]``
   * - other
     -
     - R, W
     -
     - read 0, write ignored, acknowledged

The configuration macro is not cleared by a reset. Software writes ``CONFIG[c]``
before it opens connection ``c``. An open does not look at the enable bit. A write to
``CONFIG[c]`` with enable 0 closes the connection, and reopening it needs a write to
``CONN[c]``.

The status counters are 32 bits wide and wrap.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - ``k``
     - Counter
   * - 0
     - headers accepted
   * - 1
     - duplicates
   * - 2
     - early packets
   * - 3
     - headers dropped for a closed connection
   * - 4
     - ACK records
   * - 5
     - NAK records
   * - 6
     - NAK deferrals because the tracker was full, a NAK deferred again on its defer
       event counted again
   * - 7
     - live timer events

Register handshake
==================

An access follows the four-phase order below. The requester is on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Step
     - Event
   * - 1
     - The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
       ``reg_req``.
   * - 2
     - The request passes a two-flop synchroniser into ``core_clk``. The core samples
       the address and data when the synchronised request is 1, its acknowledge flop is
       0, no access is in flight, and the core is out of reset with the sweep done.
   * - 3
     - The core performs the access and sets its acknowledge flop and read-data
       register.
   * - 4
     - The acknowledgment passes a two-flop synchroniser into ``reg_clk``. On its rising
       edge ``reg_rdata`` is loaded, and then ``reg_ack`` rises.
   * - 5
     - The requester drops ``reg_req``.
   * - 6
     - The core clears its acknowledge flop once the synchronised request is 0.
   * - 7
     - ``reg_ack`` falls. The requester may start the next access.

The requester must hold ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable from the
rise of ``reg_req`` until ``reg_ack`` is 1, and must not raise ``reg_req`` again before
``reg_ack`` is 0. After a read, ``reg_rdata`` is valid while ``reg_ack`` is 1. After a
write it carries no defined value. Accesses are performed one at a time in the order
they are made. A ``CONFIG`` read takes 35 ``core_clk`` cycles (8 ``reg_clk`` cycles) from
the rise of ``reg_req`` to the fall of ``reg_ack`` in the testbench runs test=reset_core
and test=reset_reg.

A ``CONFIG`` write and each ``CONN`` access send a command to a slice, and a ``STATUS``
read can do so too. A slice issues no command while its record queue is short of room,
so such an access can wait for as long as ``resp_ready`` is held low. Accesses to the
global registers and ``CONFIG`` reads do not wait for the slices. A ``CONFIG`` access
takes one merge cycle from the response path.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The minimum lengths
are 2 ``core_clk`` cycles for ``core_rst_n`` and 2 ``reg_clk`` cycles for ``reg_rst_n``,
and the gbn_rx specification derives them in section Resets.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``core_rst_n`` alone
     - ``reg_rst_n`` alone
   * - lanes
     - ``ready`` low from the assertion until all slices have finished their sweep
       (about 260 cycles after release), headers in flight lost
     - unaffected
   * - ``resp_``
     - ``resp_valid`` low from the assertion, records in flight and queued lost
     - unaffected
   * - register port
     - An access whose acknowledgment is already set completes. An access sampled but
       not performed is dropped and, since ``reg_req`` is still 1, performed again after the sweep. A new
       access waits for the sweep.
     - ``reg_ack`` low from the assertion. An access already sampled by the core is
       abandoned. It takes effect but is never acknowledged, and the core samples no
       new request until it has finished.
   * - state
     - all connections closed, timers disarmed, counters and global registers at their
       reset values, ``CONFIG`` kept
     - unaffected, apart from the effect of an abandoned access

With both resets asserted, each port behaves as under its own reset, and an access in
flight is dropped. The releases may come in either order. The requester must keep
``reg_req`` low while ``reg_rst_n`` is asserted. A request that is still 1 after the
release is a new access.

An access started in the first ``reg_clk`` cycle after ``reg_rst_n`` ends is performed
and acknowledged normally. An access started in the first cycle after ``core_rst_n``
ends waits for the sweep, and a lane transfer cannot complete before ``ready`` rises.

Ordering and collisions
=======================

Records of one connection leave ``resp_`` in the order in which the slice loop built
them. The order between connections is free. The table gives the outcome wherever
requests can meet on one connection or one resource. "Free" means that either order
can be seen and both outcomes are correct.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - both lanes, one connection, one cycle
     - Lane 0 is taken first. With expected PSN 5, lane 0 carrying 6 and lane 1
       carrying 5 gives a NAK for 5 and then an accept of 5.
   * - both lanes, different connections
     - Free. Each connection keeps its order.
   * - a header and a timer event of one connection
     - Free. The event is judged on the forwarded state, and a rearm or disarm by the
       header makes the event stale, and a stale event builds no record and writes
       nothing. For example, with a coalescing count of 4 and a pending count of 3, an
       accepted header that issues first builds the count ACK and the event is stale. If the
       event issues first, it builds an ACK with the current PSN and the header then
       starts a new pending run.
   * - a ``CONFIG`` write and records of that connection
     - Records merged after the configuration write carry the new peer queue number and
       traffic class, records merged before it carry the old ones. At the port, a
       record of a header accepted after ``reg_ack`` rose carries the new values, a
       record that left before ``reg_req`` rose carries the old values, and any other
       record may carry either.
   * - a ``CONFIG`` write and the coalescing of that connection
     - The new count and timer apply to headers issued after the SETTINGS command. A
       timer already armed keeps its deadline. If the new count is at or below the
       pending count, the next accept builds the ACK. At the port, headers accepted
       after ``reg_ack`` rose see the new settings.
   * - a ``CONN`` open and traffic or timers of that connection
     - The open is one operation in the loop. Headers issued before it are judged on the
       old state and those after it on the new state. Timer events of the old state are
       stale, because the open clears the armed bit. Records built before the open
       still leave. At the port, headers accepted after ``reg_ack`` rose are judged on
       the new state, and headers accepted earlier may be judged on either.
   * - an ``ECHO_THRESHOLD`` write and marked traffic (B0)
     - Headers accepted after ``reg_ack`` rose are judged against the new threshold,
       and headers accepted earlier against either.
   * - a coalescing timer event and marked headers of the same connection (B0)
     - The event is judged between two headers of the connection. Its ACK carries the
       count of the marks of the headers judged before it and clears the count, and the
       headers judged after it count from 0, so no mark is reported twice or lost (up
       to saturation at 255). At the port, which of the headers accepted around the
       lapse come before the event is free.
   * - a ``CONFIG`` write with enable 0 and traffic of that connection
     - Headers issued after the SETTINGS command are dropped and counted as
       closed-connection drops, and the armed timer is disarmed. Records built before
       still leave.
   * - the two lanes and the register port into one slice
     - A command and headers that reach the issue arbiter together issue in this order:
       the command, the header of lane 0, the header of lane 1. Headers already queued
       issue after a command that arrives while they wait.
   * - a register access and the merge on the configuration macro
     - The merge idles for one cycle. No record is lost or reordered.
   * - ``resp_ready`` low for a long time
     - Records wait in the output queue, then in the slices, then the lanes fall. No
       record is lost or duplicated, and a gap has at most one NAK in the output path
       however long the stall.
   * - NAK tracker full
     - The NAK is deferred and sent on the defer timer once an entry is free, and the
       NAKs-deferred counter rises. No second NAK of the gap is queued. A timer event
       that issues beside a header sees the tracker full already when one entry is
       left.
   * - an arm write and a scan slot on one timer RAM
     - The write waits in the one-entry buffer of that RAM. An arm of the same row that
       goes straight to the RAM cancels it. The RAM ends with the newest arm, and a
       buffered arm reaches the RAM within 16 cycles.
   * - a lapsed timer whose event is still queued
     - The scan skips the row, and a connection has at most one queued event. An event
       that has issued does not count, and a second event for the same word is stale.
   * - a write and a read on one output queue bank
     - The flop buffers hold one of them for a cycle. Not visible at the port.
   * - a tracker take and a tracker free in one cycle
     - Free whether the take uses the entry just freed. Not visible at the port.
   * - ``core_rst_n`` during traffic or an access
     - See section Resets at the ports.
   * - ``reg_rst_n`` during an access
     - See section Resets at the ports.
