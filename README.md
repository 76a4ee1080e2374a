# Orust-RDS refresh scanner

`rds_scanner` counts read disturb and tracks program age for the 16,384 multi-plane erase blocks of one
slice of an enterprise SSD controller, and tells the firmware which blocks to refresh first. Four west
ports stream read events into sixteen count banks (16-bit saturating counts in 256x64 SRAMs), a crossing of
one of four thresholds queues the block in a 16-bucket priority queue that drains through the east refresh
port, and a patrol sweeper scores every block from its count and program age. A register ring on a 100 MHz
clock holds the configuration, and a bulk port reads and writes the stores for power-loss checkpoints. It is
one flat hardened block in ASAP7 at 900 MHz with 21 SRAMs.

![Routed design, run route-b16-2](runs/routed_banks16.png)

The design is **not signed off**. The first full pass is done: the RTL is frozen (commit fb1bc69), and run
route-b16-2 goes from synthesis to a routed, filled GDS with no router marker. A whole sign-off run in both
modes (runs/signoff_b16.rst) leaves these open: setup 0.7 ps short at one clock gate, 9 pins over the slew
limit, the intake's clock-pin slew, two DRC rules broken by the grid's M5 to M8 via stacks, and power and IR
drop, which stopped on the parasitics of 89 output ports (both pass once those ports' registers are
renamed, which the flow now does). The project's skew check reads 132 ps at SS against 80. Each stands in
signoff/pending with its cause and fix.

## Targets

Layout figures come from run route-b16-2 (RTL of commit fb1bc69, flow of commit bd2c3ca) and its sign-off run,
and bench figures from the latest commit, unless a run says otherwise. Runs are listed in runs/runs.rst.

| target | specification | measured | run |
|---|---|---|---|
| events per cycle, four ports to distinct banks | at least 4.0 | 4.0 | bench `test=workload` |
| events per cycle, one bank, distinct words | at least 0.5 | 0.5 | bench `test=workload` |
| read event to refresh request on a crossing | at most 8 cycles | 7 | bench `test=workload` |
| bench on the RTL and both netlists | every run passes | 12 of 12 runs; gate-level runs pass on the synthesised and final netlists | `make bench`, sign-off gatesim |
| mutants | 26 of 30, and 14 of 20 in control logic | 30 of 30, 19 of 20 | `make bench` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `make bench` |
| core_clk 1.111 ns, setup at SS with OCV | slack not negative | -0.7 ps at one clock-gate enable (one endpoint) | sign-off, route-b16-2 |
| hold at SS and FF | slack not negative | met in both modes at every corner | sign-off, route-b16-2 |
| size | about 50,000 cells | 54,701 synthesised at BANKS = 16 (53,305 at the first synthesis), 69,554 routed | route-b16-2 |
| outline | 3:2, long edges west and east | die 180.36 x 270.54 um, core 176.04 x 266.22 um | route-b16-2 |
| starting utilization | 53% | 52.7% (57.9% routed, without fill) | `make utilization`, route-b16-2 |
| signal layers | M1 to M7 | M2 to M7 routed, M8 and M9 for the grid | sign-off routing |
| SLVT share | at most 32% | 0.47% (327 cells) | `make slvt-share`, route-b16-2 |
| core_clk skew | at most 80 ps | 132.2 ps at SS, 100.7 at TT, 81.6 at FF (missed) | `make check-skew`, route-b16-2 |
| idle over full-load standard-cell power | at most 15% | 6.3% (0.972 of 15.407 mW at TT) | `make idle-power`, route-b16-2 |
| static IR drop | at most 2.5% a rail | 2.24% (15.7 mV) at 98.2 mW, on a copy of the final database with the 89 output registers renamed; the whole run stopped on those ports' parasitics | sign-off `--only power,ir`, route-b16-2 |
| DRC and LVS | clean | LVS clean; DRC: M6.W.2 (376) and V7.M7.EN.1 (79) at the grid's via stacks | sign-off, route-b16-2 |
| retry ECO | both revisions signed off | not started | |

Open items stand in signoff/pending with their figures.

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
- The clock tree is levelled on placement estimates, so skew grows once wires are routed (61 ps at
  placement, 132 ps routed, at SS). The intake's free-clock registers share one long leaf net.
- The grid's M5 to M8 via stacks left M6 pads taller than the deck allows in route-b16-2. They now take at
  most eight rows (0.600 um pads), which the deck has not yet judged and which adds some IR drop.
- An output register keeps its port bit's name through synthesis, which makes the parasitics of those port
  nets unreadable. flow/port_names.tcl renames them at the floorplan; that change has not yet been through a
  whole flow run.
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
- Scan flops cannot be resized by repair, because the flow keeps `SDF*` in its don't-use list so that
  synthesis maps plain flops.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command, which judges every result),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang), Verilator, Icarus Verilog and KLayout, all on
`PATH` as on the design machine, and the ASAP7 platform of the flow.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants by `signoff`, the flow through placement, `signoff --early` on the placed database, and the floorplan check |
| `make bench` | `signoff run signoff/rds_scanner.toml --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make cts`, `make route`, `make final` | clock tree, global and detailed routing, fill and GDS (detailed routing starts only when the global route's checks pass) |
| `make check-clocks` | core_clk skew and clock-pin slew at every corner on the routed design |
| `make four-state`, `make scan-shift`, `make slvt-share`, `make utilization`, `make idle-power` | the project's own checks (`CHECK_ODB`, `CHECK_SPEF` or `NETLIST` name the design to check) |
| `make signoff` | the flow to GDS, the project's checks on the final layout (`make final-checks`) and a whole `signoff run` in both modes; `RECORD=--record` renews runs/signoff.csv |
| `make bumps` | writes the IR-drop feed points of the bump sites into signoff/rds_scanner.bumps.toml |
| `make model` | the Murphi model of the count lane's ordering rules (needs rumur; not in CI) |

`BANKS` (16) and `NUM_CORES` (8) can be set on the command line. Results go to build/.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification, interface, design review |
| rtl/ | SystemVerilog, one module per file |
| sim/ | simulation models of the three SRAMs |
| model/ | the reference model (SystemVerilog package) and the Murphi model |
| tb/ | the top-level testbench |
| flow/ | constraints, synthesis script and flow hooks |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| runs/ | run table, records and layout pictures |
