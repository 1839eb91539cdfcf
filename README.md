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

![Top level of release 2.0's source, routed, tile 0 at the north (run top_route_9j, not signed off)](runs/top_route_9j.png)

## Status

This repository carries release 2.0's source: functional ECO 1 (the
Vandalia-EDC Interface Specification, sections 5.3, 7, 8 and 9.2) is part
of the RTL, the reference model and the testbench, and `make signoff`
builds both levels from them. Release 2.0 has not been made, and the block
is **not signed off** at release 2.0.

The latest build of the flow is run top_route_9j (commit 24df120's flow,
runs/top_route_9.rst). Its tile repeats release 1.1's byte for byte and
read **SIGNOFF PASS** (28 checks). Its top read SIGNOFF FAIL: setup passed
(+21.3 ps at SS), but hold (-24.8 ps at FF) and port skew (93.2 ps at SS)
miss on one input register, `align`, whose leaf buffer sits below a
repeater on a long clock wire, 11 pins miss the slew limit on two wires that
the global route detoured, and the repair stage's extraction before saving
dropped the router's patches (798 DRC markers, fixed since, not yet run
again). Flat timing holds every boundary class (hold at FF +9.5 ps or more)
and the tile's views with boundary tables passed the comparison with flat
timing, within 0.2 ps for hold at FF. Run top_route_9k, the fixed flow
from run 9a's placement in a scratch clone, read SIGNOFF FAIL with 26
checks passed, DRC, LVS, routing, slew and IR drop (1.93%) among them, and
setup +10.0 ps; `align` still misses hold (-30.6 ps at FF) and port skew
(52.2 ps at SS), one packet input register misses hold by 21.7 ps, and the
`record` check fails on release 1.1's recorded figures. The open items are in `signoff/pending` and
below.

The latest release is 1.2 (Vandalia-EDC Release Notes 1.2), built by commit
6c85cc2 in the release run release_1_2b (runs/release_1_2b.rst), with
release 1.1's archived routed top, which is not in the repository. Its
sign-off passed at both levels, but it is not signed off in the
specification's terms either: the flat check's comparison failed on release
1.1's views.

## Targets and results

The following table holds the specification's targets against what has been
measured, with the run and commit that gave each figure. Runs are recorded
in `runs/`. Figures on the top rest on the fakeram7 typical-only SRAM models
and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 samples a cycle | 64 | bench workload, CI at cc5417f |
| Latency, port to port | at most 18 cycles, constant | 13, spread 0 over all runs; 13 stages on every port path of the routed netlists | bench, CI at cc5417f; latency check, top_route_2 at 5b92b64 |
| Tile setup at SS, 1.0 ns | slack >= 0 | +8.6 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_1, 8d4011f, and release_1_2b, 6c85cc2 |
| Tile hold at FF | slack >= 0 | +5.1 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_1, 8d4011f, and release_1_2b, 6c85cc2 |
| Top setup at SS, 1.0 ns | slack >= 0 | 2.0 source: +21.3 ps (sign-off, routed); release 1.2 +9.3 ps | top_route_9j, 24df120; release_1_2b, 6c85cc2 |
| Top hold at FF | slack >= 0 | 2.0 source: -24.8 ps, one endpoint (`align`); release 1.2 +2.7 ps (sign-off, routed) | top_route_9j, 24df120; release_1_2b, 6c85cc2 |
| Flat timing, both levels | slack >= 0 | 2.0 source: setup +20.2 ps at SS, hold -24.8 ps at FF (`align`); across the boundary at FF top to tile +17.8 ps, tile to top +9.5 ps, tile to tile +25.9 ps; views against flat within 0.2 ps for hold at FF, comparison passed. Release 1.2: hold +2.2 ps, comparison failed on release 1.1's views | flat timing check, top_route_9j, 24df120; release_1_2b, 6c85cc2 |
| Global routing of the top | no overflow | 0 (from 18 in top_route_4f), 493,165 um | release_1_1, 8d4011f |
| Port registers at the mean clock arrival | within 50 ps | 2.0 source: 93.2 ps at SS (`align`, 6 over); release 1.2: 38.7 ps at SS, 32.9 at TT, 30.3 at FF | top_route_9j, 24df120; release_1_2b, 6c85cc2 |
| Clock-pin slew at TT, signal slew | at most 60 ps; at most 320 ps | 2.0 source: 45.7 ps; 11 pins over at SS, worst 419.5 ps. Release 1.2: 44.3 ps; none over | top_route_9j, 24df120; release_1_2b, 6c85cc2 |
| Tile cells | about 24,000 | 23,210 synthesized, 24,199 placed | trial synthesis, tile_place_1, e0d0b6c |
| Top cells | about 13,000 (plan; the specification gives the measured size) | release 1.2: 8,498 synthesized, 17,873 placed; release 1.1: 8,521 synthesized, 16,959 placed after the flow's repair stage; besides taps and macros | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Tile utilization | 58% | 58.6% placed, 60.3% routed | tile_place_1, e0d0b6c; tile_route_2, 01e950b |
| Outline | twice as tall as wide; tile at most 6,030 um2, top at most 129,800 um2 | 254.72 x 509.44 um (129,764.6 um2); tile 242.72 x 24.84 um (6,029.2 um2) | top_route_3, b9d4802; tile_route_2, 01e950b |
| Channels between tiles | at most 10 um | 4.01 um | floorplan check, CI at cc5417f |
| SLVT share | at most 32% per level | tile 1.8%; top 0.4% (final databases) | floorplan and scan check, release_1_1, 8d4011f, and release_1_2b, 6c85cc2 |
| Scan chains | 8 per level, within 10% of mean | tile 235 to 236; top 283 to 284 of its own, 4,043 to 4,060 through the tiles (routed) | floorplan check, top_route_3, b9d4802; scan shift simulation, top_route_2, 5b92b64 |
| Kernel, strobe, valid loads | at most 24 | tile 22 (routed); top 18 (routed) | load check, top_route_2, 5b92b64 |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.288%; top 1.67% (VDD) and 1.93% (VSS) with the tiles' current (release 1.1: 1.92% VSS) (sign-off, routed) | tile_route_2, 01e950b; release_1_2b, 6c85cc2 |
| DRC, LVS | clean | 2.0 source: LVS passed, DRC failed (798 corner-spacing markers from the repair stage's extraction before saving, fixed in afcc0c5 and not run again); releases 1.1 and 1.2: both passed at both levels | top_route_9j, 24df120; release_1_1, 8d4011f; release_1_2b, 6c85cc2 |
| Power, workload at TT | (reported) | top 190.4 mW with the tiles (release 1.1: 190.3 mW) | release_1_2b, 6c85cc2 |
| Coverage | 90% lines and branches | top 100% lines (574 of 574) and branches (240 of 240); tile 100% | sign-off coverage, top_route_9j, 24df120 |
| Mutants | 85% of all, 70% in control | top 29 of 30 and 20 of 20; tile 30 of 30 (and 1 proved equivalent) and 20 of 20 | sign-off mutants, top_route_9j, 24df120 |

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the testbench, coverage and mutants at both
levels through `signoff`, the flow through placement with its floorplan
and scan checks, and the early sign-off of both levels. The function checks
run beside the flow, and each part prints its time. In clean clones on a
loaded machine, CI took 1,104 s at commit afcc0c5 and 1,062 s at fad6c35,
within the 20 minutes aimed at: the function checks took 1,056 and 1,018 s,
most of it the mutants, beside the flow's 410 and 393 s, and the floorplan
checks and early sign-off the rest (one after the other, commit 63eeceb took
1,300 s). `build/` may be a link to a
build folder elsewhere.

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
| `make signoff` | both levels to GDS and views with the top's repair stage on extracted wires, `signoff run --record` on each, the own checks and the pin order comparison (hours, outside CI); every part runs even when an earlier one fails |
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
simulation cover those. The testbench and the RTL were written
from the same specification, so where it is ambiguous they may share a
reading.

## Open items

- Release 2.0: a clean clone of one commit, `make signoff` then `make
  handoff`, and a second clean build that repeats it. Neither has been run.
  The top's sign-off misses of runs top_route_9j and 9k are listed in
  `signoff/pending`; the repair stage's fix (commit afcc0c5) went through
  sign-off in run 9k only.
- `align`: one input register whose leaf hangs below a repeater on a long
  clock wire, late by 93.2 ps at SS, so port skew and hold at FF miss. The
  port balance has no other leaf within reach of it.
- Slew: nets that the global route detours are only checked in the repair
  stage when the stage changed them, and a detour that the second route
  keeps gets no repeater.
- Repeatability (runs/repeat_2_0.rst). Every top stage gave the same
  database again on the same input but the placement stage, which once
  gave a database with object numbers in another order (its DEF the same).
  Run top_route_9j's global placement differed from every other run on an
  identical grid database, netlist and views, cause not found. Two clean
  builds have not been compared.
- The tiles' clock pins: balancing them on the global routes left them
  434.9 to 481.2 ps apart on those parasitics in run top_route_9j, against
  the 10 ps aimed at; the column tree that the specification's clock tree
  section describes is off.
- Delay cells: 4,155 at the global route and 4,910 in the final database
  of run top_route_9j, by class in runs/top_route_9.rst. The 16 ps that the
  global route adds at the tiles' pins has not been measured against the
  extracted wires by class.
- Static IR drop at the top: no grid margin was added, and run
  top_route_9k read 1.93% against 2.0%, as release 1.2 did (run 9j's
  figure leaves out the tiles' power).
- Hold through the SS and TT views reads 16.3 to 17.3 ps better than flat
  across the tiles' boundary, because their clock-to-output is the late
  one; the integration notes say which view is safe for which check.
- The SRAMs are the kit's fakeram7 models, with a typical view only and no
  layout. They must be replaced by memories of the same footprint and pins.

## Documents

The specification, the interface specification, the integration notes,
the design review and the release notes are in `doc/`. The Python
reference model is in `model/`, the testbench in `tb/`, and the runs and
their records in `runs/`.
