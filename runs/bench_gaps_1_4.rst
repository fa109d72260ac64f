Testbench: the bench gaps and survivors before release 1.4's layout
===================================================================

Three runs of the bench gained a part each, and no run was added. The units that they exercise are
shared and locked: the wake timer of release 1.0, the fetch of release 1.3 and the commit point,
which the partition of release 1.4 takes from release 1.3's netlist. Every new check passes on the
unchanged RTL of every level that was run, and on the netlists of release 1.4, so no row was added
to ``signoff/pending``.

The parts
---------

``test=resets`` ends with ``timer`` on every core. Each core sets ``TIMECMP`` to 0 and sleeps, and
the wake domain is reset from an odd ``TIME``. No core may wake before wake edge 2 after the release,
and each must wake for ``TIME`` 0 by edge 5. The cores then step their compares one count at a time,
four times, and each sleep must end one wake edge after the last and the same number of core cycles
after its edge, give or take one, for odd and even counts alike. The interface document gives the
rule for the reset (section Resets at the ports), and the specification gives the crossing, in
which every change of bit 0 takes the count through the same synchroniser (section Clocks).

``test=load`` ends with ``refetch``. Word 64 is first loaded with a jump to itself in its first slot,
so that the word stays on the macros' outputs while the core spins. Each core is halted there, the
load port writes the word as assembled, and the core must run on from it to the program's end. The
specification lets fetch skip the read of the word already on the outputs, but not after a write
(section The pipeline).

``test=bus`` flips, on cores 0 and 1, an AHB-Lite write right behind a held write, which must replay
once, and then the product of the multiply right behind it. A bus access commits through the bus
port and never retires in WB, so the multiply is the first instruction in WB after the replay, with
the replay flag still set at the write's program counter. Its mismatch must replay it once, with no
rollback (section Commit and replay). This answers mutant 109, whose reading in the earlier record
missed the bus port.

Mutant 11 is answered by a proof instead of a test. ``make equiv-mutant-11`` compares the AHB-Lite
master with core 0's bus port (``tb/proofs/crew_ahb_port_pair.sv``, the other core's request free)
against the same pair with the mutant, in which core 0's port sees the end of every transfer, from a
reset of two core clock cycles with ``test_mode`` low. The equivalence checker proved every output
of the pair equal, with its registers free, and its proof checker accepted the certificate. The rest
of the top reads the changed signal only through that port, so no output of the top can change. The
same job with core 0's port given core 1's end of transfer instead, a real fault, was found not
equivalent, with ``bus_ack`` the first output to differ. The tool's own lines stand in
``tools/README.rst``.

Mutant 103 stays a survivor. The same checker ran on the whole partition, with its SRAMs as black
boxes, against a copy of ``crew_commit`` with ``retire`` taken without ``!wb_kill``. Twice it found
no relation between the registers within its budget, after 995 s and, with registers that have no
reset left free after it, after 1,851 s. It gave no answer, and nothing of these runs is committed.

Runs
----

Every run was made with the bench and programs of commit ``07166bc``, on CPUs 0 to 5 beside other
work, the sign-off runs with ``-j 6`` unless the table says otherwise. The proofs used the pair of
commit ``9eed8e8``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What was run
   * - ``benchgap-1``
     - ``signoff run signoff/crewkerne_1_3.toml --only lock,design,bench``
   * - ``benchgap-2``
     - ``signoff run signoff/crew_core_1_3.toml --only lock,design,bench``
   * - ``benchgap-3``
     - ``signoff run signoff/crewkerne_2c.toml --only lock,design,bench,coverage,mutants``
   * - ``benchgap-4``
     - ``signoff run signoff/crew_core_2c.toml --only lock,design,bench,coverage,mutants``
   * - ``benchgap-5``
     - ``signoff run signoff/crewkerne_2c_b.toml --only lock,design,bench``
   * - ``benchgap-6``
     - ``signoff run CONFIG --only lock,design,gatesim`` for ``crewkerne_2c``, ``crewkerne_2c_b`` and
       ``crew_core_2c``, on the netlists of the working build of release 1.4
   * - ``benchgap-7``
     - ``signoff run signoff/crewkerne.toml --only lock,design,bench`` (release 1.0, ``-j 3``)
   * - ``benchgap-8``
     - ``signoff run signoff/crewkerne_eco1.toml --only lock,design,bench`` (release 1.1, ``-j 3``)
   * - ``benchgap-9``
     - ``signoff run signoff/crewkerne_1_3.toml --only lock,design,bench,coverage,mutants`` and
       ``signoff run signoff/crew_core_1_3.toml --only lock,design,coverage,mutants``, as CI runs them
   * - ``probe-gap-1``
     - The bench built with sign-off's Verilator command and file list of ``crewkerne_2c``, with one
       unit replaced by a faulty copy outside the repository, and the run that aims at it
   * - ``proof-gap-1``
     - ``make equiv-mutant-11``, and the same job on a faulty pair outside the repository
   * - ``proof-gap-2``
     - The equivalence checker on the partition against a copy with mutant 103, outside the
       repository, in two settings

Three cores
-----------

Both 1.3 levels passed all twelve runs with release 1.3's figures (``runs/signoff.csv``), which the
new parts do not print.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3 record
     - ``benchgap-1``, ``crewkerne_1_3``
     - ``benchgap-2``, ``crew_core_1_3``
   * - ``bench_kernel_stall_cycles``
     - 0
     - 0
     - 0
   * - ``bench_cycles``
     - 20,561
     - 20,561
     - 20,561
   * - ``bench_full_load_start_ns``
     - 66,666
     - 66,666
     - 66,666
   * - ``bench_full_load_end_ns``
     - 143,326
     - 143,326
     - 143,326
   * - ``bench_idle_start_ns``
     - 144,538
     - 144,538
     - 144,538
   * - ``bench_idle_end_ns``
     - 160,226
     - 160,226
     - 160,226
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
   * - Simulation time of the twelve runs (``rtl_simulation_s``)
     - 19.9 s (``bench2c-6``)
     - 20.8 s
     - 21.4 s

The three-core top's own draw (``benchgap-9``) now catches its ``tick_level`` mutant (106 of that
draw) in ``test=resets``, and its other survivors stay: ``!wb_second`` in ``replay_armed``, the
control's ``state[0]`` in ``state == CTRL_ROLLBACK``, the same ``done[0]`` term as mutant 11,
``cycle_count[29]``, the store decode into ``mem_store_data``, and ``wb_kill`` in ``retire``. The
three-core draw has no mutant like 109.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, ``crewkerne_1_3``
     - Release 1.3 record (``rtl13-top``)
     - ``benchgap-9``
   * - Lines
     - 98.420% (1,557 of 1,582)
     - 98.42% (1,557 of 1,582)
   * - Branches
     - 96.406% (751 of 779)
     - 96.277% (750 of 779)
   * - Mutants, all modules
     - 26 of 30
     - 26 of 30
   * - Mutants, control
     - 17 of 20
     - 18 of 20

One branch that release 1.3's bench reached is no longer reached at the three-core top: the
``else`` of ``if (!drain)`` in the rollback's drain state (``rtl/crew_ckpt.sv`` line 436), a
rollback that starts while undo-log words are still being written. No run aims at it. The coverage
data of release 1.3's working sign-off, kept for each run, shows it reached once, in
``test=rollback``, and the data of ``benchgap-9`` shows it reached in no run. In that run core 1
executes ``bus``, whose new part adds two AHB-Lite writes, each with its checkpoint, while cores 0
and 2 run ``faults`` with their rollbacks on the same master. Which rollback reached it, and how the
new writes moved it, was not traced. The branch was not reached at either two-core level before or
after. It is listed as a miss, and both 1.3 levels stay above their bar of 90% (the partition's
branches went from 556 to 555 of 566 for the same branch).

Two cores
---------

.. code-block:: text

   PASS  bench        16 of 16 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 475 s
   PASS  mutants      2 of 2 items passed, 821 s
   all      96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
   control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent, 2 set aside)
   102,control,caught,test=resets,rtl/crew_wake_timer.sv:46: u_wake.tick_level stuck at 1 ...
   109,control,caught,test=bus,rtl/crew_commit.sv:164: 'replay_pc == wb_pc' stuck at 1 ...

The draw is the same as in ``bench2c-5`` and in the working build's sign-off of ``crewkerne_2c``,
and against the latter 102 and 109 are its only changed verdicts, as 106 is at ``crewkerne_1_3``. Both were
caught by the parts written for them, which is the evidence that those checks fail on their faults.
The bench's figures at both derivative levels are those of the earlier record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before (``bench2c-5``, ``bench2c-4``)
     - After (``benchgap-3``, ``benchgap-4``)
   * - ``crewkerne_2c`` lines
     - 98.42% (1,557 of 1,582)
     - 98.42% (1,557 of 1,582)
   * - ``crewkerne_2c`` branches
     - 96.15% (749 of 779)
     - 96.15% (749 of 779)
   * - ``crewkerne_2c`` mutants, all modules
     - 29 of 30
     - 29 of 30
   * - ``crewkerne_2c`` mutants, control
     - 17 of 20
     - 19 of 20
   * - ``crewkerne_2c`` survivors
     - 11, 102, 103, 109
     - 11 (proved equivalent by ``proof-gap-1``), 103
   * - ``crew_core_2c`` lines
     - 98.46% (1,086 of 1,103)
     - 98.46% (1,086 of 1,103)
   * - ``crew_core_2c`` branches
     - 97.88% (554 of 566)
     - 97.88% (554 of 566)
   * - ``crew_core_2c`` mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Simulation time of the twelve runs, ``crewkerne_2c``
     - 16.0 s (``bench2c-3``)
     - 17.3 s
   * - Simulation time of the twelve runs, ``crew_core_2c``
     -
     - 16.8 s

``benchgap-5`` passed the twelve runs of ``crewkerne_2c_b``, which names the same design file, with
the same figures (16.3 s for the twelve runs). In ``benchgap-6`` every run passed on the synthesised
and the final netlist of each derivative level, from three random starts and from all ones:

.. code-block:: text

   crewkerne_2c    PASS  gatesim      24 of 24 items passed, 243 s
   crewkerne_2c_b  PASS  gatesim      24 of 24 items passed, 251 s
   crew_core_2c    PASS  gatesim      24 of 24 items passed, 551 s

At gate level the ``timer`` part saw the lags of the RTL in all 24 runs of ``test=resets`` (three
levels, two netlists, four starts), on both cores: the wake for ``TIME`` 0 six cycles after wake
edge 2, and the four later wakes on edges 3 to 6, each seven cycles after its edge.

Releases 1.0 and 1.1 ran the new parts too (``benchgap-7``, ``benchgap-8``). Release 1.1 passed all
twelve runs, and release 1.0 stayed open on its erratum alone (``test=interval``), with the figures
of their records. The simulator's own runs of ``test=resets``, ``test=load`` and ``test=bus``
(``make sim-bench-resets`` and so on, three cores, four states) passed as well.

Checks seen to fail
-------------------

``probe-gap-1`` built the bench of ``crewkerne_2c`` with one faulty copy in place of the original:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Change in the copy
     - What failed
   * - ``crew_wake_timer``: ``time_valid`` tied to 1, the count still cleared through the reset's
       synchroniser (``crew_wake_timer_valid.sv``)
     - ``test=resets``: ``timer: core 0 woke in the wake reset (wake edge -1 after the release, 31
       cycles after the last edge)``, the same on core 1. The older wake checks of the run passed.
   * - ``crew_fetch``: the skip taken whenever the next address lies in the word last read, writes
       and redirects ignored (``crew_fetch_address.sv``)
     - ``test=load``: ``refetch, each core run on from the word loaded while it was halted: cores
       11 did not finish within 20000 cycles (events missing: 2 2, mon_sleep 00)``

The first form of ``refetch`` halted each core behind a held AHB-Lite write in the first slot of its
word, and passed on the faulty fetch, so it never reached the skip. Read from the RTL, fetch has read
further words, and is redirected once more, by the time a bus access stops it, so the word of the
resume address was no longer the last one read. The spin keeps that word on the outputs, and is the
form committed.

What was not run or not checked
-------------------------------

* No new check failed on any level, so no release is named as carrying a fault and no row was added
  to ``signoff/pending``. Release 1.4 is not held back by these parts.
* The proof of mutant 11 covers the two-core master. The same term survives the three-core top's
  draw (mutant 12 there), and no proof was made with three cores. That the top reads the changed
  signal only through core 0's port rests on a reading of the top's RTL.
* A proof at the top level, with the partitions as black boxes, was tried for mutant 11 and gave
  no answer, once because the reset could not be counted with two clocks and once with no relation
  found between the registers. The pair's proof stands in its place.
* ``refetch`` writes the word on the outputs through the load port only. A corrected write-back of
  that word is covered by ``test=faults`` as before, where one more correction is allowed.
* ``timer`` resets the wake domain from an odd ``TIME`` only.
