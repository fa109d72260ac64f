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
core count was the sizing parameter until the first synthesis, and is now fixed at three
(``NUM_CORES`` in ``crewkerne``). Release 1.4 adds a two-core derivative beside it (section Release
1.4). What the ports and registers do is given in Crewkerne interface.

Levels and cells
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 36 16 18 16

   * - Level
     - Contents
     - Cells, estimate
     - Cells, first synthesis
     - Macros
   * - ``crew_core``
     - one core, its five SRAM wrappers, its root clock gate
     - 33,000
     - 34,680
     - 5 SRAMs
   * - ``crewkerne``
     - uncore, three ``crew_core`` instances
     - 9,000 of its own
     - 5,297 of its own
     - 3 partitions
   * - all levels
     -
     - 108,000
     - 109,337
     - 15 SRAMs

The counts of the first synthesis are those of the run record First synthesis of both levels (run
``synth-1``). Three cores come nearest 108,000 cells, so the design keeps three. The uncore came in
41% under its estimate, and the floorplan keeps the estimate's room for it. No logic is added or
removed to move a count. The sign-off cell limits of each level are twice the estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - Clock
     - Source
     - Period
     - Used by
   * - ``core_clk``
     - input port, near the middle of the west edge
     - 7.843 ns (127.5 MHz)
     - cores, AHB-Lite master, stimulation stream, interrupts, ``mon_`` outputs, ``ctl_phase``
   * - ``ctl_clk``
     - ``core_clk`` divided by two in the uncore, synchronous
     - 15.686 ns
     - AXI4-Lite slave
   * - ``wake_clk``
     - input port, asynchronous
     - 30,517.578 ns (32.768 kHz)
     - wake counter
   * - ``scan_clk``
     - the ``core_clk`` port in shift mode
     - 40 ns (25 MHz)
     - every scan flop

The divider is one flop behind a wrapper, and its output passes a test clock mux before it becomes
``ctl_clk``. ``ctl_phase`` is a ``core_clk`` flop that is high in the ``core_clk`` cycle ending on a
rising edge of ``ctl_clk``, so the system can tell the control edges of ``core_clk`` from the others.
Both are reset only while ``core_rst_n`` and ``ctl_rst_n`` are low together, and their release is
synchronised to ``core_clk``. Either reset alone therefore never cuts a pulse of ``ctl_clk``, and the
AXI4-Lite logic, which a reset of the core domain does not clear, never sees a runt edge.

Every signal between ``wake_clk`` and ``core_clk`` passes a two-flop synchroniser, or is a bus that is
captured only after a synchronised flag shows it stable. The wake counter reaches the core domain
this way: bit 0 of the counter is synchronised, and each change of it captures the whole count, which
is then stable for a full ``wake_clk`` period. ``ctl_clk`` and ``core_clk`` share their source, so
paths between them are ordinary synchronous paths. A signal from the core domain to the control
domain is held until the next control edge.

Resets
------

Each clock domain has its own reset input, asserted low.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Reset
     - Synchroniser
     - What it does alone
   * - ``core_rst_n``
     - assertion and release on ``core_clk`` edges
     - Resets the cores and every core-domain flop of the uncore: the host registers, the local
       registers, the AHB-Lite master, the stimulation FIFO, the interrupt controller, the event
       counters and the ``mon_`` registers. The cores then clear their data memories and wait halted.
       The instruction memories keep their contents, and the control clock keeps running.
   * - ``ctl_rst_n``
     - assertion and release on ``ctl_clk`` edges
     - Resets the AXI4-Lite slave's handshake state. The cores, the registers and the control clock
       carry on.
   * - ``wake_rst_n``
     - assertion and release on ``wake_clk`` edges; ``TIME`` as the cores see it drops at once
     - Clears the wake counter, and with it ``TIME`` as the cores see it. Nothing else changes.

The core reset's assertion is synchronised too, so the flops that drive the SRAM address, enable and
data pins change only just after a ``core_clk`` edge and meet the macros' setup and hold. An
asynchronous assertion could select two rows or start a false write in the instruction memory, whose
contents must survive the reset. The core reset reaches the core flops as a signal from a flop, and
is timed as recovery and removal at their clear pins. The control and wake resets, and the
divider's reset from both pins, are asserted on edges of their clocks for the same reason: every flop
that they clear feeds flops of another reset domain, which must never see it change between edges.
The divider's reset is synchronised to ``core_clk``, and while it stops ``ctl_clk`` the control
synchroniser is cleared from it. What each reset shows at the ports is given in
Crewkerne interface, section Resets at the ports.

Each minimum length below covers every clock, pipeline and handshake that the reset has to clear. The
testbench drives each reset at exactly this length.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum low time
     - Derivation
   * - ``core_rst_n``
     - 8 ``core_clk`` periods (62.7 ns)
     - Three periods carry the assertion through the synchroniser: one for the unknown phase of the
       input and two for its stages. The reset net is then held across five more edges, one per
       pipeline stage, so that every stage register, the root clock gate's latch and the core-domain
       synchronisers are flushed before the release.
   * - ``ctl_rst_n``
     - 2 ``ctl_clk`` periods (4 ``core_clk`` periods, 31.4 ns)
     - The pin is sampled on ``ctl_clk`` edges, so two periods hold it low across at least one edge, and
       the slave is cleared just after the second edge after the fall for at least one period. ``ctl_clk`` keeps running, because only both resets together stop the divider
       (Design review, row S5).
   * - ``wake_rst_n``
     - 2 ``wake_clk`` periods (61.0 us)
     - The pin is sampled on ``wake_clk`` edges, so two periods hold it low across at least one edge,
       and the counter is cleared on the second or third edge after the fall. The core side samples the
       wake reset through a synchroniser of its own within three ``core_clk`` cycles, and sees it long
       before it ends.

At power-up, hold ``core_rst_n`` and ``ctl_rst_n`` low together for at least 8 ``core_clk`` periods
with ``core_clk`` running. That resets the divider, whose release then follows the first of the two
resets to rise by two ``core_clk`` edges. The control domain is held in reset until two more
``core_clk`` edges after the divider starts, so that its flops see ``ctl_clk`` run while in reset. ``wake_rst_n`` may be released in any order against them.
The host takes the control edges from ``ctl_phase`` and does not count them from the reset.

Modes
-----

There are two modes. In ``func``, ``test_mode`` and ``scan_en`` are low. In ``shift``, both are high:
every clock gate is open, the test clock muxes replace ``ctl_clk`` and ``wake_clk`` by ``core_clk``,
the three resets bypass their synchronisers so that the tester drives them directly, and the eight
chains shift at 25 MHz. Capture is at functional speed in ``func``.

The pipeline
------------

Each core has five stages. One 64-bit instruction-memory word holds two instructions, and bit 2 of
the program counter selects one.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - IF
     - Next program counter, instruction-memory read. The 72-bit word (64 data and 8 check bits) is
       captured in a flop at the macro's pins.
   * - ID
     - Decode from the raw bits while the syndrome is formed beside it. Register read with parity
       check. JAL redirects here. Operand bypass selects.
   * - EX
     - Two copies, ``u_exec_a`` and ``u_exec_b``, each with its own bypass multiplexers, ALU, branch
       unit, address adder, store-data alignment, the four 16x16 multiplier sub-products in
       carry-save form, and a radix-2 divider. Branches and JALR resolve from ``u_exec_a``. The data
       memory read address is driven from the address adder of ``u_exec_a`` at the end of EX.
   * - MEM
     - Compare of the registered results of both copies and commit decision. Data read captured in a
       flop at the macro's pins. Multiplier reduction and final add in both copies.
   * - WB
     - Compare of the multiply results. SEC-DED check, correction and alignment of loaded data. The
       merged word of a store is formed and written. Register write.

Bypasses into EX come from the EX/MEM result, the MEM/WB result and the value that WB wrote in the
previous cycle. Branches are predicted not taken.

Fetch enables the instruction memory and its check-bit macro together and reads the word of the
next program counter, which the next cycle captures from the macros' outputs. In releases 1.0 to 1.2
fetch reads on every edge on which the core runs. From release 1.3 it skips the read when the next
program counter lies in the word already on the outputs, which is the case when fetch holds its
address (``if_hold``) and when it steps from the first instruction of a word to the second (bit 2
low). In straight-line code every other read is skipped, so the two macros are read half as often.
The skip (``same_word``) needs a valid fetch address in IF and no redirect or refetch in the same
cycle, so fetch always reads:

* on a redirect: a replay, a rollback, a resumed core, a taken branch or JALR, and a JAL in ID;
* on the refetch that follows a JAL decoded from a word with an error;
* on the first edge after the core leaves its run state (a reset, a halt, a checkpoint, a bus write,
  WFI or a rollback) or after a load-port write, since IF then holds no valid address;
* on the first edge after any write to the instruction memory (``wrote``).

A skipped read is safe because the macros' read data holds while they are not enabled and through a
write (section Memories). What lies on the outputs is therefore the last word read, and the skip
asks for that same word. A write may change that very word in the array, so the edge after a write
reads again (``read_again``). The write-back of a corrected word takes the same free cycles as in
release 1.2, a cycle in which fetch is stopped or reads the word already on the outputs. The
corrected word waits in a write-back register of its own, so the correction of the next word does not
displace it. When a second corrected word owes its write-back before a free cycle has come, the write
takes one fetch cycle, and fetch reads the same address again in the next cycle. A word that fetch
captures while its corrected copy waits in the corrected or the write-back register was read before
the write-back, so the raw register takes the corrected copy instead and marks it clean. A word
captured in the cycle in which it enters the corrected register is replaced by the corrected copy in
the next cycle. A clean word in the raw register is never corrected, written back or counted again,
even after both registers have moved on to later words. In the cycle after a write the outputs
still hold the read made before it, and both registers have let the written word go. A cycle in which the word on
the outputs is the one being written back is therefore never free, and a write that takes such a
cycle from fetch is followed by a read of the same address, as every write that takes a fetch cycle
is. An unforced write-back then waits for the next free cycle, so in a loop over one word it waits
until fetch leaves the word or stops. The load port writes only while the core is halted, and the
core reads again when it resumes.

Commit and replay
-----------------

The compare in MEM reads the registered ALU result, branch decision and target, memory address, store
data and access size of both copies. Its outcome gates, in the same cycle, every write that the
instruction can make: the register write that travels on to WB, the store's data-memory write
(through a registered commit flag used in WB), the undo-log write and the bus request. No write of an
instruction happens before its compare, because none can be taken back.

A multiply's product is complete only at the end of MEM, so both products are compared in WB. That
compare gates the multiply's register write and, in the same cycle, every write of every younger
instruction.

A mismatch flushes the faulting instruction and everything younger, and fetches it again. It is back
in EX three cycles after the cycle of the mismatch, within the five that the requirements allow. A
bypassed value that later fails its compare does no harm, because the replay flushes every
instruction that used it. A second mismatch on the same instruction, at the same program counter with
nothing committed in between, is taken as a permanent fault and rolls the core back. The core keeps
the program counter of the last mismatch for this test, and any commit clears it.

A taken branch redirects fetch on the outcome of ``u_exec_a`` alone. A wrong redirect is caught by the
compare in MEM and replayed from the branch. A committed store in WB always completes its write, even
when a replay or a rollback starts in MEM in the same cycle. A multiply mismatch in WB flushes the
multiply and everything younger, so no store is in WB behind it.

A bus read starts only after the load's own compare and those of every older instruction, multiplies
included, have passed. A replay therefore never repeats a bus read.

Errors in fetched words act only when the instruction commits, so a fetch down a wrong path raises
nothing. A fetched word with an error issues one cycle later from a corrected-word register, so the
syndrome never reaches the next fetch address. A correctable fetched word therefore costs one stall,
and is written back corrected when the instruction commits. An instruction that takes a trap does not
commit, so a word whose instructions all trap is not written back. An uncorrectable one issues as a
no-op that carries its error to commit. A correctable loaded word is corrected in WB and written back
in a free data-memory edge. The register file holds 32 bits and one even parity bit per register. The
parity of loaded data is formed from the raw bytes beside the syndrome and corrected with them, which
keeps it off the WB path. A parity error on an operand that an instruction uses, or an uncorrectable
error in its fetched word or loaded data, rolls the core back when the instruction commits.

Stores and forwarding
---------------------

The data memory has one port and takes one access per clock edge. A store reads the old 64-bit word
on the edge that ends its EX stage (edge ``k``), merges the new bytes in WB and writes the merged
word, with new check bits, on edge ``k+2``. The next memory instruction reads on edge ``k+1``. A memory
instruction waits one cycle for each store whose write would fall on its read edge, so behind two
stores in a row it waits two cycles. A store therefore takes at most two cycles, and exactly two in a
run of stores. Its second cycle is spent only when a memory instruction follows within two
instructions.

The forwarding decision is made at the read edge. When the store just ahead, in MEM at that edge,
uses the same word, the load or store that reads takes the word from the last-store register in WB
instead of the memory's output, whose flop is never multiplexed. A store followed at once by a load
of the same word therefore returns the stored value without a wait. The last-store register is
exposed for one cycle after each store and carries no check bits, like the other registers after the
compare.

Multiply and divide
-------------------

Each copy forms the four 16x16 sub-products of the reference paper on Vedic multipliers and multimode
MAC blocks (Section IV) in carry-save form in EX, and reduces and adds them in MEM. An independent
instruction issues right behind a multiply. A dependent one waits in ID for one cycle and takes the
product from the MEM/WB register when the multiply is in WB.

From release 1.3 each copy gates both multiplier operands after its bypass multiplexers
(``mul_rs1`` and ``mul_rs2``). The gate opens (``mul_open``) when the operation in EX is one of the
four multiply codes, and holds both operands at zero otherwise, so that the sub-products and the
signed corrections switch only for a multiply. The ALU, the branch compare, the address adder and
the divider keep the ungated operands. Because the gate decodes the operation register alone and
stands after the bypass, a multiply takes a bypassed operand in the same cycle as any other
instruction, with no stall (``add s7,s7,s8`` followed by ``mul s8,t4,s7``, for example). The
sub-product registers load only on a multiply, as in release 1.2.

The assertion ``a_multiply_open`` in each copy requires the gate to be open whenever a multiply is
captured into the EX/MEM register. It is checked in every RTL run of the testbench, and the
netlists carry no assertion. The gate adds one gate to the bypass path into the sub-product
registers (``mem_sub_sum``, ``mem_sub_carry``). The run record Trial synthesis of one execute copy
(run ``exec-trial-1``) budgets it at the slow corner.

Division and remainder are iterative, one quotient bit per cycle, and hold EX for 33 cycles whatever
the operands, division by zero and overflow included. Both copies divide, and their results are
compared in MEM like any other result.

Checkpoints
-----------

The checkpoint memory of each core holds two copies of the core's state and the undo log. Each word is
64 bits: a 56-bit payload, zero-extended, with the eight (72,64) check bits of ``{8'h00, payload}`` in
bits 63:56.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Words
     - Contents
   * - 0 to 39
     - Copy 0: ``x1`` to ``x31``, the program counter, ``mstatus``, ``mie``, ``mtvec``, ``mepc``,
       ``mcause``, ``mscratch``, and a header with a valid bit and a sequence number.
   * - 40 to 79
     - Copy 1, laid out as copy 0.
   * - 80 to 255
     - Undo log, 176 words.

A checkpoint is taken:

* when a core starts, once its data memory is cleared, and again each time it starts after a halt;
* when ``CKPT_INTERVAL`` core cycles in the run state have passed since the first instruction that
  retired after the last checkpoint completed, unless the interval is 0;
* when the undo log is full, before the next store commits, a bus store included;
* before every bus write (every store through the bus port, to the local registers as well as to
  AHB-Lite).

The interval counts from a retire so that every interval checkpoint follows at least one retired
instruction, and every core makes progress at every value of ``CKPT_INTERVAL``. At 1 a core takes a
checkpoint after each instruction that retires in the run state, with whatever is already in the
pipeline draining first; that value buys the shortest replay for the lowest throughput. Release 1.0
counted from the end of the checkpoint, so that an interval shorter than the pipeline's refill fell
due again before anything retired and the cores stopped: its erratum, which release 1.1 corrects
(section Release 1.1). The rule costs a zero test of the counter and a term of its enable: nine
cells added and one removed in each partition.

A checkpoint writes the copy that is not the newest valid one, or copy 0 when neither is valid, while
the newest stays valid. Nothing commits from the checkpoint request until the header is written, so
the engine reads the register file directly. It writes the registers whose dirty bit for that copy is
set, then the program counter and the six CSRs, and the header last, once every changed register is
written and the undo-log FIFO is empty. Each copy has a dirty bit per register. A register
write sets the register's bit for both copies, and writing a register into a copy clears that copy's
bit. Each copy therefore always holds the whole state at its own checkpoint. The header holds a
valid bit and a 2-bit sequence number one above the other copy's, modulo 4, and the newest copy is
the valid one whose number is one above the other's. The header write empties the undo log.

A checkpoint before a bus write records the state just after the store commits. The write is
released only once the header is written, so a rollback can neither repeat it nor lose it. A
released write is never cancelled, by a rollback or by a fatal halt, and the core waits for it to
complete before its next instruction.

Undo log
--------

Every data-memory store logs the whole old 64-bit word it overwrites, as two checkpoint-memory words
in the store's two cycles: the low half, then the high half. The log holds 176 words, which is 88
stores. A store whose two words would not fit waits while a checkpoint empties the log. The log words
pass a FIFO of three words on their way to the checkpoint memory. By the store rate the FIFO holds at
most two words when a word arrives, so it never stalls a store. A store whose
read of the old word is uncorrectable rolls the core back before it logs or writes anything.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents of an undo-log word
   * - 31:0
     - old data of one half
   * - 40:32
     - data-memory word address
   * - 41
     - half: 0 low, 1 high
   * - 55:42
     - zero
   * - 63:56
     - check bits

A small FIFO in front of the checkpoint memory absorbs the log words while the port is busy. Logging
the whole word lets a rollback write every logged word back whole, with new check bits, without
reading the word in the data memory, whose other half may be the damaged one.

Rollback and the fatal rule
---------------------------

A rollback is caused by an uncorrectable error in the instruction memory or the data memory, a
register parity error, or a second mismatch on one instruction. It flushes the pipeline, drains the
log FIFO and undoes the log newest store first. For each store it reads both log words and writes the
data word once, both halves with new check bits, so it never writes half a word. It then restores the
registers and CSRs from the newest valid copy and resumes at that copy's program counter. A rollback
reads only the newest valid copy and never falls back to the older one, whose registers may be half
rewritten. The dirty bits of the restored copy are cleared, and those of the other copy are kept,
because they already cover every register in which the two copies differ. ``mcycle`` and the
uncore's registers are not rolled back.

The core halts with ``fatal`` set instead of rolling back when:

* a word that the rollback reads from the newest copy or from the log is uncorrectable;
* the rollback would return to the same checkpoint as the previous one, with no newer checkpoint in
  between, whatever caused either rollback;
* no copy is valid yet.

The second rule ends the loop that a permanent execute fault, a bad instruction word or a damaged
data word outside the undo log would otherwise cause. It also halts a core hit by two unrelated
errors with no checkpoint between them. A fatal halt stops the checkpoint engine where it stands, and
log words left in the FIFO stay there until the core reset. A fatal core stays halted until the core
domain is reset.

A checkpoint rewrites only changed registers. A single-bit error in a checkpoint-memory word is
corrected whenever the word is read, but the word is not rewritten until its register is next written
into that copy. An uncorrectable error in an unchanged register of the older copy therefore survives
the next checkpoint and halts the core at a later rollback to that copy.

Memory initialisation
---------------------

The SRAMs power up with random contents, and a random 72-bit word is uncorrectable about 70% of the
time. After each core reset, each core therefore writes zero data with valid check bits into all 512
data-memory words, one per cycle, and writes both checkpoint headers invalid in parallel. Until this
is done, ``init_done`` is low, the core does not run and its load port refuses every word. The clear
takes 512 ``core_clk`` cycles from the edge on which the core domain leaves reset. The instruction
memory keeps its contents across a reset: the load port writes only whole words with their check bits,
and a bad fetched word acts only when its instruction commits.

Penalties
---------

The table gives every cost that a program sees. The last column shows whether the RTL holds the
value, and the bench run that measured it where one did. The runs that measure them are given under
Verification.

.. list-table::
   :header-rows: 1
   :widths: 42 36 22

   * - Event
     - Cost
     - State
   * - Load followed by a dependent instruction
     - 2 stall cycles
     - in the RTL
   * - Multiply followed by a dependent instruction
     - 1 stall cycle
     - in the RTL
   * - CSR read followed by a dependent instruction
     - 1 stall cycle
     - in the RTL
   * - Divide or remainder
     - 33 cycles in EX, 32 beyond one
     - in the RTL
   * - Taken branch, JALR
     - 2 bubbles
     - in the RTL
   * - Branch not taken
     - 0
     - in the RTL
   * - JAL
     - 1 bubble
     - in the RTL
   * - Store
     - at most 2 cycles, exactly 2 in a run of stores
     - in the RTL
   * - Correctable error in a fetched word
     - 1 stall cycle
     - in the RTL
   * - Write-back of a corrected fetched word
     - 0, or 1 fetch cycle when a second corrected word owes its write-back before a free cycle has
       written the first
     - in the RTL
   * - Correctable error in a loaded word
     - at most 1 cycle, for the write-back edge
     - in the RTL
   * - Replay
     - back in EX 3 cycles after the mismatch
     - in the RTL, measured by ``test=faults`` (``replay_return_cycles``, run ``signoff-7``)
   * - Checkpoint
     - ``f + d + 9`` cycles, after up to 3 cycles of drain, and 4 cycles more to the next
       instruction in EX
     - counted from the RTL
   * - Bus write
     - a checkpoint from the third cycle after the store is in EX, and 9 cycles more to the next
       instruction in EX after an AHB-Lite write or 7 after a local register write, with no wait
       state and no other core first (Crewkerne interface, section Bus writes)
     - counted from the RTL; ``test=bus`` measures writes in a row, checkpoint included (run
       ``work17-2``)
   * - Rollback
     - ``f + 2n + 45`` cycles, and 4 cycles more to the next instruction in EX
     - counted from the RTL
   * - Memory initialisation
     - 512 cycles
     - in the RTL

For a load or a multiply followed by a dependent instruction, the stall cycles count from the
producer, so each instruction between the two saves one. In these formulas ``f`` is the number of log
words waiting in the FIFO when the checkpoint or rollback starts, ``d`` the number of registers whose
dirty bit is set for the copy being written (0 to 31), and ``n`` the number of stores in the log (0 to
88). A checkpoint writes ``d`` registers, the program counter, six CSRs and the header. A rollback
reads the two headers, two log words per store and 38 state words.

A halt request waits for the current instruction, checkpoint or rollback. A held ``INJ_EXEC`` flip
raises ``mon_fatal`` within two replays and two rollbacks of the first mismatch.

Throughput
----------

"Each core issues one instruction per cycle" is the issue rate without data hazards. A dependent ALU
instruction issues right behind its producer through the bypass, and every other instruction issues
one per cycle except for the penalties above. A store takes at most two cycles.

The workload run measures this with a fixed straight-line kernel in each core, between two reads of
``mcycle``. The kernel holds chains of dependent ALU instructions, runs of stores (some to one word),
and loads and multiplies whose results are not used within their penalties. It holds no branch, no
divide, no bus access, no CSR access besides the two reads and no more than 88 stores, and the interval checkpoint is off, so no
checkpoint falls inside it. The figure is

``kernel_stall_cycles`` = (difference of the two ``mcycle`` reads) - (instructions after the first
read, the second read included) - (cycles that the kernel's memory instructions wait for store
writes, by the rule under Stores and forwarding).

The last term is counted from the kernel's code, store by store, so the fault-free kernel reads
exactly 0 and every cycle of stall adds one. The run prints ``FIGURE kernel_stall_cycles N`` with the largest value over the
cores. The limit is 0.

Clocking and idle power
-----------------------

When a core executes WFI and its pipeline and bus port are empty, the clock gate at the root of that
core's tree closes and ``sleeping`` rises. A small block on the ungated clock opens the gate again on
a pending interrupt whose ``mie`` bit is set, on a halt request and on a load-port request. The gate
waits for the bus port because a released bus write must never stall on a stopped clock. Idle units
of the uncore are clock gated too.

With all cores in WFI, standard-cell power must be at most 15% of the full-load power. The workload
run marks a full-load window and an all-WFI window with FIGURE lines, so that both powers come from
one activity file.

The insertion delay from the ``core_clk`` port to every register and SRAM clock pin, including the
registers behind the divider, must be at most 3.0 ns at the slow corner. The budget is split as below, measured flat at the slow corner
with maximum RC and no derate.

.. list-table::
   :header-rows: 1
   :widths: 46 14 40

   * - Part
     - Budget
     - Measured (runs ``route-4`` and ``core-2``)
   * - Trunk, ``core_clk`` pin to each partition's ``clk`` pin
     - 0.9 ns
     - 0.684 to 0.727 ns
   * - Partition tree, ``clk`` pin through the root gate to its flops
     - 2.0 ns
     - 1.46 ns mean at the port registers, 1.55 ns latest
   * - Margin
     - 0.1 ns
     - 0.73 ns left, 2.272 ns latest in all
   * - Top's own registers
     - balanced to the partitions' port registers
     - 2.265 ns latest, within 0.1 ns of the partitions

The trunk is built as a structure. A root buffer at the ``core_clk`` pin drives a branch point in the
uncore column, from which three branches of equal wire, two strong buffers each, reach the three
partition clock pins. A second root buffer drives the tree of the top's own registers, and a third
branch runs along the first channel to the stimulation registers east of the partitions. The
partition's tree has three levels of buffers below its root gate, which the fanout limit of 8 sets
for its 933 sinks (518 clock gates, 410 flops and 5 SRAMs), and four more carry the clock about 900
um into the logic. The SRAM clock pins are tapped earlier in the tree than the flops that capture
their outputs, which gives the read path the time that the early tap saves.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 20 18

   * - Memory (per core)
     - Kit macro
     - Size (um)
     - Word
   * - Instruction memory
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 64 data bits
   * - Instruction check bits
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - 8 check bits
   * - Data memory
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 64 data bits
   * - Data check bits
     - ``RM_IHPSG13_1P_512x16_c2_bm_bist``
     - 236.80 x 191.34
     - 8 check bits
   * - Checkpoint memory
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 56 payload and 8 check bits

Every SRAM sits behind a wrapper that ties the BIST inputs off, ``A_DLY`` high and the bit mask to all
ones. At the slow corner the 512x64 macro needs 6.45 ns from clock to data out, or 6.77 ns with the 5%
derate, which leaves about 0.84 ns of the period for the wire, the setup and the skew. Every SRAM
output therefore goes straight into a flop at the macro's pins, and the check and correction run in
the next stage.

In releases 1.0 to 1.2 the wrapper drives the read enable (``A_REN``) with ``!write``, so it stays
high on every edge on which the macro is not enabled. From release 1.3 the wrapper drives it from
the access itself, ``enable & !write``, so it is high only on a read. A macro reads only with both
``A_MEN`` and ``A_REN`` high, so the change keeps every read and write as it was, and saves the
power of an idle edge with the read enable high. In both forms the read enable is low during a
write, so the read data holds through a write and while the macro is not enabled. Fetch relies on
that hold (section The pipeline). The SRAM clocks are not gated, because a gate would delay the
SRAM clock pins that are tapped early for the 512x64 read path.

The code is a Hsiao (72,64) code. Columns 0 to 55 of its check matrix are the 56
bytes of weight three in ascending order, column 56 + i is ``8'h1F`` rotated left by i, and the check
bits are the unit columns.

Floorplan
---------

The outline is a rectangle with its height 1.25 times its width, sized so that cells and SRAMs fill
61% of the core area. The requirements' 3.4 mm\ :sup:`2` then gives a core area of 5.574
mm\ :sup:`2`, 2,112 um wide and 2,640 um high. On the site grid (0.48 um) and the row grid (3.78 um)
the core area is 2,112.00 um by 2,638.44 um, with two sites on the east and west and one row on the
north and south between it and the die for the pins. The die is then 2,113.92 um by 2,646.00 um. The
outline is fixed from the measured area when the RTL is frozen.

The 15 macros take 1.452 mm\ :sup:`2` of the 3.4 mm\ :sup:`2`, which leaves 1.948 mm\ :sup:`2` for
108,000 cells, or 18.0 um\ :sup:`2` per cell on average. That average sizes the partition and the
west column below.

The three partitions are stacked from south to north (``u_core0`` at the south), flush with the east,
south and north edges of the core area. They take 3 x 771.12 = 2,313.36 um of the 2,638.44 um, and
the remaining 325.08 um gives two channels of 162.54 um (43 rows) between them. The channels carry
the stimulation stream from the uncore to the east edge, and the stimulation output registers sit at
the east end of the channel between ``u_core0`` and ``u_core1``, beside the ``stim_`` pins.

The uncore fills a column along the west edge, 2,112.00 - 1,880.64 = 231.36 um wide, beside the
AXI4-Lite and AHB-Lite pins and each partition's pins. Its 9,000 cells need about 0.16 mm\ :sup:`2`
of the column's 0.61 mm\ :sup:`2`. The interrupt and wake logic sit at its south end, and the
monitor registers at its north end. The south and north pins lie over the column. Cells are kept
out of a band 20 um deep in front of each partition's pin edge and 2 um deep along its other edges,
so that every partition pin can be reached and the column's routes can turn in to it. The ``core_clk``
pin is at the middle of the west edge, which keeps the trunk to every partition short.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition's die is 1,880.64 um by 771.12 um (1.450 mm\ :sup:`2`), with a core area of 1,878.72
um by 763.56 um inside it. Its five macros take 0.484 mm\ :sup:`2` and its 33,000 cells about 0.596
mm\ :sup:`2`, so it is filled to about 75%. The macros' pins all lie along their bottom edge and
their supply pins run upright on Metal4 over the whole macro, so every macro keeps R0 or MX.

.. list-table::
   :header-rows: 1
   :widths: 14 52 34

   * - Row
     - Macros, west to east
     - Placement
   * - North
     - instruction memory, 12 um, its check bits, about 61 um, checkpoint memory at the east end
     - R0, pins facing south, against the north edge
   * - South
     - about 845 um left free, data check bits, 12 um, data memory at the east end
     - MX, pins facing north, against the south edge

Each data macro sits beside its check-bit macro, because the 72-bit word is captured and checked as
one. The checkpoint memory sits over the data memory, because the undo log and the rollback move
words between the two. The band between the rows is 763.56 - 2 x 191.34 = 380.88 um high, of which
10 um in front of each row of SRAM pins is kept free of cells so that every pin can be reached. The
band holds the pipeline, the register file and the two execute copies. The free south-west corner
holds the load port and the bus port, beside the partition's pins.

The partition's 160 input and 87 output pins are on its west edge, below the north row, which gives
them about 570 um of edge. Revision B lays the partition out again in a narrower shape, given under
Revision B.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 and TopMetal1, and TopMetal2 belongs
to the chip and carries nothing of this block.

Metal5 runs east to west, like the Metal1 rails, so it cannot feed them. In the partition the rails
therefore connect by stacked vias to TopMetal1 straps that run north to south over the whole
partition, macros included, one VDD and one VSS strap in every 75.6 um (20 rows), which leaves Metal2
to Metal4 to the signals. Metal5 straps run east to west, cross the SRAMs' Metal4 supply pins and join
the TopMetal1 straps. The TopMetal1 straps are the partition's supply pins. At the top, TopMetal1
straps continue them over the full height of the core area at the same pitch, placed from the
partitions' position so that they lie on the partitions' straps in both revisions, and feed the
uncore column and the channels through Metal5 straps and Metal1 rails of the top's own.

The static IR-drop limit of 3% per rail is split between the levels, since their drops add: 1.5% for
the partition and 1.5% for the top. Both analyses take their supply at feed points where the chip's
TopMetal2 straps cross the block's TopMetal1 straps. The chip's TopMetal2 is assumed to carry one VDD
and one VSS strap, east to west, in every 300 um of height. The top's analysis draws each partition's
current at its supply pins, and the partition's analysis places its sources at the same crossings.

Scan
----

Every functional flop is a scan flop on one of eight chains. Top-level chain ``k`` runs from
``scan_in[k]`` through the uncore's segment ``k``, then through chain ``k`` of ``u_core0``,
``u_core1`` and ``u_core2`` in turn, to ``scan_out[k]``. A lockup latch at the top ends each segment
that crosses into a partition. The two flops on either side of the boundary sit on different branches
of the clock tree, and the latch, open while the clock is low, holds the shifted bit for half a period
so that skew between the branches cannot cause a hold failure. The segments are stitched by location
after the first global placement, and the chains of each level are balanced to within one flop.

No chain ends on the first stage of a synchroniser. That flop can go metastable when it captures, and
it must feed at least one more scan flop before a chain output.

From release 1.2, every layout also holds spare cells, among them one spare flop in each cluster
(``sg13g2_sdfrbpq_1``, named ``spare_c<NN>_dff_<k>``). A spare flop stands outside the chains. Its
``D``, ``SCD``, ``SCE``, ``CLK`` and ``RESET_B`` pins are tied low by the cluster's tie cells, so it
is held in reset with ``Q`` at 0, and ``Q`` is left open. The chain lengths above count functional
flops only. An ECO that uses a spare flop must stitch it into the nearest chain in metal, and from then
on it counts as a functional flop.

The floorplan and scan check judges these rules on a level's layout. It lists spare flops as an item
of their own with their count, and fails on a spare flop that is neither tied off in this way nor on a
chain. Every other flop must be on a chain, and the chains of a level must stay within one flop of
each other.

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
     - Core reset from the uncore, asserted and released on a ``core_clk`` edge. The partition's
       registers take it on their asynchronous clears, so it is timed for recovery and removal.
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
     - Checkpoint interval in core cycles from the first retire after a checkpoint, 0 for none.
   * - ``ld_valid``
     - in
     - 1
     - Load-port request, held until ``ld_ack``. It may stay high in the cycle after ``ld_ack`` only
       for a new word.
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
     - One-cycle pulse that ends a load-port request. Its flop has no reset, so a word written on the
       edge that ``rst_n`` takes is still answered.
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
     - One-cycle pulse when the armed flip has been applied. The uncore then clears the arm, unless
       ``INJ_ECC`` was written in the two cycles before the pulse, and the core takes no arm in the two
       cycles that start with the pulse.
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

Every budget counts from the mean arrival of its clock at the port registers, and every port has a
minimum delay of 0. The top's budgets are those of the requirements. Each ends at a flop in the
uncore (the ``mon_`` and ``stim_`` outputs, and the AHB-Lite master, are registered there), so no top
budget reaches a partition port.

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

The system sees only ``core_clk``, so the AXI4-Lite budgets must count from a control edge of
``core_clk``, with the latency of the divider kept inside the block (Design review, row S4). They are
set against the mean arrival of ``ctl_clk`` at its registers. Every port register may lie 0.300 ns
from the mean arrival that its budget counts from, so an AXI4-Lite port register stays within 0.300
ns of ``core_clk``'s mean only if the two means are at most 0.300 ns less the spread of the AXI4-Lite
port registers about their own mean apart. The clock tree holds that at every corner, and the
AXI4-Lite budgets then count from the same reference as every other port. The own flat check of the
offset measures it at each corner.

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

Timing constraints
------------------

The constraints exist for each mode and each level, at exactly the periods under Clocks, with a setup
uncertainty of 0.235 ns, a hold uncertainty of 0.05 ns and 5% early and late derates on cells and
nets. Every port is driven by ``sg13g2_buf_4`` and loaded with 20 fF. They are arranged by clock and
interface, and each exception carries its reason beside it. No multicycle path is planned.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Clock or interface
     - Intent in ``func``
   * - ``core_clk``
     - Defined on its port and propagated once the tree is built. Clock gating checks at every gate.
   * - ``ctl_clk``
     - Generated at the divider's output, divided by two from ``core_clk``, through the test clock
       mux. Paths between ``ctl_clk`` and ``core_clk`` are timed as ordinary synchronous paths.
   * - ``wake_clk``
     - Defined on its port. Every path between it and ``core_clk`` ends at a synchroniser's first stage
       or at a bus captured only once it is stable, and is bounded by ``set_max_delay
       -ignore_clock_latency`` of 7.843 ns with its hold check removed.
   * - Reset inputs
     - Asynchronous. Each path from a reset port to its synchroniser is bounded like a crossing. The
       synchronised reset nets are timed for recovery and removal.
   * - AXI4-Lite ports
     - Budgets against the mean arrival of ``ctl_clk``, which the clock tree holds to that of
       ``core_clk`` as Port budgets requires. The divider's latency is then spent inside the block
       and is not added to the host's launch and capture times. The tree step taps the divider's
       clock pin early (release 1.3: gives it a clock root of its own), measures both clocks' mean
       arrivals on the built tree at the slow and fast corners, and adds delay cells ahead of the
       divider until the worse corner is nearest zero.
   * - ``ahb_*``, ``stim_*``, ``irq_*``, ``mon_*``, ``ctl_phase``
     - Budgets under Port budgets, against ``core_clk`` at its mean arrival.
   * - ``test_mode``, ``scan_en``
     - Held at 0 by case analysis.

In ``shift``, ``scan_clk`` of 40 ns is defined on the ``core_clk`` port, ``test_mode`` and ``scan_en``
are held at 1 by case analysis, and the test clock muxes put every flop on it. The scan ports have
the budgets under Port budgets, and the functional ports keep their delays against ``scan_clk``, so
that no endpoint is left unconstrained and no exception is needed. The partition's constraints follow
the same arrangement, with the partition port budgets.

Verification
------------

The reference model predicts, for each core's program, the events that the testbench sees at the
AHB-Lite master and the stimulation stream. The test programs and their expected events are generated
from it.

Two Murphi models check the protocol rules above at the smallest size at which requests collide, and
run by ``make model`` outside CI. The checkpoint model runs three instructions on two registers and two
data words, with a log of two stores, a FIFO of two entries and one of each fault. It checks copy
ownership, the data after a rollback, that no bus write is repeated or lost, the bus error latch and
the halt rule, and found no error in 11.8 million states. The pipeline model steps the five stages
cycle by cycle with ALU, load, store, multiply and branch instructions, two data words and two
mismatches. It checks that no write precedes its compare, program order, one memory access per edge,
forwarding and the replay distance, and found no error in 1.4 million states. Their earlier versions
found two faults, which the rules above now exclude: an undo that wrote one half at a time sealed a
damaged other half under new check bits, and a fatal halt with words left in the log FIFO left the
engine stuck. The checkpoint model leaves out bus reads, correctable errors, header and FIFO errors, CSRs
other than the program counter, the load port, interrupts and cycle counts, and allows only one
interval checkpoint a run, because four instructions did not finish within 29 minutes. The pipeline
model leaves out register dependences and the bypass, the load-use and multiply-use waits, the
divider, JAL, correctable fetch errors, access sizes, bus accesses, interrupts and the undo-log write.
The document Protocol models gives their sizes, checks and seeded bugs.

One self-checking testbench of ``crewkerne``, written from this specification and Crewkerne
interface, tests the top with the partition where it stands. It has at most twelve runs, which
together take under 40 seconds in Verilator. Each run is selected by the plusarg ``test``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Covers
   * - ``test=isa``
     - every RV32IM instruction, CSRs and traps, against the reference model
   * - ``test=stores``
     - stores and loads to one word and to neighbouring words in every order, runs of stores, the write
       edge wait and forwarding (store, ALU, load; a store pair, then loads; a store, then a load of
       the same word)
   * - ``test=workload``
     - all cores busy; ``FIGURE kernel_stall_cycles``; the full-load and all-WFI windows; stimulation
       commands with the cycles per bus write; round-robin order on the AHB-Lite master and the
       stimulation stream
   * - ``test=faults``
     - single execute flips (replay back in EX three cycles after the mismatch, a multiply flipped in
       its second stage and followed by a store, a flipped branch outcome of ``u_exec_a``),
       correctable errors in each memory and in register parity, write-back of corrected words, the
       event counters
   * - ``test=rollback``
     - uncorrectable errors in each memory and register parity after a mix of ``sb``, ``sh`` and
       ``sw``, the undo of a whole word, interval and log-full checkpoints, a local write and a
       stimulation command followed by a rollback, repeated AHB-Lite reads after a rollback
   * - ``test=fatal``
     - a held execute flip, a damaged word outside the undo log, a fatal halt with words in the log
       FIFO and a clean run after the core reset, an uncorrectable checkpoint word; the halt and
       ``mon_fatal``
   * - ``test=bus``
     - the AHB-Lite error response with a double-bit error in the handler, failed local accesses, a bus
       read behind a mismatching multiply, a multiply that mismatches in WB right behind a replayed
       bus write, the bus write costs
   * - ``test=load``
     - firmware load into halted, running, initialising and sleeping cores, a core resumed in the
       word on the instruction macros' outputs after the load port rewrote it; AXI4-Lite ordering
       and SLVERR
   * - ``test=irq_wfi``
     - interrupts, WFI and wake, the wake timer, a halt in WFI, an interrupt cleared before a rollback
   * - ``test=resets``
     - each reset alone at its minimum length in mid-traffic, an access in the first cycle after each
       reset ends, the core reset at each cycle of a fetch, each reset in each cycle of a transfer
       between clocks, a timer compare of 0 across a wake reset and the lag of ``TIME`` on odd and
       even counts
   * - ``test=reset_random``
     - a random start state and random memory contents, the resets together at their minimum lengths,
       then a boot that clears its data area

The project's own scripts cover a scan shift simulation through every chain, a four-state simulation
in which no control output is unknown after reset, flat timing across the hierarchy, insertion delay,
utilisation, idle power, pin edges and revision B's pin positions.

Revision B
----------

Revision B is built from the same frozen netlists as revision A, with no new synthesis. The die loses
a strip one twentieth of its width along the whole east edge: 2,113.92 / 20 = 105.70 um, or 106.08 um
on the 0.48 um site grid, which leaves a die of 2,007.84 um by 2,646.00 um and a core area of 2,005.92
um by 2,638.44 um (5,292,500 um\ :sup:`2`, 0.9498 of revision A's).

Reused as it is, the partition would leave a west column 125.28 um wide. Global routing then overflows
by 12,445 tracks there (run ``revb-10``), because every west pin of the block and the buses of all
three partitions pass the column beside ``u_core1``. The partition is therefore laid out again from its
frozen netlist at 1,826.40 um by 793.80 um, the narrowest that its north row of SRAMs (1,817.76 um)
allows, at revision A's area within 0.03%. The column widens to 179.52 um and the channels narrow to
128.52 um. Macros, placement, the clock trees and routing of both levels are built again.

The cut alone raises the utilisation to 61.1 / 0.9498, or 64.3%. Measured as placed, cells and SRAMs
take 64.5% of revision B's core area (run ``revb-11``) against 61.1% for revision A, and 66.3% once
routed (``revb-14``, against 62.5%), because the trees, repairs and antenna diodes add about two points.
The requirements' 66% is therefore the routed figure.

North, south and west pins keep their coordinates, so no north or south pin of revision A may lie in
the east 106.08 um of its die. East pins move by 106.08 um west and keep their order and their vertical
positions on the new edge. Revision B has the top's sign-off limits, its own outline target and a table of what is frozen.

Release 1.1
-----------

Release 1.1 changes the RTL of ``crew_control`` and ``crew_core`` alone, so that the checkpoint
interval counts from the first retire (section Checkpoints), and carries the change into both
revisions' released layouts as a functional ECO. The partition is synthesised again from the 1.1 RTL,
and the patch is what differs between that netlist and each revision's released partition at the
inputs of its registers, clock gates and macros: the enable of the interval counter's two clock
gates. It is copied into the released layout down to nets that the layout already carries, the gate
that the old enable leaves unread is removed, the new cells go on fill beside the cells that they
join, no released cell moves, and only the touched nets are routed again. No register is added, so
the scan chains are unchanged. Each top keeps its released layout and takes its patched partition's
GDS and views. The release 1.0 RTL stays in ``rtl/`` and the 1.1 modules in ``rtl_1_1/``.

Release 1.2
-----------

Release 1.2 adds spare cells to every level of release 1.1 and changes no function. A late fix can
then be made in metal and vias alone, on the base layers already made. The spares sit in clusters,
each of which holds every kind below, so that a patch of a few gates finds all that it needs in the
nearest cluster or the next one.

.. list-table::
   :header-rows: 1
   :widths: 14 22 10 54

   * - Kind
     - Cell
     - Per cluster
     - Use
   * - ``inv``
     - ``sg13g2_inv_1``
     - 2
     - polarity of an enable or select
   * - ``nand2``, ``nor2``
     - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - most of a small patch's logic
   * - ``nand3``, ``nor3``
     - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - three-input terms of a decode or an enable
   * - ``nand4``
     - ``sg13g2_nand4_1``
     - 1
     - a four-input term, or the AND of four zero tests
   * - ``nor4``
     - ``sg13g2_nor4_1``
     - 2
     - wide zero and compare terms of the counters (interval, wake, event counters)
   * - ``a21oi``, ``o21ai``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - the set and hold terms of a register's next state
   * - ``mux2``
     - ``sg13g2_mux2_1``
     - 1
     - a changed select of a data path bit
   * - ``buf``
     - ``sg13g2_buf_2``
     - 1
     - a long patch net; repair uses ``buf_1`` for most nets and ``buf_2`` for the long ones
   * - ``dff``
     - ``sg13g2_sdfrbpq_1``
     - 1
     - a new state bit, with the asynchronous reset and scan input of the design's registers
   * - ``diode``
     - ``sg13g2_antennanp``
     - 1
     - an antenna repair that a metal-only change may not make by adding a cell
   * - ``tie``
     - ``sg13g2_tielo``
     - 6
     - the tied inputs, eight to a tie cell (the kit's fanout limit)

A cluster is 23 cells. The trial below sized the set: with one ``nor4`` a cluster, release 1.1's
patch, which needs four for the interval counter's zero test, found one within 150 um of its
logic, so a cluster holds two. Every input of a spare is tied low through a tie cell of its own cluster, its
output is left open, and it is kept from optimisation (``dont_touch``). The spare flop's clock, data,
scan and reset pins are tied low, so it is held in reset with a known output, and it stands outside
the scan chains (section Scan). Spares are named ``spare_cNN_KIND_K`` (cluster, kind, index) and the
tie nets ``spare_cNN_loK``.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 44

   * - Level
     - Clusters
     - Spare cells
     - Reach, every kind
   * - Partition (each revision)
     - 40
     - 920, 2.2% of 41,916
     - 150 um
   * - Top, uncore column
     - 11
     - 253
     - 220 um
   * - Top, channels and stimulation registers
     - 6
     - 138
     - 300 um over the whole top

The partition's count is about 2% of its cells. Its logic fills about 0.85 mm\ :sup:`2` (the band
between the SRAM rows and the south-west corner), and 40 clusters placed by k-means on the cells'
positions leave no cell more than about 104 um from a cluster's centre. A cluster's gates gather
within about 30 um of it, and its flop, which needs a run of fill 16.8 um long, within about 60 um,
so every kind lies within 150 um of every cell. At the slow corner 150 um of Metal2 or Metal3 adds
about 30 ps to a patch net, against the period of 7.843 ns. The top's 7,500 cells lie thinly along a
column 2,638 um tall and two channels 2 mm long, so 2% of them (7 clusters) would leave cells over
400 um from a spare. The column gets 11 clusters, one every 240 um, and the channels 6, at the
stimulation registers and along the routes through them: 5% of the top's cells.

Spares go only on runs of fill, outside the placement blockages (the SRAMs and the 10 um in front of
their pins, the partitions' pin bands at the top), 10 um clear of every die edge that carries pins,
and 10 um clear of the bounding box of each net of the top's clock trunk. In a partition they go only
where release 1.0's and release 1.1's layouts both hold fill, so that the trial below finds the same
spares at the same sites. Each level's spare map, generated from its final layout, lists every spare
with its kind and coordinates and gives the reach of each kind. Run ``signoff-5`` measured the
reach at 148.4 and 129.0 um in revision A's and B's partitions, 204.0 and 153.2 um in the columns
and 272.5 and 244.3 um over the tops.

The stage takes each level's release 1.1 final layout, holds every released cell, places the spares,
routes the tie nets alone and fills the rest of the freed sites. A partition is then timed with
sign-off's extraction and repaired to a setup slack of 0 ns where needed. Each top takes its 1.2
partition's views and is streamed with its GDS.

The trial makes release 1.1's change again in metal and vias alone, on release 1.0's partition
layouts carrying the same spares. Each start is timed with sign-off's extraction and repaired to a
setup margin of 0.020 ns, 2.5 times the 8 ps that release 1.1's nine gates cost revision B. The
patch's new gates are mapped onto the spare kinds, each takes the nearest free spare of its kind,
and the old enable gate is disconnected and left in place. No cell is added, moved, resized or
removed, fill included. Antenna violations on the new wires are repaired by jumpers, then by wiring a
spare diode to the net. The trial levels are not a release.

Release 1.3
-----------

Release 1.3 lowers the power of both revisions. It keeps release 1.2's function at the ports, the
testbench's cycle counts, each level's outline, ports and pin positions, the 15 SRAMs, the two
modes, the spare cells and every target of the requirements. The testbench and the test programs
are release 1.2's and are locked, so both releases are priced on the same work in the same cycles,
and the bench that signed off release 1.2 judges release 1.3.

Power is measured as the idle check measures it: the workload run on the final netlists, its
full-load and all-WFI windows, priced flat at the typical corner with every pin annotated from the
activity. Each revision must meet these targets:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure, each revision
     - Release 1.3
   * - Full-load power, standard cells and SRAMs
     - at most 90% of release 1.2's, measured the same way
   * - Idle standard-cell power
     - at most release 1.2's
   * - Idle standard-cell power against full load
     - at most 15%
   * - Testbench figures (every ``bench_*`` figure of sign-off)
     - equal to release 1.2's

The power check bars both power figures of each revision against release 1.2's baseline, with the
baseline and the run that measured it written beside the bars, and prints the instruction memory's
reads in each window. A change that saves nothing therefore fails. Release 1.2's record (run
``signoff-5``) gives the standard cells alone, 63.200 mW at full load and 2.906 mW idle in revision
A (61.900 and 2.498 mW in revision B), without the SRAMs' share. The baseline is therefore measured
again, by the same check on release 1.2's layouts. When you measure it, enter each figure below with
the run that made it.

.. list-table:: Release 1.2 baseline (power check, run ``power-1`` on run ``signoff-5``'s layouts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Revision A
     - Revision B
     - Run
   * - Full load, standard cells
     - 63.290 mW
     - 61.904 mW
     - ``power-1``
   * - Full load, SRAMs, priced edge by edge
     - 50.768 mW
     - 50.776 mW
     - ``power-1``
   * - Full load, cells and SRAMs (the bar's baseline)
     - 114.057 mW
     - 112.680 mW
     - ``power-1``
   * - Idle, standard cells
     - 2.904 mW
     - 2.496 mW
     - ``power-1``
   * - Instruction memory reads, full-load window
     - 28,355
     - 28,355
     - ``power-1``
   * - Instruction memory reads, idle window
     - 0
     - 0
     - ``power-1``

The power check prices each SRAM clock edge from the activity with the kit's energy for the enables
at that edge, because the timer prices the enables as independent of one another. The check's
standard-cell figures carry six digits, where the idle check's carry three, so they differ from
release 1.2's record by up to 0.09 mW. Of the 28,355 reads at full load, 13,388 are of the word
already on the macros' outputs.

Each change names its cause and its expected saving, from release 1.2's power broken down by group
(clock, sequential, combinational, each SRAM) and by unit. The estimates below are by hand from the
kit's typical-corner data and were not measured.

.. list-table:: Changes and their savings over the full-load window (revision A; runs ``signoff-6`` and ``signoff-7`` against ``power-1``)
   :header-rows: 1
   :widths: 22 30 20 28

   * - Change
     - Cause of the power
     - Estimate
     - Measured saving
   * - Fetch skips the read of the word on the outputs (section The pipeline)
     - both instruction macros read on every running edge
     - about 15 mW, by the kit's read energy
     - 15.46 mW: instruction macros 32.762 to 17.302 mW, reads 28,355 to 14,964
   * - Multiplier operand isolation (section Multiply and divide)
     - the sub-products of both copies switch on every instruction
     - about 5.5 mW
     - 5.08 mW: both copies' EX multiplier logic 7.993 to 2.911 mW
   * - SRAM read enable from the access (section Memories)
     - idle SRAM edges with the read enable high
     - at most about 0.6 mW over the 15 macros
     - 0.26 mW: data and checkpoint macros 18.005 to 17.746 mW
   * - Synthesis, clock-tree and sizing settings
     - enables left ungated below the gating threshold, cells sized beyond what timing needs
     - about 1 mW each
     - not made, since the three changes above reach the bar

Release 1.3 changes no synthesis or sizing setting and sizes no cell down. Its own layout settings
are the spare plan's flop reach on the partitions, each level's pins taken from its release 1.2
final layout, and three settings of the tops. The divider takes a clock root of its own at the
clock pin in place of an early tap, and each channel takes a clock branch of its own along its
middle, since the tree builder had met the tap on revision B's 1.3 top by delaying every other
register (30 levels and 530 buffers, against 14 and 367 in release 1.0). The scan chains are split
exactly to their shares. Revision B's bus outputs take a delay cell only where the flow's hold timing
in shift mode reads under 0.050 ns, which on the released layout is none of them.

.. list-table:: Power of release 1.3 (power check, run ``signoff-7``)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Revision A
     - Revision B
   * - Full load, cells and SRAMs
     - 90.878 mW, 79.7% of release 1.2's (bar 90%)
     - 91.850 mW, 81.5% (bar 90%)
   * - Full load, standard cells
     - 55.831 mW
     - 56.807 mW
   * - Full load, SRAMs
     - 35.047 mW
     - 35.043 mW
   * - Idle, standard cells
     - 2.157 mW (release 1.2: 2.904 mW)
     - 2.183 mW (release 1.2: 2.496 mW)
   * - Idle against full load, standard cells
     - 3.9%
     - 3.8%

The idle window is almost wholly the clock trees that run while the cores wait. The top's uncore
tree draws 0.465 mW in revision A and 0.542 mW in revision B, against 0.761 mW and 1.120 mW with
the early tap and one channel branch (run ``signoff-6``).

Release 1.3's RTL stands in ``rtl_1_3/``: ``crew_fetch``, ``crew_exec`` and the three SRAM wrappers,
with release 1.1's RTL for every other module. Each level is built again from it on release 1.2's
floorplan, with the same die, macro places and orientations, pin positions, power grid and layers,
and carries spares placed by release 1.2's stage. Each 1.3 level's sign-off configuration keeps the
ports, pins, pin order and outline of its release 1.2 final layout. Every synthesis, clock-tree and
sizing setting that release 1.3 changes is a setting of release 1.3 whose default keeps releases
1.0 to 1.2 as they are, so that their rebuilt layouts still equal the committed digests. Cells are
sized down only in the routed stage that reads sign-off's parasitics, keeping a stated setup margin
and the repair's hold margin, and hold buffers stay.

Sign-off's design, bench, coverage and mutants checks pass on the 1.3 RTL at both levels (runs
``rtl13-top`` and ``rtl13-core``), and every testbench figure equals release 1.2's. The run record
Release 1.3 RTL gives the figures and what is not yet checked.

Release 1.4
-----------

Release 1.4 adds a two-core derivative of release 1.3 beside the three-core releases, built by the
same make from the same units. The requirements accept two or three cores, and two take about a
third off the area. Each core, its memories and the uncore keep release 1.3's function, and every
target of the requirements holds unchanged. The stimulation sequencer grows east whatever the core
count, so the derivative is delivered in both revisions. Revision B cedes the east twentieth of
revision A's width, from the same frozen netlist and with the same partition, and keeps the north,
south and west pins in place and the east pins in order and height.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Partition level, both revisions
     - ``crew_core_2c`` (module ``crew_core``, release 1.3's RTL and synthesis)
   * - Top level, revision A
     - ``crewkerne_2c`` (module ``crewkerne_2c``)
   * - Top level, revision B
     - ``crewkerne_2c_b`` (the same module and netlist in the narrower outline)
   * - Partition instances
     - ``u_core0`` at the south, ``u_core1`` at the north
   * - Clocks, resets, modes and port prefixes
     - as release 1.3
   * - Monitor outputs
     - ``mon_fatal``, ``mon_halted``, ``mon_sleep``, ``mon_rollback``, ``mon_replay`` and
       ``mon_corrected`` two bits wide, bit ``k`` for core ``k``, and ``mon_bus_error`` one bit

What the host sees of the missing core is given in Crewkerne interface, section Two-core derivative.

Differences from release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 22 22 36

   * - Item
     - Release 1.3
     - Release 1.4 (plan)
     - Reason
   * - Cores
     - three
     - two
     - a third less area, which is the derivative's purpose
   * - Per-core ``mon_`` outputs
     - three bits
     - two bits
     - one bit for each core present
   * - Partition outline
     - 1,880.64 um by 771.12 um
     - about 1,450 um by 1,020 um
     - release 1.3's north row (1,817 um) is wider than revision B's core leaves beside the
       uncore column
   * - Checkpoint memory
     - north row, east end
     - an island in the band, over the data memory
     - no row of about 1,450 um holds it beside a data macro and its check bits
   * - Uncore column
     - 231.36 um (A), 179.52 um (B)
     - about 180 um in both revisions
     - the narrowest column that has routed (section Revision B)
   * - Channels
     - two of 162.54 um
     - one of about 120 um
     - two partitions
   * - Spare clusters
     - 40 in each partition
     - set for each level's placeable area
     - the new partition has about 1.16 times the placeable area
   * - Die
     - 2,113.92 um by 2,646.00 um
     - from the measured area, about 3.77 mm\ :sup:`2`
     - two partitions

The derivative's RTL
~~~~~~~~~~~~~~~~~~~~

The derivative's top is ``rtl_1_4/crewkerne_2c.sv``. It is release 1.3's top with ``NUM_CORES`` set
to 2 and two core instances. Every shared unit takes the core count as a parameter: the host
registers, the AHB-Lite master, the stimulation FIFO, the bus error latch and the monitor registers.
The local registers are placed once per core with the core's number, and the cores take their number
from the top. The partition is release 1.3's ``crew_core``, unchanged. The RTL of releases 1.0, 1.1
and 1.3 is locked, so a unit that had to differ would need a copy of its own for the derivative.

No unit needed a derivative copy. The units were written for two or three cores while the core
count was still the sizing parameter, so a register field of an absent core reads 0, a load to an
absent core is refused, and both arbiters take the number of requesters as a parameter. The monitor
unit keeps its three-bit registers, in which the bit of an absent core is held at 0. The
derivative's top passes bits 1:0 of each to the ports, so bit 2 drives nothing and synthesis
removes it.

Size and outline
~~~~~~~~~~~~~~~~

The figures in this section are estimates. The partition is release 1.3's netlist, 34,205 logic
cells by sign-off's count in run ``signoff-7``. The top's own logic is estimated at about 4,500
cells, against 4,939 in release 1.3's three-core top, so the derivative comes to about 73,000 cells,
two thirds of release 1.3's 107,554. Each partition takes about 1.127 mm\ :sup:`2` as placed and
routed, as revision A's release 1.3 partition did in run ``signoff-7`` (0.644 mm\ :sup:`2` of cells
and spares and 0.484 mm\ :sup:`2` of SRAMs), and the top's logic about 0.12 mm\ :sup:`2`. That gives
about 2.37 mm\ :sup:`2` at the final stage and about 2.29 mm\ :sup:`2` at placement.

The outline is fixed from the area measured at placement, before any routing, because the 61%
target is a placed figure. Clock trees, repair and antenna diodes add about two points later
(section Revision B). The core area is the placed area of cells and SRAMs of both partitions and the
top, divided by 0.61. Its width is the square root of that area divided by 1.25, and its height 1.25
times the width, each rounded to the site grid (0.48 um) and the row grid (3.78 um). The die adds
two sites on the east and west and one row on the north and south for the pins, as in release 1.0.
Revision B's die is revision A's less one twentieth of revision A's die width, rounded up to the
site grid and taken off the east edge.

From the estimate of 2.29 mm\ :sup:`2`, revision A's core is about 1,733 um by 2,166 um and its die
about 3.77 mm\ :sup:`2`, under the limit of 3.9 mm\ :sup:`2`. Revision B's core is then about 1,646
um wide, and the cut alone raises its utilisation to about 64%.

The outline was fixed from run ``t3`` (Two-core tops: floorplan and outline), which placed the
first outline around the partition's chosen floorplan. The floorplan check counted 2,296,299
um\ :sup:`2` of cells and SRAMs: 105,769 um\ :sup:`2` of the top's own cells and twice the
partition's 1,095,263 um\ :sup:`2` (611,259 um\ :sup:`2` of cells and 484,004 um\ :sup:`2` of
SRAMs). Sign-off counts 3,941 logic cells in the top, against the estimate of 4,500.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Outline (run ``t4``)
     - Revision A
     - Revision B
   * - Core
     - 1,735.68 um by 2,169.72 um (3,616 sites by 574 rows)
     - 1,648.80 um by 2,169.72 um
   * - Die
     - 1,737.60 um by 2,177.28 um (3.783 mm\ :sup:`2`)
     - 1,650.72 um by 2,177.28 um (3.594 mm\ :sup:`2`)
   * - Utilisation, placed
     - 60.98%
     - 64.18%
   * - Channel between the partitions
     - 128.52 um
     - 128.52 um
   * - Column, core edge to partition
     - 279.84 um
     - 198.72 um

Revision B's die is 86.88 um (181 sites) narrower, one twentieth of revision A's die width rounded
up to the site grid.

In revision A the partitions stand 5.76 um back from the core's east edge, so that their pin edge
lies on the global router's 7.2 um grid. Flush with the edge, the gcells beside every partition pin
kept only two thirds of their upright tracks, and revision A overflowed global routing by one track
at the channel's west mouth. Its top is also placed at a density of 0.45, so that the uncore's cells
beside the south partition's upper pins no longer fill the column's upright tracks. Revision B's
partitions stay flush (Two-core tops: floorplan and outline).

The derivative's partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

As in release 1.0, the partition is sized so that revision B reuses it unchanged. Revision B's
core of about 1,646 um, less an uncore column of about 180 um and the keep-out bands, leaves a
partition about 1,450 um wide. At about 1,020 um high the partition is filled to about 76%, and two
of them leave one channel of about 120 um. The column needs about 180 um because revision B's 125.28
um column overflowed global routing and its 179.52 um column routed (section Revision B). The width
is fixed only after a global route of revision B's top with the partition's abstract shows that the
column routes.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Place
     - Macros, west to east
     - Orientation
   * - North row, west end
     - instruction memory, 12 um, its check bits (1,033.28 um)
     - R0, pins facing south, against the north edge
   * - South row, east end
     - data check bits, 12 um, data memory (1,033.28 um)
     - MX, pins facing north, against the south edge
   * - Island, east part of the band
     - checkpoint memory (784.48 um by 118.78 um), 58.14 um above the data memory and 77.6 um from
       the east edge
     - MX, pins facing north

No row can hold a 784.48 um macro beside the 1,033.28 um of a data macro and its check bits. Each
data macro keeps its check-bit macro beside it, because both take the same address in the same
cycle and revision B's worst partition path in release 1.3 (+0.028 ns) already ends at the
instruction check-bit macro's address. The checkpoint memory holds its own check bits, so it is the
macro that moves. It sits over the data memory, because the undo log and the rollback move words
between the two. Around the island, room is kept on every side for logic and routing, with at least
its capture flops and a routing margin between it and the pin edge of each row. The south row stands
at the east end, as in release 1.3, and leaves the south-west corner to the load port and the bus
port. The partition's pins stay on its west edge, facing the uncore column.

The island's place and orientation were judged at placement and global route against eleven other
places, orientations and margins: the congestion map, and the worst paths at the slow corner with
scan flops, clock gates, OCV and uncertainty in (runs ``p2c-1`` to ``p2c-12``, Two-core partition
floorplan). The plan's first island, midway in the band and facing the data memory, split the two
execute copies to either side of it, and their buses overflowed global routing round its ends by
3,115 tracks. Low over the data memory and facing it, both memories' buses crowded out of the west
end of the channel between them (167 tracks). The island facing north, 58.14 um over the data
memory, leaves that channel to the data memory's buses alone and gave the least overflow (74
tracks, against 159 for release 1.3's partition) with a placed setup slack of +0.525 ns, so it was
chosen. The die is 1,450.08 um by 1,020.60 um, and the clock pin and root gate sit on the west edge
at 510.30 um. The placeable area (core less SRAMs) is 983,040 um\ :sup:`2`, 1.034 times release
1.3's, and not the 1.16 times that the plan estimated.

The derivative's top
~~~~~~~~~~~~~~~~~~~~

The two partitions are stacked from south to north against the east edge of the core area, with
one channel between them. The uncore fills a column along the west edge, with the interrupt and
wake logic at its south end and the monitor registers at its north end. The ``core_clk`` pin is on
the west edge at the channel, so that the trunk to both partitions' clock pins is short. The
stimulation output registers sit at the east end of the channel, beside the ``stim_`` pins. The pins
keep the requirements' edges, and no north or south pin lies in the east twentieth of revision A's
width, so that revision B keeps them where they are.

Top-level chain ``k`` runs from ``scan_in[k]`` through the uncore's segment ``k``, then through chain
``k`` of ``u_core0`` and of ``u_core1``, to ``scan_out[k]``. The power grid, the layers and the split
of the IR-drop limit are release 1.3's. Spares are placed by release 1.2's stage with its reach bars
on every level. Each level's cluster count is set for its placeable area as a setting of release
1.4, because release 1.3's partition reached 148.1 um against the 150 um bar with 40 clusters (run
``signoff-7``) and the new partition has about 1.16 times its placeable area.

Targets and sign-off
~~~~~~~~~~~~~~~~~~~~

The targets are the requirements', unchanged: the clocks, the uncertainty, the port budgets, the
insertion delay, idle power against full load, both modes, full scan in eight chains, clock gating,
the outline, the pin edges, the layers, the static IR drop, DRC and LVS. The derivative's tops add
two limits of their own:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Limit, each top
     - Value
   * - Die area
     - at most 3.9 mm\ :sup:`2`
   * - Cells of the top's own logic
     - at most 9,000, twice the estimate

Release 1.3's power bars against release 1.2 belong to the three-core tops. On the derivative the
power check's full-load and idle figures of both windows are printed, and idle standard-cell power
must be at most 15% of full load.

Sign-off builds the bench with its default parameters and the design file's defines. The define
``CREW_TWO_CORES`` in each derivative design file therefore selects two cores and the top
``crewkerne_2c``, and three cores stay the default, with the instance named ``dut`` in both. The
three-core bench then builds exactly as release 1.3 signed it off. Everything in the bench that
counts cores follows the define, the monitor's all-WFI window (every ``mon_sleep`` bit high)
included. On the derivative the workload keeps both cores busy with ``kernel_stall_cycles`` at 0,
and every run that names core 2 states what it does with two cores. Coverage and mutants are run at
the derivative's top with the three-core bars.

``crew_core_2c`` is signed off against the partition's locked limits, and ``crewkerne_2c`` and
``crewkerne_2c_b`` against the derivative tops' own. Each level must give SIGNOFF PASS with
``--record``, and then with ``--release`` once every own check of its revision has passed. The own
checks are release 1.3's, each chosen by the level's role rather than its name: flat timing,
insertion delay, the control clock offset, the four-state reset checks on RTL and netlist, the
asynchronous reset check, the floorplan check (utilisation, aspect, pin edges, revision B's pin
positions and scan), scan shift and balance, spare reach, and idle against full load. Each level's
final netlist is proved equivalent to its RTL, and releases 1.0 to 1.3 must still rebuild to their
committed digests.

Finishing release 1.4
~~~~~~~~~~~~~~~~~~~~~

A tester shifts chain ``k`` from ``scan_in[k]`` through the uncore's segment and chain ``k`` of both
partitions to ``scan_out[k]``, so scan balance is judged on these whole chains. The partition's
chains are 529 flops (0 to 3) and 528 flops (4 to 7). After the common stitch, revision A's top
splits its ``core_clk`` flops again so that each segment takes the complement of both partitions'
chains, which a trace of the partition's final netlist gives (``flow/crewkerne_2c/scan_whole.tcl``).
Every whole chain is then 1,189 or 1,190 flops, and revision B takes the chains with revision A's
netlist. The stitch that every other level places with is unchanged, so the partition and releases
1.0 to 1.3 keep their layouts. The split was chosen over pairing each long chain of one partition
with a short chain of the other from both tops' global routes (Whole scan chains of the two-core
tops).

The derivative tops' hand-off abstracts give every TopMetal1 strap of VDD and VSS as a pin over its
whole length, written after the abstract from the final DEF and held to the GDS by a check. The
views that the tops are laid out from do not change, and release 1.3's delivered views stay as they
are (Crewkerne integration notes, section Power).

The hand-off constraint check compares every statement that is not a port delay with the source
constraints, holds each port delay less its stated arrival to the source budget within 1 ps, and
measures each stated arrival again on the final layout.

The partition's rails join every second TopMetal1 strap through single-cut stacks. Their current in
the full-load window at 1.32 V is held against the kit's maximum current densities, which the kit
gives for 11 years at 105 C only (SG13G2 Process Specification, section 2.15). At 125 C the kit
gives no rule, so that judgement is not made and stays listed as open.
