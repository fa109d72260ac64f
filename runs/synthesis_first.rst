First synthesis of both levels
==============================

Both levels were synthesized from commit bd605f5, the first at which ``crew_core`` compiles. The
partition is built alone, with its two execute copies kept as modules so that they share no logic;
the top is built with the partition as a black box timed by the partition's placed timing view.
Registers keep their names and polarity, and clock gates are inferred with the test-enable gate.

.. list-table::
   :header-rows: 1

   * - Level
     - Standard cells
     - of which buffers and ties
     - Registers
     - Clock gates
     - Cell area (um2)
     - Estimate of the plan
   * - ``crew_core``
     - 34,680 (and 5 SRAMs)
     - 911
     - 4,084
     - 512
     - 504,760
     - 33,000
   * - ``crewkerne``, own logic
     - 5,297 (and 3 partitions)
     - 294
     - 1,215
     - 25
     - 97,738
     - 9,000

Each execute copy (``crew_exec``) holds 10,727 cells. The partition's count is within 5% of the
plan's estimate; the uncore is 41% below it.

The sizing parameter ``NUM_CORES`` is set by the count that comes nearest 108,000 cells:

.. list-table::
   :header-rows: 1

   * - ``NUM_CORES``
     - Top's own cells
     - Total cells
     - Off 108,000
   * - 3
     - 5,297
     - 109,337
     - +1.2%
   * - 2
     - 4,226
     - 73,586
     - -31.9%

``NUM_CORES`` therefore stays at 3, its default. The count for 2 comes from a synthesis of the top
alone with the parameter set to 2; the partition is the same at both settings.

The synthesis tool estimated the partition 0.51 ns short of the period, on the divider's remainder
into the result register of ``u_exec_b``, and the top 0.34 ns short, on the decode of a partition's
``bus_addr`` into a local register's read data. Both estimates rest on wires by fan-out before any
repair; the placed runs in ``placement_first.rst`` meet the period at both levels.
