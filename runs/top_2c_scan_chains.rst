Whole scan chains of the two-core tops
======================================

A tester shifts chain k from ``scan_in[k]`` through the top's own segment k and chain k of each
partition to ``scan_out[k]``. The partition's stitch gives it four chains of 529 flops (0 to 3) and
four of 528 (4 to 7), and the top's exact split gave its own 1,059 flops as 133 on chains 0 to 2
and 132 on the others. The long partition chains met the long top segments, so the whole chains of
the first working build were 1,188 to 1,191 flops (run ``checks15-2``), and the 1.4 gate, which
judges whole chains, failed.

Two stitchings were written, both as a step after the common stitch in a script that only the
derivative's revision A top runs (``flow/crewkerne_2c/scan_whole.tcl``, selected by
``SCAN_WHOLE``). Both read the partition's chain lengths from its final netlist
(``flow/crewkerne_2c/partition_chains.py``, which traces each chain through buffers, inverter pairs,
delay cells and lockup latches). ``flow/scan_stitch.tcl`` is unchanged, so the partition and
releases 1.0 to 1.3 keep their layouts. Revision B takes revision A's chains with its netlist, as
before.

* ``split`` gives the top's ``core_clk`` segments the complement of both partitions' chains and of
  the top's control and wake flops in that chain, and threads them again between the same latches:
  131 flops on chains 0 to 3, 134 on 4 to 6 and 133 on 7.
* ``pair`` keeps the top's split and threads each long chain of the south partition into a short
  chain of the north one (0 to 4, 1 to 5, and so on), which crosses the eight nets between the
  partitions' west pins.

Both give whole chains of 1,189 and 1,190 flops.

Global routing
--------------

Each stitching was laid out in a tree of its own (runs ``sc-1``, split, and ``sc-2``, pair): revision
A to its final layout and revision B, from revision A's final netlist, to global routing, at 3
threads. In both trees the partition's routed repair ran again at 3 threads, because a new
extraction's date line changes its input's content, so both stitchings were judged on the same
partition views, which differ slightly from the working build's. The exact split of the first
working build is given beside them (run ``work15-1``'s layouts).

.. list-table:: Tracks over the adjusted capacity, first route / after the repairs' rerouting
   :header-rows: 1

   * - Stitching
     - Revision A
     - Revision B
     - Revision B setup, hold at global route (ns)
   * - exact split, first working build
     - 0 / 0
     - 1 / 5
     -
   * - ``split`` (``sc-1``)
     - 1 / 0
     - 1 / 3
     - +1.151, +0.099
   * - ``pair`` (``sc-2``)
     - 0 / 1
     - 3 / 5
     - +1.031, +0.100

Every gcell over lies in revision B's column at the channel's west mouth (x 144 to 201.6 um, y 835
to 1,152 um) or at revision A's partition corner (x 266 to 281 um, y 1,022 to 1,152 um), one track
each. ``pair`` adds the eight crossing nets to the column beside the partitions' pins, where the
load and scan buses already turn, and left revision B five tracks over. ``split`` only shifts the
boundaries between neighbouring segments of the top's placement and left revision B three tracks over, two
fewer than the first working build. ``split`` is kept (``SCAN_WHOLE ?= split`` in
``flow/crewkerne_2c/config.mk``).

Checks
------

The floorplan check judges a top's balance on whole chains when it is given the partition's chain
lengths (``CHECK_PARTITION_CHAINS``), as the 1.4 gate now does. On ``sc-1``'s placed revision A it
reads segments of 131, 131, 131, 131, 134, 134, 134 and 133 flops and whole chains of 1,189 to
1,190, and passes. On the first working build's placed revision A it reads whole chains of 1,188 to
1,191 and fails, and it stops on an unparsed line in the chain lengths. The netlist trace stops on a
copy of the partition's netlist with one scan input cut (chain 2, after 9 flops).

Releases 1.0 to 1.3
-------------------

Those releases judged each level's own segments, and their whole chains were not balanced.
``make measure-whole-chains`` runs the scan shift simulation on each top's final netlist in the
repository's build (the layouts of run ``signoff-7``'s commit, equal to their digests) and lists the
whole chains:

.. list-table::
   :header-rows: 1

   * - Release
     - Whole chains 0 to 7, both revisions (flops)
   * - 1.0, 1.1, 1.2
     - 1,739, 1,739, 1,739, 1,736, 1,736, 1,736, 1,736, 1,735
   * - 1.3
     - 1,739, 1,739, 1,739, 1,739, 1,736, 1,736, 1,736, 1,735

Every chain shifted without a wrong bit. Those releases are not rebuilt.
