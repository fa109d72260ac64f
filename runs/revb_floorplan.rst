Revision B floorplan
====================

Revision B gives up the east 106.08 um of revision A's die (a twentieth of 2,113.92 um, rounded up
to the 0.48 um site), so its die is 2,007.84 um by 2,646.00 um and its core area 2,005.92 um by
2,638.44 um. The partitions stay flush with the east edge of the core area, and the uncore column
along the west edge takes what is left. With revision A's partition, 1,880.64 um wide, the column
narrows from 231.36 um to 125.28 um. These runs decide whether that column can carry the uncore.

The runs laid out the netlists of RTL commit ``4e69ef6``, first with the revision A scripts of that
commit and then again with those of commit ``77677e2``, which reserve less of Metal2 and Metal4 for
global routing at the top and keep cells out of bands round the partitions. Revision B's own
settings are those of commit ``5b2f1a6`` (for ``revb-1`` to ``revb-6`` and ``revb-10``, without the
partition's own outline). Revision A was laid out beside it each time (``reva-1`` and ``reva-2``).
Utilisation is cells and SRAMs over the core area, flat across the levels, at placement.

Reused partition
----------------

With the partition reused, placement met timing, but global routing stopped with an overflow of
19,086 tracks at the first commit (``revb-1``), against 911 in revision A, and 12,445 at the second
(``revb-10``), against none. The overflow lies almost wholly in the column beside ``u_core1``. In
``revb-1``, 1,943 gcells there were short of vertical tracks, with a mean demand of 26.0 tracks
against a capacity of 17.4 in each 7.2 um gcell. The 220 west pins all lie beside ``u_core1``,
between 1,199 um and 1,589 um, and the buses to the other two partitions and between the channels
run up and down the column past it.

.. image:: revb_congestion_reused.png

*Global-route congestion of* ``revb-10``\ *: gcells one (yellow), two (orange) and three or more
(red) tracks over capacity, partitions in grey.*

Five changes at the top alone were tried on the reused partition at the first commit, each from
the same floorplan:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Global-route overflow (tracks)
     - Worst area, routable capacity in use (%)
   * - ``revb-1``
     - none
     - 19,086
     - 211
   * - ``revb-2``
     - placement density 0.80 in place of 0.60
     - 23,340
     - 207
   * - ``revb-3``
     - placement density 0.35
     - 21,449
     - 206
   * - ``revb-4``
     - Metal2 adjustment 0.3 in place of 0.65
     - 9,729
     - 206
   * - ``revb-5``
     - the south and north pins moved over the column (a trial pin file)
     - 20,216
     - 158
   * - ``revb-6``
     - as ``revb-5``, and the AHB-Lite and AXI4-Lite pins moved to the channel mouths
     - 18,092
     - 149

None came near revision A, and revision A's lighter reserve of the second commit, which works like
``revb-4``, still left 12,445 tracks. The column beside ``u_core1`` needs about half as many
vertical tracks again as it has, whatever the pins and the placement density, so the top alone
cannot close it.

Narrowed partition
------------------

The partition is therefore laid out again from its frozen netlist in a narrower shape. Its north
row of SRAMs (784.48 + 12 + 236.80 + 784.48 um) leaves no room to narrow it below about 1,818 um,
so it is made 1,826.40 um wide, which leaves 6.56 um between the instruction check bits and the
checkpoint memory, and 793.80 um (210 rows) high, which keeps revision A's area within 0.03%. Its
macros, pins, grid and clock tree come from revision A's scripts unchanged. At the top the three
partitions take 2,381.40 um of the core's height, so the two channels are 128.52 um (34 rows) high,
and the column widens to 179.52 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``reva-2`` (A)
     - ``revb-10`` (B, reused partition)
     - ``revb-11`` (B, narrowed partition)
   * - Partition (um)
     - 1,880.64 x 771.12
     - 1,880.64 x 771.12
     - 1,826.40 x 793.80
   * - Uncore column (um)
     - 231.36
     - 125.28
     - 179.52
   * - Utilisation at placement
     - 61.1%
     - 64.4%
     - 64.5%
   * - Setup WNS at placement, slow (ns)
     - +0.983
     - +0.699
     - +1.133
   * - Setup WNS / TNS at global route, slow (ns)
     - +0.571 / 0
     - not timed, routing stopped
     - +0.611 / 0
   * - Hold WNS at global route, fast (ns)
     - +0.105
     - not timed
     - +0.106
   * - Global-route overflow (tracks)
     - 0
     - 12,445
     - 20
   * - Worst area, routable capacity in use (%)
     - 114
     - 162
     - 115
   * - Share of the die over 100%
     - 0.7%
     - 2.3%
     - 0.8%
   * - Router violations after detailed routing
     - 0
     - not routed
     - 0

At the first commit the narrowed partition gave 2,835 tracks of overflow (``revb-7``, against 911
in ``reva-1``, setup WNS -0.569 ns at global route and +0.093 ns once routed), and detailed
routing cleared it with no violation too. A Metal2 adjustment of 0.3 on top of it left 45 tracks
(``revb-8``) and was not kept, since revision A's own reserve has since been lowered. The timing
figures are the flow's own, with wires estimated from placement or from the global routes.

The narrowed partition on its own placed with setup WNS +0.218 ns (revision A's partition +0.447
ns) and routed globally with 90 tracks of overflow (41) and no router violation.

.. image:: revb_congestion_narrowed.png

*Global-route congestion of* ``revb-11``\ *, drawn as above.*

Decision
--------

The reused partition does not fit beside a 125 um column. Revision B lays out the partition again
from its frozen netlist, 1,826.40 um by 793.80 um, with a 180 um column. The specification's
statement that revision B reuses the partition unchanged no longer holds and must be corrected.

The south and north pins are still open. Revision A places them anywhere over its own column, up to
x = 221.28 um, and in revision B 25 of them lie over ``u_core0`` or ``u_core2`` (from x = 180.48 um
on, in ``revb-11``), against 36 over the reused partition in ``revb-10``. Revision B keeps their
coordinates, as the requirements ask, so their wires leave through the 3.78 um rim between the die
and the partitions. The router cleared them in both ``revb-7`` and
``revb-11``, but the margin is thin. Revision A's pin placement should keep the south and north
pins to x of at most about 170 um, over both columns. That is a change to revision A's pins, which
revision B then takes up unchanged.

Not run
-------

Timing on the failed global routes of ``revb-1`` to ``revb-6`` and ``revb-10`` was not run, so those
runs have no global-route slack. The pictures were drawn from the global router's congestion
reports by ``flow/crewkerne_b/congestion_map.py`` (``congestion_map.py REPORT DEF PARTITION_LEF
PNG 4``), at 4 um a pixel, and show only the gcells that the report lists as over capacity.
