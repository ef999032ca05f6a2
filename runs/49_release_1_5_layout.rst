Run 49: release 1.5's layout
============================

Release 1.5 mends two faults of release 1.4's residue injection and residue checking (commit
a94bfb1): the write pointer took an injected flip in an extent's close step, and a bad entry's
lengths lost their residue disagreement in the parser. The netlist differs from release 1.4's, so
we built a new layout from RTL with the same floorplan, pin order and outline (``make all`` on the
RTL of commit a94bfb1, 4 minutes at 8 threads on cores 0 to 7, final DEF sha256 d6b8fc35).

Its setup slack moved close to the record's margin of 25 ps, so we renewed the figures with ``--record`` on
the checks that give them rather than a whole run: ``signoff run signoff/dcmp.toml --only
size,placement,slack,constrained,exceptions --record`` (19 minutes) and ``--only routing,power
--record`` (40 minutes), each with an ``--out`` of its own. The bench figures are run 47's, since
no bench rate case or rate path changed.

.. code-block:: text

   PASS  size         2 of 2 items passed, 26 s
   PASS  placement    4 of 4 items passed, 32 s
   PASS  slack        36 of 36 items passed, 276 s
   PASS  constrained  19 of 19 items passed, 1107 s
   PASS  routing      6 of 6 items passed, 648 s
   N/A   record       10 figures were written to runs/signoff.csv, not compared
   N/A   record       2 figures were written to runs/signoff.csv, not compared

The worst setup path at SS runs from ``u_copier.u_plan.total_q[0]`` to the enable of the literal
window's entry 1 clock gate, the same path family as release 1.4's worst (``total_q[1]`` to
``total_q[4]``). The setup slack is 22.9 ps lower than release 1.4's. Synthesis gives 203 more
cells, with the four residue units in the entry lanes, placement 2,182 more, and the cell area
grows by 1.4%.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 47)
     - release 1.5 (run 49)
   * - setup slack at SS
     - +87.5 ps
     - +64.6 ps
   * - hold slack at FF, SS
     - +10.5, +27.8 ps
     - +10.5, +22.4 ps
   * - cells synthesized, placed
     - 87,451, 103,358
     - 87,654, 105,540
   * - cell area
     - 14,590 um2
     - 14,793 um2
   * - wire length
     - 870,248 um
     - 859,247 um
   * - power at TT on the workload
     - 92.2 mW
     - 92.8 mW
   * - timed endpoints, exceptions
     - 72,714, 2
     - 72,714, 2

The flow's own figures on extracted wires were +54.6 ps setup at the slow corner and +10.5 ps hold
at the fast one after its ECO stage (release 1.4: +76.6 and +10.2 ps).

Not run here: the other checks of the full sign-off. Run 50, the release run, runs them all on a
fresh clone and compares its figures with this record.
