..
   ============================================================================
   release_1_1.rst    Release run release_1_1, trials top_cts_8 to 8d, run top_route_8b
   ============================================================================

##################################################################
Release run release_1_1, trials top_cts_8 to 8d, run top_route_8b
##################################################################

Release run release_1_1
=======================

A clean clone of commit 8d4011f, an empty build folder, ``make signoff``
and then ``make handoff`` at the flow's 8 threads, on a machine whose cache
held no earlier build, with no commit brought in during the run. A copy of
a later script (``flow/model_tables.py``, which no stage of that commit
reads) was left untracked in the clone for a test during the run, so the
hand-off manifests first read "working tree dirty"; the copy was removed
and ``make handoff`` run again on the same build, and both manifests read
"clean".

- Tile: ``signoff run --record`` read SIGNOFF PASS (26 checks), setup
  +8.6 ps at SS, hold +5.1 ps at FF; ``signoff run --release`` on the same
  build read SIGNOFF PASS (27 checks), with ``--out
  build/signoff/edc_tile.release``.
- Top: ``signoff run --record`` read SIGNOFF PASS (28 checks): setup
  +7.7 ps at SS, hold +1.1 ps at FF, port-register skew 38.0 ps, clock-pin
  slew 44.3 ps at TT, IR drop 1.92%, 190.3 mW, 16,959 placed cells, no
  router violation; ``signoff run --release -j4 --out
  build/signoff/vandalia_edc.release``: SIGNOFF PASS (29 checks).
- The tree's hold repair put 2,495 delay cells and the ECO's 32; global
  routing ended without overflow at 493,165 um.
- Own checks: all passed but flat timing (``make signoff`` exit 2): flat
  hold -1.6 ps at FF in both modes from ``sample_raw[60]`` into tile 1.
  ``make handoff`` passed, pin orders matched.

The layout picture of the release run is release_1_1.png (``make
vandalia_edc.image STAGE=9_final RESOLUTION=0.25`` on its build, shrunk to
360 pixels wide by scripts/shrink_image.py). ``signoff run --record`` wrote
runs/signoff.csv with the figures it already held (run top_route_7b's): the run repeats
run top_route_7b in every figure above, the flat-timing table included.

Tile clock pins
---------------

The routed latency report of ``make handoff`` (the clock propagated from an
ideal edge at the ``clk`` port, without derate or uncertainty) gave the 16
tile clock pins 231.8 to 279.9 ps at SS (48.1 ps apart), 186.4 to 224.5 ps
at TT (38.1) and 161.0 to 194.2 ps at FF (33.2), with slews up to 69.0 ps
at SS, 60.9 ps at TT and 58.4 ps at FF at those pins. The tile's own
registers came 181.6 to 220.4 ps after its pin at SS.

Delay cells by class
--------------------

The delay cells that the tree's hold repair put in the release run, by
the endpoints that each drives (``get_fanout -endpoints_only`` from each
cell's output, on the tree stage's database):

.. table:: Hold delay cells at the tree, release run release_1_1 (2,495)

   ========================================  =====  ============================================
   Endpoints                                 Cells  Cause
   ========================================  =====  ============================================
   Input registers ``sample_raw``, D         1,167  zero minimum input delay against a clock
                                                    that the band lets reach the mean
   DAC registers ``dac_data``, D             656    tile outputs launched by tiles whose clock
                                                    pins came 48 ps apart
   Capture SRAMs, ``wd_in``                  255    write data against the SRAMs' 50 ps hold
   Scan inputs (SI)                          227    scan paths between neighbouring registers
   Packet unit, D                            71     -
   Block output ports                        37     zero minimum output delay
   Tile pins (``prev_field_in``,             65     links between tiles and into them
   ``next_field_in``, ``scan_in``,
   ``prev_x_in``, ``in_data``)
   Other                                     17     -
   ========================================  =====  ============================================

The input registers take one cell in two: their ports' minimum input delay
is zero against the register nearest the mean clock arrival, and the tree
leaves them anywhere from 40 ps ahead of the mean to the mean, where a
register needs some 20 ps of delay on its input to meet hold with the
SDC's 8 ps of uncertainty and the repair's 10 ps of margin. Trial top_cts_8c
below asked them to lead the mean by 15 to 40 ps instead, and the tree had
no earlier leaf within reach for most of them.

Model against flat timing
-------------------------

``make flat_timing`` of commit 4bfd610 on the release run's netlists and
extracted wires, with three versions of the tile's views written from the
same routed tile: the raw model of ``write_timing_model`` (the views of
run top_route_7b and earlier), the rewritten views without guards (commit
df49af4), and the rewritten views with the setup guards (commit 4bfd610, off since commit 8b27040).
The sessions ran in a scratch clone, on the tile's netlist and
parasitics from a sign-off timing run of the release run's tile and on the
top's view netlist and flow extraction (for the tile, the flow's extraction
and sign-off's were the same file but for its date; for the top they were
not compared). Flat timing itself read the figures of run top_route_7b in
all four sessions (hold -1.6 ps at FF from the top into the tiles, both modes); the
shift sessions now time every register (104 of the top's and 9,088 of the
tiles' had no clock arrival there before).

.. table:: Model less flat slack by boundary class, ps (judged: setup at SS, hold at FF; func mode, shift equal)

   ==============  ======  =====  =========  ==============  ===========
   Class           Check   Flat   Raw model  Without guards  With guards
   ==============  ======  =====  =========  ==============  ===========
   top to tile     setup   287.8  -38.2      +1.9            -2.1
   tile to top     setup   334.6  +8.0       -0.4            -3.6
   tile to tile    setup   509.2  -12.9      +4.6            -2.6
   top to tile     hold    -1.6   +12.4      -0.3            -0.3
   tile to top     hold    +4.2   +6.7       +0.8            +0.8
   tile to tile    hold    +8.0   +18.1      +0.2            +0.2
   ==============  ======  =====  =========  ==============  ===========

The comparison fails the raw model on 8 judged items (in both modes: hold
at FF in all three classes, setup at SS from the tiles to the top) and the
views without guards on 4 (setup at SS, top to tile and tile to tile), and
passes the views with guards, with tile-to-top setup 3.6 ps pessimistic,
outside the 3 ps aimed at. Not judged: hold at SS through the SS view,
whose clock-to-output is the late one, reads 16.9 to 19.0 ps better than
flat from and between the tiles; setup at FF through the FF view, whose
clock-to-output is the early one, up to 8.6 ps better.

On the worst tile-to-tile setup path (tile 0's ``prev_field_early[1]``
into tile 15), the views without guards read 2.2 ps less delay than flat
on the launch (the first wire of the top behind the model's output table,
71.0 ps against 73.9 ps behind the tile's own output buffer) and a setup
margin 2.4 ps smaller at the capture tile's pin (-121.8 ps against -119.4
ps derived from the flat path). The guards (4 ps on each setup margin, 3 ps
on each late clock-to-output) cover those, and the hold side needed none.

Trials top_cts_8 to 8d
======================

The tree stage alone, in a scratch clone, on the release run's placement,
with the rewritten views of its tile (without guards), at 6 threads (8c
and 8d at 4).

- top_cts_8: the tile clock pins brought to one arrival in one pass. The
  pins read 296.7 to 344.0 ps at SS on placement estimates after the tree
  (top registers' mean 544.6 ps, the view's insertion 196.2 ps, so the
  target 348.5 ps, 4.5 ps past the latest pin); the chains, each measured
  alone within 7 ps of the target, left 329.8 to 352.6 ps once all were in,
  since a chain moves the other pins of its tree net. Hold repair found
  1,895 endpoints and put 2,708 delay cells (1,562 and 2,495 in the
  release run); 3 chains of them on nets into tile pins lay more than
  20 um from the pin and moved beside it.
- top_cts_8b: the same in up to three passes (commit 02b2bca): 341.5 to
  356.5 ps, 15.0 ps apart, with 1 to 3 buffers a pin; 1,920 endpoints,
  2,716 delay cells. By class: input registers 1,168, DAC registers 566,
  SRAM write data 255, scan 205, tile pins 474 (``prev_field_in`` 123,
  ``in_data`` 118, ``next_field_in`` 43, ``krn_data`` 43, ``scan_in`` 36,
  ``prev_x_in`` 33 and others), packet unit 71, output ports 46.
  The tile pins take more than before (65), since the rewritten views read
  hold into them 12 to 20 ps worse and the tiles now come later; the DAC
  registers take fewer (656 to 566), since the tiles that launch into them
  come later.
- top_cts_8c: as 8b, with the input registers' band 15 to 40 ps ahead of
  the mean instead of 0 to 40: 632 port registers stayed outside their
  band and 19 beyond 50 ps of the mean (379 and 8 in 8b), and hold repair
  put 2,748 delay cells. Not taken.
- top_cts_8d: as 8b, with hold repaired again after the move (commit
  b274ec1): the second repair found no hold violation.

Their slack reports were overwritten by the next trial in the same folder;
trial 8d's tree read setup +2.2 ps and hold +6.4 ps on placement.

Run top_route_8b (candidate, not taken)
=======================================

A clean clone of commit 4bfd610 (the boundary tables with their guards in
the tile's views, the tiles' clock pins balanced, delay cells moved beside
the tiles' pins with hold repaired again), an empty build folder, ``make
signoff`` at 8 threads, stopped during the top's sign-off.

- The tile repeats the release run's (SIGNOFF PASS, 26 checks); only its
  views differ.
- Tree: tile clock pins 296.7 to 346.1 ps at SS on placement before the
  chains, 341.5 to 355.3 ps after; hold repair found 1,803 endpoints and
  put 691 delay cells, 5 of them then moved beside tile pins and 1 more put.
- Global route: setup -75.4 ps, hold -103.0 ps (total -16,632 ps) at FF on
  its parasitics, against -71.9 and -55.6 ps (-2,247 ps) in the release
  run; the worst hold path a scan path into the packet unit behind a clock
  relay whose input wire read 62.7 ps.
- ECO: hold -70.0 ps (total -13,499 ps) before repair; 2,686 endpoints,
  1,194 delay cells, then 34 and 22 moved beside tile pins with 24 more
  cells and resizing; 6,082 nets changed. Detailed routing ended with one
  short on M6 at tile 2's west edge (net5846, from a repeater in the strip
  west of the tiles).
- Top sign-off read SIGNOFF FAIL on electrical (192 pins over the slew
  limit at SS, worst 2.385 ns on the kernel bus at ``krn_data[24]``, whose
  register drives delay cells, a repeater, a scan input and tile 2's pin;
  16 pins over the capacitance limit, delay cells driving up to 86.8 fF),
  slack (setup -1.140 ns at SS on the reset from ``reset_top`` into tile
  3, 121 endpoints; hold -103.1 ps at FF and -106.7 ps at SS, on scan and
  kernel-store paths, 2 to 3 endpoints), clocks (port skew
  56.8 ps, 17 registers over), routing (the short) and IR drop (2.30% on
  VDD); it was stopped before DRC. The causes were not traced further in
  this session, and the three steps are off since commit 8b27040.

