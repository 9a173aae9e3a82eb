==================
gbn_rx test plan
==================

gbn_rx is checked by one self-checking top-level testbench, written from the gbn_rx
specification and the gbn_rx interface document. It drives both lanes, ``resp_ready``,
the register port as a four-phase requester on ``reg_clk`` and both resets, and checks
each record per connection against the reference model or its committed cases. Port
rules are checked by assertions in the testbench, and the RTL carries the invariant
assertions listed in the gbn_rx specification, section Invariants and models. A run
passes when its last line is ``BENCH PASS``.

Everything in this plan is planned and has not been run yet. Results are entered per
run as they come in.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Run
     - Contents
     - Status
   * - test=workload
     - Sustained traffic on both lanes over connections of all four slices, with
       coalescing count 4 or more. Prints ``FIGURE headers_per_cycle`` (at least 1.98),
       ``FIGURE slice_headers_per_cycle`` for one connection back to back (at least
       0.99) and ``FIGURE nak_latency_cycles`` without contention (at most 13). Gives
       the activity for power.
     - planned
   * - test=random
     - Random traffic with loss, reordering and duplicates against the committed cases
       of the reference model. All opcode positions and the acknowledge request.
       Headers of closed connections.
     - planned
   * - test=backpressure
     - Random and long stalls of ``resp_ready``. ``resp_ready`` low for 300 cycles with
       a NAK outstanding. The tracker filled so that NAKs are deferred, with the
       deferrals read from the status counters.
     - planned
   * - test=timers
     - Coalescing by timer, NAK resend by timer, duplicate-hold lapse, a short
       ``TICK_PRESCALE``. Timer-heavy traffic in one slice with the header rate
       reported.
     - planned
   * - test=registers
     - ``CONFIG`` read back, ``TIMERS``, ``TICK_PRESCALE``, ``TICK``, ``ECHO_THRESHOLD``,
       ``STATUS`` and unmapped addresses. Connection open, configuration write and
       enable 0 in mid-traffic.
     - planned
   * - test=wrap
     - PSN and MSN wrap at 2^24. The compare boundary, where ``diff = 2^23 - 1`` is
       early and ``diff = 2^23`` is a duplicate.
     - planned
   * - test=review
     - The directed cases of the gbn_rx design review (R1, R2, R3, R9, S1, S2).
     - planned
   * - test=reset_core
     - ``core_rst_n`` alone in mid-traffic, asserted between edges, in each cycle of a
       register read and write, and an access in the first cycle after it ends.
     - planned
   * - test=reset_reg
     - ``reg_rst_n`` alone in mid-traffic, in each cycle of a register read and write,
       during a sampled open held by back-pressure (S3), and an access in the first
       cycle after it ends.
     - planned
   * - test=reset_min
     - Both resets at their minimum lengths (2 ``core_clk`` cycles, 2 ``reg_clk``
       cycles), alone and together, from a random start, with ``core_clk`` at 1.25 ns
       and ``reg_clk`` at 5.0 ns.
     - planned
   * - test=lanes
     - Both lanes on one connection in one cycle in both PSN orders. Both lanes to one
       slice with ``resp_ready`` low. Both lanes and a register command into one slice.
     - planned

Requirements
============

.. list-table::
   :header-rows: 1
   :widths: 45 40 15

   * - Requirement
     - Run or check
     - Status
   * - Accept only the expected PSN, drop early packets
     - test=random, test=wrap
     - planned
   * - One NAK per gap, resent only when its timer lapses
     - test=random, test=timers, test=backpressure, assertion
     - planned
   * - ACKs coalesce by count, by timer or by acknowledge request
     - test=random, test=timers
     - planned
   * - Duplicate ACK suppression by the NAK tracker, 16 to 48 entries
     - test=backpressure
     - planned
   * - Steering to four slices and merge of their records
     - test=random, test=workload
     - planned
   * - Configuration read per record (peer queue number, traffic class)
     - test=registers, test=random
     - planned
   * - Output queue in two banks without loss under back-pressure
     - test=backpressure
     - planned
   * - Register port programs the configuration
     - test=registers
     - planned
   * - Two headers per cycle across the slices
     - test=workload (``headers_per_cycle``)
     - planned
   * - One header per cycle per slice, same connection back to back
     - test=workload (``slice_headers_per_cycle``), test=review
     - planned
   * - NAK within 13 cycles of its header without contention
     - test=workload (``nak_latency_cycles``)
     - planned
   * - Sequence advances only on an in-order accept
     - assertion in every run
     - planned
   * - No port accepts a transfer while its domain is in reset
     - test=reset_core, test=reset_reg, test=reset_min, assertion
     - planned
   * - Each reset alone in mid-traffic, and an access in the first cycle after it ends
     - test=reset_core, test=reset_reg
     - planned
   * - Resets at minimum length, alone and together, from a random start and in each
       cycle of a transfer between clocks
     - test=reset_min, test=reset_core, test=reset_reg
     - planned
   * - Both clock periods applied within 1%
     - test=reset_min
     - planned
   * - Timing at SS with OCV, hold at SS and FF, both modes
     - sign-off timing at each level
     - planned
   * - Port budgets of the top and of the slice
     - sign-off timing at each level
     - planned
   * - SLVT on at most 28% of cells
     - placement report at each level
     - planned
   * - Slices routed to M5, top to M7, channels of at most 10 um
     - floorplan check in CI, sign-off routing
     - planned
   * - Static IR drop within 1% in the slice and 2% at the top
     - sign-off power grid and IR drop
     - planned
   * - Utilization 51% for A0, at most 56% for B0
     - utilization check at each landing
     - planned
   * - Scan shift through every chain
     - scan shift simulation
     - planned
   * - No control output unknown after reset
     - four-state simulation
     - planned
   * - B0 in the A0 outlines, pins and macro positions
     - B0 sign-off
     - planned

Review findings
===============

.. list-table::
   :header-rows: 1
   :widths: 10 60 15 15

   * - ID
     - Case
     - Run or check
     - Status
   * - R1
     - one connection back to back at coalescing count 2, at least 0.99 header per
       cycle, and the rate with alternating early and expected packets
     - test=review
     - planned
   * - R2
     - stale coalescing event after the count ACK and a rearm, the new timer fires
     - test=review
     - planned
   * - R3
     - event one cycle behind a rearming header, and ``resp_ready`` low for 300 cycles
       with a NAK outstanding
     - test=review, test=backpressure
     - planned
   * - R4
     - both lanes to one slice with ``resp_ready`` low, no queue overflow
     - test=lanes
     - planned
   * - R5
     - slice macros mirrored only
     - floorplan check in CI
     - planned
   * - R6
     - each reset in each cycle of a register read and write
     - test=reset_core, test=reset_reg, test=reset_min
     - planned
   * - R7
     - reset asserted between edges in mid-traffic
     - test=reset_core, test=reset_reg
     - planned
   * - R8
     - nine chains, eight balanced within 10%
     - scan shift simulation, chain check in CI
     - planned
   * - R9
     - resend of 64 accepted packets gives one ACK
     - test=review
     - planned
   * - R10
     - acknowledge request from the opcode, all opcodes
     - test=random
     - planned
   * - R11
     - macro power per level
     - sign-off power and IR drop
     - planned
   * - R12
     - header rate with timer-heavy traffic in one slice
     - test=timers
     - planned
   * - R13
     - deferred NAKs counted under back-pressure
     - test=backpressure
     - planned
   * - R14
     - utilization by its definition
     - utilization check
     - planned
   * - S1
     - duplicate ACK lost twice, each later resend answered after the hold lapses
     - test=review
     - planned
   * - S2
     - buffered coalescing arm and a direct NAK arm of one connection, the NAK lost and
       resent
     - test=review
     - planned
   * - S3
     - ``reg_rst_n`` at minimum length during a sampled open, then access B gets its
       own acknowledgment and data
     - test=reset_reg
     - planned
   * - S4
     - B0 pins present in A0
     - B0 sign-off
     - planned

Collision cases
===============

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Case (gbn_rx interface, section Ordering and collisions)
     - Run
     - Status
   * - both lanes, one connection, one cycle (lane 0 first)
     - test=lanes
     - planned
   * - both lanes, different connections
     - test=workload, test=random
     - planned
   * - a header and a timer event of one connection (either order)
     - test=review, test=timers
     - planned
   * - a ``CONFIG`` write and records of that connection
     - test=registers
     - planned
   * - a ``CONFIG`` write and the coalescing of that connection
     - test=registers
     - planned
   * - a ``CONN`` open and traffic or timers of that connection
     - test=registers
     - planned
   * - a ``CONFIG`` write with enable 0 and traffic of that connection
     - test=registers
     - planned
   * - the two lanes and the register port into one slice
     - test=lanes
     - planned
   * - a register access and the merge on the configuration macro
     - test=registers
     - planned
   * - ``resp_ready`` low for a long time
     - test=backpressure
     - planned
   * - NAK tracker full
     - test=backpressure
     - planned
   * - an arm write and a scan slot on one timer RAM
     - test=review
     - planned
   * - a lapsed timer whose event is still queued
     - test=backpressure
     - planned
   * - ``core_rst_n`` during traffic or an access
     - test=reset_core, test=reset_min
     - planned
   * - ``reg_rst_n`` during an access
     - test=reset_reg, test=reset_min
     - planned

The output queue bank conflict and the tracker take and free in one cycle are not
visible at the ports. They are exercised by test=workload and test=backpressure and
checked by the RTL assertions only.
