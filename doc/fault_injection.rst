Fault injection
===============

The residue and parity checks are only known to cover the design once an upset has been placed at
every bit they protect. Both reference documents make this point for FPGA configuration memory
(*Fault injection in FPGA configuration memory of a QMR processor* and *Systematic Evaluation of
Critical Configuration Memory Bits In FPGAs Via SEM-Based Fault Injection*): a detector's coverage
is measured by injecting at each protected location and observing the outcome, not inferred from its
design. The fault-injection bench does this for ``dcmp``. It is separate from the sign-off bench and
reaches inside the design, which the sign-off bench never does.

``scripts/fault/run.sh`` builds the bench once and runs every site as its own job from reset, four at
a time, each under a time limit. It prints one line per site, a table per register and a final
``N passed, N failed`` line, and it fails when any site fails or when the site list is empty.

Sites
-----

``scripts/fault/find_sites.py`` makes the site list at build time. A residue-checked register is a
``NAME_q`` with a 2-bit ``NAME_res_q`` in the same module, so the script reads every module in
``rtl/`` for that pair and asks the simulator for the elaborated hierarchy, generate scopes
included, to find every instance path from ``dcmp`` down. Each bit of the value and each bit of the
residue is one site. The history parity lanes are found the same way, from the instances of the
history macro: bit 32 + lane of the stored word of each of the eight banks. A new checked register
therefore appears in the list without any change to the bench.

.. list-table::
   :header-rows: 1

   * - kind
     - registers or banks
     - sites
   * - value bits
     - parser lanes 0 and 1 (offset, literal length, match length), copier offset, literal length,
       match length, write pointer, source pointer
     - 156
   * - residue bits
     - the same 11 registers
     - 22
   * - parity lanes
     - 8 banks x 4 byte lanes
     - 32
   * - total
     -
     - 210

The list (``build/fault/generated/sites.txt``) and the bench include made from it are build output and
are not committed.

The job
-------

Each job writes two descriptors and sends two extents, built by ``scripts/fault/make_job.py`` with the
reference model, which also gives the expected output. Extent A decodes 795 input bytes to 1,105
output bytes. It opens with a 640-byte literal run that a 96-byte match at offset 600 reads back, so
every lane of history row 2 is read from the banks. Sequences with length extensions follow, then
short ones that the parser decodes two per cycle, so that both parser lanes carry entries with
literals and matches. Extent B (157 bytes in five beats, 180 bytes out) is sent only after the flip,
so the flip always lands in A, and a replay request can arrive in the middle of B.

The upstream model honours a replay: after the acknowledge it ends the packet in progress with
``tlast``, resends A with the replay bit on every beat, then resends B with the replay bit clear.

When the flip is made
---------------------

A register flip is one deposit of the value with one bit inverted, at the falling edge where the
register first holds a value in use. It is never a held force, so the design's next update
overwrites it.

.. list-table::
   :header-rows: 1

   * - register
     - flipped at the first cycle in which
   * - parser offset, literal length, match length
     - the lane's entry is valid and the field (for the offset, the match length) is nonzero
   * - copier offset, match length
     - an entry is loaded and its match length is nonzero
   * - copier literal length
     - an entry is loaded and literals remain
   * - copier write pointer
     - an entry is loaded
   * - copier source pointer
     - an entry's match has started
   * - any other checked register
     - its value is nonzero

A parity lane is flipped in the stored word of the bank's memory model, row 2, at the falling edge
before the first far match read of that row, after the row has been written. The read then returns
the word with one parity bit wrong.

What each site must show
------------------------

- the first pass of A at ``m_axis`` carries at least one beat with poison set, every beat after the
  first poisoned one is poisoned with ``tdata`` zero, beats before it equal the expected data, and the
  packet is still filled to dlen with ``tlast`` on its last beat;
- exactly one replay request, taken once, with A's tag;
- the replayed pass of A and the pass of B clean and equal to the expected data;
- completions A OK with REPLAYED=1, then B OK with REPLAYED=0, and no other.

A site whose register never held a live value while A was in flight fails, as does one that reaches
the bench's watchdog or the script's time limit. The bench also reads ``ERR_CAPTURE`` at the end and
prints the class of the first mismatch.

Results
-------

Run on commit b753ed8, from a clean export of that commit.

.. list-table::
   :header-rows: 1

   * - run
     - sites
     - passed
     - failed
     - time
   * - ``scripts/fault/run.sh``
     - 210
     - 210
     - 0
     - 27 s (build 23 s)
   * - ``scripts/fault/run.sh --break-checker``
     - 210
     - 191
     - 19
     - 28 s

In every passing site the first mismatch captured was that of the flipped register's own checker
(classes 0 to 7), or history parity (class 8) for the parity lanes.

The ``--break-checker`` run builds a copy of the RTL under ``build/fault/broken`` with the copier's
match-length comparison in ``dcmp_check`` tied off, and shows that the bench fails when a check is
missing:

- all 18 copier match-length sites end undetected. The output is correct (the copy length comes from
  a separate total), so nothing is poisoned, no replay is asked for and both extents complete OK.
- parser lane 1 match-length bit 4 also fails. The flip turns that entry's match length from 16 to 0,
  and the copier launches no chunk for an entry with nothing to copy, so the parser's mark is lost with
  it. A completes FORMAT without a replay and the last beat of B is poisoned although B completes OK.
  With every checker connected the copier's own match-length check catches this entry.

Not covered
-----------

- The staging-write parity lanes are not flipped; they see only parity carried from the literal path
  and the history.
- One moment per site is tried. A flip at another moment (for example, on a literal-only entry of
  one byte) may take a different path through the copier.
- The partial-word write of the history (old bytes carried into a word written early) is not probed.
