Post-route repair in the chain, and swaps on the routed layout (runs drt-session-1, repair-b16-8)
=================================================================================================

Rev A's post-route repair (clock levelling, slew, setup and hold on the extraction of the routed wires)
planned to close every miss of route-b16-5, but its routing had ended twice with 1,881 router markers
(runs/route_b16_5.rst). This record gives the cause, the change, the repair's first clean run and the swaps
that mend what its reroute left.

The cause: pin access with the wires kept (drt-session-1)
----------------------------------------------------------

route-b16-5's clean detailed route (5_2_route.odb, 0 markers) was read, unchanged, in a session of its own,
and given one detailed-route iteration (probe, flow of commit fab636c):

.. list-table::
   :header-rows: 1

   * - session
     - pin access
     - first iteration
   * - wires kept, 8 threads
     - 365 patterns, as the flow's own route
     - ``[ERROR DRT-1231] Pin g_lane\[5\].u_count_lane.op_wdata\[59\]/SE does not have access point``,
       the pin at which both repair runs and rev B's route had stopped; 704 markers at 30%, 1,587 at 80%
   * - every signal wire destroyed first, 12 threads
     - the same
     - 0, 0 and 4,629 markers at 10, 20 and 30% (stopped there), the counts of the flow's own first
       detailed route at the same points

With its wires kept, the routed layout is not routed again the way it was routed first, although nothing
changed: the router's pin access counts the wires it finds, and one scan-enable pin loses its only access
point. With the wires destroyed before the router's first call, the session repeats the first route. The
repair stage had routed its changed nets with the other wires kept and then, in the same session, every net
again; the router keeps its pin access through a session, so the full reroute inherited the faulty access,
which fits the 1,881 markers against the VDD and VSS rails at access vias. The second probe was stopped at
30% of its first iteration, so that it matched the first route further on was not shown by it; repair-b16-8
below routed the whole die that way to 0 markers.

The change (commit 16a9fdb): the repair stage and rev B's route destroy every signal wire before the
session's only detailed_route, and route every net along its guides with the flow's end iteration (64). The
untouched nets keep the guides that the routed layout followed. ``REPAIR_STEP`` is back at ``clock repair``,
so the repair is in the chain of ``make signoff`` again.

Post-route repair (repair-b16-8)
--------------------------------

``make route NUM_CORES=12`` on route-b16-5's detailed route (flow of commit 16a9fdb). The session planned what
the two earlier runs had planned::

    repair: window 745.5 to 807.5 ps, 23 leaves outside, 0 slow leaves buffered
    repair: 3 buffers taken out above late leaves, 3 late leaves moved up, 16 early leaves buffered, flops 745.9 to 810.5 ps expected
    repair repair after: 0 slew and 0 capacitance violations
    repair clock_repair: 45 cells new or resized
    repair: 93 nets changed
    repair: 70605 signal nets routed again along their guides
    repair clock_repair: 0 router markers

The detailed route took 1 h 33 min at 12 threads (peak 31.6 GB), and its markers fell as the first
route's had:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
   * - flow's first detailed route (route-b16-5)
     - 20,936
     - 2,466
     - 1,713
     - 50
     - 8, then 8 and 0
   * - repair-b16-8
     - 21,159
     - 2,564
     - 1,617
     - 31
     - 0

``make final`` on it, before any swap (flow's final report, its own extraction):

.. list-table::
   :header-rows: 1

   * - figure
     - route-b16-5 final
     - repair-b16-8 final, no swap
   * - setup WNS at SS, func
     - -0.5 ps (sign-off)
     - +7.2 ps (sign-off +7.2)
   * - hold WNS at FF
     - -6.1 ps (sign-off)
     - -2.7 ps at g_lane[0].u_count_lane.threshold[17]/SI (sign-off -2.7 ps, 2 endpoints)
   * - hold WNS at TT (sign-off)
     - met
     - -0.8 ps at g_lane[0].u_count_lane.threshold[25]/SI, 1 endpoint
   * - slew at SS (sign-off)
     - 32 pins over, worst 389.7 ps
     - 1 pin over, place9146/A 322.7 ps against 320
   * - core_clk skew, SS / TT / FF (``make check-skew``, limit 80 ps)
     - 130.2 / 98.4 / 78.7 ps
     - 78.0 / 58.6 / 57.1 ps
   * - port registers from their mean, SS (limit 55.6 ps)
     - 66.7 ps
     - 43.5 ps (sign-off clocks: 16 of 17 items pass, the 17th being the pending row itself)

The sign-off figures of the last column come from ``signoff run --only slack,electrical,clocks`` on this
final layout (-j 2, beside rev B's detailed route). The repair had planned +3.2 ps of hold at FF with a 3 ps
margin on the extraction before its reroute; the reroute of every net moved the two scan inputs by 5.9 ps.
The skew and port window are those that the repair planned (78.0 and 43.5 ps at SS): the levelling holds
through the full reroute, with 2 ps of margin at SS.

Swaps on the routed layout
--------------------------

A full reroute for two hold endpoints and one slew pin would cost another 1 h 33 min and move the figures
again. flow/hold_swap.tcl, a session of its own on the routed database and its extraction at SS, TT and FF
(each corner reading the SPEF for itself), instead chooses swaps that keep each cell's outline and land the
routed wires on the new cell's pins exactly as on the old one's (every via's M1 box compared on a 1 nm
raster, 18 nm from the new cell's other shapes), so that no wire changes; the final report's PRE hook applies
the list before the final database is written. It exchanges hold buffers on a failing path's data part
(BUFx2) for the delay cell of the same size (HB2xp67), moves a small clock leaf earlier by its driver's LVT
flavour where the path has no buffer, and gives a slow net's driver its LVT flavour.

A first session that read the SPEF once for both corners put FF hold at -6.5 ps against sign-off's -2.7 at
the same input; with the SPEF read for each corner it read -2.7 ps, as sign-off does, and the script now
reads it that way.

``make final`` (flow of commit 2d08a1e; the first swap script of commit ed3905a chose the same list)::

    hold swap: before: hold WNS -2.7 ps, 9 endpoints under 3.0 ps
    hold swap: round 1: g_lane[0].u_count_lane.threshold[17]/SI (-2.7 ps) takes HB2xp67_ASAP7_75t_R at hold12488, setup through it 789.3 ps
    hold swap: round 1: g_lane[0].u_count_lane.threshold[25]/SI (-0.8 ps): leaf driver clock_leaf_delay_buffer_1976 takes BUFx8_ASAP7_75t_L, leaf hold 2.6 ps
    hold swap: round 1: g_lane[0].u_count_lane.threshold[27]/SI (-0.1 ps) takes HB2xp67_ASAP7_75t_R at hold18004, setup through it 778.5 ps
    hold swap: round 1: g_lane[7].u_count_lane.data_value[50]/SI (1.5 ps) has no buffer or clock leaf to swap
    ...
    hold swap: slew at place9146/A: driver g_lane\[7\].u_count_lane.g_ram.u_count_ram.write_data\[6\] takes SDFHx1_ASAP7_75t_L, hold at its loads and inputs 24.8 ps
    hold swap: after: 9 swaps, 1 of them for slew (7 buffers refused for their pins, 0 for setup), hold WNS 1.5 ps, 2 endpoints under 3.0 ps, 0 slew pins left
    final: 9 cells swapped from .../5_route_swaps.txt

Six hold buffers became HB2xp67, two levelling buffers (each driving four or fewer registers) and one scan
flop became LVT. Seven buffers were refused because a via of theirs would not land on the new cell's pin as
before. The endpoint left at +1.5 ps (g_lane[7].u_count_lane.data_value[50]/SI, fed straight from a
flop) stays above 0 and under the 3 ps margin. The flow's final report then read, in func mode::

    WC  setup WNS      7.2 ps, TNS        0.0 ps, hold WNS      8.0 ps
    BC  setup WNS    250.8 ps, TNS        0.0 ps, hold WNS      1.5 ps

The swaps are checked by the router's geometry only as the script compares it (vias on pins, spacing to the
new cells' other M1 shapes); sign-off's DRC and LVS below judge the result.

Project checks on the final layout (``make final-checks``, commit 2d08a1e):

.. list-table::
   :header-rows: 1

   * - check
     - route-b16-5 final
     - repair-b16-8 final
   * - core_clk skew, SS / TT / FF (limit 80 ps)
     - 130.2 / 98.4 / 78.7 ps
     - 78.0 / 58.6 / 57.1 ps (pass)
   * - port registers from their mean, SS (limit 55.6 ps)
     - 66.7 ps
     - 43.5 ps
   * - clock-pin slew at TT (limit 60 ps)
     - 51.3 ps
     - 50.7 ps, at an SRAM clock pin
   * - idle over full-load standard-cell power (limit 15%)
     - 7.23%
     - 7.21% (1.156 mW idle, 16.020 mW full load at TT)
   * - utilization, SLVT share, scan shift, four-state, views
     - pass
     - pass (52.7% starting, 0.44% SLVT, 17 chains)

Sign-off's slack, electrical and clocks groups on this final layout (``signoff run --only
slack,electrical,clocks``, -j 2) passed every item but the pending rows that they had made stale, which then
left signoff/pending.

Whole sign-off run
------------------

``signoff run signoff/rds_scanner.toml -j 6 --record`` (the command of ``make signoff-reva``, run after
``make final-checks`` above, commit 2d08a1e; 36 minutes, beside rev B's finishing), which wrote
runs/signoff.csv::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed      (worst slew place9515/A 307.6 ps at SS, limit 320)
    PASS  slack        36 of 36 items passed      (setup +7.2 ps at SS, core_reset_n/QN to u_epoch_gate.u_icg_level_3/ENA;
                                                   hold +1.5 ps, least at FF)
    PASS  clocks       16 of 16 items passed      (port registers 43.5 ps from their mean at SS, limit 55.6;
                                                   clock-pin slew 33.3 ps at TT)
    PASS  ir           2 of 2 items passed        (1.64% on VSS, 1.22% on VDD at 98.8 mW)
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed        (258 rules on 107 of the die's 532 windows; 36,755 markers
                                                   of 16 stock rules not judged)
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF PASS rds_scanner: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``make final-checks`` passing (skew, clock-pin slew, utilization, SLVT share, scan shift, four-state,
idle power, views), rev A is signed off on this run. The sign-off run was started by hand with make's
command rather than through ``make signoff-reva``, whose recipe would have run the same project checks a
second time first. The DRC deck judges the windows that it samples, as on every earlier run; the
windows it did not draw were not checked.

Not run
-------

- ``signoff run --release`` on this layout (release 1.0 stays commit 77ac36e, doc/release.rst).
- One ``make signoff`` from a clean checkout: the stages ran in turn in this checkout's build folder, each
  from its stamp, and the chain's stages before the repair were those of route-b16-5.
