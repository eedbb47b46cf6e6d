Specification
=============

The engine is one LFE5U-85F-8BG554C between the network chip on the left side
of the board and the host bridge chip on the right. Frames from the network are
checked and passed on by the network link receiver, steered by endpoint to one
of eight match units, matched against posted receives and turned into landing
commands by the protocol engine. The landing unit copies the payload from the
receive buffer into the host transmit buffer and builds every frame to the
host. Host software posts and cancels receives, hands over unexpected buffers
and reads and writes registers through frames on the host link. The in-flight
table lives in an external 512K x 36 synchronous SRAM.

This note describes the engine as built. Formats, registers and ordering rules
at the ports are in the Interfaces note, the link protocol in the Link note,
the match unit in the Match unit note, the rest of the core in the Core units
note and the Murphi models in the Protocol models note. A figure is marked as
a plan estimate, as read from the RTL, or as measured, and a measured figure
names the run that made it.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Clock
     - Function
   * - Clock and reset
     - ``clock_reset``
     - ``ref_clk``
     - two PLLs, transmit edge clock trees, start sequence, domain resets
   * - Network link, host link
     - ``link`` (``link_lanes_rx``, ``link_rx``, ``link_training``,
       ``link_tx``, ``link_lanes_tx``, ``link_commit_fifo``,
       ``link_txbuf``, and ``link_rxbuf`` in the network link)
     - receive, transmit and core clocks
     - gearing, lane search and deskew, training, framing, CRC, sequence
       numbers, go-back-N replay, early header, credit reports
   * - Classifier
     - ``classifier``
     - core
     - parses both header streams, steers operations to endpoint queues,
       get responses to the protocol engine, UBUF_ADD to the landing unit and
       register frames to the register block
   * - Match units (8)
     - ``match_unit``, two ``match_endpoint``, 18 ``match_ram``
     - core
     - posted and unexpected lists of two endpoints, wildcards, cancel,
       search and commit overlap, renumbering
   * - Protocol engine
     - ``protocol_engine``, ``op_store``
     - core
     - in-flight table, eager slots, truncation, landing commands
   * - SRAM controller
     - ``sram_ctrl``
     - core
     - pipelined no-bus-latency SRAM, registered I/O, fixed read latency
   * - Landing unit
     - ``landing_unit``, ``landing_rings``, ``landing_blocks``
     - core
     - LAND, COMPLETE, REG_DATA and EVENT frames, unexpected-buffer rings,
       receive-buffer block return
   * - Credits
     - ``credit_unit``, ``credit_pools``
     - core
     - cumulative credit counts of both links, message pool revoke and
       release
   * - Registers
     - ``reg_block``
     - core
     - configuration, status, counters, error capture, event trace

``tme_top`` holds the clock and reset unit, the two links and ``engine_core``,
which holds every core unit. All core logic runs on one 125 MHz clock. Both
links are the same design, with the receive buffer and its ``payload_done``
counter present only in the network link.

Sender-side abort is not built (see the last section).

Clocks, banks and memories
--------------------------

The clocks and every crossing are in the Clock and reset plan, and pins and
banks in the Pin and bank plan. In short:

* ``core_clk`` is 125 MHz from the left PLL. Each transmitter runs on a
  125 MHz CLKDIVF output of a 250 MHz edge clock from the PLL of its own side.
  Each receiver runs on its peer's forwarded clock, divided the same way.
* The network link (transmitter and receiver) is in bank 6 on the left, the
  host link in bank 3 on the right, both at 2.5 V. The SRAM uses banks 0 and
  1, reset and status bank 4, the configuration flash bank 8, all at 3.3 V.
  149 of the 259 I/O are used.

.. list-table:: Memories
   :header-rows: 1

   * - Memory
     - Instance
     - Size
     - Mapping
     - Block RAMs
   * - match unit tables
     - ``g_match[u].u_match.g_ram[0..17]``
     - 18 x 1K x 18, true dual port, for each of 8 units
     - DP16KD
     - 144
   * - receive buffer
     - ``u_net_link.g_rxbuf.u_rxbuf``
     - 24 KB, 2 x 3,072 x 32, written on the receive clock, read as 64 bits
       on the core clock
     - DP16KD
     - 12
   * - host transmit and replay buffer
     - ``u_host_link.u_txbuf``
     - 4,096 words, 2 x 2,048 x 32
     - DP16KD
     - 8
   * - network transmit and replay buffer
     - ``u_net_link.u_txbuf``
     - 1,024 words, 2 x 512 x 32
     - DP16KD
     - 2
   * - header stream FIFOs
     - ``u_stream`` in each link
     - 64 x 36 network, 2,048 x 36 host
     - PDPW16KD network, four DP16KD of 2048 x 9 host
     - 5
   * - credit tables of the transmitters
     - ``u_tx.credit_table`` in each link
     - 64 x 32
     - PDPW16KD
     - 2
   * - operation store
     - ``u_protocol_engine.u_op_store``
     - 16 endpoints x 32 x 144
     - PDPW16KD
     - 4
   * - eager slot table
     - ``u_protocol_engine.slot_table``
     - 256 x 97
     - PDPW16KD
     - 3
   * - unexpected-buffer rings
     - ``u_landing.u_rings``
     - 16 endpoints x 64 x 64
     - DP16KD
     - 4
   * - classifier drop queue
     - ``u_classifier.drop_memory``
     - 512 x 15
     - DP16KD
     - 1
   * - endpoint queues, result FIFOs, small FIFOs, credit counts
     - match endpoints, protocol engine, links, credit pools
     - 64 entries or fewer
     - distributed RAM
     - 0
   * - in-flight table and records
     - external SRAM
     - 512K x 36
     - off chip
     -

The block RAM column is our count from the RTL sizes and the mapping that
``make synth`` chose for each memory (see Block RAMs below).

The in-flight table has 32K entries of 16 SRAM words (word ``16h + w`` for
handle ``h``), which is the whole SRAM. The protocol engine uses words 0 to 5
of an entry. Words 12 to 15 of entries 0 to 8,191 form the record area, one
record for each unexpected entry of the engine (``1024 * unit + index``).

Sizes and margins
-----------------

Header rate
~~~~~~~~~~~

A link carries 8 lanes at 500 Mb/s, 4 Gb/s or 125 M words/s. The smallest
network frame is 16 words (64 bytes): a framing word, four header words, the
header CRC, nine payload words (36 bytes) and the frame CRC. Back-to-back
minimum frames therefore arrive at 7.8125 M a second, one every 16 core
cycles, which is the statement of work's 7.8 million headers a second. The
largest frame is a 256-byte fragment in 71 words.

With every header and every post aimed at one endpoint, that endpoint's port
of its match unit has 16 cycles for a header and a post, so a result may take
at most 8 cycles on average. The match unit testbench measured the figures
below (case ``match_rate`` of ``make match-test``, run on the tree of b80c8e9
with the uncommitted match unit changes of 16:33):

.. list-table::
   :header-rows: 1

   * - Load on each endpoint of a unit
     - Cycles a result
     - Limit
   * - post then fitting header, lists short
     - 5.26
     - 8
   * - header then post, every post takes a stored message
     - 4.50
     - 8
   * - post and header pairs beside 511 other posted receives
     - 7.50
     - 8
   * - headers alone against full posted lists
     - 9.00 and 11.01
     - 16
   * - one endpoint alone, then beside the other endpoint's long walks
     - 5.00 and 5.00 (ratio 1.000)
     - no change

A long walk delays only its own endpoint, as the statement of work requires.
Behind the match unit the rate is set by the host link and the credits
(below).

Latency
~~~~~~~

The limit is 1 us (125 core cycles) from the last header bit at the network
pins to the first LAND bit at the host pins, when the match is among the first
64 posted entries. The worst such header finds its only fitting receive at
position 64 of one bin, behind 63 receives of the same bin that do not fit
(keys that collide under the salt). Its walk passes those 63 entries at one a
cycle, which takes 504 ns at 125 MHz and would take 630 ns at 100 MHz. The rest
of the path must therefore fit in 62 core cycles, and a slower core clock
cannot help, so the core clock stays at 125 MHz on grade 7 as well and the
fixed part of the path is cut instead. Pipelining the match unit's commit
decision may add up to three cycles to the search, which leaves 59 cycles for
everything but the walk.

The table gives each stage in core cycles. The plan column is the
architecture's budget, the RTL column our reading of the pipeline depths, and
the measured column the mean of ``top_latency_one_bin`` (36-byte payloads) in
``make top-test`` at commit 6007628, taken by the stage probes of the
top-level testbench (Top-level verification note, Rates and latency). The
256-byte payloads give the same figures, and so did the RTL of commit f13902e,
which made the last cut.

.. list-table::
   :header-rows: 1

   * - Stage
     - Plan
     - RTL reading
     - Measured
   * - Network link: IDDRX2F, lanes, header CRC, header FIFO and its crossing,
       up to the classifier taking the descriptor
     - 6
     - 9
     - 10.9
   * - Classifier: four header words, dispatch, output register
     - 7 (with the crossing)
     - 6
     - 6
   * - Queue store, push to delivery
     - 
     - 1 (4 through the block RAM)
     - 1
   * - Match unit at the head of a list, with the protocol engine's grant
     - 10
     - 
     - 12 (``top_latency_frame_crc``)
   * - Walk of 63 more entries
     - 63
     - 63
     - 63
   * - Protocol engine with three SRAM reads, up to the landing command
     - 12
     - 15
     - 15
   * - Landing unit, command to frame start
     - 10 (landing, crossing, framing, ODDRX2F)
     - 1
     - 1
   * - Landing unit, frame start to descriptor taken by the host link
     - 
     - 1
     - 1
   * - Host link: descriptor crossing, transmitter, ODDRX2F, first bit at the
       pins
     - 
     - 11
     - 11
   * - Total, match at position 64 of one bin
     - 108 (864 ns)
     - 
     - 967 ns (36 and 256 bytes)

The match unit row is the search of ``top_latency_frame_crc`` (a one-entry
list), and the walk is the rest of the 75 cycles that the same stage takes in
``top_latency_one_bin``. Every search of the one-bin case is checked to be at
least as long as the walk, which confirms that the 64 receives share a bin.

The cuts so far, in the order they were made:

* The landing unit sends a LAND's descriptor to the host link as it starts the
  frame, instead of after writing the last word. It writes two words a cycle
  without a stall, while the transmitter reads one word a cycle and sees the
  descriptor only after its crossing, so it never reaches a word that is not
  written yet (Core units note, Landing unit). This saved 11 cycles for a
  36-byte payload and 39 for 256 bytes, which had made the larger payload
  224 ns slower.
* A push to an idle endpoint passes the queue store's block RAM and reaches the
  match unit two cycles after the push instead of five.
* The protocol engine grants in any cycle that does not follow a grant, which
  saves a cycle in the match stage, and a match or a post that took an
  unexpected message issues its SRAM reads from F0 on when it is alone in the
  front end. Its reads then return while it passes the last front stages, and
  the engine stage fell from 23 to 15 cycles (Core units note, In-flight
  cache and pending writes).
* Each ``cdc_gray`` publishes its Gray code in the edge that updates the count
  and decodes the crossed count without a register, which takes two cycles off
  the header stream crossing, and each ``cdc_fifo`` holds its write pointer
  for one cycle instead of two, which takes one off the descriptor crossing of
  the host link (Clock and reset plan, Clock domain crossings).

The 256-byte payload is no longer slower, because the walk covers its frame
CRC, which arrives 65 words after the header CRC. A LAND still never starts
before its frame CRC has checked. When the match is fast and the payload long
(``top_latency_frame_crc``, 256 bytes at the head of a list), the LAND waits
for the check and the latency is 695 ns.

The path around the walk now takes 58 cycles against the 59 above, and
``top_latency_one_bin`` passes with 33 ns to spare. The rest of the
descriptor crossing was kept. Without any hold and without the output
register of ``cdc_fifo`` the host link stage takes two cycles less, but the
transmitter then reads the first words of a LAND one core cycle after the
landing unit writes them (8 ns at the testbench's clock phase, and close to
nothing at the worst phase), where the transmit buffer now keeps two cycles
(Clock and reset plan, Clock domain crossings).

Under load the latency grows further. At line rate a header seldom finds the
protocol engine's front end empty, so its reads go out from the operation queue
instead of from F0, and the engine stage takes 22 cycles on average instead of
15. LANDs also queue in front of the host link's transmitter, which is 96 %
loaded. In the full-length runs of the RTL of commit 6007628 (run record
"Protocol engine latency cut") ``top_long_line_rate`` has a mean of 590 ns and
one message of 100,000 over the bar (1,151 ns).

With the 63-cycle walk the rest of the path would have to fit in 62 cycles,
and at line rate it takes 68 (``top_latency_line_rate_one_bin``, 1,600
messages) to 77 (``top_long_line_rate_one_bin``, 100,000 messages). So every
header to an odd endpoint of these loads misses the bar: the odd endpoints
average 1,048 and 1,119 ns, the even ones 535 and 609 ns, and the worst is
1,087 and 1,391 ns (RTL of commit a29e516, run record "Latency at line rate
behind one bin").

The two endpoints of a match unit walk through their own ports, so a walk
never holds up the other endpoint's search. Behind the match units, though,
every result takes the protocol engine's grant and execute stage, the landing
unit and the host link, each in order. A LAND holds the landing unit for 13
core cycles and the host link for 15 of the 16 cycles between headers, so the
host link is 96 % loaded and works off a backlog mostly in slots that bring no
result. The walk of 64 cycles moves each odd result four header slots later.
When the network chip sends in turn, two of any four headers are odd, the
walkers' results fill exactly the slots that the even results leave free, and
the even endpoints take as long as without the walks (531 ns against 539 ns,
RTL of commit d8baba8, run record "Latency at line rate behind one bin, with
reposts beside the headers"). A walk a little longer than a multiple of 32
cycles brings each walker's result just ahead of an even one instead, and at
77 blocking receives the even endpoints average 644 ns.

When the chip draws at random among the 8 messages it holds, the odd headers
among any four in a row vary from none to four. About a quarter of the slots
then bring two results to the engine and a quarter none, and an even header
waits behind the LANDs of the clump ahead of it, whatever its own search took.
In ``top_latency_line_rate_one_bin_random`` (seeds 1 to 4, RTL of commit
a65e6d8, run record "Latency at line rate behind one bin, in random order")
the even endpoints average 689 to 703 ns against 530 ns in turn and reach
998 to 1,079 ns, although each of them matches at the head of a list. The
loss of 159 to 173 ns is taken on the host link (81 to 91 ns), in front of the
landing unit (41 to 45 ns), in the engine (29 to 31 ns, about 12 ns of it
waiting for the landing unit) and at the grant (5 ns). Without the walks the
random order costs nothing (531 to 532 ns). A grant that prefers short
searches cannot help, because the queue forms behind it. A mend would change
the order where the queue forms, in the engine's landing FIFO, and have the
landing unit keep the backlog out of the host link's in-order transmit
buffer. It is not built.

SRAM words per fragment
~~~~~~~~~~~~~~~~~~~~~~~

The SRAM runs at 125 MHz, so at 70% efficiency it gives 87.5 M words a second.
The plan allowed at most 8 words for each fragment, the post's own writes
included, which is 62.5 M words a second at line rate. The protocol engine as
built uses:

.. list-table::
   :header-rows: 1

   * - Operation
     - Reads
     - Writes
   * - post stored as a receive
     - 0
     - 3
   * - EAGER first fragment, matched
     - 3
     - 1
   * - EAGER first fragment, unexpected (record)
     - 0
     - 4
   * - post takes an unexpected eager message, complete or still open
     - 2
     - 1 or 3
   * - EAGER_CONT to a receive, to a record
     - 3
     - 0, or 1 and 2 on the last fragment
   * - RTS matched, unexpected
     - 2, 0
     - 3, 3
   * - post takes an unexpected RTS
     - 2
     - 5
   * - cancel found, not found
     - 0
     - 1, 0
   * - get response accepted, dropped
     - 3
     - 1 (2 when it ends the transfer), 0

A single-fragment eager message takes 7 words whether it is matched (3 + 4) or
unexpected (4 + 3), 54.7 M words a second at line rate. A later fragment takes
at most 5. An RTS takes 8 words matched and 10 unexpected, which at one RTS
every 16 cycles is 78.1 M words a second, above the plan's 8 words a fragment
but inside the 87.5 M limit. The controller adds one idle cycle when it turns
between reads and writes, which an operation does at most twice. A transfer
of one get response adds 5 words. The full-length runs measured 7.00 words a
fragment at line rate, 7.50 with every RTS unexpected (15 a transfer with its
get response) and 6.17 with every eighth message a 1 KB rendezvous transfer
(Top-level verification note, Results).

Host link
~~~~~~~~~

The host link carries 125 M words a second in each direction, a figure fixed
by the host bridge and the board. A matched single-fragment message in a
minimum network frame becomes a LAND of 15 words (framing, four header words
with the completion, nine payload words, CRC), one word more when the receive
was posted with any tag. An unexpected one becomes a 15-word LAND into its
unexpected buffer, and later a 2-word completion record in a COMPLETE frame of
up to eight records (3 + 16 words), 2.375 words a record. So:

* Matched, 125 / 15 = 8.33 M messages a second, above the header rate.
* Unexpected, 125 / 17.375 = 7.19 M messages a second, below the header rate.

This contradicts the statement of work's 7.8 million headers a second for
back-to-back unexpected short messages. The host-link rate is the external
figure, so we keep it. Headers are still matched at 7.8 M a second, but
unexpected short messages at line rate are limited to 7.19 M a second by the
host link, and credits hold back the surplus. While the host link is saturated
and credit counts change, the transmitter also forces a 6-word control frame
every 256 cycles, which lowers these figures to 8.14 M and 7.03 M a second.

The full-length runs of ``make top-long`` measured more words than this
budget:

.. list-table::
   :header-rows: 1

   * - Run
     - Host-link words a message
     - Rate
   * - ``top_long_line_rate``, matched
     - 15.99 (control frames 6.2 %)
     - 7.811 M completions a second, at 99.9 % load
   * - ``top_long_unexpected``
     - 18.67 (LAND 15.0, COMPLETE 2.61, control 1.06)
     - 6.689 M completions a second, against 7.03

Control frames take more than the forced one in 256 cycles, and COMPLETE
frames leave with about five records rather than eight (a partial frame goes
out after 32 idle cycles), so the unexpected path misses its own figure. The
Top-level verification note has the runs.

In the other direction a POST is 8 words and a UBUF_ADD with eight addresses
20, so one post and one unexpected buffer per message use at most 10.5 of the
16 words.

Block RAMs
~~~~~~~~~~

The statement of work estimates 12 block RAMs a match unit and 146 in all.
At 1K x 18 a port, 1,024 posted entries of 125 bits need 7 block RAMs,
1,024 unexpected entries need 7 (105 bits, laid out so that each next
pointer has an 18-bit word of its own and can be written without a read), and
the four bin tables 4 more. A unit therefore needs 18, and eight units 144
(see the Match unit note for the map). Putting 144 in place of the statement
of work's 96 raises its total to 194. The count of the RTL is:

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - RTL
   * - Match units
     - 144
     - 144
   * - Queue store
     - 0
     - 3
   * - Network link (receive buffer, header FIFO, credit table, transmit
       buffer, header stream)
     - 15
     - 15 + 1
   * - Host link (transmit buffer, header FIFO, credit table, header
       stream)
     - 6
     - 8 + 4
   * - Classifier (drop queue)
     - 2
     - 1
   * - Protocol engine (operation store, slot table)
     - 10
     - 11
   * - SRAM controller
     - 1
     - 0
   * - Landing unit (rings)
     - 8
     - 4
   * - Registers, counters, trace
     - 4
     - 4 (two counter lanes, two for the trace ring)
   * - Total of 208
     - 190
     - 195

The run record "First whole-design build on grade 8" confirmed 181 DP16KD
with the hierarchy kept, and 179 in the flat netlist, where the network
transmit buffer was removed because nothing wrote it yet. Since then the queue
store (3), the protocol engine's rework and the peer credit FIFO have changed
the count. ``make pack`` on the flat
netlist of commit 4d92222 placed 189 DP16KD, after four more for the host
header FIFO and the classifier's drop queue, and the counters and event trace
add four more. ``make pack`` on the flat netlist of commit c2740c3, with the
get window, counters and trace, places 195 DP16KD of the 208, which leaves
13. The RTL column gives the count of each unit as ``constraints/bram_anchor.py``
anchors it in that run.

Logic and timing
~~~~~~~~~~~~~~~~

The statement of work estimates 49,800 LUTs. ``make pack`` on the flat
netlist of commit c2740c3 takes 68,816 logic cells (TRELLIS_COMB) of the
device's 83,640 (82.3 %) and 46,245 flip-flops (55.3 %), and the netlist of
commit 1b99406, with the latency cut of the protocol engine and the match
unit mapping, 68,741 logic cells (82.2 %) and 46,474 flip-flops in the pack of
``make pnr``. The design fits but is well above the estimate. The match units and the protocol engine are
the largest overruns (see the Core and Match unit notes). The core clock of
125 MHz is not met in the routed design (see the place-and-route run
records).

Receive buffer against the credit round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each endpoint owns a 1 KB region of 16 blocks of 64 bytes. A frame takes its
blocks when the network chip sends it and gives them back when the landing unit
has copied the payload. Reading the RTL, a minimum frame matched at the head of
its list frees its block about 70 cycles after it starts on the line, and the
credit then takes about 40 cycles more to reach the network chip (pool visit,
crossing, control frame, and a peer turnaround of about 16 cycles, assumed).
About 110 cycles at one frame every 16 cycles keeps 7 blocks busy, so one
endpoint can take the whole link with its 16 blocks. A match at position 64
adds 62 cycles (11 blocks). A 256-byte fragment takes 4 blocks and holds them
until its frame CRC has checked and its 64 words are copied. At one fragment
every 71 cycles that is about 160 cycles or 10 blocks, and about 200 cycles or
12 blocks with the match at position 64. Beyond that only the endpoint's own
frames wait. The get region (8 KB, blocks 256 to 383) is outside the endpoint
regions.

Queues against the credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

An endpoint can have at most 16 network operations outstanding (each frame
takes at least one of its 16 blocks) and 8 host operations (its queue
credits). Its queue in the queue store and its operation store hold 32 each, so
neither can fill and the classifier never waits for an endpoint. The header
FIFO of the network link holds 64 entries. A network frame uses at most 6 of
them and takes at least 16 cycles on the line, so the FIFO only fills while the
classifier waits for the protocol engine to take a get response. A frame that
finds its FIFO full is dropped and negatively acknowledged, and the peer
replays it.

The host FIFO is sized to the host credits instead, so that no credited host
frame is dropped however long the classifier stalls:

* 16 endpoints x 8 queue credits, each a POST of at most 7 entries
  (descriptor and six header words): 896 entries. A CANCEL takes 4.
* 16 control credits, each a UBUF_ADD of at most 18 entries (descriptor, one
  header word and eight addresses of two words): 288 entries. A REG_WR takes
  3 and a REG_RD 2.

That is 1,184 entries. The next power of two is 2,048 (four block RAMs of
2048 x 9), which leaves 864 entries spare. ``top_host_stream_stall`` holds the
classifier while the host bridge sends all 144 frames and sees no NAK, where
the 512 entries of commit 4eb29d5 dropped and replayed four times.

A frame for a disabled endpoint keeps its credits until its EVENT leaves the
classifier's drop queue. At most 16 network frames (one block each at least)
and 8 host frames (queue credits) can therefore wait for each endpoint, 384 in
all, and the drop queue holds 512 (one block RAM). ``top_disabled_flood`` fills
it to 8 with EVENTs queued behind 256-byte LANDs.

The queue credits of the host link must turn around within 8 credits times
the interval between one endpoint's operations: 128 cycles with every header
and post on one endpoint at line rate, 512 cycles with four busy endpoints and
2,048 cycles with all sixteen. The turnaround runs from the POST through the
match, the protocol engine and the credit unit to the host bridge. It was
about 95 cycles with an immediate report, and up to 256 cycles more while
reports waited for a control frame on a loaded host link. Every data frame to
the host bridge now carries a queue credit hint in its framing word
(Interfaces note, Credits), so the report waits only for the next data frame,
and the host link's 128-cycle credit interval was dropped.

The testbench's ``queue_credit_round_trip`` figure runs from a POST handed to
the host link to the report that returns its credit. The hints are from
``make top-long`` at commit 40d8dd3, which limits each hint to three
credits. The figures before them are from runs of 5,000 and 8,000
messages on the RTL of commit e695c0d with the same testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Budget
     - Before, mean and worst
     - With hints, mean and worst
     - Host link load
   * - ``top_long_renumber``, one endpoint
     - 128 cycles
     - 141 and 250 (5,000 messages)
     - 114.8 and 239
     - 96.0 % (81.0 % at 6.27 M/s, commit 5dd5d9f)
   * - ``top_long_four_endpoints``, four endpoints
     - 512 cycles
     - not run
     - 129.9 and 239
     - 96.0 %
   * - ``top_long_line_rate``, sixteen endpoints
     - 2,048 cycles
     - 2,021 and 2,118 (8,000 messages)
     - 122.0 and 239
     - 96.0 %

The mean now leaves 13 cycles (10 %) with one endpoint, 382 with four and
1,926 with sixteen, and the worst credit of every case comes back within 239
cycles. The one-endpoint margin is the one that the match unit's pipelining
eats into, and each added cycle of the path is a cycle of it. In a first
version of the hints (commit 07eee1d) a pool that moved by four or more
between two hints lost that step until its next credit word, which at line
rate over sixteen endpoints comes every 2,048 cycles or so, and the worst
credit took 2,086 cycles. The transmitter now moves the host's count by at
most three a hint and hints the pool again.

In ``top_long_unexpected`` the round trip is 2,277 cycles on average. The host
link is full there (97.8 %), so operations wait in the engine for room in the
host transmit buffer (not traced further), and the rate of that case is set by
the host link, not by the credits.

The hint rule is checked by a model of its own (Protocol models, Queue credit
hint model), and in every top-level case the host bridge model flags a pool
granted beyond its size. A hint raised by one is caught by both, as a planted
fault in the model and in a scratch copy of the RTL.

Replay buffers against the acknowledgement round trip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A sender keeps at most 32 unacknowledged frames (sequence numbers modulo
128). On the host link an acknowledgement comes back about 70 cycles plus one
frame length after a frame starts: the host bridge stores and checks the frame,
answers in its next framing word or within 32 cycles in a control frame, and
our receiver applies the acknowledgement at the header CRC and passes it to the
transmitter through a crossing. For 15-word LANDs that is about 6 frames in
flight against a window of 32. The host transmit buffer (4,096 words) holds 32
frames of the largest size (2,304 words) plus the 72 words that the landing
unit keeps free for the frame it builds. The network transmit buffer (1,024
words) holds 32 GET_REQ or FIN frames of 6 words (192 words). Both round trips
are estimates, and the peers' turnaround is assumed.

Resets
------

No port accepts a transfer while the logic behind it is in reset. Ready stays
low at every core stream port and at the SRAM controller while ``core_rst`` is
high. A link keeps its core side closed (no header taken, no frame or credit
report accepted, transmit buffer writes ignored) while the core is in reset and
for 32 transmit cycles after. It pauses its core side in the same way, dropping
nothing, while its transmitter is in reset and for 32 transmit cycles after.
The testbench asserts that no header is taken from a link during a core
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Cause
     - Cleared
     - Kept
   * - Pin or PLL lock
     - ``rst_n`` low, or either PLL unlocked
     - everything, in the start sequence of the Clock and reset plan. Both
       links train with the flush flag.
     - SRAM contents
   * - Core alone
     - CONTROL bit 2, stretched to 16 cycles
     - classifier, match units, protocol engine, SRAM controller, landing
       unit, credits, registers (endpoints disabled, threshold 4,096, salt 0,
       split 512, counters and error capture cleared, trace restarted)
     - SRAM contents, link error and retrain counts
   * - Link retrain
     - CONTROL bit 0 or 1, four TRAIN_A words from the peer, 4,096 cycles
       without frame sync
     - alignment and framing of that link
     - sequence numbers, replay buffer, credit counts, early-header record,
       frames already in the header FIFO
   * - Link transmitter alone
     - ``net_tx_rst`` or ``host_tx_rst``, asserted only with the pin or lock
       reset in this design
     - training and transmit framing of that link, as a retrain
     - sequence numbers, replay buffer, credit reports, the crossings, the
       link's receiver, the core
   * - One or both links (``link_rst``)
     - only with the pin or lock reset in this design
     - receivers, transmitters and core-side FIFO ends of the link, and the
       core through a core reset request. The links train with the flush
       flag.
     - SRAM contents

Core reset alone
~~~~~~~~~~~~~~~~

A write of CONTROL bit 2 resets the core for 16 cycles. The write is not
answered, because the reset clears the answer before it is sent. While the core
is in reset, both links enter training and set the flush flag. Each peer then
drops its open eager slots, its outstanding gets and its unacknowledged
frames, both sides restart their sequence numbers at 0, and every credit pool
restarts full, so nothing from before the reset lands after it. The core side
of each link stays closed until the transmitter's hold has ended and its echo
has crossed back, about 38 core cycles after the core reset ends. The match
units then clear their bin tables in 512 cycles, taking operations into their
queues meanwhile. STATUS bit 2 (core ready) rises once every credit pool has
been reported again. The in-flight table is not cleared. Host software
reinitializes any entry that it reuses and enables the endpoints again.

Link domain resets alone
~~~~~~~~~~~~~~~~~~~~~~~~

In this design the transmit and receive domains of a link are reset only
together with everything else. The testbench forces them alone
(``top_domain_resets.txt``) to check that the ports stay closed and that
traffic can start in the first cycle after.

A reset of one transmit domain alone acts as a retrain of that link. Training
and the transmit framing restart, while the sequence numbers, the replay
buffer, the credit reports and every crossing are kept, and the core side of
the link pauses without dropping anything. Traffic resumes by replay.

A reset of the link domains of one or both links (``link_rst``) also resets
the receivers and the core-side FIFO ends, and the links train with the flush
flag. The flushed peers restart every credit pool full and drop their open
slots and gets, so a link that is reset while the core runs requests a core
reset as well (Link note, Resets). The core's credit counts, landing state and
slot table then restart with the peers', and traffic resumes once host
software has enabled the endpoints again. ``top_link_reset_alone`` resets each
link alone in mid-traffic and checks the traffic after it and every credit
pool at the end. ``top_domain_resets`` resets both links together and checks
the port rules.

What the models found and decided
---------------------------------

The link protocol, the search and commit overlap of one match endpoint and
the ordering inside the protocol engine are model-checked in Murphi. ``make
model`` runs nine configurations outside CI, at the small sizes given in the
Protocol models note, and each reported no error. The models depend on every
rule below. The four marked as findings were found by the model runs and were
not in the plan. ``make model-plants`` breaks each rule listed with a plant
and passes only if the named run then fails.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - Rule
     - Run of ``make model``
     - In the RTL
   * - Finding: a get's epoch advances at a retrain only if a response under
       its current epoch has been accepted since the last advance (Interfaces
       note, Where requests meet)
     - ``link_retrain``, plant 3
     - built
   * - A get response is accepted when it covers the first byte not
       accepted, and lands from that byte on, so the jobs of a get and of its
       re-request may cut it at different offsets (Interfaces note,
       Rendezvous transfers)
     - ``link_get``, ``link_retrain``, plant 6
     - built in the execute stage of the protocol engine
   * - The network chip keeps one job for each get-window slot, and a GET_REQ
       replaces the job of its slot
     - ``link_get``, ``link_retrain``
     - a requirement on the network chip
   * - The sequence numbers exchanged in training acknowledge every frame the
       receiver took before the retrain, so a request that was acknowledged
       has reached the network chip and only such a get is requested again
     - ``link_get``, ``link_retrain``, plant 2
     - built
   * - A transmitter replays once for a NAK value, and a lost or repeated NAK
       is recovered by the acknowledgement time-out
     - ``link_eager``
     - built, with the NAK guard and time-out of the Interfaces note
   * - A receiver takes the credit words of a control frame only when its
       sequence field, the number of the sender's next new data frame, is
       the receiver's next expected number, so a release never overtakes a
       fragment that a replay still owes (Interfaces note, Acknowledgement,
       NAK and replay)
     - ``link_release``, ``link_release_open``, plant 7
     - built
   * - The engine cuts the open slots of a released endpoint only once its
       network header stream is idle, and a message finished before the
       release is never cut (Interfaces note, Message pools and the split)
     - ``link_release``, plant 8
     - built in the classifier's slot cut
   * - Finding: a posted class that a header's search skips because its bin
       is empty must not miss the first entry that the commit ahead adds
     - ``match``, plant 9
     - built as empty tests set at the commit start, with forwarding
   * - A search is loaded at the commit start of the operation ahead, or on
       arrival when none is loaded, so it overlaps at most one commit. Every
       bin word that commit writes is forwarded, and a walk reads a table
       only after the commit's last step on it. Nothing is replayed.
     - ``match`` (plant 4), ``match_comms`` (plant 1)
     - built
   * - A commit counts every bin it unlinked from or appended to as written,
       even when the bin's head and tail stay the same
     - ``match``
     - built
   * - A renumbering step is atomic with respect to commits, and a commit is
       applied in one step
     - ``match``, plants 2 and 3
     - the step is built, the commit takes up to three cycles (below)
   * - Finding: when an operation executes, every younger operation in flight
       that has already looked up a word it writes takes the new value
       (Interfaces note, Protocol engine and SRAM controller)
     - ``engine``, plant 6
     - built as the read holders (below)
   * - Writes enter the in-flight cache and the pending-write queue at
       execute. A read looks in the cache, then in the queue, then goes to the
       SRAM, and reads do not fill the cache.
     - ``engine``, plant 8
     - in another form (below)
   * - Finding: an EAGER_CONT is not granted while an older operation of its
       endpoint that writes the eager slot table is in flight (same section)
     - ``engine``, plant 5
     - built except for last fragments (below)
   * - The slot table is read by a fragment after its grant and written at
       execute, and a post that takes an unexpected message reads the slot
       state at execute
     - ``engine``
     - built

Where the RTL meets a rule in another form, the model checks the rule and not
the RTL:

* The match unit takes every bin word that the running commit writes from the
  commit's registers (Match unit note, Commit and search overlap), so a class
  that the commit fills is never seen as empty. It also spreads a commit over
  one to three cycles and lets a walk read a table only after the commit's
  last step on it. The model contains neither.
* The protocol engine has no in-flight cache. A read is issued only while no
  write waits, and every later write is patched into the read holders (Core
  units note, In-flight cache and pending writes). The model has a one-line
  cache and a pending-write queue instead.
* ``slot_busy`` counts first fragments and posts that take a message, not last
  fragments. This is safe because the next fragment on a slot after its last
  fragment belongs to a new message, whose first fragment is counted and
  cannot be sent before the slot's credit has returned.

The test cases made from the models' counterexamples are named in the
Design review note, in the rows they belong to.

Sender-side abort
-----------------

A sender-side abort arrives as an ABORT frame. If the RTS is still unexpected
it is removed through the match unit, which returns its message credit. If the
transfer has matched, its gets stop and the receive completes with status 4
(aborted). The completion record has the status code, which the engine also
gives to an eager message cut at the release of its disabled endpoint. The frame
type, the match unit operation and the protocol engine action are not built,
and the growth must stay under a tenth of the protocol engine and the match
units.
