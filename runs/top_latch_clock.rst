Clock of revision B's top-level lockup latch, top alone and flat
================================================================

Flat timing of revision B's 1.3 top in shift mode at the fast corner clocks the lockup latch
``scan_lockup_3_4`` at 1.151 ns, where sign-off's timing of the top alone clocks it at 1.041 ns.
The latch's ``GATE_N`` pin is the reference pin of every port budget of that mode and corner, so the
AXI4-Lite and AHB-Lite outputs' hold slack moves by 0.109 ns. This record compares the two
on run signoff-6's build of commit ``ff9d6aa``.

Cause
-----

The difference comes from the timers, not from the flat design. Both timers compute the same clock
path to the latch: 1,096.1 ps without derates in OpenSTA, which sign-off's timing runs, and 1,096.3
ps in the timer that the flat check runs (``CHECK_TIMER``, see tools/). With the 5% derates each
pin has an early arrival of 1,041.3 ps and a late one of 1,150.9 ps (1,151.1 ps in the flat check's
timer). The two timers take opposite ends of that window as the reference of an output's hold
check. OpenSTA takes the early arrival, so each stage of sign-off's path is 0.95 of its delay. The
flat check's timer takes the late arrival, so each stage of flat's path is 1.05 of it. Both
choices were seen in the top alone and in the flat design alike:

.. list-table::
   :header-rows: 1

   * - Session (shift, fast)
     - Latch clock in the report (ns)
     - Hold slack of ``axi_rdata[28]`` (ns)
   * - Sign-off's report of the top alone
     - 1.0413
     - +0.1243
   * - Top alone, OpenSTA
     - 1.0413
     - +0.1243
   * - Flat, OpenSTA
     - 1.0413
     - +0.1243
   * - Top alone, the flat check's timer
     - 1.1511
     - +0.0149
   * - Flat, the flat check's timer
     - 1.1511
     - +0.0149
   * - Flat check of release 1.3 (two decimals)
     - 1.15
     - +0.015 (WNS)

Early and late arrivals at all 40 lockup latches are equal to 0.1 ps between the top alone and the
flat design in each timer. The suspects named before this run add nothing to the latch's clock:

.. list-table::
   :header-rows: 1

   * - Contributor
     - Share (ps)
   * - Early against late arrival at the reference pin (0.95 and 1.05 of 1,096 ps)
     - 109.6
   * - Delay calculation of the two timers without derates
     - 0.2
   * - Partition netlist and parasitics joined at the partition clock pin
     - 0.0
   * - Clock pin capacitance in the partition timing view
     - 0.0
   * - Slew into the latch (24.1 ps in every session)
     - 0.0
   * - Clock reconvergence pessimism removal (0.0 ps in every session)
     - 0.0
   * - Total, 1,151.1 ps against 1,041.3 ps
     - 109.8

The latch does not share a net with a partition clock pin on this layout. The scan stitching clocks
each lockup latch ahead of a partition from the net at the partition's ``clk`` pin, but the clock
tree built afterwards drives each ``u_coreN/clk`` point to point from its own
``clock_trunk_u_coreN_end`` buffer. ``scan_lockup_3_4`` sits with ``scan_lockup_4_4`` on the leaf
net ``clknet_leaf_12_clock_channel_2_net``, 5.5 to 6.8 fF in both sessions. The partition clock
net carries 12.3 to 12.6 fF in both as well. In the top alone, that is the view's pin capacitance
(9.1 to 9.3 fF) and 3.2 fF of top wire. In the flat design, it is the first buffer and the wake root
gate inside the partition (7.7 to 8.0 fF) and 4.6 fF of wire.

Point by point
--------------

The capture clock path of the hold check on ``axi_rdata[28]``, sign-off's from its report of the top
alone and flat's from the flat check's timer. Each row joins the net delay into a cell with that
cell's delay. Without derates, the two timers' rows differ by 1.5 ps at most, and only in the first
two rows, where they split the port's drive between the port and the first net in different ways.

.. list-table::
   :header-rows: 1

   * - Stage (net into the cell, and the cell)
     - Cell
     - Slew (ps)
     - Sign-off (ps)
     - Flat (ps)
     - Difference (ps)
   * - ``core_clk``
     - port
     - 36.2
     - 21.1
     - 21.7
     - +0.6
   * - ``clock_trunk_root/X``
     - buf_16
     - 20.0
     - 50.6
     - 57.5
     - +6.9
   * - ``clock_channel_0/X``
     - buf_16
     - 14.3
     - 56.0
     - 62.0
     - +6.0
   * - ``clock_channel_1/X``
     - buf_16
     - 18.6, 18.7
     - 46.0
     - 50.8
     - +4.8
   * - ``clock_channel_2/X``
     - buf_16
     - 16.3
     - 115.3
     - 127.3
     - +12.0
   * - ``clkbuf_0_clock_channel_2_net/Y``
     - inv_4
     - 29.0
     - 27.6
     - 30.5
     - +2.9
   * - ``clkbuf_2_0_0_clock_channel_2_net/Y``
     - inv_16
     - 13.7
     - 21.3
     - 23.6
     - +2.3
   * - ``clkbuf_3_0_0_clock_channel_2_net/Y``
     - inv_4
     - 36.2, 36.3
     - 31.2
     - 34.7
     - +3.5
   * - ``clkbuf_4_0_0_clock_channel_2_net/Y``
     - inv_16
     - 17.4
     - 32.9
     - 36.4
     - +3.5
   * - ``clkbuf_5_0_0_clock_channel_2_net/Y``
     - inv_8
     - 24.7
     - 29.9
     - 33.1
     - +3.2
   * - ``clkbuf_6_0_0_clock_channel_2_net/Y``
     - inv_8
     - 15.7
     - 19.9
     - 22.0
     - +2.1
   * - ``clkbuf_7_0_0_clock_channel_2_net/Y``
     - inv_4
     - 12.9, 12.8
     - 21.1
     - 23.3
     - +2.2
   * - ``clkbuf_8_0_0_clock_channel_2_net/Y``
     - inv_4
     - 22.4
     - 22.5
     - 24.9
     - +2.4
   * - ``clkbuf_9_0_0_clock_channel_2_net/Y``
     - inv_8
     - 10.4
     - 18.6
     - 20.5
     - +1.9
   * - ``clkbuf_10_0_0_clock_channel_2_net/Y``
     - inv_4
     - 23.8
     - 23.1
     - 25.6
     - +2.5
   * - ``clkbuf_11_0_0_clock_channel_2_net/Y``
     - inv_8
     - 14.3
     - 22.4
     - 24.7
     - +2.3
   * - ``clkbuf_12_0_0_clock_channel_2_net/Y``
     - inv_8
     - 24.7
     - 26.1
     - 28.9
     - +2.8
   * - ``clkbuf_13_0_0_clock_channel_2_net/Y``
     - inv_16
     - 16.0
     - 28.2
     - 31.2
     - +3.0
   * - ``clkbuf_14_1_0_clock_channel_2_net/Y``
     - inv_8
     - 15.7
     - 28.1
     - 31.2
     - +3.1
   * - ``clkbuf_15_1_0_clock_channel_2_net/X``
     - buf_8
     - 16.6
     - 47.0
     - 51.9
     - +4.9
   * - ``clkbuf_16_2_0_clock_channel_2_net/X``
     - buf_8
     - 14.6
     - 45.2
     - 49.9
     - +4.7
   * - ``clkbuf_17_3_0_clock_channel_2_net/X``
     - buf_1
     - 15.2, 15.3
     - 38.7
     - 42.8
     - +4.1
   * - ``clkbuf_18_4__f_clock_channel_2_net/X``
     - buf_2
     - 27.1, 27.2
     - 49.9
     - 55.2
     - +5.3
   * - ``clkbuf_leaf_3_clock_channel_2_net/X``
     - buf_8
     - 17.1, 17.2
     - 48.9
     - 54.1
     - +5.2
   * - ``clkbuf_20_4_0_clock_channel_2_net/X``
     - buf_1
     - 15.2
     - 39.2
     - 43.2
     - +4.0
   * - ``clkbuf_21_4_0_clock_channel_2_net/X``
     - buf_1
     - 15.6
     - 37.3
     - 41.2
     - +3.9
   * - ``clkbuf_22_4__f_clock_channel_2_net/X``
     - buf_2
     - 22.3
     - 47.1
     - 52.2
     - +5.1
   * - ``clkbuf_leaf_12_clock_channel_2_net/X``
     - buf_1
     - 24.1
     - 45.8
     - 50.6
     - +4.8
   * - ``scan_lockup_3_4/GATE_N``
     - dllrq_1
     - 24.1
     - 0.2
     - 0.2
     - +0.0
   * - Arrival at the latch
     -
     -
     - 1041.3
     - 1151.1
     - +109.8


Other top-level paths
---------------------

The same choice applies to every port budget that counts from a reference pin, which is each of the
592 port delays in both modes at every corner. The reference pins are lockup latches and, for the
control clock's ports in functional mode, port registers. The window between early and late arrival
at the reference pin is 109.6 ps at the fast corner (``scan_lockup_3_4``) and 253 to 257 ps at the
slow corner (``scan_lockup_2_0`` in shift mode, ``scan_lockup_4_0`` in functional mode). The worst
port paths of the top alone, first in OpenSTA and then in the flat check's timer. The OpenSTA
figures equal those in sign-off's own tables of the top at each mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Output hold (ns)
     - Output setup (ns)
     - Input hold (ns)
     - Input setup (ns)
   * - shift, fast
     - +0.124, +0.015
     - +28.702, +28.599
     - +0.199, +0.199
     - +28.267, +28.266
   * - shift, slow
     - +0.605, +0.495
     - +27.215, +26.960
     - +0.399, +0.404
     - +25.695, +25.700
   * - func, fast
     - +0.161, +0.051
     - +2.645, +2.542
     - +0.191, +0.122
     - +2.420, +2.420
   * - func, slow
     - +0.628, +0.487
     - +1.161, +0.910
     - +0.444, +0.374
     - +0.426, +0.426

The flat check's timer reads output hold 0.11 to 0.14 ns lower, output setup 0.10 ns (fast) to
0.25 ns (slow) lower, and input hold in functional mode 0.07 ns lower. Input setup agrees. The flat
check's func and fast hold figure of release 1.3 (+0.051 ns) is the output hold figure above. No
path misses in either timer. Cells inside the partitions are untouched by this, and no top-level
cell is clocked from a partition clock net.

Fix
---

The cause lies in neither the partition views nor the flow. The view's clock pin capacitance
carries the partition's clock load exactly, and the flat design's own parasitics give the same
latch clock. For a hold check on an output, the late reference arrival is the pessimistic one, so
the flat check's reading is the stricter of the two. Sign-off's reading is 10% of the reference
pin's latency more optimistic. The smallest change that would make flat timing match sign-off is to
run the flat timing sessions in OpenSTA (``CHECK_TIMER``). Flat timing then reads sign-off's port
figures, as the flat OpenSTA session above did. The cost is time, since tools/ gives about eight
minutes a session in OpenSTA against half a minute, and the change would drop the stricter
reading, against which release 1.3's 111 delay cells on revision B's bus outputs were added. Those
cells were added against the late reference arrival and not against an error in the latch's clock.
No flow file was changed.

Runs
----

Each session read run signoff-6's netlists and parasitics of revision B's 1.3 top and partition,
the partition's 1.3 timing views, the project's mode constraints and the port budgets from
sign-off's constraints as read. It was run once in each timer and view, with the commit's checkout
and ``scripts/latch_clock.tcl``:

.. code-block:: text

   LATCH_BUILD=<build> LATCH_VIEW=flat LATCH_MODE=shift LATCH_CORNER=fast LATCH_OUT=<folder> \
     sta -exit -no_init -no_splash -threads 2 scripts/latch_clock.tcl

The top alone ran in shift and functional mode at the fast and slow corners in both timers, and in
openroad in shift mode at the fast corner. The flat design ran in shift mode at the fast corner in
both timers. Sign-off's ``--only timing`` was not run again, since its reports of the top alone
already show the path and the openroad session above gives the same figures to 0.1 ps. The flat
design was not run at the slow corner or in functional mode, and the typical corner was not run.
The difference in functional input hold and the size of the output setup shift were measured but
not traced stage by stage.
