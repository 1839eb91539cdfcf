..
   ============================================================================
   bench_report_behind_read.rst    Responses held behind an error report
   ============================================================================

###############################################################
Testbench Part: Responses Held Behind an Error Report
###############################################################

1. Cause and Fix
================

A read response leaves as one header word, marked by ``pkt_out_first``,
followed by its data words, and the host takes each word once (Vandalia-EDC
Interface Specification, sections 2 and 9.2). The packet unit holds a
finished response in its response buffer and takes the next request while
the response waits for ``pkt_out_ready``. An error report is the only
request without a response.

Before commit a6694bf the packet unit returned its response index to the
header whenever a request completed, an error report included, although the
buffer's words and busy flag are loaded only for a request with a response.
A report that completed while a response waited therefore sent that
response again from its header. Commit a6694bf restarts the index only with
a response that enters the buffer. No testbench run had sent an error
report behind a read whose response was held.

The packet unit of a6694bf was read for any other request without a
response that reaches the response buffer. Packets that are dropped never
become requests, and every other request has a response. No other path
was found.

A write's acknowledge is the header alone (Vandalia-EDC Interface
Specification, section 9.2). Restarted from its header, it is still the
same single word, so the defect fixed in a6694bf cannot be seen on an
acknowledge. The write rounds are kept to catch a report that sends a
waiting acknowledge again or changes its word or flags.

2. Test
=======

The packets run ends with 32 rounds. Each round drains the packet traffic,
holds ``pkt_out_ready`` low, and sends a read or a kernel-store write
followed at once by an error report (index 100, error sign 1, the current
window's number). Both are taken while ``pkt_out_ready`` is low. With w the
cycle of the report's last word, ``pkt_out_ready`` stays low until cycle
w+2, w+3, w+4 or w+5 and is then high in every cycle, or in every other
cycle, for 20 cycles. Each request is sent with each start cycle and both
patterns.

Before the rounds, kernel word 5 is written with 0x1122334455667788 and an
immediate capture is made, so that every data word is known. No other
part of the packets run writes kernel word 100 at a fixed address, and no
swap reads it. A kernel-store read of word 100 after the rounds lets the
reference model check the stored word. The words expected for each request
are given in the following table, with t the request's tag.

.. list-table:: Requests and expected responses
   :header-rows: 1

   * - Request
     - Request header
     - Words expected, in order
   * - Kernel-store read of word 5
     - 0x4t000005
     - 0x4t000005 (first), 0x55667788, 0x11223344 (last)
   * - Register read of ``ID``
     - 0x2t000000
     - 0x2t000000 (first), 0x45444307 (last)
   * - Capture read of word 517
     - 0x6t000205
     - 0x6t000205 (first), samples 2068 to 2071 of the window (last)
   * - Kernel-store write of word 100, data 0x0123456789abcdef
     - 0x3t000064, then 0x89abcdef and 0x01234567
     - 0x3t000064 (first and last)

Every word taken by the host is compared with the next expected word, data,
``pkt_out_first`` and ``pkt_out_last`` together, in the cycle in which it is
taken and ahead of the reference model's own checks. A word taken after the
last one fails, and at the end of the 20 cycles the number of words taken
must equal the response's length. The part uses the ports alone and starts
long after reset, so it also runs on the netlists.

3. Results
==========

The bench check (``signoff run signoff/vandalia_edc.toml -j 3 --only
lock,design,bench``) was run on the packet unit from before a6694bf, in a
temporary copy of the tree, and on the packet unit of a6694bf. The check
stops a run at its first failure. It printed the following on the old
packet unit.

.. code-block:: text

   FAIL  bench        14 of 15 items passed, 224 s
           fail run/test=packets: BENCH FAIL cycle 1400: kernel read held behind a
           report, ready from w+2, toggling: word 2 is 41000005 first 1 last 0,
           expected 11223344 first 0 last 1

The same bench binary was then run again with Verilator's error limit
raised, so that every round was reported. Some of its lines follow.

.. code-block:: text

   BENCH FAIL cycle 1497: kernel read held behind a report, ready from w+4: word 1 is 44000005 first 1 last 0, expected 55667788 first 0 last 0
   BENCH FAIL cycle 1516: kernel read held behind a report, ready from w+4: 4 words taken, expected 3
   BENCH FAIL cycle 1760: register read held behind a report, ready from w+4: word 1 is 2c000000 first 1 last 0, expected 45444307 first 0 last 1
   BENCH FAIL cycle 2025: capture read held behind a report, ready from w+4: word 1 is 64000205 first 1 last 0, expected 46e7994a first 0 last 1

The outcome of each round on the old packet unit is given in the following
table, with the number of words that the host took where a round failed.
Five words are the header, the low word, the header again, the low word and
the high word. A round passed where every word but the last had been taken
by cycle w+3. An acknowledge has no word before its last, so every write
round passed, with its one word taken once.

.. list-table:: Rounds on the packet unit before a6694bf
   :header-rows: 1

   * - Ready from
     - Kernel read, high
     - Kernel read, toggling
     - Register read, high
     - Register read, toggling
     - Capture read, high
     - Capture read, toggling
     - Write, high
     - Write, toggling
   * - w+2
     - pass
     - fail, 5 words
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - w+3
     - fail, 5 words
     - fail, 5 words
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - w+4
     - fail, 4 words
     - fail, 4 words
     - fail, 3 words
     - fail, 3 words
     - fail, 3 words
     - fail, 3 words
     - pass
     - pass
   * - w+5
     - fail, 4 words
     - fail, 4 words
     - fail, 3 words
     - fail, 3 words
     - fail, 3 words
     - fail, 3 words
     - pass
     - pass

To see the write rounds fail once, the old packet unit was altered in the
temporary copy so that every completing request also set the response
buffer's busy flag, and a report then sent the waiting response again whole.
The change was not committed. Eight of the twelve runs failed the bench check,
and with the error limit raised all eight write rounds of the packets run
failed. Some of their lines follow.

.. code-block:: text

   BENCH FAIL cycle 2164: kernel write held behind a report, ready from w+2: word 1 (38000064 first 1 last 1) taken after the last
   BENCH FAIL cycle 2181: kernel write held behind a report, ready from w+2: 2 words taken, expected 1
   BENCH FAIL cycle 2334: kernel write held behind a report, ready from w+4, toggling: word 1 (3d000064 first 1 last 1) taken after the last
   BENCH FAIL cycle 2424: kernel write held behind a report, ready from w+5, toggling: 2 words taken, expected 1

On the packet unit of a6694bf every round passed, and the bench check gave
``PASS bench 15 of 15 items passed``.

4. Bench Time
=============

The bench time is given in the following table before the part, with the
read rounds alone, and with the write rounds added. The figure for all runs
is the check's ``rtl_simulation_s``. The figures before the part come from
the check's run and two repeats made when the read rounds were added. The
other repeats were run from the two later bench builds, five of the packets
run and eight of all twelve runs, alternating on a machine shared with
layout runs. Their spread is wider than the difference between the builds.

.. list-table:: Bench time
   :header-rows: 1

   * - Item
     - Before the part
     - Read rounds
     - Read and write rounds
   * - Packets run, cycles
     - 1,285
     - 2,170
     - 2,457
   * - Packets run, wall time
     - 0.13 to 0.16 s
     - 0.18 to 0.26 s
     - 0.12 to 0.30 s
   * - All twelve runs, check
     - 5.9 s
     - 6.3 s
     - 6.4 s
   * - All twelve runs, repeats
     - 6.5 s
     - 3.1 to 6.1 s
     - 4.0 to 6.6 s

5. Not Run
==========

The gate-level runs, coverage and mutants were not run for this part. The
defect fixed in a6694bf cannot be seen on a write's acknowledge, so the
write rounds were seen to fail only on the altered packet unit above. The
rounds are fixed in time, so the case of random outbound stalls is covered
only as far as the toggling pattern reaches it.
