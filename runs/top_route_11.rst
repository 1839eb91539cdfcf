..
   ============================================================================
   top_route_11.rst    A clean build of the top and its repair stages mended
   ============================================================================

####################################################################
Run top_route_11: a clean build, and the repair stages mended
####################################################################

Commit b28646a, built from an empty folder, failed the top's sign-off on
hold from ``dac_align`` and on clock-pin slew, items that run top_route_10e
had not shown, since its repair stages had run in a worktree and were taken
into the build folder. This record holds that clean build, the trials of
the repair stages on its routed top, and the build of commit e67fc49. The
runs are listed in the following table.

.. table:: Runs of this record

   =====  =======  ==========================================================================
   Run    Commit   What
   =====  =======  ==========================================================================
   11     b28646a  ``make -j2 vandalia_edc.views`` in an empty build folder on a new
                   machine (both levels to GDS and views), then the tile's sign-off
                   and the top's slack, clocks and electrical checks (``--only``)
   11b    trial    the ECO stage deleting idle clock buffers ahead of its clock
                   edits, their input nets estimated from placement; stopped in the
                   ECO stage
   11c    trial    second leaf buffers for the rescue, their trunk nets kept on the
                   extraction with the new inputs timed at the net's driver; the
                   ECO stage ended with a Tcl error after its detailed route, since
                   its script was edited while it ran
   11d    trial    second buffers timed as their leaf buffer's twin, idle clock
                   buffers deleted before the reroute; ECO, last repair stage and
                   final stage in a worktree from run 11's routed top; the top's
                   slack, clocks and electrical checks
   11e    trial    11d with idle buffers deleted before the clock edits (their input
                   nets kept on the extraction), second buffers of BUFx16f and the
                   rescue from 40 ps; the same stages and checks
   11f    e67fc49  11e with relays that take register clock pins only: ``make
                   vandalia_edc.views`` in run 11's build folder, which ran the ECO
                   stage and every stage after it, then ``make signoff``
   11g    09c7ef2  the same with comments changed only: ``make vandalia_edc.views`` ran
                   the ECO stage and every stage after it again, then the top's
                   sign-off with ``--record``
   =====  =======  ==========================================================================

The stages before the ECO stage are run 11's in every run here: commit
e67fc49 changes only the ECO and last repair stages' scripts and settings
and the specification, and ``make`` ran none of the earlier stages again.

1. Run 11, Commit b28646a from an Empty Folder
==============================================

The top synthesized to 8,517 cells (8,498 in the earlier builds, which
ran another machine's tools). On the global routes the port balance left
``align`` 69.3 ps after the mean, alone on a leaf fed over a long clock
wire, and the routes' estimate read setup -97.8 ps (``pkt_out_ready`` into
``pkt_out_data[7]``) and hold -37.8 ps (``dac_align`` into ``align``).
The whole flow took 80 minutes on this machine, the tile in 12 and the
top from its floorplan in 68 (detailed routing 19, ECO stage 20, last
repair stage 14).

The tile's sign-off read SIGNOFF PASS with 27 checks and the figures of
run tile_route_10 (setup +8.6 ps, hold +5.1 ps); ``--record`` left
runs/signoff.csv unchanged. The top's last repair stage listed 3 slew
misses in 8_fix.violations, and the top's slack, clocks and electrical
checks failed:

- Hold at FF -7.2 ps in both modes (27 endpoints, 97.0 ps in all), and
  -2.6 ps at TT, from ``dac_align`` into ``align`` and from ``smp_data``
  into the ``sample_raw`` registers on leaf 39.
- Clock-pin slew at TT 78.8 ps at ``sample_raw[82]`` (34 of 2,269 pins
  over 60 ps).
- Signal slew, 3 pins: the inputs of ``clkbuf_leaf_165``, ``167`` and
  ``168``, 326.1 ps at SS and 339.4 ps at FF against 320 ps.

Setup (+40.8 ps) and port skew (49.1 ps at SS, ``dac_data[146]``) passed.
The failures reported on the same commit elsewhere are of the same kinds
with other figures (hold -15.6 ps at FF from ``dac_align``, clock-pin
slew 98.6 ps at ``sample_raw[164]``); those builds were not read here.

2. Causes
=========

Each failure was traced on run 11's databases.

- The SDC's reference. The port budgets count from the register nearest
  the mean clock arrival when the SDC is read. The ECO and last repair
  stages read it right after loading the database, before any wire, and
  on the final database so read it took ``g_accept[30].valid_copy``, whose
  clock came 34.6 ps after sign-off's reference at FF
  (``u_capture.capture_data[207]``). The stages thus read every input
  34.6 ps later at FF than sign-off did, and held paths that sign-off
  found short. The same extraction read setup -24.2 ps and hold +2.2 ps in
  the ECO stage and setup -56.3 ps and hold -11.5 ps in the last stage,
  which had loaded another database and so took another reference.
- Leaf 39. The ECO's rescue of port registers more than 45 ps from the
  mean moved 22 ``sample_raw`` registers to leaf 39, which held 24, with
  no limit on a leaf's size: 46 clock pins on one leaf buffer.
- Idle clock buffers. The tree's port balance leaves leaf buffers that
  drive nothing (27 in run 11). Three of them sat at the far end of
  ``clknet_4_15__leaf_clk_regs``, a long trunk net of leaf buffers, where
  the input slew passed the limit. The last repair stage splits only nets
  of one load and left them.
- A relay. The ECO's relay for ``wrap_x[3]`` (73.8 ps of clock slew at SS)
  took every sink at least half as far from the driver, leaf buffers 175,
  184 and 185 among them, so those leaves came a buffer later:
  ``dac_data[146]`` on leaf 185 read 49.1 ps after the mean at SS.

3. The Changes, Commit e67fc49
==============================

- Both repair stages read the SDC after their extraction, as sign-off
  does, and read the extraction again after it.
- The rescue moves port registers more than 40 ps from the mean (from
  45 ps). A leaf that its moves would fill beyond 28 registers keeps its
  own, and the moved ones go to second buffers of BUFx16f beside the leaf
  buffer on its input net, up to 28 each.
- Clock buffers that drive nothing are deleted before the clock edits and
  again before the reroute.
- A relay takes register clock pins only; tree buffers and the tiles'
  clock pins stay on the net.
- Nets that only lost an idle buffer's input, or took a second buffer's
  input beside a leaf buffer's, keep their extracted wires in the stage's
  timing: the lost pin's node stays as a node of the wire, and the new
  input joins the wire at its twin's node through 1 mohm. A net edited in
  any other way is estimated from placement, as before.

The trials showed why the last point is needed. Estimated from placement
(trial 11b), the trunk nets that lost idle buffers came early enough to
move the registers' mean by 13.4 ps at SS, and the rescue then moved 138
registers. Kept on the extraction with the second buffers' inputs timed at
the driver (trial 11c), the moved registers read 63.6 ps from the mean,
and 26 of 27 went back. Timed as their twin, 24 moved registers on leaf
39's second buffer read 25.2 ps from the mean and stayed.

4. Trials 11d and 11e, and Run 11f
==================================

The top's figures are given in the following table: the repair stages'
own, on their extraction, and the top's slack, clocks and electrical
checks (sign-off, ``--only``).

.. table:: Repair stages and the top's checks, runs 11 to 11f

   ======================================  =========  =========  =========  =========
   Figure                                  11         11d        11e        11f
   ======================================  =========  =========  =========  =========
   Registers moved by the rescue (back)    27 (0)     27 (2)     41 (0)     41 (0)
   Idle clock buffers deleted              --         27         22 + 8     22 + 8
   ECO stage, setup / hold (ps)            -24.2/2.2  33.9/-7.9  25.6/-9.5  24.9/-10.7
   Last stage, setup / hold (ps)           3.0/6.2    24.1/8.1   20.6/8.3   20.3/8.5
   Last stage, slew misses                 3          0          0          0
   Sign-off setup at SS (ps)               +40.8      +23.2      +21.8      +16.6
   Sign-off hold at FF (ps)                -7.2       +9.0       +7.7       +8.7
   Port skew at SS (ps)                    49.1       52.7       51.8       39.9
   Clock-pin slew at TT (ps)               78.8       59.6       58.5       58.5
   Signal slew over 320 ps (pins)          3          0          0          0
   ======================================  =========  =========  =========  =========

Trials 11d and 11e failed port skew on ``dac_data[146]``, still on leaf
185 behind relay 3, against a mean 4.8 ps and 4.1 ps earlier than run
11's once the idle buffers had gone. Run 11f's relay 3 drives ``wrap_x[3]`` alone. The worst
setup path of run 11f runs from ``dac_align`` into ``align``, whose input
path now carries the hold cells that the correct reference asks for.

5. Sign-off, Run 11f
====================

``make signoff`` on commit e67fc49 built the tile's netlist view, which the
earlier make had not needed, and ran both levels' sign-off with
``--record`` (the tile's 9 minutes, the top's 16, beside CI). The tile read
**SIGNOFF PASS** with 27 checks and its earlier figures. The top read
**SIGNOFF PASS** with 29 checks; its figures are given in the following
table.

.. table:: The top's sign-off, run top_route_11f

   ===============================  =========================================
   Figure                           11f
   ===============================  =========================================
   Setup at SS (ps)                 +16.6 (``dac_align`` into ``align``)
   Hold at FF, both modes (ps)      +8.7
   Port skew at SS, TT, FF (ps)     39.9, 37.9, 36.1
   Clock-pin slew at TT (ps)        58.5 (``sample_raw[82]``)
   Widest signal slew at SS (ps)    258.2
   Capacitance misses               0
   DRC markers judged               0 (266 of 1,326 windows)
   IR drop, VDD and VSS (%)         1.84, 1.93
   Power (mW)                       191.2
   Placed cells                     18,787 (taps and macros aside)
   ===============================  =========================================

LVS passed, mutants are 29 of 30 (the adder tree's bit 13 survives as
before) and 20 of 20 in control, coverage is 100%, and bench and
gate-level simulation passed (15 of 15 and 24 of 24). The last repair
stage's detailed route ended with no marker. Run 11g's top sign-off
(``--record``, 17 minutes beside CI) read SIGNOFF PASS with 29 checks and
the same figures, and runs/signoff.csv holds them with the tile's.

6. Own Checks, Run 11f
======================

The own checks in ``make signoff`` passed: loads, latency, four-state
reset, scan shift through every chain of both levels, the floorplan and
scan targets and the SLVT share (top 0.4% of 18,787 cells). Flat timing
passed in both modes and read the following on run 11f's routed netlists
and extracted wires of both levels (ps).

.. table:: Flat timing, run top_route_11f, functional mode

   ==============  ==============  ============  =================  ==============
   Class           Setup at SS     Hold at SS    Setup at FF        Hold at FF
   ==============  ==============  ============  =================  ==============
   All paths       +16.6           +18.8         +154.9             +6.1
   Top to tile     +123.5          +26.5         +520.7             +17.4
   Tile to top     +244.1          +43.3         +311.5             +21.0
   Tile to tile    +402.6          +32.2         +586.6             +25.2
   ==============  ==============  ============  =================  ==============

The model comparison passed: hold at FF through the views within 0.3 ps of
flat in every class, setup at SS 1.9 to 3.2 ps pessimistic (over the 3 ps
aimed at tile to top, in both modes). The pin order of both levels matches
the documents. ``make signoff`` ended without error, and no
8_fix.violations was left.

7. Not Done
===========

``make handoff`` was not run. Run 11g repeated run 11f's ECO stage and
every stage after it on the same machine and thread count, and its final
DEF and SPEF came out the same byte for byte; builds on two machines, or
two builds from an empty folder, were not compared. Run 11f's stages before the repair stage are run
11's, built from an empty folder at commit b28646a; e67fc49 changes none
of their inputs, but no build of e67fc49 has started from an empty folder.
The builds of commit b28646a reported elsewhere, whose figures differ
from run 11's, were not read here. CI passed on a clean clone of commit
e67fc49 in 1,540 s, beside ``make signoff``, and on one of commit 09c7ef2
in 1,445 s, beside the top's sign-off.
