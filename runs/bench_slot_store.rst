..
   ============================================================================
   bench_slot_store.rst    Slot edge, store write and review checks
   ============================================================================

#########################################################
Testbench Parts edge and store_write, and Review Checks
#########################################################

1. Cause
========

The Vandalia-EDC Interface Specification gave no cycle in which a
``SWAP_CTRL`` write meets the pending slot, and the testbench ran only the
write that ends in E+4 of a released swap while a commit waits for the
slot. No run sent a packet kernel write against a commit's store write.
Four checks of review cases C2 and C3 had not been seen failing on a bad
input: the rule that a report let through at one gap is let through at
every longer gap, the two preconditions of the reset case (``STATUS`` off
its reset values before each reset, and the window before the resets
numbered 0), and its check of the stale report's taps.

The specification now takes the write's apply cycle, w+2, as the RTL and
the testbench model do (sections 5.3 and 5.4 of the interface
specification). The RTL's arbiter makes a packet kernel write ahead of a
commit's store write in the same cycle. Read cycle by cycle, the packet
unit executes a kernel write at least 6 cycles after the ``TRAIN_CTRL``
write before it. The trainer makes the commit's store write at most 5
cycles after that write, when a swap's profile reads hold its load, or one
cycle later behind a packet kernel read, which then occupies the packet
unit. The two writes therefore never meet from the ports, and the nearest
approach is one cycle.

2. Fix
======

The refusals run has two new parts.

- ``edge``: six rounds with a deferred or immediate commit waiting behind
  a released swap, and a ``SWAP_CTRL`` write ending in E+3, E+4 or E+5.
  The acknowledge, ``STATUS`` (``swap_pending``, ``swap_dropped``,
  ``trainer_busy``), ``ACTIVE`` after each pulse and the order of the
  swaps are checked, and the outputs are compared with the model
  throughout. Writes ending in E+3 and E+5 are dropped, and the one ending
  in E+4 takes the slot ahead of the commit.
- ``store_write``: eight rounds of a load with commit whose last word ends
  9 to 12 cycles after the first swap's pulse, with a kernel write of word
  2p or 2p+1 straight behind it. At offset 10 the load's read is held by
  the second swap's profile reads and the commit's store write is made one
  cycle before the packet write. The packet write must land last, a read
  must return its data, and the commit's swap must take it.

3. Checks on Bad Inputs
=======================

Every check below passed on the RTL and failed on a scratch copy of the
RTL or of the bench altered for it. The alterations are given in the
following table, with the first line printed for the check concerned.

.. list-table:: Checks on bad inputs
   :header-rows: 1

   * - Check
     - Bad input
     - Printed on the bad input
   * - Part ``edge``
     - ``SWAP_CTRL`` request taken by the swap sequencer a cycle late
     - ``register 01 read 00000033, expected 00000113`` (E+3, the write
       took the slot)
   * - Part ``store_write``
     - trainer's commit write requested a cycle late, meeting the packet
       write
     - ``kernel read of word 88 returned 00f9f103_4a120f11, expected
       8a00f5f9_fc001c8f``
   * - C2, a report let through at every longer gap
     - stimulus: the report at 6 idle cycles carries a wrong window number
     - ``report before an arm applied at 3 idle cycles but discarded at 6``
   * - C3, ``STATUS`` before reset
     - ``swap_dropped`` never recorded in the register file
     - ``STATUS 0000000b before reset lacks swap_dropped, a capture or a
       pending swap``
   * - C3, window before reset numbered 0
     - stimulus: one extra capture before the resets
     - ``window before reset numbered 1, not 0``
   * - C3, stale report's taps
     - capture buffer writes suppressed from the third window of the run
       on, so window 0 stays in the buffer
     - ``stale report trained against the window from before reset``

The store's priority swapped (trainer ahead of the packet unit) passed
part ``store_write`` and every other run tried (refusals, training,
collisions, kernels, contention, packets). A copy that printed every cycle
with both requests found two, both commit writes against a packet read in
part ``store``, and no packet write among them, so that order cannot be
seen from the ports.

4. Function Check
=================

The top's function check (``signoff run signoff/vandalia_edc.toml --only
lock,design,bench,coverage,mutants``) gave the following figures.

.. list-table:: Function check of the top
   :header-rows: 1

   * - Item
     - Before (record of functional ECO 1)
     - After
   * - Bench runs
     - 15 of 15
     - 15 of 15
   * - Vectors checked, refusals run
     - 7,831
     - 10,557
   * - Bench runs together
     - 5.6 s
     - 5.4 s
   * - Lines, branches
     - 100%, 240 of 240
     - 100% (574 of 574), 240 of 240
   * - Mutants, all and control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20

The survivor is still the bit of the tile's adder tree. The gate-level
runs were not repeated.
