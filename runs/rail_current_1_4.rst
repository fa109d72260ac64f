Rail current of the two-core partition
======================================

The two-core partition ``crew_core_2c`` joins each Metal1 rail to every second TopMetal1 strap of
its net (``C2_GRID_STACK = staggered``). Each stack has one cut on each of Via1 to Via4, on Metal2
to Metal4 pads of minimum width, and two TopVia1 cuts. Release 1.3's partition joins every rail to
every strap, with five cuts on each of Via1 to Via4 and two TopVia1 cuts. Sign-off judges the drop
on these grids (0.281% and 0.068%) but not their current. ``scripts/check_rail_current`` therefore
holds the current of every via cut, rail segment and grid wire of a level against the kit's DC
current rules. You run it on the derivative's partition with ``make check-rail-current-1.4``, and
the release 1.4 gate (``make check-release-1.4``) runs it too.

Load and corner
---------------

Sign-off's power grid analysis loads every cell and SRAM with its power at the typical corner
(1.2 V, 25 C), averaged over the whole workload, and writes the current of each segment to
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. The highest current comes in the full-load
window, while both cores run the kernel, at the highest supply of the kit's libraries, the fast
corner of 1.32 V and -40 C. The kit has no library for 1.32 V at 125 C. The check scales the
analysis's currents to that window and corner by two factors, one for the cells and one for the
SRAMs.

Run ``rail-1`` priced each partition in the timer (OpenSTA) from its routed netlist and sign-off's
parasitics of each corner. It took the activity once from sign-off's own workload run and once from
the full-load window of the own power check's dumps, every partition instance of the top in turn
(run ``checks15-2`` for the derivative, run ``signoff-7`` for release 1.3). Every pin of the
partition was annotated from the dump. With sign-off's activity the timer gave sign-off's cell power
within 0.3% (15.313 against 15.346 mW, and 14.010 against 14.037 mW). A current is the power over
the supply voltage.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - ``crew_core_2c``
     - ``crew_core_1_3``
   * - Sign-off run of the analysis
     - ``work15-1``
     - ``signoff-7``
   * - Sign-off load, cells, whole workload, typical (mW)
     - 15.346
     - 14.037
   * - Sign-off load, SRAMs (mW)
     - 1.816
     - 1.424
   * - Full load, cells, typical, worst instance (mW)
     - 22.347 (``u_core0``)
     - 22.089 (``u_core2``)
   * - Full load, cells, fast corner, worst instance (mW)
     - 26.998
     - 26.722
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
     - 1.920
     - 2.231
   * - Factor for the rails and their stacks
     - 1.92
     - 2.24
   * - Factor for the SRAM grid
     - 7.55
     - 9.68

Sign-off's load is 69% of the derivative's full-load cell power at the typical corner, and 64% of
release 1.3's. A stack gathers the current of the rail on either side of it, so the cells were
grouped into tiles of 75.6 um, a strap pitch, by their placement. The rails' factor is the worst
ratio of full-load current at the fast corner to sign-off's current among the tiles that carry at
least a quarter of the mean tile's current. The tiles that hold the worst stack and the worst rail
segment have lower ratios (1.646 and 1.836 in the derivative, 1.802 and 2.046 in release 1.3). The
SRAM factor takes the SRAMs priced by their clock edges, as the own power check prices them,
raised by the timer's ratio between the fast and typical corners. The timer alone gives about 40%
of that. TopMetal1 carries both loads and takes the larger factor. Leakage at the slow corner and
125 C is 0.042 mW in either partition, and is left out.

Limits
------

The kit's rules stand in the *SG13G2 Process Specification* (Rev. 1.2), section 2.15, "Maximum
Current Densities", under the conditions of note A.v in section 4, "Attachment A: Measurement
Conditions". They are set for less than 0.01% failures in 11 years at 105 C.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Layer
     - Rule at 105 C
     - Limit at 125 C
   * - Metal1, wider than 0.36 um
     - 1 mA per um
     - 0.4997 mA per um
   * - Metal2 to Metal5, wider than 0.3 um
     - 2 mA per um
     - 0.9995 mA per um
   * - TopMetal1
     - 15 mA per um
     - 7.496 mA per um
   * - Via1 to Via4
     - 0.4 mA per via
     - 0.1999 mA per cut
   * - TopVia1
     - 1.4 mA per via
     - 0.6996 mA per cut

The technology LEF carries the same figures (``DCCURRENTDENSITY AVERAGE``) with no temperature, and
the check reads them there, per um of width for a metal layer and per cut for a cut layer, as the
specification states. For narrower lines the specification allows a fixed current that is at least
the width times these figures, so the check errs on the safe side there. The kit gives no rule at 125 C. The check derates the 105 C figures to 125 C
at equal lifetime by Black's equation, with an activation energy of 0.9 eV and a current exponent
of 2, a factor of 0.4997. The kit states neither value. With an exponent of 1 the factor is 0.250,
and every item of the derivative still passes (the rails at 89%, the stack cuts at 77%, run
``rail-2``).

Results
-------

Run ``rail-2`` judged both partitions with their own factors (``make check-rail-current-1.4`` for
the derivative, and the script with ``--scale-rails 2.24 --scale-srams 9.68`` on
``build/signoff/crew_core_1_3``). Both pass. The positions are in um in the partition.

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - Item
     - ``crew_core_2c``, worst and where
     - ``crew_core_1_3``, worst and where
     - Limit
   * - Metal1 rail (mA per um)
     - 0.2231 (45%), VDD rail at y 627.48, x 921.82
     - 0.2002 (40%), VDD rail at y 370.44, x 591.32
     - 0.4997
   * - Via1, Via2, Via3 and Via4 of a rail stack (mA per cut)
     - 0.0773 (39%), VSS stack at x 327.36, y 805.14, one cut
     - 0.0158 (8%), VSS stack at x 629.76, y 389.34, five cuts
     - 0.1999
   * - TopVia1 of a rail stack (mA per cut)
     - 0.0386 (6%), the same stack, two cuts
     - 0.0395 (6%), the same stack, two cuts
     - 0.6996
   * - Via4 of the SRAM grid (mA per cut)
     - 0.0048 (2%), 24 cuts
     - 0.0035 (2%), 24 cuts
     - 0.1999
   * - TopVia1 of the SRAM grid (mA per cut)
     - 0.0499 (7%), four cuts
     - 0.0533 (8%), four cuts
     - 0.6996
   * - SRAM supply pins, Metal4, 2.81 um (mA per um)
     - 0.0628 (6%)
     - 0.0295 (3%)
     - 0.9995
   * - SRAM straps, Metal5, 2.2 um (mA per um)
     - 0.0991 (10%)
     - 0.0619 (6%)
     - 0.9995
   * - TopMetal1 straps, 2.2 um (mA per um)
     - 0.9657 (13%)
     - 1.2945 (17%)
     - 7.496

At sign-off's own load the derivative's worst stack carries 0.0403 mA through its single cut and
release 1.3's 0.0070 mA through each of five, so a cut of the derivative carries 5.8 times as much.
The rails differ less (0.1162 against 0.0894 mA per um), because each rail of the derivative still
reaches a strap every 151.2 um and its cells draw about as much as release 1.3's. The derivative's report
reads:

.. code-block:: text

   rail_current: rules at 105 C derated by 0.500 to 125 C (Ea 0.9 eV, n 2); currents scaled by 1.920 (rails) and 7.550 (SRAM grid)
     item                                          worst     kit    limit     use  where (net, x and y in um)             verdict
     Metal1, rails (mA per um)                    0.2231   1.000   0.4997   44.6%  VDD 921.820 627.480, 0.44 um wide      pass
     Via1, rail stacks (mA per cut)               0.0773   0.400   0.1999   38.7%  VSS 327.360 805.140, 1 cut             pass
     Via4, rail stacks (mA per cut)               0.0773   0.400   0.1999   38.7%  VSS 327.360 805.140, 1 cut             pass
     TopVia1, rail stacks (mA per cut)            0.0386   1.400   0.6996    5.5%  VSS 327.360 805.140, 2 cuts            pass
   RAIL CURRENT PASS crew_core_2c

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

The check fails on any current over its limit, on a layer that has no rule in the technology LEF,
on a segment that matches no via or lies as near to two, on a missing rail or stack layer, and on a
missing file, a changed header or a line that does not parse. Run ``rail-3`` showed it failing on
bad copies of the derivative's analysis:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Bad input
     - Verdict
   * - One Via1 current raised tenfold, to 0.373 mA (also through ``make check-rail-current-1.4``,
       which stopped with an error)
     - Via1 at 0.7167 mA per cut, 358.6%, ``RAIL CURRENT FAIL``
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

What was not judged or run
--------------------------

- The currents are the analysis's currents scaled, not a new solution with the full-load load.
  Where the ratio of full load to sign-off's load varies from tile to tile, a branch can carry more
  than the scaled figure. The worst tile's ratio is used to cover this, which was not proved.
- The limits at 125 C rest on an activation energy and a current exponent that the kit does not
  give.
- Contacts and the metal inside cells are not in the analysis, so they are not judged (the kit's
  rule for a contact is 0.3 mA).
- The kit gives average DC rules only. No peak or RMS current was judged.
- Leakage at 125 C on fast silicon is not characterised by the kit's libraries and was not added.
- The kit's rules are for 11 years at 105 C. No lifetime for the block is stated, and none was
  checked.
- Release 1.3's factors come from its own three-core workload, not the derivative's.
- The tops' grids (``crewkerne_2c``, ``crewkerne_2c_b``) were not judged.
