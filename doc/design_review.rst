..
   ============================================================================
   design_review.rst    Findings of the plan review and their fixes
   ============================================================================

##############################
Vandalia-EDC Design Review
##############################

1. Findings
===========

The plan was reviewed against the requirements before design work began. Each
finding was worked through the plan as a concrete case and shown to fail as
written, and the plan was corrected for each of them. Findings R1 to R7 come
from the first review, and S1 to S4 from a second reading of the corrected
plan. A later change to the architecture is reviewed in the same way, and its
findings are added to this table. Findings E1 to E5 come from the review of
functional ECO 1, which removes the host's duty to avoid requests that wait on
a capture or swap that has not started (release 1.2). Findings F1 to F5
come from the review of the plan for release 2.0, which builds the top again
from the RTL with functional ECO 1 in it.

The last column names the testbench run or sign-off run that is meant to cover
each case. The status of each run is kept in the README's results table. The
findings are given in the following table.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix adopted
     - Run meant to cover it
   * - R1
     - The offset was copied together with the product coefficients, five
       cycles after the taps. In that cycle stage 11 still holds the last
       vector of the old kernel, and the stage 12 sum adds the new offset to
       its products, so all 64 codes of that vector miss the model by the
       change in offset.
     - high
     - Each active register group is copied when the first vector of the new
       kernel reaches the stage that reads it. The offset is thus copied one
       cycle after the product coefficients.
     - swaps, with profiles that differ only in offset and only in product
       coefficients
   * - R2
     - The wrap from tile 0 to tile 15 passed through a top register, and the
       tile had no port for its stage 3 samples. Tile 15 then received the
       first field samples of the current vector in place of the next one, so
       phases 62 and 63 were wrong in every vector.
     - high
     - The link is an unregistered top wire of about 470 um from tile 0's
       ``prev_field_early`` port, which all tiles have. The tile port budgets
       leave the top a full link budget for it.
     - workload, and the flat timing of both wrap links at SS and FF
   * - R3
     - A second swap could reload the tile shadows before the first swap's
       Volterra copy. The first swap then copied its taps but took the second
       swap's coefficients.
     - medium
     - One swap is in flight at a time. The shadow is not loaded again until
       the offset copy is done, and a further request waits or is dropped as
       the Interface Specification, section 5.3, gives.
     - collisions, with back-to-back requests from packets and from a trainer
       commit, and refusals, part edge, with a ``SWAP_CTRL`` write ending in
       E+3, E+4 and E+5 of the swap in flight while a commit waits for the
       slot
   * - R4
     - A reset between the tap copy and the Volterra copy cleared the delayed
       strobe but left the active registers as they were. The lane then ran on
       one profile's taps and another's coefficients until the next swap.
     - high
     - Reset loads the pass-through kernel into all shadow and active registers
       and cancels a swap in flight. The reset tree has the same register depth
       to all tiles.
     - reset, with ``rst_n`` asserted in the middle of a swap
   * - R5
     - A swap timed by ``dac_align`` began its kernel-store reads at the pulse.
       A trainer or packet access granted first delayed the strobe by a cycle,
       so one lane could change kernel one vector later than another.
     - medium
     - A deferred swap reads, stages and broadcasts its profile when it is
       accepted. The pulse only releases the strobe, after a fixed delay that
       the arbiter cannot lengthen.
     - contention
   * - R6
     - The plan stated that a vector with ``smp_valid`` low gives
       zero-intensity codes. With five taps between two full-intensity vectors,
       its phases 0 to 2, 62 and 63 still carry terms of the valid vectors
       beside it, so a testbench built on that statement fails.
     - medium
     - A vector that is not accepted is replaced by zero intensity at the input
       register and filtered like any other, with ``dac_valid`` low.
     - gaps
   * - R7
     - ``rst_n`` and the scan ports had no constraints. ``scan_out`` is driven
       by a register in tile 15 with no output delay, which is an unconstrained
       endpoint in both modes, and ``rst_n`` reached the synchronizer with no
       bound.
     - medium
     - ``rst_n`` is bounded by set_max_delay with its hold check cut and a
       written reason, and is listed as a reset crossing. The scan ports get
       input and output delays, with a minimum, in both modes.
     - ``signoff run --early`` on both levels in CI, and the crossings check of
       the full run
   * - S1
     - A reset in the middle of a packet makes the packet unit read payload as
       a command. The host still holds its next payload word while
       ``pkt_in_ready`` is low, and after reset the idle parser takes that word
       as a header. Outbound, a response cut before its last word runs into the
       next response.
     - high
     - Both streams mark the first word of a packet (``pkt_in_first``,
       ``pkt_out_first``). After reset the parser discards inbound words until
       a marked word, and the host's receiver drops a partial packet when a new
       first word arrives.
     - reset
   * - S2
     - An error report for capture window A that arrives during or after
       capture B trains the taps against the samples of B, which the receiver
       never judged.
     - medium
     - Captures are numbered and each report carries the number of its window.
       The number is compared with that of the completed window when the buffer
       is read, and a report that does not match is discarded and counted.
     - capture_lms
   * - S3
     - The outcome of an aligned swap was not defined when the pulse arrives
       while its profile is still loading, because the arbiter could delay the
       load past the pulse.
     - medium
     - The swap reader has the highest priority at the kernel store, so its
       load takes a fixed time, and the delay from pulse to strobe is longer
       than that time. A request accepted no later than the cycle after a
       pulse, with no other swap in flight, uses that pulse.
     - contention, and refusals, parts store and store_write, with commit
       writes held by a swap's profile reads and a kernel write sent
       straight behind a commit
   * - S4
     - The load check counted only registers, clock gates and macro pins, so a
       coefficient bit that drives 30 multiplier gates would pass.
     - medium
     - The load report counts every cell input reached through buffers and
       inverters, logic gates included. A register over the limit is
       duplicated.
     - the load check (``make LEVEL.loads``), run on the routed tile (22 loads
       at most) and on the synthesized top (17), not yet on a routed top

The capture change after the RTL freeze (an ungated capture data register,
the capture SRAMs facing a shared channel, a bound on hold repair) was
reviewed in the same way, against the requirements and the changed plan
only. Its findings C1 to C5 are given in the following table. The review
read the plan with one channel shared by both SRAMs. That channel was split
into one for each SRAM after global routing of run top_route_3, and the
split was not reviewed again.

.. list-table:: Review findings on the capture change
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - No.
     - Failing case
     - Severity
     - Fix adopted
     - Run meant to cover it
   * - C1
     - A bound of 5% of the top's cells on hold repair, about 650 buffers,
       lies below what the plan's own hold floors need: the 528 tile inputs
       fed from the west strip must change at least 40 ps after the mean
       clock arrival and arrive at 31 to 43 ps at FF, and the kernel bus must
       change at least 100 ps after it, about 1,500 buffers in all.
     - high
     - The bound is derived by endpoint class from the hold endpoints that
       the tree leaves at FF (1,256 before repair). A bound of 15% stopped
       repair at 3,313 buffers with 85 ps still missing, because many port
       registers sit on leaves that arrive up to 60 ps late. The bound is
       35% until the tree places those registers, which is open.
     - the top's tree stage (its hold repair count), and sign-off's hold at FF
   * - C2
     - A capture armed after an error report has arrived but before the
       trainer reads the buffer was not defined: had the number been checked
       before the read, the report would train on the new window.
     - medium
     - The number is compared in the cycle of the buffer read, and the
       Interface Specification, section 8, says so.
     - the bench's capture_lms run: a report and an immediate arm in either
       order at every gap the streams allow (3 to 6 idle cycles for a report
       first, 0 to 6 for an arm first)
   * - C3
     - The reset values of ``next_id``, ``window_id``, ``REPORT_COUNT``,
       ``PKT_ERRORS`` and ``swap_dropped`` were not given, so a read in the
       first cycle after reset could not be checked, and a report for a
       window captured before a reset could match a new window with the same
       number.
     - medium
     - The Interface Specification, section 6, gives the reset values and
       tells the host to drop reports for windows captured before a reset.
     - the bench's reset run: every readable register read from cycle r+6
       after a reset in mid-traffic, each register first once, then a report
       for a window captured before the reset
   * - C4
     - The macro section still gave the SRAMs a hold-buffer margin on the pin
       edge, against the capture channel's escape zone without cells.
     - low
     - The macro section names the escape zone. The flow keeps the zone free
       during global placement and removes it before legalization, because
       the rows' taps stand in it.
     - the top's floorplan and placement stages
   * - C5
     - The freeze section named its commit as the last that changed the RTL,
       and then listed a later RTL change.
     - low
     - The freeze commit and the later change are named apart.
     - none needed
   * - E1
     - A report that the trainer took during a running capture waits in the
       trainer's buffer read. A ``CAPTURE_CTRL`` write that arms again leaves
       it waiting for a pulse that may never come, and every ``TRAIN_CTRL``
       write behind it holds ``pkt_in_ready`` low.
     - high
     - The test is made at the trainer's buffer read: a report that meets an
       armed capture there is discarded and counted.
     - ECO bench, run refusals, part rearm
   * - E2
     - Refusing every commit while a deferred swap waits would refuse the
       lanes' normal commits. Only the commit that finds the pending slot
       full behind that swap waits for ever.
     - medium
     - Only that commit is refused, before word 2p is written, with status 3.
     - bench, run refusals, parts commit, accept, slot, overtake and edge
   * - E3
     - The ECO's new status register would join the clock tree but not a scan
       chain, so the top would no longer be full scan and no check would say
       so.
     - medium
     - Each added register is a scan flop, stitched into the nearest chain
       and clocked from the nearest leaf. The floorplan and scan check fails
       on any flop that is not a scan flop.
     - the top's scan shift simulation and floorplan and scan check, in
       make signoff
   * - E4
     - CI has no routed start database, so it cannot run the ECO's layout
       checks.
     - medium
     - CI runs the ECO's bench, coverage and mutants and the early sign-off of
       the patched RTL's synthesized netlist. make signoff runs the layout
       checks.
     - CI (make ci-function, make ci-early), make signoff
   * - E5
     - The reference model would stay at release 1.1.
     - low
     - The model is patched first, with one test for each rule.
     - the model's tests (make ci-model)
   * - F1
     - The top's repair stage on extracted wires routes the nets that it
       changed on new guides around the others'. A delay cell on the kernel
       bus sent one net on a 645 um detour, and the stage saved the database
       without timing it (release run release_1_2), so sign-off then had
       nothing better to measure.
     - high
     - The stage reroutes each changed net whose guides run over 2.5 times
       its pins' half perimeter and 100 um, repairs slew, capacitance and
       setup once more before detailed routing in up to three rounds, and
       extracts and times the routed result. A last repair stage then
       repairs what is left on that extraction and routes again only the
       nets that it changes. A miss left after it is listed in
       8_fix.violations, the database is saved for sign-off and flat
       timing, and make signoff fails.
     - run top_route_9j (3 detours found, still detoured after the second
       route); run top_route_10d (the last stage split 7 detoured nets and
       left no slew miss). Run release_1_2's own case was not replayed.
   * - F2
     - Hold repaired after the tree had no final skew to repair against:
       the global route and the repair stage then moved 189 and 137 port
       registers and the tiles' clock pins moved with the routes.
     - high
     - Hold is repaired once on the global routes, after the port
       registers and the tiles' clock pins are balanced there, and the
       stage on extracted wires repairs what is left.
     - run top_route_9j, delay cells at the global route and in the
       repair stage (the record of run top_route_9, section 3)
   * - F3
     - Taking the views' hold margin back to the comparison's figure would
       also remove the margin that covers the repair's estimates (15.2 ps
       lost between estimate and sign-off in run top_route_7b).
     - medium
     - Two settings with two reasons: route_block_hold_ps for the global
       routes' estimate against extracted wires, and the repair stage's
       block_hold_margin_ps for the reroute that follows its repair. The
       views' own error is judged by the flat check's comparison.
     - flat timing's comparison by boundary class on the candidate's
       netlists; estimate against extracted by class not yet measured
   * - F4
     - Static IR drop at the top had 0.07% of margin (1.93% against 2.0%)
       and read 2.25% on a rebuilt top whose only difference was its
       placement.
     - medium
     - Grid margin before the release run, read at the global route.
     - not done: the grid is release 1.1's
   * - F5
     - signoff run --record in the release run rewrites runs/signoff.csv
       inside the clone, so the hand-off manifests read "working tree
       dirty".
     - low
     - The release commit carries runs/signoff.csv from a candidate build
       of the same flow inputs.
     - not done: no release 2.0 run yet

2. Not Raised
=============

No finding was raised against the cell counts, the block outline, the tile
utilization or the pin counts per edge. These figures rest on estimates, so
they are checked again when the trial synthesis replaces them.
