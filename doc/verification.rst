Top-level verification
======================

The top-level testbench drives ``tme_top`` at its pins under Verilator. A thin
SystemVerilog shell (``tb/top/tb_top.sv``) holds the engine, the SRAM model and
the pin-level PHY of both peers. Everything else runs in C++ behind DPI calls:
a network-chip peer and a host-bridge peer, each on its own link layer, a
scoreboard with the reference model of the matching rules, and the case runner
that steps through a case file in simulated time. The reference model predicts
every frame the engine sends to the host and every GET_REQ and FIN it sends to
the network chip. We check the engine only at its pins and through one probe on
the match unit queues, which gives the commit order that the rules are defined
in.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/top/tb_top.sv``
     - engine, SRAM model, peer transmitters and receivers at the LVDS pins,
       forced domain resets, port assertions during resets
   * - ``tb/top/commit_probe.sv``
     - bound into every ``match_unit``, reports each endpoint queue push
   * - ``tb/top/phy.cpp``
     - drifting peer clocks, lane skew and jitter, word alignment of the
       engine's transmit pins
   * - ``tb/top/link_peer.cpp``
     - link layer of a peer: training, flush, framing, CRCs, sequence numbers,
       go-back-N replay, control frames, injected faults
   * - ``tb/top/network_peer.cpp``
     - network chip: eager and rendezvous messages within the engine's credits,
       get responses, revoke and release of message pools
   * - ``tb/top/host_peer.cpp``
     - host bridge: posts, cancels, unexpected buffers and register accesses
       within the host credits, and every frame from the engine
   * - ``tb/top/scoreboard.cpp``
     - pairs stimulus with commits, feeds the model and compares its
       predictions with what the engine sends
   * - ``tb/top/case_runner.cpp``
     - case language, waits, resets, load runs and measurements
   * - ``refmodel/``
     - reference model and frame formats, shared with ``make refmodel-test``
   * - ``sim/sram_model.sv``
     - 512K x 36 pipelined no-bus-latency SRAM, two-cycle write data and
       read data after the second clock

Pins and clocks
~~~~~~~~~~~~~~~

The reference clock is 100 MHz. Each peer transmits on its own forwarded
250 MHz clock, set in ppm and ramped to a new value over a given time
(``drift``), so the engine's receivers and transmitters see both faster and
slower peers. A word goes out as four bits on each of eight lanes, most
significant bit first, with the clock edge aligned. Lane skew is given per
lane. Whole bits of skew come from a per-lane bit history and the remainder is
a delay shorter than one bit, with random jitter per edge on top. The remainder
stays under a bit because Verilator 5.046 applies an intra-assignment delay late
when the signal changes again before the delay has matured. The SRAM model
drives read data from its own process for each access for the same reason, since
its clock-to-out plus board delay (8.2 ns) is longer than a clock period.

The engine's transmit pins are sampled a quarter period after each clock edge.
The word boundary is taken from the phase that shows four ``TRAIN_A`` words in
a row.

Peers
~~~~~

Both link layers follow the Interface note. A peer reports locked after two
good training blocks and leaves training at the end of a block once both sides
are locked (``training follow`` also waits until the engine has left). Its
receiver leaves training as soon as it sees the engine's idle run, because the
engine may start sending before the peer has finished its own block. A flush
restarts sequence numbers and credits on both sides and drops the peer's
unacknowledged frames, open eager slots and queued get responses.

The network chip sends round-robin over the endpoints, alternating with get
responses. It takes buffer blocks, message credits and eager slots exactly as
the credit table says, and answers a revoke with a release. For gets it keeps
one job for each get-window slot, named by the slot in the get tag, and a
GET_REQ replaces the job of its slot. Jobs take turns, one response each, and
the responses of a job go out in offset order, 256 bytes each. With
``lose_responses on`` a retrain drops every job, so only the responses already
handed to the link layer survive it, in the replay buffer. The host bridge
sends the oldest frame whose pools have room. A cancel may pass posts that wait
for posted-entry credits, unless it cancels one of them. It keeps the
unexpected-buffer ring of every enabled endpoint topped up.

Checking
~~~~~~~~

The commit probe reports each push into an endpoint queue. The scoreboard pairs
the push with the oldest frame of that kind that the peers sent to the
endpoint, and applies it to the model. Frames passed over were dropped by the
engine. Every dropped frame must have an EVENT, and a frame sent after the
endpoint's enable was answered must never be dropped.

The model keeps one stream of expected host frames per endpoint, in commit
order. Each LAND and completion record must be the next one in its endpoint's
stream and equal in every field, payload included, except the fields that the
Interface note leaves open:

.. list-table::
   :header-rows: 1

   * - Field
     - Accepted
   * - ``truncated`` of a LAND that is not the last
     - either value
   * - ``has_tag`` of a LAND that is not the last
     - either value, with the message's tag when set
   * - ``unexpected``, source and l4 of a later fragment in an unexpected buffer
     - either value (the note defines them for the first fragment only)

Rendezvous LANDs bypass the endpoint queues. They are checked against the
transfer's state: bytes and payload in offset order at the buffer address
plus offset, each within a get already asked for, ``complete`` (with ``truncated`` and ``has_tag`` as the
receive asks) on the LAND that finishes the transfer. A cancel that found
nothing because the transfer took its receive must complete before any LAND
of the transfer. A GET_REQ must ask for the next 2 KB of a matched transfer,
and FIN comes once per transfer with its status and byte count.

Gets across a retrain are checked at the network chip, which knows which of
its frames the engine received before the retrain (those acknowledged by the
sequence number exchanged in training):

* A get whose request the chip had received before the retrain, and the rest
  of which, from its latest request on, the engine had not received in full
  under that request's tag, was open at the retrain. It must be requested again exactly
  once, from a byte not yet landed to the end of the get, with the slot and
  reset generation of its first request, whether the chip lost its responses
  or not. A get asked again without such a retrain fails at once, and one
  never asked again fails the case at its end.
* A GET_REQ of another get must not reuse a tag that a response still in the
  chip's replay buffer or link queue carries.
* Every GET_REQ between two core resets carries one reset generation, and the
  first after a core reset alone carries the other one.

The model also knows ``EAGER_THRESHOLD`` from the accepted writes, and
predicts the outcome of a message above it (Interfaces note, Where requests
meet).

REG_DATA answers come in request order with the request's tag and address,
and the expected ``refused`` flag and value where the case gives them.

A register read with ``model`` is compared with the testbench's own count: the
endpoint counters and ``EP_COUNT`` from the model and the peers, the link
counters 0, 1, 2 and 4 from the peers, and the error capture from the errors
that the model expects (eager threshold, a frame for a disabled endpoint).
Counters are compared since the last ``CLEAR`` of their group or core reset.
The late responses of counter 10 are the responses the engine received for
the endpoint's transfers less those it landed, so a case that reads it keeps
its rendezvous transfers on one endpoint. ``trace_check`` reads the stopped
trace from the oldest entry on and compares the queue pushes of each endpoint
with the commit probe, the match results with the model, and the count of
frames queued for the network chip with the GET_REQ and FIN frames it got.
Expected events may be missing, but no more than ``TRACE_LOST`` counts, and
every entry must be the next expected one or a later one. The oldest entry
must be the start entry, and times must not run back within a kind.

The engine may drop and NAK a frame only after something damaged a frame on
that link or the link retrained, because the credits leave it room for every
frame a peer sends. Credit reports may never grant more than a pool holds. At
the end of a case every pool must be back at its size, less the posted and
unexpected entries that the model still holds, and every eager slot must have
come back. The runner waits until the engine is quiet for 3 us and all credits
are back, or for 20 us, before it makes these checks. It also reads
``ERROR_CAPTURE`` at the end of every case, which must be zero unless the case
says ``error_capture allowed``, or hold the first error the testbench expects
with ``error_capture model``.

Assertions in ``tb_top.sv`` check at every core clock that no header, SRAM
request, transmit frame or credit report is taken while the logic behind it is
in reset. A link closes its core side through a synchronizer, so the first four
core cycles of a transmitter reset are not checked.

Resets
~~~~~~

A pin reset or a core reset clears the model. Host frames that arrive before
the host link has flushed are ignored, and every frame that a peer sent before
a flush is dropped from the scoreboard, because the flush drops it in the
engine too. A core reset that the runner did not force must come from a
CONTROL bit 2 write of the case, and that write must not be answered.

After a reset of one link domain alone the Specification (Resets) promises no
traffic until the core is reset as well. From such a reset to the next core
reset, mismatches are printed as notes, while the port assertions stay in force.
A case that ends with checks suspended fails. A transmitter reset alone acts as
a retrain, so a case can keep every check on through it with ``checked``.

Case language
-------------

A case file has one command a line. ``#`` starts a comment. Numbers are
written as in C (``0x`` hexadecimal, a leading ``0`` octal) and may use ``+``,
``-``, ``*`` and ``%``.
``repeat n [name]`` ... ``end`` repeats a block with ``$name`` (default
``$i``) counting from 0.

.. list-table::
   :header-rows: 1

   * - Command
     - Action
   * - ``training spec|follow``
     - peers leave training by the Interface note, or also wait for the engine
   * - ``timeout us``
     - simulated time limit of the case
   * - ``drift net|host ppm [ramp_us]``
     - peer clock offset, at most 100 ppm
   * - ``skew net|host lane ps``, ``jitter ps``
     - lane skew (at most three words) and per-edge jitter (at most 100 ps)
   * - ``wait us``, ``wait_ns ns``
     - let time pass
   * - ``wait_up``, ``wait_quiet``, ``wait_sent``, ``wait_reset``,
       ``wait_released ep``
     - wait for both links up, for nothing in flight and nothing expected, for
       every queued message started, for a core reset to finish, or for a
       message pool release (``us=`` sets the limit)
   * - ``enable mask [ubuf=size]``
     - write ``EP_ENABLE`` and keep the rings of the enabled endpoints filled
   * - ``regwr addr data``, ``regrd addr``
     - register access, with ``refused``, ``accepted``, ``value=``,
       ``count=ep`` (``EP_COUNT`` from the model) or ``model`` (see
       Checking) as expectations
   * - ``trace_check``
     - read the stopped trace and compare it (see Checking)
   * - ``ubuf ep size n``, ``auto_ubuf mask size``
     - hand over unexpected buffers
   * - ``post ep handle comm src|* tag|* length``, ``cancel ep handle``
     - host operations (``*`` is a wildcard)
   * - ``eager ep comm src tag bytes [hold]``, ``rts ep comm src tag bytes``
     - network messages; ``hold`` keeps the last fragment until ``release ep``
   * - ``repost handle [n]``
     - post the receive again the moment it completes, ``n`` times
   * - ``partition ep entries``
     - tell the peers about a split change
   * - ``inject net|host what``
     - ``crc_frame``, ``crc_header``, ``length``, ``cut`` (retrain after the
       header) on the next data frame (``type=``, ``skip=``); ``rx_crc`` on
       the next frame received from the engine; ``ctrl_crc [nak]`` on the next
       control frame sent (``count=``); ``lose_nak``; ``drop_rx_ctrl n``
   * - ``stall net|host words``, ``hold net|host on|off``, ``retrain net|host``
     - idle words, held transmission, forced retrain
   * - ``lose_responses on|off``
     - the network chip loses its queued get responses on a retrain
   * - ``reset pin|core|net_tx|host_tx|links ns [checked]``
     - forced reset of one domain; ``checked`` keeps every check on through
       a transmitter reset, which acts as a retrain
   * - ``load_matched``, ``load_unexpected``
     - load runs, see below
   * - ``expect counter op value``, ``print``
     - counter check (the value may be another counter), message
   * - ``plant [what]``
     - planted wrong expectation: ``land`` (default), ``register``,
       ``rendezvous``, ``rerequest``, ``generation``, ``tag`` or ``trace``
   * - ``error_capture allowed|checked|model``
     - whether ``ERROR_CAPTURE`` at the end is not read, must read zero
       (the default) or must hold the first error the testbench expects

``expect`` takes any counter printed at the end of a log (for example
``lands.unexpected`` or ``records.truncated``), the link counters
``net.`` and ``host.`` ``retrains``, ``replays``, ``rx_bad``,
``ack_timeouts`` and ``ctrl_corrupted``, and at the network chip
``rerequests`` (GET_REQs that replaced a live job of the same transfer),
``jobs_replaced``, ``responses_lost`` and ``fins``. ``get_rerequests`` counts
the GET_REQs that asked again for the rest of a get, and ``rerequests.owed``
the gets that had to be asked again.
``post`` also takes ``addr=`` for the buffer address.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it shows
   * - ``top_wildcards_behind_specific``
     - the earliest fitting receive wins across the four bin classes, also for
       multi-fragment messages on an odd endpoint
   * - ``top_cancel_race``
     - cancel and fitting header in both commit orders, 0 to 1,400 ns apart
   * - ``top_post_between_fragments``
     - posts between fragments of an unexpected message, with and without
       wildcards, and swept over the start of the message
   * - ``top_truncation``
     - single and multi-fragment eager messages into short buffers, matched
       at once and taken from the unexpected list
   * - ``top_truncation_rendezvous``
     - 5,000-byte rendezvous into 4,096 bytes, a buffer ending on a get
       boundary, an unexpected RTS taken by a short post, an any-tag receive
       and a buffer of zero bytes
   * - ``top_r10_truncated_repost``
     - R10: truncated eager messages with the handle reposted the moment its
       completion arrives; no tail reaches the new buffer
   * - ``top_r10_rendezvous_repost``
     - R10 and R14: the same for rendezvous, with one FIN per transfer
   * - ``top_r1_early_header``
     - R1: a matched 256-byte frame with a bad frame CRC, a retrain that cuts
       a long frame after its header, and a bad CRC on a later fragment; each
       header matches once
   * - ``top_r2_duplicate_headers``
     - R2: identical headers back to back over duplicate receives, and two
       posts racing one unexpected message
   * - ``top_r3_unexpected_flood``
     - R3: 600 unexpected messages to an endpoint with a partition of 512; the
       network chip stops at 512 while three other endpoints finish 120
       matched messages within 30 us, then posts take all 600
   * - ``top_r4_slot_reuse``
     - R4: a post after the slot of a fully landed unexpected message was
       reused by a message matched elsewhere
   * - ``top_r7_core_reset``
     - R7: core reset by CONTROL bit 2 with multi-fragment messages and a
       rendezvous open, no answer to the write, traffic in the first cycles
       the links allow after it
   * - ``top_r9_registers``
     - R9: threshold, salt, split and read-only writes refused under traffic
       and counted; unexpected messages longer than their buffers
   * - ``top_r12_slots``
     - R12: one endpoint holds all 16 eager slots while another finishes 60
       three-fragment messages within 120 us
   * - ``top_domain_resets``
     - each of network transmitter, host transmitter, both links and the
       reset pin in mid-traffic, with traffic queued for the first cycle the
       link allows, then a core reset and full traffic
   * - ``top_mixed_drift_skew``
     - mixed wildcard traffic at +-100 ppm ramping to -+100 ppm, lane skew of
       3.25 and 4.25 bits, 40 ps jitter, stalls on both links
   * - ``top_rendezvous_drift``
     - rendezvous transfers posted before and after their RTS at +-100 ppm
   * - ``top_rendezvous_match``
     - RTS matched at once and RTS unexpected then posted, 100 bytes to
       9 KB, with wildcard receives and eager traffic beside them
   * - ``top_cancel_rts_race``
     - cancel and fitting RTS in both commit orders, 0 to 1,400 ns apart,
       and a cancel behind a post that takes an unexpected RTS
   * - ``top_retrain_get``
     - R6: retrain during gets with lost responses on one and then three
       transfers; each get that lost bytes requested again exactly once,
       every byte landed once
   * - ``top_two_retrains``
     - R6: two retrains in one 8 KB transfer, far apart, before the engine's
       slot visit and about when the re-request leaves
   * - ``top_core_reset_gets``
     - R7: forced and requested core resets with gets open; nothing old
       lands, no FIN for the old transfers, the reset generation changes
   * - ``top_r14_fin_replay``
     - R14: a FIN damaged on the link and replayed, for a whole and a
       truncated transfer, once with its NAK lost as well; one FIN each
   * - ``top_threshold_error``
     - eager messages above ``EAGER_THRESHOLD``, matched, unexpected, taken
       between fragments and single-fragment; completions, counts and error
       capture
   * - ``top_registers_counters``
     - endpoint and link counters (late responses after a retrain included),
       ``CLEAR``, error capture of dropped frames and the event trace read
       back and compared
   * - ``top_domain_resets_gets``
     - each reset domain alone (both transmitters, both links, core, pin) in
       the middle of gets, with traffic queued for the first cycle the link
       allows, then each transmitter reset again with every check on
   * - ``top_link_length_error``
     - C3: a bit error in the length field of back-to-back minimum frames;
       the engine waits for an idle run and asks for a replay
   * - ``top_link_lost_nak``
     - C5: a lost NAK, lost control frames, and damaged control frames
       carrying a NAK or credit returns in both directions
   * - ``top_full_posted_list``
     - C2: post 513 on an endpoint with 512 posted entries waits for a
       posted-entry credit, and a cancel still goes through
   * - ``top_split_768``
     - C4: split 512/512 to 768/256 with revoke and release, then 300
       unmatched messages to the 256 endpoint stop at 256
   * - ``top_split_change``
     - C4: split refused while enabled, then accepted after revoke and
       release, under traffic on other units
   * - ``top_disabled_endpoint``
     - posts and cancels to a disabled endpoint each give an EVENT and return
       their credits
   * - ``top_latency``
     - latency of single messages matching posted position 64, no other
       traffic
   * - ``top_long_line_rate``
     - R5: 100,000 back-to-back minimum frames over all endpoints with every
       posted entry in use, header rate and latency
   * - ``top_long_unexpected``
     - R5: 100,000 unexpected short messages against the host-link figure
   * - ``top_long_renumber``
     - R11: one any-source receive kept posted through 70,512 posts on one
       endpoint, order and latency throughout, cancelled at the end
   * - ``top_long_rendezvous_mixed``
     - 40,000 messages at line rate, every eighth a 1,024-byte rendezvous
       transfer, SRAM words at the pins
   * - ``top_long_rts_unexpected``
     - 40,000 RTS frames of 36-byte messages, each stored as unexpected and
       taken by a post, SRAM words at the pins

Rows R and C are those of the Design review note. In every case the model
predicts every host frame and get request: a LAND, COMPLETE, REG_DATA, EVENT,
GET_REQ or FIN that it does not expect is an error.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make top-build``
     - builds ``build/top/Vtb_top`` (about 1 minute)
   * - ``make top-test``
     - every ``tests/cases/top_*.txt`` except the long runs, 4 at a time,
       150 s of wall time a case, then the planted case below
   * - ``make top-long``
     - ``tests/cases/top_long_*.txt``, outside CI
   * - ``make top-plant``
     - ``tests/cases/plant_top_expectation.txt`` and
       ``plant_top_register.txt``, which must fail on their planted address
       and register mismatches
   * - ``make top-plant-rendezvous``
     - the planted rendezvous LAND, re-request, reset generation, tag and
       trace expectations, each of which must fail for its own reason (outside CI,
       because they need gets and the trace)
   * - ``make refmodel-test``
     - unit tests of the reference model

``tb/top/run_cases.sh`` prints ``PASS``, ``FAIL`` or ``MISS`` for each case and
copies its ``MEASURE`` and ``BAR`` lines. A case that times out, crashes or
prints no verdict fails. ``TOP_JOBS`` sets the number of parallel cases.
Known misses are read from ``tests/known_misses.txt``, or from the file named
by ``KNOWN_MISSES``, one ``top <case> <reason>`` line each. A failing listed
case prints ``MISS <case> (listed)`` and does not fail the run, a passing one
prints ``PASS <case> (listed as a miss, now passes)``. A line that does not
parse, or names a case that does not exist, stops the run.

Logs are in ``build/top/logs``. ``TB_TRACE=1`` prints link events and each case
line, ``TB_WORDS=1`` every non-idle word at both peers, and ``+sram_trace``
every SRAM access.

Rates and latency
-----------------

``load_matched`` posts ``depth`` receives on every endpoint in ``eps`` (512
fills a partition) and then keeps two messages queued per endpoint in the
network chip, so minimum frames go out back to back as far as the credits
allow. Each message matches the receive at posted position ``position`` (64)
and the host reposts every receive when it completes, at the end of the list.
A receive counts as posted once the probe has seen its POST committed. When an
endpoint has fewer than ``position`` receives posted, its next message waits,
so an endpoint that cannot keep up with its reposts shows as a lower header
rate rather than as unexpected messages.
``load_unexpected`` sends messages that match nothing posted, and the host
posts a fitting receive as soon as the unexpected LAND arrives, or for an RTS
as soon as the probe has seen it pushed. In a run with rendezvous transfers
only the eager messages are timed, and their latency has no bar.

.. list-table::
   :header-rows: 1

   * - Option
     - Default
     - Meaning
   * - ``count``
     - 1000
     - messages in the run
   * - ``len``
     - 36
     - message bytes (36 fills a minimum frame)
   * - ``eps``
     - 0xFFFF
     - endpoints that take part
   * - ``depth``, ``position``
     - 512, 64
     - receives posted per endpoint, posted position of the match
   * - ``gap_ns``
     - 0
     - time between messages, 0 for back to back
   * - ``us``
     - 20000
     - limit on the run
   * - ``bar_rate_milli``, ``bar_completion_milli``, ``bar_latency_ns``
     - 7800, 0, 1000
     - bars in thousandths of a million a second and in ns
   * - ``rts_every``, ``rts_len``
     - 0, 2048
     - every ``rts_every``-th message is an RTS of ``rts_len`` bytes
   * - ``buffer``
     - 256
     - buffer length of the load's receives

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
   * - header rate
     - headers sent less one, over the time from the end of the first header
       to the end of the last, at the network pins
   * - completion rate
     - completed messages over the time from the end of the first header to
       the last completion at the host pins
   * - latency
     - from the end of the header CRC word at the network pins (frame start
       plus six words) to the first bit of the message's LAND at the host
       pins, paired in order per endpoint
   * - host link load
     - words the engine sent to the host over the same time as the completion
       rate, against 125 M words a second, with the share of each frame type
   * - SRAM words
     - cycles with ``sram_ce_n`` low at the SRAM pins over the same time, a
       second and for each network frame (headers, continuations and get
       responses), against 87.5 M words a second

Each figure is printed as ``MEASURE name value unit`` and compared with its
bar as ``BAR name value unit, limit x: met|NOT MET``. A missed bar fails the
case. The bars are 7.8 M headers a second and 1 us for the matched run, and
the Specification's host-link figure of 7.03 M completions a second for the
unexpected run, where credits hold back the headers the host link cannot take.
Every load run also has the bar of 87.5 M SRAM words a second. The mixed and
RTS-heavy runs have no header-rate bar, because the get responses share the
network link with the headers.

Results
-------

Short cases, ``make top-test`` (25 cases, 4 at a time, 27 s of wall time plus
about a minute to build): 21 pass. The four that fail all wait for a GET_REQ
that the protocol engine does not send yet (Specification, Later work):
``top_truncation_rendezvous``, ``top_r10_rendezvous_repost``,
``top_retrain_get`` and ``top_rendezvous_drift``. ``top_r7_core_reset`` passes,
but its rendezvous is only cleared by the reset, not carried through a get.
An earlier RTL failed ``top_latency`` on 42 host frames dropped and NAKed with
nothing damaged, and ``top_domain_resets`` on a transmitter reset that left the
link's core side open. Both checks have therefore been seen to fail.

At commit 4237f21 the short set has 40 cases: the 25 above pass and 15 are
listed misses. The eight new cases and the two extended ones need gets, FIN,
the threshold outcome or the counters and trace, none of which the RTL of that
commit has. Against it ``top_threshold_error`` fails on its first matched
message above the threshold, which lands where a status 5 record is due, and
every register read with ``model`` beyond ``EP_COUNT`` reads zero. The
planted register expectation fails as it must. The checks of gets, re-requests,
reset generations, tags and the trace have not yet run against an engine that
sends GET_REQ.

Long runs, ``make top-long`` at commit 5dd5d9f (about 200 s a case), one of
three failing (run record "Full-length runs after the area work"):

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bar
     - Result
   * - ``top_long_line_rate``, 100,000 messages
     - header rate 7.812 M/s, completion rate 7.812 M/s
     - 7.8 M/s
     - met
   * - ``top_long_line_rate``
     - latency mean 738.6 ns, 99th percentile 815 ns, worst 871 ns
     - 1,000 ns
     - met
   * - ``top_latency`` (short case), 64 single messages
     - latency 623 to 655 ns
     - 1,000 ns
     - met
   * - ``top_long_unexpected``, 100,000 messages
     - completion rate 6.762 M/s (headers 7.009 M/s)
     - 7.03 M/s
     - not met
   * - ``top_long_renumber``, 70,000 messages and 70,512 posts on one
       endpoint, one any-source receive kept posted
     - latency mean 763.1 ns, 99th percentile 823 ns, worst 879 ns; the old
       receive is still found by its cancel
     - 1,000 ns
     - met
   * - ``top_long_renumber``
     - header rate 6.272 M/s on one endpoint
     - none (7.8 M/s in the plan's budget)
     - reported
   * - ``top_long_line_rate``, at commit 4237f21
     - 53.88 M SRAM words a second, 6.90 words a network frame
     - 87.5 M/s
     - met
   * - ``top_long_unexpected``, at commit 4237f21
     - 47.33 M SRAM words a second, 7.00 words a network frame
     - 87.5 M/s
     - met

``top_long_rendezvous_mixed`` and ``top_long_rts_unexpected`` need gets and
have not been run at a commit that has them, so the SRAM load of rendezvous
traffic is not measured yet.

The discussion below was written for the first long runs (the "before" run
of the record "Full-length runs at line rate"), in which
``top_long_renumber`` took 5.663 M/s with a worst latency of 3.8 us and the
line-rate case 15.99 host-link words a message. It has not
been redone for the figures above.

With all traffic on one endpoint the engine keeps up with 5.7 M headers and
as many posts a second. The load waits whenever fewer than 64 reposts have been
committed, so this is the rate at which one endpoint takes a header and a post.
The plan gives that endpoint 16 cycles for the pair (7.8 M a second), and the
match unit's own ``match_rate`` case already shows more than 8 cycles a result.
Every latency over 1 us in that run falls in its first 1,300 messages, long
before the span of post numbers reaches 2^14. It rises from 1.0 to 3.8 us while
the network chip's backlog builds in front of the endpoint, and stays under
1 us once the load has to wait for reposts. The miss therefore comes from the
match rate of one endpoint, not from renumbering.

The host link explains the two misses of the sixteen-endpoint runs. At line
rate it carries 15.99 words a matched message (99.9 % load), of which control
frames are 6.2 %. For unexpected messages it carries 18.67 words a message
(99.9 % load): 15.0 of LAND, 2.61 of COMPLETE and 1.06 of control frames. The
Specification budgets 15 and 17.375 words plus a 6-word control frame every 256
cycles (2.3 %). With the host link full, LANDs queue in the engine, and the
same match that takes 623 ns alone takes 1.77 us on average.

Not covered
-----------

* Gets, re-requests and FIN are checked by the model but have never run
  against the RTL, which does not send GET_REQ yet. The 8 KB get region,
  stale get tags and the reset generation bit are not reached for the same
  reason.
* Whether a get was open at a retrain is judged from the responses that the
  engine received under the get's latest tag. If the engine had dropped one of
  them for another reason, its re-request would be failed as one too many.
* The epoch of a GET_REQ is checked only against the tags of responses that
  the network chip still holds, not against the slot's expected epoch.
* The fields of a captured error are known only for the eager threshold and
  for a post or cancel to a disabled endpoint, and only the second is read by
  a case. Link counters 3 and 5 are compared only where a case gives their
  value.
* Counter 10 (late responses) is compared as the responses the engine took
  less the ones it landed, which holds only while no response is dropped as
  an error and the case keeps its transfers on one endpoint.
* The SRAM contents are never compared with a model, only their effect at the
  pins, and host software reinitialization of reused entries is not modelled.
* No case makes the engine's receiver lose frame sync for 4,096 cycles.
* Only ``top_cancel_race`` trains with ``training spec``, where a peer may
  leave training before the engine. Every other case uses ``follow``.
* A lane skew whose remainder is near half a bit does not train reliably
  in simulation, because the DELAYF model loses edges at delays over one bit
  (the same simulator behaviour as above). The cases use remainders of
  a quarter bit.
* The port assertions skip the first four core cycles of a transmitter reset.
* Besides the pins, the testbench reads the reset inputs of ``engine_core``
  and both ``link`` instances, the SRAM request handshake inside
  ``engine_core`` and the queue ports of ``match_unit``. A change of those
  names breaks the build of the testbench, not a case.
