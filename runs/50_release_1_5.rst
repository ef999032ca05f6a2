Run 50: release 1.5
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit bf19b77, made in a folder
beside the locked limits so that the sign-off command compares them (``rsync -rl --exclude pending``
of the limits into the clone changed no file), with an empty home folder and a bare PATH, at 8
threads on cores 0 to 7, from 00:01 to 03:54 UTC: 233 minutes, 80 of them in the faults item. A CI run of the same
commit shared the machine on cores 8 to 14 for its first 73 minutes, and a hand-off build of run 49's
layout on cores 12 to 14 for 30 of them. The make synthesized the RTL,
built the layout, ran the sign-off command (version 1.6d) on ``signoff/dcmp.toml`` with the release
bars, built the hand-off from the final database, ran the hand-off check, and ran the project's own
checks, those named below on the hand-off netlist.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 2253 s
   PASS  lvs          7 of 7 items passed, 2299 s
   PASS  bench        16 of 16 items passed, 5029 s
   PASS  coverage     3 of 3 items passed, 5119 s
   PASS  slack        36 of 36 items passed, 5271 s
   PASS  ir           2 of 2 items passed, 7167 s
   PASS  gatesim      24 of 24 items passed, 7330 s
   PASS  clocks       16 of 16 items passed, 7410 s
   PASS  mutants      2 of 2 items passed, 7738 s
   PASS  drc          3 of 3 items passed, 7821 s
   PASS  faults       1 of 1 items passed, 4798 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every group passed; the block above is an excerpt, and ``build/signoff/dcmp/report.json`` of the
clone holds them all. The lock item compared the clone with the locked limits within the run.

Figures
-------

The record item compared the run's figures with ``runs/signoff.csv`` (run 49's record, and run 47's
for the bench rates) and passed 23 of 23. Setup +64.6 ps at SS (``u_copier.u_plan.total_q[0]`` to
the literal window's entry 1 clock gate), hold +10.5 ps at FF and +22.4 ps at SS, power 92.79 mW at
TT, 87,654 cells synthesized and 105,540 placed, wire 859,247 um, all as run 49 recorded. The ir group gave
1.80% (12.6 mV) on VDD and 1.74% (12.2 mV) on VSS, both beside history bank 3's write buffer. Clock
slew at TT 38.3 ps, port skew 11.0 ps, skew 37.8 ps.
Coverage 99.22% of lines (2,027 of 2,043) and 98.29% of branches (1,032 of 1,050).

The drc group's deck ran on 189 of the die's 945 windows, the command's default draw, and passed; 87,306 markers there lie in 13 rules that stock blocks break too, which the command
does not judge. The lvs
group traced the GDS's metal and vias to the cells' pins; the kit has no LVS deck and no device was
extracted.

Mutants
-------

The draw on the RTL and bench of commit bf19b77 caught 27 of the 30 mutants drawn over all modules
(90%, at least 85%) and 19 of the 20 in control logic (95%, at least 70%), the same draw and
survivors as the mutants check at commit 53b03bb and the CI run of bf19b77. The survivors are 5, 9
and 13 (all modules) and 104 (control). 9, 13 and 104 are run 48's 8, 12 and 104 under the new
draw's numbers. 5 is new: lane 1's ``lit_len_disagrees`` held at 0, which no port can reach, since
without an upset a length always agrees with its residue. The fault-injection bench fails it
(``tests/cases/mutants.json`` entry 5; 459 of 468 on the mutated copy, lane 1's literal-length sites
among the failures).

The same layout
---------------

No RTL, block constraint, flow stage or lock changed from commit a94bfb1, whose layout run 49 built
and recorded. The final DEF's sha256 is d6b8fc35 in both. The hand-off's netlist, LEF, timing
views, SPEF and constraints at SS, TT and FF, spare table and pin order equal by sha256 those that
``make handoff`` wrote from run 49's layout in the working tree (``dcmp.v`` bb28cea8, ``dcmp.lef``
ff4d22b6, ``dcmp_ss.lib`` f864baf8, ``dcmp_tt.lib`` 69666c42, ``dcmp_ff.lib`` 7a5fe487, ``dcmp_ss.spef``
c82a9b00, ``dcmp_spares.txt`` 56e7eb0b). The GDS bytes differ, as a GDS written again does, and
``make gds-same`` found it the same on all 43 layers. The LEF equals release 1.3's and 1.4's.

The hand-off check
------------------

``make handoff-check`` ran inside ``make signoff`` on the release's hand-off, whose manifest names
commit bf19b77 and the database ``build/flow/results/asap7/dcmp/eco/6_final.odb`` (sha256
4ebe7550). It passed 98 of 98 and failed its bad copy as expected. Its whole output is
``runs/50_handoff_check.txt``; it differs from the check of run 49's layout in the working tree only
in the commit and in the folders that the isolated readings hide. The integration notes' tables
were written again from it by ``make integration-figures``. Each view has 86 arcs written again
from the block's own timing (72, 72 and 76 in run 48), all setup arcs of stream, AXI4-Lite and scan
inputs, and none for a path through an output-to-output arc. Excerpt:

.. code-block:: text

   PASS arcs/ss/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.05 ps at s_axil_wdata[21]/clk_lite/setup/rise
   PASS full_arcs/ss: 0 written in full, as the block finds: none; 86 written in full where the writer's table differed; 86 in all
   PASS arcs/tt/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.19 ps at s_axil_wdata[21]/clk_lite/setup/rise
   PASS arcs/ff/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -0.98 ps at s_axis_tdata[224]/clk_core/setup/fall
   handoff-check: 98 passed, 0 failed
   handoff-check: the check failed the bad copy as expected

The project's own checks
------------------------

=====================  ======================================  ============================================================
make target            on                                      result
=====================  ======================================  ============================================================
``reset4``             the RTL                                 42 passed, 0 failed
``fault``              the RTL                                 468 passed, 0 failed (466 sites and two directed cases)
``floorplan-check``    the final layout                        all passed
``spare-check``        the hand-off netlist and the final DEF  5 passed (60 groups, 1,320 spares, 1,080 gates tied, 120 flops chained)
``reset4-netlist``     the hand-off netlist                    42 passed, 0 failed
``scan-sim``           the hand-off netlist                    16 passed, 0 failed (16 chains, longest 1,164 flops)
``check-cells``        the hand-off netlist                    CELLS PASS, SLVT 6.03% (6,363 cells; 3.51% in run 48)
=====================  ======================================  ============================================================

Not run in this record: the metal-only rehearsal and the release 1.2 ECO, which belong to earlier
layouts (commits 77976a8 and a01bb30), and ``make rates``, whose figures are from commit 36834f3.
Neither mend touches a path that a rate case uses: the write-pointer injection only matters with
an injection armed, and the parser's changes only for a bad entry or a literal residue that
disagrees with its count. The bench item's own rate figures in this run equal run 47's.
