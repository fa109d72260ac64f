Top clock trunk and insertion delay
===================================

The insertion delay from the ``core_clk`` pin to every register must be at most 3.0 ns at the slow
corner. The flat check in the record Own checks: first runs read 4.19 ns, and the top's tree passed
34 buffers and inverters on its way to the core reset synchroniser. The tree builder had built the whole tree from
the pin, the branches to the partition clock pins included, and had tapped the partitions at about
1.0 ns and then delayed the top's registers to match the partitions' own insertion delay.

The top was built in one build folder against three layouts of the partition, each built there
from the partition's committed scripts: those of commit 223a540 (partition tree 2.3 to 2.4 ns from
its clock pin, flat), of commit 9ef2a16, whose clock pin and root gate sit together at the middle of
its west edge (about 1.5 ns), and of commit 6ba5295 (1.46 to 1.55 ns).
Figures marked flat come from the project's flat checks on sign-off's netlists and parasitics of
both levels (slow corner, maximum RC, no derate); the others are the flow's own.

The trunk
---------

The trunk is built by the top's clock tree hook, which finds the ``core_clk`` pin and the
partitions' clock pins by query. Two ``sg13g2_buf_16`` roots sit at the pin, one for the trunk and
one for the tree of the top's own registers. The trunk root drives a branch point in the uncore
column level with ``u_core1``'s clock pin. Each partition pin then has a branch of two
``sg13g2_buf_16``, ending 50 um and 24 um west of the partitions' edge, and every branch has 996 um
of wire: ``u_core1``'s pin lies level with the branch point, so its branch runs 467 um north and
back. A third branch of ``sg13g2_buf_16`` every 500 um runs from the trunk root along the first
channel to the top's sinks east of the partitions' edge (22 clock pins in the final layout: the
stimulation FIFO's clock gates, pointers and output registers, and lockup latches placed there). The trunk cells and nets, and the port net, are held by
``dont_touch``, and the router puts clock nets on Metal4 and Metal5. The tree builder builds the
rest below the register root and the channel branch, and balances it against the trunk and the
partitions' insertion delay.

Three ways of building the rest were tried at the tree step, against the first partition:

.. list-table::
   :header-rows: 1

   * - Tree step
     - Partition clock pins (ns)
     - Top registers, mean / latest (ns)
     - Result
   * - Trees named net by net (``-clk_nets``)
     - 1.40
     - 4.59 / 6.13
     - gated nets got trees of their own, unbalanced against the root
   * - Whole tree, one root for trunk and registers
     - 1.05
     - 3.52 / 3.59
     - the builder tapped the branch point six inverters down (0.55 ns)
   * - Whole tree, separate roots, pin net held
     - 0.69 to 0.70
     - 2.84 / 2.91
     - kept

(Placement estimates, slow corner, 5% late derate; the last row with the top's registers asked
0.35 ns early, which was dropped later.)

Balance with the partitions
---------------------------

Against the first partition, balancing put the top's registers at about 3.0 ns, on the limit, so
the hook asked every register of the top for a latency 0.2 ns early (0.35 ns at first), which the
builder built as skew. Against the second partition the advance no longer moved them: with 0 and
0.7 ns they stayed at 2.79 to 2.80 ns at the tree step. Their latest members then lay in the
column, but 291 of the top's registers lie in the first channel up to 2 mm east of the pin, behind
some two dozen clock pins there, and the builder's own way to them set the earliest arrival it could
balance at. The channel branch brought the top's registers to 2.58 ns at the tree step, and the advance was
dropped; flat, they still came 0.31 to 0.35 ns after the partitions' port registers.

Against the third partition the same scripts put the top's registers 0.38 ns earlier (2.14
against 2.53 ns mean in the flow), within 0.1 ns of the partitions' port registers, for a reason
that was not traced: the clock tree paths in the two partitions' slow timing views differ by less
than 5 ps. The control registers then came 0.3 ns before the core registers, because the builder
counts the divider's early tap from its first estimate of the tree, so the tap fell from 1.2 to
0.95 ns, which brings them within 0.1 ns. A root buffer of the divider's own at the pin was tried
first and left the divider 0.53 ns earlier than asked.

.. code-block:: text

   insertion_delay     2.272 ns (2.386 derated)     3.0 ns or less     pass
   latest: u_core1/u_bus_port.op[1]$_DFFE_PP_/CLK
   top_ports_core_clk  291 registers, mean 2.083 ns, 126 ps off     pass
   top_ports_ctl_clk   91 registers, mean 2.010 ns, 7 ps off        pass
   u_core0_ports       224 registers, mean 2.142 ns, 121 ps off     pass
   u_core0_offset      +59 ps from the top's port registers

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - First layout of these runs
     - Trunk, first partition
     - Final, third partition
   * - Flat insertion delay (latest register)
     - not run (flow: 4.05 ns derated)
     - 3.096 ns, in ``u_core1``
     - 2.272 ns, in ``u_core1``
   * - Partition clock pins, flat
     - not run (about 1.0 ns before)
     - 0.681 to 0.704 ns
     - 0.684 to 0.727 ns
   * - Top's latest register, flat
     - not run
     - 2.885 ns
     - 2.265 ns
   * - Partitions' port registers against the top's, flat
     - not run
     - +147 to +171 ps
     - +59 to +102 ps
   * - ``core_clk`` / ``ctl_clk`` mean at the top's registers, sign-off
     - not run
     - 2.833 / 2.717 ns
     - 2.100 / 2.006 ns

Budget
------

.. list-table::
   :header-rows: 1

   * - Part of the insertion delay, slow corner
     - Budget
     - Measured flat, final layout
   * - Top trunk, ``core_clk`` pin to each partition clock pin
     - 0.9 ns
     - 0.684 to 0.727 ns
   * - Partition tree, clock pin to its registers, root gate included
     - 2.0 ns
     - 1.46 ns to its port registers (mean), 1.55 ns to its latest
   * - Margin
     - 0.1 ns
     - 0.73 ns
   * - Top's own registers, balanced to the partitions' port registers
     - at most 3.0 ns
     - 2.265 ns latest, 59 to 102 ps before the partitions' port registers

Control clock offset
--------------------

The AXI4-Lite budgets count from the mean arrival of ``ctl_clk`` at the top's registers, and every
other budget from that of ``core_clk``. The system sees only ``core_clk``, so an offset between the
two means moves the AXI4-Lite budgets by as much against the others. Sign-off accepts each port
register 0.300 ns from the mean that its budget counts from, so an AXI4-Lite port register stays
within 0.300 ns of ``core_clk``'s mean only while the offset is at most 0.300 ns less the spread of
those registers about their own mean. The own check ``scripts/clock_offset.tcl`` measures both at
every corner, flat, and fails beyond that. On the final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` mean (ns)
     - ``ctl_clk`` mean (ns)
     - Offset (ns)
     - Limit (ns)
     - Verdict
   * - slow
     - 2.104
     - 2.007
     - -0.097
     - 0.290
     - pass
   * - typical
     - 1.306
     - 1.234
     - -0.072
     - 0.294
     - pass
   * - fast
     - 0.855
     - 0.795
     - -0.060
     - 0.295
     - pass

On the first partition's layout it read -0.118, -0.067 and -0.046 ns. It was seen to fail on a bad
input: the functional constraints with the control clock's source latency forced to 0.5 ns gave an
offset of -1.824 ns at the slow corner (``CLOCK_OFFSET FAIL``).

What was not checked
--------------------

The flow's tree figures at global routing read 0.15 to 0.2 ns later than after extraction (2.44
against 2.26 ns latest, derated). Why the third partition moved the top's balance by 0.38 ns was not
traced. The divider's tap of 0.95 ns is a measured setting, and the offset check is what holds it.
