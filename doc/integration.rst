Integration notes
=================

Crewkerne is delivered as one hard block, the top ``crewkerne`` with its three ``crew_core``
partitions, in two outlines (revision A, and revision B, which is narrower). These notes give what
you need to place, clock, reset, power and test it. The ports themselves are described in
Crewkerne interface, and the design in the Crewkerne specification.

Views
-----

``make signoff`` builds every level and then ``make handoff`` collects the views of each into
``build/handoff/LEVEL/``, with a ``SHA256SUMS`` file.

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
   * - ``crewkerne_func.sdc``, ``crewkerne_shift.sdc``
     - the block's constraints in the functional and scan shift modes. They take each port's budget
       from the mean clock arrival at the port registers through the sign-off tool's helper, which
       they source, so read them as the record of the budgets below rather than as chip constraints.

The folder ``crew_core`` holds the same views for the partition. Revision B's folders,
``crewkerne_b`` and ``crewkerne_b_core``, hold its own; its partition is laid out again from the same
netlist in a narrower shape, so its views differ from revision A's partition views.

Clocks and ``ctl_phase``
------------------------

Drive ``core_clk`` at 127.5 MHz and ``wake_clk`` at 32.768 kHz. The AXI4-Lite slave runs on a clock
divided by two inside the block, which the chip never sees. Launch and capture AXI4-Lite signals on
the control edges of ``core_clk``: the rising edges that end a cycle in which ``ctl_phase`` is high.
The block's AXI4-Lite budgets count from that edge, with the same clock reference as its other
``core_clk`` ports.

The insertion delay from the ``core_clk`` pin to the block's registers and SRAMs is at most 3.0 ns at
the slow corner. Revision A measures 2.27 ns to the latest register, and about 2.1 ns to the mean of
the port registers, which is where the port budgets below count from (flat check on run
``route-4``). Balance the chip's clock to the block's pin with that figure. In shift mode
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
to the chip, and the block draws nothing on it. The block's supply pins are TopMetal1 straps, 2.2 um
wide, that run north to south over the whole height of the core area, one VDD and one VSS strap in
every 75.6 um. In revision A the VSS straps are centred at x = 257.28 + 75.6 k um and the VDD straps
at x = 295.08 + 75.6 k um, over the partitions and the uncore column alike. Revision B's straps keep the pitch and follow its
own partitions, which are laid out again narrower, so take their places from its abstract. Connect them from
TopMetal2 straps running east to west, with TopVia2 at the crossings.

The kit requires 5 um between TopMetal2 lines where one is wider than 5 um and they run side by side
for more than 50 um, power straps and rings included.

The block's IR-drop figure assumes one VDD and one VSS TopMetal2 strap in every 300 um of height, with
the supply ideal at each crossing. The block takes 3% per rail from those points, 1.5% for the top
and 1.5% for the partitions, and measures well under that (sign-off's ``ir`` check). The chip's
TopMetal2 grid and its feed must hold their own drop on top of the block's 3%.

What is not signed off
----------------------

Until sign-off passes at every level, the items listed in the project's pending list are open, and
the README says which. The timing models and the top's figures rest on the partitions' abstracts
and timing models, and are estimates in that sense.
