Integration notes
=================

Crewkerne is delivered as one hard block, the top ``crewkerne`` with its three ``crew_core``
partitions, in two outlines. These notes give what the chip needs to place, clock, reset and power
it. The ports themselves are described in Crewkerne interface.

Clocks and ``ctl_phase``
------------------------

Drive ``core_clk`` at 127.5 MHz and ``wake_clk`` at 32.768 kHz. The AXI4-Lite slave runs on a clock
divided by two inside the block, which the chip never sees. Launch and capture AXI4-Lite signals on
the control edges of ``core_clk``: the rising edges that end a cycle in which ``ctl_phase`` is high.
The block's AXI4-Lite budgets count from that edge, with the same clock reference as its other
``core_clk`` ports. The insertion delay from
the ``core_clk`` port to the block's registers is at most 3.0 ns at the slow corner. In shift mode
``core_clk`` carries the 25 MHz scan clock.

Resets at power-up
------------------

Hold ``core_rst_n`` and ``ctl_rst_n`` low together, with ``core_clk`` running, for at least the core
reset's minimum length. That is the only way to reset the clock divider, and either reset alone later
leaves the control clock running. Release ``wake_rst_n`` in any order. Take the phase of the control
edges from ``ctl_phase`` after the release, not from a count of cycles. Each reset's minimum length
and what it does alone are given in the Crewkerne specification, section Resets.

Pins by edge
------------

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
revision A's width, so that both revisions have them at the same coordinates.

Outlines
--------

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
     - about 2,008.2 x 2,646.00
     - about 2,006.3 x 2,638.44

Revision B is revision A without a strip of 105.70 um along the east edge, with its width snapped to
the 0.48 um site grid. Its north, south and west
pins are where revision A has them, and its east pins keep their order and their vertical positions
on the new east edge. The origin is the south-west corner in both.

Power
-----

The block uses Metal1 to Metal5 for signals and Metal5 and TopMetal1 for its grid. TopMetal2 belongs
to the chip, and the block draws nothing on it. The block's supply pins are TopMetal1 straps that run
north to south over the whole height, one VDD and one VSS strap in every 75.6 um. Connect them from
TopMetal2 straps running east to west, with TopVia2 at the crossings.

The block's IR-drop figure assumes one VDD and one VSS TopMetal2 strap in every 300 um of height, with
the supply ideal at each crossing. The block takes 3% per rail from those points, shared equally
between the top and the partitions. A sparser TopMetal2 grid adds its own drop to that figure.
