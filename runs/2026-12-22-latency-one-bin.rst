Latency at line rate behind one bin
===================================

We added ``top_latency_line_rate_one_bin``, which runs the 1 us bar's worst
case at line rate through the testbench's own load: sixteen endpoints, 1,600
back-to-back 36-byte eager messages in turn (7.812 M headers a second), salt 0.
Each odd endpoint first posts 63 receives that never fit, with the tags
t0 ^ k x 0x0101 of its first tag t0, which stay in the exact bin of t0 under
salt 0, and then 256 fitting receives in the same bin. Every receive taken is
posted again. The same case with ``one_bin`` and ``block`` removed gives the
load without the blocking receives. Both were run on the testbench of commit
0646745 with the RTL of a29e516, and again with the RTL of b962b32, which gave
the same figures to the nanosecond. ``top_long_line_rate_one_bin`` (100,000
messages, every odd receive in one bin, the match at position 64) and
``top_long_line_rate`` (the same without the bin) were run once each on the
same build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Short case, blocking receives
     - Short case, none
     - ``top_long_line_rate_one_bin``
   * - Header rate
     - 7.812 M/s
     - 7.812 M/s
     - 7.812 M/s
   * - Latency mean
     - 791.1 ns
     - 539.7 ns
     - 863.7 ns
   * - 99th percentile
     - 1,087 ns
     - 575 ns
     - 1,247 ns
   * - Worst
     - 1,087 ns
     - 591 ns
     - 1,391 ns
   * - Odd endpoints, mean
     - 1,047.7 ns
     - 539.4 ns
     - 1,118.8 ns
   * - Even endpoints, mean
     - 534.5 ns
     - 540.0 ns
     - 608.7 ns
   * - Messages over 1 us
     - 800 of 1,600
     - none
     - 49,924 of 100,000
   * - Control frames to the host
     - 101
     - 98
     - 6,238
   * - Host link load
     - 95.6 %
     - 95.8 %
     - 96.1 %

Stage means by parity, in ns, from the stage probes (Top-level verification
note, Rates and latency). The first column is one message at a time
(``top_latency_one_bin``, Specification, Latency), in core cycles times 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - One message
     - Short, odd
     - Short, even
     - Short, none
     - Long, odd
     - Long, even
   * - Link
     - 87
     - 87.0
     - 87.0
     - 87.0
     - 87.0
     - 87.0
   * - Classifier
     - 48
     - 50.8
     - 50.2
     - 50.5
     - 49.6
     - 49.6
   * - Queue store
     - 8
     - 8.0
     - 8.0
     - 8.0
     - 8.5
     - 9.4
   * - Match unit and grant
     - 600
     - 608.2
     - 96.1
     - 97.9
     - 609.5
     - 110.4
   * - Protocol engine
     - 120
     - 176.1
     - 177.5
     - 177.7
     - 186.8
     - 179.4
   * - Landing command to frame start
     - 8
     - 9.2
     - 8.4
     - 9.5
     - 21.3
     - 19.7
   * - Descriptor
     - 8
     - 8.0
     - 8.0
     - 8.0
     - 8.0
     - 8.0
   * - Host link to the pins
     - 88
     - 100.4
     - 99.4
     - 101.0
     - 148.2
     - 145.2
   * - Total
     - 967
     - 1,047.7
     - 534.5
     - 539.7
     - 1,118.8
     - 608.7

Cause
-----

Every odd header walks its 63 receives at one a cycle, so its match stage
takes 76 cycles against 12 at the head of a list. One message alone uses 58
cycles around the walk and passes with 33 ns to spare. At line rate the path
around the walk takes 68 cycles in the short case and 77 in the long one, so
every odd message is over the bar, and the miss is the walk itself, not a
wait behind another header: the queue store stage of the odd endpoints is
8.0 ns in the short case and 8.5 ns in the long one.

The protocol engine stage grows from 15 cycles to 22. A header issues its
SRAM reads from F0 only while it is alone in the front end (Core units note),
and at line rate a repost or another header is granted about every 8 cycles.
A scratch probe bound to ``protocol_engine`` (not committed) counted the
headers' grants in the short case: 1,462 of 1,600 found the front end busy,
and 108 of the other 138 found the operation queue holding an earlier
operation. Without the blocking receives it was 1,350 and 206 of 250, and the
engine stage is the same (177.7 against 176.1 ns). The host link adds 12 ns
on average in the short case and 60 ns in the long one, where the load and
its queue are longer.

The even endpoints lose nothing to the walks in the short case: each of their
stages is within 2 ns of the run without the blocking receives, because the
two endpoints of a unit walk through their own ports and the engine stage is
set by the line rate, not by the walks. In the long case they average
608.7 ns against 589.6 ns in ``top_long_line_rate`` on the same build. Of the
19 ns, 8.5 are on the host link (145.2 against 136.7 ns), 5.5 in the engine
(179.4 against 173.9 ns), 2.8 in the match stage and 1.7 in the landing unit.
That run sent 6,090 control frames to the host against 6,238. We did not trace
the even endpoints' loss further.

The slowest message of the long case (endpoint 13, 1,391 ns) took 664 ns in
the match stage, 328 ns in the engine, 64 ns from landing command to frame
start and 176 ns on the host link, so the tail above the walk is queueing in
the engine, the landing unit and the host link. The slowest of the short case
(endpoint 1, 1,087 ns) took 608, 184, 8 and 136 ns in the same stages.

Meeting the bar at line rate needs the path around the walk cut by 6 cycles
on average in the short case and 15 in the long one, and by more for the tail,
or a walk faster than one entry a cycle. Neither is a small change,
and the match unit was not changed here, so both cases are listed misses.

Figures that were not reproduced
--------------------------------

The same load driven at the pins of commit b962b32 by other peers was reported
with a mean of 944 to 957 ns, a worst of 1,890 to 2,137 ns, odd endpoints at 1,185 to
1,205 ns, even endpoints at 700 to 709 ns and 444 to 452 control frames (278
to 289 without the walks), while its figures without the walks agree with
ours. Our peers do not give these. The variants we tried on the short case,
each once:

.. list-table::
   :header-rows: 1

   * - Variant
     - Mean, odd, even, worst (ns)
     - Control frames
   * - 1, 2, 4, 8, 32 or 256 fitting receives an endpoint
     - 781 to 796, 1,038 to 1,051, 524 to 541, 1,071 to 1,111
     - 100 to 102
   * - every fitting receive of an odd endpoint with the tag t0
     - 793.3, 1,049.2, 537.4, 1,087
     - 101
   * - RTL of b962b32
     - 791.1, 1,047.7, 534.5, 1,087
     - 101
   * - messages sent before the posts were committed
     - 6,569, 7,287, 6,095, 10,511
     - 145

The last variant queues every header behind the setup posts and says nothing
about the steady state. The control frames of the host link go out in line
gaps of 24 quiet cycles or with the forced credit report, so three to four
times our count points to a LAND stream with more gaps, or to host link
traffic that our host bridge does not make. We did not find which, and the
extra 170 ns of the even endpoints and the 2 us tail remain unexplained here.

Checks
------

With ``salt=0x9E3779B9`` on the load line, while the engine ran under salt 0,
the case failed on 448 of 3,351 posts outside their bin and on a shortest
search of 104 ns against the walk's 504 ns, so the blocking tags are checked
to share the bin. ``top_latency_one_bin``, ``top_latency``,
``top_full_posted_list`` and ``make top-plant-latency`` pass on the new
testbench.

Not run
-------

* ``make top-test`` and ``make top-long`` in full; only the cases named here.
* The short case was run once per configuration; the testbench is
  deterministic and a second run gave the same figures.
* The engine probe is a scratch file and counts grants, not the cycles each
  header lost.
