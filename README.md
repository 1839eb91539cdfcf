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

![Top level routed with functional ECO 1, tile 0 at the north (release run release_1_2b, release 1.2)](runs/release_1_2b.png)

## Status

This repository carries release 2.0's source: functional ECO 1 (the
Vandalia-EDC Interface Specification, sections 5.3, 7, 8 and 9.2) is part
of the RTL, the reference model and the testbench, and `make signoff`
builds both levels from them. Release 2.0 has not been built or signed off
yet, so every figure below is release 1.2's or release 1.1's, with its run.

The latest release is 1.2 (Vandalia-EDC Release Notes 1.2), built by commit
6c85cc2 in the release run release_1_2b (runs/release_1_2b.rst). It was
functional ECO 1 as a scripted change to release 1.1's routed top, with
release 1.1's tile. `signoff run` read **SIGNOFF PASS** for the tile (26
checks) and for the top (29 checks: setup +9.3 ps at SS, hold +2.7 ps at
FF), and `signoff run --release` read SIGNOFF PASS for both. Release 1.2 is
**not signed off** in the specification's terms, because one own check
fails: the flat check's comparison of the tile's timing views with flat
timing. The views are release 1.1's and read hold at FF up to 18.0 ps better
than flat across the tiles' boundary (row `flat_timing` in
`signoff/pending`). Flat timing itself passed (hold +2.2 ps at FF). Release
1.1 (Vandalia-EDC Release Notes 1.1, release run release_1_1, commit
8d4011f) is not signed off either, because its flat timing read hold
-1.6 ps at FF from the top into tile 1.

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
| Top setup at SS, 1.0 ns | slack >= 0 | release 1.2 +9.3 ps (sign-off, routed ECO top); release 1.1 +7.7 ps (after the flow's repair stage) | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Top hold at FF | slack >= 0 | release 1.2 +2.7 ps, release 1.1 +1.1 ps (sign-off, routed, through the released tile views); 32 hold buffers in the flow's repair stage, 1 delay cell in the ECO | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Flat timing, both levels | slack >= 0 | release 1.2: setup +9.3 ps (func SS), hold +2.2 ps at FF (both modes; top to tile +9.3 ps, tile to top +4.2 ps, tile to tile +8.0 ps); release 1.1: hold -1.6 ps top to tile. The model comparison fails the released views (hold 11.3 ps optimistic into the tiles): open | flat timing check, release_1_2b, 6c85cc2; release_1_1, 8d4011f (model comparison and shift sessions by the script of 4bfd610 on its netlists) |
| Global routing of the top | no overflow | 0 (from 18 in top_route_4f), 493,165 um | release_1_1, 8d4011f |
| Port registers at the mean clock arrival | within 50 ps | release 1.2: 38.7 ps at SS, 32.9 at TT, 30.3 at FF; release 1.1: 38.0, 32.3, 29.7; none over (sign-off, routed) | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Clock-pin slew at TT, signal slew | at most 60 ps; at most 320 ps | 44.3 ps; no pin over, worst 309 ps (sign-off, routed) | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Tile cells | about 24,000 | 23,210 synthesized, 24,199 placed | trial synthesis, tile_place_1, e0d0b6c |
| Top cells | about 13,000 (plan; the specification gives the measured size) | release 1.2: 8,498 synthesized, 17,873 placed; release 1.1: 8,521 synthesized, 16,959 placed after the flow's repair stage; besides taps and macros | release_1_2b, 6c85cc2; release_1_1, 8d4011f |
| Tile utilization | 58% | 58.6% placed, 60.3% routed | tile_place_1, e0d0b6c; tile_route_2, 01e950b |
| Outline | twice as tall as wide; tile at most 6,030 um2, top at most 129,800 um2 | 254.72 x 509.44 um (129,764.6 um2); tile 242.72 x 24.84 um (6,029.2 um2) | top_route_3, b9d4802; tile_route_2, 01e950b |
| Channels between tiles | at most 10 um | 4.01 um | floorplan check, CI at cc5417f |
| SLVT share | at most 32% per level | tile 1.8%; top 0.4% (final databases) | floorplan and scan check, release_1_1, 8d4011f, and release_1_2b, 6c85cc2 |
| Scan chains | 8 per level, within 10% of mean | tile 235 to 236; top 283 to 284 of its own, 4,043 to 4,060 through the tiles (routed) | floorplan check, top_route_3, b9d4802; scan shift simulation, top_route_2, 5b92b64 |
| Kernel, strobe, valid loads | at most 24 | tile 22 (routed); top 18 (routed) | load check, top_route_2, 5b92b64 |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.288%; top 1.67% (VDD) and 1.93% (VSS) with the tiles' current (release 1.1: 1.92% VSS) (sign-off, routed) | tile_route_2, 01e950b; release_1_2b, 6c85cc2 |
| DRC, LVS | clean | both levels: sign-off's DRC and LVS passed; its deck ran on 36 of the tile's 75 windows and 266 of the top's 1,326 | release_1_1, 8d4011f, and release_1_2b, 6c85cc2 (both levels) |
| Power, workload at TT | (reported) | top 190.4 mW with the tiles (release 1.1: 190.3 mW) | release_1_2b, 6c85cc2 |
| Coverage | 90% lines and branches | top 99.6% lines, 98.7% branches; tile 100% | sign-off coverage, CI at cc5417f |
| Mutants | 85% of all, 70% in control | top 29 of 30 and 20 of 20; tile 30 of 30 (and 1 proved equivalent) and 20 of 20 | sign-off mutants, CI at cc5417f |

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs
`make ci`: the model's tests, the testbench, coverage and mutants at both
levels through `signoff`, the flow through placement with its floorplan
and scan checks, and the early sign-off of both levels. It took 38 minutes
on commit 525120c, which also ran functional ECO 1's own targets, against
the 20 aimed at, and has not been timed since. `build/` may be a link to a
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
| `make LEVEL.early` | early sign-off on the placed or synthesized design |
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

- Release 2.0 is built and signed off by a clean run of `make signoff`
  and `make handoff`, which has not been made.
- Flat timing (`signoff/pending`). Release 2.0's views of both levels
  carry boundary tables (the derates, clock-pin and input slew, the early
  clock-to-output at FF, setup guards), which passed the model
  comparison on release 1.1's netlists and read that layout's hold into
  the tiles -1.9 ps. Run top_route_8b, built with them and two other
  steps, failed the top's sign-off (runs/release_1_1.rst).
- Repeatability. The top's global placement runs at one thread, which
  repeated byte for byte in two runs in scratch clones, where 8 threads
  gave four placements. The top's
  repair stage on extracted wires (`flow/eco.tcl`) reroutes the whole top
  and saves it untimed, and in the clean run release_1_2 it turned a small
  placement difference into setup -307 ps (runs/release_1_2.rst).
- In release 1.1 the tiles' clock pins arrive 48.1 ps apart at SS, and the
  top carries 2,495 hold delay cells from the tree against the few hundred
  aimed at.
- Static IR drop at the top is 1.93% (VSS) against 2.0%.
- Hold through the SS and TT views of the boundary tables reads 16.9 to
  19.0 ps better than flat on the tiles' boundary, because their
  clock-to-output is the late one.
- The SRAMs are the kit's fakeram7 models, with a typical view only and no
  layout. They must be replaced by memories of the same footprint and pins.

## Documents

The specification, the interface specification, the integration notes,
the design review and the release notes are in `doc/`. The Python
reference model is in `model/`, the testbench in `tb/`, and the runs and
their records in `runs/`.
