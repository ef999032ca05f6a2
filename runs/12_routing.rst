===================
Run 12: routing
===================

Global route
------------

The first global route (netlist of run 01, commit a51a9b1 with the routing settings then
uncommitted) ended with no overflow after four extra iterations. Hold repair on the global routes
then added 2,263 buffers, and five of them broke their input slew limit:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 3240 tracks on 2568 gcell edges, 199 edges short of tracks.
   [INFO GRT-9038] Overflow: 2 tracks on 2 gcell edges, 0 edges short of tracks.
   [INFO GRT-9011] Tightest area (96.9, 42.2) (99.2, 44.5) um: 102% of what detailed routing can fill
   hold23158/A                           320.00  337.83  -17.83 (VIOLATED)

Each of them sits at a pin of bank 7, at the end of a 150 um wire from an OR3x1 placed in the
south strip among the logic that feeds it. The wire was slow before the buffer too, but a macro
input carries no slew limit, so only the buffer showed it. The global route stage now ends with
a design repair on the global routes (``flow/global_route_finish.tcl``), after which no slew,
capacitance or fanout limit is broken.

Usage stays low on every layer (M4, the busiest, 17%), so no layer adjustment or channel
blockage beyond the floorplan's own was added.

Routed design
-------------

``make final`` with the settings of commits 66a5b79 and bede89e, on a netlist synthesized from
the RTL after the parser rework of 2878e58 (72,332 cells), 8 threads. Placement to GDS took about
6 minutes.

.. code-block:: text

   [INFO DPL-0009] Utilization: 49.5%                      (placement)
   [INFO CTS-0901]  Latency 349.7 - 364.0 ps, skew 14.3 ps, largest slew at a register 57.2 ps
   [INFO CTS-0901]  Latency 132.9 - 134.7 ps, skew 1.8 ps, largest slew at a register 37.6 ps
   [INFO FLW-0945] clk_lite delayed by 9 buffers: mean arrival 373.3 ps against clk_core 378.6 ps
   [INFO RSZ-0032] Inserted 6088 hold buffers.              (after the tree)
   [INFO RSZ-0032] Inserted 1765 hold buffers.              (global route)
   [INFO DRT-0199]   Number of violations = 5737.           (first pass)
   [INFO DRT-0199]   Number of violations = 0.              (fifth pass)

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (SS)
     - hold WNS (FF)
     - utilization
   * - placement
     - +121.8 ps
     - not repaired
     - 49.5%
   * - clock tree
     - +1.4 ps
     - +10.0 ps
     - 50.3%
   * - global route
     - +115.3 ps
     - +10.0 ps
     - 50.5%
   * - detailed route
     - see run 13
     - see run 13
     - 50.5%

TNS was 0 at both corners at every stage. The detailed router's checker reported no violation,
and the flow's antenna check found none (ASAP7 has no antenna rules).
