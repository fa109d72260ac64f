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

Revision B from revision A's final netlists
-------------------------------------------

The ``logic`` item of the ``[frozen]`` table failed at both levels because revision B started from
revision A's synthesised netlists. Its chains were stitched again by location, so nearly every
scan flop of the partition (4,045 changes) and many at the top had another scan input than in
revision A. The timing repair also rebuilt cones of logic in both revisions, so the two layouts
held different ``remap`` gates. Turning pin swaps off in revision B alone could not help, since
revision A's own rebuilt cones stay in the netlist that the check starts from.

Revision B now starts from revision A's final netlist of each level. The top was laid out six
times this way (``revb-15`` to ``revb-20``, judged in ``h8_revb_top1`` to ``h8_revb_top5`` but for
``revb-16``) and the partition twice (``core-b5`` and ``core-b6``, in ``h8_revb_core1`` and ``h8_revb_core2``), all in
one build with revision A laid out beside them (``reva-6``). The layout's start script
(``flow/crewkerne_b/start_netlist.tcl``) reads revision A's final database, removes fill and
antenna diodes, takes out the clock trees from their root nets down, and removes every other
buffer. What is left keeps revision A's logic, its rebuilt cones, its scan chains and lockup
latches, and its register names. The chains are then not stitched again, and every repair of
revision B runs with pin swaps off, which also stops it rebuilding logic. The flow's own repair
after detailed placement swaps pins and rebuilds cones whatever the settings say, even where setup
is met (19 swaps and 4 rebuilt cones at the top in ``revb-15``, and 11 swaps and 5 rebuilt cones
in ``revb-16``, where setup had been repaired ahead of it), so revision B replaces that step with
its own (``flow/crewkerne_b/place_repair.tcl``), which sizes and buffers only. Both levels then
pass ``logic`` with no change:

.. code-block:: text

   h8_revb_core2  frozen  ports: 0 changes; logic: 0 changes
   h8_revb_top5   frozen  ports: 0 changes; logic: 0 changes; pin_order: 0 changes

The first trial (``h8_revb_top1``), with the flow's own repair after placement, left 23 changes
at the top. The five that sign-off prints lie behind ``remap3116``, a cone that this repair had
rebuilt (``its logic differs from remap3116.Y on``), and the layout holds five such gates that
revision A's does not. The partition of that trial (``h8_revb_core1``) already passed, with two
pin swaps from the same step.

Revision A's chain order costs little wire in revision B's outline. ``flow/crewkerne_b/scan_length.tcl``
sums the Manhattan distance from each scan input to the cell that drives it, through repeaters:

.. list-table::
   :header-rows: 1

   * - Level
     - Chains stitched in revision B (``revb-14``)
     - Revision A's chains (``core-b6``, ``revb-19``)
     - Revision A's own layout
   * - Partition, 4,227 hops
     - 112,289 um
     - 121,031 um
     - 119,923 um
   * - Top, 1,255 hops
     - 80,634 um
     - 78,939 um
     - 75,062 um

The partition's chains are 8% longer in the narrower outline, and the top's are no longer.

Control clock tap and hold
--------------------------

The top's tree script takes its tap of the divider's clock pin from ``CONTROL_CLOCK_TAP``, with
revision A's 0.95 ns as the default. Revision A's tree step gave a byte-identical database with
the old and the new script. Revision B taps the divider at 1.15 ns. With revision A's tap the
control registers came 0.41 ns after the core registers in ``revb-14``. The own offset check
gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Offset, ``h8_revb_top1``
     - Offset, ``h8_revb_top5``
     - Limit
   * - slow
     - +0.093 ns
     - -0.130 ns
     - 0.28 to 0.30 ns, less the port registers' spread
   * - typical
     - +0.047 ns
     - -0.095 ns
     -
   * - fast
     - +0.011 ns
     - -0.088 ns
     -

The offset moves by up to 0.22 ns between layouts with the same tap (+0.093 ns in
``h8_revb_top1``, +0.001 ns in ``h8_revb_top3`` and -0.130 ns in ``h8_revb_top5``, all at the
slow corner), so the tap of 1.15 ns keeps it inside the limit with about 0.15 ns to spare, not
more.

Revision B's top held only +0.047 ns of hold at sign-off in ``h6_revb_top5``, because the repair
before routing had left +0.077 ns at the fast corner and the repair on the routed layout then
only mended negative slack. With the routed repair set to the top's 0.1 ns margin as well, the
worst hold at sign-off was +0.053 ns (``h8_revb_top4``), from ``stim_ready`` into
``u_stim.stim_valid`` at the fast corner, which the flow read at +0.102 ns on its own extraction
and so left alone. The routed repair of revision B's top now aims at 0.15 ns by the flow's
extraction. It reached +0.115 ns there, and sign-off's worst hold is +0.125 ns
(``h8_revb_top5``), from ``u_resets.u_ctl_sync.stage[1]`` into a scan input.

The layout ``revb-17`` (``h8_revb_top2``) failed ``electrical`` at the slow corner on the net from
``test_mode`` into ``u_core2``: 2.624 ns against a limit of 2.507 ns. That net is driven by an
inverter of revision A's repair that now serves two partitions, and the partition antenna diodes
are added after the last buffering. A slew margin of 20% left 2.511 ns (``h8_revb_top3``), and
35% passes.

The flat check still reads hold in shift mode at the fast corner as +0.049 ns, under 0.05 ns, on
the output port ``axi_rdata[26]``, which the top's sign-off reads at +0.126 ns, since the flat
check counts the port budgets from the top's own registers.

Sign-off of the final layouts
-----------------------------

Both levels were judged with ``--only
placement,macros,routing,slack,clocks,electrical,frozen,grid,ir,crossings,equiv``, from the
scripts of commit ``dbc65f6`` on the RTL of commit ``3eda206`` (the partition with those of
``16128ee``, which are the same for it):

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, ``h6_revb_core4``
     - Partition, ``h8_revb_core2``
     - Top, ``h6_revb_top5``
     - Top, ``h8_revb_top5``
   * - Setup slack, func, slow (ns)
     - +0.277
     - +0.019
     - +0.296
     - +0.662
   * - Hold slack, worst (ns)
     - +0.141
     - +0.139
     - +0.047
     - +0.125
   * - Clock latency / skew (ns)
     - 1.57 / 0.22
     - 1.46 / 0.17
     - 2.27 / 1.88
     - 2.26 / 1.41
   * - IR drop
     - 0.069%
     - 0.070%
     - 0.085%
     - 0.084%
   * - Router violations
     - 0
     - 0
     - 0
     - 0
   * - Global-route overflow (tracks)
     - 42
     - 84
     - 2,276
     - 1,094
   * - ``frozen`` ``logic``
     - 4,045 changes
     - 0 changes
     - 1,153 changes
     - 0 changes
   * - ``equiv``, ``crossings``
     - not run
     - pass
     - not run
     - pass

Every judged item passes at both levels. Each ``frozen`` check still fails on one item, because
``signoff/pending`` keeps the rows ``crewkerne_b:frozen:logic`` and
``crewkerne_b_core:frozen:logic`` for a miss that is gone, and sign-off fails a row under which
nothing fails. Those rows must be removed. The partition's setup slack fell from +0.277 ns to
+0.019 ns, most likely because its repairs may no longer swap pins or rebuild logic. This was
not tried apart from the other changes.

The project's own checks on these layouts (``h8_revb_top5`` with ``h8_revb_core2``, through a
folder of links under the names that the checks read) gave:

.. code-block:: text

   flat timing    func slow: setup +0.019 ns, hold +0.361 ns     func fast: setup +2.470 ns, hold +0.114 ns
                  shift slow: setup +17.189 ns, hold +0.306 ns   shift fast: setup +18.761 ns, hold +0.049 ns
                  FLAT timing PASS: 4 sessions
   latency        insertion delay 2.341 ns (2.458 derated) against 3.0 ns; the top's port registers lie
                  within 74 ps (core_clk) and 15 ps (ctl_clk) of their means, against 300 ps;
                  FLAT latency PASS
   offset         -0.130 ns (slow), -0.095 ns (typical), -0.088 ns (fast); FLAT offset PASS
   scan shift     partition: 8 chains of 528 or 529 flops, 0 bits wrong; top: 8 chains of 1,735 to
                  1,739 flops through the three partitions, 0 bits wrong; SCAN SHIFT PASS

The pin check passed on the placed and the final DEFs of ``revb-15``, ``revb-17``, ``revb-19`` and
``revb-20``. The own
checks gave the same figures on ``h8_revb_top4``, but for flat hold in func mode (+0.313 ns at
the slow corner, +0.054 ns at the fast one).

Not run
-------

The top's and the partition's sign-off left out ``lock``, ``design``, ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``size``, ``rtl``, ``structure``, ``antenna``, ``power``, ``drc``,
``lvs``, ``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``, ``rebuilt``,
``levels``, ``goals``, ``faults`` and ``record``. The idle power and the four-state reset check
were not run on these layouts. Revision A was laid out again with the same scripts in the same
build (``reva-6``), but was not judged by sign-off here.
