=========================================
Run 36: release 1.1 record sign-off, PASS
=========================================

We cloned the repository at commit 60fba7a (the RTL of febb05e, the bench of release 1.1) into an
empty folder and ran ``make signoff SIGNOFF_FLAGS=--record`` there: synthesis, layout with the ECO
stage, the sign-off command, then the hand-off views and the project's own checks. It took 98 min at
8 threads, beside other work on the machine. The layout equals run 35's (the same setup and hold
figures). The sign-off command ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 474 s
   PASS  coverage     3 of 3 items passed, 1352 s
   PASS  slack        36 of 36 items passed, 2435 s
   PASS  ir           2 of 2 items passed, 3090 s
   PASS  mutants      2 of 2 items passed, 4284 s
   PASS  drc          3 of 3 items passed, 4452 s
   N/A   lock         (no locked files beside the clone, so nothing was compared)
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The hand-off manifest of this run names commit 60fba7a with ``runs/signoff.csv`` uncommitted, the file
that the ``--record`` run itself writes before the hand-off is built. ``make handoff-check`` on this
hand-off afterwards: 79 passed, 0 failed, and the bad copy failed as expected. The clone's folder had
no locked files beside it, so ``lock`` had nothing to compare; ``signoff lock``
in the working checkout passes. The project's own checks in the same ``make signoff``, on the hand-off
netlist (the routed netlist with its final scan chains) where a netlist is read:

.. code-block:: text

   42 passed, 0 failed                  four-state reset, RTL
   272 passed, 0 failed                 fault-injection bench
   floorplan check: all passed          placed design (51.5% by its count of cells, taps and macros)
   42 passed, 0 failed                  four-state reset, hand-off netlist
   16 passed, 0 failed                  scan shift, 16 chains, 1,082 or 1,083 flops on clk_core, 1,156 on clk_lite
   CELLS PASS, SLVT 2760 2.71%          cell list and Vt mix

Figures against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 30 (c8c6bdd)
     - run 36 (60fba7a)
   * - setup at SS
     - +110.9 ps
     - +68.6 ps (u_assembler.sent[1] to sent[10]); TT +277.7, FF +370.8
   * - hold at FF, both modes
     - +10.0 ps
     - +9.9 ps (a parser slot's index to ext_sum, a scan link)
   * - hold at SS
     - +30.7 ps
     - +30.1 ps
   * - static drop, VDD and VSS
     - 1.79%, 1.77%
     - 1.92%, 1.77%, at a clock buffer of the core tree
   * - power at TT on the workload
     - 88.8 mW (60.0 in the macros)
     - 91.8 mW (60.0 in the macros)
   * - clock skew, port skew, clock slew at TT
     - 30.0 ps, 6.9 ps, 42.8 ps
     - 22.7 ps, 14.5 ps, 46.5 ps
   * - synthesized cells, registers
     - 74,785, 16,077
     - 87,808, 17,388
   * - placed cells, utilization
     - 86,963, 50.2%
     - 101,996, 52.3%
   * - wire length
     - 719,371 um
     - 858,838 um
   * - coverage, lines and branches
     - 99.26%, 98.01%
     - 99.30%, 98.24%
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 8, 12, 21 and 107)
   * - bench boundary: half_match_16, skewed_16, all_match_16, offset_40
     - 16.000, 12.874, 13.980, 16.010 B/cycle
     - 16.000, 16.000, 14.003, 16.010 B/cycle
   * - bench workload, short
     - 16.000 B/cycle, 1.000 sequences a cycle
     - 16.000 B/cycle, 1.002 sequences a cycle
