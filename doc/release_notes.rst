..
   ============================================================================
   release_notes.rst    Release 1.0 of the block and the tile
   ============================================================================

###############################
Vandalia-EDC Release Notes 1.0
###############################

Release 1.0 delivers the block ``vandalia_edc`` and its tile ``edc_tile``
as built by commit 5ee4a2d in the release run release_1_0: a clean clone of
that commit, an empty build folder, ``make signoff`` and then ``make
handoff``, at the flow's 8 threads. The run is recorded in
runs/top_route_6.rst, and the sign-off figures of both levels in
runs/signoff.csv, which ``signoff run --record`` wrote.

These notes describe release 1.0 as it was made. After it, run
top_route_7b (commit 6f0ac47, runs/top_route_7.rst) signed off both levels,
SIGNOFF PASS for the tile and the top; its figures stand in the README and
in runs/signoff.csv. Of the open items of section 2, port-register skew,
hold and the flow's repeatability are closed there, and flat timing (hold
-1.6 ps at FF from the top into the tiles), the hold-buffer count and the
SRAM models stay open. Release 1.1 followed from commit 8d4011f
(Vandalia-EDC Release Notes 1.1).

1. What Is Signed Off
=====================

The tile is signed off: ``signoff run signoff/edc_tile.toml`` read SIGNOFF
PASS in the release run (26 checks passed, the rest not applicable with
their reasons), and ``signoff run signoff/edc_tile.toml --release`` read
SIGNOFF PASS (27 checks passed).

The block is not signed off. Its sign-off run read SIGNOFF FAIL with 24 checks passed, and
``signoff run signoff/vandalia_edc.toml --release`` read SIGNOFF FAIL (25 checks passed; failed: slack and clocks, which are open, and ir and electrical, whose pending rows had nothing left under them).
The items that stop it are listed in section 2, each with its row in
``signoff/pending``.

What passed at the block: size, structure, equivalence with the RTL, design
rules of the netlist, the testbench and its coverage and mutants, the
gate-level simulation, crossings, placement, macros, grid, routing (no
router violation, no open or short), power (190.2 mW at TT with the tiles),
static IR drop (1.54% VDD, 1.87% VSS against 2.0%), DRC, LVS, corners,
parasitics, the SDC, constraints and exceptions, slew, capacitance and
fanout, and setup (+4.5 ps at SS). The rows for IR drop and electrical in
``signoff/pending`` had nothing left under them, which sign-off counts as
a failure of those checks; they are removed after the run.

2. What Is Open, and Why
========================

- Port-register skew (``signoff/pending``, clocks): 68.7 ps at SS
  against 50 ps, 4 of 1,136 port registers over, the worst the DAC register
  ``dac_data[357]``, late. The ECO stage's last balance on the extracted
  wires found no earlier leaf within reach, and a late leaf is not delayed.
  Run top_route_6f of the same commit passed this check at 47.7 ps. Three
  attempts are recorded: port registers balanced on global-route parasitics
  (runs top_route_5d and 5e), relays on long tree nets (runs 6b and 6c), and
  the balance and leaf delays in the ECO stage (runs 6d to 6f).
- Hold (``signoff/pending``, slack): -4.4 ps at FF on one scan shift path
  into ``pkt_out_data[20]``. The ECO's hold repair comes before its full
  reroute, which takes a few ps back.
- Flat timing (``signoff/pending``, flat_timing, the project's own check):
  setup -17.2 ps at SS on ``pkt_out_ready`` into the packet unit, where
  sign-off through the tile's model reads +4.5 ps (not explained), hold
  -4.4 ps on the path above and -2.0 ps between tiles at FF.
- The top's flow does not repeat exactly: its placement stage wrote
  different databases from identical inputs in three clean builds, so the
  top's figures vary between runs of one commit (port-register skew 47.7
  and 68.7 ps in two runs of commit 5ee4a2d).
- Hold buffers at the top: 1,076 at the tree and 88 in the ECO stage,
  against the few hundred aimed at.
- The SRAMs are the kit's fakeram7 models, with a typical view only and no
  layout; they must be replaced by memories of the same footprint and pins.

3. Views Delivered
==================

``make handoff`` writes, for each level, into ``build/handoff/LEVEL/``:
GDS, LEF abstract, Liberty at SS, TT and FF, the Verilog netlist, the SPEF
of the sign-off run for SS, TT and FF, the SDC of the functional and the
shift mode, the pin order table, and a ``MANIFEST.txt`` that names the
commit, the run folders, the hash of the final database that sign-off
read, and the hash of every file, with the files whose figures rest on the
typical-only SRAM models marked as estimates (the block's Liberty and
SPEF). It also writes ``build/handoff/latency_fanout.rpt``, the routed
latency, load and clock-tree report, of which runs/top_route_6.rst holds an
excerpt. None of these files is committed; they are rebuilt from the
committed files by ``make signoff`` and ``make handoff``. The pin order
tables in ``doc/`` are generated from the final databases by
``scripts/pin_order.tcl``, and ``make pin_order.check`` compares them with
those of a new build (it passed in the release run: both tables matched).

The Vandalia-EDC Integration Notes give what the chip needs: the clock and
the reference of the port budgets, the budgets by edge, reset, the packet
streams, scan, the power grid, the blockages, the SRAM models and the
latency promises, with the release run's figures.

4. Known Weaknesses of the Testbench
====================================

- The tile bench counts toward mutants and coverage outside a release only.
- The proof that the tile-0 FIR carry-save mutant is equivalent on the
  reachable inputs (``tb/tap_product_carry.sby``) is the project's own;
  sign-off does not read it and still lists that mutant as a survivor.
- Four checks of the review cases have not been seen failing on a bad
  input: the rule that a report let through at one gap is let through at
  every longer gap, the two preconditions of the reset case, and its check
  of the stale report's taps, which failed only on an altered copy of the
  bench.
- The streams hold ``pkt_in_ready`` low for 3 cycles after each packet, so
  a report is never followed by an arm fewer than 3 idle cycles later.
- Sign-off's RTL comparison of the top rests 3,386 of its 4,665 compare
  points on random cycles; 2,224 points never changed in those runs, and the
  512 write-data inputs of the capture SRAMs stay unknown there and are not
  compared; only the testbench and the gate-level simulation cover them.
- The testbench and the RTL were written from the same specification, so
  where it is ambiguous they may share a reading.
- The SRAM models have a typical view only; every timing figure through an
  SRAM pin is an estimate.
