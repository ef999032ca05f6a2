==================================
Run 37: release 1.1 sign-off, PASS
==================================

We cloned the repository at commit e71617d into an empty folder with the locked files beside it, gave
it an empty build folder, and ran ``make signoff SIGNOFF_FLAGS=--release``: synthesis, layout with
the ECO stage, the sign-off command with the release bars, then the hand-off views and the project's
own checks. It took 103 min at 8 threads (``real 103m2s``), beside the test command's run from
another clean clone. The RTL is that of commit febb05e and the bench that of commit 60fba7a, as in
run 36; the commits between 60fba7a and e71617d change documents, run records and the mutant proof
scripts only. The sign-off command compared its figures with ``runs/signoff.csv`` of run 36 and
ended:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        16 of 16 items passed, 1197 s
   PASS  coverage     3 of 3 items passed, 1201 s
   PASS  slack        36 of 36 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 2367 s
   PASS  routing      6 of 6 items passed, 3157 s
   PASS  mutants      2 of 2 items passed, 4076 s
   PASS  drc          3 of 3 items passed, 4347 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures line read ``setup_slack_ns=0.068638 hold_slack_ns=0.00985 power_mw=91.795
synth_cells=87808 wire_length_um=8.5884e+05``, and the boundary rates ``skewed_16`` 16,
``half_match_16`` 16, ``all_match_16`` 14.003 (bound 14.811) and ``offset_40`` 16.01 B/cycle, the
same as run 36. The mutants check left the same four survivors, 8, 12, 21 and 107. Global route
ended with 15 tracks of overflow on 15 gcell edges, which detailed routing cleared.

The hand-off manifest names commit e71617d with nothing uncommitted. The project's own checks in the
same ``make signoff``, on the hand-off netlist where a netlist is read:

.. code-block:: text

   42 passed, 0 failed                  four-state reset, RTL
   272 passed, 0 failed                 fault-injection bench
   floorplan check: all passed          placed design (51.5% by its count of cells, taps and macros)
   42 passed, 0 failed                  four-state reset, hand-off netlist
   16 passed, 0 failed                  scan shift, 16 chains, 1,082 or 1,083 flops on clk_core, 1,156 on clk_lite
   CELLS PASS                           cell list; SLVT 2,760 of 101,996 logic instances, 2.71%

``make handoff-check`` on this hand-off afterwards: ``handoff-check: 79 passed, 0 failed``, and the
bad copy (whose constraints source a file outside the hand-off) failed as expected.

The test command from a clean clone of the same commit, with no HOME and a bare PATH as CI runs it,
passed in 29 min (``ci: make ci exited with 0``), on 7 cores beside this run's layout.

After run 37, the same release sign-off of release 1.0's commit 7ce4b50 was started from a fresh clone,
to rebuild release 1.0 once more; it was stopped during placement (after its placement repair step)
for lack of time and gave no result. Release 1.0's last complete rebuild is run 31.
