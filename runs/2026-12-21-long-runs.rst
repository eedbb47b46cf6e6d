Full-length runs after the area work
====================================

``make top-long`` on commit 26416ff (the RTL of the area work and the global
core reset) ran all three long cases, 100,000 messages each for the line-rate
and unexpected cases and 70,000 for one endpoint alone. The header rate is
still met, but the latency at line rate is far worse than in the record
"Full-length runs at line rate", and the cause predates the area work.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record of ce4b425
     - 26416ff
     - Bar
   * - Matched header rate
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - Host link words a matched message
     - 15.38
     - 15.44
     - 15 plus control frames
   * - Host link load at line rate
     - 96.1 %
     - 96.5 %
     -
   * - Latency mean
     - 841 ns
     - 1,248 ns
     -
   * - Latency 99th percentile
     - 975 ns
     - 2,983 ns
     -
   * - Latency worst
     - 1,231 ns
     - 5,551 ns
     - 1,000 ns, not met
   * - Unexpected completion rate
     - 6.734 M/s
     - 6.759 M/s
     - 7.03 M/s, not met
   * - One endpoint alone (``top_long_renumber``)
     - 5.66 M/s
     - 5.04 M/s, latency worst 967 ns
     -

Where it came from
------------------

``top_long_line_rate`` was run alone (``make top-build``, then
``tb/top/run_cases.sh build/top 1200 tests/cases/top_long_line_rate.txt``) on
a clean checkout of each commit below:

.. list-table::
   :header-rows: 1

   * - Commit
     - Words a message
     - Mean
     - 99th percentile
     - Worst
   * - aa6c376
     - 15.37
     - 758 ns
     - 887 ns
     - 1,255 ns
   * - 48568f3
     - 15.37
     - 758 ns
     - 887 ns
     - 1,255 ns
   * - 23931b7 (protocol engine pipeline rebuilt for timing)
     - 15.44
     - 1,279 ns
     - 3,095 ns
     - 5,887 ns
   * - 5649089 (before the area work)
     - 15.44
     - 1,279 ns
     - 3,095 ns
     - 5,887 ns
   * - 125be06 (credit and landing units)
     - 15.44
     - 1,247 ns
     - 2,983 ns
     - 5,383 ns
   * - 6187fc1 (links and match unit)
     - 15.44
     - 1,248 ns
     - 2,983 ns
     - 5,551 ns

The latency tail grew with commit 23931b7, which rebuilt the protocol engine
pipeline for timing. The area work of this session left the figures almost
unchanged.

Cause
-----

The host link was not the cause. We traced every message of
``top_long_line_rate`` through each stage (a trace block added to the
testbench in a scratch copy, not committed) on aa6c376, 23931b7 and 2ae66f2.
In every run the host link carried 100,001 LAND frames of exactly 15 words
and 6-word credit frames (6,476 at aa6c376, 7,379 at 23931b7, 7,284 at
2ae66f2), and nothing else during the load. The extra credit frames fill
gaps of 24 quiet cycles that only appear when the engine stalls, so the 0.07
words are an effect, not the cause.

Since 23931b7 the protocol engine issued a read only while its write queue
was empty and nothing was staged. A repost writes three words and an EAGER
one, so the three reads of the next EAGER often waited for the queue to
drain. The engine then needed about 16 core cycles a message, the arrival
interval of back-to-back 64-byte frames, so it ran at full load and every
burst built a backlog in the match unit result registers and the engine.
Interval between back-to-back operations (core cycles, the next operation
already waiting):

.. list-table::
   :header-rows: 1

   * - From, to
     - aa6c376
     - 2ae66f2
   * - POST, POST
     - 4.0
     - 5.0
   * - POST, EAGER
     - 13.9
     - 10.5 (median 7, 90th percentile 17)
   * - EAGER, POST
     - 2.0
     - 5.0
   * - EAGER, EAGER
     - 7.0
     - 11.4 (median 10, 90th percentile 17)

Latency by stage at 2ae66f2 (ns, mean of all messages and of the worst 1 %):

.. list-table::
   :header-rows: 1

   * - Stage
     - All
     - Worst 1 %
   * - pins, classifier, queue push
     - 145
     - 145
   * - queue store
     - 33
     - 45
   * - match unit, with its wait for the engine
     - 131
     - 1,500
   * - result waiting for the engine
     - 99
     - 710
   * - engine, result to operation pop
     - 263
     - 356
   * - execute, landing, frame built
     - 194
     - 336
   * - host transmit queue to line
     - 349
     - 322
   * - line to pins
     - 56
     - 56

Fix
---

Commit 19e224b lets reads go ahead of the queued writes. A read waits only
while a write to its own table entry (SRAM address bits 18 to 4) is queued,
staged or leaving EMIT, compared on an 8-bit fold of the entry so that a
real conflict is never missed (core units note, In-flight cache and pending
writes). A simulation assertion checks every issued read against the full
entry of every waiting and staged write. With the check disabled in a
scratch copy, seven top-level cases failed on it.

``make top-long`` at 19e224b:

.. list-table::
   :header-rows: 1

   * - Figure
     - 26416ff
     - 19e224b
     - Bar
   * - Matched header rate
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - Host link words a matched message, load
     - 15.44, 96.5 %
     - 15.36, 96.0 %
     -
   * - Latency mean, 99th percentile
     - 1,248 ns, 2,983 ns
     - 729.4 ns, 807 ns
     -
   * - Latency worst
     - 5,551 ns
     - 951 ns
     - 1,000 ns, met
   * - Unexpected completion rate
     - 6.759 M/s
     - 6.762 M/s
     - 7.03 M/s, not met
   * - One endpoint alone (``top_long_renumber``)
     - 5.04 M/s, worst 967 ns
     - 4.508 M/s, worst 871 ns
     -

No assertion fired in the three long runs.

Credit reports and one endpoint
-------------------------------

With one endpoint busy the host bridge waited on queue credits in 78 % of
its ticks. Two thirds of the credits came back eight at a time after 192 to
320 cycles, with the forced 256-cycle control frame behind a run of LANDs
(instrumented run at 5cfda29, not committed). Commit 5dd5d9f forces the
credit frame after 128 cycles while every waiting report fits into one frame
(link note). Variants tried on ``top_long_renumber`` in scratch builds:

.. list-table::
   :header-rows: 1

   * - Variant
     - One endpoint
     - Latency mean, 99th percentile, worst
   * - 256 cycles (19e224b)
     - 4.508 M/s
     - 733, 791, 871 ns
   * - queue pool of 12 instead of 8
     - 5.485 M/s
     - 867, 967, 1,015 ns
   * - reports every 64 cycles
     - 7.578 M/s
     - 3,976, 4,055, 4,071 ns (host link full)
   * - 128 cycles while the reports fit one frame
     - 6.041 M/s
     - 760, 815, 919 ns

Neither the larger pool nor the 64-cycle interval is allowed (the pool is
the specification's, and the second fills the host link). ``make top-long``
at 5dd5d9f, which also has the link receiver's new input register (commit
08c8383):

.. list-table::
   :header-rows: 1

   * - Case
     - 19e224b
     - 5dd5d9f
   * - ``top_long_line_rate`` header rate
     - 7.812 M/s
     - 7.812 M/s
   * - ``top_long_line_rate`` latency mean, 99th percentile, worst
     - 729.4, 807, 951 ns
     - 738.6, 815, 871 ns
   * - ``top_long_renumber``, one endpoint
     - 4.508 M/s, worst 871 ns
     - 6.272 M/s, worst 879 ns, host link 81.0 %
   * - ``top_long_unexpected`` completion rate
     - 6.762 M/s
     - 6.762 M/s, not met

The unexpected rate cannot reach its bar. Every unexpected message lands 15
words and its share of a COMPLETE frame, and the landing unit must send an
endpoint's waiting records before that endpoint's next LAND (interface note,
Ordering at the ports). With sixteen endpoints this leaves about 5.5 records
a COMPLETE frame instead of eight (18,168 frames for 100,000 records), 2.55
words a message instead of 2.38, and control frames add 0.52 words against
0.43. The specification's own figure, 125 x 250/256 / 17.375 = 7.026 M/s, is
already below the case's bar of 7.030 M/s, and with the measured packing the
ceiling is about 6.96 M/s. A larger queue pool did not help (6.767 M/s), so
the host link's words are the limit.

What is open
------------

* The unexpected rate misses its bar for the reasons above; meeting it needs
  a change to the ordering rule or to the COMPLETE format, which the
  specification does not allow.
* No case runs two to four busy endpoints near line rate, where the
  128-cycle credit frame is active and could bring the host link near 98 %.
* The worst latency at line rate is 129 ns under the bar, and the host link
  at 96 % load still turns any burst from the engine into a long queue.
* The protocol engine out of context fell from 178.4 to 162.4 MHz on grade 8
  and from 154.9 to 139.9 MHz on grade 7 (one placement each), below the
  167 MHz target. Its critical path now runs from the registered conflict
  check through the read issue to ``read_replaced``. Its logic grew by 369
  cells to about 5,200.
* No directed case is known to make a read meet a queued write to its own
  entry; the assertion has only been seen to hold in the existing cases.

Long runs on the merged design
==============================

We ran the short and the full-length top-level cases on commit 2421b33, the
merge that brings the get window (GET_REQ, FIN, epochs and re-requests), the
counters, the error capture, the event trace, the queue credit hints and the
landing unit's registered shifter together. ``make top-test`` ran once with
three cases at a time and ``make top-long`` with two, in a worktree at
2421b33 with no local changes. Four short cases failed without being listed, two on testbench
expectations and two on RTL faults. Two long runs pass, three miss as listed
and two fail on a new fault in the protocol engine's read holders.

Short cases
-----------

``make top-test`` at 2421b33 ran 45 cases. 40 pass, ``top_latency_one_bin``
misses as listed, and these four fail:

.. list-table::
   :header-rows: 1

   * - Case
     - Seen
     - Cause
     - Action
   * - ``top_cancel_rts_race``
     - ten rendezvous LANDs ahead of the not-cancelled record of their cancel
     - Testbench. Since d1a0404 the Interface note (Where requests meet)
       leaves the record and the LANDs in no fixed order.
     - order check removed (3832d4f)
   * - ``top_r7_core_reset``
     - ``ERROR_CAPTURE`` reads ``0x0900000D`` at the end, expected zero
     - Testbench. A frame queued for the first cycle after the reset finds
       endpoint 13 not yet enabled again, and the note reports that as error
       0x09.
     - the case compares the capture with the model (3832d4f)
   * - ``top_threshold_error``
     - ``EP_COUNTER[2][9]`` reads 6 (expected 1), ``ERROR_LATER`` 10
       (expected 5)
     - RTL, stale threshold flag
     - listed (f8686f2)
   * - ``top_registers_counters``
     - ``LINK_COUNTER[1][1]`` reads 2 (expected 1)
     - RTL, NAK counted at a retrain
     - listed (f8686f2)

The threshold flag ``c_threshold`` of ``protocol_engine`` is set in
``E2_CALC2`` and used in ``E2_PLAN``. An operation that needs no calculation
(a discarded fragment, a post, a cancel, an unexpected RTS or a drop) goes
straight to ``E2_PLAN`` and finds the flag of the operation before it. The
five later fragments of the 1,500-byte message on endpoint 2 are discarded
behind its first fragment, so each is counted and reported as another
threshold error. The flag also outlives the message. In a scratch case a post
sent after the engine had gone quiet behind a single-fragment message over
the threshold was reported as a second threshold error (``ERROR_LATER`` reads
1, expected 0), although ``EP_COUNTER[2][9]`` stayed at 1.

``link_rx`` sets ``nak`` when a word between frames is neither idle nor a
framing word. The first training word of a retrain arrives that way, so the
host receiver counted a second NAK 57 ns after the forced retrain, although no
frame was dropped and the flag was cleared before training ended. A watch on
``nak`` in a scratch build (not committed) shows both rises::

  NAKWATCH tb_top.dut.u_host_link.u_rx.u_nak_watch 236012000 ps state 1 word 00000000 idle 1 framing 0
  NAKWATCH tb_top.dut.u_host_link.u_rx.u_nak_watch 237092000 ps state 1 word cccccccc idle 0 framing 0

``make top-test`` at f8686f2, with both testbench changes and the new list,
passes with 42 cases passed and three listed misses, and the planted
expectations, latency bar and bin salt are each caught. At 2421b33 the
planted cases did not run, because the target stops after failed cases. At
c253427 (RTL of 2421b33) ``make top-plant-rendezvous`` caught each of its
five plants (LAND offset, re-request, reset generation, tag reuse, trace)
and ``make top-plant-land`` both planted landing units, so the get and trace
checks have now been seen to fail against an engine that sends GET_REQ.

Long runs
---------

``make top-long`` at 2421b33 (``TOP_JOBS=2``, 225 to 466 s a case). The queue
credit round trip is given with what is left of 2,048 cycles, or of the
Specification's budget where the case has fewer busy endpoints (512 cycles
for four, 128 for one).

.. list-table::
   :header-rows: 1

   * - Case
     - Header, completion rate (M/s)
     - Latency mean, 99th percentile, worst (ns)
     - Host link load, words a message
     - Queue credit round trip mean, worst (cycles)
     - SRAM words a fragment, M words/s
     - Result
   * - ``top_long_line_rate``
     - 7.812, 7.812
     - 635.2, 719, 1,055
     - 96.0 %, 15.36
     - 124.3, 214 (1,924 left)
     - 7.00, 54.66
     - fails, worst latency and error 0x07
   * - ``top_long_four_endpoints``
     - 7.812, 7.812
     - 687.9, 743, 895
     - 96.0 %, 15.36
     - 139.8, 197 (372 left of 512)
     - 7.00, 54.68
     - fails, error 0x07
   * - ``top_long_line_rate_one_bin``
     - 7.812, 7.812
     - 916.4, 1,271, 1,447
     - 96.0 %, 15.37
     - 130.0, 294 (1,918 left)
     - 7.00, 54.66
     - listed miss, latency
   * - ``top_long_renumber``, one endpoint
     - 7.813, 7.812
     - 693.3, 775, 1,135
     - 96.0 %, 15.36
     - 114.1, 180 (14 left of 128)
     - 7.00, 54.68
     - listed miss, latency
   * - ``top_long_unexpected``
     - 7.041, 6.789
     - not measured
     - 97.8 %, 18.01
     - 2,276.8, 4,289 (229 over)
     - 7.00, 47.53
     - listed miss, rate, and one wrong ring index
   * - ``top_long_rendezvous_mixed``
     - 2.427, 2.427
     - 657.2, 751, 1,399 (eager only, no bar)
     - 96.4 %, 49.63
     - 160.9, 596 (1,887 left)
     - 6.17, 22.45
     - passes
   * - ``top_long_rts_unexpected``
     - 3.907, 3.906
     - not measured
     - 60.2 %, 19.25
     - 111.8, 196 (1,936 left)
     - 7.50, 58.59
     - passes

The bars are 7.8 M headers a second and 1,000 ns for the matched runs, 7.03 M
completions a second for the unexpected run, and 87.5 M SRAM words a second
for every run. The SRAM bar is met everywhere, with the highest load in the
RTS-heavy run (58.59 M words a second, 15 words a transfer for the RTS and its
one get response). Every run left ``ERROR_CAPTURE`` at zero except the three
matched runs over four and sixteen endpoints.

Against the last recorded figures the mean latency fell and the tail grew:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - 2421b33
   * - ``top_long_line_rate`` mean, 99th percentile, worst (07eee1d)
     - 755.8, 831, 959 ns
     - 635.2, 719, 1,055 ns
   * - ``top_long_four_endpoints`` worst (07eee1d)
     - 847 ns
     - 895 ns
   * - ``top_long_renumber`` worst, messages over 1 us (07eee1d)
     - 1,279 ns, 524
     - 1,135 ns, 162
   * - ``top_long_line_rate_one_bin`` worst (3964043)
     - 1,527 ns
     - 1,447 ns
   * - ``top_long_unexpected`` completion rate (07eee1d)
     - 6.789 M/s
     - 6.789 M/s

The one message over the bar in ``top_long_line_rate`` (endpoint 6) took 272 ns
in the match unit and 376 ns in the protocol engine, against means of 118 and
207 ns. We did not trace it further.

Error 0x07 at line rate
-----------------------

The matched runs over four and sixteen endpoints ended with ``ERROR_CAPTURE``
holding code 0x07, a match on an in-flight entry that is not in state posted.
A scratch case with the load of ``top_long_line_rate`` read the error
registers at its end::

  ERROR 13444.155 us: register 0x0300 reads 0x7000007, expected 0x0
  ERROR 13444.195 us: register 0x0304 reads 0x1c41, expected 0x0
  ERROR 13444.235 us: register 0x0308 reads 0x5, expected 0x0
  ERROR 13444.275 us: register 0x030c reads 0x125f, expected 0x0

So 4,704 of 100,000 headers were flagged, the first on handle 7233 with its
entry seen as complete. With ``+sram_trace`` on 20,000 messages every read of
that entry's word 0 at the SRAM pins returned it as posted. A watch on the
read holders of ``protocol_engine`` in a scratch build found where the word
came from::

  PATCHWATCH 643615000 ps bank 0 word 0 patched by write 18410 data a00001000, holder now reads entry 1c410
  PATCHWATCH patches into a holder of another address 885, of its own address 14128

A holder takes a write's data when the write's address equals that of its
read (``patch_match``), compared with ``bank_upper`` of the cycle before.
When a read is issued into a bank in the cycle in which the entry that the
bank held before is written, the compare still sees the old address. The new
read is marked replaced, keeps the other entry's word and drops its own SRAM
data. The Interface note (Protocol engine and SRAM controller) allows that
only for a word the operation has looked up itself. The run had 885 such
patches and 888 flagged headers. In this load word 0 of the entries we looked
at reads ``0x200001000`` when posted and ``0xA00001000`` when complete, so the
wrong word differed only in its state and every LAND was still right. Where word 0
of two entries differs in other bits, the header would take the other entry's
word. The fault is reported and not fixed here.

``top_long_unexpected`` also failed on one completion record (endpoint 10,
handle 21547) that named unexpected-buffer ring index 37 instead of 2, the
second time such a record has been seen (the first was at 07eee1d). A second
run gave the same record at the same time (2,249.835 us). With the holder
watch the run had three patches into a holder of another address, one of
them 4.8 us before that record left::

  PATCHWATCH 2245015000 ps bank 2 word 0 patched by write 1123c data 809404080, holder now reads entry 1565c

Address ``0x1565C`` is word 12 of entry 5477, the record of unexpected entry
357 of match unit 5, which serves endpoint 10, and the write went to another
record. The wrong ring index therefore points to the same fault, although we
did not follow the word into the completion.

Faults fixed since
------------------

The four RTL faults of this section were fixed after the run, each with a case
or assertion that failed on the old RTL:

* the stale threshold flag (commit 5ad7f59), ``top_threshold_error`` passes,
* the NAK counted at a retrain (commit 602125e), ``top_registers_counters``
  passes,
* the write queue that lost writes when eight waited, and the holder patch
  matched against the previous read (commit f33683f, with an equivalent first
  fix in 20e53e7). A write trace of a 20,000-message copy of
  ``top_long_four_endpoints`` showed the cause of error 0x07: nine writes were
  staged at 268.3 us while reads held the SRAM port, and eight of them never
  reached the SRAM, so a later header found its entry still complete. The new
  write queue assertion fired at that point with the old room check. With
  both fixes the copy, ``top_long_four_endpoints`` and ``top_long_unexpected``
  end with no error captured (``top_long_unexpected`` still misses its rate).

The figures of the tables above are those of 2421b33 and were not rerun here.
The later runs are in the run record "Protocol engine latency cut".

What was not run or not checked
-------------------------------

* The failing long runs were run once each, except ``top_long_unexpected``
  and the scratch copies named above. The slowest message at line rate was
  not traced.
* The threshold fault was run for a post behind an over-threshold message,
  not for a cancel, an unexpected RTS or a drop.
* In ``top_long_rendezvous_mixed`` every eighth message goes to endpoint 0 or
  8, so the rendezvous transfers load two endpoints and the get window of the
  others is not exercised at rate.
* The scratch builds with the NAK and holder watches and the SRAM trace run
  are not committed.

Long runs on commit 1b99406
===========================

``make top-long``'s seven cases on the RTL of commit 1b99406 (the latency cut
of the protocol engine, the match unit mapping, and the threshold, NAK, read
holder and write queue fixes), four at a time, 378 to 509 s a case. Three
pass, four miss as listed, and no run captured an error.

.. list-table::
   :header-rows: 1

   * - Case
     - Header, completion rate (M/s)
     - Latency mean, 99th percentile, worst (ns)
     - Host link load, words a message
     - Queue credit round trip mean, worst (cycles)
     - SRAM words a fragment, M words/s
     - Result
   * - ``top_long_line_rate``
     - 7.812, 7.812
     - 589.5, 663, 1,151 (one message over)
     - 96.0 %, 15.37
     - 117.3, 248
     - 7.00, 54.67
     - listed miss, latency
   * - ``top_long_four_endpoints``
     - 7.812, 7.812
     - 625.6, 695, 823
     - 96.0 %, 15.36
     - 133.4, 186
     - 7.00, 54.68
     - passes
   * - ``top_long_line_rate_one_bin``
     - 7.812, 7.812
     - 863.7, 1,247, 1,391 (49,924 over)
     - 96.1 %, 15.37
     - 125.4, 284
     - 7.00, 54.67
     - listed miss, latency
   * - ``top_long_renumber``, one endpoint
     - 7.813, 7.812
     - 669.9, 767, 1,119 (208 over)
     - 96.0 %, 15.36
     - 108.4, 179
     - 7.00, 54.68
     - listed miss, latency
   * - ``top_long_unexpected``
     - completions 6.790
     - not measured
     - 97.8 %, 18.00
     - 2,275.6, 4,316
     - 7.00, 47.53
     - listed miss, rate
   * - ``top_long_rendezvous_mixed``
     - 2.427, 2.427
     - 636.6, 735, 735
     - 96.4 %, 49.63
     - 169.0, 521
     - 6.17, 22.45
     - passes
   * - ``top_long_rts_unexpected``
     - completions 3.906
     - not measured
     - 65.6 %, 21.00
     - 90.0, 178
     - 7.50, 58.59
     - passes

The queue credits of sixteen endpoints at line rate come back in 248 cycles at
worst, which leaves 1,800 of the 2,048. A single endpoint (``top_long_renumber``)
needs its credits back within 128 cycles of its budget and takes 108.4 on
average and 179 at worst, so it runs on the slack of its queue. The slowest
message at line rate was not traced.

Long runs on commit a0f79b2
===========================

``make top-long``'s seven cases on commit a0f79b2, which puts two registers
in the credit report handshake of each link (Link note, Credit report grant)
and gives the transmitter its own reset register, four at a time beside
twelve place-and-route runs, 234 to 299 s a case for the ones timed. Three
pass and four miss as listed, as on commit 1b99406, and no run captured an
error.

.. list-table::
   :header-rows: 1

   * - Case
     - Header, completion rate (M/s)
     - Latency mean, 99th percentile, worst (ns)
     - Queue credit round trip mean, worst (cycles)
     - SRAM M words/s
     - Change from commit 1b99406
   * - ``top_long_line_rate``
     - 7.812, 7.812
     - 589.5, 663, 1,151
     - 117.3, 248
     - 54.67
     - none
   * - ``top_long_four_endpoints``
     - 7.812, 7.812
     - 624.6, 695, 815
     - 133.3, 183
     - 54.68
     - worst 8 ns lower
   * - ``top_long_line_rate_one_bin``
     - 7.812, 7.812
     - 863.7, 1,247, 1,391
     - 125.4, 284
     - 54.67
     - none
   * - ``top_long_renumber``, one endpoint
     - 7.813, 7.812
     - 669.5, 759, 1,159 (253 over)
     - 108.3, 181
     - 54.68
     - 45 more messages over 1 us, worst 40 ns higher
   * - ``top_long_unexpected``
     - completions 6.790
     - not measured
     - 2,275.5, 4,316
     - 47.53
     - none
   * - ``top_long_rendezvous_mixed``
     - 2.427, 2.427
     - 636.6, 735, 735
     - 169.0, 521
     - 22.45
     - none
   * - ``top_long_rts_unexpected``
     - completions 3.906
     - not measured
     - 90.0, 178
     - 58.59
     - none

The header rate holds at line rate. The single endpoint of
``top_long_renumber`` runs on the slack of its queue credits, and the grant
adds two cycles to every report, which we take to be why more of its
messages wait past 1 us in the renumbering windows; this was not traced.
