..
   ============================================================================
   top_cts_3.rst    Top clock tree with its own SRAM clock buffers
   ============================================================================

###########################
Top Clock Tree, Run 3
###########################

The top was taken from its floorplan through its clock tree and post-tree
repair at commit 01e950b (``make vandalia_edc.cts``, eight threads) on the
tile's routed views from run tile_route_2. Two flow changes were in it:

- Scan-in ports take the ten cycles of the shift clock in the flow, as
  scan_en already did. Sign-off times these paths in shift mode at 10 ns.
- Each SRAM clock pin is driven by a buffer of its own beside the pin, fed
  from the tree net estimated to bring the clock 100 ps ahead of the
  earliest register that drives the SRAM's inputs.

.. table:: Top after the tree, runs 1 and 3

   ==========================  =====================  =====================
   Item                        Run 1 (a30c24f)        Run 3 (01e950b)
   ==========================  =====================  =====================
   Setup WNS / TNS at SS       -50.6 ps / -272 ps     -33.3 ps / -178 ps
   Hold WNS after repair       +6.4 ps                +5.6 ps
   Hold buffers                9,084                  8,514
   Die utilization             -                      79% (macros included)
   ==========================  =====================  =====================

The scan-only path is gone. The remaining setup misses are all ``smp_valid``
to the 32 valid-register copies (-33.3 ps at ``g_accept[30]``): one port
reaches registers along the whole 509 um west edge.

The SRAM clock branches missed their targets, because the tree nets that the
estimate chose lie 217 to 321 um away and the new buffer's input wire is not
buffered. The log of the run gives, for the SRAMs::

   clocked by clkbuf_sram_1 from clkbuf_leaf_0_clk (217.5 um): estimate 420.6 ps for a target of 422.6 ps
   u_capture.u_sram_a.u_macro clock arrival 546.4 ps for a target of 422.6 ps
   u_capture.u_sram_b.u_macro clock arrival 535.7 ps for a target of 423.7 ps
   u_kernel_store.u_sram.u_macro clock arrival 673.0 ps for a target of 486.3 ps

So the kernel-store SRAM is still clocked about 90 ps after its registers and
the capture SRAMs only slightly ahead of theirs, and hold repair still needed
8,514 buffers. A probe of the tree before repair (same commit) read the
top's registers at 541 to 657 ps at SS (mean 594 ps) and 296 to 386 ps at
FF, and the tiles' clock pins at 338 to 421 ps, which with the tile's own
insertion of 172 to 221 ps (its SS view) puts the tiles' registers inside
the same window. The port registers reach up to 62 ps past the SS mean, more
than the 50 ps that sign-off's clocks check allows on ASAP7.

Not done in this run: global routing, detailed routing, GDS and sign-off of
the top. The next changes are a candidate net within about 60 um of the SRAM
with the wire's real delay measured after connection, a buffered branch
where no such net exists, and the valid-register reach (a second smp_valid
buffer tree from the middle of the west edge, or the copies grouped nearer
the port).
