Testbench: the two-core derivative
==================================

Sign-off builds the bench with its default parameters and the design file's defines, so a bench
parameter could not reach ``crewkerne_2c``. The bench now takes the define ``CREW_TWO_CORES``, which
the derivative's two design files set in the bench's ``defines`` and the three-core design files
leave out. With it, ``crewkerne_2c`` stands as ``dut``, ``NUM_HARTS`` is 2, and the ``mon_`` ports,
core masks, loops, rotations, the monitor's all-WFI window and the expected files follow. The
generator writes a second expected file for each program, ``NAME.2c.expected``, from the reference
model run for harts 0 and 1. The three-core expected files did not change by a byte.

Four runs give core 2 a part of its own. With two cores, ``test=faults``, ``test=rollback`` and
``test=fatal`` hand that part to core 0 after a core reset, and ``test=irq_wfi`` makes its halt in
WFI on core 1. ``test=load`` and ``test=fatal`` check what the register map answers for the absent
core 2. Each of these runs prints what it does with two cores, and the testbench guide says so in
its table of runs.

Runs
----

Every run was made on CPUs 0 to 3 beside other work, the sign-off runs with ``-j 4``. The probes
used sign-off's Verilator command line with a file list of their own.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Run
     - Bench at
     - What was run
   * - ``bench2c-0``
     - ``66a4c89``, in a scratch worktree
     - ``signoff run signoff/crewkerne_1_3.toml --only design,bench`` and the same for
       ``crew_core_1_3``, without ``lock``
   * - ``bench2c-1``
     - the files of ``b1eab93``
     - ``signoff run CONFIG --only lock,design,bench`` for ``crewkerne_1_3``, ``crew_core_1_3``,
       ``crewkerne_2c`` and ``crew_core_2c``, each with its own ``--out``
   * - ``bench2c-2``
     - the files of ``b1eab93``
     - ``signoff run signoff/crewkerne_2c.toml --only lock,design,bench,coverage,mutants``
   * - ``bench2c-3``
     - the files of ``1e0ca92``
     - as ``bench2c-2``, with the program ``restore`` for two of its survivors
   * - ``bench2c-4``
     - the files of ``1e0ca92``
     - ``signoff run signoff/crew_core_2c.toml --only lock,design,coverage,mutants``
   * - ``bench2c-5``
     - the files of ``50229a8``
     - as ``bench2c-3``, then ``signoff run signoff/crew_core_2c.toml --only lock,design,bench``
   * - ``bench2c-6``
     - the files of ``50229a8``
     - as ``bench2c-1`` for ``crewkerne_1_3`` and ``crew_core_1_3``
   * - ``probe-1``
     - ``b1eab93``, ``1e0ca92`` and ``50229a8``, with one file of RTL changed in a copy outside the
       repository
     - the derivative's ``test=load``, ``test=fatal`` and ``test=rollback`` built with sign-off's
       Verilator command, to see each new check fail once

Three cores
-----------

The bench at ``66a4c89`` and the changed bench give the same figures at both 1.3 levels, and those
of release 1.3's record (``runs/signoff.csv``). Beyond the figures, the logs of all 24 runs of
``bench2c-1`` at the 1.3 levels equal those of ``bench2c-0`` line for line, apart from Verilator's
closing statistics and the source line of ``$finish``. The same holds for ``bench2c-6``, after the
derivative's later changes, which passed all 24 runs with the same figures in 19.9 and 19.8 s.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Release 1.3 record
     - ``bench2c-0``, both levels
     - ``bench2c-1``, ``crewkerne_1_3``
     - ``bench2c-1``, ``crew_core_1_3``
   * - ``bench_kernel_stall_cycles``
     - 0
     - 0
     - 0
     - 0
   * - ``bench_cycles``
     - 20,561
     - 20,561
     - 20,561
     - 20,561
   * - ``bench_full_load_start_ns``
     - 66,666
     - 66,666
     - 66,666
     - 66,666
   * - ``bench_full_load_end_ns``
     - 143,326
     - 143,326
     - 143,326
     - 143,326
   * - ``bench_idle_start_ns``
     - 144,538
     - 144,538
     - 144,538
     - 144,538
   * - ``bench_idle_end_ns``
     - 160,226
     - 160,226
     - 160,226
     - 160,226
   * - ``bench_bus_write_cycles``
     - 51
     - 51
     - 51
     - 51
   * - ``bench_bus_write_ahb_cycles``
     - 23
     - 23
     - 23
     - 23
   * - ``bench_bus_write_stim_cycles``
     - 30
     - 30
     - 30
     - 30
   * - ``bench_replay_return_cycles``
     - 3
     - 3
     - 3
     - 3
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Simulation time of the twelve runs
     -
     - 20.0 s
     - 20.1 s
     - 19.9 s

Each ``bench_min_`` and ``bench_max_`` figure equals its ``bench_`` figure in every run, since one
run prints each figure.

Two cores
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 140 s
   dut crewkerne_2c must stand once, as dut; found: crewkerne_tb.dut
   PASS  bench        15 of 15 items passed, 126 s
   note: tested through a level above, as crewkerne_tb.dut.u_core0, crewkerne_tb.dut.u_core1

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``crewkerne_2c`` (``bench2c-1``)
     - ``crew_core_2c`` (``bench2c-1``)
     - ``crewkerne_2c`` (``bench2c-3``)
   * - ``bench_kernel_stall_cycles``
     - 0
     - 0
     - 0
   * - ``bench_cycles``
     - 17,963
     - 17,963
     - 17,963
   * - ``bench_full_load_start_ns``
     - 47,809
     - 47,809
     - 47,809
   * - ``bench_full_load_end_ns``
     - 123,927
     - 123,927
     - 123,927
   * - ``bench_idle_start_ns``
     - 124,552
     - 124,552
     - 124,552
   * - ``bench_idle_end_ns``
     - 140,240
     - 140,240
     - 140,240
   * - ``bench_bus_write_cycles``
     - 51
     - 51
     - 51
   * - ``bench_bus_write_ahb_cycles``
     - 23
     - 23
     - 23
   * - ``bench_bus_write_stim_cycles``
     - 30
     - 30
     - 30
   * - ``bench_replay_return_cycles``
     - 3
     - 3
     - 3
   * - Runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - Simulation time of the twelve runs
     - 15.9 s
     - 16.1 s
     - 16.0 s

In the workload both cores run the kernel in its budget of 63 cycles, both wait at the master for
the first grant, and the eight commands leave in turn (cores 0, 1, 0, 1 and so on). The full-load
window runs from 47,809 to 123,927 ns and the all-WFI window from 124,552 to 140,240 ns, 2,000
cycles in which both ``mon_sleep`` bits stay high. The workload ends 2,598 cycles sooner than with
three cores, about 2,230 of them because one image fewer is loaded over the host port.

Coverage and mutants
--------------------

The derivative is held to the three-core bars. ``bench2c-2`` reached 98.42% of lines (1,557 of
1,582) and 96.15% of branches (749 of 779), and caught 28 of 30 mutants over all modules and 16 of
20 in control logic.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 242 s
   PASS  mutants      2 of 2 items passed, 737 s
   all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 2 set aside)

Six mutants survived. Three were new to this draw, and ``restore`` answers two of them:

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - Mutant
     - Change
     - Answer
   * - 20
     - ``restore_csr_en`` stuck at 0 where ``crew_csr`` restores ``enable_timer``: a rollback
       leaves ``mie.MTIE`` as it was
     - ``restore`` reads ``mie`` right after a bus write and then sets MTIE. A parity flip on the
       value read rolls the core back to that write, and the value read again must be 0. A copy
       of ``crew_csr`` that keeps ``enable_timer`` in a restore reported ``00000080`` on both cores
       in ``probe-1``.
   * - 112
     - ``reserved`` in ``crew_ckpt`` cleared to 4 instead of 0 after a checkpoint or rollback, so
       the undo log fills two stores early
     - ``restore`` runs a kernel of exactly 88 stores after a bus write, which the log holds, and
       the kernel must take its budget of 175 cycles. A copy of ``crew_ckpt`` with the value 4
       stalled the kernel 23 cycles on both cores in ``probe-1``.
   * - 109
     - ``replay_pc == wb_pc`` stuck at 1 in ``wb_second`` of ``crew_commit``
     - none yet (below)

The other three survived the three-core draw too, and the testbench guide gives its reading of
each: 11 (``done[owner]`` bit 0 stuck at 1 in ``crew_ahb_master``), 102 (``tick_level`` stuck at 1
in ``crew_wake_timer``) and 103 (``wb_kill`` stuck at 0 in ``!wb_kill`` of ``retire`` in
``crew_commit``).

Mutant 109 makes a multiply that mismatches in WB count as a second mismatch whenever the replay
flag is set, whichever instruction set it. The flag is set by a replay and cleared by the next
retire or rollback, and every younger instruction is flushed with the replay, so no other
instruction reaches WB before the replayed one, unless a trap comes in between. A multiply that
mismatches in WB as the first instruction of a trap handler that interrupts a replayed instruction
would show the mutant as a rollback where a replay is due. No program has a handler that starts
with a multiply, and this reading is not a proof.

In ``bench2c-3`` the same draw caught mutants 20 and 112 in ``test=rollback``, with coverage
unchanged, and 109 stays listed with the three older survivors:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 685 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
   control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 2 set aside)
   20,all,caught,test=rollback,rtl/crew_csr.sv:117: ... restore_csr_en stuck at 0 ...
   112,control,caught,test=rollback,rtl/crew_ckpt.sv:149: bit 2 of ... 'reserved <= '0;' stuck at 1 ...

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, ``crewkerne_2c``
     - ``bench2c-2``
     - ``bench2c-3``
   * - Lines
     - 98.42% (1,557 of 1,582)
     - 98.42% (1,557 of 1,582)
   * - Branches
     - 96.15% (749 of 779)
     - 96.15% (749 of 779)
   * - Mutants, all modules
     - 28 of 30
     - 29 of 30
   * - Mutants, control
     - 16 of 20
     - 17 of 20
   * - Survivors
     - 11, 20, 102, 103, 109, 112
     - 11, 102, 103, 109

Four mutants of each draw were set aside by rule or proved equivalent and redrawn, the same in both
runs: 3 and 7 (all) and 93 and 101 (control) set aside, 28 and 110 proved equivalent. ``bench2c-5``,
with the counter write of the absent core checked as well, gave the same coverage, the same 29 of
30 and 17 of 20 and the same survivors, and ``crew_core_2c``'s bench passed its twelve runs with the
figures above.

The partition level draws from ``crew_core`` alone and is tested through both cores of the
derivative. In ``bench2c-4`` it reached 98.46% of lines (1,086 of 1,103) and 97.88% of branches (554
of 566), and caught 30 of 30 mutants and 20 of 20 in control logic. One mutant of each draw was
proved equivalent and one of the control draw set aside, and each was redrawn.

Checks seen to fail
-------------------

Each new check was seen to fail on a copy of one RTL file outside the repository, built in place
of the original with sign-off's Verilator command (``probe-1``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change in the copy
     - What failed
   * - ``crew_regs``: the counters readable only for present cores
     - ``test=load``: ``counter 0 of the absent core: 2, 00000000``, and the three others
   * - ``crew_regs``: bit 1 of the absent core's ``STATUS`` byte set
     - ``test=load``: ``STATUS reads 00020303, with a byte for the absent core``, and
       ``test=fatal``: ``STATUS reads 00020b0b, with a byte for an absent core``
   * - ``crew_regs``: the ``INJ_ECC`` core field decoded from bit 12 alone, so core 2 is core 0
     - ``test=load``: core 0 rolled back in ``traps``, and ``INJ_ECC reads 00002103``
   * - ``crew_csr``: ``enable_timer`` kept in a restore
     - ``test=rollback``: ``AHB-Lite write at 8000000c data 00000080``, expected ``00000000``
   * - ``crew_ckpt``: ``reserved`` set to 4 after a checkpoint or rollback
     - ``test=rollback``: ``a kernel of 88 stores after a bus write stalled 23 cycles``
   * - ``crew_regs``: the counters writable
     - ``test=load``: ``write of a counter of the absent core answered 0``

Open and unchecked
------------------

* The absent core's answers that the bench checks are those of Crewkerne interface, section
  Two-core derivative: the ``RUN`` bit and ``STATUS`` byte read 0, the counters read 0 with OKAY, a
  load is refused with SLVERR and ``LOAD_ADDR`` keeps the core and word written, and ``INJ_EXEC``
  and ``INJ_ECC`` read back as written, with the arm bit still set after a run, and a write of a
  counter of core 2 is refused with SLVERR (since ``50229a8``). The core field of ``BUS_ERR`` is
  read only with core 1's failed writes in ``test=bus``.
* ``test=irq_wfi`` was not searched over other starts with two cores. It passes at starts 40 and
  172, each with a rollback on both cores.
* ``restore`` runs only in the derivative's bench, because the three-core bench must stay as
  release 1.3 signed it off.
* Coverage and mutants were not run again at the 1.3 levels. Their bench prints the same logs as
  before, and no gate-level run (``gatesim``) was made at any level.
* ``crewkerne_2c_b`` names the same design file, and its bench was not run separately.
