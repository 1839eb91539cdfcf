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

Release 1.2 (Vandalia-EDC Release Notes 1.2) is functional ECO 1 on
release 1.1's routed top, with release 1.1's tile. It is built by commit
6c85cc2 in the release run release_1_2b: a clean clone, an empty build
folder, `make signoff ECO_START_FROM=FILE` and `make eco.handoff
ECO_START_FROM=FILE` with release 1.1's archived routed top as `FILE`
(runs/release_1_2b.rst). `signoff run` read **SIGNOFF PASS** for the tile
(26 checks) and for the ECO's top (29 checks: setup +9.3 ps at SS, hold
+2.7 ps at FF), and `signoff run --release` read SIGNOFF PASS for both (27
and 30 checks). The ECO's final database is byte-identical to that of the
development run eco1_repair_8. Every own check on the ECO's database
passed, flat timing included (hold +2.2 ps at FF), but for the flat
check's comparison of the tile's views with flat timing: the views are
release 1.1's and read hold up to 18.0 ps better than flat, so `make
signoff` ends with a failure on it (`signoff/pending`). With that own
check failing, release 1.2, like release 1.1, is **not signed off** in the
specification's terms.

Release 1.1 (Vandalia-EDC Release Notes 1.1) is built by commit 8d4011f in
the release run release_1_1: a clean clone, an empty build folder, `make
signoff` and then `make handoff`, with no commit brought in
(runs/release_1_1.rst). `signoff run` read **SIGNOFF PASS** for the tile
(26 checks) and for the top (28 checks) and wrote their figures to
runs/signoff.csv; `make handoff` passed. On the same build, `signoff run
--release` read SIGNOFF PASS for the tile (27 checks) and for the top (29
checks). The run repeats run top_route_7b in every figure.

Release 1.1 is not signed off in the specification's terms either: its
sign-off passes at both levels, but one own check fails in its release
run. Flat timing reads hold -1.6 ps at FF, in both modes, from the input register
`sample_raw[60]` into tile 1, which sign-off through the tile's timing
views reads +10.8 ps; its row is in `signoff/pending`. Every other own
check passed.

The gap lies in the tile's views, measured on the release run's netlists:
a comparison of the top timed through the views with flat timing, by boundary class, now part
of `make flat_timing`, finds the released views 12.4 ps optimistic for
hold at FF from the top into the tiles, 6.7 ps from the tiles and 18.1 ps
between them (scalar hold checks without the tile's derates, the late
clock-to-output, no clock-pin slew). Views with boundary tables (commit
4bfd610) read the same netlists within 1 ps of flat for hold and passed the
comparison, and read the released layout's hold into the tiles -1.9 ps.
Built with them, with the tiles' clock pins balanced and with delay cells
moved beside the tiles' pins, the candidate run top_route_8b failed the
top's sign-off (slew, capacitance, setup on the reset into tile 3, port
skew, IR drop, one short); those three steps stay in the flow behind
settings that are off (commit 8b27040). With them off, the flow of main
builds what the release run built: its views script wrote the tile's SS
and FF views byte-identical to the release run's; the rest is argued from
the code (each new step is skipped without its setting), not shown by a
run of main.

Functional ECO 1 (the Vandalia-EDC Interface Specification, sections 5.3,
7, 8 and 9.2, from release 1.2 on) lets no packet request wait on a capture
or swap that has not started: a capture read that meets an armed capture
gets status 2, an error report that meets one is discarded and counted, and
a `TRAIN_CTRL` commit behind a full pending slot and a deferred swap still
waiting for its pulse is refused with status 3. The frozen design stays
release 1.1's; the RTL, model and testbench changes are patches in `eco/`,
applied to a copy under `build/eco/src`, and the ECO is a scripted stage on
release 1.1's routed top (`make eco.route`, runs/eco1.rst). On the routed
top of the release run release_1_1, in that run's build folder, run
eco1_repair_8 (commit 75f609c) added 2,130 cells and removed 1,216, moved
no start cell, gave 4 start cells the SLVT flavour of their own cell and
routed 4,701 nets again. Its sign-off (`signoff/vandalia_edc_eco1.toml`,
with a `[frozen]` table) read **SIGNOFF PASS** (31 checks): setup +9.3 ps
at SS, hold +2.7 ps at FF. The release run release_1_2b repeated it byte
for byte. `make eco.handoff` writes the ECO top's hand-off.

The first clean run for release 1.2 (release run release_1_2: a clean
clone of commit 75f609c, an empty build folder, `make signoff`) rebuilt release 1.1's tile with the same views, but not release
1.1's top: the top's global placement differs from its first iteration in
every run of the same inputs (four runs, two of them at release 1.1's
commit 8d4011f, four wire lengths), and the rebuilt top failed sign-off
(setup -307 ps, hold -46.5 ps, clock-pin slew 161.5 ps, port skew 79.6 ps,
IR drop 2.25%), and the ECO on it with it (runs/release_1_2.rst). So `make`
does not rebuild release 1.1's routed top from the committed files, as
release 1.1's record had taken from one repeated run.

A release of the ECO therefore starts from the archived routed top of the
release run release_1_1, as an ECO on a released database does:

    make signoff ECO_START_FROM=/path/to/release_1_1/vandalia_edc/9_final.odb

The ECO's make rules copy it to `build/eco/start/9_final.odb`, the path
that the `[frozen]` table names, only if its SHA-256 is the one that
release 1.1's hand-off manifest and sign-off report give
(`eco/start.sha256`), and only if the rebuilt synthesized top equals
release 1.1's too; the released top is then neither rebuilt nor signed off
again, and the tile and the ECO's top are. Without `ECO_START_FROM`, `make`
rebuilds the top from the committed files, the ECO runs on that, and
`build/eco/start/origin.txt` says that the start is not release 1.1's. The
archived database is not in the repository (no routed database is). Every
later ECO target in such a build takes the same setting (`make eco.handoff
ECO_START_FROM=FILE`), because without it the start would be rebuilt.

Closed since run top_route_7b:

- In shift mode the flat sessions time every register: each clock gate's
  test enable is held at 0 in the session, since OpenSTA passes no clock
  through a gate whose test enable is held at 1 (104 of the top's
  registers and 9,088 of the tiles' had none). On the release run's
  netlists the shift sessions then read the same figures.
- The flat check's comparison of model and flat slack by boundary class
  (setup at SS and hold at FF judged, 1 ps of optimism allowed, 3 ps aimed
  at), seen failing on the released views and passing on the boundary
  tables.
- The causes of the top's delay cells at the tree, by class
  (runs/release_1_1.rst): 1,167 on the input registers, 656 on the DAC
  registers, 255 on the SRAMs' write data, 227 on scan paths.

Open:

- Flat timing, above. The hold that the released views hide has to be
  repaired into the tiles' pins, on the wrap links and kernel bus too,
  within the other limits: runs top_route_7c (24 ps of margin) and
  top_route_8b (boundary tables) both failed the top's sign-off with slew
  misses, and run 8b's misses are not traced yet.
- The tiles' clock pins arrive 231.8 to 279.9 ps at SS (48.1 ps apart, the
  release run's routed latency report); the balance of trials top_cts_8 to
  8d (15 ps apart on placement) is off with run 8b's failure.
- Hold delay cells: 2,495 at the tree and 32 in the ECO, against the few
  hundred aimed at. Asking the input registers to lead the mean by 15 to
  40 ps (trial top_cts_8c) found no earlier leaves for most of them.
- Static IR drop at the top is 1.92% (VSS) against 2.0%.
- Hold through the SS and TT views of the boundary tables reads 16.9 to
  19.0 ps better than flat on the tiles' boundary (their clock-to-output is
  the late one); the released views have the same kind of gap.
- The frozen top flow does not repeat: the top's global placement is not
  deterministic at 8 threads (with one thread, two runs in scratch clones
  gave byte-identical databases). In the clean run release_1_2 the small
  difference became a sign-off failure in the top's repair stage on
  extracted wires (`flow/eco.tcl`), which reroutes the whole top and saves
  it untimed: a delay cell on a kernel bus net that missed the tiles' hold
  target by 0.9 ps sent that net on a 645 um detour, 1.86 ns of slew and
  -307 ps of setup (runs/release_1_2.rst, section 4). So `make` does not
  rebuild release 1.1's routed top, and a release of the ECO takes it from
  the archive (above).
- Functional ECO 1: the flat check's comparison of the tile's views with
  flat timing fails on release 1.1's views (rows `flat_timing` and
  `eco1_flat_timing` in `signoff/pending`). Its mutants leave one bit of
  the tile's adder tree alive (record of functional ECO 1, section 5).
  The bench now runs the commit that still waits when a `SWAP_CTRL` write
  takes the freed pending slot first, with a trainer load or an error
  report held behind it until the next pulse (Vandalia-EDC Interface
  Specification, section 5.3), and commits whose store write meets a
  swap's profile reads or a packet kernel read. With two over-long
  packets in the packets run, coverage reaches every line and all 240
  branches.
  The ECO stage keeps its patch by structure alone: 98 registers that
  Yosys could not prove unchanged have their inputs rebuilt (1,200
  cells), where a smaller patch would reuse logic that ABC only mapped
  anew.

Known weaknesses of the testbench: the tile bench counts toward mutants and
coverage outside a release only, and the proof of the FIR mutant is the
project's own, which sign-off does not read, so sign-off still lists that
mutant as a survivor. Four checks of the review cases have not been seen
failing on a bad input: the rule that a report let through at one gap is let
through at every longer gap, the two preconditions of the reset case, and
its check of the stale report's taps, which failed only on an altered copy
of the bench. The streams hold `pkt_in_ready` low for 3 cycles after each
packet, so a report cannot be followed by an arm fewer than 3 idle cycles
later. The interface specification does not give the cycle in which a
`SWAP_CTRL` write meets the pending slot. The bench takes the cycle in
which the write is applied (w+2), as the RTL does, so the write that
takes the slot ahead of a waiting commit ends in cycle E+4 of the swap in
flight, and only that cycle is run. Sign-off's RTL comparison of the top
passes, but 3,386 of its 4,665 compare points rest on its random runs, 2,224 points never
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

The test command is `.ci/run`, which installs what it needs and runs `make ci`:
the model's tests, the testbench and mutants at both levels through `signoff`,
the flow through placement with its floorplan and scan checks, the early
sign-off of both levels, and functional ECO 1's model tests, bench,
coverage, mutants and early sign-off of its synthesized netlist. It took 38
minutes on commit 525120c, against the 20 aimed at. It needs the `signoff` command (the project's sign-off
tool, installed on the machine), Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

| Command | Result |
|---|---|
| `make ci` | everything CI runs |
| `make edc_tile.place`, `make vandalia_edc.place` | a level through placement, one database per stage in `build/LEVEL/` |
| `make LEVEL.check` | floorplan and scan targets on the placed database; `make LEVEL.floorplan_check CHECK_STAGE=9_final` and `make LEVEL.slvt` read any stage |
| `make LEVEL.early` | early sign-off on the placed or synthesized design |
| `make checks`, `make flat_timing` | the own checks: loads, latency, four-state reset, scan shift, flat timing with its comparison of the tile's views against the netlist (`make flat_timing.model flat_timing.compare MODEL_SUFFIX=.raw.lib` for the raw model) |
| `make signoff` | every level to GDS and views with the top's ECO stage, the sign-off command on each, the own checks and the pin order comparison, then functional ECO 1 with its sign-off and own checks (hours, outside CI) |
| `make signoff ECO_START_FROM=FILE` | a release of functional ECO 1: the tile as above, and the ECO on release 1.1's archived routed top, which must carry the hash in `eco/start.sha256` (hours, outside CI) |
| `make eco.src`, `make eco.model`, `make eco.function` | functional ECO 1: the patched copy, its model tests, and its bench, coverage and mutants through `signoff` |
| `make eco.route`, `make eco.signoff`, `make eco.checks` | the ECO stages on the routed top, the ECO's sign-off and the own checks on its database |
| `make eco.views`, `make eco.handoff` | the ECO top's views (the frozen view script on the ECO's database) and the hand-off folder `build/handoff_eco1/` |
| `make handoff` | the hand-off views of both levels with a manifest, and the routed latency and fanout report, in `build/handoff/` |
| `signoff run signoff/LEVEL.toml` | the full sign-off of a level |

## Documents

The specification, the interface specification, the design review and the
integration notes are in `doc/`. The Python reference model is in `model/`,
the testbench in `tb/`, and the runs in `runs/`.
