Release runs after release 1.0
==============================

Rev A
-----

``signoff run signoff/rds_scanner.toml --release -j 6 --out build/signoff/rds_scanner-release`` on rev A's
signed-off layout (run repair-b16-8, flow and checks of commit 2d08a1e; started at commit 6f43fa4, whose
changes after 2d08a1e touch only rev B's patch and the records), 45 minutes. Every release bar passes, and
the record check repeats runs/signoff.csv within 2%. Verdict lines, with the times left out::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  bench        16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  macros       15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF PASS rds_scanner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Rev B
-----

``signoff run signoff/rds_scanner_eco.toml --release -j 10 --out build/signoff/rds_scanner_eco-release`` on
rev B's final layout (run eco-b16-9, ECO of commit 0788223), after rev B's whole sign-off run had written its
record, 24 minutes. Under the release bars an open item fails, so slack, open in the recorded run, reads
FAIL here; every other check passes, and the record check repeats rev B's rows of runs/signoff.csv within
2%. Verdict lines, with the times left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        32 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  crossings    6 of 6 items passed
    PASS  frozen       9 of 9 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  sdc          23 of 23 items passed
    PASS  power        4 of 4 items passed
    PASS  routing      6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL rds_scanner_eco (not signed off): 29 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults

The failed items are those of signoff/pending: hold -6.6 ps at FF at two scan inputs and -0.3 ps at TT at
one, in both modes.
