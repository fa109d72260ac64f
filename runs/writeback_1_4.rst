Release 1.4: a corrected instruction word no longer corrected twice around its write-back
=========================================================================================

An instruction word that fetch read again before its corrected write-back was corrected, written
back and counted a second time whenever decode had moved on to a later corrected word. ``crew_fetch``
of ``rtl_1_4/`` now never treats such a copy as a new error, the bench has a test that fails before
the mend and passes after it on both tops, and all seven levels of release 1.4 are laid out again
from the mended RTL (run ``work20-1``) and signed off again.

The fault
---------

Two damaged words of one core, B and the word A right behind it, run A, B, A: A's branch goes back
into B, and B falls through into A. A is corrected and waits in the write-back register when B is
corrected, so the corrected register holds B when fetch reads A again. In the committed design that
copy of A, read before A's write-back, no longer matched decode's corrected word, so it was corrected
again, stalled, written back again and counted again: three ``mon_corrected`` pulses for two words.
The copy comes from two places. A capture while A waits for its write-back, or in the cycle of a
write-back that takes a fetch cycle, holds the read made before the write. And when that forced
write takes a cycle in which the word on the outputs is A itself, fetch captured A's second half in
the next cycle from the same outputs, after both registers had let A go.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Cause
     - Mend
   * - A copy captured while its corrected word waits in the corrected or the write-back register
       held the earlier read, and was corrected again once decode matched a later word.
     - The raw register takes the corrected copy at capture and marks it clean (``raw_clean``), so
       its syndrome is not looked at again.
   * - A copy captured in the cycle in which its word enters the corrected register held the damaged
       read and relied on decode's match while it stayed in the raw register.
     - It is replaced by the corrected copy in the next cycle and marked clean.
   * - A write-back that took a fetch cycle in which the word on the outputs was the one written let
       fetch capture that word's other half in the next cycle from the outputs, which still held the
       read before the write.
     - Such a write is followed by a read of the same address, as every write that takes a fetch
       cycle already was. A free cycle of that kind was never taken, as before.

The first try, laid out by run ``work20-0``, had only the first two rows. The new bench test still counted three
corrections where the branch entered B's first instruction, and a probe in a copy of ``crew_fetch``
showed A's second half captured from the stale outputs in the cycle after A's forced write-back; the
third row mends that, and run ``work20-1`` laid out the result.

The bench
---------

``test=faults`` runs the new program ``fix_behind`` after ``loop_fix`` (``tb/README.rst``, row
``test=faults``). It holds pairs of words, B at 16 and A at 17, whose branch goes back to B's first
instruction, B at 32 and A at 33, whose branch goes to B's second, and, from commit ``6ffd924`` (section
Sign-off), B at 48 and A at 49, placed as the second pair and run A, B, A, B, A. Each round damages one
pair by a check bit of each core's own and requires two corrections on ``mon_corrected`` and in
``CORRECTED`` per core, the right sums, no replay and no rollback, and the pair's time against its
clean time. On the RTL of commit ``8b9a809`` every core counts three in the first two rounds, on both tops:

.. code-block:: text

   BENCH FAIL a correctable fetched word is counted once, when its corrected word is written back (Crewkerne interface, Ports): core 0: mon_corrected 3 and CORRECTED 3 for words 16 and 17 damaged once each and run A, B, A, 2 expected

With the mended ``crew_fetch`` both tops pass, every core counting two:

.. code-block:: text

   fix_behind: core 0 timed the pairs at 14 and 10 cycles, 2 corrections
   fix_behind: core 0 timed the pairs at 11 and 13 cycles, 2 corrections

The run is the first that reaches a write-back that takes a fetch cycle: a probe in a copy of the
mended ``crew_fetch`` saw words 17 and 33 written back in a fetch cycle on both tops, and no other
such write-back. No run needs the second row of the mend. With the replacement taken out of a copy
of the mended unit, the three-core top's runs other than ``test=reset_random`` still pass. It
matters only where an instruction stays in ID until after its word's write-back, and of the hold
terms that a reading of ``crew_core`` found (operand hazards, a store behind a store, the undo log,
the divider), none holds it that long, so it stands as a guard that no run reaches.

Layout
------

Run ``work20-1`` laid out all seven levels from commit ``8fe58ce`` in 25 minutes, the three-core
levels at 8 threads beside the derivative's (partition 4 threads, tops 3). The mend adds 586 cells to
the partition (34,830 logic cells by sign-off's count, against 34,244). The flow's margin repair
before fill found the three-core revision A partition 10 ps short by sign-off's extraction and
repaired it, and left the other two partitions alone. The global router's final congestion reports list the
gcells below as over capacity (none at the derivative's tops, whose routes wrote no report). Detailed
routing left no violation at any level.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Gcells over capacity, ``work19-0``
     - Gcells over capacity, ``work20-1``
   * - ``crew_core_1_4``
     - 272
     - 84
   * - ``crewkerne_b_core_1_4``
     - 167
     - 60
   * - ``crew_core_2c``
     - 113
     - 73
   * - ``crewkerne_1_4``
     - 0
     - 1
   * - ``crewkerne_b_1_4``
     - 81
     - 112
   * - ``crewkerne_2c``
     - 1
     - 0
   * - ``crewkerne_2c_b``
     - 0
     - 0

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it did
   * - ``work20-0``
     - ``make release-1.4-layouts`` from the first try of the mend (the first two rows), 23 minutes;
       superseded, since the bench test still failed on it
   * - ``work20-1``
     - ``make release-1.4-layouts`` from commit ``8fe58ce``; the seven final DEFs are the digests of
       ``runs/layout_digests.txt``
   * - ``work20-2``
     - sign-off with ``--record`` of ``crew_core_1_4``, ``crewkerne_b_core_1_4`` and
       ``crew_core_2c``, side by side at 5 threads each, 75 minutes, with the bench of commit
       ``63b6186``
   * - ``work20-3``
     - sign-off with ``--record`` of the four tops, side by side at 3 and 5 threads, with the same
       bench
   * - ``checks20-1``
     - ``make equiv-1.4``, ``make check-reset-crossing-1.4``, ``make check-release-1.4c``, ``make
       check-release-1.4``, ``make check-rail-current-1.4``, ``make handoff-1.4c`` and ``make
       handoff-1.4`` on those outputs
   * - ``ci20-1``
     - CI's bench part for releases 1.3, 1.1 and 1.0 with the current bench

Sign-off
--------

All seven levels give SIGNOFF PASS with ``--record`` (runs ``work20-2`` and ``work20-3``), each with
the whole bench, ``fix_behind`` included:

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 14 40

   * - Level
     - Setup, ns
     - Hold, ns
     - IR drop, worse rail
     - Worst setup path
   * - ``crew_core_1_4``
     - +0.025
     - +0.139
     - 0.093%
     - ``u_lsu.word_data[50]`` to the data check memory's ``A_DIN[3]``
   * - ``crewkerne_b_core_1_4``
     - +0.028
     - +0.143
     - 0.100%
     - ``u_fetch.raw_pc[5]`` to the checkpoint memory's ``A_DIN[62]``
   * - ``crew_core_2c``
     - +0.057
     - +0.136
     - 0.403%
     - ``u_fetch.fix_address[6]`` to ``ex_parity_error``
   * - ``crewkerne_1_4``
     - +0.354
     - +0.095
     - 0.242%
     - ``ahb_hready`` to ``g_port[0].u_local.bus_rdata[11]``
   * - ``crewkerne_b_1_4``
     - +0.642
     - +0.126
     - 0.241%
     - ``ahb_hready`` to ``u_bus_error.address[30]``
   * - ``crewkerne_2c``
     - +1.233
     - +0.082
     - 0.408%
     - ``stim_ready`` to ``u_stim.stim_data[23]``
   * - ``crewkerne_2c_b``
     - +1.023
     - +0.095
     - 0.317%
     - ``u_resets.u_core_sync.stage[1]`` to a reset input of ``u_core1``

The derivative's partition fell from +0.244 ns (run ``work19-1``) to +0.057 ns, on a fetch path from
``fix_address`` to ``ex_parity_error``, and the three-core partitions stay at +0.025 and +0.028 ns on
paths into the data check and checkpoint memories. The three-core revision A top reaches its latest
register at 2.501 ns flat, against 2.324 ns before and the 3.0 ns allowed.

The three-core tops' first sign-off (run ``work20-3``) failed on mutants at both revisions, 25 of 30
caught against 85%: mutant 15 inverts bit 40 of the write-back register's word where fetch takes it
as the captured copy, in core 0, and ``fix_behind`` took that copy's second instruction only on a
pass whose branch is not taken. The bench's third round (words 48 and 49, commit ``6ffd924``) takes
that branch from the copy, and with the bit inverted in every core ``test=faults`` fails at the
round's first report write:

.. code-block:: text

   FAIL core 0: AHB-Lite write at 80000000 data 0000000b size 2, expected hart 0 ahb_write 80000018 xxxxxxxx 2 (line 8)

Run ``work20-4`` signed both three-core tops off again with it, in folders of their own, and caught
26 of 30 (survivors 3, 10, 12, 20, 94 and 108, as before) and 18 of 20 in the control draw. The
partitions (``work20-2``) and the derivative's tops (``work20-3``) passed with the bench of commit
``63b6186``, before that round, and were not run again. The derivative's tops caught 27 of 30
(survivors 7, 11, 15, 103 and 109) and 18 of 20, and every partition 30 of 30 and 20 of 20. Lines
and branches are 98.97% and 96.93% at every top and 98.78% and 98.63% at every partition.

A first start of run ``work20-4`` in the tops' usual folders emptied them while ``make
check-release-1.4c`` read them. Both were stopped within a minute, the folders' layouts, parasitics
and timing were written again by ``signoff run --only parasitics,slack``, run ``work20-4`` went to
folders of its own, and the check was run again from the start.

Own checks
----------

``make check-release-1.4c`` and ``make check-release-1.4`` pass (run ``checks20-1``), with every item
of both revisions of both blocks:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Check
     - Three cores, A
     - Three cores, B
     - Two cores, A
     - Two cores, B
   * - Flat setup / hold
     - +0.025 / +0.096 ns
     - +0.027 / +0.125 ns
     - +0.056 / +0.053 ns
     - +0.056 / +0.095 ns
   * - Insertion delay, latest register
     - 2.501 ns
     - 2.325 ns
     - 2.297 ns
     - 2.315 ns
   * - ``core_clk`` port registers: mean, off their mean
     - 2.008 ns, 147 ps
     - 1.627 ns, 95 ps
     - 1.709 ns, 203 ps
     - 1.686 ns, 92 ps
   * - Idle standard cells against full load
     - 3.6%
     - 3.8%
     - 5.2%
     - 5.5%
   * - Spare reach, partition / column
     - 126.4 / 160.8 um
     - 136.0 / 157.9 um
     - 132.7 / 176.7 um
     - 132.7 / 137.3 um

Reset X on RTL and netlist, scan shift through every chain, asynchronous reset, the control clock
offset, floorplan and scan balance, revision B's pins and the layout digests pass as well. ``make
equiv-1.4`` proves the derivative's three final netlists equal to the RTL, and the reset-domain
crossing check finds no path in either top's netlist. ``make check-rail-current-1.4`` finds every
item within the kit's 105 C rules, the highest the Metal1 rails at 27.2%, and is not judged at
125 C, as before. The hand-off views of every 1.4 level were written again (``make handoff-1.4c``,
``make handoff-1.4``). CI's bench part for releases 1.3, 1.1 and 1.0 with the current bench gives
open only on the errata that ``signoff/pending`` lists (10, 10 and 9 of 16 items pass, as before;
run ``ci20-1``).

Not run: a closing run from a clean clone, ``--release`` at the seven levels, CI's whole ``make
check`` on these commits, and the partitions' and derivative tops' sign-off with the bench's third
``fix_behind`` round.
