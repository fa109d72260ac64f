Release 1.3 layouts
===================

Release 1.3 lays out all four levels again from the 1.3 RTL with release 1.0's rules and settings
on release 1.2's floorplans, in a build of its own (``make release-1.3-layouts``), and puts release
1.2's spares on each. The runs below were made in a working build at 8 threads, each from the
commit named, and each changed one thing that the run before had shown. Figures by sign-off's
extraction come from the spare stage's log (``eco margin``) or from a sign-off run without
``--record``; flow figures are the flow's own extraction.

Runs
----

``work13-1`` (commit ``67ae7a1``) built every level. The partitions met timing after their spares:
revision A's at +0.010 ns by sign-off's extraction before the 20 ps margin repair and +0.028 ns
after it (49 cells, 47 of them hold buffers), revision B's at +0.071 ns with nothing to repair. The
spare map of revision A's partition failed its 150 um bar for the flop alone:

.. code-block:: text

   spare map: level: reach 151.4 um, at u_exec_a/clockgate$_40 to dff spare_c10_dff_0 against 150 um, over

The cluster centre amid the dense logic at the partition's south edge had no fill that holds a flop,
so its flop went 52 um west of the centre, away from the farthest cell. The fix draws each
partition's cluster centres onto fill that holds a flop (``spare_plan.py --flop-reach``, a 1.3
setting), keeping the best set seen. The same layout's plan then read every kind within 143.9 um.
The tops' plans are unchanged.

``work13-2`` (commit ``56599e9``) placed the spares so, and both partitions' spare maps passed
(143.9 and 135.9 um). Sign-off then failed both partitions' frozen check:

.. code-block:: text

   fail pins: 245 changes: bus_ack (was Metal3 0.0 539.6 0.72 539.8, is Metal3 0.0 463.16 0.72 463.36), ...
   fail pin_order: 36 changes: bus_ack (was left edge after hart_id[1], is left edge after bus_req), ...

The pin placer orders the partition's pins by where their registers lie, and the new logic lies
elsewhere. The fix places each partition's pins where its release 1.2 final layout has them, by
revision B's pin script in the pin placement step.

``work13-3`` (commit ``a4129f7``) did so. Both partitions then passed every sign-off check but the
record, which needs ``--record``. The tops failed their frozen check in the same way (292 pins moved,
23 out of order), and ``work13-4`` (commit ``7ccb8b8``) placed the tops' pins from their 1.2 final
layouts too.

.. list-table:: Sign-off's slack of the working layouts (ns, setup at the slow corner, hold the worse corner)
   :header-rows: 1

   * - Level
     - Setup
     - Hold
     - Release 1.2, setup and hold
   * - ``crew_core_1_3`` (``work13-3``)
     - +0.198
     - +0.140
     - +0.031, +0.140
   * - ``crewkerne_b_core_1_3`` (``work13-3``)
     - +0.028
     - +0.122
     - +0.011, +0.139
   * - ``crewkerne_1_3`` (``work13-4``)
     - +0.618
     - +0.095
     - +0.592, +0.102
   * - ``crewkerne_b_1_3`` (``work13-4``)
     - +0.427
     - +0.080
     - +0.371, +0.109

Every own check of revision A passed on ``work13-4``'s layouts, the power check among them:

.. code-block:: text

   full_load                91.237 mW (80.0% of 1.2)             <= 102.651 mW (90% of 114.057) pass
   idle_cells               2.503 mW                             <= 2.904 mW (1.2)          pass
   idle_ratio               4.5% (2.503 of 56.190 mW)            15% or less                pass

Revision B's flat timing failed hold in shift mode at the fast corner:

.. code-block:: text

   hold                     WNS -0.030 ns, TNS -0.203 ns, 16 ends 0 ns or more               FAIL

The 16 ends are AXI4-Lite and AHB-Lite outputs, whose shift-mode budget counts from a top-level
lockup latch (``scan_lockup_3_4``). Flat timing clocks that latch at 1.15 ns, and sign-off's timing
of the top alone at 1.04 ns, so sign-off read the same paths at +0.080 ns. A repair of the whole top
under the shift constraints was tried and dropped: it read hold at -1.949 ns in paths that sign-off
does not see and added 1,810 cells. The fix is a scripted stage after the spares
(``flow/port_hold.tcl``): each AXI4-Lite and AHB-Lite output's buffer of revision B's top becomes a
delay cell (``sg13g2_dlygate4sd1_1``) in its place, 111 cells, with 222 nets routed again. The
outputs' functional budgets (7.8 ns against the control clock, 3.9 ns against the core clock) leave
room for it.

``work13-5`` (commit ``ff9d6aa``) made that stage. Sign-off's slack check of revision B's top passed,
and flat timing of revision B then passed in both modes and corners:

.. code-block:: text

   hold                     WNS 0.051 ns, TNS 0.000 ns, 0 ends   0 ns or more               pass   (func, fast)
   hold                     WNS 0.015 ns, TNS 0.000 ns, 0 ends   0 ns or more               pass   (shift, fast)

Revision B's power check on ``work13-5``'s layouts passed the full-load bar and missed the idle bar:

.. code-block:: text

   full_load                92.777 mW (82.3% of 1.2)             <= 101.412 mW (90% of 112.680) pass
   idle_cells               3.097 mW                             <= 2.496 mW (1.2)          FAIL

The idle window is 80% clock. Revision B's 1.3 top came out of the tree step with 530 clock buffers
on 30 levels, where release 1.0's revision B top had 367 on 14, and its minimum latency is 657 ps
against 201 ps. The uncore's shared tree draws 1.120 mW idle against 0.783 mW in release 1.2, and
the clock cells of the monitor, the configuration registers, scan and the core bus ports 0.3 mW more.
Revision A's 1.3 top has 429 buffers on 14 levels and draws 2.503 mW idle. No attempt to rebuild
revision B's tree was made in this release, so the bar stays open with this figure.

The closing run's record, ``release_1_3.rst``, gives the figures of the released layouts, which are
the working build's: the four 1.3 final DEFs of run ``signoff-6`` equal ``work13-5``'s.
