Trial synthesis of one execute copy
===================================

Release 1.3 puts an isolation gate on both multiplier operands of each execute copy, after the
bypass multiplexers (``mul_rs1`` and ``mul_rs2``, opened by ``mul_open``). The bypass path into the
sub-product registers ``mem_sub_sum`` and ``mem_sub_carry`` therefore gains a gate. Run
``exec-trial-1`` synthesized ``crew_exec`` alone from release 1.2's RTL and from release 1.3's, to
budget that gate before the partition is laid out again. It ran ``make exec-trial`` at commit
``56c5783``, on the RTL of commit ``eba5ff5``::

    make exec-trial PD_CPUS=8-10 PD_THREADS=3

The netlists and reports go to ``build/pd/exec_trial/1.2`` and ``build/pd/exec_trial/1.3``, and
this run set ``PD_BUILD`` to a build folder of its own. Both copies are
built with the slow-corner library (1.08 V, 125 C), the partition's functional constraints (7.843
ns, 0.235 ns setup uncertainty, 5% derates, ``sg13g2_buf_4`` at every input) and the cell bars,
register and clock-gating settings of the levels' synthesis. The partition's port budgets do not
fit a lone copy, so every input of the copy arrives at the clock edge. In the core these inputs come
from pipeline registers, and the WB bypass value also passes the multiplexer that picks the product
(``wb_mul``), so each path below leaves out a clock-to-output delay and, for that value, one
multiplexer.

Synthesis gives two estimates. Its path reports time wires by fan-out with ideal clocks, before
any repair. Its layout estimate adds wire by area, the clock tree's latency at the ports and port
buffers as repair sizes them. Both are given.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst bypass path into the sub-products, by fan-out: arrival and slack
     - 7.709 ns, -0.328 ns (``ex_rs2_bypass[1]`` to ``mem_sub_carry[7]``)
     - 7.357 ns, +0.011 ns (``ex_rs2_bypass[1]`` to ``mem_sub_sum[116]``)
   * - The same, by the layout estimate: slack
     - +0.370 ns (``ex_rs1_bypass[0]`` to ``mem_sub_carry[59]``)
     - +0.429 ns (``ex_rs2_bypass[0]`` to ``mem_sub_sum[44]``)
   * - Decoded operation (``ex_op``) into the sub-products, by fan-out: slack
     - no such path
     - +0.008 ns (``ex_op[3]`` to ``mem_sub_sum[16]``)
   * - Isolation gate on the worst bypass path
     - none
     - ``sg13g2_nor2_1``, 0.465 ns, fan-out 6
   * - Worst path of the copy, by fan-out: slack
     - -1.093 ns (divider quotient)
     - -0.714 ns (divider quotient)
   * - Worst path of the copy, by the layout estimate: slack
     - +0.206 ns (``ex_rs1_bypass[0]`` to ``ex_target[30]``)
     - +0.157 ns (``ex_imm[1]`` to ``ex_target[31]``)
   * - Cells, of which registers and buffers
     - 9,862, 630 and 456
     - 9,832, 630 and 339
   * - Cell area
     - 122,827.8 um\ :sup:`2`
     - 122,437.1 um\ :sup:`2`

The gate costs no time on the bypass path, because synthesis made it a stage of the operand's
fan-out tree. In release 1.2 the multiplexer's output reaches the multiplier array through five
inverters. In release 1.3 it passes one inverter, the gate (a ``nor2`` of the
complemented operand and the complemented decode) and two inverters, and arrives 0.233 ns earlier::

    release 1.2
    0.3100     1.1660 v      7  _09378_/A -> X (sg13g2_and2_1)      multiplexer output
    0.3568     2.8767 ^      8  _12389_/A -> Y (sg13g2_inv_1)       fifth inverter
    0.2766     3.1533 v      3  _12420_/A -> Y (sg13g2_nand2_1)     multiplier array

    release 1.3
    0.2719     1.1304 ^      6  _10077_/A -> Y (sg13g2_nand2_1)     multiplexer output
    0.4652     1.9169 ^      6  _12333_/A -> Y (sg13g2_nor2_1)      isolation gate
    0.3431     2.6439 ^      7  _15790_/A -> Y (sg13g2_inv_1)       second inverter
    0.3576     3.0015 v      4  _16336_/A -> Y (sg13g2_nand2_1)     multiplier array

The gated operands drive only the multiplier, and the ALU, branch compare and address adder keep
the ungated ones, so each operand net carries less load. That also removes 117 buffers, which more
than pays for the 64 gates. The rest of the difference at the endpoint lies in the carry-save trees,
which synthesis built differently in the two runs.

The decoded multiply now drives 64 gate inputs, and its path into the sub-products is as close to
the period as the bypass path (+0.008 ns by fan-out). In the core ``ex_op`` leaves a register, so
its path starts with the clock-to-output delay alone.

Both releases' sub-product paths are among the copy's closest paths, and 1.3 keeps the margin that
1.2 had. The bypass and decode paths into the sub-products should be checked again in sign-off's
timing of the 1.3 partition.

Not run
-------

The trial does not place, route or extract the copy, and does not time hold or the fast corner. It
synthesizes the copy apart from the partition, so the bypass multiplexer's drivers, the wire across
the partition and the other copy's load on the operands that both share are missing. Its netlists were neither simulated nor proved
equal to the RTL. The layout of the 1.3 partition and its sign-off timing are the figures that
count, and they were not part of this run.
