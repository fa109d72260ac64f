Hand-off constraint check, statement by statement
=================================================

The hand-off constraint files hold each port budget with its reference register's clock arrival
added in, and they propagate every clock, so they cannot be compared literally with the block's own
constraints. The check of release 1.0 to 1.3 compared only which ports carry delays and each clock's
worst slack. A wrong budget on a port off the worst path passed it. This record gives the check that
replaced it and its runs on the release 1.4 and 1.3 views.

Cause and fix
-------------

The old check timed the file against the helper's reading of the same constraints and compared the
worst slack of all paths and of the port paths, clock by clock. A budget moves only the slack of its
own port's paths. So a port that is not the worst of its clock, such as one bit of ``stim_data``, can
carry any budget that leaves it short of the worst. The check also took its reference from the
generator's own work files.

The new check (``scripts/check_handoff_sdc.tcl``, run twice for each file by
``scripts/handoff_sdc check``) reads the block's constraints itself, as sign-off does, in a first
timer session on the sign-off run's final netlist and parasitics. That session also measures each
arrival that the file's header states, at the pin that it names. A second session reads the file
alone. Both sessions write what the timer holds back with ``write_sdc``, and the check runs that
text in a safe interpreter in which only SDC commands and object queries exist. Then, for each mode
and corner:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - Statements
     - Every statement but the port delays stands on both sides as often, with the same words,
       numbers (six decimals) and sorted object lists. A file must propagate its clocks itself.
   * - Budgets
     - Each port delay, per edge and side, with the stated arrival of its clock taken out (late for
       max, early for min, subtracted from inputs and added to outputs) equals the block's budget
       within 1 ps. The header names the register that the helper picks.
   * - Arrivals
     - Each stated arrival equals the measured one within 1 ps. A generated clock counts from its
       source pin.
   * - Slack
     - Cross-check only: worst slack of all, input and output paths per clock within 1 ps of the
       block's constraints. The file's rounding to 0.1 ps accounts for 0.05 ps at most.
   * - Reading
     - Plain SDC only, a commit in the header, no warning while the file is read, no ``source``.
       A header line, delay or written statement that does not parse, a missing file or a missing
       section of the written constraints or of the slack facts stops the session, which fails.

``scripts/handoff_load.tcl`` gained one argument so that the check can read a file without forcing
its clocks propagated. The writer's output does not change: ``make release-1.4-handoff-sdc-LEVEL``
with ``HANDOFF`` and ``HANDOFF_WORK`` in a scratch folder and the commit of the delivered headers
(``fdcd65d``) wrote the six files of ``crew_core_2c_1.4`` and of ``crewkerne_2c_1.4`` byte for byte
equal to the delivered ones (run ``hsdc-0``).

Runs
----

Every run read the sign-off folders and views of the repository's build (``build/signoff`` and
``build/handoff``) and wrote only to a scratch folder given as ``HANDOFF_WORK`` (and ``HANDOFF`` for
the altered copies). The 1.4 runs were ``make release-1.4-check-handoff-sdc-LEVEL``. The 1.3 run
was ``make check-handoff-sdc-LEVEL PD_BUILD=$PWD/build/pd/release_1_3 RELEASE_1_3_TREE=1``, since
release 1.3's levels are defined only in its own build. The altered copies are of revision A's 1.4
top, functional mode, slow corner, with the other five files of that folder unaltered.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Run
     - Input
     - Old check
     - New check
   * - ``hsdc-0``
     - written again from ``crew_core_2c`` and ``crewkerne_2c`` (12 files)
     - not run
     - not counted, files equal to ``hsdc-1``'s
   * - ``hsdc-1``
     - release 1.4 views, ``crew_core_2c_1.4``, ``crewkerne_2c_1.4``, ``crewkerne_2c_b_1.4``
     - not run
     - 18 of 18 pass
   * - ``hsdc-2``
     - release 1.3 views as delivered, all four levels
     - not run
     - 24 of 24 pass
   * - ``hsdc-3``
     - ``stim_data[5]`` output budget moved by 0.1 ns (2.8 ns in place of 2.9 ns)
     - pass
     - fail (2 delays)
   * - ``hsdc-4``
     - ``core_clk`` late arrival in the header moved by 0.1 ns, delays unchanged
     - pass
     - fail (1 arrival, 352 delays)
   * - ``hsdc-5``
     - ``core_clk`` late arrival moved by 0.1 ns with every max delay of that clock moved to match
     - fail (4 slacks)
     - fail (1 arrival, 4 slacks)
   * - ``hsdc-6``
     - hold false path from ``wake_clk`` to ``core_clk`` left out
     - fail (1 slack)
     - fail (1 statement, 1 slack)
   * - ``hsdc-9``
     - hold false path from ``ctl_clk`` to ``wake_clk`` left out
     - pass
     - fail (1 statement)
   * - ``hsdc-7``
     - a header arrival without its late value, a ``;`` in a port list, a missing file
     - not run
     - fail (3 of 6 files)
   * - ``hsdc-8``
     - the first session's written constraints given an unknown command, then one section title
       removed
     - not run
     - fail, fail

The old check was run from commit ``960fb1c``'s scripts, on the altered file alone, against the
helper's facts that the 1.4 views were written with. Its lines for ``hsdc-3``:

.. code-block:: text

   ports: 580 port delays against 580 with the helper
   slack setup to core_clk    helper   1.433514 resolved   1.433538 difference  0.0000 ok
   HANDOFF_SDC PASS: crewkerne_2c_func_slow

The new check on the same file:

.. code-block:: text

   statements: 320 in the sign-off constraints, 320 in the file, 0 differ
   budget: output stim_data[5] core_clk fall max, 0.8769 with the arrival 1.9231 taken out is 2.8000 against 2.9000
   budget: output stim_data[5] core_clk rise max, 0.8769 with the arrival 1.9231 taken out is 2.8000 against 2.9000
   HANDOFF_SDC FAIL: crewkerne_2c_func_slow, 0 statements not plain, 0 headers without a commit, 0 other statements, 0 arrivals, 2 port delays and 0 slacks differ

and for ``hsdc-9``, where slack does not move:

.. code-block:: text

   missing: set_false_path -hold -from clock:ctl_clk -to clock:wake_clk (1 of 1)
   HANDOFF_SDC FAIL: crewkerne_2c_func_slow, 0 statements not plain, 0 headers without a commit, 1 other statements, 0 arrivals, 0 port delays and 0 slacks differ

Release 1.4 and release 1.3
---------------------------

Both releases' files pass every rule. The table gives each level's counts and the largest
differences over its six files. Statements are those other than port delays, and delays count each
port's edges and sides apart.

.. list-table::
   :header-rows: 1
   :widths: 26 10 14 14 12 12 12

   * - Level (run)
     - Files
     - Statements
     - Delays
     - Budget (ps)
     - Arrival (ps)
     - Slack (ps)
   * - ``crew_core_2c_1.4`` (``hsdc-1``)
     - 6 pass
     - 255, 256
     - 968, 972
     - 0.001
     - 0.044
     - 0.044
   * - ``crewkerne_2c_1.4`` (``hsdc-1``)
     - 6 pass
     - 309, 320
     - 1,160
     - 0.001
     - 0.049
     - 0.049
   * - ``crewkerne_2c_b_1.4`` (``hsdc-1``)
     - 6 pass
     - 309, 320
     - 1,160
     - 0.001
     - 0.041
     - 0.042
   * - ``crew_core_1.3`` (``hsdc-2``)
     - 6 pass
     - 255, 256
     - 968, 972
     - 0.001
     - 0.048
     - 0.049
   * - ``crewkerne_1.3`` (``hsdc-2``)
     - 6 pass
     - 315, 326
     - 1,184
     - 0.001
     - 0.046
     - 0.047
   * - ``crewkerne_b_core_1.3`` (``hsdc-2``)
     - 6 pass
     - 255, 256
     - 968, 972
     - 0.000
     - 0.030
     - 0.031
   * - ``crewkerne_b_1.3`` (``hsdc-2``)
     - 6 pass
     - 315, 326
     - 1,184
     - 0.001
     - 0.049
     - 0.049

On release 1.3's delivered views the check finds nothing to report. The block's constraints in
``flow/sdc`` are unchanged since release 1.3's build commit (``6d6e9e0``), the sign-off folders'
parasitics equal the delivered SPEF files, and the tops' partition timing views that the check
reads from the build equal the delivered partition Liberty files. Release 1.3's views were not
written again.

Probes
------

Three probes, not part of the check, were run once on the same inputs:

* One statement of each of the 22 SDC commands that a hand-off file may hold besides
  ``set_output_delay`` (which every real file holds), with one or two options each, was read into
  the open timer on the partition's netlist and written back by ``write_sdc``, and each came back.
  A transition on a virtual clock is dropped with a warning, which fails the check's reading.
* The first session's written constraints were compared with sign-off's own record of the
  constraints it read (``effective.sdc`` of each mode and corner) for all 42 files. Every statement
  matches, port budgets included, once reference pins are left out and ``set_load`` is taken in
  one unit (sign-off writes 20.000000 where the open timer writes 0.020000 for the same 0.02).
* Sign-off's session picks another reference register than the open timer in 40 of the 54 clock,
  mode and corner cases. At the registers that sign-off picked, the open timer measures arrivals
  within 3.5 ps of the stated ones (``crewkerne_b_1.3``, functional, slow), and within 2.9 ps for
  release 1.4. That is why the budgets are held to the helper's pick in the same timer and not to
  sign-off's reports.

Not checked
-----------

* The check reads the block's constraints from the checkout. A file written from other
  constraints than the checkout's fails, even if they were the ones that its sign-off read.
* The comparison of statements rests on the open timer's reading and ``write_sdc``. An option that
  the timer accepts and does not keep is lost on both sides alike. The round-trip probe covered each
  command but not each option.
* The plain SDC rule lets a ``;`` through inside a braced port list. The timer's warning on reading
  then fails the file (``hsdc-7``), so no such file passes, but the rule itself does not name it.
* Sign-off's own timer is not run by the check. The check's reference is the helper in the open
  timer, on the sign-off run's netlist and parasitics, as the writer's is.
