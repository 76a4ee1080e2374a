Core-reset mends and core_clk skew over every sink (trials cts-sram-1 to 3, run clean-3)
=======================================================================================

Two faults of the RTL lost function across a core reset, and the project's skew check, the clock levelling
and the route gate counted only the scan flops' clock pins, not the 21 SRAM clock pins.

Core-reset faults
-----------------

Cause and fix are in the commit message of 6debe91. The bench gained checks in ``test=core_reset`` and
``test=epoch`` (and ``test=ring_reset`` no longer relies on the dropped write). The bench of commit 62a5a18
(tb/ and model/) on the RTL of commit 9706a60, ``signoff run signoff/rds_scanner.toml --only design,bench``::

    FAIL  bench        14 of 16 items passed, 38 s
            fail run/test=epoch: BENCH FAIL: 95 errors in test epoch, after: ERROR 8625.999 ns core cycle 7757:
              core reset in an expiry pass: CURRENT_EPOCH reads 3 after the reset, expected 0
            fail run/test=core_reset: BENCH FAIL: 29 errors in test core_reset, after: ERROR 9375.999 ns core
              cycle 8432: control write 0 ring cycles after a core reset: STATUS 0x01, no sweep pass started

Among the other lines of those runs::

    ERROR ... two control writes in a core reset: sweep passes 0 (status 0x01, a pass never seen running) after 72026 cycles, expected 2
    ERROR ... core reset in an expiry pass: epoch 3 reached 244 cycles after the reset, too soon for 3 expiry passes
    ERROR ... core reset in an expiry pass: block 0x0513 stamp 2, expected one of { 254}

On the mended RTL (commit 6debe91 on) every run passes in both revisions (``--only design,bench``: 16 of 16,
and rev B's configuration 16 of 16). ``make bench`` on the mended RTL: lock, design, coverage, bench and
mutants pass; one survivor of the draw, ``u_config_sync.taken`` stuck at 1 in ``cfg_epoch_load``, changes only
the epoch store's clock-gate enable (README, known weaknesses).

Synthesis of the mended RTL at BANKS = 16 (run clean-3): 55,515 standard cells of 7,588.5 um2 (54,701 and
7,495.5 um2 before), 11,118 flops.

SRAM clock pins
---------------

Until commit ab8f090 each SRAM clock pin hung on its gated branch's root through a driver beside the gate and
a receiver at the pin, and the levelling held it about 60 ps ahead of the flops. Over every core_clk sink,
release 1.2's final layouts read 129.7 ps at SS (rev A: flops 696.0 to 774.0 ps, SRAMs 644.3 to 721.3 ps) and
130.1 ps (rev B).

The new check on an old-style tree (the flow of commit 9706a60 to the built tree, ``RDS_TREE_ONLY``, on
its own placement; placement estimate) fails, as it should::

    clock_skew WC FAIL skew 149.0 ps (limit 80), 10865 flops and 21 SRAMs, latency 678.1 to 827.1 ps, placement estimate
      flops 63.0 ps apart, mean 782.0 ps; SRAMs 678.1 to 747.3 ps
    clock_skew TC FAIL skew 100.8 ps (limit 80), ...
    clock_skew BC PASS skew 76.3 ps (limit 80), ...

Trials, each the clock-tree stage at 8 or 10 threads:

.. list-table::
   :header-rows: 1

   * - trial
     - SRAM clock
     - sinks after levelling at SS (placement estimate)
     - at the stage's end
   * - cts-sram-1 (placement of the RTL before the mend)
     - from the gate as before, levelled with the flops (no lead)
     - SRAMs 686.0 to 843.2 ps after all eight rounds, latest flop 878.2 ps
     - 444 hold buffers, hold -20 ps (repair gave up)
   * - cts-sram-2 (placement of the mended RTL)
     - a BUFx4 at the pin from the net ahead of the nearest leaf buffer of its branch
     - 792.6 to 852.6 ps, SRAMs 798.1 to 852.8 ps
     - setup +11.5 ps, hold +16.8 ps, 3,920 hold buffers, 74,414 cells
   * - cts-sram-3 (same placement)
     - as cts-sram-2, two buffers higher
     - SRAMs 793.2 to 825.4 ps
     - setup -58.3 ps at gate enables after 12,008 hold buffers

cts-sram-2 went into the flow. Most hold buffers of cts-sram-2 and 3 sit on scan inputs (``/SI``), where the
stage repairs hold to 15 ps; how the tree moved them from 444 to 3,920 and 12,008 was not traced. The
levelling now holds no SRAM ahead of the flops, so the SRAM inputs need their 50 ps of hold from the data
path itself.

Run clean-3
-----------

``make signoff RECORD=--record`` on a fresh clone with build/ empty, at the Makefile's 12 threads, from
2026-12-30 00:05 UTC at commit ab8f090. The clock tree repeated cts-sram-2 line for line. At 00:41 the route
gate stopped the make::

    core_clk sinks: 10887 flops and SRAMs, late arrival 800.8 to 871.4 ps (spread 70.6 ps), SRAMs 812.6 to 871.4 ps, worst clock-pin slew 80.4 ps
    checks: 1 failed
      FAIL clock-pin slew 80.4 ps

Every SRAM clock pin read 78 to 80 ps of slew at SS on the estimate, behind the BUFx4 at the pin that the
old tree had there too, while the gate holds slew at SS as a stand-in for the kit's 60 ps at TT. Commit
bc0c719 keeps the gate's slew bound on the flops, as before, and the routed design's slew check judges
every clock pin, SRAMs included, at TT. The clone moved to bc0c719 and the same make went on at 01:06; the
global route ran again and passed its gate::

    core_clk sinks: 10887 flops and SRAMs, late arrival 800.8 to 871.4 ps (spread 70.6 ps), SRAMs 812.6 to 871.4 ps, worst flop clock-pin slew 56.3 ps
    global route overflow 0
    setup WNS 10.2 ps, hold WNS 23.3 ps at SS, 13.3 ps at FF; standard cells 74,796, utilization 58.9%

The skew check on the built tree (``4_cts.odb``, placement estimate) reads 62.7 / 45.2 / 48.3 ps at SS / TT /
FF over 10,866 flops and 21 SRAMs (flops alone 51.4 ps at SS); the SRAMs are the latest sinks at SS
(751.6 to 804.4 ps against a flop mean of 760.2).

The detailed route (01:16 to 02:29 UTC) ended with 0 router markers. The skew check on its extraction
(``5_3_fillcell.odb`` with ``5_3_fillcell.spef``, 2 threads beside the make)::

    clock_skew WC PASS skew 76.9 ps (limit 80), 10866 flops and 21 SRAMs, latency 663.5 to 740.3 ps, SPEF 5_3_fillcell.spef
      earliest g_lane[15].u_count_lane.g_ram.u_count_ram.write_data[51]/CLK, latest g_lane[8].u_count_lane.g_ram.u_count_ram.u_macro/clk
      flops 75.0 ps apart, mean 699.3 ps; SRAMs 691.7 to 740.3 ps
    clock_skew TC PASS skew 57.2 ps (limit 80), ...
    clock_skew BC PASS skew 50.8 ps (limit 80), ...

Clean-1 and clean-2 read 130.2 ps at SS over the flops alone at this stage; the post-route repair's levelling
then follows.

The post-route repair (from 02:30) levelled the leaves (window 715.1 to 777.1 ps at the slow corner with both
corners loaded, 11 buffers on early leaves, one buffer taken out, the receiver of
``g_lane[8].u_count_lane.g_ram.u_count_ram.u_macro`` moved ahead of its branch's root buffer, 46.7 ps
earlier; 715.2 to 781.8 ps expected), repaired slew, setup and hold (42 cells new or resized) and routed
every signal net again: 22,067, 2,945, 1,890, 45, 6 and then 0 markers, and wrote its database at 03:53 UTC.
The swaps on the routed layout made one swap (scan_out_buffer_16 to BUFx2 for slew; hold WNS 3.1 ps at FF
before and after), and the final stage wrote the GDS at 03:59. The project checks of ``make final-checks``
had passed skew, clock_slew, utilization, slvt_share, scan_shift and four_state when the run was stopped at
04:13 UTC, in idle_power, to end the session. (This record and the closing note of that session said that the
run had stopped before the repair wrote its database; the make log shows that it had not.)

Rev A's end of the run
~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-30 at 04:33 UTC the same ``make signoff RECORD=--record`` went on in the same clone and build
folder, still at commit bc0c719. Every stamp held, so no flow stage ran again; ``make final-checks`` ran
all of its checks again on the final layout, and every one passed (04:35 to 04:52)::

    clock_skew WC PASS skew 66.9 ps (limit 80), 10866 flops and 21 SRAMs, latency 671.7 to 738.6 ps, SPEF 6_final.spef
    clock_skew TC PASS skew 44.8 ps (limit 80), 10866 flops and 21 SRAMs, latency 469.7 to 514.4 ps, SPEF 6_final.spef
    clock_skew BC PASS skew 39.4 ps (limit 80), 10866 flops and 21 SRAMs, latency 353.3 to 392.6 ps, SPEF 6_final.spef
      535 registers on port paths, farthest 42.5 ps from their mean at SS (window 55)
    clock_slew TC func PASS worst 51.1 ps at _92477_/CLK (limit 60 ps), 11398 pins
    clock_slew WC func REPORT worst 79.0 ps at g_lane[9].u_count_lane.g_ram.u_count_ram.u_macro/clk (binding at TC only)
    PASS utilization: starting 52.9%, target 53% within 1 point
    PASS slvt_share: 223 SLVT cells, 0.30% of standard cells, limit 32%
    SCAN SHIFT PASS: 17 chains
    FOUR STATE PASS: 4 groups
    IDLE POWER PASS: ratio 7.28% (limit 15%)   (1.178 mW idle, 16.178 mW full load, standard cells at TT)
    check_views: every check passed

Rev A's sign-off run (``signoff run signoff/rds_scanner.toml -j 6 --record``, 04:53 to 05:23 UTC) ended::

    SIGNOFF PASS rds_scanner: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Its figures: setup +9.6 ps at SS (bulk_pending to the clock gate _92581__level_1), hold +17.7 / +12.7 / +3.2 ps
at SS / TT / FF, core_clk skew 66.9 ps, the port registers' window 38.6 ps at SS against 55.6, clock-pin slew
33.4 ps at TT over the flops, IR drop 1.64% (11.5 mV, VSS) and 1.22% (VDD) at 99.0 mW, 0 DRC markers in the
sampled windows (36,497 markers in 14 rules that stock blocks break, not judged), LVS 7 of 7, 55,515 cells
synthesised and 74,833 placed, mutants 29 of 30 and 20 of 20, coverage 100% of lines and 99.7% of branches,
gatesim 24 of 24 (RTL, synthesised and final netlists). ``--record`` wrote rev A's rows of runs/signoff.csv.

``lock`` was not applicable in that run: the clone stood in a folder whose parent holds no locked limits. A
link to them was added beside the clone at 05:24 UTC, before rev B's sign-off run, and
``signoff run signoff/rds_scanner.toml --only lock`` then passed (2 of 2) on the same files.

Rev A's release run: ``signoff run signoff/rds_scanner.toml -j 3 --release --out <own folder>`` in the same
clone (commit bc0c719 with the rows of runs/signoff.csv that rev A's run had just written, equal to those of
commit 281b623; the clone's signoff/pending is empty), on the same final layout, started 05:27 UTC beside rev
B's chain, with the lock in reach. It ran every check and ended::

    PASS  lock         2 of 2 items passed, 0 s
    ...
    PASS  gatesim      24 of 24 items passed, 3141 s
    PASS  drc          3 of 3 items passed, 3442 s
    PASS  mutants      2 of 2 items passed, 3470 s
    PASS  rtl          6 of 6 items passed, 3739 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals those of rev A's sign-off run above (setup +9.6 ps, hold +3.15 ps, 55,515 cells).

Rev B's chain
~~~~~~~~~~~~~

``make signoff-eco``, the second half of the same make, started at 05:23 UTC on rev A's new final layout:
rev B's synthesis, then the patch (05:26 to 05:33): 384 instances added, 0 moved, 104 removed; the new scan
links' hold at SS and FF needed no buffer (worst 26.7 ps, ``u_config_sync.config_held[82]/SI``). Its held
detailed route started at 05:33 and was stopped at 05:48 by its own memory guard (``eco: under 4 GB
available, detailed route stopped``): rev A's release run beside it had taken the machine's free memory from
22 GB to 5.6 GB within 90 s. The release run should not have run beside rev B's route; ``make signoff``
itself runs nothing beside it. A tool interruption of the session then held every step until 08:27 UTC, when ``make signoff-eco
RECORD=--record`` went on in the same clone with nothing beside it, from the patch's database (every stamp
up to it held).

That session ended while the held route ran, before it wrote a database. At the next session the machine had
been replaced and the clone's build folder was gone, so rev B's chain ran again from nothing in run clean-4.

Run clean-4
-----------

``make signoff-eco RECORD=--record`` on a fresh clone of commit 2f4ab2f with build/ empty and the locked
limits in reach, at the Makefile's 12 threads, with nothing else on the machine, from 2026-12-30 20:26 UTC.
The target builds rev A's flow to its GDS, since rev B starts from rev A's final database, and then rev B's
chain and sign-off run; rev A's project checks and sign-off run, done in run clean-3 on the same files, were
not run again. Every file that rev A's stamps read is as at commit bc0c719.

Rev A repeated run clean-3 line for line where both logs can be set side by side: the route gate's lines
(setup WNS 10.2 ps, hold WNS 23.3 / 13.3 ps at SS / FF, overflow 0, core_clk sinks 800.8 to 871.4 ps, worst
flop clock-pin slew 56.3 ps), the detailed route (20:50 to 21:57 UTC, 22,472 markers after the first
iteration and 0 at its end), the post-route repair (21:57 to 23:14 UTC: window 715.1 to 777.1 ps, 11
buffers on early leaves, one taken out, one late leaf moved up, 715.2 to 781.8 ps expected; its route
22,067, 2,945, 1,890, 45, 6, 6 and 0 markers) and the swaps (one, scan_out_buffer_16 to BUFx2 for slew; hold
WNS 3.1 ps at FF). So rev B starts from the layout that run clean-3 signed off as rev A.

Rev B's chain:

- Rev B's synthesis (23:19 to 23:21 UTC), then the patch (23:21 to 23:27, 350 s), which repeated the interrupted run of clean-3: 384 instances added, 0 moved,
  104 removed (0.51% of 74,833 rev A standard cells), 11 buffers for the new loads, setup at SS on the
  global route's estimates +8.3 ps, new scan links' hold at SS and FF 26.7 ps at worst, no buffer.
- The held route (23:27 to 00:26 UTC, 56.5 min of routing and checks)::

    nets routed 1457 (692 changed, 432 held nets in the new cells, 0 more named, 333 at markers of earlier passes), nets that kept every wire 74524
    pass 1: 1124 nets routed, 74857 held, 17 router markers, 16.7 min
    pass 2: 314 nets routed, 75667 held, 4 router markers, 13.9 min
    pass 3: 76 nets routed, 75905 held, 0 router markers, 4.2 min
    check of pass 3: 87 markers, 4.5 min
    pass 4: 111 nets routed, 75870 held, 0 router markers, 7.3 min
    check of pass 4: 12 markers, 3.9 min
    pass 5: 14 nets routed, 75967 held, 0 router markers, 2.3 min
    check of pass 5: 0 markers, 3.7 min
    checks: all passed

- The hold repair on rev B's own extraction found no hold miss (hold +16.4 ps at SS, +3.3 ps at FF; no
  delay cell, no net to route again). Setup at SS on that extraction read -30.8 ps, at the clock-gate
  enable ``_92428__level_1/ENA``.
- The swaps on the routed layout: one for slew (``g_lane[6].u_count_lane.g_ram.u_count_ram.write_data[17]``
  to SDFHx1, hold near it 20.3 ps) and one setup swap (``head_valid[0]`` to SDFHx1, hold near it 13.8 ps): setup WNS -30.8 to
  +7.1 ps, hold WNS 3.3 ps at FF, kept. Fill and GDS followed (00:32 to 00:36 UTC).

Rev B's project checks (``make eco-final-checks``, 00:38 to 01:03 UTC) all passed::

    clock_skew WC PASS skew 60.8 ps (limit 80), 10883 flops and 21 SRAMs, latency 689.8 to 750.6 ps, SPEF 6_final.spef
      535 registers on port paths, mean 713.4 ps, farthest 31.4 ps from a mean (window 55)
    clock_skew TC PASS skew 44.4 ps (limit 80), 10883 flops and 21 SRAMs, latency 484.0 to 528.5 ps, SPEF 6_final.spef
    clock_skew BC PASS skew 44.8 ps (limit 80), 10883 flops and 21 SRAMs, latency 360.1 to 404.9 ps, SPEF 6_final.spef
    clock_slew TC func PASS worst 51.1 ps at _92477_/CLK (limit 60 ps), 11417 pins, SPEF 6_final.spef
    PASS utilization: starting 52.5%, target 53% within 1 point
    PASS slvt_share: 223 SLVT cells, 0.30% of standard cells, limit 32%
    SCAN SHIFT PASS: 17 chains
    FOUR STATE PASS: 4 groups
    IDLE POWER PASS: ratio 7.28% (limit 15%)   (1.182 mW idle, 16.237 mW full load, standard cells at TT)
    eco_budget: 384 added, 0 moved, 104 removed, of 74833 rev A standard cells: 0.51% added or moved (limit 2.0%)

Every core_clk sink of rev B is later at SS than in rev A (689.8 to 750.6 ps against 671.7 to 738.6).
``scripts/spef_compare.py`` on the two final extractions (clock nets): the root net ``core_clk`` gained
3.75 fF (14.21 to 17.96 fF), 5.88 fF of it coupling to ``eco_net_393``, a net of the patch; no other clock net
changed by more than 2.1 fF. Rev B's integration figures (doc/integration_figures_revb.rst) were written
from this layout by scripts/integration_figures.tcl (``RDS_REVISION='rev B'``, 1 thread), PASS at three
corners.

Rev B's sign-off run (``signoff run signoff/rds_scanner_eco.toml -j 6 --record``, 01:03 to 01:36 UTC, locked
limits in reach) ended::

    FAIL  equiv        5 of 6 items passed, 376 s
            fail registers: 1 of 11155 registers' next states differ from the synthesised netlist: ring_dirty
    FAIL  gatesim      23 of 24 items passed, 1552 s
            fail final/test=both_reset,then=retry: fails from seed1, seed2, seed3, ones: BENCH FAIL: 1082 errors in test retry, after: ERROR 31434.573 ns core cycle 28268: retry mixes: block 0x0104 count 4088, expected one of { 4599}
    FAIL  rtl          5 of 6 items passed, 2020 s
            fail registers: 1 of 11167 registers' next states differ from the RTL: ring_dirty
    SIGNOFF FAIL rds_scanner_eco (not signed off): 26 passed; failed: gatesim, equiv, rtl; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed: lock, size, placement, structure, design, crossings, grid, frozen (9 of 9: 384 added,
104 removed, 2 resized, 0 moved, nets_rerouted 1,477), bench (16 of 16), parasitics, electrical (worst slew
319.1 ps at SS), slack (setup +7.1 ps at SS, ``head_valid[0]`` to ``_92428__level_1/ENA``; hold +16.4 / +13.1
/ +3.3 ps at SS / TT / FF), corners, LVS (7 of 7), coverage (100% of lines, 99.7% of branches), macros,
exceptions, clocks, constrained, sdc, power (99.1 mW), routing (0 violations, 0 shorts, 0 opens), IR (1.64% on
VSS, 1.22% on VDD), DRC (0 markers in the 107 sampled windows; 36,936 stock markers not judged), mutants (29
of 30, 20 of 20) and goals. ``--record`` wrote rev B's rows of runs/signoff.csv.

Cause of the three failures: the RTL patch of rev B adds ``write_retry_mode`` to ``ring_dirty``'s next state in
ring_node. The patch compares rev A's and rev B's register, SRAM and port inputs by random-simulation
signatures (381 of 13,274 found to differ); ``ring_dirty``'s input was found equal, since no random pattern
decoded a RETRY_MODE write, so its cone was not copied. On the final layout a RETRY_MODE write alone does not
mark the ring's configuration dirty (by the RTL), which the failing retry run after both resets agrees with:
its counts lack the doubling. Rev B is therefore not signed off from run clean-4; the
patch must find every changed register input by a formal comparison, and rev B be patched and routed again.

Run clean-5
-----------

The patch now compares rev A and rev B exhaustively as well as by signatures (commit c8a4bba,
flow/eco_equiv.tcl): both netlists become combinational models cut at registers, SRAMs, clock gates and ports,
with scan_en at 0, and yosys's equiv_simple proves each compare point equal or leaves it unproven. Before any
change, the comparison ran on run clean-4's patched database (``scripts/eco_equiv.tcl``, 12 yosys runs side by
side, 200 s)::

    eco_equiv: 24704 points compared in 200 s, 1 differ; 0 of rev B's netlist missing in the layout, 11137 only in the layout
    eco_equiv: differs in:ring_dirty/D
    eco_equiv: FAIL 1 points differ from rev B's netlist, 0 missing

So the check fails on the bad input that sign-off had caught, and finds that input alone. The 11,137 points
only in the layout are rev A's scan enables, which rev B's synthesised netlist lacks.

``make signoff-eco RECORD=--record`` then ran in clean-4's clone, pulled to commit 5f2ebe1, at 12 threads with
nothing beside it but one CI run at 3 threads (below), from 2026-12-31 03:32 UTC. Rev A's layout and rev B's
synthesis are clean-4's: their stamps held, since no file that they read changed. A first start at 03:06
(commit c8a4bba) stopped in the patch at 03:23: its last comparison ran before the new registers joined their
clock leaves, so their 19 clock pins read as missing; commit 5f2ebe1 moves that comparison to the end of the
patch.

Rev B's chain:

- The patch (03:32 to 03:48 UTC, 936 s): signatures found 381 of 13,274 inputs to differ, the comparison
  (24,666 points) 382, the one more being ``ring_dirty``'s input, which the patch then copied exactly from rev
  B's cone. The comparison after the copy found 0 of 24,685 points to differ, and the one at the end of the
  patch 0 of 24,704, none of rev B's missing. 416 instances added, 0 moved, 106 removed (0.56% of 74,833 rev A
  standard cells), 11 buffers for the new loads, setup at SS on the global route's estimates +8.1 ps, new scan
  links' hold at SS and FF 26.7 ps at worst, no buffer.
- The held route (03:48 to 05:05 UTC, 73.2 min of routing and checks)::

    nets routed 1545 (752 changed, 459 held nets in the new cells, 0 more named, 334 at markers of earlier passes), nets that kept every wire 74466
    pass 1: 1211 nets routed, 74800 held, 15 router markers, 16.6 min
    pass 2: 315 nets routed, 75696 held, 4 router markers, 13.3 min
    pass 3: 76 nets routed, 75935 held, 0 router markers, 3.7 min
    check of pass 3: 91 markers, 4.5 min
    pass 4: 112 nets routed, 75899 held, 0 router markers, 8.8 min
    check of pass 4: 13 markers, 4.5 min
    pass 5: 16 nets routed, 75995 held, 0 router markers, 3.9 min
    check of pass 5: 6 markers, 4.8 min
    pass 6: 4 nets routed, 76007 held, 0 router markers, 2.1 min
    check of pass 6: 3 markers, 4.5 min
    pass 7: 2 nets routed, 76009 held, 0 router markers, 1.9 min
    check of pass 7: 0 markers, 4.6 min
    checks: all passed

- The hold repair on rev B's own extraction found no hold miss (hold +16.9 ps at SS, +3.3 ps at FF; no delay
  cell). Setup at SS on that extraction read -27.9 ps, at the clock-gate enable ``_92428__level_1/ENA``, as
  in clean-4.
- The swaps on the routed layout: one for slew (``g_lane[6].u_count_lane.g_ram.u_count_ram.write_data[17]``
  to SDFHx1, hold near it 20.3 ps) and one setup swap (``head_valid[0]`` to SDFHx1, hold near it 14.1 ps):
  setup WNS -27.9 to +9.5 ps, hold WNS 3.3 ps at FF. Fill and GDS followed (05:11 to 05:19 UTC); the final
  report reads setup +9.5 ps at SS, hold +3.3 ps at FF, 75,143 standard cells.

Rev B's project checks (``make eco-final-checks``, 05:19 to 05:55 UTC) all passed::

    clock_skew WC PASS skew 60.8 ps (limit 80), 10883 flops and 21 SRAMs, latency 689.7 to 750.5 ps, SPEF 6_final.spef
      535 registers on port paths, mean 713.4 ps, farthest 31.7 ps from a mean (window 55)
    clock_skew TC PASS skew 44.4 ps (limit 80), 10883 flops and 21 SRAMs, latency 484.0 to 528.5 ps, SPEF 6_final.spef
    clock_skew BC PASS skew 44.7 ps (limit 80), 10883 flops and 21 SRAMs, latency 360.2 to 404.9 ps, SPEF 6_final.spef
    clock_slew TC func PASS worst 51.1 ps at _92477_/CLK (limit 60 ps), 11417 pins, SPEF 6_final.spef
    PASS utilization: starting 52.5%, target 53% within 1 point
    PASS slvt_share: 223 SLVT cells, 0.30% of standard cells, limit 32%
    SCAN SHIFT PASS: 17 chains
    FOUR STATE PASS: 4 groups
    IDLE POWER PASS: ratio 7.28% (limit 15%)   (1.181 mW idle, 16.237 mW full load, standard cells at TT)
    eco_budget: 416 added, 0 moved, 106 removed, of 74833 rev A standard cells: 0.56% added or moved (limit 2.0%)
    eco_equiv: PASS 24704 points equal to rev B's netlist (6_final.odb), 201 s
    eco_equiv_cases: rev A's final layout against rev B's netlist: FAIL 382 points differ, 38 missing (the
      19 new registers' D and CLK), ring_dirty's input among them, as the case needs

The make's sign-off run (``signoff run signoff/rds_scanner_eco.toml -j 6 --record``, from 05:54 UTC) found
rev B's equiv check passing under the pending row of clean-4 (``fail pending/*: nothing fails under the
pending row rds_scanner_eco:equiv: remove the row``). It was stopped at 06:11 before it wrote any record;
commit c2aba06 empties signoff/pending, the clone was pulled to it, and the same sign-off run was started by
hand on the same files (06:12 to 06:56 UTC, locked limits in reach)::

    PASS  equiv        6 of 6 items passed, 346 s
    PASS  gatesim      24 of 24 items passed, 2018 s
    PASS  rtl          6 of 6 items passed, 2599 s
    SIGNOFF PASS rds_scanner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed too: lock, placement, size, structure, crossings, grid, design, frozen (9 of 9: 416
added, 106 removed, 2 resized, 0 moved, nets_rerouted 1,560), parasitics, electrical (worst slew 318.0 ps at
SS), slack (setup +9.5 ps at SS, ``g_lane[11].u_count_lane.cross_valid`` to ``_92587__level_1/ENA``; hold
+14.5 / +11.5 / +3.3 ps at SS / TT / FF), corners, LVS (7 of 7), coverage (100% of lines, 99.7% of branches),
bench (16 of 16), exceptions, constrained, clocks, sdc, routing (0 violations, 0 shorts, 0 opens), power (99.05
mW), macros, IR (1.64% on VSS, 1.22% on VDD), DRC (0 markers in the 107 sampled windows; 36,930 stock markers
not judged), mutants (29 of 30, 20 of 20) and goals. ``--record`` wrote rev B's rows of runs/signoff.csv.
Rev B's integration figures (doc/integration_figures_revb.rst) were written again from this layout by
scripts/integration_figures.tcl (``RDS_REVISION='rev B'``, 1 thread), PASS at three corners.

Rev B's release run on the same layout (``signoff run signoff/rds_scanner_eco.toml -j 6 --release``, in the
clone at c2aba06 with the rows that ``--record`` had written, 06:59 to 07:46 UTC, locked limits in reach)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 2143 s
    PASS  rtl          6 of 6 items passed, 2831 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A CI run (``.ci/run`` on a fresh clone of commit 5f2ebe1, empty HOME, NUM_CORES=3) ran beside the held route
from 03:59 UTC: 5 passed, 0 failed, 938 s.
