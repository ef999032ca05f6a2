=================
Integration notes
=================

These notes are for the controller's top level, which places ``dcmp`` twice. The block is closed flat
and handed over as GDS, LEF abstract, netlist with its scan chains, the south-edge pin order, and
Liberty timing views, SPEF and constraints of both modes at SS, TT and FF. ``make handoff`` writes them
from the final layout into ``build/handoff``, with a manifest of their SHA-256 sums and the commit.
``make handoff-check`` reads them as a top does, where the sign-off command's files cannot be reached,
and prints the figures below, so that they can be refreshed from each new layout.

Figures marked "run 36 hand-off" come from ``make handoff-check`` on the hand-off of release 1.1's
layout (run 36, commit 60fba7a), which ``make signoff SIGNOFF_FLAGS=--record`` wrote in a fresh clone.
Figures marked "run 36" come from that run's sign-off, which passed. A figure of release 1.0's closing
layout (run 30, commit c8c6bdd) is marked as release 1.0's.

Release 1.2's hand-off (run 40, commit a01bb30) is made from the ECO's layout, whose pins, outline,
placement and clock tree are release 1.1's. ``make handoff-check`` passed all 79 checks on it. Its
figures were not copied into these notes, which keep release 1.1's. The mean clock arrivals that
resolve the hand-off budgets moved by under 1 ps:

.. list-table::
   :header-rows: 1

   * - mode, clock
     - SS
     - TT
     - FF
   * - functional, ``clk_core``
     - 377.71 ps (376.95)
     - 283.02 ps (282.42)
     - 229.60 ps (229.10)
   * - functional, ``clk_lite``
     - 387.45 ps (387.45)
     - 283.46 ps (283.45)
     - 223.09 ps (223.09)
   * - shift, ``clk_core``
     - 377.83 ps (376.93)
     - 283.05 ps (282.34)
     - 229.50 ps (228.91)

Release 1.1's figure is in parentheses. Run ``make handoff-check`` for every other figure of
release 1.2.

Release 1.3's hand-off (run 44, commit df94f79) is made from a new layout, rebuilt from RTL with
spare cells, with release 1.2's outline, pins and pin order (its LEF pin section equals release
1.2's). Its clock trees, port timing and scan chains are new, so the figures of release 1.1 in the
sections below do not describe it; the Scan section gives release 1.3's chains. ``make
handoff-check`` on it passed 77 of its 79 checks and failed two, the arcs of the SS view, which
"Timing with the views" explains. Its figures (run 44 hand-off):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - TT
     - FF
   * - ``clk_core`` latency in the views
     - 290.65 to 376.10 ps
     - 220.31 to 288.99 ps
     - 178.87 to 239.14 ps
   * - ``clk_lite`` latency in the views
     - 312.37 to 327.38 ps
     - 231.87 to 241.67 ps
     - 183.28 to 192.47 ps
   * - mean arrival, functional, ``clk_core``
     - 347.53 ps
     - 259.63 ps
     - 210.29 ps
   * - mean arrival, functional, ``clk_lite``
     - 353.97 ps
     - 258.35 ps
     - 203.01 ps
   * - mean arrival, shift, ``clk_core``
     - 346.52 ps
     - 259.17 ps
     - 209.90 ps

Its least port slacks under the hand-off's functional constraints, with the ``BUFx4`` at every
input (setup SS / hold SS / setup FF / hold FF): streams +119.5 / +72.6 / +360.0 / +28.4 ps; AXI4-Lite
+620.3 / +132.2 / +974.3 / +23.8 ps (hold at ``s_axil_wdata[0]``); resets +498.4 / +116.1 / +614.7
/ +31.7 ps; scan +399.5 / +85.7 / +538.0 / +31.8 ps. The least setup slack is at ``m_axis_tready``
at SS.

Placement
=========

The block is 341.28 x 263.52 um, with a 2.16 um margin between its edge and its rows (run 36). Its
stream pins sit on the south edge on M5, the rest on the west edge on M4. The outline, the pins and
their tracks did not change in release 1.1.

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
  381.288 (MY), with every signal pin of both on a track (run 36 hand-off, the same positions as on
  release 1.0's hand-off).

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
rising edge at a register (run 36 hand-off):

.. list-table::
   :header-rows: 1

   * - tree
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 321.93 to 420.57 ps
     - 245.64 to 326.12 ps
     - 201.89 to 271.90 ps
   * - ``clk_lite``
     - 345.96 to 358.82 ps
     - 256.86 to 267.01 ps
     - 204.39 to 213.07 ps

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
stream input gets -max 876.95 ps and -min 376.95 ps, and a stream output -max 183.05 ps and -min
-376.95 ps. The arrivals are the helper's own figures, from a session that reads the sign-off
constraints on the final layout with the hand-off's SPEF of that corner (run 36 hand-off):

.. list-table::
   :header-rows: 1

   * - mode
     - clock
     - SS
     - TT
     - FF
   * - functional
     - ``clk_core``
     - 376.95 ps
     - 282.42 ps
     - 229.10 ps
   * - functional
     - ``clk_lite``
     - 387.45 ps
     - 283.45 ps
     - 223.09 ps
   * - shift
     - ``clk_core``
     - 376.93 ps
     - 282.34 ps
     - 228.91 ps
   * - shift
     - ``clk_lite``
     - 387.45 ps
     - 283.45 ps
     - 223.09 ps

- The sign-off constraints reach the mean through one register near it, and that register's own
  clock path carries the OCV. Sign-off therefore counts the latest input from that register's late
  edge and the earliest from its early edge, which at SS lie 26.4 ps after and before the mean on
  ``clk_core``. Under the hand-off files the block's slack at every port differs from its slack under
  the sign-off constraints by one offset for each clock and corner. Inputs gain and outputs lose
  26.4 ps at SS, 18.8 ps at TT and 15.2 ps at FF on ``clk_core``, and 24.7, 17.8 and 13.8 ps on
  ``clk_lite``, in functional operation (run 36 hand-off). The hand-off files follow the
  specification, and sign-off was stricter at the inputs and looser at the outputs by these amounts.
- In shift mode the open timer passes no clock through a clock gate whose test enable is held at 1.
  The shift arrival of ``clk_core`` therefore counts only the ungated registers and lies 0.02 to
  0.19 ps before the functional one (run 36 hand-off), and with the shift files an open timer
  constrains only the ports of ungated registers: 264 port checks at each corner, against 1,484 in
  functional operation. Sign-off also times the gated registers.
- The timing views are still written from the sign-off constraints, with the helper, inside the
  build. They hold no port budget (see Timing with the views).

Timing with the views
=====================

The timing views count every arc from an ideal edge at the block's clock pin. They hold no source
latency, no clock uncertainty, no port budget and no driving cell, so the top applies its own.

- The setup and hold arcs at the inputs already contain the block's 5% OCV. The clock-to-output arcs
  do not, so the top must apply the specification's OCV to cell delays, as the block's constraints do.
  The hand-off check does so, and then each of the 2,968 arcs it read on each copy matched the routed
  block's own timing within 0.75 ps at SS and 0.39 ps at FF (run 36 hand-off).
- Release 1.3's SS view is 14.46 ps optimistic on one arc: the setup arc of ``m_axis_tready``
  (rising) at ``clk_core`` reads 225.76 ps, where the routed block's own timing gives 240.22 ps
  (run 44 hand-off; every other arc of the 2,968 on each copy is within 2 ps, and the FF view's
  within 0.49 ps). The block's worst path from that pin passes through a full adder
  (``u_assembler.u_output._4041_``, ``FAx1``) from its CON output to its SN output, and the view
  writer leaves paths through such an output-to-output arc out of the view: with that arc disabled,
  the block's own timing reads 225.76 ps too. A top that times with the SS view must add 15 ps to
  that arc, or time the block flat. The TT view is not compared by the check.
- The output tables count the output pin's own wire in their load axis, so the top's timer must add
  the pin capacitance that the view gives to the load it sees. OpenROAD's timer does.
- Time the copies with propagated clocks. With an ideal clock, OpenROAD's timer takes the tree's
  latency off the clock-to-output arcs, so that outputs read too soon by that latency. On release
  1.0's hand-off (run 30) this was 263 ps (early) to 358 ps (late) at SS. The ideal-clock reading was
  not made again on run 36's hand-off, whose ``clk_core`` tree is 321.93 to 420.57 ps at SS.

The block's port budgets count from the mean clock arrival at its registers. Its own worst slack at
each port group under the hand-off's functional constraints, with the ``BUFx4`` that they give at
every input, is (run 36 hand-off):

.. list-table::
   :header-rows: 1

   * - ports
     - setup SS
     - hold SS
     - setup FF
     - hold FF
   * - streams and replay sideband
     - +127.5 ps
     - +85.0 ps
     - +386.0 ps
     - +31.1 ps
   * - AXI4-Lite and ``irq``
     - +653.8 ps
     - +152.9 ps
     - +992.3 ps
     - +29.9 ps
   * - resets
     - +513.9 ps
     - +104.0 ps
     - +618.8 ps
     - +37.0 ps
   * - scan
     - +391.2 ps
     - +97.5 ps
     - +534.1 ps
     - +37.5 ps

The least hold slack is at ``s_axil_awaddr[2]`` at FF, and the least setup slack at ``m_axis_tready``
at SS. The release 1.0 notes gave these figures with an ideal driver and counted from the early or late
edge of one register near the mean, as the sign-off constraints do, which put the hold at some ports
of release 1.0's layout at -4.0 ps (FF) to -8.9 ps (SS). Counted from the mean itself and with the
specification's driver, every port holds. Flat timing at a top has read hold inside a block 4 to 6 ps
worse than the block alone, so the top must keep at least 6 ps of hold slack at every input pin of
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
bump map above, run 36 reads 1.92% on VDD and 1.77% on VSS, both at a buffer of the ``clk_core`` tree
(``clkbuf_4_3_0_clk_core``). Release 1.0's layout (run 30) read 1.79% and 1.77%, at write buffers of
the history banks.

Power at TT on the workload is 91.8 mW, of which 60.0 mW in the macros (run 36). The macros' 60.0 mW
did not change from release 1.0's layout (run 30, 88.8 mW in all). It is an estimate, since the SRAMs
have typical-only views.

Scan
====

There are 16 chains, each of one clock domain, with ``scan_in[i]`` and ``scan_out[i]`` on the west edge.
``scan_en`` selects shift. In shift mode both clocks run at 10 ns. The scan flops have only an
inverting output, so a chain returns a pattern inverted when its flops and inverters together are odd
in number. The chains are stitched again after the clock tree, so their lengths and inversions
follow the layout. The chains hold 17,508 flops, every scan flop of the netlist, 120 spare flops
among them (release 1.3's hand-off, run 44):

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flops
     - inverting
   * - 0 to 14
     - ``clk_core``
     - 1,089 in chains 0, 2, 5, 7, 10 and 12, 1,090 in the others
     - 0, 1, 2, 3, 12, 14
   * - 15
     - ``clk_lite``
     - 1,164
     - none

``make handoff-check`` prints each chain's length, inverters and inversion, traced on the hand-off
netlist.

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

``make handoff-check`` holds the LEF's pins to the RTL's ports and the Liberty's to the LEF's. It then
reads the LEF, each corner's Liberty and its functional constraints in a session of its own, places two
copies in a test floorplan (R0, and MY to the east), and checks that every signal pin is on a track and
that the mirrored copy reverses the pin order. At SS and FF it compares every arc that the top reads at
the stream, register, reset and scan pins, and each tree's latency, with the routed block's own timing
of the same paths from the hand-off's SPEF, and fails where one differs by more than 2 ps or is
missing. Rounding and the views' interpolation between their load points account for under 1 ps,
while a view written without the parasitics differs by up to 201.9 ps (run 36 hand-off).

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
  sign-off constraints as the same timer read them on the final layout. Every constraint must be the
  same, and every port delay the sign-off budget plus or minus the helper's mean arrival within
  0.006 ps. The same port checks must be constrained, and each clock's slack offset between the two
  (see Constraints) must be the same at every port within 0.1 ps.

The check must also fail a bad copy whose LEF lacks ``irq``, whose FF view was written without the
parasitics, whose copies stand off the tracks, and whose SS constraints are the sign-off constraints,
which source the helper from outside the hand-off. The isolated session stops on that file (it cannot
read ``/opt/signoff/sdc.tcl``), and the same session run without the namespaces must stop at its
isolation test. On run 36's hand-off it passed all 79 of its checks and failed the bad copy on each of
these. From an empty hand-off folder, one session at a time, the check took 24 minutes at commit
daf03fc, which runs the same sessions.
