=======================================
Run 33: first layout of release 1.1
=======================================

The RTL of commit 23c5bc9 (two parser lanes, the four-entry prefetch ring, copier pairing) through
synthesis, placement and the whole layout with the ECO stage, at 8 threads in the frozen outline,
then the sign-off command's ``slack`` and ``electrical`` groups on the final DEF. It judged the
change in the plan's order: bench, synthesis against the estimate, placed timing, full layout.

.. list-table::
   :header-rows: 1

   * - step
     - release 1.1 (this run)
     - release 1.0 (run 30)
   * - synthesized cells
     - 85,120 (estimate 85,500); first try with a shifting prefetch 85,659
     - 74,785
   * - worst setup slack after placement repair
     - +69.7 ps
     - +64.4 ps
   * - utilization after the ECO stage
     - 52.1%
     - 50.2%
   * - router DRC, antennas
     - 0, 0
     - 0, 0
   * - flow's extracted timing after the ECO stage
     - setup +28.7 ps at SS, hold +10.85 ps at FF
     - setup +104.3 ps, hold +10.4 ps
   * - sign-off ``slack``
     - setup +36.8 ps at SS, hold +5.8 ps at FF
     - setup +110.9 ps, hold +10.0 ps

Sign-off passed both groups, but hold at FF fell below the release's +6 ps bar on one end, a
history bank's write data (``g_bank[6]`` ``wd_in[10]``, from its write buffer's ``entry1[10]``),
where the ECO stage's extraction read at least +10.9 ps. The next ends read +9.9 and +10.0 ps in
both. The setup paths that bind are the planner's residue predictions: the source pointer's from the
literal length through two 16-bit carries (+36.8 ps) and the write pointer's through the pair's
advance (+47.3 ps).

Run 34: wider hold margin on SRAM pins
--------------------------------------

Commit 0b407aa gives ends on SRAM pins a 20 ps hold margin in the ECO stage. On run 33's routed
database ``make final`` repeated the ECO stage: 36 ends under the margins, 34 of them given a buffer
each, every end meeting the margins afterwards. The sign-off ``slack`` group then read setup +36.8
ps at SS and hold +10.5 ps at FF.

.. code-block:: text

   [INFO FLW-0971] 36 ends under the hold margin of 10 ps (20 ps on SRAM pins), 0 pins over a slew or load limit, setup met
   [INFO FLW-0973] round 1: 34 ends given a BUFx2_ASAP7_75t_R each
   [INFO FLW-0975] every end meets the hold margin of 10 ps (20 ps on SRAM pins) after the changes
   figures: period_ns=1.25 setup_slack_ns=0.036827 hold_slack_ns=0.010514

Run 35: layout of the fixed RTL
-------------------------------

The RTL of commit febb05e (the interlock fix of d4ba2f1 and the six-record queue) through synthesis
and the whole layout at 8 threads, then the sign-off command's ``slack`` and ``electrical`` groups.
Synthesis gave 87,820 cells (17,388 registers); the six-record queue and its credits account for
about 600 registers of the 2,700 cells over run 33. After placement repair the worst setup slack was
+53.0 ps. Global routing ended with 15 tracks of overflow on 15 gcell edges, and detailed routing with
0 violations. The ECO stage gave 92 ends a buffer each, with 52.5% utilization after it.

.. code-block:: text

   [INFO FLW-0971] 101 ends under the hold margin of 10 ps (20 ps on SRAM pins), 0 pins over a slew or load limit, setup met
   [INFO FLW-0975] every end meets the hold margin of 10 ps (20 ps on SRAM pins) after the changes
   PASS  electrical   13 of 13 items passed, 434 s
   PASS  slack        36 of 36 items passed, 438 s
   figures: period_ns=1.25 setup_slack_ns=0.068638 hold_slack_ns=0.00985

Setup is +68.6 ps at SS (TT +277.7, FF +370.8) and hold +9.9 ps at FF (+30.1 at SS); shift mode
+5.23 ns setup at SS. The sign-off command's ``coverage`` and ``mutants`` groups on the same RTL with
the release 1.1 bench passed, leaving mutants 8, 12, 21 and 107 of their draw
(doc/test_scripts.rst).
