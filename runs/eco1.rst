..
   ============================================================================
   eco1.rst    Functional ECO 1 on release 1.1's routed top
   ============================================================================

###################################################################
Functional ECO 1, runs eco1_route_1 to 9 and eco1_repair_1 to 8
###################################################################

1. The Change
=============

Functional ECO 1 removes the host's duty to avoid requests that wait on a
capture or swap that has not started (Vandalia-EDC Interface
Specification, sections 5.3, 7, 8 and 9.2). A capture read that meets an
armed capture is answered with status 2, an error report that meets one
at the trainer's buffer read is discarded and counted, and a
``TRAIN_CTRL`` commit that would find the pending slot full behind a
deferred swap waiting for its pulse is refused with status 3. The change
lies in the top alone: eco/rtl.patch touches the packet unit, the
trainer, the swap sequencer (its wait for the pulse becomes an output),
the register file (the refusal) and the top's wiring.

Every run below starts from the routed top of the release run release_1_1
(commit 8d4011f), in that run's own build folder, and the ECO stage
(``make eco.route``, flow/eco_functional.tcl) leaves it unchanged. The
tile and its views are release 1.1's. Sign-off of the ECO is
``signoff run signoff/vandalia_edc_eco1.toml``.

2. How the Patch Is Made
========================

The patched RTL is synthesized by the frozen synthesis script in a patched
copy (``make eco.synth``): 8,498 cells, 2,269 registers, two more than
release 1.1 (``u_packet_unit.request_refused`` and
``u_packet_unit.response_header[21]``). flow/eco_patch.py then compares
that netlist with release 1.1's:

- Yosys (``equiv_simple -seq 1``) could not prove 98 registers' next
  states unchanged. Their inputs, and the two new registers', are rebuilt.
- Three registers are matched by the logic at their inputs, since
  synthesis named them differently: ``u_swap_ctrl.waiting`` became the
  top net ``swap_waiting``, and two numbered registers of the packet
  unit's response index. The numbered two keep their cells under names
  of their own (``eco1_register_00000_`` and ``_00001_``).
- Each rebuilt input takes the patched netlist's cells, down to nets that
  the routed database holds with the same structure (buffers seen
  through). Macro inputs that random simulation finds equal are kept.
- Logic that the patch leaves without loads is removed, 1,214 cells.

3. Runs
=======

The runs that decided something are listed in the following table. Their
rows are in the runs table as well.

.. list-table:: ECO runs
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - What changed
     - Result
   * - eco1_route_1, 2
     - First patch, 58 cells: nets reused where random simulation found
       them equal. Incremental global route started after the edits.
     - Every new net unrouted (``[WARNING ODB-0232] Net eco1_net_02641_ is
       not routed``). The router only takes up nets changed after its
       start, so it is now started ahead of the edits.
   * - eco1_route_3
     - Router started ahead of the edits.
     - Routed with no violation in 17 minutes. Sign-off: equiv failed, 92
       registers' next states differ from the patched netlist, and the
       bench on the final netlist failed (``register 10 read ffffffa4,
       expected 00000002``). Nets matched by simulation alone can differ
       behind a wide compare, and two numbered registers took each
       other's numbers. Slack, clocks, electrical, routing, DRC and LVS
       passed.
   * - eco1_place_1
     - Only structural matches reused (1,200 cells), numbered registers
       renamed, placed database only (``ECO_STOP=placement``).
     - ``signoff run --only equiv``: PASS, 6 of 6 items.
   * - eco1_route_4, 5
     - The same patch routed.
     - The global router stopped with a segmentation fault at its end
       (``grt::GlobalRouter::updateDirtyRoutes``), first with the renames
       inside the incremental route, then with 1,214 emptied nets
       destroyed inside it. Renames now come first, and emptied nets are
       destroyed after the route.
   * - eco1_route_6
     - The same patch routed.
     - Routed with no violation (26 minutes with the GDS). Sign-off:
       equiv, frozen (1,216 placement and 6 tree changes excepted),
       bench, gate simulation, power, LVS and DRC passed; electrical
       failed (813 pins over the slew limit, worst 1.726 ns at
       ``eco1_07834_/A2``; 4 over capacitance at start drivers that took
       up to 196 new loads) and setup -0.538 ns at SS from
       ``u_capture.packet_select[1]`` into ``packet_kernel_write_data[12]``.
   * - eco1_route_7, 8
     - Repair added: start cells and nets held, repair of slew,
       capacitance and fanout, then setup 40 ps inside the limit, on
       placement estimates.
     - Repair stopped (``RSZ-3006 Failed to insert buffer before loads``),
       first on a start net that fed 196 new loads among held start
       pins, then on a start net that the patch had not touched. Each
       start net now feeds the new cells through one new buffer (880
       buffers), and start nets are held as well.
   * - eco1_route_9
     - Each start net feeds the new cells through one buffer; start cells
       and nets held during repair.
     - Routed with no violation in 37 minutes. Sign-off FAIL on slack
       alone, setup -96.7 ps at SS (25 endpoints, -1.13 ns in all), from
       ``register_address[15]`` into ``packet_kernel_write_data[38]``
       through 12 new cells. Placement estimates had read +11.7 ps. Every
       other check passed (29), and every own check that reads the
       database (section 4).
   * - eco1_repair_1 to 3
     - A second stage on the routed ECO (flow/eco_repair.tcl): setup
       repaired on the extracted wires, new cells only, and the changed
       nets routed again.
     - Stopped three times: the estimates refused edits made after them
       (EST-0104); repair could not buffer a net among held start pins
       (RSZ-3006 on ``u_packet_unit.word_data[25]``), so every net that
       reaches a start cell is held; extraction in the same session
       dropped the router's patches, and detailed routing stopped on
       broken nets it had not touched (``checkConnectivity break, net
       pkt_in_data[10]``). Extraction now runs in a session of its own.
       On the extracted wires repair resized 29 new cells (24 of them to
       SLVT) and read setup +12.95 ps at SS.
   * - eco1_repair_4
     - The ECO as committed, the repair stage on run eco1_route_9's
       routed database.
     - 19 nets routed again, no violation, 15 minutes. Sign-off FAIL on
       slack alone: setup -7.6 ps at SS on one endpoint, from the port
       ``pkt_out_ready`` into ``pkt_out_data[14]`` through start cells only
       (``_09222_`` drives 17.9 fF into ``_09223_``); release 1.1 read
       +7.7 ps. Whether the ECO's reroute lengthened that wire is not
       traced. LVS passed once the GDS was written again from the repaired
       database: its first sign-off read the GDS of run eco1_route_9
       (``make -o`` kept it) and failed LVS on 486 cells.
   * - eco1_repair_5
     - A step added after repair: each combinational start cell on a path
       within 10 ps of setup takes the SLVT flavour of its own cell.
     - No cell swapped: the session read setup +12.95 ps. Its constraints
       had been read on placement estimates, and their port budgets take
       as reference the register nearest the mean clock arrival at that
       moment; on the extracted wires that register lay 20 ps from the one
       sign-off takes. Read after the wires (as sign-off does), the same
       session gives -6.0 ps on the ``pkt_out_ready`` path. Stopped.
   * - eco1_repair_6
     - Constraints read after the extracted wires.
     - 6 start cells swapped, two of them hold delay cells. Stopped:
       delay cells now keep their masters.
   * - eco1_repair_7
     - Delay cells kept; one delay cell ahead of each tile data pin whose
       hold at FF reads under 13 ps through the tile's views (the views'
       measured gap), if setup has 200 ps there.
     - Stopped on its own error: the insertion numbers the name that it
       is given, and the script looked the cell up by that name.
   * - eco1_repair_8
     - The cell found as the pin's new driver (commit 75f609c, the
       release's).
     - 4 start cells swapped (``_09221_``, ``_09223_``, ``_09224_``,
       ``input1``), one delay cell ahead of
       ``g_tile[1].u_tile/in_data[28]`` (hold 9.7 ps through the views,
       28.1 ps after), 21 nets routed again, no violation, 15 minutes.
       Sign-off: **SIGNOFF PASS**, 31 checks, setup +9.3 ps at SS, hold
       +2.7 ps at FF; run again with ``--record`` it read SIGNOFF PASS
       (30 checks, the record check then having nothing to judge) and
       wrote runs/signoff.csv.

4. Runs eco1_route_9 and eco1_repair_8 Against Release 1.1
==========================================================

The sign-off figures of the ECO's databases (``signoff run
signoff/vandalia_edc_eco1.toml``, with ``--record`` on run eco1_repair_8,
whose figures are in runs/signoff.csv) against those of release 1.1's top
(release run release_1_1) are given in the following table.

.. list-table:: Release 1.1, runs eco1_route_9 and eco1_repair_8
   :header-rows: 1

   * - Figure
     - release_1_1
     - eco1_route_9
     - eco1_repair_8
   * - Setup at SS, func
     - +7.7 ps
     - -96.7 ps
     - +9.3 ps
   * - Setup at TT, FF
     - (passed)
     - +108.6 ps, +159.5 ps
     - +111.5 ps, +161.0 ps
   * - Hold at FF
     - +1.1 ps
     - +2.7 ps
     - +2.7 ps
   * - Port-register skew at SS
     - 38.0 ps
     - 38.7 ps
     - 38.7 ps
   * - Clock-pin slew at TT
     - 44.3 ps
     - 44.3 ps
     - 44.3 ps
   * - Static IR drop
     - 1.92%
     - 1.93%
     - 1.93%
   * - Power at TT, workload
     - 190.3 mW
     - 190.4 mW
     - 190.4 mW
   * - Placed cells
     - 16,959
     - 17,872
     - 17,873
   * - Registers
     - 2,267
     - 2,269
     - 2,269
   * - Router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - Verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS (31 checks)

Sign-off's frozen check passed on both with the start database of
release_1_1: ports, pins, pin order and outline unchanged, no start cell
moved (``cells_moved`` 0), 1,216 placement changes (the 1,214 removed
cells and the 2 renamed registers) and 6 clock-tree changes, all listed in
the frozen table (signoff/vandalia_edc_eco1.frozen.toml, written by
scripts/eco_frozen.py from the stage's reports). Run eco1_repair_8's
figures: ``cells_added`` 2,130 (run eco1_route_9's 2,129 and the delay
cell at tile 1), ``cells_removed`` 1,216, ``cells_resized`` 4 (the SLVT
swaps), ``nets_rerouted`` 4,701. Fillers are not counted; the stage
removed 92,290 around the new cells and placed 88,654.

The own checks on run eco1_repair_8's database (``make eco.checks``)
passed: loads, port-to-port latency (13 stages), four-state reset on the
patched RTL, scan shift through all 8 chains (4,316 cycles), the
floorplan and scan targets (chains 283 to 284 of 2,269 flops, every flop a
scan flop, SLVT 0.4%), and flat timing in all four sessions: setup +9.3 ps
at SS and hold +2.2 ps at FF in both modes (top to tile +9.3 ps, tile to
top +4.2 ps, tile to tile +8.0 ps at FF; release_1_1: -1.6 ps top to
tile). The check still exits with a failure, on its comparison of the
tile's views with flat timing: the views, release 1.1's raw models, read
hold at FF 11.3 ps better than flat from the top into the tiles, 6.7 ps
from the tiles and 18.0 ps between them, and setup at SS from the tiles
7.9 ps better (``signoff/pending``, rows ``flat_timing`` and
``eco1_flat_timing``). The scan-flop verdict was seen failing on a copy
of the database with one plain ``DFFHQNx1`` added (``FAIL scan_flops 1
flops without scan``). On run eco1_repair_4's database flat timing had
read setup -7.6 ps at SS and hold -3.0 ps at FF from the top into tile 1,
whose clock pin the ECO's route had made 1.9 ps later (2.2 fF more on
the leaf net ``clkbuf_leaf_3_clk``).

The two added registers were stitched ahead of their nearest scan flops,
``u_packet_unit.response_length[0]`` (0.8 um) and
``u_packet_unit.response_header[28]`` (1.1 um), and clocked from those
flops' leaves (``clknet_leaf_112_clk_regs`` and
``clknet_leaf_118_clk_regs``).

The change's new cells alone (eco1_route_9_patch.png) and the routed area
around them (eco1_route_9_area.png) span x 40 to 211 um and y 453 to
515 um, the packet unit and trainer beside the kernel store's SRAM (centre)
and capture SRAM B (right). Both pictures are ``make eco.image`` on the
run's database, shrunk to 640 pixels wide by scripts/shrink_image.py.

.. image:: eco1_route_9_patch.png

The new cells of run eco1_repair_8 (eco1_repair_8_patch.png, ``make
eco.image`` on its database, shrunk the same way) span down to the west
edge, where the delay cell ahead of tile 1's pin ``in_data[28]`` stands
(lower left); the rest is run eco1_route_9's patch with the repair's few
changes.

.. image:: eco1_repair_8_patch.png

The release run release_1_2b (commit 6c85cc2, release_1_2b.rst) ran the
ECO again from an empty build folder on an archived copy of the same
start, and its final database is byte-identical to run eco1_repair_8's.

5. Function
===========

The ECO's bench, coverage and mutants (``make eco.function``) passed in
CI and in run eco1_route_9's sign-off: 15 of 15 bench items (12 runs, the
new ``+test=refusals`` among them), coverage 99.65% of lines and 98.3% of
branches, mutants 28 of 30 and 20 of 20 in control logic. The survivors
are ``u_trainer.commit_immediate`` inverted (release 1.1's commit logic)
and a bit of the tile's adder tree. Every new part of the refusals run
but ``accept`` failed on release 1.1's RTL (``accept`` tests behaviour
that did not change), and the changed runs collisions, swaps and
training failed there too. The patched model's 52 tests passed
(``make eco.model``), and its test of the capture-read rule failed on the
unpatched model.

After those runs, the refusals run's part ``accept`` took twelve loads
with commit that no swap in flight meets, six deferred and six immediate
(eco/tb.patch), each followed by a kernel read 0 to 5 cycles later, and
reads ``STATUS`` long after each with no pulse given: a deferred one must
still wait for its pulse, an immediate one must have landed. The part
passed on the patched RTL (seed 1), and it failed on a copy of the
synthesized netlist whose commit flag is loaded inverted: the whole run
failed at cycle 923, inside this part (``dac_data phase 0 is ff, expected
fa``), after the earlier parts had passed, and the part alone at cycle
327. With mutant
``u_trainer.commit_immediate`` inverted it still passed: in the mutated
netlist that mutant inverts the flag's hold path, so the flag toggles in
every cycle after the trainer takes the command and is wrong only when
the commit reaches the swap sequencer an odd number of cycles later; why
every commit of the bench reaches it after an even number was not traced
then.

The swap sequencer reads the trainer's flag only in the cycle in which it
takes the commit, into the swap or into the pending slot. A lone commit
reaches it 2 cycles after the trainer took the command, and a load with
commit 4 cycles after, unless the kernel store or a full slot holds it.
A packet request sent behind the commit executes 4 cycles after it at
the earliest, which is after the trainer's last store access, so the
kernel reads of part ``accept`` never delayed a commit. The commits of
the training run that wait for a pulse find the slot empty and enter it
at once, so moving the pulse moved only the slot's acceptance, which uses
the copy of the flag taken into the slot. Every commit of the bench
therefore reached the sequencer 2 or 4 cycles after the trainer took it.

Host traffic that makes the count odd is a commit that finds the slot
full behind a swap that has already had its pulse. It is not refused, and
it waits in the trainer until the slot is free, 13 cycles after the pulse
at the port. The refusals run has a new part, ``slot``, of eight rounds.
Each round requests two deferred swaps by packet and gives a pulse, then
writes a lone commit, deferred and immediate in turn, whose last word is
taken 5 to 8 cycles after the pulse, with a tap read and a kernel read
behind it. The commit must be acknowledged with status 0 and be seen in
the pending slot, and a pulse then releases the second swap. An immediate
commit must land without a further pulse (``STATUS.swap_busy`` clear,
``ACTIVE`` its profile). A deferred one must still wait, with ``ACTIVE``
at the second swap's profile, and land after its own pulse. The outputs
are compared with the model throughout.

The part passed on the patched RTL and, with no mutant selected, on the
mutated netlist. With mutant 10 it failed in its third round, the
deferred commit written one cycle later than in the first, whose swap
landed without a pulse. The rounds with the write 1 and 3 cycles later
are the ones that reach the sequencer an odd number of cycles after the
trainer took the commit::

    run refusals, seed 1, period 1.000 ns
    BENCH FAIL cycle 783: dac_data phase 0 is b0, expected 96 (vector from cycle 770)

The whole refusals run failed at cycle 3392 in the same part. A copy of
the part with immediate commits alone, built for this check only, also
failed on the mutant in its third round, where the commit's swap waited
for a pulse (cycle 755, ``dac_data phase 0 is e6, expected e1``). The
following table gives the function check before and after the part
(``make eco.function``).

.. list-table:: Function check of the ECO
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Bench runs
     - 15 of 15
     - 15 of 15
   * - Mutants, all
     - 28 of 30
     - 29 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - ``u_trainer.commit_immediate`` inverted
     - survived
     - caught (``test=refusals``)
   * - Lines, branches
     - 99.65%, 98.3% (eco1_route_9)
     - 100%, 99.17%

The survivor left is the bit of the tile's adder tree. Two branches
stayed uncovered: the trainer's wait for the kernel store at its commit
write, which no run reached, and the packet unit's count of a fourth
payload word.

Two more parts of the refusals run and two packets of the packets run
cover them, and the known case of the Vandalia-EDC Interface
Specification, section 5.3, in which a commit still waits. Part
``overtake`` has four rounds, with deferred and immediate commits in turn.
Two deferred packet swaps are requested and the first is given a pulse
in cycle p, so its E is p+7 and the second is accepted from the slot in
E+6. A commit whose last word ends in p+4 must be acknowledged with
status 0, and it then waits in the trainer. A ``SWAP_CTRL`` write whose
first word follows that acknowledge ends in E+4, is applied in E+6 and
takes the freed slot ahead of the commit. ``STATUS`` must then show a
swap busy, one pending and the trainer busy, with ``swap_dropped``
clear. A trainer load (two rounds) or an error report (two rounds)
follows, with a read of ``ACTIVE`` behind it. The load must not be
answered, nor the read taken, within 40 cycles or before the slot frees
13 cycles after the next pulse, and ``ACTIVE`` must then read the second
swap's profile. The
packet swap and the commit's swap must land in that order, the immediate
commit without a further pulse and the deferred one after its own.

Part ``store`` has twelve commits, six of them loads with commit, whose
last word ends 6 to 11 cycles after the first swap's pulse, each with a
kernel read of the committed word 3 to 5 idle cycles behind it. Commit
and read must be answered with status 0, both swaps must land in order,
and a later read must return the committed word. A copy of the kernel
store that printed every trainer write held by the arbiter, built for
this check only, counted 6 cycles held by a swap's profile reads and 2
by a packet read, all in this part. The packets run sends a register
write with five payload words and a kernel write with six, which a
payload count that wrapped after three words would take as well formed.
The outputs are compared with the model throughout.

The bench's model had decided the pending slot for a ``SWAP_CTRL`` write
one cycle after the write was applied, so it gave the freed slot to the
commit. It now decides the slot in the cycle in which the write is
applied (w+2), as the RTL does, and a swap that can start is still
accepted in w+3. The specification does not give that cycle. Every
earlier run passed unchanged with the new model.

Each new check failed on a copy of the patched RTL altered for it alone,
and passed on the patched RTL. With the commit ahead of the packet
request at an empty slot, part ``overtake`` failed in its first round,
where the packet swap was dropped. With the trainer leaving its commit
write without the grant, part ``store`` failed on the swap of a commit
whose write had been lost, and part ``overtake`` passed. With the payload
count wrapping, the packets run failed at the register write with five
payload words, which was acknowledged::

    BENCH FAIL cycle 369: register 01 read 00000113, expected 00000013 (mask ffffffdf) in cycles 363 to 368
    BENCH FAIL cycle 2020: dac_data phase 0 is f8, expected d4 (vector from cycle 2007)
    BENCH FAIL cycle 1096: response 11000006 has 1 words, expected 2

The following table gives the function check before and after these
parts (``make eco.function``).

.. list-table:: Function check with parts overtake and store
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Bench runs
     - 15 of 15
     - 15 of 15
   * - Mutants, all
     - 29 of 30
     - 29 of 30
   * - Mutants, control logic
     - 20 of 20
     - 20 of 20
   * - Lines, branches
     - 100%, 238 of 240
     - 100%, 240 of 240
   * - Vectors checked, refusals run
     - 4,555
     - 7,831

The bench's runs took 5.6 s together in the sign-off's simulation. The
survivor is still the bit of the tile's adder tree.

Not tested: a ``SWAP_CTRL`` write one cycle either side of E+4, where it
meets the full slot or the commit already in it, and a commit's store
write that meets a packet kernel write rather than a read.
