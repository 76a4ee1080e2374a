Integration notes
=================

These notes are for placing ``rds_scanner`` in the controller. The block is one flat hardened macro with
its supply pins on M9 and signal pins on the die edge. Ports and their protocols are in the interface
specification.

Two revisions ship. Rev A is the frozen RTL. Rev B is the retry ECO, built on rev A's routed layout with the
same outline, pins, pin order, macros, clock tree and power grid, so the two are placed alike and share one
abstract. Rev B adds the RETRY_MODE register of the ring (address 0x05) and changes nothing at the ports.

.. list-table::
   :header-rows: 1

   * - revision
     - built by
     - views
     - sign-off configuration
   * - rev A
     - ``make final``
     - build/flow/banks16/views (``make views``)
     - signoff/rds_scanner.toml
   * - rev B
     - ``make eco``
     - build/flow/revb/views (``make views-eco``)
     - signoff/rds_scanner_eco.toml

Clocks and resets
-----------------

- core_clk runs at 900 MHz and ring_clk at 100 MHz, asynchronous to each other. Both enter at the north
  edge, centre. In scan shift both run at 10 ns with ``scan_en`` high.
- ``core_rst_n`` and ``ring_rst_n`` are asynchronous at the pins and are synchronised inside. Hold core_rst_n
  low for at least 8 core_clk cycles and ring_rst_n for at least 4 ring_clk cycles, with the clocks running.
  The pins are bounded by a maximum delay of one core_clk period from the pin to the first synchroniser
  stage, with no hold relation.
- The clock latency inside the block is given for each revision and corner below. The top's tree must
  balance its own flops against the mean latency of the block's registers, since every port budget counts
  from that mean.

Port budgets
------------

Budgets count from the mean clock arrival at the block's registers. Every port registers on the boundary.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - budget outside the block (func)
   * - rd_event0..3, pe_event
     - west
     - 445 ps in and out (40%)
   * - refresh
     - east
     - 610 ps in and out (55%)
   * - dma
     - east
     - 555 ps in and out (50%)
   * - ring_in, ring_out
     - north
     - 4 ns on ring_clk
   * - scan_en, scan_in, scan_out
     - south
     - 445 ps in func, 4 ns in shift

Each port is timed with a BUFx4_ASAP7_75t_R driver and a 4 fF load. The west ports are grouped by port in
the middle of the west edge. The handed-over SDC writes each budget against a register clock pin near the
mean arrival, chosen on the routed tree, so it reads only with the block's netlist.

Derates left to the top
-----------------------

The timing models carry no derate, because write_timing_model sets them aside. The top must apply the
block's own on-chip variation to the models' arcs:

.. list-table::
   :header-rows: 1

   * - what
     - early
     - late
   * - standard cells and nets
     - 0.95
     - 1.05
   * - SRAMs (only a typical view exists)
     - 0.90
     - 1.10

The clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks. The models were written from
the SDC without the ports' driving cell, so the top's own drivers count once.

Scan
----

There are 17 chains, stitched by location: chains 0 to 15 shift on core_clk and chain 16 on ring_clk. The
scan flops have only an inverted output, so a chain inverts when it holds an odd number of flops and no
inverter on the way; the tables below give each chain's length and inversion. ``scan_en`` also drives the
test enable of every clock gate, which opens them all in shift. Rev B's 19 new registers join existing
chains, so its chains are longer than rev A's by the registers that each gained.

Power
-----

The supply pins are the M9 straps of VDD and VSS, 1.6 um wide, each net on a 5.4 um pitch. The static IR
drop is taken with bumps on a 50 um pitch for each rail, each a 16 um pad over the M9 straps, and 1.5 mW
for each SRAM, at the power of the workload's full-load window at TT. The 2.5% limit of each rail is this
level's whole budget, so the drop of the controller's own grid above it must be added when the two are
joined. The measured drop of each revision is in the README's targets table.

Measured figures, rev A
-----------------------

These are the figures of run clean-3 (rev A's final layout from the flow of commit bc0c719), written by
``make integration-figures``.

.. include:: integration_figures_reva.rst

Measured figures, rev B
-----------------------

These are the figures of run clean-5 (rev B's final layout on rev A's layout of run clean-3, as run clean-4
repeated it), written by scripts/integration_figures.tcl as ``make integration-figures-eco`` runs it. Rev B's
clock arrives later than rev A's at every sink (README, known weaknesses), so its latencies and port budgets
are its own.

.. include:: integration_figures_revb.rst

What rev B adds
---------------

- RETRY_MODE at ring address 0x05, bit 0, reset 0. Rev A reads the address as 0 and ignores writes to it.
  With the bit clear rev B behaves as rev A at every port.
- 19 registers (the ring's bit, its bit of the held configuration word, the core's copy and one copy a
  lane), each on an existing clock leaf of its own clock and gate and on an existing scan chain.
- The lanes' adder input selects, which take the retry sum doubled while the bit is set.
- No new port, pin, macro, clock tree buffer or grid shape, so the abstract and the pin order are those of
  rev A. The SDC's reference pins and the timing models are written again from rev B's own layout.

Views
-----

``make views`` and ``make views-eco`` write each revision's hand-off views:

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - rds_scanner.gds
     - the final layout, fill included
   * - rds_scanner.lef
     - abstract of the die's size, with the signal pins on the edges and VDD and VSS on the M9 straps; every
       layer that carries a shape is obstructed over the die
   * - rds_scanner_SS.lib, rds_scanner_TT.lib, rds_scanner_FF.lib
     - timing models, each written in a session with only that corner's libraries, from the routed
       parasitics in func mode and without the ports' driving cell
   * - rds_scanner.v
     - the netlist without fill, decap and tap cells
   * - rds_scanner.spef
     - the routed parasitics (the kit has one rule set, which serves every corner)
   * - rds_scanner.sdc, rds_scanner_shift.sdc
     - the constraints of func and shift mode, with the port delays' reference pins written out
   * - rds_scanner_pins.csv
     - the pin order along each edge, with layer and position

``make check-views`` and ``make check-views-eco`` hold each revision's views to its die and to each other.
The README gives the targets, the measured figures and the open items of both revisions.
