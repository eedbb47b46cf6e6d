Latency behind a 64-entry bin
=============================

We measured the latency bar's worst case for the first time and cut two parts
of the fixed path. ``top_latency_one_bin`` posts 64 receives in one exact bin
of one endpoint, under the salt ``0x9E3779B9``, and sends single messages that
fit only the 64th, so every header walks 63 receives. ``top_long_line_rate_one_bin``
does the same at line rate on the eight odd endpoints, beside the usual
line-rate load on the even ones. Three trees ran the same testbench (that of
commit 0945cc6):

* before: the RTL of commit 4eb29d5, where the landing unit sends a frame's
  descriptor after writing its last word,
* commit 0945cc6, where it sends the descriptor as the frame starts,
* commit 3964043, where a push to an idle endpoint also passes the queue
  store's block RAM.

The short cases ran with ``tb/top/run_cases.sh`` on each tree's
``make top-build``, the long ones one simulation each (``Vtb_top
+case=tests/cases/<case>.txt``, 170 to 290 s a case).

Results
-------

.. list-table::
   :header-rows: 1

   * - Case, figure
     - Before
     - 0945cc6
     - 3964043
     - Bar
   * - ``top_latency_one_bin``, 36 bytes, worst
     - 1,183 ns
     - 1,095 ns
     - 1,063 ns
     - 1,000 ns, not met
   * - ``top_latency_one_bin``, 256 bytes, worst
     - 1,407 ns
     - 1,095 ns
     - 1,071 ns
     - 1,000 ns, not met
   * - ``top_latency`` (own bin), worst
     - 679 ns
     - 599 ns
     - 575 ns
     - 1,000 ns, met
   * - ``top_latency_frame_crc`` (256 bytes at the head), worst
     - 1,023 ns
     - 711 ns
     - 711 ns
     - 1,000 ns, met since 0945cc6
   * - ``top_long_line_rate``, header rate
     - 7.812 M/s
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - ``top_long_line_rate``, mean, 99th percentile, worst
     - 738.6, 815, 871 ns
     - 667.9, 751, 783 ns
     - 639.2, 727, 879 ns
     - 1,000 ns, met
   * - ``top_long_line_rate_one_bin``, header rate
     - 7.812 M/s
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - ``top_long_line_rate_one_bin``, mean, 99th percentile, worst
     - 1,026.8, 1,407, 1,511 ns
     - 939.4, 1,343, 1,519 ns
     - 920.5, 1,319, 1,527 ns
     - 1,000 ns, not met

The before figures of ``top_latency_frame_crc`` show that a 256-byte message
missed the bar even when it matched at the head of its list.

The other two long cases of ``make top-long`` (``TOP_JOBS=3``, commit 6511657,
the RTL of 3964043) against the before tree:

.. list-table::
   :header-rows: 1

   * - Case, figure
     - Before
     - 0945cc6
     - 3964043
     - Bar
   * - ``top_long_renumber``, one endpoint alone, header rate
     - 6.272 M/s
     - 6.104 M/s
     - 6.178 M/s
     - none (7.8 M/s in the plan's budget)
   * - ``top_long_renumber``, worst latency
     - 879 ns
     - 783 ns
     - 783 ns
     - 1,000 ns, met
   * - ``top_long_unexpected``, completion rate
     - 6.762 M/s
     - 
     - 6.765 M/s
     - 7.03 M/s, not met, as before

The one-endpoint rate fell by 1.5 %. It is set by the host link's queue
credits, which wait for a credit report on a nearly full link, and LANDs that
start sooner probably leave fewer gaps for that report. This was not traced.

Stages of the one-bin case, mean core cycles (36-byte payloads, 256-byte ones
where they differ):

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - 3964043
   * - network link, up to the classifier
     - 12.9
     - 12.9
   * - classifier
     - 6
     - 6
   * - queue store
     - 4
     - 1
   * - match unit, with the protocol engine's grant
     - 77
     - 76
   * - protocol engine
     - 23
     - 23
   * - landing unit, command to frame start
     - 1
     - 1
   * - landing unit, frame start to descriptor
     - 12 (40)
     - 1
   * - host link, to the first bit at the pins
     - 12
     - 12

From the 3964043 log of ``top_latency_one_bin``::

  MEASURE latency_worst 1063.0 ns
  MEASURE stage_match 608.0 ns, 608.0 to 608.0 ns, 76.0 cycles
  MEASURE stage_engine 184.0 ns, 184.0 to 184.0 ns, 23.0 cycles
  MEASURE stage_descriptor 8.0 ns, 8.0 to 8.0 ns, 1.0 cycles
    endpoint 2: exact bin 0x20 under salt 0x9e3779b9
  MEASURE one_bin_posts 87 count, 0 outside their bin
    shortest search 608.0 ns, a walk past 63 receives takes at least 504.0 ns
    tb_top.dut.u_host_link.u_txbuf_check: 2004 transmit buffer reads checked, shortest gap after the write 40000 ps

Cause and fix
-------------

The landing unit wrote a whole LAND into the host transmit buffer before it
pushed the frame's descriptor, so the host link started only after the last
payload pair. That cost 12 cycles for 36 bytes and 40 for 256 bytes. It now
pushes the descriptor when it starts the frame. It writes two words a cycle
without a stall, and the transmitter reads one word a cycle after the
descriptor's crossing, so every word is written at least four cycles before it
is read (three since commit cff4da9, below). A testbench check on both
transmit buffers fails any read of a word not written for its frame, and found
five cycles at the least (four since cff4da9). The planted faults of ``make
top-plant-land`` show that the check catches a descriptor longer than its
frame, and that ``top_r1_early_header`` still catches a LAND started before
its frame CRC.

The queue store took four cycles from a push to the delivery even into an
empty queue. A push to an endpoint with nothing in the store and its credit
free now goes straight to the delivery register, unless a read is delivered
in the same cycle, and takes one cycle.

The bar is still missed. The path around the walk takes 71 core cycles, and
with 63 cycles of walk and up to three more from the pipelined commit decision
it must take 59 or less. The rest sits in the protocol engine (five cycles from
a waiting result to taking it and six more before its SRAM reads), the two link
crossings, which hold about three cycles beyond their synchronizers, and the
classifier's dispatch cycle. At line rate a header can also wait behind the
walk of the header before it on the same endpoint, which sets the one-bin
run's tail. Its slowest message spent 800 ns in the match stage and 336 ns in
the protocol engine::

    slowest message, endpoint 1, 1527.0 ns: link 103 classifier 48 queue 8 match 800 engine 336 landing 48 descriptor 8 host_pins 176

Out of context
--------------

``make ooc OOC_TOP=landing_unit`` and ``make ooc OOC_TOP=queue_store``, default
seed, one placement each:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before, grade 8
     - Before, grade 7
     - After, grade 8
     - After, grade 7
   * - landing unit (commit 0945cc6)
     - 177.7 MHz
     - 148.6 MHz
     - 167.1 MHz
     - 149.7 MHz
   * - landing unit (commit cff4da9)
     - 177.7 MHz
     - 148.6 MHz
     - 174.9 MHz
     - 153.5 MHz
   * - queue store (commit 3964043)
     - 104.0 MHz
     - 91.1 MHz
     - 100.2 MHz
     - 86.2 MHz

A first version of the descriptor change reached only 159.5 and 140.7 MHz,
because the start decision also fed the flush of the completion records. The
flush now ignores whether the held command is taken (Core units note, Timing
of the landing unit). Commit cff4da9 then registered the shifted payload pair,
which the early descriptor allows without delaying the LAND, and the worst path
moved into ``landing_blocks``. Its reruns of ``top_long_line_rate`` and
``top_long_renumber`` gave the same figures as 3964043, and
``top_long_unexpected`` 6.756 M/s (6.765 before). The shortest gap between a
transmit buffer write and its read fell from 40 to 32 ns. The queue store's worst path is the same on both sides,
from the round-robin pick into the read address (9.6 ns before, 10.0 ns
after), and it misses the 125 MHz core clock with or without the bypass.

Two cuts in the link crossings were measured on copies of the RTL of commit
22b2646 and not committed, because both change crossings that the clock plan
bounds. Crossing the frame FIFO's write pointer without its two-cycle hold
(``cdc_fifo``) took the host link stage from 12 to 10 cycles, and dropping the
output register of ``cdc_gray`` on top of that took the network link stage
from 12.9 to 11.9 cycles. ``top_latency_one_bin`` then measured 1,039 to
1,047 ns, so the protocol engine must lose about ten cycles as well.

A cut in the classifier was tried and backed out. Dispatching a network frame
in the cycle its last header word arrives saves one cycle, but the arrival
then decides the arbitration between the two links in the same cycle, and the
classifier fell from 183.9 and 169.2 MHz to 157.9 and 131.0 MHz out of
context.

Not checked
-----------

* The bar is not met, and ``top_latency_one_bin`` and
  ``top_long_line_rate_one_bin`` are listed misses.
* The worst latency of ``top_long_line_rate`` rose from 783 to 879 ns between
  0945cc6 and 3964043 while its mean and 99th percentile fell. A rerun that
  prints the stages of the slowest message (same figures) shows it waiting in
  the match stage (248 ns) and in the protocol engine (360 ns, against 184 ns
  alone). Why the bypass moves that tail was not traced further.
* Nothing here was placed and routed, and no full-length run was made on
  grade 7 timing. The stage probes do not run on a netlist.
* The three-cycle margin of the transmit buffer (since cff4da9) holds for any
  phase of the transmit clock by the argument above. The testbench runs one
  phase only.
