# Fossano-DCMP

`dcmp` is the LZ4 decompression copy engine of an NVMe computational-storage controller. It takes
compressed extents on a 256-bit AXI4-Stream, decodes the LZ4 block format against a 64 KiB history
held in eight banked SRAMs, and delivers the data in aligned 32-byte beats on a second 256-bit
stream. Offsets, lengths and pointers carry mod-3 residues and every history byte carries parity; a
mismatch poisons the extent and asks the upstream for one replay. It is one hardened block in ASAP7
at 800 MHz, closed flat, with 12 SRAM macros, on a restricted cell list. The controller places it
twice.

![routed layout, cells coloured by unit](runs/dcmp_layout.png)

The routed block with its wiring hidden (`make layout-picture`): the eight history banks along the
north edge, the input FIFO and the two sequence queues in the south-west, the staging buffer in the
south-east. Cells are coloured by unit: parser orange, literal path light blue, copier green,
assembler pink, job control yellow, checker red, clock tree white. Gates take the unit of the
registers they connect to, since the netlist is flat.

**Status: signed off, release 1.0.** The closing run (run 30, commit c8c6bdd, from an empty build
folder) gave `SIGNOFF PASS dcmp: 28 passed` at both corners and in both modes, and the release run
(run 31, commit 7ce4b50, from a fresh clone with `--release`) gave `SIGNOFF PASS dcmp: 29 passed`
with the same figures. The project's own checks passed on both layouts. `signoff/pending` holds no
sign-off check, only the project's two rate rows below, added after run 31. The block is closed flat: `dcmp` is the only level, so its
timing is flat timing.

## Targets and results

All figures are from run 30 (commit c8c6bdd), and run 31 (commit 7ce4b50) read the same, unless the
last column names a make target.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C with 5% OCV | 800 MHz, setup slack >= 0 | +110.9 ps setup at SS (TT +315.4, FF +404.9) | 30 |
| hold, SS and FF | >= 0 | +30.7 ps at SS, +10.0 ps at FF | 30 |
| register clock | 400 MHz, synchronous to the core clock | met in the same run | 30 |
| scan shift | 100 MHz | shift mode: setup +5.22 ns at SS, hold +10.0 ps at FF; 16 of 16 chains shift in simulation | 30, `make scan-sim` |
| uncertainty, port budgets, drivers, loads | 35 / 8 ps; 500, 560, 1,100 ps; BUFx4, 10 fF | sign-off sdc check passes | 30 |
| clock tree | slew <= 60 ps at TT, port registers near the mean arrival (sign-off bar 62.5 ps on clk_core, 125 ps on clk_lite) | 42.8 ps slew, 6.9 ps port skew, 30.0 ps skew | 30 |
| output rate, sequences of 8 to 40 bytes | >= 16.0 B/cycle | 16.0 B/cycle | 30, bench `workload` |
| sequence rate, sequences of 4 to 12 bytes | >= 1.0 per cycle | 1.0 per cycle | 30, bench `short` |
| 16-byte sequences, 8 literals and an 8-byte match | >= 15.84 B/cycle (within 1% of 16) | 16.00 B/cycle | 30, bench `boundary` |
| 24-byte matches at offset 40 | >= 15.5 B/cycle | 16.01 B/cycle | 30, bench `boundary` |
| bank latency without contention | <= 9 cycles | 7 cycles worst, 12 of 12 runs pass the probe | `make bench` at commit a3e3ca0 |
| outline | about 1.3:1, 50% utilization | core 336.96 x 259.2 um (1.30:1), die 341.28 x 263.52 um = 89,934 um2, 50.2% | 30 |
| layers | signals M1 to M7, M8 and M9 supply | routing check passes; no signal above M7 | 30 |
| static IR drop at TT | <= 3% per rail | 1.79% VDD, 1.77% VSS | 30 |
| cells | approved list only, SLVT <= 32% | list check passes; SLVT 2.29% of 86,963 | 30 |
| cell count | about 50,000 (estimate, wrong for this cell list), ceiling 146,000 | 74,785 synthesized, one parser lane (70,238 at first synthesis) | 30, runs/01 |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS passes | 30 |
| fault injection | every injected fault detected | 166 of 166 sites poisoned and replayed once | 30, `make fault` |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 99.26% lines, 98.01% branches; 27 of 30, 19 of 20 | 30 |
| power at TT on the workload | recorded | 88.8 mW (60.0 mW in the macros) | 30 |

Figures that rest on the SRAMs' typical-only views or on the specification's stated macro power
(power, drop, bank read timing) are estimates. The plan's estimate of 50,000 cells does not hold on
the approved list, which has no 2:1 multiplexer and no AND-OR gates with three input groups; the
first synthesis gave 70,238 cells at one parser lane, 73,107 at two and 75,017 at three.

### Rates at 16-byte sequences

The requirement asks for one 32-byte beat every two cycles (16 B/cycle) while sequences average
16 bytes or more. Two of the bench's 16-byte cases stay below it, as the specification's rate
bounds predict. The figures are from the bench run `boundary` in run 30 (commit c8c6bdd), and run 31
read the same:

| case | measured | bound | why |
|---|---|---|---|
| `half_match_16`: 8 literals and an 8-byte match | 16.00 B/cycle | 16.00 (staging port) | meets the requirement |
| `all_match_16`: 16-byte matches | 13.98 B/cycle | 14.81 (banks, 256 / (8 + R)) | below the requirement: the eight single-ported banks need about 9.3 read words per 32 bytes, and a read always wins its bank, so write buffers fill |
| `skewed_16`: lengths mixed to a 16-byte mean | 12.87 B/cycle | 12.97 (cycle rule max(1, ceil(L / 32))) | below the requirement: the copier takes one entry a cycle, so short sequences cost a whole cycle each |

## Known limits

- Two 16-byte rate cases stay below the requirement, as the table above gives.
- Mutants 5 (a parser hold position bit that the literal path never reads) and 106 (when the held
  last word of an extent starts its old read) survive the bench; mutant 10 is proved equal to the
  design. [doc/test_scripts.rst](doc/test_scripts.rst) has the cases.
- The copier holds one closed extent's last partial word. If a second extent closes before that word
  is written, which needs match reads or buffered words in its bank, the second extent's last partial
  word is not written. No match can read it, as an offset never reaches before its own extent.
- A parity injection spent on a partial write is lost when that word is later written whole, so the
  injected fault is never seen at the ports.
- The hand-off's constraints carry the port budgets resolved at each corner's mean clock arrival,
  one file for each mode and corner. The sign-off constraints count the same budgets from one
  register near the mean, so the block's port slack under the two differs by up to 24.3 ps at SS
  (the integration notes give each figure and the margin the top must keep).

## Build and test

The test command is

    make ci

It runs the sign-off command on the lock, the design description and the testbench, synthesis,
placement, equivalence of the placed netlist with the RTL, the early sign-off checks on the placed
layout, the floorplan and scan check, the cell-list check, the fault-injection bench, the
four-state reset simulation and the scan shift simulation.

| target | what it does |
|---|---|
| `make bench` | the self-checking testbench, every run |
| `make synth` | synthesis to `build/synth/dcmp.v` |
| `make place`, `make final` | the layout through placement, or to the final DEF and GDS |
| `make signoff` | rebuilds every result from a clean checkout and runs the full sign-off |
| `make handoff` | the views for the controller's top level |
| `make handoff-check` | reads the views and constraints as a top does, where the sign-off command's files cannot be reached, compares their arcs with the routed block's timing and the constraints with the sign-off constraints, and prints the figures of the integration notes |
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

## Release 1.0

- Commit 7ce4b50, signed off by run 31 (`make signoff SIGNOFF_FLAGS=--release` in a fresh clone,
  85 min at 8 threads; `runs/31_release.rst`). The commits after it change documents only.
- Closed: every target of the table above but the two 16-byte rate cases that the banks and the
  cycle rule bound; the static drop, the fast-corner hold margin, the reset completion queue, the
  16-byte boundary rate, the history latency probe and the scan order, each with its run in
  [doc/design_review.rst](doc/design_review.rst).
- Open: the limits listed above; the two rate cases stand in `signoff/pending` as project rows.
- `make signoff` and `make handoff` rebuild the signed-off layout and the hand-off views from that
  commit.
