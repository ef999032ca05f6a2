=========================
Run 14: supply drop at TT
=========================

Sign-off's power and drop checks (``--only power,ir``) on the routed design. The workload run gives
88.8 mW at TT, of which 60.0 mW are the macros (their Liberty power plus the specification's 3 mW
for each history bank and 2 mW for each other macro), 43.2 mW internal, 12.0 mW switching, 4.4 mW
in the clock tree and 1.6 mW leakage. Each power run takes about 9 minutes and each drop run 8.

Sources
-------

Without sources, sign-off feeds a net over the whole length of every M9 strap, which shows little.
We gave it bumps instead. The first map put 48 single points for each net on a 43.2 um grid, VDD
on every other VDD strap and VSS on the straps between, so no VDD bump stood west of x = 30 um:

.. code-block:: text

   fail drop/VDD: 5.412 % (at most 3), 37.9 mV at u_parser.u_queue0.u_macro (10.52, 34.56)
   fail drop/VSS: 3.6834 % (at most 3), 25.8 mV at u_parser.u_queue1.u_macro (10.52, 57.936)

The second map, now in the sign-off configuration, sets the bumps in a checkerboard, so both nets
have bumps along every edge, and feeds each bump at five points 3.6 um apart along the strap under
its 16 um pad. The worst cell then dropped 17.3 mV (2.5%), but the two sequence queues at the west
edge still read 28.0 mV (4.0%) on VDD and 24.7 mV (3.5%) on VSS at their centres, against 11 mV at
their own supply pins.

Macro grid
----------

The queues' centres lay 2.2 um (VDD) and 1.4 um (VSS) along the macros' thin M4 supply strips
from the nearest M5 strap of the macro grid, where the history banks' centres lie within 0.3 um.
We halved the macro grid's pitch to 2.16 um (commit 3f264ed) and ran the flow again.

.. list-table::
   :header-rows: 1

   * - figure
     - first map
     - checkerboard
     - 2.16 um macro grid
   * - VDD drop, worst (at queue0)
     - 5.41%
     - 3.99%
     - 3.72%
   * - VSS drop, worst (at queue1)
     - 3.68%
     - 3.52%
     - 3.16%
   * - worst cell, VDD and VSS
     - 3.3%, 2.7%
     - 2.5%, 2.3%
     - 2.1%, 2.0%
   * - median cell, VDD
     - 1.4%
     - 0.7%
     - 0.7%

Open
----

The grid passes for every cell and every other macro, but each queue still reads about 14 mV more
at its centre node than at its supply pins. Inside queue0 the M4 strips still carry current from
x = 8.28 to the strap at x = 10.44 um although both carry vias, so how sign-off spreads a macro's
current over its pins, rather than the grid above, seems to set the figure; that is not settled.
The next attempts are a
strap pair centred on each queue, moving the queues off the die's edge so that bumps surround
them, and the stated 2 mW per queue spread as sign-off does for the banks. The drop limit is
shared with the controller's levels, so it is not relaxed. The figures rest on typical-only SRAM
views and the specification's stated macro power, and are estimates.
