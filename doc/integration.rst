Integration notes
=================

Crewkerne is delivered as one hard block, the top ``crewkerne`` with its three ``crew_core``
partitions, in two outlines (revision A, and revision B, which is narrower). These notes give what
you need to place, clock, reset, power and test it. The ports themselves are described in
Crewkerne interface, and the design in the Crewkerne specification.

Views
-----

``make signoff`` builds release 1.4 (releases 1.0 to 1.3 again, then every 1.4 level) and collects
the views of each 1.4 level into ``build/handoff/LEVEL_1.4/``, with a ``SHA256SUMS`` file: ``make
handoff-1.4c`` writes those of the three-core levels (``crew_core_1.4``, ``crewkerne_1.4``,
``crewkerne_b_core_1.4`` and ``crewkerne_b_1.4``), with the metal density of both revisions in
``build/handoff/metal_density_1.4.csv``, and ``make handoff-1.4`` the two-core derivative's (section
Two-core derivative). ``make signoff-1.3`` with ``make handoff-1.3`` (folders ``LEVEL_1.3``),
``make signoff-1.2`` with ``make handoff-1.2`` (folders ``LEVEL_1.2``),
``make signoff-1.1`` with ``make handoff-1.1`` (folders ``LEVEL_1.1``) and ``make signoff-1.0`` with
``make handoff-1.0`` (folders ``LEVEL``) build and collect the earlier releases from the current
checkout, so each constraint file's header names the current commit. A release itself is named by
the commit that records its closing run, which the README's release table gives (release 1.3 is
commit ``8334ded``), and you get its files with ``git checkout`` of that commit. Release 1.1 changes
the logic inside the partition alone: pins, outlines and the tops' layouts are release 1.0's, and so
are the abstracts, but for the antenna figures of revision A's partition pin ``ckpt_interval[12]``,
whose wire the router moved beside the new cells. Release 1.2 has release 1.1's function, pins and
outlines, and adds spare cells to every level's layout, so the GDS, netlists, parasitics and
constraints are written again. Release 1.3 has release 1.2's function, ports, pins, pin order,
outlines and spare set, and lays every level out again from its lower-power RTL, so every view is
new. Revision B's 1.3 top would take a delay cell in place of the buffer on any AXI4-Lite or
AHB-Lite output whose hold in shift mode read under 0.050 ns; on the released layout none did.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``crewkerne.gds``
     - final layout with the partitions' and SRAMs' layouts merged
   * - ``crewkerne.lef``
     - abstract: outline, pins and blockages. Metal1 to Metal5 are blocked over the whole block,
       and TopMetal1 carries only the supply straps.
   * - ``crewkerne_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models at the three corners, counted from the ``core_clk`` pin. They are written
       from the routed top with the partitions' own timing models inside, so they are estimates.
   * - ``crewkerne.v``
     - final netlist, with the partitions as instances of ``crew_core``
   * - ``slow_1p08V_125C.spef``, ``typ_1p20V_25C.spef``, ``fast_1p32V_m40C.spef``
     - parasitics of the final layout as sign-off extracted them (maximum RC at the slow corner,
       minimum at the fast one)
   * - ``crewkerne_func_slow.sdc``, ``crewkerne_func_typ.sdc``, ``crewkerne_func_fast.sdc``,
       and ``crewkerne_shift_*.sdc`` alike
     - the block's constraints in the functional and scan shift modes, one file for each corner,
       described below

Each 1.2 and 1.3 folder also holds ``spares.txt``, the level's spare map, generated from its final layout
by ``scripts/spare_map.py``: every spare cell with its kind, cell, cluster, centre and orientation,
the count of each kind and its reach, the farthest that any gate of the level lies from the nearest
spare of that kind. A fix in metal finds there the nearest free spare of each kind it needs. Spares
are named ``spare_cNN_KIND_K``, their inputs are tied low to tie cells of their own cluster
(nets ``spare_cNN_loK``) and their outputs are open. To use one, disconnect its inputs from the tie
net, wire them and its output, and clear its ``dont_touch``. A spare flop stands outside the scan
chains with its clock, scan and reset pins tied low: a fix that uses one must stitch it into the
nearest chain in metal, or the chain test will miss it. The Crewkerne specification (section Release
1.2) gives the kinds, counts and reach.

The folder ``crew_core`` holds the same views for the partition. Revision B's folders,
``crewkerne_b`` and ``crewkerne_b_core``, hold its own; its partition is laid out again from the same
netlist in a narrower shape, so its views differ from revision A's partition views.

The block's own constraints count each port budget from the mean clock arrival at its registers,
which a helper of the sign-off tool finds on the layout. The hand-off constraints hold those
arrivals as numbers instead, so they need nothing but your timer. ``make handoff`` writes them with
``scripts/handoff_sdc.tcl`` from the sign-off run's final netlist and parasitics, one file for each
mode and corner, because the tree's arrival changes with the corner. In revision A of run
``signoff-3``, ``core_clk`` reaches its reference register 1.84 ns (early) to 2.04 ns (late) after
the clock pin at the slow corner, 1.16 to 1.28 ns at the typical one and 0.78 to 0.86 ns at the fast
one.

Every statement in the files is a plain SDC command. Clocks, ports and pins are named by
``get_clocks``, ``get_ports`` and ``get_pins`` of literal names without wildcards, and every value is
a number. The files hold no variables, no control flow and no command or option that belongs to one
timer. Where the block's own constraints take all inputs but the clock and test pins, the file lists
those ports by name. Long lists go on over several lines, each ending in a backslash.

Each file begins with the layout that it was written from (level, revision, the sign-off run's
folder as the repository names it, such as ``build/signoff/crewkerne``, and the commit of the
checkout that make built from) and the early
and late arrival of each clock at the register nearest its mean, as the sign-off tool's helper picks
it in the open timer. An input's maximum delay is its budget plus the late arrival, and its minimum
delay adds the early arrival. An output's maximum and minimum delays subtract the late and the early
arrival from the budget. The control clock counts from its own source pin (the test clock mux after
the divider), where the timer starts the generated clock, so its arrivals exclude the latency up to
that pin. Read each file with the netlist and parasitics of the same corner. It sets every clock
propagated. The numbers belong to one layout, so take the constraints together with the layout that
they name.

``make handoff`` checks every file against the block's own constraints on the same final netlist
and parasitics, in two sessions of the open timer. The first session reads the block's constraints
as sign-off does, with the helper picking each clock's reference register, and measures again the
arrival of each clock that the file's header states, at the pin that the header names. The second
reads the file alone, with any ``source`` refused, and the check holds it to these rules:

* The header names a commit, and every statement is an SDC constraint command with SDC's own
  options, numbers and object queries of literal names, so a variable, an ``if`` block,
  ``delete_from_list``, ``all_inputs`` or a wildcard fails the file.
* Every statement other than a port delay has its match among the block's constraints, and every
  one of those among the file's. This covers clocks and their waveforms, uncertainty, latency,
  propagated clocks, derates, driving cells, loads, case analysis, design rules and every exception
  (false paths, multicycle paths, maximum and minimum delays, path groups and clock groups). Both
  sides are compared as the timer holds them, written back by ``write_sdc`` one object to a
  statement where the timer keeps them by object, so a statement missing on either side, another
  value or another object list fails.
* Each port delay, with its clock's stated arrival taken out, equals the budget of the block's
  constraints within 1 ps. The late arrival goes with a maximum delay and the early one with a
  minimum delay, and it is subtracted from an input delay and added to an output delay. The header
  must name the register that the helper picks for that clock.
* Each stated arrival equals the measured one within 1 ps.
* As a cross-check, the worst slack of all paths, of the paths from the inputs and of the paths to
  the outputs, clock by clock, is within 1 ps of the slack with the block's constraints.

The slack tolerance is 1 ps because a correct file differs from the block's constraints only by its
delays' rounding to 0.1 ps, which moves a path's slack by 0.05 ps at most, and a wrong budget is
already found port by port. The cross-check is there for delays whose arithmetic holds but which the
timer applies otherwise than the arrivals assume, such as an early arrival on the maximum side. Such
a fault moves slack by the gap between the early and late arrival, which is over 60 ps even at the
fast corner. A statement that the check cannot parse, a missing file and a missing part of the
timer's reports fail the check. ``make handoff-sdc`` writes and checks the constraint files alone,
from the sign-off folders of a finished build. ``make check-handoff-sdc-LEVEL`` checks the files of
one folder of releases 1.0 to 1.2 and ``make release-1.4-check-handoff-sdc-LEVEL`` one of the
derivative, with the sessions' logs in ``HANDOFF_WORK``.

All 18 files of release 1.4 pass the check (run ``hsdc-1``), and so do all 24 of release 1.3 as
delivered (run ``hsdc-2``). In both, every budget agrees to 0.001 ps, and every stated arrival and
every slack to 0.05 ps. The check fails on copies of a 1.4 file in which one bit of
``stim_data`` has a budget 0.1 ns short, a stated arrival is 0.1 ns off, or one exception is left
out (Hand-off constraint check, statement by statement).

The files that run ``signoff-3`` (commit 2d66e5f) first delivered held the resolved numbers but
still some Tcl of the block's own constraints, and failed the rule on plain SDC: 35 statements in
each functional file of the top and 8 in each shift file. ``make handoff-sdc`` wrote all 24 files
again from that run's sign-off folders. Their delays and clock arrivals are the same as before in
every file, and all 24 passed the check as it then stood (plain SDC, the same delays on every port,
and slack), with at most 0.05 ps between the helper's slack and the file's in 168 comparisons. The
table gives the worst port slack of the top in functional mode from that check. Sign-off's own
session picks its reference registers from its own delays, a few picoseconds apart from the open
timer's, so its port slack can differ from these figures by a few picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Corner
     - Setup, helper (ns)
     - Setup, file (ns)
     - Hold, helper (ns)
     - Hold, file (ns)
   * - ``crewkerne`` A
     - slow
     - 0.5955
     - 0.5955
     - 0.3354
     - 0.3354
   * - ``crewkerne`` A
     - fast
     - 2.5138
     - 2.5139
     - 0.1138
     - 0.1138
   * - ``crewkerne`` B
     - slow
     - 0.3772
     - 0.3772
     - 0.4373
     - 0.4373
   * - ``crewkerne`` B
     - fast
     - 2.4470
     - 2.4471
     - 0.1680
     - 0.1681


Clocks and ``ctl_phase``
------------------------

Drive ``core_clk`` at 127.5 MHz and ``wake_clk`` at 32.768 kHz. The AXI4-Lite slave runs on a clock
divided by two inside the block, which the chip never sees. Launch and capture AXI4-Lite signals on
the control edges of ``core_clk``: the rising edges that end a cycle in which ``ctl_phase`` is high.
The block's AXI4-Lite budgets count from that edge, with the same clock reference as its other
``core_clk`` ports.

The insertion delay from the ``core_clk`` pin to the block's registers and SRAMs is at most 3.0 ns at
the slow corner. The flat check measures 2.322 ns (revision A) and 2.365 ns (revision B) to the latest
register of release 1.3 (run ``signoff-7``); the mean at its port registers, which is where the port
budgets count from, was not recorded. On release 1.4's working build (run ``checks20-1``) it
measures 2.501 ns to the latest register and 2.008 ns to the mean of the ``core_clk`` port registers
for the three-core revision A and 2.325 / 1.627 ns for revision B, and 2.297 / 1.709 ns and
2.315 / 1.686 ns for the derivative's revisions A and B; these layouts are not released. Balance the chip's clock to the block's pin with the mean of the layout that you place. In
shift mode
``core_clk`` carries the 25 MHz scan clock, and ``wake_clk`` and the control clock are replaced by it
inside the block.

Resets
------

Hold ``core_rst_n`` and ``ctl_rst_n`` low together, with ``core_clk`` running, for at least the core
reset's minimum length. That is the only way to reset the clock divider, and either reset alone later
leaves the control clock running. Release ``wake_rst_n`` in any order. Take the phase of the control
edges from ``ctl_phase`` after the release, not from a count of cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 8 ``core_clk`` periods (62.7 ns)
     - the three cores and the core side of the uncore
   * - ``ctl_rst_n``
     - 4 ``core_clk`` periods (31.4 ns)
     - the AXI4-Lite slave and its registers
   * - ``wake_rst_n``
     - 2 ``wake_clk`` periods (61.0 us)
     - the wake timer

What each reset does alone is given in the Crewkerne specification, section Resets. No port accepts
a transfer while the logic behind it is in reset.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in functional use. For scan, set ``test_mode`` high, which opens
every clock gate, takes every reset straight from its pin and replaces the internal clocks by
``core_clk``, and shift with ``scan_en`` high at up to 25 MHz. There are eight chains, from
``scan_in[k]`` to ``scan_out[k]``, each through the uncore's segment ``k`` and then chain ``k`` of
``u_core0``, ``u_core1`` and ``u_core2``. Revision A's chains hold 1,735 to 1,739 flops each (the
project's scan shift simulation on the final netlists). The scan ports have budgets of 10 ns of the
40 ns scan period.

Clock gates
-----------

Every clock gate in the block is the kit's integrated gate with a test enable, ``sg13g2_slgcp_1``.
Each partition holds 519 of them (its root gate, the gates of the RTL and the gates that synthesis
infers for groups of 4 to 8 registers), and each top 25 of its own. The cell latches its enable
(``GATE``) while the clock is low and passes the clock while the latched value is high. Its second
enable (``SCE``) is joined to ``test_mode`` at every gate, so shift mode opens every gate with no
logic in front of the latch.

The kit's Liberty marks both of its integrated gates, ``sg13g2_lgcp_1`` and ``sg13g2_slgcp_1``,
``dont_use``, and the IHP SG13G2 platform of the OpenROAD flow scripts lists both among the cells
not to use. Synthesis warns about them. The block uses ``sg13g2_slgcp_1`` all the same, because
the specification asks for clock gating throughout and for full scan (Crewkerne specification,
sections Modes and Clocking and idle power), and no other cell of the kit gates a clock without
glitches, opens for test and has its enable check characterised by the kit. The gate without a test
enable is on the same list and would need an OR gate in front of every enable. A gate built from a
library latch and an AND gate takes two or three cells in place of one, and its enable is then timed
as a gating check that the timer infers on the AND gate rather than from the kit's tables.

Neither the kit nor the flow states a reason for the listing, and none could be shown from their
files. The platform's comment above the list ("to ease congestion") is the one that the flow's
other platforms carry, and the flow's description of ``DONT_USE_CELLS`` says only that the list
eases pin access in detailed routing. The flow's own clock-gate mapping for this platform places
``sg13g2_lgcp_1``, which is on the same list. In the Liberty at the slow and fast corners the cell
has a clock-to-output arc, a minimum pulse width on the clock, and setup and hold arcs on both
enables against the rising clock edge, with no arc missing or out of line, and its function matches
the kit's transistor netlist. Its load limit of 0.3 pF is that of the other single-drive cells, and
its abstract is the same in the kit and in the platform. The kit's release notes name the cell only
where revision 0.1.2 took Metal2 out of its layout. The layouts that contain it pass the kit's DRC
and LVS at all four levels of run ``signoff-6``. The kit's PDF datasheets were not searched.

Using a listed cell costs and risks the following:

- The cell has one drive strength, and a tool that honours the listing will neither size it nor
  place a new one. Each inferred gate therefore clocks at most 8 registers, which keeps it within the
  fanout limit of 8, and each root gate drives its partition's tree through buffers.
- If you run your own synthesis or ECO tool on the hand-off netlists, expect it to warn at these
  cells, and keep them as they are.
- With no stated reason, a later release of the kit may change or withdraw the cell, as revision
  0.1.3 declared the scan flop ``sg13g2_sdfbbp_1`` obsolete. Check the cell's Liberty and layout
  again before you move the block to another kit release.

Sign-off times the enable of every gate as the cell's own setup and hold against the rising clock
edge, in both modes and at every corner. Its path reports hold only the five worst paths of each
group, none of which ends at a gate, and the sign-off command has no setting that reports a chosen
endpoint. The paths below were therefore timed in a separate OpenSTA session (in OpenROAD), not by
sign-off, on the final layout, parasitics and Liberty views of revision A's partition from run
``signoff-6``, with the partition's functional constraints. They end at the enable of the root gate,
which the flop ``u_wake.sleeping`` drives through one inverter. The gate's clock pin takes the
partition's ``clk`` pin directly, ahead of the tree that clocks the flop. Each slack equals, to
0.1 ps, the slack that run ``signoff-6`` recorded for this endpoint.

.. list-table:: Root gate enable of revision A's partition, ``func`` mode (OpenSTA session on run
   ``signoff-6``'s layout)
   :header-rows: 1
   :widths: 10 9 27 30 8 8 8

   * - Corner
     - Check
     - Start point
     - End point
     - Required (ns)
     - Arrival (ns)
     - Slack (ns)
   * - slow
     - setup
     - ``u_wake.sleeping$_DFF_PN0_``
     - ``u_wake.u_root_gate.u_cell/GATE``
     - 7.3686
     - 2.7791
     - 4.5895
   * - slow
     - hold
     - ``u_wake.sleeping$_DFF_PN0_``
     - ``u_wake.u_root_gate.u_cell/GATE``
     - -0.0663
     - 2.4092
     - 2.4755
   * - fast
     - setup
     - ``u_wake.sleeping$_DFF_PN0_``
     - ``u_wake.u_root_gate.u_cell/GATE``
     - 7.5304
     - 1.0649
     - 6.4655
   * - fast
     - hold
     - ``u_wake.sleeping$_DFF_PN0_``
     - ``u_wake.u_root_gate.u_cell/GATE``
     - 0.0194
     - 0.9272
     - 0.9078

The required times include the uncertainty (0.235 ns for setup, 0.05 ns for hold) and the cell's
own setup (0.2504 ns slow, 0.0829 ns fast) and hold (-0.1285 ns slow, -0.0365 ns fast).

Over all gates of each level, the worst enable slack that run ``signoff-6`` recorded in ``func`` mode
is given below. Setup is worst at the slow corner and hold at the fast one. The tops' figures cover
their own gates, with the partitions as timing models.

.. list-table:: Worst clock gate enable slack, ``func`` mode (run ``signoff-6``)
   :header-rows: 1
   :widths: 34 14 26 26

   * - Level
     - Gates
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - ``crew_core``, revision A
     - 519
     - 0.635
     - 0.299
   * - ``crew_core``, revision B
     - 519
     - 0.144
     - 0.300
   * - ``crewkerne``, revision A
     - 25
     - 0.902
     - 0.275
   * - ``crewkerne``, revision B
     - 25
     - 0.874
     - 0.359

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival at the block's port
registers, and every port has a minimum delay of 0.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Ports
     - Clock
     - Budget outside the block
   * - ``ahb_*``, ``ctl_phase``
     - ``core_clk``
     - 3.9 ns
   * - ``stim_*``
     - ``core_clk``
     - 2.9 ns
   * - ``irq_*``, ``mon_*``
     - ``core_clk``
     - 3.5 ns
   * - ``axi_*``
     - control edge of ``core_clk``
     - 7.8 ns
   * - ``scan_in``, ``scan_out``
     - ``core_clk`` in shift mode (25 MHz)
     - 10 ns

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF load.

Pins and outlines
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Pins
   * - West
     - ``axi_*``, ``ahb_*``, ``ctl_phase``, and ``core_clk`` near the middle
   * - East
     - ``stim_*``, near the channel between ``u_core0`` and ``u_core1``
   * - South
     - ``irq_src``, ``wake_clk``, ``core_rst_n``, ``ctl_rst_n``, ``wake_rst_n``, ``scan_in``,
       ``scan_out``, ``scan_en``, ``test_mode``
   * - North
     - ``mon_*``

North and south pins lie in the west part of the edge, and none lies in the east twentieth of
revision A's width, so both revisions have them at the same coordinates. The pins of each port,
with their layers and places along the edge, are listed in Pins of the final layouts below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Revision
     - Die (um)
     - Core area (um)
   * - A
     - 2,113.92 x 2,646.00
     - 2,112.00 x 2,638.44
   * - B
     - 2,007.84 x 2,646.00
     - 2,005.92 x 2,638.44

Revision B is revision A without a strip of 106.08 um along the east edge (one twentieth of
revision A's width, rounded up to the 0.48 um site). Its north, south and west pins are where
revision A has them, and its east pins keep their order and their vertical positions on the new east
edge. The origin is the south-west corner in both. Keep the chip's cells out of the block's outline.
The ceded strip of revision B is free for the stimulation sequencer.

Power
-----

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 belongs
to the chip, and the block draws nothing on it. The block is supplied through TopMetal1 straps,
2.2 um wide, that run north to south over the whole height of the core area, one VDD and one VSS
strap in every 75.6 um, over the partitions and the uncore column alike. Connect them from TopMetal2
straps running east to west, with TopVia2 at the crossings.

Release 1.3's abstract does not give every strap as a pin, so its straps are listed here as a
correction. Its VDD and VSS pins are the straps over the uncore column, over their whole length, and
only those pieces of the other straps that cross the two channels between the partitions (y = 774.62
um to 937.72 um and 1,708.28 um to 1,871.38 um in revision A, 797.30 um to 926.38 um and 1,719.62 um
to 1,848.70 um in revision B). Over the partitions the straps are drawn in the GDS but are not pins.
A tool that connects to the abstract's pins alone would therefore feed each partition only at its
channels, while the block's IR-drop figure assumes that TopMetal2 feeds the straps over the whole
area. Place the TopVia2 from the table or from the GDS. Release 1.3's views are not written again,
so its ``crewkerne.lef`` stays as delivered.

The table gives every strap of release 1.3, read from the special nets of each revision's final
layout (the DEF whose digest is the release's) and checked against the delivered GDS (run record
Supply pins of release 1.4, run ``supply14-3``). All straps are 2.2 um wide. The straps over the
partitions end at the core area's south and north edges, and those over the column reach a little
beyond them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 12 42 8 20

   * - Revision
     - Rail
     - Over
     - x of the centre line (um)
     - Straps
     - y (um)
   * - A
     - VDD
     - column
     - 68.28, 143.88, 219.48
     - 3
     - 3.56 to 2,642.44
   * - A
     - VDD
     - partitions
     - 295.08 + 75.6 k, k = 0 to 24 (the last at 2,109.48)
     - 25
     - 3.78 to 2,642.22
   * - A
     - VSS
     - column
     - 30.48, 106.08, 181.68
     - 3
     - 3.15 to 2,642.85
   * - A
     - VSS
     - partitions
     - 257.28 + 75.6 k, k = 0 to 24 (the last at 2,071.68)
     - 25
     - 3.78 to 2,642.22
   * - B
     - VDD
     - column
     - 16.44, 92.04, 167.64
     - 3
     - 3.56 to 2,642.44
   * - B
     - VDD
     - partitions
     - 243.24 + 75.6 k, k = 0 to 23 (the last at 1,982.04)
     - 24
     - 3.78 to 2,642.22
   * - B
     - VSS
     - column
     - 54.24, 129.84
     - 2
     - 3.15 to 2,642.85
   * - B
     - VSS
     - partitions
     - 205.44 + 75.6 k, k = 0 to 23 (the last at 1,944.24)
     - 24
     - 3.78 to 2,642.22

The straps over the partitions lie on the partitions' own TopMetal1 straps, which are the
partitions' supply pins. Revision B's straps keep the pitch but follow its own partitions, which are
laid out again narrower.

The kit requires 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
for more than 50 um, power straps and rings included.

The block's IR-drop figure assumes one VDD and one VSS TopMetal2 strap in every 300 um of height, with
the supply ideal at each crossing. The block takes 3% per rail from those points, 1.5% for the top
and 1.5% for the partitions, and measures well under that (sign-off's ``ir`` check). The chip's
TopMetal2 grid and its feed must hold their own drop on top of the block's 3%.

Metal density
-------------

The block draws no metal fill, and leaves fill on every metal to the chip. The table gives the
density that its final GDS holds, with the partitions merged as in the hand-off GDS, over the whole
block and over the 800 um windows of the window rule, stepped by 400 um. It was measured by
``scripts/metal_density.py`` (``make handoff-density``) on the layouts of run ``signoff-3`` (commit
2d66e5f). The limits are those of the SG13G2 Layout Rules, sections 5.16 (Metal1), 5.17
(Metal2 to Metal5), 5.18 (metal coverage in any window), 5.22 (TopMetal1) and 5.25 (TopMetal2), and
the script reads them from the kit's density deck.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 16 12 16

   * - Layer
     - Global limits
     - Window limits
     - A, global
     - A, windows
     - B, global
     - B, windows
   * - Metal1
     - 35% to 60%
     - 25% to 75%
     - 29.0%
     - 24.6% to 33.3%
     - 29.9%
     - 26.8% to 33.4%
   * - Metal2
     - 35% to 60%
     - 25% to 75%
     - 15.7%
     - 10.5% to 19.9%
     - 16.5%
     - 12.5% to 20.0%
   * - Metal3
     - 35% to 60%
     - 25% to 75%
     - 19.7%
     - 12.3% to 25.9%
     - 20.7%
     - 14.8% to 26.5%
   * - Metal4
     - 35% to 60%
     - 25% to 75%
     - 18.5%
     - 12.3% to 23.8%
     - 19.4%
     - 13.4% to 24.4%
   * - Metal5
     - 35% to 60%
     - 25% to 75%
     - 11.9%
     - 7.8% to 16.8%
     - 12.2%
     - 9.1% to 16.8%
   * - TopMetal1
     - 25% to 70%
     - none
     - 5.8%
     -
     - 5.8%
     -
   * - TopMetal2
     - 25% to 70%
     - none
     - 0
     -
     - 0
     -

Every metal of the block is under its global minimum, and every metal but revision B's Metal1 is
under the window minimum in some windows, so your chip-level fill must run over the block on Metal1
to Metal5 and TopMetal1. TopMetal1 holds only the block's supply straps, two 2.2 um straps in every
75.6 um, which cover about 6% against the 25% minimum, and the block does not fill that layer
itself. TopMetal2 is the chip's. The block's parasitics and timing views were extracted without
fill, so fill over the block adds capacitance that they do not include.

Two-core derivative
-------------------

Release 1.4 adds a two-core derivative of the block: the top ``crewkerne_2c`` with two ``crew_core``
partitions, ``u_core0`` at the south and ``u_core1`` at the north. It is delivered in both outlines
from one netlist, revision A as the level ``crewkerne_2c`` and revision B as ``crewkerne_2c_b``.
Both revisions hold the same partition layout, the level ``crew_core_2c``, so one set of partition
views serves both. Everything above holds for the derivative except what this section gives. Its
ports and registers are described in Crewkerne interface, section Two-core derivative.

Views of the derivative
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes the derivative's views beside the three-core levels', into
``build/handoff/crew_core_2c_1.4/``, ``crewkerne_2c_1.4/`` and ``crewkerne_2c_b_1.4/``, from the final
layouts of the derivative's build and the sign-off runs ``build/signoff/crew_core_2c``,
``build/signoff/crewkerne_2c`` and ``build/signoff/crewkerne_2c_b``. ``make handoff-1.4`` writes them
alone, and ``make handoff-sdc-1.4`` only the constraint files. Each folder holds the files of the
table in section Views, with the spare map and ``SHA256SUMS``. Both tops' files carry the module's
name, so revision B's folder also holds ``crewkerne_2c.gds``, ``crewkerne_2c.lef``,
``crewkerne_2c_func_slow.sdc`` and so on. The partition's files carry ``crew_core``. The metal
density of both revisions goes into ``build/handoff/metal_density_2c_1.4.csv``.

The constraint files are written from the three-core top's constraints, which the derivative's
sign-off reads as well, so the port budgets are the same. Unlike release 1.3's tops, the
derivative's tops take their timing models from sign-off's parasitics of the final layout, as the
partitions do.

Outline and pins
~~~~~~~~~~~~~~~~

The two partitions (1,450.08 um by 1,020.60 um each, unrotated) are stacked on the east side of the
core area with one channel between them, and the uncore fills a column along the west edge. The
figures below were read from the final DEF of each level. They are set by the floorplan (Two-core
tops: floorplan and outline, run ``t4``), except that revision A's partitions have since moved
5.76 um west of the core's east edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item (um)
     - Revision A
     - Revision B
   * - Die
     - 1,737.60 x 2,177.28 (3.783 mm\ :sup:`2`)
     - 1,650.72 x 2,177.28 (3.594 mm\ :sup:`2`)
   * - Core area
     - 1,735.68 x 2,169.72
     - 1,648.80 x 2,169.72
   * - ``u_core0``, lower-left corner
     - (280.80, 3.78)
     - (199.68, 3.78)
   * - ``u_core1``, lower-left corner
     - (280.80, 1,152.90)
     - (199.68, 1,152.90)
   * - Uncore column, core edge to partitions
     - 279.84
     - 198.72
   * - Channel between the partitions
     - 128.52 (y = 1,024.38 to 1,152.90)
     - the same
   * - Partitions to the core's east edge
     - 5.76
     - 0

The pins keep the three-core block's edges and layers, Metal3 on the west and east edges and Metal2
on the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Edge
     - Pins
     - Place
   * - West
     - 220
     - ``axi_*``, ``ahb_*`` and ``ctl_phase`` from y = 779.94 um to 1,152.06 um, and ``core_clk`` at
       y = 1,088.64 um, level with the middle of the channel
   * - East
     - 34
     - ``stim_*`` from y = 1,070.58 um to 1,098.30 um, within the channel
   * - South
     - 30
     - x = 10.08 um to 172.32 um
   * - North
     - 13
     - ``mon_*`` from x = 160.80 um to 172.32 um

Revision B's 263 north, south and west pins lie at revision A's coordinates, and its 34 east pins
keep their order, layer and height on its own east edge, at x = 1,650.72 um. Every north and south
pin lies over the part of the column that revision B keeps. The strip that revision B cedes is
86.88 um wide, one twentieth of revision A's die width rounded up to the 0.48 um site.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

The clocks, resets, modes and port budgets are the three-core block's. ``core_clk`` enters level
with the channel, between the partitions' clock pins, which lie on their west edges at y = 514.08 um
(``u_core0``) and 1,663.20 um (``u_core1``). ``core_rst_n`` clears the two cores and the core side
of the uncore. Scan chain ``k`` runs from ``scan_in[k]`` through the uncore's segment ``k``, then
chain ``k`` of ``u_core0`` and of ``u_core1``, to ``scan_out[k]``.

Power
~~~~~

The grid is the three-core block's, on Metal5 and TopMetal1, and TopMetal2 is left to the chip. The
supply pins are TopMetal1 straps 2.2 um wide, one VDD and one VSS strap in every 75.6 um, which run
over the whole height of the core area. Every strap is a pin of the hand-off abstract over its whole
length, over the partitions as well as over the column. Connect all of them from TopMetal2 straps
running east to west, with TopVia2 at the crossings.

.. list-table::
   :header-rows: 1
   :widths: 22 28 28 22

   * - Straps (x of the centre line, um)
     - Revision A
     - Revision B
     - y (um)
   * - VSS over the column
     - 3.36 + 75.6 k, k = 0 to 3
     - 73.44 and 149.04
     - 3.15 to 2,174.13
   * - VSS over the partitions
     - 305.76 + 75.6 k, k = 0 to 18
     - 224.64 + 75.6 k, k = 0 to 18
     - 3.78 to 2,173.50
   * - VDD over the column
     - 41.16 + 75.6 k, k = 0 to 3
     - 35.64 + 75.6 k, k = 0 to 2
     - 3.56 to 2,173.72
   * - VDD over the partitions
     - 343.56 + 75.6 k, k = 0 to 18
     - 262.44 + 75.6 k, k = 0 to 18
     - 3.78 to 2,173.50
   * - Pins of the abstract
     - 23 VDD and 23 VSS
     - 22 VDD and 21 VSS
     -

The straps over the partitions lie on the partitions' own TopMetal1 straps, which are the
partition's supply pins. In the partition's coordinates these are 19 straps of each rail over its
whole height, VSS at x = 24.96 + 75.6 k um and VDD at x = 62.76 + 75.6 k um.

The abstract that the layout tool writes gives as pins only the straps over the column and the
pieces of the other straps that cross the channel (y = 1,024.10 um to 1,153.18 um), as release 1.3's
abstract does. So ``make handoff-1.4`` writes the hand-off folder's ``crewkerne_2c.lef`` again, with
every TopMetal1 strap of VDD and VSS as a pin over its whole length, taken from the special nets of
the final DEF by ``scripts/supply_pins.py``. It then checks that file against the final GDS with
``scripts/check_supply_pins`` before the digests are written. The check traces the nets of the
TopMetal1 shapes in the GDS down through the via stacks to the Metal1 rails, names them by their
labels, and fails where a strap has no pin of its net, a pin has no strap, their x, width or y
extent differ, a strap does not span the core area, or a line of the abstract or a layer of the GDS
cannot be read. ``make check-supply-pins-1.4`` runs the check alone on both hand-off folders. The
abstract in each top's results folder and the partition's views, from which both tops are laid out,
are not changed. The figures above come from the final DEFs of the working build, and the step and
the check were run on copies of its hand-off folders (run record Supply pins of release 1.4, runs
``supply14-1`` and ``supply14-2``).

The partition's share of the IR-drop limit (1.5%) is judged with the supply ideal where TopMetal2
straps cross its TopMetal1 straps: one VDD row at y = 300, 600 and 900 um and one VSS row at
y = 171.12, 471.12 and 771.12 um in the partition's coordinates. That is one strap of each rail in
every 300 um of height, placed where the partition's south edge lies 300 um from the nearer VDD row,
the least favourable phase of that pitch. So your TopMetal2 grid must cross every TopMetal1 strap
with at least one VDD and one VSS strap in every 300 um of height, at any phase, as for the
three-core block. Inside the partition, each Metal1 rail is joined to every second TopMetal1 strap
of its net by a via stack, where release 1.3's partition joins every strap, so a rail is fed at
least every 151.2 um along its length. With those feeds sign-off measured a worst static drop of
0.281% (3.37 mV) in the partition, against its 1.5% (run ``c2so-2``).

What differs from the three-core block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - ``crewkerne`` (release 1.3)
     - ``crewkerne_2c`` (release 1.4)
   * - Cores
     - three, ``u_core0`` to ``u_core2``
     - two, ``u_core0`` and ``u_core1``
   * - Per-core ``mon_`` outputs
     - three bits each
     - two bits each, bit ``k`` for core ``k`` (``mon_bus_error`` stays one bit)
   * - Signal pins
     - 303, of which 19 on the north edge
     - 297, of which 13 on the north edge
   * - Die, revision A
     - 2,113.92 um x 2,646.00 um (5.593 mm\ :sup:`2`)
     - 1,737.60 um x 2,177.28 um (3.783 mm\ :sup:`2`)
   * - Die, revision B
     - 2,007.84 um x 2,646.00 um (5.313 mm\ :sup:`2`)
     - 1,650.72 um x 2,177.28 um (3.594 mm\ :sup:`2`)
   * - Partition
     - 1,880.64 um x 771.12 um, laid out again for revision B
     - 1,450.08 um x 1,020.60 um, the same layout in both revisions
   * - Channels between partitions
     - two of 162.54 um
     - one of 128.52 um
   * - ``core_clk`` pin
     - west edge, y = 1,323.00 um
     - west edge, y = 1,088.64 um
   * - ``stim_*`` pins
     - east edge, y = 852.18 um to 926.94 um
     - east edge, y = 1,070.58 um to 1,098.30 um

The register map is the three-core block's, and its fields of core 2 act on no core. ``RUN`` bit 2,
``STATUS`` byte 2 and the counters ``REPLAYS_2`` to ``CHECKPOINTS_2`` read 0, and a write to a
counter gets SLVERR. A ``LOAD_HI`` write while ``LOAD_ADDR`` names core 2 is refused with SLVERR and
writes nothing. ``INJ_EXEC`` and ``INJ_ECC`` naming core 2 are held and read back, but no flip is
made. ``ID`` is the same on both tops, and firmware can tell them apart by ``STATUS`` bit 17 after a
core reset, which reads 1 on ``crewkerne`` and 0 on the derivative. Both arbiters serve the two
cores in turn. Crewkerne interface, section Two-core derivative, gives every field and outcome.

Figures not given yet
~~~~~~~~~~~~~~~~~~~~~

All three derivative levels pass sign-off in the repository's working build (runs ``work16-1`` and
``work16-4``), but release 1.4 has had no closing run and no ``--release`` run. So the tops'
timing, insertion delay, port slack, clock arrivals at the port registers, scan chain lengths,
clock gate counts and static IR drop, and the metal density of both revisions, are left out here,
and the views that ``make handoff-1.4`` writes come from layouts that are not released.

What is not signed off
----------------------

Until sign-off passes at every level, the items listed in the project's pending list are open, and
the README says which. The timing models and the top's figures rest on the partitions' abstracts
and timing models, and are estimates in that sense.
