ECO tools
=========

A signed-off layout is changed in one of two ways. Before the masks are made, a functional ECO
changes the RTL and copies only the changed logic into the signed-off database, so that every other
cell keeps its place and its wires. After the masks are made, a metal-only ECO connects spare
cells that are already in the base layers.

Functional ECO before the masks
-------------------------------

The RTL and bench changes are patches for ``patch -p1`` from the repository's root, kept in this
folder. The RTL and scripts of the release stay as they are, so that ``make final`` still rebuilds
the start database. The stage, ``flow/eco_functional.tcl``, runs as a flow variant of its own and
only reads its start.

- The stage writes the start database's netlist and calls ``scripts/eco/cone_patch.py``. That
  compares the fan-in cones of the root pins with the patched RTL's netlist. Registers, ports and
  macro outputs keep their names in both and are the cones' inputs.
- A net of the new cone is reused when a net of the old cones has the same function, the nearest
  to the pin first. Random patterns rule a match out for certain, and a solver proves each match
  that they leave. New cells are made for the rest, shared only among the roots of one instance.
  Old cells that then drive nothing are removed. The result is a Tcl file of edits that the stage
  sources.
- New cells start between the pins they connect and are legalized with every other cell locked.
  They are sized and buffered while the start cells are held do-not-touch, the touched nets' wires
  are removed and routed again, and fill is placed.
- Hold is extracted and checked at both corners against the margins of the flow's ECO stage (20 ps
  at SRAM pins, 10 ps elsewhere) and repaired in up to three rounds. The stage fails when an end
  stays under. The log gives setup, hold and the hold at the SRAM inputs before the change, after
  it and after each round.
- Spare cells (instances named ``spare_*``) are locked in their sites and keep their own
  do-not-touch flags. The patch script never takes them for dead logic, and the stage stops if the
  patch would remove or reconnect one.

Running it
----------

Each ECO has a name of its own, which names its build folder, its flow variant and its outputs, so
that it never writes into its start or into an earlier ECO.

.. list-table::
   :header-rows: 1

   * - variable
     - default
     - contents
   * - ``FUNC_ECO_NAME``
     - ``eco_functional``
     - the ECO's name (not ``base`` or ``eco``, the flow's own variants)
   * - ``FUNC_ECO_PATCHES``
     - empty
     - the patches, applied in order
   * - ``FUNC_ECO_ROOTS``
     - empty
     - a file of root pins
   * - ``FUNC_ECO_START``
     - variant ``eco``'s ``6_final.odb``
     - the start database, the release's final layout

The root file has one ``INSTANCE/PIN`` a line, with the instance as a regular expression and the
pin as written. For example, ``u_copier\.u_history\.g_bank\[\d\]\.u_history_bank\.u_macro/wd_in[32]``
names one parity lane of every history bank. Lines that start with ``#`` are comments. Every pin
whose cone the RTL change reaches must be listed, since sign-off's equivalence check fails on a
changed pin that the stage left alone. Unchanged roots cost only solver time. Make refuses to run
without patches, and the stage without a root file.

.. code-block:: text

   make func-eco-src   FUNC_ECO_NAME=NAME FUNC_ECO_PATCHES="eco/NAME_rtl.patch eco/NAME_bench.patch"
   make func-eco-synth FUNC_ECO_NAME=NAME FUNC_ECO_PATCHES="..."
   make func-eco       FUNC_ECO_NAME=NAME FUNC_ECO_PATCHES="..." FUNC_ECO_ROOTS=eco/NAME_roots.txt

``func-eco-src`` copies ``rtl``, ``tb``, ``tests``, ``scripts`` and ``design.json`` to
``build/NAME/src``, applies the patches and writes ``build/NAME/design.json``, which names the
copy's RTL and bench. The copy's own ``tb/run.sh`` runs the bench on the patched RTL.
``func-eco-synth`` synthesizes the copy as ``make synth`` does, and its netlist is the reference
for equivalence and for the cones. ``func-eco`` runs the stage and writes
``build/flow/dcmp_NAME.def`` and ``build/flow/dcmp_NAME.gds``. The patch script's report, with
every cell added and removed, is ``build/flow/reports/asap7/dcmp/NAME/7_NAME_patch.txt``.

Sign-off configuration
----------------------

An ECO has a configuration of its own in ``signoff/``, which includes the same locked limits and
names the copy's ``design.json``, its synthesized netlist and the ECO's DEF and GDS. It needs:

- a ``[frozen]`` table against the start layout's DEF that keeps ports, pins, pin order, outline,
  placement and clock tree, with every removed cell named under ``except`` and the reason why
  nothing reads it any more (the patch report lists them)
- goals that hold ``cells_moved`` and ``cells_resized`` at 0 and bound ``cells_added`` and
  ``cells_removed`` by the patch report, the sizing buffers and a stated number of hold buffers
- a ``[[fault]]`` whose patch puts the old behaviour back into the copy under ``build/NAME/src``,
  which the bench must fail

Since ``placement`` is kept, sign-off also shows that no spare cell was moved or removed. For a
release made by an ECO, the hand-off and ``make signoff`` are pointed at the ECO's database.

Release 1.2 was the first ECO made with these tools, on release 1.1's final layout (commit a01bb30,
runs 38 to 40 in ``runs/``). Its patches are now part of ``rtl/`` and ``tb/``.

Metal-only ECO after the masks
------------------------------

A fix after the masks are made starts from ``flow/metal_eco.tcl``, the rehearsal script, which
maps the change onto spare cells, creates and removes no cell, keeps the fill and routes only the
changed nets. Its sign-off configuration keeps ``base_layers`` in ``[frozen]`` against the start
layout, so that only metal and via masks change.
