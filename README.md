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

**Status: not signed off.** The first full sign-off run (run 16, at commit 6aef72f, RTL frozen at
8397eaf) passed every check but the static drop at the two sequence queues, and three checks that
were mended after the run and not rerun (gate-level simulation, structure, crossings). Open items
are in `signoff/pending`, each with its figure. The block is closed flat: `dcmp` is the only level,
so its timing is flat timing.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C with 5% OCV | 800 MHz, setup slack >= 0 | +52.3 ps setup at SS (TT +322.6, FF +419.4) | 16 |
| hold, SS and FF | >= 0 | +25.0 ps at SS, +1.5 ps at FF | 16 |
| register clock | 400 MHz, synchronous to the core clock | met in the same run | 16 |
| scan shift | 100 MHz | shift mode: setup +5.25 ns at SS, hold +1.5 ps at FF; 16 of 16 chains shift in simulation | 16, `make scan-sim` |
| uncertainty, port budgets, drivers, loads | 35 / 8 ps; 500, 560, 1,100 ps; BUFx4, 10 fF | sign-off sdc check passes | 16 |
| clock tree | slew <= 60 ps at TT, port registers within 30 ps of the mean | 36.3 ps slew, 10.6 ps port skew, 23.8 ps skew | 16 |
| output rate, sequences of 8 to 40 bytes | >= 16.0 B/cycle | 16.0 B/cycle | bench `workload` |
| sequence rate, sequences of 4 to 12 bytes | >= 1.0 per cycle | 1.0 per cycle | bench `short` |
| 16-byte sequences, 8 literals and an 8-byte match | >= 15.84 B/cycle | 16.00 B/cycle | bench `boundary` |
| 24-byte matches at offset 40 | >= 15.5 B/cycle | 16.01 B/cycle | bench `boundary` |
| bank latency without contention | <= 9 cycles | 9 cycles worst (copier's unit bench only) | open item |
| outline | about 1.3:1, 50% utilization | core 336.96 x 259.2 um (1.30:1), die 341.28 x 263.52 um = 89,934 um2, 50.2% | 16 |
| layers | signals M1 to M7, M8 and M9 supply | routing check passes; no signal above M7 | 16 |
| static IR drop at TT | <= 3% per rail | **3.72% VDD, 3.18% VSS** at the sequence queues; 2.1% worst cell | 16 (open) |
| cells | approved list only, SLVT <= 32% | list check passes; SLVT 2.8% | 14, 16 |
| cell count | about 50,000 (estimate), ceiling 100,000 | 72,775 synthesized, one parser lane | 16, runs/01 |
| DRC and LVS | no error beyond a stock block's | 0 DRC violations, LVS passes | 16 |
| fault injection | every injected fault detected | 166 of 166 sites poisoned and replayed once | `make fault` |
| coverage, mutants | 90% lines and branches; 26 of 30, 14 of 20 | 99.2% lines, 97.9% branches; 26 of 30, 20 of 20 | CI |
| power at TT on the workload | recorded | 88.8 mW (60.0 mW in the macros, estimates from typical-only SRAM views) | 16 |

Figures that rest on the SRAMs' typical-only views or on the specification's stated macro power
(power, drop, bank read timing) are estimates.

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
| `make handoff-check` | reads the views as a top does, compares their arcs with the routed block's timing, and prints the figures of the integration notes |
| `make fault` | the fault-injection bench |
| `make model` | the Murphi models of the replay rules (needs Debian's `rumur`; not in CI) |

`build/` holds every generated file. It can be a link to a cache folder; a fresh checkout gets a
plain folder.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is
signed off. Synthesis, layout, simulation and equivalence run on the installed tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.
The rest are open tools: OpenROAD-flow-scripts on its ASAP7 platform, Verilator, OpenROAD for the
pictures, and Python 3 for the project's own scripts.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers and every behaviour seen from outside
- [doc/integration.rst](doc/integration.rst): pin order, clocks, resets, supply and scan for the top level
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/replay_model.rst](doc/replay_model.rst): the model-checked replay and ordering rules
- [doc/fault_injection.rst](doc/fault_injection.rst), [doc/test_scripts.rst](doc/test_scripts.rst): the project's own checks
- [runs/runs.rst](runs/runs.rst): the table of layout runs and a record of each run that decided something
