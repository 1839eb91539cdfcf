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

![Top level routed, tile 0 at the north (run top_route_7b)](runs/top_route_7b.png)

## Status

Both levels are **signed off** by run top_route_7b: `make signoff` in a
clean clone with an empty build folder, brought from commit bfd312e to
6f0ac47 between its stages, whose content-stamped stages then reran only
what those commits change (runs/top_route_7.rst). `signoff run` read
SIGNOFF PASS for the tile (26 checks) and for the top (28 checks), and
wrote their figures to runs/signoff.csv. `make handoff` passed. On the
same build, `signoff run --release` read SIGNOFF PASS for the tile (27
checks) and for the top (29 checks).

One own check fails: flat timing reads hold -1.6 ps at FF from the top
into the tiles (input register `sample_raw[60]` into tile 1), which
sign-off through the tile's timing model reads +10.8 ps; its row is in
`signoff/pending`. Every other own check passed in that run. Its flat
shift sessions stopped on a fault of the check's new port reference and
were run again by hand with the fixed script (commit b6dd630).

Release 1.0 (doc/release_notes.rst) was made before this run, from commit
5ee4a2d, with the top not signed off.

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
  (runs/top_route_6.rst); the 90 um net into SRAM A's channel that read
  275.6 ps of clock-pin slew at 13 pins (run top_route_5d) is gone.
- The top's runs repeat: the placement and tree leave out the mirroring
  pass, which mirrored 4,209 cells in one build and 4,208 in another of the
  same commit. Runs top_route_7a and 7b then wrote the same placement and
  tree (runs/top_route_7.rst).
- Port-register skew at its causes: the ECO's last balance lets a leaf take
  up to 12 more port registers and fill to 28, and the nets that its clock
  edits change are timed on their placement estimates instead of an
  extraction that lacks their new pins. Skew from 68.7 ps at SS, 4
  registers over (release run) to 38.0 ps, none over (run top_route_7b).
- Hold at its causes: registers below a clock net that the ECO's clock
  edits changed are repaired with 12 ps more, and the ECO's slew repair
  stays 30% inside the limit. Hold from -4.4 ps (release run) to +1.1 ps at
  FF, slew from 2 pins over (run 7a) to none.
- Clock-pin slew: a register clock pin over 55 ps at SS on the extracted
  wires gets a relay in the ECO over its net's far sinks (four kernel
  staging registers 28 to 55 um from their gated leaf's driver, 60.8 ps at
  TT in run 7a); 44.3 ps at TT in run 7b.
- Flat timing explained: its port budgets now count from the top registers'
  mean clock arrival, as the top's sign-off does; read flat, the tiles'
  registers had moved the reference 57 ps later at SS, which was the
  -17.2 ps of the release run. Flat setup now equals sign-off's (+7.7 ps,
  same path), and tile-to-tile hold went from -2.0 to +8.0 ps with 16 ps
  more hold repair into the tiles' pins.

Open:

- Flat timing: hold -1.6 ps at FF from the top into the tiles (both modes).
  The tile's timing model reads hold across its boundary 12 to 20 ps better
  than the flat netlist: its one clock-to-output table is the late one, and
  its scalar hold checks carry none of the 5% derates inside the tile. The
  ECO repairs hold into the tiles' pins with 16 ps more, but its full
  reroute took about 15 ps back on that path. With 24 ps (run top_route_7c,
  not taken) flat hold across the boundary passed (+17.3 ps into the tiles,
  +15.5 ps between them), but hold buffers on the wrap links into tile 0
  and on the kernel bus into tiles 0 and 1 broke the slew limit at 25 pins
  (0.494 ns) and a scan path inside the top missed hold by 1.0 ps at
  sign-off. Attempts on this row: the model's input slew (run
  top_route_3), 8 ps more hold repair into the tiles (runs 6c to the release
  run), 16 ps with the flat check's port reference (run 7b), 24 ps (run
  7c).
- In shift mode the flat sessions leave the 104 registers behind the clock
  gates that the mode holds untimed (OpenSTA passes no edge through a gate
  whose test enable is held high); sign-off times them.
- Hold buffers: 2,495 at the tree and 32 in the ECO (run top_route_7b),
  against the few hundred aimed at; the release run's tree took 1,076.
- Static IR drop at the top is 1.92% (VSS) against 2.0%, at repeaters in
  the channel between tiles 4 and 5 (run top_route_7b).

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
| Tile setup at SS, 1.0 ns | slack >= 0 | +8.6 ps (sign-off, routed) | tile_route_2, 01e950b; the same in top_route_7b, 6f0ac47 |
| Tile hold at FF | slack >= 0 | +5.1 ps (sign-off, routed) | tile_route_2, 01e950b; the same in top_route_7b, 6f0ac47 |
| Top setup at SS, 1.0 ns | slack >= 0 | +7.7 ps (sign-off, routed, after the ECO stage) | top_route_7b, 6f0ac47 |
| Top hold at FF | slack >= 0 | +1.1 ps (sign-off, routed), 32 ECO hold buffers | top_route_7b, 6f0ac47 |
| Flat timing, both levels | slack >= 0 | setup +7.7 ps (func SS); hold -1.6 ps top to tile at FF (both modes), +4.2 ps tile to top, +8.0 ps tile to tile: open | flat timing check, top_route_7b, 6f0ac47 (shift sessions by the script of b6dd630) |
| Global routing of the top | no overflow | 0 (from 18 in top_route_4f), 493,165 um | top_route_7b, 6f0ac47 |
| Port registers at the mean clock arrival | within 50 ps | 38.0 ps at SS, 32.3 at TT, 29.7 at FF, none over (sign-off, routed) | top_route_7b, 6f0ac47 |
| Clock-pin slew at TT, signal slew | at most 60 ps; at most 320 ps | 44.3 ps; no pin over, worst 308 ps (sign-off, routed) | top_route_7b, 6f0ac47 |
| Tile cells | about 24,000 | 23,210 synthesized, 24,199 placed | trial synthesis, tile_place_1, e0d0b6c |
| Top cells | about 13,000 (plan; the specification gives the measured size) | 8,521 synthesized, 16,959 placed after the ECO stage besides taps and macros | top_route_7b, 6f0ac47 |
| Tile utilization | 58% | 58.6% placed, 60.3% routed | tile_place_1, e0d0b6c; tile_route_2, 01e950b |
| Outline | twice as tall as wide; tile at most 6,030 um2, top at most 129,800 um2 | 254.72 x 509.44 um (129,764.6 um2); tile 242.72 x 24.84 um (6,029.2 um2) | top_route_3, b9d4802; tile_route_2, 01e950b |
| Channels between tiles | at most 10 um | 4.01 um | floorplan check, CI at cc5417f |
| SLVT share | at most 32% per level | tile 1.8%; top 0.4% (final databases) | floorplan and scan check, top_route_7b, 6f0ac47 |
| Scan chains | 8 per level, within 10% of mean | tile 235 to 236; top 283 to 284 of its own, 4,043 to 4,060 through the tiles (routed) | floorplan check, top_route_3, b9d4802; scan shift simulation, top_route_2, 5b92b64 |
| Kernel, strobe, valid loads | at most 24 | tile 22 (routed); top 18 (routed) | load check, top_route_2, 5b92b64 |
| Static IR drop | 0.5% tile, 2.0% top | tile 0.288%; top 1.67% (VDD) and 1.92% (VSS) with the tiles' current (sign-off, routed) | tile_route_2, 01e950b; top_route_7b, 6f0ac47 |
| DRC, LVS | clean | both levels: sign-off's DRC and LVS passed; its deck ran on 36 of the tile's 75 windows and 266 of the top's 1,326 | top_route_7b, 6f0ac47 (both levels) |
| Power, workload at TT | (reported) | top 190.3 mW with the tiles | top_route_7b, 6f0ac47 |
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
