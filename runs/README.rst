Runs
====

Every run that decided something is listed in ``runs.csv``, one row a level, with the commit of
the RTL that it built, the last stage that it reached and its figures. Slack is in ns at the slow
corner with the 5% derates and the clock uncertainty of the constraints; hold is the worse of the
slow and the fast corner. Synthesis slack is the synthesis tool's own estimate of the layout and is
marked so. Overflow is the placer's density overflow until a level is routed, and DRC counts start
with detailed routing. Utilisation is cells and SRAMs over the core area, flat across the levels for
the top.

Each row names its record, which gives the cause, the fix and the figures before and after.

You can repeat a placed run from a checkout at its commit with ``make crew_core-judge`` and
``make crewkerne-judge``; the figures, worst paths, DEF and picture land in
``build/pd/LEVEL/judge/``.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``synthesis_wake_clock.rst``
     - a synthesis-only cut of core_clk into the wake domain
   * - ``synthesis_first.rst``
     - the first cell counts of both levels, and ``NUM_CORES`` = 3
   * - ``constraints_early.rst``
     - AXI4-Lite budgets from the control registers' mean arrival, three partition views, and a
       delay on every port in both modes
   * - ``placement_first.rst``
     - both levels placed within the period, and the stimulation output registers at the east end
       of the first channel
   * - ``routing_first.rst``
     - scan chains, clock trees with the SRAM clocks 0.3 ns early and the control clock balanced,
       both levels routed to GDS
   * - ``own_checks.rst``
     - the own checks' first runs (floorplan and scan targets, scan shift, the four-state reset,
       flat timing, insertion delay and idle power), what they found, and their bad inputs
   * - ``scan_checks.rst``
     - synchronisers cleared from the reset pins in test mode: every chain of both levels shifts,
       and only ports reach a reset pin in shift mode
   * - ``core_power_grid.rst``
     - the partition's grid on Metal1 rails, Metal5 straps over the SRAMs and TopMetal1 straps as
       its supply pins
   * - ``core_clock_tree.rst``
     - the root gate beside the partition's clock pin and long buffer spacing: 1.49 ns mean
       register arrival in place of 2.36 ns, and what sets the tree's levels
   * - ``core_routed_repair.rst``
     - the routed repair reads sign-off's parasitics of each corner and keeps 0.1 ns of hold
   * - ``top_clock_trunk.rst``
     - the top's trunk built by script with equal branches to the partition pins: flat insertion
       delay 2.27 ns in place of 4.19 ns
   * - ``top_column_routing.rst``
     - keep-out bands round the partitions and a lower routing reserve on Metal2 and Metal4: no
       overflow at the first global route
   * - ``top_scan_hold.rst``
     - the uncore's scan order, the crossings entries, equivalence with the partitions' scan
       inputs held, and the top's hold margin
   * - ``revb_floorplan.rst``
     - revision B's partition laid out again narrower, since the reused one overflows the column
   * - ``revb_signoff.rst``
     - revision B routed and judged by sign-off checks
   * - ``eco_interval.rst``
     - release 1.1's functional ECO on both revisions' released partitions: the patch, its
       placement on fill, its slack, and the frozen tables
   * - ``signoff_clean.rst``
     - ``make signoff`` from a clean clone after the RTL freeze, with every own check
   * - ``control_clock_offset.rst``
     - the control clock's offset corrected on the built tree by a measured delay chain
   * - ``top_congestion.rst``
     - where the tops' global routes overflow, and the column's supply via stacks thinned
   * - ``release_1_1.rst``
     - release 1.1: the runs, the ECO of each level, the worst paths, the own checks and the views
   * - ``trial_metal_eco.rst``
     - release 1.1's change made with spare cells in metal alone, and the mapping that first missed
       setup by 1.141 ns
   * - ``bench_wake_reset.rst``
     - ``TIME`` read across a wake reset in ``test=resets``, which catches top mutant T32, and the
       earlier flip run again at ``test=irq_wfi``'s starts
   * - ``release_1_2.rst``
     - release 1.2: spares on every level, the trial, the runs, the worst paths, the spare maps,
       the own checks and the views; ``layout_digests.txt`` holds the released layouts' digests
   * - ``release_1_0.rst``
     - release 1.0: the commit, the release runs at every level and the hand-off views
   * - ``power_1_2.rst``
     - release 1.2's power by group, SRAM role and unit in both windows, the instruction memory's
       reads, the power check's baselines and each release 1.3 change's expected saving
   * - ``rtl_1_3.rst``
     - release 1.3's RTL against release 1.2's: bench figures, coverage, mutants, the assertion and
       the probes of the fetch skip
   * - ``exec_trial_synthesis.rst``
     - one execute copy synthesised alone, release 1.2's against 1.3's, to budget the operand
       isolation gate
   * - ``layout_1_3.rst``
     - the working 1.3 layouts: the spare flop's reach, the pins taken from release 1.2, and the
       hold delay on revision B's bus outputs
   * - ``release_1_3.rst``
     - release 1.3: the closing run, sign-off, power against release 1.2, the worst paths, the
       spare maps, the own checks, the views and the 1.3 layouts' digests
   * - ``top_latch_clock.rst``
     - why flat timing clocks revision B's top-level lockup latch 0.11 ns later than sign-off's
       timing of the top alone: the two timers count a port budget's hold from opposite ends of the
       reference pin's arrival window
   * - ``top_clock_tree_1_3.rst``
     - revision B's deep 1.3 top clock tree and its idle power, the bus-output hold step, and the
       tops' scan balance: causes, clock-tree trials and the working layouts
   * - ``partition_2c_floorplan.rst``
     - release 1.4: the two-core partition's floorplan, twelve places, orientations and margins of
       the checkpoint island judged at placement and global route (runs ``p2c-1`` to ``p2c-12``)
   * - ``top_2c_floorplan.rst``
     - release 1.4: the two-core tops' synthesis, the uncore column's global route with the
       partition's abstract, the outline from the placed area, and both tops placed (runs ``t1`` to
       ``t4``)
   * - ``bench_2c.rst``
     - release 1.4: the bench's core-count define, the three-core figures against release 1.3's, and
       the derivative's runs, coverage and mutants
   * - ``own_checks_2c.rst``
     - release 1.4: the own checks keyed on each level's role and core count, release 1.3's verdicts
       kept, each check failing on a bad derivative input, and the 1.4 gate on the working layouts
   * - ``partition_2c_closure.rst``
     - release 1.4: the two-core partition from global route to SIGNOFF PASS, the global-route
       overflow attempts, spares and the sign-off runs
   * - ``top_2c_closure.rst``
     - release 1.4: both two-core tops from global route to sign-off
   * - ``release_1_4.rst``
     - release 1.4's working sign-off: all three levels at SIGNOFF PASS in the repository's build,
       equivalence, the own checks of both revisions and the hand-off views, before any closing run
   * - ``repairs_1_4.rst``
     - release 1.4: eight port faults repaired in the units of ``rtl_1_4/``, their bench checks and the
       reset-domain crossing check, and every three-core and derivative level laid out and signed
       off again from the repaired RTL
   * - ``faults_1_4.rst``
     - release 1.4: two faults of the port repairs mended, with their bench tests, spare sites kept
       free in the partitions, and all seven levels laid out again, signed off and checked
   * - ``writeback_1_4.rst``
     - release 1.4: a copy of an instruction word read before its write-back no longer corrected and
       counted again, with its bench test, and all seven levels laid out again, signed off and checked
   * - ``top_2c_scan_chains.rst``
     - release 1.4: the tops' whole scan chains balanced by a split that counts the partition's
       chains, chosen over pairing the partitions' chains by both tops' global routes; releases 1.0
       to 1.3's whole chains measured
   * - ``supply_pins_1_4.rst``
     - release 1.4: every TopMetal1 strap as a supply pin of the tops' hand-off abstracts, and the
       check that holds the pins to the GDS
   * - ``handoff_sdc_check.rst``
     - the hand-off constraint check comparing every statement with the source constraints, each
       budget and each stated arrival, with slack as a cross-check
   * - ``rail_current_1_4.rst``
     - release 1.4: current in the partition's rail feeds against the kit's current rules
   * - ``bench_gaps_1_4.rst``
     - release 1.4: the bench's checks of the timer across a wake reset, the fetch of a rewritten
       word and the multiply behind a replayed bus write, and the survivors at ``crewkerne_2c``

Releases
--------

The repository holds no tags. Each release is named by the commit that records its closing run, and
the table also gives the commit from which that run built and signed it off. Check out the record
commit to get a release as it was recorded (``git checkout 97f167a`` for release 1.1), or the design
and build commit to get the tree that its closing run built. A record commit cannot name itself, so
the commit after it adds it to this table and to the README's.

.. list-table::
   :header-rows: 1
   :widths: 8 13 11 11 57

   * - Release
     - Design and build
     - Closing run
     - Record
     - Commits between the two
   * - 1.0
     - ``2d66e5f``
     - ``signoff-3``
     - ``be75323``
     - the figures that the run recorded in ``signoff.csv``, and nothing else
   * - 1.1
     - ``b63a639``
     - ``signoff-4``
     - ``97f167a``
     - the recorded figures (``fefbb52``), the records, README, integration notes and testbench
       guide, and three make rules that the run's first own checks and hand-off found wrong: each
       1.1 top's floorplan judged on its placed layout (``2702c59``), the placed layouts reported
       before that check (``0dc1b52``) and the partition views' folder in the hand-off rule
       (``7dffbd8``)
   * - 1.2
     - ``151e34c``
     - ``signoff-5``
     - ``fd990ab``
     - the recorded figures, the records, README and specification, and ``b65a613``, made after the
       run: the own checks' rule names the partitions' placed reports, whose absence stopped the
       tops' floorplan check in the run's first pass, and ``make spare-pictures`` with its script and
       two pictures
   * - 1.3
     - ``6d6e9e0``
     - ``signoff-7``
     - ``8334ded``
     - the recorded figures, the records, README, specification and integration notes, the review's
       rows 22 to 26, and the 1.3 layouts' digests in ``layout_digests.txt`` as comments, which
       that commit's digest check does not read

The changed make rules are rules of the own checks, the hand-off views and the pictures, not of a
layout or a sign-off configuration, so the recorded layouts and sign-off figures are those of the
design and build commit. Release 1.1's own checks passed in their second pass, on the changed rules
(``release_1_1.rst``). ``make signoff-1.0`` to ``make signoff-1.2`` rebuild a release from the
current checkout, not from its commit, and the README says which of them hold the rebuilt layouts to
``layout_digests.txt``.

RTL freeze
----------

The RTL is frozen at commit ``3eda206``, after the reset synchroniser change for scan, the uniform
core names and the assertions' reset flag. From then on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message. The first ``make signoff`` after the freeze
is recorded in ``signoff_clean.rst``.

Continuous integration
----------------------

``make check`` ran from a clean clone of commit ``2d66e5f``, the commit of run ``signoff-3``, with
an empty home folder, on 8 threads at low priority beside that run, and passed every step in 32
minutes: the bench, coverage and mutants at both levels, the flow through detailed routing for both
levels of both revisions, the routed check of all four levels (``ROUTED PASS`` at ``crew_core``,
``crewkerne``, ``crewkerne_b_core`` and ``crewkerne_b``), the early constraints checks, equivalence
of both levels (EQUIVALENT, exit 0) and the floorplan check. The commits after it change documents
and run records only. Earlier clean clones passed at commit ``dbe45a9`` (17.7 minutes on 12
threads) and at ``2c326f3`` (33.6 minutes on 3 to 4 threads).
