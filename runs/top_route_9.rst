..
   ============================================================================
   top_route_9.rst    Release 2.0's source through the top's flow
   ============================================================================

#####################################################################
Run top_route_9: release 2.0's source, hold on the global routes
#####################################################################

Release 2.0 takes functional ECO 1 into the RTL, so the top is built again
from synthesis. These runs build it with the tile's views carrying boundary
tables, and move the top's hold repair from the tree to the global routes,
where the port registers and the tiles' clock pins have their last places,
with a repair stage on extracted wires that checks the changed nets' guides
and times its own result. The runs are listed in the following table.

.. table:: Runs of this record

   =====  =======  ==========================================================================
   Run    Commit   What
   =====  =======  ==========================================================================
   9a     0e85f4b  ``make edc_tile.views vandalia_edc.views``: the source at release 2.0,
                   the top's global placement at one thread, the tile's views with
                   boundary tables; the tree, the global route and the repair stage as
                   in release 1.1. Top sign-off without ``--record``
   9b     trial    as 9a with the raw views, in a copy of the checkout; stopped after the
                   tile, whose databases it was kept for
   9c     trial    a clock tree of the tiles' own down the column (cts.tcl,
                   ``block_column_masters``), first feed, on run 9a's placement
   9d     trial    the column fed from the port and balanced against the top's
                   registers; then hold on the global routes (stopped by EST-0104)
   9e     trial    run 9d's tree, the tiles' pins balanced on the global routes, all cells
                   legalised inside the incremental route: the route had not ended after
                   25 minutes
   9f     trial    the tree builder's macro tree again (column off), hold on the global
                   routes' own estimate: stopped after 20 minutes of repair
   9g     trial    hold repaired on a placement estimate with the routes' parasitics read
                   back, the incremental route started after repair: a crash in
                   legalisation (signal 11 in the router's callback)
   9h     trial    the incremental route started ahead of repair: two resized cells left
                   overlapping, placement check failed
   9i     trial    resized cells legalised with the new ones: the stage ran in 4 minutes
   9j     24df120  ``make vandalia_edc.views`` on commit c432b49's tile and tree, the
                   repair stage of 24df120 (its first attempt, on e74b0fa, stopped on
                   RSZ-0074 in the rounds on the changed nets' guides)
   9k     trial    commit afcc0c5's flow from run 9a's placement, in a scratch clone
   =====  =======  ==========================================================================

1. Run 9a: the Tree's Repair and the Old Repair Stage
=====================================================

With the boundary tables, the tree's hold repair read the tiles' inputs
as flat timing does and put 2,413 delay cells (HB cells, counted by the
endpoint their chain ends on); the repair stage on extracted wires then
started from 248 slew misses and 2,444 hold endpoints and added 2,899 more
delay cells, 5,312 in the final database. Its full reroute left delay cells
driving the kernel bus: sign-off failed on setup (-1,214.3 ps at SS from
``krn_data[19]`` into tile 0, 93 endpoints), slew (147 pins, 2.341 ns at
``hold8496/A``), capacitance (21 pins, 73.4 fF at ``hold8070/Y``) and one
M6 short beside tile 2, the kind of failure that run top_route_8b had shown.
Hold (+5.2 ps at FF), port skew (42.4 ps) and clock slew (46.6 ps) passed.

2. Trials 9c to 9i
==================

The column tree (trials 9c and 9d) is described in the specification's
clock tree section: 8.3 ps on placement estimates, 386.6 to 433.4 ps on
the global routes, and no common clock path with the top's registers but
the port. It stays in cts.tcl behind ``block_column_masters``, which is
not set.

Hold repair on the global routes took four trials to run at all. On the
routes' own estimate, repair routed the changed nets again after every
move (trial 9f, a few hundred delay cells in 20 minutes); after clock
edits inside an incremental route, it stopped on parasitics left invalid
(EST-0104, trial 9d); with the incremental route started after repair,
legalisation crashed in the router's callback (trial 9g); and with resized
cells held in place, two of them overlapped their neighbours (trial 9h).
The stage now repairs inside an incremental route started ahead of
repair, on the routes' estimate written to a parasitics file and read back
over a placement estimate, and legalises new and resized cells around the
others (trial 9i: 4 minutes for the stage).

3. Run 9j
=========

Run 9j is the flow of commit 24df120 in the checkout's build folder. Its
tile's databases are byte-identical to release 1.1's (runs/repeat_2_0.rst)
and the tile's sign-off read SIGNOFF PASS (28 checks). The top's figures
are given in the following table, with run 9a's.

.. table:: Runs top_route_9a and 9j, top

   ============================================  ==================  ==================
   Figure                                        9a                  9j
   ============================================  ==================  ==================
   Delay cells after the tree                    2,413               0
   Delay cells after the global route            2,413               4,155
   Delay cells in the final database             5,312               4,910
   Cells added by the repair stage's hold        194 (RSZ count)     434 (RSZ count)
   repair
   Changed nets rerouted in the repair stage     6,255               1,942
   Setup at SS, sign-off (ps)                    -1,214.3            see below
   Hold at FF, sign-off (ps)                     +5.2                -24.8
   Port skew at SS (ps)                          42.4                93.2
   Signal slew misses at SS                      147                 11
   Router markers                                1 short             8 spacing
   ============================================  ==================  ==================

The delay cells by the class of endpoint that their chain ends on are given
in the following table (the project's count of HB cells in the databases).

.. table:: Delay cells by endpoint class

   ==============================  ==========  ==========  ==========  ==========
   Endpoints                       9a tree     9a final    9j global   9j final
                                                           route
   ==============================  ==========  ==========  ==========  ==========
   Input registers ``sample_raw``  982         1,922       1,338       1,469
   DAC registers                   890         1,062       208         226
   Tile pins                       191         698         1,379       1,428
   Scan inputs                     183         719         164         474
   SRAM pins                       0           226         248         248
   Packet unit                     63          218         94          126
   Output ports                    23          23          0           0
   Other registers                 2           24          8           10
   Nets with several loads         79          420         714         929
   Total                           2,413       5,312       4,155       4,910
   ==============================  ==========  ==========  ==========  ==========

Repairing hold once on the global routes took the DAC registers from 890
cells to 208: their paths come from the tiles, whose pins the global routes
see where they are. The tiles' pins took 1,379 instead of 191, because the
global routes' repair adds 16 ps at the tiles' pins for its estimate's
error (``route_block_hold_ps``), on top of the boundary tables' own hold.
That margin has not yet been measured against the extracted wires by
class, so it may be larger than it needs to be. The input registers keep
their cause from release 1.1: their ports' minimum input delay is zero
against the register nearest the mean.

Run 9j failed sign-off on four items, each traced to one cause:

- Hold (-24.8 ps at FF) and port skew (93.2 ps at SS, 6 registers) are both
  the input register ``align``. Its leaf buffer hangs below ``wire3100``, a
  repeater that the tree stage's long-wire repair put on the clock wire from
  the relay 100 um away, and the port balance left ``align`` alone on that
  leaf with no other within reach. Run 9a's tree, from another placement,
  fed the same leaf from the relay directly, with seven other registers.
- Slew, 11 pins: the repeater ``wire2515`` is driven by a delay cell whose
  net (``net8356``) the repair stage found detouring on its guides
  (137.9 um against 33.9 um of pins) and could not route shorter, and
  ``wire1489`` and ``wire1490`` by capture corridor buffers whose nets the
  global route had sent over 238 um for 87 um of pins. The repair stage
  checks the guides of the nets that it changes only.
- Routing: 8 spacing markers left by the repair stage's detailed route,
  which the stage does not count.

Run 9j's placement is not run 9a's, although the top's global placement
repeated byte for byte in every other run on the same grid database (five
runs, runs/repeat_2_0.rst): its first Nesterov iteration read 678,635.2 um
against 678,621.0 um, from an identical grid database, netlist and tile
views. The cause was not found.

Flat timing on run 9j's netlists and extracted wires reads the following
(setup at SS, hold at FF, ps).

.. table:: Flat timing, run top_route_9j (both modes read the same)

   ==============  ==============  ============  =================  ==============
   Class           Setup at SS     Hold at SS    Setup at FF        Hold at FF
   ==============  ==============  ============  =================  ==============
   All paths       +20.2           +18.8         +187.6             -24.8
   Top to tile     +148.2          +33.0         +451.1             +17.8
   Tile to top     +289.5          +20.1         +349.0             +9.5
   Tile to tile    +407.1          +32.4         +565.7             +25.9
   ==============  ==============  ============  =================  ==============

Every boundary class holds at FF with the views' boundary tables and the
tiles on the tree builder's macro tree. The one miss is ``align``, inside the
top, as at sign-off. The model comparison passed: hold at FF through the
views is within 0.2 ps of flat in every class, setup at SS 3.0 and 3.2 ps
pessimistic into and out of the tiles and 0.9 ps optimistic between them.

Run 9j's top sign-off read SIGNOFF FAIL with 23 checks passed: setup
+21.3 ps at SS, hold -24.8 ps at FF (``align``), port skew 93.2 ps
(``align``, 6 port registers over 50 ps), clock slew 45.7 ps, 11 slew misses,
20,617 router markers and 798 DRC markers of the M2 and M3 corner spacing.
The markers came from the repair stage, which extracted its routed result
before saving the database, so the router's patches were dropped; the stage
now saves first (commit afcc0c5). Its ``levels`` check found no tile
sign-off that had judged the tile's GDS: the tile's run (SIGNOFF PASS) was
made beside the top's, from 15:45 to 16:10 against the top's start at
15:57, and the cause was not traced further. Its power and IR drop
(38.4 mW, 1.53%) leave the tiles' power out with it, so they are not
comparable with release 1.2's (190.4 mW, 1.93%). The ``record`` check failed
because runs/signoff.csv holds release 1.1's figures.

4. Run 9k
=========

Run 9k is commit afcc0c5's flow from run 9a's placement, in a scratch clone
(``cts.tcl`` onwards, with the repair stage that saves before its
extraction). Run 9a's placement came from the top's global placement as
every rerun of it gave it (runs/repeat_2_0.rst). Its repair stage found 2
detours, kept by the second route, and ended with setup +40.1 ps, hold
-54.0 ps and no slew or capacitance miss on its own extraction; its detailed
route left no violation.

Its top sign-off read SIGNOFF FAIL with 26 checks passed: routing (no
marker), DRC (no marker in the 266 windows drawn), LVS, electrical (no slew
or capacitance miss, clock slew 45.8 ps), levels, power (191.0 mW with the
tiles' own runs), IR drop (1.93%) and setup (+10.0 ps at SS). It failed two
checks of the design and the ``record`` check, whose runs/signoff.csv holds
release 1.1's figures:

- Hold: -30.6 ps at FF from ``dac_align`` into ``align`` and -21.7 ps from
  ``pkt_in_data[17]`` into the packet unit's ``word_data[17]``, the two
  endpoints under 0 (-11.9 ps at TT).
- Port skew: 52.2 ps at SS (``align`` alone), 54.9 ps at TT and 56.6 ps at
  FF (23 port registers over 50 ps at each).

So the repair stage's changes cleared run 9j's slew and routing misses on
this placement, and ``align`` stays the cause of both failures. The
``align`` leaf is the same as in run 9a, where it passed: the global route's
port balance moved its seven other registers away in this run, as in run
9j, and left ``align`` on a leaf fed over 100 um.

