Retry ECO (rev B)
=================

Rev B counts a retry read twice its page weight while RETRY_MODE bit 0 is set. Its design is in the
specification's section on the functional ECO, and the four faults that its review raised are rows 19 to 22
of the design review. Rev A's RTL, bench and scripts are unchanged; rev B is eco/rtl.patch and
eco/bench.patch applied to a copy (``make revb-src``).

Function
--------

``signoff run signoff/rds_scanner_eco.toml --only lock,design,bench,coverage,mutants`` on rev B's patched
sources (commit 36cdb68)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 124 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  mutants      2 of 2 items passed, 380 s
            note: survivor 106 (control): ../../var/cache/rds_build/revb/src/rtl/config_sync.sv:167: u_config_sync.taken_toggle inverted
    SIGNOFF PARTIAL rds_scanner_eco (not signed off): 5 passed

The surviving mutant is rev A's known one (the README's weaknesses). The bench runs every rev A run with
the bit clear, and ``test=both_reset +then=retry`` adds the directed retry runs (every mix of up to three
plain and retry reads, saturation and crossings reached only through the doubled weight, idle lanes, the
bit changed in mid-traffic and across resets). Seen to fail: rev A's RTL fails the retry run (570 errors),
and so do a lane wake taken from the capture enable, a lane wake one cycle late, and a crossing flag taken
from the sums (each a copy of rev B's RTL with that change, not committed).

Netlist ECO on route-b16-4
--------------------------

``make eco-synth`` gives rev B's netlist with rev A's own synthesis settings. flow/eco_patch.tcl matches its
registers, SRAM pins, ports and gate enables to rev A's by name and the nets between them by
random-simulation signatures, and copies in only the gates that have no match. On a copy of route-b16-4's routed database::

    eco: 417 s: cone copy: 327 cells added (19 registers), 111 cells removed
    eco: 419 s: chains before: 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 679, 680, 250
    eco: 495 s: chains after: 679, 683, 679, 681, 680, 680, 682, 682, 679, 680, 680, 680, 679, 679, 679, 680, 252
    eco: 498 s: instances: 338 added, 0 moved, 111 removed, of 69491 rev A standard cells (0.49% added or moved)
    eco: 503 s: incremental global route: 582 nets changed
    eco: 515 s: setup at SS on global-route estimates: WNS 30.2 ps, TNS 0.0 ps

``make check-eco`` passes on that database (0.49% against 2%, 21 macros unchanged, 19 new registers on
rev A's leaves and on chains), and fails on each spoilt copy of it: 2% of the cells and one more moved, a
new register on a clock net of its own, a new register off its chain, and an SRAM moved by a row. A trial
configuration of ``signoff run`` with ``--only frozen,equiv`` on the patched, unrouted database passed
equivalence (6 of 6) and frozen (9 of 9: 338 added, 111 removed, none moved or resized).

Before the patch buffered them, the capture flag that wakes the lane gates drove 22 loads at 1,014 ps of
slew and the lane gate enables missed setup by 296.6 ps; nets that feed more than four new cells over more
than 40 um now get buffers of their own (11).

Netlist ECO on route-b16-5 (run eco-b16-5)
------------------------------------------

``make eco`` on route-b16-5's routed database (ECO of commit 77ac36e). The first try stopped in the cone
copy: the late-enable move had turned four lane gates (lanes 2, 7, 10, 13) and the gates of the epoch
store and the candidate queue into ``NAME_level_N`` clones, so the SRAMs behind them looked changed and the
copy walked up to a clock gate::

    Error: eco_patch.tcl: rev B net g_lane\[10\].lane_clk comes from the clock gate g_lane\[10\].u_lane_gate.u_icg

A clone now takes its gate's simulation source (flow/eco_logic.tcl), and every clone of a gate whose enable
changes takes the new enable, also where only SRAMs or other gates sit behind it. The second try::

    eco: 62 s: compared 13270 register, SRAM and port inputs: 378 differ, 19 registers are new
    eco: 363 s: cone copy: 327 cells added (19 registers), 112 cells removed
    eco: 433 s: chains after: 679, 683, 679, 681, 680, 680, 682, 682, 679, 680, 680, 680, 679, 679, 679, 680, 252
    eco: 435 s: instances: 338 added, 0 moved, 112 removed, of 69804 rev A standard cells (0.48% added or moved)
    eco: 440 s: incremental global route: 583 nets changed
    eco: 446 s: setup at SS on global-route estimates: WNS 12.9 ps, TNS 0.0 ps

``make check-eco`` on the patched database (5_1_eco.odb)::

    eco_budget: 338 added, 0 moved, 112 removed, of 69804 rev A standard cells: 0.48% added or moved (limit 2.0%)
    eco_budget: 21 macros of rev A compared
    eco_budget: 19 new registers
    eco_budget: PASS

``make check-eco-cases`` passes on the same database: the check fails on each of its four spoilt copies.

Detailed route
--------------

The detailed route of the changed nets (flow/eco_route.tcl, 11 threads) stopped 20 minutes into its first
iteration on a pin of a net that the ECO had not touched, the same pin on which rev A's post-route repair
had stopped (runs/route_b16_5.rst)::

    Completing 80% with 3339 violations.
    [ERROR DRT-1231] Pin g_lane\[5\].u_count_lane.op_wdata\[59\]/SE does not have access point
    eco route: attempt 1 stopped at g_lane\[5\].u_count_lane.op_wdata\[59\]/SE, whose net net11044 is routed again

The second attempt started from the first one's 3,339 markers and had 4,857 at 40% of its first iteration.
That run was stopped by make's own memory guard when rev A's sign-off run took memory beside it, and a
second run (8 threads) reached the same two points at the same counts, after which it was stopped so that
rev A's sign-off and release runs could finish within the session. Rev B therefore has no routed database,
no final layout, views or sign-off run. Routing beside the kept wires of a routed route-b16-5 database
starts thousands of markers over the whole die in a fresh session, as rev A's post-route repair showed, and
that cause has not been found.

Rev B on repair-b16-8 (run eco-b16-8)
-------------------------------------

``make eco-patch`` and ``make eco-route NUM_CORES=12`` on repair-b16-8's routed database, rev A's post-route
repair in the chain (flow of commit 16a9fdb, which also changed rev B's route). The patch found what it had
found on route-b16-5::

    eco: 476 s: instances: 338 added, 0 moved, 112 removed, of 69845 rev A standard cells (0.48% added or moved)
    eco: 480 s: incremental global route: 583 nets changed
    eco: 490 s: setup at SS on global-route estimates: WNS 7.1 ps, TNS 0.0 ps

The detailed route now destroys every signal wire before the router's pin access and routes all nets along
their guides (the cause is in runs/repair_b16_8.rst, run drt-session-1): the ECO's nets along their new
guides, the others along the guides that rev A's routed layout followed. It no longer stops on DRT-1231 and
ended clean after 1 h 31 min at 12 threads (peak 30.1 GB)::

    iteration    0       1       2       3     4     5     6
    markers      21,358  2,489   1,550   20    1     1     0

    eco route: 70340 signal nets routed again along their guides
    router markers 0

So rev B's routing is not rev A's routing with the changed nets added, as the ECO's plan had it, but a
reroute of every net along rev A's guides; the requirements freeze macros, pins, clock tree and power
grid, not the signal wires, and sign-off's frozen check below judges what they freeze.

Not run on route-b16-5
----------------------

Rev B's detailed route on route-b16-5 did not finish, so its fill, GDS, project checks, views and sign-off
were never run on that database; they ran on repair-b16-8 below.

Final layout of eco-b16-8
-------------------------

The same swap stage as rev A's (flow/hold_swap.tcl, with rev B's clock cells left as they are, since the
ECO keeps rev A's clock tree) found far more than rev A's::

    hold swap: before: hold WNS -41.7 ps, 24 endpoints under 3.0 ps
    hold swap: round 1: g_lane[0].u_count_lane.retry_double/SI (-41.7 ps) has no buffer or clock leaf to swap
    hold swap: round 1: g_lane[13].u_count_lane.g_ram.u_count_ram.write_data[31]/SI (-18.5 ps) has no buffer or clock leaf to swap
    hold swap: round 1: u_config_sync.config_held[82]/SI (-17.4 ps) has no buffer or clock leaf to swap
    hold swap: round 1: g_lane[15].u_count_lane.lane_retry_double/SI (-12.0 ps) has no buffer or clock leaf to swap
    ...
    hold swap: after: 13 swaps, 2 of them for slew (12 buffers refused for their pins, 0 for setup), hold WNS -41.7 ps, 13 endpoints under 3.0 ps, 0 slew pins left

The misses sit at the scan inputs of the new registers and of the registers after them in their chains:
the patch stitches each new register into a chain by location but buffers no scan link for hold, and
nothing in the ECO's chain repairs hold before the route. ``make final`` then read, in func mode::

    WC  setup WNS    -20.4 ps, TNS      -92.3 ps, hold WNS    -41.7 ps
    BC  setup WNS    241.8 ps, TNS        0.0 ps, hold WNS    -21.1 ps

Setup misses at lane clock-gate enables (worst ``g_lane[8].u_lane_gate.u_icg`` ENA, from core_reset_n),
which the patch's estimate put at +7.1 ps before the reroute.

Project checks (``make eco-final-checks``, commit 2d08a1e): skew 79.5 / 57.9 / 56.3 ps at SS / TT / FF
(port registers 45.2 ps from their mean at SS), clock-pin slew 51.0 ps at TT, utilization, SLVT share (0.44%),
scan shift, four-state, idle power (7.20%: 1.158 mW idle, 16.082 mW full load at TT), views and the
instance budget all pass::

    eco_budget: 338 added, 0 moved, 112 removed, of 69845 rev A standard cells: 0.48% added or moved (limit 2.0%)
    eco_budget: 21 macros of rev A compared
    eco_budget: 19 new registers
    eco_budget: PASS

Rev B's whole sign-off run
--------------------------

``signoff run signoff/rds_scanner_eco.toml -j 3`` (no ``--record``), started at 05:35 UTC beside rev A's
sign-off and release runs, had not ended when this record was written: drc, mutants and rtl were still
running, so no verdict is given here. The groups that had ended::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 68 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 120 s
    PASS  frozen       9 of 9 items passed, 258 s
    PASS  lvs          7 of 7 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 548 s
    PASS  crossings    6 of 6 items passed, 673 s
    PASS  parasitics   3 of 3 items passed, 809 s
    FAIL  electrical   12 of 13 items passed, 809 s
    OPEN  slack        29 of 36 items passed, 813 s
    PASS  corners      11 of 11 items passed, 813 s
    PASS  grid         7 of 7 items passed, 838 s
    PASS  routing      6 of 6 items passed, 1357 s
    PASS  coverage     3 of 3 items passed, 1476 s
    PASS  bench        16 of 16 items passed, 1674 s
    PASS  macros       15 of 15 items passed, 1692 s
    PASS  power        4 of 4 items passed, 1837 s
    PASS  ir           2 of 2 items passed, 2253 s
    PASS  exceptions   3 of 3 items passed, 2522 s
    PASS  constrained  19 of 19 items passed, 2522 s
    PASS  clocks       16 of 16 items passed, 2522 s
    PASS  sdc          23 of 23 items passed, 2523 s
    PASS  gatesim      24 of 24 items passed, 3492 s

Electrical failed on ``port_buffers``: the ECO's gate eco_cell_289 (AO21x1) takes the net of the input port
ring_in_data[0] beside rev A's input buffer input445, instead of that buffer's output; slew and capacitance
pass at every corner. Slack is open with the misses of the flow's report: setup -20.4 ps at SS in func
(6 endpoints), hold -41.7 / -27.2 / -21.1 ps at SS / TT / FF (up to 9 endpoints). Frozen (pins, pin order,
outline, clock tree, grid layers), LVS, IR drop (1.64% on VSS, 1.22% on VDD), clocks, the bench and the gate-level runs pass.

Next, in the ECO's patch before its route: buffer the new registers' scan links for hold, repair the lane
clock-gate enable paths with margin on the global-route estimate, and connect new gates to the outputs of
rev A's input buffers; then one more detailed route (about 1.5 h).

Rev B on repair-b16-8 again (run eco-b16-9)
-------------------------------------------

The patch of commit 0788223 mends the three causes that eco-b16-8's final layout showed, before the route:

- Hold at the new scan inputs: each new register now follows, in its chain, the rev A register whose clock
  leaf it takes, and the old link's first element (with any hold buffers) moves behind it. eco-b16-8 had put
  each after the nearest chain flop of its clock, whose leaf could be 120 ps earlier
  (``g_lane[0].u_count_lane.retry_double`` after a write-data register of lane 13's gated RAM clock).
- Setup at the lane clock-gate enables: the new AND2 of the capture term met the synchronised reset, the
  latest input of the enable's AND4 tree (1,302 ps at SS against 900 to 960 ps for the lane's other terms).
  A new AND2 (OR2) cell that feeds an AND (OR) group of a rev A gate, where its rev A net is the group's
  latest input by more than 30 ps and its output has less than 100 ps of setup slack on placement
  estimates, now moves to the group's earliest input; the gate's function is unchanged.
- The port net of ring_in_data[0]: a new load of an input port's net moves to the output of the port's rev A
  buffer.

``make eco-patch NUM_CORES=4`` on repair-b16-8's routed database::

    eco: 417 s: input buffer: eco_cell_289/A1 from ring_in_data[0] through input445
    eco: 420 s: chains after: 680, 682, 679, 681, 681, 679, 682, 682, 679, 680, 680, 680, 679, 679, 679, 680, 252
    eco: 436 s: late input: eco_cell_190 moves from _90698_/C to _90698_/A (net10276 at 1318.0 ps, _01307_ at 976.2 ps; slack was 36.0 ps)
    eco: 436 s: late input: eco_cell_193 moves from _90680_/D to _90680_/C (net10282 at 1337.7 ps, _01394_ at 992.6 ps; slack was -7.3 ps)
    eco: 437 s: late inputs: 7 new two-input cells moved to their gate's earliest input
    eco: 440 s: instances: 338 added, 0 moved, 112 removed, of 69845 rev A standard cells (0.48% added or moved)
    eco: 450 s: setup at SS on global-route estimates: WNS 55.1 ps, TNS 0.0 ps
    eco: 450 s: worst setup slack through a new cell: 55.1 ps at eco_cell_196/Y
    eco: 450 s: hold at SS on global-route estimates over 38 scan inputs of the new links: worst 63.1 ps at u_ring_node.retry_double/SI

The 19 other "input buffer" lines of the log move the new registers' scan enables, which the chain step
then takes from their neighbours' scan-enable nets, as before. ``make check-eco`` on the patched database
passes (0.48%, 21 macros, 17 chains, 19 new registers), and a trial configuration of ``signoff run`` with
``--only equiv,frozen`` on it (rev B's configuration with the patched database in place of the final one)
passed equivalence (6 of 6) and frozen (9 of 9).

``make eco-route NUM_CORES=12`` then laid every signal net again along its guides, as for eco-b16-8, and
ended clean after 1 h 36 min (peak 30.4 GB)::

    iteration    0       1       2       3     4     5     6
    markers      21,083  2,601   1,622   27    3     3     0

    eco route: 70332 signal nets routed again along their guides
    router markers 0

Final layout of eco-b16-9
-------------------------

``make eco-final-checks NUM_CORES=12``. The swap stage now starts from 13 endpoints under its 3 ps margin
instead of 24, and the worst is a rev A link::

    hold swap: before: hold WNS -6.6 ps, 13 endpoints under 3.0 ps
    hold swap: round 1: g_lane[2].u_count_lane.g_ram.u_count_ram.write_address[6]/SI (-6.6 ps) has no buffer or clock leaf to swap
    hold swap: round 1: u_config_sync.status_held[16]/SI (-4.3 ps) has no buffer or clock leaf to swap
    ...
    hold swap: after: 11 swaps, 2 of them for slew (6 buffers refused for their pins, 0 for setup), hold WNS -6.6 ps, 4 endpoints under 3.0 ps, 0 slew pins left

The flow's final report (func mode)::

    WC  setup WNS      8.9 ps, TNS        0.0 ps, hold WNS      0.7 ps
    BC  setup WNS    244.4 ps, TNS        0.0 ps, hold WNS     -6.6 ps

Setup is met: the lane gates' enables keep rev A's path (eco-b16-8: -20.4 ps). Hold misses at two scan
inputs at FF:

- ``g_lane[2].u_count_lane.g_ram.u_count_ram.write_address[6]/SI`` (-6.6 ps): a rev A link, from
  ``g_lane[6].u_count_lane.issue_retry`` with no cell between, whose capture clock comes 62 ps after the
  launch clock (lane 2's gated tree against lane 6's). Rev A's own route left it met; rev B's route lays
  every rev A net again, its clock nets too, which moved it by a few ps.
- ``u_config_sync.status_held[16]/SI`` (-4.3 ps): behind the new register
  ``g_lane[0].u_count_lane.retry_double``. Rev A's link after ``cfg_epoch[7]`` ran through a buffer that
  also feeds other logic, so the buffer stayed and the successor's scan input itself moved behind the new
  register, without the buffer's delay.

Neither path has a buffer for the swaps, the clock tree is frozen, and nothing in rev B's chain inserts a
hold buffer after its route.

The same three scan inputs on rev A's final layout (repair-b16-8), read at FF in func mode with its own
extraction: ``write_address[6]/SI`` +8.9 ps, ``threshold[25]/SI`` +2.6 ps and ``status_held[16]/SI``
+48.9 ps. Rev B's route of every net, its clock nets too, thus moved a rev A link by 15.5 ps; on rev A's
layout 70 scan inputs lie under 10 ps at FF and 400 under 15 ps. A patch that buffers every link within that
noise would take about as many cells again as the ECO itself; keeping rev A's clock wires in rev B's route,
as its clock tree is kept, would remove the clock's share of the noise, but a route beside kept wires
stopped on DRT-1231 before (run eco-b16-5). Neither was tried at this commit.

Project checks (``make eco-final-checks``, commit 0788223): skew 77.3 / 57.4 / 56.1 ps at SS / TT / FF (port
registers 43.7 ps from their mean at SS), clock-pin slew 50.6 ps at TT, utilization, SLVT share (0.44%, 310
cells), scan shift, four-state, idle power (7.20%: 1.158 mW idle, 16.089 mW full load at TT), views and the
instance budget.

Rev B's whole sign-off run (eco-b16-9)
--------------------------------------

``signoff run signoff/rds_scanner_eco.toml -j 8 --record --out build/signoff/rds_scanner_eco`` (the command
of ``make signoff-eco``, started beside ``make eco-final-checks`` once the final layout was written; commit
0788223 with signoff/pending's slack row renewed and its electrical row removed), 32 minutes::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    OPEN  slack        32 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  frozen       9 of 9 items passed
    PASS  crossings    6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       15 of 15 items passed
    PASS  bench        16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       16 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rds_scanner_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record

Slack is open on hold alone, in both modes::

    fail hold/func/TT: -0.000309 ns (at least 0), g_lane[9].u_count_lane.data_old[3]/QN to g_lane[0].u_count_lane.threshold[25]/SI; 1 of 24297 endpoints miss
    fail hold/func/FF: -0.006586 ns (at least 0), g_lane[6].u_count_lane.issue_retry/QN to g_lane[2].u_count_lane.g_ram.u_count_ram.write_address[6]/SI; 2 of 24297 endpoints miss, by 0.01091 ns in all

and the same in shift. Setup is +8.9 ps at SS; electrical passes (every port meets a buffer first), as do
frozen (9 of 9), equivalence, LVS, DRC (107 of 532 windows, no marker), IR drop (1.64% on VSS, 1.22% on VDD
at 98.9 mW), mutants (30 of 30, 19 of 20), the bench and the gate-level runs. The run wrote rev B's 20
figures into runs/signoff.csv (its record check is not applicable on the run that writes them).

Probe: rev B's route with rev A's clock wires kept (drt-clock-kept-1)
---------------------------------------------------------------------

Not part of the chain; a scratch script on eco-b16-9's patched database (5_1_eco.odb), 12 threads: every
signal wire destroyed as in flow/eco_route.tcl except those of the 4,438 clock nets, which keep rev A's wires
(the 19 leaf nets that the new registers join had theirs destroyed by the patch), then ``detailed_route``.
The router's pin access completed without DRT-1231, and iteration 0 ended with 23,954 markers (the full
reroute of eco-b16-9: 21,083) after 33 min, peak 27.0 GB. The probe was stopped there, so whether such a route
converges to 0 markers, and what it does to hold, is not known.
