..
   ============================================================================
   top_route_10.rst    The mended packet unit through the top's flow
   ============================================================================

#####################################################################
Run top_route_10: the mended packet unit, laid out and signed off
#####################################################################

The packet unit's response index now restarts only with a response that
enters the response buffer (commit a6694bf), so the top is synthesized and
laid out again. The tile's RTL did not change. Shift mode's port budgets
went to 5,000 ps in the same commits, which changes sign-off and not the
layout, since the flow times the functional mode. The runs are listed in
the following table.

.. table:: Runs of this record

   =====  =======  ==========================================================================
   Run    Commit   What
   =====  =======  ==========================================================================
   10     08c7fb5  ``make edc_tile.gds``, the tile's sign-off, then ``make
                   vandalia_edc.gds`` in an empty build folder on a new machine; stopped
                   in the repair stage's detailed route (iteration 43, 5 markers) once
                   run 10b had been chosen
   10b    5b37c5e  the repair stage with the wider reach for port registers (below) from
                   run 10's routed top, in a worktree of the same sources; final stage,
                   GDS and the top's sign-off there, its databases then taken into the
                   checkout's build folder with their stage stamps
   10c    trial    run 10b's repair stage from the same routed top with 24 ps of hold
                   margin into the tiles (from 16) and leaves padded from 4 ps early
                   (from 8), in the same worktree; judged on the stage's own extraction,
                   no sign-off
   10d    51b4d00  the new last repair stage (``make vandalia_edc.fix``) on run 10b's
                   repair-stage database, in a worktree, taken into the build folder with
                   its stage stamp; final stage, GDS, both levels' sign-off and the own
                   checks there
   10e    ec4139a  run 10d's stage with 8 ps of hold margin (from 4), in the same
                   worktree, taken into the build folder with its stage stamp; final
                   stage, GDS, the top's sign-off and the own checks there
   =====  =======  ==========================================================================

1. Tile
=======

The tile's flow and sign-off gave release 1.1's figures again: SIGNOFF PASS
with 27 checks passed, setup +8.6 ps at SS, hold +5.1 ps at FF, and
``signoff run --record`` rewrote its rows of runs/signoff.csv unchanged.

2. Top to the Detailed Route
============================

The top's global placement, tree and global route ran as in run
top_route_9j. On the global routes the port balance left 18 port registers
more than 50 ps from the mean (54.6 ps at most), the tiles' clock pins
read 450.8 to 499.3 ps at SS after the trim (81 buffers), and hold repair
added 4,260 cells. The global routes' estimate read setup -70.9 ps at SS,
from ``pkt_out_ready`` into the packet unit's output registers, and hold
-8.7 ps at FF. Detailed routing took 63 minutes on a loaded machine.

3. Repair Stage
===============

On the extracted wires the port balance again left the input register
``align`` alone on a late leaf, 56.0 ps after the mean at SS, as in runs
9j and 9k. Run 10b adds one step to the stage: a port register still more
than 45 ps from the mean tries the leaf nearest its band within 80 um,
and goes back if the move gains less than 5 ps. The figures of the two
runs are given in the following table.

.. table:: Repair stage, runs 10 and 10b

   ============================================  ==================  ==================
   Figure                                        10                  10b
   ============================================  ==================  ==================
   ``align`` from the mean at SS (ps)            56.0                20.6
   Other port registers moved by the new step    --                  1 (45.8 to 22.8)
   Changed nets                                  1,336               892
   Changed nets still detouring on their guides  87                  30
   Rounds on the guides (cells added)            3 (8, 2, 0)         1 (0)
   Setup at SS after the stage (ps)              not reached         -31.2
   Hold at FF after the stage (ps)               not reached         -5.4
   Slew misses at SS (before the stage)          not reached         25 (13)
   ============================================  ==================  ==================

Run 10b's stage listed the slew misses in 8_eco.violations, so ``make
signoff`` fails on them as well as on sign-off.

4. Sign-off, Run 10b
====================

The top's sign-off (``signoff run --record``, 49 minutes at 6 jobs on a
loaded machine) read SIGNOFF FAIL with 23 checks passed: setup -32.4 ps
at SS (TNS -64.7 ps, 2 of 8,309 endpoints), hold -5.4 ps at FF (one
endpoint), 25 slew pins and one capacitance pin. Routing, DRC, clocks,
levels and record failed only on rows of the pending list, left from runs
9j and 9k, that had nothing left to cover. With those rows removed, a run
of routing, clocks, levels and record alone (``--only``, its own output
folder) passed all four, and the DRC run had found no marker in the 266 of
1,326 windows that its deck ran on. LVS, IR drop (1.85% on VDD and 1.97% on
VSS against 2.0%), power (191.6 mW), gate-level simulation, coverage and
mutants (29 of 30 and 20 of 20) passed. The bench and gate-level runs of
that sign-off predate the new packets test; a second run of ``bench`` and
``gatesim`` alone on the same netlists with it passed (15 of 15 and 24 of
24).

The misses and their causes:

- Setup, -32.4 ps at SS on two endpoints, from ``pkt_out_ready`` into
  ``pkt_out_data[7]`` and ``pkt_out_data[5]``. Their leaf
  (``clkbuf_leaf_165_clk_regs``), which the tree's leaf balance hung on a
  third-level tree net, arrives about 40 ps before the mean of the top's
  registers (580.5 ps at SS), 106 ps before the port budgets' reference
  register with the setup check's derates, so the input budget of 500 ps
  leaves the path that much less. The repair stage repaired setup 40 ps
  inside the limit on its estimates before its full reroute. The
  port-skew check passed.
- Hold, -5.4 ps at FF in both modes, from ``field_from_north[15]`` into
  tile 0's ``prev_field_in[15]``: one delay cell (55 ps) against the tile's
  boundary hold of 122.4 ps. The stage repairs paths into the tiles with
  16 ps more than the SDC on its estimates, and the full reroute took more
  than that from this one.
- Slew, 25 pins over 320 ps at SS (6 at TT and FF), worst ``hold7581/A``
  at 443.5 ps, and capacitance, one pin (``hold8173/Y``, 23.5 fF against
  23.04 fF). Most are on delay cells' nets (``net8173``, ``net8176``,
  ``net7604``, ``net7759``, ``net7584``) that the stage found detouring on
  their guides and kept after a second route (30 such nets), since it adds
  no repeater to a detour that it keeps. The rest are capture corridor
  buffers' nets (391.4 ps at ``capture_corridor_1_wd_in_211__band/A``)
  that the global route detours and the stage, which checks only the nets
  that it changed, does not see.

The input register ``align`` now holds (+3.4 ps at FF) and port skew
passed.

5. Own Checks
=============

``make checks CHECK_STAGE=9_final`` passed on run 10b's databases: loads,
latency, four-state reset, scan shift through every chain of both levels
(492 and 4,316 cycles), the floorplan and scan targets and the SLVT share
(tile 1.8%, top 0.7% of cells). Flat timing (``make flat_timing``) read the
following on the routed netlists and extracted wires of both levels (ps).

.. table:: Flat timing, run top_route_10b, functional mode

   ==============  ==============  ============  =================  ==============
   Class           Setup at SS     Hold at SS    Setup at FF        Hold at FF
   ==============  ==============  ============  =================  ==============
   All paths       -32.4           +9.1          +182.7             -5.5
   Top to tile     +174.8          +36.7         +530.9             -5.5
   Tile to top     +278.6          +30.7         +346.0             +9.9
   Tile to tile    +407.8          +37.0         +574.7             +26.0
   ==============  ==============  ============  =================  ==============

Both misses are the sign-off's. Shift mode reads the same hold, and its
setup passes. The model comparison passed: hold at FF through the views
within 0.3 ps of flat in every class, setup at SS 3.1 to 3.5 ps
pessimistic (over the 3 ps aimed at). The pin order of both levels matches
the documents.

6. Trial 10c
============

Trial 10c aimed at the hold miss and the early leaf with two settings of
the repair stage. The padding went to two other leaves (206 and 207, one
buffer of 22.1 ps each), not to the leaf of ``pkt_out_data``, which the
stage did not read as early. On the stage's own extraction after its
reroute it read setup -11.2 ps at SS (one endpoint, ``pkt_out_data[9]``
from ``pkt_out_ready``), hold -1.8 ps at FF, 30 slew misses and one
capacitance miss, against run 10b's -31.2 ps, -5.4 ps, 25 and one. Its
changed nets rose from 892 to 2,454 and those that kept a detour from 30
to 40. It was not signed off, and its settings are not committed.

7. Last Repair Stage, Runs 10d and 10e
======================================

Each miss of run 10b lay on a path or net that the repair stage had
repaired on its estimates before it routed every net again. The new last
stage (``flow/fix.tcl``) takes the repair stage's routed database with its
extraction, repairs what is left there, and routes again only the nets
whose pins or cells it changed. The detailed router keeps the wires of
every other net in its incremental mode. The stage repairs slew and
capacitance, then gives a net of one load still over the slew limit a
buffer halfway between its pins, then repairs setup 10 ps and hold 4 ps
inside the limits (6 ps more into the tiles). Repair inside an incremental
global route stopped on a net whose loaded guides reached one of its seven
pins (RSZ-0074), so slew is repaired before the incremental route starts.
An extraction in the same session left the wires in a form that the
detailed router read as 777,147 violations, so the stage reads the repair
stage's own extraction instead.

The stage resized 10 drivers and split 7 nets: the six capture corridor
nets, whose guides ran 216 to 335 um for 86 to 92 um between their pins,
and one net of 27.6 um. Setup repair resized 6 cells, swapped pins on 2
and added one buffer, and hold repair added 3 delay cells. It routed 49
nets again, and the detailed route ended clean after 6 iterations. The
stage took 21 minutes. The figures are given in the following table.

.. table:: Last repair stage, run 10d

   ==============================  =====================  ================  =================
   Figure                          Repair stage (10b)     Stage, estimate   Stage, extracted
   ==============================  =====================  ================  =================
   Setup at SS (ps)                -31.2                  +18.1             +18.5
   Hold at FF (ps)                 -5.4                   +5.9              +0.4
   Slew misses at SS               25                     1                 0
   Capacitance misses              0                      0                 0
   ==============================  =====================  ================  =================

The hold path at +0.4 ps runs from ``u_packet_unit.word_data[15]`` into
``register_address[15]``. Its first net was routed again because a load on
it was resized, and came 5.5 ps faster routed than its estimate. Run 10e
repairs hold 8 ps inside the limit (commit ec4139a). On the same database
it added 17 cells, routed 60 nets again and read setup +18.5 ps and hold
+5.0 ps, with no slew or capacitance miss, on its own extraction.

8. Sign-off, Runs 10d and 10e
=============================

The top's sign-off (``signoff run --record``, 38 to 46 minutes at 6 jobs)
read **SIGNOFF PASS** with 29 checks passed on both runs. Its figures are
given in the following table.

.. table:: The top's sign-off, runs 10d and 10e

   ===============================  ===================  ===================
   Figure                           10d                  10e
   ===============================  ===================  ===================
   Setup at SS (ps)                 +15.7                +17.3
   Hold at FF, both modes (ps)      +0.4                 +5.0
   Widest signal slew at SS (ps)    315.6                315.6
   Capacitance misses               0                    0
   DRC markers                      0                    0
   IR drop (%)                      1.97                 1.97
   Power (mW)                       191.6                191.6
   Port skew at SS (ps)             41.3                 41.3
   Placed cells                     18,193               18,199
   ===============================  ===================  ===================

The widest slew is on a capture corridor buffer's input. LVS passed,
mutants are 29 of 30 (the adder tree's bit 13 survives as before),
coverage is 100%, and bench and gate-level simulation passed (15 of 15 and
24 of 24). The pending list held only the project's own flat timing row
during run 10d's first sign-off, and was empty after it.

The final stage also ran the tile's final stage and views again, because
``flow/finish.tcl`` changed. The tile's views came out the same byte for
byte, so the top's floorplan and later stages did not run again. The
tile's sign-off was run again on its new GDS.

9. Own Checks, Runs 10d and 10e
===============================

``make checks CHECK_STAGE=9_final`` passed on both runs: loads, latency,
four-state reset, scan shift through every chain of both levels, the
floorplan and scan targets and the SLVT share (top 0.7% of 18,199 cells in
run 10e). Flat timing (``make flat_timing``) passed in both modes on both
runs, and read the following on run 10e's routed netlists and extracted
wires of both levels (ps).

.. table:: Flat timing, run top_route_10e, functional mode

   ==============  ==============  ============  =================  ==============
   Class           Setup at SS     Hold at SS    Setup at FF        Hold at FF
   ==============  ==============  ============  =================  ==============
   All paths       +17.2           +14.8         +142.8             +5.0
   Top to tile     +174.8          +43.4         +530.9             +23.1
   Tile to top     +278.8          +30.7         +345.9             +9.9
   Tile to tile    +408.3          +37.0         +575.2             +26.0
   ==============  ==============  ============  =================  ==============

Run 10d read the same but for setup at SS (+15.7 ps over all paths, +280.3
ps tile to top) and hold at FF over all paths (+0.4 ps). The model
comparison passed on both: hold at FF through the views within 0.3 ps of
flat in every class, setup at SS 3.0 to 3.5 ps pessimistic (over the 3 ps
aimed at in two classes, as in run 10b). The pin order of both levels
matches the documents.

After the packets run gained its rounds for a write's acknowledge held
behind an error report (runs/bench_report_behind_read.rst), both levels'
sign-off was run again on run 10d's databases with ``--record`` and read
SIGNOFF PASS. Run 10e's sign-off ran with that bench, and runs/signoff.csv
holds its figures and the tile's.

10. Not Done
============

No second build of these sources was compared with this one, and no build
from an empty folder has reached run 10e's databases: runs 10b, 10d and
10e ran in a worktree of the same sources and were taken into the build
folder with their stage stamps.
