=============
Design review
=============

The plan was reviewed before design work by readers who had only the requirements and the plan. Each
finding below was shown with a concrete failing case. The plan was fixed before the RTL was written,
and each row names the test or run that covers the fix. Bench runs are named as in the testbench's
plusargs (``test=NAME``).

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - An incompressible 4 KiB extent is one token, 17 extension bytes and 4,096 literals. The sequence is queued only after its offset, the literal path frees the input FIFO only for queued sequences, so the FIFO fills at beat 64 and the input stops for good. An extent of extension bytes alone hangs the same way.
     - serious
     - A literal run is queued as its own entry once its length is decoded, split at 1 KiB. Length extensions are bounded by dlen, and a longer run is a format error.
     - bench ``literal``: runs of 2,015, 2,016, 2,048, 4,096 and 65,536 bytes under output back-pressure, and an extent of extension bytes alone
   * - DR2
     - The source pointer taken as write pointer minus offset before the literals. Literals "abcd", then offset 4, length 4, must give "abcdabcd".
     - serious
     - The source is the write pointer at the match's first byte minus the offset. Its residue prediction sums pointer, literal length and offset with one carry and one borrow.
     - bench ``random``: that case and matches right after long literal runs
   * - DR3
     - 16-byte sequences of 8 literals and an 8-byte match keep every bank 84% busy. With two-word write buffers a bank read four cycles running loses its stall for good (14.1 B/cycle). All-match 16-byte sequences need about 9.5 read words per 32 bytes.
     - serious
     - Six-word write buffers per bank; a read stalls only when a word waits on a full buffer; a read held by the interlock claims no bank; the specification states the bound 256 / (8 + R).
     - bench ``workload`` for the target; ``boundary`` figures recorded against the formula
   * - DR4
     - Three 4-byte sequences and one 52-byte sequence take 5 cycles for 64 bytes (12.8 B/cycle) at a 16-byte average.
     - serious
     - The specification states the cycle rule max(1, ceil(L / 32)); the workload uses 8 to 40-byte sequences.
     - bench ``boundary``: skewed-length figure recorded against the rule
   * - DR5
     - A, B and C back to back; a mismatch in A at output beat 120 with B and the head of C parsed. Dropping only later beats replays B twice, puts it before A's replay and leaves the parser inside C.
     - serious
     - Go-back replay: flush everything after A, a replay bit in ``s_axis_tuser``, A's rest poisoned to dlen, completions in order.
     - replay model; bench ``inject``: failure with later extents queued, and a second failure
   * - DR6
     - With A running and B and C buffered, a core reset aborts only A, loses B and C without completions, then pairs D's data with B's descriptor. ``tready`` stays high for several cycles after the reset port.
     - serious
     - Job control records every started descriptor and a core reset completes them as ABORTED; ready and valid fall one cycle after the reset port is seen; the block is halted until software restarts it.
     - bench ``reset_core`` and ``reset_lite``, each with an access in the first cycle after the reset ends
   * - DR7
     - A register file gated by its write strobe never sees the synchronous reset without bus traffic, so ``irq`` stays set from an all-ones start.
     - serious
     - Every clock-gate enable is ORed with its domain's reset; valid, state and configuration flops are not gated.
     - gate-level simulation from all ones (sign-off ``gatesim``); four-state reset simulation
   * - DR8
     - ``clk_lite`` comes from a divider and reaches its port tens of ps after ``clk_core``; declared at time 0, a core-to-lite pair has about 14 ps of hold slack at FF.
     - serious
     - The integration notes allow 30 ps either way and the constraints give ``clk_lite`` that source latency window.
     - sign-off timing at FF
   * - DR9
     - 14 um bank channels less halos leave rows that get no taps while each holds about 300 flops.
     - serious
     - 20 um facing channels, banks back to back, a tap within 30 um of every cell.
     - early sign-off taps; sign-off ``placement``
   * - DR10
     - A 4-literal, 28-byte-match sequence followed by an 8-byte match at offset 32 needs bytes merged the cycle before.
     - serious
     - Window select, replication and merge form one single-cycle loop. The one-cycle stall option is removed (see R2-5).
     - bench ``random``: that pair and a 200-byte match at offset 40
   * - DR11
     - With ``scan_en`` held at 1, the flow sees no clock through the gates and leaves shift hold on gated flops unrepaired.
     - minor
     - The flow's repair constraints leave ``scan_en`` free; only sign-off's ``shift`` mode holds it.
     - sign-off hold in ``shift`` at FF
   * - DR12
     - With three parser lanes, sequences n and n+2 go to one single-ported queue in one cycle.
     - minor
     - A two-entry write skid per queue at three lanes.
     - bench at the chosen lane count
   * - DR13
     - 4-byte sequences reach the banks only when a beat completes, and never while input starves.
     - minor
     - Complete words are written at once; a partial word is also written when its bank is idle, carrying the old bytes of the lanes not yet produced (see R2-1).
     - ``make bench``'s history probe on every run without contention: 7 cycles worst, run 30's commit (the sign-off bench sees only ports)
   * - DR14
     - The 64x256 macros hold no parity and the staging buffer no ``tkeep``, ``tlast``, tag or poison.
     - minor
     - Parity is made as literals leave the input FIFO and checked before each staging write; beat side data lives in a small register FIFO.
     - fault-injection bench; bench ``random`` with odd last beats
   * - DR15
     - About 9,000 scan flops and the banned small cells give about 8,300 um\ :sup:`2` of cells; the window select and rotation exceed the assembler's estimate.
     - minor
     - Replication and the window move into the copier; the outline is fixed at freeze from the placed, repaired design at 50%.
     - first synthesis and placement counts in runs/
   * - DR16
     - Bank supply pins taken to be one 0.1 um strip each.
     - rejected
     - The bank LEF has 218 strips of each net over its height. Kept as a rule: an M5 macro grid crosses every macro, the queues included.
     - sign-off ``grid`` and ``ir``

Second review
=============

A second reading of the plan against the requirements gave five more cases, none of them run before.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - After 65,537 bytes, byte 65,536 is alone in word 0 of bank 0; the input pauses and the partial word is written with filler in lanes 1 to 3, destroying bytes 1 to 3. A following match at offset 65,535 reads byte 2.
     - serious
     - Before a word's first partial write its old contents are read in an idle cycle of the bank, and the lanes not yet produced keep their old bytes and parity.
     - bench ``wrap``: an extent over 64 KiB with input pauses ending with offsets 65,533 to 65,535
   * - R2-2
     - A 1 MiB extent of zeros is one literal and a match at offset 1 with about 4,110 extension bytes; the FIFO fills with extension bytes before the match can be queued.
     - serious
     - The literal path frees FIFO beats up to the parser's hold position whenever no queued entry still has literals to read.
     - bench ``literal``: the 1 MiB zero extent
   * - R2-3
     - After a lite reset, leftover beats of an old extent with tag 5 match a new descriptor that reuses tag 5.
     - serious
     - After either reset the block drops all input until software writes ``CTRL.RESTART``, which it does once the upstream has discarded its old extents.
     - bench ``reset_lite`` and ``reset_core`` with a reused tag
   * - R2-4
     - A reset of one domain leaves an output packet open at the receiver, with no ``tlast``.
     - serious
     - A poisoned close beat with the old tag ends an open packet after either reset; the open-packet record survives a reset of one domain.
     - bench ``reset_core`` and ``reset_lite``
   * - R2-5
     - Consecutive 24-byte matches at offset 40 each depend on the previous cycle's bytes; the permitted one-cycle stall gives 12 B/cycle against the required 16.
     - serious
     - The stall option is removed; the loop closes in one cycle.
     - bench ``boundary``: offset-40 run held to 15.5 B/cycle or more

Closure
=======

The first full sign-off run (run 16) and the work after it left ten classes of misses. Each was fixed
where it arose. The closing run is the last column's reference where no other run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Gate-level simulation, structure and crossings failed in run 16 and were mended after it without a rerun.
     - serious
     - The bench judges the output only after the first reset has acted; the unread register byte is listed; the resets are timed inputs, not crossings.
     - run 18 (all three pass on the run-16 layout); closing run
   * - C2
     - Static drop of 3.72% (VDD) and 3.18% (VSS) at the two sequence queues. The drop sat in two thin core M6 straps carried 6 to 16 um sideways to the queues, and in one M8 strap far from a bump.
     - serious
     - Each queue gets its own M6 and M7 straps tied to the M8 straps above it, and the core M8 straps are laid at 10.8 um so every bump has an M8 strap of its net under its pad.
     - run 17 (1.68% and 1.55%); sign-off ``ir`` in the closing run
   * - C3
     - Two last beats accepted at edges k and k+1 of a core reset, with ``clk_lite`` edges on k and k+2, lost the second completion, which read ABORTED.
     - serious
     - The completion queue belongs to the register side and only a lite reset clears it; the core/lite phase toggle runs through a core reset; aborts wait for the queue to empty.
     - bench ``reset_core``: both ``clk_lite`` phases, after idle core resets of 4 and 5 cycles, ``IRQ_STATUS.ERROR`` after a 1-cycle reset, and eight resets with a beat held at ``m_axis``
   * - C4
     - With another output-stall pattern, ``reset_core``'s first extent completed OK where the bench expected ABORTED.
     - minor
     - No RTL change. Its last beat had been accepted before the reset, so the interface requires OK; the bench now derives the status from the beat's edge, and the interface's status table says so.
     - bench ``reset_core`` with a fixed stall pattern (1 cycle in 4)
   * - C5
     - ``half_match_16`` ran at 14.29 B/cycle against a bound of 16. The literal fetch took one run per cycle, runs inside the previous run's last beat included, and cost the copier 168 of 184 lost cycles.
     - serious
     - Runs that need a beat go into a fetch queue of their own.
     - bench ``boundary`` fails below 15.84 B/cycle (16.000 now); ``make bench`` counts lost cycles by cause
   * - C6
     - The 9-cycle bank latency of the fixed latencies was measured only in a unit bench. The probe then found that an extent's last partial word was never written.
     - serious
     - The copier holds a closed extent's last word with its own old read until its partial write. Old reads in flight each keep their own word address.
     - ``make bench``'s history probe (7 cycles worst, no unwritten tail)
   * - C7
     - Mutants 4, 10, 15 and 17 survived.
     - minor
     - 15 is killed by a ``s_axis_tready`` check after a lite reset; 10 is proved equal to the design; 4 and 17 stay open (see the test scripts).
     - sign-off ``mutants``; ``make mutant-bench``, ``make mutant-equiv``
   * - C8
     - Scan chains followed the netlist's order; by location they cost 15,715 hold buffers.
     - minor
     - The chains are stitched again after the clock tree in clock-leaf order, each starting and ending at the flops nearest its ports.
     - run 23 (24% less scan wire, half the hold buffers on scan links); ``make scan-sim`` on the hand-off netlist
   * - C9
     - Hold at FF was +1.5 ps at the banks' data pins and the register inputs, while flat timing at a top reads 4 to 6 ps worse.
     - serious
     - The router's estimates follow the kit's extraction rules, which the flow's own wire values had overstated by 25 ps on lone upper-metal nets; an ECO stage on the routed design pads the ends left under 10 ps.
     - runs 20 and 21 (+9.1 ps at FF); sign-off ``slack`` in the closing run
   * - C10
     - A make target outside the tool files named a tool.
     - minor
     - The equivalence step is ``make equiv``.
     - CI

Release 1.1
===========

Release 1.1 places two entries in one copier cycle (the specification's Pairing). The change was
reviewed before its RTL by a reader who had only the requirements and the plan, in one round that gave
five findings, each with a concrete case. The plan was then fixed. Results are from ``make bench`` at
commit 60fba7a (RTL of febb05e) unless a run is named.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1.1-1
     - A pair in which A's last cycle and B both carry literals needs a second literal region after A's match bytes, which the merge does not have. Case: A = 4 literals and a 4-byte match at offset 40, B = 4 literals and a 4-byte match at offset 100. The finding also took B's literals to be separated from A's by sequence headers, but the literal path delivers the runs concatenated without headers, so that part does not arise.
     - high, partly rejected
     - Such a pair does not join (join condition 4). Every pair of the skewed mix has literals on one side at most.
     - bench cases: literals on both sides of a would-be pair (the case above), B's offset at 64 and at 63, B in a bank that A reads, B after an A whose match has an offset under 32
     - pass: each case exact against the model, the refusal for literals on both sides seen where expected, B joining at offset 64 and refused at 63 (runs ``literal`` and ``random``)
   * - R1.1-2
     - Every entry costs one write and one read on a single-ported queue macro, so at one entry per cycle both macros are busy in every cycle, while 15.84 B/cycle allows idle in only 1% of them. In the boundary run the input FIFO fills and about 100 entries wait in each queue, so a bypass for entries that find a queue empty never acts. Two lanes and paired reads make writes and refills collide.
     - high
     - A four-entry prefetch per queue. An entry passes straight into it when the macro holds nothing older, a read in flight counting as older, and the macros absorb only bursts.
     - bench ``boundary``: each queue macro's idle cycles, and the skewed mix held to 15.84 B/cycle
     - pass: skewed_16 16.000 B/cycle. The queue macros idle only 20 and 19 cycles of its 1,536-cycle output window: the output paces the copier, so the queues stay filled and entries pass through the macros rather than the bypass, and the prefetch keeps the copier fed
   * - R1.1-3
     - An extent over 64 KiB with W mod 4 = 1, an output stall, then a match at offset 65,535 whose source shares a word with the byte just placed. An idle-bank partial write without a byte mask would destroy the word's old lanes, or an interlock on the buffered word would hang.
     - high, rejected for release 1.0's design, cases kept
     - None needed. Release 1.0 reads a word's old contents before its first partial write and keeps the lanes not yet produced (R2-1), and its bench covers offsets 65,533 to 65,535 after an input pause. Pairing adds B to this path, so the cases are repeated with B.
     - bench cases: B at offsets 65,533 to 65,535 after an output stall in an extent over 64 KiB, and B as the first entry of the next extent
     - pass: exact against the model, the first launch after each stall a pair with B at those offsets (run ``wrap``); the next extent's first entry waits in slot B and is not paired across the boundary
   * - R1.1-4
     - The load table was wrong in three places. The 26-byte match spans two copier cycles and is read in two pieces (13.25 read words per 64 bytes), so bank headroom is about 9%, not 11%. Bank conflicts refuse about a third of the joins, so the copier needs about 3.5 cycles per 64 bytes and has 12% headroom, not 25%. The all-match bound is 14.6 B/cycle at R = 9.5 for random alignment (14.8 at the measured 9.28).
     - medium
     - Table and bound corrected in the specification's Rates.
     - bench ``boundary``: the skewed-mix figure, and the all-match figure beside its bound
     - skewed_16 16.000 B/cycle with 574 paired launches; 560 joins refused for bank conflicts, about half, not a third. all_match_16 14.003 against its bound of 14.81 (R = 9.28), 13.98 in release 1.0
   * - R1.1-5
     - Pairing was estimated at 5,000 to 8,000 cells with the second lane, and the finding put B's window select and bank rotation alone at 6,000 to 7,000 on this cell list. B at offsets 32 to 63 reads bytes merged in the previous cycle and would join the single-cycle loop.
     - medium
     - Estimate from release 1.0's copier selectors before the RTL (specification's Size). B joins only at offsets of 64 or more, so its select is registered outside the loop.
     - count of run 30's netlist (commit c8c6bdd); first synthesis of the change; placed timing at SS against release 1.0's +110.9 ps
     - count: about 10,700 added cells, 85,500 in all, 52.3% utilization. First synthesis 85,120 cells, placed setup +69.7 ps after repair, sign-off setup +36.8 ps at SS (run 33). With the six-record queue 87,820 cells, sign-off setup +68.6 ps (run 35), 52.3% by sign-off's count (run 36).

The other cases of the change are a residue fault in A and one in B in a paired cycle, and a core
reset in a paired cycle (join condition 7); the bench's ``inject`` and ``reset_core`` runs cover them
and pass. The history probe covers B's bytes against the 9-cycle latency and passes: 2,810 sequences
measured, 652 of them placed as B, worst 8 cycles (B's worst 6). Its latency now counts from the later
of an entry's pop and the last launch of the entries ahead of it, since slot B holds an entry while
those are placed. The
fault-injection bench flips every new residue site: 272 of 272 pass after the interlock fix of commit
d4ba2f1, which a flip of B's offset found (doc/fault_injection.rst).

The count for R1.1-5 puts B's window select and rotation below the finding's figure, because it takes
B's rotation as five 2:1 levels, as the literal rotation is built. The specification's Size gives the
count and the cost of the other structure.

Release 1.2
===========

Release 1.2 changes the error-injection register as an ECO on release 1.1's signed-off layout (the
interface's Error injection, ``eco/``). The plan of the change was reviewed with the requirements,
the plan and release 1.1's RTL, in one round that gave six findings. The functional change was
traced through flush, old reads near offset 65,535, full write buffers and the held last word
without a failing case. Results are from the ECO's sign-off configuration ``dcmp_eco1`` (runs 39
and 40) and from ``make bench`` on the patched copy.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1.2-1
     - Release 1.1 already has a layout stage named ``eco`` whose ``6_final.odb`` is the signed-off database. An ECO that starts from the base variant loses its 92 hold buffers, one that writes under variant ``eco`` overwrites its own frozen start, and a hand-off left on the old variant ships release 1.1's netlist.
     - high
     - The ECO has its own stage, target and flow variant (``eco1``), starts from variant ``eco``'s ``6_final.odb``, and the hand-off and the project's checks read ``eco1``.
     - ``frozen`` against release 1.1's final DEF; the hand-off manifest
     - pass: ports, pins, pin order, outline, placement and clock tree unchanged; 187 cells added, 103 removed, 0 resized, 0 moved; the manifest names ``eco1/6_final.odb`` and ``make handoff-check`` passes 79 checks
   * - R1.2-2
     - The parity write-data pins carry release 1.1's tightest SRAM-pin hold paths, from the lite injection registers, and sign-off read up to 5.1 ps below the flow there. An ECO that edits and routes without extraction and hold repair can leave them under.
     - high
     - After routing, the ECO extracts, checks hold at both corners against 20 ps at SRAM pins and 10 ps elsewhere, repairs in up to three rounds and fails when an end stays under. The bound on cells added allows for hold buffers.
     - the ECO stage's log; sign-off hold at FF
     - pass: worst hold at the parity pins at the fast corner 20.11 ps before, 13.33 ps after the edit, 21.15 ps after one round of 7 buffers (flow extraction); sign-off hold at FF +8.1 ps, at ``inj_done_q``'s D input (release 1.1 +9.9 ps)
   * - R1.2-3
     - The flip select also drives ``inj_flip``, which sets ``inj_done_q``. Edits found only from the banks' write-data pins would leave the partial-write term in that tree, so a partial write would spend the arm with no fault.
     - medium-high
     - The edit points are the cones at the 32 parity write-data pins and at ``inj_done_q``'s D input. All 33 pins changed function and were reconnected.
     - sign-off ``equiv`` against the patched RTL's netlist; the bench's ``inject`` run on the ECO's netlist
     - pass: equiv 6 of 6; gatesim on the final netlist
   * - R1.2-4
     - A core reset in the one or two core cycles between a flip and the lite edge that clears ARM clears ``inj_done_q`` first, so ARM stays set and the next matching write or residue update is flipped again.
     - medium
     - ``inj_done_q`` is kept through a core reset until ARM drops. ARM is a lite register, so the flag is known once both resets have acted.
     - bench case: core reset one and two cycles after a parity and a residue flip, at both lite phases; four-state reset
     - pass on the patched RTL; release 1.1 fails the trial with the flip on a lite edge and the reset one cycle later, for both kinds. Four-state reset 42 of 42
   * - R1.2-5
     - The plan said ARM clears in the cycle of the flip; the register side clears it at the next ``clk_lite`` edge, one or two core cycles later.
     - low
     - The interface states the rule.
     - the interface's Error injection
     - done; the bench's reset case relies on it
   * - R1.2-6
     - Kept mutant entry 2 edits exactly the partial-write term that the ECO deletes, so it cannot apply to the patched copy.
     - low
     - The bench patch removes entry 2, with this reason in ``eco/README.rst``.
     - the mutants check on the patched RTL
     - entry 2 removed; mutant entry 106 still applies and survives, as in release 1.1

The first two bench cases fail on release 1.1's RTL in every bank (``injected fault not seen, first
pass clean``, and ``ERR_INJECT 00000008 ... expected 00000009`` for the arm read). The second case
reads ARM after a partial write during the job, not after the job has ended, because no job could be
built at the ports that ends with only partial writes in the bank.

The kept done flag has one cost: after a power-up with only the core reset applied, ``inj_done_q``
stays unknown until the lite reset clears ARM. Both resets are applied at power-up, as the
interface requires, and the four-state reset check applies both, so it does not see this case.

Release 1.3
===========

Release 1.3 rebuilds the block from RTL with groups of spare cells (the specification's Spare cells)
and keeps release 1.2's function. The plan of the change was reviewed with the requirements, the whole
plan, release 1.2's repository and the sign-off command's notes on ECOs, in one round that gave five
findings. The number and area of the spares, the room left in the lite chain, the loads on the tie
cells, the post-route repair's handling of fixed cells, the four-state reset of ``scan_out`` and the
unchanged outline were traced without a failing case. Results are from the runs that each row names.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1.3-1
     - The plan marked every spare do-not-touch, the flops too. The stitching script reconnects every scan flop's scan input and the tree builder connects every flop's clock, and both stop at a do-not-touch flop, so placement fails and CI with it. Hold repair on the shift paths could not buffer in front of such a pin either.
     - high
     - Only spare gates and tie cells are do-not-touch. Spare flops are placed and fixed but left free, and the spare check confirms that their master and site are as inserted.
     - the placed database in CI, and ``make spare-check`` on it
     - placed database: the test command passed at commit df94f79 with the spare flops free (placement, the tree and hold repair ran). ``make spare-check``: PASS, 5 of 5, 120 spare flops free and fixed with the master and site of the insertion
   * - R1.3-2
     - The plan said that every spare is tied and drives nothing, and also put the spare flops in the scan chains. A chained spare flop takes its scan input from the chain and drives the next flop, so a check of that rule fails every spare flop of a correct layout. If the insertion tied the scan pins instead, the chain trace would fail on a scan flop outside every chain, and the shift simulation would lose it.
     - high
     - The specification states the flop connection: D tied, scan enable on ``scan_en``, scan input and output in its domain's chain, clock from an ungated branch of that domain's tree. The spare check holds gates and flops each to their own rule.
     - ``make spare-check``, and ``make spare-check-bad``, which must fail on a netlist with one spare gate connected; ``make scan-sim`` through every chain with the spare flops in it
     - ``make spare-check``: PASS, 5 of 5 (1,080 gates tied with no load; 120 flops with D tied, SE on ``scan_en``, an ungated clock and a place in their domain's chain). ``make spare-check-bad``: the check failed the netlist with one spare NAND2 connected, as it must. ``make scan-sim``: 16 of 16 chains shift, with the spare flops in them
   * - R1.3-3
     - Nothing showed that a spare can be used with the base layers kept, and the ECO scripts named as the start of the next ECO remove fill, create and legalize cells, insert hold buffers and refill, each of which changes the base layers. A metal-only ECO after release 1.3 could find spare pins that routing cannot reach with every cell and fill in place, and the base would have to be made again.
     - high
     - A rehearsal on a copy of release 1.3's final database changes no function and uses at least one spare of each kind, in a bank channel and in job control. It removes and creates no cell or fill, moves nothing, and routes only the changed nets. Its sign-off configuration keeps the base layers, ports, pins, pin order, outline and clock tree frozen against release 1.3's database and passes the frozen and equivalence checks and DRC. Its script is the start of the next ECO. Release 1.2's ECO scripts stay for changes made before the masks.
     - ``make rehearsal`` with ``signoff/dcmp_rehearsal.toml`` (run 43)
     - frozen: PASS (no cell changed, ``base_layers`` unchanged, 32 nets routed again). Equivalence: PASS. DRC: PASS (on 189 of the die's 945 windows, which held 305 of the 436 changed shapes). Masks changed: M2 to M6 and V1 to V5
   * - R1.3-4
     - The plan let a sign-off item that fails on the spares become a pending row of the command's faults, and still asked for a pass under ``--release``, which allows nothing open. A check that counts the chained spare flops as registers that the synthesized netlist lacks is not a fault of the command.
     - medium
     - The full command runs once on the first routed layout with spares, before the record run. An item that fails changes the connection of the spares. Only a fault of the command itself becomes a pending row whose reason starts with ``tool:``, and the README then says that the release is not signed off on that item.
     - the first full sign-off run on the first routed layout with spares (run 41), before the record run (run 42)
     - run 41: FAIL, 27 passed; ``lvs`` failed on n-wells cut by the spares' padding blockages and ``record`` on setup, both mended in the flow, not in the command. Run 42: PASS, 29 passed
   * - R1.3-5
     - Three details. With every pin fixed, the only global placement before stitching runs inside the stitching script, so the spares cannot be inserted after a placement of the flow's own. Release 1.2's bench patch also retired mutant entry 2 in the test scripts' data, which had to be folded in with the bench. ``make handoff-check`` read the ``eco1`` database.
     - low
     - The spares are inserted inside the stitching script, after its global placement. Entry 2 is retired in ``tests/cases/mutants.json`` in the same commit that folds the bench change (9416d2b). ``make handoff`` and ``make handoff-check`` read the release's final database.
     - the placed database; the sign-off ``mutants`` check on the folded test data; ``make handoff-check`` on the release's hand-off
     - placed database: spares inserted after the stitching script's placement (``make spare-check`` passes). Mutants: PASS, 27 of 30 and 19 of 20 in the test command at commit df94f79. ``make handoff-check`` on the release's hand-off (run 44): it read the release's final database (manifest ``eco/6_final.odb``, commit df94f79), and failed 2 of 79 checks, one SS arc on each copy that the view writer leaves out (14.46 ps, the README's known limits)

Release 1.3.1
=============

Release 1.3.1 hands over release 1.3's layout again, with timing views that hold every arc of the
routed block, a hand-off check that compares every arc of every view and runs inside ``make
signoff``, and integration notes of the layout handed over. The plan of the change was reviewed with
the requirements, the whole plan and release 1.3's repository, in one round that gave five findings.
The cell query, the search for the worst path at each corner, the FF and TT readings, the reset and
scan ports, both copies and the mirrored one, shift mode and the 2 ps tolerance were traced without a
failing case. Results are from the runs that each row names.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 25 18 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - R1.3.1-1
     - ``make signoff`` built the hand-off but did not run the hand-off check. Run 44 gave ``SIGNOFF PASS dcmp`` with every own check passing, and the check, run by hand afterwards, failed 2 of 79; a release run would pass with an optimistic view in it.
     - high
     - ``make signoff`` runs ``make handoff-check`` after ``make handoff``, and fails when it fails.
     - the release run (run 46)
     - run 46: ``make signoff`` ran ``make handoff-check`` after the hand-off; it passed 98 of 98 and failed its bad copy as expected, and the make went on to the other own checks
   * - R1.3.1-2
     - The plan asked for the GDS equal to release 1.3's by checksum and said that the SPEF is unchanged. A GDS written again from the same DEF differs in its bytes (run 43), and the rule that writes the views also extracts the SPEF, so a change to the view step makes the SPEF again, and nothing compared it, the LEF or the netlist.
     - high
     - The final DEF by checksum against run 44's; the GDS layer by layer against release 1.3's (``make gds-same``); the netlist, LEF and SPEF by checksum against a hand-off that commit df94f79's own rules build from the same layout in the same clone (``make handoff-same``). Each comparison fails a bad copy.
     - the release run (run 46)
     - run 46: final DEF afffce7b, equal to run 44's; GDS ``PASS every layer the same: 43 layers`` against run 44's, its bytes differing; netlist, LEF and the three SPEFs ``SAME`` against df94f79's own hand-off in the same clone. ``make gds-same-bad`` and ``make handoff-same-bad`` failed their bad copies
   * - R1.3.1-3
     - "The notes no longer ask the top to add margin to any arc" would drop the rule that the top keeps 6 ps of hold slack at every input pin, because flat timing at a top has read hold 4 to 6 ps worse than the block alone. A top could close an input's hold at 0 ps on the FF view and be 4 to 6 ps negative flat.
     - medium
     - Only the ``m_axis_tready`` margin leaves the notes; the 6 ps hold rule stays, with its reason.
     - the integration notes as released
     - the notes' Timing with the views keeps the 6 ps rule with two reasons: flat timing at a top, and the driving cell at a top reading long input nets up to 4.8 ps optimistic for hold (run 45). The 15 ps instruction is gone, since the views now hold that arc
   * - R1.3.1-4
     - The notes must give the ideal-clock reading with its run, but no script made it; the only figure was release 1.0's (263 to 358 ps at SS, run 30), and release 1.3's tree is 290.65 to 376.10 ps at SS.
     - medium
     - The check's top session reads each corner once more with ideal clocks and prints how far the clock-to-output arcs move; the notes' table takes that figure.
     - the release run's hand-off check
     - run 46 hand-off: ``ideal/ss``, ``ideal/tt`` and ``ideal/ff`` passed; with ideal clocks the ``clk_core`` clock-to-output arcs read 401.7 ps (late) and 315.2 ps (early) sooner at SS, and the notes' ideal-clock table takes every corner's figure from that output
   * - R1.3.1-5
     - The claim that the step holds on any later layout could not be tested: the check grepped the manifest for the ``eco`` variant's ``6_final.odb``, and the sign-off readings read ``dcmp_final.def``. A hand-off of the rehearsal's variant, or of the next metal-only ECO, failed that grep before any arc was compared.
     - medium
     - The views, the DEF of the sign-off readings and of the spare table, the GDS copy and the check take the database from one make variable, ``HANDOFF_DB``, which the manifest names with its checksum and the check compares; the grep is gone. ``make handoff-check-rehearsal`` hands over the rehearsal's database.
     - ``make handoff-check-rehearsal`` in the release's clone (run 46), and in run 45
     - run 45 and run 46: the rehearsal's hand-off named ``build/flow/results/asap7/dcmp/rehearsal/6_final.odb`` in its manifest, and the check passed 98 of 98 on it
