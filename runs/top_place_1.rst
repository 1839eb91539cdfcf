..
   ============================================================================
   top_place_1.rst    First top placement and the input valid fanout
   ============================================================================

#####################
Top Placement, Run 1
#####################

The top was placed on its floorplan (16 tiles in one column from the placed
tile's views, the three SRAMs in the north band, 4 um channels) with
``make vandalia_edc.place`` at commit e0d0b6c. The die is 254.72 x 509.44 um.

.. table:: Top after placement

   =========================  =====================================
   Item                       Result
   =========================  =====================================
   Cells (own, with taps)     19,370, of which 8,983 taps
   WNS / TNS                  -185.6 ps / -33,749 ps
   Global placement           reverted to iteration 266 (GPL-0999)
   =========================  =====================================

Nearly every failing endpoint is an input register fed through the valid
gate. The report shows ``smp_valid`` crossing 458 um of the west edge through
a chain of wire buffers before it reaches the 512 AND gates::

   450.0  450.0 v input external delay
          632.9 v _06381_/A (AND2x6_ASAP7_75t_SL)
         1124.2 ^ sample_data[511]$_DFF_P_/D (SDFHx3_ASAP7_75t_L)
               -185.6   slack (VIOLATED)

The cause is in the RTL: the zero-intensity substitution sat in front of the
input registers, so the late port had to reach 512 gates in 550 ps. The fix
registers the samples raw and applies the substitution after the register, with
32 copies of the valid register (one for each 16-bit half of a tile's word) so
that none drives more than 16 gates and a tile port. Synthesis keeps registers
named ``*_copy`` apart. The bench passes on the changed RTL. The other misses
were ``u_capture.packet_select`` to the kernel write data (-24 ps) and
``scan_in[2]`` to a scan input (-17 ps).

The next top placement is recorded in the runs table once it has run.
