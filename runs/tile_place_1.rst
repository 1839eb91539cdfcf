..
   ============================================================================
   tile_place_1.rst    First tile placement at 1.0 GHz
   ============================================================================

######################
Tile Placement, Run 1
######################

The tile (``TAPS`` = 7) was taken from synthesis through floorplan, power grid,
global placement, scan stitching, ``repair_design``, ``repair_timing`` and
detailed placement with ``make edc_tile.place``, six threads, at commit
e0d0b6c. Timing is with ideal clocks at SS, 5% OCV and 30 ps setup
uncertainty, with scan flip-flops and the RTL's clock gates in place.

.. table:: Tile after placement

   =========================  =====================================
   Item                       Result
   =========================  =====================================
   Die                        242.72 x 24.84 um
   Instances                  24,199 (555 taps, 1,882 flip-flops)
   Utilization                58.6%
   WNS / TNS after global     -59.1 ps / -1,801 ps
   WNS / TNS after placement  +15.4 ps / 0
   SLVT share                 1.8% (427 cells)
   Scan chains                8, of 235 or 236 flip-flops
   =========================  =====================================

The worst path is the ``krn_load`` input into the shadow register's clock
gate enable::

   Startpoint: krn_load (input port clocked by clk)
   Endpoint: kernel.shadow_gate.icg
             (rising clock gating-check end-point clocked by clk)
   worst slack max 15.36

The clock gate will see its clock ahead of the registers' mean arrival once
the tree is built, so the tile's budget for ``krn_load`` was moved to 750 ps
of input delay (250 ps inside the tile) in the following commit. The other
outputs to the neighbour tiles sit 18 to 28 ps above their 150 ps budget.

Not run: clock tree, routing, hold repair, IR drop. The figures rest on
ideal clocks and estimated wires.
