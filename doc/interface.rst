=====================
dcmp block interface
=====================

The block takes compressed extents on one AXI4-Stream port, writes the decompressed data to another,
and is driven by software through an AXI4-Lite register port. Each extent is one LZ4 block, described
to the block by a descriptor that software writes before the extent's data arrives. This page gives
everything that can be seen at the ports and registers, to the level needed to verify the block from
outside.

Ports
=====

All stream ports are timed on ``clk_core``. The register port and ``irq`` are timed on ``clk_lite``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - port
     - dir
     - width
     - use
   * - ``clk_core``
     - in
     - 1
     - core clock, 800 MHz
   * - ``clk_lite``
     - in
     - 1
     - register clock, 400 MHz, a synchronous divide-by-two of the core clock's source; it rises with every other ``clk_core`` edge
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, synchronous to ``clk_core``
   * - ``rst_lite_n``
     - in
     - 1
     - register reset, active low, synchronous to ``clk_lite``
   * - ``s_axis_tdata``
     - in
     - 256
     - compressed bytes; byte i is bits [8i+7:8i], byte 0 first
   * - ``s_axis_tkeep``
     - in
     - 32
     - valid bytes, contiguous from bit 0; all ones on every beat but the last of a packet
   * - ``s_axis_tlast``
     - in
     - 1
     - last beat of an extent
   * - ``s_axis_tuser``
     - in
     - 9
     - [8] replay, [7:0] tag
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1
     - handshake
   * - ``s_axis_replay_req``
     - out
     - 1
     - replay request, held until acknowledged
   * - ``s_axis_replay_tag``
     - out
     - 8
     - tag of the extent to resend, valid with the request
   * - ``s_axis_replay_ack``
     - in
     - 1
     - the request is taken at a rising edge where request and acknowledge are both 1
   * - ``m_axis_tdata``
     - out
     - 256
     - decompressed bytes, same byte order
   * - ``m_axis_tkeep``
     - out
     - 32
     - valid bytes
   * - ``m_axis_tlast``
     - out
     - 1
     - last beat of an extent
   * - ``m_axis_tuser``
     - out
     - 9
     - [8] poison, [7:0] tag
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1
     - handshake
   * - ``s_axil_*``
     - 
     - 
     - AXI4-Lite slave, 32-bit data, 12-bit byte address, no ``prot`` signals
   * - ``irq``
     - out
     - 1
     - interrupt, level, active high
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - scan chains; ``scan_out`` is 0 in the RTL and is connected by scan stitching

Every output is driven from a flip-flop and every input goes first into a flip-flop, so no path runs
from an input port to an output port.

Resets
======

Both resets are synchronous. Each reset port is registered at the boundary and passed down a
three-stage pipeline. Let edge k be the first rising edge of the domain's clock at which the reset port
is sampled low, and edge m the first at which it is sampled high again.

.. list-table::
   :header-rows: 1

   * - event
     - edge
   * - ready and valid outputs of the domain fall
     - k+1
   * - the domain's logic is held in reset
     - k+3 to m+2
   * - ready and valid outputs may rise again
     - m+3
   * - first transfer that can complete
     - m+4

The ready and valid outputs are ``s_axis_tready``, ``s_axis_replay_req`` and ``m_axis_tvalid`` for the
core domain, and ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``, ``s_axil_arready``,
``s_axil_rvalid`` and ``irq`` for the lite domain. No port accepts a transfer while the logic behind it
is in reset.

After any reset the block is halted. While halted, ``s_axis_tready`` is high and every input beat is
dropped. Software leaves the halted state by writing ``CTRL.RESTART``, and must do so only once the
upstream has stopped and discarded the extents it was sending. The restart has taken effect once
``STATUS.HALTED`` reads 0. The upstream sends its first beat only then, and that beat starts a packet.

Extents and descriptors
=======================

A descriptor is the triple {tag, clen, dlen}. The extent it describes is one ``s_axis`` packet of
exactly clen bytes holding one LZ4 block, which decodes to exactly dlen bytes (1 to 2\ :sup:`24` - 1).
Every match offset lies between 1 and 65,535 and may not reach before the first byte of its own
extent. The block keeps a 64 KiB history.

Descriptors are taken in the order written. At the start of a packet, the block compares the beat's tag
with the tag of the oldest descriptor whose input has not started:

- equal tags start that extent, and the beats up to ``tlast`` are its input;
- a different tag drops the whole packet, and each dropped beat is counted in ``DROP_COUNT``;
- with no such descriptor, ``s_axis_tready`` stays low until software writes one.

At most two beats wait between the port and the input gate.

Each pass of an extent gives one ``m_axis`` packet of ceil(dlen / 32) beats. An extent normally has
one pass; a failed first pass and its replay give two packets (see Integrity errors and replay). All beats but the last carry 32
bytes with ``tkeep`` all ones. The last beat carries ((dlen - 1) mod 32) + 1 bytes in its low lanes and
has ``tlast`` set. Every beat carries the extent's tag and a poison bit. Packets leave in descriptor
order and never interleave.

Completions
===========

Every descriptor gets exactly one completion, in descriptor order, which software reads from
``COMP_POP``. A completion is queued when the extent's last beat is accepted at ``m_axis``, not when
the block has produced it. An extent counts as started when its first beat has been admitted by the
input gate.

A completion is visible in ``COMP_COUNT`` and ``COMP_POP`` at most 4 ``clk_lite`` cycles after its last
beat is accepted, which means that a read whose address handshake comes then returns it. The other
core events reach the registers within these bounds:

- ``STATUS.HALTED`` reads 1 at most 2 ``clk_lite`` cycles after a reset port is sampled low.
- ``STATUS.HALTED`` reads 0 at most 1 ``clk_lite`` cycle after a ``RESTART`` write acts, or after the
  last ABORTED completion of a core reset is visible if that is later.
- ``STATUS.REPLAY_PENDING`` reads 1 at most 1 ``clk_lite`` cycle after ``s_axis_replay_req`` rises.
- The ABORTED completions of a core reset become visible one per ``clk_lite`` cycle. The first comes at
  most 2 ``clk_lite`` cycles after ``rst_core_n`` is sampled high, or 1 after the last completion of a
  beat accepted before the reset if that is later.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0
     - OK
     - the output is complete and checked
   * - 1
     - FORMAT
     - a format error; the output from the error on is poisoned and filled to dlen
   * - 2
     - INTEGRITY
     - a mismatch in the replayed pass; the output from the mismatch on is poisoned and filled to dlen
   * - 3
     - ABORTED
     - the extent's input had started when a core reset came, and its last beat had not been accepted at ``m_axis``

``REPLAYED`` is set in the completion of an extent whose first pass failed a check and that was sent
again. OK with ``REPLAYED`` means that the replay was clean.

Format errors
-------------

Each of these ends decoding of the extent with status FORMAT and no replay:

- an offset of 0, or an offset larger than the number of bytes the extent has produced;
- an extent that decodes to more than dlen bytes, or ends with fewer;
- ``tlast`` inside a sequence (after a token, a length extension, or one byte of an offset);
- a packet whose byte count differs from clen;
- a beat other than the last with ``tkeep`` not all ones.

Beats before the error are sent as decoded. Poison starts at the beat that holds the first byte that
cannot be produced. For an error inside a sequence, it may start earlier, at any beat from the one that
holds the sequence's first byte on. From that beat on, every beat has poison set and ``tdata`` zero,
and the packet is filled to dlen bytes. The rest of the extent's input is dropped up to its ``tlast``.

Integrity errors and replay
===========================

Offset, literal length, match length and both history pointers carry mod-3 residues, and every history
byte carries a parity bit. A mismatch marks the data that it affects. When marked data of an extent
reaches the output, the extent has failed. Its beats already written to the output staging buffer are
sent unchanged. From the beat under assembly on, every beat has poison set and ``tdata`` zero.

An extent with both a format error and a mismatch fails as an integrity failure when the marked data
reaches the output no later than the first beat that the format error poisons, and completes FORMAT
otherwise.

First pass
----------

When an extent A fails on its first pass (its beats carry replay bit 0):

#. the block drops every accepted input beat from the failure on, including those of later extents,
   and the completions of later extents do not appear until they are sent again; a packet start seen
   in the cycle of the failure is dropped too;
#. A's output is filled with poisoned beats to dlen, ending with ``tlast``;
#. the block raises ``s_axis_replay_req`` with ``s_axis_replay_tag`` = A's tag and holds both until
   ``s_axis_replay_ack`` is 1 at a rising edge;
#. every input beat is dropped until a packet starts with replay bit 1 and tag A;
#. no completion is written for the failed pass.

The upstream ends the packet it is sending with ``tlast``, then sends A again with replay bit 1 on
every beat, then sends the extents after A again with replay bit 0. A request that comes in the same
cycle as A's own ``tlast`` is handled the same way. The failed pass and the replayed pass both produce
a full output packet for A, so the receiver sees A twice, the first time poisoned.

Replayed pass
-------------

When the replayed pass of A fails too, A is poisoned from the beat under assembly on, filled to dlen
and completed with INTEGRITY and ``REPLAYED`` set. No replay is requested and later extents are not
affected.

Error injection
---------------

``ERR_INJECT`` makes one fault so that the checks, the poison and the replay can be tested from
outside. A parity injection inverts one parity bit of the next whole word written to one history
bank, which is a drain of that bank's write buffer. That word must later be read by a match with an
offset over 256 for the fault to be seen. Partial writes of the word being filled are passed over,
because the same word is written whole a few cycles later with correct parity, and so is the held
last word of a closed extent (the specification's History and forwarding), which no match reads. The
injection stays armed past both. A residue
injection inverts one residue bit of a copier register at its next update. For the registers of the
next entry (SITE 5 to 8, the specification's Pairing) that update is the next load of the next-entry
slot for SITE 6 to 8, and the next paired launch in which the next entry has match bytes for SITE 5.
The injection stays armed until that update comes, so SITE 5 needs a job whose entries pair.
No flip is made in a flush or a core reset. SITE 0 takes no flip from an update that ends an
extent, which is the launch of its last entry or, for an extent that ends inside a beat, its close
step, since the fault would then reach the next extent. The injection stays armed for the next
update, in a later extent when the extent has no other.

One arm makes at most one fault. ``ERR_INJECT.ARM`` clears at the first ``clk_lite`` edge after the
flip, one or two ``clk_core`` cycles later. A core reset in those cycles does not re-arm the
injection: the copier keeps its record of the flip through the reset until ARM has cleared. A flip in
an extent that has already failed causes no further failure or replay.

Release 1.1 (and 1.0) differed in two ways. A parity injection was also made at a partial write of
the word being filled, so it was lost when the word was written whole and ARM cleared with no poison,
capture or replay, depending on input pauses. A core reset between the flip and the ``clk_lite`` edge
cleared the copier's record of the flip, so ARM stayed set and the next matching write or residue
update was flipped again.

Resets of one domain alone
==========================

Core reset
----------

All core state is reset but the completions already queued, which belong to the register side and
are read as usual, and the open-packet record below. Job control completes, in order and with status ABORTED, every descriptor
whose input had started and that had no completion. This includes an extent rewound for a pending
replay and the later extents flushed with it, and an extent whose last beat had not been accepted at
``m_axis``. If an output packet was open at the ``m_axis``
port (a beat without ``tlast`` had been transferred and its ``tlast`` had not), the block sends one
close beat once the core is out of reset: ``tdata`` zero, ``tkeep`` all ones, poison set, ``tlast``
set, and the open packet's tag. A pending replay request is withdrawn. The block is then halted.
The registers keep their values, ``ERR_CAPTURE`` and ``DROP_COUNT`` included.

Lite reset
----------

The registers and both queues are cleared. The core drops every extent that it has accepted and writes
no completion for them. Beats already in the output staging buffer are still sent, without
completions, and a beat on the
``m_axis`` port stays there until it is accepted. If the packet is still open after that, one close
beat ends it. A pending replay request is withdrawn. The block is then halted.

The core is halted from lite edge k+3 on. From that edge until ``CTRL.RESTART``, ``s_axis_tready``
is high and every input beat is dropped, also a beat that was waiting for a descriptor or for
space when the reset came.

Both resets
-----------

Resets of the two domains may overlap in any order. Each then acts as above, and a packet left open
at ``m_axis`` gets its one close beat once the core is out of reset. The exception is power-up. When
the logic of both domains is held in reset together (edges k+3 to m+2 of each, see Resets) for ten
``clk_core`` cycles in a row or more, the block forgets the open packet and sends no close beat, as
the receiver is taken to be reset too. For six cycles or fewer it keeps the packet and closes it, and
for seven to nine either can happen. Both reset ports held low together for 16 ``clk_core`` cycles
give a power-up, and power-up must hold them so.

Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 68

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44434D50
   * - 0x004
     - ``CONFIG``
     - RO
     - [1:0] parser lanes, [12:8] descriptor queue depth (16), [20:16] completion queue depth (16)
   * - 0x008
     - ``CTRL``
     - WO
     - [0] RESTART, write 1 to leave the halted state; reads 0
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] HALTED, [1] DESC_FULL, [2] REPLAY_PENDING, [12:8] DESC_COUNT, [20:16] COMP_COUNT
   * - 0x010
     - ``IRQ_STATUS``
     - RW1C
     - [0] COMP, [1] ERROR, [2] OVERFLOW
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - [2:0], one enable per ``IRQ_STATUS`` bit
   * - 0x020
     - ``DESC_CLEN``
     - RW
     - [23:0] compressed length in bytes
   * - 0x024
     - ``DESC_DLEN``
     - RW
     - [23:0] decompressed length in bytes
   * - 0x028
     - ``DESC_PUSH``
     - WO
     - [7:0] TAG, a write queues {TAG, ``DESC_CLEN``, ``DESC_DLEN``}; reads 0
   * - 0x030
     - ``COMP_POP``
     - RO
     - [31] VALID, [11] REPLAYED, [10:8] STATUS, [7:0] TAG; a read pops
   * - 0x040
     - ``ERR_INJECT``
     - RW
     - [0] ARM, [1] KIND, [6:2] SITE, [7] BIT
   * - 0x044
     - ``ERR_CAPTURE``
     - RO
     - [4:0] class of the first mismatch since the last read, [15:8] mismatch count (saturating); a read clears
   * - 0x048
     - ``DROP_COUNT``
     - RO
     - [15:0] beats dropped at the input gate (while halted, of a packet with another tag, and from a failure until the replayed packet starts), saturating. The rest of an extent after a format error is not counted.

Unused bits read 0. ``DESC_COUNT`` counts descriptors written and not yet completed. ``COMP_COUNT``
counts completions not yet read. ``DESC_FULL`` is set when ``DESC_COUNT`` + ``COMP_COUNT`` = 16.
``REPLAY_PENDING`` is set while a replay has been requested and its packet's first beat has not yet
been admitted.

- ``IRQ_STATUS.COMP`` is set when a completion is queued, ``ERROR`` when one with a status other than
  OK is queued, and ``OVERFLOW`` when a ``DESC_PUSH`` is refused. ``irq`` is the OR of the enabled
  status bits, from a flip-flop, one ``clk_lite`` cycle after the status bit changes.
- ``ERR_INJECT.ARM`` clears itself at the first ``clk_lite`` edge after the injection has been
  made. KIND 0 is a parity injection:
  SITE[4:2] is the bank and SITE[1:0] the byte lane. KIND 1 is a residue injection, BIT is the residue
  bit, and SITE selects the copier register:

  .. list-table::
     :header-rows: 1

     * - SITE
       - register
       - ``ERR_CAPTURE`` class
     * - 0
       - write pointer
       - 3
     * - 1
       - source pointer
       - 4
     * - 2
       - offset
       - 5
     * - 3
       - literal length
       - 6
     * - 4
       - match length
       - 7
     * - 5
       - next entry's source pointer
       - 4
     * - 6
       - next entry's offset
       - 5
     * - 7
       - next entry's literal length
       - 6
     * - 8
       - next entry's match length
       - 7

- ``ERR_CAPTURE`` classes: 0 to 2 parser offset, literal length, match length; 3 write pointer;
  4 source pointer; 5 to 7 copier offset, literal length, match length; 8 history parity; 9 staging
  parity. The next entry's registers report the classes of the current entry's.

Access rules
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - a write
     - both channels are taken at the same edge, and the write acts at the ``clk_lite`` edge after that handshake, when ``bvalid`` rises; ``bresp`` OKAY
   * - a read
     - returns the registers as they stand after its address handshake, or after a write that acts at the next edge
   * - byte strobes
     - apply to RW fields; a command (RESTART, DESC_PUSH, W1C) acts when ``wstrb[0]`` is 1
   * - unmapped address
     - a read returns 0 with SLVERR; a write has no effect and returns SLVERR. An address that is not a multiple of 4 is unmapped.
   * - ``COMP_POP`` read and ``DESC_PUSH`` write together
     - both act, the push first
   * - ``DESC_PUSH`` while ``DESC_FULL``, or with ``DESC_CLEN`` or ``DESC_DLEN`` zero
     - refused with SLVERR, the queue is unchanged and ``IRQ_STATUS.OVERFLOW`` is set
   * - ``COMP_POP`` read with no completion queued
     - returns 0 with OKAY and pops nothing
   * - a completion queued in the same cycle as a ``COMP_POP`` read of an empty queue
     - the read returns 0; the completion is read by the next ``COMP_POP``
   * - ``IRQ_STATUS`` write-one-to-clear in the same cycle as the event that sets the bit
     - the bit stays set
   * - outstanding transactions
     - one write and one read at a time; the next address is taken after the response handshake

Stream rules
------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - ``m_axis_tvalid`` high
     - the beat and its side bits stay unchanged until ``m_axis_tready`` is 1, except through a core reset
   * - replay request in the same cycle as the failed extent's ``tlast``
     - the ``tlast`` beat is dropped like every beat accepted from the failure on
   * - a beat of a later extent accepted before the failure is seen
     - dropped; the extent's completion comes only after it is sent again
   * - reset in the same cycle as a transfer
     - a transfer completed at edge k or k+1 (see Resets) has taken place; none completes after k+1 until the domain is out of reset
