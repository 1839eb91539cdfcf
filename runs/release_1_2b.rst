..
   ============================================================================
   release_1_2b.rst    Release run release_1_2b, release 1.2
   ============================================================================

####################################
Release run release_1_2b, release 1.2
####################################

1. What Was Run
===============

A clean clone of commit 6c85cc2, an empty build folder, and then

.. code-block:: text

   make signoff ECO_START_FROM=FILE
   make eco.handoff ECO_START_FROM=FILE
   signoff run signoff/vandalia_edc_eco1.toml --release --out build/signoff/vandalia_edc_eco1.release
   signoff run signoff/edc_tile.toml --release --out build/signoff/edc_tile.release

at the flow's 8 threads, on the machine that built release 1.1, with no
commit brought in during the run (``make signoff`` from 07:20 to 09:00).
``FILE`` is a read-only copy of the routed top of the release run
release_1_1, kept outside the repository. The run made release 1.2.

The ECO's make rules copied it to ``build/eco/start/9_final.odb`` after
checking it against ``eco/start.sha256``, and wrote into
``build/eco/start/origin.txt``:

.. code-block:: text

   release 1.1's routed top, sha256 9f023cccda73caac538549bb54b8cbaeffb63b87943b49306b051ba079f9e30e, from ...

The synthesized top that the run rebuilt matched release 1.1's hash, and
the ECO's sign-off report names the start by the same hash. The same
check stopped with ``FAIL ECO start`` when given the rebuilt top of run
release_1_2 (sha256 57b6831f...).

2. Results
==========

The figures of the release run are given in the following table.

.. list-table:: Release run release_1_2b
   :header-rows: 1

   * - Item
     - Result
   * - Tile sign-off (``--record``)
     - SIGNOFF PASS, 26 checks; setup +8.6 ps at SS, hold +5.1 ps at FF
   * - Tile views
     - final database, LEF, Liberty at SS, TT and FF and netlist
       byte-identical to release 1.1's; SPEF and GDS differ in their date
       stamps alone (GDS compared record by record without the dates)
   * - ECO stage
     - 2,130 cells added, 1,216 removed, 0 moved, 4 resized (SLVT), 4,701 nets routed again
   * - ECO sign-off (``--record``)
     - SIGNOFF PASS, 29 checks; setup +9.3 ps at SS, hold +2.7 ps at FF,
       port-register skew 38.7 ps at SS, clock-pin slew 44.3 ps at TT,
       IR drop 1.93% (VSS), 190.4 mW at TT, DRC and LVS passed, frozen
       table passed
   * - ``signoff run --release``
     - SIGNOFF PASS for the tile (27 checks) and the ECO's top (30 checks)
   * - Own checks, tile
     - loads, scan shift (8 chains, 492 cycles), floorplan and scan
       targets, SLVT 1.8%: passed
   * - Own checks, ECO's top
     - loads, latency, four-state reset, scan shift (8 chains, 4,316
       cycles), floorplan and scan targets (SLVT 0.4%): passed
   * - Flat timing, ECO's top
     - setup +9.3 ps at SS, hold +2.2 ps at FF, both modes: passed. Model
       comparison: failed (below)
   * - Hand-off and pin order
     - ``make eco.handoff``: passed for both levels; both manifests name
       commit 6c85cc2 (clean) and a SIGNOFF PASS run on the database
       handed off; pin order of both levels equal to the committed tables

The ECO's final database is byte-identical to run eco1_repair_8's
(sha256 d000e1b8...), made from the same start in the release run
release_1_1's build folder, and the figures that ``--record`` wrote to
runs/signoff.csv are unchanged from that run's. Every stage of the ECO
therefore repeated here, at 8 threads.

The routed top of release 1.2 (release_1_2b.png) was drawn by the frozen
picture script (``flow/image.tcl``, stage 9_final, resolution 0.1) in the
run's hand-off folder, whose top build is the ECO's, and shrunk to 360
pixels wide by scripts/shrink_image.py. The change's cells are too small
to see at this scale; eco1.rst, section 4, shows them.

.. image:: release_1_2b.png

3. What Failed
==============

The flat check's comparison of the tile's views with flat timing failed,
as in run eco1_repair_8, and ``make signoff`` ended with a failure on it:

.. code-block:: text

   func   FF     top to tile    hold        +9.3     +20.6    +11.3  FAIL: model optimistic by more than 1 ps
   func   FF     tile to top    hold        +4.2     +10.9     +6.7  FAIL: model optimistic by more than 1 ps
   func   FF     tile to tile   hold        +8.0     +26.0    +18.0  FAIL: model optimistic by more than 1 ps
   func   SS     tile to top    setup     +335.6    +343.5     +7.9  FAIL: model optimistic by more than 1 ps

The views are release 1.1's, which an ECO of the top does not change
(``signoff/pending``, rows ``flat_timing`` and ``eco1_flat_timing``).
Flat timing itself passed in all four sessions.

The lock check reads N/A in a clone outside the project's folder, since
it has nothing to compare there. ``signoff lock`` in the project read
LOCK PASS, and the locked limits are unchanged since commit 6c85cc2.

4. Not Checked
==============

The release run did not rebuild release 1.1's top, and did not run its
sign-off again: release 1.1's sign-off report names the same database.
The bench part that kills the mutant ``u_trainer.commit_immediate``
inverted came after the release (commit ce161df), so this run's mutant
check still lists that survivor, with 28 of 30 mutants caught.
