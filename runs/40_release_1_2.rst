Run 40: release 1.2
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit a01bb30 beside the locked
limits, with an empty home folder and a bare PATH, at 8 threads, in 95 minutes. It rebuilt release
1.1's database, synthesized the patched copy, ran the ECO stage (the same 187 added, 103 removed
and flow figures as run 38; this record first gave the patch's 118 cells and the 7 hold buffers of
the first round, which run 38's corrected record explains), ran the command on ``signoff/dcmp_eco1.toml`` with the
release bars, built the hand-off from the ``eco1`` database and ran the project's own checks.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 359 s
   PASS  faults       1 of 1 items passed, 1361 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Every figure equals run 39's: setup +45.5 ps at SS, hold +8.1 ps at FF, drop 1.93/1.78%, 91.8 mW,
187 cells added, 103 removed, none resized or moved, 420 nets routed again.

The project's own checks, in the same make:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - four-state reset
     - the patched RTL
     - 42 passed, 0 failed
   * - fault bench
     - the patched RTL
     - 272 passed, 0 failed (parity 32, residue 30, value 210)
   * - floorplan check
     - the placed design
     - all passed
   * - four-state reset
     - the hand-off netlist (eco1)
     - 42 passed, 0 failed
   * - scan shift
     - the hand-off netlist (eco1)
     - 16 passed, 0 failed
   * - cell list
     - the hand-off netlist (eco1)
     - CELLS PASS, 102,080 logic instances, SLVT 2,758 (2.70%)

The manifest names commit a01bb30 with nothing uncommitted and ``database
build/flow/results/asap7/dcmp/eco1/6_final.odb``. ``make handoff-check`` on that hand-off passed 79 of 79 checks and printed ``FIGURE handoff database build/flow/results/asap7/dcmp/eco1/6_final.odb``, and its bad copy failed as expected.

The test command passed from a clean clone of a01bb30 with an empty HOME in 33 minutes, with the
patched copy's lint, design description and bench at its end.
