Release 1.3
===========

Release 1.3 of Crewkerne is commit ``ff9d6aa`` with the figures that run ``signoff-6`` recorded
(``runs/signoff.csv``). It lowers the power of both revisions at release 1.2's function, cycles,
outlines and pins: fetch reads no instruction word that is already on the instruction macros'
outputs, each execute copy isolates its multiplier's operands, and the SRAM wrappers read only on
an access (``rtl_1_3/``; the Crewkerne specification, section Release 1.3). All four levels were
laid out again from the 1.3 RTL on release 1.2's floorplans and carry release 1.2's spares. The
working runs that shaped the 1.3 layouts are in ``layout_1_3.rst``, and the baseline of release
1.2's power in ``power_1_2.rst``.

Runs
----

Run ``signoff-6`` was made from a clean clone of ``ff9d6aa`` in ``/work/sorun6``, beside the
locked files, with ``build/`` a link to an empty folder, by ``make signoff PD_THREADS=8``. It built
release 1.2's partitions (and so release 1.0's and 1.1's), then the 1.3 partitions on CPUs 0 to 7
beside the older releases' tops on 8 to 14, then the 1.3 tops (28 minutes in all), and signed off
the four 1.3 levels with ``--record``, revision A on CPUs 0 to 6 beside revision B on 7 to 13:

.. code-block:: text

   SIGNOFF PASS crew_core_1_3: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_1_3: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_core_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_b_1_3: 31 passed; not applicable: rebuilt, faults, record

It then ran the own checks of both revisions on the 1.3 layouts (``make check-release-1.3``) and
wrote the 1.3 hand-off views (``make handoff-1.3``). Every own check passed but two, listed
below: revision B's idle standard-cell power misses the power check's bar, and both tops' scan
chains differ in length by two flops where the floorplan check allows one. ``make signoff`` therefore
ended with an error from ``check-release-1.3``, after which ``make handoff-1.3`` wrote the four
levels' views, their plain constraints (24 SDC files, each read back and checked) and spare maps.

The rebuilt release 1.0, 1.1 and 1.2 final DEFs equal the digests committed in
``layout_digests.txt`` (12 of 12, the layout digests check below).

With the recorded figures in the clone's ``runs/signoff.csv`` (committed unchanged as ``2d89f04``),
``signoff run --release`` ran at each 1.3 level on the same build, from the clone beside the locked
limits, revision A's levels on CPUs 0 to 4 beside revision B's on 5 to 9, while the own checks ran:

.. code-block:: text

   SIGNOFF PASS crew_core_1_3: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS crewkerne_1_3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS crewkerne_b_core_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS crewkerne_b_1_3: 32 passed; not applicable: rebuilt, faults

The lock check passed at every level, and the record check found each run's figures within its 2%
of ``runs/signoff.csv``. Two own checks fail, so release 1.3 is not tagged.

Slack
-----

Sign-off's slack of each level (ns):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, worse corner
     - Release 1.2, setup and hold
   * - ``crew_core_1_3``
     - +0.198
     - +0.140
     - +0.031, +0.140
   * - ``crewkerne_1_3``
     - +0.618
     - +0.095
     - +0.592, +0.102
   * - ``crewkerne_b_core_1_3``
     - +0.028
     - +0.122
     - +0.011, +0.139
   * - ``crewkerne_b_1_3``
     - +0.426
     - +0.124
     - +0.371, +0.109

The partitions' spare stage repaired nothing: revision A's partition read +0.197 ns and revision
B's +0.028 ns by sign-off's extraction after the spares, above the 0.020 ns margin.

Worst paths
-----------

The worst setup and hold path of each level, from sign-off's timing of every mode and corner:

.. code-block:: text

   crew_core_1_3          setup  +0.1977 ns  func slow   u_exec_b/wb_product[25]$_DFFE_PP_
                                                         -> u_exec_b/mem_sub_carry[40]$_DFFE_PP_/D
                          hold   +0.1404 ns  func fast   u_ckpt.fifo_data[85]$_DFFE_PP_
                                                         -> u_ckpt.fifo_data[38]$_DFFE_PP_/SCD
   crewkerne_1_3          setup  +0.6177 ns  func slow   ahb_hready -> u_bus_error.address[5]$_DFFE_PP0P_/D
                          hold   +0.0954 ns  shift fast  g_port[1].u_local.bus_rdata[4]$_DFFE_PP0P_
                                                         -> u_core1/bus_rdata[4]
   crewkerne_b_core_1_3   setup  +0.0283 ns  func slow   ex_op[2]$_DFFE_PP_ -> u_imem_check.u_macro/A_ADDR[5]
                          hold   +0.1221 ns  shift fast  ld_data[51] -> u_load_port.write_data[51]$_DFF_P_/D
   crewkerne_b_1_3        setup  +0.4263 ns  func slow   ahb_hready -> g_port[0].u_local.bus_rdata[23]$_DFFE_PP0P_/D
                          hold   +0.1243 ns  shift fast  u_axi.axi_rdata[28]$_DFFE_PP0P_ -> axi_rdata[28]

Revision A's partition's worst setup path is the bypass from the MEM/WB product into the multiplier's
sub-products through the new isolation gate, with 0.198 ns to spare. Revision B's runs from the
decoded operation into the instruction check-bit macro's address, where release 1.2's ran from
``ex_rs2_value``.

Cells and frozen tables
-----------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesis cells
     - Logic cells (sign-off)
     - Placed cells
     - Utilisation
   * - ``crew_core_1_3``
     - 35,235
     - 34,205
     - 42,763
     - 78.6%
   * - ``crewkerne_1_3``
     - 5,271
     - 4,939 (107,554 over all levels)
     - 8,792
     - 80.7%
   * - ``crewkerne_b_core_1_3``
     - 35,235
     - 34,205
     - 42,454
     - 93.4%
   * - ``crewkerne_b_1_3``
     - 5,271
     - 4,939 (107,554 over all levels)
     - 9,193
     - 85.0%

Each level's frozen check against its release 1.2 final layout kept ports, pins, pin order and
outline (4 of 4 items at each level). Placement is not held, since every level was laid out again.

Spare map
---------

Each level carries release 1.2's spare set on its own fill: 920 spares a partition (40 clusters)
and 391 a top (17 clusters, 11 in the uncore column). Every kind's reach by the spare map check:

.. list-table::
   :header-rows: 1

   * - Level
     - Reach, whole level
     - Reach, uncore column
     - Bars
   * - ``crew_core_1_3``
     - 148.1 um (``hold13121`` to a ``buf``)
     -
     - 150 um
   * - ``crewkerne_1_3``
     - 206.3 um
     - 168.3 um
     - 300 um, 220 um
   * - ``crewkerne_b_core_1_3``
     - 142.9 um
     -
     - 150 um
   * - ``crewkerne_b_1_3``
     - 250.1 um
     - 163.8 um
     - 300 um, 220 um

The partitions' cluster centres were drawn onto fill that holds a flop (``layout_1_3.rst``).

Power
-----

The power check (``make check-power``) prices the workload's full-load window (66,682 to 143,341
ns) and all-WFI window (144,554 to 160,242 ns) on the final netlists, flat at the typical corner,
with each SRAM clock edge priced from the activity. Release 1.2's figures are run ``power-1``'s, by
the same check on run ``signoff-5``'s layouts (``power_1_2.rst``).

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - A, 1.2, full
     - A, 1.3, full
     - A, 1.3, idle
     - B, 1.2, full
     - B, 1.3, full
     - B, 1.3, idle
   * - Sequential
     - 19.825
     - 19.178
     - 0.527
     - 19.583
     - 19.075
     - 0.531
   * - Combinational
     - 20.530
     - 15.140
     - 0.081
     - 20.524
     - 15.223
     - 0.087
   * - Clock
     - 22.935
     - 21.873
     - 1.895
     - 21.797
     - 23.435
     - 2.480
   * - Standard cells
     - 63.290
     - 56.190
     - 2.503
     - 61.904
     - 57.734
     - 3.097
   * - SRAMs
     - 50.768
     - 35.047
     - 0.004
     - 50.776
     - 35.043
     - 0.004
   * - Total
     - 114.057
     - 91.237
     - 2.506
     - 112.680
     - 92.777
     - 3.101

.. list-table:: SRAMs over the three cores, full-load window (mW)
   :header-rows: 1

   * - Macro role
     - 1.2 (A)
     - 1.3, A
     - 1.3, B
   * - Instruction data 512x64
     - 25.514
     - 13.475
     - 13.473
   * - Instruction check 512x16
     - 7.248
     - 3.827
     - 3.826
   * - Data memory data 512x64
     - 8.976
     - 8.884
     - 8.883
   * - Data check 512x16
     - 2.637
     - 2.557
     - 2.556
   * - Checkpoint 256x64
     - 6.392
     - 6.305
     - 6.305

The instruction memory was read on 14,964 edges of the full-load window (4,981, 4,993 and 4,990 by
the three cores), against 28,355 in release 1.2, and on none in the idle window. No read of the word
already on the outputs is left. The power check's verdicts:

.. code-block:: text

   revision A
   full_load                91.237 mW (80.0% of 1.2)             <= 102.651 mW (90% of 114.057) pass
   idle_cells               2.503 mW                             <= 2.904 mW (1.2)          pass
   idle_ratio               4.5% (2.503 of 56.190 mW)            15% or less                pass
   POWER PASS: 5 items on func at typ
   revision B
   full_load                92.777 mW (82.3% of 1.2)             <= 101.412 mW (90% of 112.680) pass
   idle_cells               3.097 mW                             <= 2.496 mW (1.2)          FAIL
   idle_ratio               5.4% (3.097 of 57.734 mW)            15% or less                pass
   POWER FAIL: 1 of 5 items missed on func at typ

Each change's saving over the full-load window, from the units that it touches (revision A, B in
parentheses): the fetch skip 15.46 mW (15.47) on the instruction macros, the multiplier isolation
5.08 mW (4.86) on both copies' EX multiplier logic, the SRAM read enable 0.26 mW (0.26) on the data
and checkpoint macros. The rest of the difference, and revision B's higher clock power, come from
the new layouts: revision B's 1.3 top has a deeper clock tree (``layout_1_3.rst``).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Revision A
     - Revision B
   * - Four-state reset, RTL and netlists
     - pass
     - pass (netlists)
   * - Scan shift through every chain, partition and top
     - pass
     - pass
   * - Reset pins in shift mode
     - pass
     - pass
   * - Flat timing, setup (func slow) and hold (worst)
     - +0.197 ns, +0.091 ns (func fast)
     - +0.028 ns, +0.015 ns (shift fast)
   * - Insertion delay, slow corner
     - 2.285 ns
     - 2.572 ns
   * - Control clock offset, slow, typical, fast
     - +0.047, +0.027, +0.012 ns
     - +0.041, -0.026, -0.070 ns
   * - Idle check, idle against full load
     - 4.4% (2.498 of 56.200 mW)
     - 5.4% (3.098 of 57.700 mW)
   * - Power check
     - pass
     - **fail**: idle cells 3.097 mW against 2.496 mW
   * - Floorplan, partition (final layout)
     - pass (17 items)
     - pass (17 items)
   * - Floorplan, top (placed layout)
     - **fail**: ``scan_balance``, chains 151 to 153 flops
     - **fail**: the same
   * - Pins of revision B against revision A, final
     -
     - pass
   * - Spare maps
     - pass
     - pass
   * - Layout digests of releases 1.0 to 1.2
     - 12 of 12 equal
     -

The tops' scan chains come from the project's stitching at placement, which splits each clock
domain's flops into the eight chains, south to north, with the remainders rotated. It keeps each
synchroniser's two stages together as one unit, and fills a chain until it reaches its share, so a
two-flop unit that straddles a boundary puts one flop too many on that chain and one too few on the
next. The stitch log of the 1.3 top reads chains 3 and 4 at 153 and 151 flops, where release 1.0's
top, from the same netlist and stitching, read 152 and 152:

.. code-block:: text

   scan stitch: chain 3, 153 flops of this level, 5 lockup latches
   scan stitch: chain 4, 151 flops of this level, 5 lockup latches

The stitching was not changed in this release, since releases 1.0 to 1.2 build from it.

Layout digests
--------------

SHA-256 of each 1.3 level's final DEF from run ``signoff-6``'s build (equal to the working build's):

.. code-block:: text

   1.3 crew_core         bc92f340d8eb82aeb3a3d9dc512ce4d4ad88d7531e95e77d812b8c79b8168c0e
   1.3 crewkerne         761094f448a91451e4b5d593c277d0a7854d2b74934a1748b31174df3c5862b9
   1.3 crewkerne_b_core  1762fc1c65453b4620f29cb80622166b1b866ee0b5188aff448106acc405d26c
   1.3 crewkerne_b       216dd53fbef00f4fc6e00e3868c1592f8e61367c2c362acacd1daea431dd821b

What was not run or stays open
------------------------------

* Revision B's idle standard-cell power misses its bar (3.097 mW against 2.496 mW). No attempt to
  rebuild revision B's top clock tree was made in this release.
* Both tops' scan chains are 151 to 153 flops long, one flop more spread than the floorplan check
  allows, because the stitching keeps a synchroniser's two stages on one chain and one such pair
  straddles the boundary of chains 3 and 4 on the 1.3 placement.
* The top's mutants are 26 of 30 (release 1.2: 27), because one mutant in unchanged RTL was left
  undecided by its proof (``rtl_1_3.rst``).
* The locked bench does not catch a fetch that skips the read after a write (``rtl_1_3.rst``).
* Release 1.2's trial levels were not built or signed off again in this run.
