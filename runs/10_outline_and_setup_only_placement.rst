================================================
Run 10: outline and setup-only repair at placement
================================================

Cause
-----

The first placement (run 02) repaired setup and hold together with ideal clocks. Hold repair then
padded 2,529 ends with 6,963 buffers against skews that the clock tree does not have, and the core
of 320 x 246 um came out at 55.3%, outside the 50 +- 5% band of the floorplan check.

Fix
---

- Placement ends with a setup repair of our own (``flow/place_repair.tcl``). Hold is repaired
  after the clock tree, at both corners, and again at global route.
- The core was sized from that placement for 50% once the tree and its hold buffers are in:
  cells about 11,600 um2, taps 415 um2 and macros 30,930 um2 at placement, plus an allowance of
  about 500 um2 for the tree and hold. That gives 87,300 um2, so at 1.3:1 the core is
  336.96 x 259.2 um (6,240 sites by 960 rows, a whole number of M3 to M9 pitches, its top on the
  macros' 2.16 um grid). The die adds a 2.16 um margin all round: 341.28 x 263.52 um
  (89,934 um2). The macro script finds the macros by name and places them from the core's edges,
  so the arrangement is unchanged.

Figures
-------

``make place`` at commit 0420f9b on the netlist of run 01 (71,076 cells), 8 threads.

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 35 hold buffers.
   [INFO DPL-0009] Utilization: 49.1%
   worst slack max 64.15

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 02)
     - after
   * - core
     - 320.0 x 246.2 um, 78,798 um2
     - 336.96 x 259.2 um, 87,340 um2
   * - utilization at placement
     - 55.3%
     - 49.1%
   * - setup WNS at SS, ideal clocks
     - +5.3 ps
     - +64.2 ps
   * - hold buffers at placement
     - 6,963
     - 35
   * - hold WNS at FF, ideal clocks
     - repaired
     - -44.7 ps (left to the clock tree stage)

The floorplan check passed all items on the placed DEF (utilization 49.0% by its own count,
outline 1.30:1, no row under 14 um, farthest cell 12.5 um from a tap, scan_en on a buffer tree of
810 nets with a largest fanout of 43).
