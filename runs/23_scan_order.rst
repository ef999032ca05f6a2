========================
Run 23: scan chain order
========================

The chains were stitched in the netlist's order before placement and kept that order to the end.
Location order after a first placement had cost about 7,200 more hold buffers in an earlier trial,
most likely because neighbours in a chain sat on different clock leaves and their shift paths got
no common clock path to credit. We now stitch the chains a second time after the clock tree and
before its timing repair (``flow/scan_restitch.tcl``, called from ``flow/clock_finish.tcl``). The
flops of one leaf buffer or clock gate come in a row, each leaf from the flop nearest the walk's
last point, and the leaves follow a serpentine over the die in 10.8 um bands, one walk for each
clock domain.

Every run below starts from the same placed database (netlist of commit f30a52f, ``make synth``)
and reruns the clock tree stage and global route with 4 threads. The netlist-order run reproduces
the main build's global route exactly. Scan links are measured by ``scripts/scan/scan_wire.tcl``
from each scan input back through repeaters to the flop that launches it; port wires run from
``scan_in`` to the first flops and from the last flops to ``scan_out``.

Attempts
--------

- Netlist order, the flow as it stood (f30a52f), and the same with each chain's first flop moved
  onto the output of its ``scan_in`` buffer. The second run removes only 24 repeaters and shows
  how far the repair's figures move between nearly equal netlists.
- Leaf order A (commit 1788206). Chains are cut at even shares of the walk, each after a flop
  that reset sets within 64 flops of the cut, or else the nearest such flop is moved to the end.
  Chains held 929 to 1,042 flops. Because chain ends lay anywhere on the die, the flow's final
  report had functional-mode paths from the last flops to ``scan_out`` as its worst, at -39.4 ps
  (``scan_out[3]`` from ``u_assembler.u_output.read_pointer[2]``, 754 ps of arrival against 715).
- Leaf order A with the first flops on the port buffers. The first flop had been fed through the
  repeaters that led to the old first flop; 24 more of them go. Routed and compared as a second
  sample of leaf order.
- Leaf order B. Each chain starts on the free flop nearest its ``scan_in`` port and ends on the
  free flop nearest its ``scan_out`` port that reset sets and that is no first stage; the rest of
  the walk is cut into even shares. ``core_reset_stage3`` became the head of chain 2, so a far
  scan load hung on the reset root, and hold repair added about 1,000 buffers more, most of them
  at gate inputs.
- Leaf order C (commit 6990c75), kept. As B, but a flop that drives more than 8 loads through
  repeaters never starts or ends a chain. Chains hold 990 or 991 flops, the lite chain 1,156.

Figures at global route
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - netlist order
     - netlist order, heads on port buffers
     - leaf order A
     - leaf order A, heads on port buffers
     - leaf order B
     - leaf order C
   * - scan link length (mean)
     - 49,104 um (3.07)
     - 48,687 um (3.04)
     - 33,623 um (2.10)
     - 33,642 um (2.10)
     - 37,885 um (2.37)
     - 38,216 um (2.39)
   * - scan port wires
     - 5,545 um
     - 5,537 um
     - 7,159 um
     - 7,051 um
     - 2,892 um
     - 3,093 um
   * - links within one clock leaf
     - 71.3%
     - 71.3%
     - 95.9%
     - 95.9%
     - 95.8%
     - 95.8%
   * - hold buffers on scan links
     - 693
     - 700
     - 326
     - 316
     - 349
     - 335
   * - hold buffers inserted (clock tree + global route)
     - 5,881 + 2,035
     - 5,536 + 2,074
     - 5,345 + 2,167
     - 5,057 + 1,891
     - 6,021 + 2,546
     - 5,390 + 2,119
   * - setup WNS at SS, TNS
     - +37.5 ps, 0
     - +48.0 ps, 0
     - +42.7 ps, 0
     - +25.0 ps, 0
     - +40.6 ps, 0
     - +70.5 ps, 0
   * - hold WNS
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
     - +10.3 ps
     - +10.1 ps
   * - overflow, last pass of the first routing
     - 5 tracks
     - 5 tracks
     - 1 track
     - 3 tracks
     - 3 tracks
     - 3 tracks
   * - global route wire length
     - 857,207 um
     - 857,147 um
     - 855,379 um
     - 853,041 um
     - 856,749 um
     - 854,191 um
   * - cell area (standard cells)
     - 12,947 um2
     - 12,924 um2
     - 12,906 um2
     - 12,839 um2
     - 12,964 um2
     - 12,909 um2

Routed to the final DEF, every run but the second left 0 router violations:

.. list-table::
   :header-rows: 1

   * - figure
     - netlist order
     - leaf order A
     - leaf order A, heads on port buffers
     - leaf order B
     - leaf order C
   * - flow's final report, setup WNS and TNS
     - -30.4 ps, -93.8 ps
     - -39.4 ps, -118.4 ps
     - -70.9 ps, -131.5 ps
     - -29.2 ps, -53.7 ps
     - -29.5 ps, -54.8 ps
   * - its worst path ends at
     - ``scan_out[15]``
     - ``scan_out[3]``
     - ``scan_out[0]``
     - ``scan_out[15]``
     - ``scan_out[15]``
   * - detailed route wire length
     - 685,562 um
     - 683,006 um
     - 682,575 um
     - 683,288 um
     - 681,527 um

The flow's final report is not sign-off. The main build's final layout gives the same figures as
the netlist-order run here, -30.4 ps in this report, and read +52.3 ps in the full sign-off of
run 16.

Cause
-----

- Nearly all of the saving is on the scan links themselves. In netlist order 29% of the links
  cross from one leaf to another, and 693 hold buffers sit on links. Leaf order leaves 4% across
  leaves and about 330 buffers. The links are 31% shorter in leaf order A and 22% in C, which
  trades link length for port wires. Netlist order was already short, since placement had drawn
  the flops of a register together.
- The other 7,200 or so hold buffers are on functional paths, most of them at the SRAM inputs and
  at gates ahead of flops, and the scan order does not reach them. Between the two netlist-order
  runs, which differ in 24 repeaters, the total moved by 306 buffers and setup WNS by 10 ps; the
  two leaf order A runs moved by 564 buffers and 18 ps. Totals and WNS within that spread do not
  tell the orders apart.
- The earlier location trial most likely needed its extra buffers because it ordered flops by
  position alone, before the tree existed; it was not rerun. Ordered by leaf, links within one
  leaf share the clock path down to the leaf buffer.
- The scan ports sit together at the middle of the west edge. Chain ends cut from a walk over the
  whole die gave functional-mode scan port paths across the die, which the 500 ps port budget of
  the constraints barely holds. Starting and ending each chain at the flops nearest its ports
  moves that distance onto one scan link a chain, which has the full cycle.

Decision
--------

Leaf order C is kept. Against netlist order it takes 24% less scan wire (41,309 against 54,649 um
with the port wires), halves the hold buffers on scan links, and keeps setup, hold and overflow
within the spread of the netlist-order runs. The chains at placement keep the netlist's order,
because the placer needs chains to exist, so ``make floorplan-check`` and CI still see those.

Checks on the kept layout (commit 6990c75, rerun from the clock tree on, final DEF identical):

- chain trace after the clock tree, global route and final stages: 16,009 of 16,009 flops
- shift simulation of the hand-off netlist (``make scan-sim`` with ``SCAN_NETLIST`` set to it):
  16 passed, 0 failed; with two scan inputs swapped, chains 0 and 1 fail as they must
- four-state reset simulation of the final netlist: 42 passed, 0 failed
- the floorplan check's chain items on the final DEF: every chain passes, with one domain, no
  first-stage end and at most 1,156 flops

Sign-off slack
--------------

``signoff run --only slack -j 8`` on the kept layout, from a copy of ``signoff/dcmp.toml`` whose
``[files]`` name it, passed 36 of 36 items in 475 s. The netlist-order figures are those of the last
full sign-off on the main build, whose final DEF has the same SHA-256 as the netlist-order run here.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 475 s
   figures: period_ns=1.25 setup_slack_ns=0.081522 hold_slack_ns=0.00245

.. list-table::
   :header-rows: 1

   * - figure
     - netlist order
     - leaf order C
   * - setup slack, func at SS
     - +52.3 ps
     - +81.5 ps
   * - hold slack, func at FF
     - +1.5 ps
     - +2.4 ps
   * - setup slack, shift at SS
     - +5.253 ns
     - +5.274 ns
   * - hold slack, shift at FF
     - +1.5 ps
     - +2.4 ps

Both worst setup paths are functional (``u_assembler.sent[22]`` and a write into bank 0), and both
worst hold paths end at an SRAM input, so the gain in setup is within the spread above and is not
a property of the chain order. No scan port path is among the worst functional paths.

Not run
-------

- The whole sign-off, and its other groups (clocks, electrical, crossings, drc) on the new
  layout.
- The four-state reset simulation in ``make signoff`` still runs on the placed netlist, whose
  chain ends are those of the first stitching.
