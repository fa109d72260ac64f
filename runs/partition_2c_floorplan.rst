Two-core partition floorplan
============================

The two-core derivative's partition ``crew_core_2c`` lays out release 1.3's partition netlist on a
die of 1,450.08 um by 1,020.60 um (3,021 sites by 270 rows, with release 1.3's rim of two sites and
one row), so its core is 1,448.16 um by 1,013.04 um. The north row holds the instruction memory and
its check bits at the west end (R0, facing south), and the south row the data check bits and the
data memory at the east end (MX, facing north). The clock pin and the root clock gate sit on the
west edge at 510.30 um, the row edge nearest the middle of the band between the rows (195.12 um to
824.04 um). The pin rules, power grid, clock tree and settings are release 1.3's. These runs decide
where the checkpoint memory goes, since it no longer fits in the north row.

The netlist is release 1.3's partition synthesis, which the derivative's build takes from the
1.3 build beside it. Synthesised again in an empty build folder (``fresh``, 4 threads), it has the
SHA-256 digest of run ``signoff-7``'s netlist,
``ffc8b4e50a26df1d688bcadd1ffa621a59321db77ec61908bbac05b75e4c97ca``.

Runs
----

Every run laid out that netlist through placement (``3_6_place_repair_timing``), the clock tree and
global routing (``5_1_grt``) with the flow files of ``flow/crew_core_2c`` of commit ``3bfed7f``, at
4 threads (the settings ``flush_r0`` and ``CKPT_ISLAND_ENDS`` were added after ``p2c-1`` to
``p2c-5`` ran, and leave the other places unchanged). ``CKPT_ISLAND``, ``CKPT_ISLAND_GAP`` and
``CKPT_ISLAND_ENDS`` on the make command line select each variant (``make
release-1.4-crew_core_2c-grt``). The timing is the flow's own at the slow corner with scan flops,
clock gates, the 5% derates and the 0.235 ns uncertainty of the layout constraints, with wires
estimated from placement or from the global routes. The overflow is the router's count of tracks
over the adjusted capacity, after the first route and again after the repairs that follow it. Every
run but ``p2c-6``, whose route stopped, left no gcell edge short of real tracks. The tightest area
is the router's estimate of the fullest gcells against what detailed routing can fill. The folders
lie under ``/var/cache/crewkerne/h_part/``.

.. list-table::
   :header-rows: 1

   * - Run
     - Island, orientation, height above the data memory (um)
     - Setup WNS placed (ns)
     - Setup WNS / TNS global route (ns)
     - Overflow, first route / after repairs (tracks)
     - Tightest area, share of the die over 100%
     - Folder
   * - ``p2c-1``
     - east, R0, 254.70 (midway; the plan's first floorplan)
     - +0.487
     - -0.866 / -2.371
     - 2,938 / 3,115
     - 148%, 1.3%
     - ``v_east_r0_mid``
   * - ``p2c-2``
     - east, MX, 254.70
     - +0.607
     - +0.520 / 0
     - 1,818 / 1,766
     - 116%, 1.0%
     - ``v_east_mx``
   * - ``p2c-3``
     - west, R0, 254.70
     - +0.595
     - +0.333 / 0
     - 2,083 / 1,785
     - 134%, 1.3%
     - ``v_west_r0``
   * - ``p2c-4``
     - east, R0, 58.14
     - +0.591
     - -0.070 / -0.070
     - 367 / 167
     - 109%, 0.2%
     - ``v_east_r0_low``
   * - ``p2c-5``
     - east, R0, 77.04
     - +0.503
     - +0.249 / 0
     - 611 / 562
     - 110%, 1.0%
     - ``v_east_r0_gap80``
   * - ``p2c-6``
     - east and flush with the core's edge, R0, 58.14
     - +0.436
     - route stopped
     - route stopped, 364 nets over 188 tracks
     - 156%, 2.8%
     - ``v_flush_r0_gap60``
   * - ``p2c-7``
     - east, MX, 39.24
     - +0.333
     - +0.331 / 0
     - 287 / 242
     - 104%, 0.2%
     - ``v_east_mx_gap40``
   * - ``p2c-8``
     - east, MX, 58.14 (chosen)
     - +0.525
     - +0.495 / 0
     - 100 / 74
     - 106%, 0.2%
     - ``v_east_mx_gap60``, ``pd``
   * - ``p2c-9``
     - east, MX, 88.38
     - +0.481
     - +0.344 / 0
     - 214 / 115
     - 105%, 0.2%
     - ``v_east_mx_gap90``
   * - ``p2c-10``
     - as ``p2c-8``, cells kept 15 um off the island's ends
     - +0.526
     - +0.532 / 0
     - 102 / 70
     - 108%, 0.3%
     - ``v_east_mx_gap60_ends15``
   * - ``p2c-11``
     - as ``p2c-8``, cells kept 30 um off the island's ends
     - +0.549
     - +0.486 / 0
     - 122 / 76
     - 104%, 0.2%
     - ``v_east_mx_gap60_ends30``
   * - ``p2c-12``
     - as ``p2c-8``, every second TopMetal1 strap left out (trial)
     - not read
     - not read
     - 74 / 37
     - 103%, 0.2%
     - ``v_trial_half_straps``

For comparison, release 1.3's partition in run ``signoff-7`` placed at +0.554 ns and ended global
routing 211 tracks over the adjusted capacity after the first route and 159 after the repairs, and
its routed layout passed sign-off's DRC. Every variant placed within the bar of -0.39 ns. The east
island sits 75.6 um plus a 2 um rim from the core's east edge, so that the rows beside it keep a VDD
and a VSS strap, and the west island as far from the west edge. On the chosen layout the power grid
check reports every shape of VDD and VSS connected.

Island in the middle of the band
--------------------------------

The plan's island, midway between the rows and facing the data memory (``p2c-1``), cut the band's
east half in two, and the placer put one execute copy on each side of it (``u_exec_a`` centred at
1,120 um by 383 um, ``u_exec_b`` at 1,134 um by 777 um). Their operand and result buses then ran
round the island's ends, and global routing overflowed there: 3,115 tracks on 1,775 gcell edges,
in the 75 um strip east of the island (the tightest area, 1,353.6 um to 1,382.4 um across and
446.4 um to 475.2 um up, at 148%) and in the columns past its west end. The worst path at global
route runs from ``ex_rs1_bypass[1]`` to ``u_exec_a/mem_sub_sum[8]`` through a buffer that drives
a net the router took the long way round:

.. code-block:: text

   Fanout     Cap    Slew   Delay    Time   Description
        2    0.47    2.94    1.80    7.88 ^ u_exec_a/rebuffer12236/X (sg13g2_buf_1)
        2    0.01    0.49    1.43    9.31 ^ u_exec_a/_13770_/Y (sg13g2_xnor2_1)
                                    -0.87   slack (VIOLATED)

Turning the island (``p2c-2``) or moving it west (``p2c-3``) cut the overflow by about two fifths
but left the band split, and neither came near release 1.3's figure.

.. image:: partition_2c_placed_first.png

*Placement of* ``p2c-1``.

.. image:: partition_2c_congestion_first.png

*Global-route congestion of* ``p2c-1``\ *: gcells one (yellow), two (orange) and three or more
(red) tracks over the adjusted capacity after the repairs, SRAMs in grey, cells in blue.*

.. image:: partition_2c_congestion_turned.png

*The same for* ``p2c-2`` *(island turned to face north).*

.. image:: partition_2c_congestion_west.png

*The same for* ``p2c-3`` *(island west of the middle).*

Island low over the data memory
-------------------------------

With the island about 58 um (15 rows) above the data memory, the band above it stays whole and both
execute copies lie in it. Facing the data memory (``p2c-4``), the overflow fell to 167 tracks, but
it lay in the channel between the two memories, at the channel's west end: both memories' data buses
leave that channel for the load and store unit and the checkpoint unit, which the placer put at the
island's west end. Moved flush with the core's east edge (``p2c-6``), so that the channel opens only
to the west, the island stopped global routing: the router found 364 nets that must leave the
channel (669.6 um to 1,450.1 um across, 187.2 um to 259.2 um up) against 188 tracks across its
mouth. A taller channel (``p2c-5``) drew more logic into it and overflowed more. Turned to face
north (``p2c-8``), the island sends its own buses up into the band, where the checkpoint unit and
the load and store unit now sit (centred at 1,003 um by 447 um and 1,023 um by 420 um), and only the
data memory's buses use the channel. That gave the lowest overflow, 74 tracks on 68 gcell edges, and
the best timing at global route. A lower island (``p2c-7``) narrowed the channel under those buses
and overflowed more, and a higher one (``p2c-9``) took height from the band.

.. image:: partition_2c_congestion_low.png

*The same for* ``p2c-4`` *(facing the data memory, 58.14 um above it).*

The overflow that ``p2c-8`` leaves lies in short north-south runs of gcells over the island's west
half and is almost all horizontal (69 of 74 tracks). The nets named there are the pipeline's buses
between the west and the east of the band (``u_ckpt.restore_data``, ``ex_rs1_value``, ``wb_result``,
CSR registers). Keeping cells 15 or 30 um off the island's ends (``p2c-10``, ``p2c-11``) moved the
tightest gcell elsewhere but left 70 and 76 tracks, so the island's ends are no longer the cause. Of
those 69 horizontal tracks, 68 lie in a gcell that holds a TopMetal1 strap or in the one beside it,
and in release 1.3's partition (run ``signoff-7``) 145 of the 158 tracks in its report do, 136 of
them in the strap's own gcell. Every row's rail rises to each strap by a stacked via through Metal2
to Metal5, so the likely cause is the horizontal tracks that those via stacks take where many buses
cross a strap. The gcell grid's capacities read from ``5_1_grt.odb`` do not show those gcells
reduced. A trial of ``p2c-8`` with every second TopMetal1 strap left out (``p2c-12``, a copy of the
grid script outside the repository with a pitch of 151.2 um, folder ``v_trial_half_straps``) ended
at 37 tracks, 27 of its 32 horizontal ones again on or beside a strap. That supports the cause, but
the grid is release 1.3's, which the plan keeps, and the trial's IR drop was not checked, so it is
not kept.

.. image:: partition_2c_placed.png

*Placement of* ``p2c-8``.

.. image:: partition_2c_congestion.png

*The same congestion map for* ``p2c-8``.

Choice
------

The island faces north, 58.14 um above the data memory and 77.6 um from the core's east edge
(``CKPT_ISLAND = east_mx``, ``CKPT_ISLAND_GAP = 60``, the level's defaults). It gives the lowest
overflow and keeps the timing: the worst placed path is +0.525 ns (``ex_pc[4]`` to
``u_exec_b/mem_result[30]``), the worst at global route +0.495 ns from the data memory's output to
``u_lsu.word_data[54]``, hold at the fast corner +0.086 ns placed, and the latest clock arrival
1.624 ns after the tree. This departs from the plan, which had the island facing the data memory.

The stage report of the chosen placement reads:

.. code-block:: text

   stage 3_6_place_repair_timing
   setup_wns_ns 0.525
   setup_tns_ns 0.000
   hold_wns_slow_ns 0.048
   hold_wns_fast_ns 0.086
   cells 39230
   cell_area_um2 611259
   macro_area_um2 484004
   core_area_um2 1467044
   utilisation 0.747

The default build (``pd``) repeats ``p2c-8`` exactly (the same DEF digests at placement and global
route). At placement the partition holds 611,259 um2 of standard cells (39,230 cells) and 484,004
um2 of SRAMs, 1,095,263 um2 or 74.7% of the core. Its 246 signal pins lie on the west edge between
371.6 um and 776.5 um. Sign-off's early run on its placed DEF (``signoff run --early``, folder
``signoff_early``) ends SIGNOFF PARTIAL with its four checks passing (lock, sdc, constrained and
exceptions), as an early run can at best.

What failed or was not run
--------------------------

- The bar of zero overflow before the choice is final is not met: ``p2c-8`` ends 74 tracks over the
  adjusted capacity, every edge with free tracks. Release 1.3's partition ended with 159 and passed
  sign-off's DRC once routed, but no variant here was routed in detail, so it is not known whether
  the router clears these.
- The timing is the flow's estimate from placement and global routes. No extraction or sign-off
  timing was run, and hold was read only from the flow's reports.
- The partition's width was judged by the global routes of both tops with this level's abstract,
  which the record "Two-core tops: floorplan and outline" gives (runs ``t1`` to ``t4``). These runs
  did not route a top.
- The spare clusters were not placed. Their reach is estimated from cluster centres drawn over the
  placed logic cells by the spare plan's own clustering, without fill or flop sites: 103.9 um for
  release 1.3's placement at 40 clusters (148.1 um measured on its final layout), and 106.8, 102.9
  and 98.3 um for ``p2c-8`` at 40, 44 and 48 clusters. The placeable area (core less SRAMs) is
  983,040 um\ :sup:`2`, 1.034 times release 1.3's 950,511 um\ :sup:`2` by the same count. At 48
  clusters the estimate lies 5% under release 1.3's at 40, which would put the measured reach
  near 140 um against the bar of 150 um if the two scale alike.
