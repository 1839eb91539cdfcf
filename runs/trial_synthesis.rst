..
   ============================================================================
   trial_synthesis.rst    Tap count from the first synthesis
   ============================================================================

#################
Trial Synthesis
#################

The tile was synthesized with the project's flow (``make edc_tile.synth``,
LVT at SS, Kogge-Stone carries) at two tap counts to settle ``TAPS``, whose
accepted range is 3 to 7. The specification estimates 24,000 cells for a tile.
The counts below are from ``build/edc_tile/reports/synth.area.rpt``.

.. table:: Tile cells by tap count

   ====  ======  ===========  =====================
   TAPS  Cells   Area (um2)   Distance from 24,000
   ====  ======  ===========  =====================
   5     20,227  2,614.1      3,773
   7     23,210  2,994.6      790
   ====  ======  ===========  =====================

``TAPS`` was set to 7, the count nearest the estimate. Throughput does not
depend on it. Counts at 3 taps were not taken, because they can only be
further from 24,000 than those at 5. Flip-flops came to 1,882 against the
plan's estimate of about 2,900, since the per-phase kernel registers hold Booth
digits for the quadratic coefficients and the squares are shared between
neighbouring phases.

The top with its 16 tiles and three SRAMs as black boxes came to 7,966 cells
(2,236 flip-flops), against the estimate of 13,000. The difference is in the
control units, which the plan sized with margin. A later change added 32
copies of the input valid register and its gates, giving 8,499 cells.

Nothing was padded or cut to reach a count.
