Top scan order, crossings, equivalence and hold
===============================================

These runs took the top's sign-off from an open list of misses in scan timing, crossings,
equivalence and hold to the partial run below, on the layouts of the record Top clock trunk and insertion delay.

Scan order
----------

The chains ran wake, core, then control registers. The first of these runs failed setup by
0.476 ns on the paths from ``scan_in[k]`` into the first wake register of each chain, against the
7.843 ns bound from ``core_clk`` to ``wake_clk``: the port's input delay of 3.9 ns counts from the
mean clock arrival (3.94 ns), so the path starts at the bound.

.. code-block:: text

   Startpoint: scan_in[1] (input port clocked by core_clk)
   Endpoint: u_wake.count[8]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by wake_clk)
                          3.90    7.84 v input external delay
                          7.84    7.84   max_delay
                                 -0.48   slack (VIOLATED)

The chains now run control, wake, then core registers, and every step between clocks is timed or
bounded:

.. list-table::
   :header-rows: 1

   * - Step of each chain
     - Clocks
     - Constraint
   * - ``scan_in`` to the first control register
     - ``core_clk`` to ``ctl_clk``
     - synchronous
   * - lockup latch after the control registers to the first wake register
     - ``ctl_clk`` to ``wake_clk``
     - bounded to 7.843 ns, hold cut; the scan input carries nothing while ``scan_en`` is low
   * - lockup latch after the wake registers to the next core register
     - ``wake_clk`` to ``core_clk``
     - the wake crossing bound, 7.843 ns, hold cut, for the same reason
   * - last core register to the latch before ``u_core0``, and on through the partitions
     - ``core_clk``
     - synchronous

The bound from ``core_clk`` into the wake domain is gone, since no such path is left. An order of
control, core, then wake was tried first: sign-off's crossing check then found eight new crossings
from the last wake register of each chain into the lockup latch before ``u_core0``
(``u_wake.count[25] (wake_clk) to scan_lockup_7_2 (core_clk)``), so the core registers now end the
segment. The stages of every synchroniser stay together, and the floorplan check passes all eight
chains, their balance (151 to 152 flops) and the 24 lockup latches.

Sign-off's electrical check then found the scan inputs with no buffer at their ports (``8 ports meet
logic with no buffer or pad between: scan_in[0] ...``), which the flow's port buffering had left
out. The top's repair hook after the clock tree now puts a ``sg13g2_buf_1`` on each.

Crossings
---------

The 43 crossings of the functional mode now have entries in the top's sign-off configuration, as
Crewkerne specification, sections Clocks and Resets describe them: the core reset pin into its
synchroniser, the divider and control resets as reset synchronisers, the wake reset, the released
wake reset and bit 0 of the wake count into two-flop synchronisers on ``core_clk``, and the 32-bit
wake count as held data taken by a clock gate that follows those synchronisers. Each entry is
limited to ``func``. Sign-off searches no crossing in ``shift``, where every register runs on
``core_clk`` and the resets are held, so no test-mode entry was written.

Equivalence
-----------

Both equivalence checks failed on the partitions' 24 scan inputs, which the layout feeds from lockup
latches and the RTL from the chain through the partitions. The ``[[inserted]]`` entry now holds
``crew_core/scan_in`` at 0 in both designs, as it holds ``scan_en`` and ``test_mode``. Both checks
pass (``6 of 6 items``; ``note: compared only with scan_en = 0, test_mode = 0, crew_core/scan_in =
0``). What the hold leaves out is the partitions' scan inputs in shift mode, which the scan shift
check covers.

Hold
----

The top's own hold was +0.010 ns at the fast corner in the record First routing of both levels,
and flat timing read it 54 ps tighter. The worst flat hold paths end at output ports, and their
required time counts from a reference pin inside a partition:

.. code-block:: text

   Startpoint: u_ahb.ahb_htrans[1]$_DFFE_PP0P_
   Endpoint: ahb_htrans[1] (output port clocked by core_clk)
                  0.07    0.00    3.14 ^ u_core2/u_regfile.registers[9][18]$_DFFE_PN0P_/CLK
                                 -0.11   slack (VIOLATED)

The constraints place every port budget at the register nearest the mean clock arrival. The top's
sign-off takes that mean over the top's registers, and leaves the partitions out. A flat session
sees the partitions' 12,675 registers as well, and its mean moves towards theirs. Where the
partitions' registers arrive later than the top's, flat hold at the output ports is short of the
top's own by the gap; where they arrive earlier, flat hold at the input ports is. The gap at the
fast corner was 54 ps with the old tree, about 0.26 ns on the first partition with the top's
registers asked 0.35 ns early, 0.21 ns with 0.2 ns (``mon_corrected[2]``: +0.150 ns in the top's
sign-off, -0.060 ns flat), and is 0.23 ns on the final layout (``ahb_htrans[0]``: +0.131 ns against
-0.100 ns, reference pin ``u_core1/u_exec_a/mem_address[21]$_DFFE_PP_/CLK``). On the second
partition, whose registers came earlier than the top's, flat hold failed instead at inputs at the
slow corner (``irq_src[2]`` to ``u_irq.previous[2]``, -0.014 ns).

With the reference pins that the top's sign-off chose (its effective constraints of the functional
mode at the fast corner) read into the flat session of the first partition's layout, flat hold came
to +0.050 ns against +0.058 ns in the top alone, which leaves about 8 ps for the partition views'
boundary arcs and the flat parasitics at the partition pins. That session's setup figures came out
wrong by tens of nanoseconds and were not used. The flat check itself still counts from all
registers, and reads -0.100 ns (func) and -0.098 ns (shift) at the fast corner on the final layout.

The top's hold repair now aims at 0.1 ns, because sign-off reads fast-corner hold up to 40 ps
tighter than the flow, with its minimum RC and with the scan clock reaching the control registers
through the test clock mux, which the flow does not time. The margin before that was 0.05 ns, and
sign-off then read 0.034 ns in shift (``axi_wdata[10]`` to ``u_axi.request_data[10]``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout of these runs
     - Final layout
   * - Setup WNS, slow (flow)
     - -0.476 ns, TNS -3.750 ns
     - +1.003 ns
   * - Hold WNS, slow / fast (flow)
     - +0.246 / +0.072 ns
     - +0.322 / +0.067 ns
   * - Sign-off setup, slow
     - not run
     - +0.867 ns
   * - Sign-off hold, fast, func / shift
     - not run
     - +0.065 / +0.061 ns (``stim_ready`` to ``u_stim.stim_valid``)
   * - Flat setup, slow, func
     - not run
     - +0.057 ns
   * - Crossings without an entry
     - 43
     - 0
   * - Equivalence, ``equiv`` and ``rtl``
     - fail on 24 macro inputs
     - pass

The partial sign-off run on the final layout (``--only slack,clocks,electrical,crossings,equiv,rtl,
placement,routing,grid,ir``) passed every check but ``crossings``, which fails only because its
pending row has nothing left under it. It read an IR drop of 0.124% (VSS), port register skew of
131 ps and a clock slew of at most 62 ps at the typical corner.

What was not run or still fails
-------------------------------

The scan shift simulation ran on both levels' final netlists: every chain of the top shifts through
the three partitions (1,735 to 1,739 flops) with no bit wrong. Flat hold fails at the output ports
at the fast corner, as traced above. The four-state reset check, ``drc``, ``lvs``, ``antenna``,
``power`` and the bench were not run on this layout.
