Run 41: the first full sign-off with spare cells
================================================

Release 1.3 rebuilds the block from the folded RTL with 60 spare groups. Before any figure was
recorded, the full sign-off command ran once on the first routed layout with spares, without ``--record``, at 8 threads in 59
minutes. The layout was made from commit 9416d2b with the inserter, the plan and the stitching change
that commit 1433eb6 then committed, but without that commit's setup margin:

.. code-block:: text

   SIGNOFF FAIL dcmp (not signed off): 27 passed; failed: lvs, record; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  lvs          6 of 7 items passed, 752 s
           fail wells: 380 n-wells reach no tap (fill every row): 24.813,127.71 um, 245.781,135.27 um, 180.846,229.23 um, 188.136,192.51 um, 188.19,165.51 um and 375 more
   FAIL  record       22 of 23 items passed, 0 s
           fail setup_slack_ns: 0.028726, recorded as 0.068638 (within 0.025)

Every check that the spare flops could upset passed: equivalence and the RTL comparison with
``scan_en`` held at 0 (the spare flops feed only the next scan input), structure (tied spare gates
that drive nothing need no entry), crossings, gate-level simulation, clocks and sdc. Placement,
routing, DRC, the grid and the drop passed too.

Wells
-----

The 380 marks lie in the spare groups. The inserter kept the site on each side of a spare free with
a hard placement blockage, since the placer's padding is not kept in the database. Fill respects
the blockages, so the padding sites stayed empty, and an empty site cuts the n-well of a row. A spare
between two empty sites then reached no tap. The fix (commit 9c8ca9b) keeps the blockages through
every placement and removes them in a hook before fill (``flow/fill_prepare.tcl``). The ECO stages
put them back around their own legalization and take them out before they fill again. An
``--only lvs`` run on a layout with the fix passed ``wells``.

Setup
-----

The record check failed only on setup slack, 28.7 ps at SS against release 1.1's recorded 68.6 ps.
Its path runs from ``m_axis_tready`` to the enable of the output stage's clock gate. The flow's own
view of this layout was worse still: its routed design read -16.2 ps at the slow corner on scan
enable paths, which the ECO stage's setup repair took to +6.4 ps, and the copier's planner
(``u_plan.total_q`` to ``u_plan.lit_short``) read +24.7 ps in the functional mode. Against release
1.1 the planner's launch clock arrived 52 ps after its capture clock, and its data path was 40 ps
longer, from a new synthesis and a new placement.

The setup repair after the tree now aims 50 ps past the clock (``SETUP_SLACK_MARGIN``, commit
1433eb6). On the next layout the flow read +80.7 ps at the slow corner, and on the recorded layout
(run 42) the planner's worst functional path reads +79 ps in the flow's extraction. Area is
unchanged within 0.1%.

Figures of the run
------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 41
   * - setup at SS / TT / FF
     - +28.7 / +206.6 / +306.2 ps
   * - hold at SS / FF
     - +30.7 / +9.8 ps
   * - static drop VDD / VSS
     - 1.89 / 1.86%
   * - power at TT on the workload
     - 92.3 mW (60.0 in the macros)
   * - placed cells
     - 103,049 (101,729 of the function and 1,320 spares), 52.5% utilization
   * - DRC, routing
     - 0 violations, 0 router violations
   * - mutants, coverage
     - 26 of 30 and 19 of 20; 99.30% lines, 98.24% branches

The bench of this run is that of commit 9416d2b, before the old-word case was added.
