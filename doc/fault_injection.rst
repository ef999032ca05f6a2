Fault injection
===============

The residue and parity checks are only known to cover the design once an upset has been placed at
every bit they protect. Both reference documents make this point for FPGA configuration memory
(*Fault injection in FPGA configuration memory of a QMR processor* and *Systematic Evaluation of
Critical Configuration Memory Bits In FPGAs Via SEM-Based Fault Injection*): a detector's coverage
is measured by injecting at each protected location and observing the outcome, not inferred from its
design. The fault-injection bench does this for ``dcmp``. It is separate from the sign-off bench and
reaches inside the design, which the sign-off bench never does.

``scripts/fault/run.sh`` builds the bench once and runs every site as its own simulation from reset,
four at a time, each under a time limit. Before the sites it runs each job once without a flip, and it
stops unless every extent completes OK, clean and equal to the expected data, with no replay and no
mismatch counted. It prints one line per site, a table per register and a final ``N passed, N
failed`` line, and it fails when any site fails or when the site list is empty. ``--only PATTERN``
runs only the sites whose line in the site list matches an extended pattern, and ``--directed-only``
lists the directed cases alone, for a design that lacks a register the site list names.

Sites
-----

``scripts/fault/find_sites.py`` makes the site list at build time. A residue-checked register is a
``NAME_q`` with a 2-bit ``NAME_res_q`` in the same module, so the script reads every module in
``rtl/`` for that pair and asks the simulator for the elaborated hierarchy, generate scopes
included, to find every instance path from ``dcmp`` down. Each bit of the value and each bit of the
residue is one site. The parser's length stages hold both lanes in one register each, lane g at bits
11g to 11g + 10 and its residue at bits 2g and 2g + 1, and do not follow that naming, so the script
lists them by name and stops when one is missing or has another width. The slow path's lengths are
listed by name in the same way, each with its residue register beside it (``emit_left`` with
``emit_residue``, for example). The history parity lanes are found from the instances of the
history macro: bit 32 + lane of the stored word of each of the eight banks. A new checked register
therefore appears in the list without any change to the bench.

The design has two parser lanes since commit 9d18047, so the parser's registers appear twice, in
``u_parser.gen_entry[0].u_entry`` and ``u_parser.gen_entry[1].u_entry``. Each lane also holds the
two stages that carry the decoded offset to its entry (``pending_offset_q`` and ``item_offset_q``).
``u_parser`` holds the offset of the slow path (``match_offset_q``) and the two stages that carry
both lanes' lengths to their entries (``pending_lit_len``, ``pending_match_len``, ``item_lit_len``
and ``item_match_len``, with their residues in ``*_res``). The copier's are in
``u_copier.u_plan``. Since commit 23c5bc9 the copier holds a second entry slot (B, the next entry)
with its own checked offset and lengths and the source pointer of its paired cycle.

The parser's slow path decodes a sequence whose literal run does not end in the window or whose
length needs more than one extension byte. It holds the length being emitted (``emit_left``), the
literal bytes still to skip in the input (``skip_left``), the extension sum (``ext_sum``), 255 times
the count of 0xFF bytes of the last scanned chunk (``ext_weight``), the token's match nibble
(``match_code``) and the last extension byte (``ext_byte``). Each has a 2-bit residue register but
``ext_weight``, whose residue is 0 by construction and is carried in that of ``ext_sum``, so it has
value sites only. The literal residue of the error entry (``error_residue``) is not a site, since it
is live only in the parser's error state, which neither job reaches. The list has 577 sites:

.. list-table::
   :header-rows: 1

   * - register or banks
     - value bits
     - residue bits
     - parity lanes
     - sites
   * - parser offset (``offset_q``), lanes 0 and 1
     - 2 x 16
     - 2 x 2
     -
     - 36
   * - parser literal length (``lit_len_q``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser match length (``match_len_q``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser pending offset (``pending_offset_q``), lanes 0 and 1
     - 2 x 16
     - 2 x 2
     -
     - 36
   * - parser item offset (``item_offset_q``), lanes 0 and 1
     - 2 x 16
     - 2 x 2
     -
     - 36
   * - parser pending literal length (``pending_lit_len``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser pending match length (``pending_match_len``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser item literal length (``item_lit_len``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser item match length (``item_match_len``), lanes 0 and 1
     - 2 x 11
     - 2 x 2
     -
     - 26
   * - parser slow-path offset (``match_offset_q``)
     - 16
     - 2
     -
     - 18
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
   * - next entry's offset (``b_offset_q``)
     - 16
     - 2
     -
     - 18
   * - next entry's literal length (``b_lit_q``)
     - 11
     - 2
     -
     - 13
   * - next entry's match length (``b_match_q``)
     - 11
     - 2
     -
     - 13
   * - next entry's source pointer (``spb_q``)
     - 16
     - 2
     -
     - 18
   * - slow-path emitted length (``emit_left``, ``emit_residue``)
     - 25
     - 2
     -
     - 27
   * - slow-path skip length (``skip_left``, ``skip_residue``)
     - 25
     - 2
     -
     - 27
   * - slow-path extension sum (``ext_sum``, ``ext_sum_residue``)
     - 25
     - 2
     -
     - 27
   * - slow-path extension weight (``ext_weight``)
     - 14
     -
     -
     - 14
   * - slow-path match nibble (``match_code``, ``match_code_residue``)
     - 4
     - 2
     -
     - 6
   * - slow-path extension byte (``ext_byte``, ``ext_byte_residue``)
     - 8
     - 2
     -
     - 10
   * - history banks 0 to 7 (``u_copier.u_history``)
     -
     -
     - 8 x 4
     - 32
   * - total
     - 479
     - 66
     - 32
     - 577

The list (``build/fault/generated/sites.txt``) and the bench include made from it are build output and
are not committed.

The main job
------------

``scripts/fault/make_job.py`` builds two jobs with the reference model, which also gives the expected
output. Every site but five directed cases runs the main job, which writes two descriptors and sends
two extents. Extent A decodes 928 input bytes to 1,707 output
bytes. It opens with a 640-byte literal run that a 96-byte match at offset 600 reads back, so every
lane of history row 2 is read from the banks.

Two groups of eight entries follow that the copier pairs (two entries in one cycle). They are mostly
matches without literals, 4 bytes at offsets over 256 and 16 bytes at offsets 64 to 256. Among them are
a sequence of 8 literals and an 8-byte match at offset 200, which fits the cycle it is paired into, and
two of 26 literals and a 26-byte match, which do not fit and continue as the current entry. The far
4-byte matches and the 26-byte sequences are those of the skewed mix in the bench's ``boundary`` run. In this job the first entry taken from slot B while its
checks are live is a far 4-byte match placed whole in a paired cycle, and the first such entry with
literals is the 8-literal one, also placed whole.

Sequences with length extensions follow, then short ones without (literals under 15, matches under 19),
so that the parser and the copier see entries of both kinds. One of the former is a 300-byte match at
offset 40, whose extension runs past one byte, so the parser holds its offset in ``match_offset_q``
while it reads the extension. Two sequences of 4 literals and a 12-byte match at offset 4 come just
before the last, so that lane 0's item takes one of them near the end of A. ``make_job.py`` stops if
none lies close enough to the end for 516 literals to run past it. Extent B (157 bytes in five beats, 180
bytes out) is sent only after the flip, so the flip always lands in A, and a replay request can arrive
in the middle of B.

The upstream model honours a replay: after the acknowledge it ends the packet in progress with
``tlast``, resends A with the replay bit on every beat, then resends B with the replay bit clear.

The slow job
------------

The directed cases of the parser's slow path run the slow job, one descriptor (tag 0x2D, clen 398,
dlen 512) and one packet of 13 beats, 12 full and a last one of 14 bytes. The block holds six
sequences of 4 literals and a 12-byte match at offset 4, one of 300 literals and a 12-byte match at
offset 4, six more of the first kind and a last sequence of 8 literals. The fast lanes take the
twelve sequences of 4 literals. The 300-literal token is 0xF8 with the extension bytes 0xFF and 0x1E, which only the slow
path decodes: it scans the extension, sums the length in ``MODE_LENGTH`` (``ext_sum`` 15 and
``ext_byte`` 0x1E) and then skips the literals in ``MODE_LITERALS`` with 300 in ``emit_left`` and
``skip_left``. ``make_job.py`` stops if the block is not 398 bytes decoding to 512 or if these three
bytes differ. A replay resends the extent with the replay bit set, as for A.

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
   * - parser pending offset
     - the lane's pending entry is valid with a nonzero match length, and its offset is not replaced
       by the bytes read back for the last lane of a fresh group
   * - parser item offset
     - the lane's item is valid with a nonzero match length
   * - parser pending literal length
     - the lane's pending entry is valid with a nonzero literal length
   * - parser pending match length
     - the lane's pending entry is valid with a nonzero match length, and the length is not replaced
       by the bytes read back for the last lane of a fresh group with an extension
   * - parser item literal length, match length
     - the lane's item is valid, the entry lane takes it in this cycle, and the field is nonzero
   * - parser slow-path offset
     - the slow path sends an entry with a match whose offset comes from the register
   * - slow-path emitted length
     - the parser is in ``MODE_LITERALS`` or ``MODE_MATCH_EMIT`` with ``emit_left`` nonzero
   * - slow-path skip length
     - the parser is in ``MODE_LITERALS`` with ``skip_left`` nonzero
   * - slow-path match nibble
     - the parser is in ``MODE_LITERALS``, where the nibble waits for the end of the run
   * - slow-path extension sum, weight and byte
     - the parser is in ``MODE_LENGTH``, where the three are summed, with ``ext_weight`` nonzero
   * - copier offset, match length
     - an entry is loaded and its match length is nonzero
   * - copier literal length
     - an entry is loaded and literals remain
   * - copier write pointer
     - an entry is loaded
   * - copier source pointer
     - an entry's match has started
   * - next entry's offset, match length
     - slot B's checks are live (``b_live``: B holds an entry, A holds one of the same extent, not its
       last and not closing), B is taken in this cycle by a paired launch (``pair_launch``) or a move
       into slot A, and B's match length is nonzero
   * - next entry's literal length
     - as for the offset, with B's literal length nonzero
   * - next entry's source pointer
     - it has been loaded once (``spb_loaded``), at a paired launch in which B has match bytes
   * - any other checked register
     - its value is nonzero

The rules are in ``scripts/fault/find_sites.py``. A rule that names a register which is not
residue-checked stops the script, and a checked register without a rule is listed when the script runs.

A parity lane is flipped in the stored word of the bank's memory model, row 2, at the falling edge
before the first far match read of that row, after the row has been written. The read then returns
the word with one parity bit wrong.

What each site must show
------------------------

A below is the first extent of the site's job and B the second, which the slow job does not have.

- the first pass of A at ``m_axis`` carries at least one beat with poison set, every beat after the
  first poisoned one is poisoned with ``tdata`` zero, beats before it equal the expected data, and the
  packet is still filled to dlen with ``tlast`` on its last beat;
- exactly one replay request, taken once, with A's tag;
- the replayed pass of A and the pass of B clean and equal to the expected data;
- completions A OK with REPLAYED=1, then B OK with REPLAYED=0, and no other.

A site whose register never held a live value while A was in flight fails, as does one that reaches
the bench's watchdog or the script's time limit. The bench also reads ``ERR_CAPTURE`` at the end and
prints the class of the first mismatch.

Directed cases
--------------

The list ends with seven directed cases, which must show the same. The first two run the main job.

- ``offset`` inverts bit 1 of lane 0's item offset at the first cycle in which the parser's item
  holds a valid entry with a match (cycle 150 in this job).
- ``length`` inverts bit 9 of lane 0's item literal length as the entry lane takes an item of 4
  literals and a 12-byte match (cycle 248). The 516 literals run past the bytes left in A, so the
  parser's format checks judge the sequence bad before its residues are checked. The entry is then
  loaded with both lengths at 0, and each residue keeps the disagreement of its length with the
  residue carried from decode, so the check fires and A is replayed rather than ended FORMAT.

The other five run the slow job and flip a register of the slow path during the 300-literal run. Their
rules read the parser's own mode (by the names of its mode constants) and values, and no width.

- ``emit_left`` inverts bit 16 of ``emit_left`` at the first cycle in which it holds 300 in
  ``MODE_LITERALS``, so that the run becomes 65,836 literals.
- ``emit_left_control`` inverts bit 1 at the same cycle (302 literals). The entry leaves with 302 and
  the residue of 300, which the parser's literal-length check sees (class 1). It is a control that
  passes on release 1.5's RTL as well.
- ``ext_sum`` inverts bit 16 of ``ext_sum`` in ``MODE_LENGTH``, where it holds 15 (65,551).
- ``match_code`` inverts bit 3 of ``match_code`` at the same cycle as ``emit_left``, so that the
  match nibble 8 becomes 0 and the 12-byte match 4 bytes.
- ``ext_byte`` inverts bit 4 of ``ext_byte`` in ``MODE_LENGTH`` (0x1E becomes 0x0E, 284 literals).

``--directed CASE=REGISTER`` names a case's register as a path below ``dcmp`` (a bare ``REGISTER``
names the offset case's), so that the cases also run on a design in which the register has another
name.

Results
-------

Runs on the RTL of commit 59e89bd, whose parser carries the slow path's residues, with the scripts
of commit 5cb4bd3 (2 jobs, 3 extents, 47 input beats, 76 output beats). The sites count the seven
directed cases. The last row is release 1.5's RTL, whose parser lacks the slow path's residue
registers, so the site list stops there (``dcmp_parser.emit_left is 24 bits, expected 25``) and only
the directed cases run.

.. list-table::
   :header-rows: 1

   * - run
     - sites
     - passed
     - failed
     - time
   * - ``scripts/fault/run.sh`` (``make fault``)
     - 584
     - 584
     - 0
     - 4 s (build 13 s)
   * - ``scripts/fault/run.sh --break-checker``
     - 584
     - 563
     - 21
     - 4 s (build 12 s)
   * - ``scripts/fault/run.sh --break-checker 5,6,7,8``
     - 584
     - 539
     - 45
     - 5 s (build 12 s)
   * - ``scripts/fault/run.sh --rtl DIR --directed-only`` with release 1.5's RTL in DIR
     - 7
     - 3
     - 4
     - under 1 s (build 10 s)

On release 1.5's RTL the ``emit_left``, ``ext_sum``, ``match_code`` and ``ext_byte`` cases end with the
extent completed FORMAT (status 1), ``REPLAYED`` clear and no replay request, while
``emit_left_control``, ``offset`` and ``length`` pass:

.. code-block:: text

   emit_left[16]  FAIL flip at cycle 83, 0 replay requests and 0 handshakes, expected 1; 1 packets out:
                  tag 0x2d with 13 of 16 beats poisoned; completion 0x8000012d (valid 1 tag 0x2d status 1
                  replayed 0); last transfer at cycle 118
   ext_sum[16]    FAIL flip at cycle 82, ... tag 0x2d with 13 of 16 beats poisoned; completion 0x8000012d
                  (valid 1 tag 0x2d status 1 replayed 0); last transfer at cycle 118
   match_code[3]  FAIL flip at cycle 83, ... tag 0x2d with 1 of 16 beats poisoned; completion 0x8000012d
                  (valid 1 tag 0x2d status 1 replayed 0); last transfer at cycle 140
   ext_byte[4]    FAIL flip at cycle 82, ... tag 0x2d with 13 of 16 beats poisoned; completion 0x8000012d
                  (valid 1 tag 0x2d status 1 replayed 0); last transfer at cycle 134

That RTL judged ``emit_left`` and the sum against dlen before any residue was compared and sent the
error entry with residues of 0, and it made the match length and the literal length's residue from
the held ``match_code`` and ``ext_byte``, so that after an upset the two agreed.

In every passing site of ``make fault`` the first mismatch captured was that of the flipped register's
own checker, or history parity for the parity lanes. Slot B's checks report in the classes of the
current entry's (:doc:`interface`, Error injection). The slow path's registers have no checker of
their own: their upsets reach the entry that the slow path sends, and its literal-length check
(class 1) or, for the match nibble, its match-length check (class 2) sees them.

.. list-table::
   :header-rows: 1

   * - register
     - error class
     - flip at cycle
   * - parser offset, literal length, match length, lane 0
     - 0, 1, 2
     - 151
   * - parser offset, literal length, match length, lane 1
     - 0, 1, 2
     - 152, 153, 152
   * - parser pending offset, lanes 0 and 1
     - 0
     - 149, 200
   * - parser item offset, lanes 0 and 1, and the offset case
     - 0
     - 150, 151, and 150
   * - parser pending literal length, match length, lanes 0 and 1
     - 1, 2
     - 149, and 151 and 150
   * - parser item literal length, match length, lanes 0 and 1, and the length case
     - 1, 2
     - 150, and 152 and 151, and 248
   * - parser slow-path offset
     - 0
     - 166 (the 300-byte match)
   * - copier write pointer
     - 3
     - 154
   * - copier source pointer
     - 4
     - 187
   * - copier offset, literal length, match length
     - 5, 6, 7
     - 154
   * - next entry's offset, match length
     - 5, 7
     - 192 (a far 4-byte match placed whole in a paired cycle)
   * - next entry's literal length
     - 6
     - 194 (8 literals and an 8-byte match placed whole in a paired cycle)
   * - next entry's source pointer
     - 4
     - 193 (after its first load at 192)
   * - history parity
     - 8
     - 187 (bank 0), 189 (banks 1 to 7)
   * - slow-path emitted length, skip length
     - 1
     - 109 (the 640-literal run)
   * - slow-path match nibble
     - 2
     - 109 (the 640-literal run)
   * - slow-path extension sum, weight and byte
     - 1
     - 108 (the 640-literal run)
   * - the ``emit_left``, ``emit_left_control``, ``ext_sum`` and ``ext_byte`` cases
     - 1
     - 83, 83, 82, 82
   * - the ``match_code`` case
     - 2
     - 83

Site undetected before the fix
------------------------------

On commit 2783a43 ``u_copier.u_plan.b_offset_q[8]`` failed, as a hang. The flip turns B's offset of 300 into 44 in the
cycle that places B beside A. B's check fires in that cycle and marks the paired chunk, but B's far
flag was formed when B was loaded, so the read stage still treats the chunk as a bank read. Its
interlock waits until the offset exceeds the committed bound (``pair_lag``, never below 98 bytes),
which 44 never does, so the marked chunk is held for good. Output stops after 22 beats of A, none of
them poisoned, and no replay is requested. Every far B offset from 257 to 354 whose bit 8 is flipped
in its paired cycle ends the same way. The current entry has the same exposure. In a trial on commit
2783a43 with the copier offset's rule changed to the cycle of A's first far match chunk (not part of
the bench), bit 9 of the offset 600 gave 88 and the same hang. At the bench's own moment for A the
mark rides on an earlier chunk, which leaves and starts the replay. Commit d4ba2f1 fixes the RTL:
once a fault is seen, every later chunk of the extent is marked up to its end, and a marked chunk,
which is poisoned whatever it reads, does not wait on the interlock. The site then passes with
class 5, as every other offset bit.

Broken checker
--------------

``--break-checker`` builds a copy of the RTL under ``build/fault/broken_SITES`` with the named copier
comparisons in ``dcmp_check`` tied off (site 4, the copier's match length, when no list is given), and
shows that the bench fails when a check is missing.

With site 4 tied off, 21 sites fail. 18 are those of the copier's match length, its 16 value bits and
2 residue bits, each undetected as in release 1.0: no replay is asked for, no beat of A or B is
poisoned, and both extents complete OK with ``REPLAYED`` clear. The bench stops at the missing replay,
so it does not compare the data of these passes. The 19th is parser lane 1's match-length bit 2, flipped on an entry of a 4-byte match without
literals. The flip makes the match length 0, so the entry has no bytes and the copier releases it
without a launch, and the parser's mark, which travels with the entry, is lost with it. A then ends 4
bytes short, which the block reports as FORMAT with its last beat poisoned and no replay. With the
checker whole, the copier's match-length check sees the zero length against the residue of 4 and the
site passes. The 20th and 21st are the same bit of lane 1's length in the pending and item stages
(``pending_match_len[13]`` and ``item_match_len[13]``), for the same cause. The other parser sites
pass with their own classes.

With sites 5 to 8 tied off (slot B's checks), 45 sites fail:

.. list-table::
   :header-rows: 1

   * - register
     - sites
     - undetected
     - why
   * - next entry's source pointer
     - 18
     - 18
     - nothing else reads ``spb_q``, so only its own check can see a flip
   * - next entry's offset
     - 18
     - 18
     - B is placed whole in its paired cycle and never reaches slot A
   * - next entry's match length
     - 13
     - 6
     - bits 0 to 3 and both residue bits leave B short enough to be placed whole; bits 4 to 10 make it
       too long, so B continues as the current entry and A's check sees it (class 7)
   * - next entry's literal length
     - 13
     - 3
     - bit 3 (8 literals become 0) and both residue bits keep the pair; the other bits ask for more
       literals than the 8 available, the pair is refused, B moves into slot A and A's check sees it
       (class 6)

Register interface
------------------

The fault bench deposits each flip directly and never writes ``ERR_INJECT``, so it does not cover the
residue injection through the register interface. The top-level bench does: from commit dff01f1 its
``inject`` run arms a residue injection (KIND 1) at each SITE 0 to 8 while pairs run, on an extent of
16-byte matches at offset 100, and requires one poisoned pass and one replay with the data exact. It
also arms every site while the block is idle, ahead of far matches that pair, arms SITES 6 to 8
before the extent behind a literal-only one, and reads ``ERR_CAPTURE`` after a failed replayed pass
(:doc:`test_scripts`, Residue injections of the inject run).
