Run 51: release 1.6's layout
============================

Release 1.6 mends the parser's slow path, whose length registers lost a residue mismatch before any
check compared it (commits 5248226 and 59e89bd). The netlist differs from release 1.5's, so we built
a new layout from RTL with the same floorplan, pin order and outline (``make all`` on the RTL of
commit 59e89bd, 7 minutes at 8 threads on cores 0 to 7, final DEF sha256 2c35661b).

A first layout of commit 5248226 was dropped without sign-off: the fault-injection bench then found
16 slow-path sites that ended FORMAT or went unseen, which commit 59e89bd fixes (an upset ahead of
the length's load gave the literal length and the skip the same disagreement, and the skip's end
cancelled it). Its flow figures were +76.1 ps setup at the slow corner and +10.1 ps hold at the fast
one.

The setup slack and the cell count moved, so we renewed the figures with ``--record`` on the checks
that give them: ``signoff run signoff/dcmp.toml --only size,placement,slack,constrained,exceptions
--record`` (17 minutes, cores 0 to 7) and ``--only routing,power --record`` (49 minutes at 4 threads
on cores 8 to 11), each with an ``--out`` of its own. The bench figures are run 47's, since no rate
case or rate path changed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  exceptions   3 of 3 items passed, 1012 s
   PASS  constrained  19 of 19 items passed, 1012 s
   N/A   record       10 figures were written to runs/signoff.csv, not compared
   PASS  routing      6 of 6 items passed, 2643 s
   PASS  power        4 of 4 items passed, 2695 s
   N/A   record       2 figures were written to runs/signoff.csv, not compared

The worst setup path at SS now runs from the copier's literal merge flag
(``u_copier.u_select.merge_lit[0]``) to history bank 0's macro, not through the parser. Synthesis
gives 753 more cells, for the slow path's residue units and the wider lengths.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (run 49)
     - release 1.6 (run 51)
   * - setup slack at SS
     - +64.6 ps
     - +54.5 ps
   * - hold slack at FF
     - +10.5 ps
     - +10.1 ps
   * - cells synthesized
     - 87,654
     - 88,407
   * - cell area
     - 14,793 um2
     - 14,776 um2
   * - wire length
     - 859,247 um
     - 867,385 um
   * - power at TT on the workload
     - 92.8 mW
     - 92.2 mW
   * - timed endpoints, exceptions
     - 72,714, 2
     - 72,794, 2

The flow's own figures on extracted wires were +48.9 ps setup at the slow corner and +10.2 ps hold
at the fast one after its ECO stage (release 1.5: +54.6 and +10.5 ps).

Not run here: the other checks of the full sign-off. The release run runs them all on a fresh clone
and compares its figures with this record.
