Rail current of the two-core partition
======================================

The two-core partition ``crew_core_2c`` joins each Metal1 rail to every second TopMetal1 strap of
its net (``C2_GRID_STACK = staggered``). Each stack has one cut on each of Via1 to Via4, on Metal2
to Metal4 pads of minimum width, and two TopVia1 cuts. Release 1.3's partition joins every rail to
every strap, with five cuts on each of Via1 to Via4 and two TopVia1 cuts. Sign-off judges the drop
on these grids (0.281% and 0.068%) but not their current. ``scripts/check_rail_current`` therefore
holds the current of every via cut, rail segment and grid wire of a level against the kit's DC
current rules. You run it on the derivative's partition with ``make check-rail-current-1.4``. It
stands apart from the release 1.4 gate (``make check-release-1.4``), which keeps release 1.3's set
of own checks, but it reads the power check dump that the gate writes.

Load and corner
---------------

Sign-off's power grid analysis loads every cell and SRAM with its power at the typical corner
(1.2 V, 25 C), averaged over the whole workload, and writes the current of each segment to
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. The highest current comes in the full-load
window, while both cores run the kernel, at the highest supply of the kit's libraries, the fast
corner of 1.32 V and -40 C. The kit has no library for 1.32 V at 125 C. The check scales the
analysis's currents to that window and corner by two factors, one for the cells and one for the
SRAMs.

``make rail-scales-1.4`` writes the factors to ``build/checks/release_1_4/rail/scales.txt``, and
the check reads them from there. The target stops on any missing input. ``scripts/rail_load.tcl``
prices every partition instance of revision A's top in the open timer (OpenSTA), from the routed
netlists and sign-off's parasitics of the typical and fast corners, with the activity of the
full-load window of the power check's dump. Every pin must take its activity from the dump.
``scripts/rail_tiles.py`` then takes the instance with the highest cell power and compares it with
sign-off's own load of each cell (``power/instances.tsv``). A current is the power over the
supply voltage of the corner's library. Both factors are rounded up to 0.01.

A stack gathers the current of the rail on either side of it, so the cells are grouped into tiles
of 75.6 um, a strap pitch, by the centres of their placement. The rails' factor is the worst ratio
of full-load current at the fast corner to sign-off's current among the tiles that carry at least
a quarter of the mean tile's current. The SRAM factor takes the SRAMs priced by their clock edges,
as the own power check prices them, raised by the timer's ratio between the fast and typical
corners. The timer alone gives about 40% of that price. TopMetal1 carries both loads and takes the
larger factor. Leakage at the slow corner and 125 C is left out, because run ``rail-1`` found it
to be 0.042 mW in either partition.

The target prices with the open timer because sign-off's load comes from it. The timer of the flat
checks priced the same window at 18.312 mW for ``u_core0`` at the typical corner, against the open
timer's 22.348 mW. Nearly all of the difference is the flops' internal power (5.39 against 9.34 mW
in sessions of the partition alone). With that timer the target would have written 1.93 and 7.53,
from a whole-partition ratio of 1.310.

Run ``rail-4`` wrote the factors of both partitions with the target, in a build folder of its own
that read the repository build's sign-off outputs and power check dumps. For release 1.3 it read
``build/signoff/crew_core_1_3`` and ``crewkerne_1_3`` and the release 1.3 power check's dump of
revision A (``R14_RAIL_PARTITION``, ``R14_RAIL_TOP`` and ``R14_RAIL_POWER`` set on the command
line). The factors equal those of run ``rail-1``, whose scripts were not kept. Every figure below
matches rail-1's within 0.001 mW or 0.001 of a ratio, except the worst tiles' ratios (1.919
against 1.920, and 2.238 against 2.231), which round up to the same factors.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (run ``rail-4``)
     - ``crew_core_2c``
     - ``crew_core_1_3``
   * - Sign-off run of the analysis
     - ``work15-1``
     - ``signoff-7``
   * - Power check run of the dump
     - ``checks15-2``
     - ``signoff-7``
   * - Sign-off load, cells, whole workload, typical (mW)
     - 15.346
     - 14.037
   * - Sign-off load, SRAMs (mW)
     - 1.816
     - 1.423
   * - Full load, cells, typical, worst instance (mW)
     - 22.348 (``u_core0``)
     - 22.090 (``u_core2``)
   * - Full load, cells, fast corner, worst instance (mW)
     - 26.999
     - 26.723
   * - Full load, SRAMs in the timer, fast and typical (mW)
     - 6.355 and 4.904
     - 6.406 and 4.944
   * - Full load, SRAMs priced by their clock edges, typical (mW)
     - 11.633
     - 11.692
   * - Cell current ratio, whole partition
     - 1.599
     - 1.731
   * - Cell current ratio, worst tile
     - 1.919
     - 2.238
   * - Factor for the rails and their stacks
     - 1.92
     - 2.24
   * - Factor for the SRAM grid
     - 7.55
     - 9.68

Limits
------

The kit's rules stand in the *SG13G2 Process Specification* (Rev. 1.2), section 2.15, "Maximum
Current Densities", under the conditions of note A.v in section 4, "Attachment A: Measurement
Conditions". They are set for less than 0.01% failures in 11 years at 105 C, and the kit gives no
figure for SG13G2 at 125 C. The check judges every item against these figures at 105 C. At 125 C,
where the block must work, every item is reported as not judged for that reason, and the check
ends with ``RAIL CURRENT NOT JUDGED at 125 C`` and exit status 2. A current over a 105 C figure, a
line that does not parse or a missing input ends it with ``RAIL CURRENT FAIL`` and exit status 1.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layer
     - Rule at 105 C
   * - Metal1, wider than 0.36 um
     - 1 mA per um
   * - Metal2 to Metal5, wider than 0.3 um
     - 2 mA per um
   * - TopMetal1
     - 15 mA per um
   * - Via1 to Via4
     - 0.4 mA per via
   * - TopVia1
     - 1.4 mA per via

The technology LEF carries the same figures (``DCCURRENTDENSITY AVERAGE``) with no temperature,
and the check reads them there. For a metal layer it takes them per um of width, as both LEF and
the specification do. For a cut layer LEF defines the value per square um of cut, which for a
0.19 um Via1 cut gives 0.0144 mA, while the specification gives it per via. The check follows the
specification. Read in LEF's unit, the derivative's worst stack cut would carry 5.4 times its
limit and release 1.3's 1.1 times, so the kit's two sources must agree before the stacks can be
called safe. For narrower lines the specification allows a fixed current that is at least the
width times these figures, so the check errs on the safe side there.

The check also prints, as information only, each item against the 105 C figures derated to 125 C
by Black's equation at equal lifetime, with an activation energy of 0.9 eV and a current exponent
of 2 (a factor of 0.500). The kit states neither value, and the estimate never sets the exit
status.

Results
-------

Run ``rail-4`` judged both partitions with their regenerated factors (``make
check-rail-current-1.4`` for the derivative, and the script with ``--scales`` on the release 1.3
factors for ``build/signoff/crew_core_1_3``). Every item is within the kit's 105 C figures, and
neither partition is judged at 125 C. The positions are in um in the partition.

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - Item
     - ``crew_core_2c``, worst and where
     - ``crew_core_1_3``, worst and where
     - Rule at 105 C
   * - Metal1 rail (mA per um)
     - 0.2231 (22%), VDD rail at y 627.48, x 921.82
     - 0.2002 (20%), VDD rail at y 370.44, x 591.32
     - 1
   * - Via1, Via2, Via3 and Via4 of a rail stack (mA per cut)
     - 0.0773 (19%), VSS stack at x 327.36, y 805.14, one cut
     - 0.0158 (4%), VSS stack at x 629.76, y 389.34, five cuts
     - 0.4
   * - TopVia1 of a rail stack (mA per cut)
     - 0.0386 (3%), the same stack, two cuts
     - 0.0395 (3%), the same stack, two cuts
     - 1.4
   * - Via4 of the SRAM grid (mA per cut)
     - 0.0048 (1%), 24 cuts
     - 0.0035 (1%), 24 cuts
     - 0.4
   * - TopVia1 of the SRAM grid (mA per cut)
     - 0.0499 (4%), four cuts
     - 0.0533 (4%), four cuts
     - 1.4
   * - SRAM supply pins, Metal4, 2.81 um (mA per um)
     - 0.0628 (3%)
     - 0.0295 (1%)
     - 2
   * - SRAM straps, Metal5, 2.2 um (mA per um)
     - 0.0991 (5%)
     - 0.0619 (3%)
     - 2
   * - TopMetal1 straps, 2.2 um (mA per um)
     - 0.9657 (6%)
     - 1.2945 (9%)
     - 15

The estimate at 125 C puts the derivative's worst item at 45% (the Metal1 rail) and its stack cuts
at 39%. At sign-off's own load the derivative's worst stack carries 0.0403 mA through its single
cut and release 1.3's 0.0070 mA through each of five, so a cut of the derivative carries 5.8 times
as much. The rails differ less (0.1162 against 0.0894 mA per um), because each rail of the
derivative still reaches a strap every 151.2 um and its cells draw about as much as release 1.3's.
The derivative's report reads:

.. code-block:: text

   rail_current: the kit's rules hold for 11 years at 105 C (SG13G2 Process Specification, section 2.15 and note A.v) and the kit gives none at 125 C
     item                                          worst    rule     use  where (net, x and y in um)             at 105 C   at 125 C
     Metal1, rails (mA per um)                    0.2231   1.000   22.3%  VDD 921.820 627.480, 0.44 um wide      pass       not judged
     Via1, rail stacks (mA per cut)               0.0773   0.400   19.3%  VSS 327.360 805.140, 1 cut             pass       not judged
     TopVia1, rail stacks (mA per cut)            0.0386   1.400    2.8%  VSS 327.360 805.140, 2 cuts            pass       not judged
     not judged at 125 C: 11 items, because the kit gives no current rule at 125 C
   RAIL CURRENT NOT JUDGED at 125 C crew_core_2c: every item is within the kit's 105 C rules, and the kit gives no rule at 125 C

How the check reads the analysis
--------------------------------

A segment between two layers is a via. It belongs to the nearest via of its net and cut layer in
the layout within 2.5 um, because the analysis puts a via's nodes on nodes of its layers up to
about 2 um from its centre. Its cuts come from the layout's via definitions, and its current is
shared equally between them. A via column that holds a Via1 is a rail stack, since only the rails
reach Metal1. The analysis meshes each rail together with the supply pins of its cells and routes
much of the rail's current through nodes on those pins, up to 1.23 um off the rail's centre line.
Every Metal1 segment within half a row of a rail is therefore judged at the rail's width of
0.44 um. Other wires take the width of the layout's supply wire that holds them, or of the SRAM
supply pin from the kit's SRAM abstracts. A segment on none of these would be judged at the layer's
minimum width, and none was.

Bad inputs
----------

Run ``rail-4`` repeated the earlier run ``rail-3`` on bad copies of the derivative's analysis and
factors, with the regenerated factors:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Verdict
   * - One Via1 current raised tenfold, to 0.4025 mA
     - Via1 at 0.7728 mA per cut, 193.2% of the 105 C rule, ``RAIL CURRENT FAIL``, exit 1
   * - The same current raised fourfold, over the estimate but within the rule
     - Via1 at 77.3% of the rule and 154.6% of the estimate, ``RAIL CURRENT NOT JUDGED at 125 C``,
       exit 2
   * - A line with ``n/a`` as its current
     - ``cannot judge``, the line named, ``RAIL CURRENT FAIL``
   * - The current column left out
     - ``cannot judge``, unexpected header, ``RAIL CURRENT FAIL``
   * - ``VDD.current.csv`` missing
     - ``cannot judge``, no such file, ``RAIL CURRENT FAIL``
   * - A Via1 at a place with no via
     - ``not judged: 1 segments``, ``RAIL CURRENT FAIL``
   * - Via2's rule taken out of the LEF (a filtered stream, not a copy)
     - ``not judged: 1702 segments``, no rule for Via2, ``RAIL CURRENT FAIL``
   * - A factors file without ``scale_srams``, one with a factor that is not a number, and none
     - ``cannot judge``, ``RAIL CURRENT FAIL``
   * - ``make rail-scales-1.4`` without the power check's dump
     - make stops, no rule to make the dump
   * - A timer table with a power that is not a number, or a SRAM price file without ``u_core1``
     - ``scripts/rail_tiles.py`` names the line or the partition, ``RAIL SCALES FAIL``, no factors
       written

What was not judged or run
--------------------------

- Every item is not judged at 125 C, because the kit gives no current rule there.
- The currents are the analysis's currents scaled, not a new solution with the full-load load.
  Where the ratio of full load to sign-off's load varies from tile to tile, a branch can carry more
  than the scaled figure. The worst tile's ratio is used to cover this, which was not proved.
- Only revision A's dump was priced. Revision B's top feeds the same partition with the same
  workload, and was not priced.
- The check of the open timer against sign-off's own activity was repeated by hand for the
  derivative only (15.31 mW against sign-off's 15.346 mW), and is not part of the target.
- Contacts and the metal inside cells are not in the analysis, so they are not judged (the kit's
  rule for a contact is 0.3 mA).
- The kit gives average DC rules only. No peak or RMS current was judged.
- Leakage at 125 C on fast silicon is not characterised by the kit's libraries and was not added.
- No lifetime for the block is stated, and none was checked.
- Release 1.3's factors come from its own three-core workload, not the derivative's.
- The tops' grids (``crewkerne_2c``, ``crewkerne_2c_b``) were not judged.
