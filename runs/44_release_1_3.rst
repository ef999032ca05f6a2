Run 44: release 1.3
===================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit df94f79 beside the locked
limits, with an empty home folder and a bare PATH, at 8 threads on cores 0 to 7, from 03:35 to
07:39 UTC: 244 minutes. The test command ran from another clean clone on cores 8 to 14 during its
first 70 minutes, and the sign-off command took 213 of the 244; its ``faults`` item alone took 81
minutes, most of it in one compiler process of the fault's clean bench (run 42: 34 minutes). It
synthesized the RTL, built the layout, ran the command on ``signoff/dcmp.toml`` with the release
bars, built the hand-off from the final database and ran the project's own checks on the hand-off
netlist.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  faults       1 of 1 items passed, 4873 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock item read ``0 of 10 locked files are missing or changed``. The final DEF
(``build/flow/dcmp_final.def``, sha256 afffce7b) equals that of the recorded layout (run 42) byte for
byte, and the record item passed 23 of 23 items against the figures that run 42 recorded: setup +85.1 ps at SS, hold +9.9 ps at
FF, drop 1.96/1.76%, 91.96 mW, 86,864 synthesized cells. The fault ``partial_write_flip`` was caught by
the bench's ``inject`` run, as in run 42.

The project's own checks, in the same make:

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - four-state reset
     - the RTL
     - 42 passed, 0 failed
   * - fault bench
     - the RTL
     - 272 passed, 0 failed
   * - floorplan check
     - the placed design
     - all passed
   * - spare check
     - the hand-off netlist and the final DEF
     - 5 passed, 0 failed: 60 groups of 22 cells; 1,320 spares fixed as inserted; 1,080 gates tied with no load; 120 flops (112 on ``clk_core``, 8 on ``clk_lite``) connected as the specification gives; 16 chains, longest 1,164 of 1,200
   * - four-state reset
     - the hand-off netlist
     - 42 passed, 0 failed
   * - scan shift
     - the hand-off netlist
     - 16 passed, 0 failed
   * - cell list
     - the hand-off netlist
     - CELLS PASS, 103,660 logic instances, LVT 24,689 (23.82%), RVT 76,955 (74.24%), SLVT 2,016 (1.94%)

The hand-off chains, traced by the scan shift simulation: chains 0 to 14 on ``clk_core`` with
1,089 flops (chains 0, 2, 5, 7, 10, 12) or 1,090 (the other nine), chain 15 on ``clk_lite`` with
1,164, 17,508 in all (17,388 of the function and 120 spares). Chains 0, 1, 2, 3, 12 and 14 invert.
The spare table (``build/handoff/dcmp_spares.txt``) was written with 1,320 cells in 60 groups.

The manifest names commit df94f79 and ``database
build/flow/results/asap7/dcmp/eco/6_final.odb``. ``make handoff-check`` ran afterwards in the same
clone on that hand-off and failed: 77 of its 79 checks passed, and it printed

.. code-block:: text

   FAIL arcs/ss/u_west: 2968 arcs against 2968 of the block, 1 differ by more than 2.0 ps, worst -14.46 ps at m_axis_tready/clk_core/setup/rise
   FAIL arcs/ss/u_east: 2968 arcs against 2968 of the block, 1 differ by more than 2.0 ps, worst -14.46 ps at m_axis_tready/clk_core/setup/rise

The SS view gives that arc as 225.76 ps and the routed block's own timing as 240.22 ps. The block's
worst rising path from ``m_axis_tready`` ends at ``u_assembler.u_output.done_reserved[1]`` and
passes through the full adder ``u_assembler.u_output._4041_`` (``FAx1``) from its CON output to
its SN output. With ``set_disable_timing -from CON -to SN`` on the full adders, the block's own
timing of the same arc read 225.76 ps, the view's figure, so the view writer leaves out paths
through such an output-to-output arc. The FF view matched every arc within 0.49 ps, and every
latency, constraint and pin check passed. Release 1.2's hand-off had passed all 79, with no
worst path through such an arc. The view is handed over as written, and the integration notes give
the margin the top must add.
``make handoff-check-bad``, which the failing check had kept from running, ran afterwards and
printed ``handoff-check: the check failed the bad copy as expected``. OpenROAD's own view writer,
run on the final DEF with the same SPEF and constraints, gave a view with one value for each arc and
225.76 ps became 201.06 ps there, further from the block's figure, so it does not stand in.

The test command passed from a clean clone of df94f79 with an empty HOME (``.ci/run``, ``ci: make ci
exited with 0``) in 70 minutes while this run shared the machine. Its spare check on the placed
design passed 5 of 5, its mutants check 27 of 30 and 19 of 20, and its checks on bad inputs failed
each bad input, the netlist with one spare NAND2 connected among them.

The release run read ``signoff/pending`` with its one row, ``rate_all_match_16``. The hand-off
view's miss was added after it as a project row, ``handoff_view_ss_arc``, with its figure and
cause; the sign-off command does not judge project rows, and ``--only lock,design`` read the file
with the new row without an error.
