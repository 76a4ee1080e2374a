First whole sign-off run
========================

``signoff run signoff/rds_scanner.toml -j 6`` on route-b16-2 (RTL of commit fb1bc69, flow of commit bd2c3ca),
both modes (func, shift) at SS, TT and FF, with the tool's own extraction. It took 31 minutes. The pending
list was still the one written before routing, so every check that passed counted its stale row as a
failure; the run's verdict line reads FAIL for that reason alone. The rows were then rewritten from this
run (signoff/pending).

Verdict lines::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    FAIL  antenna      0 of 1 items passed, 22 s          (stale row only)
    FAIL  placement    4 of 5 items passed, 41 s          (stale row only)
    FAIL  size         2 of 3 items passed, 43 s          (stale row only)
    PASS  structure    7 of 7 items passed, 49 s
    PASS  design       14 of 14 items passed, 59 s
    FAIL  grid         7 of 8 items passed, 190 s         (stale row only)
    PASS  equiv        6 of 6 items passed, 213 s
    OPEN  electrical   11 of 13 items passed, 232 s
    OPEN  parasitics   0 of 3 items passed, 235 s
    PASS  crossings    6 of 6 items passed, 237 s
    OPEN  slack        35 of 36 items passed, 239 s
    FAIL  corners      11 of 12 items passed, 240 s       (stale row only)
    FAIL  lvs          7 of 8 items passed, 265 s         (stale row only)
    FAIL  exceptions   3 of 4 items passed, 834 s         (stale row only)
    OPEN  clocks       14 of 16 items passed, 835 s
    FAIL  constrained  19 of 20 items passed, 835 s       (stale row only)
    FAIL  sdc          23 of 24 items passed, 835 s       (stale row only)
    FAIL  routing      6 of 7 items passed, 932 s         (stale row only)
    PASS  bench        16 of 16 items passed, 1165 s
    PASS  coverage     3 of 3 items passed, 1195 s
    OPEN  power        0 of 1 items passed, 1225 s
    OPEN  ir           0 of 1 items passed, 1225 s
    FAIL  gatesim      24 of 25 items passed, 1450 s      (stale row only)
    FAIL  macros       15 of 16 items passed, 1483 s      (stale row only)
    OPEN  drc          3 of 5 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 1803 s
    FAIL  rtl          6 of 7 items passed, 1832 s        (stale row only)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    OPEN  record       0 of 1 items passed, 0 s

The notes in parentheses are ours; every other item of those checks passed.

Open items
----------

- slack: setup at SS in func is -0.7 ps at one endpoint, ``_90927_`` ENA (a synthesis clock gate, from
  ``bulk_count_bank[3]``). Hold is met in both modes at every corner (+2.5 ps at SS, +0.3 ps at FF).
  Shift setup has +856 ps.
- electrical: 9 pins over Liberty's slew limit at SS, worst ``place9195/A`` 333.9 ps against 320 ps.
- clocks: clock-pin slew at TT reaches 103.5 ps against 60 ps at 15 pins of the intake's free-clock
  registers. Port-path registers are within 26.2 ps of their mean (window 55 ps). The run's skew figure
  is 132.2 ps, as the project's skew check reads.
- parasitics, power, ir: 89 output-port nets had partial parasitics, and the power and IR checks stopped::

      error run: the parasitics do not fit the layout (pin dma_rsp_rdata[42]:8 not found)

  The registers behind refresh_data[24:0] and dma_rsp_rdata[63:0] carry the port bits' names, so a SPEF node
  of a port net reads as a pin of the register. A copy of the final database with those 89 registers
  renamed (flow/port_names.tcl) passes parasitics, equiv and power in a run of those checks alone
  (``--only parasitics,power,ir,equiv``): 98.2 mW at TT over the workload's full-load window (82.8 mW of it
  the SRAMs at their stated 1.5 mW each and Liberty), and a static drop of 2.24% (15.7 mV) against 2.5%, fed
  at the 180 bump points. The flow now renames them at the floorplan.
- drc: 376 markers of M6.W.2 (maximum width of M6, 640 nm) and 79 of V7.M7.EN.1, all at the grid's
  stacked vias from the M5 straps to the M8 straps, whose M6 and M7 pads take the full 1.6 um of the M8
  strap. The deck ran on 107 of the die's 532 windows. 44,896 markers of 16 rules that stock blocks also
  break are not judged. LVS is clean.
- record: runs/signoff.csv is not written yet.

Figures: 54,701 synthesised cells (11,115 registers), 69,554 placed, 9,932 um2 of cells and 17,205 um2 of
SRAMs on a 176.04 x 266.22 um core, 599,853 um of signal wire, 728,296 vias, 134 crossings, all judged.
