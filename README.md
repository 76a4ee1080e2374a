# Orust-RDS refresh scanner

`rds_scanner` counts read disturb and tracks program age for the 16,384 multi-plane erase blocks of one
slice of an enterprise SSD controller, and tells the firmware which blocks to refresh first. Four west
ports stream read events into sixteen count banks (16-bit saturating counts in 256x64 SRAMs), a crossing of
one of four thresholds queues the block in a 16-bucket priority queue that drains through the east refresh
port, and a patrol sweeper scores every block from its count and program age. A register ring on a 100 MHz
clock holds the configuration, and a bulk port reads and writes the stores for power-loss checkpoints. It is
one flat hardened block in ASAP7 at 900 MHz with 21 SRAMs.

Two revisions ship. Rev A is the RTL frozen at commit fb1bc69 with the core-reset mends of commit 6debe91.
Rev B is the retry ECO of the requirements: a read with its retry flag counts twice its page weight while
RETRY_MODE bit 0 is set. It is built on rev A's routed layout and keeps its outline, pins, macros, clock tree
cells and power grid.

**State of this commit: both revisions are laid out again from the mended RTL and the new clock tree, and
both are signed off: rev A from run clean-3, rev B from run clean-5.** Commit 6debe91 mends two faults that
lost function across a core reset (a CONTROL start written in or just after a core reset started no pass; a
core reset during an epoch advance, or an EPOCH write just after one, skipped expiry passes). From commit
ab8f090 the clock tree levels the 21 SRAM clock pins with the flops, and the skew check, the levelling and the
route gate count every core_clk sink. Over every sink, release 1.2's layouts read 129.7 ps (rev A) and 130.1
ps (rev B) at SS against the limit of 80, where the check had counted the flops alone (78.0 and 78.6 ps). Run
clean-3 (`make signoff RECORD=--record` on a fresh clone of commit bc0c719 with build/ empty, at 12 threads,
resumed once from its stamps; runs/core_reset_sram_skew.rst) rebuilt rev A: both detailed routes 0 markers,
every project check of `make final-checks` passes, core_clk skew over every sink 66.9 / 44.8 / 39.4 ps at SS
/ TT / FF, and its sign-off run ends `SIGNOFF PASS rds_scanner: 27 passed` (the locked limits were out of
reach of the clone's folder there, so `lock` was not applicable; it passes on its own on the same files, and
rev A's release run with the lock in reach passes, 29 checks). Run clean-4 rebuilt rev A's layout line for
line as clean-3 laid it and rev B on it, but rev B's sign-off run failed equiv, rtl and gatesim: the patch's
random-simulation signatures had missed the RTL patch's change to `ring_dirty`. From commit c8a4bba the
patch also compares both netlists exhaustively (flow/eco_equiv.tcl; it finds that input alone on clean-4's
patched database) and must end equal to rev B's netlist. Run clean-5 (`make signoff-eco RECORD=--record` in
clean-4's clone at commit 5f2ebe1, rev A's layout and rev B's synthesis kept by their stamps, 12 threads)
patched rev B again: the held route ended at 0 router and 0 checker markers, every project check passes
(core_clk skew over every sink 60.8 / 44.4 / 44.7 ps at SS / TT / FF; rev B's final layout equal to its
netlist at all 24,704 compare points), and rev B's sign-off run ends `SIGNOFF PASS rds_scanner_eco: 29 passed` (signoff/pending empty; run
started by hand in the same clone after the make's own run was stopped on the pending rows of clean-4, which
its equiv check named as no longer failing). The rev A column of the targets
table below is run clean-3's, the rev B column run clean-5's.

![Rev A, run clean-3](runs/routed_reva.png)

![Rev B, run clean-5](runs/routed_revb.png)

Release 1.0 (commit 77ac36e) was named before either revision was signed off, and it is not signed off.
Release 1.1 (commit fb2d093) signs off rev A; release 1.2 signs off both revisions from run clean-2, with the
RTL and tree before commits 6debe91 and ab8f090; release 1.3 signs off rev A from run clean-3, whose release
run (`signoff run signoff/rds_scanner.toml --release`, lock in reach) ends `SIGNOFF PASS rds_scanner: 29
passed` with record 22 of 22. Release 1.4 signs off both revisions of the mended RTL: rev A as release 1.3,
rev B from run clean-5, whose release run (`signoff run signoff/rds_scanner_eco.toml --release`, lock in reach)
ends `SIGNOFF PASS rds_scanner_eco: 30 passed` with record 22 of 22. The releases and their notes are in
doc/release.rst.

## Targets

Rev A's figures come from run clean-3: `make signoff RECORD=--record` on a fresh clone of commit bc0c719
with build/ empty, whose rev A sign-off run (`signoff run signoff/rds_scanner.toml -j 6 --record`, started by
the make) ends SIGNOFF PASS and wrote rev A's rows of runs/signoff.csv; the project checks are those of its
`make final-checks` (runs/core_reset_sram_skew.rst). Rev B's figures come from run clean-5: `make signoff-eco
RECORD=--record` in the clone of run clean-4 (a fresh clone of commit 2f4ab2f whose build/ began empty), pulled to
commit 5f2ebe1, with rev A's layout and rev B's synthesis kept by their stamps; its project checks are those of
its `make eco-final-checks`, and its rev B sign-off run (`signoff run signoff/rds_scanner_eco.toml -j 6
--record`, started by hand at commit c2aba06 after the make's own run was stopped on the stale rows of
signoff/pending) wrote rev B's rows of runs/signoff.csv. Runs are listed in runs/runs.rst.

| target | specification | rev A | rev B | run |
|---|---|---|---|---|
| events per cycle, four ports to distinct banks | at least 4.0 | 4.0 | 4.0 (rev B's sign-off bench, clean-5) | bench `test=workload` |
| events per cycle, one bank, distinct words | at least 0.5 | 0.5 | 0.5 (rev B's sign-off bench, clean-5) | bench `test=workload` |
| read event to refresh request on a crossing | at most 8 cycles | 7 | 7 (rev B's sign-off bench, clean-5) | bench `test=workload` |
| bench on the RTL and both netlists | every run passes | every run on the RTL (16 of 16 items) and on the synthesised and final netlists (gatesim 24 of 24; sign-off run of clean-3) | every run with the bit clear and the retry runs on the RTL (16 of 16 items), and on rev B's synthesised and final netlists (gatesim 24 of 24; sign-off run of clean-5); rev B's final netlist equal to its RTL and to its synthesised netlist (sign-off rtl and equiv, 6 of 6 each; `make check-eco-equiv`, 24,704 points) | sign-off bench, gatesim |
| mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 (sign-off run of clean-3; survivor in the README's weaknesses) | 29 of 30, 20 of 20 (sign-off run of clean-5) | sign-off mutants |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches (sign-off run of clean-3) | 100% of lines, 99.7% of branches (sign-off run of clean-5) | sign-off coverage |
| core_clk 1.111 ns, setup at SS with OCV | slack not negative | +9.6 ps (clean-3) | +9.5 ps (sign-off, clean-5; the routed layout read -27.9 ps at one clock-gate enable before one setup swap, of `head_valid[0]` to SDFHx1) | sign-off slack |
| hold at SS, TT and FF | slack not negative | met at every corner in both modes: +17.7 ps at SS, +12.7 at TT, +3.2 at FF (clean-3) | met at every corner in both modes: +14.5 ps at SS, +11.5 at TT, +3.3 at FF (sign-off, clean-5) | sign-off slack |
| Liberty slew at SS | at most 320 ps | no pin over (worst 313.3 ps, clean-3) | no pin over (worst 318.0 ps) (clean-5) | sign-off electrical |
| size | about 50,000 cells | 55,515 synthesised at BANKS = 16 (53,305 at the first synthesis, 54,701 before the core-reset mends), 74,833 routed (clean-3) | 53,953 synthesised (rev B's own synthesis); 416 added by the patch, 106 removed, no delay cell of hold repair (75,143 routed, clean-5) | sign-off size, placement; `make check-eco` |
| outline | 3:2, long edges west and east | die 180.36 x 270.54 um, core 176.04 x 266.22 um | rev A's, frozen | sign-off placement |
| starting utilization | 53% | 52.9% (58.9% routed, without fill; clean-3) | rev A's floorplan | `make utilization` |
| signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 for the grid | M8 and M9 frozen | sign-off routing |
| SLVT share | at most 32% | 0.30% (223 cells, clean-3) | 0.30% (223 cells, clean-5) | `make slvt-share` |
| core_clk skew over every sink, SRAM clock pins included | at most 80 ps | **met: 66.9 ps at SS, 44.8 at TT, 39.4 at FF** over 10,866 flops and 21 SRAMs (clean-3; release 1.2's layout read 129.7 ps at SS over every sink); port registers at most 42.5 ps from their mean at SS (limit 55.6) | **met: 60.8 ps at SS, 44.4 at TT, 44.7 at FF** over 10,883 flops and 21 SRAMs (clean-5); port registers at most 31.7 ps from their mean at SS | `make check-skew` |
| clock-pin slew at TT | at most 60 ps | 51.1 ps (clean-3) | 51.1 ps (clean-5) | `make check-slew` |
| idle over full-load standard-cell power | at most 15% | 7.28% (1.178 mW idle, 16.178 mW full load at TT, clean-3) | 7.28% (1.181 mW idle, 16.237 mW full load at TT, clean-5) | `make idle-power` |
| static IR drop | at most 2.5% a rail | 1.64% (11.5 mV) on VSS and 1.22% on VDD at 99.0 mW (clean-3) | 1.64% (11.5 mV) on VSS and 1.22% on VDD at 99.1 mW (clean-5) | sign-off ir |
| DRC and LVS | clean | clean: LVS 7 of 7; DRC has no marker in the 107 of 532 windows that the deck sampled (36,497 markers of 14 rules that stock blocks break are not judged; clean-3) | clean: LVS 7 of 7, sign-off's routing check 0 markers over the whole die; DRC has no marker in the 107 of 532 windows that the deck sampled (36,930 markers of 14 rules that stock blocks break are not judged) (clean-5) | sign-off drc, lvs |
| instance budget of the ECO | at most 2% added or moved | | 0.51% (384 added, 0 moved, 104 removed of 74,833 rev A standard cells, `make check-eco` on the final layout of run clean-4): pass, 21 macros unchanged, 19 new registers on rev A's leaves and chains; sign-off frozen: 9 of 9 (2 cells resized: the swaps; nets_rerouted 1,477); rev B's route laid 1,457 nets and 74,524 nets kept every wire of rev A (route summary) | 0.56% (416 added, 0 moved, 106 removed of 74,833 rev A standard cells, `make check-eco` on the final layout of run clean-5): pass, 21 macros unchanged, 19 new registers on rev A's leaves and chains; sign-off frozen: 9 of 9 (2 cells resized: the swaps; nets_rerouted 1,560); rev B's route laid 1,545 nets and 74,466 nets kept every wire of rev A (route summary)

signoff/pending is empty: both revisions pass every sign-off check (rev A run clean-3, rev B run clean-5).


## RTL freeze

The RTL is frozen at commit fb1bc69. Its synthesis at BANKS = 16 (run route-b16-2) gives 54,701 standard cells
of 7,495.5 um2 and 21 SRAMs of 17,204.9 um2, so 53% utilization at 3:2 gives a core of 176.04 x 266.22 um
(52.7%) and a die of 180.36 x 270.54 um. A later RTL change needs a reason from a report, a review or a
failing test. Coverage runs in CI from the freeze on.

## Known weaknesses

- One mutant survives and no test can catch it: `taken` stuck at 1 in config_sync's `cfg_epoch_load = taken
  && taken_initial` holds the load high from an initial transfer until the next transfer, which loads the
  same epoch again each cycle, keeps a pass from starting only while the configured epoch equals the current
  one anyway, and otherwise holds the epoch store's clock gate open (power alone). The tool's proof did not
  settle it (sign-off mutants on the RTL of commit 6debe91). A hand mutant that drops `configured`
  from that clock-gate enable also changes power alone. An earlier draw left `op_move` stuck at 1 in a
  count lane, which only loads the data register while its valid bit is low.
- With the SRAMs levelled into the flops' window (commit ab8f090), the tree stage of run clean-3 inserted
  3,920 hold buffers and ended at 74,414 standard cells, against 444 buffers and 70,717 cells in trial
  cts-sram-1 with the SRAMs still early. Most sit on scan inputs; why the tree moved that count so much was
  not traced (runs/core_reset_sram_skew.rst).
- Each SRAM clock pin reads 77 to 79 ps of slew at SS, behind its own BUFx4 at the pin (78 to 80 ps on the
  global route's estimate, 79.0 ps worst on rev A's final extraction in run clean-3). The kit's limit of
  60 ps binds at TT, where every clock pin, SRAMs included, is within it (51.1 ps worst, at a flop); the route
  gate bounds only the flops' slew at SS, and the post-route repair leaves the SRAM leaves' slew as it is.
- The bench's quiet checkpoint is held to 6,144 x 5/4 cycles whatever BANKS is, so it would fail at
  BANKS = 8, where a checkpoint read takes 1.34 cycles a word (8,198 cycles in a simulation of the top). The
  bench runs at BANKS = 16 only.
- The global route's estimate of the clock (the platform's layer values, vias included) put the core_clk
  flops 50 to 120 ps later than the extraction of the detailed route did, and not evenly (60.7 ps of skew
  predicted at SS, 130.2 ps extracted in route-b16-5). The clock is therefore levelled again on the
  extraction after detailed routing, and the layer values have not been calibrated against it.
- Rev A's post-route repair routes every signal net again (1 h 33 min at 12 threads in repair-b16-8), which
  moves hold by a few ps (5.9 ps at two scan inputs in repair-b16-8). Rev B's route now holds every wire that
  it does not route (flow/held_route.tcl), but rev A's repair has not been moved onto that route, since its
  figures are signed off.
- Where the router raises DRT-1231 for `g_lane[5].u_count_lane.op_wdata[59]/SE` when rev A's wires are kept
  as regular wires was not traced into its source: pin access gives that pin its one access point with the
  wires kept as without them, and the first route reached the pin elsewhere, on its M2 strap (probe
  drt-pin-access-1). The held route avoids the question, since it never rips that net up.
- The held route trusts its copy of each held wire as special wires (rectangles and vias read by OpenROAD's
  own path iterator); it was checked on the flow's gcd example (every held wire and guide unchanged after the
  run, 0 markers). The router checks no pair of fixed shapes and raises no corner-spacing or end-of-line
  marker between a wire that it lays and a held wire (which of its rules it leaves out against a special wire
  was not traced in its source). The route therefore releases every held net with a wire on a new cell's pin
  or obstruction, and checks each clean pass with the router's checker over the whole die with every wire
  regular (in strips, on two grids, keeping only the markers that both find, since the checker also marks its
  tiles' edges), routing again the nets that it names. The check's grids and strips are the route's own
  choice, not sign-off's; on run clean-5's rev B route it ended at 0 markers after seven passes and five
  checks (91, 13, 6, 3 and 0 markers), and sign-off's routing check agreed (0 violations, 0 shorts, 0 opens). Each check took 4.5 to
  4.8 minutes at 12 threads in run clean-5.
- Rev B keeps rev A's clock cells, so nothing levels the tree after rev B's route, and every wire that the
  route lays beside a clock wire moves the clock: on clean-1's second rev B route the trunk kept its wires and
  still came about 3 ps later, through coupling to nets laid on its neighbour tracks, and skew at SS reached
  80.0 ps (limit 80). With the keep-out beside held clock wires (`ECO_CLOCK_KEEPOUT`), run clean-2's rev B
  reads 78.6 ps at SS, 1.4 ps inside the limit, against rev A's 78.0. The keep-out covers M4 and above only;
  below it the leaves still take new neighbours (+1.1 fF on one leaf in trial keepout-1), and the route's
  own clock nets (the leaves that the new registers join, and those released on the new cells' shapes or at
  markers, 148 in run clean-2) are laid again without one. In run clean-4 the root net ``core_clk`` gained
  3.75 fF on rev B's extraction, 5.9 fF of it coupling to ``eco_net_393``, a net that the patch added; every
  core_clk sink came later at SS (689.8 to 750.6 ps against rev A's 671.7 to 738.6), and skew over every sink
  read 60.8 ps against rev A's 66.9 (60.8 ps again in run clean-5, not traced there). Rev B's clock latencies and port budgets are therefore its own
  (doc/integration.rst), not rev A's.
- The block's worst hold at FF is +3.2 ps in rev A (run clean-3) and +3.3 ps in rev B (run clean-5). The sign-off command's notes on closing (its section
  on asap7 at 20,000 cells and more) report that flat timing of a top read hold inside a block 4 to 6 ps
  worse than the block alone; chip integration should time the block flat, or add that margin at the top,
  before relying on the block's hold. This was not measured here.
- The swaps on the routed layout (flow/hold_swap.tcl) choose a cell only where the script's own comparison of
  via boxes with the new cell's pins and shapes finds no conflict. Three of sign-off's checks then judge them:
  its routing check runs the router's checker over the whole die with every wire fixed (spacing and shorts
  between a swapped cell's pins and shapes and the wires on M1 and above) and traces every wire, via and pin
  (an open where a pin no longer meets its via, a short); its lvs holds each cell's layout to its library's
  and traces the GDS's metal to every pin over the whole die; its drc runs the flow's KLayout deck on a
  sample of windows (36 windows of 10 um or a fifth of them). None of them checks the rules of the layers
  below M1 (wells, implants and the Vt layers at a swapped cell's edges) outside the sampled windows. The
  swaps exchange only BUFx2 for HB2xp67 and RVT for LVT, so a hold path with no buffer and a clock leaf of
  more than eight registers cannot be mended there.
- Rev A's skew over every sink meets 80 ps at SS by 13.1 ps (66.9 ps in run clean-3), on the levelling of the
  post-route repair; on the first detailed route's extraction, before that levelling, it read 76.9 ps.
- The paths that rev B kept as rev A laid them do not all keep rev A's timing: on run clean-2's layouts 83% of
  them at SS and 97% at FF moved by at most 1 ps, and the rest by up to 31.6 ps at SS (on a path with 150 ps of
  slack), through coupling to nets that rev B's route laid beside or away from a kept wire (the three largest
  traced in runs/eco_revb_held.rst). Rev B's own sign-off timing covers every path; what does not carry over
  is rev A's timing of a kept path.
- The link margin (`ECO_LINK_MARGIN`, 15 ps at SS and FF on the global route's estimate) added no buffer in
  runs clean-1, clean-2, clean-4 and clean-5 (worst link 21.9, 21.9, 26.7 and 26.7 ps), so the margin itself is not measured
  against a routed link yet.
- Rev B's setup at SS read -27.9 ps on its routed layout in run clean-5 (-30.8 ps in clean-4; the
  clock-gating check at `_92428__level_1/ENA`), against +8.1 ps on the patch's global-route estimate, and is
  met only through one setup swap on the routed layout, of `head_valid[0]` to SDFHx1 (+9.7 ps on the swap's
  own timing, +9.5 ps at sign-off); what made that path 36 ps slower after the route was not traced. Rev B's setup swaps judge one
  corner's setup and the hold near the swapped cell, not a new run of hold repair.
- The patch moves a new AND2 or OR2 cell to its gate's earliest input on placement estimates at SS alone.
- The patch's input-buffer step also moves the new registers' scan enables behind scan_en's buffer and logs
  it; the chain step then gives each the scan-enable net of its neighbour, so those 19 log lines describe a
  state that the patch overwrites.
- Levelling in the global route's own session stopped OpenROAD's repair_design with EST-0104 (inconsistent
  parasitics state), so the global route only judges the clock.
- Rev B's ECO picks the register inputs to patch by random-simulation signatures and an exhaustive
  comparison (from commit c8a4bba): both netlists become combinational models, cut at registers, SRAMs,
  clock gates and ports, and yosys's equiv_simple proves each of about 24,700 compare points equal or leaves
  it unproven, which counts as a difference (flow/eco_equiv.tcl). The patched netlist must then equal rev B
  at every point, or the patch stops. In run clean-4 the signatures alone had missed the RTL patch's change
  to `ring_dirty` (ring_node); the comparison finds that input alone on clean-4's patched database and
  fails there. The comparison matches registers by name, a clock gate by the registers behind it, and
  holds scan_en at 0; it does not compare scan inputs (the chains differ by design) or the scan enables
  that rev B's netlist lacks, which the scan checks cover. It matches the clones that the late-enable move
  leaves (NAME_level_N) to their gate by name.
- The bench's `test=epoch` reads CURRENT_EPOCH at every step of its 253-step wrap from commit 46a434b, so
  a store that stepped 253 to 254 fails it. With that bench the RTL runs pass, and sign-off's gatesim passes
  on the synthesised netlist (12 of 12 runs, from three random starts and all ones, on a fresh clone of
  46a434b). The final netlists of rev A and rev B, signed off in runs clean-3 and clean-5 with the earlier
  bench, have not been simulated with it: no layout was built at that commit.
- The bench takes an order as free only if every op is granted within 96 cycles of its acceptance, judges a
  merged op around a bulk write or a reset port by port, and checks crossings strictly only between quiet
  points with no erase, bulk write, reset or threshold change. Exact queue order is checked only in drains
  with refresh held off, and sweeper scores of blocks touched during a pass loosely.
- A torn status copy cannot be told apart at the ports, so "never torn" is not checked.
- The reference model does not know that an expiry pass cut short by a core reset may already have marked
  some stamps as expired, so no sweep is judged right after such a reset.
- The Murphi model covers one bank, one word and a bulk write, and leaves out sweeper and bulk reads, the
  retry sum, the epoch store and the queue.
- Verilator 5.046 misreads a negative part-select offset that Yosys writes for a variable-index part-select
  write, so the RTL avoids such writes (the ring's threshold registers are selected by comparison).
- The timing models carry no derates, because write_timing_model sets them aside, so the 5% OCV and the
  SRAMs' 10% must be applied at the top. The handed-over SDC takes its port delays from register clock pins
  inside the block, so it reads only with the block's netlist. The abstract obstructs each routing and cut
  layer that carries a shape over the whole die; the supply pins are the M9 straps.
- Repair cannot resize scan flops, because the flow keeps `SDF*` in its don't-use list so that synthesis
  maps plain flops. The post-route repair gives a scan flop that drives a net over the slew limit the next drive strength
  of its family by a rule of its own.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command, which judges every result),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog and KLayout, all on
`PATH` as on the design machine, and the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, the floorplan check, and the view check on its own test cases |
| `make bench` | `signoff run signoff/rds_scanner.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make final` | clock tree, global routing (clock nets on M4 to M7), detailed routing, the post-route repair (clock levelling, slew, setup and hold on the extracted wires, then every net routed again; `REPAIR_STEP = none` leaves it out), swaps on the routed layout (`HOLD_SWAP_MARGIN`, 3 ps), fill and GDS; detailed routing starts only when the global route's checks pass (no overflow, setup nearly met, core_clk arrivals of flops and SRAMs within 80 ps and clock pins within 60 ps) |
| `make check-clocks` | core_clk skew over every sink (flops and the 21 SRAM clock pins), the port registers' window and clock-pin slew at every corner on the routed design |
| `make skew-stages` | core_clk skew at every corner as each stage predicts it (placement estimate, global route, extraction of the detailed route and of the final layout), at `SKEW_THREADS` (4) threads |
| `make four-state`, `make scan-shift`, `make slvt-share`, `make utilization`, `make idle-power` | the project's own checks (`CHECK_ODB`, `CHECK_SPEF` or `NETLIST` name the design to check) |
| `make signoff` | both revisions, one after the other: rev A's flow to GDS, the project's checks on the final layout and the hand-off views (`make final-checks`) and a whole `signoff run` in both modes with `SIGNOFF_JOBS` (6) jobs (`make signoff-reva`), then the same for rev B (`make signoff-eco`); every stage calls the flow's make once, so a `-j` given to the top make never runs two flow stages side by side; `RECORD=--record` renews runs/signoff.csv |
| `make views` | rev A's hand-off views in build/flow/banks16/views: GDS, abstract LEF, one Liberty timing model a corner (SS, TT, FF), netlist, SPEF, the SDC of each mode and the pin order |
| `make check-views`, `make check-views-cases` | holds the views to the die and to each other (pins, directions, corners); the second runs the check on tests/cases/views and needs it to fail on a missing pin and on a fast model copied from the slow one |
| `make integration-figures`, `make integration-figures-eco`, `make check-integration-cases` | each revision's clock latency, port budgets and scan chains at every corner, written as the tables that doc/integration.rst includes; the third needs the script to fail on a missing SPEF, a truncated database and unclocked registers |
| `make bumps` | writes the IR-drop feed points of the bump sites into signoff/rds_scanner.bumps.toml |
| `make revb-src` | rev B's sources: rtl/, tb/ and model/ with the patches in eco/ applied to a copy in build/revb/src |
| `make eco` | rev B on rev A's final database: synthesis of the patched RTL, the changed cones copied in (the changed inputs found by signatures and by an exhaustive comparison with rev B's netlist, which the patched netlist must then pass), new registers on existing clock leaves and chains, the new scan links judged at SS and FF with delay cells where short (`ECO_LINK_MARGIN`), detailed routing of the changed nets only with rev A's other wires held and the track beside each held clock wire on M4 and above kept free (`ECO_CLOCK_KEEPOUT`), in up to eight passes, each clean pass checked by the router's checker over the whole die (`make eco-route`), hold repaired on rev B's own extraction with delay cells and only their nets routed and checked the same way (`make eco-hold`), hold and slew swaps, setup swaps to a faster flavour of the same layout (`ECO_SETUP_SWAP_MARGIN`, 2 ps), fill and GDS, in build/flow/revb |
| `make compare-revisions` | setup at SS and hold at FF, in both modes, at every endpoint of both final layouts, each corner and mode in a session of its own, and rev B against rev A at the endpoints whose worst path is the same in both and left as rev A laid it (scripts/endpoint_path.tcl prints one endpoint's path, clock expanded, to trace a change) |
| `make check-eco-equiv`, `make check-eco-equiv-cases` | rev B's final layout against rev B's synthesised netlist at every register, SRAM, clock gate and output port input, exhaustively (scripts/eco_equiv.tcl, `NUM_CORES` yosys runs side by side); the second runs it on rev A's final layout, which lacks rev B's changes, and needs it to fail there at `ring_dirty`'s input |
| `make check-eco`, `make check-eco-cases` | the instance budget (at most 2% of rev A's standard cells added or moved), macros unchanged, new registers on rev A's clock leaves and on a chain; the second needs the check to fail on four spoilt copies |
| `make signoff-eco`, `make views-eco`, `make check-views-eco` | rev B's sign-off run (signoff/rds_scanner_eco.toml) and its hand-off views |
| `make model` | the Murphi model of the count lane's ordering rules (needs rumur; not in CI) |

`BANKS` (16) and `NUM_CORES` (12) can be set on the command line; every recorded route ran at 12 threads, the router's result depends on the count, and the route stages' stamps hold it, so any command that names another `NUM_CORES` routes again, whatever its target. Results go to build/.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review, integration notes, release notes |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the three SRAMs |
| model/ | the reference model (SystemVerilog package) and the Murphi model |
| tb/ | the top-level testbench |
| flow/ | constraints, synthesis script and flow hooks |
| scripts/ | the project's own checks |
| eco/ | rev B, the retry ECO: patches of the RTL and the bench, its design description and make fragments |
| tests/cases/ | inputs that the project's checks are tried on |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | run table, records and layout pictures |
