Early sign-off check of the constraints
=======================================

The sign-off command's early run (``signoff run ... --early``) was run on the placed DEF of each
level of ``placement_first.rst``, with a configuration written for the purpose outside the
repository: the locked limits, both modes, and port entries for the budgets that the specification
derives and the locked files leave open. It judges the constraints (``sdc``, ``constrained``,
``exceptions``) with ideal clocks.

The first run on the top failed ``sdc`` on three counts:

.. code-block:: text

   fail read/func: flow/sdc/crewkerne_func.sdc:50 ... -source_latency_included and
        -network_latency_included are not supported
   fail derate/func: g_core2.u_core2, u_core0, u_core1: derated 5%, with a typical view only
   fail input_delay/shift: ahb_hrdata[0] ... no [[timing.port]] gives input_ns

The AXI4-Lite budgets now count from the mean arrival of ``ctl_clk`` at its registers, which is
what sign-off requires of every port budget, without ``-source_latency_included``. They count from
the control edge of ``core_clk`` only if the clock tree holds the control registers at the mean
arrival of the core registers; that is a target of the tree step.

The partition's timing views are now written at all three corners, since sign-off reads a typical
view of every macro and took the partition as typical-only without one.

A second trial left the scan ports without delays in functional mode and the functional ports
without delays in shift mode; ``constrained`` then failed (``8 inputs have no set_input_delay``,
``164 outputs have no set_output_delay``). Every port therefore keeps a delay in both modes, and the
sign-off configuration has to give these ports a budget in the modes that the locked limits leave
out:

.. list-table::
   :header-rows: 1

   * - Level
     - Ports
     - Mode
     - Budget in the constraints
   * - ``crewkerne``
     - ``scan_in``, ``scan_out``
     - ``func``
     - 0 to 3.9 ns
   * - ``crewkerne``
     - every port but the clocks, resets and mode pins
     - ``shift``
     - 0 to 10 ns
   * - ``crew_core``
     - every port but ``clk``, ``test_mode`` and ``scan_en``
     - ``func``
     - 0 to 5.098 ns
   * - ``crew_core``
     - every port but ``clk``, ``test_mode``, ``scan_en`` and ``rst_n``
     - ``shift``
     - 0 to 10 ns

.. list-table::
   :header-rows: 1

   * - Level
     - First run
     - Last run
   * - ``crewkerne``
     - FAIL (``sdc``)
     - PARTIAL: ``sdc`` 23 of 23, ``constrained`` 19 of 19, ``exceptions`` 3 of 3
   * - ``crew_core``
     - not run
     - PARTIAL: ``sdc`` 22 of 22, ``constrained`` 19 of 19, ``exceptions`` 3 of 3

The early run notes that the three reset pins are timed by their maximum delay alone, with no port
budget, as the specification calls them asynchronous. It does not judge what a port delay counts
from, the reference pins or slack; only a whole run does.
