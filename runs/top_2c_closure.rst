Two-core tops: closure
======================

Both tops of the two-core derivative were taken from global routing to the final layout and the
GDS on the floorplan of ``top_2c_floorplan.rst``, first on the partition's placed views and then on
its final views, and put through sign-off. Revision A lays out the synthesized netlist of ``crewkerne_2c``.
Revision B starts from revision A's final netlist without its buffers, clock trees and fill, keeps
its scan chains and swaps no pins, as release 1.3's revision B does, and sign-off holds its ports
and logic to revision A's final netlist (``[frozen]``). The layout scripts and settings are those
of commits ``f78013d``, ``9ca0e9d`` and ``033216d`` (``flow/crewkerne_2c``,
``flow/crewkerne_2c_b``), and the build folders lie under ``/var/cache/crewkerne/h_tops/``.

Global routing of revision A
----------------------------

Run ``t4`` of the floorplan left revision A one track over the adjusted capacity after the repairs
at global routing, in the gcell at x 280.8 to 288.0 um and y 1,015.2 to 1,022.4 um:

.. code-block:: text

   violation type: Vertical congestion
        srcs: net:_0168_ net:net1134 ... net:u_regs.load_high\[25\] ... net:u_regs.load_low\[7\]
        comment: capacity:15 usage:16 congestion:1
        bbox = (280.8000, 1015.2000) - (288.0000, 1022.4000) on Layer -

The route guides of ``t4`` showed the cause. Flush with the east edge, the partitions' pin edge
stood at x 286.56 um, 1.44 um short of a line of the router's 7.2 um grid, so the column of gcells
beside every partition pin lay partly over the partition and had 15 upright tracks (Metal2 and
Metal4, reserves counted) against 22 in a full gcell. The placer had also drawn 24 of the
load-port registers (``u_regs.load_high`` and ``load_low``) into the channel's west end, between
both partitions' pins. Their nets left the channel round the south partition's corner and ran down
that partial column to the south partition's pins, and most of the 16 nets through the gcell over
capacity were these load-port buses or the repair buffers on them. Three attempts were made,
each judged at global routing on revision A with the partition's placed views:

.. list-table::
   :header-rows: 1

   * - Run
     - Change from ``t4``
     - Tracks over, first route / after repairs
     - Where, after the repairs
     - Setup WNS at global routing (ns)
   * - ``t4``
     - none
     - 0 / 1
     - partition's corner, x 280.8 um, y 1,015.2 um (capacity 15)
     - +0.825
   * - ``o1``
     - no cells in the channel's west 60 um
     - 3 / 1
     - the north partition's corner, x 280.8 um, y 1,144.8 um (capacity 15)
     - +0.745
   * - ``o2``
     - partitions 5.76 um back from the east edge
     - 1 / 1
     - two full gcells above the south partition's pins, x 259.2 to 273.6 um, y 806.4 um
     - +1.266
   * - ``o3``
     - ``o2``, and placement density 0.45 in place of 0.60
     - 0 / 0
     - none
     - +0.797

Keeping the channel's west end free (``o1``) only moved the crossing to the north partition's
corner, since the buses between both partitions' pins still ran down the partial column, and it
was taken back. With the partitions 5.76 um back from the east edge (``o2``), their pin edge lies
at x 280.80 um, on a line of the grid, and the column beside the pins has its full 22 tracks. The
last track then lay in the column's full gcells just above the south partition's upper pins,
where the uncore's cluster was packed to the placement density of 0.60 and the load and scan buses
turn onto the pins of both partitions. At a density of 0.45 (``o3``) that cluster spreads and the
route ends with no track over. Run ``o3`` was repeated and wrote the same ``5_1_grt.odb``. Both
changes are kept for revision A: ``PARTITION_EAST_GAP`` in ``flow/crewkerne_2c/floorplan.mk`` (the
three-core tops keep their flush partitions by its default of 0) and ``PLACE_DENSITY`` in
``flow/crewkerne_2c/config.mk``. The core and die are unchanged, so the floorplan check still finds
60.99% placed with an aspect of 1.2501, and the column reaches 279.84 um to the partitions.

On the partition's final views (run ``run1`` below) revision A's first route again ended with no
track over, the repairs after it left one, and the rerouting after the hold repair none.

Global routing of revision B
----------------------------

Revision B stayed flush with its east edge and takes revision A's density. From revision A's final
netlist it ends global routing with tracks over in its column, all with free raw tracks, and
detailed routing cleared them with no violation:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Tracks over, first route / after repairs
   * - ``b1``
     - revision A's settings (placed partition views)
     - 1 / 3
   * - ``b2``
     - ``b1`` with a capacitance margin of 20% in the repairs
     - 0 / 8
   * - ``b3``
     - ``b1`` with the partitions 5.28 um back, on the grid line at x 194.40 um
     - 2 / 7
   * - ``b4``
     - ``b1`` at density 0.60
     - 0 / 4
   * - ``run1``
     - ``b1`` on the partition's final views
     - 1 / 5

The gcells over capacity lie in the column at y 900 to 1,030 um and at the channel's mouth, two of
them partial gcells at the partition's corner, where revision B's column (199.68 um wide) carries
the same buses as revision A's. Each trial (``b2`` to ``b4``) made it worse and was taken back:
revision B's column has no 5 um to give to the grid line, and the repair buffers of a capacitance
margin land in the same gcells. The bar of no track over is not met in revision B.

Full pass
---------

Each top is laid out through detailed routing, fill and the routed repair (``flow/eco.tcl``, on
the flow's extraction) to a base final layout, and then takes release 1.2's spare stage in the
variant ``r14``. Revision B takes release 1.3's bus-output hold step after its spares. The GDS
merges the partition's final GDS, named by ``R14_PARTITION_GDS``. Run ``f1`` took both tops to the
spare stage on the partition's placed views (build ``pd``, before the final views existed). Run
``run1`` made the layouts that were signed off, in the build folder ``pd`` on the partition's final
views (``r14`` layout of the partition's build, whose digests equal the published set), with
``make release-1.4-crewkerne_2c-final release-1.4-crewkerne_2c_b-final`` at three threads in 3
minutes 48 seconds. The same command in the folder ``pre`` on copies of those views gave the same
final DEFs.

Scan
  Eight chains of 132 or 133 flops, each from ``scan_in[k]`` through the uncore's segment and
  chain k of both partitions to ``scan_out[k]``, with a lockup latch at each of the 16 partition
  crossings (floorplan check on the placed layouts, both revisions: 23 and 21 items passed).
  Revision B keeps revision A's chains.

Clock trees
  The trunk runs from ``core_clk`` at the channel's west end to both partition clock pins, in
  branches of 637 um, with the divider on a root of its own and a branch of four buffers along the
  channel. The tree builder made 415 buffers in revision A and 394 in revision B.

Spares
  Eleven clusters in the column and three in the channel, 322 cells a top. Release 1.3's top had
  eleven in a column of 614,720 um2, and revision A's column holds 611,380 um2. By area the
  channel and the east strip (about 212,000 um2) would take two, but the channel is 1,450 um long,
  and with two clusters each would serve about 360 um of it either way, over the bar of 300 um, so
  it takes three. Two was not tried.

Hold step
  On revision B, no bus output was under the 0.05 ns margin (worst +0.122 ns), so no buffer was
  changed.

Sign-off
--------

The partition's final views were published with its run ``c2so-2`` (SIGNOFF PASS with
``--record``, made outside the repository on the partition's build). Every top run below read the
partition's ``r14`` layout and views in that build, and ``-D core_report`` named that run's
``report.json``. Runs ``pre-a`` and ``pre-b`` ran every group but the decks, bench, power and
levels (``--only``) on the folder ``pre``, whose final DEFs equal ``run1``'s. Run ``so-a1`` was the
whole run of revision A on ``run1``, under the lock, with ``--record``, and run ``b-all1`` every
group of revision B on ``run1`` but ``record`` (``--only``, CPUs 0 to 3, four threads), since the
lock was held.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, kind
     - Verdict
     - What failed
   * - ``a-placed``, ``b-placed``
     - both, ``--only`` groups on ``f1`` (placed partition views)
     - FAIL (partial)
     - ``pulse_width`` at both partitions' ``clk`` (a placed view's 32 to 35 ns pulse width, from an
       untreed clock), and in revision B ``capacitance`` at five scan-output buffers (up to 344 fF
       against 300 fF) and ``frozen`` (an ``except`` that matched nothing, then dropped)
   * - ``pre-a``, ``pre-b``
     - both, ``--only``, final views
     - PARTIAL, nothing failed
     - 18 and 19 groups passed, ``frozen`` among them in revision B
   * - ``pre-pw-a``
     - revision A, ``power,ir``
     - PASS (partial)
     - none
   * - ``so-a1``
     - revision A, whole, ``--record``
     - stopped, no verdict
     - ``lvs`` (``inside/crew_core``); 26 groups passed; ``drc``, ``gatesim``, ``mutants``,
       ``levels`` and ``goals`` had not ended when it was stopped after 1 hour 35 minutes
   * - ``b-all1``
     - revision B, every group but ``record``
     - stopped, no verdict
     - ``lvs`` (``inside/crew_core``); 27 groups passed, ``frozen``, ``power`` and ``ir`` among
       them; ``drc``, ``gatesim``, ``mutants``, ``levels`` and ``goals`` had not ended when it was
       stopped after 41 minutes

The classes that failed on the placed views went with the final views and were not fixed in the
layout: the pulse width came from the placed view's untreed clock pin, and revision B's
capacitance from the scan outputs' buffers, which the final run placed and sized otherwise. A
capacitance margin of 20% in revision B's repairs (run ``b2``) was tried for the second and taken
back, because it left eight tracks over at global routing.

The ``lvs`` item ``inside/crew_core`` and the ``levels`` check fail at both tops for one cause.
The partition's runs ``c2so-1`` to ``c2so-3`` read its layout by absolute paths outside the
repository, and the inputs that their ``report.json`` lists hold no layout and no GDS:

.. code-block:: text

   ERROR lvs          10 of 11 items passed, 3785 s
           error inside/crew_core: nothing shows that this macro is clean: give its SPICE as
           netlist, or give its gds and sign that off first
   FAIL  levels       0 of 1 items passed, 3 s
           fail crew_core: no run of its own has judged this GDS; see 'signoff help levels'

The first is run ``so-a1``'s, the second that of a run of ``levels`` alone (``a-levels``).

Release 1.3's partition run, made in a clone with ``build/`` linked to its build, lists its
``r13/6_final.gds`` among its inputs. Giving the report's path literally in a copy of the
configuration (run ``a-levels2``) gave the same failure. So the partition's sign-off has to be
run again in a checkout whose ``build/pd/release_1_4`` holds its layout, and then both tops in the
same way, before the tops can pass. That was not done.

Figures
-------

Sign-off's figures of the final layouts (runs ``pre-a`` and ``pre-b`` unless named), with the
flat checks of ``scripts/check_flat`` on those runs' netlists and parasitics and the partition's
(its ``layout/final.v`` of ``c2so-1`` and the parasitics of its ``r14`` layout):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup WNS, func, slow / typical / fast (ns)
     - +1.008 / +2.056 / +2.628
     - +1.200 / +2.149 / +2.702
   * - Hold WNS, func, slow / typical / fast (ns)
     - +0.258 / +0.150 / +0.082
     - +0.255 / +0.155 / +0.095
   * - Worst setup path
     - ``ahb_hready`` to ``u_bus_error.address[9]``
     - ``u_core0/scan_out[2]`` to ``scan_lockup_2_3``
   * - Flat setup / hold WNS, func, slow and fast (ns), setup inside the partition
     - +0.195 / +0.083
     - +0.195 / +0.063
   * - Logic cells (sign-off's count) / synthesized
     - 3,934 / 4,191
     - 3,934 / 4,191
   * - Placed cells / cell area (um2)
     - 6,958 / 119,783
     - 6,868 / 120,353
   * - Die (um), area (mm2)
     - 1,737.60 x 2,177.28, 3.783
     - 1,650.72 x 2,177.28, 3.594
   * - Core (um)
     - 1,735.68 x 2,169.72
     - 1,648.80 x 2,169.72
   * - Utilisation at placement (floorplan check)
     - 60.99%
     - 64.18%
   * - Flat insertion delay, slow corner (ns)
     - 2.230 (2.341 derated)
     - 2.240 (2.352 derated)
   * - Flat control clock offset, slow / typical / fast (ns)
     - +0.030 / -0.011 / -0.040
     - +0.188 / +0.078 / +0.004
   * - Spares, reach in the column / whole top (um)
     - 322, 177.9 / 252.5
     - 322, 129.4 / 258.8
   * - IR drop, worse rail, top's share (``so-a1``, ``b-all1``)
     - 0.33% (3.97 mV, VSS)
     - 0.35% (4.20 mV, VDD)
   * - Wire length (um)
     - 809,842
     - 835,929

The bars are the specification's: insertion delay 3.0 ns, IR drop 1.5% at the top, spare reach
220 um in the column and 300 um in the top. Coverage, mutants and gate simulation passed at revision A's
top in the run ``a-function`` (``--only coverage,mutants,gatesim``) on the layout of ``f1``,
before the top was synthesized again against the partition's final views (4,191 cells against
4,185). Gate simulation and mutants were not run to their end on ``run1``'s layouts. The spare map, the floorplan check (23 items for revision A, 21 for revision B)
and revision B's pin check passed on ``run1``'s layouts.

.. image:: top_2c_routed_a.png

*Revision A, run* ``run1``\ *, final: partitions in red, the top's routed cells and wires in the
column and the channel, pins in green and red.*

.. image:: top_2c_routed_b.png

*Revision B, run* ``run1``\ *, final.*

The pictures are drawn from each top's ``r14/6_final.def`` by ``flow/picture.tcl`` (make target
``release-1.4-crewkerne_2c-spares`` and ``release-1.4-crewkerne_2c_b-spares``, which write
``judge/r14_final.png``).

Open and not checked
--------------------

- Neither top has SIGNOFF PASS. Both fail ``levels`` and the ``lvs`` item ``inside/crew_core``
  until the partition and then the tops are signed off in a checkout whose ``build/`` holds the
  1.4 tree (section Sign-off). No row was entered in ``runs/signoff.csv`` and nothing was added
  to ``signoff/pending``.
- Revision B ends global routing five tracks over the adjusted capacity (run ``run1``), against
  the bar of none. Detailed routing left no violation.
- The flat checks and the figures above were read from the ``--only`` runs on the folder ``pre``,
  whose final DEFs equal ``run1``'s, not from a whole run. The flat checks took the partition's
  netlist from its run ``c2so-1`` and its parasitics from its build's extraction of the ``r14``
  layout, which is the layout that run judged.
- The routed repair of both tops read the flow's extraction, not sign-off's, and found nothing to
  repair.
- The stricter antenna deck of the closing notes was not run on the tops' GDS.
- Holding the partitions back from the east edge changes the shared partition placement script
  ``flow/crewkerne/macros.tcl``. Its default keeps the three-core tops' placement, but the script
  enters their floorplan stamps, so their macro stage runs again; releases 1.0 to 1.3 were not
  rebuilt here to compare their digests. The floorplan record still describes the partitions as
  flush with the east edge.
- Two spare clusters in the channel were not tried.
