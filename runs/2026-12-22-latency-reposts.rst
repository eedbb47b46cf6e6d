Latency at line rate behind one bin, with reposts beside the headers
====================================================================

A load reported with other peers put the even endpoints 170 to 190 ns behind
their figures without the walks. We built that load in the testbench and
looked for where an even header could wait while odd headers walk.

``top_latency_line_rate_one_bin_reposts`` enables all sixteen endpoints with
32 unexpected buffers each, salt 0, ``EAGER_THRESHOLD`` 4,096 and the peer
clocks at +80 and -70 ppm. Each odd endpoint posts 63 receives of 64 bytes
(communicator 3, source 3) with the tags t0 ^ k x 0x0101 for k from 1 to 63,
then 12 receives of t0, with t0 = ``0x9C4F27D3`` on every odd endpoint. Each
even endpoint posts 12 receives with its own tags from 1,000 up. 1,600
single-fragment eager messages of 36 bytes go to endpoints 0 to 15 in turn at
line rate, to t0 on an odd endpoint and to the oldest tag posted on an even
one. As each header leaves the network chip the host posts one receive on its
endpoint (``repost=header``): t0 on an odd endpoint, the next tag on an even
one. ``top_latency_line_rate_one_bin_reposts_unblocked`` is the same load
without the 63 blocking receives.

Every figure below is from the RTL of commit d8baba8 and the testbench of
commit 366b967, built with ``make top-build BUILD=/var/cache/tme-build/latency``
and run with ``tb/top/run_cases.sh /var/cache/tme-build/latency/top 300
<case>``. Variants were copies of a case with one option of the load line
changed, each run once; the testbench is deterministic.

Results
-------

Four runs of each case, with t0 = ``0x9C4F27D3``, ``0xDF7801AA``,
``0x3B61E5C4`` and ``0x0712A98F`` and the peer clocks at +80 and -70, -90 and
+60, +100 and +100, and -100 and -100 ppm (network, host). The committed cases
are the first of each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Blocking receives
     - None
     - Reported, blocking
     - Reported, none
   * - Mean
     - 790.0 to 790.6 ns
     - 536.5 to 537.1 ns
     - 941 to 966 ns
     - 536 to 559 ns
   * - 99th percentile
     - 1,086 to 1,088 ns
     - 583 to 589 ns
     - 1,580 to 1,642 ns
     -
   * - Worst
     - 1,094 to 1,103 ns
     - 593 to 608 ns
     - 1,806 to 1,910 ns
     - 606 to 640 ns
   * - Odd endpoints, mean
     - 1,048.5 to 1,049.2 ns
     - 533.9 to 534.6 ns
     - 1,182 to 1,211 ns
     -
   * - Even endpoints, mean
     - 531.4 to 532.1 ns
     - 539.1 to 539.7 ns
     - 701 to 725 ns
     -
   * - Messages over 1 us
     - 798 of 1,600
     - none
     -
     -
   * - Header rate, host link load
     - 7.813 M/s, 95.6 to 95.7 %
     - 7.813 M/s, 95.8 %
     -
     -

The load without the walks agrees with the report. With them, the odd
endpoints take their walk and nothing more, and the even endpoints lose
nothing: they are 8 ns faster than without the walks. The blocking case is
listed as a miss, the other passes.

Stages
------

Stage means from the stage probes, in ns with core cycles in brackets. The
third pair of columns is the blocking case with 77 blocking receives in place
of 63 (``block=77``), where the even endpoints do lose.

.. list-table::
   :header-rows: 1

   * - Stage
     - 63, even
     - 63, odd
     - None, even
     - None, odd
     - 77, even
     - 77, odd
   * - Link
     - 88.0 (11.0)
     - 88.0 (11.0)
     - 88.0 (11.0)
     - 88.0 (11.0)
     - 88.1 (11.0)
     - 88.1 (11.0)
   * - Classifier
     - 48.0 (6.0)
     - 48.0 (6.0)
     - 48.0 (6.0)
     - 48.0 (6.0)
     - 48.0 (6.0)
     - 48.0 (6.0)
   * - Queue store
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
   * - Match unit and grant
     - 96.0 (12.0)
     - 608.0 (76.0)
     - 96.0 (12.0)
     - 104.0 (13.0)
     - 96.1 (12.0)
     - 720.0 (90.0)
   * - Protocol engine
     - 152.3 (19.0)
     - 182.9 (22.9)
     - 184.4 (23.1)
     - 150.2 (18.8)
     - 224.6 (28.1)
     - 184.8 (23.1)
   * - Landing command to frame start
     - 15.7 (2.0)
     - 8.1 (1.0)
     - 8.0 (1.0)
     - 14.2 (1.8)
     - 55.8 (7.0)
     - 8.0 (1.0)
   * - Descriptor
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
     - 8.0 (1.0)
   * - Host link to the pins
     - 115.2 (14.4)
     - 97.5 (12.2)
     - 99.0 (12.4)
     - 114.2 (14.3)
     - 115.4 (14.4)
     - 97.8 (12.2)
   * - Total
     - 531.4 (66.4)
     - 1,048.5 (131.1)
     - 539.4 (67.4)
     - 534.6 (66.8)
     - 644.0 (80.5)
     - 1,162.6 (145.3)

The new engine probe splits the match and engine stages, in core cycles:

.. list-table::
   :header-rows: 1

   * - Part
     - 63, even
     - 63, odd
     - None, even
     - None, odd
     - 77, even
     - 77, odd
   * - Search
     - 10.00
     - 74.00
     - 10.00
     - 11.00
     - 10.00
     - 88.00
   * - Grant
     - 2.00
     - 2.00
     - 2.00
     - 2.00
     - 2.01
     - 2.00
   * - Front end
     - 7.00
     - 7.00
     - 7.00
     - 7.00
     - 7.00
     - 7.00
   * - Reads
     - 2.22
     - 9.84
     - 10.05
     - 3.48
     - 12.10
     - 10.10
   * - Execute wait
     - 3.83
     - 0.02
     - 0.00
     - 2.30
     - 2.98
     - 0.00
   * - Execute
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00
     - 6.00

Walk length
-----------

The even endpoints' loss depends on where the walkers' results fall among
theirs, so we ran the blocking case with other numbers of blocking receives:

.. list-table::
   :header-rows: 1

   * - Blocking receives
     - Mean
     - Even
     - Odd
     - Worst
   * - 44
     - 766.2 ns
     - 634.8 ns
     - 897.6 ns
     - 954 ns
   * - 56
     - 786.8 ns
     - 533.5 ns
     - 1,040.2 ns
     - 1,084 ns
   * - 63
     - 790.0 ns
     - 531.4 ns
     - 1,048.5 ns
     - 1,094 ns
   * - 66
     - 806.6 ns
     - 547.8 ns
     - 1,065.4 ns
     - 1,113 ns
   * - 70
     - 841.1 ns
     - 581.8 ns
     - 1,100.5 ns
     - 1,148 ns
   * - 74
     - 878.7 ns
     - 619.4 ns
     - 1,138.1 ns
     - 1,194 ns
   * - 77
     - 903.3 ns
     - 644.0 ns
     - 1,162.6 ns
     - 1,219 ns
   * - 78
     - 911.4 ns
     - 651.4 ns
     - 1,171.4 ns
     - 1,324 ns
   * - 79 and 80
     - 917.5 ns
     - 536.3 ns
     - 1,298.6 ns
     - 1,340 ns

The post interleave was swept as well (``repost_ns`` 0 to 2,040 ns). A post
that reaches its endpoint just ahead of the endpoint's next header (1,920 to
1,960 ns) makes that header wait for the post's search and commit, up to
15 ns more in the classifier and 32 ns more in the queue store, for both
parities and with or without the walks (1,950 ns: blocking case even 575.6 ns,
odd 1,092.8 ns; without the walks mean 581.8 ns, worst 631 ns). Every other
delay moved the means by less than 10 ns.

Cause
-----

Each header of the load reaches the protocol engine 16 cycles after the one
before, and each LAND holds the host link for 15 of those 16 cycles. A walk
delays the odd results, and where a walker's result reaches the engine just
ahead of an even one, the even header pays for it in the shared stages behind
the match units:

* The protocol engine takes the walker first. The even header is then not alone
  in the front end, so its SRAM reads go out from the operation queue (10 to 12
  cycles against 2 to 4), and it waits about 3 cycles for the execute stage.
* Its landing command reaches the landing unit while the walker's LAND is
  being built (7 cycles against 1).
* The host link then sends the walker's LAND first.

The match unit is not involved: an even search takes 10 cycles in every run,
the grant 2 cycles, the classifier 6 and the queue store 1. The walker that
gets in the way is not the neighbour in the match unit but the odd endpoint
whose header came five headers earlier. A scratch trace of the engine's grants
(not committed) put the two results 16 cycles apart in 792 of 800 cases at 63
blocking receives and 2 cycles apart in 797 of 800 at 77. With 63, the walk is
64 cycles, four header slots, so each odd result lands halfway between two even
ones and nobody waits. Between 66 and 78 blocking receives the even endpoints
lose 8 to 112 ns, which is the case the reported figures point to. From 79 on
the walker's result arrives after the even one and the walker pays instead
(odd 1,298.6 ns, 122 ns more than its 16 extra walk cycles explain).

The even loss we can produce peaks at 112 ns with the walker 2 cycles ahead,
about one LAND on the host link. The reported 170 to 190 ns, and the reported
tails, would need more than one LAND ahead of each even one or a host link
with less room than ours. We did not find which walk length or peer behaviour
gives them.

What a fix needs
----------------

Most of the loss is the host link, which cannot send two LANDs at once, so
reads and copies in the engine and the landing unit that start sooner would only
move the wait to the link. The fix is to change the order: a result whose
search walked far should yield to a short result about to arrive, so that the
walker takes the wait, as the specification allows. That needs the match
endpoints to say early which header searches will be short. A timer in the
engine cannot tell a short search from the start of a walk. We tried two
timer versions in a scratch copy of the protocol engine (not committed), which
hold a walker's result while another endpoint's header was classified within a
set window. With a window of 0 to 13 cycles, the even endpoints stayed at
536 ns for every walk from 70 to 80 receives, but the hold also fired on other
walkers and cost 26 ns at 63 (even 557.9 ns, odd 1,076.3 ns). With a window
of 7 to 10 cycles it cost 5 ns at 63 but helped only from 77 on.

Not run
-------

* ``make top-test`` ran in full (56 cases pass and 2 listed misses miss); no
  long run, no plant target and no synthesis, since neither RTL nor flow
  changed.
* The reported peers were not reproduced. Our host bridge makes no traffic on
  the host link beyond the posts, buffers and register reads of the case.
* The fix was only tried in scratch copies of the engine, on these loads, and
  not for timing or area.
