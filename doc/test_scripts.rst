=====================
Project test scripts
=====================

The project's own scripts cover what the sign-off command does not: the four-state reset
simulation, the scan shift simulation, the checks that ``make bench`` adds to the top-level bench, and
the runs that settle each mutant that survived the sign-off bench. The two simulations run in the simulator through ``tools/``, fail on a missing file,
a crash, a time-out or a bench line they cannot parse, and print a verdict and ``N passed, N
failed``. Their output goes to ``build/reset4/`` and ``build/scan/``. The fault-injection bench, the
cell-list check and the floorplan check have their own notes.

Four-state reset simulation
===========================

``scripts/sim/reset4.sh`` with the bench ``tb/reset4/dcmp_reset4_tb.sv`` (commit 592dca5).

What it checks
--------------

The design starts from X. ``clk_lite`` rises with every other ``clk_core`` edge. Three phases:

- ``both``: both resets held low for 16 core cycles (8 lite cycles) and released;
- ``core_alone``: after traffic, the core reset alone;
- ``lite_alone``: after traffic, the lite reset alone.

The traffic writes IRQ_ENABLE, CTRL.RESTART and two descriptors, sends a 6-byte literal-only
extent and leaves a second one open after its first beat. From 8 core cycles after each release,
every core cycle for 64 cycles, none of these 14 outputs may hold X or Z: ``s_axis_tready``,
``s_axis_replay_req``, ``s_axis_replay_tag``, ``m_axis_tvalid``, ``m_axis_tlast``,
``m_axis_tuser``, ``m_axis_tkeep``, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_bvalid``,
``s_axil_arready``, ``s_axil_rvalid``, ``irq`` and ``scan_out``. That gives 42 checks. Outputs
that are unknown while the traffic runs are printed as information only.

How it is run
-------------

- ``scripts/sim/reset4.sh``: the RTL as ``design.json`` lists it;
- ``scripts/sim/reset4.sh --netlist build/flow/dcmp_placed.v``: a netlist, with the kit's cell
  models (copied to ``build/`` under each threshold suffix by ``scripts/sim/cell_models.py``), the
  clock gate and macro models of ``rtl/model``, and no specify paths;
- ``scripts/sim/reset4.sh --bad``: a copy of the RTL in ``build/`` with the reset of
  ``s_axil_bvalid`` removed. It passes only if the bench fails that output.

Results
-------

=======================================  =====================  ========
run                                      result                 time
=======================================  =====================  ========
RTL                                      42 passed, 0 failed    1 s
RTL without the ``s_axil_bvalid`` reset  41 passed, 1 failed    1 s
placed netlist                           31 passed, 11 failed   3 s
placed netlist, current flow             39 passed, 3 failed    1 s
placed netlist, chains end on reset      42 passed, 0 failed    1 s
same after the clock tree                42 passed, 0 failed    1 s
same after global route                  42 passed, 0 failed    1 s
same, final                              42 passed, 0 failed    1 s
=======================================  =====================  ========

The placed netlist was built from commit eed27d9 (sha256 37c3585e...). Its failures:

- ``scan_out`` after every reset. Stitching ends 12 of the 16 chains on a flop that is still
  unknown after reset, a data flop without reset such as ``u_assembler.u_output.side_last[23]`` (chain 0),
  ``u_copier.u_window.beat3[163]`` (chain 7) and ``u_jobctl.u_slave.write_strobe[2]`` (chain 15).
  The stitching script now ends each chain on a flop that its domain's reset sets (see
  Chain ends, below). With the current flow and before that change, only ``scan_out`` failed.
- ``m_axis_tuser`` and ``irq`` after the core reset alone; ``s_axis_tready``,
  ``s_axis_replay_tag``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` and
  ``m_axis_tkeep`` after the lite reset alone. All of them come from the parser X described
  next. In a copy of the bench whose first extent has a long match, which loads that register,
  the netlist's only failures are the three ``scan_out`` checks.

X source in the RTL
-------------------

In the RTL all control outputs are known after every reset, but the traffic runs into an X that
nothing clears. ``u_parser.match_offset`` has no reset and is loaded only when a match length
runs into extension bytes. An entry from the slow path takes it as its offset (``slow_offset``
defaults to ``match_offset``), and so does the literal-only last sequence of an extent. Before any
long match the path is:

``u_parser.match_offset`` (X) -> ``slow_offset`` -> ``item_offset`` ->
``gen_entry[0].u_entry.offset_q`` and ``offset_res_q`` (a residue of X) -> ``ps_chk_err[0]``
(``ps_chk_live`` is the entry's valid) -> ``entry_marked[0]`` -> queue entry bit 47 ->
``seq_entry[47]`` -> ``u_copier.u_plan.entry_marked`` -> ``chunk_mark`` -> ``rec_mark`` ->
``u_assembler.u_queue`` ``head_mark`` -> ``bad`` -> ``first_fail`` and ``record_step`` ->
``pop`` (X) -> the record queue's ``count`` and ``head_valid`` (X).

A second branch runs ``seq_entry[15:0]`` -> ``u_copier.u_plan.offset_q`` -> ``cp_chk_err[2]``
(live with ``entries_loaded``) -> ``fault_now`` -> ``fault_pending``, which holds the X until a
reset or flush. With real values the stored residue always fits the value, so the check passes;
in four states the residue of X compared with itself is X.

Proposed fix, for the parser's owner: ``match_offset <= clear ? 16'd0 : match_offset_next;`` in
``dcmp_parser.v``. With that line changed in a copy under ``build/``, the traffic completes with
OK, and 10 of the top-level bench's 11 hanging runs pass (below).

The top-level bench in the simulator
------------------------------------

The hang of ``tb/dcmp_tb.sv`` in the four-state simulator (input beats taken, no output ever) is
this X, not a scheduling difference. In run ``random`` the first extent (tag 11) is 8 literals.
Its end entry leaves the parser with bit 47 unknown at 86.9 ns, the copier's record reaches the
assembler with ``rec_mark`` unknown at 93.1 ns, the assembler's ``pop`` turns X at 94.4 ns and
its ``head_valid`` at 95.6 ns. An ``if`` on X takes its else branch, so ``m_axis_tvalid`` stays 0 and the
watchdog ends the run after 20,000 cycles. 11 of the 12 runs hang this way; ``wrap`` passes (its
entries were not traced).

With the one-line fix in a copy, 11 runs pass in the simulator with the same cycle counts as in
the bench's Verilator build of the unchanged RTL (for example ``random`` 7,307, ``regs`` 1,655,
``literal`` 74,955 cycles). ``boundary`` fails in both alike: 24-byte matches at offset 40 run at
12.237 B/cycle, below the bench's 15.5.

Scan shift simulation
=====================

``scripts/scan/shift_sim.sh`` with the bench ``tb/scan/dcmp_scan_tb.sv`` (commit a29b1c3).

What it checks
--------------

``scripts/scan/trace_chains.py`` follows each chain in the netlist from ``scan_out[i]`` back
to ``scan_in[i]`` through the SI pins, through buffers and inverters (``CKINVDC`` clock
inverters included, which setup repair puts on flop outputs). It counts the stages and
the inverters, finds each stage's clock port, and fails on a chain that reaches another
``scan_in``, a loop, a driver that is not a scan flop, buffer or inverter, a chain with two
clock domains, a flop reached by two chains, or a scan flop on no chain. Each chain's length and inversion (stages plus
inverters, modulo 2, as an ``SDFH`` stage drives only ``QN``) go to ``build/scan/*/chains.hex``.
With ``scan_en`` = 1 and both clocks at the 10 ns shift period, the bench shifts 256 bits into
every chain: 0011 repeated, a walking one, a walking zero and 01 repeated, with the phase and
the walking bit's place differing by chain. Each chain's output must show those bits,
inverted as traced, after exactly its length. For a failing chain it also prints any length
that fits.

How it is run
-------------

- ``scripts/scan/shift_sim.sh``: ``build/flow/dcmp_placed.v`` (``--netlist FILE`` for another);
- ``scripts/scan/shift_sim.sh --bad``: a copy with the SI pins of the 101st flops of chains 0
  and 1 swapped, simulated against the good netlist's chain table. It passes only if both
  chains fail.

Results
-------

On the placed netlist of commit eed27d9: 15,435 scan flops, all on chains. Chains 0 to 14 are
``clk_core`` (chain 0: 951 stages, inversion 1; chains 1 to 14: 952 stages, inversion 0) and
chain 15 is ``clk_lite`` (1,156 stages, inversion 0). 16 passed, 0 failed, in 5 s (1,412 shift
cycles). The swapped copy: chains 0 and 1 fail, 100 of 256 bits wrong each and no length fits,
and the trace of the copy fails both chains; 14 passed, 2 failed, in 8 s.

On the netlists of the current flow (``make final LAYOUT_WORK=build/scanfix``), 16,009 scan
flops on 15 ``clk_core`` chains of 987 to 992 stages and one ``clk_lite`` chain of 1,156:

===================================  ========================  ====================
netlist                              chain trace               shift simulation
===================================  ========================  ====================
after placement repair               16,009 of 16,009 flops    16 passed, 0 failed
after the clock tree and its repair  16,009 of 16,009 flops    16 passed, 0 failed
after global route and its repair    16,009 of 16,009 flops    16 passed, 0 failed
final                                16,009 of 16,009 flops    16 passed, 0 failed
===================================  ========================  ====================

The netlists after the clock tree hold ``ICGx3`` to ``ICGx8DC``, which have no model in
``rtl/model``. They were simulated from a copy with those cells renamed to ``ICGx2``, which has
the same pins and function.

Chains cut at clock inverters
-----------------------------

Before the tracer took ``CKINVDC`` as an inverter, it found 12,049 stages on the placed
netlist against the 16,009 flops stitched, and stopped chains 0, 1, 2 and 7 at cells such as
``CKINVDCx20_ASAP7_75t_L rebuffer1615``. Each of the 3,960 missing flops was on one of those
four chains. No chain was cut. Setup repair at placement (it logs "Rebuilt 372 cones of logic")
had rebuffered some flop outputs with pairs of inverters, 44 of them ``CKINVDC``. We wrote a
netlist from the database after stitching and after each later stage, and traced them with
``CKINVDC`` taken as an inverter. Every one had all 16,009 flops in exactly the stitched order.

Chain check in the flow
-----------------------

``flow/scan_check.tcl`` writes a netlist from the database and traces it with
``scripts/scan/trace_chains.py``. It runs at the end of placement repair, the clock tree stage and
global route, and before the final report. A failed trace stops the stage, and the trace goes to
``reports/.../scan_chains_STAGE.txt``. ``make scan-chain-check-bad`` takes the placed database
and moves one flop's scan input to the output of the flop two places earlier. It passes only if
the check fails with ``FAIL 1 scan flops are on no chain``, and it does.

Chain ends
----------

Stitching now ends each chain on a flop that its domain's reset sets. The asserted value of
``core_reset_stage3`` or ``lite_reset_stage3`` is carried forward through the gates whose
outputs it forces, with every other net unknown. A flop whose D comes out known counts. That
gives 672 ``clk_core`` and 172 ``clk_lite`` flops. A chain whose own flops include none of
them takes the nearest one from another chain. A synchronizer's first stage still never ends a
chain.

The stitching script runs its own global placement only when no instance is placed. The tap
cells are already placed, so it never runs, every flop stands at the origin and the chains
follow the netlist's order. With that fixed, chains by location needed 15,715 hold buffers
against 8,503, and the final setup slack went from -77 to -99 ps in one run each. The netlist
order stays for placement.

Since run 23 the chains are stitched a second time once the clock tree stands, in clock-leaf
order, with both rules kept. On the final netlist of run 23 the chain trace finds 16,009 of
16,009 flops, the shift simulation passes 16 of 16 chains and the four-state reset simulation 42
of 42 checks. ``make signoff`` now simulates the hand-off netlist instead of the placed one.

Top-level bench under make bench
================================

``make bench`` (``tb/run.sh``) builds ``tb/dcmp_tb.sv`` with ``STALL_ACCOUNT`` defined and binds the
history probe ``tb/dcmp_history_probe.sv`` into it. Both read signals inside the design, which the
sign-off bench may not do and netlists do not have, so the sign-off bench runs the same cases with the
port checks alone. In both builds every output beat of every extent is compared byte for byte with
the model's output. The cases come from ``tests/gen_cases.py``, and the locked ``workload``,
``short`` and ``boundary`` cases are unchanged.

Boundary run
------------

- The run fails when ``skewed_16`` runs below 15.84 B/cycle, as it does for ``half_match_16``. On the
  release 1.0 RTL (commit 8b5813e, with this check added) ``make bench`` fails it with ``BENCH FAIL
  skewed lengths with a 16-byte mean ran at 12.874 B/cycle, below 15.84``.
- ``all_match_16_bound_bytes_per_cycle`` gives the bank bound 256 / (8 + R) beside the measured
  figure, with R in ``all_match_16_read_words_per_32_bytes``.
- For each case, ``CASE_queue0_idle_cycles`` and ``CASE_queue1_idle_cycles`` count the cycles of
  the output window in which that sequence queue macro is neither read nor written
  (``ram_chip_enable`` low).
- The stall accounting counts B's bytes (``pair_bytes``) in a paired launch. It also counts each
  case's paired launches (``CASE_pair_launches``) and refused pairs (``CASE_pair_refused_CAUSE``). A
  pair is refused when entry A ends with B waiting and no pair is made. The cause is the first join
  condition that fails, in the specification's order: ``extent_end`` (``pair_extent``), ``offset``
  (``b_joins``), ``literals_both`` (``pair_one_literal``), ``bank`` (``pair_bank_free``), ``other``
  (``pair_static``, which also needs room after A's bytes) and ``literals_late`` (``pair_go``). A
  launch of fewer than 16 bytes in which a pair was refused loses its share under
  ``CASE_lost_pair_CAUSE`` instead of ``narrow_chunk``.

``make bench`` at commit 60fba7a (release 1.1 RTL as of commit 0c00793, with six record credits):

=================  ========  =====  ===============  ==============  ===============================
case               B/cycle   bound  paired launches  refused pairs   queue macros idle
=================  ========  =====  ===============  ==============  ===============================
``half_match_16``  16.000    16.00  0                1,503 literals  1,536 and 1,536 of 1,536 cycles
``all_match_16``   14.003    14.81  9                1,485 bank      248 and 248 of 1,755 cycles
``skewed_16``      16.000    16.00  574              560 bank        20 and 19 of 1,536 cycles
``offset_40``      16.010    16.00  0                1,023 offset    546 and 545 of 1,537 cycles
=================  ========  =====  ===============  ==============  ===============================

Each case also has one or two refusals at its extent's end. In ``skewed_16`` 169.5 cycles go to
launches narrowed by a bank refusal, 164.0 to other narrow launches, 195.0 to output credits and 12.0
to the interlock and full write buffers, and wide paired launches win back 547.5. Its queue macros
are accessed in 99% of the window's cycles, so in this case the entries pass through the macros
rather than the bypass.

Pairing cases
-------------

Extents with a pair check come last in their run and run alone, or with the next extent when the
case needs two. ``make bench`` counts the paired launches and refusals while they run and fails the
run when the case does not show what it was made for.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - run
     - case
     - ``make bench`` requires
     - at commit 60fba7a
   * - ``random``
     - B at offset 64, in matches of 4 to 40 bytes, among them a 24-byte B after the first 32 bytes of
       a 40-byte A
     - a paired launch
     - 72 paired launches
   * - ``random``
     - the same at offset 63
     - no paired launch, a refusal for ``offset``
     - 0, and 143 refusals
   * - ``random``
     - B after an A at offset 5 or 20 (B at 100 or 200)
     - a paired launch
     - 15
   * - ``random``
     - 8-byte matches over 256 whose sources lie on A's source or 256 bytes from it, so that B reads a
       bank that A reads
     - no paired launch, a refusal for ``bank``
     - 0, and 89 refusals
   * - ``random``
     - 8-byte matches over 256 whose sources lie 16 bytes apart, so the banks differ
     - a paired launch
     - 50
   * - ``random``
     - B as the first entry of the next extent, after an unaligned and after an aligned extent end
     - a refusal for ``extent_end`` in each, and pairs inside the next extent
     - 1 and 2 refusals; 17 and 16 paired launches
   * - ``literal``
     - A = 4 literals and a 4-byte match at offset 40, B = 4 literals and a 4-byte match at offset 100
     - no paired launch, a refusal for ``literals_both``
     - 0, and 60 refusals
   * - ``literal``
     - literals on A's side only, and on B's side only
     - a paired launch
     - 9 and 8
   * - ``wrap``
     - after 66 KiB, 800 pairs each of A = 9 bytes at offset 100 and B = 7 bytes at offset 65,535,
       65,534 or 65,533, so B starts at a write position of 1 mod 4 and its source word holds A's
       last byte; ``m_axis_tready`` low for 600 cycles 24 beats into each stretch
     - for each offset, the first launch after 16 cycles without one is such a pair
     - one each, after 321 to 322 cycles
   * - ``inject``
     - ``ERR_INJECT`` KIND 1 at sites 0 to 8, armed at output beat 8 of an extent of 16-byte matches
       at offset 100; one poisoned extent and one replay each, the replay exact
     - one residue flip, in a paired launch, and paired launches
     - 9 of 9 flips in paired launches; classes 3, 4, 5, 6, 7, 4, 5, 6, 7
   * - ``reset_core``
     - a core reset 16 output beats into an extent of 16-byte matches at offset 100, then an extent of
       pairs; twice, the second reset one cycle later
     - each reset reaches the copier in or just after a paired launch, one of them in one; pairs in
       all four extents
     - in one, and just after one; 20, 15, 21 and 14 paired launches

Every paired launch of every run is also held to the join rules that the bench can see from the
entries: A ends in the launch and is neither its extent's last entry nor a close step, B is not its
extent's last entry, B's offset is 64 or more, at most one side carries literals, B places at least
one byte and the launch at most 32. A refusal with every join condition met fails the run too.

Format and overlapping reset cases
----------------------------------

For each format error the model gives two byte counts. The first counts the bytes of the
sequences that end before the error, and a poisoned beat that lies wholly within them fails the
run. The second counts every byte that the input before the error gives, and a clean beat that
reaches past it fails too. Where both counts end in the same beat, poison must start at exactly
that beat. The extent's input ends where its byte count first disagrees with the descriptor: at
byte clen of a longer packet, at the end of a shorter one, or at the first missing byte of a beat
before the last that is not full.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - run
     - case
     - the bench requires
   * - ``format``
     - a last literal run that ends at the end of a full last beat: 62 literals in two beats (tag
       0x61), 4 literals, a 20-byte match and 86 literals in three (tag 0x62), runs from beat 0 to the
       end of beat 3, from beats 1, 2 and 3 to the end of the next beat, a run whose token is in
       beat 0 and whose bytes fill beat 1, and two one-beat packets
     - OK with every byte
   * - ``format``
     - 40 sequences of 4 literals and a 12-byte match at offset 4, then 8 literals (648 bytes from
       289): clen 290, clen 288, and a 31-byte beat before the last
     - FORMAT with beats 0 to 19 exact. Poison from beat 20 for clen 288 and the short beat. For
       clen 290 beat 20 may be clean or poisoned, since its 8 literals all arrived.
   * - ``reset_lite``
     - an extent's packet open at ``m_axis``, two beats taken and the third waiting, through a lite
       reset and a core reset that overlap. The lite port is low for 3 ``clk_lite`` cycles and the
       core port for 3 core cycles from 8 core cycles after it fell. Then the core port is low for
       16 core cycles and the lite port for 3 ``clk_lite`` cycles from 4 core cycles later. Each is
       repeated with the other port released first (lite port 12 ``clk_lite`` cycles, core port
       3 or 12 core cycles). The domains are held in reset together for 1 to 5 core cycles.
     - one close beat with the extent's tag before any beat of the next extent, which decodes
       exactly and completes OK. At most an ABORTED completion of the open extent is left.

On release 1.3.1's RTL, with each format case run alone, the first seven literal-run extents fail
with ``pass 0 poisoned`` and the one-beat packets pass. Clen 290 and 288 fail with ``beat 19:
poisoned, but its bytes decode before the format error``, and the short beat fails at beat 16.
``reset_lite`` fails with ``no close beat of tag 124 after overlapping lite and core resets``.
With the parser of commit 8392879 and the assembler output of commit 7704743, all of these pass.

With those commits alone the format run still fails at older cases. An extent that decodes 7 bytes
short of dlen poisons beat 51, whose bytes all decode, where poison must start at beat 52. Three
extents whose dlen ends at a sequence's end, with a further sequence after it and dlen not a
multiple of 32, poison their last beat, although every byte of it decodes. Release 1.3.1's RTL
fails the same extents. With the parser and assembler of commit d021152 all 12 runs pass.

The mutants check on commit d021152 left mutant 19 alive. It counts a digit of 1 in bits [5:4] of
lane 1's item offset residue as 0, which only an entry with a format error uses. Since commit
c29736e the format run ends with one-beat extents whose offset is 0 or past the bytes produced,
decoded in lane 1 or lane 0, and they catch it (entry 19 of ``tests/cases/mutants.json``). The
release run at commit f1c71e3 (run 48) catches it with ``test=format,in_gap=10,seed=8``; its
survivors are 8, 12 and 104.

History probe
-------------

The probe follows every entry that the copier takes (``seq_take``, ``seq_entry`` and
``seq_entry2``) through slot A or B. Bytes that a paired launch places for B (``pair_bytes``) count
for B, so a B that fits its paired launch is measured like an entry placed in one step, against the
same 9 cycles. Slot B holds an entry while the entries ahead of it are placed, so an entry's latency
counts from the later of its pop and the last launch of those entries. On the release 1.0 RTL, with
the taken entries read as its pops, the probe gives the same figures as before in the runs compared.

At commit 60fba7a the probe measured 2,810 sequences in the 12 runs, 652 of them placed as B, with 8
cycles worst (in ``reset_core``; B: 6), and no unwritten extent tail.

Seen to fail
------------

=====================================================  ===================================================================
bad input                                              result
=====================================================  ===================================================================
release 1.0 RTL, commit 8b5813e                        ``boundary``: ``skewed lengths with a 16-byte mean ran at 12.874 B/cycle, below 15.84``
release 1.0 RTL of 8b5813e, new names tied to no pair  ``random``: ``no paired launch``; ``literal``: ``no pair refused for cause literals_both``; ``wrap``, ``inject`` and ``reset_core``: ``no paired launch``
a copy of the RTL whose B joins at offset 63           ``random``: ``paired launch with B's offset 63, under 64``
a copy of the RTL with literals allowed on both sides  ``boundary``: ``paired launch with 8 literals of A and 8 of B``; ``literal``: ``paired launch with 14 literals of A and 4 of B``
``+history_bound=5`` on the release 1.1 RTL            ``wrap``: ``sequence of 10 bytes at 008f placed as B, counted from edge 78, not written after 5 cycles``
=====================================================  ===================================================================

The copies are made in ``build/`` from the RTL of commit 23c5bc9. The sign-off bench catches the copy with literals on both sides by
its data (``boundary`` at beat 18 of ``half_match_16``), but passes the copy whose B joins at offset
63 in all 12 runs, so the offset rule is checked by ``make bench`` alone.

Residue injections of the inject run
------------------------------------

The ``inject`` run ends with four cases whose extents the bench builds itself, with lengths and
offsets from a generator of its own. With ``+test=inject``, ``+kind=inject_pairs``,
``inject_slot_b``, ``inject_short_extent`` or ``inject_capture`` runs one of them alone.

- ``inject_pairs``: 38 jobs, each of 300 literals and a 4-byte match at offset 10, then 20 matches
  of 4 to 15 bytes without literals at offsets 257 to 290, which pair, then 6 literals. Each job is
  armed while the block is idle, at SITE 1 in 16 jobs, SITE 5 in 8 and SITES 0, 2, 3, 4, 6, 7 and 8
  in 2 each, with BIT alternating. Every flip must poison the first pass and give one replay that
  completes OK with ``REPLAYED``. ``ERR_CAPTURE`` must hold class 4 for SITES 1 and 5.
- ``inject_slot_b``: 9 rounds of a literal-only extent X of 600 to 1,024 bytes and an extent Y
  right behind it (240 literals and a 10-byte match at offset 2, 12 sequences of 0 or 1 literal
  and a 4 to 8-byte match at offsets 64 to 240, then 4 literals). SITE 6, 7 or 8 is armed after
  both descriptors are written and before any beat is sent. X must complete OK without poison, and
  Y must fail once and be replayed. X stays one entry, since a longer literal run is split at
  1 KiB and the flip would then land in X's second entry.
- ``inject_short_extent``: 5 rounds of a literal-only extent of 27, 1, 13, 15 and 30 bytes in one
  input beat (27 is token 0xF0, extension byte 0x0C and 27 literals, clen 29), each followed by an
  extent of 1,000 bytes of near and far matches. SITE 0 is armed while the block is idle. The short
  extent must complete OK with no poison and no replay request, and ``ERR_INJECT`` must then still
  read the armed value and ``ERR_CAPTURE`` 0, since its launch and its close step both end the
  extent. The flip must then land in the 1,000-byte extent, which fails once and is replayed, with
  class 3 or 4. A 31-byte extent is left out: its last byte comes in a second input beat, so its
  first launch does not end it and takes the flip itself, on release 1.4's RTL as on the current.
- ``inject_capture``: SITE 0 is armed for the first pass of a 1,000-byte extent and again before
  its replay, so it completes INTEGRITY with ``REPLAYED``. ``ERR_CAPTURE`` is read, three clean
  1,000-byte extents follow, and ``ERR_CAPTURE`` must then read 0, since a read clears it.

The copier's mends are those of commits ad8ef8d, 8e7e6ac and 9996d44, and the parser's of commit
8392879. Results of the sources that ``make bench`` builds, one case at a time:

==================  ==================================================================  ===================================================
case                release 1.3.1 RTL (77976a8)                                         with the mends
==================  ==================================================================  ===================================================
``inject_pairs``    ``extent 24: injected fault not seen, first pass clean``            38 of 38 jobs; class 4 at SITES 1 and 5
``inject_slot_b``   ``extent 18 (tag 193) pass 0 poisoned``                             9 of 9 rounds; Y with class 5, 6 or 7 by SITE
``inject_capture``  ``ERR_CAPTURE 00003a04 after three clean extents that followed``     ``ERR_CAPTURE`` 0; 59 mismatches of class 3 before
                    ``a failed replayed pass``
==================  ==================================================================  ===================================================

On release 1.3.1's RTL, a copy of the bench that starts ``inject_pairs`` at a given job shows jobs
6 and 7 of the 16 at SITE 1 undetected, and the other 36 jobs passing.

On release 1.4's RTL ``inject_short_extent`` fails its first round with ``ERR_INJECT 00000002 after
the 27-byte literal extent 105 (tag 24), expected 00000003 still armed``: the close step took the
flip. On the RTL of commit a94bfb1 ``make bench`` passes its 12 runs, and every round's flip lands
at the first launch of the 1,000-byte extent, with class 3. The ``inject`` run then takes 64,056
cycles.

With the mends, ``make bench`` passes its 12 runs. The ``inject`` run takes 62,536 cycles (51,588
without these cases), and the 12 runs take 3.4 to 4.0 s in all (3.5 to 3.8 s before).

Mutant survivors
================

Every mutant that survives the mutants check of the sign-off command is kept in
``tests/cases/mutants.json`` as a text edit of the RTL that must match exactly once. An entry keeps
the number of the draw in which it was first kept, and its ``drawn`` list gives the commit of each
draw that left it alive with its number in that draw. ``make mutant-bench MUTANT=N`` applies one
to a copy of ``rtl/`` in ``build/mutant/N`` and runs every bench run on it, and passes when a run
fails. ``make mutant-equiv MUTANT=N`` synthesizes the copy and proves its netlist equal to the
original RTL and to the mutated RTL with the equivalence tool (``tools/README.rst``). Only exit 0
of both proofs counts. A proof takes the whole design or the smallest unit whose outputs hide the
mutation. Such a unit may be a harness in ``scripts/mutants/proof/`` that joins units as the top
level does, and a unit without registers is compared output by output. Entries 910 and 921 are
not sign-off mutants, and their proofs must fail. Both do (exit 1, at ``err_class[3]`` and at
``residue[0]``) on the RTL of commit febb05e.

Release 1.2 draw
----------------

The mutants check of the ECO's configuration (run 39) draws from the patched copy's RTL and runs
its bench. It catches 26 of the 30 mutants drawn over all modules (86.7%, at least 85%) and 19 of
the 20 in control logic (95%, at least 70%). The survivors are 7, 8, 12 and 21. 8, 12 and 21 are
those of the release 1.1 draw below, with the same reasons.

Mutant 7 holds bank 4's idle term at 1 in ``bank_old``, so an old-word read can be issued in a cycle
in which the bank is read for a match or drains its buffer, and the word kept as the old one is then
another. The sign-off bench of release 1.2 never read those lanes back at the ports. ``make bench`` binds an
old-word probe (``tb/dcmp_old_word_probe.sv``, from the ECO's bench patch) that keeps a copy of each
bank from the writes at the macro's pins and compares every old-word read with the last write to its
row. On the patched RTL it passes all 12 runs (from 14 to 22,150 old-word reads compared in each).
With mutant 7 applied by hand to the patched copy it fails 9 of the 12 runs, the first being
``workload``: ``old-word probe: bank 4 row 56 read ab9c0a299 as its old word, last written
000000000``.

The ``inject`` run now ends with a case that reads those lanes back at the ports. One extent of
73,266 bytes stops 16 times, 1 and then 2 bytes into a word of each bank in turn, and the match after
each stop reads the rest of that word at offset 65,535. Those bytes were written 64 KiB earlier, and
only the word's old read keeps them through its partial write. Each stop follows 31 matches of 14 to
16 bytes at offsets over 256, so that the write buffers are still draining when the copier stops.
The bench builds the extent itself, like the injection cases of that run, and holds back the offset
of the match after a stop until the output has sent every beat before the stop. Entry 7 of
``tests/cases/mutants.json`` holds the mutation for ``make mutant-bench``. Results on the RTL of
commit 9416d2b with this bench:

==============================  ==========================================================================
run                             result
==============================  ==========================================================================
``make bench``                  12 passed; ``inject`` 51,588 cycles (43,364 before), 5,761 old-word reads compared
the sign-off bench's build      12 passed, 2.6 s for the 12 runs
``make mutant-bench MUTANT=7``  ``inject`` fails, the other 11 runs pass
==============================  ==========================================================================

The failure is at core cycle 48,713, in the stop 1 byte into bank 4's word:

.. code-block:: text

   BENCH FAIL extent 48 (tag 223) beat 2122: data 3b1ef1d4af8265edb6937c5922cfa864391ef32b0ef9deb3886d4227fcd1311a, expected 3b1ef1d4af8265edb6937c59220fe864391ef32b0ef9deb3886d4227fcd1311a

Bytes 17 and 18 of the beat are wrong, the copies of lanes 2 and 3 of that word. The kill rests on
the copier's timing. With this RTL, bank 4 is still draining its buffer (two words deep) in the cycle
in which the bytes of either of its stops land, as a print of the history unit's signals in a build
of our own showed. A change that empties the buffers sooner would let the mutant pass the case, and
the probe stays the check that compares every old-word read.

Entry 2 is removed from ``tests/cases/mutants.json`` by the ECO's bench patch: it edits the
partial-write term of the parity flip select, which the ECO deletes, so it cannot apply to the
patched RTL.

Release 1.1 draw
----------------

The mutants check (``--only coverage,mutants``, default seed) on commit 8fbc273, whose RTL is that
of commit febb05e and whose bench is that of commit 60fba7a, passes its bars in 829 s. It catches 27
of the 30 mutants drawn over all modules (90%, at least 85%) and 19 of the 20 in control logic (95%,
at least 70%), and leaves four survivors: 8, 12, 21 and 107. Mutants 8 and 107 are the mutations of
entries 10 and 106, on code that has not changed since release 1.0. The same run gives 99.30% of
lines and 98.24% of branches.

.. list-table::
   :header-rows: 1
   :widths: 7 33 60

   * - mutant
     - what it changes
     - outcome and evidence
   * - 8 (entry 10)
     - ``dcmp_check.v``: bit 4 of the captured error class held at 0 outside reset
     - equivalent. The nine copier sites still report classes 3 to 7, so classes run from 0 to 9
       and bit 4 is 0 from reset on. Proved on ``dcmp_check`` alone, both proofs exit 0 in 7 s.
   * - 12
     - ``dcmp_assembler_queue.v``: a core reset no longer opens the clock gate of slot 0's data,
       so slot 0 keeps the record it held before the reset, where the original loads it with the
       record data that the copier presents during the reset
     - open, no test and the proof undecided (see below). The proof unit
       ``dcmp_assembler_checked`` joins the assembler and the checker as the top level does. With
       the staging buffer's own wrapper the proof ends with exit 1 at the macro's write data
       (``wd_in[252]``). With the stand-in wrapper that the entry names, whose macro is given write
       data only in a write, it ends with exit 2 after 1,324 s: no relation between the registers
       found, and no trace that reaches a port.
   * - 21
     - ``dcmp_mod3.v``: bit 1 of ``sum[1:0] - 2'd3`` held at 0 where the residues of the two low
       pairs are added. It was drawn in copier site 8, and the edit reaches every instance.
     - equivalent. Both pair residues lie in 0 to 2, so the corrected sum is only taken for 3 or
       4 and is then 0 or 1, whose bit 1 is 0. Proved on ``dcmp_mod3`` alone, output by output,
       both proofs exit 0 in 5 s. Entry 921 holds bit 0 at 0 instead, and its proof fails.
   * - 107 (entry 106)
     - ``dcmp_copier_history.v``: the held word's old-read request is set again in every cycle
       from the request of the word being filled
     - open, no test and no proof (see below)

The four mutants pass all 12 bench runs with ``make mutant-bench`` at commit 8fbc273, and the
proofs above ran at the same commit. For 12 and 107, every ``s_axis`` and ``m_axis`` transfer of
the 12 runs with ``+trace`` falls on the same edge as with the original RTL.

Release 1.0 draws
-----------------

The mutants check on commit 641a1e1 drew a new set and left four mutants alive: 2, 5, 10 and 106.
Mutants 5 and 10 are the same mutations as 4 and 10 of the older draw (commit 6aef72f, run 16), and
the older draw's 15 and 17 were not drawn then. Their tests stay in the bench. The figures below
come from the release 1.0 RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 33 60

   * - mutant
     - what it changes
     - outcome and evidence
   * - 2
     - ``dcmp_copier_history.v``: a parity injection also flips the held last word of a closed
       extent at its partial write, so it is spent on a word that no match reads
     - killed (bench). The ``regs`` run now ends by arming a parity injection for each bank in turn and
       running an extent that ends 2 bytes into that bank twice: the bank holds only that
       extent's held last word, so ``ERR_INJECT`` must still read armed after each (the rule is
       added to the interface's error injection). The first form of the check, at commit
       9e073ad, used bank 0 alone; an edit that applied the mutation to all eight banks failed
       it with ``BENCH FAIL ERR_INJECT 00000008 after held last word 0 in bank 0, expected
       00000009 (core cycle 1993, 2491000)``, while the drawn mutant, in bank 3, passed it in the
       sign-off run below. The eight-bank check of commit dfb1a00 fails the bank 3 edit with
       ``BENCH FAIL ERR_INJECT 00000038 after a held last word in bank 3, expected 00000039
       (core cycle 3073, 3841000)``, and the original passes all 12 runs. The release run at
       commit 7ce4b50 catches it: its survivors are 5, 10 and 106.
   * - 5 (older 4)
     - ``dcmp_parser.v``: bit 0 of the parse position cleared when a literal length extension
       runs into the end of the extent, a format error
     - open, no test and no proof (see below). ``make mutant-equiv MUTANT=4`` on the whole design
       ended with exit 2 after 1,706 s (no relation between the registers found), while the
       netlist against the mutated RTL passed. A trial on ``dcmp_parser`` alone, wrapped so that
       only bits 11 to 5 of the hold position leave it, also ended with exit 2, after 1,052 s,
       and after 1,137 s with ``unset_registers: chosen_after_reset``. An undecided proof is not
       a proof, so it stays a survivor. These figures come from the RTL of commit f30a52f.
   * - 10
     - ``dcmp_check.v``: bit 4 of the captured error class held at 0 outside reset
     - equivalent: classes run from 0 to 9, so the bit is 0 from reset on. Proved on
       ``dcmp_check`` alone, both proofs exit 0 in 14 s, on the RTL of commit f30a52f. The same
       proof on the whole design ended with exit 2 after 1,658 s (no relation between the
       registers found), so it is not used.
   * - 106
     - ``dcmp_copier_history.v``: the held word's old-read request is set again in every cycle
       from the request of the word being filled, instead of only at the close step and until
       it is issued
     - open, no test and no proof (see below). The ``regs`` run passes on it. ``make mutant-equiv
       MUTANT=106`` on ``dcmp_copier_history`` alone ends with exit 1: the netlist differs from
       the original RTL at the chip enable of bank 0, while it matches the mutated RTL.
   * - 15 (older draw)
     - ``dcmp_jobctl_gate.v``: a lite reset no longer drops input beats in its first core cycle,
       before the gate is halted, so a beat waiting for a descriptor or for space stays and
       ``s_axis_tready`` stays low one more cycle
     - not drawn now. Killed by the ``reset_lite`` run, which watches ``s_axis_tready`` from lite
       edge k+3 of every lite reset until ``CTRL.RESTART``: ``BENCH FAIL s_axis_tready low at
       lite edge k+3 of a lite reset, before RESTART (core cycle 4835, 6043000)`` on the RTL of
       commit f30a52f.
   * - 17 (older draw)
     - ``dcmp_literal.v``: bit 4 of the outstanding literal entry count inverted at every update
     - not drawn now; open, no test and no proof (see below). The proof on ``dcmp_literal`` alone
       ended with exit 1: the designs differ at ``in_space``, the unit's free-space signal to the
       input gate, in frame 6,180 of the tool's trace.

The sign-off command's bench and mutants checks (``--only bench,mutants``) on commit 9e073ad,
whose check covered bank 0 alone, pass: 16 of 16 bench items in 539 s, and 46 of the 50 mutants
caught in 743 s, with 2, 5, 10 and 106 left. The drawn mutant 2 sits in bank 3 only, hence the
check over all eight banks.

Notes on the open survivors
---------------------------

- Mutant 5 (entry 5, drawn at commit 53b03bb) holds lane 1's ``lit_len_disagrees`` at 0, so a
  bad entry's literal-length residue never records a disagreement of the item's literal count with
  its residue. Without an upset the item's residue is made from the same bytes as its count, so
  the disagreement is always 0 and no port can reach the mutant. The fault-injection bench fails
  it: ``scripts/fault/run.sh --rtl`` on the copy that ``scripts/mutants/apply_mutant.py 5`` makes
  (both lanes mutated) gives 459 of 468, with lane 1's ``pending_lit_len[21]`` and
  ``item_lit_len[21]`` among the 9 failures, each ended FORMAT with no replay.
- Mutant 12 changes slot 0's data only between a core reset and the first push after it, since
  the reset sets head, tail and count to 0 and the first push writes slot 0. In that time the
  head data reaches two places. The parity lanes to the checker count only where ``par_live`` is
  set, which needs a held record. The beat register loads the head data in a record step, which
  needs a held record, in a fill step, whose beat is poisoned, never written to the staging buffer
  and zero at the port, and in the reset itself, which leaves the beat invalid. What differs is
  therefore the staging buffer's write data while it is not written and the parity lanes while
  they are not checked. The bench reaches the mutant: a copy of the RTL that keeps a second slot 0
  as the mutant would finds the two different after 20 core resets of the ``reset_core`` run, and
  never while slot 0 is read. A proof needs the relation that slot 0 is equal in both designs
  whenever head, tail or count is not 0, which the equivalence tool does not find, so the mutant
  stays a survivor.
- Mutant 4 (drawn as 5 at commit 641a1e1) is reached by a token with literal nibble 15 whose extension bytes are all 255 up to
  ``tlast``. In the error and skip states that follow, the position reaches no output but through
  the parser's hold position, which the cleared bit moves by at most one byte inside the same
  beat, and the literal path reads only the beat (bits 11 to 5). We therefore expect no output to
  change, and no test can kill it. The format run had no such token at an odd byte, so the
  mutated branch was never reached with bit 0 set. Two extents that do this now end the format
  run. A copy of the mutant that prints each time the branch is reached with bit 0 set prints
  twice in the format run and in three more seeds of it, every run passes, and every ``s_axis``
  and ``m_axis`` transfer falls on the same edge as with the original RTL.
- Mutant 106 leaves the held word one cycle, the one after the close step, to start its old
  read. When a match read or a buffered word holds its bank in that cycle, the read may never be
  issued and the word never written. It is then given up when a newer write reaches its address,
  and until then every later extent's last partial word is lost, as the holder stays taken. The
  request comes back only in a cycle when a later word's own old read waits. The specification
  allows such losses, and no match reads a held word, since an offset never reaches before its own
  extent's first byte. What changes is the order of old reads and partial writes in the banks,
  so at most which word a parity injection lands on; no test written from the interface can
  force that order. The proof on ``dcmp_copier_history`` alone fails (exit 1), as it must: the
  bank macros' chip enables differ, because the old reads differ.
- Release 1.1 draws mutant 106 again as 107. A copy of the RTL that computes the mutant's request
  beside the real one finds them different in 78 cycles while a word is held: 6 in the ``format``
  run, 20 in ``reset_core`` and 52 in ``reset_lite``. In 36 of them the original keeps a request
  that the mutant has dropped, and in 42 the mutant raises it again while a later word's old read
  waits, which holds that read back until the held word is written. The mutant can thus move a
  later word's partial write to before or after the cycle in which that word is completed, and so
  decide whether a parity flip that lands on the partial write is lost (a flip spent on a partial
  write is lost when the word is written whole). A case that shows this must arm the injection
  while a word is held, in the few cycles between a close step and the next word's partial write.
  The bench arms a parity injection only once the earlier extents have left the output, when no
  word is held, and the interface gives no cycle for either event, so no case written from the
  ports can force it.
- Mutant 17 of the older draw sets bit 4 of the count in every other cycle, so the literal path counts as busy while
  idle and frees input FIFO beats up to its last consumed position instead of the parser's hold
  position for that cycle. Release is then at most one cycle later and never earlier, and no data
  changes. The transfers at both streams (every ``s_axis`` and ``m_axis`` handshake with its edge)
  are identical to the original's in all 12 bench runs and in 12 further runs of extents made
  for it: long literal runs followed by literal-free matches, or by a match extension of about
  1,570 bytes, which fills the input FIFO while the literals drain. The interface gives no cycle at which an input
  beat is accepted, so no test written from it can see a one-cycle delay, and the mutant is not
  shown equivalent either.

Not run
=======

The reset simulation from all ones, and the shift simulation of the routed netlists with the
kit's own clock gate models.
