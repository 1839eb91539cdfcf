..
   ============================================================================
   integration.rst    Hand-off views and chip integration rules
   ============================================================================

##################################
Vandalia-EDC Integration Notes
##################################

Vandalia-EDC (``vandalia_edc``) is a hard macro of 254.72 x 509.44 um, placed
once for each of the eight lanes. It contains 16 instances of the hardened
tile ``edc_tile`` and three SRAMs, and has one clock, ``clk``, and one supply
pair, ``VDD`` and ``VSS``.

Release 2.0 is built from RTL that carries functional ECO 1 (section 5).
That RTL read SIGNOFF PASS at both levels in run top_route_11f (commit
e67fc49, whose stages before the top's repair stage ran from an empty
folder), but no release build of it has been made, so the figures below are those of
release 1.1 (Vandalia-EDC Release Notes 1.1), built by commit 8d4011f in the
release run release_1_1, which read SIGNOFF PASS for the tile and the top
and repeats run top_route_7b in every figure. Each figure names the run that
gave it (run top_route_7b, equal in the release run release_1_1; the release
run release_1_0 where run 7b did not change it; and runs tile_route_2 and
top_route_2 where neither measured it), and figures that rest on the SRAM
models are marked as estimates. Release 1.2 (Vandalia-EDC Release Notes
1.2) kept release 1.1's tile, ports, pins, pin order and outline, and the
top's figures that it changed are given in those release notes, section 2.

1. Hand-off Views
=================

``make handoff`` gathers the views of both levels into ``build/handoff/LEVEL/``
from the final databases, the views that ``make LEVEL.views`` wrote and the
sign-off run of each level. It fails when a view is missing or older than its
database, or when the sign-off run was made on another database. Each folder
holds a ``MANIFEST.txt`` with the commit, whether the working tree was clean,
the run folders, a hash of every file and the files whose figures are
estimates. The views are listed in the following table.

.. table:: Hand-off views

   ===================  ==========================================  ===========================
   View                 Block                                       Tile
   ===================  ==========================================  ===========================
   Layout               ``vandalia_edc.gds``                        ``edc_tile.gds``
   Abstract             ``vandalia_edc.lef``                        ``edc_tile.lef``
   Timing models        ``vandalia_edc_{ss,tt,ff}.lib`` (estimate)  ``edc_tile_{ss,tt,ff}.lib``
   Netlist              ``vandalia_edc.v``                          ``edc_tile.v``
   Parasitics           ``vandalia_edc_{ss,tt,ff}.spef``            ``edc_tile_{ss,tt,ff}.spef``
   Constraints          ``vandalia_edc_{func,shift}.sdc``           ``edc_tile_{func,shift}.sdc``
   Pin order            ``vandalia_edc_pin_order.csv``              ``edc_tile_pin_order.csv``
   ===================  ==========================================  ===========================

The flow extracts each level once with the kit's single rule set, and the
Liberty models are timed on that extraction. The parasitics delivered are
those of the sign-off run, one file for each corner, and the three files of a
level are the same extraction. The Liberty models hold only the paths from and
to the ports. ``make handoff`` also writes ``build/handoff/latency_fanout.rpt``
with the register stages from port to port, the loads of the kernel,
swap-strobe and valid registers, and the clock tree of each level at SS, TT
and FF. The chip needs only the block's views. The tile's views serve the block's
own flow.

The timing views carry boundary tables: the block's derates inside the
checks, the clock pin's and each input's slew, the early clock-to-output at
FF and setup guards. Each view is safe for one check. The SS view is on the
safe side for setup and the FF view for hold; the TT view is for estimates.
Hold at SS across a boundary is not safe through the views, because their
clock-to-output there is the late one: on run top_route_9j's netlists the SS
views read hold 16.3 to 17.3 ps better than flat timing. Hold at SS across
the tiles' boundary is held by the project's flat timing, not by the views.
The comparison of the views with flat timing by boundary class on those
netlists is given in the following table (slack in ps, positive where the
view reads better than flat).

.. table:: Tile views against flat timing, run top_route_9j

   ==============  =======================  =======================
   Class           Setup at SS, difference  Hold at FF, difference
   ==============  =======================  =======================
   Top to tile     -3.0                     +0.1
   Tile to top     -3.2                     +0.2
   Tile to tile    +0.9                     +0.2
   ==============  =======================  =======================

Both modes read the same. No judged difference is more than 1 ps
optimistic. The tile-to-top setup difference is 0.2 ps past the 3 ps that
the comparison aims at, on the safe side.

2. Pin Order
============

The pins on the west and east edges are on M4, and those on the north and
south edges on M5. Every signal port is listed with its edge, layer, position
and order in ``doc/pin_order_vandalia_edc.csv``, with positions in um from the
die's south-west corner. North and south pins are counted from west to east,
and west and east pins from north to south. The block's table is that of run
top_route_2, and ``make pin_order.vandalia_edc`` writes it again from a new
final database. ``make pin_order.check`` fails when a committed table differs
from its database. The edges are summarized in the following table.

.. table:: Pins by edge, run top_route_2

   =====  ====  =====  =============================================================
   Edge   Pins  Layer  Order
   =====  ====  =====  =============================================================
   West   513   M4     ``smp_data[0]`` (458.0 um) down to ``smp_data[511]``
                       (2.7 um), ``smp_valid`` at 230.7 um between bits 255 and 256
   East   514   M4     ``dac_align`` at 484.4 um, then ``dac_data[0]`` down to
                       ``dac_data[511]`` at the same heights as ``smp_data``,
                       ``dac_valid`` at 230.7 um
   North  83    M5     ``scan_en``, ``scan_in[0:3]``, ``rst_n``, ``clk`` and
                       ``scan_in[4:7]`` from 124.8 to 133.4 um (``clk`` at 129.9 um),
                       then the packet ports from 175.5 to 206.2 um
   South  8     M5     ``scan_out[0]`` to ``scan_out[7]`` from 33.7 to 245.3 um
   =====  ====  =====  =============================================================

The tile's pins matter only inside the block and are listed in
``doc/pin_order_edc_tile.csv`` (run tile_route_2).

3. Clock and Port Budgets
=========================

``clk`` runs at 1.0 GHz and enters at the middle of the north edge. Every port
but ``rst_n`` is synchronous to its rising edge. Port budgets count from the
mean clock arrival at the block's registers, so the chip times a port against
a clock edge that is later than the edge at ``clk`` by that insertion delay.
The delivered SDC computes it from the parasitics. Its value in run
top_route_7b is given in the following table (sign-off, estimate).

.. table:: Mean clock arrival at the registers, run top_route_7b

   ======  ==========
   Corner  Delay (ps)
   ======  ==========
   SS      479.2
   TT      370.8
   FF      311.9
   ======  ==========

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output loaded with
5 fF. The minimum input and output delays are 0. The maximum delays are given
in the following table.

.. table:: Port budgets

   ==============================  =====  =====  ==========  ===========
   Ports                           Edge   Mode   Input (ps)  Output (ps)
   ==============================  =====  =====  ==========  ===========
   ``smp_valid``, ``smp_data``     west   func   450
   ``dac_valid``, ``dac_data``     east   func               650
   ``dac_align``                   east   func   650
   ``pkt_in_*``, ``pkt_out_*``     north  func   500         500
   ``scan_en``, ``scan_in``        north  func   500
   ``scan_out``                    south  func               500
   All but ``clk`` and ``rst_n``   all    shift  5,000       5,000
   ==============================  =====  =====  ==========  ===========

Shift mode runs ``clk`` at 100 MHz with ``scan_en`` high.

4. Reset
========

``rst_n`` is asynchronous and active low. It is synchronized inside the block
by two registers and spread by a register tree of equal depth, so the chip can
drive it from any reset source without a synchronizer of its own. ``clk`` must
run while ``rst_n`` is low. If ``rst_n`` is low in cycles f to r-1, the control
registers hold their reset values in cycles f+6 to r+5, and
``pkt_in_ready`` is high in cycle r+6. The delivered SDC bounds ``rst_n`` by a
maximum delay of 500 ps to the first synchronizer register and cuts its hold
check. The ports in reset are given in the following table.

.. table:: Ports in reset

   ============================  ===================================  ========================================
   Ports                         In reset                             After reset
   ============================  ===================================  ========================================
   ``smp_valid``, ``smp_data``   Vectors not accepted                 Accepted again
   ``dac_valid``, ``dac_data``   ``dac_valid`` low                    Latency unchanged
   ``dac_align``                 No effect                            Used by the next deferred swap
   ``pkt_in_ready``              Low                                  High in cycle r+6
   ``pkt_out_valid``             Low                                  A new response starts with its header
   Kernel in use                 Pass-through kernel                  Pass-through until the next swap
   ============================  ===================================  ========================================

The kernel store and the capture buffer keep their contents through reset.

5. Packet Streams
=================

The block has one 32-bit valid/ready stream in each direction on the north
edge. A word is transferred in each cycle in which ``valid`` and ``ready`` are
both high, and the sender holds the word and its markers while ``ready`` is
low. The block holds one request and one response and answers in request
order.

Every packet starts with a header word marked by ``first`` and ends with the
word marked by ``last``. The host must drive ``pkt_in_first`` on the first word
of every packet. After reset the block discards inbound words until one with
``pkt_in_first`` high, and a word with ``pkt_in_first`` high always starts a
new packet, so a packet that it cuts short is dropped and counted in
``PKT_ERRORS``. The host's receiver must drop a partial response when a word
with ``pkt_out_first`` arrives. The formats and registers are given in the
Vandalia-EDC Interface Specification, sections 9 and 10.

A request never waits on a capture or swap that has not started
(functional ECO 1, from release 1.2 on). The host's software must read two
response statuses beside 0 and 1: 2, a capture read that met an armed
capture (its data word is 0), and 3, a ``TRAIN_CTRL`` commit refused behind
a full pending slot and a deferred swap still waiting for its ``dac_align``
pulse, which the host sends again after the pulse. Release 1.1 uses
statuses 0 and 1 alone.

6. Latency and Aligned Swaps
============================

A vector at ``smp_data`` in cycle t leaves at ``dac_data`` in cycle t+13, with
``dac_valid`` equal to the ``smp_valid`` of cycle t. The latency is the same in
all eight lanes and does not change with reset, kernel swaps, captures or
packet traffic, so the chip deskews the lanes once. A deferred swap takes
effect on the first output vector 15 cycles after the ``dac_align`` pulse at
the port (Vandalia-EDC Interface Specification, section 5.2). The measurements
are given in the following table.

.. table:: Latency and alignment, run top_route_2

   ===================================  ========================================  ==================================
   Promise                              Result                                    Measured by
   ===================================  ========================================  ==================================
   Latency, ``smp_`` to ``dac_``        13 cycles, spread 0 over every run        testbench, RTL (sign-off)
   Register stages, every port path     13 on every own-vector path, 12 and 14    hand-off report, routed netlists
                                        across the FIR wrap as specified
   Swap and alignment timing            all twelve testbench runs pass            sign-off gate simulation of the
                                                                                  final netlist, without timing
   ===================================  ========================================  ==================================

For all eight lanes to change kernel on the same DAC vector, the host reads
``STATUS`` in each lane until ``swap_busy`` and ``swap_pending`` are clear,
writes ``SWAP_CTRL`` with ``immediate`` clear to each lane and waits for the
eight acknowledges, reads ``STATUS`` until ``swap_busy`` is set and
``swap_pending`` is clear, and then issues one ``dac_align`` pulse to all
lanes in the same cycle. No trainer commit may be issued during the sequence,
because a commit can take the swap slot ahead of the packet's request. A pulse
also starts any capture armed with ``immediate`` clear.

7. Scan
=======

The block has 8 scan chains. Chain c runs from ``scan_in[c]`` through the
top's own flip-flops of chain c and then through chain c of tiles 0 to 15, and
ends at ``scan_out[c]``. Clock gates are open while ``scan_en`` is high. The
lengths traced by the scan shift simulation are given in the following table.
A chain marked inverting delivers the complement of the bit shifted in.

.. table:: Scan chains, run top_route_7b (the same in the release run release_1_0 and run top_route_2)

   =====  ======  ===========  ==========
   Chain  Flops   Tile chain   Inverting
   =====  ======  ===========  ==========
   0      4,043   235          yes
   1      4,043   235          yes
   2      4,044   235          no
   3      4,059   236          yes
   4      4,043   235          yes
   5      4,044   235          no
   6      4,043   235          yes
   7      4,060   236          no
   =====  ======  ===========  ==========

8. Power Grid
=============

The supply pins are the M8 and M9 straps of the block's grid, and the chip's
grid meets them on M9. The straps are given in the following table, measured
in the final database of run top_route_2 from the die's south-west corner.

.. table:: Supply straps

   =====  ==========  =========  ===========  =========  ===================  ===================
   Layer  Direction   Width      Pair pitch   Count      VSS centres          VDD centres
   =====  ==========  =========  ===========  =========  ===================  ===================
   M9     vertical    1.6 um     20.0 um      13 pairs   x = 5.0 + 20k um     x = 7.4 + 20k um
   M8     horizontal  1.6 um     20.0 um      26 pairs   y = 5.27 + 20k um    y = 7.67 + 20k um
   =====  ==========  =========  ===========  =========  ===================  ===================

The static IR limit of 2.5% per rail is shared between the levels, 2.0% for
the top's grid and 0.5% inside each tile, counted from the block's M9 pins at
the TT supply of 0.70 V. The chip's own drop up to those pins is outside these
shares. The analysis counts 4 mW for each 64x256 SRAM and 3 mW for the 128x64
SRAM. The worst drops were 1.92% on VSS in the top (run top_route_7b) and
0.288% in the tile (run tile_route_2), both from sign-off with ideal
supplies at the M9 pins. The top's peak moves with its placement: run
top_route_5d read 2.92%, the release run 1.87%.

9. Blockages
============

The block's LEF blocks its whole outline on M1 to M9, so the chip routes no
signal over the block and joins only the M8 and M9 supply pins. The tile's LEF
blocks its whole outline on M1 to M6, and the top routes over the tiles on M7.
This holds for the LEFs of runs top_route_2 and tile_route_2.

10. SRAM Models and Known Limits
================================

The SRAMs are the kit's fakeram7 views. They have a typical Liberty view only,
which the block's flow uses at SS and FF with a 10% derate, so the block's
Liberty models and every timing figure through the SRAM pins are estimates.
The kit has no layout for them, so the block's GDS carries them as abstracts,
and memories of the same footprint and pins must be substituted before
tape-out.

The chip team must also allow for the following, from run top_route_7b
and the release run release_1_1 (SIGNOFF PASS at both levels):

- Port registers lie within 38.0 ps of the registers' mean clock arrival at
  SS (32.3 ps at TT, 29.7 ps at FF), inside the 50 ps that the port budgets
  assume.
- Flat timing of the routed netlists reads hold -1.6 ps at FF from the input
  register ``sample_raw[60]`` into tile 1, which sign-off through the tile's
  timing model reads +10.8 ps: compared by boundary class on the release
  run's netlists, the tile's views read hold at FF 12.4 ps better than flat
  from the top into the tiles, 6.7 ps from the tiles and 18.1 ps between
  them. A chip that times the block flat sees that miss. Release 1.1's
  own Liberty views of the block are written the same way (raw
  ``write_timing_model`` models), so hold through them is likely
  optimistic as well. They were not compared with the block's netlist.
  Flat setup equals sign-off's (+7.7 ps at SS). From release 2.0 on, the
  views of both levels carry boundary tables (the derates, the clock-pin
  and input slew, the early clock-to-output at FF and setup guards), which
  read hold across the tile's boundary within 1 ps of flat on the release
  run's netlists (commit 4bfd610).
- The chains hold no lockup latch between the top's segment and the tiles.
- ``scan_en`` is timed as a static signal in each mode, so the tester must
  let it settle over a full shift cycle before and after each capture.
