Revision B routing and sign-off
===============================

With the scripts of commit ``13e2bec`` revision B reaches GDS and passes every sign-off check that
was run except the ``logic`` item of its ``[frozen]`` table (run ``h6_revb_top5``, see Latest
scripts). The runs that led there follow in order.

Revision B was first routed to GDS from the netlists of RTL commit ``4e69ef6``, with the narrowed
partition (1,826.40 um by 793.80 um) and the revision A scripts of that commit (run ``revb-7`` of
the floorplan record). Both levels routed with no router violation, and the flow's own figures on
the extracted layout were:

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner)
     - ``crewkerne`` (``reva-1``)
     - ``crewkerne_b`` (``revb-7``)
     - partition, revision B
   * - Setup WNS / TNS (ns)
     - -0.476 / -3.750
     - +0.093 / 0
     - +0.396 / 0
   * - Hold WNS, slow / fast (ns)
     - +0.246 / +0.072
     - +0.250 / +0.070
     - +0.168 / +0.053
   * - Latest register clock arrival (ns)
     - 4.05
     - 3.53
     - 2.74
   * - Router violations
     - 0
     - 0
     - 0
   * - Utilisation, routed, without fill
     - 62.7%
     - 66.4%
     -

Sign-off of the top at commit 4e69ef6
-------------------------------------

The run ``h6_revb_top1`` judged that layout with
``--only placement,macros,routing,slack,clocks,electrical,frozen,grid,ir``. Seven checks passed and
two failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - placement, macros, grid, electrical
     - pass
     - die 2,007.84 um by 2,646.00 um
   * - routing
     - pass
     - no violation, 1,115,048 um of signal wire
   * - clocks
     - pass
     - latency 3.55 ns, skew 1.46 ns (the top's own registers)
   * - ir
     - pass
     - 0.085% (1.0 mV), over the TopMetal1 supply pins
   * - slack
     - fail, 4 of 42 items
     - setup, func, slow: -0.080 ns; hold, shift: -0.007, -0.010, -0.031 ns (slow, typical, fast)
   * - frozen
     - fail, 1 of 3 items
     - ``ports`` and ``pin_order`` pass, ``logic`` 1,182 changes

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.079531 ns (at least 0), scan_in[0] to u_wake.count[6]$_DFF_PP0_/SCD; 8 of 2958 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.031098 ns (at least 0), scan_in[4] to u_wake.count[30]$_DFF_PP0_/SCD; 8 of 2948 endpoints miss

Every slack miss runs from a ``scan_in`` port into the first wake register of a chain. Revision
A's layout of the same commit misses the same paths, by -0.561 ns in setup and -0.029 ns in hold
(run ``h6_reva_slack1``), so they come from revision A's scan order and constraints, not from the
narrower outline. Commit ``616c0aa`` has since restitched the chains so that no scan input reaches
a wake register. A second run on the same layout (``h6_revb_top2``) read the constraints of that
commit and failed these paths by -6.8 ns, because the layout still has the old chain order. That
run's ``goals`` check passed the outline (die width 2,007.84 um against at most 2,008.22 um,
height 2,646.00 um, area 5.313 mm\ :sup:`2`) and could not judge ``bench_kernel_stall_cycles``, since the bench
was not run.

The ``logic`` item of the ``frozen`` table compares revision B's final netlist with revision A's
final layout, and only sizes, buffers, inverter pairs, cloned gates and swapped pins may differ.
Revision B is laid out from revision A's synthesised netlist, so two things differ by
construction: the scan chains are stitched anew by location, and the timing repair of each layout
rebuilds some cones of logic (107 rebuilt gates in revision B's final netlist, 60 in revision
A's). With pin swaps turned off in revision B's repair (trial ``revb-9``), 1,178 changes remained.
The item stays in the table as a miss. It can pass only if revision B starts from revision A's final netlist, keeps its
chain order and repairs by sizing and buffering alone, or if the table leaves ``logic`` to the
equivalence check of revision B's netlist against revision A's synthesised one.

Sign-off of the partition
-------------------------

The narrowed partition has its own configuration, with revision A's partition limits, its own
outline goals and a ``[frozen]`` table that holds its ports and logic to revision A's partition.
It was judged with ``--only placement,macros,routing,slack,clocks,electrical,frozen,grid,ir,goals``
at both commits, and passed every check but ``frozen``:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``h6_revb_core1`` (``4e69ef6``)
     - ``h6_revb_core2`` (``77677e2``)
   * - Setup / hold slack (ns)
     - +0.038 / +0.037
     - +0.222 / +0.019
   * - Clock latency / skew (ns)
     - 2.64 / 0.14
     - 1.58 / 0.23
   * - IR drop
     - 0.059%, over the Metal5 supply pins
     - 0.069%, at 48 assumed TopMetal2 crossings a rail
   * - Router violations
     - 0
     - 0
   * - Die (um)
     - 1,826.40 x 793.80
     - 1,826.40 x 793.80
   * - ``frozen`` ``logic``
     - 4,072 changes
     - 4,045 changes

The ``logic`` item fails on nearly all of the 4,227 scan flops, whose scan inputs follow the chain
order stitched anew in the narrower outline.

Revision A's scripts of commit 77677e2
---------------------------------------

Both revisions were laid out again with the scripts of commit ``77677e2``. Revision B's global
route then overflowed by 20 tracks and its detailed routing left no violation (``revb-11``), but
both revisions stopped at the final report, whose supply connectivity check found each
partition's VDD and VSS pins cut off from the rest of the net. The partitions' supply pins are now
TopMetal1 straps that end 3.56 um inside the partition's edge, and the top's grid script, which
places its straps in line with them, counts on the two meeting end to end at that edge. Revision B
takes the fix from revision A's grid script when it comes. Until then the top of revision B has no
final layout at this commit, and its sign-off was not run there.

Latest scripts
--------------

Commit ``a4cffa9`` runs the top's TopMetal1 straps over the partitions, and with it both revisions
reached GDS again at commit ``4150552`` (``reva-3``, ``revb-12``). Commits ``ab8363f`` and
``4f7655d`` then rebuilt the top's clock tree (``reva-4``, ``revb-13``), and commit ``e6eaa05``
made the partition's routed repair and timing views read sign-off's own extraction, which
revision B's partition takes up from commit ``13e2bec`` (``reva-5``, ``revb-14``). These runs take
the RTL of commit ``47b7e79``, which adds only an explicit hold branch to one register of the
checkpoint unit. Revision B's global route overflowed by 2,276 tracks in ``revb-14`` (887 in
``revb-12``, 1,073 in ``revb-13``, and at most 1 in revision A), and detailed routing left no
signal violation in any of them.

In ``revb-14`` the partition's routed repair read sign-off's extraction, which gave +0.274 ns of
setup and +0.065 ns of hold at the fast corner, and padded hold to +0.141 ns, the partition's 0.1 ns
margin. A rule that feeds the repair only through a prerequisite of its stamp does not redo the
repair on a build whose stamp is unchanged, in revision A's rules as in revision B's, so the stamp
of revision B's routed repair was removed by hand to make it run. Revision A's partition in this
build kept its earlier routed repair.

.. list-table::
   :header-rows: 1

   * - Figure (flow, slow corner)
     - ``crewkerne`` (``reva-5``)
     - ``crewkerne_b`` (``revb-14``)
     - partition, revision B
   * - Setup WNS (ns)
     - +0.625
     - +0.436
     - +0.519
   * - Hold WNS, slow / fast (ns)
     - +0.283 / +0.104
     - +0.214 / +0.077
     - +0.388 / +0.137
   * - Latest register clock arrival (ns)
     - 2.56
     - 2.35
     - 1.61
   * - Mean arrival, core_clk / ctl_clk (ns)
     - 2.34 / 2.55
     - 1.87 / 2.28
     -
   * - Utilisation, routed, without fill
     - 62.5%
     - 66.3%
     -

The control registers of revision B come 0.41 ns after the core registers, against 0.20 ns in
revision A, because the divider is tapped by the same fixed 0.95 ns for both trees. The own check
of the control clock's offset was not run on revision B, and is likely to fail there.

The router's own report lists 144 shorts in revision B and 150 in revision A, every one between a
TopMetal1 supply strap of the top and a partition, along each partition strap. Sign-off's routing
check, which runs the router's checker afresh, found none. The kit's DRC deck was not run, so the
GDS was not checked for them.

The top's sign-off ``h6_revb_top5`` (``revb-14``) ran the same checks and ``goals``, as
``h6_revb_top3`` and ``h6_revb_top4`` did on ``revb-12`` and ``revb-13`` with the same outcome.
Every check passed but ``frozen`` and ``goals``:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures (``h6_revb_top5``)
   * - placement, macros, grid, electrical
     - pass
     - die 2,007.84 um by 2,646.00 um
   * - routing
     - pass
     - no violation, 1,140,639 um of signal wire
   * - slack
     - pass, 42 items
     - setup +0.296 ns (func, slow), hold +0.047 ns (shift, fast)
   * - clocks
     - pass
     - latency 2.27 ns, skew 1.88 ns (the top's own registers)
   * - ir
     - pass
     - 0.085% (1.0 mV), over the TopMetal1 supply pins
   * - frozen
     - fail, 1 of 3 items
     - ``ports`` and ``pin_order`` pass, ``logic`` 1,153 changes
   * - goals
     - error, 5 of 6 items
     - die width, height and area pass; ``bench_kernel_stall_cycles`` not measured, the bench was
       not run

The hold slack of +0.047 ns passes sign-off but lies under the 0.05 ns that revision A's top keeps
in hand there. The partition's run ``h6_revb_core3`` at commit ``4150552`` passed every check but
``frozen``: setup slack +0.274 ns, hold +0.122 ns, clock latency 1.57 ns, skew 0.22 ns, IR drop
0.069% at the assumed TopMetal2 crossings, no router violation, and 4,045 changes under ``logic``.
Its run ``h6_revb_core4`` on the partition of ``revb-14`` passed every check but ``frozen`` too:
setup slack +0.277 ns, hold +0.141 ns, clock latency 1.57 ns, skew 0.22 ns, IR drop 0.069%, no
router violation, and 4,045 changes under ``logic``.

The pin check passed on the placed and on the final DEFs of ``revb-12``, ``revb-13`` and
``revb-14``.

Pin check
---------

``scripts/check_pins_b`` compares the signal pins of two DEFs. North, south and west pins must keep
their layer, shape and place, east pins their layer, shape, height and order on the new edge, no pin
may reach into the ceded strip, and revision B must keep revision A's height and south-west corner.
Supply pins are the grid's straps and are not compared. It passed on both the placed and the final
DEFs of ``revb-7``:

.. code-block:: text

   pins B: 303 signal pins in A, 303 in B
   pins B: 19 pins on the north edge
   pins B: 30 pins on the south edge
   pins B: 220 pins on the west edge
   pins B: 34 pins on the east edge
   PINS B PASS

It was seen to fail on five bad inputs made from revision B's placed DEF: a north pin moved one site
east, an east pin moved one track up, two east pins swapped, a line that it cannot read, and a
missing file. Each ended with ``PINS B FAIL`` and exit code 1.

It also caught a real fault. The first layout of revision B at commit ``77677e2`` took its pins from
revision A's placement of the earlier commit, because the make rules did not order the two, and
the check failed it with 291 faults. Since commit ``e9d4781`` revision B's placement waits for
revision A's, and the check passes on the placed DEFs of ``revb-11``.

Not run
-------

The top's sign-off left out ``lock``, ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim``,
``size``, ``equiv``, ``rtl``, ``structure``, ``crossings``, ``antenna``, ``power``, ``drc``, ``lvs``,
``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``, ``rebuilt``, ``levels``,
``faults`` and ``record``, and the IR drop was taken over the top's supply pins, not at the
assumed TopMetal2 crossings. The partition's runs left out the same checks. The project's own checks (flat timing, insertion delay, idle power,
scan shift and the four-state reset check) were not run on revision B, so its insertion delay
against the 3.0 ns limit and its idle power are not measured.
