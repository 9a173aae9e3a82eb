Runs
====

One row a run. Slack is at SS with 5% OCV and the 38 ps setup uncertainty; hold before
the clock tree is with ideal clocks. Area is placed standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - run01
     - gbn_slice
     - before 3961cdf
     - detailed placement, failed (DPL-0033)
     - 
     - 
     - 
     - 
     - 
     - 
     - "First placement of both levels"
   * - run02
     - gbn_slice
     - before 3961cdf
     - placement
     - +146.7
     - 0
     - +11.6
     - 
     - 
     - 
     - "First placement of both levels"
   * - run03
     - gbn_slice
     - 3961cdf
     - placement
     - -5.5
     - -63.2
     - +11.4
     - 
     - 
     - 2,660
     - "First placement of both levels"
   * - run04
     - gbn_rx
     - 3961cdf
     - placement (global placement at 15% overflow)
     - -419.6
     - -6,630
     - +6.5
     - 0.15 (placer)
     - 
     - 1,334
     - "First placement of both levels"
   * - run05
     - gbn_rx
     - 1b12c20
     - placement (P5, outline check passes)
     - +23.7
     - 0
     - +7.3
     - 
     - 
     - 1,356
     - "Top floorplan, clock tree and the first global route"
   * - run06
     - gbn_rx
     - 1b12c20
     - clock tree (C10, slice views from the slice's tree)
     - -55.7
     - -2,700
     - +16.2 (FF)
     - 
     - 
     - 1,600
     - "Top floorplan, clock tree and the first global route"
   * - run07
     - gbn_rx
     - 1b12c20
     - global route, stopped (DRT-0073 pin access on turned macros)
     - 
     - 
     - 
     - 7,621 (trial without pin access)
     - 
     - 
     - "Top floorplan, clock tree and the first global route"
   * - run08
     - gbn_slice
     - e5b754d
     - placement
     - +221.1
     - 0
     - +11.7
     - 
     - 
     - 2,695
     - "Slice to GDS and its first sign-off run"
   * - run09
     - gbn_slice
     - def51eb
     - GDS, sign-off FAIL (routing, power config, mutants, record)
     - +67.1 (+70.4 sign-off)
     - 0
     - +4.1 (FF)
     - 0
     - 2 router markers, 0 DRC
     - 3,001
     - "Slice to GDS and its first sign-off run"
   * - run10
     - gbn_slice
     - e5b754d
     - detailed placement, failed (DPL-0033, stack gap)
     - 
     - 
     - 
     - 
     - 
     - 
     - "Slice to GDS and its first sign-off run"
   * - run11
     - gbn_rx
     - e5b754d
     - global route, overflow 0 (upright macros)
     - -62.4 (scan_en); core_clk +0.7
     - -2,610
     - +0.9 (FF)
     - 0
     - 
     - 1,747
     - "Top with upright macros, through global routing"
   * - run12
     - gbn_slice
     - e5b754d
     - detailed route, stopped (outline at growth 1.17 gave 52.4%)
     - +99.6 (global route)
     - 0
     - +12.0 (FF)
     - 0
     - 
     - 3,127
     - "First full pass of both levels"
   * - run13
     - gbn_slice
     - e5b754d
     - GDS and views, sign-off PASS
     - +123.1 (+123.3 sign-off)
     - 0
     - +9.3 (FF)
     - 0
     - 0 markers, 0 DRC
     - 3,129.5 (50.6%)
     - "First full pass of both levels"
   * - run14
     - gbn_rx
     - e5b754d
     - GDS and views, sign-off FAIL (clocks, slack, electrical, parasitics, netlist name clash; stopped before drc and mutants)
     - 
     - 0
     - -101.0 (FF, lane registers)
     - 0
     - 0 markers
     - 1,631
     - "First full pass of both levels"
   * - run15
     - gbn_rx
     - a141e03
     - GDS and views, sign-off FAIL (clocks, slack, electrical, ir, equiv, rtl; structure and crossings since configured)
     - +2.6 (flat timing, SS)
     - 0
     - -101.0 (FF, lane registers)
     - 0
     - 0 markers
     - 1,631
     - "First full pass of both levels"
   * - run16
     - gbn_slice
     - 16bb151
     - GDS and views, SIGNOFF PASS; the core grew to 60.372 um with the new netlist
     - +105.2
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,097
     - "Top clock tree, grid and routed repair"
   * - run17
     - gbn_rx
     - 8b50de8 (run16's views)
     - GDS and views, partial sign-off FAIL (port skew, ir, electrical)
     - +20.8
     - 0
     - +8.2 (FF)
     - 0
     - 0 markers
     - 1,674
     - "Top clock tree, grid and routed repair"
   * - run18
     - gbn_slice
     - 8b50de8
     - GDS and views in the frozen outline, SIGNOFF PASS
     - +155.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 markers
     - 3,101
     - "Top clock tree, grid and routed repair"
   * - run19
     - gbn_rx
     - 3031992 (run18's views)
     - GDS and views, SIGNOFF PASS
     - +75.0
     - 0
     - +7.2 (FF)
     - 0
     - 0 markers
     - 1,514
     - "Top clock tree, grid and routed repair"
   * - run20
     - gbn_slice (B0)
     - bde4c9e
     - GDS and views in A0's floorplan, sign-off FAIL (slew, 22 pins up to 25 ps over)
     - +23.9
     - 0
     - +4.2 (FF)
     - 0
     - 0 markers
     - 3,152
     - "B0, the congestion-mark echo"
   * - run21
     - gbn_rx (B0)
     - bde4c9e (run20's views)
     - GDS and views, timing sign-off FAIL (one net left unrouted)
     - +21.8
     - 0
     - +10.0 (FF)
     - 0
     - 0 markers
     - 
     - "B0, the congestion-mark echo"
   * - run22
     - gbn_slice (B0)
     - 2c6cf5f
     - GDS and views in A0's floorplan, SIGNOFF PASS
     - +23.2
     - 0
     - +4.2 (FF)
     - 0
     - 0 markers
     - 3,153
     - "B0, the congestion-mark echo"
   * - run23
     - gbn_rx (B0)
     - 2c6cf5f (run22's views)
     - GDS and views, SIGNOFF PASS
     - +18.1
     - 0
     - +9.5 (FF)
     - 0
     - 0 markers
     - 1,512
     - "B0, the congestion-mark echo"
   * - run24
     - gbn_rx (B0)
     - 13130bc (run22's views)
     - GDS and views, input paths swapped, SIGNOFF PASS
     - +62.4
     - 0
     - +9.5 (FF)
     - 0
     - 0 markers
     - 1,512
     - "B0, the congestion-mark echo"
   * - run25
     - gbn_slice
     - 6873938, clean checkout
     - GDS and views, SIGNOFF PASS, equal to run18
     - +155.3
     - 0
     - +5.9 (FF)
     - 0
     - 0 markers
     - 3,101
     - "Rebuild from a clean checkout"
   * - run26
     - gbn_rx
     - 6873938, clean checkout
     - GDS and views, SIGNOFF PASS, equal to run19
     - +75.0
     - 0
     - +7.2 (FF)
     - 0
     - 0 markers
     - 1,514
     - "Rebuild from a clean checkout"
   * - run27
     - gbn_slice (B0)
     - 6873938, clean checkout
     - GDS and views in A0's floorplan, SIGNOFF PASS, equal to run22
     - +23.2
     - 0
     - +4.2 (FF)
     - 0
     - 0 markers
     - 3,153
     - "Rebuild from a clean checkout"
   * - run28
     - gbn_rx (B0)
     - 687dc29, clean checkout
     - GDS and views, input paths swapped, SIGNOFF PASS, equal to run24
     - +62.4
     - 0
     - +9.5 (FF)
     - 0
     - 0 markers
     - 1,512
     - "Rebuild from a clean checkout"
   * - run29
     - gbn_slice
     - cca2e2a with 16 tracker entries
     - GDS, outline derived from the synthesised area (core 63.666 um), 48.9%
     - +147.9
     - 0
     - +7.7 (FF)
     - 0
     - 0 markers
     - 3,266
     - "Second issue path and the second freeze"
   * - run30
     - gbn_slice
     - 0057cbb
     - GDS and views in the frozen outline (core 61.776 um), 51.1%; sign-off FAIL on constant rec_tag bits, one tie net's slew and the record
     - +153.0
     - 0
     - +5.7 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Second issue path and the second freeze"
   * - run31
     - gbn_slice
     - e25de04
     - GDS and views of the frozen RTL in the frozen outline, 51.0%; SIGNOFF PASS (after the slice's figures were recorded from it)
     - +50.1
     - 0
     - +4.5 (FF)
     - 0
     - 0 markers
     - 3,268
     - "Second issue path and the second freeze"
   * - run32
     - gbn_rx
     - 1571191
     - GDS and views of the A0 top on run31's slice; the flat-timing swaps of 8471c2e added at the swap stage; SIGNOFF PASS
     - +51.7
     - 0
     - +7.3 (FF)
     - 0
     - 0 markers
     - 1,588
     - "Top of the second issue path, and B0 on it"
   * - run33
     - gbn_slice (B0)
     - 1571191
     - GDS and views of the B0 slice in the A0 slice's floorplan, 53.1%; SIGNOFF PASS
     - +97.4
     - 0
     - +7.6 (FF)
     - 0
     - 0 markers
     - 3,399
     - "Top of the second issue path, and B0 on it"
   * - run34
     - gbn_rx (B0)
     - dcd6397
     - GDS and views of the B0 top in run32's floorplan and pins; SIGNOFF PASS; flat timing -63.1 ps (func, SS)
     - +51.8
     - 0
     - +9.5 (FF)
     - 0
     - 0 markers
     - 1,635
     - "Top of the second issue path, and B0 on it"
   * - run35
     - gbn_rx
     - abb5c10
     - A0 top rebuilt on slice views with single input values at 320 ps and a 320 ps limit on the slice pins; SIGNOFF PASS (setup +60.2, hold +3.1 ps); superseded by run37
     - +63.9
     - 0
     - +3.1 (FF)
     - 0
     - 0 markers
     - 1,571
     - "Slew at the slice pins"
   * - run36
     - gbn_rx (B0)
     - abb5c10
     - B0 top, as run35; its own timing -46.2 ps on scan_in[0] into u_slice0, flat +42.4 ps; superseded by run38
     - -46.5
     - -46.5
     - +9.4 (FF)
     - 0
     - 0 markers
     - 1,602
     - "Slew at the slice pins"
   * - run37
     - gbn_rx
     - b0ece0f
     - A0 top on slice views with constraint tables over the input slew; one repair round, no swap; SIGNOFF PASS; flat +77.2 ps
     - +87.1
     - 0
     - +8.8 (FF)
     - 0
     - 0 markers
     - 1,570
     - "Slew at the slice pins"
   * - run38
     - gbn_rx (B0)
     - b0ece0f
     - B0 top, as run37, in run32's floorplan and pins; two repair rounds, one swap
     - +54.5
     - 0
     - +5.7 (FF)
     - 0
     - 0 markers
     - 1,606
     - "Slew at the slice pins"
   * - run39
     - gbn_slice
     - cf88cd6
     - clean-checkout rebuild; database equal to run31's byte for byte; SIGNOFF PASS
     - +50.1
     - 0
     - +4.5 (FF)
     - 0
     - 0 markers
     - 3,268
     - "Rebuild from a clean checkout, second issue path"
   * - run40
     - gbn_rx
     - cf88cd6
     - clean-checkout rebuild of the A0 top; differs from run37 from detailed placement on; sign-off failed only the record check (setup +118.6 against +89.1 ps), renewed in 07f54eb; SIGNOFF PASS
     - +119.1
     - 0
     - +4.8 (FF)
     - 0
     - 0 markers
     - 1,572
     - "Rebuild from a clean checkout, second issue path"
   * - run41
     - gbn_slice (B0)
     - cf88cd6
     - clean-checkout rebuild; database equal to run33's byte for byte; SIGNOFF PASS
     - +97.4
     - 0
     - +7.6 (FF)
     - 0
     - 0 markers
     - 3,399
     - "Rebuild from a clean checkout, second issue path"
   * - run42
     - gbn_rx (B0)
     - cf88cd6
     - clean-checkout rebuild of the B0 top on run40; SIGNOFF PASS, but flat timing found place5105/A at 321.8 ps of slew
     - +54.5
     - 0
     - +5.3 (FF)
     - 0
     - 0 markers
     - 1,603
     - "Rebuild from a clean checkout, second issue path"
   * - run43
     - gbn_rx (B0)
     - 632b88e
     - run42 from its routed repair on, with the flat-timing swap of _06366_; SIGNOFF PASS, own scripts pass (flat +45.8 / +5.3 ps, slew 7.5 ps under the limit)
     - +54.5
     - 0
     - +5.3 (FF)
     - 0
     - 0 markers
     - 1,603
     - "Rebuild from a clean checkout, second issue path"
   * - run44
     - gbn_slice
     - def992b
     - third layout: dead cells removed after the scan stitch, scan_in budget 850 ps; SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW on the peak window)
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Third layout: dead cells, the scan_in budget and hand-off SDCs"
   * - run45
     - gbn_rx
     - e7bcc9e
     - third layout on run44; 14 dead cells left, since the top's placement script lacked the removal; its sign-off was stopped, and the B0 top took its floorplan
     - +72.3
     - 0
     - +8.5 (FF)
     - 0
     - 0 markers
     - 1,570
     - "Third layout: dead cells, the scan_in budget and hand-off SDCs"
   * - run46
     - gbn_slice (B0)
     - e7bcc9e
     - B0 on run44's floorplan, grid and pins; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW)
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Third layout: dead cells, the scan_in budget and hand-off SDCs"
   * - run47
     - gbn_rx
     - dc86797
     - run45 again from global placement, with the dead cells removed; SIGNOFF PASS in its second run, after the A0 slice's run was repeated on the current RTL (+70.1 / +8.9 ps, 212.44 mW); own scripts pass (flat +24.7 / +7.9 ps)
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "Third layout: dead cells, the scan_in budget and hand-off SDCs"
   * - run48
     - gbn_rx (B0)
     - dc86797
     - B0 on run45's floorplan and pins (the same as run47's) with run46's slices; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW); own scripts pass but for one pin's slew in flat timing (329.5 ps at u_slice3/hold7295/A)
     - +77.4
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,600
     - "Third layout: dead cells, the scan_in budget and hand-off SDCs"
   * - run49
     - gbn_rx (B0)
     - 7d7d5ef
     - run48 from its threshold-swap stage, with one swap from flat timing (_06377_ to LVT); SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW); own scripts pass (flat +47.0 / +9.2 ps, worst slew 315.5 ps)
     - +77.4
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,600
     - "B0 flat-timing swap and a rebuild from a clean checkout"
   * - run50
     - gbn_slice
     - 7d7d5ef
     - clean-checkout make -j3 signoff; database equal to run44's byte for byte; SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW)
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "B0 flat-timing swap and a rebuild from a clean checkout"
   * - run51
     - gbn_rx
     - 7d7d5ef
     - the same make; database equal to run47's; SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW); own scripts pass (flat +24.7 / +7.9 ps)
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "B0 flat-timing swap and a rebuild from a clean checkout"
   * - run52
     - gbn_slice (B0)
     - 7d7d5ef
     - the same make; database equal to run46's; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW)
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "B0 flat-timing swap and a rebuild from a clean checkout"
   * - run53
     - gbn_rx (B0)
     - 7d7d5ef
     - the same make; floorplan from run51, so a layout of its own; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW); own scripts pass (flat +46.7 / +9.2 ps, worst slew 318.5 ps)
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "B0 flat-timing swap and a rebuild from a clean checkout"
   * - run54
     - gbn_slice
     - fc01f97
     - sign-off of run50's database at fc01f97 (three new assertions, the same synthesised database); SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW)
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Three more assertions and a sign-off on the same layouts"
   * - run55
     - gbn_rx
     - fc01f97
     - sign-off of run51's database at fc01f97; SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW); own scripts pass
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "Three more assertions and a sign-off on the same layouts"
   * - run56
     - gbn_slice (B0)
     - fc01f97
     - sign-off of run52's database at fc01f97; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW)
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Three more assertions and a sign-off on the same layouts"
   * - run57
     - gbn_rx (B0)
     - fc01f97
     - sign-off of run53's database at fc01f97; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW); own scripts pass
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "Three more assertions and a sign-off on the same layouts"
   * - run58
     - gbn_slice
     - 5b87e3c
     - sign-off of run50's database at 5b87e3c (two more bench cases); SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW), coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Three more assertions and a sign-off on the same layouts"
   * - run59
     - gbn_rx
     - 5b87e3c
     - sign-off of run51's database at 5b87e3c; SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW); own scripts pass
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "Three more assertions and a sign-off on the same layouts"
   * - run60
     - gbn_slice (B0)
     - 5b87e3c
     - sign-off of run52's database at 5b87e3c; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW), coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Three more assertions and a sign-off on the same layouts"
   * - run61
     - gbn_rx (B0)
     - 5b87e3c
     - sign-off of run53's database at 5b87e3c; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW), coverage 100% / 100%; own scripts pass
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "Three more assertions and a sign-off on the same layouts"
   * - run62
     - gbn_slice
     - d740da0
     - sign-off of run50's database at d740da0 (re-send and MSN assertions); SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW), lock compared, coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run63
     - gbn_rx
     - d740da0
     - sign-off of run51's database at d740da0; SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW), lock compared; own scripts pass
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run64
     - gbn_slice (B0)
     - d740da0
     - sign-off of run52's database at d740da0; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW), lock compared, coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run65
     - gbn_rx (B0)
     - d740da0
     - sign-off of run53's database at d740da0; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW), lock compared, coverage 100% / 100%; own scripts pass
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run66
     - gbn_slice
     - 791db4a
     - sign-off of run50's database at 791db4a (event liveness assertion); SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW), lock compared, coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run67
     - gbn_rx
     - 791db4a
     - sign-off of run51's database at 791db4a (event liveness assertion); SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW), lock compared; own scripts pass
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run68
     - gbn_slice (B0)
     - 791db4a
     - sign-off of run52's database at 791db4a (event liveness assertion); SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW), lock compared, coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run69
     - gbn_rx (B0)
     - 791db4a
     - sign-off of run53's database at 791db4a (event liveness assertion); SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW), lock compared, coverage 100% / 100%; own scripts pass
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "Re-send and MSN assertions, the slice tree script, and a sign-off against the lock"
   * - run70
     - gbn_slice
     - 3e2b3b0
     - clean-checkout make -j3 signoff; every database equal to run50's byte for byte; SIGNOFF PASS (+87.0 / +7.9 ps, 49.27 mW), lock compared, coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "A rebuild from a clean checkout of the present flow"
   * - run71
     - gbn_rx
     - 3e2b3b0
     - the same make; every database equal to run51's; SIGNOFF PASS (+70.1 / +8.9 ps, 212.44 mW), lock compared; own scripts pass (flat +24.7 / +7.9 ps)
     - +70.1
     - 0
     - +8.9 (FF)
     - 0
     - 0 markers
     - 1,563
     - "A rebuild from a clean checkout of the present flow"
   * - run72
     - gbn_slice (B0)
     - 3e2b3b0
     - the same make; every database equal to run52's; SIGNOFF PASS (+95.9 / +9.2 ps, 49.63 mW), lock compared, coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "A rebuild from a clean checkout of the present flow"
   * - run73
     - gbn_rx (B0)
     - 3e2b3b0
     - the same make; every database equal to run53's; SIGNOFF PASS (+81.0 / +9.7 ps, 214.04 mW), lock compared, coverage 100% / 100%; own scripts pass (flat +46.7 / +9.2 ps, worst slew 318.5 ps)
     - +83.2
     - 0
     - +9.7 (FF)
     - 0
     - 0 markers
     - 1,602
     - "A rebuild from a clean checkout of the present flow"
   * - run74
     - gbn_slice
     - 34713f2
     - built afresh from the frozen slice RTL, the figures of run50; first sign-off FAIL (gatesim 0 of 24, top RTL assertion at 2 ns from random starts), after the bench fix SIGNOFF PASS (+87.0 / +7.9 ps, 49.28 mW), lock compared, coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "Resets retimed into core_clk, and the tops laid out again"
   * - run75
     - gbn_rx
     - 34713f2
     - laid out again on the retimed resets, two rounds of routed repair; SIGNOFF PASS (+52.0 / +6.2 ps, 212.53 mW), lock compared, coverage 100% / 100%; own scripts pass but flat timing, whose slew fails at u_slice0/input2127/A (368.8 ps) and u_slice3/hold2384/A (320.03 ps); flat setup / hold +10.4 / +6.2 ps
     - +53.1
     - 0
     - +6.2 (FF)
     - 0
     - 0 markers
     - 1,585
     - "Resets retimed into core_clk, and the tops laid out again"
   * - run76
     - gbn_slice (B0)
     - 34713f2
     - built afresh from run74, the figures of run52; SIGNOFF PASS (+95.9 / +9.2 ps, 49.59 mW), lock compared, coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "Resets retimed into core_clk, and the tops laid out again"
   * - run77
     - gbn_rx (B0)
     - 34713f2
     - laid out again from run75's floorplan at eight threads, one round of routed repair; SIGNOFF PASS (+54.3 / +8.3 ps, 213.85 mW), lock compared, coverage 100% / 100%; own scripts pass (flat +60.4 / +8.8 ps, worst slew 318.8 ps, IR 1.925%)
     - +55.5
     - 0
     - +8.3 (FF)
     - 0
     - 0 markers
     - 1,569
     - "Resets retimed into core_clk, and the tops laid out again"
   * - run78
     - gbn_rx
     - b7d253d
     - flat ECO of run75: wire3409 resized to BUFx4 and _06297_ swapped to LVT, routed again; SIGNOFF PASS (+52.3 / +6.2 ps, 212.53 mW), coverage 100% / 100%; own scripts pass (flat +10.8 / +6.2 ps, worst slew 315.1 ps, IR 1.940%)
     - +53.3
     - 0
     - +6.2 (FF)
     - 0
     - 0 markers
     - 1,585
     - "Flat ECO of the A0 top"
   * - run79
     - gbn_rx (B0)
     - 1e578cb
     - built again from run78's floorplan at eight threads, the DEF and netlist of run77 byte for byte; SIGNOFF PASS (+54.3 / +8.3 ps, 213.85 mW), coverage 100% / 100%; own scripts pass (flat +60.4 / +8.8 ps, worst slew 318.8 ps, IR 1.925%)
     - +55.5
     - 0
     - +8.3 (FF)
     - 0
     - 0 markers
     - 1,569
     - "Flat ECO of the A0 top"
   * - run80
     - gbn_slice
     - 1fef6cd
     - one make -j3 signoff from an empty build folder on a new machine, the figures of run74; SIGNOFF PASS (+87.0 / +7.9 ps, 49.28 mW), coverage 100% / 100%
     - +87.1
     - 0
     - +7.9 (FF)
     - 0
     - 0 markers
     - 3,273
     - "make signoff at 1fef6cd on a new machine"
   * - run81
     - gbn_rx
     - 1fef6cd
     - the same make, the figures of run78, two rounds of routed repair and the flat ECO; SIGNOFF PASS (+52.3 / +6.2 ps, 212.53 mW), coverage 100% / 100%; own scripts pass (flat +10.8 / +6.2 ps, worst slew 315.1 ps, IR 1.940%)
     - +53.3
     - 0
     - +6.2 (FF)
     - 0
     - 0 markers
     - 1,585
     - "make signoff at 1fef6cd on a new machine"
   * - run82
     - gbn_slice (B0)
     - 1fef6cd
     - the same make, the figures of run76; SIGNOFF PASS (+95.9 / +9.2 ps, 49.59 mW), coverage 100% / 100%
     - +97.5
     - 0
     - +9.2 (FF)
     - 0
     - 0 markers
     - 3,397
     - "make signoff at 1fef6cd on a new machine"
   * - run83
     - gbn_rx (B0)
     - 1fef6cd
     - the same make at eight threads, the figures of run79, one round of routed repair; SIGNOFF PASS (+54.3 / +8.3 ps, 213.85 mW), coverage 100% / 100%; own scripts pass (flat +60.4 / +8.8 ps, worst slew 318.8 ps, IR 1.925%); every step of the make passed
     - +55.5
     - 0
     - +8.3 (FF)
     - 0
     - 0 markers
     - 1,569
     - "make signoff at 1fef6cd on a new machine"
