Partition repair on the routed layout with sign-off's parasitics
================================================================

Sign-off of route-2 missed setup at the slow corner by 0.136 ns on 12 endpoints, from
``ex_rs2_value[3]`` to ``u_fetch.if_pc[11]``, where the flow's own extraction had read +0.143 ns.
The repair stage on the routed layout (``6_1_fill``) saw nothing to repair. The partition's hold at
the fast corner was +0.050 ns, which flat timing at the top would read about 0.054 ns tighter.

Cause
-----

The flow extracts with its platform's rules file at one nominal corner. Sign-off extracts with the
kit's own rules file and scales the wires to maximum RC at the slow corner and minimum RC at the fast
one. On the core-1 layout the two read the same paths 0.244 ns apart at the slow corner:

.. code-block:: text

   core-1, flow's extraction:      setup slow +0.302, hold fast +0.067 ns
   core-1, sign-off (slack check):  setup slow +0.0579, hold fast +0.0520 ns

A blanket setup margin would have to cover that gap everywhere and would repair paths that meet.

Fix
---

The repair stage now reads sign-off's own parasitics of the routed layout, one SPEF file a corner
(``read_spef -corner``), when ``ECO_PARASITICS`` names the parasitics folder of a sign-off run
``--only parasitics`` on that layout. Make writes the layout's DEF with the routed stage's report
(``judge/5_3_fillcell.def``, written before extraction), runs that sign-off, and passes the folder;
the rule is to be added to the flow's make file, as given below. Without the variable the stage
warns and reads the flow's extraction, as it did before. After the repair, nets whose cells changed
are routed again, and the result is timed by the flow's extraction only, because sign-off has not
extracted it yet.

The stage's first reading on core-1 equalled sign-off's to the picosecond:

.. code-block:: text

   eco: setup and hold, slow then fast, before, by sign-off's extraction: 0.058 0.221 1.609 0.052

The partition also keeps 0.1 ns of hold in hand (``HOLD_SLACK_MARGIN``) at every repair, and the
repair on the routed layout runs whenever hold is below that margin (``ECO_HOLD_MARGIN``), which
the partition alone sets. On core-2 it found 74 endpoints under the margin at the fast corner,
among them the data memory's data inputs (``A_DIN``), the load port's write data and scan inputs in
the checkpoint FIFO. It inserted 516 hold buffers, resized 14 cells and routed 905 nets again, with
no router violation. The closest hold check left is a removal check from ``rst_n``:

.. code-block:: text

   eco: after repair, by sign-off's extraction and new wires estimated: 0.058 0.377 1.609 0.140
   eco: 905 nets to route again

Timing views
------------

Each corner's view is written in a session of its own, with that corner's libraries alone, from
the final constraints with their 159 ``set_driving_cell`` lines taken out. The logs of core-2 show
this for the slow, fast and typical views. The views were still taken from the flow's extraction,
so ``flow/views.tcl`` now reads sign-off's parasitics of the final layout where ``VIEW_PARASITICS``
names them. On core-2, against the views from the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Arcs of the fast view
     - Extreme, flow's extraction
     - Extreme, sign-off's
     - Change, mean and range
   * - clock to output, rising (87 outputs)
     - 0.860 ns
     - 0.887 ns
     - +0.028 (+0.011 to +0.079) ns
   * - hold at inputs, rising data (156 inputs)
     - 0.446 ns
     - 0.477 ns
     - +0.041 (-0.019 to +0.088) ns
   * - setup at inputs, rising data
     - 0.227 ns
     - 0.198 ns
     - -0.036 (-0.081 to +0.024) ns

The flow's views asked up to 0.088 ns less hold of the top at the partition's inputs than
sign-off's wires give, which may account for part of what flat timing finds tighter.

Results
-------

Sign-off runs core-1 and core-2, ``--only slack,clocks,electrical,grid,ir`` and, on core-2,
``placement,routing,antenna`` too:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-2
     - core-1
     - core-2
   * - Setup slack, slow / typical / fast
     - -0.136 / +1.108 / +1.560 ns
     - +0.058 / +1.130 / +1.586 ns
     - +0.046 / +1.130 / +1.586 ns
   * - Hold slack, slow / typical / fast
     - +0.191 / +0.098 / +0.050 ns
     - +0.240 / +0.130 / +0.052 ns
     - +0.408 / +0.248 / +0.140 ns
   * - Shift mode, worst hold
     - +0.050 ns
     - +0.052 ns
     - +0.140 ns
   * - Cells placed, cell area
     - 41,565, 630,393 um2
     -
     - 41,988, 631,743 um2
   * - Utilisation
     - 77.68%
     -
     - 77.78%
   * - Router violations
     - 0
     -
     - 0

The kit's DRC deck ran on the core-2 GDS in a sign-off run of its own (``--only drc``, 20 minutes)
and passed its 3 items. It takes the SRAMs as the kit's black boxes and did not check density, so the
minimum density of TopMetal1 is still unjudged.

Run core-3 synthesised RTL 47b7e79, whose only change since 6a85c25 is the reset flag of an
assertion in the checkpoint logic. The netlist came out the same, so the layout stages stood, and
the repair on the routed layout, the final stage and the views were made again through the make rule
below. The repair read the same figures as in core-2, and the last sign-off run (``--only
slack,clocks,electrical,grid,ir,placement,routing,antenna,drc``) gave core-2's figures to the
picosecond: setup +0.046 ns, hold +0.140 ns, mean clock arrival 1.486 ns, drop 0.081%, no router or
DRC violation. Every check passed but slack, which fails only on the pending row of the old setup
miss.

Make rule
---------

The flow's make file needs these lines, after the levels' stages, for the partition of revision A.
Revision B's partition needs the same with its own folders:

.. code-block:: make

   # sign-off's extraction of the partition
   # The repair on the routed layout reads sign-off's parasitics of the routed
   # layout before it, and the timing views those of the final layout, so that
   # both see each corner as sign-off times it.
   pd_core_parasitics = $(PD_BUILD)/crew_core/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
   define pd_core_extraction
   cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/crew_core.toml -D pd=$(PD_BUILD) \
     -D def=$(1) --only parasitics -j $(PD_THREADS) --out $(PD_BUILD)/crew_core/$(2)_parasitics
   endef

   $(eval $(call pd_judge,crew_core,5_3_fillcell,5_route.sdc,extraction))

   $(call pd_core_parasitics,eco): $(PD_BUILD)/crew_core/judge/5_3_fillcell.figures
   	$(call pd_core_extraction,judge/5_3_fillcell.def,eco)

   $(PD_BUILD)/crew_core/stamps/6_1_fill: $(call pd_core_parasitics,eco)
   $(call pd_results,crew_core)/6_1_fill.odb: export ECO_PARASITICS = $(dir $(call pd_core_parasitics,eco))

   $(call pd_core_parasitics,view): $(pd_views)/6_final.odb
   	$(call pd_core_extraction,results/ihp-sg13g2/crew_core/base/6_final.def,view)

   $(foreach corner,slow fast typ,$(pd_views)/crew_core_$(corner).lib): $(call pd_core_parasitics,view)
   $(pd_views)/crew_core_%.lib: export VIEW_PARASITICS = $(dir $(call pd_core_parasitics,view))

What failed or was not checked
------------------------------

Every check of the core-2 and core-3 runs passed but for one item: slack fails only because the
pending row of the old setup miss now covers nothing and must be removed. In core-1 and core-2 the repair took
``ECO_PARASITICS`` from the command line. The rule above was then run once, in core-3, from a make
file read after the project's own: it ran both sign-off extractions, the repair read the same figures
as in core-2, and the three views read sign-off's parasitics. The setup slack after the hold repair
fell 12 ps, to +0.046 ns, because the rerouted nets move their neighbours, which the repair does not
foresee. Flat timing across both levels was not run, since the top has not been laid out again with
this partition.
