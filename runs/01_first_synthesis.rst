=====================================
Run 01: first synthesis and lane count
=====================================

The first synthesis of the full RTL was run at each legal ``PARSER_LANES`` setting, with the
approved cell list, registers kept by name, and the flow's constraints. The plan estimated 51,000
cells and 9,000 flops.

.. list-table::
   :header-rows: 1

   * - lanes
     - cells
     - flops
     - parser
     - copier
     - estimated miss at 1.25 ns
   * - 1
     - 70,238
     - 15,321
     - 12,050
     - 38,069
     - 201 ps
   * - 2
     - 73,107
     - 15,435
     - 14,675
     - 38,020
     - 70 ps
   * - 3
     - 75,017
     - 15,551
     - 16,965
     - 37,448
     - 117 ps

The other units at two lanes: assembler 5,046, literal path 6,007, job control 4,660, checker 38
and the top's own boundary logic 4,661. Logic moves across unit borders in a flat netlist, so the
smaller figures are blurred.

Both rate figures of the bench are the same at one lane as at two (``workload`` 16.000 B/cycle,
``short`` 1.000 sequences per cycle), so we set ``PARSER_LANES`` to 1, the setting nearest 50,000
cells. The estimated miss at one lane is on a parser path that the parser rework addresses (run
03), and is judged again at placement.

After the change, at commit a91cbb6:

.. code-block:: text

   71076 cells, 15435 of them registers, area 40463.2; the clock of 1250 ps is missed by 125 ps,
   by an estimate of the layout
   the latest path runs from u_parser/position[3] to u_parser/gen_slot[3].u_slot_gate/u_cell/ENA

Why the count is 40% over the estimate
--------------------------------------

- The approved list has no 2:1 multiplexer, and AND-OR gates with three input groups are banned,
  so every multiplexer bit costs about two cells. The copier's window select and replication are
  288 byte-lane selectors of up to 32 inputs each.
- The copier holds 2,592 window flops, 48 buffered history words and three stages of literal
  registers, 6,973 flops in all; the plan's 9,000 flops for the whole block left no room for them.
- The literal path's four-beat read queue and aligner, which keep 32 literal bytes per cycle, are
  about 4,000 cells.

The count stayed under the ceiling of 100,000 cells that the limits then held (twice the plan's
estimate), and under 1.5 times that for the synthesized netlist. We kept the structure and resized
the scan chains for the flop count (run 02). At RTL freeze the ceiling became 146,000, twice the
corrected estimate of 73,000 at one parser lane.
