=================================
Run 15: sign-off layout and decks
=================================

``signoff run signoff/dcmp.toml --only placement,macros,grid,antenna,drc,lvs -j 8`` on the
routed design of commit 3f264ed (30 minutes, 25 of them in drc on 189 windows of 10 um). Every
item passed; each check fails only on its row in the open-items list, which is to be removed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 341.28 x 263.52 um, 89,934 um2
   * - core
     - 336.96 x 259.2 um, 87,340 um2 (1.30:1)
   * - placed cells, their area
     - 85,409, 12,541 um2 (no fill, decap or tap)
   * - macros
     - 30,930 um2
   * - utilization (cells, taps and macros over the core)
     - 50.1%
   * - farthest cell from a tap
     - 12.4 um (at most 30)
   * - drc
     - 0 violations on 258 rules (69,695 markers of the classes that stock blocks break)
   * - lvs
     - 0 opens on 87,410 nets, 0 shorts, every one of 756 ports labelled, every n-well tapped

The GDS that the flow merges carries its pins as the platform's layer map gives them, and lvs
found every port's label, so no copy of the pin shapes to another datatype was needed.

Global route on this layout ended with 23 tracks of overflow on 23 gcell edges (0.1% of the die
over capacity, the tightest at 108% around (201, 68) um, horizontal, in the copier's datapath
under the banks), where the layouts of runs 12 and 13 had none; the detailed router cleared it and
left no violation. The change between them was the scan stitching that ends each chain on a
reset-set flop and the denser macro grid. This is open: the next step is a soft blockage or a
lower placement density over that spot, judged at global route.

The antenna check has nothing to judge, since the kit has no antenna rules.

``--only routing,clocks`` followed on the same layout (27 minutes). Both passed every item: the
router's checker found no violation (678,748 um of signal wire, 835,946 vias, none on M8 or M9),
and the clocks check found a built tree on all 16,021 clock pins.

.. list-table::
   :header-rows: 1

   * - clock figure
     - SS
     - TT
     - FF
   * - mean arrival, clk_core and clk_lite
     - 340, 344 ps
     - 257, 251 ps
     - 211, 198 ps
   * - port registers' largest distance from the mean, clk_core (limit 62.5 ps)
     - 11.2 ps
     - 6.3 ps
     - 6.0 ps
   * - same, clk_lite (limit 125 ps)
     - 4.5 ps
     - 3.3 ps
     - 2.8 ps
   * - clock slew at a register (limit 60 ps at TT)
     -
     - 41.1 ps
     -

Sign-off's skew figure is 37.4 ps.
