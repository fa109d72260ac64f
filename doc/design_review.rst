Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only
the requirements and the plan. They worked concrete cases through it and reported the faults they
could show. A second review of the plan and the requirements followed. Every finding below held for
the plan, and its fix is part of the Crewkerne specification and Crewkerne interface. Rows P1 to P11
are the first review's findings, E1 to E3 the items it raised without a full failing case, and S1 to
S6 the second review's cases. The last column names the bench run (``test=NAME``), model or sign-off
run that shows the fault fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - ``sw a1,0(sp)`` then ``sw a2,4(sp)`` on the one-port data memory: the second store's read meets
       the first one's write, or reads the word before it is written, and ``a1`` is lost.
     - high
     - The next memory instruction reads in the free edge between a store's read and write, a read that
       would meet a write waits one cycle, and a read of a word with a pending merged value takes that
       value.
     - ``test=stores``; ``test=workload``; the commit pipeline model
   * - P2
     - The SRAMs power up random, so the first store after a firmware load reads an uncorrectable word
       and, with no checkpoint yet, halts or resumes at a random address. Zero-filled simulation models
       hide this.
     - high
     - After each core reset every data-memory word is cleared with valid check bits and both
       checkpoint copies are marked invalid before any access. The load port writes whole words, so the
       instruction memory keeps its firmware. A checkpoint is taken when a core starts.
     - ``test=reset_random``
   * - P3
     - A host halts and loads a core that sleeps in WFI, the load port behind the closed clock gate
       never answers, and ``axi_bvalid`` never comes.
     - medium
     - A halt request or a load-port request opens the root clock gate. The halt is acknowledged only
       once the core's clock runs.
     - ``test=load``; ``test=irq_wfi``
   * - P4
     - A load followed by a dependent add stalls, and an interval checkpoint inside the kernel adds
       about 40 cycles, so ``kernel_stall_cycles`` cannot be 0.
     - medium
     - The kernel uses no result within its penalty and holds no checkpoint. The specification states
       the penalties and reads "one instruction per cycle" as the issue rate without data hazards.
     - ``test=workload``
   * - P5
     - An undo-log entry of the old 64-bit word, its address and check bits needs more than one
       checkpoint-memory word, so a store needs three cycles.
     - high
     - Superseded by S1: a store logs its whole old word as two checkpoint-memory words, one in each of
       its two cycles (88 stores a log).
     - the checkpoint protocol model; ``test=rollback``
   * - P6
     - A stuck bit in one execute copy makes one instruction mismatch in every replay. Nothing retires,
       no rollback happens and the fatal output stays low.
     - high
     - A second mismatch on one instruction rolls the core back, and the rule of P7 halts it.
     - ``test=fatal``
   * - P7
     - A data word damaged before the last checkpoint, or a bad instruction word, fails again after
       every rollback, and the instructions retired in between keep the core from halting.
     - high
     - A second rollback to the same checkpoint, with no newer checkpoint in between, halts the core
       with its fatal output. Correctable errors are written back corrected.
     - ``test=fatal``
   * - P8
     - With one shared second multiplier stage, a transient there reaches the register file with no
       compare, and the stage as planned is too long for the period.
     - high
     - Both copies form the sub-products in carry-save form in EX and reduce and add them in MEM. The
       products are compared in WB, which gates the register write and every younger write. A dependent
       instruction waits for WB.
     - ``test=faults``; slow-corner timing of one execute copy after the first synthesis
   * - P9
     - A checkpointed AHB-Lite write is released and answered with ERROR, and a rollback from the trap
       handler returns to the checkpoint, where the failed write counts as done.
     - medium
     - The failure is latched, with core and address, in ``BUS_ERR``, which no rollback restores, and
       raises an interrupt and ``mon_bus_error``.
     - ``test=bus``
   * - P10
     - A checkpoint of about 39 words before each bus write stalls every AHB-Lite write and stimulation
       command for about 41 cycles.
     - medium
     - Only the registers changed since the older copy was written are written. The specification
       states the checkpoint length and the interface the cost of a bus write.
     - ``test=workload``
   * - P11
     - Syndrome, correction, alignment, sign extension and a 32-bit parity tree before the register
       write make the WB load path too long.
     - medium
     - The parity is formed from the raw bytes beside the syndrome and corrected with them. The
       load-use penalty is two cycles.
     - ``test=faults``; slow-corner timing of the WB path after the first synthesis
   * - E1
     - A rollback repeats the AHB-Lite reads made since the checkpoint, which a peripheral with side
       effects can see.
     - low
     - Stated in the interface, with the way to avoid it.
     - ``test=rollback``
   * - E2
     - A WFI that closes the clock gate while a released bus write is in flight stalls that write on a
       stopped clock.
     - medium
     - The gate closes only once the pipeline and the bus port are empty.
     - ``test=irq_wfi``
   * - E3
     - The cores could reach the timer, the interrupt controller and the stimulation port only through
       the host.
     - medium
     - Each core reaches them through its bus port as local registers.
     - ``test=irq_wfi``; ``test=workload``
   * - S1
     - After a checkpoint a store changes the low half of a word, and two bits of the high half then
       flip. With only the low half logged, the undo must merge into the damaged word and seal the bad
       high half under fresh check bits. Tests that flip only check bits leave the high half intact and
       pass.
     - high
     - The whole old word is logged, and a rollback writes whole words back with new check bits without
       reading the damaged word.
     - ``test=bus``, in which check-bit masks equal to the code's columns for two high-half data
       bits make the corrected reads of later stores flip those bits after a store to the low half,
       and the undo must restore the whole word; the checkpoint protocol model, which damages data
       halves and found the same fault in an undo that wrote one half at a time; ``test=rollback``
   * - S2
     - A woken core clears its interrupt in the interrupt controller, then rolls back to a checkpoint
       taken before its WFI. The controller is not rolled back, so the core sleeps again and the event
       is never served.
     - high
     - Every write through the bus port is a bus write and takes a checkpoint before it is released,
       local registers included.
     - ``test=irq_wfi``; the checkpoint protocol model
   * - S3
     - ``core_rst_n`` falls just before an SRAM clock edge during a fetch, the address and enables
       change inside the macro's setup and hold window, and the instruction memory that must survive
       the reset is damaged. Simulation and timing analysis do not show it.
     - high
     - The core reset is asserted as well as released on a ``core_clk`` edge, so the SRAM inputs
       change only just after an edge.
     - ``test=resets``; recovery and removal timing of the core reset net
   * - S4
     - The AXI4-Lite budgets count from ``ctl_clk``, whose latency through the divider is then added to
       the host's launch time. An input with a 0 ns minimum delay is analysed as changing later than it
       does, and a path signed off with zero hold slack fails.
     - medium
     - The budgets count from the control edge of ``core_clk``: they are set against the mean arrival
       of ``ctl_clk``, and the clock tree holds that within 0.3 ns of the mean arrival of
       ``core_clk`` (0.14 ns in run route-2), so the divider's latency stays inside the block.
     - sign-off timing of the AXI4-Lite ports at both corners, with the two mean arrivals compared
       on the clock tree
   * - S5
     - ``core_rst_n`` alone clears the divider just after ``ctl_clk`` rises, and the cut pulse clocks
       some AXI4-Lite flops and misses others, which are not in reset. The response may never come.
     - high
     - The divider is reset only while both ``core_rst_n`` and ``ctl_rst_n`` are low, with its release
       synchronised to ``core_clk``. Both are required at power-up.
     - ``test=resets``, with a check of every ``ctl_phase`` interval
   * - S6
     - A multiply followed by a load that pops a peripheral FIFO: the multiply mismatches in WB while
       the load's bus read has started, and the replay pops the FIFO again. A load whose address copies
       differ can read a wrong clear-on-read register.
     - medium
     - A bus read starts only after its own compare and those of all older instructions, multiplies
       included, have passed.
     - ``test=bus``: a clear-on-read register read right behind a multiply whose product copy
       mismatches, and one read at a flipped product's address, whose copies differ in EX, each
       read exactly once and the wrong address never. A load whose copies still differ in MEM
       cannot be made at the ports, and the commit pipeline model leaves bus accesses out

The first review also checked, by hand from the kit's Liberty and LEF files, and found closing: the
outline at 61%, the partition stack with 330 um left for channels, the partition's north macro row,
the west column in both revisions, the SRAM read paths and input setups, a first insertion delay
estimate and the control clock's phase output. It did not reach hold in shift mode across the
divided and wake domains, hold at the fast corner, resets of one domain alone, the switch between
modes, the wake crossings, revision B's pins in detail, or CI time.

Release 1.2 plan
----------------

The plan for release 1.2 (spare cells on release 1.1's layouts, and a trial of release 1.1's change
in metal alone on release 1.0's layouts with the same spares) was reviewed in the same way before any
of its work, against the requirements, the project at release 1.1 (commit ``97f167a``) and the sign-off tool's
notes on ECOs, spares and the frozen check. Rows 12 to 16 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - A run for top mutant T32 (``u_wake.u_running_sync.q`` stuck at 1) would be the bench's
       thirteenth, and sign-off allows twelve. An extra bench does not count at a release.
     - medium
     - ``test=resets`` reads ``TIME`` back to back across a wake reset and checks the wake domain's
       start against the specification, inside the bench's 40 seconds.
     - the mutants check of ``crewkerne_1_2`` in run ``signoff-5``
   * - 13
     - Spare flops stand off the chains, and the scan check counts every scan flop off a chain
       against a bar of 0. The specification said that every flop is on a chain.
     - high
     - The specification (section Scan) puts every functional flop on a chain and the spare flops
       outside with their scan, clock and reset pins tied. The scan check counts spare flops as an
       item of their own and keeps its bars for every other flop.
     - the scan check and scan shift on the 1.2 layouts in run ``signoff-5``; seen to fail on a
       functional flop left off a chain (``runs/scan_checks.rst``)
   * - 14
     - Release 1.0's GDS digests name one build and no digest of release 1.1 was recorded, so a
       rebuilt release could not be shown equal.
     - medium
     - The SHA-256 of every level's release 1.0 and 1.1 final DEF, from run ``signoff-4``'s build,
       is committed, and a check compares a rebuild with it.
     - the layout digests check of the closing run ``signoff-5``
   * - 15
     - The project's ECO route step inserts antenna diodes, which changes the base layers, and the
       trial's nets to the nearest spares are long.
     - high
     - Antenna diodes join the spare set. The trial's own route step repairs by jumpers, then wires
       a spare diode to a net still over, and stops with an error on anything left.
     - the antenna and frozen (``base_layers``) checks of ``crew_core_mo`` and
       ``crewkerne_b_core_mo`` in run ``signoff-5``
   * - 16
     - Revision B's partition enters the trial at +0.019 ns, release 1.1's nine cells cost 8 ps, and
       the trial may not resize or buffer.
     - medium
     - Each start is timed with sign-off's extraction and repaired to a setup margin of 0.020 ns
       before the patch. The trial recovers slack only by its choice of spares and by routing.
     - the starts' sign-off timing in the margin stage, and sign-off timing of both trial levels
       in run ``signoff-5``
   * - 17
     - Release 1.3's changes would land in files that releases 1.0 to 1.2 build from, so their
       layouts would miss the committed digests and release 1.2's spare sites would move.
     - high
     - Release 1.3's RTL stands in ``rtl_1_3/`` with its own design files, and its layouts in a
       build of their own. Every setting that release 1.3 changes (the spare plan's flop reach, the
       pins taken from release 1.2, the hold delay on revision B's bus outputs) is a 1.3 setting,
       and release 1.2's shared rules keep their expanded text.
     - the lock check, and the layout digests of releases 1.0 to 1.2 rebuilt in run ``signoff-6``
   * - 18
     - No check failed when the power was not recovered, since the idle check bars only the ratio.
     - high
     - The power check bars full-load power, cells and SRAMs, at 90% of release 1.2's and idle cell
       power at release 1.2's, both measured by the same check on release 1.2's layouts, and prints
       the instruction memory's reads in each window.
     - the power check on the 1.3 layouts in run ``signoff-6``; seen to fail on release 1.2's
       layouts (run ``power-3``)
   * - 19
     - A multiplier operand held in a register would miss the bypass.
     - high
     - The isolation gate stands on both operands after the bypass mux and opens on the decoded
       multiply. Its delay is budgeted by trial synthesis of one execute copy, and an assertion
       checks that it is open whenever a multiply is captured.
     - the workload run (``kernel_stall_cycles`` 0, products checked), the assertion in the RTL runs
       and seen to fail on a narrowed decode, run ``exec-trial-1``, and sign-off's timing of the
       1.3 partitions
   * - 20
     - Gating the SRAM clocks saves little and costs the SRAM read paths.
     - medium
     - No SRAM clock is gated. Each wrapper drives the read enable from the access.
     - the SRAM rows of the power check, and sign-off's slow-corner timing of the 1.3 partitions
   * - 21
     - Downsizing judged by the flow's extraction would break sign-off.
     - medium
     - Release 1.3 sizes no cell down, so no hold buffer is removed. The partitions' spare stage
       repairs to a setup margin of 0.020 ns by sign-off's extraction, as in release 1.2.
     - sign-off timing of the four 1.3 levels in run ``signoff-6``
   * - 22
     - Revision B's 1.3 top left the clock-tree step with 530 buffers on 30 levels, and its idle
       cell power read 3.097 mW against release 1.2's 2.496 mW.
     - high
     - On both 1.3 tops the divider takes a clock root of its own in place of an early tap, which
       the builder had met by delaying every other register, and each channel takes a clock branch
       of its own along its middle.
     - the clock-tree trials of run ``work14-1``, and the power check on the 1.3 layouts in run
       ``signoff-7``
   * - 23
     - A synchroniser's pair across a chain boundary left the 1.3 tops' chains 151 to 153 flops
       long.
     - medium
     - The 1.3 tops split their chains exactly: the pair waits for the next chain and a single
       flop fills the chain.
     - the floorplan check (``scan_balance``) and the scan shift check in run ``signoff-7``
   * - 24
     - Sign-off counts a port budget's hold from the early arrival at its reference pin, the flat
       check's timer from the late one, 0.11 ns apart on revision B's bus outputs in shift mode.
     - medium
     - Revision B's hold step times each bus output with the stricter reading and gives a delay
       cell only to an output under 0.050 ns. The flat check keeps the stricter reading.
     - ``runs/top_latch_clock.rst``, and the flat timing check in run ``signoff-7``
   * - 25
     - The clock gates are ``sg13g2_slgcp_1``, which the kit and the flow list as not to use, and
       no project file said why.
     - low
     - The integration notes give the reason and what it risks, and show one gate's enable setup
       and hold at the slow and fast corners.
     - sign-off's timing of every gate enable (the endpoints that run ``signoff-6`` recorded)
   * - 26
     - In release 1.3's first closing run, ``signoff run --release`` ran beside the own checks.
     - low
     - It runs after every own check has passed.
     - run ``signoff-7``

The review also found that the top's uncore column needs a count and reach of its own (section
Release 1.2 of the specification), that the hand-off views took their commit from the checkout and
would read ``-dirty`` after a recording run (make now gives the commit), that odb refuses to rewire
a ``dont_touch`` cell (the trial clears it on each spare used), and that the closing run would take
4.5 to 6.5 hours serially (the revisions run side by side).

Release 1.4 plan
----------------

The plan for release 1.4, a two-core derivative of release 1.3 in both revisions, was reviewed in
the same way. Rows 27 to 31 are its findings. The review gave them no severity, so the column grades
them here: high where a requirement or a release would fail, medium where a bar would be missed.
Each row names the run that closed it, or the check that will close it where it is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 27
     - The uncore column was sized at 125 to 231 um from the three-core tops, but revision B's
       125.28 um column overflowed global routing by 12,445 to 19,086 tracks (demand 26.0 against
       17.4 tracks a gcell), and revision B ships a 179.52 um column. A 1,600 um partition in a
       1,733 um core leaves about 115 um for the column.
     - high
     - The column is about 180 um and the partition about 1,450 um wide. The partition's width is
       fixed only after a global route of revision B's top with the partition's abstract shows the
       column routes.
     - run ``t1``: both tops globally routed with the partition's abstract before its width was
       fixed, revision A with no track over and revision B one at the first route in a column 95%
       full, so the width was kept; runs ``t4`` and ``o3`` then ended with no track over in the
       fixed outline (``runs/top_2c_floorplan.rst``, ``runs/top_2c_closure.rst``). Closed.
   * - 28
     - The plan delivered the derivative in revision A alone, although the requirements deliver both
       revisions because the sequencer grows east whatever the core count. At revision B's width of
       about 1,646 um, a 1,600 um partition leaves a 46 um column, so no revision B could be made.
     - high
     - Both revisions are delivered (``crewkerne_2c`` and ``crewkerne_2c_b``). The partition is sized
       so that revision B reuses it unchanged, and no north or south pin lies in the east twentieth
       of revision A's width.
     - the floorplan check's revision B pin positions pass on the derivative (runs ``checks14-6``
       and ``checks15-2``), and ``crewkerne_2c_b`` gives SIGNOFF PASS in the working build (run
       ``work15-2``, ``runs/release_1_4.rst``). Closed, to be repeated by the closing run.
   * - 29
     - Sign-off builds the bench with its default parameters and the design file's defines and names
       the design ``dut``. A core-count parameter defaulting to 3 would build the three-core bench
       for ``crewkerne_2c``, and the monitor's idle window waits for three ``mon_sleep`` bits.
     - high
     - A bench define in each design file selects the core count and the top module, three by
       default, and the instance stays ``dut``. Everything in the bench that counts cores follows
       it, the monitor's idle window included.
     - ``signoff run --only lock,design,bench`` at the derivative's and the 1.3 levels: the
       three-core ``bench_*`` figures and logs equal to release 1.3's, and the derivative's
       workload with ``kernel_stall_cycles`` 0 (``runs/bench_2c.rst``). Closed.
   * - 30
     - The plan's release gate for 1.4 left out the four-state reset checks on RTL and netlist and
       the asynchronous reset check, which release 1.3's gate runs, though the derivative's top is
       new RTL. The floorplan check chose its top rules by the name ``crewkerne``, so
       ``crewkerne_2c`` would get the partition's pin rule and no aspect bar.
     - high
     - Every own check of release 1.3 runs on the derivative, each chosen by the level's role
       rather than its name.
     - each own check seen to fail once on a derivative input (for example an unknown ``mon_`` bit
       after reset, or a north pin in the east twentieth) and to pass on the derivative's layouts:
       run ``checks14-6`` and the bad inputs of ``runs/own_checks_2c.rst``, on the first sign-off
       outputs. Closed, to be run again on the closing run's outputs.
   * - 31
     - With release 1.2's cluster count, spare reach would miss its 150 um bar. Release 1.3's
       partition reached 148.1 um (run ``signoff-7``) with 950,531 um\ :sup:`2` placeable, and the new partition has
       about 1.16 times that, which gives about 159 um before the island's holes.
     - medium
     - Each level's cluster count is set for its placeable area, as a setting of release 1.4, and
       each 1.4 partition keeps spare sites free on a 130 um lattice from the floorplan to fill, so
       that fill that holds a spare flop lies near every cell.
     - the spare map check's reach on the 1.4 layouts (run ``checks20-1``,
       ``runs/writeback_1_4.rst``): 132.7 um in the derivative's partition with 48 clusters, 176.7 um
       and 137.3 um in the tops' columns, and 126.4 um and 136.0 um in the three-core partitions.
       Closed, to be run again on the closing run's outputs.

The review also checked the following by hand and found it sound: a die of about 3.77 mm\ :sup:`2`
under the 3.9 mm\ :sup:`2` limit with an aspect of 1.253 including the rim, the cell ceilings (about
72,900 cells, and the top's 9,000 against the 5,271 cells synthesised in the three-core top of run
``signoff-7``), each macro row of 1,033.28 um and the island of 118.78 um in the band, the 512x64
read with about 0.84 ns to spare and the 256x64 read at 5.15 to 5.29 ns at the slow corner, the
units' core-count parameters (a load to an absent core refused, its counters reading 0, round robin
between two cores), 220 west pins over about 2,166 um, and insertion delay and IR drop from release
1.3's figures. It also noted that CI's last run took 32 minutes for four levels, and that two more
levels would add to it.

Finishing release 1.4
---------------------

The plan's section on finishing release 1.4 was reviewed the same way, after the first working
build had passed sign-off. Rows 32 to 36 are its findings, graded as above.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 34 23

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 32
     - The closing run would have been the first build of the re-stitched tops. The new stitching
       rewires both tops after the commit that the first working build proved, while revision A's
       last global-route track cleared only after the partitions moved by 5.76 um and revision B
       still ended 5 tracks over, with the partition-to-partition scan net as its worst setup path.
     - high
     - A second working build at one commit lays out, signs off, proves and checks both tops with
       the new stitching, which is chosen from both tops' global routes, and only that commit goes to
       the closing run.
     - the second working build at one commit: layouts of runs ``sc-1`` (chosen) and ``sc-2``
       compared at global route (``runs/top_2c_scan_chains.rst``), then runs ``work16-1`` and
       ``work16-4`` and the own checks ``checks16-2`` at commit ``de08067``, all passing
       (``runs/release_1_4.rst``). The closing run is still to be made from that commit.
   * - 33
     - Editing ``flow/scan_stitch.tcl``, which every level places with and which enters each
       placement stamp, would lay out the signed-off partition and releases 1.0 to 1.3 again, and
       ``make signoff`` compared the earlier digests only after hours of sign-off.
     - high
     - The whole-chain split is a step that only the derivative's revision A top runs, reading the
       partition's chain lengths from its netlist. ``make signoff`` checks the sixteen earlier
       digests right after the rebuild and the partition's after the 1.4 layout.
     - the partition's final DEF equal to its digest and releases 1.0 to 1.3's sixteen equal to
       theirs on the second working build (``runs/release_1_4.rst``); the order in the closing
       run's log is still to be seen.
   * - 34
     - Writing release 1.3's views again would need its sign-off extraction and carry a new commit,
       while the integration notes name ``8334ded``, and the abstract writer also writes the
       partition's views that every top is laid out from.
     - medium
     - The strap pins are a step after the derivative tops' abstract only, into the hand-off folder.
       Release 1.3's views stay, and the integration notes give its strap coordinates as a
       correction.
     - the supply pin check fails on the abstracts as written (38 faults in each revision, run
       ``supply14-1``) and passes after the step (``supply14-2``, and in ``make handoff-1.4`` of
       the second working build); ``runs/supply_pins_1_4.rst``.
   * - 35
     - Compared literally, every port of the hand-off constraints differs from sign-off's, since
       each budget is resolved with its reference register's arrival and every clock is propagated,
       and a 1 ps tolerance against sign-off's own reference registers, a few ps apart, fails.
     - medium
     - Every statement but the port delays is compared one by one, each port delay less its stated
       arrival is held to the source budget within 1 ps, each stated arrival is measured again, and
       slack is only a cross-check with a stated tolerance.
     - the check fails on a budget off the worst path moved by 0.1 ns (``stim_data``), an arrival
       moved by 0.1 ns and a missing exception, and passes on the 1.4 views and release 1.3's
       (runs ``hsdc-1`` to ``hsdc-9``, ``runs/handoff_sdc_check.rst``).
   * - 36
     - A new bench test that fails on a shared, locked unit (the wake timer of ``rtl/``, the fetch of
       ``rtl_1_3/``) fails the bench at ``crew_core_2c`` and ``crewkerne_2c`` too, since the
       partition is release 1.3's netlist, and tests written last would first run at gate level in
       the closing run.
     - high
     - The tests come first, inside the twelve runs and 40 seconds, on every level's RTL and the 1.4
       netlists before layout. A failure is listed as pending at each level, and release 1.4 waits
       for a functional change.
     - runs ``benchgap-1`` to ``benchgap-9`` (``runs/bench_gaps_1_4.rst``): the new checks pass
       at every level and on the 1.4 netlists and each fails on its faulty copy, so no row is
       pending; mutants 102 and 109 are caught, 11 is proved equivalent and 103 stays a survivor
       with its proof undecided.
