==================================
Run 13: sign-off timing on the route
==================================

First run
---------

``signoff run signoff/dcmp.toml --only slack,electrical,clocks -j 8`` on the routed design of
run 12. Timing and the electrical limits passed but for two items:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
   fail output_hold/func/FF: -0.003107 ns (at least 0), u_jobctl.u_slave.s_axil_rdata[24]$_DFFE_PP_/QN
        to s_axil_rdata[24]; 13 of 367 endpoints miss, by 0.02413 ns in all

The clocks check had not ended after 15 minutes and was stopped, since the layout was about to
change; it is open.

Causes
------

- Setup repair after the tree took out the buffer that placement had put on m_axis_tready,
  whose 500 ps input budget makes it one of the latest paths.
- The lite outputs are timed from a lite register's clock pin (the mean-arrival reference). Sign-off
  gives that path no clock reconvergence credit, so the full 60 ps window of clk_lite's source
  latency counts against hold. The router credits it (79 ps on the same path), and saw +50 ps
  where sign-off saw -3 ps:

  .. code-block:: text

     -79.43  186.73   clock reconvergence pessimism      (router, s_axil_rdata[24], FF)
      0.0000  0.2342  clock reconvergence pessimism      (sign-off, same path)

Fix
---

- The global route stage puts a buffer back at every port that has none (``flow/global_route_finish.tcl``).
  That rebuffered 14 ports, m_axis_tready among them.
- After the tree and through global route, the lite outputs are repaired against a hold
  requirement 85 ps later than the constraints give (``flow/port_hold.tcl``). The constraints as
  written are read again before detailed routing.

Second run
----------

``signoff run signoff/dcmp.toml --only slack,electrical -j 8`` on the routed design of commit
373c507 (6 minutes). Every timing and electrical item passed. Both checks still fail on their
rows in the open-items list, which the fix leaves empty and which are to be removed.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +47.6 ps
     - +340.0 ps
     - +423.6 ps
   * - hold WNS, func and shift
     - +27.6 ps
     - +16.3 ps
     - +4.5 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - worst slew (limit 320 ps)
     - 199.3 ps
     - 146.7 ps
     - 171.5 ps

The worst setup path runs from u_copier.u_plan.sp_q[0] to match_len_res_q[1] (the copier's
pointer and residue loop); the worst hold path at FF from u_check.err_class[3] to
u_jobctl.u_registers.capture_class[3], a core-to-lite path, which the balance of the two trees
leaves narrow. Paths through the SRAMs rest on their typical-only views and are estimates.

Third run
---------

The same checks on the layout of commit 3f264ed, rebuilt with the scan stitching that ends every
chain on a reset-set flop and with the denser macro grid of run 14. Every item passed again.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - setup WNS, func
     - +88.7 ps
     - +343.5 ps
     - +424.3 ps
   * - hold WNS, func and shift
     - +25.5 ps
     - +11.6 ps
     - +0.6 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0

The worst setup path now ends at a bank's write data (u_copier.u_select.merge_match[0] to bank 0's
wd_in). The worst hold path at FF, +0.6 ps, runs from bank 7's write buffer into the bank's own
input: the 10 ps margin of the flow left less than a picosecond there after extraction, which is
the thinnest figure of the block.
