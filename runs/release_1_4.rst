Release 1.4: working sign-off
=============================

Release 1.4 has not been released. No closing run from a clean clone has been made, and no level
has been run with ``--release``. This record gives the derivative's sign-off and own checks in the
repository's second working build, beside the figures of the first working build where they changed.
Both were built from release 1.3's units. Release 1.4 now carries the repairs of eight port faults
and lays out the three-core levels too, so these layouts no longer stand: ``repairs_1_4.rst`` gives
the layouts and sign-off of the repaired RTL at every level.

The second working build
------------------------

The first working build (runs ``work15-1``, ``work15-2`` and ``checks15-2``) passed sign-off and
every own check of both revisions, with whole scan chains of 1,188 to 1,191 flops. The second
working build carries, at commit ``de08067``:

* the top's split of its ``core_clk`` flops that counts the partition's chains, so that every whole
  chain is 1,189 or 1,190 flops (``top_2c_scan_chains.rst``);
* the bench's new checks of the timer across a wake reset, the fetch of a rewritten word and the
  multiply behind a replayed bus write (``bench_gaps_1_4.rst``);
* every TopMetal1 strap as a supply pin of both tops' hand-off abstracts (``supply_pins_1_4.rst``)
  and the constraint check by statement (``handoff_sdc_check.rst``);
* the rail current check (``rail_current_1_4.rst``), the spare plan that plans again when its
  options change, and ``make signoff`` checking the earlier releases' digests before any sign-off;
* revision B's register roots delayed where the tree leaves ctl_clk late (below).

Runs, in order:

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Run
     - Commit
     - What it did
   * - ``work16-0``
     - ``93470e5``
     - ``make release-1.4-all`` (partition at 4 threads, tops at 3): the partition's routed repair ran
       again on a new extraction and gave the same final DEF; both tops laid out again with the new
       stitching
   * - ``work16-1``
     - ``10c4a3a``
     - sign-off of ``crew_core_2c`` with ``--record``, again because its GDS is written anew with a
       new date: SIGNOFF PASS, 28 checks
   * - ``work16-2``
     - ``3f57300``
     - sign-off of both tops with ``--record``, side by side at 7 threads: SIGNOFF PASS, 30 and 31
       checks
   * - ``checks16-1``
     - ``d133c19``
     - ``make check-release-1.4`` and ``make handoff-1.4``: every check passed but revision B's
       control clock offset, +0.399 ns at the slow corner against the derived 0.262 ns
   * - ``work16-3``
     - ``de08067``
     - revision B laid out again from the tree with its register roots delayed; revision A's
       final DEF came out the same
   * - ``work16-4``
     - ``de08067``
     - sign-off of both tops with ``--record`` again: SIGNOFF PASS, 30 and 31 checks
   * - ``checks16-2``
     - ``de08067``
     - ``make check-release-1.4``, ``make handoff-1.4``, ``make check-rail-current-1.4`` and
       ``make equiv-1.4``

Between ``10c4a3a`` and ``de08067`` only the tops' flow files, records and documents changed, so
the partition's sign-off stands for the final commit.

Revision B's control clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

On the re-stitched revision B, the tree builder left the top's ``core_clk`` registers at a mean of
1.709 ns and ``ctl_clk`` at 2.047 ns after the tree (the flow's estimate at the slow corner), where
the first working build had 1.929 and 2.072 ns. The divider has a root of its own at the clock pin,
so the hook after the tree can delay ``ctl_clk`` but not advance it, and it warned. The flat check
then read +0.399 ns against 0.262 ns. ``flow/crewkerne_2c/post_cts.tcl``, which only revision B
runs, first puts delay cells ahead of the top's register roots (the register root and the channel
root, not the partitions' trunk) until ``ctl_clk`` no longer comes late, and then hands over to the
three-core hook:

.. code-block:: text

   control clock: offset +0.338 ns slow, +0.084 ns fast before the register roots' delay
   control clock: register_root_delay2271 sg13g2_dlygate4sd1_1 ahead of the register roots, offset -0.094 ns slow, -0.098 ns fast
   control clock: control_clock_delay2280 sg13g2_buf_2, offset +0.001 ns slow, -0.058 ns fast

The hold repair after it added 63 buffers, detailed routing left no violation, and revision A,
which does not run the script, kept its final DEF.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS crew_core_2c: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_2c: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS crewkerne_2c_b: 31 passed; not applicable: rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure (first working build in parentheses)
     - ``crew_core_2c`` (``work16-1``)
     - ``crewkerne_2c`` (``work16-4``)
     - ``crewkerne_2c_b`` (``work16-4``)
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow corner
     - +0.194 ns (the same)
     - +1.127 ns (+1.008)
     - +1.082 ns (+1.200)
   * - Hold slack, worst corner and mode
     - +0.140 ns (the same)
     - +0.081 ns (+0.082)
     - +0.046 ns (+0.091)
   * - Cells, sign-off's count without buffers and ties
     - 34,205
     - 3,934; 72,344 over all levels
     - 3,934
   * - Die
     - 1,450.08 x 1,020.60 um
     - 1,737.60 x 2,177.28 um (3.783 mm\ :sup:`2`)
     - 1,650.72 x 2,177.28 um (3.594 mm\ :sup:`2`)
   * - Cell area
     - 645,783 um\ :sup:`2`
     - 118,792 um\ :sup:`2` (119,780)
     - 120,171 um\ :sup:`2` (120,350)
   * - Static IR drop, worse rail (limit 1.5%)
     - 0.281%
     - 0.308% (0.331%)
     - 0.308% (0.350%)
   * - DRC and LVS
     - clean
     - clean, partition judged by its own run
     - clean, partition judged by its own run

The worst paths at each level, as sign-off gives them:

.. code-block:: text

   crew_core_2c    setup +0.194  u_lsu.word_data[44]/Q to u_regfile.registers[22][32]/D (func, slow)
                   hold  +0.140  u_exec_b/mem_sub_sum[123]/Q to u_exec_b/mem_sub_sum[118]/SCD (func, fast)
   crewkerne_2c    setup +1.127  ahb_hready to g_port[1].u_local.bus_rdata[24]/D (func, slow)
                   hold  +0.081  u_stim.g_entry[6].value[31]/Q to u_stim.g_entry[7].value[31]/SCD (func, fast)
   crewkerne_2c_b  setup +1.082  ahb_hready to g_port[0].u_local.bus_rdata[30]/D (func, slow)
                   hold  +0.046  axi_wdata[19] to u_axi.request_data[19]/D (shift, fast)

Revision B's worst setup path in the first working build ran from ``u_core0/scan_out[2]`` to the
lockup latch into the north partition; with the new stitching it is a bus read path.

Layouts and digests
-------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, SHA-256 (first 16 digits)
     - First working build
     - Global route, tracks over (first route / after the repairs)
   * - ``crew_core_2c``
     - ``c04f6ca00a108ac8``
     - the same
     - 30 / 22, unchanged
   * - ``crewkerne_2c``
     - ``b90c48b5d92b6cf8``
     - ``7352eadc77c0894d``
     - 1 / 0 (0 / 0)
   * - ``crewkerne_2c_b``
     - ``a42c64899dff28b1``
     - ``d3efc276106eb6fc``
     - 0 / 4 (1 / 5)

Run ``rebuild-16`` (``make release-1.3-all`` in the same build at commit ``de08067``, with the
records after it) redid every stage of releases 1.0 to 1.3 whose inputs had changed: the spare
plans, which now stamp their options, the routed repairs on a new extraction, revision B's release
1.0 top from its synthesis and release 1.3's top from its macro stage. All sixteen final DEFs equal
their digests, and a ``make release-1.4-all`` after it did nothing:

.. code-block:: text

   layout digests: 16 layouts compared
   LAYOUT_DIGESTS PASS
   layout digests: release 1.4 crew_core_2c: same (c04f6ca00a108ac8, recorded c04f6ca00a108ac8)

``make signoff`` now checks these sixteen right after the rebuild and stops on a mismatch, and the
partition's once the derivative is laid out; the tops' digests join ``runs/layout_digests.txt``
with the closing run.

.. image:: top_2c_routed_a.png
   :width: 320

*Revision A's top, final (run* ``work16-0``\ *): both partitions stacked against the east edge with
one channel, the uncore column along the west edge.*

.. image:: top_2c_routed_b.png
   :width: 300

*Revision B's top, final (run* ``work16-3``\ *), 86.88 um narrower.*

.. image:: partition_2c_routed.png
   :width: 480

*The partition, final, the same layout in both builds: the instruction memories in the north row,
the data memories in the south row, the checkpoint island over the data memory.*

Own checks
----------

Run ``checks16-2`` ran ``make check-release-1.4`` on CPUs 0 to 7 in 21 minutes, beside
``make handoff-1.4`` on CPUs 8 to 14 in 11 minutes, on the sign-off outputs of ``work16-1`` and
``work16-4``. Every check of both revisions passed. In ``checks16-1``, on revision B's first
re-stitched layout, every check had passed but the control clock offset (+0.399 ns at the slow
corner against 0.262 ns), and revision A's figures were the same as below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check (first working build in parentheses)
     - Revision A
     - Revision B
   * - Flat timing, func, slow and fast
     - setup +0.195 and +2.689 ns, hold +0.186 and +0.081 ns (+0.259, +0.083)
     - setup +0.195 and +2.651 ns, hold +0.284 and +0.086 ns (+0.244, +0.063)
   * - Flat timing, shift, slow and fast
     - setup +17.480 and +18.850 ns, hold +0.186 and +0.081 ns
     - setup +17.447 and +18.920 ns, hold +0.264 and +0.049 ns
   * - Insertion delay, slow, flat (limit 3.0 ns)
     - 2.220 ns (2.230)
     - 2.285 ns (2.240)
   * - Control clock offset, slow, typical, fast (derived limit 0.26 to 0.29 ns)
     - +0.134, +0.042, -0.016 ns (+0.030, -0.011, -0.040)
     - +0.125, +0.017, -0.046 ns (+0.188, +0.078, +0.004)
   * - Power, full load, cells and SRAMs
     - 61.605 mW (cells 38.316 mW)
     - 61.664 mW (cells 38.375 mW)
   * - Idle standard cells against full load (limit 15%)
     - 2.022 mW, 5.3% (5.2%)
     - 2.081 mW, 5.4% (5.3%)
   * - Reset checks, RTL and netlists; asynchronous reset
     - pass
     - pass
   * - Floorplan and scan (partition: 17 items, pass)
     - pass, 23 items: utilisation 60.95%, top segments 131 to 134 flops, whole chains 1,189 to
       1,190
     - pass, 21 items: utilisation 64.17%, the same chains
   * - Scan shift through every whole chain
     - pass: 1,189 flops on chains 0 to 3 and 7, 1,190 on 4 to 6, no wrong bit (1,188 to 1,191)
     - pass, the same lengths
   * - Spare reach (bars 150 um partition, 220 um column, 300 um top)
     - partition 145.4 um, column 191.6 um (177.9), top 264.2 um
     - column 159.8 um (129.4), top 252.9 um
   * - Revision B's pins against revision A's
     -
     - pass

Shift hold, which the stitching changes, is positive at both corners in sign-off's timing of each
level (revision A +0.081 ns, revision B +0.046 ns at the fast corner) and in flat timing (+0.081
and +0.049 ns). ``make equiv-1.4`` proved the three final netlists equivalent to the RTL.

The hand-off views of ``checks16-2`` pass their checks: all 18 constraint files against the source
constraints statement by statement, each budget and each stated arrival within 1 ps, and both tops'
abstracts with every TopMetal1 strap as a pin equal to its strap in the GDS (revision A 23 VDD and
23 VSS straps, revision B 22 and 21).

Run ``rail-5`` (``make check-rail-current-1.4`` on these outputs) gave the factors of the record
again (1.92 for the cells, 7.55 for the SRAMs), every item within the kit's 105 C rules (worst: the
Metal1 rail at 0.2231 mA per um, 22%, and the single-cut stacks at 0.0773 mA a cut, 19%), and ended
``RAIL CURRENT NOT JUDGED at 125 C``, since the kit gives no rule there.

Open
----

- The closing run from a clean clone of the final commit, with ``signoff run --release`` at each
  level after every own check has passed.
- The rail current at 125 C, not judged because the kit gives its current rules for 11 years at
  105 C only (``rail_current_1_4.rst``; listed in ``signoff/pending``).
- The partition's global-route overflow of 22 tracks against the bar of 0 after seven attempts
  (``partition_2c_closure.rst``), and revision B's 4 tracks after the repairs; detailed routing
  left no violation at any level.
- Mutant 103 survives at ``crewkerne_2c`` with its proof undecided (``bench_gaps_1_4.rst``).
- Revision B's hold margin in shift mode fell to +0.046 ns at an AXI4-Lite data input, from
  +0.091 ns.
