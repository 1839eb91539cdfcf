..
   ============================================================================
   release_notes_1_1.rst    Release 1.1 of the block and the tile
   ============================================================================

###############################
Vandalia-EDC Release Notes 1.1
###############################

Release 1.1 delivers the block ``vandalia_edc`` and its tile ``edc_tile``
as built by commit 8d4011f in the release run release_1_1: a clean clone of
that commit, an empty build folder, ``make signoff`` and then ``make
handoff`` at the flow's 8 threads, with no commit brought in during the
run. The run is recorded in runs/release_1_1.rst and has its row in the
runs table; ``signoff run --record`` of that run wrote the figures of both
levels to runs/signoff.csv. Release 1.0 (Vandalia-EDC Release Notes 1.0)
was made from commit 5ee4a2d with the top not signed off.

1. What Changed Since Release 1.0
=================================

The RTL, the reference model, the testbench, the constraints and the
locked limits are those of release 1.0; the flow changed:

- The top's runs repeat: the placement and the tree leave out the
  mirroring pass, which gave different databases from identical inputs.
  The release run repeated run top_route_7b in every figure.
- Port-register skew: the ECO stage's clock edits are timed on placement
  estimates of the nets they change, a leaf may take up to 12 more port
  registers and fill to 28, and the ECO relays a register clock pin over
  55 ps at SS. Skew from 68.7 ps at SS, 4 registers over (release 1.0), to
  38.0 ps, none over.
- Hold: registers below clock nets that the ECO's clock edits change are
  repaired with 12 ps more, hold into the tiles' pins with 16 ps more, and
  the ECO's slew repair stays 30% inside the limit. Hold from -4.4 ps to
  +1.1 ps at FF.
- Flat timing counts its port budgets from the top registers' mean clock
  arrival, as the top's sign-off does.

2. What Is Signed Off
=====================

Both levels read SIGNOFF PASS in the release run: the tile with 26 checks
(setup +8.6 ps at SS, hold +5.1 ps at FF) and the top with 28 (setup
+7.7 ps at SS, hold +1.1 ps at FF, port-register skew 38.0 ps at SS,
clock-pin slew 44.3 ps at TT, IR drop 1.92% of 2.0%, 190.3 mW at TT with
the tiles, DRC and LVS passed). ``signoff run --release`` on the same build
read SIGNOFF PASS for the tile (27 checks) and for the top (29 checks).

In the specification's terms the block is not signed off, since one own
check fails in the release run: flat timing (section 3). Every other own
check passed: loads, latency, four-state reset, scan shift at both levels,
floorplan and scan targets, SLVT share, pin order.

3. What Is Open, and Why
========================

- Flat timing (``signoff/pending``): hold -1.6 ps at FF, in both modes,
  from the input register ``sample_raw[60]`` into tile 1, which sign-off
  reads +10.8 ps through the tile's views. The check's comparison of the
  views with the netlist by boundary class finds the released views
  optimistic for hold at FF by 12.4 ps from the top into the tiles, 6.7 ps
  from the tiles and 18.1 ps between them: their scalar hold checks carry
  none of the tile's derates, their clock-to-output is the late one, and
  their arcs take the clock pin at no slew. Views that carry those (commit
  4bfd610) read hold within 1 ps of flat on the release run's netlists and
  read its top's hold into the tiles -1.9 ps; a run built with them and
  with two other steps (run top_route_8b) failed the top's sign-off, and
  they are not in this release. A chip that times the block flat sees the
  -1.6 ps.
- The tiles' clock pins arrive 231.8 to 279.9 ps at SS, 48.1 ps apart
  (routed latency report), so the links between tiles, the wrap link and
  the paths into the tiles see that skew.
- Hold delay cells at the top: 2,495 at the tree and 32 in the ECO stage,
  against the few hundred aimed at; by class, 1,167 on the input registers,
  656 on the DAC registers, 255 on the SRAMs' write data, 227 on scan.
- Static IR drop at the top: 1.92% (VSS) of 2.0%.
- In the release run, the flat check's shift sessions left untimed the
  registers behind clock gates that shift mode holds; the script of
  commit 4bfd610 times them, and on the release run's netlists read the
  same figures.
- The SRAMs are the kit's fakeram7 models, with a typical view only and no
  layout; they must be replaced by memories of the same footprint and pins.

After the release, commit 8b27040 put the three steps of run top_route_8b
(the views' boundary tables, the tiles' clock pins balanced and the delay
cells moved beside the tiles' pins) behind settings that are off, so that
the flow builds what the release run built. With them off, the view script
wrote the tile's SS and FF views byte-identical to the release run's. That
the rest of the flow builds the same was argued from the code, where each
new step is skipped without its setting, and was not shown by a run. The
clean run release_1_2 later showed that the top's global placement does not
repeat at 8 threads (runs/release_1_2.rst), so ``make`` does not rebuild
release 1.1's routed top byte for byte.

4. Views Delivered
==================

As in release 1.0 (Vandalia-EDC Release Notes 1.0, section 3): ``make
handoff`` writes, for each level, into ``build/handoff/LEVEL/``: GDS, LEF
abstract, Liberty at SS, TT and FF, the Verilog netlist, the SPEF of the
sign-off run for SS, TT and FF, the SDC of both modes, the pin order table
and a ``MANIFEST.txt`` (commit 8d4011f, working tree clean, hashes of
every file, estimates marked), and ``build/handoff/latency_fanout.rpt``.
None of these files is committed; ``make signoff`` and ``make handoff``
rebuild them from the committed files. The Liberty views are the raw models
of ``write_timing_model``, written one corner a session, with the kit's
320 ps slew limit on each input; section 3 gives how they read hold
across the tiles' boundary against the netlist.

5. Known Weaknesses of the Testbench
====================================

Unchanged from release 1.0 (Vandalia-EDC Release Notes 1.0, section 4).
