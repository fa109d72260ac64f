Power of release 1.2
====================

Release 1.3 must lower the full-load power of each revision (standard cells and SRAMs) by at least
10% against release 1.2, keep the idle standard-cell power at or below release 1.2's, and keep idle
against full load at 15% or less (Crewkerne specification, section Release 1.3: power recovery).
This record gives release 1.2's power by group, SRAM and unit in both windows of the workload, the
baselines that the power check bars, and the saving that each planned change can be expected to
give.

Every figure here comes from release 1.2's sign-off outputs of run ``signoff-5`` (commit
``151e34c``): the final netlists and typical-corner parasitics of ``crew_core_1_2``,
``crewkerne_1_2``, ``crewkerne_b_core_1_2`` and ``crewkerne_b_1_2``. The RTL, testbench, test
programs, constraints and the idle check's pieces used here are unchanged since ``151e34c``.

Runs
----

``make check-power-1.2`` links each revision's 1.2 outputs under the names that the checks read and
runs ``make check-power`` on them with release 1.1's RTL, which is release 1.2's. That target runs
the idle check first (the workload on the RTL for its windows, then on the final netlists with the
design dumped inside them), and the power check then prices the same dump:

.. code-block:: text

   taskset -c 11-14 make check-power-1.2 CHECK_SIGNOFF=<signoff-5 build>/signoff CHECKS_BUILD=<build>
   taskset -c 11-14 make check-power -o check-idle-power CHECK_SIGNOFF=<build>/power_1_2/revision_a/signoff \
     CHECKS_BUILD=<build>/power_1_2/revision_a
   CHECK_REVISION=revision_b taskset -c 11-14 make check-power -o check-idle-power \
     CHECK_SIGNOFF=<build>/power_1_2/revision_b/signoff CHECKS_BUILD=<build>/power_1_2/revision_b

The first command made both revisions' workload runs and dumps, and the idle check passed on both
with the figures of the release 1.2 record (revision A 63.200 and 2.906 mW, B 61.900 and 2.498 mW).
Its power check pass ran an earlier state of the check, which priced the SRAMs by the timer alone,
and is not used. The other two commands ran the power check alone on those dumps:

.. list-table:: Runs of the power check on the 1.2 layouts
   :header-rows: 1

   * - Run
     - Check
     - Result
   * - ``power-1``
     - the check of commit ``98256ae`` before its baselines were written and before its unit
       table took the SRAMs by their edges
     - printed every figure, then stopped on the missing baseline; its full-load and idle
       figures became the baselines
   * - ``power-2``
     - ``98256ae``
     - full-load bar failed in both revisions, as it must; idle bar failed in revision B, whose
       2.496023 mW exceeded its own baseline as written (2.496 mW)
   * - ``power-3``
     - ``dc2572e``, which judges the bars at the microwatt of the figures
     - full-load bar failed in both revisions, the other bars passed (below)

The three runs of each revision give the same figures to the last printed digit.

Method
------

The check uses the idle check's windows (full load 66,682 to 143,341 ns, 9,773 core cycles, and all
WFI 144,554 to 160,242 ns), cuts them from the dump with ``scripts/vcd_window.py``, and reads both
levels flat with ``scripts/flat_load.tcl`` at the typical corner, with every pin annotated from the
dump (100.0% in both windows). Cells are grouped as the timer groups them, and the check stops when
the cells' own figures do not add up to the timer's groups.

The timer prices an SRAM's clock pin from the share of time that each enable is high, as if
``A_MEN``, ``A_WEN`` and ``A_REN`` were independent. The wrapper drives ``A_REN`` from ``!write``,
so they are not, and the timer's figure is 2.5 mW below the edge count's over the full-load window.
Driving ``A_REN`` from the access (change c) would make them even less independent. Worked by
hand from run power-1's edge counts, taken as each enable's share of the time, that model prices
release 1.2's clock energy at 47.7 mW and that of change c at 36.8 mW, a saving of 10.8 mW that
does not exist. ``scripts/imem_reads.py`` therefore
reads every macro's clock, enables and address from the dump, judges each edge on the enables as
they stood before it, and prices it with the energy that the kit's typical Liberty gives for that
state. The check takes each macro's output switching and leakage from the timer and its clock
energy from the edges, and prints the timer's figure beside it. The address and data pins'
internal energy (0.01 pJ a change) is left out.

``scripts/power_units.py`` shares the cells out over the units. Registers and macros take their
unit from their names (``u_fetch.``, ``u_exec_a/``, ``ex_`` for the decode stage's outputs,
``mem_`` and ``wb_`` for the later stages). The flat netlist names most logic by number alone, so
logic takes the unit of the registers that its outputs reach, and clock buffers and gates the unit
of the registers that they clock. Logic that reaches registers of several units keeps the unit of
its hierarchical name where it has one (the execute copies) and is otherwise counted as shared. The
multiplier of each execute copy is split into its EX part (the logic that reaches only the
sub-product registers ``mem_sub_sum``, ``mem_sub_carry`` and ``mem_mul``) and its MEM part (the
logic that reaches only ``wb_product``).

Power by group
--------------

.. list-table:: Power by group (mW, run power-1, typical corner)
   :header-rows: 1

   * - Group
     - A, full load
     - A, idle
     - B, full load
     - B, idle
   * - Sequential
     - 19.825
     - 0.534
     - 19.583
     - 0.534
   * - Combinational
     - 20.530
     - 0.082
     - 20.524
     - 0.084
   * - Clock
     - 22.935
     - 2.288
     - 21.797
     - 1.878
   * - Standard cells
     - 63.290
     - 2.904
     - 61.904
     - 2.496
   * - SRAMs, by their edges
     - 50.768
     - 0.004
     - 50.776
     - 0.004
   * - SRAMs, timer
     - 48.305
     - 0.015
     - 48.313
     - 0.015
   * - Total (cells and SRAMs by edges)
     - 114.057
     - 2.908
     - 112.680
     - 2.500

Idle against full load is 4.6% in revision A and 4.0% in B. The idle check prints 63.200 and
2.906 mW for revision A, because it adds the timer's groups at three significant digits; the
power check reads them at six. In the idle window no SRAM sees a clock edge, and the SRAMs draw
0.004 mW by their edges (output switching and leakage; the timer gives 0.015 mW).

.. list-table:: SRAMs over the three cores, by their edges (mW, run power-1)
   :header-rows: 1

   * - Macro role
     - A, full load
     - A, timer
     - B, full load
     - B, timer
   * - Instruction data 512x64
     - 25.514
     - 25.516
     - 25.520
     - 25.522
   * - Instruction check 512x16
     - 7.248
     - 7.251
     - 7.250
     - 7.253
   * - Data memory data 512x64
     - 8.976
     - 8.170
     - 8.977
     - 8.170
   * - Data check 512x16
     - 2.637
     - 2.328
     - 2.637
     - 2.327
   * - Checkpoint 256x64
     - 6.392
     - 5.041
     - 6.392
     - 5.041

Each role's idle figure is 0.001 mW or less. The instruction memory and its check bits take 32.8 mW,
29% of the full-load power and 65% of the SRAMs'.

SRAM clock edges
----------------

Both revisions run the same cycles, and their edge counts are equal. Over the full-load window each
macro sees 9,773 edges:

.. list-table:: Clock edges of each core's macros in the full-load window (run power-1, both revisions)
   :header-rows: 1

   * - Macro
     - Core
     - Reads
     - Reads of the word read before
     - Writes
     - Not enabled, read enable high
   * - Instruction data and check
     - ``u_core0``
     - 9,433
     - 4,451
     - 0
     - 340
   * - Instruction data and check
     - ``u_core1``
     - 9,461
     - 4,467
     - 0
     - 312
   * - Instruction data and check
     - ``u_core2``
     - 9,461
     - 4,470
     - 0
     - 312
   * - Data memory and check
     - each core
     - 1,959 to 1,975
     - 1,543 to 1,558
     - 1,136 to 1,148
     - 6,650 to 6,678
   * - Checkpoint
     - each core
     - 0
     - 0
     - 2,532 to 2,543
     - 7,230 to 7,241

The instruction memory is read on 28,355 edges in the full-load window and on none in the all-WFI
window. No edge had an unknown enable. The checkpoint memory is written on a quarter of the cycles
(undo-log entries and checkpoints) and never read.

Power by unit
-------------

.. list-table:: Power by unit over the three cores (mW, run power-3, SRAMs by their edges)
   :header-rows: 1

   * - Unit
     - A, full load, cells
     - A, full load, SRAMs
     - A, idle
     - B, full load, cells
     - B, full load, SRAMs
     - B, idle
   * - Fetch
     - 3.200
     - 32.762
     - 0.007
     - 3.175
     - 32.770
     - 0.007
   * - Load and store
     - 1.856
     - 11.613
     - 0.008
     - 1.686
     - 11.614
     - 0.008
   * - Checkpoint
     - 3.799
     - 6.392
     - 0.008
     - 3.701
     - 6.392
     - 0.008
   * - Core clock tree, shared
     - 8.755
     - 0.000
     - 0.007
     - 8.457
     - 0.000
     - 0.007
   * - Execute A
     - 6.464
     - 0.000
     - 0.011
     - 5.640
     - 0.000
     - 0.010
   * - Execute B
     - 6.080
     - 0.000
     - 0.010
     - 5.424
     - 0.000
     - 0.009
   * - Register file
     - 5.647
     - 0.000
     - 0.017
     - 5.696
     - 0.000
     - 0.017
   * - Decode
     - 4.919
     - 0.000
     - 0.005
     - 4.701
     - 0.000
     - 0.005
   * - Commit and MEM, WB stages
     - 4.502
     - 0.000
     - 0.005
     - 4.424
     - 0.000
     - 0.005
   * - Execute A multiplier, EX
     - 4.058
     - 0.000
     - 0.010
     - 3.972
     - 0.000
     - 0.010
   * - Execute B multiplier, EX
     - 3.935
     - 0.000
     - 0.010
     - 3.895
     - 0.000
     - 0.010
   * - Several units
     - 3.124
     - 0.000
     - 0.017
     - 4.821
     - 0.000
     - 0.019
   * - Load port
     - 1.154
     - 0.000
     - 0.002
     - 1.008
     - 0.000
     - 0.002
   * - CSRs
     - 1.035
     - 0.000
     - 0.003
     - 1.031
     - 0.000
     - 0.003
   * - Uncore clock tree, shared
     - 1.018
     - 0.000
     - 1.018
     - 0.783
     - 0.000
     - 0.783
   * - Core control
     - 0.970
     - 0.000
     - 0.455
     - 0.797
     - 0.000
     - 0.282
   * - Bus port
     - 0.656
     - 0.000
     - 0.002
     - 0.580
     - 0.000
     - 0.002
   * - Stimulation stream
     - 0.288
     - 0.000
     - 0.289
     - 0.339
     - 0.000
     - 0.341
   * - Configuration registers
     - 0.266
     - 0.000
     - 0.267
     - 0.206
     - 0.000
     - 0.207
   * - Clock trunk
     - 0.262
     - 0.000
     - 0.262
     - 0.259
     - 0.000
     - 0.259
   * - Execute B multiplier, MEM
     - 0.211
     - 0.000
     - 0.003
     - 0.209
     - 0.000
     - 0.003
   * - Fault injection
     - 0.205
     - 0.000
     - 0.000
     - 0.200
     - 0.000
     - 0.000
   * - Execute A multiplier, MEM
     - 0.204
     - 0.000
     - 0.002
     - 0.204
     - 0.000
     - 0.002
   * - Wake timer
     - 0.199
     - 0.000
     - 0.019
     - 0.213
     - 0.000
     - 0.030
   * - Scan
     - 0.176
     - 0.000
     - 0.168
     - 0.128
     - 0.000
     - 0.121
   * - Monitor
     - 0.079
     - 0.000
     - 0.080
     - 0.104
     - 0.000
     - 0.105
   * - Interrupts
     - 0.063
     - 0.000
     - 0.063
     - 0.062
     - 0.000
     - 0.062
   * - Resets and clocks
     - 0.062
     - 0.000
     - 0.061
     - 0.078
     - 0.000
     - 0.077
   * - Core bus ports
     - 0.059
     - 0.000
     - 0.061
     - 0.064
     - 0.000
     - 0.066
   * - AHB-Lite master
     - 0.024
     - 0.000
     - 0.024
     - 0.024
     - 0.000
     - 0.024
   * - Unattributed
     - 0.011
     - 0.000
     - 0.001
     - 0.010
     - 0.000
     - 0.001
   * - Bus error
     - 0.005
     - 0.000
     - 0.005
     - 0.005
     - 0.000
     - 0.005
   * - Ports
     - 0.004
     - 0.000
     - 0.004
     - 0.006
     - 0.000
     - 0.006
   * - Cores
     - 0.001
     - 0.000
     - 0.002
     - 0.002
     - 0.000
     - 0.002
   * - Spares, ties and diodes
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - AXI4-Lite slave
     - 0.000
     - 0.000
     - 0.001
     - 0.000
     - 0.000
     - 0.001
   * - Total
     - 63.290
     - 50.768
     - 2.908
     - 61.904
     - 50.776
     - 2.500

In revision A, 68.1 mW of the full-load window is attributed by name (registers and macros), 13.8
mW of logic by its fan-out to one unit and 12.9 mW of clock cells by theirs. Shared are 10.0 mW of
clock cells (each partition's tree below its root gate where it feeds several units, 8.8 mW, the
uncore's shared tree and the trunk) and 3.1 mW of logic that reaches
registers of several units (6.7 mW together with the execute copies' shared logic, which keeps its
copy). 0.011 mW of logic reaches no register and stays unattributed. Revision B's partition has
4.8 mW of shared logic and 2.0 mW of execute logic shared inside its copies.

Candidates for release 1.3
--------------------------

The breakdown confirms the fetch and the multiplier as the two causes that matter, finds the SRAM
read enable, the enable flops and the sizing small, and shows that none of the changes touches the
idle window, which is 79% clock in revision A (the uncore's shared tree 1.02 mW, the partitions'
ungated branches to their wake and control registers 0.41 mW, the trunk 0.26 mW, the stimulation
FIFO's clock cells 0.25 mW).

.. list-table:: Expected saving over the full-load window (revision A; B within 1%), worked from run power-3's tables and the kit's Liberty
   :header-rows: 1

   * - Change
     - What the breakdown shows
     - Expected saving
   * - (a) Fetch reads no word that is already on the instruction macros' outputs
     - 13,388 of 28,355 reads (47%) are of the word read before; a read of both macros costs
       88.46 pJ, and an edge without the read 0.66 pJ
     - at most 15.3 mW (13.4%), 15.4 mW with (c)
   * - (b) Operand isolation before each copy's sub-products
     - EX multiplier logic 3.24 and 3.10 mW in the two copies, switching on every instruction; 2 of
       the loop's 21 instructions multiply
     - about 5.5 mW, less the isolation gates' own power
   * - (c) ``A_REN`` driven by enable and not write
     - 63,615 edges with the macro disabled and ``A_REN`` high, at 0.31 to 0.35 pJ each
     - 0.27 mW, 0.38 mW with (a)
   * - (d) Enable flops under the gating threshold
     - 318 enable flops behind the root gate only (0.92 mW, 0.60 mW of them in the checkpoint unit)
       and 66 with no gate at all (0.18 mW)
     - at most 1.1 mW, less the new gates
   * - (e) Cells sized up beyond what timing needs
     - drive-2 and larger cells 2.7 mW, repair buffers 5.9 mW
     - about 1.4 mW (half their power) if every one had the slack to go to drive 1

The 10% bar asks for 11.4 mW in revision A and 11.3 mW in B. Change (a) alone reaches it if at
least three quarters of its same-word reads are skipped. The count also takes in reads made after a
redirect to the word already on the outputs, which release 1.3's fetch makes again, so 15.3 mW is
its upper bound.
Change (b) is confirmed: the sub-product logic, not its registers, carries the power, and the MEM
part of each multiplier draws 0.2 mW, as expected, since ``mem_sub_*`` already load only on
multiplies. Change
(c) saves little, as expected, and the timer alone would have credited it with about 10.8 mW (see
Method). Changes (d) and (e) are small against the bar and can be dropped unless (a) and (b) fall
short.

The idle bar has no margin: release 1.3 must not add clocked cells to the ungated trees, and a
rebuilt tree must not be stronger than release 1.2's. The idle figure comes almost wholly from the
uncore and the trunk, which the planned changes leave alone.

The check seen to fail
----------------------

Run ``power-3`` ran the committed check on the 1.2 layouts, as the second and third commands
above. It fails on the full-load bar in both revisions and passes the other bars:

.. code-block:: text

   power: release 1.2 baseline of revision_a: full load 114.057 mW (cells and SRAMs), idle 2.904 mW (cells), from run power-1 on the 1.2 sign-off outputs of run signoff-5
     item                     figure                               target                     verdict
     activity_full            100.0% of pins from the dump         95% or more                pass
     activity_idle            100.0% of pins from the dump         95% or more                pass
     full_load                114.057 mW (100.0% of 1.2)           <= 102.651 mW (90% of 114.057) FAIL
     idle_cells               2.904 mW                             <= 2.904 mW (1.2)          pass
     idle_ratio               4.6% (2.904 of 63.290 mW)            15% or less                pass
   POWER FAIL: 1 of 5 items missed on func at typ

   power: release 1.2 baseline of revision_b: full load 112.680 mW (cells and SRAMs), idle 2.496 mW (cells), from run power-1 on the 1.2 sign-off outputs of run signoff-5
     item                     figure                               target                     verdict
     activity_full            100.0% of pins from the dump         95% or more                pass
     activity_idle            100.0% of pins from the dump         95% or more                pass
     full_load                112.680 mW (100.0% of 1.2)           <= 101.412 mW (90% of 112.680) FAIL
     idle_cells               2.496 mW                             <= 2.496 mW (1.2)          pass
     idle_ratio               4.0% (2.496 of 61.904 mW)            15% or less                pass
   POWER FAIL: 1 of 5 items missed on func at typ

What was not checked
--------------------

Change (e)'s figure rests on drive strength alone: the cells' setup slack at sign-off's slow corner
was not read, so the share that timing allows is unknown. Change (b)'s figure takes the multiply
share from the test program, not from the dump. The edge pricing leaves out the SRAM address and
data pins' internal energy, and the timer's SRAM figure, printed beside it, shows the two agree
within 0.01 mW on the instruction memory, whose enables hardly change. Every figure is at the
typical corner, where the specification measures power, from one workload run of each revision.

The unit rows follow the naming rules of ``scripts/power_units.py``. Decode holds the ID/EX
registers (``ex_*``) and the hazard logic, and the row of commit and the MEM and WB stages holds the
core's later pipeline registers with the commit unit. Clock cells and logic that feed several units
stay in their shared rows and are not split.
