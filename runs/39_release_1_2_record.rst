Run 39: release 1.2's record sign-off
=====================================

The ECO's sign-off configuration ``signoff/dcmp_eco1.toml`` was run in full with ``--record`` on
run 38's database (commit a0bdb6a, the checkout's build), at 8 threads in 82 minutes:

.. code-block:: text

   SIGNOFF PASS dcmp_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   N/A   record       21 figures were written to runs/signoff.csv, not compared

``runs/signoff.csv`` got the 21 figures under the name ``dcmp_eco1``, committed as a01bb30. Before
it, a run of every check but the bench, coverage, mutants, gate-level simulation and faults on the
same database had passed them all, with ``goals`` failing only for the bench figures that it had not
measured.

Lines of the report
-------------------

.. code-block:: text

   pass setup/func/SS: 0.045507 ns (at least 0), u_copier.u_plan.total_q[1]$_DFFE_PP_/QN to u_copier.inj_done_q$_DFFE_PP_/D
   pass hold/func/FF: 0.008052 ns (at least 0), u_jobctl.u_registers.inject_arm$_DFFE_PP_/QN to u_copier.inj_done_q$_DFFE_PP_/D
   pass drop/VDD: 1.9279 % (at most 3), 13.5 mV at clkbuf_4_3_0_clk_core (181.062, 109.35)
   pass drop/VSS: 1.7846 % (at most 3), 12.5 mV at clkbuf_4_3_0_clk_core (181.062, 109.08)
   pass placement: 0 changes           (frozen; frozen.except allows 103 changes)
   pass clock_tree: 0 changes          (frozen)
   pass cells_added: 187 (at most 200)
   pass cells_removed: 103 (at most 103)
   pass all: 86.667 % (at least 85), 26 of 30 caught
   pass control: 95 % (at least 70), 19 of 20 caught
   partial_write_flip: caught by bench:run/test=inject,seed=9: BENCH FAIL extent 18: injected fault not seen, first pass clean

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 36)
     - release 1.2 (run 39)
   * - setup at SS / TT / FF
     - +68.6 / +277.7 / +370.8 ps
     - +45.5 / +277.7 / +370.2 ps
   * - hold at SS / FF
     - +30.1 / +9.9 ps
     - +30.1 / +8.1 ps
   * - static drop VDD / VSS
     - 1.92 / 1.77%
     - 1.93 / 1.78%
   * - power at TT on the workload
     - 91.8 mW
     - 91.8 mW
   * - placed cells, utilization
     - 101,996, 52.3%
     - 102,080, 52.3%
   * - frozen: cells added, removed, resized, moved, nets routed again
     -
     - 187, 103, 0, 0, 420
   * - bench rates (workload, short, skewed_16, all_match_16)
     - 16.0, 1.002, 16.00, 14.00
     - the same
   * - coverage, mutants
     - 99.30 / 98.24%, 27 of 30, 19 of 20
     - 99.30 / 98.24%, 26 of 30, 19 of 20

The closest setup and hold paths both end at ``inj_done_q``'s D input, the cone that the ECO rebuilt
from the patched RTL's netlist. The flow's extraction had read +31.98 ps of setup and 10.13 ps of
hold at the fast corner, so sign-off read setup 13.5 ps better and that hold end 2 ps worse. Both
meet their bars (0 and the +6 ps at FF that integration asks for).

Mutants
-------

The draw of the patched RTL has survivors 7, 8, 12 and 21. 8, 12 and 21 are release 1.1's
survivors. Mutant 7 holds bank 4's idle term at 1 in the old-word read request, so an old-word
read can be issued in a cycle in which the bank is read for a match or drains its buffer, and the
word kept as the old one is then another. No bench run reaches a case in which those lanes are read
back at the ports. ``make bench``'s old-word probe, added after this run, compares every old-word
read with the bank's last write to that row and fails on this mutant in 9 of the 12 runs and passes all 12 on the patched RTL.
