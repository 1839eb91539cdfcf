..
   ============================================================================
   specification.rst    Architecture, targets and floorplan of the block
   ============================================================================

##############################
Vandalia-EDC Specification
##############################

1. Design
=========

Vandalia-EDC is the transmit precompensator of one 106 Gb/s PAM4 EML lane. The
800G module DSP drives eight such lanes and holds one Vandalia-EDC for each,
which places eight instances on the die. Each lane's DAC converts 64 GSa/s, and
the block therefore takes and delivers 64 samples in each cycle of its 1.0 GHz
clock.

In each cycle the block takes 64 unsigned intensity samples from the pulse
shaper, maps them to field amplitudes with a square root, filters the field
with a centered FIR, corrects the drive with a Volterra term over the current
and previous field sample, and delivers 64 offset-binary codes to the DAC. The
datapath never stalls and has no backpressure. Its latency is constant through
reset, kernel swaps and packet traffic, because lane deskew and capture
alignment both rely on it.

The block is hardened in two levels on ASAP7. The tile (``edc_tile``) processes
four sample phases and is placed 16 times. Tile k processes phases 4k to 4k+3,
and phase 0 is the earliest sample of a vector. The top (``vandalia_edc``)
holds the port registers, the links between the tiles, three SRAMs and the
control units. The units are listed in the following table.

.. table:: Units

   ==========================  =====  =======================================================================
   Unit                        Level  Function
   ==========================  =====  =======================================================================
   Port registers              top    Input registers in the west strip, DAC registers in the east strip
   Datapath                    tile   Mapper, FIR and Volterra corrector for four phases
   Neighbour links             top    Field samples and FIR outputs between tiles, and the two wrap links
   Kernel store                top    One 128x64 SRAM with 64 link profiles, swap reader and staging register
   Capture buffer              top    Two 64x256 SRAMs holding a window of 4,096 input samples
   LMS trainer                 top    Sign-sign update of the FIR taps from the receiver's error reports
   Packet unit                 top    Register, kernel-store and capture access on two 32-bit streams
   Reset tree                  top    Reset synchronizer and a register tree of equal depth
   ==========================  =====  =======================================================================

The ports, number formats, cycle timing and registers of both levels are
specified in the Vandalia-EDC Interface Specification, and are not repeated
here.

2. Function
===========

2.1 Datapath
------------

The square-root mapper turns each 8-bit intensity into a 7-bit field amplitude
by an integer square root. The filter and the corrector then work on the
optical field.

The field FIR has one centered kernel of ``TAPS`` signed 8-bit taps, and its
sum is rounded and saturated to an 8-bit signed field. Because a tile holds
four phases, its first phases need the last field samples of the tile above it
and its last phases need the first field samples of the tile below it. The
window also wraps across vectors. Tile 0 takes the previous vector's last
samples from tile 15, and tile 15 takes the next vector's first samples from
tile 0. Section 3.2 gives the links that carry these samples.

The Volterra corrector adds an offset, two linear terms and three quadratic
terms over the current field sample x and the previous one x1. For the first
phase of a tile, x1 is the last x of the tile above it, and for phase 0 it is
phase 63 of the previous vector. The sum is rounded and saturated and leaves as
an 8-bit offset-binary DAC code.

Roundings are half-up and narrowings saturate. The RTL is bit-exact to the
project's reference model. The formats and the exact arithmetic are given in
the Interface Specification, section 3.

2.2 Throughput
--------------

The block delivers 64 codes in each cycle, through kernel swaps, captures,
training and packet traffic alike. The tap count does not change the
throughput.

2.3 Vectors That Are Not Accepted
---------------------------------

The input register replaces the samples of a vector that is not accepted by
zero intensity, and the vector is then filtered like any other. Its codes leave
at the same latency with ``dac_valid`` low. Its edge phases still carry FIR and
Volterra terms of the accepted vectors beside it, and its codes are in general
not those of zero intensity (Interface Specification, section 4.2).

3. Pipeline
===========

3.1 Stages
----------

A vector that is at the ``smp_`` port in cycle t is held by the stage k
register in cycle t+k, and the stage 13 register drives ``dac_data``. The
stages are listed in the following table, with the kernel values that each
stage reads.

.. table:: Pipeline stages

   =====  =====  ========================================================  ==============
   Stage  Level  Work                                                      Kernel values
   =====  =====  ========================================================  ==============
   1      top    Input port register in the west strip, invalid vectors
                 replaced by zero intensity after the register
   2      tile   Tile input register
   3      tile   Square-root mapper and field register
   4      tile   Field delay, edge samples sent to the neighbour tiles
   5      tile   FIR window register, neighbour samples aligned
   6      tile   Tap products                                              taps
   7      tile   Product sum
   8      tile   Rounding and saturation to x, last x sent to the next
                 tile
   9      tile   Previous-sample register, x1 aligned
   10     tile   Squares and cross product
   11     tile   Coefficient products                                      c1 to c5
   12     tile   Sum with offset, rounding, saturation, offset-binary      c0
                 code, tile output register
   13     top    DAC port register in the east strip
   =====  =====  ========================================================  ==============

The specification's latency limit is 18 cycles from the ``smp_`` port to the
``dac_`` port. Stages may be added later where placed timing needs them, but
the latency must stay at most 16 cycles, which keeps two cycles in reserve
below the limit. An added stage moves the cycle figures of the Interface
Specification with it, and that document is changed first.

3.2 Links Between Tiles
-----------------------

Each link between the levels runs from a register to a register, and no
combinational path crosses a tile boundary, so each tile is timed alone against
its port budgets. The receiving tile registers the samples of each link. The
links are given in the following table, with H the FIR half-width of the
Interface Specification, section 1.

.. table:: Neighbour links

   ==========================  ============================  =================  ============
   Samples                     Source                        Destination        Top register
   ==========================  ============================  =================  ============
   First H field samples       tile k, stage 4               tile k-1           none
   Last H field samples        tile k, stage 4               tile k+1           none
   Last x                      tile k, stage 8               tile k+1           none
   First H field samples       tile 0, stage 3               tile 15            none
   Last H field samples, x     tile 15, stages 4 and 8       tile 0             one
   ==========================  ============================  =================  ============

The two wrap links differ because they join different vectors. Tile 15 needs
the next vector, which is one stage behind, so it takes tile 0's stage 3
register (``prev_field_early``) over an unregistered top wire. Tile 0 needs the
previous vector, which is one stage ahead, and its samples pass through one top
register at mid-height to match. All 16 tiles have both sets of ports, because
they are one macro.

4. Kernels and Swaps
====================

4.1 Profiles
------------

A kernel is one link profile, made of the ``TAPS`` FIR taps and six Volterra
coefficients (offset c0, linear c1 and c2, quadratic c3 to c5), all signed 8
bits. The kernel store is one 128x64 SRAM that holds 64 profiles of two words,
laid out as the Interface Specification, section 5.1, gives. Volterra
coefficients are written only by packet. FIR taps are written by packet or by
the LMS trainer.

4.2 Broadcast, Shadow and Active Registers
------------------------------------------

A swap reads one profile with two SRAM reads, loads it into a staging register
in the top, and broadcasts it on the kernel bus (``krn_data``, ``krn_load``) to
one shadow register in each tile. A swap strobe (``krn_swap``) then travels a
register path of equal depth to all 16 tiles. Each phase has its own active
registers, which sit behind clock gates enabled by the delayed strobe and copy
the shadow. The per-phase copies keep each register within the load limit of
section 11.1.

Each active register group is copied in the cycle in which the first vector of
the new kernel reaches the stage that reads it. The copy times follow from the
stages of section 3.1 and are given in the following table.

.. table:: Copy times

   =================================  ============  ==========================
   Group                              Read in       Copied after the tap copy
   =================================  ============  ==========================
   FIR taps                           stage 6       0 cycles
   Linear and quadratic coefficients  stage 11      5 cycles
   Offset                             stage 12      6 cycles
   =================================  ============  ==========================

One output vector is thus the first to use the new values, and each vector
before it uses only old values. The cycles of a swap at the ports are given in
the Interface Specification, section 5.2.

4.3 One Swap in Flight
----------------------

Only one swap is in flight at a time. The shadow is not loaded again until the
offset copy of the swap before it is done, because a second load would give the
first swap the second swap's coefficients. One further request can wait, and
the outcome of each further request is given in the Interface Specification,
section 5.3.

4.4 Aligned Swaps
-----------------

A swap is either immediate or deferred to the next ``dac_align`` pulse. A
deferred swap lets all eight lanes change kernel on the same DAC sample. It
reads, stages and broadcasts its profile when it is accepted, and the pulse
only releases the strobe.

The swap reader has the highest priority at the kernel-store arbiter and its
two reads are consecutive, so the load takes a fixed number of cycles from
acceptance. The delay from the pulse to the strobe is longer than that load
time. A request that is accepted no later than the cycle named in the Interface
Specification, section 5.2, therefore uses that pulse, whatever the packet unit
and the trainer ask of the kernel store at the same time.

4.5 Kernel-Store Arbitration
----------------------------

The kernel store is single port, with three requesters in fixed priority: the
swap reader, the packet unit and the trainer. The outcome where two of them
meet on one profile is given in the Interface Specification, section 5.4.

5. Reset
========

``rst_n`` is asynchronous and active low. A two-stage synchronizer behind a
wrapper makes the internal reset, and a register tree of equal depth carries it
to the top's control logic and to the ``rst`` port of each tile, where the
tile's input register is the last level of the tree. All control registers
therefore enter and leave reset in the same cycle. Flip-flops use synchronous
reset because the kit's scan flip-flops have no asynchronous reset.

Because the block has one clock domain, a reset always covers the whole block.
No port accepts a transfer while the logic behind it is in reset. The effect of
a reset on each unit is given in the following table.

.. table:: Reset effects

   ======================  ================================================================
   Unit                    Effect of reset
   ======================  ================================================================
   Port handshakes         ``pkt_in_ready``, ``pkt_out_valid`` and ``dac_valid`` are low
   Datapath                Not reset, keeps its latency, vectors in flight leave invalid
   Kernel registers        Shadow and active registers take the pass-through kernel
   Swap control            A swap in flight or pending is cancelled
   ``dac_align``           No effect
   Packet unit             A packet in progress in either direction is dropped
   Capture buffer          An armed or running capture is cancelled, the window is invalid
   LMS trainer             Its taps take the pass-through taps
   SRAM contents           Kept
   ======================  ================================================================

The cycles of entry and exit, and the first cycle in which a packet can begin,
are given in the Interface Specification, section 6. Because the reset tree has
equal depth, all phases leave reset on the pass-through kernel in the same
cycle.

6. Capture Buffer and LMS Trainer
=================================

6.1 Capture Buffer
------------------

The capture buffer is two 64x256 SRAMs written 512 bits per cycle from the
input register. SRAM A holds phases 0 to 31 and SRAM B phases 32 to 63 of each
vector, so one 64-word capture holds 4,096 consecutive input samples. A capture
is armed by packet and starts after the next ``dac_align`` pulse, or at once
where the command asks. Because the SRAMs are single port, a read by the packet
unit or the trainer waits while a capture is running. A read does not wait for
a capture that is armed and has not started, because the ``dac_align`` pulse
that starts it may never come. A capture read then completes at once with a
status that marks the capture as pending, and an error report is discarded. In
release 1.1 both waited while a capture was armed, and the host was required
not to send them while a pulse was missing.

The capture data register takes the input register's vector in every cycle,
without a clock gate, and the SRAMs' write enables select the 64 cycles of a
capture.

6.2 Capture Numbers
-------------------

Each capture carries a number, and each error report carries the number of the
window that it refers to. When the trainer reads the buffer for a report, it
compares the report's number with that of the completed window. A report that
does not match is discarded and counted, because applying it would train the
taps against samples that the receiver never judged. A report whose read meets
an armed capture is discarded and counted in the same way, even when the
trainer took it while an earlier capture was running. The register fields are
given in the Interface Specification, sections 7 and 8.

6.3 Trainer
-----------

The trainer holds its own copy of the FIR taps, loaded from a profile by
packet. For each applied report it reads the captured field samples around the
reported index, takes the sign of each regressor against mid-scale and the sign
of the error, and moves each tap by one step with saturation. A commit writes
the trained taps to a profile and requests a swap of it. Reports are applied
one at a time in arrival order.

A commit is refused when the pending swap slot is full behind a deferred swap
that still waits for its pulse, because the trainer would otherwise wait for
that pulse and hold every later load, commit and report. A refused commit
changes nothing and is acknowledged with its own status. A commit that finds
the slot empty is taken, because deferred swaps are the normal mode of the
lanes. The exact conditions, and the one case in which a commit still waits for
a pulse, are given in the Interface Specification, section 5.3. In release 1.1
no commit was refused, and the host was required not to issue one behind a
waiting deferred swap.

7. Packet Unit
==============

The packet unit terminates two 32-bit valid/ready streams on the north edge. It
carries register and kernel-store access, capture reads and the far-end
receiver's error reports, and holds one request and one response. A request
waits while the unit that serves it is busy. A capture read that meets an armed
capture and a refused commit are answered at once instead, because they would
wait for a ``dac_align`` pulse that may never come. The status of each response
is decided when its request executes, and responses leave in the order of their
requests. The status values are given in the Interface Specification, section
9.2.

Each stream marks the first word of a packet (``pkt_in_first``,
``pkt_out_first``) as well as the last. After reset, the inbound parser
discards words until it sees a marked word, because the host may still be
holding a payload word that it offered before the reset. A marked word always
starts a new packet. The host's receiver drops a partial outbound packet when a
new first word arrives. The packet formats, the error handling and the register
map are given in the Interface Specification, sections 9 and 10.

8. Clocks, Modes and Constraints
================================

8.1 Clock and Modes
-------------------

The block has one clock, ``clk``, which enters on the north edge, and no other
functional clock. The SDC clock has the same name in both modes. The modes are
given in the following table.

.. table:: Modes

   =====  ===========  =========  =================  ================
   Mode   Period (ns)  scan_en    Setup uncertainty  Hold uncertainty
   =====  ===========  =========  =================  ================
   func   1.0          0          30 ps              8 ps
   shift  10.0         1          30 ps              8 ps
   =====  ===========  =========  =================  ================

8.2 Corners and Derates
-----------------------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
early and late on cells and nets. The SRAMs have only typical timing views, so
they take a 10% derate, and figures that rest on them are estimates. Power and
static IR drop are analysed at TT.

8.3 Port Budgets
----------------

Port budgets count from the mean clock arrival at the port registers. Each port
is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF. The minimum input
and output delays are 0. The maximum delays are given in the following table.

.. table:: Port delays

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

The scan ports face the chip's test controller, so they take half the mode's
period in both modes. In shift mode the other ports take the same half period,
because only the chains are exercised there.

``rst_n`` is bounded by set_max_delay of 500 ps, ignoring clock latency, from
the port to the first synchronizer register, and its hold check is cut. The
bound keeps the reset wire short enough for the synchronizer to see the edge
within one cycle. The hold check is cut because the input is asynchronous and
the synchronizer resolves it. ``rst_n`` is listed as a reset crossing into the
synchronizer.

9. Scan
=======

The design uses full scan with the kit's scan flip-flops, 8 chains in each tile
and 8 at the top. Chain c of the block starts at ``scan_in[c]``, runs through
the top's own flip-flops of chain c and then through chain c of tiles 0 to 15
in turn, and ends at ``scan_out[c]``. The plan placed a lockup latch where a
segment changes clock tree, between the top's segment and tile 0 and between
adjacent tiles. The chains as built hold none. The top tree is balanced to the
tiles' insertion delay, so those links are ordinary hold paths in shift
mode, and hold repair and sign-off's shift-mode timing at SS and FF cover
them.

The chains at each level lie within 10% of that level's mean length. Clock
gates are the kit's ICG behind a wrapper, with the test enable tied to
``scan_en`` to let gated registers shift. The shift runs at 100 MHz in shift
mode.

10. Floorplan
=============

10.1 Size Estimates
-------------------

The sizes in this section are estimates, and the trial synthesis replaces them.
A tile holds about 2,900 flip-flops and 21,000 other cells. The tile's area is
derived in the following table.

.. table:: Tile area estimate

   ==========================================  =======  ===========  ==========
   Item                                        Count    Each (um2)   Area (um2)
   ==========================================  =======  ===========  ==========
   Scan flip-flops                             2,900    0.36         1,044
   Other cells                                 21,000   0.10         2,100
   Cells                                                             3,144
   With clock tree, repair and taps (+10%)                           3,450
   Core area at 58% utilization                                      5,950
   ==========================================  =======  ===========  ==========

The plan gave the top about 13,000 cells besides its three SRAMs, and the
block about 16 x 24,000 + 13,000 = 397,000 placed cells. The measured size
replaces the plan's: the top synthesizes to 8,521 cells, because its logic
is the port registers, the packet unit, the trainer and the SRAM access,
with no arithmetic of the datapath, and its final database holds 16,103
cells besides taps, fill and macros, of which the rest are repair, clock
and hold buffers (release run release_1_0; 16,959 in run top_route_7b). The
block then holds about 16 x 24,200 + 16,100 = 403,000 placed cells. No logic was added or removed
to meet the estimate.

10.2 Outline
------------

The 16 tiles are stacked in one column, tile 0 at the north and tile 15 at the
south, and each tile spans the block from the west strip to the east strip.
Each tile takes its 33 input bits straight from the west strip beside it and
drives its 33 output bits straight into the east strip beside it, so neither
512-bit bus crosses the block.

The outline follows from the tile area of about 6,000 um2, the required ratio
of height to width of 2, and the fixed widths of the other regions. With a
block width W and a tile height t, the tile width is W - 12 um and the height
is 2W = 50 + 16t + 15 x 4 + 2 um. Solving (W - 12) t = 6,000 um2 gives W = 254
um. The resulting sizes are given in the following table.

.. table:: Outline

   ==========================  ======  =====  ===========
   Item                        Count   Each   Total (um)
   ==========================  ======  =====  ===========
   North band                  1       50     50
   Tiles                       16      24.8   396
   Channels                    15      4      60
   South margin                1       2      2
   Height                                     508
   West and east strips        2       6      12
   Tile width                  1       242    242
   Width                                      254
   ==========================  ======  =====  ===========

A tile of 242 x 24.8 um has 6,000 um2, and the tile estimate of 3,450 um2 fills
58% of it. The floorplan rounds the tile height to whole placement rows. The
channels are 4 um wide, within the specification's limit of 10 um.

10.3 Regions
------------

The regions of the top are given in the following table.

.. table:: Regions

   ============  ==============  ==========================================================
   Region        Size (um)       Contents
   ============  ==============  ==========================================================
   North band    254 x 50        Packet unit near its pins, kernel store and staging
                                 register over the column's centre, capture SRAM A and
                                 its channel at the west end, SRAM B east of centre, trainer, register file,
                                 reset synchronizer
   West strip    6 x 458         513 input port registers, each beside its tile
   East strip    6 x 458         513 DAC port registers and the ``dac_align`` register
   Channels      242 x 4, 15     Wrap registers, kernel and strobe repeaters, clock
                                 and scan branches
   ============  ==============  ==========================================================

Each strip holds 32 data registers in the 6 x 24.8 um beside each tile, which
is about 8% of that space and leaves room for port buffers and hold repair.

10.4 Macros
-----------

The SRAMs are the kit's fakeram7 abstract views. Each has its pins on one edge
on M4, and is placed R0 or MY, never turned by 90 degrees, with a pin escape
zone in front of its pin edge. The macros are given in the following table.

.. table:: Macros

   ====================  =====================  =====  ============  ===========  ======================
   Macro                 Function               Count  Size (um)     Orientation  Place
   ====================  =====================  =====  ============  ===========  ======================
   ``fakeram7_64x256``   Capture SRAMs A and B  2      33.25 x 46.8  MY and R0    Band, west end and east
   ``fakeram7_128x64``   Kernel store           1      16.72 x 21.6  R0           Band, column centre
   ====================  =====================  =====  ============  ===========  ======================

Each capture SRAM faces a channel of its own with its pin edge. SRAM A,
which stores tiles 0 to 7, is placed MY at the west end of the band with its
channel to the east, and SRAM B, which stores tiles 8 to 15, is placed R0
east of the kernel store (x 160 um) with its channel to the west. The capture
bits rise from the west strip and reach both channels from the south-west
without crossing an SRAM, and the tiles' kernel pins (about x 100 um) lie
between the two channels, so the kernel bus rises over other tracks. The
height of the north band is set by the 46.8 um capture SRAMs and their
margins, not by the top's logic. The SRAMs take 3,473 um2 of the band's
12,700 um2.

Each capture SRAM has 256 write-data and 256 read-data pins on M4 at the
48 nm track pitch, so every M4 track along 12.3 um of its edge ends in a pin.
The wires leave the pins straight along their tracks, and each channel is
sized from them as given in the following table.

.. table:: Capture channel

   ====================================  ===========  ===================================
   Item                                  Width (um)   Reason
   ====================================  ===========  ===================================
   Escape zone                           3.0          Row halo and end cap, then no cells
   Write registers                       8.1          5 columns of scan flops at 1.62 um
   Read select                           4.9          Word select and signs of one SRAM
   Channel                               16.0
   ====================================  ===========  ===================================

A single channel shared by both SRAMs drew all 512 capture bits into 28 um
of M7 over tiles 0 to 3, and two channels side by side at the west end put
SRAM B's channel over the tiles' kernel pins. Global routing left 10,110 and
12,757 overflow for them, against 2,352 for the channels placed as above (run
top_route_3).

The 256 write registers of an SRAM stand in 52 rows of 5, in the order of
their pins, so each register's output runs along its pin's track. The rows
span 14 um against the 12.3 um of pins. The registers sit within 14 um of
their pins, and the SRAM's early clock (section 10.8) gives their outputs
the SRAM's hold time without hold buffers. The 512 capture bits arrive from
the input registers in the west strip on M7 and reach the registers' inputs
from above. The kernel store's data registers are placed beside its pin
edge in the same way.

Each capture bit leaves the west strip through the sample gate that follows
its input register (section 2.3), and that gate, with the inverter that
drives the tile's pin, is held beside the register in the register's row.
Placed freely, the gates were pulled toward their far capture registers and
legalized into the west ends of the channels, where 700 of 2,352 overflow
lay (run top_route_3r).

The 256 bits of each SRAM rise over the column in a corridor of their own:
SRAM A's at x 35.5 to 75 um, east of SRAM A itself, which covers the band
over x 2 to 35 um, and SRAM B's at x 120 to 160 um, between the kernel bus
(repeaters at x 75 to 120 um) and SRAM B. Each bit has a buffer in the channel above its tile (below it
for tile 0) and one in the band's lowest rows, both at the bit's own x, so
that it runs east in a channel, north along one M7 track and on in the band
to its SRAM's channel. The highest register takes the corridor's west
track. Left to repair, the bits took straight lines from the west strip
toward their SRAM's channel: SRAM B's converged over tiles 0 to 4 at x 95
to 140 um on the kernel bus (1,400 overflow, run top_route_3r), and with
SRAM B's corridor alone SRAM A's converged over tile 0 at x 30 to 55 um
(121 overflow, run top_route_4a). With both corridors west of the kernel
bus (27 and 37.5 um) 73 overflow was left, and with the corridors above 18
(runs top_route_4d and 4f), and none once the global router's M7 reserve
was dropped (run top_route_5b, section 10.6).

10.5 Pins
---------

The pins on the west and east edges are on M4, and those on the north and south
edges on M5. The pin count of each edge is given in the following table.

.. table:: Pins per edge

   =====  ====  ==========  ===================
   Edge   Pins  Span (um)   Mean pitch (um)
   =====  ====  ==========  ===================
   West   513   458         0.89
   East   514   458         0.89
   North  83    254         3.1
   South  8     254         32
   =====  ====  ==========  ===================

Beside one tile the 32 data pins of an edge lie at a pitch of about 0.78 um,
which is about 16 M4 tracks. The pin order is given in the Vandalia-EDC
Integration Notes, section 2.

10.6 Routing Layers
-------------------

The tiles route signals on M1 to M6. The top routes signals on M1 to M7, so
every top net that runs north-south over the tiles does so on M7. M8 and M9
carry only power at the top.

The 254.72 um of width hold 3,980 M7 tracks at the 64 nm pitch. The 21 pairs
of M7 supply straps take about 21 tracks each, which leaves about 3,540
tracks for signals; the global router keeps no reserve on M7, and a
quarter on the layers below it. The vertical nets that cross the column's
most loaded cut, just below the north band, are counted in the following
table.

.. table:: Vertical M7 budget below the north band

   ===========================================  ======  ================================
   Nets                                         Tracks  Span
   ===========================================  ======  ================================
   Capture data, input registers to channels    512     West strip to the capture channels
   Kernel bus, ``krn_load`` and ``krn_swap``    106     Column centre, all 16 tiles
   Wrap, tile 15 to tile 0 (``next_field``,     29      Whole column, registered at
   ``next_x``)                                          mid-height
   Wrap, tile 0 to tile 15                      21      Whole column
   ``in_valid`` copies, tile resets,            about   West strip and channels
   ``scan_en``, ``dac_valid``, clock trunk      35
   Total                                        703     20% of the signal tracks
   ===========================================  ======  ================================

The capture data are the dense part. Each SRAM's 256 bits cross the
column's top in their corridor (section 10.4), SRAM A's 39.5 um wide and
SRAM B's 40 um, with the kernel bus between them at x 75 to 120 um. At the
64 nm pitch a corridor holds about 620 M7 tracks. The global router,
however, counts M7 over the tiles at about 42% of its tracks: with the
tiles taken out of the database it counts 3,196,409 M7 resources over the
die, and 1,822,747 with them, though the tiles' abstract blocks only M1 to
M6. With its usual reserve of a quarter on top, it counted about 5.3 tracks
a micron over the tiles, about 210 a corridor for 256 bits, and pushed the
bits that did not fit into the west strip (18 overflow, run top_route_4f).
M7 therefore keeps no global-route reserve, which gives about 280 tracks a
corridor in the router's count; global routing then ends with no overflow
(run top_route_5b). Detailed routing used at most a quarter of the real M7
tracks over tile 0 (run top_route_4t).

10.7 Power Grid
---------------

The specification's static IR limit of 2.5% per rail is shared between the
levels, because the drop inside a tile adds to the drop in the top that feeds
its pins. The grid of each level is given in the following table, with the
drops at the TT supply of 0.70 V.

.. table:: Power grid

   =====  ====================================  ============  ========  =========
   Level  Rails and straps                      Supply pins   IR share  At 0.70 V
   =====  ====================================  ============  ========  =========
   Tile   Followpin rails, M5 and M6 straps     M6            0.5%      3.5 mV
   Top    M7, M8 and M9 straps                  M9            2.0%      14 mV
   =====  ====================================  ============  ========  =========

The top grid reaches the tile supply pins through M7. The top's own rows in the
band, the strips and the channels get followpin rails on M1 and M2, which the
M7 straps (21 pairs at a pitch of 12.44 um) feed where they cross them. The
drop peaks where repeaters or tree buffers cluster, and the place moves with
the placement: in run top_route_5d it was where the band's lowest rows end
against SRAM B's west edge (2.29% VDD, 2.92% VSS); in runs top_route_6a, 6c,
6f and 7b and the release run, with the same grid, the peak stayed under
2.0% (release run: 1.54% VDD, 1.87% VSS; runs 6a and 7b: 1.92% at
repeaters in the channel between tiles 4 and 5). An extra M7 pair beside SRAM B was
tried in runs top_route_5g and 5h and is not part of the grid. M5 and M6 straps over each
SRAM reach its M4 supply pins.
The IR analysis counts 4 mW for each 64x256 SRAM and 3 mW for the 128x64
SRAM.

10.8 Clock Tree
---------------

The clock enters at the middle of the north edge. The top tree runs a trunk
down the column on M7 and branches in the channels to the strips and to the
tile clock pins. The top balances its own registers against the tile registers,
counting the tile's internal insertion delay, and places the port registers at
the mean clock arrival. The project's flat timing checks the result at SS and
FF.

The tiles' clock pins are sinks of the tree builder's macro tree, balanced
against the top's registers through the insertion delay of the tile's slow
view (196.2 ps). That costs the top's registers about 100 ps of latency at
SS: their mean arrival on placement estimates was 555.5 ps with the tiles on
the tree and 454.2 ps without them (trials top_cts_9d and 9c). After global
routing, every tile pin that arrives more than 4 ps before the latest on
the global routes' parasitics gets up to eight clock buffers beside it. In
run top_route_9j the balance read every pin within 4 ps of 437.6 ps after 48
buffers, but the estimate of the saved stage put the pins from 434.9 to
481.2 ps, and the aim of 10 ps at SS is not met.

A binary tree of the tiles' own was also built (``block_column_masters``,
off). A pair of tiles is driven by one buffer beside the southern pin, each
buffer above stands in the channel midway between its two children, and a
feed of buffers from the port down the channels brings the tiles' registers
to the top registers' mean arrival. On placement estimates it put the pins
within 8.3 ps at 363.7 ps (trial top_cts_9d). On the global routes they
spread from 386.6 to 433.4 ps, because the wires over the tiles can use M7
only and went round its busy tracks (the root's 231.6 um wire took
368.8 um of guides), and the column shares no clock path with the top's
registers but the port, so the boundary paths lose their common-path
credit.

Port registers are kept within 50 ps of the mean in three steps. After the
tree, a leaf whose port registers all miss their band is tried on the nets
of other tree buffers within 120 um, and single port registers move to a
leaf within 30 um. After global routing the register step is repeated on
the global routes' parasitics, whose arrivals detailed routing keeps: on the
routed trial of run top_route_4t the routed arrivals differed from the
placement estimate by a spread of 68 ps and from the global routes' by
14 ps. The tree alone fed the south-east corner of the east strip from a
buffer 130 um away, whose registers came 60 ps late on the global routes
(run top_route_5c).

A tree net of at least four sinks, none of them a tile, whose sinks' centre
lies more than 60 um from its driver gets a relay buffer at the centre of its
far sinks, which then drives them. One tree buffer in the channel between
tiles 1 and 2 drove 17 leaf buffers and 13 capture registers over 90 um
(run top_route_5d, 275.6 ps of clock-pin slew at TT). On run top_route_6a's
placement the relays left 26 hold buffers to the tree's repair against
2,349 without them, and no leaf input over the slew limit on global-route
parasitics (trial top_route_6b).

In the ECO stage the port registers are balanced a last time on the
extracted wires, and a leaf whose port registers all come at least 8 ps
before their band at SS is delayed by a chain of up to six buffers ahead of
its leaf buffer, its length set from the measured delay of its first
buffer. Without these, sign-off found DAC registers up to 74.8 ps ahead of
the mean on leaves with no later leaf within reach (run top_route_6a).
There a leaf may take up to 12 more port registers and fill to 28, the
tree's largest leaf: with 6 more, four DAC registers stayed 68.7 ps late
beside a full leaf 7 um away (release run). A port register still more
than 40 ps from the mean after that balance moves to the leaf nearest its
band within 80 um, and back if it gains less than 5 ps: the input register
``align``, the last on a leaf fed over a long clock wire, stayed 56.0 ps
late with no other leaf within 30 um, and came to 20.6 ps (run
top_route_10b). A leaf that these moves would fill beyond 28 registers
keeps its own, and the moved ones go to second buffers (BUFx16f) beside
its buffer on the same input net, up to 28 on each, since a leaf buffer
with more sinks breaks the clock-pin slew limit. Before these edits, and
again before the ECO's reroute, the stage deletes the clock buffers that
drive nothing, which the tree's port balance leaves behind as loads on
the trunk nets. A slew relay takes register clock pins only, and leaves
the tree's buffers and the tiles' clock pins on their net. The nets that these edits
change are timed on their placement estimates until the ECO's reroute,
and the other nets on their extracted wires, including the trunk nets that
only lost an idle buffer's input or took a second buffer's input beside a
leaf buffer's; hold into the registers below
a changed clock net is repaired with 12 ps more, since a leaf that took 12
registers came 11 ps later routed than estimated (run top_route_7a). A
register clock pin over 55 ps at SS then gets a relay over the sinks of its
net at least half as far from the driver (run top_route_7a: four kernel
staging registers 28 to 55 um from their gated leaf's driver, 60.8 ps at
TT).

The top's placement and tree leave out the mirroring pass, which mirrored
4,209 cells in one build and 4,208 in another from the same database, so
that builds of one commit differed from the placement on. Without it, two
builds wrote the same placement and tree (runs top_route_7a and 7b).

Each SRAM is clocked 100 ps ahead of the earliest register that drives its
inputs, measured at SS, by a buffer chain of its own. The SRAM models want 50 ps of setup and hold, so
the lead lets the registers beside the SRAM meet its hold time with their
clock-to-output alone, and the read data, 218 ps after the SRAM's clock,
still arrive after the hold window of the registers that take them.

Hold repair at the top may add buffers for at most 35% of the top's cells.
The port registers need about one hold buffer each by design, because the
inputs have no minimum delay and the tile inputs must change at least 40 ps
after the mean arrival, which together fix about 1,000 buffers. The rest
come from port registers on leaves that arrive up to 60 ps after the mean,
which the tree does not yet avoid. In the release run the tree's hold repair
added 1,076 buffers and the ECO stage 88 on the extracted wires; in run
top_route_7b, 2,495 and 32.

The ECO stage routes every net again, which moves slack and slew by tens of
picoseconds, so a last repair stage follows it on its routed database and
its extraction. That stage repairs slew, capacitance, setup (10 ps inside
the limit) and hold (8 ps inside it, and 6 ps more into the tiles), gives a
net of one load that is still over the slew limit a buffer halfway between
its pins, and routes again only the nets whose pins or cells changed; the
other nets keep their detailed wires. Any setup, hold, slew or capacitance
miss left on its own extraction fails the sign-off target. On run
top_route_10b's ECO database (setup -31.2 ps, hold -5.4 ps and 25 slew pins
on the ECO's extraction) it added 17 cells, routed 60 nets again and left
setup +18.5 ps, hold +5.0 ps and no slew or capacitance miss (run
top_route_10e). With 4 ps of hold margin one path held by 0.4 ps, since
its first net, routed again for a resized load, came 5.5 ps faster than
its estimate (run top_route_10d).

10.9 Timing Budgets
-------------------

Inside a tile, an input reaches its first register and an output leaves its
last register within 150 ps at SS. A link between two tiles then has 1,000 ps
less 2 x 150 ps inside the tiles, less the 30 ps setup uncertainty and about 20
ps of setup and skew, which leaves the top at least 650 ps for any link. The
budgets at each boundary are derived in the following table.

.. table:: Boundary budgets at SS

   ==========================  ===============================  ===============================
   Boundary                    Given                            Left to the block
   ==========================  ===============================  ===============================
   West input                  450 ps input delay               550 ps to the input register
   East output                 650 ps output delay              350 ps from the DAC register
   ``dac_align``               650 ps input delay               350 ps to its register
   North packet streams        500 ps input and output delay    500 ps each way
   Tile link                   150 ps inside each tile          650 ps in the top
   Wrap, tile 0 to tile 15     unregistered, about 470 um       650 ps, about 1.4 ps/um on M7
   Wrap, tile 15 to tile 0     mid-height register              650 ps per half of 235 um
   Capture data                input register to capture        970 ps for up to 530 um, a
                               channel, whole cycle             repeater at least every 150 um
   ==========================  ===============================  ===============================

The 350 ps after the DAC register covers only its clock-to-output, the port
buffer and the few micrometres across the strip, which is why the DAC registers
sit beside their pins. The unregistered wrap runs from tile 0's north edge to
tile 15's south edge, 16 x 24.8 + 15 x 4 = 457 um, plus the jogs to the pins.
The kernel bus from the staging register at the column's centre to tile 15 is
about as long and is held to the same 650 ps. ``krn_load`` is the exception:
it enables the shadow register's clock gate, whose clock arrives about 150 ps
ahead of the registers' mean at SS, so the tile keeps 350 ps for it and the top
delivers it within 650 ps of the cycle.

Hold sets a floor on the same links. With 5% derates on the clock the 150 ps
window inside the tile cannot hold both setup and hold on its port paths, so
every tile input changes no earlier than 40 ps after the mean clock arrival,
and the kernel bus and ``krn_swap`` no earlier than 100 ps, because the shadow
registers' clock branch runs late. The top meets these floors with its own
clock-to-output and hold repair. Its ECO stage repairs hold into the tiles'
pins with 16 ps more than elsewhere, because flat timing reads hold across
the tiles' boundary worse than the tile's timing model does: 7.9 ps into
tile 0 (run top_route_5d) and 20 ps on a link from tile 4 into tile 5 (the
release run, with 8 ps more). The model's one clock-to-output table is the
late one, and its scalar hold checks carry none of the 5% derates on the
tile's own clock and data paths (runs/top_route_7.rst).

The SDC's port budgets count from the register nearest the mean clock
arrival when the SDC is read, so the ECO stage and the last repair stage
read it on their extracted wires, as sign-off does; read before any wire,
it takes another register, tens of picoseconds from sign-off's. The
stages before them still read it before any wire.

Flat timing counts the port budgets from the register nearest the mean
clock arrival of the top's own registers, as the top's sign-off does with
the tiles as blocks. Read flat, the SDC's reference would take in the tiles'
registers, whose clocks come later, and move every port path against the
top's sign-off (57 ps at SS in the release run).

11. Cell Limits
===============

11.1 Loads
----------

Each kernel, swap-strobe and valid register drives at most 24 loads in the
routed netlist of either level. A load is any cell input reached from the
register's output through buffers and inverters, logic gates included. A
coefficient bit that drives 30 multiplier gates fails the limit. A register
over the limit is duplicated. The project's own script reports the figure for
each such register in the routed netlists.

The planned broadcast fits the limit. A staging register bit drives 16 tile
inputs, a shadow bit drives the active registers of 4 phases, and an active
register drives the multiplier of one phase. The quadratic coefficients are
held in their active registers as radix-4 Booth digits, so each digit bit
drives only the row selects of one multiplier.

The input valid needs 512 gates to replace a rejected vector by zero
intensity. The top holds 32 copies of the stage 1 valid register, each gating
16 sample bits and at most one tile's ``in_valid``, so that no copy exceeds
the limit. The gates follow the register, because ``smp_valid`` arrives at
450 ps and could not reach 512 gates along the west edge in the rest of the
cycle.

11.2 Threshold Voltage
----------------------

At most 32% of the cells at each level are SLVT. LVT and RVT cells are not
restricted.

12. Tap Count
=============

``TAPS`` is 7. It was planned at 5 with any odd value from 3 to 7 accepted, and
the trial synthesis of the tile settled it at the count that comes nearest the
tile's estimate of 24,000 cells. The synthesized counts are given in the
following table (flow synthesis, LVT at SS).

.. table:: Tile size by tap count

   ====  ======  ==========
   TAPS  Cells   Area (um2)
   ====  ======  ==========
   5     20,227  2,614
   7     23,210  2,995
   ====  ======  ==========

The sizes derived earlier in this document assume 5 taps and stand as the
plan's estimates. The tap count sets the tile's size and the widths of the
tile's link ports (7H bits, 21 at H = 3) and kernel bus (8 TAPS + 48 bits, 104
at 7 taps), but not the throughput, the latency or the top's ports.

13. Names and Figures
=====================

The names in the following table are used by the specification's limits and
must not change.

.. table:: Fixed names

   ===================================  =============================================================
   Item                                 Name
   ===================================  =============================================================
   Levels                               ``vandalia_edc`` (top), ``edc_tile`` (tile)
   Clock port and SDC clock             ``clk``
   Modes                                ``func``, ``shift``
   Top port prefixes                    ``smp_``, ``dac_``, ``pkt_``, ``scan_``, ``clk``, ``rst_n``
   Throughput figure of the testbench   ``FIGURE samples_per_cycle N``
   Latency figure of the testbench      ``FIGURE latency_cycles N``
   ===================================  =============================================================

The testbench prints the throughput figure over its sustained workload, swaps
included, and the latency figure in each run that measures it.

14. RTL Freeze
==============

The RTL was frozen at commit e1fcb18;
the freeze was declared after the tile's routed sign-off (run tile_route_2)
and the top's third clock tree (run top_cts_3) had called for no further RTL
change. The misses that those runs left are taken up by the floorplan, the
placement and the clock tree. A later change to ``rtl/`` needs a reason from
a report, a review or a failing test, named in its commit message.

The changes after the freeze are given in the following table.

.. table:: RTL changes after the freeze

   ========================  =====================================  ==========================================
   Change                    Reason                                 Report lines (run top_route_2)
   ========================  =====================================  ==========================================
   Capture data register     Its gated clock (512 sinks along the   Hold -234.3 ps at FF from ``sample_raw``
   loads every cycle, with   west strip) arrived late with a        to ``capture_data``, 1,457 endpoints;
   no clock gate             334 ps clock-pin slew, and hold        clock-pin slew 334.2 ps at TT; 3,953 hold
                             repair needed thousands of buffers     buffers after the tree and 5,933 in the
                                                                    ECO stage
   ========================  =====================================  ==========================================

Functional ECO 1 changed the packet unit, the registers, the swap control,
the trainer and the top after the freeze (sections 6.1, 6.3 and 7). Its
reason is the change request that lets no packet request wait on a capture
or swap that has not started, and its review findings E1 to E5 are given in
the Vandalia-EDC Design Review, section 1. Release 1.2 applied it as a change
to release 1.1's routed top. From release 2.0 on it is part of the RTL, and
the flow builds both levels from it.
