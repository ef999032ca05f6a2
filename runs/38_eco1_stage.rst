Run 38: the ECO stage eco1 on release 1.1's database
====================================================

Release 1.2's functional change (``eco/eco1_rtl.patch``) went into release 1.1's final database
(flow variant ``eco``, rebuilt by ``make final`` from the commit's own files) through
``flow/eco1.tcl``. The stage was run five times on the same start while the script was written.
The last version is the one committed, and its database is the one that runs 39 and 40 sign off.

Edit points
-----------

The patched RTL's netlist has different gate and net names throughout, since synthesis numbers them
anew, so the script compares functions. ``scripts/eco/cone_patch.py`` first took nets with equal
random-pattern signatures (4,096 patterns) as equal. That found only ``inj_done_q``'s D input
changed and none of the 32 parity pins: the partial-write term is a conjunction of a dozen
conditions that no pattern set to one. Each match is now proved by a solver, which found all 33
pins changed.

.. code-block:: text

   cone_patch: 33 roots, 33 changed, 97 cells to add, 163 to remove, 33 pins to reconnect, 333 solver queries

That first patch reused the nets nearest the sources and left 45 of release 1.1's hold buffers on
the parity paths driving nothing, so they were removed. Trying the nets nearest each pin first kept
them all (103 cells removed, none of them a hold buffer).

Sizing
------

The first two routed results missed setup at SS by 349 and 302 ps (flow extraction). The worst
path ran from ``inject_site[4]`` through new ``AND4x1`` and ``OR3x1`` cells with 380 ps slews to
bank 6's parity pin: shared new cells fed three banks up to 150 um apart, at the sizes that
synthesis chose for short wires. Two changes followed. New cells are shared only among the pins
of one bank, and after legalization the new nets are sized and buffered with every start cell
flagged do-not-touch. The repair then met setup and sized only new cells. Its slew step inserted 21
buffers and its setup step 42, and the setup step also removed 4: one of the patch's cells (the
inverter ``eco1_cell_94``), one slew buffer and two of its own. That leaves 117 of the patch's 118
cells and 60 sizing buffers: 20 ``load_slew`` buffers and 40 ``rebuffer`` cells, 25 of which are
inverters.

Hold
----

The first complete route left three ends under the SRAM-pin margin, among them
``addr_in[0]`` of bank 5 at 19.9 ps, which no edit touched: routing beside it moved its wires, and
the fill placed after the last check changed the extraction a little. The hold repair now runs in
up to three rounds, each ending with fill and a new extraction, and the stage fails when an end is
still under. In the committed run the setup repair had already inserted 3 hold buffers, and round 1
gave 7 more ends a ``BUFx2`` each, so the stage added 10 hold buffers.

Result
------

.. code-block:: text

   [INFO FLW-0981] release 1.1 on extracted wires, slow corner: worst setup slack 56.24 ps, worst hold slack 29.92 ps, at the parity pins 109.79 ps
   [INFO FLW-0981] release 1.1 on extracted wires, fast corner: worst setup slack 337.05 ps, worst hold slack 10.22 ps, at the parity pins 20.11 ps
   cone_patch: 33 roots, 33 changed, 118 cells to add, 103 to remove, 33 pins to reconnect, 301 solver queries
   [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0059] Removed 4 buffers.
   [INFO RSZ-0040] Inserted 42 buffers.
   [INFO FLW-0985] 118 cells added, 103 removed, 299 nets to route again
   [INFO FLW-0981] after the functional change, on extracted wires, slow corner: worst setup slack 31.98 ps, worst hold slack 29.92 ps, at the parity pins 132.59 ps
   [INFO FLW-0981] after the functional change, on extracted wires, fast corner: worst setup slack 336.97 ps, worst hold slack 10.13 ps, at the parity pins 13.33 ps
   [INFO FLW-0987] round 1: 7 ends given a BUFx2_ASAP7_75t_R each
   [INFO FLW-0988] 7 hold buffers added, 14 nets to route again
   [INFO FLW-0981] after hold round 1, on extracted wires, fast corner: worst setup slack 336.97 ps, worst hold slack 10.13 ps, at the parity pins 21.15 ps
   [INFO FLW-0990] every end meets the hold margin of 10 ps (20 ps on SRAM pins) after the ECO

.. list-table::
   :header-rows: 1

   * - figure (flow extraction)
     - release 1.1
     - after the edit
     - after the ECO
   * - setup at the slow corner
     - +56.24 ps
     - +31.98 ps
     - +31.98 ps
   * - hold at the fast corner
     - +10.22 ps
     - +10.13 ps
     - +10.13 ps
   * - hold at the parity pins, fast corner
     - +20.11 ps
     - +13.33 ps
     - +21.15 ps
   * - cells added / removed
     -
     - 180 (117 in the cones + 60 sizing buffers + 3 hold buffers) / 103
     - 187 (7 hold buffers more in round 1) / 103

FLW-0985 counts the cells that the patch created, not those left after the repair. The counts
of the table come from the log lines above (``build/flow/logs/asap7/dcmp/eco1/7_eco1.log``) and
from comparing the stage's start and end netlists
(``build/flow/results/asap7/dcmp/eco1/7_eco1_start.v`` and ``6_final.v``), whose 187 added cells
are 117 ``eco1_cell``, 40 ``rebuffer``, 20 ``load_slew``, 3 ``hold`` and 7 ``eco1_hold``
instances, the same 187 added and 103 removed that sign-off's ``frozen`` counts (run 39). An
earlier version of this record gave 118 cells in the cones, which with the 60 sizing and 10 hold
buffers made 188. It had taken the patch's count from FLW-0985 and missed the inverter that
RSZ-0059 removed.

The incremental global routes stored no congestion marker (no overflow), and detailed routing ended
with no violation. The stage takes about 5 minutes at 8 threads, of which the patch script, with its
301 solver queries, takes 90 seconds. The sign-off figures of this database are in run 39.
