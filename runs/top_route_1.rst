..
   ============================================================================
   top_route_1.rst    Top clock tree trials, first top global route
   ============================================================================

##############################
Top Routing, Run 1
##############################

This record covers the top's fourth clock-tree work (run top_cts_4, trials
in a scratch folder on the flow as it was being changed) and the first top
run to pass its clock tree and global routing (run top_route_1, ``make
vandalia_edc.route`` at commit 2816711, eight threads, on the routed tile's
views of run tile_route_2, rebuilt in this checkout with the same figures).
It ends at global routing: the repair on routed wires did not converge and
was stopped, so the top has no detailed route, GDS or sign-off run from
the flow. A trial route of the same tree, taken through detailed routing,
GDS and a full sign-off run outside the flow, is described at the end.

Clock tree (top_cts_4 trials, then top_route_1)
================================================

Three changes came in, each against a miss of run top_cts_3:

- ``smp_valid`` feeds 32 copies of the valid register. All 32 are now held
  beside the port during placement (the flow's ``port_copy_ports``), one
  row apart, so the port's 450 ps budget covers only a short wire and the
  copies reach the west edge with the whole cycle. A first trial stacked
  them at one point and global placement diverged (GPL-0305); spread one
  row apart, it placed.
- Each SRAM is clocked through a chain of clock buffers from the tree net
  whose arrival, plus 0.8 ps a micron, comes nearest its target from below,
  the chain length searched with the arrival measured at the SRAM pin.
  Before that, a candidate net within 60 um came 110 to 165 ps late, and a
  single buffer fed from further away came 100 to 245 ps later than its
  wire estimate.
- Port registers outside their band around the registers' mean clock
  arrival move to a leaf net within 30 um nearer the band. A trial that
  also moved whole leaves onto other tree nets made two leaves drive each
  other (128 registers unclocked, FLW-0003) and, once fixed, moved 2 of 81
  leaves for no gain; it was taken out.

.. table:: Top after the tree, runs top_cts_3 and top_route_1

   ==========================  =====================  =====================
   Item                        top_cts_3 (01e950b)    top_route_1 (2816711)
   ==========================  =====================  =====================
   Setup WNS / TNS at SS       -33.3 ps / -178 ps     +5.6 ps / 0
   Hold WNS after repair       +5.6 ps                +5.0 ps
   Hold buffers                8,514                  3,953
   SRAM clock arrivals (SS)    546, 536, 673 ps       449.8, 420.1, 513.8 ps
   SRAM targets (SS)           423, 424, 486 ps       441.7, 398.8, 517.9 ps
   Port registers past 50 ps   up to 62 ps            193 of 1,138, up to
   of the mean                                        66.4 ps
   Die utilization             79%                    79% (102,503 um2)
   ==========================  =====================  =====================

The log lines of run top_route_1 (``build/vandalia_edc/logs/6_cts.log``)::

   u_capture.u_sram_a.u_macro clock arrival 449.8 ps for a target of 441.7 ps
   u_capture.u_sram_b.u_macro clock arrival 420.1 ps for a target of 398.8 ps
   u_kernel_store.u_sram.u_macro clock arrival 513.8 ps for a target of 517.9 ps
   1138 port registers, 199 moved to another leaf; largest offset from the
   mean 83.7 ps before, 66.4 ps after; 406 still outside their band, 193
   more than 50 ps from the mean

The port-register move does not reach its goal. The late port registers
(the packet unit's outputs, about 60 ps after the mean at both corners)
sit in the north band, where no leaf within 30 um is earlier; some DAC
output registers sit 51 ps before it. Sign-off's clocks check will fail on
them until the tree itself is balanced across the band and the strips.

Global routing
==============

The first global route of the tree never finished its congestion
iterations (run top_cts_1). The cause was found in probes on the trial
tree: with M7 as the top routing layer, the global router counted 785,340
M7 resources over the die, and put the top's vertical nets over the tiles
on M3 and M5, which the tiles block. Overflow was 249,688 before any
congestion iteration, and a top-level obstruction on M7 over the tiles
changed nothing, so M7 over the tiles had no room in its model. With M8
in the range at no capacity, M7 counted 1,823,266 resources, M8 took no
demand, and the overflow fell to 29,959. The flow now routes the top up to
the guard layer M8 at zero capacity; detailed routing stops at M7.

.. table:: Global routing of the top

   ===============================  ================  ==================
   Item                             Its tree, 15 it.  top_route_1 (50)
   ===============================  ================  ==================
   Overflow, total                  6,844             5,785
   Overflow M3 / M5 / M6 / M7       -                 875 / 1,270 /
                                                      2,643 / 940
   Runtime                          7 min 22 s        55 min 12 s
   Setup WNS / TNS at SS            -796.4 ps /       -
   (global-route parasitics)        -79,787 ps
   Hold WNS / TNS at FF             -213.6 ps /       -
                                    -109,696 ps
   ===============================  ================  ==================

The overflow left lies over tiles 0 and 1 and the west strip at x 0 to
80 um: the 512 capture-data nets rise from the west strip to the two
capture SRAMs at the north-west, whose pins face west. The trial trees
left 6,866 after 15 iterations at the flow's adjustment of 0.25, and
6,559 with M7's lowered to 0.1, so M7's count is not what holds it.

The repair on routed wires of run top_route_1 (repair_design on global-route
parasitics) had not finished its first pass of 20,859 nets after 40
minutes on one thread and was stopped. The trial, saved before repair,
shows why: with global-route parasitics the worst setup path takes 413 ps
and 555 ps at two stages of one detoured net (``wire1140``, then a NAND2
whose input slew is 334 ps) on its way to ``g_accept[30].valid_copy``, and
two stages of the register tree take 168 and 162 ps each, wire and cell
(``clkbuf_1_1_0_clk_regs``, ``clkbuf_leaf_51_clk_regs``), where the other
stages take 15 to 55 ps. Detoured routes around and over the tiles, not
logic depth, set the timing at this stage.

Trial detailed route and sign-off (run top_route_1t)
====================================================

A trial global route of run top_route_1's tree (15 iterations, saved
before repair; the first column of the table above) was taken on in a
scratch checkout of commit 2816711 with the flow's own scripts: detailed
routing (``detail_route.tcl``, eight threads), fill and extraction
(``finish.tcl``), the GDS with the flow's ``gds.py`` and the tile merged,
and then ``signoff run signoff/vandalia_edc.toml -j 12`` on it (about 18
minutes). It skipped the repair on routed wires, so its timing is that of
an unrepaired route; it is a trial of the whole path, not the flow's
result.

.. table:: Trial top route and its sign-off run

   ================================  ===========================================
   Item                              Result
   ================================  ===========================================
   Detailed routing                  64 iterations in 67 min 26 s; 25 shorts
                                     left on M6 against the supply straps, 18
                                     of them within 10 um of the west edge
   Wire length, vias                 523,134 um (M7 153,026 um), 216,816
   Setup WNS at SS / TT / FF         -575.9 / -492.9 / -449.1 ps (func);
                                     worst tile 0 prev_field_early to
                                     tile 15 next_field_in; 233 endpoints
   Hold WNS at SS / TT / FF          -68.0 / -85.3 / -105.3 ps; worst
                                     capture_data scan-in paths
   Slew, capacitance                 563 pins over at SS (up to 1.212 ns);
                                     1 pin over its capacitance
   Port-register skew                154 ps at SS (50 allowed), 443 of 1,137
                                     port registers over
   Clock-pin slew at TT              311 ps (60 allowed), 53 pins
   Power, workload at TT             184.1 mW, of which the 16 tiles and the
                                     SRAMs 172.5 mW
   Static IR drop                    1.22% (limit 2.0%)
   DRC                               73,511 markers: M4.W.3 32,092, M4.S.1
                                     12,148, M4.AUX.3 1,262 among them, and
                                     the tile cell not drawn as in its library
   LVS                               not traced, since the tile cell differs
   Equivalence with the synthesised  open: the 8 scan inputs of tile 0 differ
   netlist                           (the top's chains end there)
   Equivalence with the RTL          open: 548 of 549 outputs differ; 2,221
                                     RTL registers have no partner in the
                                     layout netlist
   Crossings                         rst_n to the reset synchronizer had no
                                     [[crossing]] entry (added after the run;
                                     crossings then passed)
   Cells, all levels                 365,544
   Verdict                           SIGNOFF FAIL, 9 checks passed
   ================================  ===========================================

Other checks passed on the trial where the top's pending rows still
expected a miss: size, design, bench, coverage, mutants, structure,
placement, macros, grid, corners, parasitics, power, gate simulation,
constrained, exceptions, sdc and goals. The flow's GDS step warned that
the tile's macro was not found in the LEFs it was given while reading
the top's DEF, and that the DEF's units differ from the reader's; the tile
cell in the GDS is the tile's own layout, yet sign-off finds it drawn
unlike its library, which is the first thing to look at in the GDS step.
The RTL comparison's unpartnered registers point at the top's register
names in the layout netlist, which the tile's run matched without fault.

The GDS step had two faults, both found on this trial and fixed in
``flow/gds.py`` after the run. The tile's LEF, named by a relative path,
was looked up from the DEF's folder and not found, so the tile entered as
a dummy macro; LEF paths are now made absolute. And the top's DEF defines
vias under the same names as the tile's GDS, one of them drawn differently
(``VIA_VIA45_1_2_58_58``), so merging the two drew the tile unlike its own
layout; replacing the top's instead lost 14,032 of the top's own via and
pin shapes. The tile's vias now take the tile's name before the merge.
Streamed again with the fixed step, the same trial database passed the
cell comparison, and ``signoff run --only lvs`` then traced it: 6 of 7
items passed, and the one left is the router's shorts (VDD to three nets,
VSS to one, and one net touching the inside of tile 0). ``signoff run
--only drc`` on that GDS left two rules of 73,511 markers: V6.S.1-2-3
(V6 spacing, 28,003 markers, in via arrays of the power grid, the first
at x 52 um in the north band), for which the deck's note asks a wider
``add_pdn_connect -cut_pitch``, and M6.AUX.3 (6, at the router's shorts).

The layout picture of the trial route (runs/top_route_1t.png, from
``flow/image.tcl`` on its final database) shows M7 packed over the west two
thirds of the tile column along its whole height, and little over the east
third: the vertical traffic that the channels and strips cannot take runs
over the tiles, and it runs where the capture data and the capture SRAMs
are.

Next changes
============

- The over-tile routing: the global router's model of M7 over the tiles
  still leaves detours. Candidates are region adjustments that keep the
  strips and channels for short nets, a corridor plan for the capture data
  to the capture SRAMs (pins facing the column, or SRAMs nearer the west
  strip), and checking each long net's global route against its Manhattan
  length before repair.
- The tree across the north band and the strips, so that port registers
  lie within 50 ps of the mean.
- The register names of the top's layout netlist against the RTL, and the
  scan inputs of tile 0 against the synthesised netlist.
- The grid's V6 cut pitch in the north band (28,003 V6.S.1-2-3 markers).
- Then the repair on routed wires, detailed routing, GDS and the top's full
  sign-off run from the flow.
- A probe of the alternative global router (``global_route -use_cugr``) on
  the same tree gave 16,015 overflow, 621,307 um and -2.82 ns, with its
  bottleneck in the north band at about x 74 um; it was not taken.
