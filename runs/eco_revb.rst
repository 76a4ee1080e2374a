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
