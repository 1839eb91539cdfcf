..
   ============================================================================
   runs.rst    Table of flow runs
   ============================================================================

######
Runs
######

Every run of the flow that decided something is listed below, newest last.
Setup slack is at SS and hold at FF, with ideal clocks before the tree. A dash
marks a figure that the stage does not give. The tile's routed figures are
sign-off's; the others are the flow's.

.. table:: Flow runs

   ==============  =======  =========  ========  =========  ========  ========  ======  ===============
   Run             Commit   Stage      WNS (ps)  TNS (ps)   Hold      Overflow  DRC     Area (um2)
   ==============  =======  =========  ========  =========  ========  ========  ======  ===============
   tile_place_1    e0d0b6c  placement  +15.4     0          -         -         -       3,198 (58.6%)
   top_place_1     e0d0b6c  placement  -185.6    -33,749    -         -         -       101,901 (die)
   tile_route_1    a30c24f  GDS        +7.1      0          +5.0      0         0       3,272 (60.3%)
   top_cts_1       a30c24f  tree       -50.6     -272       +6.4      -         -       102,680 (die)
   tile_route_2    01e950b  GDS        +8.6      0          +5.1      0         0       3,272 (60.3%)
   top_cts_3       01e950b  tree       -33.3     -178       +5.6      -         -       102,639 (die)
   top_cts_4       trial    tree       +1.2      0          +6.8      6,866     -       -
   top_route_1     2816711  glob. rt.  +5.6      0          +5.0      5,785     -       102,503 (die)
   top_route_1t    2816711  GDS        -575.9    -28,740    -105.3    6,844     73,511  102,242 (die)
   top_route_2     5b92b64  GDS        -850.7    -61,950    -234.3    6,697     143     102,241 (die)
   top_route_3a    trial    glob. rt.  -         -          -         10,110    -       -
   top_route_3     b9d4802  glob. rt.  -667.9    -29,463    -166.8    12,757    -       102,512 (die)
   top_route_3e    trial    glob. rt.  -         -          -         8,223     -       -
   top_route_3r    c52b965  glob. rt.  -1,088.9  -92,552    -669.0    2,352     -       102,557 (die)
   top_route_3t    c52b965  GDS        -656.3    -26,580    -407.6    2,352     6       102,557 (die)
   top_route_4a    trial    tree       -16.2     -144       -19.6     121       -       -
   top_route_4b    trial    glob. rt.  -         -          -         302       -       -
   top_route_4c    trial    glob. rt.  -         -          -         218       -       -
   top_route_4d    de48a2b  tree       +9.8      0          -2.8      73        -       102,450 (die)
   top_route_4e    trial    tree       -13.2     -13        -38.7     252       -       -
   top_route_4f    3d9316d  tree       +24.0     0          -20.5     18        -       102,556 (die)
   top_route_4g    trial    tree       +26.8     0          -45.5     38        -       -
   top_route_4t    de48a2b  GDS        -448.8    -26,230    -93.6     73        6       102,450 (die)
   top_route_5a    trial    glob. rt.  -         -          -         stopped   -       -
   top_route_5b    trial    route      -8.7      -9         -43.3     0         0       -
   top_route_5c    trial    GDS        +10.3     0          -13.7     0         0       102,363 (die)
   top_route_5d    3da9b16  GDS        +9.4      0          +0.7      0         0       102,373 (die)
   top_route_5e    trial    glob. rt.  -         -          -         0         -       -
   top_route_5f    trial    tree       -         -          -         -         -       -
   top_route_5g    trial    ECO        -0.9      -2         -57.8     0         0       -
   top_route_5h    trial    ECO        +3.1      0          -45.4     0         0       -
   top_route_6a    2b23194  GDS        -8.4      -28        -4.8      0         0       102,453 (die)
   top_route_6b    trial    glob. rt.  -         -          -         0         -       -
   top_route_6c    c1e20af  GDS        -15.3     -46        passed    0         -       -
   top_route_6d    1917a1f  ECO        stopped   -          -         0         -       -
   top_route_6e    1636f97  ECO        +13.6     0          +9.3      0         -       -
   top_route_6f    5ee4a2d  GDS        -10.7     -24        -6.7      0         0       102,425 (die)
   release_1_0     5ee4a2d  GDS        +4.5      0          -4.4      0         0       102,366 (die)
   top_route_7a    trial    GDS        +4.9      0          -1.2      0         -       102,418 (die)
   top_route_7b    6f0ac47  GDS        +7.7      0          +1.1      0         0       102,456 (die)
   top_route_7c    trial    GDS        +5.6      0          -1.0      0         0       102,489 (die)
   release_1_1     8d4011f  GDS        +7.7      0          +1.1      0         0       102,456 (die)
   top_cts_8       trial    tree       -         -          -         -         -       -
   top_cts_8b      trial    tree       -         -          -         -         -       -
   top_cts_8c      trial    tree       -         -          -         -         -       -
   top_cts_8d      trial    tree       +2.2      0          +6.4      -         -       -
   top_route_8b    4bfd610  GDS        -1,140.4  -37,560    -103.1    0         1       -
   eco1_route_3    trial    GDS        -         -          -         -         0       -
   eco1_route_6    trial    GDS        -538.5    -13,160    -         -         0       -
   eco1_route_9    525120c  GDS        -96.7     -1,130     +2.7      -         0       -
   eco1_repair_4   d105985  GDS        -7.6      -8         +2.7      -         0       -
   eco1_repair_8   75f609c  GDS        +9.3      0          +2.7      -         0       -
   release_1_2     75f609c  GDS        -307.0    -5,282     -46.5     -         0       -
   release_1_2b    6c85cc2  GDS        +9.3      0          +2.7      -         0       -
   top_route_9a    0e85f4b  GDS        -1,214.3  -13,920    +5.2      0         1       -
   top_cts_9c      trial    tree       -         -          -         -         -       -
   top_cts_9d      trial    tree       +28.8     0          -196.3    -         -       -
   top_route_9e    trial    glob. rt.  -         -          -         -         -       -
   top_route_9f    trial    glob. rt.  -         -          -         -         -       -
   top_route_9g    trial    glob. rt.  -         -          -         -         -       -
   top_route_9h    trial    glob. rt.  -         -          -         -         -       -
   top_route_9i    trial    glob. rt.  -125.6    -7,107     -32.0     -         -       -
   top_route_9j    24df120  GDS        +21.3     0          -24.8     0         798     -
   top_route_9k    trial    GDS        +10.0     0          -30.6     0         0       -
   tile_route_10   08c7fb5  GDS        +8.6      0          +5.1      0         0       3,272 (60.3%)
   top_route_10    08c7fb5  glob. rt.  -70.9     -341.5     -8.7      0         -       -
   top_route_10b   5b37c5e  GDS        -32.4     -64.7      -5.4      0         0       -
   top_route_10d   51b4d00  GDS        +15.7     0          +0.4      0         0       -
   top_route_10e   ec4139a  GDS        +17.3     0          +5.0      0         0       -
   top_route_11    b28646a  GDS        +40.8     0          -7.2      0         -       -
   top_route_11f   e67fc49  GDS        +16.6     0          +8.7      0         0       -
   ==============  =======  =========  ========  =========  ========  ========  ======  ===============

Runs top_cts_4 and top_route_1 are recorded in top_route_1.rst. Run
top_cts_4 holds trials of the clock-tree changes in a scratch folder, before
they were committed; its overflow is that of a 15-iteration global route of
its tree. Run top_route_1's slack figures are after its tree, since its
repair on routed wires was stopped; on global-route parasitics its trial
global route read -796.4 ps setup and -213.6 ps hold. Run top_route_1t is
that trial global route taken through detailed routing, GDS and a full
sign-off run outside the flow, without the repair on routed wires; its
figures are sign-off's (SIGNOFF FAIL), its DRC count the markers of the
deck, and its router left 25 shorts.

Run top_route_2 is recorded in top_route_2.rst. It is the first top run
that the flow took to GDS, with no repair after routing; its figures are
sign-off's (SIGNOFF OPEN, 22 checks passed, every open one listed in
signoff/pending), its area that of the cells and macros in the die, and
its router left 21 shorts. Its ECO stage and two floorplan probes are
recorded there too.

Run top_route_3 is recorded in top_route_3.rst. The flow stops at global
routing on its overflow; its slack figures are on global-route parasitics,
read from the same global route run on in a scratch copy with the router
told to go on. Run top_route_3a is the probe of a single capture channel
shared by both SRAMs, routed globally without hold repair. Runs top_route_3e
and top_route_3r are the flow's global routes with SRAM B moved east of the
kernel store, placed MY and then R0; the second is the committed floorplan.
Run top_route_3t is that global route taken through detailed routing, GDS
and a full sign-off run (``--record``) in a scratch copy, with the router told
to go on with the overflow and without the ECO stage; its figures are
sign-off's (SIGNOFF OPEN, 22 checks passed), and its router left 29 shorts.

Runs top_route_4a to 4g are recorded in top_route_4.rst: capture corridors
and sample gates held beside their registers, judged at global routing in
scratch copies. The flow stops at global routing on their overflow, so
their slack figures are the tree stage's on placement estimates; runs 4b
and 4c share run 4a's tree. Run top_route_4t is run 4d's global route taken
through detailed routing, GDS and sign-off in a scratch copy with the router
told to go on and without the ECO stage; its figures are sign-off's
(SIGNOFF FAIL, 20 passed), and its router left 10 shorts.

Runs top_route_5a to 5h are recorded in top_route_5.rst: global routing
without overflow once M7 keeps no reserve, the ECO stage on routed tops,
and port registers balanced on global-route parasitics, in scratch copies.
Run 5b's figures are the ECO stage's on the extracted wires before its
repair (its ECO stopped in detailed routing); runs 5c and 5d were signed off
in full; runs 5g's and 5h's figures are their ECO's before repair, since
that stage was stopped. DRC there counts the
detailed router's violations, and sign-off's deck where the run was signed
off.

Runs top_route_6a to 6f and the release run release_1_0 are recorded in
top_route_6.rst. Each ran ``make signoff`` in a clean clone; runs 6d to 6f
took the tile and the top's stages up to detailed routing from run 6c's
build and ran the ECO stage and what follows, while the release run built
everything from an empty build folder. Their figures are sign-off's, but
for run 6c, whose sign-off was stopped before its DRC (DRC column empty,
hold passed at every corner), and runs 6d and 6e, whose ECO stages were
stopped; run 6e's figures are its ECO's after repair on the extracted
wires, before the reroute.

Runs top_route_7a and 7b are recorded in top_route_7.rst. Run 7a took the
release run's tile and the top's stages up to global placement and ran the
rest by hand in a scratch clone, and was signed off without DRC and the
function checks (DRC column empty); run 7b ran ``make signoff`` in a clean
clone with an empty build folder, brought to later commits between its
stages, and signed off both levels in full (SIGNOFF PASS). Run 7c ran
``make signoff`` on a copy of run 7b's build with one more commit on a
scratch branch (the ECO's hold margin into the tiles at 24 ps), which was
not taken: its top read SIGNOFF FAIL on slew and hold.

Each run's record in this folder carries the run's name, and the trial
synthesis that set the tap count has its own. Run tile_route_2 is the tile
rebuilt from its floorplan with the scan-in allowance of commit 01e950b; its
clock-tree script then differed from that commit's only in the SRAM branch
code, which the tile, having no SRAMs, does not reach. Its views came out byte-identical in LEF, Liberty and GDS when built
twice), signed off by ``signoff run signoff/edc_tile.toml --record`` with
the twelve-run testbench: SIGNOFF PASS, 26 checks, setup +8.6 ps at SS,
hold +5.1 ps at FF, IR drop 0.288%, 9.56 mW, no DRC. Its figures are in
runs/signoff.csv, with the top's figures of run top_route_5d. Run
top_route_5d ran in a scratch copy whose flow differed from commit 3da9b16
in comments and in code that the commit adds behind two settings it leaves
off (the leaf moves on global-route parasitics and the extra M7 strap
pair).

The release run release_1_1, trials top_cts_8 to 8d and run top_route_8b
are recorded in release_1_1.rst. The release run is a clean clone of
commit 8d4011f with an empty build folder (``make signoff``, ``make
handoff``), signed off in full; it repeats run top_route_7b's figures.
Trials top_cts_8 to 8c ran the tree stage alone in one scratch folder, and
each one's slack report was overwritten by the next (dashes). Run
top_route_8b's figures are its top's sign-off's, which was stopped before
DRC; its DRC column counts the router's one short.

Runs eco1_route_1 to 9 and eco1_repair_1 to 8 are functional ECO 1 on the
routed top of the release run release_1_1, in that run's build folder, and
are recorded in eco1.rst. Their figures are the ECO's sign-off's; run
eco1_route_3's sign-off timed no miss, and its report was overwritten by
the next run's (dashes).

Run release_1_2 is a clean run of commit 75f609c that was to make release
1.2, recorded in release_1_2.rst. Its figures are the rebuilt top's
sign-off (release 1.1's part of the flow), which failed: the top's global
placement is not deterministic at 8 threads, and this run's placement
led to a top that misses setup, hold, slew, skew and IR drop.

Run release_1_2b made release 1.2 from commit 6c85cc2, with release 1.1's
archived routed top as the ECO's start, and is recorded in
release_1_2b.rst. Its figures are the ECO's sign-off, which equal run
eco1_repair_8's.

Runs top_route_9a to 9k build release 2.0's source and are recorded in
top_route_9.rst. Run 9a is the source with the boundary tables and release
1.1's top flow; its figures are its top's sign-off's. Trials 9c and 9d are
the column clock tree and the first hold repair on the global routes, 9e to
9i the hold repair on the global routes in its attempts (9d's hold is the
tree's, before any hold repair). Trial 9i's figures are the global route's
estimates. Run 9j is commit 24df120's flow in the checkout's build folder;
its figures are its top's sign-off's, whose DRC column counts sign-off's
M2 and M3 corner-spacing markers, left by the repair stage's extraction
before saving (fixed in commit afcc0c5). Run 9k is commit afcc0c5's flow
from run 9a's placement in a scratch clone; its figures are its top's
sign-off's.

Runs tile_route_10, top_route_10 and top_route_10b build the mended packet
unit (commit a6694bf) and are recorded in top_route_10.rst. The tile's
figures are its sign-off's. Run top_route_10's are the global routes'
estimate; it was stopped in the repair stage's detailed route. Run
top_route_10b is the repair stage of commit 5b37c5e from run 10's routed
top, and its figures are its top's sign-off's. Run top_route_10d is the
last repair stage of commit 51b4d00 on run 10b's repair-stage database,
and its figures are its top's sign-off's (SIGNOFF PASS). Run top_route_10e
is the same stage with 8 ps of hold margin (commit ec4139a) on the same
database, and its figures are its top's sign-off's (SIGNOFF PASS).

Runs top_route_11 and 11f are recorded in top_route_11.rst. Run
top_route_11 is commit b28646a built from an empty folder on a new
machine; its figures are its top's slack checks (sign-off, ``--only``),
and it read no DRC. Run top_route_11f is commit e67fc49's repair stages
and every stage after them in the same build folder, whose earlier stages
e67fc49 does not change; its figures are its top's sign-off's (SIGNOFF PASS).
