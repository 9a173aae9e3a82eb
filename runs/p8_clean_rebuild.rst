Rebuild from a clean checkout
=============================

Runs run25 to run28. Every result so far was built step by step in one working
checkout, with stages redone as their inputs changed. Here the whole design was built
once from a fresh clone with an empty build folder and an empty HOME, by
``make -j3 signoff NUM_CORES=4``: A0 at both levels, B0 from A0's routed databases, the
sign-off command at each of the four levels, and the project's own scripts. The clone
was made at 6873938. It was moved to 687dc29 at 07:10, before the B0 top was built,
because that commit carries run24's recorded figures, which the ``record`` check of the
B0 top compares. The commits between them change records, documents and the verdict
test of ``make signoff``, not the flow.

First attempt
-------------

The first start, at 13130bc, stopped in its first minute::

  sha1sum: build/gbn_slice/gbn_slice.lef: No such file or directory
  sha1sum: build/gbn_slice/gbn_slice_ss.lib: No such file or directory
  make: *** [flow/top.mk:24: build/gbn_rx/stamps/synth] Error 1

Under ``-j3`` make began the top's synthesis stamp, which hashes the slice's views,
before the slice existed. In a serial make the order of the ``handoff`` prerequisites had
hidden this. Each stamp that hashes a result of another level, and each ECO stamp that
hashes its starting database, now names that file as a prerequisite too (6873938).

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Built
     - Setup (SS) / hold (FF)
     - Cell area
     - Verdict
     - Equal to
   * - run25
     - gbn_slice
     - 04:40 to 05:36, sign-off 05:55
     - +155.3 / +5.9 ps
     - 3,100.9 um²
     - SIGNOFF PASS
     - run18
   * - run26
     - gbn_rx
     - 05:37 to 07:10, sign-off 07:36
     - +75.0 / +7.2 ps
     - 1,513.5 um²
     - SIGNOFF PASS
     - run19
   * - run27
     - gbn_slice (B0)
     - 05:36 to 06:36, sign-off 06:59
     - +23.2 / +4.2 ps
     - 3,152.7 um²
     - SIGNOFF PASS
     - run22
   * - run28
     - gbn_rx (B0)
     - from 07:11
     - 
     - 
     - 
     - 

Every figure that the sign-off command records came out as in the earlier run of the
same level, and the routed repair of the A0 top went through the same two rounds
(42 and 53 cells) with the same slack after each. The flow therefore repeats exactly
from the committed files at four threads.

The project's own scripts on run25 and run26 (``make signoff-own``) pass with A0's
figures: scan shift through all eleven chains, the four-state simulation of RTL and
netlists, utilization 50.80%, SLVT 5.04% overall, flat timing (+49.3 ps at SS and
+5.9 ps at FF in func, +909.5 ps and +5.9 ps in shift), combined IR drop 1.936% and the
clock-tree slews.
