Own checks: first runs
======================

The project's own checks cover what sign-off does not measure: the floorplan and scan targets,
scan shift through every chain, the four-state reset, flat timing across both levels, insertion
delay and port register skew, and idle power. You run them with ``make check-floorplan``,
``make check-reset-x`` and ``make check-layout-own``, the last after a sign-off run of both levels.
This record gives their first runs on the design, what they found, and what is still unrun.

Inputs
------

The floorplan check read the flow's placed and routed DEFs of both levels in
``build/pd/LEVEL/judge/`` at RTL 65fb713. Every other check read the final netlists and each
corner's parasitics that sign-off wrote for both levels in ``build/signoff/LEVEL/`` (the top's at
10:00 on 24 December), with the workload's windows from its RTL run: full load from 66,650 to
143,310 ns and all cores in WFI from 144,523 to 160,211 ns.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 26 30 26 18

   * - Check and input
     - Figure
     - Limit
     - Verdict
   * - floorplan, partition placed
     - chains not stitched, 75.25% filled
     - eight chains
     - fail
   * - floorplan, partition routed
     - eight chains of 528 to 529 flops, 41,963 nets on Metal2 to Metal5
     - floorplan targets
     - pass, 16 items
   * - floorplan, top placed
     - utilisation 60.40%, no keep-out round the partitions
     - 61 +- 1%, 10 um and 2 um bands
     - fail on keepout
   * - floorplan, top routed
     - utilisation 62.79%, chains of 151 to 152 top flops through all partitions, 24 lockups
     - 61 +- 1%
     - fail on utilisation and keepout
   * - reset, RTL
     - 0 unknown samples in 9,787 cycles, ID 0x43524B31, STATUS 0x00030303
     - none unknown
     - pass
   * - reset, final netlists
     - 0 unknown samples in 9,787 cycles
     - none unknown
     - pass
   * - scan shift, partition
     - eight chains of 528 to 529 flops, no bit wrong
     - every chain
     - pass
   * - scan shift, top
     - chains 3 and 5 pass no stream, the other six 1,735 to 1,739 flops with no bit wrong
     - every chain
     - fail
   * - insertion delay
     - 4.194 ns (4.404 ns derated) at ``u_axi.axi_rdata[7]``; partition flops 3.666 to 3.858 ns,
       SRAMs 3.394 to 3.470 ns
     - 3.0 ns
     - fail
   * - port register skew
     - 6 to 105 ps about the mean in each group, partitions 56 to 95 ps before the top's
     - 300 ps
     - pass
   * - flat timing, func
     - setup -4.209 ns at slow and -1.528 ns at fast, 8 ends each; hold 0.171 and 0.025 ns
     - 0 ns
     - fail
   * - flat timing, shift
     - setup 17.118 and 18.836 ns, hold 0.153 and 0.009 ns
     - 0 ns
     - pass
   * - idle power
     - cells 3.265 of 66.3 mW (4.9%), SRAMs 0.015 and 48.3 mW, every pin from the dump
     - 15%
     - pass

Findings
--------

Scan chains 3 and 5 of the top lose their data in the uncore. Chain 3 passes through
``u_resets.u_ctl_sync``, whose asynchronous reset is ``ctl_rst_n`` and ``u_start_sync``'s output,
and chain 5 through ``u_resets.u_start_sync``, whose reset is ``u_divider_sync``'s output. In shift
mode those outputs are scan flops, so every shifted zero clears the synchroniser behind them. The
domain resets bypass their synchronisers in test mode, but the synchronisers' own resets do not.
A dump of the top shows chain 3 toggling 1,465 times up to ``u_axi.axi_bresp[1]`` and once after
the synchroniser. The fix belongs in ``crew_resets``: take those two resets from the pins while
``test_mode`` is high.

The eight failing setup paths of flat timing run from ``scan_lockup_4_0`` and ``scan_lockup_5_0``
(on ``ctl_clk``) to ``u_wake.count`` flops (on ``wake_clk``) through their scan inputs, which no
exception bounds in ``func``. They lie in the top alone, and the top's sign-off run reads the same
-4.210 ns. Flat hold is 54 ps tighter than the top's own figure at the fast corner (0.025 against
0.079 ns in func, 0.009 against 0.063 ns in shift). The worst flat hold paths end at output ports
(``mon_rollback[2]`` in func, ``axi_arready`` in shift), and why they read tighter flat has not been
traced.

The insertion delay is over its limit everywhere: 1,212 of the top's 1,213 clock pins, every one
of the partitions' 12,675 and all 15 SRAMs lie past 3.0 ns. On its way to the core reset
synchroniser the clock has passed 34 buffers and inverters by 3.16 ns, so the trunk alone uses
the budget.

The keep-out target is a band of 10 um before a macro's pins and 2 um on its other sides. The
partition's SRAMs have it from their placement blockages, and the top's partitions have none.

The final partition netlist names its cells with an escaped divider, such as
``u_exec_a/_10107_``, and the dump carries those names unescaped. The power tools then read the
slash as a level of hierarchy and left 50.2% of the pins without activity, which failed the
activity items. The windows' dumps now escape it, and every pin takes its activity from the dump.

Bad inputs
----------

Each check was seen to fail on a bad input. The floorplan check failed on copies of a routed test
DEF with one SRAM turned to MY, a pin moved to the north edge, a scan input cut, a wire put on
TopMetal2 and a blockage removed. The reset check failed on a copy of the RTL whose ``stim_valid``
lost its reset (9,787 unknown samples). The scan shift check failed on a test netlist with one
scan input tied low. The flat checks failed on a test layout with an unbuffered clock, and the
power check on a dump priced against a newer synthesis of its netlist (59.9% of pins from the
dump).

Unrun
-----

Every check has run on the design. IR drop needs no check of the project's own, because each
level's sign-off run judges its own drop against its 1.5% share. Revision B's pin positions have no check yet.
