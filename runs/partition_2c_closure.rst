Two-core partition closure
==========================

The two-core derivative's partition ``crew_core_2c`` keeps the floorplan that the record "Two-core
partition floorplan" chose (the checkpoint memory an island facing north, 58.14 um above the data
memory) and goes from global routing to its final layout by release 1.3's flow: detailed routing,
the routed repair on sign-off's extraction, release 1.2's spare stage as variant ``r14`` with a
setup margin of 20 ps, the final stage, the GDS, and the abstract and three timing views of the
final layout with sign-off's parasitics, which the tops read. The make target is
``release-1.4-crew_core_2c-final``. Every run below was made from ``flow/crew_core_2c`` at 4
threads on 4 CPUs, in build folders under ``/var/cache/crewkerne/h_part/``. The final layout is that
of commit ``ca1b002``, and the chosen grid run repeats exactly in ``pd``.

Global-route overflow
---------------------

The chosen floorplan ended global routing 100 tracks over the adjusted capacity after the first
route and 74 after the repairs that follow it (run ``p2c-8``), 68 of its 69 horizontal tracks on
or beside a TopMetal1 strap's gcell. Each rail rises to each strap of its net by a stacked via, and
the router's report gives those gcells a horizontal capacity of 19 or 20 tracks against 22 or 23
elsewhere. The router's resource counts show which pads it takes off. Narrowing the Metal3 pads left
the Metal3 resources at 318,789 tracks, so the router does not count them, while the TopVia1 landing
pad on Metal5 (1.46 um by 0.62 um, centred on a track) closes three Metal5 tracks in every gcell
that holds a stack. The bar is no overflow. Three changes were tried, the first in two forms, each
judged at global route with the island kept. Two figures are given for each: a full run from the
floorplan, and a global route alone on ``p2c-8``'s placement with only the grid changed, which shows
the grid's share without the placer's own variation of about 15 tracks from run to run.

.. list-table:: Overflow in tracks over the adjusted capacity (first route / after repairs)
   :header-rows: 1

   * - Run
     - Change
     - Full run
     - Same placement, first route
     - Setup WNS at global route (ns)
   * - ``p2c-8``
     - none (release 1.3's grid)
     - 100 / 74
     - 100
     - +0.495
   * - ``c2g-1``
     - stacks with Metal2 to Metal4 at minimum width
     - 108 / 62
     - 108
     - +0.493
   * - ``c2g-2``
     - as ``c2g-1``, Metal5 tracks half a pitch off the rails
     - 124 / 90
     - 150
     - +0.415
   * - ``c2g-3``
     - as ``c2g-1``, each rail joined to every second strap of its net
     - 30 / 22
     - 44
     - +0.566
   * - ``c2g-4``
     - as ``c2g-3``, cells kept 15 um off the island's ends
     - 44 / 27
     - not run
     - +0.506
   * - ``c2g-5``
     - as ``c2g-3``, the island 18.9 um further west, its corner between two straps (trial)
     - 44 / 31
     - not run
     - +0.560
   * - ``c2g-6``
     - as ``c2g-3``, no rail stack within 70 um over the island's pin edge (trial)
     - not read / 26
     - not run
     - not read
   * - ``c2g-7``
     - as ``c2g-3``, placement at 50% density over the island's north-west corner (trial)
     - not read / 36
     - not run
     - not read

Narrow stacks (``c2g-1``) keep Metal2 to Metal4 at one cut and minimum width, with the pads that the
grid adds for minimum area, instead of pads as wide as the 2.2 um strap. They free five or six
vertical tracks of Metal2 and Metal4 under each strap (the router's Metal2 and Metal4 resources
grow by 4.7%) and two of the three Metal3 tracks at each stack, which detailed routing can use, but
the global route did not change. Moving the Metal5 tracks by 0.21 um (``c2g-2``) centres each
TopVia1 pad between two tracks, so that it closes two, and added 0.9% to Metal5's resources, but
the overflow rose on both placements. Together with the stagger below it gave 39 tracks on the same
placement against 44 without, within the variation that the other runs show, so it is not kept.

Staggering the stacks (``c2g-3``) halves the TopVia1 pads in every strap column. Rail ``r`` keeps
its stack at strap ``s`` of the same net where ``r + s`` is even, so that neighbouring rails take
alternate straps. A rail piece that reaches only one strap of its net keeps its stack, which the
first try of the script missed: the rows east of the island, which cross one strap of each net,
were left floating, and the flow's drop analysis stopped at the final report (PSM-0069). That try's
figures (61 / 32 without the keep-out, 30 / 25 with it) are not used. With every piece joined, the
grid keeps 842 of 1,668 VDD stacks and 860 of 1,703 VSS stacks, and sign-off's grid and drop checks
pass (below). Each rail is fed at least every 151.2 um instead of every 75.6 um. Keeping cells off
the island's ends on top of that (``c2g-4``) gave more overflow than without.

The full runs lie in the folders ``g1`` (``c2g-1``), ``g2`` (``c2g-2``), ``g3`` and ``pd``
(``c2g-3``), and ``c2g-4`` ran in ``pd`` before ``c2g-3`` replaced it there. The folder ``pd``, which
held ``p2c-8`` for the floorplan record, now holds ``c2g-3`` and the full pass. The routes on
``p2c-8``'s placement ran in ``gp``, with their logs in ``g_probe``.

``c2g-3`` is the best, and is the level's default (``C2_GRID_STACK = staggered``). It leaves 22
tracks on 18 gcell edges. Of the 18 horizontal tracks, 17 lie in a strap's gcell or the gcell west
of it, and 15 in one column of gcells from 367 um to 439 um up, between 583.2 um and 590.4 um
across, where the island's north-west corner (587.04 um) meets the VDD strap at 591.96 um. The 4
vertical tracks lie in that column's lowest gcell, over the island's corner. The bar of zero
overflow is not met. Detailed routing cleared the rest (below).

A fourth change moved the island west by half a strap spacing (``c2g-5``, its west end at
567.84 um instead of 587.04 um, midway between the VSS strap at 554.16 um and the VDD strap at
591.96 um), so that its corner no longer meets a strap's gcell column. It ran from a scratch
checkout whose macro script took the island's east margin as a setting, in the folder
``/var/cache/crewkerne/wt_island_build`` at 4 threads, through global routing only. The overflow
left the corner but gathered at the island's south-west end and in the 12 um gap between the data
check bits and the data memory, where both memories' buses meet the channel under the island, and
rose to 31 tracks. The setting was not kept.

Two more trials from the same scratch checkout, each at 4 threads through global routing, aimed at
the corner itself. The same checkout with both trial settings off gave ``c2g-3``'s 22 tracks
exactly, so the figures compare. Taking every rail stack out of a band 70 um deep over the island's
pin edge (``c2g-6``, 74 fewer stacks of each net, every rail still joined) left the corner's
overflow where it was and gave 26 tracks, so the stacks there are not its cause. A placement
blockage at 50% density over the corner, 100 um wide and 40 um deep (``c2g-7``), gave 36. The
overflow at the corner comes from the island's own pin escape, whose wires turn west round its
north-west end, and neither change is kept. With these, seven changes have been judged and the bar
of zero overflow is still missed by 22 tracks, all of which detailed routing cleared.

.. image:: partition_2c_congestion_staggered.png

*Global-route congestion of* ``c2g-3``\ *: gcells one (yellow), two (orange) and three or more
(red) tracks over the adjusted capacity after the repairs, SRAMs in grey, cells in blue.*

Full pass
---------

The clock tree is release 1.3's, from the root gate beside the west clock pin. Detailed routing
started at 320 violations, came down to 21 by the second iteration and to none at the last
iterations, with 2,304,995 um of wire and 314,683 vias. The flow's own extraction then read +0.386 ns of setup at the slow corner and
+0.059 ns of hold at the fast one.

.. list-table:: Slack by sign-off's extraction through the last stages (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - Routed, before the repair
     - +0.198
     - +0.222
     - +1.691
     - +0.035
   * - Routed repair (estimate after it)
     - +0.198
     - +0.352
     - +1.691
     - +0.141
   * - Spare stage, before the spares
     - +0.196
     - +0.347
     - +1.691
     - +0.141
   * - Margin repair, before it
     - +0.195
     - +0.347
     - +1.691
     - +0.141

The routed repair found only hold under its 0.1 ns margin at the fast corner and rerouted 959
nets. The margin repair had nothing to repair.

The spare plan first ran with release 1.3's settings and 48 clusters, and its reach stayed at
150.3 um for 48, 52, 56, 60 and 64 clusters. The spare map of the layout with 48 clusters failed
its bar:

.. code-block:: text

   spare map: level: reach 156.5 um, at hold13109 to o21ai spare_c01_o21ai_0 against 150 um, over

The cells that it names are input and hold buffers at the west edge's middle (about 1 to 5 um
across, 484 to 503 um up). Within 110 um of them the only fill runs long enough for a spare flop lie
at the edge, from 0.96 um and from 4.8 um across, and the plan's pin band of 10 um cut both below
the flop's 16.8 um. With a pin band of 5 um (a 1.4 setting of this level) the plan reached every
cell within 133.7 um, and the spare map of the final layout reads 145.4 um:

.. code-block:: text

   spare map: level: reach 145.4 um, at u_exec_b/_12360_ to o21ai spare_c45_o21ai_0 against 150 um, met
   SPARE MAP PASS: 1104 spares of 14 kinds on crew_core

The final views were published for the tops with a note of their source and digests. Their 246
signal pins lie where the placed views had them.

.. image:: partition_2c_routed.png

*Routed final layout of* ``crew_core_2c`` *(variant* ``r14``\ *).*

Sign-off runs
-------------

The flow's repairs and views read sign-off's extraction, each an ``--only parasitics`` run of the
level's configuration: ``eco_parasitics`` (the routed layout before its repair), ``view_parasitics``
(the base final layout, for the spare stage), ``r14_spares_parasitics`` (the spares, for the margin
repair) and ``r14_parasitics`` (the final layout, for the views), each in its folder under the
level's build folder. All passed their three corners.

``c2so-1`` was the first whole run on the final layout (``signoff run signoff/crew_core_2c.toml -j
8``, folder ``h_part/so/c2so-1``, 19 minutes). It ended SIGNOFF FAIL with 28 checks passing and only
the record failing, since ``runs/signoff.csv`` had no row for the level yet:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for crew_core_2c: run once with --record, and commit it
   SIGNOFF FAIL crew_core_2c (not signed off): 28 passed; failed: record; not applicable: frozen, rebuilt, levels, goals, faults

No check failed on the layout, so no ECO stage was needed after it. The grid check passed with the
staggered stacks (7 of 7 items), DRC and LVS passed, the router left no violation, and the bench
ran through the derivative's top (``u_core0`` and ``u_core1``). ``frozen``, ``rebuilt``, ``levels``,
``goals`` and ``faults`` have nothing to judge at this level.

``c2so-2`` repeated the whole run on the same layout with ``--record`` (folder ``h_part/so/c2so-2``,
19 minutes), which wrote the level's 22 figures to ``runs/signoff.csv``:

.. code-block:: text

   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS crew_core_2c: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Every project file that the run read equals the file at commit ``269e23b``. The final DEF's SHA-256
digest is ``c04f6ca00a108ac8aac77b8d7d86cf016107c9fff3ab6a152f7646a97812760c`` and the GDS's
``5c1b153f88ee25ccf0a5941935fbb86d5194a924c26ae5ca7f27c3d7869bd2d5``.

``c2so-3`` ran the whole check once more without ``--record``, after those figures were committed
(``6bf528b``), so that the record check compared them (folder ``h_part/so/c2so-3``, 21 minutes):

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS crew_core_2c: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures equal ``c2so-2``'s, and every project file that it read equals the file at commit
``5e95983``.

Final figures
-------------

The figures are sign-off's, from ``c2so-2`` (``c2so-1`` gave the same), against release 1.3's
partition as run ``signoff-7`` recorded it.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crew_core_2c``
     - Release 1.3's partition
   * - Setup slack, slow corner (ns)
     - +0.194
     - +0.198
   * - Hold slack, worst corner (ns)
     - +0.140 (fast)
     - +0.140
   * - Placed cells (sign-off's count)
     - 42,783
     - not recorded
   * - Cell area (um\ :sup:`2`)
     - 645,783
     - 644,047
   * - Utilisation of the core, cells and SRAMs
     - 77.0%
     - not recorded
   * - Spares, clusters, reach (bar 150 um)
     - 1,104 cells, 48 clusters, 145.4 um
     - 920 cells, 40 clusters, 148.1 um
   * - Static IR drop, worst net (bar 1.5%)
     - 0.281% (3.37 mV)
     - not recorded
   * - Power on the bench's workload (mW)
     - 17.16
     - 15.46
   * - Wire (m), vias
     - 2.319, 320,687
     - 2.225, not recorded
   * - Clock latency, skew (ns)
     - 1.496, 0.159
     - not recorded
   * - DRC violations, router violations
     - 0, 0
     - 0, 0

The drop is about three times the 0.081% that the record "Core power grid" gives for release 1.0's
partition with a stack at every strap. Each rail is now fed half as often, which alone would give
four times the drop along the rails. The bench runs the partition inside the derivative's top,
whose workload differs from the three-core one, so the power is not a like-for-like comparison.

What failed or was not run
--------------------------

- The bar of zero global-route overflow is not met: the chosen layout ends global routing 22 tracks
  over the adjusted capacity after the repairs, most of them in the strap column at the island's
  north-west corner. Detailed routing ended with no violation, and sign-off's routing, DRC and LVS
  checks passed on the layout.
- Each change's overflow comes from one full run and, for three of them, one route on ``p2c-8``'s
  placement. The placer's variation between runs is about as large as the difference between
  ``c2g-3`` and ``c2g-4``, so the choice between those two rests on one run each.
- Staggering the stacks raises the static drop to 0.281% against the 1.5% bar. Current density in
  the single-cut stacks and the straps is not judged by sign-off and was not measured.
- The tops were not built on these views here.
