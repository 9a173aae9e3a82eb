=====================
gbn_rx design review
=====================

The architecture of gbn_rx was reviewed against its requirements before design work
started. Each finding was shown with a concrete failing case, worked step by step
through the architecture, and the gbn_rx specification carries its fix. Findings R1 to
R14 come from the first round, and S1 to S4 from a second round on the revised
architecture. S5 was found later by the pipeline model. E1 to E6 come from a review of
the B0 echo rules, on the requirements and the B0 section of the specification alone,
before the B0 RTL was run. The last column names the test
or run for the finding and its result. Where it has not run yet, it says so.

The bench runs are those of the top-level testbench. Every one of them ends with
``BENCH PASS`` in the sign-off of the third layout at every level (runs run44 to run48,
run record "Third layout: dead cells, the scan_in budget and hand-off SDCs", and again
in the clean-checkout rebuild run50 to run53 and its sign-off at fc01f97, run54 to
run57). A figure
from another commit names it. The seeds are
given in the gbn_rx test plan, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - One connection back to back with a coalescing count of 2. Odd headers arm and
       even headers disarm, and both wrote the timer RAM. With the scan taking one slot
       in eight, the port needed nine accesses in eight cycles and the slice fell to
       7/8 header per cycle.
     - high
     - The timer RAM is written only to arm. A disarm clears the armed bit of the state
       and of an armed flop array beside the scan, and a leftover word does not become an
       event. Arms that meet the slot wait in a one-entry buffer, and the scan yields
       its slot while the buffer is full, at most eight slots in a row.
     - bench run test=review, passed. Count 2 back to back gives 1.0 header per cycle
       (at least 0.99 required), and alternating early and expected packets 1.0.
   * - R2
     - A coalescing event waits behind 32 headers. Meanwhile the count sends the ACK
       and a new packet rearms with a new tag. The stale event then issued and its
       disarm write erased the live timer. The new packet was not acknowledged.
       The NAK timer failed the same way.
     - high
     - A stale event (tag or kind differs from the armed timer of the state) writes
       nothing.
     - bench run test=review (that sequence, no record from the stale event, and the
       new timer's ACK at the row's next read), passed. It fails on a stale coalescing
       event taken as live (planted fault ``stale_coalesce``), as test=backpressure
       does. The event loop's assertion that a stale event writes nothing does not
       fire on that fault, because it judges staleness by the loop's own decision.
       Since commit 791db4a the state table's checker asserts that an event writes
       exactly when its own copy shows the timer live, and that fires on the fault
       alone (planted fault ``stale_coalesce_live``).
   * - R3
     - Staleness was judged on the SRAM word at the read register. An event issued one
       cycle after a rearming header, or a second event for the same lapsed word read
       on a later pass while the response port was held off for 300 cycles, was taken
       as live. A live timer was erased, or a gap got a second NAK.
     - high
     - The loop judges events on the forwarded state. The scan skips rows whose event
       is still queued.
     - bench run test=review (event one cycle behind a rearming header) and bench run
       test=backpressure (``resp_ready`` low for 300 cycles with a NAK outstanding),
       both passed. Pipeline model with timer events, no error. The assertions allow a
       NAK only for a new gap or a live NAK event, and since commit d740da0 the NAK
       tracker asserts that no re-send is taken while an entry still holds the
       connection's NAK (planted fault ``tracker_hit_ignored``, test=backpressure).
       test=backpressure also catches a loss of that suppression through its count of
       NAK records held in the output path.
   * - R4
     - Lane ``ready`` fell at fewer than eight free entries, with exactly eight headers
       in flight from two lanes. One repeater register on the lane or status path let
       ten headers into eight entries.
     - high
     - Credit counters per slice at the top. ``ready`` needs two credits in each
       slice, and added latency costs throughput only.
     - bench run test=lanes (both lanes to one slice with ``resp_ready`` low), passed.
       The lanes stop with 537 to 538 records held. Assertion of no input queue
       overflow.
   * - R5
     - A square slice of about 80 x 80 um fits only four of its eight macros facing the
       middle. The others would have to be turned, and the M4 stripes of a turned macro
       run parallel to the M5 straps of the slice, with no higher layer to cross them.
     - high
     - Macros are mirrored only. A column of three register files and a timer RAM on
       each side (142.8 um) gives a tall slice of about 145 x 44 um, and the four
       slices stand in one row.
     - slice and top placed on this floorplan (placement runs run02, run03 and run04 in the run
       record First placement of both levels). Floorplan check of macro orientation in
       CI. Sign-off grid check, passed in run44 to run48.
   * - R6
     - ``core_rst_n`` asserted while the acknowledgment of a register read crosses.
       The reset cleared the acknowledge and read-data registers of the core under the
       register side, which gave a wrong read or a metastable acknowledgment.
     - high
     - The core end of the crossing is reset by ``reg_rst_n`` through a synchroniser,
       not by ``core_rst_n``. The outcome of each reset alone is specified.
     - bench runs test=reset_core and test=reset_reg (each reset in each cycle of a
       register read and write) and test=reset_min, passed
   * - R7
     - With synchronous resets, lane ``ready``, ``resp_valid`` and ``reg_ack`` stayed
       high until the edge after the reset was asserted, and a transfer completed while
       the logic behind the port was in reset.
     - high
     - The three outputs are ANDed with the raw reset of their domain, a path bounded
       by a maximum delay.
     - bench runs test=reset_core and test=reset_reg (reset asserted between edges in
       mid-traffic), passed. Assertion that no transfer completes in reset.
   * - R8
     - Eight scan ports with one kept for the ``reg_clk`` flops leave seven for eight
       slice chains plus the top, so the chains could not be balanced within 10%.
     - medium
     - Nine scan ports, with eight ``core_clk`` chains of a slice chain plus top flops
       each and one short ``reg_clk`` chain outside the balance.
     - scan shift simulation through all eleven chains (two in the slice, nine at the
       top), passed on A0 and B0 (run44 to run48). Chain-length check in CI.
   * - R9
     - Each duplicate was answered with an ACK, and a go-back-N resend of many packets
       asked for one record per header on two slices at once, against one record per
       cycle out.
     - medium
     - Only the first duplicate after an accept is answered, marked by a state bit.
     - bench run test=review (a resend of 64 accepted packets gives one ACK), passed
   * - R10
     - An acknowledge-request header field was used that the header of the parser does
       not have.
     - medium
     - The flag is bit 7 of the opcode.
     - gbn_rx interface, section Opcode. Bench run test=random (all opcodes),
       passed.
   * - R11
     - Macro power was taken as about 45 mW, while the figures give 44 mW in the slices
       and 5 mW at the top, 49 mW in all.
     - medium
     - Corrected, and the top grid is sized for the 5 mW of its macros.
     - sign-off power and IR drop at each level, passed in run44 to run48. The worst
       rails of the two levels add to 1.940% in A0 and 1.926% in B0, against 3%.
   * - R12
     - Each lapsed timer takes an issue slot. A slice at one header per cycle over many
       connections whose ACKs come by timer needs about 1.6 slots a header and falls to
       about 0.6 header per cycle.
     - high
     - The first resolution stated the cost (about 0.75 header per cycle or more, with
       the scan limiting events to 0.25 per cycle) and took the requirement as met for
       headers. That eased the requirement and is withdrawn, since one header per cycle
       per slice has no exception for timer traffic. The fix is a second issue path on
       which a timer event issues beside a header that shares no macro with it
       (gbn_rx specification, section Timer events at full load).
     - bench run test=timers (one slice saturated with timer-acknowledged
       connections), passed. On commit 1f74882, where an event aged only at the head of
       the queue, 0.9695 headers and 0.0303 live events per cycle, and a packet waited
       up to 7721 cycles for its ACK. With each event aged from the cycle it was queued
       (the RTL change after that commit), 0.7897 headers and 0.2106 live events per
       cycle, and at most 2319 cycles. The timer load of the specification's limits
       (test=timers, commit 02fe73f): 0.7857 header per cycle against 0.99, missed on
       one issue path. With the second issue path, 1.0000 header per cycle in the
       sign-off runs run50 to run53, and a packet waits at most 2315 cycles for its ACK
       under that load (run51).
   * - R13
     - Choosing ``NAK_TRACKER_ENTRIES`` by cell count could read as logic added to
       reach a size.
     - low
     - Kept. The accepted range is 16 to 48, and each entry holds an undelivered NAK
       under back-pressure. The specification states how often NAKs are deferred at
       the chosen size.
     - bench run test=backpressure (deferred NAKs counted), passed. At the chosen 16
       entries, with 52 gaps held at once, 36 NAKs per slice (69.2%) are deferred, against
       4 (7.7%) at 48 entries (run record "Second issue path and the second freeze",
       section Size and tracker).
   * - R14
     - The basis of the 51% outline and the 56% ceiling was not defined.
     - low
     - Routed standard-cell area, with taps, clock tree and repair buffers included and
       fill and decap excluded, over the core area less the macro area.
     - utilization check of the project's own scripts, passed. The routed slice is at
       51.10% in A0 (run44) and 53.03% in B0 (run46).
   * - S1
     - The ACK that answers the first duplicate is lost in the network. The
       duplicate-answered bit stays set, later resends are dropped silently, and
       the connection hangs.
     - high
     - The duplicate ACK arms a duplicate-hold timer. Its lapse clears duplicate
       answered without a record, and the next resend is answered again.
     - bench run test=review (the duplicate ACK lost twice, each later resend answered
       after the hold lapses), passed. Message model with lost ACKs, no error and
       liveness ``sender completes`` proved.
   * - S2
     - A coalescing arm with tag 7 meets a scan slot and is buffered, and a NAK arm of
       the same connection with tag 8 goes straight to the RAM in the next cycle. The
       buffer drains later and writes tag 7 over tag 8, the live NAK timer does not lapse,
       and a lost NAK is not resent.
     - high
     - Every arm write, including one that goes straight to the RAM, cancels any
       buffered write to its row.
     - bench run test=review (that sequence with the NAK lost, the NAK must be resent),
       passed. Pipeline model with the tag 7 and tag 8 case, no error.
   * - S3
     - ``reg_rst_n`` is pulsed while a sampled connection open waits behind
       back-pressure. After the reset the requester starts access B. The old access
       then finishes and its acknowledgment completes B, and a read returns the wrong
       data.
     - high
     - Abandoned-access rule. An access sampled before a register reset still takes
       effect but sets no acknowledgment, and the core samples no new request until it
       has finished.
     - bench run test=reset_reg (``reg_rst_n`` at its minimum length during the open,
       then access B must be performed and acknowledged with its own data), passed
   * - S4
     - The A0 slice, frozen at RTL freeze, had no pins for the congestion echo of B0,
       so B0 could not keep the outlines and pins of A0.
     - high
     - The slice ports include both congestion marks, the echo threshold and an 8-bit
       echo count output. In A0 the inputs are not read and the output is 0.
     - gbn_rx interface, section Ports of gbn_slice. The ``gbn_slice`` RTL carries
       both marks, the threshold and the 8-bit count, which is 0 in A0. B0 sign-off in
       the A0 outline and pins, SIGNOFF PASS at both levels (run22 for the slice, run24
       for the top, and again run27 and run28 from a clean checkout).
   * - S5
     - The scan reads only the timer RAM. An arm waiting in the write buffer
       drained only in a free cycle or in a slot yielded to a full buffer. With direct
       arms to other rows in every cycle outside the slot, a buffered arm could wait
       without bound and its lapse could be missed.
     - medium
     - A buffer entry that has waited 8 cycles makes the scan yield its next slot,
       within the limit of 8 yields in a row. A buffered arm reaches its RAM within 16
       cycles. The buffer has one entry (finding H5).
     - assertion in the timer unit (a buffered arm reaches its RAM within 16 cycles),
       held in every RTL bench run, and fired by the planted fault ``yield_clear``.
       Pipeline model, which reaches a scan read of a row whose newest arm is still
       buffered.
   * - E1
     - After reset a marked accept, with ``ECHO_THRESHOLD`` read as 0 from the
       interface document and 255 from the specification, either forces an ACK or does
       not. With 0, marked traffic on both lanes asks for two records a cycle.
     - high
     - ``ECHO_THRESHOLD`` is read and write with reset value 0xFF in the interface
       document, which now carries the echo rules and the slice pin's source.
     - bench run test=registers (reset value and read back) and test=echo
   * - E2
     - A threshold write while marked headers of one connection flow. Nothing at the
       ports said which headers see the new value.
     - medium
     - Ordering row in the interface document. Headers accepted after ``reg_ack``
       rose are judged against the new threshold, earlier ones against either.
     - bench run test=echo (threshold change during traffic)
   * - E3
     - PSN 104 is lost, and 105 to 168 arrive marked and are dropped as early. Their
       resends arrive unmarked, and a count of accepted marks echoes 0 although 64
       marked packets arrived.
     - medium
     - Every marked header of an open connection is counted, accepted, early or
       duplicate. Any accept whose count then lies above the threshold forces an ACK
       (finding H3 below; the first fix let only a marked accept force one).
     - bench run test=echo (marked early packets, unmarked resends)
   * - E4
     - The specification derived the B0 budget from 51% and counted repair buffers
       twice, while A0 routed at 50.80%.
     - low
     - Derived again from the measured 50.80%: 8% more cells give 54.9%, and the
       outline takes up to 10% growth.
     - B0 sign-off utilization, and the B0 slice run record
   * - E5
     - "New count above the threshold" read as a compare after the increment lengthens
       the loop, and a compare of the old count forces wrongly at a count and a
       threshold of 255.
     - low
     - The loop compares the count before the header (``count >= threshold``) with
       255 excluded, on both of its state sources, and the specification says so.
     - bench run test=echo (saturated count at thresholds 255 and 254)
   * - E6
     - Closing a connection with a count of 3 either keeps or clears it, and a ``CONN``
       read shows 3 or 0.
     - low
     - Closing keeps the count and opening clears it.
     - bench run test=echo (read after a close)

Hand-off review
===============

A review of the signed-off design, by reading its RTL, constraints, tests and records,
found the faults below. Each row names the test or run that now covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - One slice offered one header per cycle over its 512 connections, with every ACK
       by coalescing timer, accepted 0.7857 header per cycle, because each lapsed timer
       took an issue slot. The requirement has no exception for timer traffic.
     - high
     - A second issue path, on which a timer event issues beside a header of the other
       ``c[0]`` (review V1 to V6 below). R12's resolution is withdrawn.
     - test=timers, timer load of the specification's limits: 1.0000 header per cycle
       (commit 39080df), was 0.7857 (commit 02fe73f).
   * - H2
     - The B0 top read the SDCs that held ``u_slice*/rec_echo[*]`` at 0, so the echo
       paths into the top's record register were never placed for, repaired or timed.
     - high
     - The case analysis is in ``gbn_rx_a0.sdc``, which only A0 reads. B0's modes, flow
       and flat timing read the mode SDCs alone.
     - run24 timed flat with B0's SDCs: worst echo path +625.2 ps at SS, +20.0 ps hold
       at FF. In the delivered B0 (run52 with run53, timed flat) the worst echo path has
       +510.7 ps of setup slack at SS and +99.3 ps of hold slack at FF. CI step
       ``b0_case_analysis``, and its self-test, which fails on A0's SDCs at the 32
       ``rec_echo`` pins.
   * - H3
     - B0, threshold 2, coalescing count 8. Marked early packets 105 to 168 raise the
       count to 64, their unmarked resends are accepted, and no ACK is forced.
     - medium
     - Any accept whose count, with its own mark counted, is above the threshold forces
       the ACK. A dropped header never forces one, and the next accept does.
     - test=echo, that sequence and an unmarked forcing accept. The old rule, restored
       by hand, fails it.
   * - H4
     - The loop's assertions on the two required invariants compared its next state
       with its own forwarded state and decisions, so a wrong forward select, compare,
       increment or a stale NAK-outstanding bit could not fire them. The reset
       assertions checked outputs already gated by the reset they tested.
     - high
     - An invariant checker with its own per-connection shadow of the expected PSN and
       the NAK-outstanding bit, at the state table's write port, and reset assertions
       against the synchronised resets and the table sweep.
     - ``make planted`` at commit 791db4a, 31 faults (gbn_rx test plan, section Planted
       faults). Every assertion of the checker has fired on a planted fault on both
       paths, ``one_writer`` only beside another. Since commit fc01f97 the checker also
       asserts that every new gap gets its NAK or a deferral (``gap_nak``), and the top
       that the register map performs no access before the sweep (``reg_after_sweep``),
       and both have fired. Since commit d740da0 the checker also keeps each
       connection's MSN (``expected_msn``, fired on the event path by ``event_msn``),
       and since 791db4a it holds each event's writes to its own liveness
       (``event_live_write``, fired by ``stale_coalesce_live``).
       The lane and response assertions have fired through their
       raw reset and sweep terms. Their synchronised-reset term cannot fire on its own.
       ``reg_ack_in_reset`` and ``reg_ack_abandoned`` have fired. The checker runs in
       every RTL bench run, and in no gate-level run, since synthesis keeps none of it.
   * - H5
     - The scan lookup's miss of event queue entry 0 survived the mutant check with no
       test, and the specification, a coverage exclusion and the test plan disagreed on
       whether any input reaches the timer write buffer's second entry.
     - medium
     - test=backpressure holds a stale event in each queue entry over a scan pass. The
       write buffer now has one entry, which is all that any input reaches.
     - test=backpressure, which fails with ``entry_hit[0]`` stuck at 0.
   * - H6
     - The specification had run figures still open, and the combined IR drop and S4's
       runs were cited differently in three places.
     - low
     - Filled and reconciled from named runs.
     - Specification and run records.
   * - H7
     - Sign-off power and IR drop came from test=workload with a quiet time base.
     - low
     - test=workload runs its time base at the reset prescale with coalescing timers
       running, and ends with a peak phase (slice 0 at one header a cycle from both
       lanes, timers lapsing, ACKs by count and by timer, NAKs and their re-sends). The
       sign-off power and IR drop take that phase's window.
     - Power runs on run31's slice put the window above every other workload tried
       (49.26 mW against 46.94 mW for the whole earlier run). Sign-off power on the
       window, 212.44 mW in A0 (run51) and 214.04 mW in B0 (run53).
   * - H8
     - The top brought up to 561 ps of slew to slice inputs at SS (run34, 173 pins above
       the kit's 320 ps), because the slices' views had no slew limit on their pins and
       gave each input's setup and hold at an ideal edge. ``scan_in[0]`` passed the
       top's own timing by 65.3 ps and missed setup by 63.1 ps in flat timing.
     - high
     - The views give each input's setup and hold as a table over its slew, from 5 to
       320 ps, and carry 320 ps as each input's ``max_transition``. The top's SDCs set
       320 ps on the design. Flat timing checks the slew of every pin of both levels.
     - Flat timing of run32 with the slew check: 271 pins over 320 ps at SS, FAIL. The
       tops rebuilt with the new views, run37 and run38 (record "Slew at the slice
       pins").

Second hand-off review
======================

A second review of the signed-off design at commit fa89321 read its constraints, flow,
sign-off configurations, records and verification, and planted faults of its own in
copies of the RTL. It found the faults below. The table also holds two faults that were
fixed in the same round: the fold cases of the slice RTL (K12) and the flow's parallel
synthesis (K22). The fixes that change the layout take effect in the third layout (run44
to run48).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - K1
     - The interface document counted the top port budgets from the clock edge at the
       port, while the SDCs count them from the mean clock arrival at the registers.
       An integrator would take ``resp_data`` as valid 625 ps after the ``core_clk``
       edge at the port, where run40 was signed off for 913 ps at SS.
     - high
     - Every port budget is counted from the mean arrival at the registers. The
       interface document gives run40's insertion delays of both clocks (288 ps for
       ``core_clk`` at SS) and works the ``resp_data`` example.
     - gbn_rx interface, section Ports of gbn_rx. The insertion delays quoted are
       run40's and change with the layout.
   * - K2
     - The top wires ``scan_in[7:0]`` straight to slice pins. The top port has 625 ps
       of budget and the slice pins assumed 500 ps, so the slice sign-off did not hold
       for them. Only flat timing timed these paths, which were the worst flat paths
       of both tops.
     - medium
     - The slice's ``scan_in`` budget is the top port's plus the top's buffered wire
       to the farthest slice (190 ps at SS in run40), rounded up to 850 ps in
       ``func`` and 4250 ps in ``shift``, as the specification derives it.
     - the third layout (run44 to run48)
   * - K3
     - The hand-off views carried the flow SDC, with a 4-cycle multicycle from
       ``scan_en``, a 5000 ps bound from it into ``reg_clk`` and a 625 ps input delay
       on it. Neither sign-off mode has these constraints.
     - medium
     - The views carry one SDC for each sign-off mode of each level, written from the
       routed database (``flow/scripts/handoff_sdc.tcl``), with A0's case analysis at
       the A0 top only. The flow SDC is no longer handed off.
     - the third layout (run44 to run48)
   * - K4
     - The interface document gave the register fields a 2.0 ns input delay,
       ``reg_rst_n`` an asynchronous 1.25 ns bound and ``scan_en`` 4.0 ns in shift.
       The SDCs bound the fields to 1250 ps with no input delay, give ``reg_rst_n`` a
       ``reg_clk`` input delay and a multicycle, and hold ``scan_en`` constant.
     - medium
     - Each of these ports is given as the SDCs constrain it. The requester holds the
       fields stable until ``reg_ack`` rises, and ``scan_en`` must settle before the
       first shift edge.
     - gbn_rx interface, section Ports of gbn_rx (document only)
   * - K5
     - Every delivered layout held cells that drive nothing, such as six BUFx16f
       buffers hung from scan links at the A0 top (``wire589`` and five more) and
       ``_35029_`` and ``_35030_`` from a TIELO in each slice. B0's worst flat slew
       slack of 7.5 ps was at ``wire4745/A``, a dead cell's input.
     - medium
     - The scan stitch removes, in repeated sweeps, every cell left without a load once
       the ports and chains are rewired. ``check-dead-cells`` fails on any such cell in
       the final database of each level.
     - the third layout (run44 to run48)
   * - K6
     - With the pairing limit removed (an event pairs with any header of the other
       ``c[0]``), all twelve runs passed and no assertion failed. test=connections
       gave a NAK latency of 13 cycles and accepted it.
     - medium
     - test=connections holds the NAK latency beside paired events to the 12 cycles
       that the specification derives for that traffic. No assertion was added.
     - planted fault ``nak_pairing``, which fails test=connections at 13 cycles
       (gbn_rx test plan, section Planted faults)
   * - K7
     - A coalescing event that matched on any tag, R2's own fault, passed test=review
       and fired no assertion. The stale-event assertion judges staleness by the
       loop's own decision, and test=review's R2 traffic accepted an early ACK.
     - medium
     - test=review runs R2 as the table above states it, on each timer RAM, and
       predicts every record of the connection. The live timer's ACK must come at the
       row's next read.
     - planted fault ``stale_coalesce``, which fails test=review and test=backpressure,
       and since commit 791db4a the checker's ``event_live_write`` in test=review
       (planted fault ``stale_coalesce_live``).
   * - K8
     - ``diff = 2^23 - 1`` taken as a duplicate on the loop register's source passed
       all twelve runs. test=wrap offered that header only after a drain, and the
       ``diff = 2^23`` case was caught by its STATUS counters alone.
     - medium
     - test=wrap puts each boundary header one, two and three issue cycles behind an
       accept of its connection, after a closed gap, in every slice, so both forward
       sources see both boundaries.
     - planted faults ``loop_boundary_early`` (``gap_state``) and
       ``loop_boundary_duplicate`` (``nak_record`` and ``gap_state``), both in
       test=wrap
   * - K9
     - The specification and R3 counted an assertion of one NAK per gap, but the
       assertions allow a NAK on every live NAK event. With the tracker hit ignored, a
       NAK event re-sent while the gap's NAK waited at the port, and no assertion failed.
     - medium
     - The specification and R3 say that the tracker's suppression holds the rule.
       Since commit d740da0 the tracker asserts it at each take of an entry by the event
       path, against its entries as they stand then.
     - test=backpressure, through its count of NAK records in the output path, and the
       tracker's re-send assertion, which fails on the planted fault
       ``tracker_hit_ignored`` in that run.
   * - K10
     - H4 and the specification said that every assertion had fired on a planted
       fault. ``one_writer``, the checker's assertions on the event path and some reset
       terms had not.
     - medium
     - H4, the specification and the test plan name the assertions that have fired
       on a planted fault and those that have not.
     - ``make planted``, seventeen faults (gbn_rx test plan, section Planted faults).
       ``one_writer`` and the event path's assertions have still not fired.
   * - K11
     - Neither ``make signoff`` nor CI ran the self-tests of the project's own checks,
       apart from the B0 case analysis in CI. For eight checks no run showed them
       failing on a bad input.
     - medium
     - ``make signoff-own`` runs every check and then every self-test, and fails when a
       check does not fail on its bad input. B0's step adds the self-tests of the case
       analysis and the floorplan freeze.
     - ``make signoff-own`` of A0 and B0, part of ``make signoff``
   * - K12
     - The slice RTL's two ``unique case`` statements on the fold selects stopped at
       time 0 any simulation whose selects started from random values before reset.
     - medium
     - Plain ``case`` statements marked ``parallel_case``, with an assertion that at
       most one fold select of each read register is set. The synthesised slice is the
       same byte for byte at A0 and B0.
     - planted fault ``fold_onehot``. ``make bench-random-start`` (four runs from three
       random starts each) passed at commit 0788705 and stopped at time 0 before it.
   * - K13
     - The only multicycle of the sign-off, ``reg_rst_n`` into ``core_clk``, was
       argued from zero-delay reset tests. It is safe because it ends at the two
       RESETN pins of ``u_crossing_reset_sync``, and nothing checked that.
     - low
     - Flat timing lists the endpoints of every multicycle and passes this one only
       when they are exactly those two pins.
     - ``check-flat-timing-reset-selftest``, which moves a third RESETN pin onto the
       net and must fail
   * - K14
     - The case-analysis check skipped a ``set_case_analysis`` line that ended in a
       comment. The clock-tree check read only two spellings of a clock-path
       ``set_max_transition`` and, with none in the SDCs, passed on ``LIMIT none``.
     - low
     - Both checks record each of these calls as sta evaluates it and fail on one they
       cannot read. With no limit in the SDC, the clock tree is held to the libraries'
       ``default_max_transition``.
     - ``check-case-analysis-b0-selftest`` (a commented line and a missing pin) and
       ``check-clock-tree-selftest``
   * - K15
     - Three own checks were weaker than their targets. A0 passed utilization anywhere
       from 46% to 56%, the pin check skipped ``hdr_dequeue``, ``slice_ready`` and the
       setting pins, and scan shift held both resets asserted.
     - low
     - A0 utilization must lie within one point of 51%. Every slice signal pin must be
       on its edge, and a pin that no rule names fails. Scan shift releases both resets
       before ``scan_en`` rises.
     - ``make signoff-own``. The pin rule runs in CI's floorplan check, and
       ``check-pin-sides-selftest`` moves ``tick[0]`` to the north edge.
   * - K16
     - ``runs/signoff.csv`` held run38's figures of the B0 top (setup 53.5 ps, 202.964
       mW), not those of the delivered run43 (52.6 ps, 202.97 mW).
     - low
     - The sign-off runs of the new layout renew the record at every level.
     - the third layout (run44 to run48)
   * - K17
     - The recorded SIGNOFF PASS runs found no lock and reported its step as N/A, so
       they compared no locked limit. The limits files equal the lock, so no target
       had moved.
     - low
     - The sign-off runs of the new layout compare the lock.
     - the third layout (run44 to run48)
   * - K18
     - The lane assertion's sweep and synchronised-reset terms could not fire, because
       the testbench offered no header until lane ``ready`` rose. H4's fix rests on
       these terms.
     - low
     - test=reset_core keeps headers offered through the reset and the sweep, and no
       beat may be taken before 256 cycles after the release.
     - planted fault ``lanes_sweep`` fires the sweep term. The synchronised-reset term
       and ``resp_after_sweep``'s sweep term have not fired on a planted fault.
   * - K19
     - An event loop that took its MSN from the read register fired no assertion. The
       checker holds no MSN, and the loop's own assertion compares with the MSN that
       it forwarded itself.
     - low
     - The specification and the test plan say that no check outside the loop holds
       the MSN rule, and that the testbench's records alone catch this fault.
     - test=timers alone, through the MSN of its ACKs (gbn_rx test plan, section
       Planted faults). No assertion.
   * - K20
     - V4 named test=timers and the STATUS checks of every run for the counters that
       add both increments. With the increments ORed, only test=connections failed.
     - low
     - V4 names test=connections alone.
     - planted fault ``counter_sum``, which fails test=connections (gbn_rx test
       plan, section Planted faults)
   * - K21
     - The coverage exclusion ``default: begin`` of gbn_reg_map also matched the
       global-register write decode, which a write to 0x1002 or 0x1003 reaches, and
       no assertion held the access state to its five codes.
     - low
     - The exclusion names the access state machine's default alone, and the
       assertion ``state_defined`` checks that the state holds a defined code.
     - planted fault ``reg_state``, which fires ``state_defined`` in test=registers
   * - K22
     - Under ``make -j3 signoff`` ORFS ran its synthesis recipe, which makes
       ``1_2_yosys.v`` and ``1_2_yosys.sdc``, twice into one folder at once. The
       build failed on a half-written ``mem.json``.
     - low
     - The flow runs ORFS's make with ``-j1``.
     - the flow of the third layout (run44 to run48), ``make -j3`` in a fresh clone
   * - K23
     - The B0 top's flat-timing edit list swapped ``_06366_``, a cell of run42, and the
       swap stage stops when the routed master differs. The tops do not repeat across
       machines, so the build could stop there on another one.
     - low
     - The list starts empty for the new layout. The README states that the tops
       repeat exactly only on one machine, with the edit list and the record check as
       what can fail on another.
     - the B0 top of the third layout (run44 to run48)
   * - K24
     - The constraints document said that the only exceptions were the ``scan_en``
       case analysis and the ``reg_rst_n`` multicycle. The flow SDCs hold a multicycle
       from ``scan_en`` at both levels and a 5000 ps bound at the top, with no reason.
     - low
     - The gbn_rx timing constraints, section Flow SDC, give their reason. Both sign-off
       modes hold ``scan_en`` constant, and the statements of no exception are limited
       to the sign-off SDCs.
     - document only. The hand-off no longer carries these exceptions (K3).
   * - K25
     - No RTL assertion runs in a netlist, while V2 said its assertion ran in every
       bench run, the gate-level runs of the sign-off included.
     - low
     - V2 says every RTL bench run. The gbn_rx test plan, section Gate-level runs,
       says which assertions run at each level.
     - document only
   * - K26
     - Cell counts, the top outline, the unpaired timer load, the top power and the
       flow's ``scan_en`` bound differed between the specification, the README, this
       review and the constraints document, or named no run.
     - low
     - The specification gives the sign-off's cell counts and why the flow's report is
       higher, run40's outline and the measured 0.8813. The constraints document drops
       the 625 ps claim on ``scan_en``.
     - document only. The README's freeze table still gives the flow's counts, and
       the specification's top power is still run37's.
   * - K27
     - The test plan put every run on commit 1f74882, called sign-off and the physical
       checks planned, and kept old figures (7.7% deferred NAKs, 0.8816, V1 at 10
       cycles) and a write-buffer entry that no longer exists.
     - low
     - Statuses and figures are taken from named runs, a bench run at commit 2241743
       and the sign-off of run39 to run43.
     - document only
   * - K28
     - This review described a two-entry write buffer (R1, S5), gave 48 entries'
       deferred NAKs as the design's (R13), said "to be run" for R5, R8, R11 and R14,
       gave 0.8821 for V5 and put every bench run on commit 1f74882.
     - low
     - Those rows and the introduction are brought up to date from named runs.
     - document only
   * - K29
     - The README named a document outside the repository as the basis of the slice
       utilization and cited documents by file name alone. The pending list's
       ``die-area-goal`` row is a remark with no figure.
     - low
     - The README cites documents by title. The outline is a locked limit of both levels,
       so the pending list has no such row.
     - document only

Review of the second issue path
===============================

The second issue path was reviewed before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Slice 0 alone, two connections at coalescing count 1 alternating, events pairing
       every 4 cycles: 1.25 records a cycle into a queue drained at 1, so a NAK sat
       behind three records and left at edge 13.
     - high
     - The header's record goes first on a tie. An event that builds a record pairs only
       while the record queue is empty and at most one other such event is in flight,
       so a NAK waits at most two cycles (edge 12).
     - test=connections, 80 probes beside timer events: worst NAK latency 12 cycles,
       checked against the bound of 12 of this traffic. Without the pairing limit it
       gives 13 and fails (planted fault ``nak_pairing``), and the pipeline model
       catches the same change as its mutant ``no_pairing_limit``. No assertion covers
       the limit.
   * - V2
     - With the timer RAM chosen by another bit than the acknowledgment macro, a pair
       could arm one timer RAM twice, and a third arm was lost.
     - high
     - Timer RAM and acknowledgment macro are both chosen by ``c[0]``, so a pair arms
       two RAMs.
     - Assertion on a lost arm in the write buffer, in every RTL bench run.
   * - V3
     - An acknowledgment row of ``c[8:1]`` is 8 bits for a 128-row macro.
     - low
     - Row ``c[8:2]``, half ``c[1]``.
     - Design check and every bench run.
   * - V4
     - Two operations in a cycle can bump one status counter, and a paired coalescing
       event disarms while the header beside it arms.
     - medium
     - The counters add both increments. The armed flop array takes two updates a cycle.
     - The counters: test=connections alone. With the two increments ORed, its STATUS
       check fails and the other eleven runs pass (gbn_rx test plan, section Planted
       faults). ``make planted`` runs that fault as ``counter_sum``. The armed flop
       array: test=timers (armed flags of row neighbours) and an assertion of one
       update a half.
   * - V5
     - A slice whose busy connections all share ``c[0]`` never pairs.
     - medium
     - Stated in the specification. No mapping avoids it with two acknowledgment macros.
     - test=timers, timer load over the 256 connections of timer RAM 0: 0.8813 header
       per cycle at commit a52345f, 0.8804 in B0 (run record "Slew at the slice pins",
       section Slices).
   * - V6
     - A seven-input forward select ahead of the 24-bit compare is not needed.
     - low
     - The read register folds in the older results, and the compare takes no input from
       the event path.
     - The header loop's own path: +317.3 ps at placement (ideal clocks), +331.1 ps
       in run31 at SS, routed.


Reset synchronisers
===================

The resets were worked through cycle by cycle once more, against the rule that no
register reset may perform any access but the one that the core has sampled.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Write ``CONN[5]`` at PSN 100, send PSN 100 to 109, start a ``TICK`` read and
       assert ``reg_rst_n`` in the cycle in which the register map samples it. The
       request synchroniser was cleared asynchronously, so ``start`` fell inside the
       cycle, and the access state could take it while the clock gate of the access
       registers stayed shut. The old ``CONN[5]`` write was performed again, connection
       5 reopened at PSN 100, and PSN 110 was counted as early and answered by a NAK.
     - high
     - The synchronised crossing reset passes two more flops without reset, so it
       asserts on a ``core_clk`` edge. The request synchroniser has no reset, and its
       output is ANDed with the retimed crossing reset.
     - ``make check-reset-split`` lets each endpoint that samples a signal changing in
       that cycle take its old or new value, in all 16 combinations, and all pass. Its
       self-test, with the request falling at once, fails where the gate stays shut and
       the state takes the access.
   * - W2
     - ``core_rst_n`` asserting inside a cycle reached the flops of a slice's command
       port at different edges. ``ctl_done`` could rise while part of ``ctl_rdata`` was
       cleared, and the crossing, which ``core_rst_n`` does not reset, acknowledged the
       read with that data.
     - medium
     - The synchronised core reset is retimed in the same way, so every core register
       takes the assertion at the same edge. Lane ``ready`` and ``resp_valid`` are gated
       by the raw reset, the synchroniser output and the retimed reset.
     - No test splits the flops of a slice. test=reset_core and test=reset_min run the
       synchronised core reset in mid-traffic and at its minimum length, and the planted
       faults ``lanes_raw_reset`` and ``resp_raw_reset`` still fail them.
