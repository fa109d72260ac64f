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

Sign-off
--------

The whole sign-off ran on ``crew_core`` twice and on ``crewkerne`` twice. The last partition run
and the last top run (route-2) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crew_core``
     - ``crewkerne``
   * - Setup slack, slow / typical / fast (func)
     - -0.136 / +1.108 / +1.560 ns
     - +0.541 / +1.764 / +2.461 ns
   * - Hold slack, worst of both modes and corners
     - +0.050 ns (fast)
     - +0.037 ns
   * - Clock latency, skew (own registers)
     - 2.36 ns, 0.14 ns
     - 3.36 ns, 1.41 ns
   * - IR drop
     - 0.047%
     - 0.135%
   * - Router violations, DRC, LVS, antenna
     - 0, clean, clean, clean
     - 0, clean, clean, clean
   * - Verdict
     - FAIL: bench, slack; open rows as listed
     - FAIL: bench, equiv, rtl, constrained; open rows as listed

The partition misses setup at the slow corner by 0.136 ns on 12 endpoints
(``ex_rs2_value[3]`` to ``u_fetch.if_pc[11]``), where the flow's own nominal extraction read
+0.143 ns. Sign-off times the slow corner with the extraction's capacitance times 1.12, so the
repair on the routed layout needs a setup margin for that corner.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.13583 ns (at least 0), ex_rs2_value[3]$_DFFE_PP_/Q
        to u_fetch.if_pc[11]$_DFF_PN0_/D; 12 of 9193 endpoints miss, by 0.7432 ns in all

The first top run failed setup by 4.2 ns on the lockup latches between the control and wake
domains, and its equivalence on the inferred clock gates, whose test enables the layout joins to
``test_mode``. The chains now run wake, core, control, the sign-off configurations hold
``test_mode`` low, and ``core_clk``'s paths into the wake domain are bounded like the other
crossings. The top was then rebuilt and checked in part (``--only
constrained,slack,equiv,rtl,crossings``): slack and constraints pass (setup +0.072 ns slow, hold
+0.017 ns in shift at the fast corner), and equiv and rtl fail only on the partitions' scan inputs,
which the layout feeds from lockup latches. DRC, LVS and the other layout checks were not run again
on that rebuild.

What failed or was not checked
------------------------------

The flat insertion delay from ``core_clk`` to the partitions' registers is about 1.0 ns of trunk
plus 2.1 ns inside the partition, over the 3.0 ns limit; the flat check of the project was not run
on these layouts. The top's global routing overflows by 337 tracks in the uncore column beside the
partition pins, which detailed routing cleared. The top's hold at the fast corner is +0.010 ns,
under the flow's margin of 0.05 ns. Every failure of the sign-off runs is in the sign-off pending list.

Pictures
--------

``crew_core_routed.png`` and ``crewkerne_routed.png`` show the routed levels without their power
grid.
