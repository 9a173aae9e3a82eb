Rebuild from a clean checkout
=============================

Runs run25 to run28. Until these runs every result was built step by step in one
working checkout, with stages redone as their inputs changed. Here the whole design was built
once from a fresh clone with an empty build folder and an empty HOME, by
``make -j3 signoff NUM_CORES=4``: A0 at both levels, B0 from A0's routed databases, the
sign-off command at each of the four levels, and the project's own scripts. The clone
was made at 6873938. It was moved to 687dc29 just before the B0 top began (07:11),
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
     - 07:11 to 08:37, sign-off 09:07
     - +62.4 / +9.5 ps
     - 1,511.8 um²
     - SIGNOFF PASS
     - run24

Every figure that the sign-off command records came out as in the earlier run of the
same level, and the routed repair of the A0 top went through the same two rounds
(42 and 53 cells) with the same slack after each. The flow therefore repeats exactly
from the committed files at four threads.

The B0 top took the same two input-swap steps on ``hold7243`` as run24. The project's
own scripts pass on both designs with the figures of the earlier runs:

.. list-table::
   :header-rows: 1

   * - Script
     - A0 (run25, run26)
     - B0 (run27, run28)
   * - scan shift, eleven chains
     - pass
     - pass
   * - four-state simulation, RTL and netlists
     - pass
     - pass
   * - slice utilization
     - 50.80%
     - 51.64%
   * - SLVT share, overall
     - 5.04%
     - 5.89%
   * - flat timing, func SS / FF
     - +49.3 / +5.9 ps
     - +23.9 / +4.2 ps
   * - flat timing, shift SS / FF
     - +909.5 / +5.9 ps
     - +894.2 / +4.2 ps
   * - combined IR drop, VDD / VSS
     - 1.703% / 1.904%
     - 1.737% / 1.913%
   * - combined IR drop, worst rail of each level added
     - 1.936%
     - 1.945%
   * - clock-tree slews
     - pass
     - pass
   * - rows and macros against A0
     -
     - pass

The run ended at 09:19 with every step's status 0::

  signoff-slice: exit status 0
  signoff-top: exit status 0
  signoff-a0-own: exit status 0
  b0-signoff-slice: exit status 0
  b0-signoff-top: exit status 0
  b0-signoff-own: exit status 0
  b0-floorplan: exit status 0
  signoff: every step passed

This clone ran the status test of 6873938, which read the command's exit status. Each
of the four sign-off logs ends in SIGNOFF PASS, which the test of 687dc29 requires. The
whole run took 4 hours 40 minutes on four threads a job, with three jobs at a time. The
routed repairs of the tops (57 minutes for A0, 53 for B0) and the detailed routing of
the slices (51 and 55 minutes) were the longest stages.

The routed layouts are those of the runs they repeat. The B0 top (run28, as run24):

.. image:: images/top_run24_routed.png
   :width: 500

Not run
-------

No other thread count was tried for the clean rebuild. The targets that are not part of
``make signoff``, such as ``make model`` and ``make bench``, were not run here.
