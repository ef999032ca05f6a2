===================================
Run 18: the three mended checks again
===================================

Run 16 failed gate-level simulation, structure and crossings, and each was mended after it (the
bench waits for the first reset to act before judging the output stream, the register port's top
data byte and its strobe are listed as unread, and the resets are no longer listed as crossings).
We ran the three checks alone at commit b3b0f4d on the layout of run 16 (RTL unchanged since
8397eaf), with ``signoff run signoff/dcmp.toml --only gatesim,structure,crossings -j 8``.

.. list-table::
   :header-rows: 1

   * - check
     - run 16
     - run 18
   * - gatesim
     - every run failed at core cycle 2
     - 24 of 24 runs pass (12 on the synthesized and 12 on the final netlist, each from three
       random starts and from all ones), 608 s
   * - structure
     - 9 unread inputs
     - 0 unlisted findings of any kind, 9 listed unread inputs, 75 s
   * - crossings
     - resets held to a crossing scheme
     - 0 crossings without an entry, 0 registers on an unknown clock, 149 s

Each check's only failing item was the pending row that still named it, so the three rows were
removed from ``signoff/pending``. The other checks were not run here.
