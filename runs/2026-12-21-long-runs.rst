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
pipeline for timing. The host link then carries 0.07 more words a message
at 96.5 % load, and at that load a small rise in words or in the engine's
service time lengthens the queue in front of the host transmitter. Which of
the two it is was not found. The area work of this session left the figures
almost unchanged.

What is open
------------

* The worst latency at line rate is 5.6 times the bar. The next step is to
  compare the landing command stream of aa6c376 and 23931b7 (order of LAND and
  COMPLETE frames, completion batching) on the same case.
* The one-endpoint rate fell from 5.66 to 5.04 M/s; it was not bisected.
