Latency at line rate behind one bin, in random order
====================================================

With the network chip sending strictly in turn, the one-bin load with reposts
showed no loss on the even endpoints, while a loss of 170 to 190 ns had been
reported with a network chip that picks at random among the messages it
holds. We gave the testbench's network chip that order and found where the
even endpoints lose.

``load_matched`` now takes ``order=random window=8 seed=N``. The load hands
messages to the chip for endpoints 0, 1, ..., 15 in turn while the chip holds
fewer than 8, and for each header the chip draws one of the endpoints it holds
a message for and sends that endpoint's oldest. Each endpoint's messages stay
in order, and the order across endpoints is random within the window.
``repost=handed`` posts a receive on the message's endpoint as it is handed
over, about 8 headers before it leaves. Without these options the chip holds
two messages an endpoint and sends in turn, as before.

``top_latency_line_rate_one_bin_random`` is the load of
``top_latency_line_rate_one_bin_reposts`` (32 unexpected buffers of 4,096
bytes on each endpoint, salt 0, ``EAGER_THRESHOLD`` 4,096, peer clocks at +80
and -70 ppm, 63 blocking receives and 12 receives of t0 = ``0x9C4F27D3`` on
each odd endpoint, 12 receives from tag 1,000 up on each even one, 1,600
messages of 36 bytes at line rate) with ``order=random window=8 seed=1
repost=handed``. ``top_latency_line_rate_one_bin_random_unblocked`` is the
same without the 63 blocking receives.

Every figure below is from the RTL of commit a65e6d8 and the testbench of
commit 20d7875, built with ``make top-build BUILD=/var/cache/tme-random`` and
run with ``tb/top/run_cases.sh /var/cache/tme-random/top 300 <case>``. Seeds 2
to 4 and the in-turn runs were copies of a committed case with the load line
changed as named. "In turn" below is ``order=turn window=8`` in place of
``order=random window=8 seed=1``, the same load with the same hand-over and
repost point sent in turn. A run repeated with the same seed gives the same
figures.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Random, 63 blocking
     - Random, none
     - In turn, 63 blocking
     - Reported, random
     - Reported, in turn
   * - Mean
     - 928.0 to 942.6 ns
     - 531.4 to 532.3 ns
     - 785.0 ns
     - 941 to 969 ns
     - 802 to 814 ns
   * - 99th percentile
     - 1,477.5 to 1,583.0 ns
     - 576.0 to 599.6 ns
     - 1,080.1 ns
     - 1,542 to 1,661 ns
     -
   * - Worst
     - 1,822.6 to 2,078.4 ns
     - 591.5 to 631.4 ns
     - 1,090.0 ns
     - 1,742 to 1,949 ns
     -
   * - Odd endpoints: mean, 99th percentile, worst
     - 1,167.5 to 1,182.4, 1,646.6 to 1,709.6, 1,822.6 to 2,078.4 ns
     - 533.2 to 534.2, 577.9 to 599.6, 587.6 to 615.5 ns
     - 1,040.3, 1,082.8, 1,090.0 ns
     - mean 1,182 to 1,215 ns
     -
   * - Even endpoints: mean, 99th percentile, worst
     - 688.5 to 702.9, 960.5 to 980.5, 997.5 to 1,079.3 ns
     - 529.7 to 530.6, 575.5 to 607.4, 591.5 to 631.4 ns
     - 529.6, 571.7, 579.2 ns
     - mean 700 to 726 ns, worst 1,032 to 1,103 ns
     - mean 545 to 555 ns, worst 592 to 604 ns
   * - Messages over 1 us, even and odd
     - 0 to 6 of 800, 793 to 799 of 800
     - none
     - none, 796 of 800
     -
     -
   * - Host link load
     - 96.0 to 96.1 %
     - 95.8 to 95.9 %
     - 95.7 %
     -
     -

Random columns are seeds 1 to 4. The report without the blocking receives
gave a mean of 536 to 559 ns and a worst of 598 to 660 ns. The header rate was
7.813 M/s in every run of the table. The committed in-turn case (repost at the header) gives a mean
of 790.0 ns, even 531.4 ns and odd 1,048.5 ns.

The testbench reproduces the reported loss. The even endpoints lose 159 to
173 ns against in turn, where the report has 700 to 726 ns against 545 to
555 ns, and three of four seeds put 4 to 6 even messages over 1 us, though
each of them matches at the head of its list. Our means are 10 to 30 ns below
the reported ones, in turn as well, and our worst odd latencies reach further. From seed 1 (``top_latency_line_rate_one_bin_random.log``)::

  MEASURE latency_mean_even 702.9 ns
  MEASURE latency_p99_even 979.8 ns
  MEASURE latency_worst_even 1053.2 ns
  MEASURE latency_mean_odd 1182.4 ns
  MEASURE latency_worst_odd 2078.4 ns
  messages over the latency bar: 800 (even 4, odd 796)

Other load lines, each with seed 1 and run once: a window of 4 gives even
688.8 ns (worst 990.8 ns) and odd 1,146.6 ns, a window of 16 gives even
715.0 ns (worst 1,074.6 ns) and odd 1,218.1 ns, and reposting at the header
instead of at the hand-over gives even 684.5 ns. The peer clocks at -90 and
+60 ppm with t0 = ``0xDF7801AA`` give even 704.7 ns.

Stages
------

Means and longest in core cycles from the stage probe, random over seeds 1 to
4. Grant to landing command is the engine stage, and the host link stage runs
from the descriptor taken by the host link to the first bit at the pins.

.. list-table::
   :header-rows: 1

   * - Stage
     - Random, even
     - In turn, even
     - Random, odd
     - In turn, odd
   * - Search
     - 10.0 (10 to 12)
     - 10.0 (10)
     - 76.1 to 76.6 (129 to 152)
     - 74.0 (74)
   * - Wait at the result grant
     - 2.6 to 2.7 (5 to 15)
     - 2.0 (2)
     - 2.3 to 2.4 (4 to 5)
     - 2.0 (2)
   * - Grant to landing command
     - 24.6 to 24.9 (51 to 56)
     - 20.9 (26)
     - 22.8 to 23.4 (49 to 55)
     - 20.1 (27)
   * - of which execute to command taken
     - 7.4 to 7.5 (23 to 30)
     - 6.0 (6)
     - 6.7 to 6.9 (22 to 27)
     - 6.0 (6)
   * - Landing command to frame start
     - 6.6 to 7.0 (12)
     - 1.4 (5)
     - 5.5 to 5.6 (12)
     - 1.6 (3)
   * - Host link
     - 23.0 to 24.3 (46 to 56)
     - 12.9 (19)
     - 20.2 to 21.1 (49 to 54)
     - 13.4 (20)

Without the blocking receives, random order leaves every stage as in turn (seed
1: even grant 2.0, engine 20.4, landing 1.5, host link 13.3 cycles).

Cause
-----

The walk delays each odd result by 64 cycles, exactly four header slots of 16
cycles. The results that reach the protocol engine up to a slot are then the
even headers sent up to it and the odd headers sent four slots earlier, that
is one a slot less the odd headers among the last four sent. In turn two of
any four headers are odd, so the walkers' results fill exactly the slots that
the even ones leave free, and every 128 ns slot of the run brings one result.
In random order the odd headers among four in a row vary from none to four.
We counted the results in each 128 ns slot from the stage log of each seed:

.. list-table::
   :header-rows: 1

   * - Results in a slot
     - None
     - One
     - Two
     - Three
   * - Random, 63 blocking, seeds 1 to 4
     - 415 to 438
     - 745 to 783
     - 382 to 411
     - 9 to 17
   * - In turn, or random without the walks
     - none
     - 1,600
     - none
     - none

370 to 396 results a run reach the engine in the same cycle as another.

Behind the grant every result passes three servers in series, each in order.
From the RTL and the least spacings in the stage logs:

* The execute stage hands the landing unit a command at most every 7 cycles.
* The landing unit holds a command in its register until the frame starts
  (``land_ready`` needs ``!command_valid``) and takes 13 cycles from one LAND
  start to the next (header, payload pairs through the read pipeline, tail,
  flush and finish). Later commands wait in the engine's landing FIFO.
* The host link sends a LAND of 15 words in 15 cycles, and frames leave its
  transmit buffer in order. At one header every 16 cycles it is 96 % loaded,
  so it works off a backlog at one spare cycle a slot, or in an empty slot.

A clump of results therefore leaves a queue of LANDs in the landing FIFO, in
the landing unit's command register and in the host link's frame FIFO, and
the queue drains only in the slots that happen to be empty. In random order
the landing unit starts frames 13 cycles apart 1,126 to 1,163 times of 1,599
and the host link sends LANDs 15 cycles apart 1,339 to 1,347 times. An even
header has no walk to hide this wait and pays it in full. Against in turn, its
loss of 159 to 173 ns divides as follows:

* host link 10.1 to 11.4 cycles (81 to 91 ns),
* landing command to frame start 5.2 to 5.6 cycles (41 to 45 ns),
* grant to landing command 3.7 to 3.9 cycles (29 to 31 ns): 1.4 to 1.5 waiting in
  the landing FIFO, about 1.5 more for reads issued from the operation queue
  because the front end is seldom empty, and about 0.9 at execute,
* grant 0.6 to 0.7 cycles (5 ns), the one-grant-in-two-cycles rule when two
  results arrive together.

The even search takes 10 cycles on average in every run. The loss follows the
clumps. An even header sent after four even ones reaches the engine with their
four results and with those of the odd headers sent four slots before them
(2.3 to 2.6 of four), about seven results in five slots, and takes 909 to
922 ns on average (host link stage 269 to 283 ns). After four odd headers,
whose results are still in their walks, it takes 572 to 601 ns (host link 102
to 111 ns). Without the walks the headers before make no difference, and the
even latency is 529 to 538 ns in every such group (seed 1).

The odd endpoints pay the same queue and something of their own. In random
order the chip can send two headers of one odd endpoint within one walk. The
second waits in its match endpoint and walks again. Every odd latency above
1,700 ns in the four seeds is such a header, sent 16 to 96 cycles after the one
before it on its endpoint (search 103 to 152 cycles). The requirement allows
this delay, since it stays on the walker's endpoint.

The loss at 77 blocking receives in turn (run record "Latency at line rate
behind one bin, with reposts beside the headers") comes from the same queue.
There a walk a little longer than a multiple of 32 cycles brings each
walker's result just ahead of an even one.

What a mend needs
-----------------

A grant that prefers short searches would not help by itself. The wait at the
grant is under one cycle, and the queue forms behind it in the landing unit
and the host link, which serve in order. A mend has to let a result that did
not walk pass a walked one where the queue forms, and keep that queue out of
the host link's in-order transmit buffer:

* Each match endpoint marks its result when the search passed more than a few
  entries (a saturating count of the entries walked, about 8 LUTs an
  endpoint).
* The protocol engine carries the mark to its landing FIFO, which hands the
  landing unit the oldest unmarked command first. A command may not pass an
  older one of its own endpoint, nor a get-region LAND, whose order frees get
  slots. This needs a count of marked commands held for each endpoint and a
  second read order, roughly 100 to 150 LUTs, and the mark through the
  engine's front stages and queues some 20 more.
* The landing unit starts a LAND only while the host link's frame FIFO holds
  at most one frame not yet sent, so that the backlog stays in the landing
  FIFO. The FIFO's ``write_free`` already exists on the core side. About 10
  LUTs and a port.

That is roughly 250 to 300 LUTs on a device that is 84 % full. The gate must
be checked not to leave the host link idle, since the frame FIFO's free count
reaches the core side a few cycles late, and the walked results then take the
whole wait. None of this was built or simulated, as the RTL is frozen for
place and route.

Not run
-------

* ``make top-test`` ran in full (58 cases pass, three listed misses, the
  planted cases caught, ``top-plant-order`` among them). The load cases of the
  short set give the same figures as the testbench of commit a65e6d8 in turn.
  No long run, no synthesis and no place and route were run, and the long runs
  that use ``load_matched`` were not repeated with the changed testbench.
* The results per slot, the spacings and the split by the headers sent before
  were counted from ``TB_STAGE_LOG`` files with a short script that is not
  committed.
* The reported peers were not reproduced beyond the order. Our host bridge
  sends only the posts, buffers and register reads of the case.
