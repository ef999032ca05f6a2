Run 42: release 1.3's record sign-off
=====================================

``make signoff SIGNOFF_FLAGS=--record`` ran on commit c64ff8e's layout, with the setup margin and
the spare padding fix that followed run 41, at 8 threads. The sign-off command took 105 minutes, beside the rehearsal's own runs:

.. code-block:: text

   SIGNOFF PASS dcmp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   PASS  faults       1 of 1 items passed, 2050 s

``runs/signoff.csv`` got the 21 figures under ``dcmp``, committed as 35a7f46. The make that ran the
command went on to the hand-off and the project's own checks, but a later commit changed the
floorplan stage's stamp, so a recursive make started to build the layout again and the run was
stopped there. The hand-off of this run was complete. The project's own checks that stand for the
release are those of run 44, whose final DEF equals this run's byte for byte.

The floorplan had been made before the setup margin came in, and its stamp did not cover the
repair settings, so this layout's floorplan repair ran at zero margin. A clean build gave another
layout until the floorplan hook pinned that repair at zero (commits bd62c6d and e3bc3f4).
Run 44 then rebuilt exactly this layout from a fresh clone.

Folded RTL
----------

``rtl/`` equals the RTL that release 1.2 was signed off on. Release 1.2's RTL patch from commit
a01bb30 (``git show a01bb30:eco/eco1_rtl.patch``) was applied with ``patch -p1`` to ``rtl/`` as
exported from a01bb30 (``git archive``), and ``diff -r`` of the result against this commit's
``rtl/`` printed nothing. ``tb/`` and ``tests/cases/mutants.json`` as first folded (9416d2b) equal
the copy that ``make eco1-src`` had made from the patches of commit d03c3dc (``diff -r`` printed
nothing); the old-word case came after them.

Lines of the report
-------------------

.. code-block:: text

   pass setup/func/SS: 0.085122 ns (at least 0), u_parser.ext_count[1]$_DFFE_PP_/QN to u_parser.emit_left[19]$_DFFE_PP_/D
   pass hold/func/FF: 0.009875 ns (at least 0), u_parser.gen_run[1].run[16]$_DFFE_PP_/QN to u_parser.gen_run[3].run[16]$_DFFE_PP_/SI
   pass drop/VDD: 1.9597 % (at most 3), 13.7 mV at u_copier.u_history.g_bank[4].u_buffer.entry5[35]$_DFFE_PP_ (193.995, 116.91)
   pass drop/VSS: 1.7594 % (at most 3), 12.3 mV at u_copier.u_history.g_bank[4].u_buffer.entry4[4]$_DFFE_PP_ (240.921, 115.02)
   pass all: 90 % (at least 85), 27 of 30 caught
   pass control: 95 % (at least 70), 19 of 20 caught
   partial_write_flip caught by bench:run/test=inject,seed=9: BENCH FAIL extent 18: injected fault not seen, first pass clean

The fault puts release 1.1's flip select back into ``rtl/``, and the bench fails it. Mutant 7,
which survived release 1.2's draw, is caught by the bench's new old-word case.

Margins
-------

Setup at SS is 16.5 ps better than release 1.1's, and the closest path is now in the parser. Hold at
FF equals release 1.1's at +9.9 ps, on a scan shift path inside the parser, above the +6 ps bar.
The static drop on VDD is 0.04 points higher. The hand-off LEF's pin section (756 pins) has the same
checksum as release 1.2's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 36)
     - release 1.2 (run 39)
     - release 1.3 (run 42)
   * - setup at SS / TT / FF
     - +68.6 / +277.7 / +370.8 ps
     - +45.5 / +277.7 / +370.2 ps
     - +85.1 / +258.9 / +342.7 ps
   * - hold at SS / FF
     - +30.1 / +9.9 ps
     - +30.1 / +8.1 ps
     - +31.7 / +9.9 ps
   * - static drop VDD / VSS
     - 1.92 / 1.77%
     - 1.93 / 1.78%
     - 1.96 / 1.76%
   * - power at TT on the workload
     - 91.8 mW
     - 91.8 mW
     - 92.0 mW
   * - synthesized cells
     - 87,808
     - 86,864
     - 86,864
   * - placed cells, utilization
     - 101,996, 52.3%
     - 102,080, 52.3%
     - 103,660 (102,340 and 1,320 spares), 52.5%
   * - clock skew, port skew, slew at TT
     -
     - 23.3, 15.1, 46.5 ps
     - 31.1, 8.7, 41.6 ps
   * - mutants, control mutants
     - 27 of 30, 19 of 20
     - 26 of 30, 19 of 20
     - 27 of 30, 19 of 20

Not checked in this run: the project's own checks after the hand-off (run 44 ran them) and
``make handoff-check``.
