..
   ============================================================================
   integration.rst    Hand-off views and chip integration rules
   ============================================================================

##################################
Vandalia-EDC Integration Notes
##################################

1. Hand-off Views
=================

Vandalia-EDC is delivered as one hard macro, ``vandalia_edc``, which is placed
once for each of the eight lanes. It contains 16 instances of the hardened tile
``edc_tile`` and three SRAMs, and has one clock, ``clk``. The views of both
levels are built by ``make views`` from the routed databases into
``build/views/``, and none of them is committed. They are listed in the
following table.

.. table:: Hand-off views

   ===================  ==================================  ==============================
   View                 Block                               Tile
   ===================  ==================================  ==============================
   Layout               ``vandalia_edc.gds``                ``edc_tile.gds``
   Abstract             ``vandalia_edc.lef``                ``edc_tile.lef``
   Timing, SS           ``vandalia_edc_ss.lib``             ``edc_tile_ss.lib``
   Timing, TT           ``vandalia_edc_tt.lib``             ``edc_tile_tt.lib``
   Timing, FF           ``vandalia_edc_ff.lib``             ``edc_tile_ff.lib``
   Netlist              ``vandalia_edc.v``                  ``edc_tile.v``
   Parasitics           ``vandalia_edc.spef``               ``edc_tile.spef``
   Constraints          ``vandalia_edc_func.sdc``,          ``edc_tile_func.sdc``,
                        ``vandalia_edc_shift.sdc``          ``edc_tile_shift.sdc``
   Load report          ``vandalia_edc_loads.rpt``          ``edc_tile_loads.rpt``
   ===================  ==================================  ==============================

The Liberty views are timing models of the routed macro at the kit's SS, TT and
FF corners. The load report lists the loads of each kernel, swap-strobe and
valid register in the routed netlist. The routed latency is the
``latency_cycles`` figure that the testbench prints on the routed netlist. The
chip needs only the block's views. The tile's views serve the block's own flow
and are delivered with it.

2. Pin Order
============

Samples enter on the west edge and codes leave on the east edge, and each
tile's 32 bits of either bus lie beside that tile. Bits are spread evenly over
the span beside their tile, and each list below runs in the stated direction.
The pin order of each edge is given in the following table.

.. list-table:: Pin order
   :header-rows: 1
   :widths: 8 8 20 64

   * - Edge
     - Layer
     - Direction
     - Order
   * - West
     - M4
     - north to south
     - ``smp_data[0]`` to ``smp_data[511]``, bits 32k to 32k+31 beside tile k,
       with ``smp_valid`` in the channel between tiles 7 and 8
   * - East
     - M4
     - north to south
     - ``dac_data[0]`` to ``dac_data[511]``, bits 32k to 32k+31 beside tile k,
       with ``dac_valid`` and then ``dac_align`` in the channel between tiles 7
       and 8
   * - North
     - M5
     - west to east
     - ``scan_en``, ``scan_in[0]`` to ``scan_in[7]``, ``rst_n``, ``clk`` at the
       middle of the edge, then ``pkt_in_valid``, ``pkt_in_first``,
       ``pkt_in_last``, ``pkt_in_data[0]`` to ``pkt_in_data[31]``,
       ``pkt_in_ready``, ``pkt_out_valid``, ``pkt_out_first``,
       ``pkt_out_last``, ``pkt_out_data[0]`` to ``pkt_out_data[31]``,
       ``pkt_out_ready``
   * - South
     - M5
     - west to east
     - ``scan_out[0]`` to ``scan_out[7]``, spread over the edge

The tile's pins lie on the sides that the Vandalia-EDC Interface Specification,
section 11, gives, and matter only inside the block.

3. Latency and Lane Deskew
==========================

The latency from the ``smp_`` port to the ``dac_`` port is fixed and is the
same in all eight lanes. It does not change with reset, kernel swaps, captures
or packet traffic (Interface Specification, section 4.1). The chip therefore
deskews the lanes once, outside the block, at the sample source or in the DAC
interface, and never needs to measure the block again. ``dac_valid`` follows
``smp_valid`` at the same latency, so a DAC that ignores invalid vectors stays
aligned too.

4. Aligned Swaps
================

``dac_align`` is a one-cycle pulse, synchronous to ``clk``. For all eight lanes
to change kernel on the same DAC vector, the pulse must reach all lanes in the
same cycle, and each lane must have accepted its swap before the pulse. The
host uses the following sequence:

1. In each lane, read ``STATUS`` and check that ``swap_busy`` and
   ``swap_pending`` are clear.
2. Write ``SWAP_CTRL`` with the profile and ``immediate`` clear to each lane,
   and wait for all eight acknowledges.
3. In each lane, read ``STATUS`` until ``swap_busy`` is set and
   ``swap_pending`` is clear, which shows that the swap has been accepted and
   waits for the pulse.
4. Issue one ``dac_align`` pulse to all eight lanes.

All lanes then use the new kernel from the same output vector, a fixed number
of cycles after the pulse (Interface Specification, section 5.2). No trainer
commit may be issued while the sequence runs, because a commit can take the
swap slot ahead of the packet's request. A pulse also starts any capture armed
with ``immediate`` clear, so captures in several lanes are aligned in the same
way.

5. Reset
========

``rst_n`` is asynchronous and active low, and is synchronized inside the block,
so the chip can drive it from any reset source without a synchronizer of its
own. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for
at least two clock cycles to be seen with certainty. A reset always covers the
whole block, which has one clock domain. The behaviour at the ports is given in
the following table, and the cycles in the Interface Specification, section 6.

.. table:: Ports in reset

   ============================  ===================================  ========================================
   Ports                         In reset                             After reset
   ============================  ===================================  ========================================
   ``smp_valid``, ``smp_data``   Vectors not accepted                 Accepted again
   ``dac_valid``, ``dac_data``   ``dac_valid`` low                    Latency unchanged
   ``dac_align``                 No effect                            Used by the next deferred swap
   ``pkt_in_ready``              Low                                  High in the first cycle after reset
   ``pkt_out_valid``             Low                                  A new response starts with its header
   Kernel in use                 Pass-through kernel                  Pass-through until the next swap
   ============================  ===================================  ========================================

The kernel store and the capture buffer keep their contents through reset, so
the host needs to reload neither. It needs only to request a swap to leave the
pass-through kernel.

6. Packet Streams
=================

The packet unit has one 32-bit valid/ready stream in each direction on the
north edge. A word is transferred in each cycle in which both ``valid`` and
``ready`` are high, and the sender holds the word and its markers while
``ready`` is low. Each packet starts with a header word marked by ``first`` and
ends with the word marked by ``last``. The block holds one request at a time,
sends responses in the order of their requests, and waits for ``pkt_out_ready``
as long as the host needs.

The chip's packet host must drive ``pkt_in_first`` on the first word of each
packet, because the block resynchronizes on it after reset and drops a packet
that a new first word cuts short. The host's receiver must drop a partial
response when a word with ``pkt_out_first`` arrives. The packet formats are
given in the Interface Specification, section 9, and the registers in section
10.

7. Scan
=======

The block has 8 scan chains, each from ``scan_in[c]`` on the north edge to
``scan_out[c]`` on the south edge. A chain runs through the top's own
flip-flops and then through the same chain of tiles 0 to 15, with lockup
latches between the segments, so the shift does not depend on the skew between
the top's and the tiles' clock trees. The test controller holds ``scan_en``
high to shift at 100 MHz and low to capture. Clock gates are open while
``scan_en`` is high.

A chain holds about 16 x 363 tile flip-flops plus the top's segment, so one
load takes about 6,000 shift cycles, or about 60 us. This is an estimate from
the planned cell counts.

8. Power
========

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are M9
straps, and the chip grid joins them on M9. M8 and M9 over the block carry only
its grid, so no chip signal can cross the block.

The block's static IR budget is shared between the tile and the top as the
Vandalia-EDC Specification, section 10.7, gives, and is counted from the
block's supply pins. The chip's own drop up to those pins is not part of it and
must be met by the chip grid.

9. Known Limits
===============

The limits that the chip team must allow for are listed below.

- The SRAMs are the kit's fakeram7 views, which have only a typical Liberty
  view. Their timing at SS and FF is that view with a 10% derate, and slacks
  through SRAM pins, like other figures that rest on the SRAM models, are
  estimates.
- The kit ships no layout for the fakeram7 macros, so the block's GDS carries
  them as abstracts. Memories of the same footprint and pins must be
  substituted before tape-out.
- The SRAM power used for the IR analysis is a fixed figure per macro from the
  specification, not a measurement.
- The block's Liberty models only the paths from and to its ports. Internal
  paths, those of the tiles included, are signed off by the project and not by
  the chip.
- The tile's link and kernel ports change width with the tap count until the
  trial synthesis settles it. The block's own ports do not.
- ``scan_en`` is timed only as a static signal in each mode, so the tester must
  let it settle over a full shift cycle before and after each capture.
- The block is not signed off until both levels pass sign-off. The status of
  each check is kept in the README's results table.
