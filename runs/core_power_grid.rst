Partition power grid on Metal5 and TopMetal1
============================================

The partition's first grid (route-2) had Metal4 straps every 60.48 um joining the Metal1 rails to
Metal5 straps every 50.4 um, and the Metal5 straps were its supply pins. The Crewkerne specification,
section Power grid, puts the grid on the Metal1 rails, Metal5 and TopMetal1 only, so the grid was
drawn again in run core-1 and kept in core-2.

Design
------

The Metal1 rails rise by stacked vias straight to TopMetal1 straps that run north to south over the
whole partition, SRAMs included. Metal5 straps run east to west only over each SRAM, where they
cross the macro's upright Metal4 pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and join the TopMetal1
straps above. Metal2 to Metal4 carry no supply strap at all, and Metal5 carries none outside the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (one VDD and one VSS)
     - Centre lines
   * - TopMetal1 (supply pins)
     - north to south, 3.56 to 767.56 um
     - 2.2 um
     - 75.6 um
     - VSS at 24.96 + 75.6k um, VDD at 62.76 + 75.6k um, k = 0 to 24
   * - Metal5, over each SRAM only
     - east to west
     - 2.2 um
     - 30.24 um
     - from 7.56 um above the macro's lower edge
   * - Metal1 rails
     - east to west
     - 0.44 um
     - every row
     -

The centre lines count from the partition's south-west corner. The top's TopMetal1 straps must lie
on the same lines, 25 VDD and 25 VSS straps in all. The offset also puts one strap of each net into
the 56 um row channel between the instruction check-bit SRAM and the checkpoint memory (VDD at
1,045.56 um, VSS at 1,083.36 um).

Cause and fix of the cut rails
------------------------------

No pair of straps can cross the 12 um gaps between the SRAMs of a row. On the first try the grid
builder found the rails of 26 rows in those gaps cut off from the rest of their net, and then laid
extra TopMetal1 straps off the pitch along the gaps to join them.

The macro placement script now cuts the rows round the SRAMs itself and drops any row piece under
20 um, so the gaps hold no rows, no cells and no rails. That takes 1,612 sites (about 2,900 um2) out
of the rows. The grid then builds on the pitch alone, and the grid builder's connectivity check
finds both nets whole.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - core-2
   * - Straps on Metal4
     - every 60.48 um over the core
     - none
   * - Supply pins
     - Metal5 straps
     - TopMetal1 straps
   * - Sign-off grid check
     - pass
     - pass, 7 of 7 items
   * - IR drop, worst rail
     - 0.047% (fed over every Metal5 pin shape)
     - 0.081% VSS, 0.059% VDD (fed at 50 points a net)
   * - Global-route resources, Metal4 / Metal5
     - 201,236 / 346,840
     - 204,130 / 353,798
   * - Routed wire on Metal4 / Metal5
     - 404 / 634 mm
     - 418 / 674 mm

The IR drop of core-2 comes from the sign-off run core-2 (``--only
slack,clocks,electrical,grid,ir,placement,routing,antenna``), with the workload's power. Its sources
stand in the sign-off configuration of the partition: the Crewkerne specification, section Power
grid, feeds the block where the chip's TopMetal2 straps, one VDD and one VSS in every 300 um of
height, cross the block's TopMetal1 straps. Where those rows fall over a partition depends on its
place in the top and the chip, so each net is fed at two rows 300 um apart, placed so that one edge
of the partition lies 300 um from the nearer row: VDD at 300 and 600 um, VSS at 171.12 and 471.12
um, on every strap of the net. The worst drop, 0.97 mV on VSS near ``ckpt_interval_q[11]``, is far
inside the partition's share of 1.5%.

What was not checked
--------------------

Current density in the vias and straps is not judged by sign-off and was not measured. The
TopMetal1 straps cover about 6% of the area, under the layer's minimum density of 25% in the
technology LEF. The sign-off DRC runs of core-2 and core-3 passed but did not check density, so that
is unjudged at this level.
The top has not yet been built on this grid, so the joint drop of both levels was not measured.
