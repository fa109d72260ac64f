Release 1.0
===========

Release 1.0 of Crewkerne is commit ``be75323``. It holds the design of commit ``2d66e5f`` and adds
only the sign-off figures that run ``signoff-3`` recorded in ``runs/signoff.csv``. Both revisions
are signed off from that one build, and ``signoff run --release`` then passed at every level from the
same checkout, which sat beside the locked limits so that the lock check compared them.

Runs
----

``make signoff`` from a clean clone of ``2d66e5f`` (run ``signoff-3``, described in
``signoff_clean.rst``) built all four levels to GDS, signed each off with ``--record``, ran every
own check of both revisions on the final layouts and built the hand-off views. The release runs
followed one at a time on the same build, at commit ``be75323``:

.. code-block:: text

   SIGNOFF PASS crew_core: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS crewkerne: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS crewkerne_b_core: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS crewkerne_b: 32 passed; not applicable: rebuilt, faults

The lock check passed at every level, and the record check compared each run's figures with
``runs/signoff.csv`` and found them within its 2% (24 items at each partition, 25 at each top).
The four runs took 14, 19, 13 and 16 minutes.

Hand-off views
--------------

``make handoff`` wrote the views below from the ``signoff-3`` build into ``build/handoff``, one
folder a level, each with a ``SHA256SUMS`` file. ``doc/integration.rst`` describes them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Folder
     - Contents
   * - ``crew_core``
     - revision A's partition: ``crew_core.gds``, ``.lef``, ``.v``, Liberty at the slow, typical and
       fast corners, sign-off's SPEF at each corner, and constraints for each mode and corner
   * - ``crewkerne``
     - revision A's top, the same set under the name ``crewkerne``
   * - ``crewkerne_b_core``
     - revision B's partition, laid out again in its narrower shape, the same set
   * - ``crewkerne_b``
     - revision B's top, the same set
   * - ``metal_density.csv``
     - the metal density of both revisions' final GDS, per layer and window

The first 16 hex digits of each GDS's SHA-256 in that build were:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Folder
     - File
     - SHA-256, first 16 digits
   * - ``crew_core``
     - ``crew_core.gds``
     - ``d6e44198d0af8cbf``
   * - ``crewkerne``
     - ``crewkerne.gds``
     - ``4460deba58d4980d``
   * - ``crewkerne_b_core``
     - ``crew_core.gds``
     - ``a1792bba22f1fedf``
   * - ``crewkerne_b``
     - ``crewkerne.gds``
     - ``948920709136c2c2``

The digests name this build alone. A build of the same scripts at 8 threads (runs ``colvias-a``
and ``colvias-b``) gave the same flow and sign-off timing figures at both tops, but GDS files that
differ in bytes, so a rebuild is compared by its figures and by sign-off, not by digest.

Whole scan chains
-----------------

This release's checks judged each level's own chain segments. Measured afterwards on the final
netlists of its layouts, rebuilt to their digests in the repository's build, by the scan shift
simulation (``make measure-whole-chains``), the whole chains from ``scan_in[k]`` through the top's
segment and chain k of each partition to ``scan_out[k]`` are 1,739, 1,739, 1,739, 1,736, 1,736, 1,736, 1,736 and 1,735 flops in both
revisions, four flops apart, where release 1.4 judges one. Every chain shifted without a wrong
bit. The release is not rebuilt for this.

What stays open
---------------

No limit is open. Revision B's top still routes globally 440 tracks over the adjusted capacity in
the column beside ``u_core1``, which detailed routing clears (``top_congestion.rst``), and revision
B's partition keeps +0.019 ns of setup slack. Sign-off's DRC ran without the kit's extra rules,
which it leaves out of a release of over 10,000 cells, and without the density rules, which the
chip's fill must meet (``doc/integration.rst``, section Metal density). The testbench's README,
section Limits, lists what the bench does not reach and the top's undecided mutant survivor.
