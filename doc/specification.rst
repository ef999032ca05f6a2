=====================
dcmp specification
=====================

``dcmp`` is the LZ4 decompression copy engine of the NVMe computational-storage controller. It takes
compressed extents on a 256-bit AXI4-Stream, decodes the LZ4 block format against a 64 KiB history, and
delivers the data in aligned 32-byte beats on a second 256-bit stream. It is one hardened block in
ASAP7, closed flat at 800 MHz, and the controller places it twice. Offsets, lengths and pointers carry
mod-3 residues and every history byte carries parity, so that a fault poisons the extent and asks the
upstream for one replay.

What is seen at the ports and registers is in :doc:`interface`. This page is the design.

Units
=====

.. list-table::
   :header-rows: 1
   :widths: 18 16 48 18

   * - unit
     - module
     - job
     - macros
   * - input aligner and parser
     - ``dcmp_parser``
     - decodes tokens, length extensions and offsets of up to ``PARSER_LANES`` sequences per cycle, checks the format, writes queue entries and literal runs, hands the copier the heads of both queues
     - 2 x 128x64 sequence queues
   * - literal path
     - ``dcmp_literal``
     - input stream boundary, input FIFO, delivers up to 32 literal bytes per cycle aligned to byte 0, with parity made as they leave the FIFO
     - 64x256 input FIFO
   * - back-reference copier
     - ``dcmp_copier``
     - two entry slots and their pairing, write pointer, source pointers, forwarding window, replication for short offsets, history banks with their write buffers and arbiter
     - 8 x 2048x39 history banks
   * - output assembler
     - ``dcmp_assembler``
     - output byte count against dlen, poison and fill, staging buffer, output stream, completions
     - 64x256 output staging
   * - residue and parity checker
     - ``dcmp_check``
     - mod-3 residue and parity comparisons, error capture
     -
   * - job control
     - ``dcmp_jobctl``
     - AXI4-Lite registers, descriptor and completion queues, interrupt, input admission, replay sequencing, error injection, resets of one domain alone
     -

SRAMs and clock gates sit behind wrappers: ``dcmp_ram_2048x39``,
``dcmp_ram_64x256``, ``dcmp_ram_128x64`` and ``dcmp_clock_gate``. ``PARSER_LANES`` is the one sizing
parameter, legal from 1 to 3. It is 2 from release 1.1 on (see Size).

Data flow
=========

An admitted input beat is written to the input FIFO and passed to the parser in the same cycle. The
parser never reads the FIFO. It emits two ordered streams:

- literal runs {position, length} to the literal path, split at 1 KiB;
- queue entries to the two sequence queues, sequence n to queue n mod 2.

A queue entry is 64 bits wide.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [15:0], [17:16]
     - offset and its residue
   * - [28:18], [30:29]
     - literal length (0 to 1,024) and its residue
   * - [41:31], [43:42]
     - match length (0 to 1,024) and its residue
   * - [44]
     - first entry of an extent
   * - [45]
     - last entry of an extent
   * - [46]
     - format error (with [45])
   * - [47]
     - marked by a residue mismatch upstream

A literal run becomes its own entry as soon as its length is decoded, unless its match is decoded in
the same window. Without that, a literal run longer than the 2 KiB input FIFO would block the input
before its sequence could be queued. Matches are split at 1 KiB into entries with the same offset,
which copies the same bytes.

The copier places at most 32 bytes per cycle from at most two entries, each entry's literals before
its match (see Pairing). The literal path delivers literal bytes of all runs concatenated, without the
sequence headers, so the copier only counts them. The output assembler packs the bytes into aligned
beats, which go to the history banks and to the staging buffer.

The literal path holds up to four literal runs and a window of four FIFO beats. It reads only the
beats that a run needs, in order and one per cycle, and a run that lies inside the previous run's last
beat needs no read. The reads therefore run ahead of the copier's one run per cycle, and an input beat
that takes the FIFO port ahead of a read costs the copier no cycle.

Copier and assembler pipeline
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - plan
     - takes up to two entries, decides the pair, advances the write pointer with its residue, loads B's source pointer, takes the literals and rotates them into place
   * - read
     - bank addresses for A and B, each bank's row from its owner, the committed-pointer interlock and bank conflicts, and the repeat distance of short offsets
   * - select
     - registered per-lane selects and source codes for A, and B's source codes and rotation
   * - merge
     - A's forwarding window, replication and merge in one cycle, B's selected and rotated bytes into the final merge; word pushes to the write buffers and beat records to the assembler
   * - write
     - the per-bank write buffers drain into the banks
   * - assemble
     - record queue, extent control, poison and fill, staging write, fetch and the output registers

Measured in the copier's own bench without bank contention, complete words reach the banks 6 cycles
after their entry leaves the queue and partial words 8 to 9 cycles after it, since a partial word
first reads the old word. The first output beat leaves 10 cycles after its entry with
``m_axis_tready`` high. The copier holds at most four beat records ahead of the assembler. These
figures are release 1.0's, and the history probe measures B's bytes against the same 9 cycles.

Pairing
-------

The planner holds two entry slots. Slot A holds the entry being placed, in release 1.0's registers
(``entry_valid``, ``offset_q``, ``lit_len_q``, ``match_len_q``, ``total_q`` and the rest). Slot B holds
the next entry (``b_valid``, ``b_offset``, ``b_lit``, ``b_match``, their residues ``b_offset_res``,
``b_lit_res`` and ``b_match_res``, and the flags ``b_end`` and ``b_far``). Entries alternate between
the queues, so A and B come from different queues.

A launch that ends entry A may also place the first bytes of B, up to 32 bytes in all. This is a
paired launch (``pair_launch``). If B does not fit, it continues in the next cycle as entry A. B joins
only when all of these hold:

#. A ends in this cycle (its remaining bytes fit), A is not the last entry of its extent and the
   launch is not a close step, so A and B belong to the same extent.
#. B is not the last entry of its extent.
#. B's offset is 64 or more.
#. At most one of A's bytes in this cycle and B's bytes carries literals.
#. B's literals in this cycle are all available from the literal path.
#. If B's offset is over 256, the words B reads in this cycle fit in one read (B's source byte within
   its word plus B's match bytes in the cycle is at most 32), and B reads no bank that A reads in
   this cycle.
#. No flush, replay or reset is in progress. Each of these clears both slots, so no pair spans one.

A refused pair waits, and B is placed as entry A in the next cycle, as in release 1.0.

The conditions keep the paired cycle inside release 1.0's structures:

- B's bytes lie at most 31 bytes after the cycle's first byte, so at an offset of 64 or more B's
  source ends at least 33 bytes before it. That is before the bytes merged in the previous cycle and
  before the beat under assembly. B's source therefore lies in the eight completed window beats
  (offsets 64 to 256) or in the banks (over 256), B needs no replication, and its select and
  rotation run from registers outside the single-cycle merge loop. At offsets 32 to 63 B would read
  bytes merged in the previous cycle and would join that loop, so such a B waits.
- The merge has one literal region and one literal rotation. A pair with literals on both sides
  would need a second region after A's match bytes. Every pair of the skewed mix (see Rates) has
  literals on one side at most.
- In this release an extent's last entry never joins as B, and a close step never pairs, so no
  paired launch needs a close step. The next extent's first entry never joins either, since A is
  then the last entry of its extent.
- Each bank gives one read per cycle. B's banks must be disjoint from A's, and each bank takes its
  row from the entry that reads it.

The write pointer advances by the bytes of the cycle, A's and B's together and at most 32, with its
residue, so the loop keeps release 1.0's width. The join decision must not lengthen that loop.
The conditions on slot B alone (2, 3 and whether B carries literals) are formed a cycle ahead from
B's registers.

The read stage takes A's and B's banks, disjoint by condition 6, and gives each bank the row of its
owner. The committed-pointer interlock checks B against the bound plus 32, because B's bytes follow
A's in the same cycle.

In the merge stage A uses release 1.0's window select, replication and merge. B's match bytes come
from the eight completed window beats or from the bank read lanes through B's own source select and
one rotation by B's offset, all from registers, and enter the final merge only. The literal region is
A's or B's, rotated to its place by the planner.

The bench observes the pairing through these signals of ``dcmp_copier_plan``:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``pair_launch``
     - a paired launch in this cycle
   * - ``entry_finish``, ``b_valid``
     - A ends in this cycle, and B is waiting; without ``pair_launch`` the pair was refused
   * - ``pair_extent``, ``b_joins``, ``pair_one_literal``, ``pair_bank_free``, ``pair_static``, ``pair_go``
     - the join conditions: neither entry is the last of its extent, B's offset is 64 or more, one
       literal region, B's read fits and shares no bank with A's, all of these with A ending, and B's
       literals available; the bench names a refusal's cause by the first condition that fails
   * - ``pair_bytes``
     - B's bytes placed in the paired cycle, literals and match
   * - ``lit_now``, ``match_now``
     - A's literal and match bytes in the cycle, as in release 1.0

Sequence queues
---------------

Each queue has a 128x64 macro, a two-entry write skid and a four-entry prefetch ring, in which a take
moves only the read pointer, so the copier's late take decision drives no data register. An entry
passes from the skid straight into the prefetch (bypass) when the prefetch has room and the macro holds
nothing older, that is when the macro stores no entry and no read is in flight. Otherwise the entry is
written to the macro, and the macro is read whenever the prefetch, counting a read in flight, has
room. A read in flight counts as older, so entries leave each queue in the order written.

Every entry that passes through a macro costs one write and one read of its single port. At one entry
per cycle each macro would then be busy in every cycle, while the output rate of 15.84 B/cycle allows
idle in only 1% of them. Two parser lanes write both queues in one cycle and a paired copier cycle
takes from both, so writes and refills would also collide. The bypass therefore carries the normal
flow, and the macros take only the bursts in which the parser runs ahead of the copier.

The parser hands the copier two entries. ``seq_valid`` and ``seq_entry`` are the head of the queue
whose turn it is, and ``seq_valid2`` and ``seq_entry2`` the head of the other queue, which is the
entry after it. ``seq_valid2`` is set only with ``seq_valid``. The copier answers ``seq_take``
(0, 1 or 2 entries taken in the cycle), which replaces release 1.0's ``seq_ready``. The turn passes to
the other queue when one entry is taken and stays when two are.

FIFO release
------------

The literal path frees input FIFO beats up to the end of the last literal run it has read while queue
entries with literals are outstanding, and up to the parser's hold position when none are. The hold
position is the earliest byte at which a future literal run of the parser can start. A long match
extension (1 MiB of zeros gives about 4,110 extension bytes) therefore drains through the FIFO while
the parser walks it.

History and forwarding
======================

Byte address a of the 64 KiB history maps to bank a[4:2], row a[15:5] and lane a[1:0]. A 39-bit word
holds 4 bytes in bits [31:0], their even parity in bits [35:32], and zero in bits [38:36]. One read of
8 consecutive words returns at least 29 useful bytes from any byte address. Each extent starts on a
32-byte boundary of the history.

The source of a match is the write pointer at the match's first byte, after the literals of the same
sequence, minus the offset. The copier serves a match from one of three places:

.. list-table::
   :header-rows: 1

   * - offset
     - source
   * - 1 to 31
     - replicated from the bytes just before the match, which may be literals of the same sequence
   * - 32 to 256
     - the forwarding window, the last 8 beats and the beat under assembly
   * - 257 to 65,535
     - the history banks, after the committed-pointer interlock

Entry B of a paired cycle is served only at offsets of 64 or more, from the completed window beats or
the banks (see Pairing).

Window select, replication and merge form one single-cycle loop, as does the write-pointer advance
with its residue. Neither can be pipelined. A match at offset 32 to 256 that needs bytes merged in the
previous cycle runs without a stall.

The banks have no byte mask. A word is written when it completes, and a partial word is also written
when its bank is idle, so that a sequence's bytes are readable in the banks within 9 cycles of leaving
the queue without contention. Before a word's first partial write, its old contents are read in an
idle cycle of that bank, and the lanes not yet produced keep their old bytes and parity. Without that,
a match at offset 65,533 to 65,535 after an input pause in an extent over 64 KiB would read filler.
The old read is issued as early as the cycle in which the word's first bytes land.

An extent that ends inside a word leaves that word partly filled, and its close step moves the write
pointer to the next beat. The copier holds that last word apart, with its own old read, until its
partial write. It holds one such word, so a second extent that closes before the first word is
written loses its last partial word. Without match reads or buffered words in its bank, the held word
is written by the cycle in which the next extent can close, so only such accesses can cost a word. A
held word is also given up when a newer write reaches its address. No match reads these bytes, as an
offset never reaches before its own extent's first byte.

A match with an offset over 256 interlocks on the committed pointer, compared modulo 2\ :sup:`16`, so
that it never reads a word still in a write buffer.

Rates
=====

Every memory is single-ported.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - memory
     - accesses
     - load at 16 B/cycle
   * - history banks (8)
     - word writes through a six-word buffer per bank; match reads of the banks that hold the match's words
     - 4 write words per cycle plus the match's read words, against 8
   * - input FIFO
     - one write per input beat, one read per beat the literal path consumes
     - at most one access per cycle
   * - output staging
     - one write per beat, one read per beat sent
     - one access per cycle
   * - sequence queues (2)
     - one write and one read for each entry that passes through the macro, none for an entry that takes the bypass into the queue's four-entry prefetch register
     - one entry per cycle through the prefetch registers, the macros only in bursts

The copier places at most two entries and 32 bytes per cycle. An entry of L bytes placed alone takes
max(1, ceil(L / 32)) cycles, and each paired launch saves one cycle, since it places the last bytes of
one entry and the first bytes of the next. Release 1.0 placed one entry per cycle. Per 32 output
bytes the banks take 8 write words and R read words, so the rate is at most 256 / (8 + R) bytes per
cycle, and 16 B/cycle needs R of 8 or less. The copier reads a far match in chunks that fit in eight
words. The first chunk of an entry with L < 4 literals holds at most 29 + L bytes, and each later chunk
ends at a word boundary, so two chunks of one match share a word unless the first ends on a boundary.
A 16-byte match reads 4.75 words on average, and a 64-byte match 17.5, or about 16.9 from a word-aligned
source.

Far offsets are uniform from 257 to the bytes produced, at most 65,535. Near and far offsets are
uniform from 1 to 256 for a fifth of the matches and from 1 to 65,535 for the rest, neither beyond the
bytes produced.

.. list-table::
   :header-rows: 1

   * - workload
     - bound
   * - sequences of 8 to 40 bytes, half their bytes in matches, near and far offsets
     - 16 B/cycle, set by the staging port
   * - 16-byte sequences, 8 literals and an 8-byte match, far offsets
     - about 16 B/cycle
   * - 16-byte all-match sequences, far offsets
     - 256 / (8 + R), which is 14.6 B/cycle at R = 9.5
   * - 64-byte all-match sequences, far offsets
     - 256 / (8 + R), which is 15.3 B/cycle at R = 8.75, and 15.6 at R = 8.44 with offsets that are multiples of 4
   * - skewed mix: three 4-byte matches and one sequence of 26 literals and a 26-byte match, repeated, far offsets
     - 16 B/cycle, set by the staging port (12.8 without pairing, 64 bytes in 5 cycles)
   * - 24-byte matches at offset 40
     - 16 B/cycle, set by the staging port, as the forwarding registers serve them
   * - 4 to 12-byte sequences, near and far offsets
     - one sequence per cycle

The two all-match cases stay below the required 16 B/cycle. Eight single-ported 4-byte banks give 16
accesses in two cycles, while 32 bytes need 8 writes and about 9.5 reads for 16-byte matches and 8.75
for 64-byte matches, a match read always wins its bank, and the kit has only single-ported RAMs.
Pairing recovers only losses below that bound whose cause is not the banks. In ``make bench`` at commit
60fba7a the skewed mix made 574 paired launches, while 560 joins were refused for bank conflicts, about
half, more than the table's third, without cost, as the staging port sets the pace.

We measure every rate in steady state with ``make rates``, as the README's Rates at 16-byte sequences
describes. 16-byte matches at far offsets run at 13.62 to 13.98 B/cycle against 14.6, and 64-byte
matches at 15.09 to 15.17 against 15.3, or 15.44 to 15.51 against 15.6 with offsets that are multiples
of 4. Every other case above runs at 16.00 to 16.01 B/cycle, and the 4 to 12-byte sequences at 1.000 per cycle.
The figures are for two parser lanes, the delivered value. At one lane every case gives the same
figures but the skewed mix, which runs at 15.1 to 16.0 B/cycle depending on where its sequences fall
in the input beats. Three lanes carry no rate.

The staging port caps the output at one beat every two cycles, so the units before it need headroom.
At the skewed mix and 16 B/cycle the loads are:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - resource
     - load
     - headroom
   * - output staging port
     - one write and one read per two cycles
     - none, as in every run at 16 B/cycle
   * - history banks
     - 4 write words and about 3.3 read words per cycle, against 8. The 26-byte match spans two copier cycles and is read in two pieces, 13.25 read words per 64 bytes.
     - about 9%
   * - parser, two lanes
     - one sequence per cycle, against two
     - 50%
   * - copier
     - about 3.5 cycles per 64 bytes, against 4, since bank conflicts refuse about a third of the joins
     - about 12%
   * - sequence queues
     - one entry per cycle through the prefetch registers
     - set by the prefetch depth and the bypass

The bench's ``boundary`` run fails when the 16-byte sequences with 8 literals or the skewed mix run
below 15.84 B/cycle (1% under their bound), or the 24-byte matches at offset 40 below 15.5 B/cycle.
It prints the all-match figure beside its bound and each queue macro's idle cycles. The queue
signals it reads are ``ram_chip_enable`` (the macro is busy in the cycle), ``ram_write_enable``,
``bypass``, ``do_read``, ``stored`` (entries in the macro) and ``prefetch_count`` of
``u_parser.u_queue_control0`` and ``u_parser.u_queue_control1``.

Integrity
=========

Offset, literal length, match length, write pointer and source pointer carry 2-bit mod-3 residues. The
parser builds them from the decoded bytes, apart from the adders that build the values. The offset's
residue is made from its two bytes as they are decoded and moves with the value through the parser's
``match_offset_q``, ``pending_offset_q`` and ``item_offset_q`` to the queue entry, whose check is the
first to compare them. An entry with a format error takes offset 0, with a residue that keeps any
disagreement between the item's offset and its residue. Its lengths are forced to 0 in the same way.

A fast lane makes each length's residue from the token nibble or the extension byte it decodes. The
slow path holds the token's match nibble in ``match_code``, with the residue of the match length (the
nibble plus 4) in ``match_code_residue``. It sums a length extension in ``ext_sum``, keeps the 0xff
bytes of the chunk last scanned as their weight (255 each) in ``ext_weight`` and the last extension
byte in ``ext_byte``. Because 255 mod 3 = 0, the sum's residue (``ext_sum_residue``) is that of the
length's base, 15 for literals and 19 for matches, and the length's residue adds that of the last
byte (``ext_byte_residue``), made as the byte is read. The length then loads ``emit_left``, the bytes
still to send, and for literals ``skip_left``, the input bytes still to step over, each with its
residue (``emit_residue``, ``skip_residue``). Every 1 KiB piece and every input step predicts the new
residue.

Some judgments of these registers come before the queue entry's check, so each passes the
disagreement on rather than erasing it:

- a length larger than dlen sends the parser to its error entry, whose literal residue is 1 when the
  live length disagrees with its residue (``error_residue``);
- a 1 KiB piece takes residue 0 rather than 1 while its length disagrees;
- an empty literal run ahead of a match extension still leaves as an entry when its residue
  disagrees;
- a match nibble of 15 starts the extension sum with the nibble's residue;
- the end of a skip adds 1 to the literal length's residue when the skip disagrees and the literal
  length does not.

A length that really exceeds dlen agrees with its residue, so it still ends the extent FORMAT with no
replay.

Every update
predicts the new residue from the operands' residues, and ``dcmp_check`` compares the stored residue
with the value's own residue in every cycle in which the register holds a live value. Because
2\ :sup:`16` mod 3 = 1, the carry or borrow out of a 16-bit pointer enters the prediction. The source
pointer's prediction sums the write pointer, the literal length and the offset with one carry and one
borrow. A residue code of 3 is a mismatch.

Slot B adds four checked registers:

- B's offset, literal length and match length (``b_offset``, ``b_lit``, ``b_match``) take their
  residues (``b_offset_res``, ``b_lit_res``, ``b_match_res``) from the queue entry when slot B loads.
  They are checked while slot B is valid and slot A holds a valid entry of the same extent. When B
  moves into slot A its fields move with their residues and are checked as A's.
- B's source pointer ``spb_q`` is loaded at each paired launch in which B has match bytes, with the
  write pointer plus A's bytes in the cycle plus B's literal length, minus B's offset. Its residue is
  predicted from the residues of the write pointer, A's bytes, B's literal length and B's offset, with
  the carries and the borrow of the 16-bit sums, and it is checked from each load until the last chunk
  of its extent launches.

The write pointer still advances by the bytes of the cycle, at most 32, with its residue. Each
injected flip at one of B's registers ends, like every other, in one poisoned extent and one replay.
The error-injection sites and their capture classes are in :doc:`interface`.

From release 1.2 a parity injection is made only in a drain of a bank's write buffer, which writes a
whole word. A partial write of the word being filled (the idle-bank write that makes a sequence's bytes
readable within 9 cycles) is followed by the whole word with correct parity, so a flip there was lost
unless a match read the word in between, and whether the next write was partial depended on input
pauses. The copier's done flag (``inj_done_q``) is kept through a core reset until ``ERR_INJECT.ARM``
drops. A core reset between the flip and the ``clk_lite`` edge that clears ARM would otherwise clear
the flag first, leave ARM set and let the next matching write be flipped again. The arm is a lite
register, cleared by the lite reset, so the flag is known once both resets have acted. Release 1.2 is
an ECO on release 1.1's layout (the README's Release 1.2 section, ``eco/``).

Every history byte has one even-parity bit, generated as literals leave the input FIFO and carried with
the bytes through the copier, the window, the banks and the assembler. It is checked on every history
read and before every staging write. The input FIFO and the staging buffer hold no parity, because the
64x256 macros have no spare bits. They are not protected.

A mismatch marks the entry or the bytes it affects. The mark travels with the data, so the extent that
fails is the one whose data was affected, even when the check fires while an earlier extent is still at
the output. Replay, poison and completion rules are in :doc:`interface`; the replay rules were
model-checked before job control was written (:doc:`replay_model`).

Every residue-checked register is named ``NAME_q`` with its residue in ``NAME_res_q`` in the same
module, and the fault-injection bench finds its flip sites by that rule. The parser's pending and
item length stages are the exception: they hold both lanes in one register (``pending_lit_len`` with
``pending_lit_res``, and so on), and the bench lists them by name. So are the slow path's
length registers, each beside its residue (``emit_left`` and ``emit_residue``, ``skip_left`` and
``skip_residue``, ``ext_sum``, ``match_code`` and ``ext_byte`` with ``_residue`` added), and
``ext_weight``, whose residue is 0.

Clocking and reset
==================

``clk_core`` runs at 1.25 ns. ``clk_lite`` runs at 2.5 ns, is a synchronous divide-by-two of the same
source, arrives on its own port and rises with every other ``clk_core`` edge. The two clocks are timed
together, so every lite-to-core and core-to-lite path is timed at one core period and no synchronizer
sits between them. An event from the core reaches the lite side as a level or a toggle, never as a
one-cycle pulse, because the lite side samples only every other core edge. The controller delivers
``clk_lite`` within 30 ps of the coinciding ``clk_core`` edge, and the constraints give it a source
latency of -30 to +30 ps.

Each reset port is registered once at the boundary and passed down a three-stage pipeline, so reset
takes effect a fixed number of cycles after the port (see :doc:`interface`). Flops use synchronous
reset. Clock gates cover the wide data registers only, and every gate's enable is ORed with its
domain's reset.

Test
----

Every flop is replaced with a scan flop after the floorplan and stitched into 16 chains, each of one
clock domain, with the lite domain on its own chain. The chains are first stitched in the netlist's
order before placement and stitched again once the clock tree stands. The second stitching puts the
flops of one leaf buffer or clock gate in a row, so that a shift path shares its clock path down to
the leaf, and takes the leaves in a serpentine over the die. Each chain starts on the flop nearest
its ``scan_in`` port and ends on the flop nearest its ``scan_out`` port that its domain's reset sets
and that is no synchronizer's first stage, so no scan port path crosses the die. The design has
about 16,000 flops against the 9,000 first estimated, so the 15 core chains hold 990 or 991 flops
each and the lite chain 1,156 (run 23); the stitching and the floorplan check allow up to 1,200.
The scan flop has only an inverting output, so chains invert. In shift mode both clocks run
at 10 ns with ``scan_en`` at 1. The flow's repair constraints leave ``scan_en`` free, so shift hold on
gated flops is repaired; only sign-off's ``shift`` mode holds it at 1.

Size
====

The plan's estimate of about 50,000 cells does not hold on the approved cell list. The first
synthesis of the full RTL gave 70,238 cells at one parser lane, 73,107 at two and 75,017 at three
(runs/01_first_synthesis.rst). The list has no 2:1 multiplexer and bans AND-OR gates with three input
groups, so each multiplexer bit costs about two cells, and the copier alone holds about 7,000 flops
for its window, buffered history words and literal stages. Release 1.0 ran one parser lane, which met
both rate figures, and its RTL synthesizes to 74,785 cells with 16,077 flops (run 30). Release 1.1
runs two lanes, the requirements' planned value, so that the parser runs ahead of one sequence per
cycle. The sign-off limit on cells is 146,000, twice the corrected estimate of 73,000.

Release 1.1 estimate
--------------------

We estimated pairing, the second lane and the deeper prefetch before their RTL from the parts of
release 1.0's synthesized netlist that they resemble. The netlist is run 30's (commit c8c6bdd, built
from an empty build folder). Synthesis moved most of the merge loop out of its module (its per-module report
gives the copier's own level 13,812 cells, though that RTL has almost no logic), so the parts are
found by structure.
``scripts/area/count_copier_cells.py`` traces each gate's input and output cones to the registers and
assigns the gate to a part by the registers it reads and feeds:

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - release 1.0 part
     - cells
     - of them flops
   * - select stage, per-lane replication selects
     - 1,096
     -
   * - select stage, per-lane window source codes
     - 517
     -
   * - select stage registers (288 of them literal lanes)
     - 632
     - 632
   * - window source tree, 11 sources per byte lane
     - 3,094
     -
   * - replication selectors and merge, 32 to 1 per bit
     - 9,398
     -
   * - lane masks from the chunk's pointer and lengths
     - 1,084
     -
   * - literal rotation, five levels of 288 bits
     - 1,450
     -
   * - source adder and residue predictor
     - 170
     -
   * - source pointer registers and residue checker
     - 19 and 72
     - 19
   * - offset, literal length and match length checkers
     - 78, 84 and 74
     -
   * - queue heads to the copier
     - 173
     -
   * - entry slot registers, load and update
     - 77 and 323
     - 77
   * - interlock compare and bound, bank set, read rows
     - 35, 66, 47 and 100
     -
   * - the planner's other chunk control
     - 387
     -
   * - one queue's two-entry prefetch, registers and load
     - 94 and 241
     - 94

The literal rotation's output cone also holds 1,901 gates of the literal path's alignment, which
synthesis merged into it. We count as rotation only the 1,450 gates that read the write pointer,
about one gate per selected bit.

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - added part
     - basis
     - cells
   * - B's source select, 9 sources per byte lane
     - A's source tree, 8 of its 10 selections per bit
     - 2,475
   * - B's rotation by its offset
     - the literal rotation
     - 1,450
   * - B's select stage, source codes and rotation amount
     - A's source codes, and 145 registers
     - 662
   * - B's lane masks and its input to the final merge
     - two of A's six masks (361), one selection per bit (288)
     - 649
   * - B's fields through the read and select stages
     - 84 flops and as many gates
     - 168
   * - B's source adder, residue predictor, register and checker
     - A's adder and predictor times 1.5 for the third operand (255), 19 flops, A's checker (72)
     - 346
   * - slot B: registers, loads, second queue head, three checkers
     - 47 flops, half of A's load (160), the queue heads (173), A's checkers (236)
     - 616
   * - interlock and bank-set compares for B, B's rows
     - A's compare, bound, bank set and rows (248), bank-disjoint and word-fit checks and each bank's row owner (128)
     - 376
   * - pairing decision and ``seq_take``
     - about the planner's other chunk control
     - 390
   * - second parser lane
     - first synthesis, 73,107 less 70,238 (runs/01_first_synthesis.rst)
     - 2,869
   * - four-entry prefetch
     - two more entries per queue, 335 cells each
     - 670
   * - total
     -
     - 10,671

Pairing takes about 7,100 of these cells and the parser about 3,500, so release 1.1 should
synthesize to about 85,500 cells, at the low end of the plan's 10,000 to 15,000 and well under the
ceiling. B's select, source codes and rotation come to about 4,600 cells. The figure assumes that
B's rotation is built as five levels of 2:1 selections, like the literal rotation. Built as a 32 to 1
selector per output bit, like A's replication, it would cost about 8,900 cells and the total would be
about 18,000.

The outline stays as frozen (die 341.28 x 263.52 um), because the controller has reserved it twice.
In run 30 the placed design covered 43,865 um\ :sup:`2` of the 87,340 um\ :sup:`2` core (50.2%),
of which 30,930 um\ :sup:`2` are macros. The 12,935 um\ :sup:`2` of cells and taps are 1.244 times
the 10,398 um\ :sup:`2` of synthesized cells, which adds scan flops, taps, repair and the clock
trees. At release 1.0's mean synthesized cell area (0.139 um\ :sup:`2`, high for selector gates)
the 10,671 cells add about 1,850 um\ :sup:`2` placed, so utilization rises to about 52.3%. The
plan's 54 to 56% corresponds to about 0.36 um\ :sup:`2` per added cell, the area of a scan flop,
while the added cells are mostly selector gates of about 0.11 um\ :sup:`2`. The first synthesis and
placement of release 1.1 replace these figures.

The first synthesis of the change (commit 23c5bc9) gave 85,120 cells, within 0.5% of the estimate,
and its layout 52.1% (run 33). The assembler's record queue then grew from four records to six, with
the copier's credits, for the all-match case's credit stalls (Rates), and the interlock fix added a
few cells: at commit febb05e synthesis gives 87,820 cells, 17,388 of them registers (sign-off counts
87,808 in run 36), and the placed, repaired and routed design fills 52.3% of the frozen outline by
sign-off's count, cells, taps and macros over the core (run 36; the flow's own count reads 52.5%).

Floorplan
=========

The outline is about 1.3 times as wide as tall, fixed at RTL freeze so that the placed, scan-inserted
and repaired design is at 50% utilization, counting cells, taps and macros over the core. The first
estimate, with about 30,900 um\ :sup:`2` of macros and 8,300 um\ :sup:`2` of cells, was a core of
320 x 246 um. The first placement needed about 11,600 um\ :sup:`2` of cells and 415 um\ :sup:`2` of
taps, so the core is 336.96 x 259.2 um (87,340 um\ :sup:`2`, 1.30:1) inside a die of
341.28 x 263.52 um, with a 2.16 um margin all round. Release 1.1 keeps this outline, and Size gives
its utilization.

.. list-table::
   :header-rows: 1

   * - macro
     - size (um)
     - count
     - area (um\ :sup:`2`)
   * - fakeram7_2048x39
     - 20.33 x 166.6
     - 8
     - 27,096
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 2
     - 3,112
   * - fakeram7_128x64
     - 16.72 x 21.6
     - 2
     - 722

- The eight history banks stand along the north edge in four facing pairs. The west bank of each pair
  is mirrored, so that both face a 20 um channel that holds each bank's address, write buffer and
  read-data registers. Pairs stand back to back with no gap, which leaves no short rows between them.
  The group is about 243 um wide and is pushed east.
- The datapath sits in the strip under the banks: the input FIFO, parser and queues in the south-west
  behind the ``s_axis`` pins, the copier's rotators and the assembler in the centre under the banks'
  read pins, and the staging buffer with the ``m_axis`` registers in the south-east.
- Job control and the registers sit in the north-west corner beside the west pins.
- Every row that holds cells has a tap within 30 um.

The south edge carries about 610 stream pins in the data-path switch's order, frozen with the RTL in a
committed pin-order file. The west edge carries the AXI4-Lite port, ``irq``, clocks, resets and scan.

Power grid
==========

Signals use M1 to M7, and M8 and M9 carry supply only. Rails run on M1 and M2 under the rows. Sparse
M5 and M6 straps join them to an M7, M8 and M9 mesh, whose M8 straps stand twice as dense as its M9
straps. A macro grid of M5 straps of both nets crosses every macro over the macros' M4 supply strips.
Each sequence queue draws about 6 mA in 16.7 x 21.6 um, so its grid also has M6 and M7 straps of its
own, tied to the M8 straps that cross it. The block's supply pins are M9 straps.

The static drop limit is 3% per rail at TT, with 3 mW for each history bank and 2 mW for each other
macro. We add these figures to each macro's Liberty power rather than take them as the whole macro
power. That is the pessimistic reading, and sign-off uses it.

Spare cells
===========

From release 1.3 the block carries spare gates and flops in its base layers, so that a fault found
after the masks are made can be fixed by a change in metal alone. The spares stand in groups of 22
cells. The content of a group and the number of groups in each area are given in
``flow/spare_plan.txt``, which both the insertion step and the spare check (``make spare-check``)
read. Release 1.3's function is that of release 1.2, and the outline, the pins and their order, the
macro placement and the power grid are unchanged. The flow has no unit regions.

Group content
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 10 53

   * - kind
     - cell
     - count
     - unused inputs
     - reason
   * - flop
     - ``SDFHx1_ASAP7_75t_L``
     - 2
     - D low
     - a register bit, or the two bits of a counter. Every flop of the design is an LVT ``SDFH`` scan flop, since the flow keeps flops and clock gates LVT, and a spare flop is the same cell, so that it shifts in a chain like any other.
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 4
     - low
     - an inverted condition. ``INVx1`` was the third most used cell of release 1.2's ECO (31 of 187, 24 of them from its setup repair).
   * - buf
     - ``BUFx2_ASAP7_75t_R``
     - 2
     - low
     - the cell that release 1.2's ECO added most: 36 of its 45 sizing and hold buffers were ``BUFx2``, the others 7 ``BUFx3`` and 2 ``BUFx4``.
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - high
     - one more term in an enable. With one input connected it is an inverter.
   * - and2
     - ``AND2x2_ASAP7_75t_R``
     - 1
     - high
     - one more term without inversion, and a counter's carry. ``AND2x2`` was the most used gate of the ECO's cones (32).
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 2
     - low
     - one more term in an enable of OR form. With one input connected it is an inverter.
   * - or2
     - ``OR2x2_ASAP7_75t_R``
     - 1
     - low
     - one more term without inversion. The ECO used 5.
   * - aoi22
     - ``AOI22x1_ASAP7_75t_R``
     - 2
     - low
     - a 2:1 selection for a register's read-back, or two terms at once. With A1 and A2 connected it is a NAND2.
   * - oai22
     - ``OAI22x1_ASAP7_75t_R``
     - 2
     - high
     - two terms at once in OR-AND form. With A1 and A2 connected it is a NOR2.
   * - xor2
     - ``XOR2x2_ASAP7_75t_R``
     - 1
     - low
     - a counter bit, a parity term or a condition inverted by a signal. With one input connected it is a buffer. The ECO used 5.
   * - xnor2
     - ``XNOR2x2_ASAP7_75t_R``
     - 1
     - low
     - parity trees, which gave 27 of the ECO's cells. With one input connected it is an inverter.
   * - tiehi
     - ``TIEHIx1_ASAP7_75t_R``
     - 1
     -
     - drives the 14 inputs of the group that are tied high.
   * - tielo
     - ``TIELOx1_ASAP7_75t_R``
     - 1
     -
     - drives the 26 inputs of the group that are tied low.

The kinds follow the cells that release 1.2's functional ECO and the repair stages actually used,
and the small changes that a fix usually needs:

- An inverted condition takes an inverter, or an XOR2 or XNOR2 whose second input selects the
  inversion.
- One more term in an enable takes a NAND2 or AND2, or a NOR2 or OR2. Two more terms take an AOI22
  or OAI22.
- A register bit and its read-back take a spare flop, and an AOI22 as a 2:1 selection in front of
  the read data.
- A two-bit counter takes the group's two flops, its XOR2 and its AND2.

The ECO's 187 added cells were mostly ``BUFx2`` (36), ``AND2x2`` (32), ``INVx1`` (31), ``XNOR2x2``
(27, the parity trees), ``BUFx3`` (7), ``OR2x2`` (5) and ``XOR2x2`` (5), with only a few NAND2 and
NOR2 (run 38, counted from the stage's start and end netlists). A group still holds two NAND2 and two
NOR2, because they are the smallest two-input gates and serve as inverters once the INVs are taken. The gates are RVT, since 72% of the placed logic is RVT
(73,664 RVT, 25,658 LVT and 2,758 SLVT cells of 102,080 in release 1.2, run 40), so a spare matches
the cells that an ECO replaces or joins. The flops are LVT for the reason in the table.

Each unused input is tied so that it does not control the output. Inputs of the AND type (NAND2,
AND2, OAI22) are tied high, and those of the OR type (NOR2, OR2, AOI22), of inverters, buffers,
XOR2 and XNOR2 and a flop's D are tied low. An ECO that connects only some inputs leaves the others on
their tie: a NAND2 with one input connected is an inverter, an OAI22 with A1 and A2 connected is a
NOR2, an AOI22 with A1 and A2 connected is a NAND2, an XOR2 with one input is a buffer and an XNOR2
with one input is an inverter.

By the kit's cell sizes, a group's 22 cells take 2.57 um\ :sup:`2` (9.50 um of row). The 60
groups take 154 um\ :sup:`2`, 0.18% of the 87,340 um\ :sup:`2` core, so utilization rises by about
0.2 points over release 1.2's 52.3% (run 39), somewhat more with the padding.

Sites
-----

There are 60 groups, 1,320 cells, about 1.3% of release 1.2's 102,080 placed cells. They stand where
fixes are likeliest, with denser groups in job control, the parser and the checker, and the rest
spread over the logic of the standard-cell area. No group stands in an empty area far from logic.

.. list-table::
   :header-rows: 1
   :widths: 16 8 52 24

   * - area
     - groups
     - sites
     - flop clocks
   * - bank channels (``channel``)
     - 4
     - one in each of the four 20 um channels between facing banks
     - ``clk_core``, ``clk_core``
   * - job control (``jobctl``)
     - 8
     - spread over the placed cells of ``u_jobctl``
     - ``clk_lite``, ``clk_core``
   * - parser (``parser``)
     - 6
     - spread over the placed cells of ``u_parser``
     - ``clk_core``, ``clk_core``
   * - checker (``check``)
     - 3
     - spread over the placed cells of ``u_check``, which holds 43 cells, with the error capture
       and the registers that read the checks of the other units
     - ``clk_core``, ``clk_core``
   * - grid (``grid``)
     - 39
     - the squares of a 30 um grid over the standard-cell area that hold the most logic after the first global placement, one group each
     - ``clk_core``, ``clk_core``

Job control holds both clock domains, so each of its groups has one ``clk_lite`` and one ``clk_core``
flop. The lite chain holds 1,156 flops against the stitching's limit of 1,200, so it has room for 44
more, and the 8 lite spare flops take it to 1,164. The other 112 spare flops add about 7.5 flops to
each of the 15 core chains.

.. figure:: ../runs/spare_sites.png

   The 60 spare groups of release 1.3 over the placed block, by area.

Connection
----------

- Spare gates and the tie cells are marked do-not-touch. Every input of a spare gate is tied to its
  group's tie cell as the table gives, and its output drives nothing.
- Spare flops are placed and fixed but not marked do-not-touch, because the stitching scripts
  reconnect every scan flop's scan input and the tree builder connects every flop's clock, and both
  stop at a do-not-touch flop. A spare flop's D is tied to its group's tie-low cell, its scan
  enable is on ``scan_en``, its scan input and output are in the chain of its domain, and its clock
  comes from an ungated branch of that domain's tree, where it is an ordinary sink. It is shifted and
  tested like any flop, and an ECO that uses it keeps it in its chain.

The insertion step records the master and site of every spare. The spare check reads the netlist and
DEF and fails unless the number and content of the groups equal the plan, every spare is placed and
fixed with its master and site as inserted, every spare gate has its inputs tied and drives nothing,
and every spare flop is connected as above. It runs in CI on the placed design and in
``make signoff`` on the final one, and ``make spare-check-bad`` shows it failing on a netlist in which
one spare gate is connected.

Placement
---------

With every pin fixed, the flow skips its own first global placement, and the only one before the
chains are stitched runs inside the scan stitching script. The groups are inserted there, after that
placement and before the chains are stitched and the clock tree is built, so that the sites follow the
placed logic and the spare flops join the chains and the tree. Every spare is placed and then fixed,
one site clear of its neighbours on each side, so that its pins can later be reached through the
routing layers alone with the cells around it in place. The placer's padding is not kept in the
database, so each free site beside a spare is held by a hard placement blockage of one site, which
every later placement keeps. Repair, detailed placement and the later stages
never move, size or remove a spare.

The synthesized cell count does not change with the spares, because they are added in the layout.
Placed counts from release 1.3 on are given as the function's cells plus the 1,320 spares: release
1.3 places 103,660 cells, 102,340 of the function and 1,320 spares, at 52.5% utilization (run 42).

Timing budget
=============

At SS with 5% OCV and 35 ps of setup uncertainty, a core stage has about 1.05 ns for logic and wire.
A bank read is 218 ps from the clock in a typical-only model, derated 10% to 240 ps, and is registered
beside the bank.

Release 1.1 adds B's select and rotation ahead of the final merge, and the join decision ahead of the
write pointer's adder. The path from the planner to the read stage and the per-lane selects are
placed and timed first at SS, against release 1.0's +110.9 ps of setup slack (run 30).

.. list-table::
   :header-rows: 1

   * - interface
     - budget outside the block
     - left inside
   * - stream inputs
     - 500 ps
     - 750 ps less uncertainty, into a boundary register
   * - stream outputs
     - 560 ps
     - 690 ps less uncertainty, from a boundary register
   * - AXI4-Lite in and out
     - 1.1 ns of 2.5 ns
     - 1.4 ns less uncertainty
   * - resets and scan
     - 40% of the period
     - 60%

Every stream and register port is registered at the boundary, so the budgets above are each one
register-to-port path.
