Testbench: the wake domain's start and irq_wfi's starts
=======================================================

Mutant T32 of the top's draw, ``u_wake.u_running_sync.q`` stuck at 1, survived release 1.1's
bench in run ``signoff-4`` (26 of 30 caught). With the stuck flop, the core side never sees the wake
reset, so ``TIME`` keeps its value from before the reset until the restarted counter first changes
bit 0, one wake period after the counter has left its reset. Since release 1.1, ``test=irq_wfi``
starts the cores only after wake edge 6, and no run read ``TIME`` while the wake domain left its
reset, so nothing saw the old value.

The check
---------

``test=resets`` now ends with two more wake resets, one from an even and one from an odd ``TIME``.
The host reads ``TIME`` back to back from the fall of ``wake_rst_n`` to wake edge 7 after its rise,
which comes at a random point of a wake period at least two periods after the fall. The rules come
from the interface document (sections Resets at the ports, and Interrupts and the wake timer) and
the specification (section Resets):

* Until the counter leaves its reset, on the second or third wake edge after the rise, a read may
  give 0 or the value from before the reset.
* From then on ``TIME`` counts from 0, at most two wake periods and three core cycles behind the
  counter, so a read must lie from 6 to 2 below the wake edges seen.
* A read of exactly 2 below the edges seen proves that the counter left its reset on edge 2. Every
  read begun three core cycles after that edge must then follow the counter, and may no longer give
  the old value.

The third rule is what catches T32. Without the proof, the old value would stand until edge 3, and
T32 shows it only until one wake period after edge 2. With T32 the count is captured only when bit 0
changes, which the reset does after an odd value, so T32 then shows 0 and only the even round fails.
The check passes on the unmutated design, so the bench and this reading of the specification agree.

The check was first seen to fail on a copy of the 1.1 RTL with ``time_valid`` tied to 1 in
``crew_wake_timer``, the same change as T32, and then in sign-off's own mutant run:

.. code-block:: text

   unmutated   1231010.886 ns wake start from TIME 4: 2773 reads, 635 in the reset of 2.07 wake periods,
               counter out of reset on edge 2, TIME 1 first on edge 3
               1566655.646 ns wake start from TIME 7: 2754 reads, 772 in the reset of 2.52 wake periods,
               counter out of reset on edge 2, TIME 1 first on edge 3
               BENCH PASS
   T32         1231010.886 ns FAIL wake start: 304 reads outside the counter, which left its reset on
               edge 2, the first 4 on wake edge 2
               BENCH FAIL

Runs
----

Every run built the bench with sign-off's Verilator command and ran it with ``+verilator+seed+1``
and the core clock at 7.843 ns, on CPUs shared with other work. Bench time is the sum of the twelve runs' wall times in
their logs.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Run
     - Bench at
     - What was run
   * - ``wake-0``
     - ``97f167a``
     - ``signoff run signoff/crewkerne_eco1.toml --only lock,design,bench``, before the change
   * - ``wake-1``
     - ``e511fd7``
     - ``signoff run signoff/crewkerne_eco1.toml --only lock,design,bench,mutants -j 3``
   * - ``wake-2``
     - ``e511fd7``
     - ``signoff run signoff/crewkerne.toml --only lock,design,bench`` (release 1.0)
   * - ``wake-3``
     - ``e511fd7``
     - as ``wake-0``, alone on its CPUs, for the bench time
   * - ``flip-1``
     - ``e511fd7`` with the earlier flip
     - ``+test=irq_wfi`` from ``+starts=40``, ``+starts=172`` and ``+starts=40,172``
   * - ``flip-2``
     - ``e511fd7`` with the earlier flip, and as committed
     - ``+test=irq_wfi +starts=S`` for each S from 1 to 400, and the bench as committed at the starts
       that failed

Sign-off's mutants check in ``wake-1``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1472 s
   all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 1 set aside)
   control  80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 2 set aside)
   32,all,caught,test=resets,rtl/crew_sync.sv:14: u_wake.u_running_sync.q stuck at 1

The draw is the same as in ``signoff-4``, and T32 is its only changed verdict. The survivors that
remain are those that the testbench guide lists.

Release 1.0's bench in ``wake-2`` stays open on its erratum alone, and its resets run passes with
the new check:

.. code-block:: text

   OPEN  bench        15 of 16 items passed, 238 s
           fail run/test=interval: BENCH FAIL, after: 18453.990 ns core 0 expects 20 AHB-Lite and 0
           stimulation events (hart 0 of tests/cases/interval.expected) [open: erratum of release 1.0, ...]

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Top mutants, ``crewkerne_eco1``
     - 26 of 30 (``signoff-4``)
     - 27 of 30 (``wake-1``)
   * - Control mutants
     - 16 of 20 (``signoff-4``)
     - 16 of 20 (``wake-1``)
   * - Mutant T32
     - survived
     - caught by ``test=resets``
   * - Bench time, release 1.1, twelve runs
     - 24.7 s (``wake-0``)
     - 26.3 s (``wake-3``), 29.1 s beside other jobs (``wake-1``)
   * - ``test=resets`` alone
     - 1.07 s (``wake-0``)
     - 1.94 s (``wake-3``)
   * - Bench time, release 1.0
     -
     - 18.3 s (``wake-2``)
   * - Release 1.0 bench
     - open on ``test=interval`` alone
     - open on ``test=interval`` alone

irq_wfi's starts
----------------

``test=irq_wfi`` runs from starts 40 and 172, which were chosen because the earlier execute flip
fails there: the flip of fixed length from before the flip was held until the core replays, set by
one ``INJ_EXEC`` write and cleared by the next. That search ran before each start held the three
resets while it is set up (commit ``b63a639``). A copy of the bench at ``e511fd7`` with the earlier
flip put back in ``irq_wfi_pass`` (not committed) still fails at both starts, each with a single
rollback where two are required, on the same core as before:

.. code-block:: text

   +starts=40       477790.786 ns FAIL irq_wfi: 1 rollbacks in the interrupt handling, two or more expected
                    (378982.860 ns core 2 rolls back, no other core)
   +starts=172      496898.770 ns FAIL irq_wfi: 1 rollbacks in the interrupt handling, two or more expected
                    (373743.068 ns core 0 rolls back, no other core)
   +starts=40,172   both lines, at 477790.786 ns and 975845.566 ns, then BENCH FAIL

Over starts 1 to 400 (``flip-2``) the earlier flip fails at six: 40, 64, 172, 235, 333 and 394, each
with one rollback. The bench as committed passes at all six, with one rollback on every core. No
start needs to move, and the design files keep ``+starts=40,172``.

What was not checked
--------------------

* No program sets ``TIMECMP`` to the value that ``TIME`` shows during a wake reset, so the rule that
  no timer interrupt is raised while the wake domain is in reset is still not tested. T32 breaks that
  rule too.
* The strict part of the check rests on a later read proving a start on edge 2. A design whose counter
  starts on edge 3 is held only to the looser rules, as the specification allows.
* Gate simulation, coverage and the partitions' sign-off configurations were not run with the new
  check. The resets run reads ``TIME`` about 5,500 times more, which gate simulation repeats on two
  netlists from four starts.
* Starts above 400 were not searched, and the held flip was run only at the six failing starts.
