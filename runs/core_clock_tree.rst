Partition clock tree to its insertion budget
============================================

The insertion delay from the top's ``core_clk`` port to every register and SRAM clock pin must be at
most 3.0 ns at the slow corner, and the Crewkerne specification, section Clocking and idle power,
gives the partition's tree, root gate included, about 2.0 ns of it. In route-2 the partition's own
tree took 2.36 ns (sign-off's mean arrival) and its latest register 2.44 ns, which left the top's
trunk of about 1.0 ns no room.

Cause
-----

The clock pin lies on the west edge, but nothing held the root clock gate (``u_wake.u_root_gate``)
there. Its gated clock reaches 933 loads before the tree is built, so the placer pulled it to their
middle, 820 um east of the pin. The tree then ran eight inverters (0.55 ns) from the pin to the gate.
The flow also asked for a buffer at most every 100 um, which the tree builder took as 151 um, and
it strung a dozen repeaters along each reach of up to 1,850 um, so paths were 22 to 27 cells deep
and the tree had 1,602 buffers:

.. code-block:: text

   route-2, routed, flow's extraction, slow corner: the clock path to one register
       0.55 ^ clkbuf_leaf_0_clk/Y (sg13g2_inv_1)            eight inverters from the pin
       0.81 ^ u_wake.u_root_gate.u_cell/GCLK (sg13g2_slgcp_1)
       2.01 ^ clkbuf_leaf_43__00822_/X (sg13g2_buf_2)        thirteen more levels
       2.33 ^ u_exec_b/mem_sub_carry[22]$_DFFE_PP_/CLK

What sets the number of levels
------------------------------

The partition has 4,227 flops and 5 SRAM clock pins. Five flops of the wake logic sit on the
ungated clock. Behind the root gate, synthesis left 518 clock gates with 4 to 8 flops each (3,812
flops), 410 flops of their own and the 5 SRAMs, so the gated clock has 933 loads. With the kit's
fanout limit of 8, those need 117 drivers, which need 15, which need 2, which the root gate drives:
three levels of buffers between the root gate and its loads. Each clock gate then drives its own
flops. Every further level is reach: the gate stands at the pin, the loads' middle lies about 900 um
east of it, and the far end 1,850 um. At the slow corner a tree buffer or inverter takes 0.07 to
0.20 ns, the root gate and each clock gate about 0.24 ns.

Trials
------

Each trial built the tree alone on the same placement (the route-2 placement rebuilt from RTL
6a85c25), with wires estimated from the placement. The arrivals are the slow corner's, with the 5%
late derate.

.. list-table::
   :header-rows: 1

   * - Root gate
     - Buffers at most
     - Depth (cells)
     - Register arrival, mean / latest (ns)
   * - where placed (route-2)
     - 151 um
     - 22 to 27
     - 2.32 / 2.35
   * - beside the pin
     - 151 um
     - 17 to 26
     - 2.19 / 2.23
   * - beside the pin
     - 400 um
     - 11 to 14
     - 1.76 / 1.79
   * - beside the pin, buffers only
     - 400 um
     - 11 to 15
     - 2.16 / 2.23
   * - beside the pin
     - 700 um
     - 8 to 12
     - 1.50 / 1.54
   * - beside the pin
     - 1,000 or 1,500 um
     - 8 to 12
     - 1.50 / 1.54

Beyond 700 um the builder spaced the buffers by load and slew alone, and the tree no longer changed.
A tree of buffers without inverters was 0.44 ns slower at 400 um.

Fix
---

The clock pin is fixed at the middle of the band of logic (385.56 um up the west edge, where the
pin placer had put it at 463.26 um), and the root gate is fixed on the row beside it before the
first placement. The tree's buffers may stand up to 700 um apart. The SRAM clock pins keep their
tap of 0.3 ns before the registers from the layout constraints.

The tree of core-1 and core-2, counted from the clock pin:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Role
   * - 0
     - the root gate
     - beside the pin
   * - 1 to 4
     - one or two a level (``buf_16``, ``inv_16``)
     - trunk to the middle of the band
   * - 5 to 7
     - 5, 26 and 90 buffers and inverters
     - fanout to the clusters
   * - 8
     - 518 clock gates, 5 SRAM pins, leaf buffers
     -
   * - 9 and 10
     - 590 and 851 inverters, mostly ``inv_1`` and ``inv_2``
     - leaf drivers behind each clock gate
   * - 11
     - flops
     -

The latest register, ``u_bus_port.op[1]``, with sign-off's slow-corner parasitics and the 5% late
derate: pin 0.01 ns, root gate 0.23 ns, six tree levels 0.84 ns, clock gate 0.25 ns, two inverters
0.31 ns, 1.64 ns in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - route-2
     - core-2
   * - Mean register arrival, sign-off
     - 2.356 ns
     - 1.486 ns
   * - Latest register arrival, with and without the 5% derate
     - 2.44 ns (flow's extraction)
     - 1.64 / 1.56 ns (sign-off's parasitics)
   * - Earliest register arrival, derated
     -
     - 1.18 ns
   * - SRAM clock pins, flow's extraction
     - 2.01 to 2.06 ns (0.31 to 0.36 ns early)
     - 1.09 to 1.13 ns (0.33 to 0.36 ns early)
   * - Clock skew, sign-off
     - 0.142 ns
     - 0.206 ns
   * - Port register skew, sign-off
     - 0.072 ns
     - 0.130 ns (limit 0.5 ns)
   * - Clock pin slew at typical, sign-off
     - 64.5 ps
     - 59.4 ps
   * - Tree buffers at the tree step
     - 1,602
     - 1,586

The sign-off figures are those of the runs route-2 and core-2; the clocks check passed in both. The
partition now takes 1.56 ns to its latest register, which leaves the top 1.44 ns of the 3.0 ns for
its trunk, against the 0.9 ns that the specification plans.

What was not checked
--------------------

The flat insertion delay from the top's port was not measured, because the top has not been laid
out again with this partition. The two inverter levels behind each clock gate cost about 0.3 ns:
the placer does not keep a clock gate's flops together, so the gate cannot drive them alone. That was
not pursued, since the budget is met. The clock pin moved 77.7 um down the west edge, which the
top's trunk must follow.
