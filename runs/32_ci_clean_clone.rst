=================================
Run 32: the test command from clean clones
=================================

We ran ``.ci/run`` in fresh clones with no HOME and a bare PATH, as CI does, three times around the
closing run.

.. list-table::
   :header-rows: 1

   * - commit
     - result
     - time
   * - c8c6bdd
     - failed in ``make lint``: ``fetches_waiting`` of the literal path's new fetch queue has bits 1:0
       unread (only bit 2, queue full, is read)
     - about 23 min to the failure, beside run 30
   * - 641a1e1
     - passed, after the lint settings listed that count with its reason
     - 36 min, beside run 30
   * - a3e3ca0
     - passed: sign-off lock, design, bench, coverage and mutants, lint, fault bench, four-state reset,
       synthesis, placement, equivalence of the placed netlist, early sign-off, floorplan, cell-list
       and scan shift checks, and the checks' failing inputs
     - 22 min, alone
   * - cc162ff
     - passed, on release 1.1's RTL and bench (sign-off bench, coverage and mutants, lint, fault bench
       with 272 sites, four-state reset, synthesis, placement and the checks after it)
     - 32 min, beside run 36
   * - e71617d
     - passed, on the commit of the release 1.1 sign-off (run 37), with the mutant proof scripts of
       release 1.1's draw
     - 29 min, on 7 cores beside run 37
