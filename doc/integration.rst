=================
Integration notes
=================

These notes are for the controller's top level, which places ``dcmp`` twice. The block is closed flat
and handed over as GDS, LEF abstract, netlist with its scan chains, the south-edge pin order, the
spare table, and Liberty timing views, SPEF and constraints of both modes at SS, TT and FF. ``make
handoff`` writes them from the final database into ``build/handoff``, with a manifest of their
SHA-256 sums, the commit and the database. ``make handoff-check`` reads them as a top does, where the
sign-off command's files cannot be reached, compares them with the routed block's own timing, and
prints the figures below; ``make signoff`` runs it after the hand-off and fails when it fails.

The notes describe release 1.6's hand-off as its release run, run 52, made it from commit a007b37,
with the hand-off check of commit c2d8f13 (see the run record). Release 1.6 is a new layout, from
new RTL, in release 1.3's floorplan, with the same macro placement, pin order and outline. Its final
DEF's SHA-256 sum begins with 2c35661b, in run 51 (commit 59e89bd) and in the release run alike. In its timing views every arc that the view writer gets wrong is written from the routed
block's own timing (see Timing with the views). Every figure names the run that gave it. "Run 52
hand-off" is ``make handoff-check`` on run 52's hand-off, in its release clone. The tables
between the two generated-figures comments below are written from the check's whole output, kept as
generated in ``runs/52_handoff_check.txt``, by ``make integration-figures``
(``scripts/handoff/notes_figures.py``), not typed. The notes of earlier releases stand at their
own commits: release 1.0's at 7ce4b50, release 1.1's and 1.2's at a01bb30, release 1.3's at 47f876d,
release 1.3.1's at 57ed520 and release 1.4's at 6bf8dca.

Figures of this hand-off
========================

.. begin figures

.. Written by scripts/handoff/notes_figures.py from runs/52_handoff_check.txt (run 52 hand-off);
   make integration-figures writes this part again. Edit the script, not these lines.

``make handoff-check`` on this hand-off: 98 passed, 0 failed (run 52 hand-off).

**Clock trees** (run 52 hand-off): latency in the views, from the earliest to the latest rising edge at a
register, without OCV, and the mean arrival that resolves the port budgets of each mode.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk_core`` latency in the views
     - 287.17 to 388.71 ps
     - 214.87 to 293.39 ps
     - 174.73 to 239.41 ps
   * - ``clk_lite`` latency in the views
     - 317.20 to 331.02 ps
     - 235.10 to 246.59 ps
     - 186.84 to 196.97 ps
   * - mean arrival, functional, ``clk_core``
     - 343.33 ps
     - 255.56 ps
     - 206.68 ps
   * - mean arrival, functional, ``clk_lite``
     - 358.77 ps
     - 262.14 ps
     - 206.07 ps
   * - mean arrival, shift, ``clk_core``
     - 343.38 ps
     - 254.62 ps
     - 204.91 ps
   * - mean arrival, shift, ``clk_lite``
     - 358.77 ps
     - 262.14 ps
     - 206.07 ps

**Port slack, hand-off minus sign-off constraints** (run 52 hand-off), the same at every port of a clock
within 0.1 ps: inputs gain, outputs lose.

.. list-table::
   :header-rows: 1

   * - mode, clock
     - SS
     - TT
     - FF
   * - functional, ``clk_core`` inputs
     - +25.79 to +25.80 ps
     - +17.65 to +17.66 ps
     - +15.41 to +15.42 ps
   * - functional, ``clk_lite`` inputs
     - +23.04 to +23.05 ps
     - +16.64 to +16.65 ps
     - +12.84 to +12.85 ps
   * - shift, ``clk_core`` inputs
     - +23.71 ps
     - +17.24 to +17.25 ps
     - +13.85 to +13.86 ps
   * - shift, ``clk_lite`` inputs
     - +23.04 to +23.05 ps
     - +16.64 to +16.65 ps
     - +12.84 to +12.85 ps

**Least port slack under the hand-off's functional constraints** (run 52 hand-off), with the
driving cell that they give at every input; the port in parentheses.

.. list-table::
   :header-rows: 1

   * - ports
     - SS
     - TT
     - FF
   * - streams and replay sideband
     - setup +88.2 ps (``m_axis_tready``), hold +65.9 ps (``s_axis_tuser[3]``)
     - setup +261.9 ps (``m_axis_tready``), hold +43.8 ps (``s_axis_tuser[3]``)
     - setup +360.9 ps (``m_axis_tready``), hold +28.6 ps (``s_axis_tuser[3]``)
   * - AXI4-Lite and ``irq``
     - setup +615.7 ps (``s_axil_arvalid``), hold +147.0 ps (``s_axil_wdata[12]``)
     - setup +856.7 ps (``s_axil_arvalid``), hold +69.8 ps (``s_axil_wdata[12]``)
     - setup +986.0 ps (``s_axil_arvalid``), hold +26.5 ps (``s_axil_wdata[12]``)
   * - resets
     - setup +510.9 ps (``rst_core_n``), hold +98.6 ps (``rst_core_n``)
     - setup +580.8 ps (``rst_core_n``), hold +56.1 ps (``rst_core_n``)
     - setup +618.2 ps (``rst_core_n``), hold +33.9 ps (``rst_core_n``)
   * - scan
     - setup +377.0 ps (``scan_in[15]``), hold +80.2 ps (``scan_in[5]``)
     - setup +477.7 ps (``scan_in[15]``), hold +49.9 ps (``scan_in[5]``)
     - setup +530.9 ps (``scan_in[15]``), hold +28.1 ps (``scan_in[5]``)

**The views against the routed block's own timing** (run 52 hand-off). Every arc of both copies at the
check's operating point; the tables written again from the block's own timing at the ends of
their axes; the writer's own tables at the ends of their axes, as a figure.

.. list-table::
   :header-rows: 1

   * - corner
     - operating point (input transition rise / fall, load)
     - arcs within 2 ps
     - arcs written again
     - their table ends
     - writer's other tables at their ends
   * - SS
     - 45.34 / 38.02 ps, 10 fF
     - 2968 of 2968, worst -1.07 ps (``s_axis_tdata[240]/clk_core/setup/rise``); east copy worst -1.07 ps
     - 90: 0 through an output-to-output arc, 90 where the writer's table differed
     - 360 ends within 2 ps
     - worst -0.98 ps (``s_axis_tdata[240]/clk_core/setup/fall``)
   * - TT
     - 28.78 / 24.86 ps, 10 fF
     - 2968 of 2968, worst -1.18 ps (``s_axis_tdata[240]/clk_core/setup/rise``); east copy worst -1.18 ps
     - 90: 0 through an output-to-output arc, 90 where the writer's table differed
     - 360 ends within 2 ps
     - worst -0.99 ps (``s_axis_tdata[240]/clk_core/setup/fall``)
   * - FF
     - 20.27 / 18.10 ps, 10 fF
     - 2968 of 2968, worst -0.94 ps (``s_axis_tdata[193]/clk_core/setup/fall``); east copy worst -0.94 ps
     - 92: 0 through an output-to-output arc, 92 where the writer's table differed
     - 368 ends within 2 ps
     - worst -0.94 ps (``s_axis_tdata[193]/clk_core/setup/rise``)

**Arcs as the top reads them** (run 52 hand-off), at the check's operating point, west copy: the latest
setup and hold arcs at the pins against the edge at the block's clock pin, and the range of
clock-to-output arrivals with the constraints' OCV; the pin in parentheses.

.. list-table::
   :header-rows: 1

   * - pins
     - SS, ps
     - TT, ps
     - FF, ps
   * - streams and replay sideband, inputs, ``clk_core``
     - setup 287.4 (``m_axis_tready``), hold 280.5 (``s_axis_tuser[3]``)
     - setup 199.4 (``m_axis_tready``), hold 210.4 (``s_axis_tuser[3]``)
     - setup 149.8 (``m_axis_tready``), hold 173.7 (``s_axis_tuser[3]``)
   * - streams and replay sideband, outputs, ``clk_core``
     - late 803.3 (``m_axis_tlast``), early 414.5 (``m_axis_tdata[255]``)
     - late 570.3 (``m_axis_tlast``), early 307.3 (``m_axis_tdata[255]``)
     - late 438.9 (``m_axis_tlast``), early 245.5 (``m_axis_tdata[94]``)
   * - AXI4-Lite and ``irq``, inputs, ``clk_lite``
     - setup 330.2 (``s_axil_arvalid``), hold 156.9 (``s_axil_wdata[12]``)
     - setup 185.2 (``s_axil_arvalid``), hold 130.6 (``s_axil_wdata[12]``)
     - setup 112.2 (``s_axil_arvalid``), hold 115.5 (``s_axil_wdata[12]``)
   * - AXI4-Lite and ``irq``, outputs, ``clk_lite``
     - late 765.4 (``s_axil_rresp[1]``), early 622.6 (``s_axil_rdata[0]``)
     - late 533.3 (``s_axil_rresp[1]``), early 441.9 (``s_axil_rdata[0]``)
     - late 402.3 (``s_axil_rresp[1]``), early 336.8 (``s_axil_rdata[2]``)
   * - resets, inputs, ``clk_core``
     - setup -136.1 (``rst_core_n``), hold 229.3 (``rst_core_n``)
     - setup -119.9 (``rst_core_n``), hold 186.4 (``rst_core_n``)
     - setup -108.9 (``rst_core_n``), hold 161.3 (``rst_core_n``)
   * - resets, inputs, ``clk_lite``
     - setup -16.4 (``rst_lite_n``), hold 129.1 (``rst_lite_n``)
     - setup -40.5 (``rst_lite_n``), hold 110.2 (``rst_lite_n``)
     - setup -47.7 (``rst_lite_n``), hold 102.1 (``rst_lite_n``)
   * - scan, inputs, ``clk_core``
     - setup -97.8 (``scan_in[14]``), hold 266.7 (``scan_in[5]``)
     - setup -92.3 (``scan_in[8]``), hold 204.6 (``scan_in[5]``)
     - setup -85.8 (``scan_in[8]``), hold 174.6 (``scan_in[5]``)
   * - scan, inputs, ``clk_lite``
     - setup -35.7 (``scan_in[15]``), hold 147.5 (``scan_in[15]``)
     - setup -49.2 (``scan_in[15]``), hold 120.8 (``scan_in[15]``)
     - setup -53.3 (``scan_in[15]``), hold 108.3 (``scan_in[15]``)
   * - scan, outputs, ``clk_core``
     - late 615.3 (``scan_out[1]``), early 426.8 (``scan_out[10]``)
     - late 442.3 (``scan_out[1]``), early 312.9 (``scan_out[10]``)
     - late 345.7 (``scan_out[1]``), early 248.7 (``scan_out[10]``)
   * - scan, outputs, ``clk_lite``
     - late 560.0 (``scan_out[15]``), early 484.3 (``scan_out[15]``)
     - late 399.6 (``scan_out[15]``), early 348.7 (``scan_out[15]``)
     - late 306.5 (``scan_out[15]``), early 269.4 (``scan_out[15]``)

**Ideal clocks** (run 52 hand-off): how much sooner the clock-to-output arcs read when the top leaves
the block's clocks ideal, over every output of the west copy.

.. list-table::
   :header-rows: 1

   * - clock-to-output
     - SS
     - TT
     - FF
   * - ``clk_core``, late
     - 414.8 ps
     - 308.3 to 308.6 ps
     - 248.6 to 248.7 ps
   * - ``clk_core``, early
     - 312.0 to 312.1 ps
     - 229.1 to 229.4 ps
     - 183.6 ps
   * - ``clk_lite``, late
     - 357.7 ps
     - 262.2 to 262.4 ps
     - 207.1 ps
   * - ``clk_lite``, early
     - 342.6 ps
     - 250.0 to 250.2 ps
     - 196.5 ps

**Scan chains** (run 52 hand-off), traced on the hand-off netlist:

.. list-table::
   :header-rows: 1

   * - chain
     - domain
     - flops
     - inverters
     - inverts
   * - 0
     - ``clk_core``
     - 1,092
     - 8
     - no
   * - 1
     - ``clk_core``
     - 1,092
     - 11
     - yes
   * - 2
     - ``clk_core``
     - 1,092
     - 8
     - no
   * - 3
     - ``clk_core``
     - 1,092
     - 8
     - no
   * - 4
     - ``clk_core``
     - 1,093
     - 8
     - yes
   * - 5
     - ``clk_core``
     - 1,092
     - 8
     - no
   * - 6
     - ``clk_core``
     - 1,092
     - 10
     - no
   * - 7
     - ``clk_core``
     - 1,092
     - 16
     - no
   * - 8
     - ``clk_core``
     - 1,092
     - 7
     - yes
   * - 9
     - ``clk_core``
     - 1,093
     - 6
     - yes
   * - 10
     - ``clk_core``
     - 1,092
     - 29
     - yes
   * - 11
     - ``clk_core``
     - 1,092
     - 20
     - no
   * - 12
     - ``clk_core``
     - 1,092
     - 16
     - no
   * - 13
     - ``clk_core``
     - 1,092
     - 5
     - yes
   * - 14
     - ``clk_core``
     - 1,093
     - 9
     - no
   * - 15
     - ``clk_lite``
     - 1,164
     - 0
     - no

In all: 17547 stages on 16 chains, 17547 scan flops in the netlist.

.. end figures

Placement
=========

The block is 341.28 x 263.52 um, with a 2.16 um margin between its edge and its rows. Its stream pins
sit on the south edge on M5, the rest on the west edge on M4. The outline, the pins and their tracks
are release 1.0's, and release 1.6's LEF is the same file as release 1.3's by its SHA-256 sum
(ff4d22b6, run 52 hand-off).

- Only R0 and MY keep the stream pins on the south edge. R0 keeps the switch's order from west to
  east. A mirrored copy (MY) reverses it, so the switch's pins facing that copy must run in the
  reverse order, or the buses cross in the channel.
- MX and R180 put the stream pins on the north edge and are not used.
- Every pin must land on a routing track of its layer. The M5 tracks are 0.048 um apart from
  0.012 um and the M4 tracks 0.048 um apart from 0.012 um, counted from the top's origin. An R0 copy
  therefore needs its lower left corner on a multiple of 0.048 um in x, and an MY copy on an odd
  multiple of 0.024 um, because its pins mirror about the block's width. The lower edge needs a
  multiple of 0.048 um, and a multiple of 2.16 um keeps the rows as well.
- ``place_macro`` without ``-exact`` moves a copy to the nearest such position. In the hand-off
  check's test floorplan, copies asked for at x = 20 and x = 381.28 came to rest at 20.016 (R0) and
  381.288 (MY), with every signal pin of both on a track (run 52 hand-off, at each corner).

The top must keep out of the block on M1 to M7, which the abstract blocks over the whole outline. On M8
and M9 the top may only join the block's supply straps. The channel in front of the south and west
edges must stay free for the pins' wires.

Pins
====

The stream pins follow the data-path switch's order, frozen with the RTL in ``flow/south_pin_order.txt``
and copied into the hand-off. The file lists the pins from west to east:

#. input stream control (``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``) and ``s_axis_tuser``;
#. the replay sideband (``s_axis_replay_req``, ``s_axis_replay_tag``, ``s_axis_replay_ack``);
#. ``s_axis_tkeep``;
#. ``s_axis_tdata[0]`` to ``s_axis_tdata[255]``;
#. ``m_axis_tdata[0]`` to ``m_axis_tdata[255]``;
#. ``m_axis_tkeep``;
#. ``m_axis_tuser`` and output control (``m_axis_tlast``, ``m_axis_tvalid``, ``m_axis_tready``).

The file is generated by ``scripts/south_pin_order.py`` from the RTL port list, and both the floorplan and
the hand-off read it.

The west edge carries the AXI4-Lite port, ``irq``, both clocks, both resets, ``scan_en``, ``scan_in``
and ``scan_out``.

Clocks
======

``clk_lite`` must reach its port within 30 ps of the coinciding ``clk_core`` edge, either way. The
block's constraints model this as a source latency window of -30 to +30 ps on ``clk_lite``, and the
lite-to-core and core-to-lite paths are repaired against it. A wider skew between the two clock ports
breaks hold on those paths at FF. Both clocks must be running, with ``clk_lite`` rising with every
other ``clk_core`` edge, whenever either reset is released.

Each clock pin has its own tree inside the block. The views give its latency as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, which the top's tree builder takes as the
pin's insertion delay. The latencies are nominal, without the 5% OCV, from the earliest to the latest
rising edge at a register; the clock tree table in Figures of this hand-off gives them for each corner (run 52 hand-off),
and the check holds each to the routed block's own figure within 2 ps.

Constraints
===========

The constraints come as one file for each mode and corner: ``dcmp_ss.sdc``, ``dcmp_tt.sdc`` and
``dcmp_ff.sdc`` for functional operation, and ``dcmp_shift_ss.sdc``, ``dcmp_shift_tt.sdc`` and
``dcmp_shift_ff.sdc`` for scan shift. Each file stands alone. Every line is a comment or a plain SDC
command with literal values, and no file sources or reads another. ``make handoff`` writes them from
the sign-off constraints (``constraints/dcmp_func.sdc`` and ``constraints/dcmp_shift.sdc``) and keeps
every constraint that those set, with the same values:

- ``clk_core`` at 1,250 ps and ``clk_lite`` at 2,500 ps (both 10 ns in shift), the -30 to +30 ps
  source latency window of ``clk_lite``, and 35 ps of setup and 8 ps of hold uncertainty. There are
  no clock groups, because ``clk_lite`` is timed against ``clk_core``.
- 5% OCV on cells and nets, and 10% on the SRAMs, whose views are typical only.
- a ``BUFx4_ASAP7_75t_R`` driving every input, which sets the input transition, and 10 fF on every
  port.
- ``scan_en`` held at 0 in functional operation and at 1 in shift.
- an input or output delay on every port but the clocks.

The specification's port budgets count from the mean clock arrival at the block's registers. The
sign-off constraints take that arrival from the sign-off command's SDC helper, which times the layout
while the constraints are read. The hand-off files carry it as numbers instead: each input delay is its
budget plus the mean arrival of its clock at that corner, and each output delay its budget minus that
arrival, both counted from the edge at the block's clock pin. Each file therefore sets
``set_propagated_clock [all_clocks]``, and states the arrivals in a comment. At SS, for example, a
stream input gets -max 843.33 ps and -min 343.33 ps, and a stream output -max 156.67 ps and -min
-343.33 ps (run 52 hand-off). The arrivals are the helper's own figures, from a session that reads the
sign-off constraints on the final layout with the hand-off's SPEF of that corner; the clock tree
table in Figures of this hand-off gives them.

- The sign-off constraints reach the mean through one register near it, and that register's own
  clock path carries the OCV. Sign-off therefore counts the latest input from that register's late
  edge and the earliest from its early edge. Under the hand-off files the block's slack at every port
  differs from its slack under the sign-off constraints by one offset for each clock and corner:
  inputs gain and outputs lose the amounts of the offset table in Figures of this hand-off (25.8 ps at SS on
  ``clk_core`` in functional operation, run 52 hand-off). The hand-off files follow the
  specification, and sign-off was stricter at the inputs and looser at the outputs by these amounts.
- In shift mode the open timer passes no clock through a clock gate whose test enable is held at 1.
  The shift arrival of ``clk_core`` therefore counts only the ungated registers and lies within
  1.8 ps of the functional one (0.05 ps later at SS, 1.77 ps sooner at FF, run 52 hand-off), and
  with the shift files an open timer constrains only the ports of ungated registers: 278 port checks
  at each corner, against 1,484 in functional operation. Sign-off also times the gated registers.
- The timing views are written from the sign-off constraints without their driving cell, inside the
  build. They hold no port budget (see Timing with the views).

Timing with the views
=====================

The timing views count every arc from an ideal edge at the block's clock pin. They hold no source
latency, no clock uncertainty, no port budget and no driving cell, so the top applies its own.

- The setup and hold arcs at the inputs already contain the block's 5% OCV. The clock-to-output arcs
  do not, so the top must apply the specification's OCV to cell delays, as the block's constraints
  do. The hand-off check does so.
- Every arc of each view is the routed block's own timing at the view's table points. The view
  writer of the place-and-route tool gets two kinds of arc wrong, and the view step writes their
  tables again from the block's own timing at every index point, in the same session; the writer's
  other arcs stay as it wrote them:

  - It leaves out every path through a cell's arc from one output to another. Among the approved
    cells only the full adder ``FAx1`` (LVT, RVT and SLVT) has one, from CON to SN, found by query
    on each corner's libraries. On this layout no arc's worst path passes such a cell at any
    corner, so the step writes no arc again for this reason (run 52 hand-off).
  - Its setup tables grow less with the data pin's transition than the block's timing does at
    ports whose wire to the first cell is long: by up to 6.4 ps at the tables' last transition
    (``s_axis_tuser[4]``), with the writer optimistic. The step writes again every arc whose table
    differs from the block's own timing by more than 1 ps at any index point: 90 arcs at SS and TT and 92 at FF,
    all setup arcs of stream, AXI4-Lite and scan inputs (run 52 hand-off;
    ``build/handoff_work/full_arcs_CORNER.txt`` lists each).

  Each view names the arcs written again in comments after its header, with the reason. The check
  compares every arc of both copies at SS, TT and FF with the block's own timing, at an operating
  point of the specification's driving buffer and 10 fF, within 2 ps, and the rewritten tables at
  the ends of each axis as well; the view accuracy table in Figures of this hand-off gives the figures.
- The output tables count the output pin's own wire in their load axis, so the top's timer must add
  the pin capacitance that the view gives to the load it sees. OpenROAD's timer does.
- An input pin's capacitance in the view is the whole of its net inside the block, wire included, as
  one lumped load. Where that wire is long (10 to 16 fF at 20 stream, scan and AXI4-Lite inputs, the most at
  ``s_axis_tlast``, each the net's total in the SS parasitics of the run 52 hand-off), a driving cell at the top sees it as a larger load than the
  block's own timing does, whose wire resistance shields part of it. With the specification's
  ``BUFx4`` set as the driving cell at both, the top read such inputs up to 5.3 ps later than the
  block's own timing: up to 5.3 ps pessimistic for setup, and up to 4.8 ps optimistic for hold (TT;
  4.4 ps at SS, 3.6 ps at FF; run 45, on release 1.3's layout, whose longest such net was 17.5 fF). The check therefore sets the driving
  buffer's transition, not the buffer itself, at both, so that it compares the views alone.
- Time the copies with propagated clocks. With an ideal clock, OpenROAD's timer takes the tree's
  latency off the clock-to-output arcs, so that outputs read too soon by about that latency: the
  ideal-clock table in Figures of this hand-off gives how far, at each corner (run 52 hand-off).

The block's port budgets count from the mean clock arrival at its registers. Its own worst slack at
each port group under the hand-off's functional constraints, with the ``BUFx4`` that they give at
every input, is in the port slack table in Figures of this hand-off (run 52 hand-off): every port holds at every corner,
the least hold slack at FF being +26.5 ps at ``s_axil_wdata[12]``, and the least setup slack is at
``m_axis_tready`` at SS (+88.2 ps). Flat timing at a top has read hold inside a block 4 to 6 ps
worse than the block alone, and a driving cell at a top reads the long input nets above up to
4.8 ps optimistic for hold, so the top must keep at least 6 ps of hold slack at every input pin of
both copies when it times with the views.

Resets
======

Both resets are active low and synchronous to their own clocks, and are timed as inputs against their
clock (500 ps budget on ``rst_core_n``, 1,000 ps on ``rst_lite_n``). Each may be asserted alone; what
a reset of one domain does is in :doc:`interface`. After any reset the block is halted and drops every
input beat. Software restarts it by writing ``CTRL.RESTART``, once the upstream has stopped and
discarded the extents it was sending.

Supply
======

``VDD`` and ``VSS`` are brought out as M9 straps, 1.6 um wide, each net's 21.6 um apart, with VSS 2.6 um
west of VDD. The abstract also shows the M8 straps under them as pin shapes, because the block's mesh
runs on both layers. The straps and the bump map below did not change in release 1.1.

The block's drop figure assumes the controller's bumps over the block, as given in ``[power]`` of the
sign-off configuration:

- a checkerboard of 48 bumps for each net, in six rows of eight, 43.2 um apart in x and y, with
  alternate rows shifted by 21.6 um;
- each bump's 16 um pad lies along one M9 strap of its own net;
- each bump feeds five points on that strap, 3.6 um apart under the pad.

For an MY copy the straps mirror about the block's vertical centre line, so the bumps over it must
move with them and still land on straps of their own net.

The specification gives the block 3% of the chip's drop budget for each rail, counting 3 mW for each
history bank and 2 mW for each other macro. The top's own drop from the bumps to these straps adds to
it, so the top must keep its share to what the chip's budget leaves after the block's 3%. With the
bump map above, release 1.6's layout reads 1.73% (12.1 mV) on VDD and 1.74% (12.2 mV) on VSS (run 52).

Power at TT on the workload is 92.2 mW, of which 59.9 mW in the macros (run 52). It is an estimate,
since the SRAMs have typical-only views.

Scan
====

There are 16 chains, each of one clock domain, with ``scan_in[i]`` and ``scan_out[i]`` on the west edge.
``scan_en`` selects shift. In shift mode both clocks run at 10 ns. The scan flops have only an
inverting output, so a chain returns a pattern inverted when its flops and inverters together are odd
in number. The chains are stitched again after the clock tree, so their lengths and inversions
follow the layout. The scan chain table in Figures of this hand-off gives each chain's length, inverters and inversion,
traced on the hand-off netlist (run 52 hand-off): 17,547 flops, every scan flop of the netlist, 120
spare flops among them, with chains 0 to 14 on ``clk_core`` and chain 15 on ``clk_lite``.

Spare cells
===========

From release 1.3 the block holds 60 groups of spare gates and flops in its base layers, so that a fix
found after the masks are made can be done in metal (the specification's Spare cells gives their
content, sites and connection). ``make spare-table`` writes the hand-off's spare table,
``build/handoff/dcmp_spares.txt``, from the release's final database, with one line for each spare
cell:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - group
     - the group's number
   * - area
     - ``channel``, ``jobctl``, ``parser``, ``check`` or ``grid``, the area's name in the specification's Sites
   * - group centre
     - x and y of the group's centre, in um
   * - cell
     - the instance name
   * - master
     - the library cell
   * - kind
     - flop, inv, buf, nand2, and2, nor2, or2, aoi22, oai22, xor2, xnor2, tiehi or tielo
   * - Vt
     - LVT for flops, RVT for gates and tie cells
   * - location
     - x and y of the cell's origin, in um
   * - orientation
     - the cell's orientation in its row
   * - flop clock
     - ``clk_core`` or ``clk_lite``, for flops
   * - chain position
     - the chain and the flop's position on it from ``scan_in``, for flops

Coordinates are in the block's own frame. To find the nearest free spare of a kind for a change:

#. Keep the lines of that kind.
#. Drop the cells that an earlier metal ECO has used. Each ECO's own record lists the spares it
   took, since the table is written from the release's database and does not show them.
#. For each group left, add up the Manhattan distances from the group's centre to the driver and to
   each load of the change, and take the spare of the group with the smallest sum.

A spare flop must stay in its chain and keep its domain. Take one whose clock is the clock of the
logic it joins (``clk_lite`` spares are only in the job control groups), connect its D and its
output, and leave its scan input, scan enable and clock as they are, so that the chain's length and
inversion do not change. The 120 spare flops are already in the chains, 8 on the lite chain and 112
on the core chains, and the lengths in Scan count them.

Every unused input of a spare gate is tied as the specification's table gives, so that it does not
control the output. An ECO moves to its signal only the inputs it uses and leaves the others on the
group's tie cell, which makes, for example, a NAND2 with one input connected an inverter.

A change made only with spares keeps the base layers: it creates, removes and moves no cell or fill,
and routes only the changed nets. Release 1.3's rehearsal of such a change (``make rehearsal`` on a
copy of the final database, run 43) uses a spare of each kind in a bank channel and in job control,
and its record says which masks changed.

Hand-off check
==============

``make handoff-check`` holds the LEF's pins to the RTL's ports and the Liberty's to the LEF's, and
the netlist's ports to the RTL's, with every scan input reaching a scan flop through buffers only
(nine on ``scan_in[15]``, run 52 hand-off). It then
reads the LEF, each corner's Liberty and its functional constraints in a session of its own, places two
copies in a test floorplan (R0, and MY to the east), and checks that every signal pin is on a track and
that the mirrored copy reverses the pin order. At SS, TT and FF it compares every arc that the top
reads at the stream, register, reset and scan pins of both copies, setup, hold and clock-to-output,
and each tree's latency, with the routed block's own timing of the same paths, and fails where one
differs by more than 2 ps or is missing:

- Both sessions work at the check's operating point: at every input the transition that the
  constraints' driving cell (the specification's ``BUFx4``) gives into their port load from an ideal
  edge, looked up in the corner's library, and that load (10 fF) at every output. The driving cell
  itself is left out, so that the comparison holds the views alone (see Timing with the views).
- The block's own timing comes from a session of the check's own on the database that
  ``HANDOFF_DB`` names, with parasitics that it extracts itself. It reads nothing that the view
  writer made except the index values of the view's tables and its pins' capacitance, which say
  where to compare.
- The block's session finds every arc whose worst path passes a cell's arc from one output to
  another, at the ends of the table's axes and at the operating point. The view must name exactly
  those as written in full for that reason, and every table that the view names as written in full
  must equal the block's own timing within 2 ps at the first and last index of each axis.
- The top session reads each corner once more with ideal clocks and prints how far the
  clock-to-output arcs move.

The check reads the hand-off as an integrator would, without the sign-off command:

- Each reading runs in a copy of the hand-off files that it needs, in mount and process namespaces of
  its own, in which ``/opt/signoff``, the checkout and its build folder are empty
  (``scripts/handoff/isolated.sh``, as root or with user namespaces). The session first makes sure
  that it can reach neither the sign-off helper, nor the hidden folders, nor the ``signoff`` command,
  and stops otherwise.
- Each constraint file must consist of plain constraint commands: the check runs every command in
  an interpreter that knows nothing else, so that ``source``, ``set`` or a variable fails it.
- For each mode and corner an open timer reads the hand-off's netlist, SPEF and constraints with the
  kit's libraries and writes the constraints as it read them. The check compares them with the
  sign-off constraints as the same timer read them on the database's DEF. Every constraint must be
  the same, and every port delay the sign-off budget plus or minus the helper's mean arrival within
  0.006 ps. The same port checks must be constrained, and each clock's slack offset between the two
  (see Constraints) must be the same at every port within 0.1 ps.
- The manifest must name the database that the check was given.

The check must also fail a bad copy whose LEF lacks ``irq``, whose SS view is the view writer's own
with one arc (``m_axis_tready``) named as written in full through a cell's arc from one output to
another that no path takes, whose FF view was written without the parasitics, whose copies stand off
the tracks, whose netlist leaves ``scan_in[0]`` driving nothing, and whose SS constraints are the
sign-off constraints, which source the helper from outside the hand-off. The isolated session stops on that file (it cannot read
``/opt/signoff/sdc.tcl``), and the same session run without the namespaces must stop at its
isolation test. On run 52's hand-off it passed all its checks and failed the bad copy on each of
these (run 52 hand-off). ``make signoff`` runs it after the hand-off.

A metal-only ECO hands over its own variant with ``make handoff-check HANDOFF_DB=...`` and folders of
its own; ``make handoff-check-rehearsal`` does so for the rehearsal's database.
