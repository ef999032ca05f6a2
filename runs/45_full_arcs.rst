Run 45: arcs the view writer gets wrong, found and written again on release 1.3's layout
=====================================================================================

The hand-off of release 1.3 (run 44) failed its own check on one SS arc. This run developed the
view step that writes such arcs from the routed block's own timing, and the check that holds every
arc of every view to it, on release 1.3's layout: the build folder of run 44 (commit df94f79), whose
final database ``eco/6_final.odb`` gives the final DEF afffce7b, copied onto this machine with its
dates set so that make remade nothing. The scripts are those of commits 5e87309 and 0ce825c; the
figures below were read from their runs on 2026-12-23 in ``build/h131`` and ``build/h131_work``
(``make handoff-check HANDOFF_DIR=build/h131 HANDOFF_WORK=build/h131_work``), at 4 threads a session.
Run 46, the release run, made the same hand-off again from a fresh clone.

Cells with an arc from one output to another
--------------------------------------------

The view step asks each corner's loaded libraries, for every cell of the approved list, for its
timing arcs, and keeps those whose two pins are both outputs. At SS, TT and FF alike it found one
arc on three cells:

.. code-block:: text

   cell_arc FAx1_ASAP7_75t_L CON SN
   cell_arc FAx1_ASAP7_75t_R CON SN
   cell_arc FAx1_ASAP7_75t_SL CON SN

Boundary arcs whose worst path passes one
-----------------------------------------

For each corner the step times every boundary arc (setup and hold at each data input, both edges,
against each clock; clock-to-output late and early at each output) at the four corners of its
table, with the port's transition and the output's load set to the first and last index of each
axis, and walks the worst path's pins. The reset pins are timed as inputs, since both resets are
synchronous; the views hold no recovery or removal arc. One arc was found, at SS only:

.. code-block:: text

   arc input m_axis_tready clk_core setup rise through,differs: through u_assembler.u_output._4041_
       CON SN FAx1_ASAP7_75t_L at corner 0 0 (block 240.22); rise_constraint block minus writer
       +15.44 ps at index 1,5

Its worst path passes the full adder at all four corners of the table and at the check's operating
point. The writer's table gives 225.76 ps at (0, 0), the block 240.22 ps, and the difference reaches
15.44 ps at the index (5 ps, 80 ps). At TT and FF no arc's worst path passes the full adder.

The writer's other fault
------------------------

The first form of the check set the specification's ``BUFx4`` itself as the driving cell at the
top's ports and at the block's own ports. It failed 39 arcs at SS by more than 2 ps (worst +5.16 ps,
``s_axis_tuser[7]`` setup falling), 45 at TT and 35 at FF, each an input whose setup arc read later
at the top and whose hold arc read earlier by about as much: the top's driving cell drives the view's
pin capacitance, the whole net inside the block (10.7 fF at ``s_axis_tuser[7]``, 17.5 fF at
``scan_in[0]``), as one lumped load, while the block's own timing sees the wire's resistance shield
part of it. Across all inputs the top read setup up to 5.16 / 5.27 / 4.04 ps later and hold up to
4.40 / 4.82 / 3.58 ps earlier than the block (SS / TT / FF); the clock-to-output arcs stayed within
0.98 ps. These are figures of the driving cell's model at a top, not of the views, and they stay
with the integration notes' 6 ps hold rule.

The check therefore sets the transition that the driving buffer gives into 10 fF, at every input of
both sessions, and 10 fF at every output (``scripts/handoff/operating_point.py``: 45.34 / 38.02 ps
rise / fall at SS, 28.78 / 24.86 at TT, 20.27 / 18.10 at FF). At that point it still failed 32 arcs
at SS (worst -4.34 ps, ``scan_in[2]`` setup rising, the view optimistic). The block's own timing of
``scan_in[2]``'s setup arc at SS, rising:

.. code-block:: text

   clock transition   data 0 ps   data 40 ps   data 80 ps     writer at data 0 / 40 / 80 ps
   0 ps               -170.17     -155.20      -146.04        -170.17 / -158.96 / -150.99
   40 ps              -181.08     -166.11      -156.96        -181.08 / -169.88 / -161.90

The writer's table follows the clock's transition but grows less with the data pin's transition
than the block does, at ports whose wire to the first cell is long. The step therefore times every
table at every index point (4,436 tables a corner), compares them with the writer's, and writes an
arc's tables again where any point differs by more than 1 ps, half the check's tolerance. The
largest differences, block minus writer:

.. list-table::
   :header-rows: 1

   * - corner
     - arcs written again
     - largest difference
     - kinds
   * - SS
     - 73, ``m_axis_tready`` (both reasons) among them
     - +15.44 ps, ``m_axis_tready`` setup rising; +6.38 ps ``s_axis_tuser[7]`` besides
     - setup only: 41 at ``clk_core`` (stream, scan), 32 at ``clk_lite`` (AXI4-Lite)
   * - TT
     - 74
     - +6.41 ps, ``s_axis_tuser[7]`` setup falling
     - setup only: 42 at ``clk_core``, 32 at ``clk_lite``
   * - FF
     - 74
     - +6.45 ps, ``s_axis_tuser[7]`` setup rising
     - setup only: 42 at ``clk_core``, 32 at ``clk_lite``

In every case the writer was optimistic for setup. No hold or clock-to-output table differed by more
than 1 ps. The step takes about 35 s a corner with 4 threads.

The writer's own views, kept in ``build/h131_work/views_raw``, equal release 1.3's handed-over views
by their checksums (``dcmp_ss.lib`` e521cf9c, ``dcmp_tt.lib`` c8e98d24, ``dcmp_ff.lib`` e1b4eb0a).
``scripts/handoff/baseline.sh df94f79`` built the hand-off's netlist, LEF and SPEF with that commit's
own rules from the same layout, and each equals this run's by checksum (``dcmp.v`` 922d00a8,
``dcmp.lef`` ff4d22b6, SPEF 13cbad8b / 3981d151 / 7ce1b6a3).

The check
---------

With the views written again, ``make handoff-check`` passed 98 of its 98 checks: every one of the
2,968 arcs of each copy within 2 ps at every corner (worst -1.06 ps at SS, ``m_axis_tready`` setup
falling; -1.12 ps at TT and -0.97 ps at FF, ``scan_in[13]``), every table end of the rewritten arcs
equal to the block's own figure, and the writer's other tables within 0.98 ps of the block at the
ends of their axes. ``make handoff-check-bad`` failed its bad copy on every expected check, among them
the writer's own SS view (release 1.3's):

.. code-block:: text

   FAIL full_arcs/ss: not written in full: m_axis_tready/clk_core/setup/rise; written in full without such a path: none
   FAIL full_arc_ends/ss: 4 differ by more than 2.0 ps or cannot be read: m_axis_tready/clk_core/setup/rise at (0, 0): view 225.76 ps, block 240.22 ps; ...

and the arcs of that view at the operating point (33 differ by more than 2 ps, worst -15.45 ps at
``m_axis_tready`` setup rising).

``make rehearsal`` built the metal-only rehearsal's database again (its DEF sha256 41fe2b94) and
``make handoff-check-rehearsal`` handed it over with ``HANDOFF_DB`` set to the rehearsal variant: the
manifest named ``build/flow/results/asap7/dcmp/rehearsal/6_final.odb``, the step wrote the same 73 /
74 / 74 arcs again, and the check passed 98 of 98. Run 46 did the same in the release's clone.

A noticed fault of the flow
---------------------------

Two makes run at once in one build folder raced on the layout's input stamps: each wrote the same
scratch file name, and one renewed ``synth.inputs`` although its content was the same, so that the
second make began to rebuild the layout from synthesis. It was stopped at the clock tree and the
build folder copied again from run 44's. Each make now writes its own scratch copy (commit 0ce825c).
