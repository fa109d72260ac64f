Synthesis of the top: the wake counter against core_clk
=======================================================

The first synthesis of the uncore, with ``crew_core`` as a black box, reported a miss of about a
whole nanosecond on the 32-bit wake counter, which counts in the 30.5 us ``wake_clk`` domain:

.. code-block:: text

   FLOW-040 ... the clock of 7.84 ns is missed by 0.99 ns
   Path from u_wake.count[11]$_DFF_PP0_/Q to u_wake.count[25]$_DFF_PP0_/D:
     starts at 0.000, arrives at 1.284, is needed at 0.290, slack -0.994

A need time of 0.29 ns is the distance between a ``core_clk`` edge and the next ``wake_clk``
edge. Synthesis passes ``core_clk`` through the wake clock's test mux although ``test_mode`` is
held low by case analysis, so the counter's registers see both clocks. Because the tool relaxes a
whole clock when one path misses by far, the rest of the uncore would have been built for about
8.8 ns.

The layout tools and sign-off follow the case analysis and never see such a path. A wake clock
created behind the mux avoided the miss, but left the ``wake_clk`` pin without a clock, which the
timer's setup check then lists among the unconstrained inputs. The clock therefore stays on the pin,
and a file read by synthesis alone (``flow/sdc/crewkerne_synth.sdc``) cuts paths from ``core_clk``
into ``wake_clk``.

.. list-table::
   :header-rows: 1

   * - Constraints (RTL of bd605f5)
     - Estimate of the synthesis tool
     - Own cells of the top
     - Latest path
   * - wake clock on the pin
     - missed by 0.99 ns
     - 5,527
     - ``u_wake.count[11]`` to ``u_wake.count[25]``, needed at 0.29 ns
   * - wake clock on the pin, synthesis-only cut
     - missed by 0.34 ns
     - 5,297
     - ``u_core1/bus_addr[7]`` to ``g_port[1].u_local.bus_rdata[28]``

The cut removes 230 cells that the counter had gained for a false 0.29 ns path. The remaining miss
is a true path of the uncore; the placed top meets it (``placement_first.rst``).
