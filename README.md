# Fossano-DCMP

`dcmp` is the LZ4 decompression copy engine of an NVMe computational-storage controller. It takes
compressed extents on a 256-bit AXI4-Stream, decodes the LZ4 block format against a 64 KiB history
held in eight banked SRAMs, and delivers the data in aligned 32-byte beats on a second 256-bit
stream. Offsets, lengths and pointers carry mod-3 residues and every history byte carries parity; a
mismatch poisons the extent and asks the upstream for one replay. It is one hardened block in ASAP7
at 800 MHz, closed flat, with 12 SRAM macros, on a restricted cell list. The controller places it
twice.

![routed layout](runs/dcmp_layout.png)

**Status: not signed off.** The figures below come from commit FIGURES_COMMIT. Open items are in
`signoff/pending`, each with its figure.

## Targets and results

TARGETS_TABLE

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
