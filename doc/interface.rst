..
   ============================================================================
   interface.rst    Ports, formats, registers and packet protocol
   ============================================================================

##########################################
Vandalia-EDC Interface Specification
##########################################

This document gives everything that is seen at the ports of Vandalia-EDC
(``vandalia_edc``) and of its tile (``edc_tile``): the signals, the number
formats, the cycle timing of the datapath, kernel swaps, capture and reset, the
packet protocol and the register map. It is written so that a testbench can be
built from it alone. Cycle numbers refer to rising edges of ``clk``. A signal is
said to be "high in cycle c" when it is sampled high at the rising edge that
ends cycle c. A register loaded at that edge holds its new value in cycle c+1.
It describes the present source. Where release 1.1 behaved differently, the
section concerned says so.

1. Parameters
=============

The FIR tap count is a parameter of both levels. Its value is fixed by the
trial synthesis and is recorded in the specification.

.. list-table:: Parameters
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``TAPS``
     - 7 (3 to 7, odd accepted)
     - FIR taps T
   * - H
     - (T-1)/2
     - FIR half-width
   * - L
     - 13
     - Latency in cycles from ``smp_`` port to ``dac_`` port

2. Top-Level Ports
==================

The block has one clock, ``clk``, and every port but ``rst_n`` is synchronous
to its rising edge. The ports are listed in the following table.

.. list-table:: Ports of ``vandalia_edc``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - north
     - Asynchronous reset, active low, synchronized inside
   * - ``smp_valid``
     - in
     - 1
     - west
     - Sample vector valid. No backpressure
   * - ``smp_data``
     - in
     - 512
     - west
     - 64 unsigned 8-bit intensities, phase p in bits 8p+7 to 8p
   * - ``dac_valid``
     - out
     - 1
     - east
     - DAC vector valid
   * - ``dac_data``
     - out
     - 512
     - east
     - 64 offset-binary DAC codes, phase p in bits 8p+7 to 8p
   * - ``dac_align``
     - in
     - 1
     - east
     - DAC alignment strobe, one-cycle pulse
   * - ``pkt_in_valid``, ``pkt_in_ready``
     - in, out
     - 1, 1
     - north
     - Inbound stream handshake
   * - ``pkt_in_data``
     - in
     - 32
     - north
     - Inbound word
   * - ``pkt_in_first``, ``pkt_in_last``
     - in
     - 1, 1
     - north
     - First and last word of an inbound packet
   * - ``pkt_out_valid``, ``pkt_out_ready``
     - out, in
     - 1, 1
     - north
     - Outbound stream handshake
   * - ``pkt_out_data``
     - out
     - 32
     - north
     - Outbound word
   * - ``pkt_out_first``, ``pkt_out_last``
     - out
     - 1, 1
     - north
     - First and last word of an outbound packet
   * - ``scan_en``
     - in
     - 1
     - north
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - north
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south
     - Scan chain outputs

A transfer on a stream takes place in each cycle in which both ``valid`` and
``ready`` are high. The sender holds ``data``, ``first`` and ``last`` stable
while ``valid`` is high and ``ready`` is low. Phase 0 is the earliest sample of
a vector.

3. Number Formats and Arithmetic
================================

Every rounding is half-up (add half an LSB, then floor) and every narrowing
saturates. ``sat8(v)`` clamps v to -128..127. Signed values are two's
complement. The computation for phase n of vector t is given below, with f and x
of negative or beyond-63 phases taken from the neighbouring vector.

.. list-table:: Datapath formats
   :header-rows: 1

   * - Quantity
     - Format
     - Definition
   * - Intensity I
     - unsigned 8
     - ``smp_data`` byte, or 0 for a vector that is not accepted
   * - Field f
     - unsigned 7
     - floor(sqrt(64 I)), 0 to 127
   * - FIR taps h[k]
     - signed 8
     - k = 0 to T-1, h[k] weights f[n+k-H]
   * - FIR field x
     - signed 8
     - sat8(floor((sum of h[k] f[n+k-H] + 32) / 64))
   * - Previous field x1
     - signed 8
     - x[n-1]. For phase 0, phase 63 of the previous vector
   * - Volterra coefficients c0 to c5
     - signed 8
     - offset, x, x1, x*x, x*x1, x1*x1
   * - Sum s
     - signed 25
     - 4096 c0 + 64 (c1 x + c2 x1) + c3 x x + c4 x x1 + c5 x1 x1
   * - Corrected field y
     - signed 8
     - sat8(floor((s + 2048) / 4096))
   * - DAC code
     - unsigned 8
     - y + 128 (offset binary)

A tap of 64 and a linear coefficient of 64 are unity. The pass-through kernel
has h[H] = 64, every other tap 0, c1 = 64 and c0, c2 to c5 at 0. It gives a
code of f + 128.

The FIR window wraps across vectors: phases 0 to H-1 take their earliest
samples from phases 64-H to 63 of vector t-1, and phases 64-H to 63 take their
latest samples from phases 0 to H-1 of vector t+1. Every vector takes part in
this, accepted or not.

4. Datapath Timing
==================

4.1 Latency
-----------

A vector at ``smp_data`` in cycle t gives its 64 codes at ``dac_data`` in cycle
t+13, with ``dac_valid`` equal to the ``smp_valid`` of cycle t. This holds for
every vector, through reset and through every kernel swap. The pipeline stages
are given in the specification.

4.2 Vectors That Are Not Accepted
---------------------------------

A vector is accepted when ``smp_valid`` is high and the block is not in reset.
A vector that is not accepted is replaced by zero intensity and filtered like
any other. Its codes appear at the same latency with ``dac_valid`` low, and its
edge phases still carry terms of the accepted vectors beside it. Its codes are
deterministic and are checked like any other, except for the vectors that a
reset invalidates (section 6), whose codes are not specified.

5. Kernels and Swaps
====================

5.1 Kernel Store Layout
-----------------------

The kernel store holds 64 profiles of two 64-bit words. Profile p is at words
2p (FIR taps) and 2p+1 (Volterra coefficients). Bits above those listed are
written as given and ignored by the datapath.

.. list-table:: Kernel words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 2p
     - 8k+7 to 8k
     - Tap h[k], k = 0 to T-1
   * - 2p+1
     - 7:0, 15:8, 23:16
     - c0 (offset), c1 (x), c2 (x1)
   * - 2p+1
     - 31:24, 39:32, 47:40
     - c3 (x*x), c4 (x*x1), c5 (x1*x1)

5.2 Swap Timing
---------------

A swap is requested by a write to ``SWAP_CTRL`` or by a trainer commit. It is
accepted in cycle A, when no other swap is in flight. Its two kernel-store
reads have the highest priority at the arbiter, so its load takes a fixed time.
The cycle-by-cycle order is given in the following table.

.. list-table:: Swap sequence
   :header-rows: 1

   * - Cycle
     - Event
   * - A
     - Word 2p read
   * - A+1
     - Word 2p+1 read
   * - A+3
     - Staging register complete, ``krn_load`` high
   * - A+4
     - Every tile shadow holds the profile
   * - S
     - ``krn_swap`` high at every tile. Immediate: S = A+3. Deferred: S = P+4
   * - E = S+2
     - Every phase uses the new taps
   * - E+5
     - New linear and quadratic coefficients
   * - E+6
     - New offset

Here P is the cycle after the one in which ``dac_align`` is high at the port. A
deferred swap accepted in cycle A uses the first ``dac_align`` pulse with
P >= A, so every lane that accepts the same request before a pulse changes on
that pulse. The first output vector that uses the new kernel is at
``dac_data`` in cycle E+8, and every later vector uses it in full. Note that
phase 0 of that first vector takes its x1 from phase 63 of the vector before,
which was filtered with the old taps. For a
deferred swap this is 15 cycles after the ``dac_align`` pulse at the port.

A write to ``SWAP_CTRL`` whose last packet word is transferred in cycle w is
accepted in cycle A = w+3 when no swap is in flight or pending. An immediate
swap requested so reaches ``dac_data`` in cycle w+16.

5.3 One Swap in Flight
----------------------

A swap is in flight from cycle A to cycle E+5. One further request can be
pending. A pending request is accepted in cycle E+6 of the swap before it. A
write to ``SWAP_CTRL`` while a request is already pending is dropped and sets
``STATUS.swap_dropped``. A trainer commit that finds the pending slot full
waits until it is free. When a packet request and a trainer commit reach an
empty slot in one cycle, the packet request takes it and the commit waits.

A ``SWAP_CTRL`` write meets the pending slot in the cycle in which it is
applied, w+2 for a write whose last word is transferred in cycle w (section
9.3). The pending request leaves the slot in cycle E+6 of the swap in flight,
when it is accepted, and a commit that waits for the slot reaches it in the
same cycle. The outcome of a write near that cycle is given in the following
table.

.. list-table:: SWAP_CTRL write at the freed slot, commit waiting
   :header-rows: 1

   * - Last word
     - Applied
     - Slot in that cycle
     - Outcome
   * - E+3
     - E+5
     - Pending request
     - Dropped, ``STATUS.swap_dropped`` set. The commit takes the slot in E+6
   * - E+4
     - E+6
     - Empty
     - The write takes the slot. The commit waits until it frees again
   * - E+5
     - E+7
     - The commit
     - Dropped, ``STATUS.swap_dropped`` set

With no commit waiting, a write applied in E+6 or later finds the slot empty.

A write to ``TRAIN_CTRL`` with ``commit`` set is refused when, in a cycle in
which the packet unit executes it, the pending slot is full
(``STATUS.swap_pending``) and the swap in flight is deferred and has not yet had
its pulse. Both can hold only from cycle A+1 to cycle P of the swap in flight.
A refused write changes nothing. The trainer neither loads nor commits, and the
acknowledge carries status 3. The refusal does not wait for the trainer to be
idle. Any other write to ``TRAIN_CTRL`` waits for an idle trainer and is then
handled as in section 8.
A commit that finds the slot empty is taken, because deferred swaps are the
normal mode of the lanes. In release 1.1 no commit was refused. A commit behind
a waiting deferred swap waited in the trainer for the pulse, and the host was
required not to issue one.

One known case still waits for a pulse. A ``SWAP_CTRL`` write sent after a
commit's acknowledge can fill the empty slot before the trainer's commit
reaches it, because the packet request wins. That commit then waits in the
trainer until the slot is free, as in release 1.1. A later ``TRAIN_CTRL`` write
without ``commit``, or an error report, that meets the trainer waiting so also
waits, and holds the packet unit until the slot is free, which is after the
deferred swap's pulse.

5.4 Kernel Store Arbitration
----------------------------

The kernel store is a single-port SRAM with three requesters, in fixed
priority: the swap reader, the packet unit, the trainer. The swap reader's two
reads are in consecutive cycles and no other access comes between them. A
packet write to a profile that a swap is reading therefore lands either wholly
before the swap's first read or after its second. A profile that is changed by
two packet writes (one a word) while a swap of it is accepted can be swapped in
with one old and one new word. The host avoids this by waiting for the second
write's acknowledge before requesting the swap. A read of a word returns the
last value written to it before the read.

When the store write of a ``TRAIN_CTRL`` commit and a packet kernel write
request the store in one cycle, the packet write is made in that cycle and the
commit's write in the next cycle that no swap read takes, so a word written by
both holds the trainer's taps. This cannot be brought about from the ports.
The commit's store write is made before any packet kernel write that executes
after the ``TRAIN_CTRL`` write, even when a swap's profile reads hold the
trainer. Such a kernel write therefore lands last. Written to word 2p of the
committed profile, it replaces the trainer's taps in the store. The commit's
swap reads the packet's word if it is accepted after that write lands, and the
trainer's word if it is accepted before. With no swap in flight it is accepted
before, because the swap reads word 2p two cycles after the commit's store
write and the packet write lands at least five cycles after it. A load reads
word 2p before any packet kernel write that executes after the ``TRAIN_CTRL``
write.

6. Reset
========

``rst_n`` is synchronized by two registers and spread by a register tree of
equal depth to every tile and to the top's own control logic. Every control
register takes its reset value five cycles after ``rst_n`` falls at the port,
and leaves it five cycles after ``rst_n`` rises. If ``rst_n`` is low in cycles
f to r-1, control registers hold their reset values in cycles f+6 to r+5.

In reset:

- ``pkt_in_ready``, ``pkt_out_valid`` and ``dac_valid`` are low.
- Vectors at the ``smp_`` port in cycles f+5 to r+4 are not accepted.
- Every vector in flight is invalidated: vectors at the port in cycles f-7 to
  f+4 leave with ``dac_valid`` low. The datapath itself is not reset and keeps
  its latency.
- Every tile shadow and active kernel register is loaded with the pass-through
  kernel, a swap in flight or pending is cancelled, and ``ACTIVE`` takes its
  reset value (section 10).
- The packet unit drops a packet in progress in either direction. After reset
  it discards inbound words until one with ``pkt_in_first`` high, which it
  takes as a header. The host's receiver drops a partial outbound packet when a
  word with ``pkt_out_first`` arrives.
- A capture armed or running is cancelled, the window is marked invalid, and
  the trainer's taps are loaded with the pass-through taps.
- ``CAPTURE_CTRL.next_id`` and ``window_id``, both fields of
  ``REPORT_COUNT``, ``PKT_ERRORS`` and ``STATUS.swap_dropped`` return to 0,
  and ``TRAIN_STEP`` to 1.
- The kernel store and capture buffer keep their contents.

Because capture numbers start again at 0, an error report for a window
captured before a reset can match a later window with the same number. The
host must drop reports for windows captured before a reset.

``pkt_in_ready`` is high in cycle r+6, so a packet can begin in the first cycle
after reset ends.

7. Capture Buffer
=================

A capture writes 64 consecutive input vectors (4,096 samples, accepted or not,
as taken by the input register, so a vector that is not accepted is stored as
zero) into the buffer. Vector v of the window is buffer word v, and sample i of
the window is phase i mod 64 of vector i div 64.

A capture is armed by a write to ``CAPTURE_CTRL``. With ``immediate`` clear it
starts with the vector at the ``smp_`` port in cycle c+1, where c is the first
cycle at or after w+2 in which ``dac_align`` is high, and w the cycle of the
write's last word. With ``immediate`` set it starts with the vector at the port
in cycle w+4.

Each capture has a 4-bit number, taken from ``CAPTURE_CTRL.next_id`` when it is
armed. ``next_id`` then advances by one, modulo 16. Arming clears
``window_valid``. When the capture ends, ``window_id`` takes the capture's
number and ``window_valid`` is set. A write to ``CAPTURE_CTRL`` with ``arm``
clear cancels an armed or running capture and leaves ``window_valid`` clear.
With no capture armed or running, a write with ``arm`` clear changes nothing.
A write with ``arm`` set cancels an armed or running capture and arms a new
one.

A capture is armed (``STATUS.capture_armed``) from cycle w+3 to the cycle in
which the first vector of its window is at the ``smp_`` port, and running
(``STATUS.capture_running``) from the cycle after that to cycle v+2, where v is
the cycle in which its last vector is at the port. It ends in cycle v+3, in
which ``capture_running`` is clear and ``window_valid`` and ``window_id`` hold
their new values. A write to ``CAPTURE_CTRL`` applied in cycle c changes these
bits from cycle c+1, so a buffer read in cycle c still sees the capture as it
was.

The buffer's SRAMs are single port. While a capture is running, a buffer read
by packet or by the trainer waits until it ends, and then returns the new
window's data. When the packet unit and the trainer read the buffer in one
cycle, the packet unit reads first. A capture that is armed and has not started
waits for a ``dac_align`` pulse that may never come, so no read waits for it:

- A capture read that the packet unit executes in a cycle in which a capture is
  armed completes at once with status 2 (capture pending) and a data word of 0.
  An address out of range is checked first and gives status 1.
- An error report whose buffer read meets an armed capture is discarded
  (section 8).

In release 1.1 both waited while a capture was armed, and the host was required
not to send a capture read or an error report while a capture waited for a
pulse that would not come.

8. LMS Trainer
==============

The trainer holds T taps of its own, g[0] to g[T-1], signed 8 bits. A write to
``TRAIN_CTRL`` with ``load`` set copies word 2p of profile p into them. An
error report names a sample index i of the window (0 to 4095), an error sign
and a capture number. A report is applied only when ``window_valid`` is set and
its number equals ``window_id``. Otherwise it is discarded and
``REPORT_COUNT.discarded`` advances. An applied report advances
``REPORT_COUNT.applied`` and moves each tap whose regressor lies in the window:

- The regressor of tap k is the field sample f at window index j = i+k-H. Taps
  with j < 0 or j > 4095 are left as they are.
- sign(r) is +1 when f >= 64 (the field against mid-scale, which is I >= 64)
  and -1 otherwise.
- sign(e) is +1 for an error sign bit of 1 (output too high) and -1 for 0.
- g[k] = sat8(g[k] - mu sign(e) sign(r)), with mu = ``TRAIN_STEP.step``.

Reports are applied one at a time in arrival order. A report that arrives while
the trainer is busy waits in the packet unit, which then holds
``pkt_in_ready`` low. Otherwise the trainer takes the report in the cycle in
which the packet unit executes it, and the packet unit is free for the next
request. The trainer reads the buffer from the next cycle on, and the outcome
is decided in the cycle of that read:

- When a capture is armed and has not started, the report is discarded at once
  and ``REPORT_COUNT.discarded`` advances.
- When a capture is running, the report waits until the capture ends and is
  then checked against the new window, so a report for an older window is
  discarded.
- Otherwise the report is checked against the current window.

A report that the trainer took while a capture was running, and that then meets
a new capture armed by a ``CAPTURE_CTRL`` write, is therefore discarded and
counted. In release 1.1 a report waited while a capture was armed as well.

A write to ``TRAIN_CTRL`` with ``commit`` set writes g[0] to g[T-1] to word 2p
(bits above 8T written 0), then requests a swap of profile p, deferred unless
``immediate`` is set. Word 2p+1 is left as it is. With ``load`` and
``commit`` both set, the load is made first. A write to ``TRAIN_CTRL`` waits in
the packet unit until the trainer is idle, so a commit issued while the trainer
is applying a report waits for it to finish. A commit behind a deferred swap
that waits for its pulse is refused instead (section 5.3).

``STATUS.trainer_busy`` is set while the trainer holds a report, a load or a
commit. For a job that the trainer takes in cycle X, it is set in the cycles
given in the following table, where C is the cycle in which a running capture
ends.

.. list-table:: Trainer busy
   :header-rows: 1

   * - Job
     - ``trainer_busy`` set
   * - Report, applied
     - X+1 to X+3
   * - Report, discarded
     - X+1
   * - Report that meets a running capture
     - X+1 to a cycle from C to C+3
   * - Load
     - X+1 to X+2
   * - Commit
     - X+1 to X+2
   * - Load and commit
     - X+1 to X+4

The profile reads of a swap can add up to 2 cycles to a load or a commit. A
commit that waits for the pending slot (section 5.3) holds the trainer until
its swap takes the slot.

9. Packet Protocol
==================

9.1 Inbound Packets
-------------------

Every packet starts with a header word, marked by ``pkt_in_first``, and ends
with the word marked by ``pkt_in_last``. The header's bits 31:28 give the
opcode and bits 27:24 a tag that is returned in the response.

.. list-table:: Inbound packets
   :header-rows: 1

   * - Opcode
     - Name
     - Header bits 15:0
     - Payload words
     - Response
   * - 0x1
     - Register write
     - register address
     - 1: data
     - acknowledge
   * - 0x2
     - Register read
     - register address
     - 0
     - 1 data word
   * - 0x3
     - Kernel-store write
     - word address 0 to 127
     - 2: bits 31:0, then 63:32
     - acknowledge
   * - 0x4
     - Kernel-store read
     - word address 0 to 127
     - 0
     - 2 data words, bits 31:0 first
   * - 0x5
     - Error report
     - bits 11:0 index, 12 error sign, 19:16 capture number
     - 0
     - none
   * - 0x6
     - Capture read
     - word address 0 to 1023 (samples 4q to 4q+3)
     - 0
     - 1 data word, sample 4q+j in bits 8j+7 to 8j

For an error report, the index and sign use bits 12:0 and the capture number
bits 19:16 of the header, and bits 27:20 and 15:13 are ignored. In every other
request, header bits 23:16 are ignored and are not part of the address. A
packet with an unknown opcode, a length other than the table's, or
``pkt_in_first`` on a word other than the first, is dropped up to its last
word, ``PKT_ERRORS`` advances, and no response is sent. A word with
``pkt_in_first`` high always starts a new packet, so a packet cut short by a
new first word is dropped and counted. ``PKT_ERRORS`` holds the new count from
cycle w+2, where w is the cycle in which the dropped packet's last word, or
the first word that cuts it short, is transferred.

9.2 Outbound Packets
--------------------

A response starts with a header word, with ``pkt_out_first`` high, holding the
request's opcode in bits 31:28, its tag in bits 27:24, a status in bits 23:20
and the request's address in bits 15:0. Bits 19:16 are 0. An acknowledge is
the header alone. Responses leave in the order of their requests. The status
is decided in the cycle in which the request executes and is kept until the
response leaves, even when the state that decided it changes meanwhile. The
status values are given in the following table.

.. list-table:: Response status
   :header-rows: 1

   * - Status
     - Meaning
     - Data words
   * - 0
     - Success
     - As requested
   * - 1
     - Address out of range
     - As requested, each 0
   * - 2
     - Capture pending. A capture read met a capture that is armed and has not
       started (section 7)
     - 1, of 0
   * - 3
     - Commit refused. A ``TRAIN_CTRL`` write with ``commit`` set met a full
       pending slot behind a deferred swap waiting for its pulse (section 5.3)
     - None

Release 1.1 used status 0 and 1 only.

9.3 Backpressure
----------------

The packet unit holds one request and one response. A request executes while
the response before it waits for the outbound stream, and ``pkt_in_ready`` is
low while the request waits for the kernel store, a running capture, the
trainer or the response buffer, which is free from the cycle in which the last
word of its response is first offered. A capture read that meets an armed
capture and a refused commit complete without waiting (sections 5.3 and 7). In
release 1.1 a capture read also waited for an armed capture, and a commit was
never refused. The outbound stream waits for ``pkt_out_ready`` indefinitely.
An inbound request is never dropped for lack of room.

A request executes in the cycle in which its register access is made, its
kernel-store or capture-buffer access is granted, the trainer takes it, or it
completes at once with status 1, 2 or 3. Every request that waits for nothing
executes in cycle w+2, where w is the cycle in which its last word is
transferred, and a register read samples the registers in that cycle.

The first word of the response to a request that executes in cycle X is
offered in the latest of cycles X+3, L+2 and T+1, where L is the cycle in which
the last word of the response before it is first offered and T the cycle in
which that word is transferred. A kernel-store or capture read that reads its
SRAM takes X+4 in place of X+3.

10. Register Map
================

Registers are 32 bits wide, addressed by word. Reads of unused bits return 0.
A read or write of an address outside the map returns status 1 and changes
nothing. A write to a read-only register is acknowledged with status 0 and
changes nothing, and a write ignores unused bits. The registers are listed in
the following table.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - 0x00
     - ``ID``
     - RO
     - 31:8 0x454443, 7:0 T
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0 swap_busy, 1 swap_pending, 2 capture_armed, 3 capture_running,
       4 window_valid, 5 trainer_busy, 8 swap_dropped (W1C)
   * - 0x02
     - ``SWAP_CTRL``
     - WO
     - 5:0 profile, 8 immediate. A write requests a swap. Reads as 0
   * - 0x03
     - ``ACTIVE``
     - RO
     - 5:0 profile in use, 7 pass-through. 0x80 after reset
   * - 0x04
     - ``CAPTURE_CTRL``
     - RW
     - write: 0 arm, 1 immediate. read: 0 armed or running, 11:8 window_id,
       12 window_valid, 19:16 next_id
   * - 0x05
     - ``TRAIN_CTRL``
     - WO
     - 5:0 profile, 8 load, 9 commit, 10 immediate. Reads as 0
   * - 0x06
     - ``TRAIN_STEP``
     - RW
     - 3:0 step mu, 1 after reset
   * - 0x07
     - ``REPORT_COUNT``
     - RO
     - 15:0 applied, 31:16 discarded, both wrap
   * - 0x08
     - ``PKT_ERRORS``
     - RO
     - 15:0 dropped inbound packets, wraps
   * - 0x10 + k
     - ``TRAIN_TAP``
     - RO
     - 7:0 trainer tap g[k], sign-extended, k = 0 to T-1

``ACTIVE`` changes in cycle E. ``STATUS.swap_busy`` is set from A to E+5.

11. Tile Ports
==============

The tile processes phases 4k to 4k+3 as its phases 0 to 3. Its ports are
grouped by side in the following table. Field samples are 7 bits each, the
lowest phase in the lowest bits. Every input goes straight to a register and
every output comes straight from one.

.. list-table:: Ports of ``edc_tile``
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Side
     - Function
   * - ``clk``, ``rst``
     - in
     - 1, 1
     - north
     - Clock, synchronous reset from the top's tree
   * - ``in_valid``, ``in_data``
     - in
     - 1, 32
     - west
     - Input register contents for the tile's four phases
   * - ``out_valid``, ``out_data``
     - out
     - 1, 32
     - east
     - DAC codes of the tile's four phases
   * - ``prev_field``
     - out
     - 7H
     - north
     - Fields of phases 0 to H-1, stage 4, to tile k-1
   * - ``prev_field_early``
     - out
     - 7H
     - north
     - Fields of phases 0 to H-1, stage 3, to tile 15 from tile 0
   * - ``prev_field_in``
     - in
     - 7H
     - north
     - Fields of phases 4-H to 3 of tile k-1
   * - ``prev_x_in``
     - in
     - 8
     - north
     - x of phase 3 of tile k-1
   * - ``krn_data``
     - in
     - 8T+48
     - north
     - Kernel bus: taps in bits 8T-1:0, c0 to c5 above
   * - ``krn_load``, ``krn_swap``
     - in
     - 1, 1
     - north
     - Shadow load, swap strobe
   * - ``next_field``
     - out
     - 7H
     - south
     - Fields of phases 4-H to 3, stage 4, to tile k+1
   * - ``next_x``
     - out
     - 8
     - south
     - x of phase 3, stage 8, to tile k+1
   * - ``next_field_in``
     - in
     - 7H
     - south
     - Fields of phases 0 to H-1 of tile k+1
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - north, north, south
     - Scan, stitched after synthesis

``in_valid`` only marks ``out_valid``. ``in_data`` is filtered as given.

Tile k's ``prev_field_in`` and ``prev_x_in`` come from tile k-1's ``next_field``
and ``next_x``, and its ``next_field_in`` from tile k+1's ``prev_field``. Tile
0 takes tile 15's ``next_field`` and ``next_x`` through one top register each.
Tile 15 takes tile 0's ``prev_field_early`` over an unregistered top wire. The
tile copies ``krn_data`` into its shadow in the cycle after ``krn_load`` is
high, and makes the tap copy two cycles after ``krn_swap`` is high.
The shadow ignores ``krn_data`` in every cycle without ``krn_load``, so the
bus may change freely between loads.

If ``rst`` is high in cycles c to d, the tile's control registers hold their
reset values in cycles c+2 to d+2, and the shadow and active registers take
the pass-through kernel. The first ``krn_load`` that the tile takes is the
one in cycle d+2; one in cycle d+1 or earlier is ignored. A load between a
``krn_swap`` and its tap copy is not defined, and the top never makes one.
