Control clock offset
====================

The AXI4-Lite budgets count from the mean arrival of ``ctl_clk`` at the top's registers, and every
other budget from the mean arrival of ``core_clk`` there. Both means leave out the partitions, which
the top's constraints and sign-off time as macros. The plan allows the two means to lie 0.300 ns
apart, less the spread of the AXI4-Lite port registers about their own mean, which comes to 0.285 to
0.297 ns on these layouts. The own check ``check-clock-offset`` measures it flat at every corner on
sign-off's netlists and parasitics.

Cause
-----

``ctl_clk`` reaches its registers about 1.2 ns after the divider's clock pin, through the divider's
clock-to-output, the test clock mux and the clock gates. The top's tree script asked the tree builder
for an early tap of the divider by ideal latency (0.95 ns in revision A, 1.15 ns in revision B), which
the builder builds as skew counted from its own first estimate of the tree. Where that tap lands is
not a function of the tap. On one placement of revision B the builder gave these offsets at the slow
corner, at the tree step:

.. list-table::
   :header-rows: 1

   * - Early tap of the divider (ns)
     - 1.15
     - 1.3
     - 1.5
     - 1.8
   * - Offset after the tree, slow (ns)
     - -0.128
     - -0.029
     - -0.301
     - -0.584

It reported its own miss as well (``CTS-0941 ... The tree is off by up to -139.9 ps
(u_clocks.u_divider.clk_out$_DFF_PN0_/CLK)`` with 1.15 ns). Between layouts with the same tap the
offset moved by 0.22 ns (runs ``h8_revb_top1`` to ``h8_revb_top5`` of the record Revision B routing
and sign-off), so no fixed tap holds it.

Fix
---

The divider is now tapped 1.5 ns early in both revisions, which leaves ``ctl_clk`` early after the
tree (-0.22 to -0.33 ns on the layouts below). The top's hook after the tree then reads the
constraints again with the tree built, measures both means at the slow and the fast corner with the
same helper that the port budgets use (``mean_clock_arrival``), and adds delay cells ahead of the
divider's clock pin, one at a time, each of the size (``sg13g2_dlygate4sd3_1``, ``sd2``, ``sd1`` or
``sg13g2_buf_2``) that brings the worse corner nearest zero. It stops when no size brings it nearer,
keeps the cells with ``dont_touch``, and prints the residual, ahead of timing repair. Should
``ctl_clk`` come late after the tree, the hook warns (``FLW-0942``) and adds nothing, and the own
check judges the result. Revision B's own tap setting is gone.

.. code-block:: text

   control clock: ctl_clk mean 2.075 ns, core_clk mean 2.294 ns at the slow corner after the tree
   control clock: offset -0.218 ns slow, -0.141 ns fast
   control clock: control_clock_delay3301 sg13g2_dlygate4sd2_1, offset +0.056 ns slow, -0.022 ns fast
   control clock: 1 delay cells, offset +0.062 ns slow, -0.020 ns fast (target 0)

With the early tap at 1.3, 1.5 and 1.8 ns on the placement above, the hook ended at -0.029, -0.019
and -0.019 ns at the slow corner. The smallest step is about 0.1 ns, so a residual of up to about
0.06 ns at one corner remains. Sign-off's extraction reads the slow corner 0.02 to 0.04 ns earlier
than the tree step.

Results
-------

Both layouts of each level were built from the same netlists and placement scripts. Before is the scripts of commit
46a9246, after is those of commit 0e85702. Layouts lie in ``/var/cache/crewkerne/h_clock/pd_before``
and ``/var/cache/crewkerne/h_clock/pd``, and sign-off's runs (``--only parasitics,slack,clocks``) in
``build/signoff``, with the partitions' extraction in ``h_clock_core`` and ``h_clock_core_b``. The
offset, insertion delay and flat timing are the own checks on those runs, slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - A before (``h_clock_top_a0``)
     - A after (``h_clock_top_a1``)
     - B before (``h_clock_top_b0``)
     - B after (``h_clock_top_b2``)
   * - Offset at the tree step, slow / fast (ns)
     - not printed
     - +0.040 / -0.009
     - not printed
     - +0.062 / -0.020
   * - Delay cells
     - none
     - ``sd2``, ``buf_2``
     - none
     - ``sd2``
   * - Offset, slow / typical / fast (ns)
     - +0.057 / +0.033 / +0.017
     - +0.001 / -0.006 / -0.021
     - -0.130 / -0.095 / -0.088
     - +0.041 / -0.016 / -0.047
   * - ``core_clk`` / ``ctl_clk`` mean (ns)
     - 1.770 / 1.826
     - 2.251 / 2.252
     - 2.258 / 2.128
     - 2.364 / 2.405
   * - Partitions' port registers against the top's (ps)
     - +397 to +427
     - -108 to -64
     - -121 to -75
     - -212 to -179
   * - Insertion delay, flat (ns)
     - 2.266
     - 2.357
     - 2.341
     - 2.477
   * - Sign-off setup / hold slack (ns)
     - +0.519 / +0.109
     - +0.368 / +0.082
     - +0.662 / +0.125
     - +0.290 / +0.115
   * - Flat hold, func / shift, fast (ns)
     - +0.098 / +0.096
     - +0.077 / +0.073
     - +0.114 / +0.049
     - +0.116 / +0.015
   * - ``ctl_clk`` to ``core_clk``: setup slow / hold fast (ns)
     - +1.116 / +0.267
     - +1.173 / +0.269
     - +1.193 / +0.307
     - +0.590 / +0.286
   * - ``core_clk`` to ``ctl_clk``: removal fast (ns)
     - +0.248
     - +0.253
     - +0.298
     - +0.202

The crossing figures come from a timer session on the same flat netlists and parasitics, with the
worst path of each pair of clocks in the functional mode. Sign-off's whole timing group
(``--only timing``: corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) passed on both final layouts (``h_clock_top_a1t``, ``h_clock_top_b2t``). Revision B's
worst setup after the change runs from ``u_core2/bus_addr[3]`` into ``u_irq.pending[0]``.

A first version of the hook aimed at the slow corner alone. On revision B it left -0.035, -0.066
and -0.083 ns (``h_clock_top_b1``), so the hook now judges the worse of both corners.

Routed check
------------

``make check-routed`` now judges revision B's partition and top as well, with pending keys
``routed/crewkerne_b_core/*`` and ``routed/crewkerne_b/*``, on the flow's extraction of the routed
stage. On the layouts after the change:

.. code-block:: text

   ROUTED PASS crew_core          0 router violations, setup 0.302 ns, hold 0.067 ns
   ROUTED PASS crewkerne          0 router violations, setup 0.470 ns, hold 0.102 ns
   ROUTED PASS crewkerne_b_core   0 router violations, setup 0.199 ns, hold 0.083 ns
   ROUTED PASS crewkerne_b        0 router violations, setup 0.715 ns, hold 0.085 ns

It failed on a copy of revision B's top figures with fast hold set to -0.012 ns, on the partition
with a router report holding one short, and on a missing figures file (each exit 1).

Not checked
-----------

The flat check reads revision B's hold in shift mode at the fast corner as +0.015 ns, down from
+0.049 ns, on the output ``axi_rdata[31]``. It counts that budget from the top's own registers,
and sign-off's worst hold on the same layout is +0.115 ns. The larger early tap moves the
builder's balance as a whole. The top's registers came 0.1 to 0.5 ns later, and the insertion
delay rose by 0.09 and 0.14 ns, still under 3.0 ns. The hook targets the top's registers, so the
mean of ``ctl_clk`` lies about 0.25 ns after the partitions' port registers in revision B, which
no port budget uses.
Power, IR drop, routing, DRC and the other sign-off groups were not run on these layouts.
