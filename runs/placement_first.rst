First placement of both levels
==============================

Both levels were placed from the synthesis of commit bd605f5 (``synthesis_first.rst``), through
the flow's placement and its timing repair after placement (stage ``3_6_place_repair_timing``).
Flops were swapped for scan flops and every inferred clock gate had its test enable joined to
``test_mode`` before the power grid was built. The partition was placed first; the top was then
placed against the partition's abstract and timing views, written from the placed partition one
corner a session. Clocks are ideal at this stage, with the 5% derates and the setup uncertainty of
0.235 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``crew_core``
     - ``crewkerne`` (place-2)
   * - Worst setup slack, slow corner
     - +0.380 ns
     - +1.365 ns
   * - Total negative slack
     - 0
     - 0
   * - Worst hold slack, slow / fast
     - +0.054 / +0.058 ns
     - +0.299 / +0.091 ns
   * - Cells placed
     - 38,744
     - 6,739 and 3 partitions
   * - Cell area
     - 595,459 um2
     - 127,561 um2
   * - Utilisation
     - 75.2% (cells and SRAMs)
     - 60.4% (flat: all cells and the 15 SRAMs)
   * - Placement density overflow
     - 0.099
     - 0.094

Scan flops and placement repair grew the partition's cell area by 18% over synthesis (504,760 to
595,459 um2). The top's flat utilisation of 60.4% is within a point of the plan's 61%, so the outline
of 2,112 um by 2,638 um stands.

Worst paths
-----------

The partition's worst setup paths are the SRAM reads and the fetch register into the check-bit
SRAM, as the plan foresaw (about 0.45 ns to spare on the read):

.. code-block:: text

   0.38 core_clk u_fetch.word_data[35]$_DFFE_PP_ -> u_imem_check.u_macro
   0.47 core_clk u_imem_data.u_macro -> u_fetch.word_data[3]$_DFFE_PP_
   0.49 core_clk u_dmem_data.u_macro -> u_lsu.word_data[31]$_DFFE_PP_
   0.55 asynchronous rst_n -> u_csr.exception_pc[5]$_DFFE_PN0P_

The top's worst paths run from a partition's bus port into the bus-error register of the uncore and
from ``stim_ready`` into the stimulation output register (1.36 to 1.38 ns). Hold is closest at the
SRAM inputs (+0.06 ns at the fast corner, ``u_ckpt.fifo_address`` into ``u_ckpt_mem``), where the
tree will have to tap the SRAM clock pins early without eating this margin.

Stimulation output registers
----------------------------

In place-1 the placer left the 33 stimulation output registers in the uncore column, at the west
end of the first channel, about 1,900 um from their pins. A region at the east end of that channel now
holds them beside the ``stim_`` pins, as the plan places them. The top's worst slack moved from
+1.492 ns to +1.365 ns, on paths that do not pass these registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Output registers at x
     - Worst setup slack
     - Cell area
   * - place-1
     - inside the uncore column (below 232 um)
     - +1.492 ns
     - 126,683 um2
   * - place-2
     - 2,073 um
     - +1.365 ns
     - 127,561 um2

Later RTL
---------

The RTL of commit 8e8dbc3 was run through the same flow (place-3). The partition grew to 35,165
cells and 4,193 registers in synthesis and to 606,066 um2 placed (76.0%); it places with +0.312 ns,
and the top with +0.951 ns, both without negative slack. The top's flat utilisation is 61.0%.

Pictures
--------

``crew_core_placed.png`` and ``crewkerne_placed.png`` show the placed levels without their power
grid.

What was not run
----------------

No clock tree was built, so every figure above is for ideal clocks; insertion delay, the early
taps of the SRAM clock pins and the skew between the control and core clocks are still open. Scan
chains are not stitched: each scan input reads its own flop's output. Neither level was routed, so
there is no global-routing overflow and no DRC count. Of the sign-off command only the early run
of the constraints was made (``constraints_early.rst``).
