Release 1.2
===========

Release 1.2 of Crewkerne is commit ``151e34c`` with the figures that run ``signoff-5`` recorded
(``runs/signoff.csv``), which commit ``fd990ab`` records (``git checkout fd990ab``). It has release
1.1's function and RTL, and adds spare cells to every level of both revisions' release 1.1 layouts,
so that a late fix can be made in metal and vias alone. The spare set is designed in the Crewkerne
specification, section Release 1.2. A trial made release 1.1's change again in metal alone on
release 1.0's partitions carrying the same spares; it is not a release. Releases 1.0 and 1.1 stay
buildable (``make signoff-1.0``, ``make signoff-1.1``), and ``make signoff`` builds release 1.2.

Runs
----

Run ``signoff-5`` was made from a clean clone of ``151e34c`` in ``/work/sorun5``, beside the locked
files, with ``build/`` a link to an empty folder, by ``make signoff PD_CPUS=0-7 PD_THREADS=8``. It
built release 1.0's four levels, applied release 1.1's ECO, put the spares on the four 1.1 levels
(variant ``r12``) and on release 1.0's partitions (variant ``mo0``), made the trial (variant
``mo``), then signed off the four 1.2 levels with ``--record``, revision A on CPUs 0 to 6 beside
revision B on 7 to 13:

.. code-block:: text

   SIGNOFF PASS crew_core_1_2: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_1_2: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_core_1_2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_b_1_2: 31 passed; not applicable: rebuilt, faults, record

It then signed off the two trial levels with ``--record``, beside the own checks of both revisions
on the 1.2 layouts (``make check-release-1.2``) and the 1.2 hand-off views (``make handoff-1.2``):

.. code-block:: text

   SIGNOFF PASS crew_core_mo: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_b_core_mo: 30 passed; not applicable: rebuilt, levels, faults, record

The rebuilt release 1.0 and 1.1 final DEFs equal the digests committed in ``layout_digests.txt``
(the layout digests check below), so the spares went onto the released layouts themselves.

With the recorded figures committed (``3f717d2``, which changes only ``runs/``, the README and
``doc/``), ``signoff run --release`` ran at each 1.2 level on the same build, from the clone beside
the locked limits, revision A's levels beside revision B's:

.. code-block:: text

   SIGNOFF PASS crew_core_1_2: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS crewkerne_1_2: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS crewkerne_b_core_1_2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS crewkerne_b_1_2: 32 passed; not applicable: rebuilt, faults

The lock check passed at every level, and the record check found each run's figures within its 2%
of ``runs/signoff.csv``. The commit after them fixes the own checks' make rule (below) and adds
``make spare-pictures``; neither is an input of any layout or sign-off run.

Spares
------

Each level's spare stage held every released cell, put the spares on fill, routed the tie nets
alone and filled again. Sign-off's frozen check against the level's release 1.1 final layout:

.. list-table::
   :header-rows: 1
   :widths: 26 12 12 14 12 24

   * - Level
     - Spares
     - Cells added
     - Removed, resized, moved
     - Nets routed again
     - Ports, pins, pin order, outline, placement
   * - ``crew_core_1_2``
     - 920
     - 880
     - 0, 0, 0
     - 550
     - kept
   * - ``crewkerne_1_2``
     - 391
     - 374
     - 0, 0, 0
     - 204
     - kept
   * - ``crewkerne_b_core_1_2``
     - 920
     - 880
     - 0, 0, 0
     - 511
     - kept
   * - ``crewkerne_b_1_2``
     - 391
     - 374
     - 0, 0, 0
     - 276
     - kept

Sign-off counts the antenna diodes apart, so its cells added leave out one diode in each cluster
(40 in a partition, 17 in a top). The nets routed again are the tie nets (240 in a partition, 102 in
a top) and the neighbours whose wires the router moved to make way.

Slack by sign-off's extraction, before (release 1.1's final layout) and after:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``crew_core_1_2``
     - +0.032 ns
     - +0.031 ns
     - +0.140 ns
     - +0.140 ns
   * - ``crewkerne_1_2``
     - +0.592 ns
     - +0.592 ns
     - +0.102 ns
     - +0.102 ns
   * - ``crewkerne_b_core_1_2``
     - +0.011 ns
     - +0.011 ns
     - +0.139 ns
     - +0.139 ns
   * - ``crewkerne_b_1_2``
     - +0.375 ns
     - +0.371 ns
     - +0.109 ns
     - +0.109 ns

Every slack stayed at or above zero, so the margin stage of each partition (``flow/eco_margin.tcl``,
margin 0 ns for release 1.2) repaired nothing. Revision B's partition keeps its +0.011 ns of release
1.1.

Worst paths
-----------

The worst setup and hold path of each level, as sign-off's slack check gives them:

.. code-block:: text

   crew_core_1_2          setup  +0.0311 ns  func slow   u_control.halted$_DFF_PN1_
                                                         -> u_dmem_check.u_macro/A_DIN[1]
                          hold   +0.1404 ns  shift fast  u_ckpt.fifo_data[66]$_DFFE_PP_
                                                         -> u_ckpt.fifo_data[171]$_DFFE_PP_/SCD
   crewkerne_1_2          setup  +0.5919 ns  func slow   ahb_hready -> g_port[0].u_local.state[1]$_DFFE_PP0P_/D
                          hold   +0.1018 ns  shift fast  axi_awaddr[14] -> u_axi.request_word[12]$_DFFE_PP0P_/D
   crewkerne_b_core_1_2   setup  +0.0114 ns  func slow   ex_rs2_value[1]$_DFFE_PP_
                                                         -> u_imem_check.u_macro/A_ADDR[7]
                          hold   +0.1392 ns  shift fast  ld_data[31] -> u_load_port.write_data[31]$_DFF_P_/D
   crewkerne_b_1_2        setup  +0.3707 ns  func slow   stim_ready -> u_stim.stim_data[16]$_DFFE_PP0P_/D
                          hold   +0.1088 ns  shift fast  u_regs.reply_data[19]$_DFFE_PN0P_
                                                         -> u_ahb.ahb_haddr[14]$_DFFE_PP0P_/SCD

In mode ``func`` at the fast corner each level's worst hold is within 1 ps of these, but
revision A's top's, which is +0.1041 ns.

Spare map
---------

``make check-spare-maps`` reads each 1.2 final layout with ``scripts/spare_map.py`` and bars the
reach of every kind, the farthest that any gate lies from the nearest spare of that kind:

.. list-table::
   :header-rows: 1
   :widths: 26 12 30 32

   * - Level
     - Spares
     - Reach, whole level (bar)
     - Reach, uncore column (bar)
   * - ``crew_core_1_2``
     - 920
     - 148.4 um (150), to a flop
     -
   * - ``crewkerne_1_2``
     - 391
     - 272.5 um (300)
     - 204.0 um (220)
   * - ``crewkerne_b_core_1_2``
     - 920
     - 129.0 um (150), to a flop
     -
   * - ``crewkerne_b_1_2``
     - 391
     - 244.3 um (300)
     - 153.2 um (220)

The full maps, every spare with its kind, cell, cluster, centre and orientation, go with the hand-off
views as ``build/handoff/LEVEL_1.2/spares.txt``.

The trial
---------

The trial's starts are release 1.0's partition layouts with the same 920 spares at the same sites,
repaired to a setup margin of 0.020 ns by sign-off's extraction, 2.5 times the 8 ps that release
1.1's nine cells cost revision B. Revision A's start read +0.045 ns and needed nothing. Revision B's
read +0.019 ns. The margin stage sized up the flop that starts its worst path
(``ex_rs2_value[1]``, to ``sg13g2_sdfrbpq_2``) and added a slew buffer, and the timer padded 60 hold
endpoints that it judged too narrow for coupling and variation with 47 hold buffers. The start then
read +0.025 ns.

After the run, sign-off's timing group timed both starts on the same build (``signoff run
signoff/crew_core.toml -D def=results/ihp-sg13g2/crew_core/mo0/6_final.def --only timing``, and
revision B's alike): all 8 timing checks passed at each, with setup +0.0452 ns and hold +0.1404 ns
in revision A and +0.0257 ns and +0.1418 ns in revision B. The trial table below gives these as
the slack before.

Release 1.1's patch maps onto ten spares in each revision: four ``nor4`` for the counter's zero
test, a ``nand4``, a ``nand3``, two ``nand2`` and two ``inv`` (the patch's ``nand2b`` becomes an
inverter and a ``nand2``). Each gate took the nearest free spare of its kind, and gates then moved
between free spares of their kind while the cone's wire grew shorter, since the first mapping, which
synthesis made for area, spread a deeper chain over four clusters and missed setup by 1.141 ns
(``trial_metal_eco.rst``). The old enable gate ``_19634_`` was disconnected and left in place.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * -
     - ``crew_core_mo``
     - ``crewkerne_b_core_mo``
   * - Spares used
     - c27: 2 ``nor4``, 2 ``nand2``, ``nand3``, ``inv``; c22: 2 ``nor4``, ``nand4``, ``inv``
     - c24: 2 ``nor4``, ``nand2``, ``nand3``, ``nand4``, ``inv``; c28: 2 ``nor4``; c26: ``nand2``,
       ``inv``
   * - Farthest spare from a net it joins
     - 305.5 um (the ``nand3``, to ``_11784_``)
     - 217.4 um (the ``nand3``)
   * - Cone wire, half perimeter
     - 2,879 um (3,780 on the nearest spares)
     - 2,536 um (2,857)
   * - Nets routed again (stage, frozen check)
     - 38, 39
     - 39, 43
   * - Antenna violations after routing
     - 0: no jumper and no spare diode used
     - 0
   * - Setup before and after
     - +0.045 ns, +0.040 ns
     - +0.026 ns, +0.026 ns
   * - Hold before and after
     - +0.140 ns, +0.140 ns
     - +0.142 ns, +0.142 ns

Shapes changed between each start and its trial layout (``scripts/layer_changes.py``):

.. code-block:: text

   layer       crew_core_mo        crewkerne_b_core_mo
               removed  added      removed  added
   Metal1            0      0            0      0
   Via1             45     53           41     49
   Metal2          121    132          146    151
   Via2             60     84           81    106
   Metal3           63    137           81    143
   Via3              9     66           11     76
   Metal4            8     57            7     59
   Via4              4     23            0     12
   Metal5            2     23            0      6
   TopVia1 and up    0      0            0      0
   all             312    575          367    602  (on 39 and 43 nets)

Nothing below Via1 changed, and sign-off's frozen check holds each trial's base layers, its cells
and fill in their places, to its start: 0 changes to ports, pins, pin order, outline, placement and
base layers in both, 0 cells added, removed, resized or moved. Equivalence with release 1.1's
synthesis and the rtl check against the 1.1 RTL passed at both, as did the bench and gate
simulation on the trial netlists. The worst setup path of ``crew_core_mo`` is the partition's own,
``u_control.halted`` to ``u_dmem_check.u_macro/A_DIN[1]`` at +0.0398 ns; revision B's is
``ex_rs2_value[8]`` to ``u_exec_b/mem_result[31]`` at +0.0257 ns. The new enable path is not the
worst at either.

The patch fits the two nearest clusters in revision A (c27 and c22, whose centres lie within about
120 um of the logic's) and three in revision B. Sizing the set was the trial's purpose. Its first
run, with one ``nor4`` a cluster, found one within 150 um of the logic in revision A and had to
reach a third and a fourth cluster, so the closing set holds two. The generator's own test, the
spares within 150 um of the logic's centre by Manhattan distance, still reads ``nor4`` short by
two in revision A, because c22 lies 167 um away by that measure. Revision B finds all four within
it.

Own checks
----------

``make signoff`` ran ``make check-release-1.2``, every own check of both revisions on the 1.2
layouts with the 1.1 RTL where a check simulates it. All passed but the floorplan check of both
tops, which stopped at once because the partitions' placed layouts had not been reported:

.. code-block:: text

   floorplan: ERROR: partition DEF .../build/pd/crew_core/judge/3_6_place_repair_timing.def does not exist
   FLOORPLAN FAIL

The rule names only the tops' placed reports as prerequisites (the working build, where it had
passed, held the partitions' from earlier runs). The rule names all four since the release runs. At the same commit and on the same build,
``make`` then reported the partitions' placed layouts (their judge targets, which write a report
and change no layout) and ran ``make check-release-1.2`` again whole. The second pass passed every check (exit 0), with the same
figures as the first where both ran:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Revision A
     - Revision B
   * - Scan shift through every chain, partition alone and top
     - pass, with release 1.1's chain lengths
     - pass, the same
   * - Four-state reset (RTL and netlist), reset pins in shift mode
     - pass
     - pass
   * - Flat timing, worst setup and hold
     - +0.031 ns and +0.096 ns
     - +0.011 ns and +0.067 ns
   * - Insertion delay, slow corner
     - 2.280 ns
     - 2.272 ns
   * - Control clock offset, slow, typical, fast
     - +0.009, +0.005, -0.001 ns
     - -0.036, -0.035, -0.036 ns
   * - Idle power against full load
     - 4.6% (2.906 of 63.200 mW)
     - 4.0% (2.498 of 61.900 mW)
   * - Floorplan and scan check, partition on its final layout, spares included
     - 17 items pass; 40 spare flops tied off the chains, 4,227 functional flops on the chains,
       lengths 528 to 529
     - 17 items pass; the same
   * - Floorplan, top on its placed layout (release 1.0's, without spares)
     - 22 items pass
     - 20 items pass
   * - Pins of revision B against revision A, final layouts
     -
     - pass
   * - Spare maps and reach
     - pass (table above)
     - pass
   * - Release 1.0 and 1.1 final DEFs against ``layout_digests.txt``
     - 8 of 8 equal
     -

The scan check counts the spare flops as an item of their own, tied off and off the chains, and
keeps its bars for every functional flop; it was seen to fail on a functional flop left off a chain
(``scan_checks.rst``). The tops' floorplan is judged on the placed layout, as the check is defined,
so it does not see the top's spares. On the final layouts the spares add 2.2% to a partition's cells
and 5% to a top's.

Hand-off
--------

``make handoff-1.2`` wrote the views of the four 1.2 levels into ``build/handoff/LEVEL_1.2/``
(GDS, abstract, netlist, timing views, parasitics, the 12 plain constraint files and the spare map
``spares.txt``, with ``SHA256SUMS``) and the metal density of both revisions' tops
(``metal_density_1.2.csv``). Each constraint file names commit ``151e34c`` and the sign-off run's
folder, and the view check passed all 24 files (4 times ``HANDOFF_SDC check PASS: 6 sessions``).

Figures before the closing run
------------------------------

Every new stage ran first in the working build. Revision A's top was signed off whole there
(``build/signoff/dev_top_1_2``): every check passed but ``lvs``, which stopped because the partition
of that build had not passed a whole run of its own yet (the levels rule); in run ``signoff-5``
the partitions were signed off first. The whole own checks and the hand-off of release 1.2 passed
there before the clone was made.

Whole scan chains
-----------------

This release's checks judged each level's own chain segments. Measured afterwards on the final
netlists of its layouts, rebuilt to their digests in the repository's build, by the scan shift
simulation (``make measure-whole-chains``), the whole chains from ``scan_in[k]`` through the top's
segment and chain k of each partition to ``scan_out[k]`` are 1,739, 1,739, 1,739, 1,736, 1,736, 1,736, 1,736 and 1,735 flops in both
revisions, four flops apart, where release 1.4 judges one. Every chain shifted without a wrong
bit. The release is not rebuilt for this.

What stays open
---------------

* Revision B's partition keeps +0.011 ns of setup, release 1.1's figure.
* Revision B's top still routes globally 440 tracks over the adjusted capacity before detailed
  routing clears them (release 1.0's layout, which releases 1.1 and 1.2 keep).
* A spare flop is out of the chains until an ECO stitches it in, and stitching one lengthens its
  chain by one, past the balance of one flop that the scan check keeps.
* No run sets ``TIMECMP`` to the value that ``TIME`` shows during a wake reset, so the rule that no
  timer interrupt is raised while the wake domain is in reset has no test.
