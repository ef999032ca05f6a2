=================
Run 21: ECO stage
=================

The flow now ends with an ECO stage on the routed database (``flow/eco.tcl``, run by ``make final``
and so by ``make signoff``). It fixes what the extracted wires show and keeps the rest of the placed
and routed design as it is:

- It reads ``6_final.odb``, extracts it with the kit's rules and reads the SPEF at each corner, as
  sign-off's corners read one extraction. The lite outputs keep the flow's hold requirement of
  ``flow/port_hold.tcl``.
- It counts the ends under the hold margin (``HOLD_SLACK_MARGIN``, 10 ps) at either corner, the pins
  over a slew or load limit and any setup miss. With none, it says so in its log (FLW-0972) and
  writes the design out unchanged.
- Otherwise it takes the fillers out and pads only the ends under the margin
  (``repair_timing -hold``, with the router's option that leaves ends that meet it alone). Slew
  and load misses get ``repair_design`` and a setup miss ``repair_timing -setup``, both only when
  there are any. An end that is still short gets a ``BUFx2_ASAP7_75t_R`` of its own in front of
  its pin, for up to three rounds.
- Every cell that kept its master is locked during ``detailed_placement``, so only new and resized
  cells move. The nets of new, resized or moved cells, and those that lost a pin, lose their wires;
  the incremental global route and ``detailed_route`` wire them again, then fillers go back.
- It extracts again, reports both corners, checks the scan chains, and writes ``6_1_fill.odb`` of
  the flow variant ``eco``, whose final report and GDS merge make the final DEF, GDS and hand-off
  views.

We found no cell-level fix for the supply drop to justify: the drop misses stand at the two sequence
queues' own supply pins, and the worst cell reads 2.1%, against the 3% limit (run 16).

Run
---

``make final`` at commit 83a6c3c, on the layout of run 20. Commits cfb8b2c and edc69f6 move the
router's hold option out of the script, and ``make eco`` after them gave the same 24 buffers.

.. code-block:: text

   [INFO FLW-0970] routed design on extracted wires, fast corner: worst setup slack 378.65 ps, worst hold slack 8.46 ps
   [INFO FLW-0971] 20 ends under the hold margin of 10 ps, 0 pins over a slew or load limit, setup met
   [INFO RSZ-0032] Inserted 24 hold buffers.
   [INFO FLW-0974] 24 cells added, 48 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-0970] after the changes, on extracted wires, fast corner: worst setup slack 378.65 ps, worst hold slack 10.05 ps
   [INFO FLW-0975] every end meets the hold margin of 10 ps after the changes

On 4 cores the stage's session took 53 s (two extractions of 10 and 11 s, 6 s of detailed routing),
its final report 36 s and the GDS merge 30 s: 2 min 8 s in all. Between the DEF before and after, 24
nets changed and 24 are new, and no other cell moved or changed. Run again on its own result, the
stage found nothing to fix and said so.

A first try with ``repair_timing -hold`` alone padded ends that already met the margin as well:
1,856 buffers for 20 ends. The router's option for ends under the margin alone, given by the tools'
make include, brought that to 24.

.. list-table::
   :header-rows: 1

   * - figure
     - before the stage
     - after it
   * - FF hold, router on extracted wires
     - +8.5 ps
     - +10.1 ps
   * - SS hold, same
     - +26.1 ps
     - +26.9 ps
   * - SS setup, same
     - +107.7 ps
     - +107.7 ps
   * - router violations
     - 0
     - 0

Sign-off
--------

``signoff run --only slack,electrical,clocks -j 8`` on the final DEF and GDS of commit 83a6c3c, with
a copy of the configuration that names them. Slack and electrical passed, each in about
7 minutes:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 431 s
   PASS  slack        36 of 36 items passed, 434 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 16
     - this run
   * - FF hold, func and shift
     - +1.5 ps
     - +9.1 ps
   * - SS hold, TT hold
     - +25.0 ps, +15.3 ps
     - +26.4 ps, +16.4 ps
   * - SS setup, func
     - +52.3 ps
     - +119.6 ps
   * - SS setup, shift
     - +5.25 ns
     - +5.31 ns
   * - FF output hold
     - +56.6 ps
     - +50.0 ps
   * - worst SRAM data pin from its own write buffer, FF
     - +1.5 ps (bank 7)
     - +11.8 ps (bank 6)
   * - worst AXI4-Lite input, FF
     - +9.0 ps
     - +14.2 ps (``s_axil_awaddr[0]``)

The worst end at FF is now a scan hop (``u_literal.u_window.entry3[10]`` SI, +9.1 ps), and the worst
SRAM pin is bank 0's ``wd_in[34]`` from the fault injection register ``inject_site[4]`` (+9.3 ps).
Sign-off read the final layout 1.0 ps below the router's own extraction at FF (+10.05 ps).

The clocks check passed in 30 minutes (``PASS clocks 16 of 16 items passed, 1782 s``): clock skew
23.5 ps (23.8 in run 16), port skew 5.1 ps (10.6), clock slew at TT 40.8 ps (36.3) against 60 ps.
The whole run took 79 minutes, 50 of them waiting for the lock.

The mean arrival of ``clk_lite`` now lies 16 ps before that of ``clk_core`` at SS and 24 ps before
it at FF (312 against 328 ps, 179 against 203 ps), where run 16 had it 8 ps after at SS. The tree
balance adds one buffer at a time (about 24 ps at the slow corner) and stops within half a step, and
the faster estimates left it short. Every lite-to-core and core-to-lite path still meets hold and
setup at sign-off.

Not checked here: the drop, routing, placement, drc and lvs checks on the ECO's layout, and the
hand-off views made from it.
