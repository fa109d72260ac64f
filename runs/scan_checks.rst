Scan shift and resets after the reset synchroniser change
=========================================================

``crew_resets`` now clears ``u_ctl_sync`` and ``u_start_sync`` from the reset pins while
``test_mode`` is high. Before, their reset nets came from the outputs of other synchronisers, which
are scan flops in shift mode, so every shifted zero cleared them and two top chains lost their data
in the uncore. This record gives the scan shift, four-state reset and shift-mode reset pin checks
on both levels after that change, against the final netlists from before it.

Inputs
------

Both levels were laid out again from the RTL of commit ``6a85c25``, which ``223a540`` leaves
unchanged, into ``build/pd_scan``::

    make crew_core-final crew_core-views crewkerne-final PD_BUILD=$PWD/build/pd_scan \
      PD_CPUS=12-13 PD_THREADS=2

Sign-off's structure group wrote each level's final netlist, and the checks read them through a
folder that links both, given to make as ``CHECK_SIGNOFF``::

    signoff run signoff/LEVEL.toml -D pd=build/pd_scan --only structure -j 2 \
      --out build/signoff/h5_LEVEL
    make check-scan-shift check-reset-x-netlist check-reset-x \
      CHECK_SIGNOFF=$PWD/build/checks_scan/signoff CHECKS_BUILD=$PWD/build/checks_scan \
      CHECK_SIM_THREADS=2

Both structure groups passed (6 of 6 items on the partition, 7 of 7 on the top, with the 40
listed lockup latches). The partition's netlist is the same, byte for byte, as the one of the
earlier sign-off run, because the change lies in the uncore. The "before" figures below come from
the final netlists that sign-off wrote before the change, in ``build/signoff/LEVEL/layout/``, read
by the same scripts at this commit.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Before the change
     - After the change
   * - scan shift, partition
     - eight chains of 528 to 529 flops, no bit wrong
     - the same netlist and result, pass
   * - scan shift, top
     - chains 2 and 5 corrupt 3,457 and 3,498 bits, the other six pass
     - every chain passes, 1,735 to 1,739 flops
   * - reset, RTL
     - not run
     - 0 unknown samples in 9,787 cycles, ID 0x43524B31, STATUS 0x00030303, pass
   * - reset, final netlists
     - not run
     - 0 unknown samples in 9,787 cycles, the same register values, pass
   * - reset pins in shift mode, partition
     - 4,227 pins: 2,746 tied high, 1,481 from ``rst_n``, none from a sequential output
     - the same netlist and result, pass
   * - reset pins in shift mode, top
     - 4 pins reached from a sequential output, fail
     - 1,258 pins: 335 tied high, 923 from ``core_rst_n``, ``ctl_rst_n`` and ``wake_rst_n``, none
       from a sequential output, pass

The scan shift check flushes 8,192 zeros, then shifts each chain's own pseudo-random stream of
8,704 bits at 40 ns, and compares every bit that leaves the chain.

.. list-table::
   :header-rows: 1
   :widths: 10 22 22 22 24

   * - Chain
     - Partition flops
     - Bits compared, wrong
     - Top flops, through all partitions
     - Bits compared, wrong
   * - 0
     - 529
     - 8,175, 0
     - 1,739
     - 6,965, 0
   * - 1
     - 529
     - 8,175, 0
     - 1,739
     - 6,965, 0
   * - 2
     - 529
     - 8,174, 0
     - 1,739
     - 6,964, 0
   * - 3
     - 528
     - 8,176, 0
     - 1,736
     - 6,968, 0
   * - 4
     - 528
     - 8,176, 0
     - 1,736
     - 6,968, 0
   * - 5
     - 528
     - 8,176, 0
     - 1,736
     - 6,968, 0
   * - 6
     - 528
     - 8,175, 0
     - 1,736
     - 6,967, 0
   * - 7
     - 528
     - 8,176, 0
     - 1,735
     - 6,969, 0

Each top chain holds 152 of the top's own flops (151 on chain 7) and one partition chain of each
core, as the stitch log gives them.

Cause of the old failures
-------------------------

In the top netlist from before the change, ``u_resets.u_ctl_sync`` lies on chain 2 and
``u_resets.u_start_sync`` on chain 5, which are the two chains that failed. (The first record of
the own checks named chains 3 and 5 on an older top netlist, whose stitch put ``u_ctl_sync`` on
chain 3.) The reset pin check names the same four flops on that netlist::

    u_resets.u_ctl_sync.stage[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1) on _04087_:
      _08095_/X <- u_resets.u_start_sync.stage[1]$_DFF_PN0_/Q
    u_resets.u_start_sync.stage[0]$_DFF_PN0_/RESET_B (sg13g2_sdfrbpq_1) on u_resets.u_divider_sync.stage[1]:
      u_resets.u_divider_sync.stage[1]$_DFF_PP0_/Q

and the same for both ``stage[1]`` flops. In the new netlist, ``u_ctl_sync`` moved to chain 3 and
``u_start_sync`` stays on chain 5, and both chains shift.

Reset pins in shift mode
------------------------

``scripts/check_async_resets`` reads the kit's Liberty files and the final netlists, the partition
first. It holds ``test_mode`` and ``scan_en`` at 1, carries constants through the combinational
cells, and then follows every output of a flop, latch, clock gate or SRAM forward through each cell
input on which the cell's output still depends. It fails when that reaches a reset or set pin of a
flop or latch, or a partition pin that reaches one inside the partition, and prints the path. It
also fails on an undriven reset pin, a net with two drivers, a cell without a model, a netlist line
that it cannot parse, a missing ``test_mode`` or ``scan_en`` port, and a partition whose
``test_mode`` or ``scan_en`` pin is not held at 1 by the top. It ends with ``ASYNC RESET PASS``
or ``ASYNC RESET FAIL`` and exits 1 on a failure. Both levels take about 7 s.

The rule is in ``scripts/async_reset.mk``. That file is not yet included by ``scripts/checks.mk``,
so ``make check-layout-own`` does not run it. Until it is, you run it with::

    make -f Makefile -f scripts/async_reset.mk check-async-reset CHECK_SIGNOFF=FOLDER

Apart from the netlist from before the change, the check was run on hand-made netlists in
``build/checks_scan/async_reset_tests/``, which are not kept in the repository. It passed a reset
mux with ``test_mode`` on its select and a gate network that ``test_mode`` and ``scan_en`` reduce
to the pin, and a top that drives a partition's reset from its own pin. It failed, as it must, on a
flop reaching a reset pin through an AND gate, through a mux whose ``test_mode`` side is the flop,
through an inverter to ``SET_B`` of ``sg13g2_sdfbbp_1``, through a buffer to a lockup latch's
``RESET_B``, from an SRAM output through a gate, and through an ``assign``, and on an undriven
reset pin, an unknown cell, a netlist without ``test_mode``, a truncated netlist, a top that drives
a partition's ``rst_n`` from a flop, a top that drives a flop's reset from a partition output, and a
top that drives a partition's ``test_mode`` from a data input. One fault of the check's own was
found on reading it over and mended before the runs above: SRAM output bits were not taken as
sequential outputs, and the SRAM case passed without the mend.

Limits and what was not run
---------------------------

- The scan shift check measures each chain's length but does not compare it with the number of
  flops that the netlist puts on that chain, so a chain that skipped flops would still pass. The
  lengths above agree with the stitch log.
- The scan shift check runs at zero delay with every reset held high. It shows the connections and
  the shift through the lockup latches, not shift timing, which sign-off's ``shift`` mode covers.
- The reset pin check judges each cell by itself, so logic that reconverges and cancels a flop's
  output would still be reported. It would fail, never pass, on such a case. Flop outputs are never
  taken as constant. Capture (``test_mode`` high, ``scan_en`` low) is not checked.
- The top's reset pin check relies on the partition netlist given in the same run.
- The four-state reset check was not run on the netlists from before the change, and no check here
  was run on revision B.

Spare flops in the scan check
-----------------------------

Release 1.2 places spare flops (``spare_c<NN>_dff_<k>``, ``sg13g2_sdfrbpq_1``) that stand outside the
chains with their data, scan, clock and reset pins tied low and ``Q`` open. The scan items of
``scripts/check_floorplan`` counted every scan flop off a chain against a bar of 0, and every ``SCE``
pin that ``scan_en`` does not drive, so each spare flop failed two items. The check now counts spare
flops tied off in this way as the item ``scan_spares``, and keeps ``scan_coverage`` and
``scan_enable`` for every other flop, spare flops that an ECO has stitched into a chain included. A
spare flop that is neither tied off nor on a chain fails both ``scan_spares`` and ``scan_coverage``.

The check was first run on release 1.1's final DEFs
(``build/pd/LEVEL/results/ihp-sg13g2/LEVEL/eco1/6_final.def``) and on copies of them with spare
clusters pasted on fill as the spare cells' interface gives them: 12 clusters (252 cells, 12 flops) in
the partition and 4 clusters (84 cells, 4 flops) in the top's west column. The copies are made in the
build folder by a script that is not kept in the repository, and two further copies of the partition
break it: one takes ``u_control.halted$_DFF_PN1_`` off its chain (the next flop's ``SCD`` joins the
net of its own ``SCD``), and one leaves the clock pin of ``spare_c00_dff_0`` open.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Layout
     - Check before the change
     - Check after the change
   * - partition, release 1.1
     - pass
     - pass, 0 spare flops, 4,227 functional flops on chains, lengths 528..529
   * - partition with 12 spare flops
     - FAIL, 12 of 4,239 scan flops on no chain, 12 enables not from ``scan_en``
     - pass, 12 spare flops tied off, lengths 528..529
   * - the same, a functional flop off its chain
     - not run
     - FAIL, ``scan_coverage`` and ``scan_balance``
   * - the same, a spare flop's clock open
     - not run
     - FAIL, ``scan_spares``, ``scan_coverage`` and ``scan_enable``
   * - top, release 1.1, and with 4 spare flops
     - scan items pass on release 1.1
     - scan items pass, 0 and 4 spare flops, lengths 151..152, 24 lockups
   * - revision B's partition, release 1.1
     - not run
     - pass, 0 spare flops, lengths 528..529
   * - partition, release 1.2, revision A and revision B
     - not run
     - pass, 40 spare flops tied off, 4,227 functional flops on chains, lengths 528..529
   * - top, release 1.2, revision A and revision B
     - not run
     - scan items pass, 17 spare flops tied off, 1,215 functional flops on chains, lengths 151..152,
       24 lockups

The partition with a functional flop off its chain::

    scan_spares              12 spare flops tied off, 0 not       off the chains, tied       pass
    scan_coverage            1 of 4227 functional flops on no chain 0                          FAIL
  floorplan:   on no chain: u_control.halted$_DFF_PN1_
    scan_balance             lengths 527..529                     within 1 flop              FAIL
  FLOORPLAN FAIL: 2 of 17 items missed on crew_core

The partition with a spare flop's clock left open::

    scan_spares              11 spare flops tied off, 1 not       off the chains, tied       FAIL
  floorplan:   spare flop neither tied off nor on a chain: spare_c00_dff_0
    scan_coverage            1 of 4228 functional flops on no chain 0                          FAIL
  floorplan:   on no chain: spare_c00_dff_0
    scan_enable              1 enables not from scan_en           0                          FAIL
  FLOORPLAN FAIL: 3 of 17 items missed on crew_core

The release 1.2 partitions are the first ``r12`` final DEFs in the working build
(``build/pd/crew_core/results/ihp-sg13g2/crew_core/r12/6_final.def`` and revision B's
``crewkerne_b/crew_core``), read once they were written, with SHA-256
``42264667be8241b32aa6370bb08dbc00b0ca9035187d1ce9f5e092d26548c804`` and
``2f6738172f7a367a5a1ddd7c5f7a915f24aca799bfd585daf20f22b9df0d4aab``. Each holds 40 spare clusters.
The release 1.2 tops (``r12/6_final.def`` of ``crewkerne`` and ``crewkerne_b``, SHA-256
``2829074b447dd2e462958d9dcc83c10fa6745d549015c171616fd4df144e09f2`` and
``277a3181696745433e2d0ac40d472719a7a177f86d29f1db4e0f6f630dc3c8c1``) hold 17 clusters each and
were checked with their own revision's release 1.2 partition.

The scan shift simulation (``make check-scan-shift``) was run on the release 1.2 netlists of both
revisions (``r12/6_final.v``, written by the layout flow, not by sign-off): each partition alone, and
each top with its partitions, first under release 1.1's top netlist from run ``signoff-4`` and then
under its own release 1.2 top netlist with 17 spare flops. Every chain passes in each run with the
lengths of release 1.1: 528 to 529 flops in the partition and 1,735 to 1,739 at the top, no bit
wrong.

Revision A's top fails the check as a whole on its final DEF, on ``utilisation`` (62.62% in release
1.1 and 63.21% in release 1.2, against 61 +- 1%), as release 1.1 recorded, because the check is
defined on the placed layout. Its scan items pass. Revision B's top reports 66.55% and passes. Each
partition run takes about 34 s on one core.

Not run: the check on revision B's release 1.1 top. The release 1.2 layouts above are the first
ones of the working build, not those of a sign-off run. A spare flop that an ECO stitches into a chain
lengthens that chain by one, so ``scan_balance`` will fail if the chain was already the longer one.
