Crewkerne interface
===================

Crewkerne connects three cores to five outside parties: a host that configures the block and loads
firmware over AXI4-Lite, a peripheral fabric reached over AHB-Lite, a stimulation sequencer fed by a
valid/ready command stream, interrupt sources, and a safety monitor that reads the ``mon_`` outputs.
This document gives what you can see at those ports and in the registers, which is what a testbench
checks. The design behind it is described in the Crewkerne specification.

The top level is ``crewkerne``, with three cores. Bit ``k`` or byte ``k`` of a per-core field
belongs to core ``k`` (instance ``u_core<k>``). Bits of a per-core field above core 2 read 0,
ignore writes and never change. The two-core derivative of release 1.4 differs only as the section
Two-core derivative gives.

Ports
-----

Every output is driven straight from a flop. A port marked ``core_clk`` is sampled or launched on the
rising edge of ``core_clk``. A port marked ``ctl_clk`` is sampled or launched on a control edge, which
is a rising edge of ``core_clk`` that ends a cycle in which ``ctl_phase`` is high.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 10 8 54

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - Core clock, 127.5 MHz. In shift mode it is the scan clock.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - Core domain reset, asserted low.
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - south
     - Control domain (AXI4-Lite slave) reset, asserted low.
   * - ``wake_clk``
     - in
     - 1
     -
     - south
     - Wake clock, 32.768 kHz, asynchronous to ``core_clk``.
   * - ``wake_rst_n``
     - in
     - 1
     - async
     - south
     - Wake domain reset, asserted low.
   * - ``ctl_phase``
     - out
     - 1
     - ``core_clk``
     - west
     - High in the ``core_clk`` cycle that ends on a rising edge of the internal control clock.
       While both resets hold the divider, until two ``core_clk`` edges after the first of them
       rises, it stays high and marks no control edge.
   * - ``axi_awaddr``
     - in
     - 16
     - ``ctl_clk``
     - west
     - Write address, bytes. Bits 1:0 must be 0.
   * - ``axi_awvalid``, ``axi_awready``
     - in, out
     - 1
     - ``ctl_clk``
     - west
     - Write address handshake.
   * - ``axi_wdata``
     - in
     - 32
     - ``ctl_clk``
     - west
     - Write data.
   * - ``axi_wstrb``
     - in
     - 4
     - ``ctl_clk``
     - west
     - Byte strobes. Must be ``4'hF``.
   * - ``axi_wvalid``, ``axi_wready``
     - in, out
     - 1
     - ``ctl_clk``
     - west
     - Write data handshake.
   * - ``axi_bresp``
     - out
     - 2
     - ``ctl_clk``
     - west
     - Write response: OKAY (0) or SLVERR (2).
   * - ``axi_bvalid``, ``axi_bready``
     - out, in
     - 1
     - ``ctl_clk``
     - west
     - Write response handshake.
   * - ``axi_araddr``
     - in
     - 16
     - ``ctl_clk``
     - west
     - Read address, bytes. Bits 1:0 must be 0.
   * - ``axi_arvalid``, ``axi_arready``
     - in, out
     - 1
     - ``ctl_clk``
     - west
     - Read address handshake.
   * - ``axi_rdata``
     - out
     - 32
     - ``ctl_clk``
     - west
     - Read data.
   * - ``axi_rresp``
     - out
     - 2
     - ``ctl_clk``
     - west
     - Read response: OKAY (0) or SLVERR (2).
   * - ``axi_rvalid``, ``axi_rready``
     - out, in
     - 1
     - ``ctl_clk``
     - west
     - Read data handshake.
   * - ``ahb_haddr``
     - out
     - 32
     - ``core_clk``
     - west
     - Address.
   * - ``ahb_htrans``
     - out
     - 2
     - ``core_clk``
     - west
     - IDLE (``2'b00``) or NONSEQ (``2'b10``) only.
   * - ``ahb_hwrite``
     - out
     - 1
     - ``core_clk``
     - west
     - 1 for a write.
   * - ``ahb_hsize``
     - out
     - 3
     - ``core_clk``
     - west
     - Byte (0), halfword (1) or word (2).
   * - ``ahb_hwdata``
     - out
     - 32
     - ``core_clk``
     - west
     - Write data, in the data phase.
   * - ``ahb_hrdata``
     - in
     - 32
     - ``core_clk``
     - west
     - Read data.
   * - ``ahb_hready``
     - in
     - 1
     - ``core_clk``
     - west
     - Transfer done. The master has no ``HREADYOUT`` of its own and reads this as the bus's ``HREADY``.
   * - ``ahb_hresp``
     - in
     - 1
     - ``core_clk``
     - west
     - OKAY (0) or ERROR (1), two-cycle error response.
   * - ``stim_data``
     - out
     - 32
     - ``core_clk``
     - east
     - Stimulation command.
   * - ``stim_valid``, ``stim_ready``
     - out, in
     - 1
     - ``core_clk``
     - east
     - Command handshake.
   * - ``irq_src``
     - in
     - 8
     - ``core_clk``
     - south
     - Interrupt requests. A rising edge is latched.
   * - ``mon_fatal``
     - out
     - 3
     - ``core_clk``
     - north
     - Core ``k`` halted by the fatal rule. Level, until the core domain is reset.
   * - ``mon_halted``
     - out
     - 3
     - ``core_clk``
     - north
     - Core ``k`` halted. Level.
   * - ``mon_sleep``
     - out
     - 3
     - ``core_clk``
     - north
     - Core ``k`` in WFI with its clock stopped. Level.
   * - ``mon_rollback``
     - out
     - 3
     - ``core_clk``
     - north
     - One-cycle pulse for each rollback of core ``k``, as the rollback completes.
   * - ``mon_replay``
     - out
     - 3
     - ``core_clk``
     - north
     - One-cycle pulse for each execute mismatch of core ``k`` that is replayed.
   * - ``mon_corrected``
     - out
     - 3
     - ``core_clk``
     - north
     - One-cycle pulse for each single-bit error that core ``k`` corrected.
   * - ``mon_bus_error``
     - out
     - 1
     - ``core_clk``
     - north
     - A failed bus write is latched in ``BUS_ERR``. Level, until ``BUS_ERR`` is cleared.
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - south
     - Scan chain inputs, shift mode only.
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - south
     - Scan chain outputs. Low in the RTL, driven once the chains are stitched.
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan enable. Low in functional mode.
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - High in shift mode: every clock gate is open and the control and wake clocks are replaced by
       ``core_clk``. Low in functional mode.

The ``mon_`` pulses and levels follow the core's own event by two ``core_clk`` cycles at most, since
each passes one register in the core and one in the uncore. The exception is ``mon_corrected``: corrections of one core
that fall in the same cycle are queued, and each pulse comes one cycle later for every correction of
that core still waiting ahead of it. A correctable fetched word is counted once, when its corrected
word is written back to the instruction memory. A correctable word fetched on a wrong path is neither
written back nor counted. A copy of an instruction word read before its write-back is not corrected,
written back or counted again. A data word read again before its corrected write-back lands is
corrected and counted again.

Resets at the ports
-------------------

Each reset acts on its own domain only. The minimum length of each, and the sequence at power-up, are
given in the Crewkerne specification, section Resets. While a domain is in reset, no port accepts a
transfer for the logic behind it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - What you see
   * - ``core_rst_n``
     - ``ahb_htrans`` is IDLE and ``stim_valid`` is low, so a command that was waiting for
       ``stim_ready`` is withdrawn and lost. ``irq_src`` edges are not latched. Every AXI4-Lite
       access except a read of ``ID`` completes with SLVERR, reads return 0, and writes change
       nothing. ``mon_halted`` is high for every present core, and the other ``mon_`` outputs are
       low. After the release, each
       core clears its data memory (``init_done`` low in ``STATUS``) and then waits halted with ``RUN``
       at 0. After the release the master drives no AHB-Lite address phase until it has sampled
       ``ahb_hready`` high, so a data phase that the reset cut short is let finish, with ``ahb_haddr``,
       ``ahb_hwrite``, ``ahb_hsize`` and ``ahb_hwdata`` held until it ends. ``ctl_phase`` and the
       control clock keep running.
   * - ``ctl_rst_n``
     - The pin is sampled on control clock edges: the slave goes into reset just after the second
       control edge after ``ctl_rst_n`` falls, and from then on ``axi_awready``, ``axi_wready``,
       ``axi_arready``, ``axi_bvalid`` and ``axi_rvalid`` are low. While ``core_rst_n`` is low too,
       the control clock stops, and the slave goes into reset within two ``core_clk`` edges of the
       later of the two falls. An access accepted before the slave goes into reset but not answered is
       dropped without a response, and its write, if it had not yet taken effect, is lost. A firmware word already handed to a core's load port is
       written. The cores, the registers and the other ports carry on. ``ctl_phase`` and the control
       clock keep running.
   * - ``wake_rst_n``
     - The wake counter clears to 0 on the second or third ``wake_clk`` edge after ``wake_rst_n``
       falls. ``TIME`` reads 0 or its value before the reset until the counter
       resumes, and then counts from 0. No timer interrupt is raised while the wake domain is in reset.
       Every other port carries on.

The power-up sequence holds ``core_rst_n`` and ``ctl_rst_n`` low together. That is the only case in
which the control clock stops. Either reset alone leaves it running, with ``ctl_phase`` unchanged.

Each reset passes a synchroniser, so its logic leaves reset on the second or third edge of its own
clock after the port rises. An access presented in the first cycle after that is accepted normally.

AXI4-Lite slave
---------------

The slave serves one access at a time. It raises ``axi_awready`` and ``axi_wready`` together, only
while both ``axi_awvalid`` and ``axi_wvalid`` are high, and ``axi_arready`` only while ``axi_arvalid``
is high. It accepts at most one access on each control edge and accepts no new access until the
response of the last one has been taken. When a read and a write are waiting together, the kind of
access not accepted last goes first, and the write goes first after a reset. Every access therefore
takes effect in the order of acceptance, and a read returns the value left by every write accepted
before it.

Ready is given within two control cycles of valid while the slave is idle. The response follows
acceptance within two control cycles, except for a write of ``LOAD_HI``, whose response follows the
core's answer (see Firmware load).

An access completes with SLVERR, with read data 0 and no effect, when:

* the address is not in the map below, or its bits 1:0 are not 0;
* ``axi_wstrb`` is not ``4'hF``;
* a write targets a read-only register;
* the core domain is in reset, unless it is a read of ``ID`` or a ``LOAD_HI`` whose word the core
  wrote before the reset, which completes with OKAY;
* it is a ``LOAD_HI`` write that the core refuses.

Write-only registers read as 0 with OKAY. Unused bits read 0 and ignore writes.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - R
     - ``0x43524B31``
     - Block identifier.
   * - ``0x0004``
     - ``RUN``
     - RW
     - 0
     - Bit ``k``: 1 runs core ``k``, 0 asks it to halt.
   * - ``0x0008``
     - ``STATUS``
     - R
     - see fields
     - Byte ``k``: bit 0 ``init_done``, bit 1 halted, bit 2 sleeping, bit 3 fatal.
   * - ``0x000C``
     - ``CKPT_INTERVAL``
     - RW
     - 0
     - Bits 15:0: core cycles in the run state from the first instruction retired after a
       checkpoint to the next interval checkpoint. 0 turns interval checkpoints off, and 1 takes one
       after every retired instruction. Release 1.0 counted from the end of the checkpoint, and its
       cores stopped at values shorter than the pipeline's refill.
   * - ``0x0010``
     - ``LOAD_ADDR``
     - RW
     - 0
     - Bits 8:0 word, bit 9 target (0 instruction memory, 1 data memory), bits 13:12 core.
   * - ``0x0014``
     - ``LOAD_LO``
     - W
     - 0
     - Bits 31:0 of the next firmware word.
   * - ``0x0018``
     - ``LOAD_HI``
     - W
     -
     - Bits 63:32 of the next firmware word. The write sends the whole word to the load port.
   * - ``0x0020``
     - ``INJ_EXEC``
     - RW
     - 0
     - Bits 4:0 result bit, bit 5 enable, bits 9:8 core.
   * - ``0x0024``
     - ``INJ_ECC``
     - RW
     - 0
     - Bits 7:0 check-bit mask, bits 9:8 target, bits 13:12 core, bit 16 arm.
   * - ``0x0030``
     - ``BUS_ERR``
     - R/W1C
     - 0
     - Bit 0 valid, bits 5:4 core that issued the failed write. Writing 1 to bit 0 clears the
       whole record, so bit 0, the core field and ``BUS_ERR_ADDR`` read 0 afterwards.
   * - ``0x0034``
     - ``BUS_ERR_ADDR``
     - R
     - 0
     - Address of the failed write.
   * - ``0x0040 + 0x10*k``
     - ``REPLAYS_k``
     - R
     - 0
     - Bits 15:0: replays of core ``k``.
   * - ``0x0044 + 0x10*k``
     - ``CORRECTED_k``
     - R
     - 0
     - Bits 15:0: corrected single-bit errors of core ``k``.
   * - ``0x0048 + 0x10*k``
     - ``ROLLBACKS_k``
     - R
     - 0
     - Bits 15:0: rollbacks of core ``k``.
   * - ``0x004C + 0x10*k``
     - ``CHECKPOINTS_k``
     - R
     - 0
     - Bits 15:0: completed checkpoints of core ``k``.
   * - ``0x0080``
     - ``IRQ_PENDING``
     - R
     - 0
     - As the cores' local register of the same name.
   * - ``0x0084``
     - ``TIME``
     - R
     - 0
     - Wake counter, in ``wake_clk`` periods.

Every register except the constant ``ID`` belongs to the core domain and is reset by
``core_rst_n``. The wake counter behind ``TIME`` belongs to the wake domain, and the control domain
holds only the slave's handshake state.

The event counters count the pulses of the matching ``mon_`` output and stop at ``0xFFFF``. In
``STATUS``, ``halted`` is 1 from a reset until the core first starts, and from the moment a halt
request or the fatal rule stops it until it starts again. ``sleeping`` and ``fatal`` follow
``mon_sleep`` and ``mon_fatal``.

Running and halting
~~~~~~~~~~~~~~~~~~~

Setting bit ``k`` of ``RUN`` starts core ``k`` once its data memory has been cleared. The core first
takes a checkpoint and then executes from the address where it stopped, or from ``0x00000000`` after a
reset. Clearing the bit asks the core to halt. It stops at an instruction boundary once its pipeline,
any checkpoint or rollback in progress and its bus access have completed, and its registers keep
their values. A halt request opens the clock of a core that sleeps in WFI, and the WFI then counts as
completed. A core halted by the fatal rule ignores ``RUN`` until the core domain is reset.

Firmware load
~~~~~~~~~~~~~

Firmware is written one 64-bit word at a time into a halted core:

#. Clear the core's bit in ``RUN`` and wait until ``STATUS`` shows it halted with ``init_done`` set.
#. Write ``LOAD_ADDR`` with the core, the target memory and the first word address.
#. For each word, write ``LOAD_LO`` with bits 31:0 and then ``LOAD_HI`` with bits 63:32.

Word ``w`` holds the eight bytes at offset ``8*w`` of the target memory, bits 31:0 at the lower
address. The ``LOAD_HI`` write hands the word to the core's load port, which writes it with fresh
check bits. Its response is OKAY once the word is written, and ``LOAD_ADDR`` then steps to the next
word (511 wraps to 0). The core refuses the word, and the response is SLVERR with nothing written and
``LOAD_ADDR`` unchanged, when the core is not halted, has not finished clearing its data memory, is
absent, or is in reset. A word sent to a core that sleeps in WFI opens its clock first, and is then
refused because the core is not halted. ``LOAD_LO`` keeps its value after the write.

Fault injection
~~~~~~~~~~~~~~~

``INJ_EXEC`` flips one bit of the result of ``u_exec_b`` in the chosen core (the ALU result, or the
product of a multiply) for every instruction executed while the enable bit is set. An instruction
whose first execution alone takes the flip is replayed, and one whose replay takes it too rolls the
core back. Held, the flip makes every instruction mismatch, so the core rolls back and then halts with
``mon_fatal``.

``INJ_ECC`` makes the next write to the chosen memory of the chosen core store its check bits XORed
with the mask. The arm bit clears itself once the flip has been applied. One mask bit gives a
correctable error when the word is next read, and two give an uncorrectable one. A mask equal to the
check-bit column of a data bit makes the decoder take that data bit as the one in error, so the
corrected read flips it. A later store that reads the word from the memory writes the flipped bit
back with fresh check bits, which is how a test damages stored data from the ports.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Target
     - Memory
     - Write that takes the flip
   * - 0
     - instruction memory
     - the next word written through the load port
   * - 1
     - data memory
     - the next data-memory write (a store, a load-port word, an undo write or a corrected write-back)
   * - 2
     - checkpoint memory
     - the next checkpoint-memory write (an undo-log word or a checkpoint word)
   * - 3
     - register file
     - the next register write; mask bit 0 flips its parity bit

A write to ``INJ_ECC`` in the same cycle as the flip is applied wins, so the register holds what was
last written.

AHB-Lite master
---------------

The master makes single transfers: an address phase with ``ahb_htrans`` NONSEQ, then a data phase that
ends in a cycle with ``ahb_hready`` high. It never overlaps two transfers, so ``ahb_htrans`` is IDLE
in every data phase. The data of a byte or halfword write is repeated across ``ahb_hwdata`` (a byte
four times, a halfword twice), so the lanes that the address selects carry it. Addresses are aligned
to the size.

The three cores share the master. When more than one core has an access waiting, the master grants
them in round-robin order, starting after the core that was granted last, and with core 0 after a core
reset. The order between cores is therefore free. Each core has at most one bus access outstanding, so
its own accesses reach the master in program order.

An ERROR response ends the transfer as AHB-Lite specifies. For a read, the core takes a load access
fault (``mcause`` 5). For a write, the core carries on as if the write had succeeded, and the uncore
latches the failure as described under Bus errors.

Stimulation stream
------------------

``stim_data`` carries one command per transfer, and the transfer completes on a ``core_clk`` edge at
which ``stim_valid`` and ``stim_ready`` are both high. While ``stim_valid`` is high and ``stim_ready``
low, ``stim_data`` and ``stim_valid`` hold. Commands come from an 8-entry FIFO that the cores fill by
writing their local ``STIM_CMD`` register. When several cores write it in the same cycle, the FIFO
takes them in round-robin order, so the order between cores is free, and each core's own commands
leave in the order it wrote them.

Interrupts and the wake timer
-----------------------------

``irq_src`` is sampled on ``core_clk``. A rising edge, a 0 followed by a 1 on consecutive edges, sets
the matching bit of ``IRQ_PENDING``. A line that is high when the core domain leaves reset sets
nothing until it has been low. A pending bit is shared by the cores, and each core has its own
``IRQ_ENABLE`` mask. A core's external interrupt (``mip.MEIP``) is high while ``IRQ_PENDING`` and its
``IRQ_ENABLE`` share a set bit.

The wake counter counts ``wake_clk`` periods and wraps at 32 bits. The counter reads 1 on the first
``wake_clk`` edge after the wake logic leaves reset. ``TIME`` shows it to the host and the cores, at
most two ``wake_clk`` periods and three ``core_clk`` cycles late. Each core has its own ``TIMECMP``. A
core's timer interrupt (``mip.MTIP``) is set when ``TIME`` equals its ``TIMECMP``, and is cleared by a
write to that ``TIMECMP``. The compare is made in every cycle, so a ``TIMECMP`` write of the value
that ``TIME`` shows sets MTIP at once, and MTIP then stays set until ``TIMECMP`` is written.

What each core sees
-------------------

Memory map
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Addresses
     - Target
   * - ``0x00000000`` to ``0x00000FFF``
     - Instruction memory, 512 words of 64 bits, fetch only.
   * - ``0x00010000`` to ``0x00010FFF``
     - Data memory, 512 words of 64 bits.
   * - ``0x40000000`` to ``0x400000FF``
     - Local registers, through the bus port, word accesses only.
   * - ``0x80000000`` to ``0xFFFFFFFF``
     - AHB-Lite, through the bus port.

A load from any other address, the instruction memory included, takes a load access fault
(``mcause`` 5), and a store a store access fault (``mcause`` 7). A fetch from outside the instruction
memory takes an instruction access fault (``mcause`` 1). A jump or taken branch to an address whose
bits 1:0 are not 0 takes an instruction address misaligned fault (``mcause`` 0) on the jump. A load or
store that is not aligned to its size takes a misaligned fault (``mcause`` 4 or 6). Each core has its
own memories, so no two cores ever share a data-memory word.

Local registers
~~~~~~~~~~~~~~~

The local registers sit at ``0x40000000`` plus the offset. Each core reaches its own ``TIMECMP``,
``IRQ_ENABLE`` and ``HART``. The other registers are shared by the three cores.

.. list-table::
   :header-rows: 1
   :widths: 9 16 8 12 55

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x00``
     - ``STIM_CMD``
     - W
     -
     - Pushes a command into the stimulation FIFO. The write completes once the FIFO has taken it.
   * - ``0x04``
     - ``STIM_FREE``
     - R
     - 8
     - Free FIFO entries.
   * - ``0x08``
     - ``TIME``
     - R
     - 0
     - Wake counter.
   * - ``0x0C``
     - ``TIMECMP``
     - RW
     - ``0xFFFFFFFF``
     - This core's timer compare. A write clears its timer interrupt.
   * - ``0x10``
     - ``IRQ_PENDING``
     - R
     - 0
     - Bits 7:0 latched ``irq_src`` edges, bit 8 a latched bus error (``BUS_ERR`` bit 0).
   * - ``0x14``
     - ``IRQ_ENABLE``
     - RW
     - 0
     - This core's enable mask, bits 8:0.
   * - ``0x18``
     - ``IRQ_CLEAR``
     - W
     -
     - Writing 1 to a bit of 7:0 clears that pending bit. Bit 8 clears only through ``BUS_ERR``.
   * - ``0x1C``
     - ``HART``
     - R
     - ``k``
     - This core's number, equal to ``mhartid``.
   * - ``0x20``
     - ``BUS_ERR``
     - R/W1C
     - 0
     - The same register as the host's ``BUS_ERR``.
   * - ``0x24``
     - ``BUS_ERR_ADDR``
     - R
     - 0
     - The same register as the host's ``BUS_ERR_ADDR``.

A read of a write-only offset returns 0. A read of an offset outside this table, or a byte or halfword
access, is a failed bus access. A failed read takes a load access fault. A failed write, a write to a
read-only offset included, changes nothing and is latched as a bus error.

Every local register belongs to the core domain except ``TIME``.

Bus writes
~~~~~~~~~~

A bus write is any store through the bus port: an AHB-Lite write or a write of a local register. Before
it is released, the core takes a checkpoint that records its state just after the store commits, so
a rollback never repeats or loses a bus write. The core then waits for the write to complete before
the next instruction.

The store commits in MEM and flushes the instructions behind it. Its checkpoint starts in the third
cycle after the store was in EX and takes ``f + d + 9`` cycles (Crewkerne specification, section
Penalties). The core requests the write in the cycle after the checkpoint writes its header. The
table gives the cycles after that header write and before the next instruction is in EX. A checkpoint
that no bus write follows has 4 such cycles. The figures are counted from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bus write
     - Cycles after the header write, before the next instruction is in EX
   * - AHB-Lite write
     - 9, plus 1 for each cycle of the transfer with ``ahb_hready`` low (a wait state, or the first
       cycle of an ERROR response), plus at most 3 and that transfer's own wait states for each
       transfer of another core that is granted first or already under way
   * - ``STIM_CMD``
     - 7, plus 1 for each cycle in which the FIFO is full and 1 for each command of another core that
       the FIFO takes first
   * - Other local register
     - 7

With no wait state and no other core first, an AHB-Lite write therefore holds back the next
instruction by ``f + d + 20`` cycles beyond the store's own cycle, and a local register write by
``f + d + 18``.

Bench run ``test=bus`` (run ``work17-2``) measures one core's writes in a row. Its AHB-Lite byte
writes follow each other every 23 cycles (``bus_write_ahb_cycles``). That is the store's own cycle,
21 cycles for a write whose checkpoint writes one register (``f`` 0, ``d`` 1), and the one
instruction between the writes. Its ``STIM_CMD`` writes follow each other every 30 cycles
(``bus_write_stim_cycles``). That is the store's own cycle, 21 cycles for a write whose checkpoint
writes three registers, and 8 cycles for the six instructions and the 2 bubbles of the taken branch
between the writes.

Bus reads
~~~~~~~~~

A bus read starts only after the load's own compare, and the compares of every older instruction
(multiplies included), have passed. A replay therefore never repeats a bus read. A rollback does: it
returns the core to its last checkpoint, and every bus read made since then is made again. Reads of
peripherals with side effects (a FIFO pop, a clear-on-read register) can therefore repeat after a
rollback, and firmware that must not see this has to take a checkpoint, for example by a bus write,
after such a read. The core waits for each bus read to complete.

Bus errors
~~~~~~~~~~

A failed bus write (an AHB-Lite ERROR response to a write, or a failed local write) sets ``BUS_ERR``
bit 0, records the core and the address, sets ``IRQ_PENDING`` bit 8 and raises ``mon_bus_error``. No
rollback restores ``BUS_ERR``. While bit 0 is set, later failures are not recorded, so the register
keeps the first. Of failures in one cycle, an AHB-Lite write failure is recorded, and otherwise that
of the lowest-numbered core. A failure that arrives in the same cycle as a clear is recorded.

CSRs and traps
~~~~~~~~~~~~~~

Each core runs RV32IM in machine mode. It implements ``mstatus`` (``MIE``, ``MPIE``; ``MPP`` reads as
3), ``mie`` (``MEIE``, ``MTIE``), ``mip`` (``MEIP``, ``MTIP``, read only), ``mtvec`` (direct mode, reset
0), ``mepc``, ``mcause``, ``mscratch``, ``mhartid``, and ``mcycle`` with its alias ``cycle``. ``mcycle``
holds the low 32 bits of the count of the core's own clock cycles since its reset, so it stops while
the core sleeps. It ignores writes and is not restored by a rollback. Writes to ``mip`` are ignored. An access to any other CSR, or a write to a
read-only CSR number, is an illegal instruction. ``fence`` executes as a no-op.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Trap
     - ``mcause``
   * - instruction address misaligned
     - 0
   * - instruction access fault
     - 1
   * - illegal instruction
     - 2
   * - ``ebreak``
     - 3
   * - load address misaligned, load access fault
     - 4, 5
   * - store address misaligned, store access fault
     - 6, 7
   * - ``ecall``
     - 11
   * - machine timer interrupt
     - ``0x80000007``
   * - machine external interrupt
     - ``0x8000000B``

An interrupt is taken at an instruction boundary when ``mstatus.MIE`` and its enable bit are set. The
external interrupt goes before the timer interrupt. The instruction in MEM takes the interrupt and
does not commit. In the design, the handler's first instruction reaches EX at most 5 ``core_clk``
cycles after the edge that samples an ``irq_src`` rise, or after the edge from which ``TIME`` equals
``TIMECMP``, while the core runs without a stall, and at most 12 cycles from WFI. Each cycle
in which MEM then holds no instruction adds one, which is up to 32 behind a divide, and a bus access,
a checkpoint or a rollback in progress puts the handler's first instruction 8 cycles after its end. No
bench run measures these figures. WFI stops the core's clock once the pipeline and the bus port are
empty. The clock starts again on a pending interrupt whose ``mie`` bit is set, whatever
``mstatus.MIE`` holds, on a halt request and on a word sent to the load port.

After a reset the registers ``x1`` to ``x31``, ``mstatus``, ``mie``, ``mepc``, ``mcause`` and
``mscratch`` read 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome
   * - Several cores with AHB-Lite accesses waiting
     - Granted one at a time in round-robin order. The order between cores is free, and each core's
       accesses stay in program order.
   * - Several cores writing ``STIM_CMD``
     - Taken into the FIFO in round-robin order. The order between cores is free, and each core's
       commands stay in the order it wrote them.
   * - Several cores writing ``IRQ_CLEAR`` in one cycle
     - Every bit written with 1 is cleared.
   * - An ``irq_src`` edge and a clear of its bit in one cycle
     - The bit stays set.
   * - A ``TIMECMP`` write in the cycle in which ``TIME`` reaches the old value
     - The write wins, and MTIP stays clear.
   * - A bus failure and a clear of ``BUS_ERR`` in one cycle
     - The failure is recorded.
   * - A second bus failure while ``BUS_ERR`` bit 0 is set
     - Not recorded; the first stays.
   * - AXI4-Lite accesses to one register
     - Take effect in the order of acceptance, writes and reads alike.
   * - ``LOAD_HI`` to a halted core whose data memory is cleared
     - Written, OKAY.
   * - ``LOAD_HI`` to a running core
     - Refused, SLVERR, nothing written.
   * - ``LOAD_HI`` to a core that sleeps in WFI without a halt request
     - The core's clock opens, the word is refused (SLVERR), and the core goes back to sleep.
   * - ``LOAD_HI`` to a core that is clearing its data memory, or to a core in reset
     - Refused, SLVERR, nothing written.
   * - A halt request to a core in WFI
     - The clock opens, the WFI completes, and the core halts.
   * - A write of ``INJ_ECC`` in the cycle its flip is applied
     - The written value stays.
   * - An AHB-Lite read before a rollback
     - Made again after the rollback if it lies after the checkpoint.
   * - A replay
     - Never repeats a bus read or a bus write.
   * - An AHB-Lite write answered with ERROR
     - Latched in ``BUS_ERR`` with core and address, ``IRQ_PENDING`` bit 8 and ``mon_bus_error``. No
       trap, and no rollback undoes the latch.
   * - Any bus write
     - Preceded by a checkpoint, so a rollback neither repeats nor loses it.

Two-core derivative
-------------------

The derivative of release 1.4 holds cores 0 and 1 (``u_core0`` and ``u_core1``). Its top module,
``crewkerne_2c``, is delivered as the level ``crewkerne_2c`` in revision A and ``crewkerne_2c_b`` in
revision B, from the same netlist. Its ports, clocks, resets, register map, local registers, memory
map and timing are those of ``crewkerne``, except as given in this section. Bits of a per-core field
above core 1 read 0, ignore writes and never change.

What follows was read from the RTL at ``NUM_CORES`` = 2: the top (``rtl_1_4/crewkerne_2c.sv``), the
host registers (``crew_regs``), the AXI4-Lite slave (``crew_axi_slave``), the local registers
(``crew_local_regs``), the AHB-Lite master (``crew_ahb_master``), the stimulation FIFO
(``crew_stim``), the round-robin arbiter (``crew_rr_arbiter``), the bus error latch
(``crew_bus_error``) and the monitor registers (``crew_monitor``).

Monitor outputs
~~~~~~~~~~~~~~~

Each per-core ``mon_`` output is two bits wide, bit ``k`` for core ``k``, with the meaning and timing
given under Ports.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Port
     - Width
     - During and after a core reset
   * - ``mon_halted``
     - 2
     - ``2'b11``, each bit until its core first starts
   * - ``mon_fatal``, ``mon_sleep``, ``mon_rollback``, ``mon_replay``, ``mon_corrected``
     - 2
     - 0
   * - ``mon_bus_error``
     - 1
     - 0

All cores are in WFI when both ``mon_sleep`` bits are high. The monitor unit inside keeps three bits
for each output, and the bit of the missing core is held at 0 and drives no port.

Registers that name core 2
~~~~~~~~~~~~~~~~~~~~~~~~~~

On ``crewkerne`` these fields act on core 2. On the derivative they act on no core, and the host
sees the following.

.. list-table::
   :header-rows: 1
   :widths: 18 18 22 26 16

   * - Register
     - Field
     - Read
     - Write
     - Response
   * - ``RUN`` (``0x0004``)
     - bit 2
     - 0
     - ignored, and no core starts
     - OKAY
   * - ``STATUS`` (``0x0008``)
     - byte 2
     - 0 in every bit, from reset on
     - read-only, as every field
     - OKAY for a read, SLVERR for a write
   * - ``LOAD_ADDR`` (``0x0010``)
     - bits 13:12 set to 2
     - 2, as written
     - held
     - OKAY
   * - ``LOAD_HI`` (``0x0018``)
     - the word, while ``LOAD_ADDR`` names core 2
     - 0, as ever
     - refused at once: no load port sees the word, nothing is written and ``LOAD_ADDR`` does not
       step
     - SLVERR, within two control cycles
   * - ``INJ_EXEC`` (``0x0020``)
     - bits 9:8 set to 2
     - every field as written, the enable included
     - held, and no core takes a flip
     - OKAY
   * - ``INJ_ECC`` (``0x0024``)
     - bits 13:12 set to 2
     - every field as written
     - held, and no memory takes a flip, so an armed register stays armed (bit 16 set) until
       ``INJ_ECC`` is written again
     - OKAY
   * - ``REPLAYS_2``, ``CORRECTED_2``, ``ROLLBACKS_2``, ``CHECKPOINTS_2`` (``0x0060`` to ``0x006C``)
     - the whole register
     - 0
     - read-only
     - OKAY for a read, SLVERR for a write
   * - ``BUS_ERR`` (``0x0030``)
     - bits 5:4
     - 0 or 1, never 2
     -
     -

``LOAD_ADDR`` set to core 3, and ``INJ_EXEC`` or ``INJ_ECC`` set to core 3, act as on ``crewkerne``,
which is the same as core 2 above. The counters of core 3 (``0x0070`` to ``0x007C``) lie outside the
map on both tops, where core 2's stay in it.

``ID`` reads ``0x43524B31`` on both tops. After a core reset, ``STATUS`` bit 17 (core 2 halted) reads
1 on ``crewkerne`` until core 2 first starts, and 0 on the derivative, so firmware can tell the two
apart by it.

No local register names another core. ``HART`` and ``mhartid`` read 0 or 1, and the local ``BUS_ERR``
is the host's.

Order between the two cores
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both arbiters serve the two cores in turn. When both cores wait in the same cycle, the one not
served last goes first, and after a core reset that is core 0.

On the AHB-Lite master a core with an access waiting is therefore granted after at most one
transfer of the other core. The stimulation FIFO takes one command a cycle while it has a free
entry, alternately from each core while both wait. The order between the two cores is still free,
and each core's accesses and commands stay in its own order. The cycles that a bus write waits for
the other core's transfer (section Bus writes) come to at most one transfer.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests
     - Outcome on the derivative
   * - Both cores with AHB-Lite accesses waiting
     - Granted alternately, the core not granted last first, and core 0 first after a core reset.
   * - Both cores writing ``STIM_CMD``
     - Taken alternately by the same rule, one a cycle while an entry is free.
   * - ``LOAD_HI`` while ``LOAD_ADDR`` names core 2 or 3
     - Refused, SLVERR, nothing written, ``LOAD_ADDR`` unchanged.
   * - ``INJ_EXEC`` or ``INJ_ECC`` naming core 2 or 3
     - OKAY, held and read back as written, no flip. An armed ``INJ_ECC`` stays armed.
