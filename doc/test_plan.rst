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

In B0 every header that the testbench makes carries the congestion mark at random (one
header in two), each run sets its own ``ECHO_THRESHOLD``, and the echo field of every
record is compared with the model. test=echo is the directed run of B0. The sign-off
bench takes at most twelve runs, so in B0 it follows test=registers in one run
(``+test=registers_echo +seed=5``), from a reset of its own.

The testbench turns the assertions off at time 0 and on at the fourth ``core_clk`` edge
of the first reset, when the retimed core reset has reached every register. From a
random start the assertions would otherwise judge the state of the first two edges,
before any reset has acted.

The twelve bench runs below take the plusargs given. All twelve pass in the sign-off runs
run74 to run77 at every level, on the RTL and testbench of commit 34713f2 (run record
"Resets retimed into core_clk, and the tops laid out again"), and again in run78 and
run79, the tops' sign-off runs at b7d253d (run record "Flat ECO of the A0 top"). The
sign-off and the physical checks of the Requirements table come from those records. The figures of the
Status column come from the RTL and testbench of commit 6b55f5e unless another commit is
named.

The testbench picks connections by timer RAM, row and macro through its interleave
functions. They follow the macro interleave under which a timer event issues beside a
header: acknowledgment macro and timer RAM ``c[0]``, state macro ``c[1:0]``, timer row
``c[8:1]``. A header and an event issue together only when all three macros differ, which is
when their ``c[0]`` differ, so a test that needs its events to wait behind headers puts the
headers on the timer RAM of the events. The RTL of commit 02fe73f still has the earlier
interleave (state macro ``c[8:7]``, acknowledgment macro and timer RAM ``c[8]``). The figures
given below for that commit were taken with the interleave functions set to that mapping,
and all twelve runs pass so, in 24 to 31 s of simulation depending on the load of the
machine. With the committed functions eleven runs pass on that RTL. test=backpressure fails,
because the helper timer of its stale event test is then read at another point of the scan
than the test computes.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Contents
     - Status
   * - ``+test=workload +seed=1``
     - Sustained traffic on both lanes over connections of all four slices, with
       coalescing counts of 4 to 8 and coalescing timers of 4 to 6 ticks, and the tick
       prescaler and ``TIMERS`` at their reset values. A timer cannot lapse while its
       connection's traffic runs, so the packets left pending when a phase ends are
       acknowledged by timer, and the next phase starts after those ACKs. Prints
       ``FIGURE headers_per_cycle`` (at least 1.98), ``FIGURE slice_headers_per_cycle``
       for one connection back to back (at least 0.99) and ``FIGURE nak_latency_cycles``
       without contention (at most 13). A last phase gives the activity for power.
       Slice 0 takes one header a cycle over 256 connections, from the two lanes in
       turn, and slices 1 to 3 share the other beats of both lanes. Coalescing counts
       are 2 to 4, or 15 on one connection in four, with one-tick coalescing timers at
       a prescale of 3, so ACKs come both by count and by timer. One header in 96 loses
       its packet, and the sender goes back to it 600 to 3000 beats later, so NAKs and
       their re-sends by timer occur too. Each record is checked against the
       connection's state history, an ACK must cover at least one packet and at most
       the coalescing count, each gap gives exactly one NAK, and ``STATUS`` must count
       the ACKs and NAKs that left ``resp_``. The figures ``power_from_ns`` and
       ``power_to_ns`` mark a window of 4096 cycles, which must hold at least 1.98
       headers per cycle, fewer than one record per cycle, and ACKs by timer, NAKs and
       NAK re-sends.
     - passed, 2.0 headers per cycle, 1.0 in one slice, NAK latency 10 cycles, 0.35
       records per cycle at ``resp_`` in the two-lane phase. Power phase passed on the RTL of
       fa89321: 2.0 headers and 0.61 records per cycle, slice 0 at 1.0 header and
       0.31 record per cycle, 588 ACKs by timer, 80 NAKs and 77 re-sends in the window
   * - ``+test=random +seed=2``
     - Random traffic with loss, reordering and duplicates against the committed cases
       of the reference model. All opcode positions and the acknowledge request.
       Headers of closed connections. In B0 the cases carry marks (40% in ``mixed`` at
       threshold 3, 70% in ``stall`` at threshold 12), and their records the echo.
     - passed
   * - ``+test=backpressure +seed=3``
     - A stale timer event held over a scan pass, and a timer event of a connection
       closed while the event waited (section Mutants and coverage). Random and long
       stalls of ``resp_ready``. ``resp_ready`` low for 300 cycles with a NAK
       outstanding. The tracker filled so that NAKs are deferred, with the deferrals read
       from the status counters.
     - passed, 52 gaps against the 16 entries give 36 deferred NAKs per slice (69.2%).
       On 02fe73f the live timer's ACK came at the row's next read in all eight rounds
   * - ``+test=timers +seed=4``
     - Coalescing by timer, NAK resend by timer, duplicate-hold lapse, the coalescing
       timer's window after a duplicate ACK, a short ``TICK_PRESCALE``. One slice
       saturated with headers of timer-acknowledged connections, with the header rate,
       the live event rate and the longest wait of a
       packet for its ACK reported. In each slice eight coalescing events on rows 60 to
       67 of timer RAM 0 are queued twice at the same scan point, once into an idle slice
       and once into a flood of headers of a closed connection on the same timer RAM,
       and each ACK must come 32 cycles (31 to 34) later in the flood. The timer load of
       the limits is printed as ``FIGURE slice_headers_per_cycle_timers``, and the same
       load over the 256 connections of timer RAM 0 of that slice, whose events cannot
       issue beside their headers, as ``FIGURE slice_headers_per_cycle_timers_unpaired``
       (fails below 0.75). The longest wait of an accepted packet for its ACK, from the lane port to ``resp_``,
       is printed for each load. Last, two NAKs from one issue cycle: a gap of slice 1
       on timer RAM 0 is re-sent once a scan pass at a prescale of 1, and 48 headers
       that each open a gap on timer RAM 1 are placed one a cycle around the next
       predicted re-send, which must leave among their NAKs (section Mutants and
       coverage).
     - passed, 1.0002 headers and 0.2345 live events per cycle, longest wait 2078
       cycles. Timer load 1.0000, unpaired 0.8813, longest waits 2315 and 2248 cycles.
       With one issue path, 0.9695, 0.0303 and 7721 cycles on 1f74882 (0.7897, 0.2106
       and 2319 cycles with the per-entry event age), and a timer load of 0.7857 on
       02fe73f
   * - ``+test=registers +seed=5``
     - ``CONFIG`` read back, ``TIMERS``, ``TICK_PRESCALE``, ``TICK``, ``ECHO_THRESHOLD``
       (in B0 reset value 0xFF, eight bits read back, upper bits read 0),
       ``STATUS`` and unmapped addresses. Writes to ``TICK`` and to two ``STATUS``
       counters, which must change nothing. Connection open, configuration write and
       enable 0 in mid-traffic.
     - passed
   * - ``+test=wrap +seed=6``
     - PSN and MSN wrap at 2^24. The compare boundary, where ``diff = 2^23 - 1`` is
       early and ``diff = 2^23`` is a duplicate, first after a drain, where the header
       takes its state from the table. Then in each slice, from a closed gap, each
       boundary header follows an accept of its own connection by one, two and three
       issue cycles (closed-connection headers of the slice fill the cycles between).
       At one cycle the compare takes the expected PSN from the loop register, at two
       and three from a result folded into the read register.
     - passed
   * - ``+test=review +seed=7``
     - The directed cases of the gbn_rx design review (R1, R2, R3, R9, S1, S2). Sixteen
       connections on one timer RAM alternating early and expected packets, so that
       every slot is claimed, with at most 1440/72 + 3 = 23 issue cycles lost in 1440,
       on both RAMs of every slice. R2 as the design review states it, on each timer RAM
       of slice 3. A connection with a coalescing count of 2 arms a 12-tick timer, and
       its ACK in the idle slice gives the read point of its row. Two passes later the
       same arm is made, and its event waits 32 cycles behind closed-connection headers
       of the same timer RAM. Meanwhile the count builds the ACK and the next packet arms
       a new timer, both issued within 20 cycles of the event's first chance to issue.
       The connection's records are predicted exactly, so no record may come between the
       count ACK and the live timer's ACK, which must come at the row's next read (within
       4 cycles). R2 and R3 then run with random traffic once with every connection on
       timer RAM 0, where events wait behind headers, and once over both timer RAMs,
       where an event can issue beside a header of the other RAM.
     - passed, R1 at 1.0 header per cycle for count 2 back to back and 1.0 for
       alternating early and expected packets. R2 on both RAMs: count ACK 13 cycles
       after the event's first chance, live ACK at the row's next read
   * - ``+test=reset_core +seed=8``
     - ``core_rst_n`` alone in mid-traffic, asserted between edges, in each cycle of a
       register read and write, and an access in the first cycle after it ends. In two
       rounds (2 cycles, then 3 to 12) headers stay offered on the lanes through the
       reset and the sweep, with the beat that was on the lanes when the reset came,
       one-lane beats and beats with both lanes on one slice. No beat may be taken while
       ``core_rst_n`` is low or before 256 cycles after the release, the first must be
       taken at the edge where lane ``ready`` is first high, and all must be taken in
       the order offered. Every connection is closed by the reset, so each header is
       dropped, counted in its slice's STATUS and answered by no record.
     - passed, a ``CONFIG`` read takes 35 ``core_clk`` cycles (8 ``reg_clk``). 25 beats
       offered in each round, the first taken 263 cycles after the release
   * - ``+test=reset_reg +seed=9``
     - ``reg_rst_n`` alone in mid-traffic, in each cycle of a register read and write,
       during a sampled open held by back-pressure (S3), and an access in the first
       cycle after it ends. A read started right after the release, at eight phases,
       is acknowledged no sooner than edge 5 (two synchroniser edges for the reset,
       two for the request, one for the acknowledge register).
     - passed
   * - ``+test=reset_min +seed=10 +reg_period_ns=5.04``
     - Both resets at their minimum lengths (2 ``core_clk`` cycles, 2 ``reg_clk``
       cycles), alone and together, from a random start, with ``core_clk`` at 1.25 ns
       and ``reg_clk`` at 5.04 ns, 0.8% above its nominal period.
     - passed
   * - ``+test=lanes +seed=11``
     - Both lanes on one connection in one cycle in both PSN orders. Both lanes to one
       slice with ``resp_ready`` low. Both lanes and a register command into one slice.
     - passed, the lanes stop with 537 to 538 records held
   * - ``+test=connections +seed=12``
     - Every one of the 2048 connections gets a timer ACK, a NAK and a timer resend.
       Lapsed words left in every row raise no event while one connection of each timer
       RAM in turn keeps its slice at one header a cycle. Then the NAK latency beside
       timer events (review finding V1), printed as ``FIGURE nak_latency_cycles``. In
       slice 0 every other connection holds a pending packet under a lapsed timer, so the
       scan finds an event every four cycles for a pass, while two connections with a
       coalescing count of 1, one on each timer RAM, alternate at one header a cycle.
       Bursts of 12 to 24 headers end with an early header of a probe connection and 12
       idle cycles, so the probe never waits in the input queue. The merge takes a
       record from slice 0 every cycle, since ``resp_ready`` stays high and no other
       slice may send a record while the probes run, so the bound is the 12 cycles that
       the specification derives for this case (section Record queue), not the
       requirement's 13.
     - passed, a NAK latency of 12 cycles over 80 probes, 63 of them while timer ACKs
       were leaving. On 02fe73f, which issues no event beside a header, 10 cycles
   * - ``+test=echo`` (B0, within ``+test=registers_echo +seed=5``)
     - B0 only. In every slice: the worked example of the specification (threshold 2,
       coalescing count 8), the lost packet 104 of the specification (marked early
       packets 105 to 168, then unmarked resends, and the ACK with echo 64 due within
       60 cycles of the resend of 104), thresholds 0, 1, 254 and 255, the echo of each
       ACK kind (count, request, coalescing timer, duplicate answer, forced) and its
       clear, a NAK with echo 0 that leaves the count, a duplicate-hold lapse with
       nothing pending that keeps the count, marked early and duplicate headers that
       are counted and force nothing themselves, the next accept forcing instead (also
       on the other lane in the same cycle), an unmarked accept at the threshold that
       does not force and one above it that does, marked headers of a closed connection
       that are not counted, saturation at 255 across 18 gaps with the records held in
       the output queue (the port is let go after every seven gaps, so that the NAKs
       of two connections never fill the 16 tracker entries of a slice), both lanes of
       one connection and of two connections in one cycle, one connection back to back
       and spaced, OPEN clearing the count, a forced ACK that disarms the coalescing
       timer, a threshold write applied to the first header after ``reg_ack`` rises,
       and ``ECHO_THRESHOLD`` through ``reg_rst_n`` (kept) and ``core_rst_n`` (back to
       0xFF). Four cases cover the event path. A coalescing ACK is built while a
       connection of the other ``c[0]`` sends a header in every cycle for a whole scan
       pass, so that the event issues beside one of them, and it must carry a count of
       3 and clear it. NAKs re-sent by their timer events must carry 0 and keep the
       count. An accept that closes a gap is placed one cycle behind a NAK event of its
       connection (and one cycle either side), from the time of an earlier re-send, and
       must force at threshold 2 on the count that the event passes on, marked at a
       count of 2 and unmarked at 3. A connection on both paths sends a marked header in every other
       cycle, alternating with a connection of the other ``c[0]``, at threshold 6 for 16
       scan passes in every slice. Its coalescing events then issue one cycle behind and
       one cycle ahead of its own headers. Its ACKs are checked against the marks
       counted, every ACK with an echo below 7 must be a timer ACK with a forced ACK
       between any two of them, and at least one timer ACK must come at the threshold,
       so that the header behind it finds a count of 6 in its read register and 0 in the
       event loop register.
     - see B0 runs

The test=timers figures in parentheses come from the same run on the RTL change after
commit 1f74882 that ages each event from the cycle it was queued, which is the rule of
the gbn_rx specification, section Pipeline.

B0 runs
=======

Each run sets a threshold that leaves its own purpose intact. A single header must not
force in test=connections, because every connection there needs its coalescing timer,
and test=timers keeps the reset value so that its R12 figures stay comparable with A0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - ``ECHO_THRESHOLD``
   * - workload
     - random, 1 to 6
   * - random, backpressure
     - from the committed case, 3 (``mixed``) and 12 (``stall``)
   * - timers
     - 255 (reset value)
   * - registers
     - 2 for the traffic
   * - wrap, lanes
     - random, 0 to 3
   * - review
     - 255, then random 1 to 3 for R2 and R3
   * - reset_core, reset_reg, reset_min
     - 2, and 255 after each ``core_rst_n``
   * - connections
     - 1
   * - echo
     - 0, 1, 2, 3, 6, 254 and 255 in turn

The ACKs of a connection whose timing rests on timers (R2, R3, R12 and the full tracker)
cannot be predicted one by one. For those the testbench keeps the running total of marks
counted on the connection and its range while the connection expected each PSN. The
total at the previous ACK plus the echo must fall in the range of the ACK's PSN, since
the ACK was built while the connection expected that PSN.

Hand-made mutants of the echo logic were applied one at a time to the B0 RTL with the
event path, and each made ``+test=echo +seed=5`` fail. Where a loop assertion on the
echo stopped the run first, the mutant was run again with assertions turned off
(``+verilator+noassert``), and the testbench caught it on its own. Each was also run in
``+test=registers_echo +seed=5``, which fails on every one of them.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Mutant
     - First failure in test=echo
   * - forcing only on a marked accept (the earlier rule), on all three state sources
       and on the read register's alone
     - the assertion that an accept above the threshold builds an ACK, at the unmarked
       resend of packet 104, and without it no forced ACK within 60 cycles of that
       resend
   * - forcing only on a marked accept, on the header loop register's source alone
     - the same assertion, then no ACK for the accept right behind a dropped duplicate
       on the other lane (echo 3 due)
   * - forcing only on a marked accept, on the event loop register's source alone
     - the same assertion, then no ACK for the unmarked accept at a count of 3 behind a
       NAK event
   * - an unmarked accept compared like a marked one (``>=`` on the old count), on all
       sources
     - an ACK with echo 2 on an unmarked accept at the threshold
   * - the same on the header loop register's source alone
     - ACK one packet early at threshold 0
   * - marked compare off by one (``>`` for ``>=`` on the old count), on all sources
       and on the read register's alone
     - the same assertion, then no forced ACK within 60 cycles with the coalescing
       timer armed
   * - the same on the header loop register's source alone
     - the same assertion at threshold 0, then the forced ACK one packet late
   * - the same on the event loop register's source alone
     - the same assertion, then no ACK for the marked accept at a count of 2 behind a
       NAK event
   * - forcing compare of a header behind an event taken from the read register
     - on both paths a forced ACK with echo 1 right behind a timer ACK at the threshold
   * - the same taken from the header loop register
     - the same assertion behind a NAK event, then no ACK for the unmarked accept
   * - threshold 255 forces at the saturated count
     - count held at 255
   * - no saturation at 255
     - count read back as 0 after the 256th mark
   * - count not cleared by an ACK by count or request, or by a duplicate answer
     - state read back after that ACK
   * - count not cleared by a coalescing ACK of the event loop
     - state read back after the coalescing timer ACK
   * - ACK echo without the header that builds it, for an accept and for a duplicate
     - echo 14 where 15 is due, echo 2 where 3 is due
   * - coalescing ACK of the event loop with echo 0
     - the event loop's assertion on the count, then echo 0 where 3 is due
   * - event loop echo taken from its read register instead of the forwarded state
     - the same assertion on both paths, then echo 4 where 5 marks were counted
   * - header loop count not taken from the event loop register
     - on both paths echo 7 where 2 marks were counted since the timer ACK
   * - echo of the event path's record taken from the header path's
     - echo 0 where 3 is due on the coalescing timer ACK
   * - mark of an early packet not counted, with and without a NAK, and of a dropped
       duplicate
     - state read back after the NAK or the drop
   * - count of a closed connection, count cleared by SETTINGS, or by a duplicate-hold
       lapse with nothing pending
     - the loop's assertion on the count (the event loop's for the lapse), and without
       it the state read back
   * - count cleared by a NAK
     - count 63 read back where the marked early packets 105 to 168 give 64
   * - NAK carries the count
     - NAK echo 1
   * - NAK event carries the count
     - a NAK re-send with echo 3 that the testbench does not accept
   * - NAK event clears the count
     - the event loop's assertion, then the state read back after the re-sends
   * - OPEN keeps the count
     - state read back after the OPEN
   * - lane 1 takes the mark of lane 0, and the reverse
     - count after 14 marked packets
   * - ``CONN`` read without the count
     - count after 14 marked packets
   * - slice 2 given threshold 255
     - no forced ACK in slice 2
   * - record echo bit 7 stuck at 0
     - echo 127 where 255 is due
   * - ``ECHO_THRESHOLD`` reset value 0xFE, read as 0
     - register read after reset

Before the case of an accept behind a NAK event was added, the two mutants of the event
loop register's source survived, because no other case puts a header one cycle behind an
event that passes on a count at or above the threshold.

Mutants and coverage
====================

The sign-off tool's mutant and coverage checks pass at both levels of A0 and B0. The
figures below are those of the sign-off runs run74 to run77, on the RTL and bench of
commit 34713f2. The slice's draw is over the slice's modules only, and the bench tests
the slice where it stands in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Draw or figure
     - Top (A0 / B0)
     - Slice (A0 / B0)
     - Bar
   * - all modules
     - 30 / 30 of 30
     - 30 / 30 of 30
     - 26
   * - control logic
     - 20 / 20 of 20
     - 20 / 20 of 20
     - 14
   * - lines
     - 100% / 100%
     - 100% / 100%
     - 90%
   * - branches
     - 100% / 100%
     - 100% / 100%
     - 90%

The sign-off runs run54 to run57 left two points of B0 uncovered (B0 top 99.9% / 99.5%,
B0 slice 100% / 99.6%). The NAK tracker's take of two
entries in one cycle, a header's NAK and an event's beside it (``gbn_nak_tracker.sv``
line 58), was reached only in A0's test=workload, twice, where a random loss opened a
gap in the cycle of a NAK re-send. B0's test=workload draws a mark for every header and
sets a random echo threshold, which moves that traffic, and it took its 110 event NAK
entries alone. test=timers now makes the case on purpose. A gap on timer RAM 0 of slice
1 is re-sent once a scan pass, so the time of its next re-send is known to a cycle, and
48 gap-opening headers of timer RAM 1 are sent around it. The re-send must leave among
their NAKs, each checked like every record. The port does not show that the two shared
an issue cycle, so that rests on the coverage data (line 58 taken once, in A0 and in B0)
and on the planted fault ``tracker_same_entry``. With the event's entry made the header's,
the tracker's free-count assertion fails in that case of test=timers and in A0's
test=workload, while the records at the port still pass in both runs.
The register map's default arm of the global registers (line 256 of the patched
``gbn_reg_map.sv``) is taken in B0 only by a write to the read-only ``TICK`` register
(0x1003), since ``ECHO_THRESHOLD`` takes 0x1002, and test=registers now writes it. With
both cases the B0 top and slice cover every line and branch (run60, run61). Moved to 400 cycles ahead of the re-send, the header stream fails the case,
and a default arm that writes ``TIMERS`` fails the register case.

An earlier draw, on the RTL of commit 16bb151, left survivors at both levels (the top
at 29 of 30 and 19 of 20 before the event age and command room tests below, the slice
at 27 of 30 and 18 of 20). The draw is a sample, so the survivors are kept here with what
caught them or why they were set aside:

- The event age increment with bit 3 inverted (top, control draw, u_slice1). The mutant
  sits in the age counter of one of the eight event queue entries, and with it that entry
  is flagged after 24 cycles instead of 32. The event age test used one entry per slice,
  and on this mutant the bench's slice 1 event still waited 32 cycles behind the headers,
  so its event went to another entry. The test now arms eight timers per slice on rows 60
  to 63 of both timer RAMs, so that the scan queues eight events four cycles apart and
  every entry is used once, and each ACK must come 31 to 34 cycles later in the flood than
  in the idle slice. It passes on the RTL (all 32 ACKs 32 cycles later) and catches the
  mutant.
- The arbiter counting a control command in the access stage as a record (top, u_slice2).
  The gbn_rx specification, section Record queue, now states that a command holds no
  record queue room once issued. test=backpressure fills the output path of each slice
  with ``resp_ready`` low, lets two records through in consecutive cycles, and measures
  when the lanes restart, once without a command and once each with a ``CONN`` read and a
  ``CONFIG`` write waiting in the slice. The lanes must restart exactly one cycle later
  with the command, and the mutant makes it two. It passes on the RTL (7 cycles without
  a command, 8 with either command, in every slice) and catches the mutant.
- An event queue entry missed by the scan lookup (slice, entry 0), so that a connection
  already queued can be queued again. It shows at the ports only when a stale event of a
  connection is held by back-pressure for more than one scan pass while the connection's
  live timer lapses, so that the live timer's event issues right after the release instead
  of at the row's next scan read. test=backpressure now makes that case in slice 1. The
  connection sits in its duplicate hold, with nothing pending, while ``resp_ready`` is
  low and the output path is full, and the scan queues the hold's event. Before the event
  has waited 32 cycles one record is let through, and the slice takes an in-order packet of
  the connection, which arms a new coalescing timer, so the queued event is stale. The port
  stays held for a pass, in which the new timer lapses and its row is read. After the
  release its ACK must come at the row's next read, whose time the test takes from a lapse
  in the idle slice. Each of the eight rounds queues three events, so the stale event falls
  in every queue entry once. The test passes on the RTL of commit 02fe73f, where every ACK
  came 1948 cycles after the release, at the row's next read. With ``entry_hit[0]`` stuck at
  0 in ``rtl/gbn_timer_queue.sv`` it fails: in the round whose stale event sits in entry 0
  the ACK came 524 cycles after the release, and the other eleven runs still pass.
- The armed flop array's reset terms (slice, three mutants). An event needs the armed
  bit of both the RAM word and the array. The sweep zeroes every word after reset, and
  a word is armed only by an arm that also sets the array bit, so no legal input reads
  a wrong array bit on an armed word. An assertion now holds every bit of the array at
  0 in the first cycle after reset, and it fails on the planted fault ``armed_reset`` in
  test=reset_core from a random start.
- The clock gate of the timer write buffer's second entry (slice). No legal input
  reached that entry, and the buffer has had one entry since (gbn_rx design review,
  finding H5).

Second issue path
-----------------

The second issue path left five survivors, four in the top-level draw and one in the
slice draw. Each now has a test, and each test was seen to fail with its mutant applied by
hand to a copy of the RTL and the whole bench run there. The other eleven runs passed
each time.

.. list-table::
   :header-rows: 1
   :widths: 36 28 36

   * - Mutant
     - Test
     - Failure with the mutant
   * - Bit 5 of the event loop's rearm deadline stuck at 0 (``gbn_event_loop.sv`` line
       106, slice draw, so in every slice)
     - test=timers, re-send deadlines armed by the event path
     - re-sends one pass apart (2048 cycles) in all four slices
   * - ``retry_deadline[1]`` of ``u_slice1``'s event loop stuck at 0 (line 106, top draw)
     - test=timers, the same case
     - re-sends 2 and 4 of slice 1 one pass after the one before
   * - Bit 5 of the header loop's connection stuck at 0 where tracker entry 8 of
       ``u_slice3`` stores it (``gbn_nak_tracker.sv`` line 89, top draw)
     - test=backpressure, tracker lookup
     - one deferral in slice 3 while every entry held its own gap
   * - Kind bit 2 of ``read_op`` stuck at 1 in the event-beside-header input of
       ``u_slice0``'s tracker (``gbn_slice.sv`` line 265, top draw)
     - test=backpressure, event NAK beside a header with one entry free
     - the NAK was sent in slice 0 (17 NAK records, no deferral)
   * - ``g_half[1].update_valid`` stuck at 1 in the group 6 write enable of ``u_slice0``'s
       armed flop array (``gbn_timer_armed.sv`` line 48, top control draw)
     - test=timers, armed flags of row neighbours
     - no ACK for connection 1628 (slice 0, local index 407)

**Re-send deadlines armed by the event path.** A live NAK event rearms its timer with the
tick plus the retry interval, and a deadline with a set bit cleared lies that bit's weight
in the past. test=timers sets the prescaler to 2047, so the tick steps once a scan pass,
and the retry interval to 2 ticks. A re-send then comes two or three passes after the one
before, the same number every time for one row, while a deadline that has lost a set bit
above bit 0 lapses at the row's next read. The gaps are opened with the tick at 28 to 48
modulo 64, which gives the first three event-armed deadlines bit 5 and at least one of
them bit 1. Each slice has one gap, and its three event-armed spacings must lie between two
passes less 64 cycles and three passes plus 64 cycles. On the RTL all twelve are 4096
cycles.

**Tracker lookup.** An entry stores the connection of its NAK, and the event path looks it
up to suppress a retry while that NAK is still in the output path. test=backpressure fills
the 16 entries of a slice with gaps under ``resp_ready`` low, first with local indices
8k + 1 in all slices at once, then with their complement 510 - 8k one slice at a time, so
that every stored bit of every entry is seen at 0 and at 1. A pass of retry lapses must
then be suppressed, with no deferral and no NAK record. The earlier tracker test did the
first pattern in slice 0 only.

**Event NAK beside a header.** In the second round one NAK is then let out, which frees
entry 0, while headers of a closed connection of the other ``c[0]`` flood the slice. The
retry event of gap 0 issues beside one of them with one entry free, and it must be
deferred (1 to 3 deferrals in two passes and no NAK record). Once the flood ends it issues
alone and re-sends the NAK. On the RTL every slice defers twice and then re-sends once.

**Armed flags of row neighbours.** Connections 2r and 2r + 1 of a slice share timer row r
and the same place in the two halves of the armed flop array. In every slice, for every
group of 32 flags in each half, test=timers gives a connection a 9-tick coalescing timer
and its row neighbour a 1-tick timer, at the reset prescale, where a pass is 8 ticks. The
neighbour's event disarms the neighbour at one read of the row, and the long timer's ACK
must come at the next read, 2048 cycles later within 32. On the RTL the spacings are 2041
to 2053 cycles. A slice runs four pairs at a time. We first ran all sixteen at once, and
the mutant escaped. While the event path is idle its loop register holds the connection of
the queue entry that will be filled next, and with eight or more events between the
short timer's event and the next read of its row, that entry came round again and the
mutant wrote the long timer's flag back before the read.

With these tests the twelve runs of commit a7e27f8 pass in 19.2 s of simulation together
(Verilator's wall time). test=timers now simulates 284 us (233 us before) and
test=backpressure 245 us (177 us). The sign-off tool's mutant check on that commit, three
threads, gives the figures below. The same five mutants came up in its draws, and each was
caught by the run named for it above.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Draw
     - Top level (10.6 minutes)
     - Slice (6.9 minutes)
   * - all modules
     - 30 of 30, one set aside
     - 30 of 30, one set aside
   * - control logic
     - 20 of 20
     - 20 of 20

With the checker of the state table instantiated (commit 39080df, the RTL as frozen), the
draws moved. The top level caught 30 of 30 and 20 of 20, and the slice 29 of 30 and 20 of
20. The slice's survivor is bit 78 of the event loop register stuck at 1
(``rtl/gbn_event_loop.sv:116``, ``u_event_loop.event_result[78]``). Bit 78 is the open
bit of the state that the register carries.

**Event of a closed connection.** The event loop register takes the forwarded state of
every event, stale or live. A live event needs an open connection, so the open bit that
the register holds for an event is 0 only after a stale event of a closed connection. A
header of the same connection that issues two or three cycles behind the event gets that
state in its read register by the table fold, open bit included (the header loop's own
forward from the event path takes only the timer fields). With the bit stuck at 1 such a
header is judged as on an open connection. It builds its record and writes the state back
open, which reopens the connection. The scan queues no event once a connection is closed,
so the case needs a SETTINGS that closes the connection to reach the loop while the event
is still queued, and a header of the connection right behind the event.

test=backpressure now makes that case in every slice. A connection with a 10-tick
coalescing timer, at a prescale of 127, takes one packet, and a filler on the same timer
RAM with a coalescing count of 1 fills the output path with ``resp_ready`` low. As in the
stale event test, a state read of the filler and the grants after it leave one filler
header and an in-order header of the connection with an acknowledge request at the head
of the input queue. The timer lapses after that and the scan queues its event, which
ages while nothing can issue. A ``CONFIG`` write with enable 0 is then started, and the
port is let go once its SETTINGS waits in the slice. The SETTINGS issues first, then the
aged event alone, since the filler header cannot pair with it, then the two headers. The
connection's header must be dropped and counted as a header of a closed connection,
with no record, and the connection's state must read back closed. A probe in a scratch
build showed the SETTINGS, the event, the filler header and the connection's header
issuing in four consecutive cycles in every slice, so the header is two cycles behind
the event. The test takes about 4400 cycles a slice, and test=backpressure now
simulates 266 us (245 us before).

These runs were made on the RTL of commit 1571191. The whole bench passes with the new
test, and the B0 bench passes on the B0 sources with the patch regenerated. With the bit
forced to 1 after the register in a copy of ``rtl/`` and the whole bench run there,
test=backpressure fails and the other eleven runs pass. The state table checker stops
the run first (``expected_psn``, connection 80 of slice 0 written with expected PSN
0x1A16DE where 0x1A16DD is due). With assertions turned off, the testbench fails in all
four slices on its own, with an ACK of the closed connection, its state read back open,
and the accepted, closed and ACK counters off by one. The bench before this test passes
all twelve runs on the same copy. The ports do not show where the event issued, so a
change in the pipeline's timing could move the header out of reach of the event's state
while the test still passes on the RTL.

The sign-off runs of commit dcd6397, which has this test, drew the same mutants. The
slice caught 30 of 30 and 20 of 20, and the top 30 of 30 and 20 of 20. In B0 the top
caught 30 of 30 and 20 of 20, and the slice 29 of 30 and 20 of 20. B0's slice survivor is
``u_loop.duplicate_outcome[117]`` inverted in ``chosen = early_outcome;``
(gbn_state_loop.sv line 344 of the B0 sources). Bit 117 of a loop outcome is bit 3 of
the coalescing timer setting in the state word. The multiplexer that the tool names at
line 344 is the one Yosys makes of the last two branches of the compare. It is selected
by ``behind`` and takes the duplicate outcome on its B input, so the inverted bit reaches
the loop register only when a duplicate is chosen.

**Coalescing timer after a duplicate.** A duplicate ACK writes the connection's state
word back, settings included, and with the mutant the coalescing timer setting comes back
8 ticks longer or shorter. The state read-back format has no settings, so the ports show
the change only in the time of the next coalescing ACK. Before this test the bench timed
a coalescing ACK only on connections that had answered no duplicate (the two windows in
test=timers), and the whole bench passed on the mutant. The behaviour is the same in A0,
so the test is in the A0 bench and B0 takes it through its patch.

test=timers now makes the case in every slice, on two connections with a coalescing count
of 8 and timer settings of 2 and 10 ticks, one with bit 3 clear and one with it set. Each
takes one packet with an acknowledgment request and then a duplicate of that packet,
which is answered by an ACK. Once the duplicate hold has lapsed, one more packet arms the
coalescing timer. Its ACK must come between n - 1 ticks and n ticks plus a scan pass and
200 cycles after the packet was sent, for a setting of n ticks. The tick is 1024 cycles
long for this part, so that eight ticks (8192 cycles) are well over a pass. On the RTL
the 2-tick ACKs come 3645 to 3648 cycles after the arm and the 10-tick ACKs 11857 to 11860
cycles after it, in A0 and in B0. test=timers now simulates 310 us (284 us before).

These runs were made on the RTL of commit abb5c10 with this test added. The whole bench
passes on A0, and on B0 with the patch regenerated. With the bit inverted by hand in the
duplicate branch of the compare, in a copy of the B0 sources, and the whole B0 bench run
there, test=timers fails with eight mismatches and the other eleven runs pass. The 2-tick
ACKs come 11837 to 11840 cycles after the arm, past the window's end at 4296 cycles, and
the 10-tick ACKs 3665 to 3668 cycles after it, ahead of the window's start at 9216 cycles.
The bench before this test passes all twelve runs on the same copy.

The sign-off runs with this test drew the same mutants at every level: the slices at
commit a52345f, the A0 top of run37 and the B0 top of run38. Each caught 30 of 30 and 20
of 20, B0's slice included.

Planted faults
==============

Each slice carries a checker of its state table, ``gbn_invariant_check``. It keeps its
own copy of every connection's expected PSN, open bit, NAK-outstanding bit, timer armed bit,
timer tag and MSN, and updates it only from the OPEN and SETTINGS commands and from the
words that the two loops write into the state and acknowledgment tables. It takes each operation at the issue
registers of both paths, the header path's and the event path's, and delays it by the
three stages to the loop registers. There the operation's table writes, timer arm and
records are compared with the copy. The checker reads none of the loops' forwarding
selects or decisions, so a wrong forward select, compare or increment on either path
shows as a difference from its copy, while the loops' own assertions compare the next
state with the same forwarded state and miss it. The two operations of an issue cycle
differ in ``c[0]``, so the copy can take both writes of a cycle, and an operation always
sees the copy with every earlier write of either path in it.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Assertion
     - Rule, on each path
   * - ``expected_psn``
     - a state write carries the checker's expected PSN, plus one after a header of an
       open connection whose PSN equals it, or the PSN of an OPEN. An event never
       changes it
   * - ``expected_msn``
     - an acknowledgment-table write and every record carry the checker's MSN, plus one
       after such a header that ends a message, or the MSN of an OPEN. An event never
       changes it
   * - ``in_order_write``
     - such a header, and every OPEN, writes the state
   * - ``gap_state``
     - NAK outstanding is set by the first early header of a gap, cleared only by the
       in-order accept that closes the gap or by an OPEN, and kept by every other write
   * - ``nak_record``
     - a NAK record comes from the header that opens a gap, or from a live NAK timer
       event (open, armed, NAK outstanding, and the tag of the checker's copy). With the
       copy shared by both paths this gives one NAK per gap across the paths, apart from
       the resends of live NAK timers
   * - ``event_live_write``
     - an event writes state, arms a timer or builds a record exactly when the copy
       shows its timer live: open, armed, the same tag, and its kind equal to NAK
       outstanding
   * - ``timer_state``
     - the timer tag written is the copy's tag, plus one when the operation arms a
       timer, and the armed bit is set only by an arm
   * - ``one_writer``
     - the two paths never write one connection in the same cycle
   * - re-send assertion (``gbn_nak_tracker``, one for each entry)
     - when the event path takes an entry for a NAK re-send, no valid entry holds the same
       connection. The tracker's own lookup runs two stages ahead of the take, with
       forwarding of the entries taken in between, and this compares the entries again
       as they stand at the take
   * - ``lanes_after_sweep``, ``resp_after_sweep`` (``gbn_rx``)
     - no transfer on the lanes or ``resp_`` unless ``core_rst_n`` and the synchronised
       core reset are released, 256 cycles have passed since the release and every
       slice reports ``slice_ready``
   * - ``reg_ack_in_reset`` (``gbn_rx``)
     - ``reg_ack`` is low while the register side or the core end of the crossing is in
       reset
   * - ``reg_ack_abandoned`` (``gbn_rx``)
     - an access in flight when the crossing reset comes does not set the acknowledge
       when it finishes

``timer_state`` is what catches a path that works on a state older than the other path's
last write. Take a coalescing event that disarms a connection with packets pending, and an
in-order header of the same connection one or two cycles behind it. If the header path
ignores the event's result, the header loop still sees the timer armed and the old pending
count, so it holds the count and writes the armed bit back as 1 with no arm, while the copy
already holds the event's disarm. This is the failure of ``event_forward`` below.

``make planted`` applies each patch in ``tests/planted/`` to a copy of ``rtl/`` under
``build/planted/NAME``, builds the testbench from the copy and runs one test. A fault often
fails several assertions in the same cycle, and Verilator prints them in an order of its
own, so the target fails unless the expected assertion is among those that fail at the
time of the first failure. A fault with a mismatch message must instead end its run with
``BENCH FAIL`` and print that mismatch, wherever it comes among the others. A fault can
run the patch of another with a run of its own, as ``event_valid_nak`` runs that of
``event_valid``. Every fault below was run by ``make planted`` at commit b45706d, with
the retimed resets, and all thirty-three failed as the table gives, in 37 minutes with
two targets at a time of two threads each, beside the layout and sign-off runs.
With the testbench of b19e79b, ``stale_coalesce``, ``nak_pairing`` and
``loop_boundary_early`` each end in ``BENCH PASS`` and the target reports them as
missed.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Fault
     - Run
     - Assertions that failed first, or the mismatch
   * - ``fold_onehot``: the read register's history select no longer yields to a younger
       match, so two selects are set for one connection back to back
     - test=workload
     - the one-hot assertion of ``gbn_tables`` alone, in slice 1 during the one-connection
       phase. Verilator gives the first matching case, which carries the right data, so
       nothing else failed
   * - ``reg_state``: the register map's access state goes to the undefined code 5 at the
       end of a slice command
     - test=registers
     - ``state_defined`` of ``gbn_reg_map`` alone (commit 2241743)
   * - ``lanes_sweep``: lane ``ready`` loaded without the ``slice_ready`` term, so it
       rises right after the synchronised release
     - test=reset_core
     - ``lanes_after_sweep`` alone, through its sweep term, when the first offered beat
       is taken. The testbench's own check of lane ``ready`` fails too
   * - ``loop_boundary_early``: ``diff = 2^23 - 1`` taken as a duplicate on the loop
       register's source
     - test=wrap
     - ``gap_nak`` (a new gap with neither a NAK record nor a deferred NAK) and
       ``gap_state``, connection 300 of slice 0 (connection 1200), at one cycle behind its
       accept. The testbench gets a duplicate ACK where the NAK is due
   * - ``loop_boundary_duplicate``: ``diff = 2^23`` taken as early on the loop register's
       source
     - test=wrap
     - ``nak_record`` and ``gap_state``, connection 300 of slice 0 at one cycle behind
       its accept. The testbench gets a NAK where the duplicate ACK is due
   * - ``stale_coalesce``: a coalescing event matches the state on any tag, so a stale
       one is taken as live
     - test=review
     - mismatch "R2, timer RAM 0: 1 records of connection 803 between the ACK by count
       and the live timer", after the unexpected ACK, and the live timer's ACK never
       comes. Up to d740da0 no assertion failed on it
   * - ``nak_pairing``: an event pairs with any header of the other ``c[0]``, without the
       record queue and events-in-flight terms
     - test=connections
     - mismatch "NAK beside events: NAK latency 13 cycles, above the 12 of a header
       beside paired events". No assertion fails
   * - ``forward_select``: the read register prefers the header result three operations
       ahead over the one two ahead
     - test=lanes
     - ``nak_record``, ``gap_state`` and ``expected_psn`` on the header path. Connection
       115 of slice 0 took PSN 0x0B472B as early and wrote expected PSN 0x0B472A where
       0x0B472C was due
   * - ``compare``: the in-order compare on the read register path is made against the
       expected PSN plus one
     - test=workload
     - ``nak_record``, ``gap_state`` and ``expected_psn`` in slices 0 and 1, and in slice
       0 also ``expected_msn`` (since d740da0)
   * - ``nak_forward``: the header loop forwards every state field but NAK outstanding
       from the operation just ahead, so a gap gets a second NAK
     - test=random
     - ``nak_record`` alone
   * - ``event_forward``: the header path ignores an event result one or two operations
       ahead for the same connection (the loop takes no fields from the event loop
       register, and the read register does not fold it in)
     - test=timers
     - ``timer_state`` alone. Connection 132 of slice 2 was written with the timer armed
       and tag 0x0003, where the copy held the event's disarm
   * - ``accept_no_write``: an accept that only raises the pending count writes no state
     - test=workload
     - ``in_order_write`` alone
   * - ``gap_not_closed``: an accept keeps NAK outstanding
     - test=review
     - ``gap_state`` alone
   * - ``lanes_raw_reset``: lane ``ready`` without the raw ``core_rst_n`` and the
       synchroniser output, gated by the retimed reset alone
     - test=reset_core
     - ``lanes_after_sweep``
   * - ``resp_raw_reset``: ``resp_valid`` without the raw ``core_rst_n`` and the
       synchroniser output, gated by the retimed reset alone
     - test=reset_core
     - ``resp_after_sweep``
   * - ``crossing_reset``: the core end of the crossing reset by ``core_rst_n``
     - test=reset_core
     - ``reg_ack_in_reset``
   * - ``abandoned_ack``: the register map acknowledges an abandoned access
     - test=reset_reg
     - ``reg_ack_abandoned``
   * - ``event_valid``: the event loop's live match is not qualified by the event's valid
       bit, so an empty event slot, which carries the head of the timer event queue, acts
       as a live event on whatever state its read register holds
     - test=backpressure
     - ``one_writer``, with ``expected_psn`` on the event path, the column assertion of
       ``gbn_tables`` and the one-update assertion of the armed array. Both paths wrote
       connection 200 of slice 1 in one cycle, the event path's write from an empty slot
   * - ``event_valid_nak``: the patch of ``event_valid``
     - test=review
     - ``nak_record``, ``timer_state`` and ``expected_psn`` on the event path, and
       ``expected_msn`` since d740da0. An empty slot of connection 6 of slice 1 sent a
       NAK and wrote expected PSN 0xF2A6B8, where the copy held 0xD09D68, so the state it
       took was not its own
   * - ``event_header_forward``: the event loop takes no state from the header loop
       register, so an event just behind a header of the same connection works on the
       state from before that header
     - test=workload
     - ``expected_psn`` on the event path, alone up to d740da0 and since 791db4a with
       ``event_live_write``. Connection 164 of slice 0 was written with expected PSN
       0x9FF27C, where the header ahead had moved it to 0x9FF27D
   * - ``event_nak_clear``: a live NAK event that sends its NAK clears NAK outstanding,
       as if the bit meant a NAK still to be sent
     - test=workload
     - ``gap_state`` alone on the event path, connection 111 of slice 0
   * - ``event_rearm_tag``: a live NAK event rearms its timer without moving the tag
     - test=workload
     - ``timer_state`` alone on the event path, connection 111 of slice 0, written with
       tag 0x0001 where 0x0002 was due. The message prints the copy's tag before the
       increment
   * - ``hold_late``: the issue hold for a forced scan slot is loaded a cycle late
       (compares at counts 4 and 0), so an arm write meets the forced slot with the
       buffer full
     - test=review
     - the lost-arm assertion of ``gbn_timer_buffer`` alone, timer RAM 0 of slice 0, in
       the forced-slot case
   * - ``yield_clear``: the scan clears its yield count only on a read with the buffer
       empty, so forced slots follow each other while a write waits
     - test=review
     - the 16-cycle assertion of ``gbn_timer_buffer`` alone, timer RAM 0 of slice 0, in
       the forced-slot case
   * - ``record_count_reset``: the count of a slice's record queue is left out of its
       reset, so a slice that holds records when a core reset comes sends as many from
       its queue after the release
     - test=reset_min
     - ``resp_after_sweep`` alone, through its sweep term. The record left with both
       resets released and no slice ready
   * - ``nak_dropped``: an early header that opens a gap builds no NAK record, while the
       gap and its NAK timer are set as usual
     - test=random
     - ``gap_nak`` alone on the header path, connection 194 of slice 1
   * - ``reg_before_sweep``: the register map samples a request without waiting for the
       slices' sweep
     - test=reset_core
     - ``reg_after_sweep`` alone, on the access made in the first cycle after the core
       reset ends
   * - ``armed_reset``: the armed array's reset clears only the bit that the update row
       selects in each group
     - test=reset_core from a random start (``+verilator+rand+reset+2``)
     - the armed array's reset assertion alone, in all four slices in the first cycle
       after the reset. With the default start values, all 0, the run passes
   * - ``tracker_hit_ignored``: the event loop ignores a tracker hit, so a live NAK event
       re-sends while the gap's NAK still holds its tracker entry
     - test=backpressure
     - the tracker's re-send assertion alone, for connection 336 of every slice, whose
       NAK still held entry 8
   * - ``event_msn``: the event loop takes the MSN from its read register only, so an
       event just behind a header that ends a message carries the MSN from before it
     - test=timers
     - ``expected_msn`` alone on the event path. Connection 90 of slice 2 recorded MSN
       0xE72E03 where the copy held 0xE72E04
   * - ``stale_coalesce_live``: the patch of ``stale_coalesce``
     - test=review
     - ``event_live_write`` alone on the event path. An event of connection 200 of
       slice 3 wrote the state and built an ACK where the copy showed its timer stale
   * - ``tracker_same_entry``: an event NAK beside a header's NAK takes the lowest free
       entry, which the header takes too
     - test=workload
     - the tracker's free-count assertion alone, in slice 0, with a free count of 14
       that the entries do not give. Run through test=timers instead (``+seed=1``), the
       fault fails the same assertion alone, in slice 1 at the timed re-send. Both runs
       end with ``BENCH PASS`` after their assertion errors, since the records at the
       port are right
   * - ``counter_sum``: a status counter adds the OR of its two increments, so two
       operations that count in one cycle count once
     - test=connections
     - mismatch "NAK beside events: STATUS slice 0 counter 4 is 3919, expected 4012".
       No assertion fails

In the six state-table faults no other assertion of the RTL failed at or before the
checker's first failure. The ``event_forward`` build was also run through test=timers
with no limit on errors. ``timer_state`` failed 29 times, all on the header path, and the
testbench's own checks passed, so the run ended with ``BENCH PASS``. With empty patches in
place of the ten patches of commit 41ba82e, ``make planted`` stops at the first fault::

  planted forward_select: no assertion failed in +test=lanes +seed=11 (exit status 0)

The lane assertion's raw-reset term fails on ``lanes_raw_reset`` and its sweep term on
``lanes_sweep``, since test=reset_core offers headers through the reset and the sweep.
The response assertion's raw-reset term fails on ``resp_raw_reset`` and its sweep term on
``record_count_reset``. That fault shows only when a record waits in a slice's record
queue as the core reset comes. With the retimed core reset this happened in 7 of 48 runs
of the fault build (test=reset_core and test=reset_min, seeds 1 to 24), and ``make
planted`` runs seed 12 of test=reset_min, so the sweep term rests on such runs. The term
for the synchronised reset cannot fail on its own in either assertion, because the
retimed reset also gates lane ``ready`` and ``resp_valid``. The testbench's own check
counts the 256 cycles of the sweep from the raw release, not from the synchronised one.

``reg_ack_abandoned`` follows the register map from its ports (configuration request and
grant, slice command and ``ctl_done``). An access that is still in its decode cycle when
the reset comes is not followed, because it finishes inside the reset, where the
acknowledge flop is held clear.

The copy holds neither the pending count nor the duplicate-answered bit, so a path that
takes a stale pending count or duplicate bit while its timer fields are right is not seen
by the checker. A wrong disarm is not seen either, since ``timer_state`` lets any write
clear the armed bit. ``nak_record`` allows a NAK on every live NAK event. The hold-back of
a re-send while the gap's NAK is still in the output path is held by the tracker's
re-send assertion instead, which fails on ``tracker_hit_ignored``.

``one_writer`` fails only beside another assertion. Each path's ``expected_psn`` requires
a write to carry the connection of the operation that the path issued, and the arbiter's
own assertion requires the two operations of an issue cycle to differ in ``c[0]``, so the
two writes of a cycle can meet on one connection only where one of those fails as well,
at the same edge or three cycles earlier. In ``event_valid`` it is the event path's
``expected_psn`` at the same edge. On the event path ``in_order_write`` cannot fail,
because that path carries only events, and the checker's other four assertions there
each fail on the event-path faults above, three of them alone.

Seven more faults were planted by hand in a copy of the RTL at commit 3e7f0e3, built as
``make planted`` builds, and each copy ran all twelve runs. No assertion failed in any
of them at that commit. The unmodified copy passes all twelve.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Fault
     - Runs that fail
   * - the event loop ignores a tracker hit, so a live NAK event re-sends while its NAK
       still waits at the port (``gbn_event_loop.sv`` lines 75 and 76)
     - test=backpressure, with two to four NAK records per slice beyond one per gap
       in the output path
   * - a coalescing event matches on any tag, so a stale one is taken as live
       (``gbn_event_loop.sv`` line 63)
     - test=backpressure, with the live timer's ACK 1424 cycles ahead of the row's
       next read in all eight rounds, and test=review through its R2 case since
       b19e79b (planted fault ``stale_coalesce``)
   * - the pairing limit removed (``gbn_issue_arbiter.sv`` line 71)
     - test=connections since b19e79b, NAK latency 13 against the bound of 12 (planted
       fault ``nak_pairing``). At 3e7f0e3 none, with 13 cycles accepted
   * - the event loop's MSN taken from the read register (``gbn_event_loop.sv`` lines 50
       and 53)
     - test=timers, with ACKs whose MSN is one below the state's
   * - the two increments of a status counter ORed (``gbn_status_counters.sv`` line 24)
     - test=connections, with counter 4 of slice 0 at 3919 where 4012 is due
   * - ``diff = 2^23`` taken as early on the loop register's source
       (``gbn_state_loop.sv`` line 106)
     - test=wrap, through its STATUS counters, and since b19e79b on ``nak_record`` and
       ``gap_state`` and on its records (planted fault ``loop_boundary_duplicate``)
   * - ``diff = 2^23 - 1`` taken as a duplicate on the loop register's source (the
       same line)
     - test=wrap since b19e79b, on ``gap_state`` and on its records (planted fault
       ``loop_boundary_early``). At 3e7f0e3 none

Since commit d740da0 the first fault fails the tracker's re-send assertion (planted fault
``tracker_hit_ignored``) and the fourth fails ``expected_msn`` on the event path (planted
fault ``event_msn``). Since commit 791db4a the second fails ``event_live_write`` (planted
fault ``stale_coalesce_live``). The pairing limit and the adding of both counter
increments are still caught by the testbench alone, in one run each (planted faults
``nak_pairing`` and ``counter_sum``).

The checker's lines count in the sign-off coverage, and all of them are reached. On commit
41ba82e the slice reaches 542 of 542 lines and 234 of 235 branches, and the top 844 of 844
lines and 364 of 365 branches. In both, the branch not reached is one arm in the NAK
tracker. On that commit the mutant check caught 29 of 30 and 20 of 20 at the slice, and
27 of 30 and 19 of 20 at the top, before the survivors' tests above were merged, and none
of its mutants was drawn in the checker.

The checker drives nothing, and synthesis keeps none of its cells. The slice still maps to
20,015 cells with the instance against 20,054 without it, with a different mix of cells
after ABC. With the checker's body left out of synthesis the count was 20,015 as well, so
the instance's connections alone move the mapping. The two netlists have not been
compared for equivalence.

Gate-level runs
===============

The sign-off command runs every bench run on the synthesised and on the routed netlist
of each level, from three random starts and from all ones. At the slice level the top
stays RTL and each slice is its netlist. At the top level the slices are their routed
netlists (the ``[[macro]]`` model of ``gbn_slice`` in both top configurations), so those
runs simulate the whole design as gates. A netlist carries none of the assertions of
its RTL. At the slice level only the top's assertions run, and at the top level none
does, so the checker and the loops' assertions run in the RTL bench runs alone.

With the slices as RTL, every top-level gate-level run of run32 stopped at time 0 in
``gbn_tables``. Its two ``unique case (1'b1)`` statements folded the forwarded state into
the header and event read registers, and before reset the fold selects hold their start
values, of which more than one can be 1. Verilator then stopped on the unique-case check.
The RTL bench starts every flop at 0 and never saw it. The selects are reset and one-hot
after reset, so the logic was right. Since commit 0788705 the two statements are plain
``case`` statements marked ``(* parallel_case *)``, and an assertion checks that at most
one select of each read register is set once reset. Yosys reads the attribute as it read
``unique``, and the synthesised slice database is the same as before byte for byte at
A0 and at B0 (``make synth-slice`` and ``make b0-synth``, compared with run31's and
run33's). The planted fault ``fold_onehot`` fires the new assertion.

``make bench-random-start`` runs test=reset_min, test=reset_core, test=reset_reg and
test=workload on the RTL with every flop, memory and bench variable started at random
values, from three starts. All twelve runs pass at commit 0788705. The same build with
the unique cases of fa89321 stopped at time 0 in both test=reset_min runs tried::

  [0] %Error: gbn_tables.sv:272: Assertion failed in gbn_rx_tb.dut.u_slice0.u_tables: unique case, but multiple matches found for '1'h1'

Register reset in the sampling cycle
====================================

A register reset that asserts just before the edge at which the register map samples
an access must perform no access but that one. ``make check-reset-split`` runs its own
testbench, tb/reset_split_tb.sv, which reaches inside the design and therefore is not
part of the sign-off bench. It opens connection 5 at PSN 100 (``CONN[5]``, with a
coalescing count of 0 in ``CONFIG[5]``), sends PSN 100 to 109 on lane 0, starts a
``TICK`` read, and asserts ``reg_rst_n`` 0.1 ns before the edge at which the register
map's ``start`` is 1. Each ``core_clk`` endpoint whose input can change between the
assertion and that edge then takes its old or its new value at the edge: the enable of
the access registers' clock gate and the access state (both fed by ``start``), the
first retiming flop of the crossing reset, and the first stage of the request
synchroniser (the requester drops ``reg_req`` with the reset). After the release, the
run reads ``CONN[5]``, sends PSN 110 and compares the state, the records and the early
packet counter with a pass of the same sequence without the reset. All 16 combinations
must match it.

In the design the register map's ``start`` changes only on an edge, so both endpoints
that it feeds take the same value in every combination, and all 16 pass (15 s, with the
model compiled). The self-test, ``make check-reset-split-selftest``, lets the request
fall with the register side's asynchronously asserted reset (tb/reset_split_async.patch)
and must fail. It fails in the four combinations in which the gate keeps its new value
0 and the state its old value 1. The access registers still hold the earlier ``CONN[5]``
write, which is performed again::

  MISMATCH: CONN[5] holds expected PSN 100 after the register reset, read 0001000200000064, reference 000100020a00006e
  MISMATCH: record after PSN 110 is not an ACK: NAK conn 5 psn 000064 msn 000200 peer 00a5a5 class 1 echo 0

Both run in CI.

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
     - passed
   * - One NAK per gap, resent only when its timer lapses
     - test=random, test=timers, test=backpressure, assertion
     - passed
   * - ACKs coalesce by count, by timer or by acknowledge request
     - test=random, test=timers
     - passed
   * - Duplicate ACK suppression by the NAK tracker, 16 to 48 entries
     - test=backpressure
     - passed
   * - Steering to four slices and merge of their records
     - test=random, test=workload
     - passed
   * - Configuration read per record (peer queue number, traffic class)
     - test=registers, test=random
     - passed
   * - Output queue in two banks without loss under back-pressure
     - test=backpressure
     - passed
   * - Register port programs the configuration
     - test=registers
     - passed
   * - Two headers per cycle across the slices
     - test=workload (``headers_per_cycle``)
     - passed
   * - One header per cycle per slice, same connection back to back
     - test=workload (``slice_headers_per_cycle``), test=review
     - passed
   * - One header per cycle per slice while timers lapse (at least 0.99)
     - test=timers (``slice_headers_per_cycle_timers``)
     - passed, 1.0000 in run74 to run77. With every busy connection on one ``c[0]``,
       0.8811 in A0 and 0.8812 in B0, which the specification states
   * - NAK within 13 cycles of its header without contention
     - test=workload (``nak_latency_cycles``), test=connections beside timer events
     - passed
   * - Sequence advances only on an in-order accept
     - assertion in every RTL bench run
     - held in all twelve runs
   * - No port accepts a transfer while its domain is in reset
     - test=reset_core, test=reset_reg, test=reset_min, assertion
     - passed
   * - Each reset alone in mid-traffic, and an access in the first cycle after it ends
     - test=reset_core, test=reset_reg
     - passed
   * - A register reset in the cycle that samples an access performs no other access
     - ``make check-reset-split`` (section Register reset in the sampling cycle)
     - passed, 16 of 16 combinations
   * - Resets at minimum length, alone and together, from a random start and in each
       cycle of a transfer between clocks
     - test=reset_min, test=reset_core, test=reset_reg
     - passed
   * - Both clock periods applied within 1%
     - test=reset_min
     - passed
   * - Timing at SS with OCV, hold at SS and FF, both modes
     - sign-off timing at each level, flat timing
     - sign-off timing passed, run74, run76, run78 and run79. Flat timing passed, A0
       with run74 and run78 (315.1 ps of slew at worst) and B0 with run76 and run77
       (318.8 ps)
   * - Port budgets of the top and of the slice
     - sign-off timing at each level, flat timing
     - passed, run74 to run77. Since the third layout the slice's ``scan_in`` budget
       (850 ps) covers the top's 625 ps and its wire to the pins
   * - SLVT on at most 28% of cells
     - the project's SLVT check
     - passed, 4.08% in A0 and 10.24% in B0 (run74 to run77)
   * - Slices routed to M5, top to M7, channels of at most 10 um
     - floorplan check in CI, sign-off routing
     - sign-off routing passed, run74 to run77
   * - Static IR drop within 1% in the slice and 2% at the top
     - sign-off power grid and IR drop
     - passed, run74 to run77, with 1.940% in A0 and 1.925% in B0 for the worst
       rails of both levels added, on the peak window of test=workload
   * - Utilization 51% for A0, at most 56% for B0
     - the project's utilization check
     - passed, 51.10% in A0 and 53.03% in B0 (run74, run76)
   * - Scan shift through every chain
     - scan shift simulation
     - passed, eleven chains in A0 and in B0
   * - No control output unknown after reset
     - four-state simulation
     - passed, RTL and netlists of A0 and B0
   * - B0 congestion-mark echo: count of the marked headers of an open connection, saturation at 255,
       echo in every ACK, forced ACK above ``ECHO_THRESHOLD``
     - test=echo, the echo field of every record in every run
     - see B0 runs
   * - B0 in the A0 outlines, pins and macro positions
     - B0 sign-off (frozen check of ports, pins, pin order and outline) and the
       project's check of rows and macro places against A0
     - passed, run76 and run79 (run22 and run23 for the first design)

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
     - passed
   * - R2
     - stale coalescing event after the count ACK and a rearm, no record from it, and
       the new timer fires at the row's next read
     - test=review
     - passed. Fails on the planted fault ``stale_coalesce``
   * - R3
     - event one cycle behind a rearming header, and ``resp_ready`` low for 300 cycles
       with a NAK outstanding
     - test=review, test=backpressure
     - passed
   * - R4
     - both lanes to one slice with ``resp_ready`` low, no queue overflow
     - test=lanes
     - passed
   * - R5
     - slice macros mirrored only
     - floorplan check in CI
     - in CI, with a self-test that fails on a turned macro
   * - R6
     - each reset in each cycle of a register read and write
     - test=reset_core, test=reset_reg, test=reset_min
     - passed
   * - R7
     - reset asserted between edges in mid-traffic
     - test=reset_core, test=reset_reg
     - passed
   * - R8
     - nine chains, eight balanced within 10%
     - scan shift simulation, chain check in CI
     - scan shift passed, run44 to run48
   * - R9
     - resend of 64 accepted packets gives one ACK
     - test=review
     - passed
   * - R10
     - acknowledge request from the opcode, all opcodes
     - test=random
     - passed
   * - R11
     - macro power per level
     - sign-off power and IR drop
     - passed, run44 to run48
   * - R12
     - header rate with timer-heavy traffic in one slice
     - test=timers
     - passed
   * - R13
     - deferred NAKs counted under back-pressure
     - test=backpressure
     - passed
   * - R14
     - utilization by its definition
     - utilization check
     - passed, 51.02% in A0, 53.06% in B0
   * - S1
     - duplicate ACK lost twice, each later resend answered after the hold lapses
     - test=review
     - passed
   * - S2
     - buffered coalescing arm and a direct NAK arm of one connection, the NAK lost and
       resent
     - test=review
     - passed
   * - S3
     - ``reg_rst_n`` at minimum length during a sampled open, then access B gets its
       own acknowledgment and data
     - test=reset_reg
     - passed
   * - S4
     - B0 pins present in A0
     - B0 sign-off
     - passed, run52 and run53
   * - S5
     - a buffered arm reaches its RAM within 16 cycles while other rows take direct arms
     - assertion in the timer unit, pipeline model
     - assertion held in every RTL bench run, and it fails on the planted fault
       ``yield_clear`` (test=review). Pipeline model without error
   * - V1
     - NAK latency while events build records beside headers of two count-1
       connections, at most 12 cycles in that traffic
     - test=connections
     - passed, 12 cycles. Fails at 13 without the pairing limit (planted fault
       ``nak_pairing``)
   * - V5
     - header rate of a slice whose busy connections share ``c[0]``
     - test=timers (``slice_headers_per_cycle_timers_unpaired``)
     - 0.8813 (B0 0.8804 at a52345f)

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
     - passed
   * - both lanes, different connections
     - test=workload, test=random
     - passed
   * - a header and a timer event of one connection (either order)
     - test=review, test=timers
     - passed
   * - a ``CONFIG`` write and records of that connection
     - test=registers
     - passed
   * - a ``CONFIG`` write and the coalescing of that connection
     - test=registers
     - passed
   * - a ``CONN`` open and traffic or timers of that connection
     - test=registers
     - passed
   * - a ``CONFIG`` write with enable 0 and traffic of that connection
     - test=registers
     - passed
   * - the two lanes and the register port into one slice
     - test=lanes
     - passed
   * - a register access and the merge on the configuration macro
     - test=registers
     - passed
   * - ``resp_ready`` low for a long time
     - test=backpressure
     - passed
   * - NAK tracker full
     - test=backpressure
     - passed
   * - an arm write and a scan slot on one timer RAM
     - test=review
     - passed
   * - a lapsed timer whose event is still queued
     - test=backpressure
     - passed
   * - ``core_rst_n`` during traffic or an access
     - test=reset_core, test=reset_min
     - passed
   * - ``reg_rst_n`` during an access
     - test=reset_reg, test=reset_min
     - passed

The output queue bank conflict and the tracker take and free in one cycle are not
visible at the ports. They are exercised by test=workload and test=backpressure and
checked by the RTL assertions only.
