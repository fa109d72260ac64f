Crewkerne specification
=======================

The design
----------

Crewkerne is the fault-tolerant processor complex of an implantable neurostimulator controller, built
in IHP SG13G2 for 127.5 MHz at the slow corner (1.08 V, 125 C), with hold met at the fast corner too.
It holds three identical RV32IM cores in machine mode and the shared logic, the uncore, that connects
them to a host, a peripheral fabric, a stimulation sequencer, interrupt sources and a safety monitor.

Each core executes every instruction in two copies of the execute stage, ``u_exec_a`` and
``u_exec_b``, and compares their results before anything is written. A mismatch replays the
instruction. Every memory word carries (72,64) SEC-DED check bits. A single-bit error is corrected in
the pipeline and written back. An uncorrectable error, a register parity error or a second mismatch on
one instruction rolls the core back to its last checkpoint, using an undo log of the data memory and
a saved copy of the registers. A core that cannot make progress this way halts and tells the safety
monitor.

One core with its five SRAMs is hardened once as the partition ``crew_core``, and the top level
``crewkerne`` instantiates it three times (``u_core0``, ``u_core1``, ``u_core2``) beside the uncore. The
parameter ``NUM_CORES`` of ``crewkerne`` (2 or 3, default 3) is the sizing parameter. What the ports
and registers do is given in Crewkerne interface.

Levels and cells
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Level
     - Contents
     - Cells (estimate)
     - Macros
   * - ``crew_core``
     - one core, its five SRAM wrappers, its root clock gate
     - 33,000
     - 5 SRAMs
   * - ``crewkerne``
     - uncore, three ``crew_core`` instances
     - 9,000 of its own
     - 3 partitions
   * - all levels
     -
     - 108,000
     - 15 SRAMs

The estimates are replaced by the counts of the first synthesis of each level. No logic is added or
removed to move a count. The sign-off cell limits of each level are twice these estimates.

Partition ports
---------------

The partition's outputs are all driven straight from flops, and every input except ``clk``,
``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in`` enters a flop before any logic. A path between the
uncore and a partition is therefore one flop-to-flop path through the top, and its budget is the
split given under Port budgets. All partition pins are on its west edge.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 69

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - ``core_clk``, ungated. The root clock gate is inside the partition.
   * - ``rst_n``
     - in
     - 1
     - Core reset from the uncore, asserted and released on a ``core_clk`` edge.
   * - ``hart_id``
     - in
     - 2
     - Constant per instance, read as ``mhartid``.
   * - ``run_req``
     - in
     - 1
     - Level: 1 run, 0 halt request.
   * - ``ckpt_interval``
     - in
     - 16
     - Checkpoint interval in core cycles, 0 for none.
   * - ``ld_valid``
     - in
     - 1
     - Load-port request, held until ``ld_ack``.
   * - ``ld_dmem``
     - in
     - 1
     - Target: 0 instruction memory, 1 data memory.
   * - ``ld_addr``
     - in
     - 9
     - 64-bit word address.
   * - ``ld_data``
     - in
     - 64
     - Whole word. The core forms the check bits.
   * - ``ld_ack``
     - out
     - 1
     - One-cycle pulse that ends a load-port request.
   * - ``ld_err``
     - out
     - 1
     - With ``ld_ack``: 1 when the word was refused and nothing was written.
   * - ``bus_req``
     - out
     - 1
     - Bus access request, held until ``bus_ack``.
   * - ``bus_write``
     - out
     - 1
     - 1 for a write.
   * - ``bus_addr``
     - out
     - 32
     - Byte address.
   * - ``bus_size``
     - out
     - 2
     - 0 byte, 1 halfword, 2 word.
   * - ``bus_wdata``
     - out
     - 32
     - Write data, replicated across the byte lanes as on AHB-Lite.
   * - ``bus_ack``
     - in
     - 1
     - One-cycle pulse that ends the access.
   * - ``bus_rdata``
     - in
     - 32
     - Read data, valid with ``bus_ack``.
   * - ``bus_err``
     - in
     - 1
     - Failed access, valid with ``bus_ack``.
   * - ``irq_ext``
     - in
     - 1
     - Level, machine external interrupt.
   * - ``irq_timer``
     - in
     - 1
     - Level, machine timer interrupt.
   * - ``inj_exec_en``
     - in
     - 1
     - While high, flip bit ``inj_exec_bit`` of the result of ``u_exec_b``.
   * - ``inj_exec_bit``
     - in
     - 5
     - Bit to flip.
   * - ``inj_ecc_arm``
     - in
     - 1
     - Level. The next write to the target stores its check bits XORed with ``inj_ecc_mask``.
   * - ``inj_ecc_target``
     - in
     - 2
     - 0 instruction memory, 1 data memory, 2 checkpoint memory, 3 register parity.
   * - ``inj_ecc_mask``
     - in
     - 8
     - Check-bit mask.
   * - ``inj_ecc_done``
     - out
     - 1
     - One-cycle pulse when the armed flip has been applied. The uncore then clears the arm.
   * - ``halted``
     - out
     - 1
     - The core is halted.
   * - ``sleeping``
     - out
     - 1
     - The root clock gate is closed in WFI.
   * - ``fatal``
     - out
     - 1
     - The core has halted by the fatal rule.
   * - ``init_done``
     - out
     - 1
     - The data-memory clear after reset has finished.
   * - ``ev_replay``
     - out
     - 1
     - Pulse for each replay.
   * - ``ev_corrected``
     - out
     - 1
     - Pulse for each corrected single-bit error.
   * - ``ev_rollback``
     - out
     - 1
     - Pulse for each rollback.
   * - ``ev_checkpoint``
     - out
     - 1
     - Pulse when a checkpoint completes.
   * - ``test_mode``
     - in
     - 1
     - Shift mode: the root clock gate is open.
   * - ``scan_en``
     - in
     - 1
     - Scan enable.
   * - ``scan_in``
     - in
     - 8
     - Chain inputs.
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, low in the RTL.

Registers
---------

The host's AXI4-Lite registers, each core's local registers, its CSRs and its memory map are given in
Crewkerne interface, sections Register map and What each core sees. The AXI4-Lite registers and the
local registers are flops of the uncore. ``RUN``, ``CKPT_INTERVAL``, ``INJ_EXEC`` and ``INJ_ECC`` drive
the partition ports of the same names, and ``LOAD_ADDR``, ``LOAD_LO`` and ``LOAD_HI`` drive the load
port.

Port budgets
------------

Every budget of a ``core_clk`` or ``scan_clk`` port counts from the mean arrival of its clock at the
port registers, and every port has a minimum delay of 0. The top's budgets are those of the requirements. Each ends at a flop in the uncore
(the ``mon_`` and ``stim_`` outputs, and the AHB-Lite master, are registered there), so no top budget
reaches a partition port.

.. list-table::
   :header-rows: 1
   :widths: 24 16 20 40

   * - Top ports
     - Clock
     - Budget outside
     - Share of the period
   * - ``ahb_*``
     - ``core_clk``
     - 3.9 ns
     - 49.7% of 7.843 ns
   * - ``stim_*``
     - ``core_clk``
     - 2.9 ns
     - 37.0% of 7.843 ns
   * - ``irq_*``, ``mon_*``
     - ``core_clk``
     - 3.5 ns
     - 44.6% of 7.843 ns
   * - ``ctl_phase``
     - ``core_clk``
     - 3.9 ns
     - 49.7% of 7.843 ns
   * - ``axi_*``
     - control edge of ``core_clk``
     - 7.8 ns
     - 49.7% of 15.686 ns
   * - ``scan_in``, ``scan_out``
     - ``scan_clk``
     - 10 ns
     - 25% of 40 ns

The AXI4-Lite budgets count from the control edge of ``core_clk`` at the ``core_clk`` port, not from
the internal control clock (see Timing constraints).

A path between the uncore and a partition runs from a flop to a flop within one ``core_clk`` period,
and the period is split between the two levels. The top's part holds the uncore flop, its decode or
arbitration logic and the wire along the west column to the partition's pins, up to about 1,000 um.
The partition's part is only the wire from its pin to the flop at the pin and that flop's setup, or
the clock-to-output and the same wire. The top therefore takes 65% of the period, and the partition
the other 35% (2.745 ns), which leaves 2.51 ns after the setup uncertainty of 0.235 ns.

.. list-table::
   :header-rows: 1
   :widths: 38 14 24 24

   * - Partition ports
     - Mode
     - Input delay
     - Output delay
   * - every input except the clock, ``test_mode`` and scan ports; ``rst_n`` for recovery and removal
     - ``func``
     - 0 to 65% of 7.843 ns (5.098 ns)
     -
   * - every output except ``scan_out``
     - ``func``
     -
     - 0 to 65% of 7.843 ns (5.098 ns)
   * - ``scan_in``, ``scan_en``, ``scan_out``
     - ``shift``
     - 0 to 25% of 40 ns (10 ns)
     - 0 to 25% of 40 ns (10 ns)
