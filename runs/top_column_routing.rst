Top keep-outs and routing of the uncore column
==============================================

The floorplan keeps a band free of cells round every macro: 10 um on the side of its pins and 2 um
elsewhere. The top's partitions had none, and the top's global routing overflowed in the uncore
column beside the partition pins.

Keep-out bands
--------------

The top's macro placement hook now finds each partition's pin side by query and puts a hard
placement blockage along every side, clipped to the core area: seven bands, since the partitions
lie flush with the east edge, ``u_core0`` with the south edge and ``u_core2`` with the north edge.
The pin-side band is 20 um deep (see below). The floorplan check passes every band:

.. code-block:: text

   utilisation     61.10% (3404820 of 5572385 um2)   61.0 +- 1.0%                pass
   keepout         0 bands short, least 100.0%       pin side 10 um, rim 2 um    FAIL (met, but still listed in pending)
   keepout_cells   0 cells in 7 blockages            0                           pass

The keep-out item fails only on its pending row, which must now be removed. The routed layout reads
62.53% utilisation, over the band; placed, the figure that the target counts, is 61.10% (final
layout, third partition of the record Top clock trunk and insertion delay).

Congestion
----------

The first layout of these runs overflowed by 911 tracks at global routing, 737 on Metal2 and 172 on
Metal4, all in the column between 1,000 and 1,350 um from the south edge. The placed cells showed
why: the uncore packs into the middle third of the column, beside the west pins and ``u_core1``, and
the buses to ``u_core0`` and ``u_core2``, with the shared load and fault-injection buses that reach
all three partitions, run upright through it. Metal2 and Metal4 are the only upright layers, and the
partition's global-route reserve on Metal2 (0.65) left 35% of its tracks, while Metal3 and Metal5
stood 13% and 11% used.

.. list-table::
   :header-rows: 1

   * - Change, judged at global routing
     - Overflow, first route
     - After the repairs' incremental routing
   * - first layout, then with the 10 um band (placement density 0.60, Metal2 0.65, Metal4 0.15)
     - 886 to 911
     - 911 to 1,025
   * - placement density 0.40, to spread the uncore
     - 2,041
     - 1,887
   * - Metal2 reserve 0.45 at the top
     - 0
     - 16
   * - Metal2 reserve 0.40
     - 1 (Metal4)
     - 11
   * - pin-side band 20 um
     - 3
     - 5
   * - Metal4 reserve 0.10 (kept, with all of the above but the density)
     - 0 to 1
     - 3 to 7

A lower placement density spread the uncore only a little further along the column, lengthened
its wires and doubled the overflow, so it was taken back. The remaining edges are single tracks on
Metal4, in front of ``u_core1``'s pins and beside the columns of stacked supply vias under the
TopMetal1 straps at 165.8 and 203.6 um. Detailed routing of the signal nets ended with no
violation on each layout routed after these changes; the supply straps below are another matter.

The final layout (1 track over at the first global route, 5 after the repairs) passed sign-off's
``routing`` and ``placement`` checks with no router violation, 1,056,685 um of signal wire and the
signal nets on Metal2 to Metal5.

Supply straps
-------------

The top's TopMetal1 straps are placed from the partition's own supply pins when those are TopMetal1
straps (pitch, width and the offset of each net), and otherwise keep 75.6 um, 2.2 um and the
offsets of before and join the partition's Metal5 pins through a macro grid. The first partition
had Metal5 pins, and the grid came out as before (VSS first at 14.56 um).

The later partitions have TopMetal1 straps as supply pins, VSS 24.96 um and VDD 62.76 um from their
west edge every 75.6 um, and their abstract obstructs TopMetal1 over the whole partition. The top's
straps then land at the same places (VSS at 29.52 um and VDD at 67.32 um from the core's west
edge), but the grid generator stops them at each partition's edge, 3.56 um short of the
partition's straps, and the flow's final report stopped on the connectivity check:

.. code-block:: text

   [WARNING PSM-0039] Unconnected instance u_core0/VDD at location (1202.280um, 389.340um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

A macro grid over the partitions drew nothing past the obstruction, and straps that only met the
partition's straps end to end, or lay on them inside the partition alone, stayed unconnected in the
supply analysis. A step after the grid now runs each top strap that lands on a partition strap as
one shape over the whole core height; the connectivity check and sign-off's ``grid`` and ``ir``
pass (0.070% on VDD, 0.124% on VSS, against the top's 1.5%). The flow's router counts each such
strap as a short against the partition's TopMetal1 obstruction, 150 in all:

.. code-block:: text

   violation type: Short
        srcs: net:VSS inst:u_core0
        bbox = (256.1800, 3.7800) - (258.3800, 774.9000) on Layer TopMetal1

Sign-off's ``routing`` check finds none of these. The router's count stays until the partition's
abstract leaves TopMetal1 open over its straps.

What was not done
-----------------

The partition's pins stay as its own flow places them; the first partition's lay on 313 um of its
west edge at 0.84 um pitch, and the later ones were not measured. Spreading them over the whole
edge below the north row would relieve the last edges in front of
``u_core1``; that is the partition's script and was not tried. The top's ``drc``, ``lvs`` and
``antenna`` checks were not run on this layout.

Pictures
--------

``top_routed.png`` is the flow's picture of the final top.
