Functional ECO of the checkpoint interval
=========================================

Runs ``eco1-a1``, ``eco1-a2`` and ``eco1-b2`` carried release 1.1's change of ``crew_control``
into the released partitions of both revisions, and runs ``eco1-so-a``, ``eco1-so-b`` and
``eco1-so-tops`` judged the results with sign-off, all at commits ``52b02ab`` to ``0bcbe58`` in the
working build. The release 1.0 layouts that they started from were rebuilt by make from committed
files, and their final DEFs equal those of run ``signoff-3`` byte for byte.

The patch
---------

The 1.1 partition synthesises to 35,441 cells against release 1.0's 35,436, as the synthesis log counts them for the partition's netlist (``build/pd/release_1_1/crew_core/synth/netlist.v`` against ``build/pd/crew_core/synth/netlist.v``), the five SRAMs included. Sign-off counts the same netlists without the SRAMs as 35,436 and 35,431 cells (``synth_cells``), and without buffers and tie cells as 34,439 and 34,385 (``logic_cells``, runs ``signoff-4`` and ``signoff-3``), the figure that the README gives. ``scripts/eco_patch.py``
compared its flat netlist with each revision's released partition netlist over 32,768 random vectors
at the shared registers, macro outputs and inputs, with ``scan_en`` and ``test_mode`` held low, and
found 2 of 15,351 register, clock gate and macro inputs changed: the ``GATE`` pins of
``clockgate$_353`` and ``clockgate$_354``, the clock gates of the interval counter. Their new enable
was copied down to nets that the layout already carries: four ``nor4`` for the zero test of the
counter, a ``nand4``, a ``nand2b`` with the retire term, a ``nand3``, a ``nand2`` and one inverter,
nine cells in all. The old enable gate ``_19634_`` then drives nothing and is removed. The same patch
came out for both revisions, with the retire net named as each layout names it.

Signatures from random vectors are not a proof. Sign-off's equivalence of the patched layout with
the 1.1 synthesis and its rtl check against the 1.1 RTL are; both passed (``eco1-so-a``,
``eco1-so-b``), and the project's own equivalence run of the patched partition with the 1.1 RTL
(``make equiv-crew_core-1.1``) gave EQUIVALENT, where the released partition against the same RTL
gave a difference at ``u_imem_data.u_macro.A_MEN``.

Placement and routing
---------------------

``eco1-a1`` placed each new cell at the mean of the cells on its nets and took out all fill within
four rows and eight rows' width of each: 217 fill cells went for nine small cells. ``eco1-a2`` and
``eco1-b2`` put each new cell on the nearest run of fill in its row or the three rows either side
that is wide enough, and took out only that run: 11 fill cells in revision A and 13 in revision B.
With every released cell locked, the legaliser moved none of the new cells, and no released cell
moved. 31 nets were routed again by the script; sign-off's frozen check counts 37 rerouted nets in
each revision, since the detailed router also rerouted neighbours of the new wires.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (sign-off, slow corner unless named)
     - revision A before / after
     - revision B before / after
     - note
   * - Setup slack
     - +0.046 / +0.032 ns
     - +0.019 / +0.011 ns
     - neither worst path passes through a new cell
   * - Hold slack, fast corner
     - +0.140 / +0.140 ns
     - +0.139 / +0.139 ns
     -
   * - Cells added, removed, resized, moved
     - 9, 1, 0, 0
     - 9, 1, 0, 0
     - frozen check's figures
   * - Nets routed again
     - 37
     - 37
     - frozen check's figures

The worst setup path after the ECO is ``u_control.halted`` to ``u_dmem_check.u_macro/A_DIN[1]`` in
revision A and ``ex_rs2_value[1]`` to ``u_imem_check.u_macro/A_ADDR[7]`` in revision B: paths whose
wires the router moved beside the new ones, not paths through the patch. No repair was needed.

Frozen tables
-------------

The first partition run (``eco1-so-a``) listed the 11 removed fill cells under ``frozen.except``;
sign-off counts fill as no placement change and failed the table for naming changes that did not
happen. Only the removed gate ``_19634_`` stays listed.

The tops keep their release 1.0 layouts, so their final DEFs equal release 1.0's. Sign-off's frozen
check refuses such a start (``frozen.start is the final layout itself``), also from a copy of the
file elsewhere, and it cannot read the layout tool's database (schema 0.139 against its 0.129). The
tops' tables therefore start from release 1.0's final netlist and keep ports, netlist, logic and
clock tree, and ``scripts/check_same_layout``, run by ``make check-release-1.1``, holds each top's
final DEF to release 1.0's by its digest. That check failed on a DEF with one coordinate changed and
on a missing file.
