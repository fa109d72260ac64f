Global-route congestion at both tops
====================================

Both tops route every signal of the uncore through the column along the west edge, beside the three
stacked partitions. Revision A's global route ended a few single tracks over the adjusted capacity
after the repairs' incremental routing, and revision B's about a thousand, and in both the detailed
router cleared them. These runs find where the overflow lies and why, and try the placement,
blockage and pin causes that the top's own scripts control. None of those moved the overflow more
than unrelated changes do. The one lever that works lies in the top's power grid, and the grid
script now uses it (section The grid change).

Every run below lays out the RTL of commit ``3eda206``. The first runs use the scripts of commit
``c64d65a``, and the later ones those of commit ``ac1fe98``, which rebuilt the top's clock tree
step and is the current flow. Each run is judged at global routing by the router's own report, and
a run taken to the final layout by the flow's stage report.

Where the overflow lies
-----------------------

The router's closing table of the first global route gives the layers. In revision B (``cong-b1``)
it reads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          152058         42618           28.03%             0 /  4 / 617
   Metal3          146316         26340           18.00%             3 /  0 / 10
   Metal4          221728         59290           26.74%             0 /  2 / 209
   Metal5          241334         31668           13.12%             2 /  0 /  6

The overflow is on Metal2 and Metal4, the only upright signal layers. After the repairs, all but
two of its 819 tracks lie in the column beside ``u_core1``, between 900 um and 1,500 um from the
south edge, 598 on Metal2 and 205 on Metal4, and half of them between 1,100 um and 1,200 um.
Revision A's eleven single tracks after the repairs (``cong-a0``) lay in the same stretch, 993 um
to 1,411 um up, eight on Metal2 and three on Metal4, all within 52 um of the partition's pin edge.
The place of each track on each layer was read from the global-route grid of ``5_1_grt.odb`` (odb's
``dbGCellGrid`` capacity and usage of every gcell and layer). That query is not part of the flow
and is not kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Scripts
     - Revision A: first route, after repairs (tracks)
     - Revision B: first route, after repairs (tracks)
     - Folder under ``/var/cache/crewkerne/h_cong``
   * - ``cong-a0``, ``cong-b0``
     - ``c64d65a``
     - 4, 11 (17 at most)
     - 1,094, 1,077
     - ``pd``
   * - ``cong-a1``, ``cong-b1``
     - ``ac1fe98``
     - 0, 0
     - 842, 819
     - ``exp/head_base/pd``

The maps show why the column beside ``u_core1`` is where it overflows. The uncore is placed at the
placer's target density of 0.60 in the middle third of the column, beside the west pins (1,127 um
to 1,556 um) and ``u_core1``'s pins, and the column beside ``u_core0`` and ``u_core2`` holds only
the partition antenna diodes and repeaters near their pins. Across a horizontal cut at 1,101.6 um
the global routes of ``cong-b1`` cross the column on 516 upright tracks, against about 560 that the
column's 25 gcells offer after the reserves (0.40 on Metal2 and 0.10 on Metal4), before the supply
via stacks below take their share. About 275 of them belong to nets that span 400 um or more, among
them the buses to ``u_core0`` and their repeaters, and most of the rest to the uncore's own nets.
Metal5 keeps about half of its capacity free there.

Every TopMetal1 supply strap that runs over the column joins each Metal1 rail that it crosses
through a stack of vias, one every 7.56 um and about 2 um wide on each layer. The column holds five
such straps in revision B (VDD at 16.4, 92.0 and 167.6 um, VSS at 54.2 and 129.8 um) and six in
revision A, and the stacks take the upright tracks under each strap for the whole height of the
column. In ``cong-b1``, 405 of the 819 tracks over capacity lie in the five gcell columns under
these straps, 149 of the 205 on Metal4. In ``cong-a0``, eight of the eleven lie under the VDD strap
at 219.48 um, which falls inside the 20 um keep-out band in front of the partition's pins, or under
the VSS strap at 181.68 um.

Trials
------

Each trial names the cause that it removes. Revision B lays out revision A's final netlist, so a
change that reaches revision A also changes revision B's start netlist, and the trials marked
"alone" keep revision A's layout of the run before and lay out revision B only. The trials ran on
the scripts of commit ``c64d65a``, but for ``bandvias`` and those with ``ac1fe98`` named.

.. list-table::
   :header-rows: 1

   * - Trial (run, folder under ``exp/``)
     - Cause it removes
     - Revision A (tracks)
     - Revision B (tracks)
   * - pin-side diodes left out (``nodiode``, ``b_nodiode``), a probe only
     - legalisation piles the 160 or so pin-side antenna diodes of each partition three and four
       sites deep along the band's edge, in front of the pins
     - 1, 7
     - 1,345, 1,344; alone 1,098, 1,098
   * - pin-side diodes fixed on the last sites of the rows nearest their pins, inside the band,
       at most four to a row, with the band soft over them (``banddiode2``; ``cong-a2``,
       ``cong-b2``, ``head_cong``)
     - as above
     - ``c64d65a``: 1, 5; ``ac1fe98``: 0, 6 (8 at most)
     - ``c64d65a``: 1,171, 1,155 (alone 1,068, 910); ``ac1fe98``: 1,026, 1,053
   * - timing-driven global placement off at the top (``cong-a3``, ``cong-b3``, ``notd``)
     - about 1,400 ``rebuffer`` cells that appear in timing-driven global placement, set along
       the column
     - 0, 0 (3 at most)
     - 2,159, 2,107
   * - placement density 0.40 in place of 0.60 (``dens40``)
     - the uncore packed into the middle third of the column
     - 4, 7
     - 22 edges short of their raw tracks, so the router routed the upper layers off their
       tracks (GRT-9013)
   * - partial placement blockage of 40% beside ``u_core1`` (``partial40``)
     - as above
     - 4,227 and 3,517, with 32 edges short of their raw tracks; the placer moved little of the
       uncore
     - not run
   * - no supply via stacks in the pin bands (``bandvias``)
     - the VDD strap's stacks inside the band in front of the partition pins
     - 0, 2 (5 at most)
     - 894, 870

The pin-side diodes were a real crowd in front of each partition's pins, but taking them away
altogether changed revision B by 4 tracks when revision A stayed as it was. The cells that
timing-driven placement adds do not cause the crowding either: without them the later repairs
buffered more (149,514 um2 of cells in place of 143,858) and revision B doubled. A lower density or
a partial blockage spread the uncore further along the column, which lengthens its upright wires.

A rerun of the same scripts gave the same figures (``seed2``), but the flow answers small changes
with large moves. The clock tree step of commit ``0e85702``, which changes only the clock tree,
took revision A from 4 and 11 tracks to none and revision B from 1,094 to 842. Revision B moved
from 1,094 to 1,345 when only revision A's layout, and with it the gate sizes of revision B's start
netlist, changed. A single run's difference smaller than about 300 tracks in revision B, or 15 in
revision A, is therefore not credited to a change, and none of the trials above beats that.

Supply via stacks
-----------------

Probes on the grid, made by deleting supply vias in the routing hook of a copy of the scripts of
commit ``ac1fe98``, show that the via stacks are the lever. Deleting every stack beside ``u_core1``
in the column, which leaves those rails unfed and is no layout, took revision B alone from 842 to
43 tracks (``b_colvias``). Feeding each rail beside the partitions only from the westmost strap of
its net (VDD at 16.4 um and VSS at 54.2 um in revision B, 68.3 um and 30.5 um in revision A), and
keeping the other straps' stacks only in the channels, took revision B alone to 201
(``b_westvias``) and both revisions together (``cong-a4`` and ``cong-b4``, folder
``exp/westvias2``) to the figures below. Thinning the stacks instead, so that each rail keeps one
stack and the straps take turns (``rotvias``), gained nothing (revision A 0 and 6 tracks, revision
B 820 and 814), nor did removing the stacks inside the pin bands alone (``bandvias``), so the
tracks under a strap appear to come free only where no stack is left along the column.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, ``cong-a1``
     - Revision A, ``cong-a4``
     - Revision B, ``cong-b1``
     - Revision B, ``cong-b4``
   * - Global route, first and after repairs (tracks)
     - 0, 0
     - 1, 3 (5 at most)
     - 842, 819
     - 240, 254
   * - Setup WNS / TNS, slow, final (ns)
     - +0.470 / 0
     - +0.442 / 0
     - +0.601 / 0
     - +0.697 / 0
   * - Hold WNS, fast, final (ns)
     - +0.102
     - +0.102
     - +0.122
     - +0.125
   * - Router violations after detailed routing
     - 0
     - 0
     - 0
     - 0

Both layouts passed the flow's supply connectivity check, and sign-off's ``grid`` and ``ir`` checks
passed on both. The static drop rose, but stays far under the top's 1.5% share:

.. list-table::
   :header-rows: 1

   * - Sign-off run (``build/signoff/``)
     - Layout
     - Drop on VDD
     - Drop on VSS
   * - ``h_cong_base_crewkerne_b``
     - ``cong-b1``
     - 0.042%
     - 0.076%
   * - ``h_cong_westvias_crewkerne_b``
     - ``cong-b4``
     - 0.228%
     - 0.144%
   * - ``h_cong_base_crewkerne``
     - ``cong-a1``
     - 0.104%
     - 0.064%
   * - ``h_cong_westvias_crewkerne``
     - ``cong-a4``
     - 0.171%
     - 0.219%

The grid change
---------------

The trial deleted the stacks in the routing hook of a copy of the scripts. The grid script now
does the same (``flow/crewkerne/partition_straps.tcl``, section column via
stacks): after the grid is built, each Metal1 rail of the column beside a partition keeps only the
via stacks of its net's westmost strap, and the channels keep every stack. Both revisions were then
laid out in full from the scripts of the commit that made the change (runs ``colvias-a`` and
``colvias-b``) and judged by sign-off's ``grid``, ``ir``, ``slack``, ``clocks``, ``routing`` and
``electrical`` checks, which all passed (``--only`` runs ``lead2_top_a`` and ``lead2_top_b``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, ``colvias-a``
     - Revision B, ``colvias-b``
   * - Via and metal shapes removed beside the partitions
     - 7,308 (VDD fed at 68 um, VSS at 30 um)
     - 5,652 (VDD fed at 16 um, VSS at 54 um)
   * - Global route, first (tracks)
     - 1
     - 440
   * - Incremental routing after repairs (tracks left before each reroute)
     - 17, 8, 2
     - none logged
   * - Setup, slow corner, sign-off (ns)
     - +0.592
     - +0.375
   * - Hold, fast corner, sign-off (ns)
     - +0.102
     - +0.109
   * - Static IR drop, worst rail (limit 1.5%)
     - 0.261%
     - 0.259%
   * - Router violations after detailed routing
     - 0
     - 0

Revision B's first global route fell from 842 tracks (``cong-b1``) to 440, more than the spread of
about 300 tracks that this record names for a single run, and revision A's stays at a single
track. The
column beside ``u_core1`` still carries the uncore's upright wires close to its capacity, so
revision B keeps about 400 tracks over the adjusted capacity at global routing, which detailed
routing clears.

Maps
----

.. image:: top_congestion_a.png

*Revision A,* ``cong-a0``\ *: gcells one (yellow), two (orange) and three or more (red) tracks
over capacity after the repairs, placed cells in blue, TopMetal1 supply straps outside the
partitions in dark grey, partitions in light grey.*

.. image:: top_congestion_b.png

*Revision B,* ``cong-b1``\ *, drawn as above.*

.. image:: top_congestion_b_straps.png

*Revision B,* ``cong-b4``\ *, with the column's rails fed from the westmost straps only. The
other straps are still drawn, but carry no via stacks beside the partitions.*

The maps are drawn by ``flow/crewkerne_b/congestion_map.py`` from the router's last congestion
report of the stage (``congestion_post_recover_power.rpt``), the stage's DEF and the partition's
LEF, at 4 um a pixel. They show only the gcells that the report lists, and their colour counts both
upright layers together. You can draw one for another run with:

.. code-block:: text

   flow/crewkerne_b/congestion_map.py REPORT 5_1_grt.def PARTITION_LEF PNG 4

Not checked
-----------

Sign-off ran only ``grid`` and ``ir``, on the layouts named above, with the supplies taken over the
top's TopMetal1 pins, not at assumed TopMetal2 crossings. The kit's DRC deck was not run. The
trials were judged at global routing, and only ``cong-a0`` to ``cong-b2``, ``cong-a4`` and
``cong-b4`` were taken to a final layout. Each trial was run once, and the spread given above rests
on the runs listed here, not on a set of placements drawn for the purpose.
