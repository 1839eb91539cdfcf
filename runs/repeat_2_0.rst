..
   ============================================================================
   repeat_2_0.rst    Whether each stage gives the same database twice
   ============================================================================

##########################################
Repeat Runs of the Flow's Stages, 2.0 Work
##########################################

A build repeats when every stage gives the same database from the same
inputs at the flow's pinned thread count (8). Release 1.1's top did not:
its global placement gave four wire lengths in four runs on one grid
database (the record of the release run release_1_2, section 3). The top's
global placement now runs at one thread (``place_threads``), and each other
stage was run again here on the database that a first run had given it.
The comparisons were made with ``scripts/compare_builds.py`` or with the
same hashes by hand: databases byte for byte, the final DEF and netlist
as written, the SPEF without its date line and the GDS with the dates of
its library and structure records set to zero.

1. Tile
=======

The tile's RTL, constraints and settings did not change for release 2.0.
Its flow ran five times at 8 threads on the same inputs: in the release run
release_1_1, in the release runs release_1_2 and release_1_2b, in runs
top_route_9a and 9b side by side (commit 0e85f4b, tile stages 12:22 to
12:41), and in run top_route_9j (commit e74b0fa, whose changed stage scripts
leave the tile's steps as they were). Every stage's database, from the
floorplan to the final one, was byte-identical in all of them, and so were
the final DEF, the SPEF without its date and the GDS without its dates
(``compare_builds.py`` of run 9j's build against release_1_2b's: SAME).

2. Top, Stage by Stage
======================

Each of the top's stages was run once more at its thread count on run
top_route_9a's own input database, in a scratch clone of commit 0e85f4b
(the flow that run 9a ran), and its output compared with run 9a's. The
results are given in the following table.

.. table:: Top stages run again on run top_route_9a's inputs

   =================  =======  ========  ============  ================================
   Stage              Threads  Time (s)  Database      Also compared
   =================  =======  ========  ============  ================================
   floorplan          8        12        same          -
   power grid         8        60        same          -
   global placement   1        34        same          -
   placement          8        43        differs       DEF and netlist the same
   clock tree         8        594       same          -
   global route       8        179       same          -
   detailed route     8        1,083     same          -
   repair stage       8        1,387     same          extraction (SPEF) the same
   final              8        51        same          DEF and SPEF the same
   =================  =======  ========  ============  ================================

The placement stage (repair of slew and setup, legalisation) gave a
database that differs from run 9a's in 21 bytes. Run twice more on the same
input, it gave run 9a's database once and the differing one once. The
bytes are object numbers in swapped order, and the DEF and the netlist
written from both databases are identical. The clock tree stage run on the
differing database gave a database that differs from run 9a's as a file,
with an identical DEF and the same log. So the difference has not reached
the layout in any stage tried, but it is not shown that it never does:
only two clean builds of one commit side by side show that, and they have
not been run.

3. Not Done
===========

- Two clean builds of one commit, side by side or one after the other,
  which the release needs. The runs above compare single stages.
- A fix at the placement stage's cause. Running the stage at one thread,
  as the global placement does, would cost about a minute and was not
  tried.
