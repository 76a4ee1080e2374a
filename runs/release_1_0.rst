Release runs of release 1.0
===========================

``signoff run signoff/rds_scanner.toml -j 4 --release`` on rev A's final layout (run route-b16-5, commit
77ac36e), 56 minutes. Under the release bars an open item fails, so the three open groups read FAIL here
where the recorded run reads OPEN. Its record check compares the run with runs/signoff.csv and passes, so the
figures repeat within 2%. Verdict lines::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        33 of 36 items passed
    PASS  coverage     3 of 3 items passed
    PASS  power        4 of 4 items passed
    PASS  bench        16 of 16 items passed
    PASS  exceptions   3 of 3 items passed
    FAIL  clocks       15 of 16 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  macros       15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          6 of 6 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed
    PASS  record       22 of 22 items passed
    SIGNOFF FAIL rds_scanner (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The failed items are those of signoff/pending: setup -0.5 ps at SS, hold -6.1 ps at FF, 32 slew pins at
SS and the port-register window of 66.7 ps at SS.

Rev B's release run (``signoff run signoff/rds_scanner_eco.toml --release``) was not run, because rev B
has no final layout: its detailed route did not finish (runs/eco_revb.rst).
