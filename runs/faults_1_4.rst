Release 1.4: two faults of the port repairs mended, and every level laid out again
==================================================================================

Two of release 1.4's port repairs brought in faults of their own. Both are mended in
``rtl_1_4/``, each with a bench test that fails on the RTL before the mend and passes after it, and
all seven levels of release 1.4 are laid out again from the mended RTL in one pass (run
``work19-0``). The same pass keeps spare sites free in the three partitions, which brings the
derivative partition's spare reach under its bar.

The faults
----------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Fault
     - Cause
     - Mend
   * - A ``LOAD_HI`` or ``CKPT_INTERVAL`` write whose handshake a control reset cuts still takes
       effect
     - ``crew_axi_slave`` raises its readies in IDLE and took the access on the next control edge in
       WRITE_ACCEPT or READ_ACCEPT without looking at the valids. Since the control reset is asserted
       on control edges, the slave reaches that edge after a host in reset has dropped its valids.
     - Both states go back to IDLE with no effect when the valids are low.
   * - A loop over a correctable instruction word corrects and counts it twice
     - ``crew_fetch`` wrote the corrected word back in a same-word cycle also when the word on the
       outputs was the one being written. The write-back cleared ``fix_valid``, and fetch captured
       the copy read before the write, so the word was corrected, stalled and counted again.
     - Such a slot is not taken (``same_slot``). The write-back waits for the next free cycle.

The bench tests both, on both tops (``tb/README.rst``, rows ``test=resets`` and ``test=faults``).
``test=resets`` lets ``ctl_rst_n`` fall one core cycle after the control edge that raises a ready,
for a ``CKPT_INTERVAL`` write, reads of ``ID`` and ``CKPT_INTERVAL``, and a ``LOAD_HI`` of word 200
of the new program ``load_retry`` into a halted core; the host sends both writes again after the
reset. ``test=faults`` runs the new program ``loop_fix``, three passes over words 8 and 9 with a
check bit and then a data bit's column flipped in word 8. On the RTL of commit ``8e3af02`` both tops
fail (three-core lines shown; the two-core top gives the same):

.. code-block:: text

   BENCH FAIL an access whose valids fall in a control reset before its handshake has no effect and no response (AMBA AXI, reset; Crewkerne interface, Resets at the ports): CKPT_INTERVAL reads 000002c3 after a write of 000002c3 cut before its handshake, 00000107 expected
   BENCH FAIL an access whose valids fall in a control reset before its handshake has no effect and no response (AMBA AXI, reset; Crewkerne interface, Resets at the ports): read of ID cut before its handshake: the slave gave a response in 2 core cycles
   BENCH FAIL an access whose valids fall in a control reset before its handshake has no effect and no response (AMBA AXI, reset; Crewkerne interface, Resets at the ports): LOAD_ADDR reads 000010c9 after a LOAD_HI of word 200 cut before its handshake
   BENCH FAIL a correctable fetched word in a loop is corrected and counted once (Crewkerne interface, Ports): core 0: mon_corrected 2 and CORRECTED 2 for word 8 damaged once and run 3 times, 1 expected

On the mended RTL the twelve runs pass at ``crewkerne_1_4`` and ``crewkerne_2c`` (run
``bench19-1``), and ``load_retry`` shows the word resent after the reset landing at word 200:

.. code-block:: text

   load_retry: core 1, after the cut LOAD_HI: word 200 gives 111
   load_retry: core 1, after the LOAD_HI sent again: word 200 gives 222

The mend in ``crew_fetch`` covered the same-word slot that the fault took. With two corrected words
in flight, a fetch of the older before its write-back still corrected and counted it again. The
next pass mends that case (``runs/writeback_1_4.rst``).

Spare sites
-----------

The last layout of the derivative partition ``crew_core_2c`` left no fill run that holds the spare
flop (16.8 um) within 162.6 um of its logic at the east edge, so no spare plan could bring its spare
reach under 150 um (169.4 um). Each 1.4 partition now keeps spare sites free from the floorplan to
fill (``flow/spare_sites.tcl``, ``flow/spare_sites_free.tcl``, ``flow/spare_sites.mk``). After tap
insertion a hook puts a hard placement blockage of two rows by 48 um at each point of a 130 um
lattice over the core, moved onto the nearest free rows and dropped inside macros, and a hook
before fill takes them out. Fill then covers every site, and the spare plan finds room for a cluster
near every cell. The three-core partitions take the hooks only in release 1.4's variant, so the
layouts of releases 1.0 to 1.3 keep their digests.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Partition
     - Sites
     - Plan, cells to a cluster's flop
     - Spare reach, ``work17-0`` / ``work18-0``
     - Spare reach, ``work19-0``
   * - ``crew_core_1_4``
     - 56
     - 131.5 um (48 clusters)
     - 148.9 um
     - 143.6 um
   * - ``crewkerne_b_core_1_4``
     - 62
     - 124.8 um (40 clusters)
     - 149.1 um
     - 139.3 um
   * - ``crew_core_2c``
     - 61
     - 117.0 um (48 clusters)
     - 169.4 um (misses)
     - 138.2 um

The sites take about 2% of the rows' area while they stand: the placer's utilization of the
three-core revision A partition rose from 67.1% to 68.7% (``3_3_place_gp``). The flow's final global-route congestion report of
the three-core revision A partition rose from 77 to 272 gcells over capacity (revision B's from 123
to 167, the derivative's fell from 131 to 113), and detailed routing again left no violation at any
level.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it did
   * - ``work19-0``
     - ``make release-1.4-layouts`` from commit ``c5daf8b`` in the repository's build: the
       partition's one synthesis, the three-core levels at 8 threads beside the derivative's
       (partition 4 threads, tops 3), 45 minutes; the seven new final DEFs are the digests of
       ``runs/layout_digests.txt``
   * - ``work19-1``
     - sign-off with ``--record`` of ``crew_core_1_4``, ``crewkerne_b_core_1_4`` and
       ``crew_core_2c``, side by side at 5 threads each, about 80 minutes
   * - ``work19-2``
     - sign-off with ``--record`` of the four tops, side by side at 3 to 5 threads
   * - ``checks19-1``
     - ``make check-release-1.4c``, ``make check-release-1.4``, ``make equiv-1.4`` and
       ``make check-reset-crossing-1.4`` on those outputs
   * - ``rail19-1``
     - ``make check-rail-current-1.4`` on the derivative's partition
   * - ``handoff19-1``
     - ``make handoff-1.4c`` and ``make handoff-1.4``
   * - ``bench19-1``
     - ``--only lock,design,bench,coverage,mutants`` at ``crewkerne_1_4`` and ``crewkerne_2c`` and
       ``--only lock,design,coverage,mutants`` at ``crew_core_1_4`` and ``crew_core_2c``, with the
       bench's two new tests

The sign-off runs began before the two bench tests landed (commit ``7406ef0``), so their bench,
coverage and mutants are of the bench before them. Run ``bench19-1`` gives those with the tests: lines
and branches 98.77% and 96.77% at ``crewkerne_1_4`` and 98.77% and 96.65% at ``crewkerne_2c`` (98.53%
and 96.53% and 96.40% without them), the same mutants caught and surviving, every partition mutant
caught, and the twelve runs in 44.4 s and 29.9 s beside other jobs.

Sign-off
--------

All seven levels give SIGNOFF PASS with ``--record`` (runs ``work19-1`` and ``work19-2``):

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
     - +0.137
     - 0.057%
     - ``u_exec_a/wb_product[8]`` to ``u_exec_a/mem_result[31]``
   * - ``crewkerne_b_core_1_4``
     - +0.088
     - +0.142
     - 0.067%
     - ``u_lsu.word_data[56]`` to the data check memory's ``A_DIN[2]``
   * - ``crew_core_2c``
     - +0.244
     - +0.139
     - 0.315%
     - ``u_fetch.raw_pc[10]`` to the checkpoint memory's ``A_DIN[60]``
   * - ``crewkerne_1_4``
     - +0.517
     - +0.081
     - 0.215%
     - ``u_core1/bus_addr[4]`` to ``u_bus_error.address[28]``
   * - ``crewkerne_b_1_4``
     - +0.499
     - +0.118
     - 0.182%
     - ``u_core2/bus_size[1]`` to ``u_stim.g_entry[3].value[17]``
   * - ``crewkerne_2c``
     - +0.806
     - +0.069
     - 0.459%
     - ``ahb_hready`` to ``u_bus_error.address[16]``
   * - ``crewkerne_2c_b``
     - +1.093
     - +0.086
     - 0.317%
     - ``ahb_hready`` to ``u_bus_error.address[6]``

The three-core revision A partition lost 86 ps of setup against its last layout (+0.111 ns), on a
multiply path of execute copy A: the spare sites and the new fetch logic moved its placement, and
the flow's repair to a margin of 20 ps stopped at +0.031 ns by sign-off's extraction before the
spares. The three-core blocks come to 107,826 cells and the derivative to 72,413. Mutants at the
tops: ``crewkerne_1_4`` and ``crewkerne_b_1_4`` caught 26 of 30 and 18 of 20 (survivors 3, 10, 12,
20, 94 and 108, as before), ``crewkerne_2c`` and ``crewkerne_2c_b`` 29 of 30 and 19 of 20 (survivors
11 and 103; sign-off set mutant 7 aside this time), and every partition 30 of 30 and 20 of 20.

Own checks
----------

``make check-release-1.4c`` and ``make check-release-1.4`` pass (run ``checks19-1``), with every
item of both revisions of both blocks:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Check
     - Three cores, A
     - Three cores, B
     - Two cores, A
     - Two cores, B
   * - Flat setup / hold
     - +0.031 / +0.072 ns
     - +0.088 / +0.118 ns
     - +0.243 / +0.069 ns
     - +0.243 / +0.083 ns
   * - Insertion delay, latest register
     - 2.324 ns
     - 2.331 ns
     - 2.312 ns
     - 2.333 ns
   * - ``core_clk`` port registers: mean, off their mean
     - 1.884 ns, 161 ps
     - 1.493 ns, 106 ps
     - 1.604 ns, 104 ps
     - 1.877 ns, 211 ps
   * - Idle standard cells against full load
     - 3.7%
     - 3.7%
     - 4.9%
     - 5.1%
   * - Spare reach, partition / column
     - 143.6 / 169.6 um
     - 139.3 / 209.3 um
     - 138.2 / 156.6 um
     - 138.2 / 149.2 um

Reset X on RTL and netlist, scan shift through every chain, asynchronous reset, the control clock
offset, floorplan and scan balance, revision B's pins and the layout digests pass as well. ``make
equiv-1.4`` proves the derivative's three final netlists equal to the RTL, and the reset-domain
crossing check finds no path in either top's netlist. ``make check-rail-current-1.4`` finds every
item within the kit's 105 C rules, the highest the Metal1 rails at 23.8%, and is not judged at
125 C, as before (run ``rail19-1``). The hand-off views of every 1.4 level were written again and
their constraint files checked against sign-off (run ``handoff19-1``).

Not run: a closing run from a clean clone, ``--release`` at the seven levels, and CI's whole
``make check`` on these commits.
