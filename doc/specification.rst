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
     - decodes tokens, length extensions and offsets of up to ``PARSER_LANES`` sequences per cycle, checks the format, writes queue entries and literal runs
     - 2 x 128x64 sequence queues
   * - literal path
     - ``dcmp_literal``
     - input stream boundary, input FIFO, delivers up to 32 literal bytes per cycle aligned to byte 0, with parity made as they leave the FIFO
     - 64x256 input FIFO
   * - back-reference copier
     - ``dcmp_copier``
     - write pointer, source pointer, forwarding window, replication for short offsets, history banks with their write buffers and arbiter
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
parameter, legal from 1 to 3.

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

The copier takes one entry per cycle and places at most 32 bytes per cycle, literals first. The
literal path delivers literal bytes of all runs concatenated, so the copier only counts them. The
output assembler packs the bytes into aligned beats, which go to the history banks and to the staging
buffer.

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
     - takes an entry, advances the write pointer with its residue, takes the literals and rotates them into place
   * - read
     - bank addresses, the committed-pointer interlock and bank conflicts, and the repeat distance of short offsets
   * - select
     - registered per-lane selects and source codes for the next stage
   * - merge
     - forwarding window, replication and merge in one cycle; word pushes to the write buffers and beat records to the assembler
   * - write
     - the per-bank write buffers drain into the banks
   * - assemble
     - record queue, extent control, poison and fill, staging write, fetch and the output registers

Measured in the copier's own bench without bank contention, complete words reach the banks 6 cycles
after their entry leaves the queue and partial words 8 to 9 cycles after it, since a partial word
first reads the old word. The first output beat leaves 10 cycles after its entry with
``m_axis_tready`` high. The copier holds at most four beat records ahead of the assembler.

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
     - one write and one read per queue every two cycles, with a two-entry prefetch register per queue
     - one access per cycle

The copier places at most one entry and 32 bytes per cycle, so an entry of L bytes takes
max(1, ceil(L / 32)) cycles. Per 32 output bytes the banks take 8 write words and R read words, so the
rate is at most 256 / (8 + R) bytes per cycle, and 16 B/cycle needs R of 8 or less.

.. list-table::
   :header-rows: 1

   * - workload
     - bound
   * - sequences of 8 to 40 bytes, half their bytes in matches
     - 16 B/cycle, set by the staging port
   * - 16-byte sequences, 8 literals and an 8-byte match
     - about 16 B/cycle
   * - 16-byte all-match sequences (R about 9.5)
     - about 14.6 B/cycle
   * - three 4-byte and one 52-byte sequence
     - 64 bytes in 5 cycles, 12.8 B/cycle
   * - 4 to 12-byte sequences
     - one sequence per cycle

The staging port caps the output at one beat every two cycles, so the units before it need headroom.

The bench's ``boundary`` run fails when the 16-byte sequences with 8 literals run below 15.84 B/cycle
(1% under their bound), or the 24-byte matches at offset 40 below 15.5 B/cycle. It prints the
all-match and skewed figures beside their bounds.

Integrity
=========

Offset, literal length, match length, write pointer and source pointer carry 2-bit mod-3 residues. The
parser builds them from the decoded bytes, apart from the adders that build the values. Every update
predicts the new residue from the operands' residues, and ``dcmp_check`` compares the stored residue
with the value's own residue in every cycle in which the register holds a live value. Because
2\ :sup:`16` mod 3 = 1, the carry or borrow out of a 16-bit pointer enters the prediction. The source
pointer's prediction sums the write pointer, the literal length and the offset with one carry and one
borrow. A residue code of 3 is a mismatch.

Every history byte has one even-parity bit, generated as literals leave the input FIFO and carried with
the bytes through the copier, the window, the banks and the assembler. It is checked on every history
read and before every staging write. The input FIFO and the staging buffer hold no parity, because the
64x256 macros have no spare bits. They are not protected.

A mismatch marks the entry or the bytes it affects. The mark travels with the data, so the extent that
fails is the one whose data was affected, even when the check fires while an earlier extent is still at
the output. Replay, poison and completion rules are in :doc:`interface`; the replay rules were
model-checked before job control was written (:doc:`replay_model`).

Every residue-checked register is named ``NAME_q`` with its residue in ``NAME_res_q`` in the same
module. The fault-injection bench finds its flip sites by that rule.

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
for its window, buffered history words and literal stages. We run one parser lane, which meets both
rate figures. The RTL of the closing run synthesizes to 74,785 cells with 16,077 flops (run 30). The sign-off limit
on cells is 146,000, twice the corrected estimate of 73,000.

Floorplan
=========

The outline is about 1.3 times as wide as tall, fixed at RTL freeze so that the placed, scan-inserted
and repaired design is at 50% utilization, counting cells, taps and macros over the core. The first
estimate, with about 30,900 um\ :sup:`2` of macros and 8,300 um\ :sup:`2` of cells, was a core of
320 x 246 um. The first placement needed about 11,600 um\ :sup:`2` of cells and 415 um\ :sup:`2` of
taps, so the core is 336.96 x 259.2 um (87,340 um\ :sup:`2`, 1.30:1) inside a die of
341.28 x 263.52 um, with a 2.16 um margin all round.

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

Timing budget
=============

At SS with 5% OCV and 35 ps of setup uncertainty, a core stage has about 1.05 ns for logic and wire.
A bank read is 218 ps from the clock in a typical-only model, derated 10% to 240 ps, and is registered
beside the bank.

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
