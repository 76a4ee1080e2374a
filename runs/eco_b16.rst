ECO on the routed database
==========================

route-b16-2 left four misses that a change on the routed database can reach: core_clk skew (132.2 ps at SS
in the project's check, limit 80), setup 0.7 ps short at one clock-gate enable, nine pins over the slew
limit, and the clock-pin slew of the intake's free-clock registers (103.5 ps at TT, limit 60). The ECO
stage (flow/eco.tcl) was built and planned on route-b16-2's routed database, then tried twice on
route-b16-4's (runs eco-b16-1 and eco-b16-2). Neither routed its changes, so the stage now stands apart from
the chain to GDS (``make eco``).

Flow timing against sign-off
----------------------------

On the same routed database, the flow's own timing and sign-off's disagreed by about 94 ps of setup, and
the skew check saw clock arrivals 45 to 53 ps earlier than sign-off's extraction gives:

.. list-table::
   :header-rows: 1

   * - figure at SS, route-b16-2
     - flow's SPEF (vias without resistance)
     - extraction with via resistance
     - sign-off
   * - setup WNS, core_clk
     - +93.3 ps (u_threshold_queue.output_valid)
     - -0.7 ps (_90927_ ENA)
     - -0.7 ps (_90927_ ENA)
   * - hold WNS at FF
     -
     - +0.3 ps
     - +0.3 ps
   * - flop clock arrivals (late)
     - 666 to 798 ps (mid of early and late)
     - 711 to 851 ps
     -
   * - pins over the slew limit
     -
     - 9
     - 9

The technology LEF gives the cut layers no resistance, so the flow's extraction counted every via as a
short, while sign-off sets each cut layer to the platform's per-cut value before it extracts. Clock paths
pass many vias, so the difference is largest there. flow/via_resistance.tcl now sets the same values from
the platform's setRC.tcl, in the ECO and before the final report's extraction, so the final SPEF and the
project's clock checks read what sign-off reads.

Two other traps showed up on the way:

- ``extract_parasitics`` alone leaves OpenSTA without wire parasitics. The first trial then saw the slow
  corner's flops at 427 to 663 ps with no slew miss and found 1,468 hold misses on the flow's SDC, and its
  hold repair inserted 1,412 buffers before it was stopped. The ECO now writes the SPEF and reads it back.
  With that, a session with both corners loaded gives the same -0.7 ps and +0.3 ps as sessions of one
  corner.
- The flow's SDC leaves ``scan_en`` free, and its paths to every scan-enable pin miss hold by up to 120 ps
  at SS. Both sign-off modes hold ``scan_en`` constant, so the ECO sets those paths false and does not
  repair them.

The ECO
-------

The clock session, at SS alone, reads the clock arrival of every flop and groups them by leaf net:

- A leaf whose clock pins are slower than 56 ps gets a BUFx8 at the centre of its loads.
- A 62 ps window is placed where the fewest leaves fall outside it.
- A late leaf loses the nearest delay buffer above it (one the tree builder or the levelling added) whose
  removal keeps every leaf below that buffer in the window, and more of them if it is still late.
- An early leaf gets one BUFx8 at its driver if that keeps its latest flop in the window.

The repair session, at SS and FF together, runs repair_design, setup repair with a 5 ps margin and hold
repair with a 5 ps margin. Each session legalises only the new and resized cells, removes the wires of every
net whose pins changed or moved, and routes them again with global_route -end_incremental and
detailed_route, then places the fill again.

Planned on route-b16-2 (RDS_ECO_DRY stops before the changes are written):

.. list-table::
   :header-rows: 1

   * - step
     - plan
   * - clock
     - window 723.0 to 785.0 ps, 35 leaves outside; 4 slow leaves buffered, 14 delay buffers taken out above
       late leaves, 9 early leaves buffered; flops expected at 724.1 to 785.0 ps (the 4 buffered leaves aside)
   * - repair
     - 4 slew nets (8 buffers), the one setup endpoint (2 cells swapped to a faster Vt), 27 hold buffers

Routing the changes
-------------------

A first trial of the clock step on route-b16-2 at 3 threads took 8 min 51 s for pin access, and its
detailed routing passed over every tile of the die (10% of the first iteration after 7.5 min), so each
session costs about one routing iteration. It was stopped, and route-b16-3's detailed routing (30 GB at 12
threads) was killed by the kernel's OOM killer while the trial sessions ran beside it. The sign-off run's
jobs now number SIGNOFF_JOBS (6), apart from NUM_CORES.

On route-b16-4's routed database the clock step planned:

.. list-table::
   :header-rows: 1

   * - figure at SS
     - route-b16-4
     - planned
   * - flop clock arrivals (late)
     - 688.7 to 881.1 ps
     - 706.3 to 776.4 ps (4 slow leaves aside)
   * - leaves outside the 714.4 to 776.4 ps window
     - 46
     - 0
   * - changes
     -
     - 4 slow leaves buffered, 36 delay buffers out, 15 early leaves buffered (19 new cells, 74 nets)

- eco-b16-1 (in ``make signoff``, 14 threads): the detailed router reported broken connectivity on 2,142
  nets, most of them untouched (``checkConnectivity break, net rd_event0_data[18]``), and then crashed
  with a segmentation fault. The session had extracted its wires in place, and extract_parasitics drops the
  router's patches from the database it reads, so every patched net looked open. Extraction now runs in a
  session of its own (flow/extract.tcl) and the ECO reads the SPEF.
- eco-b16-2 (the same step by hand, 8 threads, 28 GB): no connectivity break, but the router rerouted
  widely, with 2,047 markers after its first iteration over the whole die, and it was stopped 33 minutes in
  to leave the machine to the sign-off run. Its skew was never measured.

The ECO therefore changes nothing in route-b16-4, whose figures are the flow's without it. What remains is to
find why the router's first iteration leaves two thousand markers when 74 nets lose their wires (a likely
cause is the legalisation of the 19 new cells next to routed neighbours), and to bound its work.
