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

At commit c8c6bdd the design has one parser lane, so the parser's registers appear once, in
``u_parser.gen_entry[0].u_entry``, and the copier's in ``u_copier.u_plan``. The list has 166 sites:

.. list-table::
   :header-rows: 1

   * - register or banks
     - value bits
     - residue bits
     - parity lanes
     - sites
   * - parser offset (``offset_q``)
     - 16
     - 2
     -
     - 18
   * - parser literal length (``lit_len_q``)
     - 11
     - 2
     -
     - 13
   * - parser match length (``match_len_q``)
     - 11
     - 2
     -
     - 13
   * - copier offset (``offset_q``)
     - 16
     - 2
     -
     - 18
   * - copier literal length (``lit_len_q``)
     - 16
     - 2
     -
     - 18
   * - copier match length (``match_len_q``)
     - 16
     - 2
     -
     - 18
   * - copier write pointer (``wp_q``)
     - 16
     - 2
     -
     - 18
   * - copier source pointer (``sp_q``)
     - 16
     - 2
     -
     - 18
   * - history banks 0 to 7 (``u_copier.u_history``)
     -
     -
     - 8 x 4
     - 32
   * - total
     - 118
     - 16
     - 32
     - 166

The list (``build/fault/generated/sites.txt``) and the bench include made from it are build output and
are not committed.

The job
-------

Each job writes two descriptors and sends two extents, built by ``scripts/fault/make_job.py`` with the
reference model, which also gives the expected output. Extent A decodes 795 input bytes to 1,105 output
bytes. It opens with a 640-byte literal run that a 96-byte match at offset 600 reads back, so every
lane of history row 2 is read from the banks. Sequences with length extensions follow, then short ones
without (literals under 15, matches under 19), so that the parser and the copier see entries of both
kinds. Extent B (157 bytes in five beats, 180 bytes out) is sent only after the flip, so the flip
always lands in A, and a replay request can arrive in the middle of B.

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
     - the parser's entry is valid and the field (for the offset, the match length) is nonzero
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

Run on commit c8c6bdd, with the job above (2 extents, 30 input beats, 41 output beats).

.. list-table::
   :header-rows: 1

   * - run
     - sites
     - passed
     - failed
     - time
   * - ``scripts/fault/run.sh``
     - 166
     - 166
     - 0
     - 6 s (build 29 s)
   * - ``scripts/fault/run.sh --break-checker``
     - 166
     - 148
     - 18
     - 6 s (build 29 s)

In every passing site the first mismatch captured was that of the flipped register's own checker, or
history parity for the parity lanes:

.. list-table::
   :header-rows: 1

   * - register
     - error class
     - flip at cycle
   * - parser offset, literal length, match length
     - 0, 1, 2
     - 151
   * - copier write pointer
     - 3
     - 154
   * - copier source pointer
     - 4
     - 191
   * - copier offset, literal length, match length
     - 5, 6, 7
     - 154
   * - history parity
     - 8
     - 191 (bank 0), 193 (banks 1 to 7)

The ``--break-checker`` run builds a copy of the RTL under ``build/fault/broken`` with the copier's
match-length comparison in ``dcmp_check`` tied off, and shows that the bench fails when a check is
missing. The 18 sites that fail are exactly those of the copier's match length, its 16 value bits and
2 residue bits. Each ends undetected. No replay is asked for, none of the 35 beats of A or the 6 beats
of B is poisoned, and both extents complete OK with ``REPLAYED`` clear. The bench stops at the missing
replay, so it does not compare the data of these passes.

The parser's match-length sites pass in this run, with class 2 from the parser's own check, which the
tie-off leaves in place. The first runs, on commit b753ed8 with two parser lanes, had 210 sites, and
there one of them (parser lane 1, match-length bit 4) failed as well, because the flip turned a match
length of 16 into 0 and the copier launched nothing for that entry. With one parser lane that site no
longer exists, and no parser site fails.

Not covered
-----------

- The input FIFO and the output staging buffer (the two 64x256 macros) carry neither parity nor
  residues, so they are not protected, and the bench flips nothing in them.
- The parity lanes at the staging write are not flipped. They see only parity carried from the literal
  path and the history.
- One moment per site is tried. A flip at another moment (for example, on a literal-only entry of
  one byte) may take a different path through the copier.
- Parity is flipped only in row 2 of A, which a far match reads. An extent's last partial word, written
  after its close step, is left out of the parity flips, because no match reads it again (an offset
  never reaches before its own extent's first byte). The partial-word write itself (old bytes and
  parity carried into a word written early) is not probed.
