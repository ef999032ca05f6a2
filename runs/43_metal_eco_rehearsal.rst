Run 43: rehearsal of a metal-only ECO on release 1.3's database
===============================================================

Release 1.3 keeps spare cells in its base layers so that a fix found after the masks are made can
be done in metal alone (the design review's finding R1.3-3). This run used them once. ``make
rehearsal`` ran ``flow/metal_eco.tcl`` as flow variant ``rehearsal`` on a copy of release 1.3's final
database (the ``eco`` variant's ``6_final.odb``, sha256 5a7429e9, whose DEF
``build/flow/dcmp_final.def`` is afffce7b), and ``signoff/dcmp_rehearsal.toml`` judged the result
against that DEF. The rehearsal changes no function and is not released. Its script is the start
of the next metal-only ECO.

The stage had first run on an earlier build of the same release (start 6_final.odb a9188f3f),
which the release's record build then replaced. There it chose other nets in the same two groups
(``u_copier._04637_`` and ``u_jobctl.u_queue._0082_``), and the same logic and DRC runs passed on
it. The figures below are all from the second database.

The script
----------

The script reads the spare record of the insertion, takes the first bank-channel group and the
first job-control group whose cells are all unused, and finds the rest by query. In each group it
looks for a signal net whose driver and loads lie within 40 um of the group's centre, whose loads
are all combinational, and whose setup slack at the slow corner exceeds 400 ps, and takes the one
with the most slack. The net's loads are moved behind a chain of twelve spare gates:

.. code-block:: text

   driver -> buf -> inv -> inv -> nand2 (B high) -> nor2 (B low) -> and2 (B high) -> or2 (B low)
          -> aoi22 (A2 moved to the high tie, B1 B2 low) -> oai22 (A2 moved to the low tie, B1 B2 high)
          -> xor2 (signal on B, A low) -> xnor2 (signal on B, A low) -> inv -> loads

Eight of the twelve stages invert. The script evaluates each cell's Liberty function with its tie
values for the driver at 0 and at 1 and stops unless the loads see the driver's value. The signal
enters the XOR2 and XNOR2 by pin B, because the timer passes by one of pin A's timing groups in the
fast corner's view. The group's first spare flop takes its D input from the nearest register of
its own clock whose output gives it hold above the margin on the timer's estimate. Its scan input,
scan enable, clock and output stay in the chain, and nothing functional reads it.

Only the nets whose pins changed lose their wires. The script runs an incremental global route
around the edits and a detailed route with the same arguments as the flow's ECO stage. It stops
if a cell or fill cell was added, removed, moved, turned or given another status, if the router's
check of the whole design finds a violation, an open or an antenna violation, or if a changed path
falls under the flow's margins (setup 0, hold 10 ps, 20 ps at SRAM pins) at either corner.

What was used and where
-----------------------

.. list-table::
   :header-rows: 1

   * - group
     - area
     - centre (um), mean of its cells
     - net given the chain
     - driver and load
     - spare flop's D from
   * - g00
     - bank channel
     - (126.97, 98.03)
     - ``u_copier.u_read._0017_``
     - ``INVx1`` ``u_copier.u_read._0913_``, ``AO32x1`` ``u_copier.u_read._1733_`` (B1)
     - ``u_copier.u_plan.match_issued[2]`` (``clk_core``)
   * - g04
     - job control
     - (14.86, 141.50)
     - ``u_jobctl.u_queue._0052_``
     - ``INVx1`` ``u_jobctl.u_queue._2277_``, ``AO21x1`` ``u_jobctl.u_queue._3791_`` (A1)
     - ``u_jobctl.u_queue.slot_clen[0][19]`` (``clk_lite``)

Each group gave 15 of its 22 cells: ``buf_0``, ``inv_0`` to ``inv_2``, ``nand2_0``, ``nor2_0``,
``and2_0``, ``or2_0``, ``aoi22_0``, ``oai22_0``, ``xor2_0``, ``xnor2_0``, ``flop_0``, ``tiehi`` and
``tielo``, so every kind was used in both areas. The stage's log lists them (FLW-1028), and
``build/flow/results/asap7/dcmp/rehearsal/rehearsal_spares.txt`` holds the same list.

Timing
------

Slack in ps from the flow's extraction, before and after, at the slow and fast corners
(``build/flow/logs/asap7/dcmp/rehearsal/8_rehearsal.log``):

.. list-table::
   :header-rows: 1

   * - paths
     - setup before (slow / fast)
     - setup after
     - hold before (slow / fast)
     - hold after
   * - through ``u_copier.u_read._0017_``
     - 1061.40 / 1138.60
     - 713.44 / 973.83
     - 85.60 / 36.46
     - 381.75 / 177.66
   * - through ``u_jobctl.u_queue._0052_``
     - 2315.64 / 2390.14
     - 1961.99 / 2222.40
     - 95.79 / 41.62
     - 398.43 / 186.37
   * - loads of ``match_issued[2]``'s net ``_03573_``
     - 225.66 / 658.60
     - 217.76 / 654.79
     - 51.11 / 21.29
     - 55.03 / 23.81
   * - ``spare_g00_flop_0/D``
     - tied
     - 1093.98 / 1152.88
     - tied
     - 62.87 / 26.13
   * - loads of ``slot_clen[0][19]``'s net ``_05057_``
     - 766.06 / 992.55
     - 758.09 / 988.69
     - 41.87 / 15.93
     - 46.96 / 18.66
   * - ``spare_g04_flop_0/D``
     - tied
     - 2351.79 / 2407.70
     - tied
     - 57.72 / 22.74
   * - whole design
     - 44.20 / 326.90
     - 44.19 / 326.89
     - 31.92 / 10.15
     - 31.92 / 10.15

The two chains cost 348 and 354 ps of setup at the slow corner, within the 400 ps that the net
choice asks for. The design's worst slacks moved by 0.01 ps at most.

.. code-block:: text

   [INFO FLW-1029] 32 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-1037] 311670 cells, fill included, in their places as before
   [INFO FLW-1039] every changed path meets setup and the hold margin of 10 ps (20 ps on SRAM pins) at both corners
   [INFO FLW-0961] scan chains after rehearsal: 17508 stages on 16 chains, 17508 scan flops in the netlist

The 32 nets are, in each group, the driver's net, the twelve new nets of the chain, the two tie
nets and the register's net that now feeds the spare flop. The route ended its first pass without
a violation (on the earlier database one M2 spacing violation was left after the first pass and
cleared in the second). No pin without an access point stopped the route, so no untouched net
lost its wires, and the check of the whole design afterwards found no violation, open or antenna
violation.

Sign-off
--------

.. code-block:: text

   $ taskset -c 8-14 signoff run signoff/dcmp_rehearsal.toml --only logic -j 6 --out build/signoff_rehearsal_logic
   PASS  equiv        6 of 6 items passed, 242 s
           note: compared only with scan_en = 0
   PASS  frozen       6 of 6 items passed, 270 s
   PASS  rtl          7 of 7 items passed, 810 s
           note: not a full proof: 86 of 53677 compare points rest on 20000 random cycles (u_assembler.beat_data[0], u_assembler.beat_data[100], u_assembler.beat_data[101] and 83 more)
   SIGNOFF PARTIAL dcmp_rehearsal (not signed off): 6 passed; not run: lock, design, bench, ...

   $ taskset -c 8-14 signoff run signoff/dcmp_rehearsal.toml --only drc --out build/signoff_rehearsal_drc
   PASS  drc          3 of 3 items passed, 940 s
           note: the deck ran on 189 of the die's 945 windows; --seed draws others
           note: 89968 markers lie in 13 rules that stock blocks break too, and are not judged
   SIGNOFF PARTIAL dcmp_rehearsal (not signed off): 1 passed; not run: lock, design, bench, ...

The logic run also passed ``size``, ``structure`` and ``crossings``. The equivalence check proved
17,448 registers' next states and all 351 outputs equal to the synthesized netlist. The frozen
check's items and figures:

.. list-table::
   :header-rows: 1

   * - frozen item or figure
     - result
   * - base_layers, ports, pins, pin_order, outline, clock_tree
     - 0 changes each
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
   * - nets_rerouted
     - 32

Masks changed
-------------

``make rehearsal-masks`` compares release 1.3's GDS with the rehearsal's, layer by layer, by an XOR
of the flattened shapes and by their texts (``build/rehearsal_masks/changed_layers.txt``):

.. list-table::
   :header-rows: 1

   * - GDS layer
     - name
     - XOR shapes
     - XOR area (um2)
   * - 20/0
     - M2
     - 104
     - 0.5445
   * - 21/0
     - V1
     - 96
     - 0.0311
   * - 25/0
     - V2
     - 130
     - 0.0421
   * - 30/0
     - M3
     - 57
     - 0.3939
   * - 35/0
     - V3
     - 11
     - 0.0048
   * - 40/0
     - M4
     - 11
     - 0.2712
   * - 45/0
     - V4
     - 10
     - 0.0058
   * - 50/0
     - M5
     - 8
     - 0.7054
   * - 55/0
     - V5
     - 6
     - 0.0046
   * - 60/0
     - M6
     - 3
     - 0.8431

Ten masks changed, M2 to M6 and V1 to V5. M1 did not change, since each new V1 lands inside a
cell's M1 pin, and nothing below M1 (V0, the local interconnect, gate, active, fin, wells, implants
and threshold layers) changed, nor any layer above M6. The comparison fails when any layer but a
metal or via from M1 up changes, or when nothing changes, and ``make rehearsal-masks-bad`` sees it
fail on the rehearsal's GDS with one square added on the active layer (11/0).

Time
----

At 8 threads on 7 cores the stage took about a minute, script, final report, GDS and DEF included
(40 to 60 s in four runs), of which the script itself took about 25 s. The logic run took 14
minutes at ``-j 6``, most of it in the ``rtl`` check, the DRC run 16 minutes and the mask
comparison about 2.5 minutes. Two runs of the stage on the earlier database wrote the same DEF
byte for byte.

Not checked
-----------

- The DRC deck runs on a sample of the die. Its 189 windows held 305 of the 436 pieces that the
  mask comparison found (1.26 of 2.70 um2), all of group g04 but only part of group g00, so part of
  the new metal was not seen by the deck. The router's own check of the whole design found no
  violation. A second draw (``--seed 2``) on the earlier database also passed.
- Timing, electrical, routing, antenna, LVS, power and drop checks of the sign-off command were not
  run on the rehearsal. The slacks above are the flow's extraction, not the sign-off timer's.
- The bench, gate-level simulation and the scan shift simulation were not run on the rehearsal's
  netlist. The stage's chain trace passed, and the spare flops' scan connections were not touched.
- The project's spare check was not run. It holds every spare gate tied and driving nothing, so it
  fails on these two groups by design.
- The two GDS files written from the same DEF differ in their bytes and were not compared layer by
  layer with each other.
