Release 1.1
===========

Release 1.1 of Crewkerne is commit ``97f167a`` (``git checkout 97f167a``). It holds the design,
bench and sign-off configurations of commit ``b63a639``, the sign-off figures that run ``signoff-4``
recorded in ``runs/signoff.csv`` (commit ``fefbb52``), three corrections of make rules found by that
run (``2702c59``, ``0dc1b52``, ``7dffbd8``), and documents and run records. Release 1.1 changes the
RTL of ``crew_control`` and ``crew_core`` (``rtl_1_1/``), so that the checkpoint interval counts
from the first retire after a checkpoint, and carries the change into both revisions' release 1.0
layouts as a functional ECO (``eco_interval.rst``). Release 1.0 stays buildable:
``make signoff-1.0`` builds and signs it off, and ``make signoff`` (or ``make signoff-1.1``) builds
release 1.0's layouts, applies the ECO and signs off release 1.1.

Errata of release 1.0
---------------------

* At ``CKPT_INTERVAL`` 1 the cores take checkpoints and retire nothing, so every program stops; at
  values up to the pipeline's refill they take more interval checkpoints than retires. Run
  ``test=interval`` fails on release 1.0 and passes on release 1.1. Release 1.0's four sign-off
  configurations list that run under ``bench`` and ``gatesim``, and the ``mutants`` check that its
  failure blocks, in ``signoff/pending``.

The sleep of about six wake periods in ``test=irq_wfi`` was the testbench's, not the design's: the
cores started while the wake domain was still in reset, so ``TIME`` read 0. The bench now starts
them after the counter has left reset and bounds the sleep by the specification; no RTL changed.

Runs
----

Run ``signoff-4`` was made from a clean clone in ``/work/sorun4``, beside the locked files, with
``build/`` a link to an empty folder. The clone was first at commit ``d8c9e2d``, where
``make signoff-layouts release-1.1-layouts`` built release 1.0's four levels to GDS and applied
the ECO to both revisions' partitions and tops (69 stages). Their final DEFs equal those of run
``signoff-3``, release 1.0's, byte for byte. The clone then moved to ``b63a639``, which changes
only design files' bench runs, ``signoff/pending``, the testbench and the test programs; make
redid no stage, and ``make signoff-1.1`` signed off the four 1.1 levels with ``--record``, ran the
own checks of both revisions on the 1.1 layouts and wrote the 1.1 hand-off views:

.. code-block:: text

   SIGNOFF PASS crew_core_eco1: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_eco1: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_core_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_b_eco1: 31 passed; not applicable: rebuilt, faults, record

With the recorded figures committed (``fefbb52``), ``signoff run --release`` ran at each level in
turn on the same build, from the clone beside the locked limits:

.. code-block:: text

   SIGNOFF PASS crew_core_eco1: 30 passed; not applicable: rebuilt, levels, goals, faults
   SIGNOFF PASS crewkerne_eco1: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS crewkerne_b_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS crewkerne_b_eco1: 32 passed; not applicable: rebuilt, faults

The lock check passed at every level, and the record check found each run's figures within its 2%
of ``runs/signoff.csv``.

Release 1.0 at this commit
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the same build, ``signoff run --only lock,design,bench,gatesim`` of release 1.0's four
configurations gave SIGNOFF PARTIAL with ``bench`` and ``gatesim`` open, each on ``test=interval``
alone (every other run passed, on the RTL and on both netlists from every start):

.. code-block:: text

   OPEN  bench        15 of 16 items passed    (crewkerne; crewkerne_b alike)
   OPEN  gatesim      22 of 24 items passed
           fail synth/test=interval: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
           18453.990 ns core 0 expects 20 AHB-Lite and 0 stimulation events
   OPEN  bench        14 of 15 items passed    (crew_core; crewkerne_b_core alike)
   OPEN  gatesim      22 of 24 items passed

Release 1.0's layouts were not signed off again: they are release 1.0's byte for byte.

The ECO, level by level
-----------------------

From sign-off's frozen check and slack, at the slow corner for setup and the fast corner for hold;
the figures before are run ``signoff-3``'s on the release 1.0 layouts.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 26

   * - Level
     - Cells added
     - Removed
     - Resized, moved
     - Nets routed again
     - Setup / hold slack before, after (ns)
   * - ``crew_core_eco1``
     - 9
     - 1
     - 0, 0
     - 41
     - +0.046 / +0.140, +0.032 / +0.140
   * - ``crewkerne_eco1``
     - 0
     - 0
     - 0, 0
     - 0 (layout unchanged)
     - +0.592 / +0.102, +0.592 / +0.102
   * - ``crewkerne_b_core_eco1``
     - 9
     - 1
     - 0, 0
     - 37
     - +0.019 / +0.139, +0.011 / +0.139
   * - ``crewkerne_b_eco1``
     - 0
     - 0
     - 0, 0
     - 0 (layout unchanged)
     - +0.375 / +0.109, +0.375 / +0.109

The tops' frozen tables compare netlists, since sign-off refuses a start DEF equal to the final
layout; ``make check-release-1.1`` holds each top's final DEF to release 1.0's by digest.

Worst paths
-----------

The worst setup path (slow corner, mode ``func``) and hold path (fast corner) of each level, as
sign-off's slack check gives them:

.. code-block:: text

   crew_core_eco1         setup  +0.0317 ns  func slow  u_control.halted$_DFF_PN1_/Q
                                                        -> u_dmem_check.u_macro/A_DIN[1]
                          hold   +0.1404 ns  func fast  u_ckpt.fifo_data[66]$_DFFE_PP_/Q
                                                        -> u_ckpt.fifo_data[171]$_DFFE_PP_/SCD
                                             (the same at shift fast)
   crewkerne_eco1         setup  +0.5919 ns  func slow  ahb_hready -> g_port[0].u_local.state[1]$_DFFE_PP0P_/D
                          hold   +0.1020 ns  shift fast axi_awaddr[14] -> u_axi.request_word[12]$_DFFE_PP0P_/D
                          hold   +0.1041 ns  func fast  u_irq.previous[1]$_DFF_PP1_/Q
                                                        -> g_port[1].u_local.timecmp[7]$_DFFE_PP1P_/SCD
   crewkerne_b_core_eco1  setup  +0.0115 ns  func slow  ex_rs2_value[1]$_DFFE_PP_/Q
                                                        -> u_imem_check.u_macro/A_ADDR[7]
                          hold   +0.1392 ns  func fast  ld_data[31] -> u_load_port.write_data[31]$_DFF_P_/D
                                             (the same at shift fast)
   crewkerne_b_eco1       setup  +0.3746 ns  func slow  stim_ready -> u_stim.stim_data[16]$_DFFE_PP0P_/D
                          hold   +0.1087 ns  func fast  u_regs.reply_data[19]$_DFFE_PN0P_/Q
                                                        -> u_ahb.ahb_haddr[14]$_DFFE_PP0P_/SCD
                                             (the same at shift fast)

Own checks
----------

``make check-release-1.1`` ran every own check of both revisions on the 1.1 layouts, with the 1.1
RTL where a check simulates it. Its first pass, at commit ``fefbb52``, failed one item: it judged
revision A's top floorplan on the final layout, where the clock tree and repair buffers read 62.62%
against the 61 +- 1% placed target. The floorplan check is defined on placed layouts, and the tops
keep release 1.0's, so commit ``2702c59`` judges each top's floorplan on its placed layout (the
partitions stay judged on their patched final layouts) and commit ``0dc1b52`` reports the placed
layouts before the check reads them. The whole target ran again there:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Revision A
     - Revision B
   * - Scan shift, partition alone and top
     - PASS, every chain
     - PASS, every chain
   * - Four-state reset (RTL, netlists) and reset pins in shift mode
     - PASS
     - PASS (netlists)
   * - Flat setup, slow corner / hold, worst of both modes and corners
     - +0.031 ns / +0.096 ns (shift, fast)
     - +0.011 ns / +0.066 ns (shift, fast)
   * - Insertion delay, slow corner
     - 2.279 ns (limit 3.0 ns)
     - 2.269 ns
   * - Control clock offset, slow / typical / fast
     - +0.009 / +0.005 / -0.001 ns
     - -0.037 / -0.036 / -0.036 ns
   * - Idle power against full load
     - 4.6% (2.905 of 63.200 mW)
     - 4.0% (2.496 of 61.900 mW)
   * - Floorplan, partition and top
     - PASS (16 and 21 items)
     - PASS (16 and 19 items)
   * - Pins against revision A, final layouts
     -
     - PASS
   * - Top's final DEF against release 1.0's
     - SAME_LAYOUT PASS
     - SAME_LAYOUT PASS

Hand-off views
--------------

``make handoff-1.1`` (``make handoff``) collects the 1.1 views of each level into
``build/handoff/LEVEL_1.1/``: ``crew_core_1.1``, ``crewkerne_1.1``, ``crewkerne_b_core_1.1`` and
``crewkerne_b_1.1``, each with the level's GDS, LEF, netlist, Liberty at three corners, sign-off's
SPEF at each corner, the plain constraints of each mode and corner and a ``SHA256SUMS`` file, and
``metal_density_1.1.csv``. Its first pass stopped at revision B's top, whose constraints rule got
its partition folder with a leading space; commit ``7dffbd8`` strips it and the target ran again.

Whole scan chains
-----------------

This release's checks judged each level's own chain segments. Measured afterwards on the final
netlists of its layouts, rebuilt to their digests in the repository's build, by the scan shift
simulation (``make measure-whole-chains``), the whole chains from ``scan_in[k]`` through the top's
segment and chain k of each partition to ``scan_out[k]`` are 1,739, 1,739, 1,739, 1,736, 1,736, 1,736, 1,736 and 1,735 flops in both
revisions, four flops apart, where release 1.4 judges one. Every chain shifted without a wrong
bit. Release 1.1's tops are release 1.0's. The release is not rebuilt for this.

What stays open
---------------

Revision B's partition keeps +0.011 ns of setup after the ECO, 8 ps less than release 1.0's,
on a path that the router moved beside the new wires. Revision B's top still routes globally 440
tracks over the adjusted capacity before detailed routing clears them (release 1.0's layout,
unchanged). Sign-off's DRC ran without the kit's extra rules and density; the block has no fill.
The starts of ``test=irq_wfi`` were searched before each start held the resets while it is set up,
and the earlier flip was not run again at them after that change. It was later, at commit
``e511fd7``: it still fails at both starts, and at the same six starts in 1 to 400
(``bench_wake_reset.rst``).
