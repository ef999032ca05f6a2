ECO 1 (release 1.2)
===================

Release 1.2 changes two things of the error-injection register on release 1.1's signed-off layout.
A parity injection is made only in a whole-word write, the drain of a bank's write buffer, and the
copier's done flag is kept through a core reset until ``ERR_INJECT.ARM`` drops, so one arm makes at
most one fault (the interface, Error injection). No register is added, removed or renamed.

Release 1.1's RTL, bench and layout scripts are not edited, and ``make final`` still rebuilds its
database. The changes are patches here, for ``patch -p1`` from the repository's root:

.. list-table::
   :header-rows: 1

   * - patch
     - changes
   * - ``eco1_rtl.patch``
     - ``rtl/dcmp_copier_history.v`` (flip select without the partial-write term) and
       ``rtl/dcmp_copier.v`` (done flag without the core reset)
   * - ``eco1_bench.patch``
     - the bench's injection cases for release 1.2, and the mutant entry that edits the removed
       term, retired

Flow
----

- ``make eco1-src`` copies ``rtl``, ``tb``, ``tests``, ``scripts`` and ``design.json`` to
  ``build/eco1/src``, applies both patches and writes ``build/eco1/design.json``, which names the
  copy's RTL and bench.
- ``make eco1-synth`` synthesizes the copy as ``make synth`` does. Its netlist is the reference for
  equivalence and for the ECO's cones.
- ``make eco1`` runs ``flow/eco1.tcl`` as flow variant ``eco1`` on variant ``eco``'s
  ``6_final.odb``, which is release 1.1's final layout and is only read. It writes
  ``build/flow/dcmp_eco1.def`` and ``build/flow/dcmp_eco1.gds``.
- ``signoff/dcmp_eco1.toml`` is the ECO's sign-off configuration. It includes the same locked
  limits, compares the layout with release 1.1's final DEF under ``[frozen]`` and bounds the
  cells added, removed, resized and moved. Its ``[[fault]]`` puts release 1.1's flip select back
  into the copy, which the bench must fail.
- ``make signoff`` builds release 1.1, the ECO, runs the command on ``dcmp_eco1`` and builds the
  hand-off from the ``eco1`` database. ``make signoff-release-1.1`` runs release 1.1's own
  configuration.

The ECO script
--------------

- The script writes the start database's netlist and calls ``scripts/eco/cone_patch.py``. That
  compares the fan-in cones of the 32 parity write-data pins of the history banks and of
  ``u_copier.inj_done_q``'s D input with the patched RTL's netlist. Registers, ports and macro
  outputs keep their names in both and are the cones' inputs.
- A net of the new cone is reused when a net of the old cones has the same function, the nearest
  to the pin first. Random patterns rule a match out for certain, and a solver proves each match
  that they leave. New cells are made for the rest, shared only within one bank. Old cells that
  then drive nothing are removed. The result is a Tcl file of edits that the script sources.
- New cells start between the pins they connect and are legalized with every other cell locked.
  They are then sized and buffered with the start cells held, the touched nets' wires are removed
  and routed again, and fill is placed.
- Hold is extracted and checked at both corners against release 1.1's margins (20 ps at SRAM pins,
  10 ps elsewhere) and repaired in up to three rounds. The stage fails when an end stays under.
