=================================
Run 20: hold at FF against wires
=================================

Run 16 signed off with +1.5 ps of hold at FF in both modes. The ends under +6 ps were history bank
7's data pins (``u_copier.u_history.g_bank[7].u_history_bank.u_macro/wd_in[10]``, ``[12]``,
``[26]``) from its own write buffer flops, and bank 5's ``addr_in[7]``. The AXI4-Lite inputs into
``u_jobctl.u_slave`` followed at +9.0 ps (``s_axil_wdata[15]``) and +9.4 ps (``s_axil_awaddr[4]``).
Flat timing at a top reads 4 to 6 ps worse than the block alone, so the block should keep +6 ps.

.. code-block:: text

   sign-off, func, FF
   -0.0109    0.2571   clock reconvergence pessimism
    0.0500    0.3071   library hold time
    0.0015   slack (MET)   ...g_bank[7].u_buffer.entry4[10] to ...g_bank[7].u_history_bank.u_macro/wd_in[10]

Cause
-----

The flow repairs hold at both corners with a 10 ps margin, and its global route stage ended with
every end at +10.0 ps or more. We timed the same database in the router three ways at the fast
corner:

.. list-table::
   :header-rows: 1

   * - wires
     - ``wd_in[10]``
     - ``s_axil_wdata[15]``
     - ``addr_in[7]``
   * - flow's values, global routes
     - +25.0 ps
     - +19.4 ps
     - +17.5 ps
   * - extraction rules, global routes
     - +5.4 ps
     - +15.2 ps
     - +14.1 ps
   * - sign-off's SPEF, both corners loaded
     - +1.6 ps
     - +9.6 ps
     - +5.4 ps
   * - sign-off's SPEF, FF alone
     - +1.6 ps
     - +9.6 ps
     - +5.4 ps
   * - sign-off
     - +1.5 ps
     - +9.0 ps
     - +5.4 ps

Both corners loaded and the FF corner alone give the same slack, and the port budgets' reference
registers arrive within 0.4 ps of the mean at FF, so neither the corners nor the port references are
the cause. The clocks agree too: the bank's clock pin arrives 71.4 ps after the launching flop on
the estimate and 67.4 ps after it extracted. The gap is in the data wire. ``wd_in[10]`` is fed by an
``OR3x1`` 151 um away, over 99 um of M7, 35 um of M6 and 18 um of M4. The flow estimated that net at
26.0 fF and 41.1 ps of wire, and it extracts at 20.2 fF and 23.6 ps, so the path was 25 ps slower in
the flow than at sign-off, and the hold repair left it alone.

The flow estimated every stage with the platform's wire values alone. Fitted to the extraction over
9,652 nets of 20 um or more, those values are close on average (0.13 to 0.20 fF/um per layer against
the platform's 0.15 to 0.19), but a lone upper-metal net has few neighbours and extracts at
0.10 fF/um. The router can make its estimates from the kit's extraction
rules, the ones that sign-off extracts with, and these see the neighbours.

Fix
---

- ``flow/wire_rc.tcl`` holds the flow's wire values and is the ``LAYER_PARASITICS_FILE`` of every
  stage. The clock wire setting on M5 moved there from ``flow/clock_prepare.tcl``, since a wire
  setting that comes after the rules turns them off for the rest of the session.
- The router reads the extraction rules after those values in every stage (commit d6a83d9).

Results
-------

``make final`` at commit 83a6c3c. The new estimates are faster on the clock trees too (mean arrival
of ``clk_core`` at SS 323 ps after the tree, against 359 ps), so the tree stage added 4,714 hold
buffers against 5,881, and global route 1,209 against 2,035. On the routed design, before the ECO
stage of run 21, the router read +8.5 ps at FF on its own extraction, where it reads +3.7 ps on the
layout of run 16. Its extraction reads hold at FF 2.2 ps better than sign-off's on that layout (+3.7
against +1.5 ps), and setup at SS 8.7 ps worse (+43.6 against +52.3 ps). The ends named above then
read +14.6 ps (bank 6's ``wd_in[28]``, the worst SRAM pin) and +16.7 ps (``s_axil_wdata[5]``, the
worst lite input). The worst ends left were scan shift hops and an ``s_axis_tdata`` input at
+8.5 ps to +10 ps, which run 21 pads.

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - global route: setup, hold (flow)
     - +37.5 ps, +10.0 ps
     - +105.5 ps, +10.0 ps
   * - hold buffers, tree and global route
     - 5,881 and 2,035
     - 4,714 and 1,209
   * - FF hold, routed, router on its own extraction
     - +3.7 ps
     - +8.5 ps
   * - worst SRAM data pin, worst lite input, FF (same)
     - +3.7 ps, +10.4 ps
     - +14.6 ps, +16.7 ps
   * - SS setup, routed (same)
     - +43.6 ps
     - +107.7 ps
   * - design area
     - 43,887 um2
     - 43,685 um2

Sign-off on the routed design of this run was not made on its own. Run 21 signed off the same
layout with the ECO stage's 24 buffers on top: +9.1 ps of hold at FF in both modes, +119.6 ps of
setup at SS, the SRAM data pins from their write buffers at +11.8 ps or more and the AXI4-Lite inputs
at +14.2 ps or more.
