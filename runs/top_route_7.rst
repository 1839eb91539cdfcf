..
   ============================================================================
   top_route_7.rst    A top flow that repeats, the ECO's clock edits timed on
                      estimated wires, flat timing against the top's reference
   ============================================================================

#######################################################################
Run top_route_7: repeatable top runs and the last clock and hold misses
#######################################################################

The release run release_1_0 (runs/top_route_6.rst) left three items open
at the top: port-register skew (68.7 ps, 4 registers over 50 ps), one scan
hold path (-4.4 ps at FF) and flat timing (setup -17.2 ps at SS, hold
-2.0 ps between tiles at FF); and two builds of one commit differed (runs
6f and release_1_0: 47.7 and 68.7 ps of port skew). This record reads
their causes on the release run's databases and reports three runs:

.. table:: Runs of this record

   =====  =======  ====================================================================
   Run    Commit   What
   =====  =======  ====================================================================
   7a     trial    the release run's tile and the top's stages up to global placement,
                   then placement to sign-off with the commits up to 8cdd690 and the
                   ECO settings of cf67e5f, in a scratch clone at 8 threads
   7b     6f0ac47  ``make signoff`` and ``make handoff`` in a clean clone with an empty
                   build folder
   7c     trial    run 7b's build with the ECO's hold margin into the tiles at 24 ps
                   (commit fe3f874 of a scratch branch, not taken), ``make signoff``
   =====  =======  ====================================================================

Causes read on the release run
==============================

The builds of one commit differed from the top's placement stage on. The
placement logs of two clean builds differed in one line, the mirroring pass
(``optimize_mirroring``: 4,209 cells mirrored in one, 4,208 in the other,
HPWL 399,328.1 and 399,327.9 um), from identical global placements. The
top now leaves mirroring out at placement and at the tree
(``mirror_cells 0``). Runs 7a and 7b then wrote the same placement and the
same tree: their databases differ as files, but the DEF written from each
was byte-identical after placement and after the tree.

The four DAC registers beyond 50 ps (``dac_data[357]``, 68.7 ps late) sat on
a leaf of four registers hung from another leaf. The ECO's balance found a
leaf 7 um away whose registers lay 39.4 ps from the mean, but had already
moved six registers of another late leaf there, the most that a leaf could
take in one pass. The ECO now lets a leaf take up to 12 more and fill up to
28 registers, the size of the tree's largest leaf: replayed on the release
run's routed database, the balance then left no port register beyond 50 ps
on its own estimate (48.0 ps), where a fill to 24 left two (65.3 ps).

The one hold miss, the scan path into ``pkt_out_data[20]`` (-4.4 ps at FF),
ended on a register that the ECO's balance had moved to a leaf 28 um away.
The ECO timed the moved registers on the extraction of the routed database,
whose wire of the new leaf did not reach the moved pin, so the timer read
their clock at the leaf buffer's output; routed, the pin's wire took
13.8 ps. Nets that the ECO's clock edits change are now estimated from
their placement, from a copy of the extraction without them, and the other
nets keep their extracted wires.

Flat timing read setup -17.2 ps at SS on ``dac_align`` into ``align``
against +4.5 ps worst at the top's sign-off: the SDC counts port budgets
from the register nearest the mean clock arrival, and read flat that mean
took in the tiles' 30,112 registers, whose clocks come later than the
top's (at SS, a mean of 508.5 ps over all registers against 488.3 ps over
the top's 2,267), and the register that the SDC took as reference arrived
at 545.0 ps, 57 ps after the top's mean. The flat
check now counts the budgets from the register nearest the top registers'
mean, as the top's sign-off does with the tiles as blocks. On the release
run's netlists it then read setup +6.1 ps at SS (func), against +4.5 ps at
sign-off, and the mean of the top's registers 488.3 ps, against 488.4 ps
at sign-off.

The tile-to-tile hold miss (-2.0 ps at FF, from tile 4's ``next_field[18]``
into tile 5) read +18.0 ps through the tile's timing model with the SDC's
8 ps of uncertainty: 20 ps apart. Split by hand from the two reports: the
model's clock-to-output, one table for early and late, is the late one
(158.9 ps at FF against about 153 ps on the flat netlist before derates);
the 5% derates on the capture tile's own clock and data paths, about 8 ps,
are not in the model's scalar hold check; and about 7 ps more lie in the
capture tile's own paths before derates, not broken down further. The ECO
now repairs hold into the tiles' pins with 16 ps more instead of 8.

Run top_route_7a
================

The release run's tile and its views, and the top's synthesis,
floorplan, grid and global placement (unchanged by the commits), with the
top's placement, tree, global and detailed routing, ECO and final stages
run by hand in a scratch clone at 8 threads, and sign-off by
``signoff run --only`` without DRC and the function checks. Its ECO
stage read the settings of commit cf67e5f.

- Placement without mirroring; the tree: 17 relays, 2,495 hold buffers
  (1,076 in the release run).
- Global route: no overflow, 493,165 um; 189 port registers moved on the
  global-route parasitics, 28 still beyond 50 ps there.
- ECO, on the extracted wires: setup -0.75 ps before repair, +41.5 ps after;
  137 port registers moved, 4 still beyond 50 ps on its estimate (53.8 ps),
  3 early leaves delayed by one buffer each; 91 repeaters, 14 cells resized,
  27 hold buffers with 24 ps of hold uncertainty at the tiles' clock pins;
  2,202 nets changed, detailed routing ended with no violation.
- Sign-off (SIGNOFF FAIL, 12 of the 15 checks run passed): setup +4.9 ps at
  SS; hold -1.2 ps at FF on 2 endpoints, the scan path from
  ``sample_raw[459]`` into ``sample_raw[460]``; port-register skew 37.8 ps
  at SS, 32.2 at TT, 29.6 at FF, no register over (passed); clock-pin slew
  60.8 ps at TT at 2 pins, ``krn_data[75]`` and ``krn_data[76]`` (60
  allowed); 2 pins over the slew limit at SS, 323.7 ps at tile 0's
  ``prev_x_in[0]`` and 321.7 ps at the hold buffer driving it (320
  allowed); IR drop 1.32% (VDD), 1.46% (VSS); LVS and routing passed.

Its three misses had these causes:

- ``sample_raw[460]`` had not moved, but its leaf, the relay net
  ``clknet_relay_4``, took 12 more registers in the ECO (17 pins to 29); its
  placement estimate read the leaf about 11 ps earlier than the routed wire,
  and hold repair had left the path 10 ps inside the limit. The ECO now
  repairs hold into every register below a clock net that its clock edits
  changed with 12 ps more.
- The kernel staging registers ``krn_data[75]``, ``[76]``, ``[77]`` and
  ``[79]`` lie 28 to 55 um south of the driver of their gated leaf, beside
  which its other six registers sit; the tree's relay rule looks at the
  centre of a net's sinks, 17 um from the driver there. The ECO now gives
  a register clock pin over 55 ps at SS on the extracted wires a relay over
  the sinks of its net at least half as far from the driver; replayed on
  run 7a's routed database, it put one relay at (162.0, 432.5) um for those
  four registers.
- The slew pins: the ECO's slew repair 20% inside the limit left a hold
  buffer's wire into tile 0 1% over it after the reroute; the margin is now
  30%.

Run top_route_7b: the flow from a clean checkout
================================================

A clean clone with an empty build folder ran ``make signoff`` at commit
bfd312e. While its top was still at the tree, and again at its ECO stage,
the clone was brought to the later commits and ``make signoff`` started
again: the stages are stamped by the content of their inputs, so the tile,
the top's stages up to detailed routing and the views were kept, since
those commits change none of their inputs, and the ECO stage and
everything after it ran at commit 6f0ac47. The pending rows of the top's
clocks and slack were removed at commit def2062, before the top's
sign-off started, on the project's own timing session of the routed
database (setup +8.4 ps, hold +1.1 ps, no port register beyond 40 ps of the
mean and no register clock pin over 55 ps at SS). Then ``make handoff``.

The tile came out as in the release run (its views byte-identical), and
the top's placement and tree as in run 7a. The ECO: the same 137 port
registers moved and 3 leaves delayed as in run 7a, and one relay at
(162.0, 432.5) um for the four kernel staging registers; hold into 478
registers below the changed clock nets repaired with 20 ps of uncertainty
and into the tiles with 24 ps, 32 hold buffers; 204 repeaters for slew, 30
cells resized; 2,837 nets changed; detailed routing ended with no
violation.

.. table:: Runs top_route_7a and 7b against the release run (sign-off of the top)

   ================================  ======================  ======================  ======================
   Figure                            release_1_0             top_route_7a            top_route_7b
   ================================  ======================  ======================  ======================
   Verdict                           SIGNOFF FAIL, 24        FAIL, 12 of 15 run      SIGNOFF PASS, 28
   Setup at SS                       +4.5 ps                 +4.9 ps                 +7.7 ps
   Hold at FF                        -4.4 ps, 1 endpoint     -1.2 ps, 2 endpoints    +1.1 ps
   Port-register skew, SS/TT/FF      68.7 / 60.1 / 54.7 ps   37.8 / 32.2 / 29.6 ps   38.0 / 32.3 / 29.7 ps
   Clock-pin slew at TT              52.9 ps                 60.8 ps, 2 pins         44.3 ps
   Slew violations at SS             0                       2, worst 323.7 ps       0, worst 308 ps
   Static IR drop, VDD / VSS         1.54% / 1.87%           1.32% / 1.46%           1.67% / 1.92%
   DRC, LVS, routing                 passed                  (DRC not run), passed   passed
   Power at TT                       190.2 mW                (not comparable)        190.3 mW
   Hold buffers, tree / ECO          1,076 / 88              2,495 / 27              2,495 / 32
   ================================  ======================  ======================  ======================

Run 7a's power (37.2 mW) was read by ``signoff run --only`` without the
bench and design checks, and leaves out the tiles' power, which sign-off
takes from the tile's own run; it is not comparable. ``signoff run``
read SIGNOFF PASS for the tile (26 checks) and for the top (28 checks)
and wrote their figures to runs/signoff.csv. On the same build,
``signoff run --release -j 4`` read SIGNOFF PASS for the top (29 checks)
and for the tile (27 checks).

``make signoff`` ended with exit status 2, on flat timing alone. The own
checks passed: loads (``PASS loads`` at both levels), latency (13 stages),
four-state reset, scan shift of both levels (8 chains, 492 and 4,316
cycles), floorplan and scan checks on the final databases (SLVT share
0.4% at the top, 1.8% in the tile), and ``make pin_order.check`` found both
pin tables unchanged. ``make handoff`` passed; its manifests name commit
def2062 with runs/signoff.csv changed in the working tree, which
``signoff run --record`` rewrote during the run, and the latency report's
also counts scripts/flat_timing.tcl, which the shift sessions' rerun below
took in by hand a few seconds before; that report does not read it.

Flat timing, by the project's check on both levels' routed netlists and
extracted wires. The shift sessions of ``make signoff`` stopped on the new
port reference (a clock pin behind a gate that shift mode holds reads
infinite arrivals); they were run again by hand with the script of commit
b6dd630, which leaves such pins out.

.. table:: Flat timing of run top_route_7b (worst slack, ps)

   =====  ======  ==============  =========  ========
   Mode   Corner  Paths           Setup      Hold
   =====  ======  ==============  =========  ========
   func   SS      all             +7.7       +12.2
   func   SS      top to tile     +287.8     +44.0
   func   SS      tile to top     +334.6     +12.2
   func   SS      tile to tile    +509.2     +17.0
   func   FF      all             +159.4     -1.6
   func   FF      top to tile     +588.9     -1.6
   func   FF      tile to top     +377.2     +4.2
   func   FF      tile to tile    +646.1     +8.0
   shift  SS      all             +441.7     +12.2
   shift  FF      all             +470.5     -1.6
   =====  ======  ==============  =========  ========

Setup at SS read +7.7 ps flat and at sign-off, on the same path
(``dac_align`` into ``align``), and the top registers' mean 479.2 ps flat
against 479.2 ps at sign-off. Hold between tiles went from -2.0 ps (release
run) to +8.0 ps. Hold from the top into the tiles missed by 1.6 ps at FF,
from the input register ``sample_raw[60]`` into tile 1's mapper register
``intensity[4]``: sign-off through the tile's model read +10.8 ps on it, so
the model read this path 12.4 ps better than the flat netlist, and the ECO,
which had repaired it to at least +10 ps with 24 ps of hold uncertainty
(+26 ps with the SDC's 8), lost about 15 ps on it in the full reroute. In
shift mode the flat sessions time 2,163 of the top's 2,267 registers: the
104 registers behind the clock gates that the mode holds get no clock edge
in OpenSTA, so their paths are not timed there (sign-off times them).

The layout picture of run top_route_7b is top_route_7b.png.

Run top_route_7c: 24 ps of hold margin into the tiles (not taken)
=================================================================

A clone of main at run 7b's records with one more commit on a scratch
branch, which raises the ECO's hold margin into the tiles' pins from 16 to
24 ps, ran ``make signoff`` on a copy of run 7b's build: the ECO stage and
what follows ran again, the stages before it were kept. Its ECO put 77 hold
buffers (32 in run 7b) with 32 ps of uncertainty at the tiles' clock pins,
and changed 3,477 nets.

Sign-off of the top read SIGNOFF FAIL (26 checks passed; failed: slack and
electrical): 25 pins over the slew limit at SS, worst 0.494 ns at tile 0's
``prev_x_in[1]``, the wrap link from tile 15, and the hold buffer ahead of
it (0.489 ns), with one hold buffer's output 25.9 fF against 23.04; hold
-1.0 ps at FF on the scan path from ``field_from_north[9]`` into
``field_from_north[15]``, which read +1.1 ps in run 7b; setup +5.6 ps;
port-register skew 38.2 ps and clock-pin slew 44.3 ps, both passed; IR drop
1.93% (VSS). The pins over the limit are hold buffers and the tile pins
they drive on the wrap links into tile 0 (``prev_x_in[0]`` to ``[5]``)
and on the kernel bus into tiles 0 and 1 (``krn_data[5]``, ``[14]``,
``[53]``, ``[55]``): with the larger margin, hold repair slowed those long
nets beyond what the slew repair after it, on placement estimates, left
within the limit once routed. Flat timing (func; shift SS passed as well,
shift FF was not run, since the run was stopped there) read hold +17.3 ps
at FF from the top into the tiles and +15.5 ps between tiles, so 24 ps
cover what the tile's model hides on this build, but -1.5 ps at FF inside
the top, on the scan path of its sign-off miss; setup +5.6 ps at SS.
The margin stays at 16 ps, since the larger one breaks the slew limit and
sign-off, and the flat-timing row stays open.
