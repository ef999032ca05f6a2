==================================
Run 17: supply drop at the queues
==================================

The full sign-off of commit 6aef72f (run 16) left the static drop at TT over the 3% limit at the two
sequence queues (fakeram7_128x64), which stand at the west edge beside the parser:

.. code-block:: text

   fail drop/VDD: 3.722 % (at most 3), 26.1 mV at u_parser.u_queue0.u_macro (10.52, 34.56)
   fail drop/VSS: 3.1824 % (at most 3), 22.3 mV at u_parser.u_queue1.u_macro (10.52, 57.936)

Cause
-----

Each queue draws 4.3 mW, its Liberty power plus the stated 2 mW, so 6.1 mA in 16.7 x 21.6 um. The
drop reports give the current in every segment of the grid. Sign-off's solver takes a macro's
current at the node of each M4 supply strip nearest the centre of the pins. We took the resistance
of each segment from its layer and width and the cuts of its via, and summed the segment drops along
the path from that node to a source, which gives the reported figure within 1%.

.. list-table::
   :header-rows: 1

   * - segment
     - queue0, VDD
     - queue1, VSS
   * - M4 supply strips to the nearest M5 strap
     - 1.2 mV
     - 1.2 mV
   * - M4 to M5 vias, M5 straps, M5 to M6 vias
     - 1.7 mV
     - 1.3 mV
   * - core M6 straps to the nearest M7 strap
     - 16.4 mV
     - 12.0 mV
   * - M6 to M7 vias, M7, M8 and M9 to the source
     - 7.2 mV
     - 7.8 mV
   * - total, against the report
     - 26.4 mV, 26.1 mV
     - 22.3 mV, 22.3 mV

The macro grid itself, which the 2.16 um M5 pitch of run 14 made denser, now costs under 3 mV. Most
of the drop lies in the core grid's M6: only two 0.288 um straps of each net cross a queue, and
they carry its current 6 to 16 um sideways from the M7 straps (VDD at x = 4.8 and 26.4 um), which
miss the queue's centre. The 14 mV between a queue's centre and its own supply pins that run 14 noted
is this M6 run. The rest is the M8 and M9 between the queue and the nearest bump, about 20 um away
for queue0's VDD.

Fixes
-----

- Attempt 1 (commit e0ba3f2): the queues get a grid of their own, with the M5 straps as before, M6
  straps of both nets at a 2.16 um pitch and M7 straps at 4.32 um, joined M6 to M7 with the core
  grid's cut pitch and M7 to the M8 straps that cross each queue. The core grid's M6 and M7 straps
  no longer cross the queues. The path below M8 then costs about 2 mV, and the drop passes, with
  queue1's VDD 20.5 mV against a limit of 21 mV. Of queue0's remaining 19 mV, 17 mV lie in the
  single M8 strap that carries about 5 mA from the bump at (30.36, 30.96) over 13 um. Queue1's VDD
  comes the long way too: in sign-off's model a bump's points on an M9 strap join the M8 strap above
  them, but the M8 strap below them only by way of the next crossing, 21.6 um away, so the bump over
  queue1 feeds its M8 strap at y = 52 through 20 um of M9.
- Attempt 2 (commit a29f48f): the core M8 straps, which carry no signals, stand at a 10.8 um pitch
  instead of 21.6, so that each bump has an M8 strap of its net under its pad and two M8 straps
  share the current from a bump to the queues. The queues then read 9.1 mV at worst, and the worst
  drop on either rail moves to cells in the centre of the core, under 1.7%.

A third attempt was not needed. In both runs the ir check failed only on its two rows in
``signoff/pending``, which no longer fail.

.. code-block:: text

   pass drop/VDD: 1.6777 % (at most 3), 11.7 mV at u_copier.u_history.bank_data[3][26]$_DFFE_PP_ (194.616, 93.69)
   pass drop/VSS: 1.5519 % (at most 3), 10.9 mV at clkbuf_leaf_126_clk_core (194.886, 145.8)

Results
-------

Drop figures are sign-off's (``--only power,ir,grid,routing``) on the final layout of each
attempt; timing and overflow are the flow's own at global route, all from the netlist synthesized at
commit f30a52f and with four threads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (6aef72f)
     - attempt 1
     - attempt 2
   * - VDD drop, worst
     - 3.72%, 26.1 mV at queue0
     - 2.93%, 20.5 mV at queue1
     - 1.68%, 11.7 mV at a flop (194.6, 93.7)
   * - VSS drop, worst
     - 3.18%, 22.3 mV at queue1
     - 2.04%, 14.3 mV at a clock buffer (240.9, 94.0)
     - 1.55%, 10.9 mV at a clock buffer (194.9, 145.8)
   * - queues, VDD and VSS
     - 26.1 and 24.0 mV, 17.9 and 22.3 mV
     - 20.3 and 20.5 mV, 5.7 and 13.8 mV
     - 9.1 and 4.1 mV, 4.4 and 8.6 mV
   * - worst cell, VDD and VSS
     - 2.36%, 2.05% (clkbuf_leaf_3_clk_core)
     - 2.26%, 2.04% (clkbuf_6_8__f_clk_core)
     - 1.68%, 1.55%
   * - power at TT on the workload
     - 88.8 mW
     - 89.0 mW
     - 88.7 mW
   * - setup WNS, hold WNS at global route
     - +37.5 ps, +10.0 ps
     - +121.4 ps, +10.0 ps
     - +69.3 ps, +10.0 ps
   * - hold buffers at global route
     - 2,035
     - 3,218
     - 2,104
   * - overflow at global route
     - 5 tracks on 5 gcell edges
     - 3 tracks on 3 gcell edges
     - 3 tracks on 3 gcell edges
   * - sign-off grid and routing checks
     - pass (run 16)
     - pass, 0 router violations
     - pass, 0 router violations

The grid change moves placement, so setup slack and the hold buffer count at global route swing
between runs (+37 to +121 ps) with no change to the netlist; the row for run 16 was made again with
four threads and matched.

Not checked
-----------

- Sign-off's drc deck did not run on these layouts. The new vias are those of the core grid (M6 to
  M7 at a 0.078 um cut pitch, M7 to M8 and M8 to M9 as before), but the deck reads only a sample
  of windows, and none of the new shapes is known to have been in one.
- Sign-off timing, clocks, electrical, lvs and the function checks were not rerun on these layouts.
- The macro power is the Liberty figure plus the stated one, from typical-only SRAM views, so the
  drop figures are estimates.
