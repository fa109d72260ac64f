Release 1.4: working sign-off
=============================

Release 1.4 has not been released. No closing run from a clean clone has been made, and no level
has been run with ``--release``. This record gives the derivative's sign-off and own checks in the
repository's working build, which the next closing run is to repeat from one commit.

The working build was laid out by ``make release-1.4-all`` at commit ``85690e6`` (the partition at
4 threads, the tops at 3), and its three final DEFs equal those of the closure builds of the
partition and tops records byte for byte:

.. list-table::
   :header-rows: 1

   * - Level
     - Final DEF, SHA-256 (first 16 digits)
   * - ``crew_core_2c``
     - ``c04f6ca00a108ac8``
   * - ``crewkerne_2c``
     - ``7352eadc77c0894d``
   * - ``crewkerne_2c_b``
     - ``d3efc276106eb6fc``

The judged placements were added at commit ``099c68f``, which left the final DEFs unchanged.
Sign-off then ran with ``--record`` at commit ``dde45b4``, whose build inputs are those of
``85690e6``: the partition first (run ``work15-1``, CPUs 0 to 7, 8 threads), then both tops side
by side (run ``work15-2``, 7 threads each). ``make equiv-1.4``, ``make check-release-1.4`` (run
``checks15-1``, one CPU) and ``make handoff-1.4`` ran on the same build.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Figure
     - ``crew_core_2c``
     - ``crewkerne_2c``
     - ``crewkerne_2c_b``
   * - Verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks
   * - Setup slack, slow corner
     - +0.194 ns
     - +1.008 ns
     - +1.200 ns
   * - Hold slack
     - +0.140 ns
     - +0.082 ns
     - +0.091 ns
   * - Cells, sign-off's count without buffers and ties
     - 34,205
     - 3,934
     - 3,934
   * - Die
     - 1,450.08 x 1,020.60 um
     - 1,737.60 x 2,177.28 um (3.783 mm\ :sup:`2`)
     - 1,650.72 x 2,177.28 um (3.594 mm\ :sup:`2`)
   * - Cell area
     - 645,783 um\ :sup:`2`
     - 119,780 um\ :sup:`2`
     - 120,350 um\ :sup:`2`
   * - Static IR drop, worse rail (limit 1.5%)
     - 0.281%
     - 0.331%
     - 0.350%
   * - DRC and LVS
     - clean
     - clean, partition judged by its own run
     - clean, partition judged by its own run

The worst paths at the slow corner, as sign-off gives them:

.. code-block:: text

   crew_core_2c    setup +0.194  u_lsu.word_data[44]/Q to u_regfile.registers[22][32]/D
                   hold  +0.336  ld_valid to u_wake.load_request/D (slow; +0.140 is the fast corner's)
   crewkerne_2c    setup +1.008  ahb_hready to u_bus_error.address[9]/D
                   hold  +0.258  u_stim.g_entry[5].value[9]/Q to u_stim.g_entry[1].value[19]/SCD
   crewkerne_2c_b  setup +1.200  u_core0/scan_out[2] to scan_lockup_2_3/D
                   hold  +0.255  u_regs.reply_data[27]/Q to u_axi.axi_rdata[27]/D

Layouts
-------

The pictures are of the closure builds' final layouts, whose DEFs equal the working build's.

.. image:: top_2c_routed_a.png
   :width: 320

*Revision A's top, final: both partitions stacked against the east edge with one channel, the
uncore column along the west edge.*

.. image:: top_2c_routed_b.png
   :width: 300

*Revision B's top, final, 86.88 um narrower.*

.. image:: partition_2c_routed.png
   :width: 480

*The partition, final: the instruction memories in the north row, the data memories in the south
row, the checkpoint island over the data memory.*

Own checks
----------

Run ``checks15-1`` ran every check of both revisions on these sign-off outputs. All passed but the
tops' floorplan checks, which stopped because ``release-1.4-all`` did not yet judge the partition's
placement. With that added (commit ``099c68f``), run ``checks15-2`` ran the whole gate again on one
CPU in 20 minutes, and every check of both revisions passed. Its figures are below.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Check
     - Revision A
     - Revision B
   * - Flat timing, func, slow and fast
     - setup +0.195 and +2.628 ns, hold +0.259 and +0.083 ns
     - setup +0.195 and +2.702 ns, hold +0.244 and +0.063 ns
   * - Flat timing, shift, slow and fast
     - setup +17.137 and +18.722 ns, hold +0.259 and +0.079 ns
     - setup +17.279 and +18.781 ns, hold +0.251 and +0.067 ns
   * - Insertion delay, slow, flat (limit 3.0 ns)
     - 2.230 ns
     - 2.240 ns
   * - Control clock offset, slow, typical, fast
     - +0.030, -0.011, -0.040 ns
     - +0.188, +0.078, +0.004 ns
   * - Power, full load, cells and SRAMs
     - 61.568 mW (cells 38.279 mW)
     - 61.623 mW (cells 38.334 mW)
   * - Idle standard cells against full load (limit 15%)
     - 1.985 mW, 5.2%
     - 2.040 mW, 5.3%
   * - Reset checks, RTL and netlists; asynchronous reset
     - pass
     - pass
   * - Floorplan and scan (partition: 17 items)
     - pass, 23 items: utilisation 60.97%, aspect 1.2501 (core), top segments 132 to 133 flops
     - pass, 21 items: utilisation 64.16%, top segments 132 to 133 flops
   * - Scan shift, every chain
     - pass: partition chains 528 to 529 flops, whole chains 1,188 to 1,191
     - pass, the same lengths
   * - Spare reach
     - partition 145.4 um (bar 150), column 177.9 um (bar 220)
     - column 129.4 um (bar 220)
   * - Revision B's pins against revision A's
     -
     - pass

Whole scan chains, from ``scan_in`` through the uncore's segment and both partitions to
``scan_out``, are 1,188 to 1,191 flops long, against the target of one flop. The top's exact split
gives chains 0 to 2 the longer segments of 133 flops, while the partitions' chains 0 to 3 are also
the longer ones (529 against 528), so the differences add. The scan shift check judged each
level's own segments only, so it passed. At commit ``15a4615`` the 1.4 gate judges the whole chains
too, and fails on these layouts (``chains differ by 3 flops``), while the partition's chains pass
it. The fix, a split of the top's flops that counts the partitions' chain lengths, has not been
made.

The three final netlists are equivalent to the RTL (``make equiv-1.4``), and ``make handoff-1.4``
wrote the three hand-off folders with all 18 constraint files passing their own check.

Open
----

- The closing run from a clean clone, with ``signoff run --release`` at each level after every own
  check has passed.
- The whole scan chains' balance (above).
- The partition's global-route overflow of 22 tracks against the bar of 0, after seven attempts
  (``partition_2c_closure.rst``), and revision B's top 5 tracks on the partition's final views
  (``top_2c_closure.rst``); detailed routing left no violation at any level.
- The mutant 109 that survives at ``crewkerne_2c`` (``bench_2c.rst``).
- The hand-off constraint check compares only which ports carry delays and the worst slack of each
  clock, so a wrong budget on a port outside the worst path passes it.
