..
   ============================================================================
   top_route_6.rst    Full runs from clean checkouts, relays on long tree
                      nets, the last port-register balance in the ECO stage
   ============================================================================

######################################################
Run top_route_6: the flow end to end from clean builds
######################################################

Every run here started from a clean clone of the commit it names, with an
empty build folder, and ran ``make signoff`` (every stage of both levels,
the views, sign-off of both levels with ``--record``, the own checks and
flat timing) and then ``make handoff``, at the Makefile's 8 threads. Runs
6d, 6e and 6f took the tile, its views and the top's stages up to detailed
routing from run 6c's build, whose inputs to those stages their commits do
not change (the stages are stamped by the content of their inputs); they
ran the top's ECO stage and everything after it.

.. table:: Runs of this record

   =====  =======  ====================================================================
   Run    Commit   What
   =====  =======  ====================================================================
   6a     2b23194  the committed flow of run top_route_5d, from a clean checkout
   6b     trial    run 6a's placement, tree with relays on long tree nets, global route
   6c     c1e20af  relays at the tree; ECO hold into the tiles with 8 ps more
   6d     1917a1f  6c with the last port-register balance and leaf delays in the ECO
   6e     1636f97  6d with those clock edits inside the incremental global route
   6f     5ee4a2d  6e with the ECO's setup and slew repair further inside the limits
   =====  =======  ====================================================================

Run top_route_6a: the committed flow from a clean checkout
==========================================================

Run top_route_5d, whose flow is commit 3da9b16, ran in a scratch copy
whose tile and earlier stages came from older builds. Built again from a
clean checkout of commit 2b23194 (the same flow), the tile signed off
(SIGNOFF PASS, 26 checks), and the top came out differently from run 5d:

.. table:: Run top_route_6a against run top_route_5d (sign-off of the top)

   ================================  ======================  ======================
   Figure                            top_route_5d            top_route_6a
   ================================  ======================  ======================
   Setup at SS                       +9.4 ps                 -8.4 ps, 6 endpoints
   Hold at FF                        +0.7 ps                 -2.8 ps, 2 endpoints
   Output hold at FF                 passed                  -4.8 ps, 27 DAC outputs
   Port-register skew at SS          50.3 ps, 4 over         74.8 ps, 81 over
   Clock-pin slew at TT              275.6 ps, 13 pins       184.5 ps, 9 pins
   Slew violations at SS             8                       50, worst 0.442 ns
   Static IR drop                    2.29% VDD, 2.92% VSS    1.92% (both)
   Hold buffers, tree / ECO          762 / 191               2,349 / 51
   DRC, LVS                          clean                   clean
   Power at TT                       190.3 mW                191.3 mW
   Verdict                           SIGNOFF FAIL, 21        SIGNOFF FAIL, 24
   Flat timing, setup SS / hold FF   +3.4 / -7.2 ps          -32.9 / -12.5 ps
   ================================  ======================  ======================

Run 6a's verdict fails ir only because its pending row has nothing under
it (1.92% against 2.0%), and slack; clocks and electrical stay open. Its
skew and slew rest on the same structures as run 5d's, in other places:
the DAC registers of the east strip at y 161 to 179 um on one leaf
(``clknet_leaf_205``) came 74.8 ps before the mean, and ``dac_data[511]``
hangs on a level-5 tree net (``clknet_5_11_0``) that runs 85 um from its
driver to the strip's south end with six leaf buffers on it, whose inputs
read up to 0.44 ns of slew. The IR peak moved to a cluster of repeaters in
the channel between tiles 4 and 5 (x 131 to 135 um, y 317.5 um); the band's
row ends against SRAM B, which peaked in runs 5c and 5d, stayed below it.
An extra M7 pair at x 157.3 um, added to run 6a's final database by the
project's grid script in a scratch copy and judged by ``signoff run
--only power,ir``, left the peak at 1.91%, since it lies elsewhere.

Run top_route_6b: relays on long tree nets (trial)
==================================================

Run 6a's placement, taken through the tree stage with the relay step of
commit c1e20af in a scratch copy at 4 threads, and globally routed:

- 18 tree nets got a relay, among them ``clknet_5_21_0`` (19 sinks whose
  centre lay 98 um from the driver) and the strips' level-3 and level-5
  nets.
- The tree's hold repair added 26 buffers (run 6a: 2,349). After the
  tree's balance 10 port registers lay beyond 50 ps of the mean on the
  placement estimate (run 6a: 71).
- Global routing: no overflow, 507,918 um of wire (run 6a: 515,405); on
  the global routes' parasitics 92 port registers beyond 50 ps after the
  balance (run 6a: 136), 9 clock pins over 60 ps at TT, the worst 113 ps
  on a gated kernel-register net (run 6a: 11, worst 258 ps at
  ``dac_data[511]``), and 11 pins over the slew limit, none a leaf buffer
  (run 6a: leaf-buffer inputs up to 485 ps).

The tree builder's result differs between 4 and 8 threads: run 6c, the
same commit at 8 threads, put 16 relays, on partly other nets.

Run top_route_6c: relays at the tree, more hold margin into the tiles
======================================================================

Commit c1e20af from a clean checkout. The tile came out byte-identical to
run 6a's (final database and views). The top's placement did not: the
placement stage wrote a different database from the same inputs (its
stamp and its repair's messages were the same), and so did the release
run's; the top's flow therefore does not repeat exactly, and its figures
vary from run to run with the same commit.

- Tree: 16 relays; 39 port registers beyond 50 ps after the tree's
  balance (run 6a: 71) and 1,385 hold buffers in the tree's repair
  (2,349).
- Global route: no overflow, 508,384 um of wire; 49 port registers beyond
  50 ps on the global routes' parasitics after their balance (136).
- ECO: setup +13.6 ps on the extracted wires after repair, 60 hold
  buffers, every net routed again with no violation. The paths into the
  tiles' pins were repaired with 16 ps of hold uncertainty (the SDC's 8 ps
  and the 8 ps margin).
- Sign-off (stopped during its DRC, mutant and flat-timing steps, once its
  timing and layout checks had read, to free the cores for run 6f): setup
  -15.3 ps at SS on 6 endpoints, from ``pkt_out_ready`` into the packet
  unit's output registers; hold passed in both modes at every corner;
  port-register skew 56.2 ps at SS (30 over), TT and FF passed; clock-pin
  slew passed at every pin; 12 pins over the slew limit at SS, worst
  0.371 ns at a long-wire repeater; IR drop 1.55% (VDD) and 1.81% (VSS);
  routing and LVS passed.

The setup repair had reached +13.6 ps before the reroute, so the reroute
took about 29 ps from it; the ECO's margins were raised for that in run
6f.

Run top_route_6d: clock edits ahead of the incremental route (failed)
=====================================================================

Commit 1917a1f adds two steps to the ECO stage, on the extracted wires:
the port registers are balanced once more, and a leaf whose port registers
all come early is delayed by a chain of buffers ahead of its leaf buffer.
On run 6c's routed top the balance moved 96 registers (largest offset from
the mean 58.7 ps before it, 28 registers beyond 50 ps), and 7 leaves got one
buffer each (measured 21.5 to 27.3 ps a buffer). The edits were made before
the incremental global route started, and each changed net was then
disconnected from one pin and connected again so that the router would
take it up. Detailed routing stopped at once: nine leaf buffers' outputs
were on no guide (DRT-0222). A first version, which measured a chain's
step from the leaf registers' latencies, read steps of -5 to +16 ps,
because the parent net's extracted wire no longer reaches the moved pin;
the step is now measured from the first buffer's input to the leaf
buffer's. A version that edited inside the incremental route without
estimating the edited nets again stopped in repair with EST-0104.

Run top_route_6e: clock edits inside the incremental route
==========================================================

Commit 1636f97 makes the edits inside the incremental route, as the global
route stage does, and estimates the edited nets before repair. Its ECO
repair went through (setup +13.6 ps, 62 hold buffers, 2,885 nets changed)
and was stopped in detailed routing, when run 6f, the same stage with
wider margins, was started in its place for the cores.

Run top_route_6f: the ECO's margins
===================================

Commit 5ee4a2d repairs setup 40 ps and slew 20% inside the limits in the
ECO stage (``flow/vandalia_edc.eco.tcl``). Its ECO: the same 96 register
moves and 7 leaf delays as run 6d, 118 repeaters for slew, 21 cells
resized for setup (23 endpoints within 40 ps, +41.3 ps after), 62 hold
buffers, 3,069 nets changed, and detailed routing ended with no violation.

Its sign-off (SIGNOFF FAIL, 24 passed): setup -10.7 ps at SS on 5
endpoints, again from ``pkt_out_ready`` into the packet unit's output
registers, so the reroute took about 52 ps from the repaired +41.3 ps;
hold -6.7 ps at FF on the scan path from ``dac_data[316]`` to
``dac_data[315]``, across a leaf that the ECO had delayed, whose latency
the timer read early until the reroute; port-register skew 47.7 ps (passed
at every corner); clock-pin slew 109.7 ps at one pin (``g_accept[30]``'s
valid copy); 5 pins over the slew limit at SS, worst 0.339 ns; IR drop
1.82%; DRC, LVS and routing passed; 190.5 mW. Its ir row had nothing under
it. Flat timing: hold from the top into the tiles +1.3 ps and between
tiles +1.8 ps at FF (run 5d: -7.2 and -3.4 ps); setup -47.4 ps at SS on the
same ``pkt_out_ready`` path, against -10.7 ps through the tile's model,
which was not explained.

Release run release_1_0
=======================

Commit 5ee4a2d, the release commit of the flow, from a clean clone with an
empty build folder: ``make signoff`` and then ``make handoff``. Nothing was
taken from another build. The tile came out byte-identical to runs 6a and
6c; the top's placement differed again from both, and the tree put 19
relays.

.. table:: Release run release_1_0 (sign-off of each level)

   ================================  ===================================================
   Figure                            release_1_0
   ================================  ===================================================
   Tile                              SIGNOFF PASS, 26 checks; ``--release``: SIGNOFF
                                     PASS, 27 checks
   Top verdict                       SIGNOFF FAIL, 24 passed; failed: ir and electrical
                                     (pending rows with nothing under them), slack; open:
                                     clocks
   Top ``--release``                 SIGNOFF FAIL, 25 passed; failed: slack, clocks, and
                                     ir and electrical (pending rows with nothing under
                                     them)
   Setup at SS                       +4.5 ps
   Hold at FF                        -4.4 ps, 1 endpoint (scan input of
                                     ``pkt_out_data[20]``)
   Port-register skew                68.7 ps at SS, 60.1 ps at TT, 54.7 ps at FF, 4 of
                                     1,136 over (``dac_data[357]``, late)
   Clock-pin slew at TT              52.9 ps (passed)
   Slew, capacitance, fanout         passed
   Static IR drop                    1.54% (VDD), 1.87% (VSS)
   DRC, LVS, routing                 passed
   Power at TT                       190.2 mW
   Global route                      no overflow, 494,942 um
   Hold buffers, tree / ECO          1,076 / 88
   ECO clock edits                   93 port registers moved, 1 leaf delayed
   Mean clock arrival                488.4 ps SS, 380.1 ps TT, 321.7 ps FF
   ================================  ===================================================

The ECO's balance on the extracted wires read the same late register
(69.6 ps from the mean before its moves and 69.9 ps after) and found no
earlier leaf within its 30 um reach; a late leaf is not delayed, so that
register stays open.

``make signoff`` ended with exit status 2, since the top's sign-off and
flat timing failed; the own checks passed (loads, latency, four-state reset,
scan shift of both levels, floorplan and scan checks, SLVT share 0.5% at the
top and 1.8% in the tile), and ``make pin_order.check`` found both pin
tables unchanged. ``make handoff`` passed; its manifests name commit
5ee4a2d with one file changed in the working tree, runs/signoff.csv, which
``signoff run --record`` rewrote during the run. Flat timing (func; shift
read the same hold): setup -17.2 ps at SS and hold -4.4 ps at FF inside the
top, +1.0 ps from the top into the tiles and -2.0 ps between tiles.

Excerpt of ``build/handoff/latency_fanout.rpt`` of the release run
(generated by scripts/latency_report.py; the full report is not committed):

.. code-block:: text

   Register stages from smp_ to dac_, build/signoff/vandalia_edc/layout/final.v with the tile above
   13 on a vector's own phases, 14 from the previous vector, 12 from the next vector (FIR window wrap)
   paths                     pairs   stages
   next vector                  48       12
   own vector                 3968       13
   previous vector              80       14
   PASS latency

   level        corner group              sinks  min (ps) mean (ps)  max (ps) skew (ps) slew mean  slew max
   vandalia_edc SS     port registers      1132     418.0     460.7     536.1     118.1      22.4      51.0
   vandalia_edc FF     port registers      1132     281.1     314.5     371.6      90.6      15.1      45.9
   vandalia_edc SS     SRAM clock pins        3     365.3     383.0     404.2      38.8      61.7      80.4
   vandalia_edc SS     tile clock pins       16     255.3     281.2     303.4      48.0      49.1      82.4

   class              registers  max loads  max fanout  limit  worst register
   staging                  104         17           5     24  krn_data[0]$_SDFF_PP0_
   swap_strobe                4         17           5     24  krn_swap$_SDFF_PP0_
   input_valid               32         18           3     24  g_accept[0].valid_copy$_DFF_P_
   PASS loads vandalia_edc

The report's skew column is the spread from the earliest to the latest
sink of a group, not sign-off's distance from the mean. The layout picture
of the release run is release_1_0.png.
