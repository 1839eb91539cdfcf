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

![Top level routed, tile 0 at the north (release run release_1_0)](runs/release_1_0.png)

## Status

The block is **not signed off**; release 1.0 delivers it with its open
items listed (doc/release_notes.rst). The release run (release_1_0, commit
5ee4a2d) was `make signoff` and then `make handoff` in a clean clone with
an empty build folder. The tile signed off there (SIGNOFF PASS, 26 checks).
The top's sign-off read SIGNOFF FAIL with 24 checks passed: the rows for IR drop and electrical had nothing left under them (both passed) and are now removed, slack failed on one hold path of 4.4 ps, and clocks stayed open. `signoff run --release` read SIGNOFF PASS for the tile and SIGNOFF FAIL (25 checks passed; failed: slack and clocks, which are open, and ir and electrical, whose pending rows had nothing left under them) for the top. Open at the top, each with its
row in `signoff/pending`: port-register skew (68.7 ps at SS against 50, 4 registers over), one scan hold path (-4.4 ps at FF), and flat timing.

Closed since run top_route_2:

- The capture data register loads every cycle without a clock gate, so its
  late gated clock (334 ps clock-pin slew, 3,953 hold buffers) is gone. The
  change is listed with its reason in the specification, section 14, and was
  reviewed (design review, findings C1 to C5).
- Every net gets a repeater at least every 150 um, which the routed
  `krn_swap` net to tile 15 lacked (1.46 ns of wire).
- The 460 ps between flat timing and sign-off came from the tile's timing
  model, which ignored input slew. The model is now written at the kit's
  320 ps limit and carries that limit on its inputs (runs/top_route_3.rst).
- The six surviving mutants: five are killed by new tests, one of them on
  a tile bench of its own, and the FIR carry-save mutant is proved
  equivalent with sby (`tb/tap_product_carry.sby`).
- The floorplan and scan check reads final databases, and reports the SLVT
  share of each level.
- Hand-off: `make handoff`, the pin order tables in `doc/` with
  `make pin_order.check`, and the routed latency and fanout report.
- The north band's congestion at its cause: the sample gates stay beside
  their input registers, and each capture SRAM's bits rise in a corridor of
  their own on either side of the kernel bus (runs/top_route_4.rst). Repair
  buffers at placement fell from 3,560 to 1,962.
- Each SRAM clock chain starts with a buffer at its tap.
- Global routing without overflow: the router counts M7 over the tiles at
  about 42% of its tracks, so M7 keeps no reserve (18 overflow to 0, a
  fifth less wire; runs/top_route_5.rst).
- The ECO stage runs on the routed top: setup repair skips buffer removal
  (GRT-0703), and every net is routed again on its guides.
- Long tree nets get a relay buffer among their far sinks at the tree
  (runs/top_route_6.rst). The 90 um net into SRAM A's channel that read
  275.6 ps of clock-pin slew at 13 pins (run top_route_5d) is gone; the
  tree's hold repair fell from 2,349 buffers to 1,385 (runs top_route_6a
  and 6c). Clock-pin slew passed in the release run (52.9 ps against 60 at TT), and so did slew, capacitance and fanout.
- The ECO stage balances the port registers a last time on the extracted
  wires and delays leaves whose port registers all come early: port-register
  skew from 74.8 ps (81 over, run top_route_6a) to 47.7 ps, passed, in run top_route_6f; the release run of the same commit read 68.7 ps (4 over) on a late register, which the ECO cannot delay.
- Hold into the tiles is repaired with 8 ps more at the top: flat hold from
  the top into the tiles and between tiles from -7.2 and -3.4 ps (run
  top_route_5d) to +1.0 and -2.0 ps in the release run (+1.3 and +1.8 ps in run top_route_6f).
- Static IR drop: 1.54% (VDD) and 1.87% (VSS) against 2.0% in the release run, and under 2.0% in runs top_route_6a, 6c and 6f. The peak of run 5d (2.92% at the band's row ends against SRAM B) moves with the placement; the grid is unchanged.

Open:

- Port-register skew 68.7 ps at SS (60.1 at TT, 54.7 at FF), 4 of 1,136
  registers over 50 ps, the worst the DAC register `dac_data[357]` late
  (release run). Run top_route_6f of the same commit passed at 47.7 ps: the
  top's placement and tree do not repeat from run to run with the same
  inputs, and a late leaf cannot be delayed.
- Hold -4.4 ps at FF on one scan path into `pkt_out_data[20]` (release
  run): the ECO's hold repair comes before its full reroute.
- Flat timing: hold -4.4 ps on that path and -2.0 ps between tiles at FF,
  and setup -17.2 ps at SS on `pkt_out_ready` into the packet unit, which
  sign-off through the tile's model reads +4.5 ps; the setup difference is
  not explained.
- The top's flow does not repeat exactly: the placement stage wrote three
  different databases from identical inputs (runs top_route_6a, 6c and the
  release run), so the top's figures vary between runs of one commit.
- Hold buffers: 1,076 at the tree and 88 in the ECO (release run), against
  the few hundred aimed at.

Known weaknesses of the testbench: the tile bench counts toward mutants and
coverage outside a release only, and the proof of the FIR mutant is the
project's own, which sign-off does not read, so sign-off still lists that
mutant as a survivor. Four checks of the review cases have not been seen
failing on a bad input: the rule that a report let through at one gap is let
through at every longer gap, the two preconditions of the reset case, and
its check of the stale report's taps, which failed only on an altered copy
of the bench. The streams hold `pkt_in_ready` low for 3 cycles after each
packet, so a report cannot be followed by an arm fewer than 3 idle cycles
later. Sign-off's RTL comparison of the top passes, but 3,386
of its 4,665 compare points rest on its random runs, 2,224 points never
changed in those runs, and the 512 write-data inputs of the capture SRAMs
stay unknown in the RTL's random cycles and are not compared there; only the
testbench and the gate-level simulation cover them. The testbench and the
RTL were written from the same specification, so where it is ambiguous they
may share a reading.

## Targets and results

The following table holds the specification's targets against what has been
measured, with the run and commit that gave each figure. Runs are recorded
in `runs/`. Figures on the top rest on the fakeram7 typical-only SRAM models
and are estimates.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | 64 samples a cycle | 64 | bench workload, CI at cc5417f |
| Latency, port to port | at most 18 cycles, constant | 13, spread 0 over all runs; 13 stages on every port path of the routed netlists | bench, CI at cc5417f; latency check, top_route_2 at 5b92b64 |
| Tile setup at SS, 1.0 ns | slack >= 0 | +8.6 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_0, 5ee4a2d |
| Tile hold at FF | slack >= 0 | +5.1 ps (sign-off, routed) | tile_route_2, 01e950b; the same in release_1_0, 5ee4a2d |
| Top setup at SS, 1.0 ns | slack >= 0 | +4.5 ps (sign-off, routed, after the ECO stage) | release_1_0, 5ee4a2d |
| Top hold at FF | slack >= 0 | -4.4 ps on one scan path (sign-off, routed), 88 ECO hold buffers: open | release_1_0, 5ee4a2d |
| Flat timing, both levels | slack >= 0 | setup -17.2 ps (func SS, inside the top); hold -4.4 ps (func FF, inside the top), +1.0 ps top to tile, -2.0 ps tile to tile: open | flat timing check, release_1_0, 5ee4a2d |
| Global routing of the top | no overflow | 0 (from 18 in top_route_4f) | release_1_0, 5ee4a2d |
| Port registers at the mean clock arrival | within 50 ps | 68.7 ps at SS, 4 of 1,136 over (sign-off, routed): open; 47.7 ps in top_route_6f of the same commit | release_1_0, 5ee4a2d |
| Clock-pin slew at TT, signal slew | at most 60 ps; at most 320 ps | 52.9 ps; no pin over (sign-off, routed) | release_1_0, 5ee4a2d |
| Tile cells | about 24,000 | 23,210 synthesized, 24,199 placed | trial synthesis, tile_place_1, e0d0b6c |
| Top cells | about 13,000 (plan; the specification gives the measured size) | 8,521 synthesized, 16,103 placed after the ECO stage besides taps and macros | release_1_0, 5ee4a2d |
| Tile utilization | 58% | 58.6% placed, 60.3% routed | tile_place_1, e0d0b6c; tile_route_2, 01e950b |
| Outline | twice as tall as wide; tile at most 6,030 um2, top at most 129,800 um2 | 254.72 x 509.44 um (129,764.6 um2); tile 242.72 x 24.84 um (6,029.2 um2) | top_route_3, b9d4802; tile_route_2, 01e950b |
| Channels between tiles | at most 10 um | 4.01 um | floorplan check, CI at cc5417f |
| SLVT share | at most 32% per level | tile 1.8%; top 0.5% (final databases) | floorplan and scan check, release_1_0, 5ee4a2d |
| Scan chains | 8 per level, within 10% of mean | tile 235 to 236; top 283 to 284 of its own, 4,043 to 4,060 through the tiles (routed) | floorplan check, top_route_3, b9d4802; scan shift simulation, top_route_2, 5b92b64 |
| Kernel, strobe, valid loads | at most 24 | tile 22 (routed); top 18 (routed) | load check, top_route_2, 5b92b64 |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.288%; top 1.54% (VDD) and 1.87% (VSS) with the tiles' current (sign-off, routed) | tile_route_2, 01e950b; release_1_0, 5ee4a2d |
| DRC, LVS | clean | tile: both passed; top: no DRC marker, LVS clean | release_1_0, 5ee4a2d (both levels) |
| Power, workload at TT | (reported) | top 190.2 mW with the tiles | release_1_0, 5ee4a2d |
| Coverage | 90% lines and branches | top 99.6% lines, 98.7% branches; tile 100% | sign-off coverage, CI at cc5417f |
| Mutants | 85% of all, 70% in control | top 29 of 30 and 20 of 20; tile 30 of 30 (and 1 proved equivalent) and 20 of 20 | sign-off mutants, CI at cc5417f |

## Using the repository

The test command is `.ci/run`, which installs what it needs and runs `make ci`:
the model's tests, the testbench and mutants at both levels through `signoff`,
the flow through placement with its floorplan and scan checks, and the early
sign-off of both levels. It needs the `signoff` command (the project's sign-off
tool, installed on the machine), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

| Command | Result |
|---|---|
| `make ci` | everything CI runs |
| `make edc_tile.place`, `make vandalia_edc.place` | a level through placement, one database per stage in `build/LEVEL/` |
| `make LEVEL.check` | floorplan and scan targets on the placed database; `make LEVEL.floorplan_check CHECK_STAGE=9_final` and `make LEVEL.slvt` read any stage |
| `make LEVEL.early` | early sign-off on the placed or synthesized design |
| `make checks`, `make flat_timing` | the own checks: loads, latency, four-state reset, scan shift, flat timing |
| `make signoff` | every level to GDS and views with the top's ECO stage, the sign-off command on each, the own checks and the pin order comparison (hours, outside CI) |
| `make handoff` | the hand-off views of both levels with a manifest, and the routed latency and fanout report, in `build/handoff/` |
| `signoff run signoff/LEVEL.toml` | the full sign-off of a level |

## Documents

The specification, the interface specification, the design review and the
integration notes are in `doc/`. The Python reference model is in `model/`,
the testbench in `tb/`, and the runs in `runs/`.
