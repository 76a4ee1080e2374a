Third whole pass (route-b16-5)
==============================

route-b16-4 reached GRT with SIGNOFF OPEN. Its misses came from four causes, which this pass fixes in the
chain to GDS rather than by a repair apart from it: the clock tree was routed on other layers than its
estimate assumed, a few registers hung on leaf wires of over 100 um, clock gates near the root left their
enables short of time, and hold was repaired on estimates only. The power grid was strengthened in the same
rebuild, since a grid change restarts the flow at the floorplan. The RTL is unchanged (commit fb1bc69).

Power grid
----------

Sign-off read 2.47% of static drop on VSS (17.3 mV at 98.1 mW) and 1.79% on VDD. The drop map
(ir/VSS.voltage.csv of route-b16-4's sign-off run) peaks over the south row of count SRAMs, up to 45 um
south of the first VSS bump row, and the VDD peak sits at the north-east epoch SRAM. With the 10.8 um M9
pitch the VSS pads at x = 50 and 100 um each lay over a single strap. Making each layer ideal in turn in a
copy of sign-off's analysis (same power per instance, feed points and resistances, which reproduced 1.79%
and 2.47% exactly) gave:

.. list-table::
   :header-rows: 1

   * - layer made ideal
     - VSS drop
   * - none
     - 2.47%
   * - M9 and V8
     - 1.08%
   * - M8
     - 1.21%
   * - M8 and M9 together
     - 0.59%
   * - V5 to V7 stacks
     - 2.15%
   * - M1 to M4
     - 1.78%

The M8 and M9 mesh carries 13 of the 17.3 mV, and the eight-row M5-to-M8 stacks about 2 mV, so more cuts
would have gained little. The M9 straps now take the 5.4 um M5 pitch (1.6 um wide, 1.1 um apart) at an
offset of 2.3 um, which puts three straps of each net under every 16 um pad, and the bump feed points were
written again (180 for each net). In the same reproduction the drop fell to 1.22% (VDD) and 1.64% (VSS). The
grid below M8 is unchanged, so routing loses no track on M5 to M7. Doubling the M8 straps as well gave 1.17%
on VSS but cut 25% of the M6 tracks with its stacks, and was not taken. M9's spacing rule (1 um for edges
over 1 um long) holds at 1.1 um; the deck has no density rule on M9.

Clock tree
----------

Cause of the skew after routing. The tree is built and levelled on M5's resistance (19 ohm/um), and at the
clock tree's stage route-b16-4 read 62 ps of skew at SS. Global and detailed routing put the clock nets on
M2 to M7 like the signals, and most leaf wires went to M2 and M3 (46 and 36 ohm/um). The routed arrivals
then spread from 646 to 825 ps. The global route now keeps the clock nets on M4 to M7
(``set_routing_layers -clock``), whose resistance is that of M5 or lower, and its estimate, which counts
every via, decides whether detailed routing starts.

Far loads. The ungated registers of core_clk are few and spread over the die, so the tree builder gives them
16 leaves whose buffers sit at the centres of the tree's regions. The intake's six ready registers at the
west edge hung on ``clknet_4_1__leaf_core_clk_regs`` 122 um from its buffer at (76, 194), and their clock
pins reached 101 ps of slew at TT. After the build, loads more than 35 um from their leaf's buffer now get a
buffer of their own at their centre, fed from the net ahead of the leaf's buffer, with a repeater halfway on
runs over 80 um. Thirteen groups were moved, the longest 131 um.

Late enables. A gate near the root is clocked a subtree ahead of its registers: ``_90939_`` took its clock at
625 ps at SS while its registers took theirs near 850 ps, and with the gate's 70 ps setup its enable missed
by 200 ps on the built tree. Gates whose enable misses setup on the built tree, and whose clock output drives
only tree buffers, now move one level down: each such buffer becomes a clone of the gate with the same
enable, and the gate becomes a buffer. 53 gates moved. Moving a gate twice (cts-b16-6) made its enable net
drive up to 64 clones and worse (-91 ps), so a gate moves once.

Trials on route-b16-4's placement, before the rebuild:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - cts-b16-5
     - far loads buffered behind the leaf's buffer
     - the leaf levelling delayed the far groups with their leaf (three delay buffers ahead of the repeater),
       hold repair reached -128 ps at ``u_event_intake.skid_valid[4]/SI`` with 8,660 buffers; stopped
   * - cts-b16-6
     - far loads fed beside the leaf's buffer, late gates moved twice
     - enables -91 ps at twice-moved clones; stopped
   * - cts-b16-7
     - late gates moved once
     - tree stage: setup +8.3 ps, hold -20.2 ps (scan inputs), skew 62.5 ps at SS on placement estimates,
       port registers within 43.9 ps of their mean; at global route the levelling session stopped (below)

Levelling at global route. The post-route repair's clock step was first run in the global route's session,
on its estimate. Its changes stopped the following repair_design with EST-0104 (inconsistent parasitics
state) twice, with and without the global route's incremental mode around them, and the stage wrote no
database. The global route's own spread was 69.4 ps before any levelling, so the stage now only judges the
clock (spread of the late arrivals within 80 ps, clock-pin slew within 60 ps, both at SS) and leaves the
levelling to the post-route repair.

Post-route repair
-----------------

Hold at FF missed by 3.5 ps in sign-off although the flow had repaired it with a 15 ps margin, on
estimates. The repair now runs in make route on the extraction of the routed wires (flow/extract.tcl, vias
with the platform's resistance). On route-b16-4's routed database that extraction gave the worst hold at FF
as -3.459 ps at ``u_epoch_store.g_store[0].issue_word[1]/SI``, the endpoint and slack of sign-off's own
report, so the margins cover only the rerouted nets' change: 3 ps for hold and 5 ps for setup. A repair
that changes at most 500 nets reroutes only those, and falls back to routing every signal net along its
guides after a marker or a stop.

Detailed route and its repair
-----------------------------

Detailed routing (12 threads) ended with no marker. Its extraction then put the core_clk flops 50 to
120 ps earlier than the global route's estimate had (latency 667 to 798 ps at SS, midway arrivals, against
784 to 845), and not by the same amount everywhere: skew 130.2 ps at SS, port registers 66.7 ps from their
mean. The estimate's layer values, which came with the platform, do not follow the routed clock closely
enough to level on, so the post-route repair levels the leaves on the extraction. Its session read::

    repair clock_repair before: 1340 leaves, flops 712.5 to 843.9 ps at the slow corner, worst clock-pin slew 44.3 ps
    repair: window 745.5 to 807.5 ps, 23 leaves outside, 0 slow leaves buffered
    repair: leaf clock_reach_1_net takes its clock ahead of clkbuf_3_0_0_core_clk_regs (40.2 ps earlier)
    repair: leaf clock_reach_3_net takes its clock ahead of clkbuf_1_0_0_core_clk_regs (43.5 ps earlier)
    repair: leaf clock_reach_2_net takes its clock ahead of clkbuf_4_2__f_core_clk_regs (42.2 ps earlier)
    repair: 3 buffers taken out above late leaves, 3 late leaves moved up, 16 early leaves buffered, flops 745.9 to 810.5 ps expected

The three far-load leaves had come 9 to 36 ps after the window, one repeater later than their neighbours,
with no levelling buffer above them to take out. A first session without the move (stopped before its
route) would have left them there, so a late leaf with no removable buffer now takes its clock one tree
buffer earlier, never across a gate. The repair then took setup from -0.5 to +15.4 ps and hold from -7.1 to
+3.2 ps on the session's parasitics, and the 32 slew pins to none (one scan flop up a size).

The 93 changed nets were first routed beside the kept wires. That route stopped after its first iteration
on a pin that the repair had not touched (DRT-1231 at ``g_lane[5].u_count_lane.op_wdata[59]/SE``), and the
stage routed every signal net again along its guides, as it is written to. That route ended after its 15th
iteration with 1,881 markers, a count that had not changed since the ninth::

    [INFO DRT-0195] Start 15th optimization iteration.
    [INFO DRT-0199]   Number of violations = 1881.
    [INFO DRT-0198] Complete detail routing.
    repair clock_repair: 1881 router markers

The router keeps the last end iteration that it was given, and the partial route had been given 15, so the
full route never reached the later iterations that cleared the first detailed route (64 allowed). The
markers are 1,614 metal spacing, 148 shorts, 87 end-of-line keep-outs and 32 others, 1,651 of them on M1 and
M2, spread over the die, and 1,066 of them involve a clock net, mostly against the VDD and VSS rails. The
stage also wrote the database instead of failing. It now gives the full route the flow's own end iteration
and stops on any marker; neither change has been run yet. Without a clean route, route-b16-5 went no
further: no finishing, project checks or sign-off run.

Post-route repair, second run
-----------------------------

The stage ran again (``make route NUM_CORES=12``, flow of commit 59e0f33) with the flow's end iteration
(64) for its full route. The session planned what the first run had planned: window 745.5 to 807.5 ps at
SS, 23 leaves outside it, 3 buffers taken out above late leaves, 3 late leaves moved up, 16 early leaves
buffered, 13 hold endpoints repaired (-4.9 ps with the 3 ps margin, +3.2 ps after), no setup or slew
miss, 45 cells new or resized and 93 nets changed. The partial route of those nets stopped again in its
first iteration, 25 minutes in::

    [ERROR DRT-1231] Pin g_lane\[5\].u_count_lane.op_wdata\[59\]/SE does not have access point

and the full route then ran to the end in 1 h 22 min at 12 threads (31 GB)::

    iteration        0       1       2     ...   last
    markers     23,040   4,445   3,498     ...  1,881

It ended with 1,881 markers, the same count as the first run after 15 iterations: 1,614 metal spacing,
148 shorts, 87 end-of-line keep-outs, 15 end-of-line spacing, 14 cut spacing and 3 cut shorts, 1,328 of them
against the VDD or VSS rails, spread over the die. The stage failed on them as it should, and wrote no
database. The first detailed route of the same guides, from the global route's session, ended clean, so
the difference lies in routing again inside the repair's own session; its cause has not been found.

So that the chain reaches GDS, make now hands the clean detailed route on unchanged (``REPAIR_STEP =
none``), and the repair runs only when asked for (``REPAIR_STEP="clock repair"``). Rev A's final layout is
therefore the detailed route of this pass without the post-route levelling and repair, and its skew, port
window and hold figures are those of the detailed route.

Not run, and next
-----------------

- The cause of the repair session's non-converging route: the first detailed route and the full reroute
  differ in session (the flow's own detailed_route step against routed_repair.tcl), not in guides.
- A calibration of the global route's layer values against the extraction, so that the clock can be
  levelled before detailed routing; with that, the post-route levelling would have little left to do.
- Tearing up the nets of the pins that DRT-1231 names and routing again, as rev B's detailed route now
  does, instead of falling back to a full route.

Predicted and extracted skew
----------------------------

scripts/clock_skew.tcl at each corner, each in a session of its own, on each stage's parasitics:

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - SS
     - TT
     - FF
     - port registers from their mean, SS
   * - clock tree
     - placement estimate, M5
     - 62.5
     - 48.1
     - 44.8
     - 43.9
   * - global route
     - global route's estimate, vias included
     - 60.7
     - 49.7
     - 52.1
     - 35.2
   * - detailed route
     - extraction (flow/extract.tcl)
     - 130.2
     -
     -
     - 66.7
   * - final layout (the detailed route handed on unrepaired)
     - 6_final.spef
     - 130.2
     - 98.4
     - 78.7
     - 66.7
   * - post-route repair, routed with 1,881 markers
     - extraction of that database
     - 78.0
     - 58.6
     - 57.1
     - 43.5

The post-route row rests on wires that still break the rules in 1,881 places, so it shows what the
levelling reached, not a routed result; it meets the 80 ps limit at SS by 2 ps only. The final row is
``make check-skew`` on the final layout, which is the detailed route with fill; the port registers' window
there is 47.1 ps at TT and 35.0 ps at FF.

Final layout and sign-off
-------------------------

``make final`` and ``make signoff-reva RECORD=--record`` (flow and checks of commit 77ac36e) took the
detailed route on unrepaired. The project's checks on the final layout:

.. list-table::
   :header-rows: 1

   * - check
     - route-b16-4
     - route-b16-5
   * - core_clk skew, SS / TT / FF (limit 80 ps)
     - 178.8 / 139.8 / 115.2 ps
     - 130.2 / 98.4 / 78.7 ps
   * - port registers from their mean, SS (limit 55.6 ps)
     - 93.9 ps
     - 66.7 ps (3 of 534 registers over)
   * - clock-pin slew at TT (limit 60 ps)
     - 101.1 ps at head_valid[3]/CLK
     - 51.3 ps, at an SRAM clock pin (79.9 ps at SS, not binding)
   * - idle over full-load standard-cell power (limit 15%)
     - 6.3%
     - 7.23% (1.157 mW idle, 16.004 mW full load at TT)
   * - utilization, SLVT share, scan shift, four-state, views
     - pass
     - pass (52.7% starting, 0.43% SLVT, 17 chains)

Idle power rose by 0.9 points against route-b16-4. The moved gates now sit each below a buffer of their
own (NAME_root) that toggles in idle too, which is the likely part of the rise; the two runs also differ in
grid and tree, and the share of each was not measured. The figure stays well under the 15% limit.

The whole sign-off run (``signoff run signoff/rds_scanner.toml -j 2 --record``, 94 minutes beside rev B's
ECO) ends::

    OPEN  electrical   11 of 13 items passed
            fail slew/func/SS: 32 pins over; worst place9163/A 0.3897 ns (at most 0.32)
    OPEN  slack        33 of 36 items passed
            fail setup/func/SS: -0.000483 ns, head_valid[3]/QN to _90789__level_1/ENA; 1 of 24267 endpoints
            fail hold/func/FF: -0.0061 ns, u_patrol_sweeper.entry_count[1][16]/QN to u_threshold_queue.tail[20]/SI; 5 endpoints
    OPEN  clocks       15 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.066651 ns (at most 0.05555), u_event_intake.skid_valid[4]/CLK; 3 of 534 port registers over
    PASS  ir           2 of 2 items passed        (1.64% on VSS, 1.22% on VDD at 98.8 mW)
    PASS  drc          3 of 3 items passed        (107 of the die's 532 windows; 36,832 markers of 16 stock rules not judged)
    SIGNOFF OPEN rds_scanner (not signed off): 25 passed; open: slack, clocks, electrical

The grid change is confirmed: sign-off reads 1.64% of static drop on VSS and 1.22% on VDD, the figures of the
reproduction, against 2.47% on route-b16-4. The setup miss is 0.5 ps at one moved gate, against 2.5 ps at two
gates on route-b16-4, and the hold and slew misses are those that the post-route repair planned to close.
