Release 1.3 top clock trees, bus-output hold and scan balance
=============================================================

Release 1.3's first closing run (``signoff-6``, commit ``ff9d6aa``) left two own checks failing on
its layouts. Revision B's idle standard-cell power was 3.097 mW against release 1.2's 2.496 mW, and
each top's eight scan chains were 151 to 153 flops long against a bar of one flop. This record gives
the cause of each, the fix, and the figures of the working runs ``work14-1`` (clock-tree trials on
``signoff-6``'s revision B placement) and ``work14-2`` (both 1.3 tops laid out again with the fix,
signed off without ``--record`` and checked). The closing run's figures are in
``runs/release_1_3.rst``.

Revision B's top clock tree
---------------------------

The three trees, from their clock-tree logs (``4_1_cts.log``), with the flat insertion delay from
the own checks on the final layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision B, release 1.0 and 1.2
     - Revision B, 1.3 (``signoff-6``)
     - Revision A, 1.3 (``signoff-6``)
   * - Sinks of ``core_clk``
     - 1,258
     - 1,258
     - 1,258
   * - Buffers, levels
     - 367, 14
     - 530, 30
     - 429, 14
   * - Latency, slow corner, placement wires (ps)
     - 200.8 to 1,940.4
     - 656.6 to 2,429.7
     - 196.8 to 1,905.8
   * - Skew as the builder reports it, the divider included (ps)
     - 1,739.6
     - 1,773.1
     - 1,709.0
   * - Divider's clock pin: levels below the register root
     - 1 (on the root's net)
     - 6 (0.657 ns)
     - 1
   * - Top registers: most sinks at level
     - 11
     - 18
     - 12
   * - Channel branch: sinks, deepest level
     - 43, 14
     - 49, 27
     - 32, 13
   * - ``core_clk`` and ``ctl_clk`` mean at the top's registers (ns)
     - 1.875, 1.531
     - 2.400, 2.419
     - 1.812, 1.374
   * - Partition clock pin's slowest path in the view (``max_clock_tree_path``, ns)
     - 1.534 to 1.964
     - 1.573 to 2.003
     - 1.571 to 2.004
   * - Repair after the tree: buffers in, out, hold buffers
     - 186, 153, 50
     - 43, 0, 63
     - 273, 221, 48
   * - Flat insertion delay (ns)
     - 2.272
     - 2.572
     - 2.285

The partitions' views differ by 40 ps at most, so they do not explain a tree 0.5 ns later. The tree
builder is asked for one latency: the divider's clock pin 1.5 ns before the other registers, so that
the control registers behind the divider meet the core registers. In release 1.0 and in revision
A's 1.3 top, the builder put the divider on the register root's own net and met the other
registers at about 1.7 ns, 0.18 ns short of the asked gap, which the hook after the tree then closed
with delay cells. On revision B's 1.3 placement it built the divider into a cluster six levels down,
at 0.657 ns, and met the asked gap exactly by delaying every other register to 2.16 ns and later.
That added seven levels of buffers to the register root's tree.

The channel branch added the rest. It collects every top sink east of the partitions' west edge,
and stands at the mean height of those sinks. On the 1.3 placement more of them lay in the second
channel, so that height, 1,209.6 um, lay inside the middle partition. Legalisation moved the
branch's second buffer back into the column and its third into the first channel at x = 675 um.
The builder then fetched the sinks at both channels' west ends, next to the column, from there: 23
levels below the branch's last buffer.

Fix
---

Two settings of the top's clock-tree hook, used by both 1.3 tops only (``flow/crewkerne/
release_1_3.mk``). Releases 1.0 to 1.2 keep the hook's default.

- The divider gets a root buffer of its own at the clock pin (``CLOCK_DIVIDER_ROOT``), and the
  builder is asked for no latency. The hook after the tree delays the divider as before.
- Each channel gets a branch of its own (``CLOCK_CHANNEL_BRANCHES``): a root at the pin, a buffer
  down the core's west edge to the channel's middle, and buffers every 500 um east along that
  middle. Sinks within 250 um of the partitions' edge stay on the register root's tree.

The branch first ran from the trunk root to the channel at the column's east side. The spare planner
keeps fill clear within 10 um of each trunk net's box, and that net's box then covered the whole
column from the channel to the pin, so no fill for a spare flop was left within 40 rows of a cluster
centre (``spare plan: ERROR: no free fill for spare_c04_dff_0 near 76.8 1152.9``). Along the core's
west edge the box is 20 um wide.

Trials at the clock-tree stage, on ``signoff-6``'s placement of revision B's top (run ``work14-1``).
Idle power is the power check's idle window on the stage's netlist with the placement's estimate of
its wires, which is the same at every corner, and is therefore an estimate:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Buffers, levels
     - Latency (ps)
     - ``core_clk``, ``ctl_clk`` mean (ns)
     - Hold buffers
     - Idle cells (mW)
   * - As in ``signoff-6``
     - 530, 30
     - 656.6 to 2,429.7
     - 2.400, 2.419
     - 63
     - 3.108
   * - Channel branches only
     - 457, 19
     - 590.5 to 2,099.3
     - 2.040, 2.131
     - 45
     - not run
   * - Divider root only
     - 375, 17
     - 231.2 to 2,215.6
     - 1.565, 1.769
     - 306
     - not run
   * - Both
     - 421, 18
     - 231.2 to 1,896.5
     - 1.787, 1.898
     - 50
     - 2.213

With the divider root alone the top's registers came 0.6 ns before the partitions' port registers,
and repair added 306 hold buffers. With both settings the control registers came 0.111 ns after the
core registers at the slow corner, which delay cells can't mend, but the flat offset check allows
0.29 ns either way. The idle estimate of revision B's clock-tree stage by group and by the units
that changed, for the tree as built in ``signoff-6``, for both settings in ``work14-1``, and for
the released tree on run ``signoff-7``'s build (``make check-power-cts-1.3``):

.. list-table:: Idle window at the clock-tree stage, revision B (mW, estimates)
   :header-rows: 1

   * - Group or unit
     - As in ``signoff-6``
     - Both settings, ``work14-1``
     - Released tree, ``signoff-7``
   * - Sequential
     - 0.529
     - 0.530
     - 0.527
   * - Combinational
     - 0.081
     - 0.081
     - 0.081
   * - Clock
     - 2.498
     - 1.603
     - 1.591
   * - Standard cells
     - 3.108
     - 2.213
     - 2.198
   * - Uncore clock tree, shared
     - 1.123
     - 0.469
     - 0.556
   * - Clock trunk
     - 0.253
     - 0.262
     - 0.246
   * - Configuration registers, all groups
     - 0.236
     - 0.223
     - 0.198

Working layouts (run ``work14-2``)
----------------------------------

Both 1.3 tops were laid out again in the working build with the fix, from placement for revision A
and from its netlist for revision B. The partitions rebuilt equal to ``signoff-6``'s final DEFs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Buffers, levels
     - 399, 17
     - 438, 18
   * - Latency, slow corner, placement wires (ps)
     - 258.9 to 1,928.7
     - 266.8 to 2,031.8
   * - Skew as the builder reports it, the divider included (ps)
     - 1,669.8
     - 1,764.9
   * - Top port registers about their mean, flat, slow corner (ps)
     - 113 (``core_clk``), 7 (``ctl_clk``)
     - 124 (``core_clk``), 5 (``ctl_clk``)
   * - Delay cells at the divider, offset slow and fast (ns)
     - 2, -0.029 and -0.026
     - 1, +0.000 and -0.006
   * - Hold buffers after the tree
     - 53
     - 51
   * - Flat insertion delay (ns)
     - 2.322
     - 2.365
   * - Flat control clock offset, slow, typical, fast (ns)
     - -0.081, -0.039, -0.025
     - -0.026, -0.006, +0.002
   * - Idle cells, final layout (mW)
     - 2.157 (bar 2.904)
     - 2.185 (bar 2.496)
   * - Full load, cells and SRAMs (mW)
     - 90.878, 79.7% of release 1.2's
     - 91.850, 81.5% of release 1.2's

Sign-off without ``--record`` ran on both tops in the working build beside the own checks. Every
check that it finished passed but DRC and LVS. Its DRC stopped when the machine ran out of memory and
the kernel ended the rule deck runs (``klayout exited with -9``), and the run of revision B's top was
then stopped by hand. Its LVS stopped at each top with ``error inside/crew_core: nothing shows that
this macro is clean``, because the working build's partitions had been signed off without
``--record``. The closing run signs off the partitions first and runs the own checks after
sign-off.

Revision B's bus outputs in shift mode
--------------------------------------

Release 1.3 turned all 111 AXI4-Lite and AHB-Lite output buffers of revision B's top into delay
cells, because the flat check read hold misses of up to 0.030 ns on 16 of them in shift mode at the
fast corner. The flat check's timer counts those outputs' budgets from the late arrival of the
lockup latch that they refer to, and sign-off from the early one (``runs/top_latch_clock.rst``). The
hold step now times each output in the flow, in shift mode at the fast corner with the flow's
extraction and the same reading as the flat check, and gives a delay cell only to an output under a
margin of 0.050 ns. On the ``work14-2`` layout none was under it::

   port hold: 0 of 111 outputs under the margin, worst hold slack +0.139 ns

The flat check on the same layout read +0.12 ns at ``axi_rdata[26]`` and ``axi_rdata[28]``, the
worst outputs, with sign-off's parasitics. With no delay cells, the outputs' functional budgets
keep the slack that ``runs/release_1_3.rst`` gives.

Scan balance
------------

The stitching fills each chain to its share of the top's flops and keeps a synchroniser's two
stages together. In ``signoff-6`` a pair crossed the boundary of chains 3 and 4, which left them
153 and 151 flops long. The 1.3 tops now split exactly (``SCAN_SPLIT = exact``): a pair that would
carry a chain past its share waits for the next chain, and the nearest single flop fills the chain
instead. Revision B's top takes its chains from revision A's netlist. From revision A's placement
log in ``work14-2``::

   scan stitch: chain 0, 152 flops of this level, 5 lockup latches
   ...
   scan stitch: chain 6, 152 flops of this level, 5 lockup latches
   scan stitch: chain 7, 151 flops of this level, 5 lockup latches

The scan shift check passed through every chain of both revisions on the ``work14-2`` layouts.

Closing run
-----------

Run ``signoff-7`` (clean clone of ``6d6e9e0``) built the same four 1.3 layouts as ``work14-2``, to
the digest, and signed them off with ``--record``. On its build, the clock-tree stage of each top
priced at 2.203 mW (A) and 2.198 mW (B) of idle cells with estimated wires (``make
check-power-cts-1.3``), and the final layouts at 2.157 mW and 2.183 mW by the power check. The
top's uncore clock tree draws 0.465 mW (A) and 0.542 mW (B) in both windows, against 0.761 mW and
1.120 mW in ``signoff-6``. Revision B's bus outputs took no delay cell, and sign-off's functional
setup slack at those outputs is +2.250 ns at the slow corner (``runs/release_1_3.rst``).
