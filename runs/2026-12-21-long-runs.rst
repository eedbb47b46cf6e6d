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
