Release 1.4: eight port faults repaired on every level
=====================================================

Release 1.4 repairs eight faults that releases 1.0 to 1.3 carry, in the units that it copies into
``rtl_1_4/``, and lays out every delivered level again from the repaired RTL: the three-core block's
partitions and tops of both revisions (``crew_core_1_4``, ``crewkerne_1_4``, ``crewkerne_b_core_1_4``,
``crewkerne_b_1_4``) and the two-core derivative's three levels. The RTL of releases 1.0 to 1.3 is
unchanged, and their layouts rebuild to their digests.

The faults and their checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 22 32

   * - Item
     - Fault
     - Units repaired
     - Check that fails before and passes after
   * - 1
     - A core reset in an AHB-Lite write's wait states cleared ``ahb_hwdata``, so the slave took 0
     - ``crew_ahb_master``
     - ``test=resets``: the AHB-Lite slave model's check of the write data through a cut data phase,
       in every run, and program ``cut``
   * - 2
     - After a core reset the master drove NONSEQ while a cut data phase held ``ahb_hready`` low,
       and a second reset withdrew it
     - ``crew_ahb_master``
     - ``test=resets``: the slave model's checks that NONSEQ never turns IDLE with ``ahb_hready`` low
       and that no address phase starts before ``ahb_hready`` is sampled high, and program ``cut``
   * - 3
     - A write of ``mcycle`` trapped
     - ``crew_decode``
     - ``test=isa``, program ``mcycle``
   * - 4
     - A rollback was followed by a checkpoint that no rule calls for
     - ``crew_control``
     - ``test=rollback``, program ``full_log`` (``CHECKPOINTS_0`` 5, and the rollback's cost)
   * - 5
     - The write-back of a corrected instruction word was lost when the next word had an error too
     - ``crew_fetch``
     - ``test=faults``, program ``scrub``
   * - 6
     - An ``INJ_ECC`` write in the cycle of its armed flip lost its arm
     - ``crew_regs``, ``crew_core``
     - ``test=bus``, program ``ecc_race``
   * - 7
     - A ``LOAD_HI`` cut by a core reset was answered SLVERR although its word was written
     - ``crew_regs``, ``crew_load_port``, ``crew_axi_slave``
     - ``test=load``, program ``load_cut``
   * - 8
     - The control reset was asserted at once into flops that feed the core domain, so a write could
       be half made; the divider's and the wake counter's resets likewise
     - ``crew_resets``, ``crew_axi_slave``, ``crew_wake_timer``, both tops
     - ``make check-reset-crossing`` on the top's synthesized netlist

Bench runs, on the RTL only, each with ``--only lock,design,bench``:

* Before: ``crewkerne_1_3``, ``crewkerne_eco1`` and ``crewkerne`` (releases 1.3, 1.1 and 1.0) fail runs
  ``isa``, ``faults``, ``rollback``, ``bus``, ``load`` and ``resets`` on the new lines (release 1.0
  also ``interval``, its old erratum). With ``signoff/pending`` listing them at every level of
  releases 1.0 to 1.3, each ends SIGNOFF PARTIAL with the bench open (runs ``benchfix-1`` and
  ``benchfix-3``).
* After: ``crewkerne_1_4`` and ``crewkerne_2c`` pass all twelve runs with every ``FIGURE`` unchanged
  (run ``benchfix-2``), and so does every 1.4 level in its sign-off below.
* The bench's check of a quiet AXI4-Lite slave starts one ``core_clk`` edge after the slave goes into
  reset by the interface's rule; a copy that demands it one edge sooner fails five times in
  ``test=resets`` on the 1.4 RTL.

The reset-domain crossing check fails on release 1.3's top netlist and on release 1.0's with 398
paths each (the slave's request flops, the divider's ``ctl_edge`` and ``reply`` flops and the wake
counter into core-domain flops and clock-gate enables), and passes on both 1.4 tops' synthesized
netlists with no path (run ``work17-0``; the one excluded sink is the first stage of the
``TIME`` synchroniser).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it did
   * - ``rebuild-17``
     - ``make release-1.3-all PD_THREADS=8`` in an empty build at commit ``2db5448``: releases 1.0 to
       1.3 laid out again in 40 minutes; all 16 final DEFs equal their digests
   * - ``work17-0``
     - the 1.4 layouts in the same build from the repaired RTL: the partition's one synthesis, both
       three-core partitions (8 threads) beside the derivative's partition (4 threads), then the
       three-core tops (8 threads) and the derivative's tops (3 threads); about 40 minutes in all
   * - ``work17-1``
     - sign-off with ``--record`` of ``crew_core_2c``, ``crew_core_1_4`` and ``crewkerne_b_core_1_4``
   * - ``work17-2``
     - sign-off with ``--record`` of ``crewkerne_1_4``, ``crewkerne_b_1_4``, ``crewkerne_2c`` and
       ``crewkerne_2c_b``
   * - ``checks17-1``
     - ``make check-release-1.4c`` and ``make check-release-1.4`` on those outputs, stopped before
       they finished
   * - ``work18-0``
     - revision B's two-core top laid out again from its clock tree (commit ``d760497``, 3 threads,
       5 minutes), and the three-core revision A partition from its spares with 48 clusters
       (commit ``2110a6d``, 8 threads, 4 minutes), with that partition's top through its spare stage
   * - ``work18-1``
     - sign-off with ``--record`` of ``crewkerne_2c_b``, ``crew_core_1_4`` and ``crewkerne_1_4``
   * - ``checks18-1``
     - ``make check-release-1.4c`` and ``make check-release-1.4`` to the end
   * - ``checks18-2``
     - the three-core revision A checks again on the partition with 48 clusters
   * - ``proof18-1``
     - ``make equiv-mutant-11 equiv-mutant-12``, and the same job on a faulty pair outside the
       repository
   * - ``bench18-1``
     - ``--only lock,design,bench`` at ``crewkerne_2c`` and ``crewkerne_1_4`` with program
       ``fetch_fix``, and the bench alone at releases 1.3, 1.1 and 1.0
   * - ``mutants18-1``
     - ``--only lock,design,bench,coverage,mutants`` at ``crewkerne_2c`` and ``crewkerne_1_4``
   * - ``ci18-1``
     - CI's ``check-floorplan``, ``check-routed``, ``check-early`` and ``check-equiv`` on the
       repository's build, and CI's ``make check-flow-1.4`` in a clean clone of ``6db4806`` with an
       empty ``HOME``
   * - ``rail18-1``
     - ``make equiv-1.4`` and ``make check-rail-current-1.4`` on the derivative's layouts
   * - ``handoff18-1``
     - ``make handoff-1.4c``: the four three-core folders and their 24 constraint files, each
       checked against sign-off
   * - ``ci18-2``
     - CI's ``make check`` in a clean clone of ``af703f4`` with an empty ``HOME``: passed (exit 0)
       in 93 minutes, its bench part (the bench, coverage and mutants of the four 1.4 levels and the
       bench of releases 1.3, 1.1 and 1.0) in the first 82

Sign-off
--------

All seven levels give SIGNOFF PASS with ``--record`` in the repository's build (runs ``work17-1`` and
``work17-2``, and ``work18-1`` for the three levels laid out again; ``--only`` was not used):

.. code-block:: text

   SIGNOFF PASS crew_core_1_4: 29 passed; not applicable: rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_b_core_1_4: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS crewkerne_1_4: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crewkerne_b_1_4: 31 passed; not applicable: rebuilt, faults, record
   SIGNOFF PASS crew_core_2c: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   SIGNOFF PASS crewkerne_2c: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS crewkerne_2c_b: 31 passed; not applicable: rebuilt, faults, record

The first sign-off of ``crewkerne_2c`` failed only its crossings: the configuration still listed
release 1.3's control reset synchroniser and lacked the new ones. Commit ``87643fb`` gives release
1.4 its own entries, and the three tops whose runs had begun then were stopped and run again.

.. list-table:: Sign-off figures (slow corner setup; hold the worse of both corners and modes)
   :header-rows: 1
   :widths: 20 12 12 14 12 30

   * - Level
     - Setup, ns
     - Hold, ns
     - Cells (logic)
     - IR drop
     - Worst setup path
   * - ``crew_core_1_4``
     - +0.111
     - +0.142
     - 34,225
     - 0.083%
     - ``u_ckpt.state[2]`` to the checkpoint memory's ``A_DIN[57]``
   * - ``crewkerne_b_core_1_4``
     - +0.353
     - +0.139
     - 34,225
     - 0.072%
     - ``ex_rs2_bypass_b[0]`` to ``u_exec_b/mem_sub_sum[112]``
   * - ``crewkerne_1_4``
     - +0.949
     - +0.085
     - 5,017
     - 0.202%
     - ``ahb_hready`` to ``g_port[0].u_local.bus_rdata[8]``
   * - ``crewkerne_b_1_4``
     - +0.345
     - +0.121
     - 5,017
     - 0.295%
     - ``u_core1/bus_addr[3]`` to ``u_bus_error.address[15]``
   * - ``crew_core_2c``
     - +0.048
     - +0.134
     - 34,225
     - 0.378%
     - the data check-bit macro's ``A_DOUT[0]`` to ``u_lsu.word_check[0]``
   * - ``crewkerne_2c``
     - +0.856
     - +0.066
     - 3,931
     - 0.313%
     - ``u_core1/bus_addr[6]`` to ``u_bus_error.address[9]``
   * - ``crewkerne_2c_b``
     - +1.130
     - +0.090
     - 3,931
     - 0.313%
     - ``stim_ready`` to ``u_stim.stim_data[11]``

Worst hold: ``crewkerne_2c``'s ``mon_replay[0]`` output at the fast corner (+0.066 ns); the partitions'
between ``ex_csr_address`` and ``mem_csr_address`` or at the load port's inputs. The three-core
blocks come to 107,692 cells and the derivative to 72,381. Detailed routing left no violation and
sign-off's DRC and LVS found none at any level. The flow's final global-route congestion reports
leave an overflow of 77 and 123 in the three-core partitions (A, B), 0 and 167 in their tops, 131 in
the derivative's partition and 2 in each derivative top, so every level but the three-core revision A
top went into detailed routing with overflow left, against the bar of none.

Mutants at the tops, in the sign-off runs: ``crewkerne_1_4`` caught 26 of 30 and 17 of 20 (survivors
3, 10, 12 and 20, and 94, 98 and 108 in control logic); ``crewkerne_2c`` 28 of 30 and 18 of 20
(survivors 7, 11, 103 and 111). Four were new with the repairs. Program ``fetch_fix`` in
``test=faults`` now times a corrected word in straight code and counts damaged words that never
commit, and run ``mutants18-1`` with it caught 26 of 30 and 18 of 20 at ``crewkerne_1_4`` (98 caught)
and 28 of 30 and 19 of 20 at ``crewkerne_2c`` (111 caught), with lines and branches at 98.77% and
96.76% and at 98.77% and 96.63%. The mutants' replays fail with:

.. code-block:: text

   BENCH FAIL a correctable fetched word that never commits is neither written back nor counted (Crewkerne specification, Commit and replay): core 2: mon_corrected 3 and CORRECTED 3 for one committed and two uncommitted damaged words, 1 expected
   BENCH FAIL a correctable fetched word costs one stall and its write-back none (Crewkerne specification, Penalties): core 0: the block took 23 cycles with a corrected word and 21 without, 22 and 21 expected

Survivors 10 and 7 (``state == CTRL_ROLLBACK`` stuck in the term that clears ``crew_control``'s bus
request) stay: by a reading of the RTL no rollback can begin while a bus access waits, and no proof was
made. Survivors 12 and 11 (the AHB-Lite done to core 0's port) are proved to change no output on the
1.4 master with three and two cores (run ``proof18-1``), where the earlier proof used release 1.3's
master with two. Both partitions caught every mutant, ``crew_core_2c`` again with the new program
(30 of 30 and 20 of 20).

Own checks
----------

Run ``checks17-1`` was stopped before it finished. Run ``checks18-1`` ran ``make check-release-1.4c``
and ``make check-release-1.4`` to the end and found three misses:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check and level
     - Before
     - Cause
     - After
   * - Flat clock latency, ``crewkerne_2c_b``
     - ``core_clk`` port registers 303 ps about their mean of 2.077 ns, against 300 ps
     - the tree builder left the leaf of four stimulation counters 318 ps early at the tree stage
     - a delay cell on that leaf in revision B's hook after the tree (commit ``d760497``): 149 ps
       about 2.081 ns (``checks18-1``)
   * - Spare reach, ``crew_core_1_4``
     - 151.2 um, a clock buffer to the nearest mux2 spare, against 150 um
     - 40 clusters left little margin: five kinds reached 145 um or more
     - 48 clusters, as the derivative's partition has (commit ``2110a6d``): 148.9 um
   * - Spare reach, ``crew_core_2c``
     - 169.4 um (buf) and 162.7 um (flop), against 150 um
     - the nearest run of fill that holds the 16.8 um spare flop lies 162.6 um from the logic at the
       east edge, x 1,437 to 1,440 um and y 720 to 735 um, so no plan with its flops on fill
       reaches that logic
     - not mended; needs a layout of the partition that keeps room for spares

The plan of the derivative partition already gives ``every cell within 162.7 um of a centre``, and a
trial that moves the least needed centre onto the farthest cell moved one centre and left 162.6 um,
the distance to the nearest flop site, so more clusters or another draw cannot reach the bar on this
layout. The trial was not kept.

.. code-block:: text

   spare map: level: reach 148.9 um, at u_ckpt.header_valid\[1\]$_DFFE_PP_ to nor3 spare_c31_nor3_0 against 150 um, met
   SPARE MAP PASS: 1104 spares of 14 kinds on crew_core
   spare map: ERROR: level: reach 169.4 um over 150 um at u_exec_b/_12774_ (buf)
   SPARE MAP FAIL: 1 fault on crew_core, first: level: reach 169.4 um over 150 um at u_exec_b/_12774_ (buf)
   top_ports_core_clk       249 registers, mean 2.081 ns, 149 ps off 300 ps about the mean      pass

With both mends in place, ``make check-release-1.4c`` passes in full on the new three-core layouts
(run ``checks18-2``), and ``make check-release-1.4`` passes everything but the derivative
partition's spare reach (``checks18-1``):

.. list-table:: Own checks (flat figures over both modes, slow and fast)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Check
     - Three cores, A
     - Three cores, B
     - Two cores, A
     - Two cores, B
   * - Flat setup / hold, ns
     - +0.110 / +0.075
     - +0.344 / +0.108
     - +0.048 / +0.008
     - +0.048 / +0.074
   * - Insertion delay, ns; port registers about their mean, ps
     - 2.287; 88
     - 2.450; 92
     - 2.207; 199
     - 2.226; 149
   * - Control clock offset, worst corner, ns
     - +0.041
     - -0.064
     - -0.054
     - +0.030
   * - Idle standard cells against full load
     - 3.9%
     - 3.7%
     - 5.1%
     - 5.2%
   * - Spare reach, partition / top's column, um
     - 148.9 / 194.5
     - 149.1 / 170.8
     - 169.4 (misses) / 160.4
     - 169.4 (misses) / 147.5
   * - Reset X, scan shift, asynchronous reset, floorplan, pins
     - pass
     - pass
     - pass
     - pass

CI's flow for the derivative (``make check-flow-1.4``, with the partition's views from its placement)
stopped in revision B's hook after the tree. Its tree left ``ctl_clk`` 0.281 ns after ``core_clk``,
so the hook put a second delay cell ahead of the first, whose input it had already marked as not to
be touched. The hook now marks the chain once it is whole; the clean clone of run ``ci18-1`` put in
two cells (offset -0.037 ns slow, -0.029 ns fast) and reached global routing with setup +0.561 ns
and hold +0.102 ns.

Open and weaknesses
-------------------

* Sign-off's timer does not time paths through the clear pins of flops, so the path from the control
  reset's synchroniser through the slave's request flops' clear into ``core_clk`` flops is bounded
  only by the recovery check at those clear pins, which passes, and not timed as a path.
* ``test=rollback`` sees the rollback's cost only as the difference of two runs at the ports and
  allows 8 cycles either way; release 1.3 misses it by 3 cycles. ``test=load`` and ``test=bus`` sweep
  the reset and the second write over fixed windows, and fail rather than pass if a timing change
  moves the critical edge out of them.
* The fetch's write-back register holds one word: a chain of damaged words linked by jumps takes one
  fetch cycle for each write-back forced this way. A bus-access instruction does not credit its
  word's write-back, and a load-port write clears a waiting one, as before.
* A word corrected again while its own write-back waits is written and counted twice (the
  specification's case of a word corrected once more).
* The derivative partition's spare reach misses its bar (section Own checks), so release 1.4 is not
  ready for its closing run.
* No run reaches a write-back that must take a fetch cycle (``scrub_force`` in ``crew_fetch``, a second
  corrected word owing its write-back before a free cycle has written the first), so that case's
  cost and the read after it are not measured.
* With ``fetch_fix`` the twelve runs take 35.4 s at ``crewkerne_2c`` and 43.6 s at ``crewkerne_1_4``
  (run ``bench18-1``, beside other jobs), against the bench's 40 s.
* ``make equiv-1.4`` proved the derivative's three final netlists equal to the RTL on run
  ``work17-0``'s partition and revision A top and on revision B's top of ``work18-0``. The three-core
  levels' final netlists are proved only by sign-off's own equivalence check.
