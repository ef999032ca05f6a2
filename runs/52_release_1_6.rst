Run 52: release 1.6
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit a007b37 at ``/work/rel16``,
beside the locked limits so that the sign-off command compares them (``rsync -rl --exclude pending``
of the limits into the clone changed no file), with an empty home folder and a bare PATH, at 8
threads on cores 0 to 7, from 06:46 to 10:09 UTC: 203 minutes, 70 of them in the faults item. A CI
run of the same commit shared the machine on cores 8 to 11 for its first 68 minutes, and the
mutants check of commit 59e89bd cores 12 to 14 for 55. The make
synthesized the RTL, built the layout, ran the sign-off command (version 1.6d) on
``signoff/dcmp.toml`` with the release bars, built the hand-off from the final database and ran the
hand-off check, which failed one item and stopped the make.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 2166 s
   PASS  lvs          7 of 7 items passed, 2442 s
   PASS  bench        16 of 16 items passed, 4566 s
   PASS  slack        36 of 36 items passed, 4638 s
   PASS  coverage     3 of 3 items passed, 5606 s
   PASS  ir           2 of 2 items passed, 6299 s
   PASS  clocks       16 of 16 items passed, 6327 s
   PASS  gatesim      24 of 24 items passed, 6383 s
   PASS  mutants      2 of 2 items passed, 6857 s
   PASS  drc          3 of 3 items passed, 6922 s
   PASS  faults       1 of 1 items passed, 4170 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every group passed; the block above is an excerpt, and ``build/signoff/dcmp/report.json`` of the
clone holds them all. The lock item compared the clone with the locked limits within the run (0 of
10 locked files missing or changed).

The hand-off check's stop
-------------------------

.. code-block:: text

   FAIL netlist_scan: no scan flop on {scan_in[15]}
   handoff-check: 97 passed, 1 failed

The check walks from each scan input through buffers to the first scan flop, and gave up after eight
buffers. In this layout hold repair put eight hold buffers behind the input buffer of
``scan_in[15]``, nine in all, before the chain's first flop
(``u_jobctl.u_queue.slot_clen[10][17]``); the other fifteen inputs reach theirs through one to four.
The netlist is right and the check's bound was too short. Commit c2d8f13 raises the bound to 64,
which only stops a walk that would never end, and gives the check's bad copy a netlist whose
``scan_in[0]`` drives nothing, which the item must fail. It had not been seen failing on a bad input
before.

The rest of ``make signoff`` then ran in the same clone, checked out at c2d8f13 (which changes only
the check, its bad copy and no design or flow input), with the same environment and cores, from
10:16 to 10:22 UTC: ``make handoff`` (only the manifest, now naming c2d8f13, and the check's
readings were made again; the layout and every view file stayed as built), ``make handoff-check``
and the project's own checks below. The sign-off command's run itself was not repeated.

Figures
-------

The record item compared the run's figures with ``runs/signoff.csv`` (run 51's record, and run 47's
for the bench rates) and passed 23 of 23. Setup +54.5 ps at SS (``u_copier.u_select.merge_lit[0]``
to history bank 0's macro), hold +10.1 ps at FF and +26.8 ps at SS, power 92.25 mW at TT, 88,407
cells synthesized and 104,310 placed, wire 867,385 um, all as run 51 recorded. The ir group gave
1.73% (12.1 mV) on VDD and 1.74% (12.2 mV) on VSS. Clock slew at TT 46.7 ps, port skew 12.3 ps, skew
39.2 ps. Coverage 99.14% of lines (2,066 of 2,084) and 98.20% of branches (1,039 of 1,058).

The drc group's deck ran on 189 of the die's 945 windows, the command's default draw, and passed;
93,219 markers there lie in 14 rules that stock blocks break too, which the command does not judge
(87,306 in 13 rules in run 50). The lvs group traced the GDS's metal and vias to the cells' pins;
the kit has no LVS deck and no device was extracted.

Mutants
-------

The draw on the RTL and bench of commit a007b37 caught 27 of the 30 mutants drawn over all modules
(90%, at least 85%) and 19 of the 20 in control logic (95%, at least 70%), the same survivors as the
mutants check of commit 59e89bd and the CI run of a007b37: 5, 9 and 13 (all modules) and 105
(control), which is run 50's 104 under the new draw's number.

The hand-off check
------------------

The check of c2d8f13 ran on the release's hand-off, whose manifest names the database
``build/flow/results/asap7/dcmp/eco/6_final.odb`` (sha256 748d19f8). It passed 98 of 98 and failed
its bad copy as expected, netlist_scan included. Its whole output is ``runs/52_handoff_check.txt``,
from which ``make integration-figures`` wrote the integration notes' tables. Each view has 90 arcs
(92 at FF) written again from the block's own timing, all setup arcs of stream, AXI4-Lite and scan
inputs, and none for a path through an output-to-output arc. The LEF is release 1.3's file
(ff4d22b6); the netlist is b8ef6ace, the SS view b1f91454. Excerpt:

.. code-block:: text

   PASS netlist_scan: every scan_in drives a scan flop
   PASS arcs/ss/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.07 ps at s_axis_tdata[240]/clk_core/setup/rise
   PASS full_arcs/ss: 0 written in full, as the block finds: none; 90 written in full where the writer's table differed; 90 in all
   PASS arcs/tt/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.18 ps at s_axis_tdata[240]/clk_core/setup/rise
   PASS arcs/ff/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -0.94 ps at s_axis_tdata[193]/clk_core/setup/fall
   handoff-check: 98 passed, 0 failed
   handoff-check: the check failed the bad copy as expected

The project's own checks
------------------------

=====================  ======================================  ============================================================
make target            on                                      result
=====================  ======================================  ============================================================
``reset4``             the RTL                                 42 passed, 0 failed
``fault``              the RTL                                 584 passed, 0 failed (577 sites and seven directed cases)
``floorplan-check``    the final layout                        all passed
``spare-check``        the hand-off netlist and the final DEF  5 passed (60 groups, 1,320 spares, 1,080 gates tied, 120 flops chained)
``reset4-netlist``     the hand-off netlist                    42 passed, 0 failed
``scan-sim``           the hand-off netlist                    16 passed, 0 failed (16 chains, longest 1,164 flops)
``check-cells``        the hand-off netlist                    CELLS PASS, SLVT 1.70% (1,776 cells; 6.03% in run 50)
=====================  ======================================  ============================================================

Not run in this record: the metal-only rehearsal and the release 1.2 ECO, which belong to earlier
layouts (commits 77976a8 and a01bb30), and ``make rates``, whose figures are from commit 36834f3.
The parser's changes act only when a length disagrees with its residue, so no rate path changed; the
bench item's own rate figures in this run equal run 47's. The fault-injection bench ran at two parser
lanes only; its cases were not run at one lane.
