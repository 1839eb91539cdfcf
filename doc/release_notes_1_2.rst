..
   ============================================================================
   release_notes_1_2.rst    Release 1.2, functional ECO 1 on release 1.1
   ============================================================================

###############################
Vandalia-EDC Release Notes 1.2
###############################

Release 1.2 delivers the block ``vandalia_edc`` with functional ECO 1 and
its tile ``edc_tile`` unchanged from release 1.1. It is built by commit
6c85cc2 in the release run release_1_2b: a clean clone of that commit, an
empty build folder, ``make signoff ECO_START_FROM=FILE`` with the archived
routed top of the release run release_1_1 (Vandalia-EDC Release Notes 1.1)
as ``FILE``, and then ``make eco.handoff`` with the same setting, at the
flow's 8 threads, with no commit brought in during the run. The ECO's make
rules took that database only after its SHA-256 matched the one that
release 1.1's hand-off manifest and sign-off report give, and the rebuilt
synthesized top matched release 1.1's too. The run is recorded in
runs/release_1_2b.rst and has its row in the runs table.
``signoff run --record`` of that run wrote the figures of both levels to
runs/signoff.csv, where they equal those of run eco1_repair_8.

The archived start is needed because the frozen flow does not rebuild
release 1.1's routed top byte for byte. The earlier clean run release_1_2
rebuilt it and failed sign-off at the top (runs/release_1_2.rst).

Release 1.2 is built again only at its commit 6c85cc2, by ``make signoff
ECO_START_FROM=FILE`` with release 1.1's archived routed top as ``FILE``.
That database is kept outside the repository, as no routed database is
committed. Later commits no longer carry the patches, the ECO stage on
release 1.1's top or its make targets. From release 2.0 on, the change
is part of the RTL, the reference model and the testbench, and the flow
builds both levels from them.

1. What Changed in Behaviour
============================

The change request lets no packet request wait on a capture or swap that
has not started (Vandalia-EDC Interface Specification, sections 5.3, 7, 8
and 9.2). The host rules of release 1.1 that forbade such requests are
removed. The changes are given in the following table.

.. table:: Behaviour of release 1.2 against release 1.1

   ==========================================  =============================  ==========================================
   Request                                     Release 1.1                    Release 1.2
   ==========================================  =============================  ==========================================
   Capture read (0x6) meeting an armed         waits for the capture, so      answered at once with status 2 (capture
   capture that has not started                hangs without a pulse          pending) and a data word of 0
   Error report (0x5) meeting such a capture   waits in the trainer's buffer  discarded at once and counted in
   at the trainer's buffer read                read                           ``REPORT_COUNT.discarded``
   ``TRAIN_CTRL`` commit that finds the        waits for the slot, so hangs   refused before the trainer writes word
   pending slot full behind a deferred swap    without a pulse                2p, status 3 (commit refused), nothing
   with no pulse yet                                                          changed
   Commit that finds the slot empty            taken                          taken, unchanged
   Request meeting a running capture           waits for its end              waits for its end, unchanged
   ==========================================  =============================  ==========================================

The response header's bits 23 to 20 carry the status (0 success, 1 out of
range, 2 capture pending, 3 commit refused). A host that sends a refused
commit again after the swap's ``dac_align`` pulse gets it taken. The
reference model, the specification and the interface specification take
the change, each rule with a model test, and the design review table holds
the change's findings E1 to E5 with their tests and runs.

2. What Changed in Layout
=========================

The ECO is a scripted stage on release 1.1's routed top. The ports, pins,
pin order and outline are release 1.1's, no start cell moved, and the
tiles and their views are release 1.1's (byte-identical in the release
run). The patched RTL was synthesized, the fan-in cones of the changed
registers were taken into the routed database, the gates left without
loads were removed, and only the new cells were placed and the changed
nets routed again. The two added status registers are scan flops,
stitched ahead of their nearest scan flops and clocked from those flops'
leaves. A repair stage on the extracted wires gave 4 start cells on paths
within 10 ps of setup the SLVT flavour of their own cell and put one delay
cell ahead of tile 1's pin ``in_data[28]``. The sign-off figures are
compared in the following table (the release runs release_1_1 and
release_1_2b).

.. table:: Top sign-off, release 1.1 against release 1.2

   ================================  ============  ============
   Figure                            Release 1.1   Release 1.2
   ================================  ============  ============
   Setup at SS                       +7.7 ps       +9.3 ps
   Hold at FF                        +1.1 ps       +2.7 ps
   Port-register skew at SS          38.0 ps       38.7 ps
   Clock-pin slew at TT              44.3 ps       44.3 ps
   Static IR drop (VSS)              1.92%         1.93%
   Power at TT, workload             190.3 mW      190.4 mW
   Placed cells                      16,959        17,873
   Registers                         2,267         2,269
   Cells added, removed, moved       -             2,130, 1,216, 0
   Cells resized                     -             4
   Nets routed again                 -             4,701
   Router and DRC violations         0, 0          0, 0
   ================================  ============  ============

Fillers are not counted. The new cells lie in x 40 to 211 um and y 453 to
515 um, beside the kernel store's SRAM and capture SRAM B, and the delay
cell stands at the west edge (runs/eco1.rst, section 4, with pictures).

3. What Is Signed Off
=====================

Both levels read SIGNOFF PASS in the release run: the tile with 26 checks
(setup +8.6 ps at SS, hold +5.1 ps at FF, as in release 1.1) and the ECO's
top with 29 (``signoff/vandalia_edc_eco1.toml``, whose ``[frozen]`` table
starts from release 1.1's routed top): frozen ports, pins, pin order,
outline, placement and clock tree, the ECO's goals, and every check of
release 1.1's top. ``signoff run --release`` on the same build read
SIGNOFF PASS for the tile (27 checks) and the ECO's top (30 checks). The
lock check has nothing to compare in a clone outside the project's
folder, and ``signoff lock`` in the project reads LOCK PASS with the same
locked limits.

The own checks on the ECO's database (``make eco.checks``) passed but for
one part: loads, port-to-port latency (13 stages), four-state reset on the
patched RTL, scan shift through all 8 chains (4,316 cycles), the floorplan
and scan targets (every flop a scan flop, chains of 283 to 284 flops,
SLVT 0.4%), and flat timing in all four sessions (setup +9.3 ps at SS,
hold +2.2 ps at FF in both modes). The flat check's comparison of the
tile's views with flat timing fails (section 4), so ``make signoff`` ended
with a failure. With that own check failing, the block is not signed off
in the specification's terms, as in release 1.1. The tile's own checks
passed (loads, scan shift, floorplan and scan targets, SLVT 1.8%), and
``make eco.handoff`` compared both levels' pin order with the committed
tables, which matched.

4. What Is Open, and Why
========================

- Flat timing's comparison of the tile's views (``signoff/pending``, rows
  ``flat_timing`` and ``eco1_flat_timing``): release 1.1's views read hold
  at FF 11.3 ps better than flat from the top into the tiles, 6.7 ps from
  the tiles and 18.0 ps between them. An ECO of the top does not change the
  tile's views. Flat timing itself passes on release 1.2's top (hold
  +2.2 ps at FF), where release 1.1's read -1.6 ps.
- The frozen top flow does not repeat, so ``make`` without the archived
  start builds an ECO on a different top (README, open items).
- Release 1.2's bench runs no commit that still waits in the trainer
  when a ``SWAP_CTRL`` write fills the pending slot first, and no commit
  that finds the kernel store busy at its write, and it leaves the mutant
  ``u_trainer.commit_immediate`` inverted alive. Commits ce161df and
  cbce755, after the release, add bench parts that kill the mutant and
  run both cases (branches 240 of 240). They change no design file, so
  the databases and views of release 1.2 stand.
- The ECO's patch rebuilds the inputs of 98 registers (1,200 cells), more
  than the change needs, because it is matched by structure alone.
- As in release 1.1: the tiles' clock-pin spread, the hold delay cells at
  the top, IR drop close to its limit, and the fakeram7 SRAM models.

5. Views Delivered
==================

``make eco.handoff ECO_START_FROM=FILE`` writes, for each level, into
``build/handoff_eco1/LEVEL/`` the views of release 1.1's list
(Vandalia-EDC Release Notes 1.1, section 4) and a ``MANIFEST.txt``. The
top's views are written by the frozen view script from the ECO's final
database, one corner a session, and its SPEF is the ECO's sign-off run's.
The tile's final database, LEF, Liberty and netlist in the release run
are byte-identical to release 1.1's, and its SPEF and GDS differ from
release 1.1's in their date stamps alone (the GDS compared record by
record without the library's and structures' dates). None of these files
is committed.
