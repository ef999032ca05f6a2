Run 46: release 1.3.1
=====================

``make signoff SIGNOFF_FLAGS=--release`` ran in a fresh clone of commit 0ce825c beside the locked
limits (``rsync -rl --exclude pending`` of them into the clone changed no file), with an empty home
folder and a bare PATH, at 8 threads on cores 0 to 7, from 14:36 to 18:55 UTC: 258 minutes. The test
command (``.ci/run``, with an empty home folder and ``LAYOUT_CPUS=8-14`` so that its placement kept
off the release's cores) ran from another clean clone of the same commit on cores 8 to 14 from 14:37
to 15:43 and passed (``ci: make ci exited with 0``). The make synthesized the RTL, built the layout, ran the
sign-off command on ``signoff/dcmp.toml`` with the release bars, built the hand-off from the final
database, ran the hand-off check, and ran the project's own checks on the hand-off netlist.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 4234 s
   PASS  ir           2 of 2 items passed, 7032 s
   PASS  drc          3 of 3 items passed, 8266 s
   PASS  faults       1 of 1 items passed, 4659 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS dcmp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The record item compared the run's figures with run 42's record (setup +85.1 ps at SS, hold +9.9 ps
at FF, drop 1.96 / 1.76%, 91.96 mW) and the lock item read ``0 of 10 locked files are missing or
changed``. The faults item took 4,659 s, most of it in two
single-threaded compiles of the fault's bench; the layout took 4 minutes.

The same layout
---------------

No RTL, block constraint, flow stage up to the final database, or lock changed from release 1.3.

.. list-table::
   :header-rows: 1

   * - file
     - how compared
     - result
   * - final DEF, ``build/flow/dcmp_final.def``
     - sha256 against run 44's
     - equal: afffce7b319f4ca7 (the final database ``eco/6_final.odb`` is 5a7429e9, as in runs 43 and 44)
   * - GDS, ``build/handoff/dcmp.gds``
     - ``make gds-same GDS_REFERENCE=`` run 44's ``build/flow/dcmp_final.gds`` (sha256 795551c0), layer by layer
     - ``PASS every layer the same: 43 layers``; its bytes differ (9a2d9de8), as a GDS written again does (run 43). ``make gds-same-bad`` failed the GDS with one square added on the active layer, as it must
   * - netlist, LEF, SPEF at SS, TT and FF
     - ``make handoff-same``: commit df94f79's own rules built them again from this clone's layout (``scripts/handoff/baseline.sh``), sha256
     - every one equal: ``dcmp.v`` 922d00a8, ``dcmp.lef`` ff4d22b6, ``dcmp_ss.spef`` 13cbad8b, ``dcmp_tt.spef`` 3981d151, ``dcmp_ff.spef`` 7ce1b6a3 (``SAME`` for each). ``make handoff-same-bad`` failed a folder whose abstract is another file, as it must
   * - the view writer's own views
     - the same, against df94f79's views
     - every one equal to df94f79's views (e521cf9c, c8e98d24, e1b4eb0a), which are release 1.3's. The views handed over differ from them (8786de3c, 13a12428, 41c480c6), as the arcs written again make them

The hand-off check
------------------

``make handoff-check`` ran inside ``make signoff`` on the release's hand-off, whose manifest names
commit 0ce825c and ``database build/flow/results/asap7/dcmp/eco/6_final.odb``. Its whole output is
``runs/46_handoff_check.txt``, from which ``make integration-figures`` wrote the integration notes'
tables. It printed

.. code-block:: text

   PASS manifest_database: views written from build/flow/results/asap7/dcmp/eco/6_final.odb
   PASS arcs/ss/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.06 ps at m_axis_tready/clk_core/setup/fall
   PASS operating/ss: load 10, transition 45.34 38.02 in both sessions
   PASS full_arcs/ss: 1 written in full, as the block finds: m_axis_tready/clk_core/setup/rise at corner 0 0 through u_assembler.u_output._4041_ FAx1_ASAP7_75t_L CON->SN; 73 written in full where the ...
   PASS full_arc_ends/ss: 292 table ends of 73 arcs within 2.0 ps, worst +0.00 ps at s_axil_wstrb[1]/clk_lite/setup/fall at (319.794, 312.482): view 7.67 ps, block 7.67 ps
   PASS latency/ss/clk_core/max: view 376.10 ps, block 376.10 ps
   PASS arcs/tt/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -1.12 ps at scan_in[13]/clk_core/setup/rise
   PASS operating/tt: load 10, transition 28.78 24.86 in both sessions
   PASS full_arcs/tt: 0 written in full, as the block finds: none; 74 written in full where the writer's table differed; 74 in all
   PASS full_arc_ends/tt: 296 table ends of 74 arcs within 2.0 ps, worst +0.00 ps at s_axil_wstrb[1]/clk_lite/setup/fall at (319.785, 312.43): view -7.05 ps, block -7.05 ps
   PASS arcs/ff/u_west: 2968 arcs against 2968 of the block, all within 2.0 ps, worst -0.97 ps at scan_in[13]/clk_core/setup/fall
   PASS operating/ff: load 10, transition 20.27 18.10 in both sessions
   PASS full_arcs/ff: 0 written in full, as the block finds: none; 74 written in full where the writer's table differed; 74 in all
   PASS full_arc_ends/ff: 296 table ends of 74 arcs within 2.0 ps, worst +0.00 ps at s_axil_wstrb[1]/clk_lite/setup/fall at (319.77, 312.348): view -15.43 ps, block -15.43 ps
   PASS ideal/ss: with ideal clocks the clock-to-output arcs read sooner by: clk_core early 315.2 to 315.2 ps, clk_core late 401.7 to 401.7 ps, clk_lite early 337.8 to 337.8 ps, clk_lite late 354.1 to...
   PASS ideal/tt: with ideal clocks the clock-to-output arcs read sooner by: clk_core early 234.5 to 234.6 ps, clk_core late 303.6 to 303.9 ps, clk_lite early 246.7 to 246.8 ps, clk_lite late 257.3 to...
   PASS ideal/ff: with ideal clocks the clock-to-output arcs read sooner by: clk_core early 187.5 to 187.5 ps, clk_core late 248.1 to 248.2 ps, clk_lite early 192.9 to 192.9 ps, clk_lite late 202.6 to...
   handoff-check: 98 passed, 0 failed

``make handoff-check-bad`` then failed its bad copy on every check it expects, among them release
1.3's SS view (the writer's own):

.. code-block:: text

   FAIL arcs/ss/u_west: 2964 arcs against 2968 of the block, 4 missing: irq/..., 33 differ by more than 2.0 ps, worst -15.45 ps at m_axis_tready/clk_core/setup/rise
   FAIL full_arcs/ss: not written in full: m_axis_tready/clk_core/setup/rise; written in full without such a path: none
   FAIL full_arc_ends/ss: 4 differ by more than 2.0 ps or cannot be read: m_axis_tready/clk_core/setup/rise at (0, 0): view 225.76 ps, block 240.22 ps; ...
   FAIL arcs/ff/u_west: 2964 arcs against 2968 of the block, 4 missing: irq/..., 2961 differ by more than 2.0 ps, worst -235.36 ps at m_axis_tvalid/clk_core/late/rise
   FAIL latency/ff/clk_core/min: view 88.97 ps, block 178.87 ps
   FAIL lef_pins: missing from the LEF: irq
   FAIL sdc_alone/dcmp_ss.sdc: line 35 is no plain constraint: source /opt/signoff/sdc.tcl
   FAIL top_tracks/ss: 1220 pins off the tracks: ...
   FAIL sdc_read/func/ss: no isolated reading (build/handoff_work/check_bad/isolated_func_ss.txt)
   handoff-check: the check failed the bad copy as expected

The step's records (``build/handoff_work/full_arcs_CORNER.txt``) found the full adder's CON to SN
arc (``FAx1`` in LVT, RVT and SLVT) at each corner, the one arc through it at SS
(``m_axis_tready`` setup rising, through ``u_assembler.u_output._4041_``), and wrote again 73 arcs at
SS and 74 at TT and at FF, the same arcs as in run 45.

The rehearsal's database
------------------------

In the same clone, ``make rehearsal`` built the metal-only rehearsal (its DEF sha256 41fe2b94, as in
run 45) and ``make handoff-check-rehearsal`` handed over its database
(``build/flow/results/asap7/dcmp/rehearsal/6_final.odb``, named in its manifest) and checked it:
``handoff-check: 98 passed, 0 failed``, with the same arcs written again.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - hand-off check
     - the hand-off of the final database, at SS, TT and FF
     - 98 passed, 0 failed; the bad copy failed as expected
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
     - 5 passed, 0 failed; 16 chains, longest 1,164 of 1,200
   * - four-state reset
     - the hand-off netlist
     - 42 passed, 0 failed
   * - scan shift
     - the hand-off netlist
     - 16 passed, 0 failed (16 chains, longest 1,164, 1,420 shift cycles at 10 ns)
   * - cell list
     - the hand-off netlist
     - CELLS PASS, 103,660 logic instances, LVT 24,689 (23.82%), RVT 76,955 (74.24%), SLVT 2,016 (1.94%)

The make ended with exit 0 at 18:55.
