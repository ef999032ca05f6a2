==============================
Run 31: release 1.0 sign-off
==============================

At commit 7ce4b50, which holds run 30's figures in ``runs/signoff.csv``, we cloned the repository
into an empty folder and ran ``make signoff SIGNOFF_FLAGS=--release`` there: synthesis, layout
with the ECO stage, the sign-off command with the release bars, then the hand-off views and the
project's own checks. It took 85 min at 8 threads. The layout's inputs equal those of run 30, and
the bench differs from run 30's by the ``regs`` run's held-word injection check.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 813 s
   PASS  slack        36 of 36 items passed, 2077 s
   PASS  ir           2 of 2 items passed, 3274 s
   PASS  mutants      2 of 2 items passed, 4268 s
   PASS  drc          3 of 3 items passed, 4570 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lies within the record's 2% of run 30's. The mutants check left 5, 10 and 106 of its
draw and caught 2, which run 30's bench had not yet covered. The project's own checks passed as in
run 30: four-state reset 42 of 42 on the RTL and on the hand-off netlist, fault injection 166 of
166, the floorplan check, scan shift 16 of 16 chains, and the cell list with 2.29% SLVT.
