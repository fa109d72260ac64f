Sign-off from a clean checkout
==============================

``make signoff`` rebuilds every level from a clean clone to GDS, runs the sign-off command on each with
``--record``, then the own checks of the final layouts and the hand-off views. This record gives the
runs after the RTL freeze.

Run ``signoff-1``: commit ``0aba08a``, revision A
--------------------------------------------------

The clone was made under ``/var/cache`` with an empty home folder, and ``make signoff PD_CPUS=0-7
PD_THREADS=8`` took 56 minutes from nothing to the hand-off views. At this commit ``make signoff``
covered revision A only.

Both levels failed, on rows of the pending list that the run showed to be stale, and the top on its
mutant draw:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row crew_core:record:run: remove the row
   SIGNOFF FAIL crew_core (not signed off): 27 passed; failed: record; not applicable: lock, frozen,
     rebuilt, levels, goals, faults

   FAIL  gatesim      22 of 23 items passed, 338 s
           fail pending/*: nothing fails under the pending row crewkerne:gatesim:*: remove the row
   FAIL  mutants      1 of 3 items passed, 895 s
           fail pending/control: nothing fails under the pending row crewkerne:mutants:control: remove the row
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF FAIL crewkerne (not signed off): 26 passed; failed: mutants, gatesim, record; open: levels

Every other check passed at both levels, DRC and LVS included. The lock check had nothing to compare
from the clone, which holds only the repository. The record, netlist-run, control-mutant and levels
rows were dropped after this run. The top's mutant row stays, at 25 of 30 against a bar of 26; the five
survivors and why no short test at the ports reaches them are listed in the testbench's README,
section Limits.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off)
     - ``crew_core``
     - ``crewkerne``
   * - Setup slack, worst corner and mode
     - +0.046 ns
     - +0.519 ns
   * - Hold slack, worst corner and mode
     - +0.140 ns
     - +0.109 ns
   * - Static IR drop, worst rail
     - 0.081%
     - 0.241%
   * - Mean register clock arrival, slow corner
     - 1.486 ns
     - 1.769 ns
   * - Lines and branches covered
     - 98.4% and 98.1%
     - 98.4% and 96.3%
   * - Mutants caught (all, control)
     - 29 of 30, 20 of 20
     - 25 of 30, 16 of 20
   * - Utilisation, cells and SRAMs over the core area
     - 77.8%
     - 61.1% placed (own floorplan check)

The own checks of the final layouts all passed:

.. code-block:: text

   SCAN SHIFT PASS                         (partition alone, then the top through all three cores)
   RESET X PASS
   ASYNC RESET PASS
   FLAT timing PASS: 4 sessions            (setup +0.046 ns func slow; hold +0.096 ns shift fast)
     insertion_delay   2.266 ns (2.379 derated)       3.0 ns or less   pass
     offset            +0.057 / +0.033 / +0.017 ns    0.285 ns or less pass
     idle_ratio        4.1% (2.554 of 62.900 mW)      15% or less      pass

Run ``signoff-2``: commit ``ce280c3``, both revisions
-----------------------------------------------------

The same command from a clean clone of commit ``ce280c3``, with the stale rows dropped and the
partition's abstract open on TopMetal1, built both revisions. Revision A's figures equal those of
``signoff-1``:

.. code-block:: text

   SIGNOFF PASS crew_core: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
   OPEN  mutants      1 of 2 items passed, 1132 s
           fail all: 83.333 % (at least 85), 25 of 30 caught ... [open: 25 of 30 drawn mutants caught ...]
   SIGNOFF OPEN crewkerne (not signed off): 28 passed; open: mutants; not applicable: lock, frozen,
     rebuilt, faults, record
   SIGNOFF OPEN crewkerne_b_core (not signed off): 28 passed; open: frozen

``runs/signoff.csv`` holds the recorded figures of both levels of revision A from this run. The run
was stopped during revision B's top, because revision B's layout had meanwhile been rebuilt from
revision A's final netlists (record Revision B routing and sign-off), which made its results
obsolete; its partition's rows were left out of ``runs/signoff.csv`` for that reason.

After this run a test of the checkpoint copy choice (``test=rollback``) brought the top's mutant draw
to 26 of 30 and 16 of 20 (``signoff run --only mutants``, run ``h9_mut``), which meets both bars, and
revision B's frozen logic passed at both levels (runs ``h8_revb_top5`` and ``h8_revb_core2``). No
whole ``make signoff`` has been run since those two changes.

Run ``signoff-3``: commit ``2d66e5f``, both revisions
-----------------------------------------------------

The clone sat beside the locked limits, so the lock check compared them, and ``make signoff
PD_CPUS=0-13 PD_THREADS=12`` ran with an empty home folder. The layouts of all four levels took 7
minutes on this machine, each sign-off run 19 to 27 minutes, and the whole run about two hours to
the hand-off views. Since ``signoff-2`` the commit brings the irq_wfi bench fix and the new tests (``mcycle``
across WFI, the checkpoint counter's stop), the control clock offset by measurement, the column
via stacks, and revision B's floorplan and netlist checks. Every level passed:

.. code-block:: text

   SIGNOFF PASS crew_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_core: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_b: 31 passed; not applicable: rebuilt, faults, record

The record check reads not applicable in a run that writes the record. The figures that it wrote
to ``runs/signoff.csv`` were committed alone, as commit ``be75323``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Figure (sign-off)
     - ``crew_core``
     - ``crewkerne``
     - ``crewkerne_b_core``
     - ``crewkerne_b``
   * - Setup slack, worst corner and mode
     - +0.046 ns
     - +0.592 ns
     - +0.019 ns
     - +0.375 ns
   * - Hold slack, worst corner and mode
     - +0.140 ns
     - +0.102 ns
     - +0.139 ns
     - +0.109 ns
   * - Static IR drop, worst rail
     - 0.081%
     - 0.261%
     - 0.070%
     - 0.259%
   * - Lines and branches covered
     - 98.5% and 98.4%
     - 98.4% and 96.5%
     - 98.5% and 98.4%
     - 98.4% and 96.5%
   * - Mutants caught (all, control)
     - 30 of 30, 20 of 20
     - 27 of 30, 16 of 20
     - 30 of 30, 20 of 20
     - 27 of 30, 16 of 20
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

The own checks of both revisions' final layouts all passed (``make check-layout-own``):

.. code-block:: text

   FLOORPLAN PASS: 16 items on crew_core; 21 items on crewkerne (utilisation 61.12%)
   FLOORPLAN PASS: 16 items on crew_core; 19 items on crewkerne (revision B, 64.40% reported)
   PINS B PASS (placed and final)
   SCAN SHIFT PASS, RESET X PASS, ASYNC RESET PASS      (each revision)
                      revision A                      revision B
   flat setup         +0.046 ns func slow             +0.019 ns func slow
   flat hold          +0.096 ns shift fast            +0.066 ns shift fast
   insertion_delay    2.279 ns (2.393 derated)        2.269 ns (2.382 derated)
   offset             +0.009 / +0.005 / -0.001 ns     -0.037 / -0.036 / -0.036 ns
   idle_ratio         4.6% (2.905 of 63.200 mW)       4.0% (2.496 of 61.900 mW)

The offsets are given at the slow, typical and fast corners, against limits of 0.251 to 0.296 ns,
which the check derives for each corner. DRC of the kit's extra rules and metal density were not
part of sign-off's DRC on these blocks, which it notes, and density is reported in the integration
notes instead.

