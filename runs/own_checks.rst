Own checks: first runs
======================

The project's own checks cover what sign-off does not measure: the floorplan and scan targets,
scan shift through every chain, the four-state reset, flat timing across both levels, insertion
delay and port register skew, and idle power. You run them with ``make check-floorplan``,
``make check-reset-x`` and ``make check-layout-own``, the last after a sign-off run of both levels.
This record gives their first runs on the design, what they found, and what is still unrun.

Inputs
------

The layouts are those of the flow at RTL 65fb713: the placed and routed DEFs of both levels in
``build/pd/LEVEL/judge/``, and the routed netlists and parasitics in the flow's results. Sign-off had
written the partition's final netlist and parasitics, and not yet the top's. Flat timing and the
latency check therefore ran as a trial on the flow's own netlists and its single-corner
parasitics, read as every corner, so their figures are estimates and not the checks' verdicts. The
power trial took the top's flow parasitics and the partition's sign-off netlist and typical
parasitics, and is an estimate for the same reason.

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
   * - reset, synthesized netlists
     - 0 unknown samples in 9,787 cycles
     - none unknown
     - pass
   * - reset, routed netlists
     - 0 unknown samples in 9,787 cycles
     - none unknown
     - pass
   * - scan shift, partition (sign-off's final netlist)
     - eight chains of 528 to 529 flops, no bit wrong
     - every chain
     - pass
   * - scan shift, top (flow's routed netlists)
     - chains 3 and 5 pass no stream, the other six 1,735 to 1,739 flops with no bit wrong
     - every chain
     - fail
   * - insertion delay, trial
     - 4.013 ns (4.214 ns derated), latest at ``scan_lockup_4_0/GATE_N``
     - 3.0 ns
     - fail
   * - port register skew, trial
     - 4 to 106 ps about the mean in each group, partitions 151 to 178 ps before the top's
     - 300 ps
     - pass
   * - flat timing, trial
     - func setup -4.025 ns at slow, -1.535 ns at fast, hold met; shift met
     - 0 ns
     - fail
   * - idle power, synthesized netlists without parasitics
     - 0.611 of 70.8 mW (0.9%), every pin from the dump
     - 15%
     - mechanics only
   * - idle power, trial on the routed netlists
     - 3.552 of 67.8 mW (5.2%), every pin from the dump
     - 15%
     - pass, estimate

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

The eight failing setup paths of the flat trial run from ``scan_lockup_4_0`` (on ``ctl_clk``) to
``u_wake.count`` flops (on ``wake_clk``) through their scan inputs, which no exception bounds in
``func``. They lie in the top alone, so the top's own sign-off run will show them too.

The top's insertion delay in the trial is about 4.0 ns to the control clock's registers and the
lockup latches, against a limit of 3.0 ns. On its way to the core reset synchroniser the clock
has passed 34 buffers and inverters by 3.16 ns.

The keep-out target is a band of 10 um before a macro's pins and 2 um on its other sides. The
partition's SRAMs have it from their placement blockages, and the top's partitions have none.

The routed partition's netlist names its cells with an escaped divider, such as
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

Flat timing, insertion delay and port skew wait for the top's sign-off netlist and each corner's
parasitics, and idle power for the same, since it needs the final netlists and the typical
corner's parasitics. The trial figures above stand until then. IR drop needs no check of the project's own, because each level's sign-off run
judges its own drop against its 1.5% share. Revision B's pin positions have no check yet.
