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

Bench patch
-----------

The three cases run inside the bench's ``inject`` run, on extents that the bench encodes itself, so
the locked cases are unchanged and the run count stays at 12:

- a parity injection in each of the eight banks whose next write is a partial write during an input
  pause, then the word written whole and read at an offset over 256, which must give one poisoned
  pass, capture class 8 and one replay;
- an injection that meets a held last word and then a partial write, with ``ERR_INJECT.ARM`` read
  in the input pause that follows the partial write, then taken by the whole-word write;
- core resets one and two core cycles after a parity and a residue flip, at both ``clk_lite``
  phases. Repeated trials from an idle core reset find the flip's ``clk_lite`` edge from one
  ``ERR_INJECT`` read each, and a second timing one core cycle later gives the phase. ARM must read
  clear after the reset, the job must complete ABORTED with no replay taken, and the same job sent
  again after ``CTRL.RESTART`` must run clean.

The bench sees only the ports. The first fault of the reset case is not visible there, because
the aborted job never reads the flipped word, so the case shows one fault as ARM clear with no
second flip. The second case reads ARM during the job and not after it: at the ports no job could
be built that ends with only partial writes in the bank. ``make bench``'s own build checks the flip
and reset edges found at the ports against the design's signals.

The patch also adds an old-word probe that only ``make bench`` binds (``tb/run.sh``). It keeps a
copy of each history bank from the writes at the macro's pins and checks every old-word read
against the last write to its row, two edges after the read, unless a core reset came between. It
fails on mutant 7 of the sign-off draw on the patched RTL, which issues bank 4's old-word read while
the bank is busy, in 9 of the 12 runs.

The patch removes entry 2 from ``tests/cases/mutants.json``. That mutant edits the partial-write
term of the parity flip select, which the RTL patch deletes, so it no longer applies to the patched
RTL.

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
