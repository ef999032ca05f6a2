Run 47: release 1.4's layout
============================

Release 1.4's RTL mends seven faults of release 1.3.1's and the poisoning of beats before a count
error. Its netlist differs from release 1.3's, so we built a new layout from RTL with the same
floorplan, pin order and outline (``make all`` at commit d021152, 5 minutes at 8 threads on cores 0
to 7, final DEF sha256 7efe3cda) and ran the full sign-off on it with ``--record`` (``signoff run
signoff/dcmp.toml -j 8 --record``, 178 minutes).

The first layout of the new netlist stopped in spare insertion: one grid square's logic centre lay
on the abutting history banks 3 and 4, 20 um from the nearest rows, beyond the search window. The
window now reaches 80 rows and 900 sites (commit 43b9c8b), and group g58 stands 23.2 um from its
centre.

Two full sign-off runs with ``--record`` were started on earlier RTL of this release and stopped
when the RTL changed: one on the parser, assembler output and copier mends alone (stopped after 10
minutes, when the format run's new check failed on counts unlike dlen), and one on the RTL before
commit d021152 (stopped after 20 minutes for the same cause). A ``--only slack,clocks,electrical``
run on the layout of the first mends passed slack and electrical (setup +72.8 ps at SS by the
layout's own extraction). None of their figures is used.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 3824 s
   PASS  ir           2 of 2 items passed, 5471 s
   PASS  drc          3 of 3 items passed, 6548 s
   PASS  mutants      2 of 2 items passed, 6469 s
   PASS  faults       1 of 1 items passed, 4131 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (run 42)
     - release 1.4 (run 47)
   * - setup slack at SS
     - +85.1 ps
     - +87.5 ps
   * - hold slack at FF, SS
     - +9.9, +31.7 ps
     - +10.5, +27.8 ps
   * - clock slew, port skew, skew
     - 41.6, 8.7, 31.1 ps
     - 50.3, 10.4, 32.1 ps
   * - static drop VDD, VSS
     - 1.96%, 1.76%
     - 1.77%, 1.91%
   * - power at TT on the workload
     - 92.0 mW
     - 92.2 mW
   * - cells synthesized, placed
     - 86,864, 103,660
     - 87,451, 103,358
   * - wire length
     - 866,012 um
     - 870,248 um
   * - mutants caught
     - 27 of 30, 19 of 20
     - 27 of 30, 19 of 20 (survivors 8, 12, 19, 104)

``make handoff`` and ``make handoff-check`` on the same build passed 98 of 98. The new layout has no
path through a cell's output-to-output arc, so the bad copy of the check was given an arc named as
written in full without such a path (commit f047243); the check failed it as expected. The check's
output is ``runs/47_handoff_check.txt``, written by the check.

The test command (``.ci/run`` in a clean clone of commit e5a6543, empty home folder, layout on cores
8 to 14) passed in 59 minutes. Later commits change the format cases (mutant 19), documents and
records; the bench with the new format cases passed its 12 runs, and they were not run through the
sign-off command's bench, mutants or gatesim items. Not run in this record: the release run from a
fresh clone, ``make reset4-netlist``, ``make scan-sim`` and ``make spare-check`` on the hand-off
netlist.
