Own checks of the two-core derivative
=====================================

The project's own checks now judge a level by its role and take the core count from the design,
so that release 1.3's checks run unchanged on the two-core derivative. This record gives what
changed, the run that shows release 1.3's verdicts and figures unchanged, the runs on the
derivative's working and first final layouts, and the bad inputs on which each check was seen to
fail.

Once the derivative's levels are signed off, you run every check of both revisions with
``make check-release-1.4``. Before that, ``make check-reset-x-1.4`` judges the derivative's RTL and
``make check-floorplan-1.4`` its placed layouts and revision B's pins. The three targets stand in
``scripts/release_1_4.mk``.

Role and core count
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - What it takes from the design or the caller
   * - floorplan
     - A level whose layout holds instances of ``crew_core`` is a top. A top gets the aspect bar,
       the 61% utilisation bar and the east strip rule (revision A), the top's pin edges and the
       ``core_clk`` position. ``CHECK_ROLE`` (``top`` or ``partition``) makes the role a
       condition, and ``CHECK_CORES`` adds the item ``partitions``. Revision B's outline is
       measured against ``FLOORPLAN_REVISION_A_CONFIG``, by default the three-core top's settings.
   * - reset, RTL and netlists
     - ``CHECK_TOP`` and ``CHECK_CORES`` give the module and the width of each ``mon_`` output
       (10 + 6 x cores control bits). The bench stops if ``mon_sleep`` is not one bit a core.
   * - scan shift
     - ``CHECK_TOP`` names the top module.
   * - flat timing, insertion delay, clock offset
     - The top module is the one module of the top's netlist besides the partition, and the
       partitions are its ``crew_core`` instances, as before.
   * - idle power and power
     - The workload runs take the design file's bench defines (``CHECK_BENCH_DEFINES``). The SRAM
       roles are counted once a partition. Release 1.2's bars are three-core figures, so a design
       of another core count has its full-load and idle figures printed and only idle against full
       load judged.
   * - spare map
     - ``--column-reach`` bars the column from the die's west edge to the westmost partition, read
       from the layout.

The defaults are the three-core top's, and the gates of releases 1.1 to 1.3 now pass
``CHECK_ROLE`` to the floorplan check. The 1.4 gate takes the top module and the bench's defines
from ``designs/crewkerne_2c.json`` and holds the core count to two.

Release 1.3 unchanged
---------------------

Run ``checks14-1`` ran the changed checks on release 1.3's layouts and sign-off outputs from run
``signoff-7`` and compared each log with the one that ``signoff-7`` wrote. The floorplan check ran
on all four levels, the other checks on revision A. The power check priced ``signoff-7``'s own
dump again.

.. list-table::
   :header-rows: 1
   :widths: 38 42 20

   * - Check
     - Figures (``checks14-1``)
     - Against ``signoff-7``
   * - reset, 1.3 RTL
     - 28 control outputs, 0 unknown samples in 9,787 cycles
     - log equal
   * - floorplan, partitions A and B (final)
     - 17 items pass on each
     - equal, one note added
   * - floorplan, top A (placed)
     - 61.22%, aspect 1.2517 (die) and 1.2493 (core), chains 151 to 152, 22 items pass
     - equal, one note added
   * - floorplan, top B (placed)
     - outline strip met, chains 151 to 152, 20 items pass
     - equal, one note added
   * - reset, final netlists
     - 28 control outputs, 0 unknown samples in 9,787 cycles
     - log equal
   * - scan shift, partition and top
     - chains of 528 to 529 and of 1,735 to 1,739 flops, no bit wrong
     - logs equal
   * - asynchronous reset
     - partition and top pass, no reset pin reached from a sequential output
     - log equal
   * - flat timing (four sessions), insertion delay, clock offset (three corners)
     - every item as in ``signoff-7``
     - judged lines equal
   * - idle power, revision A
     - cells 2.159 of 55.800 mW, 3.9%
     - judged lines equal
   * - power, revision A
     - full load 90.878 mW (79.7% of 1.2), idle cells 2.157 mW, 3.9% of full load
     - judged lines equal
   * - spare map, top A (final)
     - ``--column-reach 220`` measures the column 0 to 232.32 um, reach 159.3 um
     - the cells and reach of ``--region 0,0,232.32,2646``

The added note is the role, such as ``floorplan: judged as a top of 3 partitions``. Revision B's
simulations, flat checks and power checks and the spare maps of the other three levels were not
run again, nor any check of releases 1.0 to 1.2. Their rules changed only in ``CHECK_ROLE`` and in
settings whose defaults are the three-core top's.

Derivative
----------

Run ``checks14-3`` read the working layouts, before any level was signed off: the partition's
chosen floorplan (run ``p2c-8``, placed and globally routed) and both tops of run ``t4`` (placed,
and revision A globally routed), with the flow settings of this record's commit. The netlist
checks read netlists written from the placed DEFs. The flat and power checks read netlists written
from the globally routed DEFs, with the placement's estimate of their wires at every corner, and
without the top's sign-off port budgets, which only sign-off writes. These are working figures,
not the release's.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Check and input
     - Figure (``checks14-3``)
     - Verdict
   * - reset, 1.4 RTL (``make check-reset-x-1.4``)
     - 22 control outputs, 0 unknown samples in 9,787 cycles, STATUS 0x00000303
     - pass
   * - floorplan, partition placed (``make check-floorplan-1.4``)
     - 1,450.08 um x 1,020.60 um, 74.66%, chains 528 to 529
     - pass, 17 items
   * - floorplan, top A placed
     - 2 partitions, 60.98%, aspect 1.2530 (die) and 1.2501 (core), no north or south pin east of
       x 1,650.72 um, chains 132 to 133, 16 of 16 partition chains with a lockup latch each
     - pass, 23 items
   * - floorplan, top B placed
     - die 1,650.72 um x 2,177.28 um as ceded, 64.18% (measured), chains 132 to 133
     - pass, 21 items
   * - pins B, placed
     - 297 signal pins, 13 north, 30 south, 220 west, 34 east
     - pass
   * - reset, placed netlists
     - 22 control outputs, 0 unknown samples in 9,787 cycles
     - pass
   * - scan shift, placed netlists
     - partition 528 to 529 flops, top 1,188 to 1,191 flops, no bit wrong
     - pass
   * - asynchronous reset, placed netlists
     - partition 4,228 reset pins, top 1,093, none from a sequential output
     - pass
   * - flat timing
     - setup +0.219 ns (func, slow) to +18.256 ns, hold -0.194 to -0.292 ns
     - fail on hold
   * - insertion delay
     - 2.416 ns (2.537 ns derated), port registers 9 to 196 ps about their means, partitions
       +523 and +525 ps from the top's port registers
     - pass
   * - clock offset
     - -0.105, -0.113 and -0.114 ns at slow, typical and fast
     - pass
   * - idle power
     - cells 2.173 of 39.200 mW, 5.5%, every pin from the dump
     - pass
   * - power
     - full load 62.618 mW (cells 39.323, SRAMs 23.295), idle cells 2.169 mW, 5.5%, two macros of
       each role; no release 1.2 bar for two cores
     - pass, 3 items

The workload ran with ``kernel_stall_cycles`` 0 on the RTL and on the netlists, with full load from
47,856 to 123,974 ns and all cores in WFI from 124,599 to 140,287 ns.

Run ``checks14-5`` read the first final layouts, each in its spare variant ``r14``: the
partition's, which sign-off run ``c2so-2`` passed, with that run's netlist, and both tops' from
their working build, laid out against the partition's placed views.

.. list-table::
   :header-rows: 1
   :widths: 34 48 18

   * - Check and input
     - Figure (``checks14-5``)
     - Verdict
   * - floorplan, partition final
     - 77.01%, 48 spare flops tied off, chains 528 to 529, 42,310 nets routed, none above Metal5
     - pass, 17 items
   * - scan shift, partition's sign-off netlist
     - 528 to 529 flops, no bit wrong
     - pass
   * - asynchronous reset, partition's sign-off netlist
     - 4,276 reset pins, none from a sequential output
     - pass
   * - spare map, partition final
     - 1,104 spares, reach 145.4 um against 150 um
     - pass
   * - spare map, top A final
     - 322 spares, reach 252.5 um against 300 um, column 0 to 280.80 um 177.9 um against 220 um
     - pass
   * - spare map, top B final
     - 322 spares, reach 258.8 um against 300 um, column 0 to 199.68 um 129.4 um against 220 um
     - pass
   * - pins B, final
     - 297 signal pins, 13 north, 30 south, 220 west, 34 east
     - pass

Run ``checks14-6`` then ran ``make check-release-1.4`` whole on the first sign-off outputs: the
partition's from ``c2so-2`` and each top's from a partial sign-off run (its timing, layout and logic
groups) on its first final layout, written at 04:51 and 04:53, with those final layouts and the
tops' current placed layouts. Every check of both revisions passed, in 29 minutes on one CPU.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Revision A
     - Revision B
   * - reset, RTL and final netlists
     - 22 control outputs, 0 unknown samples
     - the same
   * - scan shift
     - partition 528 to 529 flops, top 1,188 to 1,191, no bit wrong
     - the same
   * - asynchronous reset
     - partition 4,276 reset pins, top 1,107, none from a sequential output
     - the same
   * - flat timing, func (slow, fast)
     - setup +0.195 and +2.628 ns, hold +0.259 and +0.083 ns
     - setup +0.195 and +2.702 ns, hold +0.244 and +0.063 ns
   * - flat timing, shift (slow, fast)
     - setup +17.137 and +18.722 ns, hold +0.259 and +0.079 ns
     - setup +17.279 and +18.781 ns, hold +0.251 and +0.067 ns
   * - insertion delay
     - 2.230 ns (2.341 ns derated), port registers 25 to 93 ps about their means
     - 2.240 ns (2.352 ns derated), 35 to 155 ps
   * - clock offset (slow, typical, fast)
     - +0.030, -0.011, -0.040 ns against 0.272 to 0.289 ns
     - +0.188, +0.078, +0.004 ns against 0.263 to 0.285 ns
   * - idle power
     - cells 1.980 of 38.200 mW, 5.2%
     - cells 2.036 of 38.300 mW, 5.3%
   * - power
     - full load 61.568 mW, idle cells 1.985 mW, 5.2%
     - full load 61.623 mW, idle cells 2.040 mW, 5.3%
   * - floorplan, top placed
     - 60.99%, aspect 1.2530 and 1.2501, chains 132 to 133, 23 items
     - outline strip met, 64.18%, chains 132 to 133, 21 items
   * - floorplan, partition final; pins B, final
     - 77.01%, chains 528 to 529, 17 items; 297 pins in place
     - shared
   * - spare map, final
     - partition 145.4 um against 150 um, top 177.9 um in the column (220 um)
     - top 129.4 um in the column (220 um)

Flat hold at the fast corner in func misses at 137 ends on the working layouts of ``checks14-3``. 117 are output ports, which read short
because without the sign-off port budgets each output's budget counts from a mean arrival that
takes in the partitions' registers, about 0.52 ns later than the top's own. The other 20 are
register ends, up to -0.029 ns: 18 paths from the top's load and bus registers into
``u_core0``'s load and bus ports and into ``u_core1``'s fault injection register, and one path
inside each partition (``u_wake.run_request`` to ``u_exec_a``'s scan input). The tops of run
``t4`` were laid out against the partition's placed views, whose clocks are ideal, so the tops'
hold repair could not see the partitions' insertion delay. On the final layouts of
``checks14-6``, with the sign-off port budgets, flat hold holds by +0.063 ns or more.

Bad inputs
----------

Each check was seen to fail once on a copy of a derivative input, kept outside the repository. The
commands ran from the project's root, with ``S`` the folder of the copies, ``W`` the tree of the
placed layouts, ``P`` the folder of the workload runs and ``R14`` the 1.4 RTL list with the copy of
``crewkerne_2c.sv`` in its place.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Bad input
     - Command
     - Failing line
   * - a monitor flag that only ``monitor_fatal[1]`` sets, with no reset, in a copy of
       ``crewkerne_2c.sv``
     - ``make check-reset-x RTL_FILES="$R14" CHECK_TOP=crewkerne_2c CHECK_CORES=2``
     - ``reset_x: mon_fatal[1] unknown in cycle 1 after the core and control resets``
   * - three cores given for the two-core RTL
     - ``make check-reset-x-1.4 R14_CORES=3``
     - ``reset_x: dut has 2 bits of mon_sleep, not one for each of the 3 cores given``
   * - ``mon_fatal[0]`` of top A moved to x 1,700.16 um on the north edge
     - ``CHECK_ROLE=top CHECK_CORES=2 FLOORPLAN_CONFIG=flow/crewkerne_2c/config.mk
       FLOORPLAN_WORK_HOME=$W/crewkerne_2c scripts/check_floorplan crewkerne_2c
       $S/top_a_pin_in_strip.def $W/crew_core_2c/judge/3_6_place_repair_timing.def``
     - ``pin_east_strip 1 north or south pins none east of x 1650.72 FAIL``
   * - two flops of chain 4 of top A moved into chain 3
     - the same on ``$S/top_a_chain_plus_two.def``
     - ``scan_balance lengths 130..134 within 1 flop FAIL``
   * - three cores given for top A
     - the same on top A's placed DEF with ``CHECK_CORES=3``
     - ``partitions 2 instances of crew_core 3 FAIL``
   * - the partition judged as a top
     - ``CHECK_ROLE=top FLOORPLAN_CONFIG=flow/crew_core_2c/config.mk
       FLOORPLAN_WORK_HOME=$W/crew_core_2c scripts/check_floorplan crew_core
       $W/crew_core_2c/judge/3_6_place_repair_timing.def``
     - ``... holds 0 instances of crew_core, so it is a partition, not a top``
   * - ``mon_fatal[0]`` of top B 4.8 um east of revision A's
     - ``scripts/check_pins_b $W/crewkerne_2c/judge/3_6_place_repair_timing.def
       $S/top_b_pin_moved.def``
     - ``pins B: FAIL mon_fatal[0] on the north edge moved from (177.020, 2176.560) to (181.820,
       2176.560) um``
   * - ``mon_fatal[1]``'s flop without reset, holding its own output, in top A's placed netlist
     - ``make check-reset-x-netlist CHECK_TOP=crewkerne_2c CHECK_CORES=2 CHECK_SIGNOFF=$S/mon_x``
     - ``reset_x: 22 control outputs watched for 9787 core_clk cycles, 9787 unknown samples``
   * - the scan input of ``u_monitor.mon_bus_error`` tied low in top A's placed netlist
     - ``make check-scan-shift CHECK_TOP=crewkerne_2c CHECK_CORES=2 CHECK_SIGNOFF=$S/scan_cut``
     - ``scan_shift: chain 7 passed no stream through to scan_out[7]``
   * - ``mon_fatal[1]``'s reset taken from ``mon_halted[1]``'s flop
     - ``make check-async-reset CHECK_SIGNOFF=$S/reset_from_flop``
     - ``ERROR: u_monitor.mon_fatal[1]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1) on _0002_:
       u_monitor.mon_halted[1]$_DFF_PP1_/Q``
   * - four delay cells on ``u_core1``'s clock pin in the globally routed top netlist
     - ``FLAT_TOP_NETLIST=$S/top_late_core1.v scripts/check_flat timing $S/flat_late_core1``, the
       other inputs as in ``checks14-3``
     - ``setup WNS -1.834 ns, TNS -490.994 ns, 510 ends 0 ns or more FAIL`` (func, slow)
   * - the same netlist
     - ``... scripts/check_flat latency $S/flat_late_core1``
     - ``insertion_delay 4.700 ns (4.935 derated) 3.0 ns or less FAIL``
   * - four delay cells after the control clock's mux
     - ``FLAT_TOP_NETLIST=$S/top_late_ctl.v scripts/check_flat offset $S/flat_late_ctl``
     - ``offset +2.131 ns, ctl_clk less core_clk 0.289 ns or less either way FAIL`` (slow)
   * - the all-WFI window moved into the middle of the full-load window, in copies of both
       workload logs
     - ``scripts/check_idle_power $S/idle_busy/rtl.log $S/idle_busy/netlist.log $P/windows.vcd
       $S/idle_busy/idle``
     - ``idle_ratio 101.0% (41.000 of 40.600 mW) 15% or less FAIL``
   * - the same logs
     - ``scripts/check_power ...`` on the same inputs
     - ``idle_ratio 101.1% (41.016 of 40.588 mW) 15% or less FAIL``
   * - the 28 spare inverters left out of top A's final layout
     - ``python3 scripts/spare_map.py $S/top_a_no_spare_inv.def --max-reach 300 --column-reach
       220``
     - ``spare map: ERROR: column 0,0,280.8,2177.28: no spare of kind inv``

Before the change the floorplan check judged top A of run ``t4`` by the partition's rules: no
aspect bar, utilisation only reported, no east strip rule, and 77 of 297 pins misplaced because
every pin was wanted on the west edge.

Not run yet
-----------

The tops' full sign-off runs with ``--record`` had not been written when these runs ended, so
``make check-release-1.4`` judged the tops only from their partial sign-off runs (``checks14-6``).
It must run again on the outputs that the release records. An earlier run of the whole target on
stand-ins (``checks14-4``: ``checks14-3``'s netlists and estimated wires in place of the sign-off
folders, 27 minutes on one CPU) failed, as it should, where the top's sign-off port budgets and
the spares were missing. The power check's bars against release 1.2 do not apply to two cores, so
the derivative's full load is printed and not barred. The Makefile does not include
``scripts/release_1_4.mk`` yet, so the 1.4 targets ran with ``make --eval 'include
scripts/release_1_4.mk'``.
