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
     - ``make check-release-1.4c`` and ``make check-release-1.4`` on those outputs

Sign-off
--------

All seven levels give SIGNOFF PASS with ``--record`` in the repository's build (runs ``work17-1`` and
``work17-2``; ``--only`` was not used):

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
     - +0.086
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
     - +1.287
     - +0.087
     - 3,931
     - 0.313%
     - ``u_resets.u_core_sync.stage[1]`` to ``u_core0/rst_n``

Worst hold: ``crewkerne_2c``'s ``mon_replay[0]`` output at the fast corner (+0.066 ns); the partitions'
between ``ex_csr_address`` and ``mem_csr_address`` or at the load port's inputs. The three-core
blocks come to 107,692 cells and the derivative to 72,381. Detailed routing left no violation and
sign-off's DRC and LVS found none at any level. Global-route overflow was not judged in this build.

Mutants at the tops: ``crewkerne_1_4`` caught 26 of 30 and 17 of 20 (survivors 3, 10, 12 and 20, and
94, 98 and 108 in control logic); ``crewkerne_2c`` 28 of 30 and 18 of 20 (survivors 7, 11, 103 and
111). Both meet the bars. Survivors 10 and 7 (``state == CTRL_ROLLBACK`` stuck in ``crew_control``'s
bus request), 98 and 111 (the fetch's new write-back credit and fetch-cycle logic) are new with the
repairs and have no better test yet; 12 and 11 are the AHB-Lite done to core 0 that a proof on release
1.3's master had shown equivalent, which ``make equiv-mutant-11`` still runs on that master.
Both partitions caught every mutant.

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
* The twelve runs take about 36 s on a quiet machine and up to 46 s while other jobs run, against
  the bench's 40 s.
