Supply pins of release 1.4
==========================

Each derivative top is supplied through TopMetal1 straps over its whole core height, and the
partition's IR-drop figure assumes that TopMetal2 feeds them over the whole area. The hand-off
abstract gave as pins only the straps over the uncore column and the pieces of the other straps
that cross the channel, so a tool that connects to the abstract's pins would feed each partition
only at the channel.

Cause
-----

The top's power grid makes pins of the TopMetal1 straps that it draws (``-pins TopMetal1``), and it
stops each strap at a partition's edge, since the partition holds TopMetal1. The grid hook
``flow/crewkerne/partition_straps.tcl`` then draws each strap that lands on a partition strap again
over the whole core height, as a special wire without a pin. The abstract's supply pins are exactly
the block's pin shapes (the final DEF's ``PINS``, drawn on TopMetal1's pin layer in the GDS), so over
the partitions the straps stayed out of the abstract, in both revisions and in release 1.3's tops
as well. Giving the hook's straps pins would change the layouts, and with them
the partition's views from which both tops are laid out and the digests of the earlier releases, so
the change is made in the hand-off instead.

Fix
---

``make handoff-1.4`` now writes each top's ``crewkerne_2c.lef`` in its hand-off folder again after
the views are copied (``handoff-supply-pins-crewkerne_2c_1.4`` and ``..._b_1.4`` in
``flow/handoff.mk``). ``scripts/supply_pins.py`` reads the TopMetal1 wires of every supply net from
the special nets of the level's final DEF, joins the pieces that lie on one line into one strap,
and puts every strap into the pin of its net in place of the abstract's TopMetal1 shapes. It stops
if a shape of the old pin lies on no strap, if a TopMetal1 wire is not an upright line, or if a
supply pin and a net do not pair up. The step then runs the check below and writes ``SHA256SUMS``
again, and the spare map's digests are written after it. The top's own abstract in the results
folder and the partition's views are not written.

``scripts/check_supply_pins`` (``make check-supply-pins-1.4`` for both folders) reads the
hand-off abstract line by line and fails on any line that it cannot place. It traces the nets of
the TopMetal1 shapes in the hand-off GDS through TopVia1, the via stacks and the Metal1 rails, with
KLayout's net extraction and the kit's layer map, names them by their TopMetal1 labels and merges
each net's shapes into straps. It then holds each strap to the pins of its net and fails where a
strap has no pin, a pin has no strap, their x, width or y extent differ, a strap does not span the
core rows of the final DEF, a TopMetal1 shape is no rectangle or lies on a net without a label, or
the abstract blocks TopMetal1. A GDS without one of the layers, a missing file and an unreadable
line all fail.

Results
-------

Run ``supply14-1`` is ``make check-supply-pins-1.4`` on the working build's 1.4 hand-off folders as
``make handoff-1.4`` wrote them. Run ``supply14-2`` is the step and the check on copies of those
folders in ``/var/cache/crewkerne/lef/handoff``, from the working build's final DEFs and abstracts
(``build/pd/release_1_4``, variant ``r14``). The hand-off of each level and its final DEF and
abstract were held with ``make -o``, so that nothing of the working build was written.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - Figure
     - A, ``supply14-1``
     - A, ``supply14-2``
     - B, ``supply14-1``
     - B, ``supply14-2``
   * - VDD straps in the GDS
     - 23
     - 23
     - 22
     - 22
   * - VSS straps in the GDS
     - 23
     - 23
     - 21
     - 21
   * - VDD pins over the strap's whole length
     - 4
     - 23
     - 3
     - 22
   * - VSS pins over the strap's whole length
     - 4
     - 23
     - 2
     - 21
   * - Faults
     - 38
     - 0
     - 38
     - 0
   * - Verdict
     - FAIL
     - PASS
     - FAIL
     - PASS

.. code-block:: text

   supply pins: VDD: 23 straps in the GDS, 23 pins, 4 equal over the strap's whole length
   supply pins: FAIL VDD strap at x = 343.56 um (2.20 um wide) runs from y = 3.78 to 2173.50 um, its pin from 1024.10 to 1153.18
   SUPPLY PINS FAIL
   supply pins: VDD: 23 straps, of which 4 were pins over their whole length; 23 shapes before, 23 after
   supply pins: VDD: 23 straps in the GDS, 23 pins, 23 equal over the strap's whole length
   SUPPLY PINS PASS

The abstracts before and after differ only in the 38 TopMetal1 rectangles of the pins that lie over
the partitions and in one comment line that names the step. Over the partitions the straps run over
the core rows (y = 3.78 um to 2,173.50 um), VDD over the column from 3.56 um to 2,173.72 um and VSS
over the column from 3.15 um to 2,174.13 um. The step and its checks of both revisions took
61 seconds, almost all of it the two net extractions.

On revision A's new abstract the check failed as it should (exit 1) with one pin left out, one pin
added 10 um east of a strap, one pin 0.1 um short at its north end, one VDD pin moved onto a VSS
strap (two faults), a line ``FOO ;`` in pin VDD, and a TopMetal1 blockage in the abstract. It failed
on a copy of the GDS without TopVia1 (``holds no shape on TopVia1``) and on a missing GDS. The step
itself stopped (exit 1) on a DEF cut before its special nets, on an abstract whose VDD pin had a
shape 7 um east of every strap, on an abstract without a VSS supply pin and on a missing abstract.

Run ``supply14-3`` took release 1.3's delivered views, in ``build/handoff/crewkerne_1.3`` and
``crewkerne_b_1.3``, with the final DEFs in ``build/pd/release_1_3``, whose digests equal release
1.3's. The delivered abstracts fail the check (50 faults in revision A, 48 in revision B). The step,
written to the scratch folder only, gives 28 VDD and 28 VSS pins in revision A and 27 and 26 in
revision B, and these pass the check against the delivered GDS. The integration notes give these
straps as a correction, and release 1.3's views are not written again.

Not run
-------

``make handoff-1.4`` was not run in the working build, so its hand-off folders still hold the old
abstracts. The step has not run from a clean build. Only its prerequisites were read from make's
database (the hand-off of the level, the final DEF through the final layout, and the top's abstract
through its slow timing view). No integration tool has read the new abstracts.
