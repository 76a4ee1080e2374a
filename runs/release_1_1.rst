Release runs of release 1.1
===========================

Rev A: ``signoff run signoff/rds_scanner.toml -j 6 --release --out build/signoff/rds_scanner_release`` in
run clean-1's clone at commit fb2d093, on rev A's final layout of clean-1, started 2026-12-28 at 04:25 UTC
beside rev B's route, project checks and sign-off run, and ended at 05:22 UTC. The release bars apply on top
of the whole run, so an open item would fail; the record check holds the figures to runs/signoff.csv. Its
verdict lines, as printed:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 67 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  structure    7 of 7 items passed, 77 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    6 of 6 items passed, 328 s
    PASS  grid         7 of 7 items passed, 341 s
    PASS  parasitics   3 of 3 items passed, 413 s
    PASS  equiv        6 of 6 items passed, 413 s
    PASS  electrical   13 of 13 items passed, 413 s
    PASS  slack        36 of 36 items passed, 414 s
    PASS  corners      11 of 11 items passed, 414 s
    PASS  lvs          7 of 7 items passed, 425 s
    PASS  macros       15 of 15 items passed, 1133 s
    PASS  bench        16 of 16 items passed, 1168 s
    PASS  exceptions   3 of 3 items passed, 1303 s
    PASS  constrained  19 of 19 items passed, 1304 s
    PASS  clocks       16 of 16 items passed, 1304 s
    PASS  sdc          23 of 23 items passed, 1305 s
    PASS  coverage     3 of 3 items passed, 1346 s
    PASS  power        4 of 4 items passed, 1451 s
    PASS  ir           2 of 2 items passed, 1774 s
    PASS  gatesim      24 of 24 items passed, 1880 s
    PASS  routing      6 of 6 items passed, 2494 s
    PASS  drc          3 of 3 items passed, 2907 s
    PASS  mutants      2 of 2 items passed, 2913 s
    PASS  rtl          6 of 6 items passed, 3403 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev B, first route of clean-1: no release run. Its whole sign-off run fails LVS (runs/eco_revb_held.rst),
so a release run, under which an open item fails too, could not pass; it was not run.

Rev B, second route of clean-1: ``signoff run signoff/rds_scanner_eco.toml --release -j 8 --out
build/signoff/rds_scanner_eco_release`` in run clean-1's clone at commit 151fcff (its runs/signoff.csv as
rewritten by rev B's sign-off run, equal byte for byte to the one committed with these records), on rev B's
final layout of the second route, started 2026-12-28 at 10:20 UTC after rev B's sign-off run had ended, and
ended at 10:52 UTC. Sign-off does not bound core_clk skew, so this run passes while the project's own skew
check of rev B misses at SS by under 0.05 ps (signoff/pending, ``eco_skew``). Its verdict lines, as printed:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 82 s
    PASS  size         2 of 2 items passed, 90 s
    PASS  structure    7 of 7 items passed, 106 s
    PASS  grid         7 of 7 items passed, 158 s
    PASS  design       14 of 14 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 252 s
    PASS  electrical   13 of 13 items passed, 262 s
    PASS  slack        36 of 36 items passed, 272 s
    PASS  bench        16 of 16 items passed, 274 s
    PASS  corners      11 of 11 items passed, 283 s
    PASS  crossings    6 of 6 items passed, 309 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  frozen       9 of 9 items passed, 330 s
    PASS  macros       15 of 15 items passed, 369 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  lvs          7 of 7 items passed, 527 s
    PASS  exceptions   3 of 3 items passed, 970 s
    PASS  clocks       16 of 16 items passed, 971 s
    PASS  constrained  19 of 19 items passed, 971 s
    PASS  sdc          23 of 23 items passed, 972 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  routing      6 of 6 items passed, 1300 s
    PASS  power        4 of 4 items passed, 1368 s
    PASS  ir           2 of 2 items passed, 1561 s
    PASS  drc          3 of 3 items passed, 1788 s
    PASS  mutants      2 of 2 items passed, 1794 s
    PASS  rtl          6 of 6 items passed, 1941 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rds_scanner_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
