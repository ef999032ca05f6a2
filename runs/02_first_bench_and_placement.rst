==========================================
Run 02: first bench run and first placement
==========================================

Bench
-----

The self-checking bench was run on the full RTL at commit a91cbb6 (one parser lane). Eleven of the
twelve runs pass. ``boundary`` fails on its one pass/fail figure:

.. code-block:: text

   test=boundary  FAIL  BENCH FAIL 24-byte matches at offset 40 ran at 12.237 B/cycle, below 15.5
   half_match_16 14.663  all_match_16 13.987  skewed_16 12.874  offset_40 12.237

Each of these sequences is a token, a two-byte offset and one match-length extension byte. The
parser's fast lane takes only sequences without length extensions, so these go through its
one-at-a-time path at about one sequence every two cycles. The copier alone runs the same entries
at one per cycle, measured in its unit bench. The fix is in the parser (run 03).

Placement
---------

``make place`` on the synthesized netlist of a91cbb6, 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS at SS, ideal clocks, scan flops, clock gates, OCV and uncertainty in
     - +5.3 ps (target -62 ps or better)
   * - global placement overflow
     - 0.099
   * - utilization
     - 55.3% (core 320 x 246 um)
   * - hold buffers inserted at placement
     - 6,963
   * - scan chains
     - 15 core chains of about 952 flops, one lite chain of 1,156

The plan's 700-flop chain limit assumed 9,000 flops. With 15,400 flops on the 16 scan ports, we
raised the limit that the stitching and the floorplan check hold to 1,200 flops, and kept the lite
domain on a chain of its own. The utilization is outside the 50% band, so the outline grows at RTL
freeze. Hold repair at placement, with ideal clocks, is moved to after the clock tree.
