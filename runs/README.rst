Runs
====

Every run that decided something is listed in ``runs.csv``, one row a level, with the commit of
the RTL that it built, the last stage that it reached and its figures. Slack is in ns at the slow
corner with the 5% derates and the clock uncertainty of the constraints; hold is the worse of the
slow and the fast corner. Synthesis slack is the synthesis tool's own estimate of the layout and is
marked so. Overflow is the placer's density overflow until a level is routed, and DRC counts start
with detailed routing. Utilisation is cells and SRAMs over the core area, flat across the levels for
the top.

Each row names its record, which gives the cause, the fix and the figures before and after.

You can repeat a placed run from a checkout at its commit with ``make crew_core-judge`` and
``make crewkerne-judge``; the figures, worst paths, DEF and picture land in
``build/pd/LEVEL/judge/``.

.. list-table::
   :header-rows: 1

   * - Record
     - What it decided
   * - ``synthesis_wake_clock.rst``
     - a synthesis-only cut of core_clk into the wake domain
   * - ``synthesis_first.rst``
     - the first cell counts of both levels, and ``NUM_CORES`` = 3
   * - ``constraints_early.rst``
     - AXI4-Lite budgets from the control registers' mean arrival, three partition views, and a
       delay on every port in both modes
   * - ``placement_first.rst``
     - both levels placed within the period, and the stimulation output registers at the east end
       of the first channel
   * - ``routing_first.rst``
     - scan chains, clock trees with the SRAM clocks 0.3 ns early and the control clock balanced,
       both levels routed to GDS

Continuous integration
----------------------

``make check`` ran from a clean clone of commit ``461ea54``, then again with the constraints fix
below. The bench step ended SIGNOFF OPEN (the ``test=load`` miss is listed), the flow reached
detailed routing at both levels, equivalence proved both levels' netlists equal to the RTL, and the
floorplan check passed the partition. Two steps failed and were mended before landing: the top's
early constraints check wanted a bound on core_clk's scan paths into the wake domain in place of a
false path, and the top's floorplan check missed the keep-out bands round the partitions, which are
now listed as open. The flow and checks after the bench took under three minutes on 12 threads.
