..
   ============================================================================
   top_cts_1.rst    Top on the routed tile: placement and clock tree
   ============================================================================

##########################
Top Clock Tree, Run 1
##########################

The top was placed again on the routed tile's views, with the 32 copies of the
input valid register in the RTL, and taken through its clock tree and post-tree
repair (``make vandalia_edc.cts``, eight threads). The tree was balanced to the
tile's insertion delay, and the three SRAMs were taken off the clock net before
the tree and hung on the nearest leaf of the register tree afterwards.

.. table:: Top before and after the tree

   ==========================  ====================  =======================
   Item                        Placement (run 2)     Clock tree (run 1)
   ==========================  ====================  =======================
   Setup WNS / TNS at SS       +27.9 ps / 0          -50.6 ps / -272 ps
   Hold WNS after repair       -                     +6.4 ps
   Hold buffers                -                     9,084
   Top cells (without macros)  19,992                29,319
   Clock latency, top sinks    -                     297 to 674 ps
   ==========================  ====================  =======================

The placement confirms the RTL fix of the first run: the input valid paths now
close. After the tree two faults remain. The worst setup path, ``scan_in[2]``
to a scan input, exists only because the flow leaves ``scan_en`` free; the
functional mode of sign-off holds it at 0. The real setup misses are
``smp_valid`` to the valid copies, at -38.6 ps, whose registers the tree clocks
late::

    640.87 source latency g_accept[5].valid_copy$_DFF_P_/CLK ^
   -302.50 target latency g_tile[2].u_tile/clk ^
   354.25 setup skew

Hold repair found 1,800 failing endpoints and inserted 9,084 buffers. The worst
was the capture SRAM's write data, because SRAM A's clock pin sits on a leaf
377 ps later than the capture data registers that feed it::

   296.57         network latency u_capture.capture_data[406]$_DFF_P_/CLK
          673.56 network latency u_capture.u_sram_a.u_macro/clk
        0 |       0 |       0 |  ... | -107.470 | -59308.102 | u_capture.u_sram_a.u_macro/wd_in[196]

Global routing of this database did not print its congestion report within 20
minutes and was stopped, so no top route, GDS, views or sign-off run exists.

The cause is the clock structure, not the logic. The top's tree spreads its
own registers over 380 ps while it balances them to the tiles, and the SRAMs'
leaves were chosen by distance instead of by the registers that talk to them.
The next run builds the top tree as the specification plans it, a trunk down
the column with branches in the channels, puts each SRAM's clock pin on the
leaf of the registers that drive its inputs, and keeps the hold-buffer
allowance at the flow's default so that a spread like this one stops the run.

A trial of the SRAM change (run top_cts_2, not kept) hung each capture SRAM
on the leaf net of the registers that drive its write data. Hold buffers fell
from 9,084 to 1,982, but the leaf it found lies behind the capture data clock
gate, which would stop the SRAMs' reads, and hold repair then stopped at
-112.2 ps. The SRAM clock must be taken ahead of that gate, on a branch
balanced to it, so the change was withdrawn and the flow kept as in run 1.
