..
   ============================================================================
   release_1_2.rst    Release run release_1_2 (not a release)
   ============================================================================

##################################################
Release run release_1_2, a clean run that failed
##################################################

1. What Was Run
===============

A clean clone of commit 75f609c, an empty build folder and ``make
signoff`` at the flow's 8 threads, on the machine that built release 1.1,
with no commit brought in during the run (started at 02:36; the top's
sign-off ended at 04:21 and the ECO's at 04:55). The run was to make release 1.2: release 1.1's
databases rebuilt by the frozen flow, then functional ECO 1 on the rebuilt
routed top. Release 1.2 is **not** made from it.

2. Results
==========

- Tile: ``signoff run --record`` read SIGNOFF PASS (26 checks), setup
  +8.6 ps at SS, hold +5.1 ps at FF, its timing views byte-identical to
  release 1.1's (the tile's final database and SPEF differ as files).
- Top, rebuilt by the frozen flow: SIGNOFF FAIL on electrical, slack,
  clocks and IR drop: setup -307.0 ps at SS from ``krn_data[53]`` into
  tile 15, through ``wire2560`` whose input slew reads 1.86 ns (126 pins
  over the slew limit, 22 over capacitance); hold -46.5 ps; clock-pin slew
  161.5 ps at TT (``g_accept[30].valid_copy``); port-register skew
  79.6 ps at SS (``align``); IR drop 2.25% (VDD). 17,477 placed cells
  (release 1.1: 16,959). Release 1.1's top passed every check.
- ECO on that top: the ECO stage and its repair ran (2,126 cells added,
  1,216 removed, 0 moved, 52 resized, 4,691 nets routed again; the
  repair's SLVT swap took 52 start cells on paths within 10 ps, and no
  tile pin needed a delay cell), and the ECO's sign-off failed on the
  same four checks as its start: setup -321.7 ps, hold -47.1 ps, clock-pin
  slew 161.5 ps, IR drop 2.29%. Its frozen check passed.
- Own checks on that ECO: loads, latency, four-state reset, scan shift
  (8 chains, 4,316 cycles) and the floorplan and scan targets passed;
  flat timing failed with the start's misses (setup -301.3 ps at SS, hold
  -47.1 ps at FF). ``make signoff`` ended with those failures.

3. Why the Top Was Not Release 1.1's
====================================

The rebuilt top's floorplan and grid databases are byte-identical to
release 1.1's, and its global placement log reads the same up to the
first Nesterov iteration, whose wire length differs: 679,866.8 um against
release 1.1's 679,862.2 um. The stage alone was run twice more on the
same grid database in scratch clones, once with commit 75f609c's flow and
once with commit 8d4011f's (release 1.1's): 679,855.9 um and 679,857.6 um.
Four runs of the same stage on the same inputs gave four placements, with
the same binary on the same machine at 8 threads, so the top's global
placement is not deterministic here, and the flow's later stages take the
difference to a top that fails sign-off. The stages after it logged the
same kinds of flow messages in both runs (no step that release 1.1 left
out ran here), with other counts.

With the thread count of that stage set to 1 in the scratch clones (the
committed flow sets 8), the two runs gave byte-identical databases, every
iteration reading the same wire length (386,849.8 um at the last), so the
difference comes from the placer's threads. A top flow that places with
one thread would repeat, at the cost of the stage's time, but it would
not rebuild release 1.1's top either.

Release 1.1's record says that its run repeated run top_route_7b in every
figure; the runs above show that this cannot be relied on: ``make`` does
not rebuild release 1.1's routed top from the committed files, and a
clean run of the ECO on a rebuilt top can fail for reasons outside the
ECO.

4. How the Difference Became a Sign-off Failure
===============================================

The failing path runs from ``krn_data[53]`` through the repeater
``wire2560`` into tile 15. That repeater is placed by the placement
stage's wire-length repair at the same place as in release 1.1 (there
``wire2553``), and the net stays clean through detailed routing. On the
extracted wires of ``8_route.odb``, hold into tile 0 reads +25.1 ps at FF,
0.9 ps under the 26 ps that the top's repair stage (``flow/eco.tcl``)
asks for at the tiles' pins, because the rebuilt tree clocks the tiles'
pins about 28 ps later against the top registers than release 1.1's did.
The repair stage therefore put the delay cell ``hold7321`` on the branch
to tile 0. In release 1.1 the same net had +29.0 ps and was not touched.

The repair stage removes every wire, and the incremental global route
gives each changed net new guides around those that the other nets keep.
The guides of ``krn_data[53]`` went from 50 to 144 and reach x 249.7 um,
and the routed net grew from 154.7 um to 645.0 um. The stage's slew
repair had judged the changed nets on placement estimates (128 ps at
``wire2560/A``), and nothing times the rerouted database before it is
saved. The net reads as follows at SS on extracted wires.

.. table:: ``krn_data[53]`` before and after the top's repair stage

   ===========  ========  ===========  ======  =============  ===========  ==============
   Run          Database  Length (um)  Guides  Wire cap (fF)  Slew at      Setup to tile
                                                              repeater     15 (ps)
                                                              (ps)
   ===========  ========  ===========  ======  =============  ===========  ==============
   release_1_1  9_final   100.8        25      13.1           86           +526.9
   release_1_2  8_route   154.7        50      24.6           140          +476.6
   release_1_2  9_final   645.0        144     113.3          1,860        -307.0
   ===========  ========  ===========  ======  =============  ===========  ==============

The stage added 2,174 delay cells here against 1,224 in release 1.1, 847
of them north of y 440 um (204 in release 1.1). After its reroute 61 nets
are longer than 100 um and 2.5 times their pin box (3 before it; 5 in
release 1.1), 22 of them kernel bus nets into tiles 0 to 2, together
about 13,400 um of extra wire. The hold miss of -46.5 ps into
``krn_data[71]`` comes from the same reroute: the clock relay that the
stage added for that register is fed by a tree net that grew from 87 um to
209 um. The clock-pin slew of 161.5 ps sits on ``clknet_5_0_0_clk_regs``,
which took ten more sinks in the stage and was routed again on M2 to M5
alone. The port skew at ``align`` is older: the tree left that register
77.8 ps after the mean, where release 1.1's tree step moved it to another
leaf. The IR drop of 2.25% was not traced, nor the incremental global
route's use of capacity, nor why the stage's log counts fewer hold
buffers than the database holds.

So the frozen top flow has a weakness of its own: its repair stage on
extracted wires reroutes the whole top and saves the result untimed. In
release 1.1's run the stage's changes were small enough that no net
stretched. An ECO does not change the frozen flow, so this stays a
weakness of release 1.1's flow, listed in the README.

These figures were read with OpenROAD sessions on both builds' databases
(read only): the net's pins, guides and routed length at every stage from
global placement on, static timing at SS and FF with each build's tile
views on ``8_route.spef`` and ``9_final.spef`` (the latter equal to
sign-off's), and the stage logs.

5. What Stands Instead
======================

Run eco1_repair_8 (runs/eco1.rst): the ECO of commit 75f609c on release
1.1's own routed top, in the release run release_1_1's build folder, read
SIGNOFF PASS (31 checks) and passed every own check on its database but
the flat check's comparison of the tile's views with flat timing; flat
timing itself passed in all four sessions. Its hand-off (``make
eco.handoff``, commit c74c825) passed for the top in the development
build; the tile's hand-off there failed on that build's own copies of the
tile's views, which were not the release run's. In this run's build,
``make eco.handoff`` at commit 535f604 (after the run) passed for both
levels, pin orders included, with the tile's sign-off PASS and the ECO's
FAIL written in the manifests: the rule works on a clean build, and what
it handed off there is not a release.
