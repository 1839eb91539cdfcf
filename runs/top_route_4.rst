..
   ============================================================================
   top_route_4.rst    Capture corridors: top global routes 4a to 4g
   ============================================================================

##############################
Run top_route_4: corridors
##############################

Runs top_route_4a to 4g take the committed floorplan of run top_route_3r
(global-route overflow 2,352) and change how the capture bits cross the
column, each judged at global routing with fifteen congestion iterations
unless said otherwise. All ran in scratch copies of the checkout, from the
same synthesis and power grid, at 8 threads.

What was read in run top_route_3r
=================================

The congestion report and the placed database of run top_route_3r were
read marker by marker and net by net.

- Over tiles 0 to 4 at x 90 to 140 um (1,400 vertical overflow): the
  repeater chains that repair had put on SRAM B's capture bits. Repair
  placed each chain's repeaters on the straight line from the bit's sample
  gate in the west strip to SRAM B's channel at x 150 um, one in each
  channel, so the 256 lines converged toward the channel and lay side by
  side over the kernel bus, whose repeaters stand at x 75 to 120 um. Repair
  had inserted 3,560 buffers in 597 nets at placement.
- At the west ends of the channels between tiles 6 and 7 and between tiles
  1 and 2 (700 horizontal overflow, much of it in gcells of no capacity
  over the tiles' west edge): the sample gates themselves. Global placement
  had pulled each sample gate and its tile-pin inverter 10 to 16 um east of
  its input register, over the tiles, toward its far capture register, and
  legalization dropped them into the nearest channel rows.

Changes
=======

- The sample gate and the tile-pin inverter of each input register are held
  beside the register in its row during global placement (1,024 gates).
- Capture corridors: each write bit of a capture SRAM gets one buffer in the
  channel above its tile and one in the band's lowest rows, both at the bit's
  own x in a corridor, so that the bit runs east in its tile's channel,
  north along one M7 track and on in the band. Repair then places any further
  repeaters on that vertical line.
- The first buffer of each SRAM clock chain stands at the chain's tap,
  beside the driver of the tree net, so that no stretch of the chain is left
  to the tree net's wire (SRAM B's tap wire of 167 um took 430 ps on
  global-route parasitics in run top_route_3r).

Results
=======

.. table:: Global routes of the corridor runs (15 congestion iterations unless given)

   ======  ================================================  ========  =========  ========  ===========
   Run     Change against the run before                     Overflow  Wire (um)  Repair    Delay cells
                                                                                  buffers   after tree
   ======  ================================================  ========  =========  ========  ===========
   3r      committed floorplan (commit c52b965)              2,352     -          3,560     2,757
   4a      gates held, SRAM B corridor x 58 to 96 um,        121       698,568    2,088     2,877
           chain buffer at the tap
   4b      4a with 30 congestion iterations                  302       771,482    2,088     2,877
   4c      4a with M7's global-route reserve 10% (not 25%)   218       -          2,088     2,877
   4d      corridors x 35.5 to 62.5 (A) and 62.5 to 100 (B)  73        -          1,340     2,215
   4e      corridors x 8 to 56 (A, part under SRAM A) and   252       -          1,299     2,288
           56 to 104 (B)
   4f      corridors x 35.5 to 75 (A) and 120 to 160 (B),   18        613,200    1,962     2,451
           the kernel bus between them
   4g      4f with SRAM A's corridor to x 82 um              38        629,302    1,961     2,271
   ======  ================================================  ========  =========  ========  ===========

Run top_route_4a left 121 overflow: 45 in one gcell column at x 33 um over
tile 0, where SRAM A's bits, still on straight lines, converged toward SRAM
A's channel (x 35 to 51 um), and the rest at the tiles' west edge and under
SRAM A at the band's south-west corner. More congestion iterations (4b) let
the router spread detours and raised both the overflow and the wire length,
and a smaller M7 reserve (4c) moved the overflow to the west edge, so
neither was kept. With a corridor for each SRAM (4d) the overflow fell to 73:
about 20 in the channel between tiles 4 and 5 at x 39 to 42 um, where 32 of
SRAM A's bits turn north within 3.4 um, and about 30 in gcells of no
capacity at the tiles' west edge, on corridor nets that the router pushed
out of SRAM A's corridor into the west strip.

The reason is in the global router's count of M7 over the tiles: every
vertical marker over a tile in run top_route_3r reads a capacity of 3 (or 0
under a supply strap) for a gcell 0.57 um wide, about 5.3 tracks a micron,
against 15.6 tracks a micron at the 64 nm pitch. A corridor of 27 um thus
holds about 140 of SRAM A's 256 bits in the router's count. Corridors of
48 um each (run top_route_4e, x 8 to 56 um for SRAM A, the part under SRAM
A climbing over the SRAM on M7, and x 56 to 104 um for SRAM B) were sized
from that count.

Run top_route_4e left 252 overflow, nearly all in gcells of no capacity at
the tiles' west edge over tiles 0 and 1 (x 5 to 15 um, y 410 to 440 um): the
bits whose corridor track lies under SRAM A had their upper buffer in the
channel under tile 0, and the router took them west into the strip, where
M3 and M5 also run north, rather than over tile 0 and SRAM A on M7.

Run top_route_4f keeps both corridors where the band has rows and gives
each the width that the kernel bus leaves: SRAM A's x 35.5 to 75 um, SRAM
B's x 120 to 160 um, east of the kernel bus and straight under SRAM B's
channel. The overflow fell to 18 and the wire length to 613,200 um, the
least of all runs. All 18 are on SRAM A's corridor nets pushed west into
the strip over tiles 0 and 1, since the corridor holds about 210 tracks in
the router's count for its 256 bits. After the tree: setup +24.0 ps, hold
-20.5 ps on placement estimates, and 9 of the 1,137 port registers more
than 50 ps from the mean. Hold repair stopped with -20.5 ps left
(RSZ-0064), as it did in run top_route_4e with -38.7 ps. These are the committed corridors
(commit given in runs.rst). Run top_route_4g widened SRAM A's corridor to
x 82 um, into the kernel bus's stretch, whose 106 nets use fewer than half
of its tracks: the overflow rose to 38, again on SRAM A's corridor nets
pushed west into the strip over tiles 0 and 1 and at the band's south-west
corner, so it was not kept.

For comparison, after the tree in run top_route_4d: setup +9.8 ps and hold -2.8 ps on
placement estimates, 2,215 delay cells, and 31 of the 1,137 port registers
more than 50 ps from the registers' mean arrival (153 in run top_route_3r).
SRAM A, SRAM B and the kernel store are clocked within 11.5 ps of their
targets through chains of 7, 8 and 4 buffers.

The congestion picture of run top_route_4f is top_route_4_congestion.png
(SRAMs and the tile column outlined in grey; each dot a gcell over
capacity).

The delay cells after the tree are counted as instances of the kit's HB
cells in each tree database (run top_route_3r also has 13 hold buffers);
the hold repair's own message counts fewer in some runs (837 in run
top_route_4f), so it is not used here. The count stays between 2,215 and
2,877 in every run: the port registers' hold needs, not the floorplan, set
it.

Trial route of run top_route_4d
===============================

The global route of run top_route_4d (73 overflow, commit de48a2b) was
taken through detailed routing, fill, GDS and a full sign-off run
(``--record``) in a scratch copy, with the router told to go on with the
overflow and the final stage taking the routed database without the ECO
stage (run top_route_4t). It was started before run top_route_4f had
finished, so it shows the corridors west of the kernel bus, not the
committed ones. Detailed routing took 34 minutes and left 10 shorts, all on
M6 at the tiles' west edge (x 6 to 8 um, tiles 1, 2, 3 and 6), on corridor
and repeater nets that the global router had pushed into the west strip:
such a net must cross the tile's edge on M6 to reach its M7 track, where
the tile's own M6 lies. These are the gcells of no capacity at the west
edge in the congestion report, so the 18 left in run top_route_4f are of
the same kind.

.. table:: Sign-off of the trial routes

   ================================  ======================  ======================
   Item                              top_route_3t            top_route_4t
   ================================  ======================  ======================
   Global route overflow             2,352                   73
   Router shorts                     29                      10
   Setup WNS at SS                   -656.3 ps               -448.8 ps
   Hold WNS at FF                    -407.6 ps               -93.6 ps
   Output hold at FF                 -51.3 ps (dac_data)     -55.2 ps (dac_data)
   Port-register skew at SS          141.5 ps, 646 over      131.8 ps, 489 over
   Clock-pin slew at TT              233.7 ps, 2 pins        208.1 ps, 10 pins
   Slew violations at SS             649                     741
   Static IR drop                    1.84%                   2.12% (fails 2.0%)
   DRC markers                       6 (M6.AUX.3)            6 (M6.AUX.3)
   LVS                               1 short                 2 shorts
   Verdict                           SIGNOFF OPEN, 22 passed SIGNOFF FAIL, 20 passed
   ================================  ======================  ======================

Both routes are unrepaired after routing. The worst setup path now runs
from a valid-register copy through the sample gates and SRAM B's corridor
to a capture register (159 endpoints miss at SS), and the worst slews are
on corridor repeaters (0.98 ns at ``wire1355``). The IR drop peak moved to
the corridor repeaters in the channel between tiles 8 and 9 at x 71 um
(14.8 mV), where about a thousand corridor and repeater cells now stand in
the channels' rows, which the top's grid feeds only through the rails.

Sign-off failed ``ir`` and ``levels`` and left routing, DRC, LVS, slack,
clocks and electrical open. The ``levels`` failure and a power of 39.9 mW
(192.5 mW in run top_route_3t) have one cause in the scratch copy: the tile
had no sign-off run of its own there, so sign-off neither found the tile's
GDS judged nor added the tiles' power. The IR drop was therefore computed
without the tiles' current, and would read higher with it. These figures
were not written to runs/signoff.csv, which keeps run top_route_3t's. The 6
DRC markers and both LVS shorts (VDD and VSS to signal nets) lie at the
router's shorts.

Clock arrivals were compared between the tree's placement estimate and the
extracted route for every port and capture register (SS): the input
registers' mean rose from 527.4 to 633.6 ps and its spread from 19.9 to
39.6 ps, the DAC registers' from 546.4 to 595.0 ps (25.3 to 42.4 ps), and
the capture registers' from 537.5 to 725.4 ps (21.6 to 68.1 ps). The tree
is balanced on an estimate that the routed clock nets do not keep, which is
why port-register skew passes after the tree (31 registers over) and fails
after routing (489 over).

The ECO stage (flow/eco.tcl) was then run once on run top_route_4t's routed
database in the same scratch copy, the first time on a routed top. It
extracted the wires, and its design repair found 646 slew violations and
repaired them, but its setup repair stopped at once with GRT-0703 ("No
segment was found in the routing that connects to the pin position"), on
the incremental global route that the stage starts ahead of any edit. No
8_eco database was written. The cause has not been found; the trap noted
for detailed routing in an ECO (DRT-1231, a pin without access) is of a
different stage.

The layout picture of run top_route_4t is top_route_4t.png.
