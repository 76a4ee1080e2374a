# Orust-RDS refresh scanner

`rds_scanner` counts read disturb and tracks program age for the 16,384 multi-plane erase blocks of one
slice of an enterprise SSD controller, and tells the firmware which blocks to refresh first. Four west
ports stream read events into sixteen count banks (16-bit saturating counts in 256x64 SRAMs), a crossing of
one of four thresholds queues the block in a 16-bucket priority queue that drains through the east refresh
port, and a patrol sweeper scores every block from its count and program age. A register ring on a 100 MHz
clock holds the configuration, and a bulk port reads and writes the stores for power-loss checkpoints. It is
one flat hardened block in ASAP7 at 900 MHz with 21 SRAMs.

Two revisions ship. Rev A is the frozen RTL (commit fb1bc69). Rev B is the retry ECO of the requirements: a
read with its retry flag counts twice its page weight while RETRY_MODE bit 0 is set. It is built on rev A's
routed layout and keeps its outline, pins, macros, clock tree and power grid.

![Rev A, run clean-1](runs/routed_reva.png)

![Rev B, run clean-1 (not signed off: LVS shorts)](runs/routed_revb.png)

Release 1.0 (commit 77ac36e) was named before either revision was signed off, and it is not signed off.
Release 1.1 (commit fb2d093, doc/release.rst) signs off rev A from one `make signoff-reva` on a clean
checkout; rev B is not signed off.

**Rev A is signed off.** Run clean-1 (runs/make_signoff_1.rst) built rev A from a fresh clone with build/
empty, through `make signoff-reva RECORD=--record` at 12 threads, in two sessions that resumed by the content
stamps: its whole sign-off run ends `SIGNOFF PASS rds_scanner: 28 passed` (lock compared), every project
check of `make final-checks` passes, and the recorded figures of runs/signoff.csv came out unchanged, byte for
byte. Those figures equal run repair-b16-8's: setup +7.2 ps, hold +1.5 ps at FF, skew 78.0 ps at SS against
80, the port registers' window 43.5 ps against 55.6, IR drop 1.64%, 69,845 cells. Its release run
(`signoff run --release`) ends `SIGNOFF PASS rds_scanner: 29 passed`, its record check repeating all 22
recorded figures (runs/release_1_1.rst).

**Rev B is not signed off.** In the same clone, rev B's chain ran on rev A's final layout of clean-1: the
patch (339 cells added, 112 removed, 0.49%), the route of only the changed nets with every other wire held
where rev A laid it (1,121 nets routed in two passes, 69,804 nets kept every wire), and the hold repair on its
own extraction (one delay cell). Its sign-off run passes slack in both modes at every corner (hold +1.5 ps at
FF, setup +1.9 ps at SS in its reports), which rev B's earlier runs missed, but fails LVS, routing and DRC:
22 shorts where 43 of rev A's held M2 wires cross the M2 pins and obstructions of 19 new scan flops, and 83
spacing markers (corner and end-of-line rules on M2 to M5) beside the nets that the route laid. The router
raised none of them while it held rev A's wires as special wires. The route now also releases every held net
with a wire on a new cell's pin or obstruction and fails when one remains (run only on the flow's small
example so far); a check of the spacing to the held wires is still to be written (runs/eco_revb_held.rst,
signoff/pending). At the endpoints whose paths rev B keeps, rev A's and rev B's slack agree on average
(mean change under 0.1 ps, worst hold 1.53 ps at FF on both), though some moved by up to 49 ps at SS.

## Targets

Rev A's figures come from run clean-1, `make signoff-reva RECORD=--record` from a clean checkout (rev A's
stages up to the first detailed route at commit 262c24c and from the post-route repair on at 798add2, its
sign-off run at commit fb2d093; no commit in between changes an input of rev A's stages), whose whole
sign-off run (`signoff run signoff/rds_scanner.toml -j 6 --record`) ends SIGNOFF PASS and wrote runs/signoff.csv
unchanged: they equal those of run repair-b16-8. Rev B's figures come from the same clone's rev B chain
(clean-1 rev B, runs/eco_revb_held.rst), its project checks (`make eco-final-checks`) and its whole sign-off
run (`signoff run signoff/rds_scanner_eco.toml -j 4 --record`, by hand beside those checks), which ends
`SIGNOFF FAIL rds_scanner_eco (not signed off): 26 passed; failed: routing, drc, lvs` and wrote rev B's rows of
runs/signoff.csv.
Runs are listed in runs/runs.rst.

| target | specification | rev A | rev B | run |
|---|---|---|---|---|
| events per cycle, four ports to distinct banks | at least 4.0 | 4.0 | 4.0 (rev B's sign-off bench) | bench `test=workload` |
| events per cycle, one bank, distinct words | at least 0.5 | 0.5 | 0.5 (rev B's sign-off bench) | bench `test=workload` |
| read event to refresh request on a crossing | at most 8 cycles | 7 | 7 (rev B's sign-off bench) | bench `test=workload` |
| bench on the RTL and both netlists | every run passes | every run on the RTL (16 of 16 items), and on the synthesised and final netlists (24 of 24) | every run on rev B's RTL with the bit clear and the retry runs (16 of 16), and on rev B's synthesised and final netlists (24 of 24) | sign-off bench, gatesim |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | pass (3 of 3 items) | sign-off coverage |
| core_clk 1.111 ns, setup at SS with OCV | slack not negative | +7.2 ps | +1.9 ps (sign-off report of run clean-1 rev B, as the flow's) | sign-off slack |
| hold at SS, TT and FF | slack not negative | met at every corner in both modes (+1.5 ps at FF in the flow's report) | met at every corner in both modes: +8.6 ps at SS, +4.2 at TT, +1.5 at FF (sign-off reports of run clean-1 rev B) | sign-off slack |
| Liberty slew at SS | at most 320 ps | no pin over | no pin over (sign-off electrical, 13 of 13) | sign-off electrical |
| size | about 50,000 cells | 54,701 synthesised at BANKS = 16 (53,305 at the first synthesis), 69,845 routed | 55,131 synthesised (rev B's own synthesis); 339 added by the patch and 1 delay cell by the hold repair, 112 removed (70,073 routed) | sign-off size, placement; `make check-eco` |
| outline | 3:2, long edges west and east | die 180.36 x 270.54 um, core 176.04 x 266.22 um | rev A's, frozen | sign-off placement |
| starting utilization | 53% | 52.7% (58.0% routed, without fill) | rev A's floorplan | `make utilization` |
| signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 for the grid | M8 and M9 frozen | sign-off routing |
| SLVT share | at most 32% | 0.44% (310 cells) | 0.44% (310 cells) | `make slvt-share` |
| core_clk skew | at most 80 ps | 78.0 ps at SS, 58.6 at TT, 57.1 at FF; port registers at most 43.5 ps from their mean at SS (limit 55.6) | 77.6 ps at SS, 58.8 at TT, 57.2 at FF; port registers at most 42.4 ps from their mean at SS | `make check-skew`, sign-off clocks |
| clock-pin slew at TT | at most 60 ps | 50.7 ps | 50.7 ps | `make check-slew` |
| idle over full-load standard-cell power | at most 15% | 7.21% (1.156 mW idle, 16.020 mW full load at TT) | 7.20% (1.159 mW idle, 16.092 mW full load at TT) | `make idle-power` |
| static IR drop | at most 2.5% a rail | 1.64% (11.5 mV) on VSS and 1.22% on VDD at 98.8 mW | 1.64% on VSS and 1.22% on VDD (11.5 mV worst) | sign-off ir |
| DRC and LVS | clean | clean: LVS 7 of 7; DRC has no marker in the 107 of 532 windows that the deck sampled (36,755 markers of 16 rules that stock blocks break are not judged) | not clean: LVS fails on 22 shorts and sign-off's routing check on those 43 shorts and 83 spacing markers beside the held wires (signoff/pending); DRC: 1 M2.S.6 and 4 M4.S.2 markers in the 107 of 532 windows that the deck sampled, at the spacing markers | sign-off drc, lvs |
| instance budget of the ECO | at most 2% added or moved | | 0.48% (338 added, 0 moved, 112 removed of 69,845 rev A standard cells, patch report); `make check-eco` on the final layout: pass, 21 macros unchanged, 19 new registers on rev A's leaves and chains; sign-off frozen: 9 of 9 | 0.49% (340 added, 0 moved, 112 removed of 69,845 rev A standard cells, `scripts/eco_budget.tcl` on the final layout, run by hand): pass, 21 macros unchanged, 19 new registers on rev A's leaves and chains; sign-off frozen: 9 of 9; 69,895 of rev A's nets keep every wire

Open items stand in signoff/pending with their figures. Release 1.0 and its notes are in doc/release.rst.


## RTL freeze

The RTL is frozen at commit fb1bc69. Its synthesis at BANKS = 16 (run route-b16-2) gives 54,701 standard cells
of 7,495.5 um2 and 21 SRAMs of 17,204.9 um2, so 53% utilization at 3:2 gives a core of 176.04 x 266.22 um
(52.7%) and a die of 180.36 x 270.54 um. A later RTL change needs a reason from a report, a review or a
failing test. Coverage runs in CI from the freeze on.

## Known weaknesses

- One control mutant survives and changes no output: `taken_toggle` inverted in config_sync feeds both sides
  of the sweep-start compare, so the inversions cancel. The tool's proof ran out of time on it. An earlier
  draw also left `op_move` stuck at 1 in a count lane, which only loads the data register while its valid
  bit is low.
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
  run, 0 markers). The router checks no pair of fixed shapes, so a held wire that crosses a new cell's pin or
  obstruction raises no marker: rev B's route of run clean-1 ended at 0 markers and sign-off's LVS found 22
  shorts there (43 held M2 wires on 19 new scan flops). The route's own summary now counts such wires and
  fails on one (30 nets on that route). The router also raised none of the 83 spacing markers (corner and
  end-of-line rules) that sign-off's routing check found between the routed nets and the held wires; until
  the route runs the router's checker on the released wires, only sign-off's LVS and routing check judge it.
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
- Rev A's skew meets 80 ps at SS by 2.0 ps (78.0 ps), on the levelling of the post-route repair.
- Rev B's route as changed after run clean-1 (every held net with a wire on a new cell's pin or obstruction
  released, and the route failing on one that remains) has run only on the flow's gcd example, so rev B's
  figures are clean-1's, whose LVS fails. The link margin (`ECO_LINK_MARGIN`, 15 ps at SS and FF on the global
  route's estimate) added no buffer in clean-1, and hold at sign-off passed after one delay cell of the
  post-route hold repair, so the margin itself is not measured against a routed link yet.
- Rev B's setup at SS is +1.9 ps in the flow's report of clean-1, against rev A's +7.2 ps.
- The patch moves a new AND2 or OR2 cell to its gate's earliest input on placement estimates at SS alone.
- The patch's input-buffer step also moves the new registers' scan enables behind scan_en's buffer and logs
  it; the chain step then gives each the scan-enable net of its neighbour, so those 19 log lines describe a
  state that the patch overwrites.
- Levelling in the global route's own session stopped OpenROAD's repair_design with EST-0104 (inconsistent
  parasitics state), so the global route only judges the clock.
- Rev B's ECO finds unchanged logic by random-simulation signatures; a difference that no pattern excites
  would be taken as unchanged, and only sign-off's equivalence check of rev B would catch it. It matches
  the clones that the late-enable move leaves (NAME_level_N) to their gate by name.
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
| `make cts`, `make route`, `make final` | clock tree, global routing (clock nets on M4 to M7), detailed routing, the post-route repair (clock levelling, slew, setup and hold on the extracted wires, then every net routed again; `REPAIR_STEP = none` leaves it out), swaps on the routed layout (`HOLD_SWAP_MARGIN`, 3 ps), fill and GDS; detailed routing starts only when the global route's checks pass (no overflow, setup nearly met, core_clk arrivals within 80 ps and clock pins within 60 ps) |
| `make check-clocks` | core_clk skew, the port registers' window and clock-pin slew at every corner on the routed design |
| `make skew-stages` | core_clk skew at every corner as each stage predicts it (placement estimate, global route, extraction of the detailed route and of the final layout), at `SKEW_THREADS` (4) threads |
| `make four-state`, `make scan-shift`, `make slvt-share`, `make utilization`, `make idle-power` | the project's own checks (`CHECK_ODB`, `CHECK_SPEF` or `NETLIST` name the design to check) |
| `make signoff` | both revisions, one after the other: rev A's flow to GDS, the project's checks on the final layout and the hand-off views (`make final-checks`) and a whole `signoff run` in both modes with `SIGNOFF_JOBS` (6) jobs (`make signoff-reva`), then the same for rev B (`make signoff-eco`); every stage calls the flow's make once, so a `-j` given to the top make never runs two flow stages side by side; `RECORD=--record` renews runs/signoff.csv |
| `make views` | rev A's hand-off views in build/flow/banks16/views: GDS, abstract LEF, one Liberty timing model a corner (SS, TT, FF), netlist, SPEF, the SDC of each mode and the pin order |
| `make check-views`, `make check-views-cases` | holds the views to the die and to each other (pins, directions, corners); the second runs the check on tests/cases/views and needs it to fail on a missing pin and on a fast model copied from the slow one |
| `make integration-figures`, `make integration-figures-eco`, `make check-integration-cases` | each revision's clock latency, port budgets and scan chains at every corner, written as the tables that doc/integration.rst includes; the third needs the script to fail on a missing SPEF, a truncated database and unclocked registers |
| `make bumps` | writes the IR-drop feed points of the bump sites into signoff/rds_scanner.bumps.toml |
| `make revb-src` | rev B's sources: rtl/, tb/ and model/ with the patches in eco/ applied to a copy in build/revb/src |
| `make eco` | rev B on rev A's final database: synthesis of the patched RTL, the changed cones copied in, new registers on existing clock leaves and chains, the new scan links judged at SS and FF with delay cells where short (`ECO_LINK_MARGIN`), detailed routing of the changed nets only with rev A's other wires held (`make eco-route`), hold repaired on rev B's own extraction with delay cells and only their nets routed again (`make eco-hold`), swaps, fill and GDS, in build/flow/revb |
| `make compare-revisions` | setup at SS and hold at FF, in both modes, at every endpoint of both final layouts, each corner and mode in a session of its own, and rev B against rev A at the endpoints whose paths rev B left as rev A laid them |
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
