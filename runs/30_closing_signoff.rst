==================================
Run 30: closing sign-off, PASS
==================================

We built the block from an empty build folder at commit c8c6bdd (the layout's inputs are those of
684cde5, later commits change documents only) with ``make all``, then ran ``make signoff
SIGNOFF_FLAGS=--record``. Synthesis, layout and the ECO stage took 6 min 49 s at 8 threads; the
sign-off command and the project's own checks took 82 min. The sign-off command ended:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 2946 s
   PASS  gatesim      24 of 24 items passed, 3034 s
   PASS  mutants      2 of 2 items passed, 4419 s
   PASS  drc          3 of 3 items passed, 4835 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks in the same ``make signoff``, on the hand-off netlist (the routed netlist
with its final scan chains) where a netlist is read:

.. code-block:: text

   42 passed, 0 failed                  four-state reset, RTL
   166 passed, 0 failed                 fault-injection bench
   floorplan check: all passed          placed design
   42 passed, 0 failed                  four-state reset, hand-off netlist
   16 passed, 0 failed                  scan shift, 16 chains, longest 1156
   CELLS PASS, SLVT 1989 2.29%          cell list and Vt mix

Figures against the first full run
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 16 (6aef72f)
     - run 30 (c8c6bdd)
   * - setup at SS
     - +52.3 ps
     - +110.9 ps (u_assembler.sent[0] to sent[15])
   * - hold at FF, both modes
     - +1.5 ps
     - +10.0 ps (bank 0 write buffer to its own data pin)
   * - hold at SS
     - +25.0 ps
     - +30.7 ps
   * - static drop, VDD and VSS
     - 3.72%, 3.18% (fail)
     - 1.79%, 1.77%, at the bank 4 and 6 write buffers
   * - power at TT on the workload
     - 88.8 mW
     - 88.8 mW (60.0 mW in the macros)
   * - clock skew, port skew, clock slew at TT
     - 23.8 ps, 10.6 ps, 36.3 ps
     - 30.0 ps, 6.9 ps, 42.8 ps
   * - synthesized cells, registers
     - 72,775, 16,009
     - 74,785, 16,077
   * - placed cells, utilization
     - 50.2%
     - 86,963, 50.2%
   * - routed wire, router and deck violations
     - 685,562 um, 0
     - 719,371 um, 0
   * - coverage, lines and branches
     - 99.2%, 97.9%
     - 99.26%, 98.01%
   * - mutants caught, all and control
     - 26 of 30, 20 of 20
     - 27 of 30, 19 of 20
   * - half_match_16
     - 14.29 B/cycle
     - 16.00 B/cycle

What changed between them is in runs 17, 18, 20, 21 and 23 and in the review table's closure
section. The RTL changed for the completion queue under a core reset, the literal fetch queue and
the last partial word of an extent, each with its failing bench case.

Not run or not judged
---------------------

- No ``[[fault]]`` entries are listed, so the sign-off command planted no project fault.
- The kit has no antenna rules, and the design has no hardened sub-block, so ``antenna`` and
  ``levels`` did not apply.
- The SRAM views are typical-only, so power, drop and the banks' read timing are estimates.
- The three mutants left (5, 10 and 106 of this draw) are in the test scripts' notes.
