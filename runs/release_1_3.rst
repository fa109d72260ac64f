Release 1.3
===========

Release 1.3 of Crewkerne is commit ``6d6e9e0`` with the figures that run ``signoff-7`` recorded
(``runs/signoff.csv``), which commit ``8334ded`` records (``git checkout 8334ded``). It lowers the
power of both revisions at release 1.2's function, cycles, outlines and pins: fetch reads no
instruction word that is already on the instruction macros' outputs, each execute copy isolates its
multiplier's operands, and the SRAM wrappers read only on an access (``rtl_1_3/``; the Crewkerne
specification, section Release 1.3). All four levels were laid out again from the 1.3 RTL on release
1.2's floorplans and carry release 1.2's spares. The working runs that shaped the 1.3 layouts are in
``layout_1_3.rst`` and ``top_clock_tree_1_3.rst``, and the baseline of release 1.2's power in
``power_1_2.rst``.

Release 1.3's first closing run, ``signoff-6`` at commit ``ff9d6aa``, signed off all four levels,
but two own checks failed on its layouts: revision B's idle standard-cell power (3.097 mW against
2.496 mW) and both tops' scan balance (chains 151 to 153 flops). Commit ``6d6e9e0`` builds both
tops with a clock root of the divider's own, a clock branch for each channel and an exact scan
split, and gives revision B's bus outputs a hold delay only where the flow's timing finds it
needed, which on this layout is nowhere (``top_clock_tree_1_3.rst``). The partitions are unchanged:
their final DEFs equal ``signoff-6``'s.

Runs
----

Run ``signoff-7`` was made from a clean clone of ``6d6e9e0`` in ``/work/sorun7``, beside the
locked files, with ``build/`` a link to an empty folder, by ``make signoff PD_THREADS=8``. It built
release 1.2's partitions (and so release 1.0's and 1.1's), then the 1.3 partitions on CPUs 0 to 7
beside the older releases' tops on 8 to 14, then the 1.3 tops (27 minutes in all), and signed off
the four 1.3 levels with ``--record``, revision A on CPUs 0 to 6 beside revision B on 7 to 13:

.. code-block:: text

   SIGNOFF PASS crew_core_1_3: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_1_3: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_core_1_3: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_b_1_3: 31 passed; not applicable: rebuilt, faults, record

It then ran the own checks of both revisions on the 1.3 layouts (``make check-release-1.3``), all of
which passed, and wrote the 1.3 hand-off views (``make handoff-1.3``: the four levels' views, their
plain constraints, 24 SDC files each read back and checked, and the spare maps). ``make signoff``
ended with exit status 0 after 1 hour 50 minutes. The rebuilt release 1.0, 1.1 and 1.2 final DEFs
equal the digests committed in ``layout_digests.txt`` (12 of 12).

After ``make signoff`` had finished, ``make check-power-cts-1.3`` priced each top's clock-tree stage
on the same build (section Power), and then ``signoff run --release`` ran at each 1.3 level on the
same build with the recorded figures in the clone's ``runs/signoff.csv`` (committed unchanged),
revision A's levels on CPUs 0 to 6 beside revision B's on 7 to 13:

.. code-block:: text

   SIGNOFF PASS crew_core_1_3: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS crewkerne_1_3: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS crewkerne_b_core_1_3: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS crewkerne_b_1_3: 32 passed; not applicable: rebuilt, faults

The lock check passed at every level, and the record check found each run's figures within its 2% of
``runs/signoff.csv`` (24 or 25 items a level). Release 1.3 is named by the commit that records this
run, ``8334ded``, which the commit after it entered in the release table of the runs' README.

Slack
-----

Sign-off's slack of each level (ns), against ``signoff-6``'s:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, slow
     - Hold, worse corner
     - ``signoff-6``, setup and hold
   * - ``crew_core_1_3``
     - +0.198
     - +0.140
     - +0.198, +0.140
   * - ``crewkerne_1_3``
     - +0.453
     - +0.071
     - +0.618, +0.095
   * - ``crewkerne_b_core_1_3``
     - +0.028
     - +0.122
     - +0.028, +0.122
   * - ``crewkerne_b_1_3``
     - +0.618
     - +0.100
     - +0.426, +0.124

The partitions' spare stage repaired nothing: revision A's partition read +0.197 ns and revision
B's +0.028 ns by sign-off's extraction after the spares, above the 0.020 ns margin.

Revision B's bus outputs carry no hold delay in this run. Sign-off's worst slack at those outputs
(``axi_*`` and ``ahb_*``), against their budgets:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - ``func``, slow
     - +2.250 ns (``ahb_htrans[0]``)
     - +0.521 ns (``axi_rdata[26]``)
   * - ``func``, fast
     - +3.224 ns
     - +0.179 ns (``axi_rdata[26]``)
   * - ``shift``, fast
     - +29.280 ns
     - +0.185 ns (``axi_rdata[26]``)

In ``signoff-6``, with a delay cell on every bus output, the functional setup slack at the slow
corner was +2.124 ns. The flat check reads shift hold at the fast corner from the late arrival at
the budget's reference latch, and found +0.12 ns at ``axi_rdata[26]`` and ``axi_rdata[28]``
(``top_latch_clock.rst``).

Worst paths
-----------

The worst setup and hold path of each level, from sign-off's timing of every mode and corner:

.. code-block:: text

   crew_core_1_3          setup  +0.1977 ns  func slow   u_exec_b/wb_product[25]$_DFFE_PP_
                                                         -> u_exec_b/mem_sub_carry[40]$_DFFE_PP_/D
                          hold   +0.1404 ns  func fast   u_ckpt.fifo_data[85]$_DFFE_PP_
                                                         -> u_ckpt.fifo_data[38]$_DFFE_PP_/SCD
   crewkerne_1_3          setup  +0.4530 ns  func slow   ahb_hready -> u_bus_error.address[11]$_DFFE_PP0P_/D
                          hold   +0.0705 ns  shift fast  u_wake.count[0]$_DFF_PP0_
                                                         -> u_wake.u_tick_sync.meta$_DFF_P_/D
   crewkerne_b_core_1_3   setup  +0.0283 ns  func slow   ex_op[2]$_DFFE_PP_ -> u_imem_check.u_macro/A_ADDR[5]
                          hold   +0.1221 ns  func fast   ld_data[51] -> u_load_port.write_data[51]$_DFF_P_/D
   crewkerne_b_1_3        setup  +0.6177 ns  func slow   u_core0/bus_addr[6] -> u_bus_error.address[7]$_DFFE_PP0P_/D
                          hold   +0.1003 ns  shift fast  g_port[1].u_local.bus_rdata[3]$_DFFE_PP0P_
                                                         -> u_core1/bus_rdata[3]

Revision A's partition's worst setup path is the bypass from the MEM/WB product into the multiplier's
sub-products through the isolation gate. Revision B's runs from the decoded operation into the
instruction check-bit macro's address. Revision A's top now holds by 0.071 ns in shift mode from the
wake counter into the tick synchroniser, where both flops sit on the register root's tree.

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
     - 8,820
     - 80.7%
   * - ``crewkerne_b_core_1_3``
     - 35,235
     - 34,205
     - 42,454
     - 93.4%
   * - ``crewkerne_b_1_3``
     - 5,271
     - 4,939 (107,554 over all levels)
     - 8,979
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
     - 238.2 um
     - 159.3 um
     - 300 um, 220 um
   * - ``crewkerne_b_core_1_3``
     - 142.9 um
     -
     - 150 um
   * - ``crewkerne_b_1_3``
     - 215.3 um
     - 165.9 um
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
     - 19.176
     - 0.526
     - 19.583
     - 19.072
     - 0.528
   * - Combinational
     - 20.530
     - 15.142
     - 0.083
     - 20.524
     - 15.223
     - 0.087
   * - Clock
     - 22.935
     - 21.513
     - 1.548
     - 21.797
     - 22.512
     - 1.569
   * - Standard cells
     - 63.290
     - 55.831
     - 2.157
     - 61.904
     - 56.807
     - 2.183
   * - SRAMs
     - 50.768
     - 35.047
     - 0.004
     - 50.776
     - 35.043
     - 0.004
   * - Total
     - 114.057
     - 90.878
     - 2.161
     - 112.680
     - 91.850
     - 2.187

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
the three cores), against 28,355 in release 1.2, and on none in the idle window. The power check's
verdicts:

.. code-block:: text

   revision A
   full_load                90.878 mW (79.7% of 1.2)             <= 102.651 mW (90% of 114.057) pass
   idle_cells               2.157 mW                             <= 2.904 mW (1.2)          pass
   idle_ratio               3.9% (2.157 of 55.831 mW)            15% or less                pass
   POWER PASS: 5 items on func at typ
   revision B
   full_load                91.850 mW (81.5% of 1.2)             <= 101.412 mW (90% of 112.680) pass
   idle_cells               2.183 mW                             <= 2.496 mW (1.2)          pass
   idle_ratio               3.8% (2.183 of 56.807 mW)            15% or less                pass
   POWER PASS: 5 items on func at typ

Each change's saving over the full-load window, from the units that it touches (revision A, B in
parentheses): the fetch skip 15.46 mW (15.47) on the instruction macros, the multiplier isolation
5.08 mW (4.86) on both copies' EX multiplier logic, the SRAM read enable 0.26 mW (0.26) on the data
and checkpoint macros. The partitions and their activity are those of ``signoff-6``, so these units
read the same. The tops' clock trees account for the change from ``signoff-6``, by unit in both
windows (the tree runs in both):

.. list-table:: Top clock tree by unit (mW, same in both windows)
   :header-rows: 1

   * - Unit
     - A, ``signoff-6``
     - A, ``signoff-7``
     - B, ``signoff-6``
     - B, ``signoff-7``
   * - Uncore clock tree, shared
     - 0.761
     - 0.465
     - 1.120
     - 0.542
   * - Clock trunk
     - 0.255
     - 0.249
     - 0.257
     - 0.252
   * - Idle cells, whole design
     - 2.503
     - 2.157
     - 3.097
     - 2.183

Each top's clock-tree stage, priced by the same check on the stage's netlist with the placement's
estimate of its wires (``make check-power-cts-1.3``, an estimate before routing), read idle cells
of 2.203 mW (A) and 2.198 mW (B). The same pricing of ``signoff-6``'s revision B tree read 3.108 mW
(``top_clock_tree_1_3.rst``).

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
     - +0.197 ns, +0.071 ns (shift fast)
     - +0.028 ns, +0.100 ns (func and shift fast)
   * - Insertion delay, slow corner
     - 2.322 ns
     - 2.365 ns
   * - Control clock offset, slow, typical, fast
     - -0.081, -0.039, -0.025 ns
     - -0.026, -0.006, +0.002 ns
   * - Idle check, idle against full load
     - 3.9% (2.159 of 55.800 mW)
     - 3.8% (2.185 of 56.800 mW)
   * - Power check
     - pass
     - pass
   * - Floorplan, partition (final layout)
     - pass (17 items), chains 528 to 529 flops
     - pass (17 items), the same
   * - Floorplan, top (placed layout)
     - pass (22 items), chains 151 to 152 flops
     - pass (20 items), chains 151 to 152 flops
   * - Pins of revision B against revision A, final
     -
     - pass
   * - Spare maps
     - pass
     - pass
   * - Layout digests of releases 1.0 to 1.2
     - 12 of 12 equal
     -

The stitch log of revision A's top, whose chains revision B's top takes over with its netlist:

.. code-block:: text

   scan stitch: chain 0, 152 flops of this level, 5 lockup latches
   ...
   scan stitch: chain 6, 152 flops of this level, 5 lockup latches
   scan stitch: chain 7, 151 flops of this level, 5 lockup latches

and revision B's hold step on its bus outputs:

.. code-block:: text

   port hold: 0 of 111 outputs under the margin, worst hold slack +0.139 ns
   port hold: 0 output buffers made sg13g2_dlygate4sd1_1

Layout digests
--------------

SHA-256 of each 1.3 level's final DEF from run ``signoff-7``'s build (equal to the working build's
of run ``work14-2``; the partitions' equal ``signoff-6``'s):

.. code-block:: text

   1.3 crew_core         bc92f340d8eb82aeb3a3d9dc512ce4d4ad88d7531e95e77d812b8c79b8168c0e
   1.3 crewkerne         f4ad4f79ebf52db18ded80871b5ec6e3e38e6cd817886c75e358390c6cd95abd
   1.3 crewkerne_b_core  1762fc1c65453b4620f29cb80622166b1b866ee0b5188aff448106acc405d26c
   1.3 crewkerne_b       545164b27df2c7b6cb4690b3ed3c6ecac23985dba6813e2668fc5ca9c2f6a709

They stand in ``layout_digests.txt`` as comment lines, because the digest check of this commit reads
releases 1.0 to 1.2 from the main build and not the 1.3 build. A later release's check can read
them once it knows the 1.3 build's folders.

Whole scan chains
-----------------

This release's checks judged each level's own chain segments. Measured afterwards on the final
netlists of its layouts, rebuilt to their digests in the repository's build, by the scan shift
simulation (``make measure-whole-chains``), the whole chains from ``scan_in[k]`` through the top's
segment and chain k of each partition to ``scan_out[k]`` are 1,739, 1,739, 1,739, 1,739, 1,736, 1,736, 1,736 and 1,735 flops in both
revisions, four flops apart, where release 1.4 judges one. Every chain shifted without a wrong
bit. The release is not rebuilt for this.

What was not run or stays open
------------------------------

* The top's mutants are 26 of 30 (release 1.2: 27), because one mutant in unchanged RTL was left
  undecided by its proof (``rtl_1_3.rst``).
* The locked bench does not catch a fetch that skips the read after a write (``rtl_1_3.rst``).
* A spare flop that an ECO stitches into a chain lengthens it past the balance of one flop.
* No run tests that no timer interrupt is raised during a wake reset.
* Sign-off counts a port budget's hold from the early arrival at its reference pin, where the
  flat check counts from the late one (``top_latch_clock.rst``). The flat check passes with the
  stricter reading.
* Release 1.2's trial levels were not built or signed off again in this run.

