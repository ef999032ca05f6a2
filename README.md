# Fossano-DCMP

`dcmp` is the LZ4 decompression copy engine of an NVMe computational-storage controller. It takes
compressed extents on a 256-bit AXI4-Stream, decodes the LZ4 block format against a 64 KiB history
held in eight banked SRAMs, and delivers the data in aligned 32-byte beats on a second 256-bit
stream. Offsets, lengths and pointers carry mod-3 residues and every history byte carries parity; a
mismatch poisons the extent and asks the upstream for one replay. It is one hardened block in ASAP7
at 800 MHz, closed flat, with 12 SRAM macros, on a restricted cell list. The controller places it
twice.

![routed layout, cells coloured by unit](runs/dcmp_layout.png)

The routed block of release 1.6 with its wiring hidden (`make layout-picture`, the layout of run
51, which run 52 built again and handed over): the eight history banks along the north edge, the input FIFO and the two sequence
queues in the south-west, the staging buffer in the south-east. Cells are coloured by unit: parser
orange, literal path light blue, copier green, assembler pink, job control yellow, checker red,
clock tree white. Gates take the unit of the registers they connect to, since the netlist is flat.
The 60 spare cell groups are drawn as red squares, each larger than the group itself.

**Status: signed off, release 1.6 (run 52, commit a007b37).** Release 1.6 mends the parser's slow
path, whose length registers lost a residue mismatch before any check compared it. It is a new
layout from RTL in release 1.3's floorplan, pin order and outline. Its release run, run 52 (`make
signoff SIGNOFF_FLAGS=--release` from a fresh clone beside the locked limits), gave `SIGNOFF PASS
dcmp: 30 passed`, with the lock compared within the run. The make then stopped at one item of the
project's own hand-off check (`netlist_scan`), whose walk from a scan input gave up after eight
buffers where hold repair had put nine; with the check mended (commit c2d8f13), the rest of `make
signoff` ran in the same clone on the same build: the hand-off check passed 98 of 98 and the
project's own checks passed on the hand-off netlist. Requirement 4 (one
32-byte beat every two cycles while sequences average 16 bytes or more, for any mix of lengths) is
not met in two cases, both held by the eight single-ported history banks. 16-byte matches at far
offsets (`all_match_16`) run at 13.62 to 13.98 B/cycle against a bound of 14.6, and 64-byte matches
at far offsets (`all_match_64`) at 15.09 to 15.17 against 15.3, or 15.44 to 15.51 against 15.6 when
the offsets are multiples of 4. Both stand in `signoff/pending`. The block is closed flat: `dcmp`
is the only level, so its timing is flat timing.

## Targets and results

All figures are from run 52, the release run (commit a007b37, final DEF 2c35661b), unless the last
column names a make target; they equal run 51's record (commit a007b37), which the release run
compared them with. Release 1.5's figures (run 50) are in its section below, and earlier releases'
in theirs.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C with 5% OCV | 800 MHz, setup slack >= 0 | +54.5 ps setup at SS (TT +247.3, FF +348.4) | 52 |
| hold, SS and FF | >= 0, and +6 ps at FF for integration | +26.8 ps at SS, +10.1 ps at FF | 52 |
| register clock | 400 MHz, synchronous to the core clock | met in the same run | 52 |
| scan shift | 100 MHz | shift mode met at every corner in the same run | 52 |
| uncertainty, port budgets, drivers, loads | 35 / 8 ps; 500, 560, 1,100 ps; BUFx4, 10 fF | sign-off sdc check passes | 52 |
| clock tree | slew <= 60 ps at TT, port registers near the mean arrival (sign-off bar 62.5 ps on clk_core, 125 ps on clk_lite) | 46.7 ps slew, 12.3 ps port skew, 39.2 ps skew | 52 |
| output rate, sequences of 8 to 40 bytes at near and far offsets (`workload`) | >= 16.0 B/cycle | 16.00 B/cycle | `make rates` at 36834f3 |
| sequence rate, sequences of 4 to 12 bytes at near and far offsets (`short`) | >= 1.0 per cycle | 1.000 per cycle | `make rates` at 36834f3 |
| 16-byte sequences, 8 literals and an 8-byte match at far offsets (`half_match_16`) | >= 15.84 B/cycle (within 1% of 16) | 16.00 to 16.01 B/cycle | `make rates` at 36834f3 |
| 16-byte mean of mixed lengths at far offsets (`skewed_16`) | >= 15.84 B/cycle | 16.00 B/cycle | `make rates` at 36834f3 |
| 16-byte matches at far offsets (`all_match_16`) | >= 15.84 B/cycle | 13.62 to 13.98 B/cycle, not met (bound 14.6) | `make rates` at 36834f3 |
| 64-byte matches at far offsets (`all_match_64`) | >= 15.84 B/cycle | 15.09 to 15.17 B/cycle, not met (bound 15.3); 15.44 to 15.51 at offsets that are multiples of 4, not met (bound 15.6) | `make rates` at 36834f3 |
| 24-byte matches at offset 40 (`offset_40`) | >= 15.5 B/cycle | 16.00 B/cycle | `make rates` at 36834f3 |
| bank latency without contention | <= 9 cycles | 8 cycles worst over 2,810 sequences, 652 of them placed as entry B | `make bench` at commit 60fba7a (release 1.1; no later release changed the data path) |
| outline | about 1.3:1, frozen since release 1.0 | core 336.96 x 259.2 um (1.30:1), die 341.28 x 263.52 um = 89,934 um2, 52.7% utilization | 52 |
| spare cells | about 60 groups of about 20 cells, about 1.2% of the placed cells | 60 groups of 22 cells, 1,320 cells, 1.27% of 104,310 | 52 |
| metal-only ECO | spares usable with the base layers kept | rehearsal with every kind in a bank channel and in job control: frozen with base layers, equivalence and DRC pass; masks M2 to M6 and V1 to V5 changed | 43 |
| layers | signals M1 to M7, M8 and M9 supply | routing check passes; no signal above M7 | 52 |
| static IR drop at TT | <= 3% per rail | 1.73% VDD, 1.74% VSS | 52 |
| cells | approved list only, SLVT <= 32% | list check passes; SLVT 1.70% (1,776) | `make check-cells` on run 52's hand-off netlist |
| cell count | about 50,000 (estimate, wrong for this cell list), ceiling 146,000 | 88,407 synthesized; 104,310 placed (102,990 of the function and 1,320 spares) | 52 |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS passes | 52 |
| fault injection | every injected fault detected | 577 of 577 sites and the seven directed cases poisoned and replayed once | `make fault` in run 52 |
| four-state reset | no control output unknown after reset | 42 of 42 on the RTL and on the hand-off netlist | `make reset4` and `make reset4-netlist` in run 52 |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.14% lines, 98.20% branches; 27 of 30, 19 of 20 | 52 |
| power at TT on the workload | recorded | 92.2 mW (59.9 mW in the macros) | 52 |
| hand-off views | timing views for the top's integration | every arc of both copies within 2 ps of the routed block at SS, TT and FF; 90 arcs at SS and TT and 92 at FF written again from the block's own timing; the check passes 98 of 98 and fails its bad copy | run 52 hand-off, `make handoff-check` |

Figures that rest on the SRAMs' typical-only views or on the specification's stated macro power
(power, drop, bank read timing) are estimates. The plan's estimate of 50,000 cells does not hold on
the approved list, which has no 2:1 multiplexer and no AND-OR gates with three input groups; the
first synthesis of release 1.0 gave 70,238 cells at one parser lane. Release 1.1 has two parser
lanes, the queues' prefetch and the copier's second entry slot.

### Rates at 16-byte sequences

The requirement asks for one 32-byte beat every two cycles (16 B/cycle) while sequences average
16 bytes or more, for any mix of lengths. Every rate figure in this README and in the specification
is a steady-state figure from `make rates` (commit 36834f3), measured as follows.

- `m_axis_tready` is always high and the input runs at full rate.
- The figure is output bytes (or sequences) over cycles from the beat 4 KiB into a 24 KiB extent
  (8 KiB into a 48 KiB one, 12 KiB into a 96 KiB one) to the beat 1.5 KiB before its end.
- Each case runs two extents for each of four seeds, and the lowest and highest of the eight
  figures are given.

Far offsets are uniform from 257 to the bytes produced, at most 65,535. Near and far offsets are
uniform from 1 to 256 for a fifth of the matches and from 1 to 65,535 for the rest, neither beyond
the bytes produced. The bound is the lower of the staging port's 16 B/cycle and the banks'
256 / (8 + R), where R is the bank read words per 32 bytes that the copier issues in the measured
window.

| case | extents and offsets | B/cycle | bound | result |
|---|---|---|---|---|
| `half_match_16`: 8 literals and an 8-byte match | 24 KiB after 512 literals, far offsets | 16.00 to 16.01 | 16 (staging port) | meets the requirement |
| `skewed_16`: three 4-byte matches and a sequence of 26 literals and a 26-byte match | 24 KiB after 512 literals, far offsets | 16.00 | 16 (staging port) | meets the requirement, with two entries placed in one cycle (a paired launch) where the join conditions hold |
| `workload`: sequences of 8 to 40 bytes, half their bytes in matches | 96 KiB, near and far offsets | 16.00 | 16 (staging port) | meets the requirement |
| `offset_40`: 24-byte matches | 24 KiB after 40 literals, offset 40 | 16.00 | 16 (staging port) | meets the requirement, from the forwarding registers |
| `all_match_16`: 16-byte matches | 24 KiB after 512 literals, far offsets | 13.62 to 13.98 | 14.6 (R = 9.5) | below the requirement |
| `all_match_16` | 96 KiB after 512 literals, far offsets | 13.83 to 13.95 | 14.6 (R = 9.5) | below the requirement |
| `all_match_64`: 64-byte matches | 96 KiB after 512 literals, far offsets | 15.09 to 15.17 | 15.3 (R = 8.75) | below the requirement |
| `all_match_64` | 96 KiB after 512 literals, far offsets rounded down to multiples of 4 (260 to 65,532) | 15.44 to 15.51 | 15.6 (R = 8.44) | below the requirement |

Both misses are the banks'. Per 32 output bytes the eight single-ported banks have 16 accesses in
two cycles for 8 write words and R read words, and a match read always wins its bank, so the write
buffers fill. The copier reads a far match in chunks that fit in eight words, so a 16-byte match
reads 4.75 words on average and a 64-byte match 17.5. From a word-aligned source a 64-byte match
still reads about 16.9 words, because the first chunk of an entry without literals holds 29 bytes
and shares a word with the next. The kit has only single-ported RAMs.

Every figure is for two parser lanes, the delivered value. At one lane every case gives the same
figures but the skewed mix, which runs at 15.1 to 16.0 B/cycle depending on where its sequences fall
in the input beats. Three lanes were not measured and carry no rate.

## Known limits

- 16-byte matches at far offsets (`all_match_16`) run at 13.62 to 13.98 B/cycle against the
  banks' bound of 14.6, below the requirement, as the table above gives. `signoff/pending` holds it
  with its figure, bound and cause.
- 64-byte matches at far offsets (`all_match_64`) run at 15.09 to 15.17 B/cycle against the banks'
  bound of 15.3, and at 15.44 to 15.51 against 15.6 when the offsets are multiples of 4, below the
  requirement. `signoff/pending` holds it with its figures, bounds and cause.
- In the mutants check of run 52 (the release run's draw on the RTL and bench of commit a007b37),
  mutants 5, 9, 13 and 105 survive the sign-off bench, 27 of 30 and 19 of 20 caught. 5 holds lane 1's record of a bad entry's literal-length disagreement
  at 0: without an upset that disagreement is always 0, so no port reaches it, and the
  fault-injection bench fails it at lane 1's literal-length sites (`tests/cases/mutants.json` entry 5).
  9 is the captured error class's bit 4 held at 0, proved equal to the design on its unit (commit
  8fbc273). 13 (slot 0 of the assembler's record queue keeps its data through a core reset) has no
  test and its proof ends undecided. 105 is release 1.1's mutant 107 and release 1.5's 104 (the
  held word's old-read request set again in every cycle) and has no test and no proof. Mutant 7 (bank 4's old-word read issued while the bank is busy) is failed at
  the ports by the bench's old-word case, which depends on bank 4 still draining its write buffer
  when an extent stops in it; a change that empties the buffers sooner could let the mutant pass
  that case again, and `make bench`'s old-word probe stays the check that compares every old-word
  read. [doc/test_scripts.rst](doc/test_scripts.rst) has the cases and why no port test reaches 12.
- The copier holds one closed extent's last partial word. If a second extent closes before that word
  is written, which needs match reads or buffered words in its bank, the second extent's last partial
  word is not written. No match can read it, as an offset never reaches before its own extent.
- In the parser, the lengths and offsets carry residues, but the decode state does not: the mode,
  the input position, the input position of each literal run, the flag that tells a match length
  from a literal one, and the format counters (dlen, bytes produced and remaining). An upset there
  misreads the input or the extent's size, which ends the extent FORMAT with no replay or, for a
  literal position, sends wrong literal bytes unpoisoned. The input FIFO holds no parity either
  (the specification's Integrity).
- When entry A's match starts in a paired launch that moves entry B into slot A, the source
  pointer loads B's value, so A's own source pointer for that chunk is not checked.
- No bench run holds both resets together long enough to forget an open packet (ten core cycles or
  more). The four-state check holds both for 16 core cycles from power-up with no packet open, and
  the overlapping-reset cases of the `reset_lite` run hold them together for 1 to 5 cycles.
- After a power-up with only the core reset applied, the copier's injection done flag stays unknown
  until the lite reset clears `ERR_INJECT.ARM`. Both resets are applied at power-up, and the
  four-state reset check applies both, so it does not see this case.
- The bench shows a parity injection kept past partial writes and a held last word by reading ARM
  during the job, not after a job that ends with only partial writes in the bank, which could not be
  built at the ports. Its reset case sees one fault as ARM clear and no second flip; the first fault
  itself is not seen at the ports, because the aborted job never reads the flipped word.
- An extent's last entry never joins a pair as entry B, and the next extent's first entry never
  joins either, so each extent ends with one unpaired launch (the specification's pairing rule).
- In the skewed mix, 560 joins are refused because B's bank is one that A reads, and the queue macros
  are busy in 99% of the output window, so the queues' bypass rarely acts; neither costs rate there
  (`make bench` at commit 60fba7a).
- The bench's sign-off items cannot see a pair joined at offset 63; only the pairing check of
  `make bench` fails it.
- The spare check holds the number, content, sites and connections of the groups to the plan and
  to the insertion record. It does not check where the groups stand against the logic, or that the
  site beside each spare is free of logic; the inserter keeps it free with one-site blockages until
  fill, and the ECO stage puts them back around its own legalization.
- The metal-only rehearsal (run 43) was judged by the frozen, equivalence and DRC checks only. The
  DRC deck ran on 189 of the die's 945 windows, which held 305 of the 436 changed shapes; the
  router's check of the whole design found no violation. Its timing is the flow's extraction.
- A layout repeats exactly only on the default cores 0 to 7 at 8 threads; eight threads on seven
  other cores placed the cells differently.
- The view writer of the place-and-route tool leaves out paths through a cell's output-to-output
  arc and gives setup tables that grow too little with the input transition at ports with long
  wires (up to 15.4 and 6.5 ps optimistic on release 1.3's layout, run 45). The hand-off step writes
  those arcs from the block's own timing, and the hand-off check holds every arc to the block within
  2 ps; a later layout is checked the same way, but an arc of the writer's own that is wrong by 1 ps
  or less stays as written.
- The hand-off check fails on every arc at its operating point and on the rewritten tables at the
  ends of their axes. The writer's other tables are compared at the ends of their axes only as a
  figure (worst 0.98 ps at SS and 0.94 ps at FF, run 52 hand-off), not failed; release 1.3's check had failed every
  arc at zero transition, which is one of those ends.
- A top that sets a driving cell at the block's inputs reads the long input nets (10 to 16 fF
  inside the block at 20 stream, scan and AXI4-Lite inputs, each the net's total in the SS parasitics
  of the run 52 hand-off) as one lumped load. On release 1.3's layout, whose longest such net was 17.5 fF, that read up to 5.3 ps late
  against the block's own timing, so hold up to 4.8 ps optimistic (run 45); it has not been measured
  again since. The integration notes' rule that the top keeps 6 ps of hold slack at every input pin
  covers the figure of release 1.3.
- The hand-off's constraints carry the port budgets resolved at each corner's mean clock arrival,
  one file for each mode and corner. The sign-off constraints count the same budgets from one
  register near the mean, so the block's port slack under the two differs by up to 26.5 ps at SS
  (run 46 hand-off; the integration notes give each figure and the margin the top must keep).

## Build and test

The test command is

    make ci

It runs the sign-off command on the lock, the design description, the testbench, coverage and
mutants, then lint, the fault-injection bench, the four-state reset simulation, synthesis,
placement, equivalence of the placed netlist with the RTL, the early sign-off checks on the placed
layout, the floorplan and scan check, the cell-list check, the scan shift simulation, and the
spare check, and the reset, scan, fault-injection, floorplan, spare and script checks on bad inputs
that they must fail.

| target | what it does |
|---|---|
| `make bench` | the self-checking testbench, every run |
| `make synth` | synthesis to `build/synth/dcmp.v` |
| `make place`, `make final` | the layout through placement, or to the final DEF and GDS |
| `make spare-check` | the spare groups of a netlist and DEF against the plan and the insertion record (placed design by default) |
| `make signoff` | rebuilds every result from a clean checkout, runs the full sign-off on `signoff/dcmp.toml`, builds and checks the hand-off, and runs the project's own checks on the hand-off netlist |
| `make rehearsal`, `make signoff-rehearsal`, `make rehearsal-masks` | the metal-only ECO rehearsal on a copy of the final database, its frozen, equivalence and DRC runs, and the masks it changed |
| `make func-eco` | a functional ECO on the final database before the masks are made (`eco/README.rst`) |
| `make handoff` | the views for the controller's top level, with the spare table, from the database that `HANDOFF_DB` names (the release's final one by default) |
| `make handoff-check` | reads the views and constraints as a top does, where the sign-off command's files cannot be reached, compares every arc at SS, TT and FF with the routed block's own timing and the constraints with the sign-off constraints, prints the figures of the integration notes, and must fail a bad copy |
| `make handoff-check-rehearsal` | the hand-off and its check on the metal-only rehearsal's database |
| `make handoff-same`, `make gds-same GDS_REFERENCE=...` | the netlist, abstract and parasitics against an earlier commit's own hand-off of the same layout, and the GDS layer by layer against another build's |
| `make integration-figures` | the integration notes' tables, from a run's hand-off check output under `runs/` |
| `make fault` | the fault-injection bench |
| `make model` | the Murphi models of the replay rules (needs Debian's `rumur`; not in CI) |

`build/` holds every generated file. It can be a link to a cache folder; a fresh checkout gets a
plain folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, layout, simulation and equivalence run on the installed tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.
The rest are open tools: OpenROAD-flow-scripts on its ASAP7 platform, Verilator, OpenROAD for the
floorplan check, and Python 3 for the project's own scripts (with NumPy for the layout picture).

## Documents

- [doc/specification.rst](doc/specification.rst): the design, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and every behaviour seen from outside
- [doc/integration.rst](doc/integration.rst): pin order, clocks, resets, supply and scan for the top level
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/replay_model.rst](doc/replay_model.rst): the model-checked replay and ordering rules
- [doc/fault_injection.rst](doc/fault_injection.rst), [doc/test_scripts.rst](doc/test_scripts.rst): the project's own checks
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something

## Release 1.6

- Commit a007b37, signed off by run 52 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone
  beside the locked limits, 203 min at 8 threads, 70 of them in the faults item;
  [runs/52_release_1_6.rst](runs/52_release_1_6.rst)), with the lock compared in the run. The
  make stopped at the project's hand-off check, whose walk from a scan input gave up after eight
  buffers; commit c2d8f13 mends the check and adds a bad netlist that it must fail, and the rest of
  `make signoff` ran in the same clone at that commit (6 min). The layout is run 51's (commit
  59e89bd; [runs/51_release_1_6_layout.rst](runs/51_release_1_6_layout.rst)), the same final DEF
  (2c35661b), whose figures run 51 recorded with `--record` on the checks that give them.
- Mended in the RTL: the parser's slow path makes every length's residue from the decoded byte as
  it is read and carries it with the value (the match nibble, the last extension byte, the
  extension sum, the 0xff bytes stored as their weight, the length still to send and the literal
  bytes still to skip), and every judgment of a length ahead of the queue entry's check passes the
  disagreement on. An upset there now gives a poisoned pass and one replay, not FORMAT, and a
  length that really exceeds dlen still ends FORMAT
  ([doc/specification.rst](doc/specification.rst), Integrity).
- The fault-injection bench flips the slow path's registers too, and runs four directed cases on a
  second job (a 300-literal run with two extension bytes), each of which fails on release 1.5's
  RTL, and a control: 577 sites and seven directed cases, against 466 and two
  ([doc/fault_injection.rst](doc/fault_injection.rst)).
- A new layout from RTL, with release 1.3's floorplan, pin order and outline, and the same LEF.
- The metal-only rehearsal (`make rehearsal` and its targets) and the functional ECO of release 1.2
  (`eco/`) belong to earlier layouts: they run at commit 77976a8 (release 1.3.1) and a01bb30
  (release 1.2) and are not part of `make signoff` or CI.
- The integration notes describe run 52's hand-off.
- Open: `all_match_16` and `all_match_64` in `signoff/pending`, and the known limits above.

## Release 1.5

- Commit bf19b77, signed off by run 50 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone
  beside the locked limits, 233 min at 8 threads, 80 of them in the faults item; [runs/50_release_1_5.rst](runs/50_release_1_5.rst)),
  with the lock compared in the run. The layout is run 49's (commit a94bfb1;
  [runs/49_release_1_5_layout.rst](runs/49_release_1_5_layout.rst)), the same final DEF (d6b8fc35),
  whose figures run 49 recorded with `--record` on the checks that give them.
- Mended in the RTL: the write pointer (SITE 0) no longer takes an injected flip in the close step
  of an extent that ends inside a beat, where the fault reached the next extent; and a sequence that
  the parser's format checks judge bad keeps the disagreement of each length with its residue, so
  an upset that makes a sequence look bad gives a poisoned pass and one replay, not FORMAT. The
  bench's `inject` run and the fault-injection bench's new length case each fail on release 1.4's
  RTL ([doc/test_scripts.rst](doc/test_scripts.rst), [doc/fault_injection.rst](doc/fault_injection.rst)).
- The fault-injection bench flips the parser's pending and item length stages too: 466 sites and
  two directed cases, against 362 and one.
- A new layout from RTL, with release 1.3's floorplan, pin order and outline, and the same LEF.
- The metal-only rehearsal (`make rehearsal` and its targets) and the functional ECO of release 1.2
  (`eco/`) belong to earlier layouts: they run at commit 77976a8 (release 1.3.1) and a01bb30
  (release 1.2) and are not part of `make signoff` or CI.
- Figures of run 50: setup +64.6 ps at SS, hold +10.5 ps at FF and +22.4 ps at SS, 87,654 cells
  synthesized and 105,540 placed, drop 1.80% on VDD and 1.74% on VSS, 92.8 mW, coverage 99.22% of
  lines and 98.29% of branches, SLVT 6.03%.
- The integration notes of commit 644142e describe run 50's hand-off.
- Open: `all_match_16` and `all_match_64` in `signoff/pending`, and the known limits of that commit.

## Release 1.4

- Commit f1c71e3, signed off by run 48 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  201 min at 8 threads, 65 of them in the faults item; [runs/48_release_1_4.rst](runs/48_release_1_4.rst)).
  Its lock item was not applicable in the run, since the clone stood where the command found no
  locked limits to compare with; the limits had been copied into the clone unchanged, and
  `signoff run --only lock` on the same clone, with the limits where the command looks, passed 2 of
  2. The layout is run 47's (commit d021152 with `--record`;
  [runs/47_release_1_4_layout.rst](runs/47_release_1_4_layout.rst)): the same final DEF (7efe3cda),
  every hand-off file the same by checksum but the manifest, and the GDS the same layer by layer.
- Mended in the RTL: a last literal run that ends at the 64th byte of a full window; a count unlike
  clen or dlen, or a short beat before the last, that poisoned beats before the error; an open
  packet forgotten when a lite and a core reset overlap; a source-pointer injection lost at a paired
  launch; a mismatch in slot B that failed the extent ahead of the one it touched; residues left out
  of step after a failed replayed pass; and the decoded offset, which now carries a residue from its
  bytes through the parser. Each has a test in the bench or the fault-injection bench that fails on
  release 1.3.1's RTL ([doc/test_scripts.rst](doc/test_scripts.rst)).
- A new layout from RTL, with release 1.3's floorplan, pin order and outline. The spare inserter
  searches a wider window, since one grid square's logic centre fell on two abutting banks.
- The metal-only rehearsal (`make rehearsal` and its targets) and the functional ECO of release 1.2
  (`eco/`) belong to earlier layouts: they run at commit 77976a8 (release 1.3.1) and a01bb30
  (release 1.2) and are not part of `make signoff` or CI.
- Figures of run 48: setup +87.5 ps at SS (TT +257.0, FF +343.5); hold +27.8 ps at SS and +10.5 ps
  at FF; clock slew 50.3 ps, port skew 10.4 ps, skew 32.1 ps; drop 1.77% on VDD and 1.91% on VSS;
  92.2 mW; 87,451 cells synthesized and 103,358 placed; 99.22% of lines and 98.27% of branches
  covered; 28 of 30 and 19 of 20 mutants caught; SLVT 3.51% (3,627); 362 fault-injection sites and one
  directed case. Its integration notes stand at commit 6bf8dca.
- Open at release 1.4: `all_match_16` and `all_match_64` in `signoff/pending`; the parser's length
  stages were not sites of the fault-injection bench, and a flip there that made a sequence look bad
  ended the extent FORMAT without a replay.

## Release 1.3.1

- Commit 0ce825c, signed off by run 46 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  258 min at 8 threads, 78 of them in the faults item; [runs/46_release_1_3_1.rst](runs/46_release_1_3_1.rst)); the arc search
  and rewrite were developed in run 45 ([runs/45_full_arcs.rst](runs/45_full_arcs.rst)).
- The layout is release 1.3's: no RTL, block constraint, flow stage up to the final database, or
  lock changed. The final DEF equals run 44's by its checksum (afffce7b), the GDS equals run 44's
  layer by layer, and the netlist, LEF and SPEF equal by checksum a hand-off that commit df94f79's
  own rules built from the same layout in the release's clone.
- Changed from release 1.3: the timing views. Each corner's view step writes the view writer's own
  view, then times every boundary arc at every index point of its tables and writes an arc again
  from the block's own timing where its worst path passes a cell's output-to-output arc (the full
  adder's CON to SN; `m_axis_tready` at SS) or where the writer's table is more than 1 ps off
  (73 arcs at SS, 74 at TT and FF, all setup arcs).
- The hand-off check compares every arc of both copies at SS, TT and FF at the specification's
  driving buffer and 10 fF, and the rewritten tables at the ends of their axes, against a session
  of its own; it reads the clocks once more ideal, fails release 1.3's views and its bad copy, and
  `make signoff` runs it. One variable, `HANDOFF_DB`, names the database for every hand-off session.
- The integration notes describe the layout handed over, with the tables written from the release
  run's check output ([runs/46_handoff_check.txt](runs/46_handoff_check.txt)).
- Figures of the layout: release 1.3's (run 42's record, read again by run 46).
- Open: `all_match_16` in `signoff/pending`, and the known limits above.

## Release 1.3

- Commit df94f79, signed off by run 44 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  244 min at 8 threads, 70 of them beside a CI run; [runs/44_release_1_3.rst](runs/44_release_1_3.rst)), with the figures
  that run 42 recorded ([runs/42_release_1_3_record.rst](runs/42_release_1_3_record.rst)). Run 41
  ([runs/41_first_signoff_with_spares.rst](runs/41_first_signoff_with_spares.rst)) was the first
  full sign-off on a layout with spares. The commits after df94f79 change documents and run
  records only.
- Changed from release 1.2: release 1.2's two patches are folded into `rtl/` and `tb/` (`rtl/`
  equals the copy that release 1.2 was signed off on, byte for byte), and the block is rebuilt from
  RTL. 60 spare groups of 22 cells (2 scan flops, 4 inverters, 2 buffers, 2 NAND2, an AND2, 2 NOR2,
  an OR2, 2 AOI22, 2 OAI22, an XOR2, an XNOR2 and a tie cell of each level) stand in the four bank
  channels, in job control (8), the parser (6), the checker (3) and on a 30 um grid over the logic
  (39), as the specification's Spare cells gives. They are inserted after the stitching script's
  first placement, which now runs (tap cells had counted as placed cells, so the chains of earlier
  releases were stitched in netlist order). The setup repair from the clock tree on aims 50 ps past
  the clock. The outline, pins, pin order, macro placement and power grid are unchanged; the hand-off
  LEF's pin section equals release 1.2's (run 42).
- The bench gained a port-level old-word case in its `inject` run, which fails mutant 7.
- The functional ECO scripts of release 1.2 are now general (`flow/eco_functional.tcl`,
  `eco/README.rst`), and `flow/metal_eco.tcl`, the rehearsal's script, starts the next metal-only
  ECO.
- Figures against release 1.1 (run 36 against run 42): setup at SS +68.6 to +85.1 ps; hold at FF
  +9.9 ps both; static drop 1.92/1.77 to 1.96/1.76%; power 91.8 to 92.0 mW; synthesized cells 87,808
  to 86,864; placed cells 101,996 to 103,660 (102,340 and 1,320 spares); every bench rate unchanged;
  mutants 27 of 30.
- Open at release 1.3: `all_match_16` and the hand-off view's SS arc (`handoff_view_ss_arc`) in
  `signoff/pending`; release 1.3.1 closed the second.

## Release 1.2

- Commit a01bb30, signed off by run 40 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  95 min at 8 threads; [runs/40_release_1_2.rst](runs/40_release_1_2.rst)), with the figures that
  run 39 recorded ([runs/39_release_1_2_record.rst](runs/39_release_1_2_record.rst)).
- It stays buildable from its own checkout: `git checkout a01bb30 && make signoff` rebuilds release
  1.1's layout, applies the ECO (`make eco1`) and runs `signoff/dcmp_eco1.toml`. From release 1.3
  on, its RTL and bench changes are part of `rtl/` and `tb/`, and the `eco1` target, variant and
  configuration are no longer on later commits.
- Changed from release 1.1, as an ECO on its signed-off layout: a parity injection is made only in a
  whole-word write (a bank's write-buffer drain) and stays armed past partial writes and a held last
  word; the copier's injection done flag is kept through a core reset until `ERR_INJECT.ARM` drops,
  so one arm makes at most one fault. No register was added, removed or renamed.
- The ECO stage found the edit points by comparing the cones of the 32 parity write-data pins and of
  the done flag's D input with the patched RTL's netlist, each match proved by a solver; all 33 pins
  changed. It added 187 cells (117 in the new cones, 60 buffers that size their nets and 10 hold
  buffers), removed 103 cells, moved and resized none, and routed 420 nets again
  ([runs/38_eco1_stage.rst](runs/38_eco1_stage.rst), whose cone count was corrected from 118 in
  release 1.3).
- Figures against release 1.1 (run 36 against run 39): setup at SS +68.6 to +45.5 ps; hold at FF
  +9.9 to +8.1 ps; static drop 1.92/1.77 to 1.93/1.78%; power 91.8 mW both; placed cells 101,996
  to 102,080; every bench rate unchanged.

## Release 1.1

- Commit e71617d, signed off by run 37 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  103 min at 8 threads; [runs/37_release_1_1.rst](runs/37_release_1_1.rst)). Its RTL is that of
  commit febb05e. The commits after e71617d change documents and run records only.
- It stays buildable from its own checkout: `git checkout e71617d && make signoff` rebuilds its
  layout and runs its configuration. Release 1.2's checkout (a01bb30) also rebuilds it as the ECO's
  start.
- Changed from release 1.0: the copier places two sequence entries in one cycle where the
  specification's join conditions hold (B's offset 64 or more, one literal region, no bank that A
  reads, same extent, no close step, flush, replay or reset), with B's own source pointer and
  residue check; two parser lanes; a four-entry prefetch in front of each sequence queue macro;
  a six-record assembler queue with six copier credits; a 20 ps hold margin on SRAM pins in the
  ECO stage. The outline, keep-outs, pin sides, macro orientations and scan chains are those of
  release 1.0.
- Figures against release 1.0 (run 30 against run 36): `skewed_16` 12.87 to 16.00 B/cycle,
  `all_match_16` 13.98 to 14.00, `half_match_16` 16.00 and `workload` 16.0 both, `short` 1.000 to
  1.002 per cycle; synthesized cells 74,785 to 87,808; utilization 50.2 to 52.3%; setup at SS
  +110.9 to +68.6 ps; hold at FF +10.0 to +9.9 ps; static drop 1.79/1.77 to 1.92/1.77%; power
  88.8 to 91.8 mW.
- Open at release 1.1: `all_match_16` in `signoff/pending`, a parity injection spent on a partial
  write (closed by release 1.2), and the other limits its README listed.
- The hand-off constraints stand alone, one file for each mode and corner with the port budgets as
  plain numbers; `make handoff-check` reads them where the sign-off command's files cannot be
  reached (79 of 79 on run 37's hand-off).

## Release 1.0

- Commit 7ce4b50, signed off by run 31 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  85 min at 8 threads; [runs/31_release.rst](runs/31_release.rst)), with run 30's figures
  ([runs/30_closing_signoff.rst](runs/30_closing_signoff.rst)): setup +110.9 ps at SS, hold
  +10.0 ps at FF, 1.79/1.77% drop, 88.8 mW, 74,785 synthesized cells, 50.2% utilization.
- Closed then: every target but the two 16-byte rate cases that the banks and the one-entry cycle
  rule bound; the static drop, the fast-corner hold margin, the reset completion queue, the 16-byte
  boundary rate, the history latency probe and the scan order, each with its run in
  [doc/design_review.rst](doc/design_review.rst).
- Open at release 1.0: the two rate cases `skewed_16` (12.87 B/cycle) and `all_match_16` (13.98),
  which its `signoff/pending` held as project rows, and the limits its README listed.
- It stays buildable from its own checkout: `git checkout 7ce4b50 && make signoff` rebuilds release
  1.0's signed-off layout and `make handoff` its hand-off views (run 31 did so from a fresh clone).
