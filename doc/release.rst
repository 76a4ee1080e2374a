Releases
========

Release 1.4
-----------

Release 1.4 of ``rds_scanner`` is the commit that adds these notes. It signs off both revisions of the
mended RTL (commit 6debe91) and the clock tree that levels the 21 SRAM clock pins with the flops (commits
ab8f090 and bc0c719): rev A as release 1.3 named it (run clean-3), and rev B from run clean-5. Every file that
rev B's stamps and sign-off run read is as at commit c2aba06 (the flow's files as at 5f2ebe1, signoff/pending
emptied at c2aba06); every file that rev A's read is as at bc0c719, and no later commit changed one. The later
commits change only records, documents and the README.

How rev B was built and signed off. From commit c8a4bba the patch compares rev A and rev B exhaustively as
well as by random-simulation signatures (flow/eco_equiv.tcl): it found the input of ``ring_dirty``, which the
signatures had missed in run clean-4, copied rev B's cone for it exactly, and ended with the patched netlist
equal to rev B's at 24,704 compare points. Run clean-5 (runs/core_reset_sram_skew.rst) is ``make signoff-eco
RECORD=--record`` in the clone of run clean-4 (a fresh clone whose build/ began empty), pulled to 5f2ebe1, at
the Makefile's 12 threads, with rev A's layout, as clean-4 rebuilt it line for line from clean-3, and rev B's
synthesis kept by their stamps:

- The patch added 416 cells and removed 106 (0.56% of the 2% budget); the held route laid 1,545 nets in seven
  passes and five whole-die checks, 74,466 nets kept every wire of rev A, 0 router and 0 checker markers; no
  hold repair was needed; one slew swap and one setup swap on the routed layout.
- Every project check of ``make eco-final-checks`` passes: core_clk skew over every sink 60.8 / 44.4 / 44.7 ps
  at SS / TT / FF, port registers within 31.7 ps of their mean, clock-pin slew 51.1 ps, utilization, SLVT
  share, scan shift, four-state, idle power 7.28%, views, budget, and the new comparison with rev B's netlist
  (24,704 points equal) and its case (rev A's layout fails it at ``ring_dirty``'s input).
- Rev B's sign-off run (started by hand at c2aba06 after the make's own run was stopped on the pending rows
  of clean-4, which its equiv check named as no longer failing) ends ``SIGNOFF PASS rds_scanner_eco: 29
  passed``: equiv, rtl and gatesim (24 of 24) pass, setup +9.5 ps at SS, hold +3.3 ps at FF; ``--record``
  wrote rev B's rows of runs/signoff.csv.
- Its release run on the same layout, with the lock in reach (``signoff run signoff/rds_scanner_eco.toml -j 6
  --release``, 06:59 to 07:46 UTC), ends ``SIGNOFF PASS rds_scanner_eco: 30 passed``, lock 2 of 2 and record 22
  of 22.

Open in release 1.4: the README's known weaknesses, among them the block's hold at FF of +3.2 ps (rev A) and
+3.3 ps (rev B) against the 4 to 6 ps that flat timing at the top is reported to lose, and rev B's setup met
only through one setup swap on the routed layout, whose 36 ps loss after the route was not traced.

Release 1.3
-----------

Release 1.3 of ``rds_scanner`` is the commit that adds these notes. It signs off rev A, built from the RTL
with the core-reset mends (commit 6debe91) and the clock tree that levels the 21 SRAM clock pins with the
flops (commits ab8f090 and bc0c719). Rev B is not signed off at this commit: release 1.2's rev B is of the
RTL and tree before these changes, and rev B's chain on the new rev A layout has not ended (its row
``eco_skew`` stays in signoff/pending). Every file that rev A's stamps and sign-off runs read is as at commit
bc0c719, with the rows of runs/signoff.csv that the run wrote; the later commits change only records,
documents, the README and signoff/pending.

How it was built and signed off. Run clean-3 (runs/core_reset_sram_skew.rst) is ``make signoff
RECORD=--record`` on a fresh clone with build/ empty, at the Makefile's 12 threads, started at commit ab8f090,
moved to bc0c719 after its route gate stopped on the SRAM pins' slew, and resumed once from its stamps in a
later session with no flow stage run again:

- Both detailed routes of rev A ended with 0 router markers. Every project check of ``make final-checks``
  passes: core_clk skew over every sink, flops and SRAMs, 66.9 / 44.8 / 39.4 ps at SS / TT / FF, port
  registers within 42.5 ps of their mean, clock-pin slew 51.1 ps at TT, utilization, SLVT share (0.30%), scan
  shift (17 chains), four-state, idle power 7.28%, hand-off views.
- Its sign-off run ends ``SIGNOFF PASS rds_scanner: 27 passed`` (lock not applicable, since the clone's folder
  had the locked limits out of reach; it passes on its own), setup +9.6 ps at SS, hold +3.2 ps at FF, and
  ``--record`` wrote rev A's rows of runs/signoff.csv.
- Its release run on the same layout, with the lock in reach, ends ``SIGNOFF PASS rds_scanner: 29 passed``,
  lock 2 of 2 and record 22 of 22.

Open in release 1.3: rev B's new layout and sign-off (``eco_skew``), and the README's known weaknesses, among
them rev A's hold at FF of +3.2 ps against the 4 to 6 ps that flat timing at the top is reported to lose, and
the SRAM clock pins' slew of 77 to 79 ps at SS (60 ps binds at TT, where they pass).

After release 1.3
~~~~~~~~~~~~~~~~~

Release 1.3 stays as named above; release 1.4 names a rev B of the mended RTL. Run clean-4
(runs/core_reset_sram_skew.rst) built rev B on rev A's layout, which it repeated line for line as run
clean-3 laid it: every project check of rev B passes (core_clk skew over every sink 60.8 ps at SS), but rev
B's sign-off run ends ``SIGNOFF FAIL rds_scanner_eco (not signed off): 26 passed; failed: gatesim, equiv,
rtl``, since the patch left out rev B's change to the register ``ring_dirty``. signoff/pending listed the three
checks until run clean-5 mended it.

Release 1.2
-----------

Release 1.2 of ``rds_scanner`` is the commit that adds these notes. It signs off both revisions, rev A and
rev B (the retry ECO), from one ``make signoff`` on an empty build folder. Every file that the run's stamps and
sign-off runs read is as at commit dea7b0f, the commit that the run was built from: the commits after it
change only records (runs/), this file, the README and signoff/pending. At dea7b0f signoff/pending held one
row, ``eco_skew``, a key of rev B's project checks and no sign-off check, so no sign-off run counted it, and
that check passed in the run (78.6 ps at SS); the row was then removed, and signoff/pending is empty.

How it was built and signed off. Run clean-2 (runs/make_signoff_1.rst) is ``make signoff RECORD=--record``
on a fresh clone of commit dea7b0f with build/ empty, at the Makefile's 12 threads, one command from start to
end without a stop (2026-12-28 21:11 to 2026-12-29 03:00 UTC, exit status 0):

- Rev A, synthesis to sign-off in 3 h 39 min, repeated run clean-1 marker for marker in both detailed routes.
  Every project check passes (skew 78.0 ps at SS, port window 43.5 ps, clock-pin slew 50.7 ps, utilization,
  SLVT share, scan shift, four-state, idle power 7.21%, hand-off views), its whole sign-off run in func and
  shift at SS, TT and FF ends ``SIGNOFF PASS rds_scanner: 28 passed`` with the locked limits compared, and
  ``--record`` wrote its rows of runs/signoff.csv unchanged (setup +7.2 ps at SS, hold +1.5 ps at FF).
- Rev B on rev A's final layout: the patch (339 cells added, 112 removed, 0.49% of the 2% budget), the held
  route with the keep-out beside held clock wires (1,148 nets routed in six passes and four whole-die checks,
  69,777 nets kept every wire of rev A, 0 router and 0 checker markers, 49.2 min), one delay cell of hold
  repair with its two nets routed the same way, and three swaps on the routed layout (hold, slew, and
  core_reset_n to LVT for setup). Every project check passes (``eco_skew`` 78.6 ps at SS, port window
  44.0 ps, budget 340 added, 0 moved, 112 removed, idle power 7.20%, views), and its whole sign-off run ends
  ``SIGNOFF PASS rds_scanner_eco: 29 passed`` (lock, frozen 9 of 9 with nets_rerouted 1,178, equivalence,
  LVS, routing and DRC pass; setup +11.1 ps at SS, hold +1.5 ps at FF). ``--record`` rewrote rev B's rows of
  runs/signoff.csv (setup 0.01111 ns, was 0.010971).
- Release runs (``signoff run --release``, under which an open item fails, with the record check against
  runs/signoff.csv) on clean-2's two final layouts: rev A ``SIGNOFF PASS rds_scanner: 29 passed``, record 22 of
  22; rev B ``SIGNOFF PASS
  rds_scanner_eco: 30 passed``, record 22 of 22. Their verdict lines are in runs/release_clean2.rst.

What changed since release 1.1 (commits after fb2d093 up to dea7b0f):

- Rev B's route checks each pass that ends without a router marker with the router's checker over the whole
  die, every wire regular, and routes the nets that its markers name again; the hold repair's delay cells are
  routed the same way (commit 8a34d59). This closed rev B's LVS shorts and spacing markers of release 1.1.
- Setup swaps on rev B's routed layout to a faster flavour of the same metal layout (commits 01dd923,
  e39146d).
- Rev B's route keeps the track beside every held clock wire on M4 and above free (``ECO_CLOCK_KEEPOUT``,
  commit 7f97e13), which closed rev B's skew miss (80.0 ps at SS on clean-1's second rev B route).
- The revision comparison holds each cell's master to rev A's (commit 7857c9c); stage times name each
  revision's stamps and sign-off run (commit 3976ad1).

Open in release 1.2: no item of signoff/pending. The README's known weaknesses stand, among them rev B's skew
at SS 1.4 ps inside its limit, the block's hold at FF of +1.5 ps against the 4 to 6 ps that flat timing at the
top is reported to lose, and the checks that do not judge the layers below M1 at the swapped cells outside
the sampled DRC windows.

State after release 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 stays as named above. Since then (commits 6099009 to the commit of these notes), nothing that
the build's stamps or the sign-off runs read has changed:

- The revision comparison (``make compare-revisions``) holds the worst path of both revisions to be the same
  pins, since on clean-2 its largest hold change (+26.3 ps at FF) compared two different paths; it keeps rev
  A's files and fails on a line without its path. On clean-2's layouts the kept paths agree within 1 ps at
  83% (SS) and 97% (FF) of their endpoints, and the three largest changes come from coupling to nets that
  rev B's route laid (runs/eco_revb_held.rst). scripts/endpoint_path.tcl prints one endpoint's path.
- Run clean-2's skew at each stage repeats clean-1's table (runs/make_signoff_1.rst).

From commit 6debe91 on, the RTL and the clock tree change, so release 1.2's layouts no longer describe main:

- Two faults of release 1.2's RTL lose function across a core reset: a CONTROL start written while the core
  is in reset, or before its first transfer after one, starts no pass, and a core reset during an epoch
  advance, or an EPOCH write just after one, skips expiry passes, so blocks 254 or more epochs old read as
  new. Commit 6debe91 mends both, with bench checks that fail on release 1.2's RTL.
- Release 1.2's skew check counted the flops alone. Over every core_clk sink, the SRAM clock pins included,
  its final layouts read 129.7 ps (rev A) and 130.1 ps (rev B) at SS against the limit of 80, so release 1.2
  misses that target in both revisions, although its sign-off runs pass. From commit ab8f090 the tree levels
  the SRAM clock pins with the flops, and every skew figure counts them (signoff/pending).
- Run clean-3 (runs/core_reset_sram_skew.rst) builds both revisions again from these commits. Rev A is
  signed off from it in release 1.3, above; rev B's chain has not ended.

Release 1.1
-----------

Release 1.1 of ``rds_scanner`` is commit fb2d093. It signs off rev A; rev B is not signed off.

How it was built and signed off. Run clean-1 (runs/make_signoff_1.rst) is ``make signoff-reva
RECORD=--record``, the first of the two commands of ``make signoff``, on a fresh clone with build/ empty, at
the 12 threads that the Makefile pins. It ran in two sessions on one build folder and resumed by its content
stamps: the stages from synthesis to the first detailed route ran at commit 262c24c, the post-route repair and
every later stage of rev A at commit 798add2, and the sign-off run with the clone at commit fb2d093; no commit
in between changes an input that a stamp of rev A holds. Rev A's project checks (skew, clock-pin slew,
utilization, SLVT share, scan shift, four-state, idle power, hand-off views) all pass, its whole sign-off run
in both modes at SS, TT and FF ends ``SIGNOFF PASS rds_scanner: 28 passed`` with the locked limits compared,
and ``--record`` wrote runs/signoff.csv unchanged. The release run (``signoff run --release``), under which
an open item fails, ends ``SIGNOFF PASS rds_scanner: 29 passed`` with its record check repeating all 22
recorded figures (runs/release_1_1.rst).

Rev B's chain ran in the same clone on clean-1's rev A final layout (runs/eco_revb_held.rst): the patch of the
retry ECO (339 cells added, 112 removed, 0.49% of the 2% budget), the detailed route of only the changed nets
with every other wire held where rev A laid it (1,121 nets routed, 69,804 kept every wire), and hold repair
on its own extraction. Its sign-off run passes slack in both modes at every corner, frozen and equivalence,
and fails LVS (22 shorts between held rev A wires and new scan flops), routing (those shorts and 83 spacing
markers beside the routed nets) and DRC (5 of those spacing markers in the deck's sampled windows), which the
router did not raise against the held wires (signoff/pending): ``SIGNOFF FAIL rds_scanner_eco (not signed
off): 26 passed; failed: routing, drc, lvs``. Its release run was not run, since its sign-off run already
fails.

What changed since release 1.0:

- Rev A's post-route repair is back in the chain and the routed layout gets swaps of the same outline (commits
  16a9fdb, ed3905a, 2d08a1e): the slack, electrical and skew items that release 1.0 left open are met.
- ``make signoff`` calls the flow's make once a stage and with ``-j1``, runs the two revisions one after the
  other, and pins 12 threads, which the route stamps hold (commits 262c24c, 11305dc).
- Rev B starts from rev A's final layout, gives a new link that loses a shared buffer a copy of it, judges the
  new links at SS and FF, routes only the changed nets with every other wire held (flow/held_route.tcl) in
  passes of their own sessions, and repairs hold on its own extraction (commits 6edf7a1, 798add2, fb2d093).
- The abstract obstructs routing and cut layers only, and the views check fails one that obstructs another
  layer (commit 798add2).

Open in release 1.1: rev B's LVS, routing and DRC (above). The route has since been changed to release every held
net with a wire on a new cell's pin or obstruction and to fail when one remains; that change has not run on
rev B's layout, and a check of the spacing to the held wires is still to be written.

State after release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 stays as named above. Since then (commits 8a34d59 to the commit of these notes):

- Rev B's route checks itself: after each pass that ends with no router marker, the router's checker runs
  over the whole die with every wire regular, and the nets that its markers name are routed again in a
  further pass; rev B's hold repair routes its delay cells' nets the same way (runs/eco_revb_held.rst).
- Rev B's chain gains setup swaps on the routed layout (flow/setup_swap.tcl): a cell on the data path of an
  endpoint under 2 ps of setup slack takes a faster flavour of the same metal layout.
- The revision comparison holds each cell's master to rev A's.

With these, rev B's chain ran again in run clean-1's clone (``make signoff-eco RECORD=--record``, 2026-12-28,
runs/make_signoff_1.rst): 1,157 nets routed, 69,768 kept every wire of rev A, 0 router and 0 checker markers;
its whole sign-off run ends ``SIGNOFF PASS rds_scanner_eco: 29 passed`` (setup +11.0 ps, hold +1.5 ps at FF,
LVS, routing and DRC clean) and rewrote rev B's rows of runs/signoff.csv. Its release run ends ``SIGNOFF PASS
rds_scanner_eco: 30 passed`` with the record check 22 of 22 (runs/release_1_1.rst). One project check of rev B
misses: core_clk skew at SS is 80.0 ps against 80 (signoff/pending, ``eco_skew``), since the clock trunk came
about 3 ps later through coupling to nets that the route laid on the tracks beside it. That make ended on
the check, and its sign-off run was started by hand with the make's own command.

Then ``make signoff RECORD=--record`` at commit 005aed1 ran once to its end on the same build folder, every
stage held by its content stamp (runs/make_signoff_1.rst): rev A ``SIGNOFF PASS rds_scanner: 28 passed``, rev B
``SIGNOFF PASS rds_scanner_eco: 29 passed``, every project check passing but rev B's ``eco_skew`` (open, as
listed), runs/signoff.csv rewritten unchanged. From commit 7f97e13 on, rev B's route keeps the track beside
each held clock wire on M4 and above free (``ECO_CLOCK_KEEPOUT``); trial keepout-2, that route as the make
runs it, read 78.6 ps at SS on its own extraction (runs/eco_revb_held.rst), but the rest of rev B's chain has
not yet run on it. So rev B was then not signed off as the requirements define it.

Run clean-2 (2026-12-28 and 29, runs/make_signoff_1.rst) is ``make signoff RECORD=--record`` on a fresh clone
of commit dea7b0f with build/ empty, run once from start to end at the Makefile's 12 threads. Rev A repeated
clean-1 exactly (``SIGNOFF PASS rds_scanner: 28 passed``, runs/signoff.csv unchanged), and its release run on
that layout ends ``SIGNOFF PASS rds_scanner: 29 passed`` with the record check 22 of 22
(runs/release_clean2.rst). Rev B's chain ran on it with the keep-out: 1,148 nets routed, 69,777 kept every
wire, 0 router and 0 checker markers, one delay cell, three swaps; every project check of rev B passes,
``eco_skew`` at 78.6 ps at SS, and rev B's whole sign-off run ends ``SIGNOFF PASS
rds_scanner_eco: 29 passed`` (setup +11.1 ps, hold +1.5 ps at FF). Both revisions are signed off from this
one run, and release 1.2 (above) names them.

Release 1.0
-----------

Release 1.0 of ``rds_scanner`` is commit 77ac36e. Its ``make signoff-reva RECORD=--record``, the rev A half
of ``make -j2 signoff``, built run route-b16-5 and gave the figures of that release, and its ``make eco`` built
rev B's patch (run eco-b16-5). Neither revision is signed off.

State after release 1.0
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 stays as named above. Between it and release 1.1:

- Rev A is signed off. Its post-route repair is back in the chain and the routed layout gets swaps of the
  same outline (run repair-b16-8, flow and checks of commit 2d08a1e): its whole sign-off run ends SIGNOFF
  PASS (28 checks pass, 6 not applicable), its project checks all pass (runs/repair_b16_8.rst), and its
  release run (``signoff run signoff/rds_scanner.toml --release``) ends SIGNOFF PASS with 29 checks passed
  and its record repeated within 2% (runs/release_after_1_0.rst).
- Rev B is patched into that routed database again with the patch of commit 0788223 and routed clean to GDS
  (run eco-b16-9). Setup (+8.9 ps), electrical, frozen, equivalence, LVS, DRC, IR drop and every project
  check pass; hold misses at two scan inputs by up to 6.6 ps at FF and at one by 0.3 ps at TT, in both modes.
  Its whole sign-off run ends SIGNOFF OPEN (28 pass, slack open) and its release run, under which an open
  item fails, ends SIGNOFF FAIL (29 pass; slack fails, as the open item does under the release bars; runs/release_after_1_0.rst). Rev B is not signed off.
- ``make signoff`` now runs each flow stage in a make call of its own and the two revisions one after the
  other, at the 12 threads of the recorded routes by default (commits 262c24c and 11305dc). Its first run from
  a clean checkout (run clean-1, runs/make_signoff_1.rst) repeated rev A's first detailed route and was
  stopped in rev A's post-route repair; it resumes from its stamps.
- Rev B's chain now starts from rev A's final layout and routes only the changed nets, and those beside their
  pins, with every other wire held (runs/eco_revb_held.rst). It has not run on rev A's final layout.
- Release 1.1 waited for one ``make signoff`` from a clean checkout that signs off both revisions, or rev A
  alone with rev B's misses in signoff/pending after a third attempt on kept wires (release 1.1, above).

The tables below describe release 1.0 as it was named.

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - revision
     - what it is
     - state
   * - rev A
     - the frozen RTL (commit fb1bc69) through the flow to GDS: floorplan and power grid, placement, scan
       stitching, clock tree with the late-enable gates moved one level down, global and detailed routing,
       fill (``make final``)
     - GDS, views and a whole sign-off run: SIGNOFF OPEN (25 checks pass; slack, clocks and electrical open)
   * - rev B
     - the retry ECO on rev A's routed database: RETRY_MODE bit 0 at ring address 0x05, 19 new registers,
       338 cells added, 112 removed and none moved (0.48% of rev A's standard cells), the changed nets routed
       again (``make eco``)
     - patched and globally routed; its detailed route did not finish, so it has no GDS, views or sign-off
       run

How it was signed off
~~~~~~~~~~~~~~~~~~~~~

``make signoff-reva RECORD=--record`` ran rev A's project checks on the final layout (skew, clock-pin slew,
utilization, SLVT share, scan shift, four-state, idle power, hand-off views) and then the whole sign-off
run in both modes (func and shift) at SS, TT and FF, which wrote runs/signoff.csv. ``signoff run
--release`` applies the release bars on top, under which an open item fails. On rev A it ends SIGNOFF FAIL
(26 passed; slack, clocks and electrical failed, the open items below), and its record check repeats the
recorded figures within 2%. Its verdict lines are in runs/release_1_0.rst. Rev B's release run was not run, because rev B has no final layout to judge.

Rev B's function was signed off at the function level (lock, design, bench, coverage and mutants pass in
its own configuration, commit 36cdb68), and its instance budget and frozen-structure check (``make
check-eco``) passes on the patched database.

Open items
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - best figure
     - cause
   * - rev A setup at SS
     - -0.5 ps at one moved clock-gate enable (``_90789__level_1``)
     - the post-route repair that closes it on the extracted wires does not route clean
   * - rev A hold at FF
     - -6.1 ps at five scan inputs, both modes
     - as above; before routing the flow repairs hold on estimates only
   * - rev A slew at SS
     - 32 pins over 320 ps, worst 389.7 ps
     - as above
   * - rev A core_clk skew
     - 130.2 / 98.4 / 78.7 ps at SS / TT / FF (limit 80)
     - the global route's estimate of the clock is not calibrated against the extraction, and the
       post-route levelling (78.0 ps at SS planned) does not route clean
   * - rev A port-register window at SS
     - 66.7 ps (limit 55.6)
     - as for skew
   * - rev B
     - patched, 0.48% of the instance budget, setup +12.9 ps on the global route's estimate
     - the detailed route of the changed nets stops on DRT-1231 at an untouched pin and then does not
       converge beside the kept wires

What is met
~~~~~~~~~~~

For rev A: function (bench, coverage, mutants, gate-level runs on both netlists), equivalence and RTL
match, structure, crossings, placement, macros, grid, routing, LVS, DRC (no marker in the 107 of 532 windows that the deck sampled), static IR drop
(1.64% on VSS and 1.22% on VDD against 2.5%), power, constraints and exceptions, clock-pin slew at TT
(51.3 ps), idle power (7.23% against 15%), utilization (52.7%), SLVT share (0.43%), scan shift on all 17
chains and four-state outputs. The hand-off views are built and checked (``make check-views``), and the
integration notes give the clock latency, port budgets, derates, chains and supply assumptions.
