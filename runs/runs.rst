Runs
====

Every run of the flow that decided something. Timing is at the SS corner (0.63 V, 100 C) with 5% OCV, the
SRAMs' 10% derate and 35 ps setup uncertainty. Before the clock tree the clocks are ideal, and the SRAM
figures rest on a typical-only view, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - synth-b16-1
     - first full RTL, BANKS = 16
     - synthesis
     -
     -
     -
     -
     -
     - 7,170 (53,305 cells)
   * - place-b16-1
     - first full RTL, BANKS = 16
     - global route after placement
     - +30.3
     - 0
     - not repaired
     - 0
     - not routed
     - 8,193 placed
   * - synth-b8-1
     - commit b7c4843, BANKS = 8
     - placement
     - +106.9
     - 0
     - not repaired
     - 0
     - not routed
     - 5,914 (44,783 cells)
   * - place-b16-2
     - commit b7c4843, BANKS = 16
     - global route after placement
     - +49.5
     - 0
     - not repaired
     - 0
     - not routed
     - 8,383 placed (7,342 and 54,684 cells synthesised)
   * - place-b16-3
     - commit 9dc9108, BANKS = 16
     - global route after placement
     - +16.4
     - 0
     - not repaired
     - 0
     - not routed
     - 8,250 placed (7,212 and 53,699 cells synthesised)
   * - place-b16-4
     - commit 84673b7, BANKS = 16, CI from a clean clone
     - global route after placement
     - +16.3 (+86.2 between registers)
     - 0
     - not repaired
     - 0
     - not routed
     - 8,563 placed (7,440 and 54,087 cells synthesised)

   * - cts-b16-1
     - commit b7c4843, from place-b16-2
     - clock tree
     - -404.9 (-391.9 functional)
     - -159,800
     - +10.5
     -
     - not routed
     - 9,812
   * - cts-b16-2
     - commit 9dc9108, from place-b16-3
     - global route
     - -378.8 (-181.4 functional)
     - -144,400
     - +15.0
     - 0
     - not routed
     - 9,397
   * - cts-b16-3
     - commit 9dc9108 with the hooks of commit 9d3b3c2, from place-b16-3
     - global route (detailed routing stopped in its first iteration: SRAM pins off the M4 tracks)
     - -46.7 (5 endpoints, clock-gate enables)
     - -103.9
     - +15.0
     - 0
     - not routed
     - 9,336
   * - route-b16-1
     - RTL of commit fb1bc69 (frozen), flow of commit d99e75d, synthesis to detailed route
     - detailed route, 0 markers, then the stage stopped in its summary hook and wrote no database
     - +9.7 at global route
     - 0
     - +14.7
     - 0
     - 0 router markers (lost)
     - 9,932
   * - route-b16-2
     - route-b16-1's global route, flow of commit bd2c3ca, 14 threads
     - GDS and a whole sign-off run
     - -0.7 (sign-off, func, one clock-gate enable)
     - -0.7
     - met (sign-off, both modes)
     - 0
     - 0 router markers; deck: M6.W.2 376, V7.M7.EN.1 79
     - 9,932 (69,554 cells)
   * - route-b16-3
     - commit 712f510 (output registers renamed, grid stacks of eight rows), ``make signoff NUM_CORES=8``
     - global route in one session; detailed routing from it in the next, killed by the kernel's OOM killer
       in its third iteration (30 GB at 12 threads) while post-route repair trials ran beside it
     - +10.6 at global route (+9.1 after the tree)
     - 0
     - +15.0
     - 0
     - not routed
     - 9,911 (69,491 cells)
   * - route-b16-4
     - route-b16-3's global route, flow of commits 6a6f671 and 358ca00 (via resistance in extraction),
       ``make signoff NUM_CORES=14``
     - GDS and a whole sign-off run in both modes (detailed routing 1 h 11 min, 31.8 GB)
     - -2.5 (sign-off, func, two clock-gate enables)
     - -2.7
     - -3.5 at FF (sign-off, both modes, four scan inputs)
     - 0
     - 0 router markers; deck clean in its judged rules
     - 9,911 (69,491 cells)
   * - repair-b16-1
     - post-route repair's clock step on route-b16-4's routed database, in ``make signoff`` (14 threads)
     - detailed routing of 74 changed nets crashed after connectivity breaks on 2,142 nets
     -
     -
     -
     -
     - not routed
     -
   * - repair-b16-2
     - the same step with extraction in a session of its own, by hand (8 threads)
     - stopped in the router's second iteration (2,047 markers after the first)
     -
     -
     -
     -
     - not routed
     -
   * - repair-b16-3
     - both post-route repair steps in one session on route-b16-4's routed database, changed nets routed beside the kept
       wires, ``make eco NUM_CORES=14``
     - stopped in the router's third iteration on pins without an access point (DRT-1231); 1,834 markers
       after the second
     -
     -
     -
     -
     - not routed
     -
   * - repair-b16-4
     - the same session with every signal net routed again along its guides
     - routed (50 min 32 s, 32.3 GB), final report and project checks
     - -32.2 (final report, func, clock-gate enables)
     - -191.6
     - -63.2 at SS, -61.2 at FF (one scan input)
     - 0
     - 0 router markers
     - 9,914 (69,572 cells)
   * - repair-b16-5
     - second post-route repair round on repair-b16-4's database (slow leaves' near loads kept, far loads to a nearby leaf)
     - routed with 2 markers (M1 shorts, 1 h 12 min); the final report stopped on two buffers off the supply
       rails (PSM-0069), whose reused names had kept them out of legalisation
     -
     -
     -
     - 0
     - 2 router markers
     -
   * - repair-b16-6
     - repair-b16-5's round again with new names kept apart and legalisation by master and place, by hand
     - routed (no marker); extraction and the project's clock checks, no finishing or sign-off
     - -14.1 (repair session's report, both corners)
     -
     - +4.4
     - 0
     - 0 router markers
     -
   * - cts-b16-5
     - route-b16-4's placement; far leaf loads buffered behind their leaf's buffer
     - clock tree, stopped in hold repair (-128 ps at a far-load register, 8,660 buffers)
     -
     -
     - -128
     -
     - not routed
     -
   * - cts-b16-6
     - as cts-b16-5 with far loads fed beside the leaf's buffer, late-enable gates moved down twice
     - clock tree, stopped in setup repair (-91 ps at twice-moved clones)
     - -91
     -
     -
     -
     - not routed
     -
   * - cts-b16-7
     - as cts-b16-6, late-enable gates moved once
     - clock tree; its global route stopped on EST-0104 in the levelling session
     - +8.3
     - 0
     - -20.2
     -
     - not routed
     - 9,920 (68,989 cells)
   * - route-b16-5
     - RTL of commit fb1bc69, flow of commit 36cdb68 (M9 at 5.4 um, clock on M4 to M7, far-load buffers,
       late-enable gates moved, post-route levelling and repair), floorplan to detailed route at 12 threads
     - detailed route, 0 markers (1 h 18 min); the post-route repair's partial route stopped on DRT-1231 and
       its full reroute ended at the partial route's 15-iteration limit
     - +10.0 at global route (+15.4 planned by the repair)
     - 0
     - +14.4 at global route
     - 0
     - 0 router markers after detailed route, 1,881 after the post-route repair
     - 9,980 at global route (69,804 cells)
   * - repair-b16-7
     - route-b16-5's detailed route, post-route repair of commit 59e0f33 (end iteration 64), 12 threads
     - post-route repair; partial route stopped on DRT-1231, full reroute ended with 1,881 markers again, no
       database written
     - +15.4 planned
     - 0
     - +3.2 planned
     -
     - 1,881 router markers
     -
   * - route-b16-5 final
     - route-b16-5's detailed route handed on unrepaired (REPAIR_STEP = none, commit 6fb52cd), finishing and
       project checks of commit 77ac36e
     - GDS, project checks, sign-off run
     - -0.5 (sign-off)
     - -0.5
     - -6.1 at FF (sign-off)
     - 0
     - 0 (sign-off drc, 107 of 532 windows)
     - 9,980 (69,804 cells)
   * - eco-b16-5
     - rev B on route-b16-5's routed database, ECO of commit 77ac36e
     - patch and incremental global route; detailed route stopped (DRT-1231, then stopped by hand)
     - +12.9 at global route
     - 0
     - not measured
     - 0
     - not routed
     - 338 added, 112 removed
   * - drt-session-1
     - route-b16-5's clean detailed route (5_2_route.odb) read in a session of its own, no change, detailed
       route with one iteration at 8 and 12 threads (probe, commit fab636c)
     - first iteration only: with the wires kept, DRT-1231 at g_lane[5].u_count_lane.op_wdata[59]/SE and
       1,587 markers at 80%; with every signal wire destroyed first, 0, 0 and 4,629 markers at 10, 20 and
       30%, as the flow's first detailed route (stopped there)
     -
     -
     -
     -
     - not judged (stopped in the first iteration)
     -
   * - repair-b16-8
     - route-b16-5's detailed route, post-route repair of commit 16a9fdb (every signal wire destroyed before
       the router's pin access), 12 threads
     - post-route repair and its full reroute, 0 markers (1 h 33 min of detailed route, 31.6 GB)
     - +7.2 (sign-off, SS)
     - 0
     - -2.7 at FF and -0.8 at TT (sign-off, before the swaps)
     - 0
     - 0 router markers
     - 9,984 (69,845 cells)
   * - repair-b16-8 final
     - repair-b16-8 with the swaps of commit ed3905a (9 cells: 6 hold buffers to HB2xp67, 2 clock leaves and
       1 scan flop to LVT)
     - GDS, project checks, sign-off run
     - +7.2 (sign-off)
     - 0
     - met at every corner (sign-off slack group passes; +1.5 ps at FF in the flow)
     - 0
     - 0 (sign-off drc, 107 of 532 windows); SIGNOFF PASS
     - 9,984 (69,845 cells)
   * - eco-b16-8
     - rev B on repair-b16-8's routed database, ECO and flow of commit 2d08a1e (every signal wire destroyed
       before the router's pin access), 12 threads, then the swap stage with clock cells left alone
     - GDS (detailed route 1 h 31 min, 0 markers), project checks pass; sign-off run not ended
     - -20.4 (flow's final report)
     - -92.3
     - -41.7 at SS (flow's final report)
     - 0
     - 0 router markers
     - 10,009 (70,071 cells)
   * - eco-b16-9
     - rev B on repair-b16-8's routed database, ECO of commit 0788223 (new registers follow their leaf's
       owner in the chain, late AND inputs keep rev A's path, input-port loads behind the port buffers),
       12 threads, then the swap stage with clock cells left alone
     - GDS (detailed route 1 h 36 min, 0 markers), project checks pass, sign-off run SIGNOFF OPEN (slack)
     - +8.9 (sign-off)
     - 0
     - -6.6 at FF, -0.3 at TT (sign-off, after 11 swaps)
     - 0
     - 0 router markers; sign-off drc 107 of 532 windows clean
     - 10,009 (70,071 cells)
   * - drt-clock-kept-1
     - probe on eco-b16-9's patched database: every signal wire destroyed except the clock nets', which keep
       rev A's wires, then the detailed route, 12 threads
     - pin access without DRT-1231, iteration 0 (23,954 markers), then stopped
     -
     -
     -
     -
     - not judged (stopped after iteration 0)
     -

   * - clean-1
     - ``make signoff-reva RECORD=--record`` on a fresh clone of commit 262c24c (each flow stage in a make call
       of its own, 12 threads), build/ empty; resumed by its stamps on 2026-12-28 at commit 798add2 (the
       abstract's obstructions), the clone later at fb2d093 and bc39af2, which change only rev B's scripts and
       the records (runs/make_signoff_1.rst)
     - rev A: first detailed route as route-b16-5 (2 h 28 min), post-route repair's route clean (2 h 26 min),
       every project check passes, sign-off run SIGNOFF PASS (28 passed), runs/signoff.csv rewritten unchanged
     - +7.2 (sign-off)
     - 0
     - +1.5 (FF, flow's report)
     - 0
     - 0 router markers; sign-off drc and lvs pass
     - 9,979.8 (69,804 cells at global route; 69,845 routed)
   * - eco-held-3
     - eco-held-1's patched database, the route of commit 798add2: only the held nets with an M1 shape or a
       via from M1 within 0.1 um of the patch's 339 new cells released (346; 939 routed, 69,945 held), first
       pass of the passes, 3 threads beside rev A's post-route repair
     - pin access 15.5 min, first iteration to 70% (859 markers, 17.0 GB), then stopped by its 3 GB memory
       guard
     -
     -
     -
     -
     - not judged (stopped)
     -
   * - clean-1 rev B
     - rev B's chain in clean-1's clone at commit fb2d093 on rev A's final layout of clean-1, 12 threads:
       ``make eco-synth``, ``eco-patch``, ``eco-route``, ``eco`` (hold repair, swaps, final), then
       ``eco-final-checks`` and rev B's sign-off run side by side at commit bc39af2 (runs/eco_revb_held.rst)
     - patch 339 added, 0 moved, 112 removed (0.49%); held route in two passes (935 and 258 nets, 17 and 0
       markers), 1,121 nets routed and 69,804 kept every wire (60.5 min); hold repair: one delay cell; one
       slew swap; GDS; project checks pass (views and budget run by hand); sign-off run: slack passes, LVS
       (22 shorts), routing (43 shorts, 83 spacing markers beside the held wires) and DRC (5 of those) fail
     - +1.9 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 router markers; sign-off routing: 126 markers
     - 10,009.5 (70,073 cells)
   * - clean-1 rev B, second route
     - ``make signoff-eco RECORD=--record`` in clean-1's clone, 2026-12-28, commits 8a34d59 (route with the
       router's check) to e39146d (setup swaps), on clean-1's rev A final layout and patch, 12 threads; its
       sign-off run by hand with the make's command (runs/eco_revb_held.rst, runs/make_signoff_1.rst)
     - route in five passes and three checks (1,157 nets routed, 69,768 kept every wire, 95.4 min, 0 router
       and 0 checker markers); hold repair: one delay cell, routed and checked; 6 hold and 1 slew swaps, 1
       setup swap (core_reset_n to LVT: -1.5 to +11.0 ps); GDS; project checks pass but eco_skew (80.0 ps at
       SS, limit 80); sign-off run SIGNOFF PASS, 29 passed
     - +11.0 (sign-off, SS)
     - 0
     - +1.5 (sign-off, FF)
     - 0
     - 0 router and checker markers; sign-off routing: 0; DRC and LVS clean
     - 10,009.5 (70,073 cells)
   * - clean-1 make signoff
     - ``make signoff RECORD=--record`` in clean-1's clone at commit 005aed1, 2026-12-28, 12 threads, every
       stage held by its stamp (runs/make_signoff_1.rst)
     - both revisions' project checks and sign-off runs: rev A SIGNOFF PASS, 28 passed; rev B SIGNOFF PASS,
       29 passed, eco_skew open (80.0 ps at SS); runs/signoff.csv rewritten unchanged
     - +7.2 (rev A), +11.0 (rev B), sign-off, SS
     - 0
     - +1.5 (both, sign-off, FF)
     - 0
     - sign-off routing 0; DRC and LVS clean (both)
     - 9,979.8 (rev A), 10,009.5 (rev B)
   * - keepout-1
     - rev B's held route of clean-1's patch with the clock keep-out (ECO_CLOCK_KEEPOUT = 4), 8 threads, in a
       folder of its own beside clean-1's make signoff (runs/eco_revb_held.rst)
     - route in six passes and four checks (1,148 nets routed, 69,777 kept every wire, 130.5 min, 0 router and
       0 checker markers); extraction; core_clk skew 78.6 / 58.7 / 57.1 ps at SS / TT / FF; no hold repair,
       swaps or sign-off run
     -
     -
     -
     - 0
     - 0 router and checker markers
     -
   * - keepout-2
     - keepout-1's route as the make runs it from commit 7f97e13 (at most eight passes), 12 threads, alone on
       the machine (runs/eco_revb_held.rst)
     - route in six passes and four checks, as keepout-1 pass for pass (1,148 nets routed, 69,777 kept every
       wire, 92.6 min, 0 router and 0 checker markers); extraction equal to keepout-1's; core_clk skew 78.6 /
       58.7 / 57.1 ps at SS / TT / FF; no hold repair, swaps or sign-off run
     -
     -
     -
     - 0
     - 0 router and checker markers
     -
   * - drt-pin-access-1
     - probe on clean-1's first detailed route: ``g_lane[5].u_count_lane.op_wdata[59]/SE``, its wires and
       neighbours, and the router's pin access with every wire kept and with every signal wire destroyed, 2
       threads each
     - pin access gives the pin the same one access point in both, as stored by the first route, which reached
       the pin elsewhere, on its M2 strap
     -
     -
     -
     -
     -
     -
   * - eco-held-1
     - trial of rev B's changed chain on a stand-in start, clean-1's first detailed route with fill
       (5_3_fillcell.odb): patch (339 added, 0 moved, 112 removed; links 21.7 ps at worst at SS and FF on the
       global route's estimate), then only the 593 changed nets routed with 70,291 nets held, 12 threads
     - detailed route: 1,321, 163, 127, 57, 48 and 48 markers in its first six iterations, then stopped
     - +60.9 (patch, global-route estimate)
     - 0
     -
     - 0
     - 48 router markers when stopped
     -
   * - eco-held-2
     - eco-held-1's patched database, the route of this commit: also every held net with an M1 or M2 shape
       within 0.1 um of a cell on a changed net (8,153 more; 8,746 routed, 62,138 held), 12 threads
     - detailed route: 9,458, 1,517 and 878 markers in its first three iterations, then stopped at the
       session's end
     -
     -
     -
     - 0
     - 878 router markers when stopped
     -
   * - clean-2
     - ``make signoff RECORD=--record`` on a fresh clone of commit dea7b0f, build/ empty, 12 threads, one
       command without a stop, 2026-12-28 21:11 to 2026-12-29 03:00 UTC (runs/make_signoff_1.rst)
     - rev A: both detailed routes as clean-1, marker for marker; project checks pass; SIGNOFF PASS, 28
       passed; release run 29 passed. Rev B: patch as clean-1's; held route with the keep-out as keepout-2
       (1,148 nets routed, 69,777 kept every wire, 49.2 min); one delay cell; 2 swaps and 1 setup swap;
       project checks pass (eco_skew 78.6 ps at SS); sign-off run SIGNOFF PASS, 29 passed; release run
       30 passed (after the make, 03:15 to 03:40 UTC)
     - +7.2 (rev A), +11.1 (rev B), sign-off, SS
     - 0
     - +1.5 (both, FF)
     - 0
     - 0 router and checker markers (rev B); sign-off routing 0, DRC and LVS clean (both)
     - 9,979.8 (rev A), 10,009.5 (rev B, 70,073 cells)
   * - cts-sram-1
     - RTL of 9706a60, SRAM clocks from their gate levelled with the flops (no lead), 8 threads
     - clock tree
     - +8.3
     - 0
     - -20.0
     -
     -
     - 70,717 cells
   * - cts-sram-2
     - mended RTL (6debe91), SRAM clock from the net ahead of the nearest leaf buffer, 8 threads
     - clock tree
     - +11.5
     - 0
     - +16.8
     -
     -
     - 10,361.9 (74,414 cells)
   * - cts-sram-3
     - as cts-sram-2, two buffers higher, 10 threads
     - clock tree
     - -58.3
     - -529.0
     - +15.6
     -
     -
     - 10,278.8 (73,283 cells)
   * - clean-3
     - ``make signoff RECORD=--record`` on a fresh clone, commit ab8f090 then bc0c719, build/ empty, 12
       threads, 2026-12-30 00:05 to 04:13 UTC and, resumed from its stamps, from 04:33
     - rev A: both detailed routes 0 markers; project checks pass (skew over every sink 66.9 / 44.8 / 39.4 ps
       at SS / TT / FF); SIGNOFF PASS, 27 passed (lock not applicable in the clone's folder; passed on its
       own). Global route: +10.2 ps, 0 overflow
     - +9.6 (rev A, sign-off, SS)
     - 0
     - +3.2 (rev A, FF)
     - 0
     - sign-off routing 0, DRC and LVS clean (rev A)
     - 10,394.3 (rev A, 74,833 cells)
   * - clean-4
     - ``make signoff-eco RECORD=--record`` on a fresh clone of commit 2f4ab2f, build/ empty, 12 threads,
       2026-12-30 20:26 to 2026-12-31 01:36 UTC
     - rev A's layout repeated clean-3 line for line; rev B: held route 0 router and 0 checker markers (1,457
       nets routed, 74,524 kept every wire), every project check passes (skew over every sink 60.8 / 44.4 /
       44.8 ps at SS / TT / FF); SIGNOFF FAIL rds_scanner_eco, 26 passed, equiv, rtl and gatesim fail at
       ``ring_dirty``, which the patch did not change
     - +7.1 (rev B, sign-off, SS, after one setup swap; -30.8 before it)
     - 0
     - +3.3 (rev B, FF)
     - 0
     - sign-off routing 0, DRC and LVS clean (rev B)
     - 10,425.9 (rev B, 75,113 cells)
   * - clean-5
     - ``make signoff-eco RECORD=--record`` in clean-4's clone at commit 5f2ebe1 (rev A's layout and rev B's
       synthesis kept by their stamps), 12 threads, 2026-12-31 03:32 to 05:55 UTC; rev B's sign-off run by
       hand at c2aba06, 06:12 to 06:56 UTC
     - rev B patched with the exhaustive comparison (``ring_dirty``'s cone copied; patched and final layouts
       equal to rev B's netlist at 24,704 points); held route 0 router and 0 checker markers (1,545 nets
       routed, 74,466 kept every wire); every project check passes (skew over every sink 60.8 / 44.4 / 44.7
       ps at SS / TT / FF); SIGNOFF PASS rds_scanner_eco, 29 passed
     - +9.5 (rev B, sign-off, SS, after one setup swap; -27.9 before it)
     - 0
     - +3.3 (rev B, FF)
     - 0
     - sign-off routing 0, DRC and LVS clean (rev B)
     - 10,428.1 (rev B, 75,143 cells)

Records: sizing.rst (the sizing parameter), place_b16.rst (the first floorplan trial and its placement),
cts_b16.rst (the first clock trees), route_b16.rst (the first routed layout), signoff_b16.rst (its whole sign-off
run), route_b16_4.rst (the second whole pass), repair_b16.rst (the post-route repair), route_b16_5.rst (the third
whole pass, its final layout and sign-off run), repair_b16_8.rst (the post-route repair in the chain, the swaps and
rev A's sign-off), eco_revb.rst (rev B, the retry ECO), release_1_0.rst (the release runs of release 1.0),
release_after_1_0.rst (the release runs of the later layouts), make_signoff_1.rst (make signoff from a clean
checkout), eco_revb_held.rst (rev B on rev A's kept wires), release_1_1.rst (the release run of release 1.1),
release_clean2.rst (the release runs of run clean-2), core_reset_sram_skew.rst (the core-reset mends, the SRAM
clock trials and runs clean-3, clean-4 and clean-5).
