Metal-only trial of the interval change
=======================================

Runs ``mo-a1``, ``mo-a2`` and ``mo-b2`` made release 1.1's change of the interval counter again on
release 1.0's partition layouts that carry the spare cells (variant ``mo0``), with spare cells and
routing alone (variant ``mo``, ``make trial-layouts``). ``mo-so-a1``, ``mo-so-a2`` and ``mo-so-b2``
judged them with ``signoff run --only logic,timing,antenna,routing``. All ran in a working build
at commits ``4e98301`` and ``d82854f``, from the ``mo0`` layouts and parasitics of the release 1.2
rules as they stood in the working tree.

Mapping
-------

``scripts/eco_spares.py`` writes the patch's nine new gates as a small module, and synthesis maps
it with every cell barred but the spare kinds. Each run proves the mapped cone equal to the patch
over all 2^20 values of its 20 inputs. ``mo-a1`` let synthesis map the whole cone for area. It
gave ten cells but a deeper chain (two ``nor4`` levels in series), and each gate took the spare
nearest to the released pins that it joins. ``mo-a2`` and ``mo-b2`` keep the patch's gates that
are spare kinds and map only the ``nand2b``, which becomes an ``inv`` and a ``nand2``: four
``nor4``, one ``nand4``, one ``nand3``, two ``nand2`` and two ``inv``. Gates then move between free
spares of their kind while the cone's nets get shorter, which put every gate but three ``nor4``
in one cluster.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure (``spares.txt``)
     - revision A (``mo-a2``)
     - revision B (``mo-b2``)
   * - Spares used
     - 4 nor4, 2 nand2, 2 inv, 1 nand3, 1 nand4
     - the same
   * - Clusters used
     - c27 (7 cells), c22, c24, c31
     - c24 (6 cells), c26 (3), c22, c28
   * - Cone nets, half perimeter, nearest spares / as chosen
     - 5,119 / 4,159 um
     - 4,040 / 3,745 um
   * - Largest distance of a gate to a net it joins
     - 322 um (``nand3`` to ``_01188_``)
     - 250 um (``nor4`` to ``interval_count[12..15]``)
   * - ``nor4`` within 150 um of the logic
     - 1 in 1 cluster, 4 needed
     - 2 in 2 clusters, 4 needed

The ``nor4`` is the kind that runs short: one per cluster, with clusters about 200 um apart,
while the counter's zero test needs four. Three more ``nor4`` a cluster in revision A, or one more
in revision B, would keep the test within 150 um. Every other kind used has enough within reach.

Layout
------

``flow/eco_metal.tcl`` rewired the spares, joined both clock gates' ``GATE`` pins to the new
enable and disconnected the output of ``_19634_``, whose net was then empty and removed. The
touched nets were routed again with antennas cured by metal bridges only. No net broke an
antenna rule after the first route, so neither jumpers nor spare diodes were needed. Every
instance kept its name, master, place and orientation (74,334 in revision A, 75,126 in revision
B), which the stage checks itself and sign-off's frozen check confirms.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure (sign-off, slow corner unless named)
     - ``mo0`` A / B
     - ``mo-a1``
     - ``mo-a2`` A / ``mo-b2`` B
   * - Setup slack
     - +0.043 / +0.023 ns
     - -1.141 ns
     - +0.040 / +0.024 ns
   * - Hold slack
     - +0.140 / +0.136 ns (fast, by the stage)
     - +0.140 ns
     - +0.140 / +0.142 ns
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again (frozen check)
     -
     -
     - 40 / 45
   * - Antenna, routing, equiv, rtl, frozen with base_layers
     -
     - pass
     - pass

``mo-a1`` failed on the clock gate's enable::

  fail setup/func/slow_1p08V_125C: -1.1411 ns (at least 0), u_control.interval_count[6]$_DFFE_PN0P_/Q to clockgate$_354/GATE

The path ran through six spares in four clusters, with the ``nand4`` driving 110 fF at a slew of
2.1 ns. Keeping the patch's shallow tree and shortening the nets brought it back, and neither
trial's worst path now passes through a spare.

Shapes changed between the ``mo0`` and ``mo`` final DEFs (``scripts/layer_changes.py``, removed /
added):

.. list-table::
   :header-rows: 1

   * - Layer
     - Metal1
     - Via1
     - Metal2
     - Via2
     - Metal3
     - Via3
     - Metal4
     - Via4
     - Metal5
     - TopVia1 and above
   * - Revision A
     - 0 / 0
     - 44 / 53
     - 124 / 164
     - 73 / 111
     - 81 / 146
     - 15 / 70
     - 13 / 104
     - 4 / 46
     - 2 / 36
     - 0 / 0
   * - Revision B
     - 0 / 0
     - 43 / 50
     - 163 / 174
     - 72 / 114
     - 71 / 159
     - 9 / 98
     - 6 / 102
     - 0 / 24
     - 0 / 16
     - 0 / 0

In all, 356 shapes went and 730 came on 40 nets in revision A, and 364 and 737 on 45 nets in
revision B.

What was not run
----------------

Only the logic, timing, antenna and routing groups of sign-off ran on the trial levels. DRC, LVS,
the grid, IR drop, the bench and the gate simulation were not run, nor the project's own checks
on these layouts. The ``mo0`` layouts were taken from the working build before the release 1.2
rules were committed. The antenna report's format for a net that breaks a rule was not seen, so
the spare diode step has run only in a scratch session with a diode wired by hand.
