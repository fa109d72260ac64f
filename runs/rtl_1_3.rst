Release 1.3 RTL
===============

Release 1.3 changes three parts of the RTL (commit ``eba5ff5``, folder ``rtl_1_3/``). Fetch reads
no word that is already on the instruction macros' outputs (``same_word``, ``wrote``,
``read_again``). Each execute copy gates its multiplier operands after the bypass multiplexers
(``mul_open``, ``mul_rs1``, ``mul_rs2``), with the assertion ``a_multiply_open``. The SRAM wrappers
drive ``A_REN`` with ``enable & !write``. The testbench and the test programs are locked at release
1.2's.

Three runs judged the function of this RTL with sign-off's function checks, each with its own
output folder, on the CPUs 8 to 10 alone:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Command
   * - ``rtl13-top``
     - ``signoff run signoff/crewkerne_1_3.toml --only lock,design,bench,coverage,mutants -j 3``
   * - ``rtl13-core``
     - ``signoff run signoff/crew_core_1_3.toml --only lock,design,coverage,mutants -j 3``
   * - ``rtl13-top-mutants``
     - ``signoff run signoff/crewkerne_1_3.toml --only mutants -j 3``

All three end in SIGNOFF PARTIAL with every check that they ran passed. Release 1.2's figures come
from the sign-off reports of run ``signoff-5`` (``crewkerne_1_2`` and ``crew_core_1_2``) and from
``signoff.csv``.

Testbench figures
-----------------

All twelve runs of the testbench end in BENCH PASS, with no failed assertion. Every figure equals
release 1.2's. The smallest and largest value over the runs (``bench_min_*``, ``bench_max_*``)
equal the value in the table in both releases.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (``signoff-5``)
     - Release 1.3 (``rtl13-top``)
   * - ``bench_kernel_stall_cycles``
     - 0
     - 0
   * - ``bench_cycles``
     - 20,561
     - 20,561
   * - ``bench_full_load_start_ns``
     - 66,666
     - 66,666
   * - ``bench_full_load_end_ns``
     - 143,326
     - 143,326
   * - ``bench_idle_start_ns``
     - 144,538
     - 144,538
   * - ``bench_idle_end_ns``
     - 160,226
     - 160,226
   * - ``bench_bus_write_cycles``
     - 51
     - 51
   * - ``bench_bus_write_ahb_cycles``
     - 23
     - 23
   * - ``bench_bus_write_stim_cycles``
     - 30
     - 30
   * - ``bench_replay_return_cycles``
     - 3
     - 3

The full-load and idle windows therefore start and end at the same times in both releases, and the
power of the two can be compared window for window.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Release 1.2 (``signoff-5``)
     - Release 1.3
   * - Lock, top and partition
     - pass
     - pass, 0 of 112 locked files changed
   * - Design, top and partition
     - pass
     - pass, 14 items each
   * - Lines covered, top
     - 98.418% (1,555 of 1,580)
     - 98.420% (1,557 of 1,582)
   * - Branches covered, top
     - 96.406% (751 of 779)
     - 96.406% (751 of 779)
   * - Lines covered, partition
     - 98.456% (1,084 of 1,101)
     - 98.459% (1,086 of 1,103)
   * - Branches covered, partition
     - 98.233% (556 of 566)
     - 98.233% (556 of 566)
   * - Mutants, top, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 17 of 20
   * - Mutants, partition, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Release 1.3 adds two line points at the top and two in the partition, all covered. The same three branches of the fetch
stay unreached in both releases: the refetch after a JAL decoded from a word with an error, and the
parked word that it takes back (``rtl_1_3/crew_fetch.sv`` lines 105, 180 and 183). The skip's
``!refetch`` term is therefore checked by reasoning alone, as below.

Mutants
-------

The draw follows each expression's text, so it is nearly the same in both releases. The top's draw
keeps every mutant of release 1.2 but two, and moves the others to their new lines in ``rtl_1_3/``.
Release 1.2's control survivor in the fetch (``'!flush_if & !refetch'`` inverted in ``scrub_slot``)
is no longer drawn, because that expression now stands in ``same_word``, and a caught mutant of the
AXI4-Lite slave's read state takes its place. Release 1.2 drew the wake synchroniser's mutant
(``u_running_sync.q`` stuck at 1, caught by ``test=resets``) only to replace mutant 10, which that
run proved equivalent. Mutant 10 now counts as a survivor (below), so that mutant is not drawn.

The mutants drawn in ``rtl_1_3/`` are all caught:

.. list-table::
   :header-rows: 1
   :widths: 12 62 26

   * - Level
     - Mutant
     - Caught by
   * - top
     - ``ex_imm[23]`` inverted into the ALU's ``operand_b``
     - ``test=stores``
   * - top
     - ``raw_pc[11:3] == fix_address`` inverted in the fetch's ``use_fix``
     - ``test=faults``
   * - top
     - ``write`` stuck at 1 in the data check-bit wrapper's ``enable & !write``
     - ``test=stores``
   * - top
     - the case match for ``OP_BEQ`` inverted in the branch condition
     - ``test=stores``
   * - top
     - ``load_fix`` stuck at 0 in the fetch
     - ``test=faults``
   * - partition
     - ``enable & !write`` stuck at 0 at ``A_REN`` of the data memory
     - ``test=stores``
   * - partition
     - ``!write`` stuck at 1 in ``enable & !write`` of the instruction check-bit wrapper
     - ``test=faults``
   * - partition
     - eight more in the fetch, the execute copies and the checkpoint memory's wrapper
       (``if_valid``, ``if_pc[26]``, two terms of ``fix_active``, the divider's ``start`` and
       ``clear``, ``capture``, ``A_CLK``)
     - ``test=stores``, ``fatal``, ``load`` and ``bus``

The second partition row shows that the bench needs the read data to hold through a write. A
macro that reads during a write passes the written word to its outputs, so after a write-back the
fetch captures new check bits beside the old data word.

No draw hit ``same_word``, ``wrote``, ``read_again`` or ``mul_open``. A mutant of these that only
adds reads or switching (``same_word`` stuck at 0, ``wrote`` or ``mul_open`` stuck at 1, or the
enable term of ``A_REN`` stuck at 1) changes no port, so no bench can catch it. Sign-off replaces
such a mutant by a proof or sets it aside, and the power check is what fails on it.

The top keeps the survivors of release 1.2 (``!wb_second`` in ``replay_armed``, bit 0 of the local
bus's ``done``, ``cycle_count[29]``, the store decode into ``mem_store_data``, the wake timer's
``tick_level`` and ``wb_kill`` in ``retire``), none in the changed RTL, and gains one:
``u_control.state[0]`` stuck at 0 in ``state == CTRL_ROLLBACK`` (``rtl_1_1/crew_control.sv`` line
194). Release 1.2's run proved the same mutant equivalent. In ``rtl13-top`` its proof gave no answer
within its limit, so it counts as a survivor. A second run of the mutants check alone
(``rtl13-top-mutants``) gave the same 26 of 30 and 17 of 20, the same survivors and again no answer
for this proof. Its RTL is the same in both releases, and the locked bench has no test to add for
it. It stays a listed miss. The top therefore catches 26 of 30, one fewer than release 1.2's 27,
against a bar of 85%.

Probes
------

Two mutants were written into copies of the changed files outside the repository, and the
testbench was built on them with the same command line as sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Result
   * - ``mul_open`` opened for ``MUL`` and ``MULH`` alone (``ex_op[5:1] == 5'b11000``)
     - ``a_multiply_open`` fails in ``test=isa`` at 207,650 ns, in ``u_core0.u_exec_a``
   * - ``wrote`` left out of ``read_again``
     - all twelve runs pass, and the workload and fault runs print release 1.2's figures

With the RTL as written, ``mul_open`` and ``is_mul`` decode the same four codes, so
``a_multiply_open`` cannot fail. It guards a later change of either decode, and the first probe
shows it failing on one.

The locked bench cannot catch a fetch without ``wrote``, which stays a listed miss. It needs fetch
to hold on, or step within, the very word that a write-back has just corrected, and no test program
does that. Without ``wrote`` fetch would then capture the word as read before the write-back, with
its correctable error, and correct it once more at the cost of a stall. The function at the ports
would not change, which is why the bench's checks pass.

Review of the fetch skip
------------------------

The skip was read against release 1.2's fetch for each case in which the word on the outputs could
differ from the word asked for. No fault was found.

* A redirect (replay, rollback, resume, taken branch, JALR, JAL) clears ``same_word`` through
  ``flush_if``, so the new address is always read.
* The refetch after a JAL from a word with an error clears it through ``refetch``.
* ``same_word`` needs ``if_valid``, which is low after any cycle with fetch stopped or a load-port
  write. A reset, a halt, a checkpoint, a bus write, WFI and a rollback all stop fetch, so the first
  fetch after each reads. By induction every cycle with ``if_valid`` high has on the outputs the
  word read at ``if_pc``, since every skipped read asked for that same word.
* The write-back of a corrected word uses a skipped read's cycle, as in release 1.2, and sets
  ``wrote``, so the next edge reads again. The cycle right after the write can still capture the word
  as read before it, exactly as in release 1.2. That word has the correctable error and is corrected
  again, at the cost of a stall.
* The load port writes only while the core is halted, so the core reads again when it resumes.
* Bit 2 of the program counter alone marks the second instruction, and a step from it always
  crosses into the next word, so the skip never spans two words.

The skip's enable term reaches ``A_MEN`` and ``A_REN`` through logic that already drove the write
enable in release 1.2 (``scrub_slot`` holds the same terms), so the macros' input paths keep about
their depth. This was read from the RTL, not timed.

Not run
-------

These runs checked the RTL only. Gate-level simulation, equivalence, the layout checks, timing and
the power check were not run on release 1.3, and its power saving is not measured here. The
netlists carry no assertion, so ``a_multiply_open`` is checked in RTL runs alone. The mutants were
drawn with sign-off's default seed alone. The refetch branches are not reached by the bench. What
the macros' read data does while they are disabled rests on the kit's simulation model, which
holds it. Scan shift drives the SRAM enables from shifting flops in every release, and was not
looked at here.
