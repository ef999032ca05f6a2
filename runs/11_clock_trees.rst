=====================
Run 11: clock trees
=====================

First tree
----------

The tree builder made one tree per clock port with the SRAM clock pins taken off beforehand. The
first version of ``flow/clock_finish.tcl`` then joined each macro clock pin to the nearest leaf
net of the register tree. Two faults showed in the same run:

.. code-block:: text

   [INFO CTS-0901]  Latency 368.7 - 381.2 ps, skew 12.5 ps, largest slew at a register 57.9 ps
   [INFO CTS-0901]  Latency 149.2 - 150.4 ps, skew 1.2 ps, largest slew at a register 37.2 ps
   [INFO FLW-0943] macro u_copier.u_history.g_bank\[7\].u_history_bank.u_macro clocked from
                   clknet_leaf_219_clk_core, 185.8 um away
    862.19 source latency u_copier.u_history.g_bank[7].u_history_bank.u_macro/clk ^
   [INFO RSZ-0046] Found 15234 endpoints with hold violations.
        0 |  -339.563 | -119286.522 | u_copier.u_history.g_bank\[6\].u_history_bank.u_macro/wd_in[19]
   [WARNING RSZ-9492] Making room for hold cells moved others: the worst setup slack went from
                      42.863 to -18.262.

- A bank's clock pin is at the top of its left edge (164.7 um up the 166.6 um macro), and no
  leaf of the register tree lies within 110 um of it. A small leaf buffer driving that wire put
  the bank clock 480 ps after its flops, and every write into the banks missed hold.
- The builder does not balance one clock's tree against another's. clk_lite arrived about 220 ps
  before clk_core, and every lite-to-core path, timed at one core period, missed hold.

Fix
---

- Each macro clock pin gets a buffer of its own 3 um from the pin, fed from the net that feeds
  the nearest leaf buffer, so the macro sits one buffer below the same tree level as the flops.
- After the tree, buffers are added at the clk_lite root until the lite registers' mean arrival
  meets clk_core's at the slow corner.

.. code-block:: text

   [INFO FLW-0944] mean clock arrival at the slow corner: clk_core 393.8 ps, clk_lite 172.9 ps
   [INFO FLW-0945] clk_lite delayed by 9 buffers: mean arrival 391.9 ps against clk_core 393.8 ps

Hold margin
-----------

With the trees in order, hold repair at the 20 ps margin of the earlier settings touched 14,873
ends, nearly every scan input, most of them short of the margin by a picosecond or two. We took
the margin to 10 ps, which still covers the gap between estimated and extracted wires on those
short scan paths.

.. list-table::
   :header-rows: 1

   * - figure (netlist of run 01)
     - first tree
     - macro buffers, lite balanced, 20 ps
     - 10 ps margin
   * - hold ends before repair
     - 15,234
     - 14,873
     - 2,575
   * - hold buffers
     - 7,079 and more
     - 16,191
     - 4,763
   * - setup WNS at SS after repair
     - -18.3 ps
     - +4.1 ps
     - +7.6 ps
   * - hold WNS at FF after repair
     - -339.5 ps
     - +20.0 ps
     - +10.0 ps
   * - utilization
     - 50.2%
     - 50.7%
     - 49.7%

The settings were then committed at b17fb6a. Clock slew at the registers stays under 58 ps at the
slow corner, within the specification's 60 ps at the typical one. Sign-off figures for the trees
are in run 13.
