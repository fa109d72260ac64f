First routing of both levels
============================

Both levels now run from synthesis through scan stitching, clock trees, global and detailed
routing, fill, the repair stage on the routed layout and GDS, with the partition's abstract and
its three timing views written from the routed partition, one corner a session. The figures below
are the flow's own (slow corner, 5% derates, extracted wires) unless they are marked as sign-off's.

Scan
----

Each level has eight chains, stitched by location after the first global placement. The partition
has 4,227 scan flops in chains of 528 or 529. The top has 1,215 flops of its own, 151 or 152 a
chain, ordered wake clock, core clock, control clock, with a lockup latch (``sg13g2_dllrq_1``,
``RESET_B`` tied high) at each change of domain and before each partition, five a chain and 40 in
all. The stages of every synchroniser stay together, so no chain ends on a first stage.

Clock trees
-----------

The SRAM clock pins are tapped early by ideal latency in the layout constraints, which the tree
builder builds as skew. At placement, with the SRAM reads at +0.39 ns and the SRAM data inputs
missing hold by 0.26 ns at the fast corner without delay cells (library hold 0.39 ns), the advance
was tried at the tree step alone:

.. list-table::
   :header-rows: 1

   * - Advance asked
     - Register mean / latest (ns, nominal)
     - SRAM clock pins (ns)
   * - 0
     - 2.08 / 2.12
     - 1.81 to 1.84
   * - 0.25
     - 2.08 / 2.12
     - 1.81 to 1.84
   * - 0.3
     - 1.95 / 1.99
     - 1.63 to 1.68
   * - 0.35
     - 2.10 / 2.16
     - 1.77 to 1.78
   * - 0.5
     - 2.15 / 2.46
     - 1.60 to 1.61

Larger advances lengthened the whole tree rather than moving the SRAM pins earlier, so 0.3 ns was
taken. With the advance known from placement on, placement repair closed the fetch path into the
instruction SRAM address, and the routed partition meets setup and hold at both corners.

The top's first tree (grt-1) failed setup by 4.3 ns, all on the lockup latches between the
control and wake domains, which the flow timed as a functional crossing. Its trunk reached the
partition clock pins at 0.94 ns and the uncore registers at up to 3.1 ns, balanced against the
partitions' own 2.1 ns. Counting the trunk as Metal4 and Metal5, routing it there, and tapping the
divider's clock pin 1.2 ns early brought the control clock's mean arrival within 0.14 ns of the
core clock's (3.28 against 3.42 ns in route-2). Hold repair leaves the divider alone because its
output is a clock, so two delay cells in front of ``ctl_phase`` are placed by the top's hook.

.. code-block:: text

   grt-1 crewkerne  -4.32 scan_lockup_4_0 -> u_wake.count[16]   (control to wake)
   grt-4 crewkerne  +0.67 after the trunk and divider changes

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crew_core`` (route-2)
     - ``crewkerne`` (route-2)
   * - Setup WNS, slow
     - +0.143 ns (sign-off, earlier layout: +0.186)
     - +0.530 ns
   * - Hold WNS, slow / fast
     - +0.162 / +0.050 ns (sign-off, earlier layout: +0.183 / +0.045)
     - +0.082 / +0.010 ns
   * - Global-route overflow
     - 33 tracks
     - 337 tracks
   * - Router DRC after detailed routing
     - 0
     - 0
   * - Antenna violations after repair
     - 0
     - 0, with 828 diodes at the partition pins and their drivers
   * - Latest register clock arrival, slow, derated
     - 2.44 ns
     - 3.56 ns at the top's own registers
   * - Equivalence with the RTL
     - proved
     - proved, partitions as boxes

The partition's sign-off figures (crew_core run on the layout before the stitching order changed)
were clock latency 2.14 ns, IR drop 0.063%, utilisation 77.95%, no router violation, and DRC and
LVS clean.

What failed or was not checked
------------------------------

The flat insertion delay from ``core_clk`` to the partitions' registers is about 1.0 ns of trunk
plus 2.1 ns inside the partition, over the 3.0 ns limit; the flat check of the project was not run
on these layouts. The top's global routing overflows by 337 tracks in the uncore column beside the
partition pins, which detailed routing cleared. The top's hold at the fast corner is +0.010 ns,
under the flow's margin of 0.05 ns. The first whole sign-off of each level ran on an earlier
layout; its failures are in the sign-off pending list, and a second pair of runs is on the layout
of route-2.

Pictures
--------

``crew_core_routed.png`` and ``crewkerne_routed.png`` show the routed levels without their power
grid.
