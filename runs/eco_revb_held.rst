Rev B on rev A's kept wires (probe drt-pin-access-1, trials eco-held-1 to -3, run clean-1 rev B)
===============================================================================================

Rev B's route of run eco-b16-9 destroyed every signal wire and laid all 70,340 nets again, because a route of
the changed nets beside rev A's kept wires had stopped with no access point at
``g_lane[5].u_count_lane.op_wdata[59]/SE`` (DRT-1231, runs/eco_revb.rst, runs/repair_b16_8.rst). That reroute
moved rev A's scan links by up to 15.5 ps at FF, and rev B's sign-off run missed hold by 6.6 ps. This record
gives what the pin's access points are, the route that holds every other wire where it is, and the changes to
rev B's patch and chain that go with it.

Why op_wdata[59]/SE lost its access (probe drt-pin-access-1)
------------------------------------------------------------

A scratch session on rev A's first detailed route of run clean-1 (5_2_route.odb, which repeats route-b16-5
marker for marker, runs/make_signoff_1.rst) read the pin, its net's wires, every other net's shapes within
0.4 um of it, and the router's access points: those that the first route stored, and those of the router's
pin access (``pin_access``, 2 threads) run again once with every wire kept and once with every signal wire
destroyed first.

- The pin is the scan enable of an SDFHx1 (R0 at 50.652, 181.440 um) on net11044, a leaf of the scan-enable
  tree with 70 pins. Its shapes are two M1 stubs at the cell's two ends, each with the cell's own V1, and an
  M2 strap between them inside the cell (50.863 to 51.881 um at y 181.476 to 181.494 um).
- Pin access gives it one access point, the same in all three cases: (0.225, 0.045) um in the cell, on the
  left stub's M1, with access up only, where the cell's own V1 already stands. Pin access does not lose it
  with the wires kept.
- The first route did not use that point. net11044 reaches the pin at the other end, on the pin's own M2
  strap: an M2 wire from 51.849 to 52.038 um runs along the strap's end and out of the cell over the
  neighbouring clock buffer ``clkbuf_3_5_0__47360_`` to a VIA23 at 52.029 um, and from there up to M3 and M4.
  Its neighbours within 0.4 um are three other scan flops, that clock buffer and a clock-level buffer, with
  the wires of 19 other nets on M2 and M3.

So the access point is there; what the kept wires change is the detailed route's rip-up of that net, whose
wire connects the pin where no access point lies. Where the router then raises DRT-1231 was not traced into
its source. The route of the changed nets beside held wires below never rips that net up, since it is held,
and so needs no access for it.

The held route (flow/held_route.tcl)
------------------------------------

The router moves the wires of every regular net it reads, whatever their wire type, so the route holds every
net that it is not to route: each held net's wire is detached and kept aside, its shapes (1.29 million for
rev B) stand in as special wires of the same rectangles and vias, which the router treats as fixed shapes and
neither routes nor moves, and after the router's run the special wires go and each net takes back its own
wire. Two traps came up on a small routed example (the flow's own gcd design, 431 nets, 28 routed again and
403 held) before it ran clean there, with every held wire and guide unchanged after the run:

- The router reads the guides of every net and stopped on those of the special nets (``DRT-0218 Guide is not
  connected to design``), so the held nets' guides are kept aside with their wires and put back.
- The router gives each pin the access point that the database stored, then computes access points only for
  the pins of the nets that it routes; the held nets' pins kept pointers to the access points that it had
  replaced, and writing them back crashed the session (signal 11 in ``dbITerm::setAccessPoint``). The stored
  access points are dropped before the run, and the router writes new ones.

Rev B's route (flow/eco_route.tcl) routes the nets that the patch changed (those whose wires it took) and
holds the rest. On the stand-in start of trial eco-held-1 (below), with rev B's patched database and 12
threads::

    eco route: 593 nets changed by the patch, 0 more named to route again
    held route: 70291 nets held with 1286286 shapes, 11644 stored access points dropped

Pin access ran without DRT-1231, and the memory stayed low (18.8 GB at its peak, against 31 GB for a route of
every net). The markers fell from 1,321 after the first iteration to 163, 127 and 57 and then stayed at 48 in
the fifth and sixth; the run was stopped there, before the router wrote its marker report, so their kinds are
not known. A first trial of the same route at 3 threads beside rev A's post-route repair had been stopped by
make's memory guard (under 3 GB available, the trial's own setting) at 40% of its first iteration.

Routing a new cell's pins beside held wires can leave a marker that no held wire may move to mend: the
patch's cells sit where rev A's wires may run. So the route now also takes up every held net that has a
shape on M1 or M2, or a via from either, within ``ECO_HALO`` (0.1 um) of a cell with a pin on a changed net
(trial eco-held-2)::

    eco route: 8153 held nets with wires on M1 or M2 within 0.1 um of 2635 cells on changed nets are routed again too
    held route: 62138 nets held with 1014385 shapes, 11644 stored access points dropped

Its first three iterations ended at 9,458, 1,517 and 878 markers (the full route of every net: 20,936, 2,466
and 1,713), at 26.2 GB at most by the router's own figures, about 10 minutes an iteration; it was stopped at
the session's end in its fourth iteration, so whether it ends clean, and what it does to hold, is not known.
The cells on changed nets include every flop on the 19 clock leaves and the scan-enable leaves that the new
registers join, which is why 593 changed nets bring 2,635 cells and 8,153 more nets. Whether a narrower set
(the new cells alone, or a smaller halo) or a report of eco-held-1's 48 markers serves better is the next
step; the router's marker report per iteration (``-drc_report_iter_step``) would give the kinds of a stuck
run's markers.

The released nets and the passes (commits 798add2, fb2d093)
-----------------------------------------------------------

Releasing every held net beside any cell on a changed net took up far more than the pins need: the 2,635
cells of eco-held-2 are mostly rev A's own flops, whose pins the held wires already reach as rev A laid them.
A held wire can only block a cell that was not there when it was laid, so the route now releases a held net
only where one of its M1 shapes, or a via from M1, lies within ``ECO_HALO`` (0.1 um) of a cell that the patch
added or moved; the patch writes those cells' names (eco_patch_cells.txt). On eco-held-1's stand-in patch
that is 346 nets beside the 339 new cells, so the first pass routes 939 nets and holds 69,945::

    eco route: 346 held nets with an M1 shape or a via from M1 within 0.1 um of the 339 cells that the patch added or moved are routed again too
    held route: 69945 nets held with 1272571 shapes, 11644 stored access points dropped

Markers that stay are taken up by name: the route runs in passes (``ECO_PASSES``, 4) of at most
``ECO_PASS_ITERATIONS`` (10) router iterations each. A pass that leaves markers writes its database, and the
next pass routes again only the nets that its marker report names and every net with a wire within
``ECO_MARKER_HALO`` (0.3 um) of a marker, held nets of rev A among them, holding everything else, the wires
of the earlier passes included. The record of the route (route_summary.txt) gives each pass's nets, held nets,
markers and time, the nets routed in all and the nets that kept every wire.

Two traps came up on the flow's gcd example (six BUFx2 spliced in on top of routed wires, 12 changed nets, 14
held nets released, 411 held):

- A second ``detailed_route`` in one session stopped on DRT-0218 (guide not connected to the design) for each
  held net that it was to route again, while the same nets routed in a fresh session from the database that
  the first pass wrote. Each pass is therefore an OpenROAD session of its own (flow/eco_route.sh).
- ``dbGuide_create`` puts each guide at the head of the net's list, so the held nets took their guides back
  in reverse order. The order did not cause the DRT-0218 above, but the guides now go back in their own order.

With one router iteration a pass, the gcd case ran three passes (26, 45 and 41 nets; 9, 9 and 11 markers);
with ten it ended clean in its first pass (26 nets routed, 411 kept every wire, 0.7 min). A trial of the
first pass on eco-held-1's stand-in at 3 threads beside rev A's post-route repair (trial eco-held-3) was
stopped by its memory guard (under 3 GB available) at 70% of its first iteration, at 859 markers and 17.0 GB;
the passes have not run on a database of rev B's size yet at the time of this section.

Rev B's route on rev A's final layout (run clean-1, rev B)
---------------------------------------------------------

In run clean-1 (runs/make_signoff_1.rst), rev B's patch and route ran on the clone's own rev A final layout
at commit fb2d093, at 12 threads, beside rev A's final checks and sign-off run (six jobs), which shared the
cores. The patch::

    instances: 339 added, 0 moved, 112 removed, of 69845 rev A standard cells (0.49% added or moved)
    incremental global route: 586 nets changed
    setup at SS on global-route estimates: WNS 55.1 ps, TNS 0.0 ps
    hold at SS and FF on global-route estimates over 38 scan inputs of the new links: worst 21.9 ps at u_ring_node.retry_double/SI
    link hold: 0 buffers added; worst 21.9 ps at u_ring_node.retry_double/SI at SS and FF

The route (route_summary.txt)::

    nets routed 1121 (593 changed by the patch, 342 held nets in its new cells, 0 more named, 186 at markers of earlier passes), nets that kept every wire 69804
    pass 1: 935 nets routed, 69990 held, 17 markers, 38.8 min
    pass 2: 258 nets routed, 70667 held, 0 markers, 21.7 min
    detailed route 60.5 min
    router markers 0
    nets without wire 0
    checks: all passed

The first pass's markers fell from 1,734 after the first iteration to 210, 135, 27, 21, 21, 17 and 17 and
stayed there: 8 shorts on M2, 1 on M3, 6 end-of-line keep-outs, a spacing and an end-of-line spacing on M2,
each between a net of the patch and a held net of rev A (for example ``eco_net_53`` against ``_10988_``,
``net11044``, the scan-enable leaf of op_wdata[59]/SE, against a clock leaf). The second pass routed those
nets and every net with a wire within 0.3 um of a marker again, 258 nets, from 975 markers after its first
iteration down to 0. So 1,121 nets were laid again, 1.6% of rev A's 70,925, and 69,804 kept every wire of rev
A, where run eco-b16-9 laid all 70,340 again. The route took 60.5 minutes of detailed routing with the cores
shared (two sessions of pin access among them, 5 to 6 minutes each), against 1 h 2 min to 1 h 36 min for the
full reroute, and peaked at 20.5 GB by the router's own figures.

Rev B's sign-off run and its LVS shorts (clean-1 rev B)
------------------------------------------------------

Rev B's whole sign-off run (``signoff run signoff/rds_scanner_eco.toml -j 4 --record``, started by hand at
04:43 UTC beside ``make eco-final-checks`` and rev A's release run, with the clone at commit bc39af2, which
takes rev B's hold row out of signoff/pending) passes slack in both modes at every corner, frozen (9 of 9),
equivalence and the electrical checks, and fails LVS::

    FAIL  lvs          6 of 7 items passed, 488 s
            fail shorts: 22 shorts: _00870_ to _00920_ to eco_net_342 to net10635, _00550_ to _05371_ to _10733_ to eco_net_341, _03588_ to the inside of g_lane[2].u_count_lane.lane_retry_double, _33563_ to net9561 to the inside of g_lane[3].u_count_lane.lane_retry_double, _00153_ to _00179_ to net10974 to the inside of g_lane[7].u_count_lane.lane_retry_double and 17 more

A scratch session on rev B's final database read every signal wire against the pin and obstruction shapes of
the patch's 339 new cells on the same layer: 43 wire rectangles of 30 nets lie on them, all on M2, all of nets
that the route held and never routed again, on the new scan flops (``lane_retry_double`` of several lanes,
``u_ring_node.retry_double``), whose pins and obstructions include M2 inside the cell. The router raised no
marker, because a held wire and a cell's shape are both fixed shapes for it, and it checks no pair of fixed
shapes. The first pass had released held nets only for M1 shapes and M1 vias in the new cells.

The route (commit of this record) now also releases every held net with a wire or via on a new cell's pin or
obstruction on its own layer (within ``ECO_HALO``), and its summary gives the nets with a wire on a new cell's
pin or obstruction, which must be 0 for the route to pass. That check, run on clean-1's rev B route
(5_2_eco.odb), reads 30 nets (``_00129_ _00130_ _00153_ _00179_ _02502_ _03324_ _03588_ _05371_ _09853_
net10806`` and 20 more), so it fails there, as it should; on the flow's gcd example it reads 0 and the route
ends clean in one pass. On clean-1's rev B patch (5_1_eco.odb), the first pass of the changed route releases 407 held nets
(342 by the M1 rule, 406 with a wire or via on a new cell's pin or obstruction within 0.1 um), against 342
before, so that it would route 1,000 nets. The changed route has not run on rev B's layout: rev B's route, hold
repair, final stages and sign-off run are to be run again from the patch's stamp.

Sign-off's routing check, which runs the router's checker afresh over the whole die with every wire
fixed and as a regular wire, fails on the same layout (4 of 13 items)::

    fail rules/Corner_Spacing/M2: 33 ... _01092_ and _38521_ at 100.058 212.355 um, _01099_ and net10867 at 106.817 189.639 um, _01178_ and net9070 at 60.759 197.271 um and 30 more
    fail rules/Corner_Spacing/M4: 8 ... _00647_ and net10767 at 91.231 141.108 um, _02213_ and clock_leaf_delay_673 at 31.980 74.388 um, ...
    fail rules/Lef58EolKeepOut/M2: 9, /M3: 3, /M4: 18, /M5: 6 (for example _10926_ and eco_net_339 at 37.248 110.369 um on M5)
    fail rules/Lef58SpacingEndOfLine/M4: 6 (for example _02573_ and _38343_ at 94.471 199.980 um)
    fail rules/Short/M2: 43 ... _00129_ and inst:g_lane[0].u_count_lane.lane_retry_double at 33.237 208.053 um, ...

The 43 shorts are the LVS shorts above. The corner-spacing and end-of-line markers lie between nets that the
held route laid and held wires of rev A (and, for some, two nets whose kind was not read); the router raised
none of them while it read the held wires as special wires. Which of its rules it leaves out against a
special wire was not traced. So the held route's own marker count of 0 is no sign-off figure. The route's summary now counts wires on the new cells' shapes; the spacing rules between
a routed and a held wire need the router's checker run on the released wires after the route (as sign-off's
routing check does) and a further pass on the nets that it names, which is not written yet.

Sign-off's DRC, on the 107 of 532 windows that it samples, finds 1 M2.S.6 (corner to corner, 20 nm) and 4
M4.S.2 (40 nm) markers, at places of the routing check's spacing markers (60.76, 197.27 um; 88.05, 148.14 um;
94.49, 199.98 um).

The run ended at 05:56 UTC::

    SIGNOFF FAIL rds_scanner_eco (not signed off): 26 passed; failed: routing, drc, lvs; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed (bench, gatesim, mutants, coverage, equivalence, rtl, slack, electrical, clocks,
power, IR, frozen among them), and ``--record`` rewrote rev B's rows of runs/signoff.csv (setup +1.94 ps, hold
+1.53 ps, 10,009.5 um2 of cells, 600,562 um of wire).

The router's check and rev B's second route (clean-1, second rev B route; commits 8a34d59 to 01dd923)
-----------------------------------------------------------------------------------------------------

The router's checker (``drt::check_drc``) sees what the held route does not: on clean-1's first rev B route
(5_2_eco.odb, every wire regular again) one check over the whole die found the same markers as sign-off's
routing check, kind for kind (33 corner spacings on M2, 8 on M4, 44 shorts on M2, 9, 3, 18 and 6 end-of-line
keep-outs on M2 to M5, 6 end-of-line spacings on M4: 127 against sign-off's 126). Two traps came up in trials
on that database:

- One call over the whole die passed 35 GB at four threads and was stopped; a second such call beside it was
  ended by the kernel for memory. A strip 30 um wide and the die's height took 8.5 GB and under two minutes,
  a square of 2 um 8 s and 1.3 GB. The check therefore runs in strips, one call each (``ECO_CHECK_STRIP``).
- On the route's own grid (0.57 um cells) the checker reported 126 markers in one 60 um square of that
  database, most of them one net's "Metal Spacing" along its tiles' edges (x or y a multiple of 3.99 um). The
  check lays a coarser grid of 5 cells a side (``ECO_CHECK_GCELLS``) and, where it finds markers, checks again
  on a grid of another step with the strips shifted by half a strip; only the markers that both find count.
  On the first route that kept 127 of 234 and 162.

The route (flow/eco_route.tcl, flow/eco_route.sh) now runs sessions of three kinds: a pass of the router
beside the held wires; after a pass with no router marker, the check; and the end, which fills and writes the
summary. The next pass routes the nets that the router's markers name and those within 0.3 um of one, or
those that the checker's markers name (each names both nets, and once both are regular the router sees the
rule between them: on the first route the checker's 127 markers named 145 nets, against 1,408 with a wire
within 0.3 um). The route fails unless its last pass ends with no router marker, the checker finds none, every
net has its wire and no wire lies on a new cell's pin or obstruction. Rev B's hold repair now routes its
delay cells' nets with the same script (prefix eco_hold_route), so they are checked the same way.

Rev B's route ran again in the clone of run clean-1 (``make signoff-eco RECORD=--record`` at commit 8a34d59,
12 threads, 2026-12-28 from 06:52 UTC, nothing else on the machine but short trials; the patch's stamp held,
so the patch is clean-1's). Its summary (route_summary.txt)::

    nets routed 1157 (593 changed, 407 held nets in the new cells, 0 more named, 157 at markers of earlier passes), nets that kept every wire 69768
    pass 1: 1000 nets routed, 69925 held, 6 router markers, 31.1 min
    pass 2: 137 nets routed, 70788 held, 4 router markers, 18.4 min
    pass 3: 38 nets routed, 70887 held, 0 router markers, 6.0 min
    check of pass 3: 63 markers, 6.6 min
    pass 4: 86 nets routed, 70839 held, 0 router markers, 14.2 min
    check of pass 4: 9 markers, 8.4 min
    pass 5: 6 nets routed, 70919 held, 0 router markers, 3.0 min
    check of pass 5: 0 markers, 7.7 min
    detailed route and checks 95.4 min
    router markers 0
    checker markers 0
    nets without wire 0
    nets with a wire on a new cell's pin or obstruction 0
    checks: all passed

Releasing the held nets on the new cells' shapes (407) took the shorts away: the first pass's 6 markers were
shorts on M2 between routed nets, and no check found a short after it. The checker's markers came down from
63 (30 corner spacings on M2, 7 on M4, end-of-line rules on M3 to M5) to 9 and then 0, each pass laying only
the nets that they named. The route's process tree peaked at 21.1 GB (memory samples every 15 s), with 26.5 GB
available at the least. 1,157 nets were laid again, 1.6% of rev A's, and 69,768 kept every wire of rev A.

The hold repair on that route's extraction read setup -1.5 ps and hold +6.7 ps at SS, and hold -7.2 ps at
FF; it added one delay cell (``hold20769``, BUFx2, as on the first route), whose two nets routed clean in one
pass and one check (9.6 min)::

    eco detailed route (eco_hold_route)
    nets routed 2 (2 changed, 0 held nets in the new cells, 0 more named, 0 at markers of earlier passes), nets that kept every wire 70924
    pass 1: 2 nets routed, 70924 held, 0 router markers, 1.6 min
    check of pass 1: 0 markers, 8.0 min

Setup at SS then missed by 1.5 ps at one endpoint, the clock-gating check of
``u_queue_gate.u_icg_level_1/ENA`` from ``core_reset_n`` through the reset's buffers (the first route had
+1.9 ps there). Every cell of that path is LVT or SLVT but the launching register, and rev B keeps rev A's
clock tree and wires, so rev B's chain gained setup swaps on the routed layout (flow/setup_swap.tcl, after the
hold swaps): a cell on the data path of an endpoint under ``ECO_SETUP_SWAP_MARGIN`` (2 ps) of setup slack
takes its next faster flavour of the same metal layout, kept only where the endpoint gains, the worst setup
slack falls no lower and hold near it keeps 1 ps. The make was stopped at 08:47 UTC when the swap stage
started, since its recipe had changed after the make began, and started again at 08:56 at commit 01dd923;
the route and hold stamps held. That first setup-swap session crashed (signal 11 in OpenSTA's expansion of a
path end read after a later timing search); with the path ends read first (commit e39146d) the make, started
again at 09:00, ran it::

    hold swap: after: 7 swaps, 1 of them for slew (8 buffers refused for their pins, 0 for setup), hold WNS 1.5 ps, 2 endpoints under 3.0 ps, 0 slew pins left
    setup swap: before: 7 earlier swaps applied, setup WNS -1.5 ps
    setup swap: round 1: core_reset_n takes SDFHx1_ASAP7_75t_L, u_queue_gate.u_icg_level_1/ENA -1.5 to 11.0 ps, hold near it 11.9 ps
    setup swap: after: 1 setup swaps of 1 tried, setup WNS 11.0 ps, 0 endpoints under 2.0 ps, hold WNS 1.5 ps

Rev B's final report (func mode, the flow's timing of the final extraction)::

    WC  setup WNS     11.0 ps, TNS        0.0 ps, hold WNS      6.7 ps
    BC  setup WNS    250.7 ps, TNS        0.0 ps, hold WNS      1.5 ps
    standard cells 70073 (10009.5 um2, without fill, decap and taps)

Rev B's project checks (``make eco-final-checks`` in the same make) pass but one: clock-pin slew 50.7 ps at TT,
utilization, SLVT share (310 cells, 0.44%), scan shift (17 chains), four-state, idle power (7.21%: 1.160 mW
idle, 16.093 mW full load), the hand-off views and the instance budget; ``eco_skew`` fails at SS by under
0.05 ps::

    clock_skew WC FAIL skew 80.0 ps (limit 80), 10882 flops, latency 697.4 to 777.4 ps, mean 732.7 ps, SPEF 6_final.spef
      earliest u_patrol_sweeper.entry_count[1][34]/CLK, latest u_dma_engine.request_ready/CLK
    clock_skew TC PASS skew 58.8 ps (limit 80), 10882 flops, latency 481.9 to 540.7 ps, mean 513.1 ps, SPEF 6_final.spef
    clock_skew BC PASS skew 57.2 ps (limit 80), 10882 flops, latency 359.3 to 416.6 ps, mean 387.7 ps, SPEF 6_final.spef

Rev A's final layout has the same earliest and latest registers at 696.0 and 774.0 ps (78.0 ps). The latest
register's clock path, read at SS on both final layouts, agrees to 0.2 ps down to ``clkbuf_0_core_clk_regs``
and then falls behind: +0.95 ps at that buffer's output, +2.8 ps at ``clkbuf_1_1_0_core_clk_regs`` and +3.1
ps at the register, with the same cells. Rev B's route laid 64 clock nets again (those with a wire on a new
cell's shape or at a checker's marker, ``clknet_3_7_0_core_clk_regs`` among them, and the leaves that the new
registers joined), and those nets and the new registers load the trunk; which of them moves it most was not
traced. Rev B keeps rev A's clock cells, and no stage of rev B levels the tree, so the miss stands in
signoff/pending (``eco_skew``), with 77.6 ps from the first rev B route of clean-1 as the best figure. Releasing
no clock net in the route (and moving a new cell off a clock wire instead) is the change that would hold the
trunk, and has not been tried.


Rev B's sign-off run on the second route (clean-1, 2026-12-28)
--------------------------------------------------------------

``signoff run signoff/rds_scanner_eco.toml -j 6 --record --out build/signoff/rds_scanner_eco`` (the command of
``make signoff-eco``, started by hand at 09:29 UTC with the clone at commit e39146d, beside the make's last
three project checks, since the make was to end on ``eco_skew``), ended at 10:09 UTC. Its verdict lines, as
printed::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 87 s
    PASS  size         2 of 2 items passed, 94 s
    PASS  structure    7 of 7 items passed, 112 s
    PASS  design       14 of 14 items passed, 211 s
    PASS  frozen       9 of 9 items passed, 292 s
    PASS  crossings    6 of 6 items passed, 313 s
    PASS  grid         7 of 7 items passed, 336 s
    PASS  parasitics   3 of 3 items passed, 414 s
    PASS  electrical   13 of 13 items passed, 415 s
    PASS  slack        36 of 36 items passed, 428 s
    PASS  corners      11 of 11 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 467 s
    PASS  lvs          7 of 7 items passed, 518 s
    PASS  bench        16 of 16 items passed, 524 s
    PASS  equiv        6 of 6 items passed, 534 s
    PASS  power        4 of 4 items passed, 798 s
    PASS  exceptions   3 of 3 items passed, 1182 s
    PASS  constrained  19 of 19 items passed, 1182 s
    PASS  clocks       16 of 16 items passed, 1183 s
    PASS  sdc          23 of 23 items passed, 1183 s
    PASS  ir           2 of 2 items passed, 1310 s
    PASS  routing      6 of 6 items passed, 1372 s
    PASS  macros       15 of 15 items passed, 1413 s
    PASS  gatesim      24 of 24 items passed, 1658 s
    PASS  mutants      2 of 2 items passed, 2238 s
    PASS  drc          3 of 3 items passed, 2277 s
    PASS  rtl          6 of 6 items passed, 2394 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rds_scanner_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` rewrote rev B's rows of runs/signoff.csv: setup +10.97 ps, hold +1.53 ps, power 98.91 mW,
600,565 um of wire. Its figures give hold +6.7 / +2.8 / +1.5 ps at SS / TT / FF in both modes, setup
+11.0 ps at SS in func mode, the port registers' skew 44.7 ps, clock skew 80.016 ps (which sign-off reports but
does not bound; the project's ``eco_skew`` bounds it at 80 and fails), router violations 0, DRC violations 0,
nets_rerouted 1,186 and 8 cells resized (the swaps).

Rev B's start: rev A's final layout
-----------------------------------

Rev B started from rev A's repaired route (5_route.odb), which lacks rev A's nine same-outline swaps (six hold
buffers to delay cells, two clock leaves and one scan flop to LVT); rev B's own swap stage then had to find
them again. Rev B now starts from rev A's final database (6_final.odb), the layout that rev A signs off with,
and sign-off's ``[frozen]`` table compares against it, so that every path that rev B keeps is rev A's as
signed off.

The patch's new links
---------------------

- A new register whose old link ran through a buffer that also feeds other logic used to move the
  successor's scan input alone, so that the link lost the buffer's delay (run eco-b16-9: -4.3 ps at FF at
  ``u_config_sync.status_held[16]/SI``). The successor now takes a copy of that buffer of its own, at its own
  place, counted in the budget.
- The patch loads both corners and judges every new scan input and every scan input that follows a new
  register at SS and FF on the global route's estimates; one under ``ECO_LINK_MARGIN`` (15 ps) takes a BUFx2
  in front of it, up to three, and is judged again. The margin is a first value: run eco-b16-9 gave 63.1 ps
  planned at SS against -4.3 ps routed at FF at the same pin, which mixes the corner with the estimate, and
  this patch logs each link's estimate at both corners so that the next routed run gives the estimate's own
  gap at FF.

Trial eco-held-1 ran the patch (commit of this record, 3 threads) on a stand-in start, clean-1's first
detailed route with its fill (5_3_fillcell.odb), since rev A's final layout of that run did not exist yet::

    instances: 339 added, 0 moved, 112 removed, of 69804 rev A standard cells (0.49% added or moved)
    incremental global route: 586 nets changed
    setup at SS on global-route estimates: WNS 60.9 ps, TNS 0.0 ps
    hold at SS and FF on global-route estimates over 38 scan inputs of the new links: worst 21.7 ps at u_ring_node.retry_double/SI
    link hold: 0 buffers added

The copy of the shared buffer is ``eco_cell_318`` (of ``hold20519``), and ``u_config_sync.status_held[16]/SI``
reads 62.2 ps there. On eco-b16-9 the same pin read 63.1 ps at SS on this estimate and -4.3 ps at FF routed,
so the estimate of a link's hold can be some 60 ps high, most of it the clock: the global route's estimate
puts the flops' clock 50 to 120 ps late, and not evenly (README, known weaknesses). A margin of 15 ps on that
estimate is therefore no guarantee; the hold repair on rev B's own extraction after the route is what closes
the links. The patch took 16 minutes, against about 8 before, with both corners loaded and the machine shared.

Hold on rev B's own wires (flow/eco_hold.tcl)
---------------------------------------------

After the route, rev B's chain extracts its wires and repairs hold on them at SS and FF together, as rev A's
post-route repair does: ``repair_timing -hold`` with a margin of 1 ps and setup kept 5 ps clear, the delay
cells legalised with every other cell locked, and only their nets routed again beside the held wires. The
margin stays under the +1.5 ps that rev A's final layout holds at FF on paths that rev B keeps, so that rev
A's paths are not buffered. The same-outline swaps follow as before.

In run clean-1 (rev B) the extraction of the held route read, with both corners in one session and each
corner reading the extraction for itself::

    eco hold before: WC setup 1.9 ps, hold 8.6 ps
    eco hold before: BC setup 241.4 ps, hold -7.5 ps
    [INFO RSZ-0046] Found 1 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco hold: 1 delay cells added
    eco hold: 2 nets to route again
    eco hold: 0 router markers

The one delay cell (``hold20769``, BUFx2) and its two nets routed clean beside the held wires. Rev B's swaps
then read hold at SS, TT and FF with the extraction of that route::

    hold swap: before: hold WNS 1.5 ps, 1 endpoints under 3.0 ps
    hold swap: round 1: g_lane[7].u_count_lane.data_value[50]/SI (1.5 ps) has no buffer or clock leaf to swap
    hold swap: after: 1 swaps, 1 of them for slew (0 buffers refused for their pins, 0 for setup), hold WNS 1.5 ps, 1 endpoints under 3.0 ps, 0 slew pins left

and rev B's final report (func mode, the flow's own timing of the final extraction) gives setup +1.9 ps at SS
and hold +1.5 ps at FF, 70,073 standard cells. The worst hold is rev A's own figure at a rev A scan input:
rev A's final layout also holds +1.5 ps at FF.

Rev A against rev B
-------------------

``make compare-revisions`` times both final layouts at every endpoint, setup at SS and hold at FF in both
modes, each in a session of its own, and compares them at the endpoints whose paths rev B leaves as rev A
laid them: no cell of the path is new, neither register's clock leaf was routed again, and no net of the path
was (scripts/revision_slack.tcl, scripts/compare_revisions.tcl).

On clean-1 the rev A sessions ran through make (03:01 UTC, commit fb2d093). The rev B sessions ran by hand
with the same script and settings, after two slips: the first make of them ran for half an hour on a
dictionary that the script turned into a list for every path (fixed in commit 829d76a), and its second start
made rev B's route start again (runs/make_signoff_1.rst), whose first pass overwrote the route's list of the
nets it routed. The nets routed again were therefore taken from the wires themselves: a digest of every signal
net's wire shapes in both final databases gives 1,041 nets of rev B whose wire differs from rev A's or is new,
69,895 whose wire is rev A's, shape for shape, and 112 rev A nets gone (the route had laid 1,121 nets again, so
80 of them came out as rev A had them). With that list::

    compare WC_func: 24390 endpoints in both, 20959 on rev A's layout: largest change +49.37 ps at g_lane[7].u_count_lane.g_ram.u_count_ram.write_data[53]/SI, mean -0.043 ps, 3928 moved by more than 1 ps; worst 20.53 ps on rev A, 20.20 ps on rev B
    compare WC_shift: 553 endpoints in both, 163 on rev A's layout: largest change -2.48 ps at floor[4]/SI, mean -0.087 ps, 6 moved by more than 1 ps; worst 840.80 ps on rev A, 842.05 ps on rev B
    compare BC_func: 24382 endpoints in both, 22388 on rev A's layout: largest change +26.31 ps at g_lane[1].u_count_lane.op_retry_sum[3]/D, mean -0.007 ps, 934 moved by more than 1 ps; worst 1.53 ps on rev A, 1.53 ps on rev B
    compare BC_shift: 545 endpoints in both, 319 on rev A's layout: largest change +3.26 ps at u_config_sync.sweep_toggle_seen/D, mean -0.072 ps, 12 moved by more than 1 ps; worst 15.45 ps on rev A, 15.31 ps on rev B

At the endpoints whose paths rev B kept, the worst hold at FF is the same 1.53 ps on both layouts, and the
mean change is under 0.1 ps in each case. They do not all agree within the extraction's noise, though: at SS
in func mode 3,928 of 20,959 moved by more than 1 ps, one by +49.4 ps, and at FF 934 of 22,388, one by +26.3
ps. Those paths keep their cells and wires; what the comparison does not hold fixed is the clock above the
leaves (a leaf that gained a register loads its driver and the tree above it) and the coupling to a neighbour
that was routed again. Which of the two moves them was not traced.

The comparison on rev B's second route (clean-1, 2026-12-28)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The largest setup change of the first comparison, +49.4 ps at
``g_lane[7].u_count_lane.g_ram.u_count_ram.write_data[53]/SI``, was traced: its launching register,
``write_data[51]``, had been swapped from RVT to LVT by rev B's slew swap (its clock-to-output fell from 196.6
to 152.7 ps), while the comparison counted a path as rev A's whenever its cells' names were rev A's. The
comparison (scripts/revision_slack.tcl, commit 7857c9c) now also holds each cell's master to rev A's, so a
swapped cell makes its paths another layout. The clock above the leaves is not held fixed by it: on this
route the latest register's clock arrives 3.1 ps later at SS than on rev A (above).

With the route's own lists of the nets that it laid again (eco_route_nets.txt, eco_hold_nets.txt,
eco_hold_route_nets.txt), rev A's sessions again by hand at commit 7857c9c and rev B's by hand beside rev B's
sign-off run (both with the Makefile's command lines, since the clone's make was running rev B's chain)::

    compare WC_func: 24390 endpoints in both, 20798 on rev A's layout: largest change -30.82 ps at g_lane[0].u_count_lane.issue_weight[1]/D, mean -0.212 ps, 4895 moved by more than 1 ps; worst 20.53 ps on rev A, 17.45 ps on rev B
    compare WC_shift: 553 endpoints in both, 177 on rev A's layout: largest change +6.70 ps at u_config_sync.settle_count[4]/D, mean -0.286 ps, 38 moved by more than 1 ps; worst 840.80 ps on rev A, 842.25 ps on rev B
    compare BC_func: 24382 endpoints in both, 22329 on rev A's layout: largest change +26.32 ps at g_lane[1].u_count_lane.op_retry_sum[3]/D, mean +0.040 ps, 1180 moved by more than 1 ps; worst 1.53 ps on rev A, 1.53 ps on rev B
    compare BC_shift: 545 endpoints in both, 349 on rev A's layout: largest change +3.27 ps at u_config_sync.sweep_toggle_seen/D, mean -0.111 ps, 37 moved by more than 1 ps; worst 15.45 ps on rev A, 15.32 ps on rev B

At the endpoints whose paths rev B kept, the worst hold at FF is 1.53 ps on both layouts and the mean change
is under 0.3 ps in every case; setup at SS lost 0.2 ps on average and up to 30.8 ps at one endpoint, and 4,895
of 20,798 moved by more than 1 ps, more than on the first route (3,928), as the trunk's later arrival would
move them. So the kept paths do not agree within the extraction's noise: their cells and wires are rev A's,
but their clocks are not. The endpoints with the largest changes other than the traced one were not traced.

The comparison on run clean-2 (2026-12-29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j4 compare-revisions`` in run clean-2's clone after its make had ended, on clean-2's two final layouts
(rev B's route with the keep-out beside held clock wires) and the route's own lists of the nets that it laid
again. Its first run (03:43 to 03:48 UTC, scripts of commit dea7b0f) gave +26.3 ps of hold at FF at
``g_lane[1].u_count_lane.op_retry_sum[3]/D``, the same endpoint and figure as on clean-1's two routes. Traced
with scripts/endpoint_path.tcl (the worst path to one pin, clock expanded, each net's capacitance), it
compared two different paths: rev A's worst hold path to that pin starts at ``issue_weight[3]`` and runs
through a net that the retry ECO gave a new load (so rev B changed it), and rev B's worst path is another,
from ``op_retry_sum[3]`` to itself, all of whose cells and nets are rev A's. The comparison had judged only
rev B's path. From commit 6099009 on, it also holds the worst path of both revisions to be the same pins
(scripts/revision_slack.tcl writes each path's pins, scripts/compare_revisions.tcl compares only endpoints
with the same worst path and counts the others apart, and fails on a line without its path, as it did on the
first run's files), and make keeps rev A's files. Run again (03:50 to 03:54 UTC)::

    compare WC_func: 24390 endpoints in both, 20573 on rev A's layout with the same worst path (207 more whose worst path in rev A is another): largest change -31.58 ps at g_lane[0].u_count_lane.issue_weight[1]/D, mean -0.223 ps, 3416 moved by more than 1 ps; worst 20.53 ps on rev A, 17.09 ps on rev B
    compare WC_shift: 553 endpoints in both, 176 on rev A's layout with the same worst path (1 more whose worst path in rev A is another): largest change -3.84 ps at floor[4]/SI, mean -0.065 ps, 23 moved by more than 1 ps; worst 840.80 ps on rev A, 842.36 ps on rev B
    compare BC_func: 24382 endpoints in both, 22238 on rev A's layout with the same worst path (84 more whose worst path in rev A is another): largest change +13.38 ps at _90747_/ENA, mean +0.024 ps, 654 moved by more than 1 ps; worst 1.53 ps on rev A, 1.53 ps on rev B
    compare BC_shift: 545 endpoints in both, 347 on rev A's layout with the same worst path (1 more whose worst path in rev A is another): largest change -2.29 ps at ring_config[74]/SI, mean -0.104 ps, 47 moved by more than 1 ps; worst 15.45 ps on rev A, 15.42 ps on rev B

Of the 20,573 kept paths at SS in func mode, 17,157 moved by at most 1 ps, 2,483 by 1 to 3 ps, 915 by 3 to
10 ps and 18 by more; at FF, 21,584 of 22,238 by at most 1 ps, 601 by 1 to 3 ps, 52 by 3 to 10 ps and one by
more. The worst slack over them is the same on both layouts at FF (1.53 ps) and 3.4 ps lower on rev B at SS
(17.09 against 20.53 ps). The three largest changes were traced with scripts/endpoint_path.tcl on both final
layouts and scripts/spef_compare.py on both extractions. In each, the clock paths of both registers agree
within 0.2 ps, and one net of the data path, which kept every wire of rev A, changed its capacitance through
a neighbour that rev B's route laid (listed in the route's eco_route_nets.txt):

- ``g_lane[0].u_count_lane.issue_weight[1]/D``, setup at SS, -31.6 ps (181.3 to 149.8 ps): the last net,
  ``u_bank_arbiter.g_bank[0].next_weight[1]``, 10.50 to 14.43 fF, of it +4.78 fF of coupling to net9569,
  which the route laid again; its driver, an OAI21x1, goes from 157 to 202 ps of slew.
- ``u_epoch_store.g_store[0].issue_slot[3]/D``, setup at SS, +18.7 ps (the same at the three other stores):
  the first net, ``_09800_``, 7.35 to 5.43 fF, -3.31 fF of coupling to ``_38233_``, which the route laid
  again away from it.
- ``_90747_/ENA``, hold at FF, +13.4 ps (184.4 to 197.8 ps): ``_43583_``, 6.56 to 10.82 fF, +6.71 fF of
  coupling to ``eco_net_341``, a net of the patch, and -1.68 fF to net10533, laid again.

So the paths that rev B kept agree with rev A within 1 ps at 83% (SS) and 97% (FF) of their endpoints; the
rest move with the coupling to the nets that rev B laid beside or away from them, by up to 31.6 ps at SS on a
path with 150 ps of slack. The other moved endpoints were not traced one by one.

Cause of rev B's skew miss (clean-1, second rev B route)
--------------------------------------------------------

Read on 2026-12-28 from clean-1's final extractions of both revisions (6_final.spef of rev A's final layout and
of rev B's second route) with scripts/spef_compare.py, and from rev B's final database by an OpenROAD session
that lists the wires of two nets within 0.2 um of each other.

The trunk nets of core_clk_regs kept every wire of rev A: of the 67 clock nets that rev B's route laid again,
19 are the leaves that the new registers joined (the patch took their wires) and 48 were released for a
wire on or beside a new cell or at a marker (12 of them in the later passes); none of the 22 nets on the
clock path of the latest register (u_dma_engine.request_ready, from core_clk through the levelling chain
delaybuf_228 to delaybuf_241 and the trunk down to its leaf) is among them. The trunk's wires gained capacitance from their neighbours
instead::

    clknet_0_core_clk_regs        8.613 fF -> 9.788 fF  +1.175  (coupling to net9085 +1.439 fF)
    clknet_1_1_0_core_clk_regs    7.908 fF -> 8.510 fF  +0.602  (coupling to clknet_4_3_0_ring_clk_regs +0.301,
                                                                 ring_config[64] +0.249, net10615 +0.181)
    clknet_1_0_0_core_clk_regs    8.048 fF -> 8.299 fF  +0.251  (coupling to net10087 +0.350)

net9085 is a signal net that the patch did not change; the router's check of pass 3 named it and pass 4 laid
it again, on the M5 tracks on both sides of the trunk's M5 wire for about 14 um in all. clknet_4_3_0_ring_clk_regs
and ring_config[64] were laid again in pass 1 and now run on the M4 track next to clknet_1_1_0_core_clk_regs
for about 3 um. These are the two buffers whose output the latest register's clock path lost 0.95 and 1.85 ps
at (above), so the miss comes from neighbours that the route laid beside the held trunk, not from clock nets
that it laid again.

Figures from ``scripts/spef_compare.py <rev A 6_final.spef> <rev B 6_final.spef> --nets 'core_clk_regs$'``; the
tracks from the wire listing. Rev B's 6_final.spef and its route's 5_2_eco.spef give the same skew (80.0 / 58.8
/ 57.2 ps, ``scripts/clock_skew.tcl`` on each), so the hold repair, swaps and fill after the route add nothing to
the miss.

The clock keep-out (trials keepout-1 and keepout-2)
---------------------------------------------------

Holding the clock nets alone would not have helped, since the trunk kept its wires; the wires laid beside it
did the harm. flow/held_route.tcl now lays a routing obstruction along every held clock wire on M4 and above
(``ECO_CLOCK_KEEPOUT = 4``; the clock routes on M4 to M7), on the wire's own layer and grown on every side by
one pitch less half the layer's width, so that the track next to a held clock wire stays free of the wires
that the route lays and the second track stays usable; the obstructions go before the pass's database is
written, so the checker and every later stage see none. Clock wires within a macro's outline grown by 1 um
keep none, since the SRAMs' pins sit on M4 beside their clock pin. Below M4 the leaves reach the flops' pins
and the new cells, and a keep-out there would block the pins that the route has to reach.

Trial keepout-1 ran the held route of commit 7f97e13's scripts (less the early return for a level of 0, which
does not act at level 4; at most six passes) on a copy of clean-1's patched database
(5_1_eco.odb, the input of the morning's route) at 8 threads, in a folder of its own beside clean-1's make
signoff, from 14:56 to 17:07 UTC. Each pass laid 6,479 to 6,701 obstructions along 1,581 to 1,627 held clock
nets::

    nets routed 1148 (593 changed, 407 held nets in the new cells, 0 more named, 148 at markers of earlier passes), nets that kept every wire 69777
    pass 1: 1000 nets routed, 69925 held, 6 router markers, 38.4 min
    pass 2: 135 nets routed, 70790 held, 1 router markers, 18.6 min
    pass 3: 17 nets routed, 70908 held, 0 router markers, 5.5 min
    check of pass 3: 73 markers, 9.0 min
    pass 4: 92 nets routed, 70833 held, 0 router markers, 24.4 min
    check of pass 4: 6 markers, 9.9 min
    pass 5: 6 nets routed, 70919 held, 0 router markers, 4.0 min
    check of pass 5: 2 markers, 7.9 min
    pass 6: 4 nets routed, 70921 held, 0 router markers, 4.5 min
    check of pass 6: 0 markers, 8.2 min
    detailed route and checks 130.5 min
    checks: all passed

The route's extraction (flow/extract.tcl) and ``scripts/clock_skew.tcl`` on it::

    clock_skew WC PASS skew 78.6 ps (limit 80), 10882 flops, latency 696.0 to 774.6 ps, mean 730.6 ps, SPEF 5_2_eco.spef
    clock_skew TC PASS skew 58.7 ps (limit 80), 10882 flops, latency 480.9 to 539.5 ps, mean 511.7 ps, SPEF 5_2_eco.spef
    clock_skew BC PASS skew 57.1 ps (limit 80), 10882 flops, latency 358.5 to 415.6 ps, mean 386.7 ps, SPEF 5_2_eco.spef

The latest register is the same (774.6 ps, against 774.0 on rev A's final layout and 777.4 without the
keep-out), and the trunk's capacitance against rev A's: clknet_0_core_clk_regs +0.093 fF (was +1.175),
clknet_1_1_0_core_clk_regs +0.195 fF (was +0.602). A leaf below M4 still gained: clknet_4_1__leaf_core_clk_regs
+0.609 fF, +1.109 fF of it coupling to a new neighbour, g_lane[8].u_count_lane.issue_word[5]. The route took
130.5 min at 8 threads with a sign-off run beside it, against 95.4 min at 12 threads alone, and used all six
passes of the limit that stood then; the limit is now eight (``ECO_PASSES``).

Trial keepout-2 ran the same route as the make now runs it: commit 7f97e13's scripts as committed, at most
eight passes, 12 threads, on the same copy of clean-1's patched database, alone on the machine, from 17:13 to
18:50 UTC. It ended as keepout-1 did, pass for pass and check for check (1,148 nets routed, 69,777 kept every
wire, six passes and four checks, 0 router and 0 checker markers), in 92.6 min of route and checks, and its
extraction equals keepout-1's line for line below the SPEF's header (``diff`` of the two files without their
first four lines is empty), so the skew is the same: 78.6 / 58.7 / 57.1 ps at SS / TT / FF. At this route the
router's result did not depend on the thread count.

What the trials do not show: they stopped at the route, so rev B's hold repair, swaps, final layout, project
checks and sign-off run have not run with the keep-out, and rev B's recorded figures (runs/signoff.csv, the
README) remain those of the route without it. On the route without the keep-out, the route's extraction and
the final layout's gave the same skew, so the later stages are not expected to move it, but that has not been
run. The keep-out is the make's setting from commit 7f97e13 on, so the next ``make signoff`` routes rev B
again.
