Release runs of release 1.2 (run clean-2)
=========================================

Rev A: ``signoff run signoff/rds_scanner.toml -j 3 --release --out build/signoff/rds_scanner_release`` in
run clean-2's clone at commit dea7b0f, on rev A's final layout that clean-2 built from an empty folder,
started 2026-12-29 at 01:05 UTC beside rev B's chain of the same make, and ended at 01:57 UTC (sign-off
1.6d). Rev A's inputs of this run (its configuration and limits, its rows of runs/signoff.csv) are the same
at every later commit of this record. The release bars apply on top of the whole run, so an open item would
fail; the record check holds the figures to runs/signoff.csv. Its verdict lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 34 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 171 s
    PASS  crossings    6 of 6 items passed, 258 s
    PASS  electrical   13 of 13 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 350 s
    PASS  corners      11 of 11 items passed, 350 s
    PASS  slack        36 of 36 items passed, 351 s
    PASS  equiv        6 of 6 items passed, 506 s
    PASS  grid         7 of 7 items passed, 593 s
    PASS  power        4 of 4 items passed, 818 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  bench        16 of 16 items passed, 1173 s
    PASS  exceptions   3 of 3 items passed, 1240 s
    PASS  constrained  19 of 19 items passed, 1240 s
    PASS  clocks       16 of 16 items passed, 1240 s
    PASS  sdc          23 of 23 items passed, 1241 s
    PASS  routing      6 of 6 items passed, 1450 s
    PASS  macros       15 of 15 items passed, 1450 s
    PASS  coverage     3 of 3 items passed, 1624 s
    PASS  gatesim      24 of 24 items passed, 2241 s
    PASS  drc          3 of 3 items passed, 2833 s
    PASS  mutants      2 of 2 items passed, 2926 s
    PASS  rtl          6 of 6 items passed, 3112 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev B: ``signoff run signoff/rds_scanner_eco.toml --release -j 8 --out build/signoff/rds_scanner_eco_release`` in
the same clone at commit dea7b0f, on rev B's final layout that clean-2 built on rev A's, started 2026-12-29 at
03:15 UTC after clean-2's make had ended, and ended at 03:40 UTC (sign-off 1.6d). Rev B's inputs of this run
(its configuration and limits, its rows of runs/signoff.csv as clean-2's ``--record`` wrote them) are the same at
every later commit of this record; the clone's signoff/pending still held the ``eco_skew`` row of dea7b0f, a
key of rev B's project checks that no sign-off check counts. Its verdict lines, as printed (notes left out):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 52 s
    PASS  size         2 of 2 items passed, 53 s
    PASS  structure    7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 141 s
    PASS  crossings    6 of 6 items passed, 147 s
    PASS  grid         7 of 7 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 179 s
    PASS  electrical   13 of 13 items passed, 179 s
    PASS  slack        36 of 36 items passed, 184 s
    PASS  corners      11 of 11 items passed, 189 s
    PASS  equiv        6 of 6 items passed, 229 s
    PASS  frozen       9 of 9 items passed, 235 s
    PASS  bench        16 of 16 items passed, 235 s
    PASS  macros       15 of 15 items passed, 275 s
    PASS  coverage     3 of 3 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 378 s
    PASS  exceptions   3 of 3 items passed, 689 s
    PASS  clocks       16 of 16 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 690 s
    PASS  sdc          23 of 23 items passed, 690 s
    PASS  routing      6 of 6 items passed, 725 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1195 s
    PASS  gatesim      24 of 24 items passed, 1302 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  mutants      2 of 2 items passed, 1485 s
    PASS  rtl          6 of 6 items passed, 1571 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
