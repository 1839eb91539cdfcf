# Vandalia-EDC

Vandalia-EDC is the transmit precompensator of one 106 Gb/s PAM4 EML lane. Each
cycle of its 1.0 GHz clock it takes 64 unsigned 8-bit intensity samples, maps
them to a 7-bit field with floor(sqrt(64 I)), filters the field with a centered
7-tap FIR that wraps across tiles and cycles, applies a Volterra drive
correction over the current and previous field sample, and delivers 64
offset-binary DAC codes 13 cycles later. It is hardened on ASAP7 in two levels:
the tile `edc_tile` (four sample phases) placed 16 times, and the top
`vandalia_edc` with the port registers, a kernel store, a capture buffer, the
packet unit and a sign-sign LMS trainer.

![Top level, routed, tile 0 at the north (run top_route_11f)](runs/top_route_11f.png)

## Status

The latest build, run top_route_11f (runs/top_route_11.rst), reads
**SIGNOFF PASS** at both levels in `make signoff`: the tile with 27 checks
and the top with 29. It is commit e67fc49, built in a folder where every
stage before the top's repair stage had run from an empty folder on inputs
that e67fc49 does not change. The top's setup is +16.6 ps at SS and its
hold +8.7 ps at FF, port skew 39.9 ps, clock-pin slew 58.5 ps at TT
(against 60 ps), no signal pin over the slew or capacitance limit (widest
258.2 ps), IR drop 1.93% against 2.0%, and DRC and LVS pass. Flat timing of
both levels (setup +16.6 ps at SS, hold +6.1 ps at FF), its comparison of
the tile's views against the netlist, the own checks and the pin order
comparison pass, and `make signoff` ends without error. Commit 09c7ef2
changes comments only; rerun from the repair stage (run top_route_11g), it
gave the same final DEF and SPEF byte for byte, and the top's sign-off
read SIGNOFF PASS again. Run 11f is not a release (see the open items
below).

The latest release is 1.2 (Vandalia-EDC Release Notes 1.2), built by commit
6c85cc2 in the release run release_1_2b (runs/release_1_2b.rst), with
release 1.1's archived routed top, which is not in the repository. Its
sign-off passed at both levels, but it is not signed off in the
specification's terms either: the flat check's comparison failed on release
1.1's views. Release 1.2's packet unit restarts a waiting response when an
error report executes behind it.

## Targets and results

The following table holds the specification's targets against what has been
measured, with the run and commit that gave each figure. Runs are recorded
in `runs/`. Figures on the top rest on the fakeram7 typical-only SRAM models
and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 samples a cycle | 64 | bench workload, CI at cc5417f |
| Latency, port to port | at most 18 cycles, constant | 13, spread 0 over all runs; 13 stages on every port path of the routed netlists | bench, CI at cc5417f; latency check, top_route_2 at 5b92b64 |
| Tile setup at SS, 1.0 ns | slack >= 0 | +8.6 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_1, 8d4011f, release_1_2b, 6c85cc2, tile_route_10, 08c7fb5, and top_route_11f (tile built from an empty folder), e67fc49 |
| Tile hold at FF | slack >= 0 | +5.1 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_1, 8d4011f, release_1_2b, 6c85cc2, tile_route_10, 08c7fb5, and top_route_11f (tile built from an empty folder), e67fc49 |
| Top setup at SS, 1.0 ns | slack >= 0 | +16.6 ps (sign-off, routed); run top_route_11 +40.8 ps; run top_route_10e +17.3 ps; release 1.2 +9.3 ps | top_route_11f, e67fc49; top_route_11, b28646a; top_route_10e, ec4139a; release_1_2b, 6c85cc2 |
| Top hold at FF | slack >= 0 | +8.7 ps (sign-off, routed); run top_route_11 -7.2 ps (27 endpoints, from `dac_align` and `smp_data`); run top_route_10e +5.0 ps; release 1.2 +2.7 ps | top_route_11f, e67fc49; top_route_11, b28646a; top_route_10e, ec4139a; release_1_2b, 6c85cc2 |
| Top shift-mode port budgets | 5,000 ps in and out on every port but `clk` and `rst_n` | constrained so and met: sign-off's SDC check, shift-mode setup (+441.9 ps) and hold (+8.7 ps) passed | top_route_11f, e67fc49 |
| Flat timing, both levels | slack >= 0 | setup +16.6 ps at SS, hold +6.1 ps at FF; across the boundary at FF top to tile +17.4 ps, tile to top +21.0 ps, tile to tile +25.2 ps; views against flat within 0.3 ps for hold at FF, comparison passed (setup at SS 3.2 ps pessimistic tile to top, over the 3 ps aimed at). Run top_route_10e: setup +17.2 ps, hold +5.0 ps. Release 1.2: hold +2.2 ps, comparison failed on release 1.1's views | flat timing check, top_route_11f, e67fc49; top_route_10e, ec4139a; release_1_2b, 6c85cc2 |
| Global routing of the top | no overflow | 0, 487,433 um | top_route_11, b28646a |
| Port registers at the mean clock arrival | within 50 ps | 39.9 ps at SS, 37.9 at TT, 36.1 at FF (sign-off's port skew); run top_route_11 49.1 ps at SS; release 1.2: 38.7 ps at SS, 32.9 at TT, 30.3 at FF | top_route_11f, e67fc49; top_route_11, b28646a; release_1_2b, 6c85cc2 |
| Clock-pin slew at TT, signal slew | at most 60 ps; at most 320 ps | 58.5 ps (run top_route_11: 78.8 ps, 34 pins over); widest signal slew 258.2 ps at SS, none over, no capacitance miss (run top_route_11: 3 pins over, worst 339.4 ps at FF). Release 1.2: 44.3 ps; none over | top_route_11f, e67fc49; top_route_11, b28646a; release_1_2b, 6c85cc2 |
| Tile cells | about 24,000 | 23,210 synthesized, 24,199 placed | trial synthesis, tile_place_1, e0d0b6c |
| Top cells | about 13,000 (plan; the specification gives the measured size) | 8,517 synthesized (8,498 in sign-off's own synthesis), 18,787 placed and routed (run top_route_11f); run top_route_10e: 8,498 synthesized, 18,199 placed; release 1.2: 8,498 synthesized, 17,873 placed; release 1.1: 8,521 synthesized, 16,959 placed after the flow's repair stage; besides taps and macros | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Tile utilization | 58% | 58.6% placed, 60.3% routed | tile_place_1, e0d0b6c; tile_route_2, 01e950b |
| Outline | twice as tall as wide; tile at most 6,030 um2, top at most 129,800 um2 | 254.72 x 509.44 um (129,764.6 um2); tile 242.72 x 24.84 um (6,029.2 um2) | top_route_3, b9d4802; tile_route_2, 01e950b |
| Channels between tiles | at most 10 um | 4.01 um | floorplan check, CI at cc5417f |
| SLVT share | at most 32% per level | tile 1.8%; top 0.4% (final databases) | floorplan and scan check, top_route_11f, e67fc49 |
| Scan chains | 8 per level, within 10% of mean | tile 235 to 236; top 283 to 284 of its own, 4,043 to 4,060 through the tiles (routed) | floorplan check, top_route_3, b9d4802; scan shift simulation, top_route_2, 5b92b64 |
| Kernel, strobe, valid loads | at most 24 | tile 22 (routed); top 18 (routed) | load check, top_route_2, 5b92b64 |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.288%; top 1.93% (13.5 mV, VSS; VDD 1.84%) with the tiles' current (sign-off, routed) | tile_route_2, 01e950b (repeated in tile_route_10 and top_route_11f); top_route_11f, e67fc49 |
| DRC, LVS | clean | passed at both levels, and the router's check found no marker | tile_route_10, 08c7fb5; both levels in top_route_11f, e67fc49 |
| Power, workload at TT | (reported) | top 191.2 mW with the tiles (run top_route_10e: 191.6 mW; release 1.2: 190.4 mW) | top_route_11f, e67fc49; release_1_2b, 6c85cc2 |
| Coverage | 90% lines and branches | top 100% lines and branches; tile 100% | sign-off coverage, top_route_11f, e67fc49 |
| Mutants | 85% of all, 70% in control | top 29 of 30 and 20 of 20; tile 30 of 30 (and 1 proved equivalent) and 20 of 20 | sign-off mutants, top_route_11f, e67fc49 |

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the testbench, coverage and mutants at both
levels through `signoff`, the flow through placement with its floorplan
and scan checks, and the early sign-off of both levels, the top's on the
database that CI placed. The function checks run beside the flow, and each
part prints its time. In a clean clone of commit ebcd9e7, CI took 1,480 s
on a machine that was also running the top's sign-off and flat timing: the
function checks took 1,411 s, most of it the mutants, beside the flow's
514 s. Commit 3f2c50d took 1,316 s with nothing else running (function
checks 1,251 s, flow 465 s), over the 20 minutes aimed at, and commit
51b4d00 1,138 s beside the tile's sign-off and flat timing. Commit 2bff267,
with the packets run's rounds for a write's acknowledge, took 1,302 s
beside both levels' sign-off (function checks 1,239 s, flow 538 s), and
commit 4587816 took 1,256 s with nothing else running (function checks
1,188 s, flow 407 s), still over the 20 minutes aimed at. Commit e67fc49
took 1,540 s beside `make signoff` (function checks 1,501 s, flow 484 s),
and commit 09c7ef2 1,445 s beside the top's sign-off (function checks
1,404 s, flow 626 s), both over the 20 minutes aimed at.
`build/` may be a link to a build folder elsewhere.

The project needs the `signoff` command (the project's sign-off tool,
installed on the machine), Yosys with `read_slang`, OpenROAD, OpenSTA,
Verilator, Icarus Verilog, KLayout, Python 3 with pytest and NumPy, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. Only a run
that ends in SIGNOFF PASS is signed off.

The main commands are given in the following table.

| Command | Result |
|---|---|
| `make ci` | everything CI runs: `ci-model`, `ci-function`, `ci-flow`, `ci-check`, `ci-early` |
| `make edc_tile.place`, `make vandalia_edc.place` | a level through placement, one database per stage in `build/LEVEL/` |
| `make LEVEL.check` | floorplan and scan targets on the placed database; `make LEVEL.floorplan_check CHECK_STAGE=9_final` and `make LEVEL.slvt` read any stage |
| `make LEVEL.early` | early sign-off on the placed database (the top's after global placement) |
| `make LEVEL.image STAGE=9_final` | a layout picture of a stage |
| `make checks`, `make flat_timing` | the own checks: loads, latency, four-state reset, scan shift, flat timing with its comparison of the tile's views against the netlist (`make flat_timing.model flat_timing.compare MODEL_SUFFIX=.raw.lib` for the raw model) |
| `make vandalia_edc.eco`, `make vandalia_edc.fix` | the top's repair stage on extracted wires, which routes every net again, and its last repair stage, which routes again only the nets that it changes and lists any miss left in `build/vandalia_edc/8_fix.violations` |
| `make signoff` | both levels to GDS and views with the top's two repair stages, `signoff run --record` on each, the own checks and the pin order comparison (hours, outside CI); every part runs even when an earlier one fails, and the target fails on a miss left by the last repair stage |
| `make handoff` | the hand-off views of both levels with a manifest, and the routed latency and fanout report, in `build/handoff/` |
| `signoff run signoff/LEVEL.toml` | the full sign-off of a level |

## Known weaknesses of the testbench

The tile bench counts toward mutants and coverage outside a release only,
and the proof of the FIR mutant is the project's own, which sign-off does
not read, so sign-off still lists that mutant as a survivor. The top's one
surviving mutant is bit 13 of the tile's adder tree
(`rtl/edc_tile_adder_tree.sv`, line 60). The four review checks that had
not been seen failing have now failed once each on a bad input
(runs/bench_slot_store.rst): the rule that a report let through at one gap
is let through at every longer gap, the two preconditions of the reset case,
and its check of the stale report's taps. Two of them failed only on a
changed stimulus, the gap rule and the window-number precondition, and the
window-number check reads only the bench model's state, so no RTL fault can
trip it. The interface specification now gives the cycle in which a
`SWAP_CTRL` write meets the pending slot (its apply cycle, w+2), and the
bench runs writes ending in E+3, E+4 and E+5 against a waiting commit; only
the E+3 round was shown failing on an altered RTL, since the bench stops at
its first failure. A commit's store write and a packet kernel write never
request the kernel store in the same cycle from the ports, so the store's
priority between them is not seen by any run: a copy with it swapped passed
every run tried. The streams hold `pkt_in_ready` low for 3 cycles after each
packet, so a report cannot be followed by an arm fewer than 3 idle cycles
later. Sign-off's RTL comparison of the top passes, but 3,386 of its 4,664
compare points rest on its 20,000 random cycles and 1,745 points never
changed in them (run top_route_9j), so only the testbench and the gate-level
simulation cover those. The packets run holds kernel, register and capture reads
and a kernel write's acknowledge behind an executed error report
(runs/bench_report_behind_read.rst). The acknowledge is one word, so a
response restarted from its header, the defect that the reads caught, does
not show on it. The testbench and the RTL were written
from the same specification, so where it is ambiguous they may share a
reading.

## Open items

- Clock-pin slew at the top is 1.5 ps inside the limit (58.5 ps at TT
  against 60 ps, at `sample_raw[82]`, one of 24 input registers that the
  repair stage moved to a second buffer beside leaf 39's). The repair stage
  relays clock pins over 55 ps at SS on its estimates, and nothing checks
  clock-pin slew after its reroute but sign-off.
- Release 2.0: a clean clone of one commit, `make signoff` then `make
  handoff`, and a second clean build that repeats it. Neither has been run.
  Run top_route_11f ran `make signoff` on commit e67fc49 in the build
  folder where run top_route_11 had built commit b28646a from an empty
  folder, so its stages before the repair stage are run 11's; e67fc49
  changes none of their inputs. `make handoff` was not run. Run
  top_route_11g repeated run 11f from the repair stage on the same machine
  with the same final DEF and SPEF; two builds from an empty folder have
  not been compared.
- Builds on other machines. The same commit b28646a, built elsewhere, read
  other figures than run top_route_11 here (hold -15.6 ps against -7.2 ps,
  clock-pin slew 98.6 ps at `sample_raw[164]` against 78.8 ps at
  `sample_raw[82]`); those builds were not read here, and their repair
  stages' results on commit e67fc49 are not known.
- The SDC's reference register: the repair stage and the last repair stage
  read the SDC on their extracted wires, as sign-off does, but the stages
  before them read it before any wire, so the tree's and the global
  route's hold repair count the port budgets from another register than
  sign-off's (read so on run top_route_11's final database, the SDC took a
  register 34.6 ps after sign-off's reference at FF).
- The repair stage times a second leaf buffer's input, and the trunk nets
  that lost an idle clock buffer, on the routed wires of the net before its
  edit until its reroute; its new leaf nets stay on placement estimates.
- Slew: the repair stage checks only the nets that it changed, and a
  detour that its second route keeps gets no repeater. The last repair
  stage splits a one-load net that is over the limit on the extraction
  (7 in runs top_route_10d and 10e, none in run 11f); a net of several
  loads that detours gets no such repeater.
- Repeatability (runs/repeat_2_0.rst). Every top stage gave the same
  database again on the same input but the placement stage, which once
  gave a database with object numbers in another order (its DEF the same).
  Run top_route_9j's global placement differed from every other run on an
  identical grid database, netlist and views, cause not found. Two clean
  builds on one machine have not been compared.
- The tiles' clock pins: balancing them on the global routes left them
  at 497.2 to 557.9 ps at SS on those parasitics in run top_route_11,
  60.7 ps apart against the 10 ps aimed at; the column tree that the specification's clock tree
  section describes is off.
- Delay cells: 4,434 cells added by hold repair on the global routes of run
  top_route_11 (4,260 in run top_route_10, 4,155 delay cells at run 9j's, by class in
  runs/top_route_9.rst). The 16 ps that the global route adds at the tiles'
  pins has not been measured against the extracted wires by class.
- Static IR drop at the top: no grid margin was added, and run
  top_route_11f read 1.93% against 2.0% (run top_route_10e 1.97%).
- Hold through the SS and TT views reads up to 17.0 ps better than flat
  across the tiles' boundary (15.4 and 17.0 ps at SS in run top_route_11f;
  17.3 ps in run top_route_10e), because their clock-to-output is the late
  one; the integration notes say which view is safe for which check.
- The SRAMs are the kit's fakeram7 models, with a typical view only and no
  layout. They must be replaced by memories of the same footprint and pins.

## Documents

The specification, the interface specification, the integration notes,
the design review and the release notes are in `doc/`. The Python
reference model is in `model/`, the testbench in `tb/`, and the runs and
their records in `runs/`.
