Two-core tops: floorplan and outline
====================================

Both tops of the two-core derivative lay out one netlist of ``crewkerne_2c``. The two partitions
(``u_core0`` south, ``u_core1`` north) sit flush with the east edge of the core, the south one on
the south edge and the north one on the north edge, with one channel between them. The uncore
takes the column along the west edge. ``core_clk`` sits on the west edge level with the middle of
the channel, the stimulation pins on the east edge within the channel, beside the output
registers' region at the channel's east end. The interrupt and wake logic is held in a region at
the column's south end and the monitor unit in one at its north end, 120 um high each. The north
and south pins stay over the part of the column that revision B keeps, west of its keep-out band,
so none lies in the east twentieth of revision A's width. Revision B takes every pin from revision
A's placed layout and moves the east pins onto its own east edge. The power grid, layers and
routing reserves are those of the three-core top.

Every run below used the layout scripts and settings of commit ``88627dd`` (run ``t2`` with the
one change named, run ``t1`` before the make rules took their committed form, with the same stages
and settings), and the outline of commit ``a8e9c85`` from run ``t4`` on. Each was taken through placement, the clock
tree and global routing, and judged at placement and at global routing by the stage report. The
build folders lie under ``/var/cache/crewkerne/h_tops/``. The partition views were copies of what
its floorplan published, so the top's timing rests on a placed partition with an ideal clock and
estimated wires, and every slack below is an estimate.

Synthesis
---------

The top was synthesized with the partition as a black box, as the three-core top is. Sign-off's
``size`` check counts the top's own logic without buffers and ties:

.. list-table::
   :header-rows: 1

   * - Partition slow view read by synthesis
     - Logic cells (sign-off)
     - Synthesized cells
     - Registers
     - Sign-off folder
   * - release 1.3's partition, as a stand-in
     - 3,922
     - 4,186
     - 1,059
     - ``signoff_size_r13views``
   * - the placed partition, variant ``east_mx``
     - 3,941
     - 4,185
     - 1,059
     - ``signoff_size``

The plan estimated 4,500 cells, and the locked ceiling is 9,000. The layouts from run ``t3`` on
use the second netlist.

Column routing before the partition's width was fixed
-----------------------------------------------------

Run ``t1`` laid out both tops in the first outline, from the plan's estimate (core 1,732.80 um by
2,165.94 um, revision B 1,645.92 um wide), with the partition's first abstract (variant
``east_r0``, 1,450.08 um by 1,020.60 um) and release 1.3's partition timing views in place of its
own. Revision A routed with no track over the adjusted capacity. Revision B's first route ended
one track over, and its repairs left four gcell edges one track over, all with free raw tracks,
in the column between 712 um and 1,030 um from the south edge. Across its busiest cut 95% of the
column's upright tracks (Metal2 and Metal4) were taken, the routing reserves counted as taken,
against 77% in revision A. The column carries
the uncore at 1,450.08 um, with little margin in revision B, and this was reported to the
partition's floorplan at once.

.. image:: top_2c_congestion_b_first.png

*Revision B,* ``t1``\ *: gcells one track over capacity after the repairs (yellow), placed cells
in blue, TopMetal1 straps outside the partitions in dark grey, partitions in light grey.*

Run ``t2`` mirrored the south partition (MX), so that its pins, which lie in the lower part of its
west edge, face the channel as the north partition's do. It gained nothing: revision A ended with
three tracks over and revision B with four, and revision B's busiest cut stayed at 94%. The load
on the column comes from the uncore's own cluster beside the west pins rather than from the buses
to the south partition's pins, so the mirror was taken back.

Outline from the measured area
------------------------------

Run ``t3`` placed both tops in the first outline with the chosen partition (variant ``east_mx``)
and its placed views. The floorplan check counts 2,296,299 um2 of cells and SRAMs, flat: the top's
own placed cells and twice the partition's 1,095,263 um2 (611,259 um2 of cells and 484,004 um2 of
SRAMs). At 61% the core needs 3,764,425 um2, so a width of 1,735.4 um at an aspect of 1.25. On the
grid that is 3,616 sites (1,735.68 um) by 574 rows (2,169.72 um), which holds 60.98% with an
aspect of 1.2501. With the rim of two sites and one row, the die is 1,737.60 um by 2,177.28 um
(3.783 mm2, under the limit of 3.9 mm2). Revision B cedes 86.88 um, exactly a twentieth of that
width (181 sites), so its die is 1,650.72 um wide, and 64.18% full. The channel is 128.52 um high,
and the column reaches 285.60 um (revision A) and 198.72 um (revision B) to the partitions' edge.

Run ``t4`` laid out both tops in that outline. The floorplan check (``scripts/check_floorplan``
with the two-core top's settings) passes both:

.. code-block:: text

   outline_ratio            die 1.2530, core 1.2501              1.25 +- 0.5%               pass
   utilisation              60.98% (2296394 of 3765940 um2)      61.0 +- 1.0%               pass
   pin_east_strip           0 north or south pins                none east of x 1650.72     pass
   outline_strip            die 1650.72 x 2177.28                1650.72 x 2177.28          pass
   utilisation              64.18% (2295953 of 3577434 um2)      none                       reported

The revision B pin check found no fault among the 297 signal pins. Revision B's global route
ended with no track over:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal2          102638         29258           28.51%             0 /  0 /  0
   Metal3           96925         18529           19.12%             0 /  0 /  0
   Metal4          149235         41431           27.76%             0 /  0 /  0
   Metal5          163383         24202           14.81%             0 /  0 /  0

Revision A's first route ended with none, and its repairs left one gcell edge one track over
(Metal2 and Metal4 capacity 15, use 16), at the partition's west edge just below the channel
(x 280.8 um to 288.0 um, y 1,015.2 um to 1,022.4 um). That gcell lies partly over the partition
and has two thirds of a full gcell's upright tracks, and the load-port buses that run to both
partitions' pins pass it. Revision B's column reached 93% at its busiest cut, revision A's 75%.

.. image:: top_2c_congestion_a.png

*Revision A,* ``t4``\ *, drawn as above: the one gcell over capacity at the channel's west mouth.*

.. image:: top_2c_congestion_b.png

*Revision B,* ``t4``\ *: no gcell over capacity. The router wrote no congestion report for this
stage, so the map was drawn from an empty one.*

Placement timing
----------------

Both tops meet setup at the slow corner at placement, with OCV and uncertainty, and keep it after
the tree at global routing. The worst path at placement runs in both from the ``ahb_hready`` input
(3.9 ns budget) through 13 cells to the bus-error address register:

.. code-block:: text

   Startpoint: ahb_hready (input port clocked by core_clk)
   Endpoint: u_bus_error.address[9]$_DFFE_PP0P_
                                     5.66   data arrival time
                                     7.21   data required time
                                     1.55   slack (MET)

At global routing the worst paths run from the lockup latches at the end of the top's scan
segments into the partitions' scan inputs (+0.825 ns in revision A, +0.739 ns in revision B).
Sign-off's early run on each placed DEF (``signoff_early_crewkerne_2c`` and
``signoff_early_crewkerne_2c_b``) passed its ``lock``, ``sdc``, ``constrained`` and ``exceptions``
checks with the two-core top's constraints.

.. image:: top_2c_placed_a.png

*Revision A,* ``t4``\ *, placed: partitions in red, the uncore cluster beside the west pins, the
stimulation output registers at the channel's east end, and the two column regions.*

.. image:: top_2c_placed_b.png

*Revision B,* ``t4``\ *, placed.*

Runs
----

.. list-table::
   :header-rows: 1

   * - Run, revision
     - Outline, partition views
     - Setup WNS, placed / global route (ns)
     - Hold WNS, fast, global route (ns)
     - Tracks over, first route / after repairs
     - Column's busiest cut (%)
   * - ``t1``, A
     - first, ``east_r0`` abstract with release 1.3's timing
     - +1.460 / +1.064
     - +0.100
     - 0 / 0
     - 77
   * - ``t1``, B
     - first, as above
     - +1.394 / +0.441
     - +0.101
     - 1 / 4
     - 95
   * - ``t2``, A
     - as ``t1``, south partition mirrored
     - +1.175 / +0.998
     - +0.101
     - 0 / 3
     - 77
   * - ``t2``, B
     - as above
     - +1.460 / +0.640
     - +0.110
     - 1 / 4
     - 94
   * - ``t3``, A
     - first, ``east_mx`` placed views
     - +1.438 / +0.728
     - +0.101
     - 5 / 4
     - 79
   * - ``t3``, B
     - as above
     - +1.385 / +1.030
     - +0.100
     - 0 / 2
     - 92
   * - ``t4``, A
     - fixed, ``east_mx`` placed views
     - +1.550 / +0.825
     - +0.102
     - 0 / 1
     - 75
   * - ``t4``, B
     - as above
     - +1.486 / +0.739
     - +0.100
     - 0 / 0
     - 93

Setup TNS was 0 in every run. Run ``t4`` was repeated in the build folder ``pd`` and gave the same
figures and the same placed and routed DEFs. It was repeated once more from an empty build folder
(``e2e``) with the tree's own partition views, so that make synthesized and placed the partition,
wrote its views and then laid out both tops (``make release-1.4-crewkerne_2c_b-judge
release-1.4-crewkerne_2c-grt release-1.4-crewkerne_2c_b-grt``, one minute at three threads): the
partition's views, the top's netlist and every figure above came out the same. The busiest cut is the share of the column's upright
tracks (Metal2 and Metal4) in use at the gcell row where it peaks, with the routing reserves
counted as in use, so that 100% would fill the adjusted capacity. It was read from the global-route
grid of ``5_1_grt.odb`` by a query that is not part of the flow and is not kept. Across these runs the tracks over capacity moved by up to five from changes that do
not touch the column, so single tracks are not credited to a change.

Open and not checked
--------------------

- Revision A keeps one track over the adjusted capacity after the repairs at global routing.
- The partition's views are of its placed stage with an ideal clock, so the top's slack leaves out
  the partition's clock tree and routed wires. The tops were not timed with routed partition
  views, nor by flat timing, nor by sign-off's timing.
- Nothing was routed in detail. Sign-off's ``placement`` and ``goals`` checks were run on the
  placed DEFs of ``t4``, linked in a scratch folder where the final DEFs stand
  (``signoff_goals_a`` and ``signoff_goals_b``): placement passed, and the die goals passed
  (revision A 3.783 mm2, revision B 1,650.72 um wide, 2,177.28 um high and 3.594 mm2). The bench
  goal fails there only because no bench ran.
- The floorplan check was the working copy that judges a level by its role, which was not yet
  committed when these runs were made.
- After the tree, the flow's hold repair in revision B added 126 buffers while the divider's data
  path stayed 0.713 ns short of hold, until the tree hook padded that path by hand, as in release
  1.3's tops. The buffers stay in the layout. This was seen and not changed.
