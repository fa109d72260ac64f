Top clock trunk and insertion delay
===================================

The insertion delay from the ``core_clk`` pin to every register must be at most 3.0 ns at the slow
corner. The flat check of ``own_checks.rst`` read 4.19 ns, and the top's tree passed 34 buffers and
inverters on its way to the core reset synchroniser. The tree builder had built the whole tree from
the pin, the branches to the partition clock pins included, and had tapped the partitions at about
1.0 ns and then delayed the top's registers to match the partitions' own insertion delay.

These runs built the top at commit 223a540 and after, against one layout of the partition, made in
the same build folder at the start from the checkout as it then stood (partition clock pin to its
latest register 2.3 to 2.4 ns flat).
Figures marked flat come from the project's flat checks on sign-off's netlists and parasitics of
both levels (slow corner, maximum RC, no derate); the others are the flow's own.

The trunk
---------

The trunk is now built by the top's clock tree hook, which finds the ``core_clk`` pin and the
partitions' clock pins by query. Two ``sg13g2_buf_16`` roots sit at the pin, one for the trunk and
one for the tree of the top's own registers. The trunk root drives a branch point in the uncore
column level with ``u_core1``'s clock pin. Each partition pin then has a branch of two
``sg13g2_buf_16``, ending 50 um and 24 um west of the partitions' edge, and every branch has 996 um
of wire:
``u_core1``'s pin lies level with the branch point, so its branch runs 467 um north and back. The
trunk cells and nets, and the port net, are held by ``dont_touch``, and the router puts clock nets
on Metal4 and Metal5.

Three ways of building the rest were tried at the tree step:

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

(Placement estimates, slow corner, 5% late derate, with the top's registers asked 0.35 ns early in
the last row.)

Balance with the partitions
---------------------------

The builder balances the top's registers against the partitions' insertion delay from their
timing view. With the present partition that puts them at about 3.0 ns, on the limit, because the
partition's tree takes 2.3 to 2.4 ns against its budget of 2.0 ns. The hook therefore asks every
register of the top for a latency 0.2 ns early, which the builder builds as skew, and the divider a
further 1.2 ns early as before. An advance of 0.35 ns was tried first: the flat check then found the
top's port registers 299 to 339 ps before the partitions' port registers, which 0.2 ns halves.

.. code-block:: text

   insertion_delay     3.096 ns (3.251 derated)     3.0 ns or less     FAIL
   latest: u_core1/u_bus_port.bus_wdata[1]$_DFFE_PP_/CLK
   top_ports_core_clk  291 registers, mean 2.850 ns, 83 ps off      pass
   top_ports_ctl_clk   91 registers, mean 2.719 ns, 7 ps off        pass
   u_core0_ports       224 registers, mean 2.998 ns, 75 ps off      pass
   u_core0_offset      +147 ps from the top's port registers

Budget
------

.. list-table::
   :header-rows: 1

   * - Part of the insertion delay, slow corner
     - Budget
     - Measured flat
   * - Top trunk, ``core_clk`` pin to each partition clock pin
     - 0.9 ns
     - 0.681 to 0.704 ns
   * - Partition tree, clock pin to its registers, root gate included
     - 2.0 ns
     - 2.32 to 2.39 ns (0.52 ns of it from the pin to the root gate)
   * - Margin
     - 0.1 ns
     - -0.10 ns
   * - Top's own registers, balanced to the partitions' port registers
     - at most 3.0 ns
     - 2.885 ns latest, 147 to 171 ps before the partitions' port registers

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
     - 2.836
     - 2.718
     - -0.118
     - 0.293
     - pass
   * - typical
     - 1.782
     - 1.715
     - -0.067
     - 0.296
     - pass
   * - fast
     - 1.202
     - 1.156
     - -0.046
     - 0.296
     - pass

It was seen to fail on a bad input: the functional constraints with the control clock's source
latency forced to 0.5 ns gave an offset of -1.824 ns at the slow corner (``CLOCK_OFFSET FAIL``).

What still fails
----------------

The flat insertion delay is 3.096 ns, over the limit, at the partitions' registers: their tree is
0.3 to 0.4 ns over its budget. The top's part is within its own. Once the partition's tree meets
2.0 ns, the top's registers can be balanced to the partitions' port registers with no advance, and
the advance in the hook should be taken back to 0. The flow's tree figures at global routing read
0.2 to 0.3 ns later than after extraction (3.25 against 2.92 ns latest, derated).
