Run 48: release 1.4
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit f1c71e3 with the locked
limits copied beside it (``rsync -rl --exclude pending`` of them into the clone changed no file),
with an empty home folder and a bare PATH, at 8 threads on cores 0 to 7, from 14:22 to 17:44 UTC:
201 minutes, nothing else running on the machine. The make synthesized the RTL, built the layout,
ran the sign-off command (version 1.6d) on ``signoff/dcmp.toml`` with the release bars, built the
hand-off from the final database, ran the hand-off check, and ran the project's own checks, those
named below on the hand-off netlist.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 2018 s
   PASS  slack        36 of 36 items passed, 2555 s
   PASS  coverage     3 of 3 items passed, 3431 s
   PASS  clocks       16 of 16 items passed, 4520 s
   PASS  bench        16 of 16 items passed, 4885 s
   PASS  gatesim      24 of 24 items passed, 5570 s
   PASS  mutants      2 of 2 items passed, 6719 s
   PASS  drc          3 of 3 items passed, 6722 s
   PASS  ir           2 of 2 items passed, 6850 s
   PASS  faults       1 of 1 items passed, 3909 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Every group passed; the block above is an excerpt, and ``build/signoff/dcmp/report.json`` of the
clone holds them all. The faults item took 3,909 s, most of it in the two single-threaded compiles
of the fault's bench, which ran beside the other items.

The lock item
-------------

The lock item was not applicable in this run: the clone stood in a folder of its own, where the
sign-off command looks for the locked limits next to the clone and found none, so it compared
nothing. The locked limits had been copied into the clone beforehand and changed no file, so the
run read the locked ``signoff/dcmp.limits.toml`` and ``tests/cases``. Once the make had ended,
``signoff run signoff/dcmp.toml --only lock`` with an ``--out`` of its own ran in the same clone
with the locked limits reachable where the command looks, and passed: ``PASS lock 2 of 2 items
passed`` (``0 of 10 locked files are missing or changed``). Run 46's clone stood where the command
found the locked limits, and its lock item passed within the run.

Figures
-------

The record item compared the run's figures with ``runs/signoff.csv`` (run 47's record) and passed
23 of 23. Every figure equals run 47's: setup +87.5 ps at SS (``u_copier.u_plan.total_q[1]`` to
``total_q[4]``), hold +10.5 ps at FF and +27.8 ps at SS, power 92.20 mW at TT, 87,451 cells
synthesized, wire 870,250 um (printed to five figures), and the bench rates. The ir group gave
1.771% on VDD and 1.905% on VSS, at flops of history bank 4's write buffer, as in run 47. Clock
slew at TT 50.3 ps. Coverage 99.217% of lines (2,027 of 2,043) and 98.273% of branches (1,024 of
1,042).

The drc group's deck ran on 189 of the die's 945 windows, the command's default draw, and passed;
88,034 markers there lie in 13 rules that stock blocks break too, which the command does not judge.
The gds items compared every wire, via, pin and cell of the database with the GDS.
The lvs group traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck and no
device was extracted. The rtl group compared with ``scan_en`` at 0, and 79 of 53,730 compare points
rest on 20,000 random cycles rather than a proof.

Mutants
-------

The draw on the RTL and bench of commit f1c71e3 caught 28 of the 30 mutants drawn over all modules
(93.3%, at least 85%) and 19 of the 20 in control logic (95%, at least 70%). Mutant 19 (lane 1's
residue of a bad entry's item offset) is caught by the format run (``test=format,in_gap=10,seed=8``),
which run 47's draw, on commit d021152, did not yet have. The survivors are 8 and 12 (all modules)
and 104 (control), the same three as in run 47, each described in the README's known limits.

The same layout
---------------

No RTL, block constraint, flow stage or lock changed from commit d021152, whose layout run 47 signed
off with ``--record``.

.. list-table::
   :header-rows: 1

   * - file
     - how compared
     - result
   * - final DEF, ``build/flow/dcmp_final.def``
     - sha256 against run 47's
     - equal: 7efe3cda84f614e5
   * - hand-off netlist, LEF, timing views, SPEF and constraints at SS, TT and FF, spare table, pin order
     - sha256 against run 47's hand-off (its manifest names commit d021152)
     - every one equal: ``dcmp.v`` 632770c5, ``dcmp.lef`` ff4d22b6, ``dcmp_ss.lib`` a7180db8, ``dcmp_tt.lib`` 72cfaf6e, ``dcmp_ff.lib`` cc3197b9, ``dcmp_ss.spef`` 8906d154, ``dcmp_spares.txt`` 43e09425; the manifest differs in the commit it names
   * - hand-off GDS
     - ``make gds-same GDS_REFERENCE=`` run 47's hand-off GDS, layer by layer
     - ``PASS every layer the same: 43 layers``; its bytes differ (cbe5df77 against 5a88219a), as a GDS written again does

The hand-off check
------------------

``make handoff-check`` ran inside ``make signoff`` on the release's hand-off, whose manifest names
commit f1c71e3 and the database ``build/flow/results/asap7/dcmp/eco/6_final.odb`` (sha256
d77e6403, as in run 47). It passed 98 of 98 and failed its bad copy on every planted fault (the
manifest sums, the missing ``irq`` pin, the sourcing constraints, the copies off the tracks, the
changed SS arcs, the arc named as written in full without such a path, the FF view written without
parasitics, and the isolated reading). Its whole output is ``runs/48_handoff_check.txt``; it
differs from run 47's only in the commit and in the folders that the isolated readings hide. The
integration notes' tables were written again from it by ``make integration-figures`` and changed
only in the run they name. Excerpt:

.. code-block:: text

   PASS arcs/ss/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.06 ps at s_axis_tdata[249]/clk_core/setup/rise
   PASS full_arcs/ss: 0 written in full, as the block finds: none; 72 written in full where the writer's table differed; 72 in all
   PASS arcs/tt/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.24 ps at s_axis_tdata[252]/clk_core/setup/rise
   PASS full_arcs/tt: 0 written in full, as the block finds: none; 72 written in full where the writer's table differed; 72 in all
   PASS arcs/ff/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.00 ps at s_axis_tdata[234]/clk_core/setup/fall
   PASS full_arcs/ff: 0 written in full, as the block finds: none; 76 written in full where the writer's table differed; 76 in all
   handoff-check: 98 passed, 0 failed
   handoff-check: the check failed the bad copy as expected

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - make target
     - on
     - result
   * - ``reset4``
     - the RTL
     - 42 passed, 0 failed
   * - ``fault``
     - the RTL
     - 363 passed, 0 failed (362 sites and the directed case)
   * - ``floorplan-check``
     - the final layout
     - all passed
   * - ``spare-check``
     - the hand-off netlist and the final DEF
     - 5 passed, 0 failed (60 groups of 22 cells, 1,320 spares fixed as recorded, 1,080 gates tied, 120 flops chained)
   * - ``reset4-netlist``
     - the hand-off netlist
     - 42 passed, 0 failed
   * - ``scan-sim``
     - the hand-off netlist
     - 16 passed, 0 failed (16 chains, longest 1,164 flops)
   * - ``check-cells``
     - the hand-off netlist
     - CELLS PASS, SLVT 3.51% (3,627 cells)

Not run in this record: the metal-only rehearsal and the release 1.2 ECO, which belong to earlier
layouts (commits 77976a8 and a01bb30), and ``make rates``, whose figures are from commit 36834f3. The one
later RTL change, commit d021152, touches only extents whose decoded bytes end short of dlen or run
past it, which no rate case has; the bench item's own rate figures in this run equal run 47's.
