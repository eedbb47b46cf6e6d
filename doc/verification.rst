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
in. Two more probes time the stages of the latency path and check the reads
of the transmit buffers.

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
   * - ``tb/top/stage_probe.sv``, ``tb/top/stage_times.cpp``
     - bound into ``engine_core`` and ``landing_unit``, time each header at
       the units it passes (Rates and latency)
   * - ``tb/top/txbuf_check.sv``
     - bound into each ``link``, checks every transmit buffer read against
       the word's last write
   * - ``tb/top/bin_hash.h``
     - the exact-class bin hash of the match unit, for loads in one bin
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
slower peers. Through a pin reset both peers can hold their clocks low from a
word boundary on, as a peer chip that sees its partner's clock stop may do.
A word goes out as four bits on each of eight lanes, most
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
the credit table says, and answers a revoke with a release once the last
fragment of every open message of the endpoint has gone to the link, or
``release_delay`` words later. For gets it keeps
one job for each get-window slot, named by the slot in the get tag, and a
GET_REQ replaces the job of its slot. Jobs take turns, one response each, and
the responses of a job go out in offset order, 256 bytes each unless
``response_bytes`` gives other sizes. With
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
nothing because the transfer took its receive may complete before or after
LANDs of the transfer, as the interface note allows, and the LANDs ahead of
its record are counted (``lands.rendezvous.before_cancel_record``). A GET_REQ must ask for the next 2 KB of a matched transfer,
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

A disabled endpoint only goes from busy to empty. When a read of
``EP_EMPTY`` shows an endpoint empty whose disable has been answered, the model
must hold no entry, open slot or waiting operation for it, and no queue push
for it may follow until an enable of it is sent.

A message that the network chip gives up at a revoke (``stop_at_revoke``)
leaves its receive to be completed by the engine. The model then expects one
completion of that receive, a COMPLETE record of any status or a completing
LAND of no bytes, in the endpoint's stream. The ``completions.ep`` counters
count completing LANDs and every record that is not a cancel's.

The model also knows ``EAGER_THRESHOLD`` from the accepted writes, and
predicts the outcome of a message above it (Interfaces note, Where requests
meet).

REG_DATA answers come in request order with the request's tag and address,
and the expected ``refused`` flag and value where the case gives them.

A register read with ``model`` is compared with the testbench's own count: the
endpoint counters and ``EP_COUNT`` from the model and the peers, the link
counters 0, 1, 2 and 4 from the peers, and the error capture from the errors
that the model expects (eager threshold, a frame for a disabled endpoint, and
the protocol engine errors of ``stray_response`` and ``stray_cont``). A stray
response is captured with the endpoint of its transfer and the fields of the
protocol engine's report, ``{bytes, get tag}`` and the offset, and a stray
EAGER_CONT with its own endpoint. The model leaves the fields of the latter
open, and ``top_protocol_error_once`` reads its kind and outcome bits.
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

The landing unit sends a frame's descriptor to the host link before it has
written the frame. Every transmit buffer word that a link transmitter reads
for a frame must therefore have been written after that frame's framing word
and at least one core cycle before the read. ``txbuf_check`` fails the case
otherwise, and prints the number of reads it checked and the shortest gap it
saw.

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

After a pin reset, every ``TRAIN_INFO`` that the engine sends until the flush
must give next expected 0, and must carry the flush flag until the peer has
echoed it.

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
       message pool release, which the host reads from ``EP_RELEASED``
       (``us=`` sets the limit)
   * - ``enable mask [ubuf=size]``
     - write ``EP_ENABLE`` and keep the rings of the enabled endpoints filled
   * - ``regwr addr data``, ``regrd addr``
     - register access, with ``refused``, ``accepted``, ``value=``,
       ``count=ep`` (``EP_COUNT`` from the model) or ``model`` (see
       Checking) as expectations, and ``mask=`` for the bits compared
   * - ``trace_check``
     - read the stopped trace and compare it (see Checking)
   * - ``ubuf ep size n``, ``auto_ubuf mask size``
     - hand over unexpected buffers
   * - ``post ep handle comm src|* tag|* length``, ``cancel ep handle``
     - host operations (``*`` is a wildcard)
   * - ``eager ep comm src tag bytes [hold]``, ``rts ep comm src tag bytes``
     - network messages; ``hold`` keeps the last fragment until ``release ep``,
       ``gap_ns=`` spaces the fragments
   * - ``stop_at_revoke on|off``
     - the network chip gives up its open messages to an endpoint when the
       revoke arrives, instead of finishing them
   * - ``release_delay words``
     - the network chip sends each release that many words after the last
       fragment of the endpoint's open messages has gone to the link (0 by
       default)
   * - ``repost handle [n]``
     - post the receive again the moment it completes, ``n`` times
   * - ``partition ep entries``
     - tell the peers about a split change
   * - ``inject net|host what``
     - ``crc_frame``, ``crc_header``, ``length``, ``cut`` (retrain after the
       header) on the next data frame (``type=``, ``skip=``, and
       ``lose_ctrl=words`` to lose every control frame from the engine for
       that many words from the start of the damaged frame); ``rx_crc`` on
       the next frame received from the engine; ``ctrl_crc [nak]`` on the next
       control frame sent (``count=``); ``lose_nak``; ``drop_rx_ctrl n``
   * - ``stall net|host words``, ``hold net|host on|off``, ``retrain net|host``
     - idle words, held transmission, forced retrain
   * - ``lose_responses on|off``
     - the network chip loses its queued get responses on a retrain
   * - ``responses hold|send [gap_ns]``
     - the network chip holds its get responses, or sends them again, each
       a random time of up to ``gap_ns`` after the one before
   * - ``response_bytes n [n ...]``
     - response size of each get job, one size for each GET_REQ in turn, the
       last one for every later GET_REQ (multiples of 64, at most 256)
   * - ``stray_response offset bytes``
     - one response of the newest get job at that offset, which leaves the
       job as it is
   * - ``stray_cont ep slot offset bytes``
     - one EAGER_CONT for a slot the network chip never opened
   * - ``reset pin|core|net_tx|host_tx|links|net_link|host_link ns [checked]``
     - forced reset of one domain (``links`` both links, ``net_link`` and
       ``host_link`` one); ``checked`` keeps every check on through a
       transmitter reset, which acts as a retrain; ``clocks=ns`` with
       ``pin`` stops both peers' forwarded clocks while ``rst_n`` is low and
       starts them that long after it rises, when both peers train
   * - ``stall_classifier ns``
     - the classifier takes no host header word for that long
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
``ack_timeouts``, ``ctrl_corrupted``, ``crc_damaged`` (data frames sent
with a damaged CRC), ``naks_seen`` (frames from the engine carrying NAK) and
``ctrl_lost`` (control frames from the engine lost by ``drop_rx_ctrl`` or
``lose_ctrl``), and at the network chip
``rerequests`` (GET_REQs that replaced a live job of the same transfer),
``jobs_replaced``, ``responses_lost`` and ``fins``. ``get_rerequests`` counts
the GET_REQs that asked again for the rest of a get, and ``rerequests.owed``
the gets that had to be asked again. ``host.posted_credits.e`` is the number
of posted-entry credits of endpoint ``e`` that the host bridge holds.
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
   * - ``top_rendezvous_taken_empty``
     - unexpected RTS taken by a later post with nothing to transfer: a
       message of zero bytes into 4,096 and 2,048 bytes (done, length 0), a
       message of 700 and 5,000 bytes into a buffer of zero bytes (truncated,
       the message length) and zero into zero, through exact, any-source and
       any-tag receives; no LAND, one FIN each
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
       link allows, then a core reset and full traffic (frames that arrive
       before the enable after a core reset are error 0x09, so the capture
       may be set)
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
   * - ``top_split_posted_credits``
     - a split write of unit 0 to 2 and 1,022 entries; the host bridge holds
       the new posted-entry partitions before the endpoints are enabled again,
       and a third post to endpoint 0 waits for a credit
   * - ``top_protocol_error_once``
     - a get response beyond the first byte not accepted, and an EAGER_CONT
       for a slot that is not open, are each captured once as error 0x02 with
       ``ERROR_LATER`` at zero and the fields of the engine's report
   * - ``top_rerequest_boundaries``
     - a retrain before any response of a get is accepted, after which the
       replayed 64-byte responses of the old job still arrive and the
       re-request is answered in 256-byte responses; one FIN and every byte
       landed once
   * - ``top_disable_open_message``
     - endpoint 5 disabled after the LAND of the first of four fragments, the
       network chip finishing the message; the receive completes once,
       ``EP_EMPTY`` then shows the endpoint empty and its unit's split is
       accepted
   * - ``top_disable_open_message_stop``
     - the same with the network chip giving the message up at the revoke;
       the receive completes once, and the endpoint reads empty once it is
       released
   * - ``top_release_after_replay``
     - endpoint 5 disabled after the LAND of the first of four fragments
       (776 bytes), the last fragment damaged, the engine's control frames
       lost for 2,400 words so that only the network chip's acknowledgement
       time-out replays it, and the release sent 120 words after the end of
       the damaged fragment; the engine takes the release only after the
       replay, so four LANDs of 776 bytes complete the receive with no
       COMPLETE of status 4 and no EVENT, and ``EP_EMPTY`` then shows the
       endpoint empty
   * - ``top_disable_empty_window``
     - a post to endpoint 9 just ahead of the write that disables it, and the
       first of three fragments of a message for it just behind, at ten
       offsets with a core reset between them; the engine's busy-to-empty
       assertion holds and no ``EP_EMPTY`` read of twelve in a row shows the
       endpoint empty too early
   * - ``top_disabled_endpoint``
     - posts and cancels to a disabled endpoint each give an EVENT and return
       their credits; the first is captured as error 0x09 with its fields,
       the rest counted in ``ERROR_LATER`` and ``EP_COUNTER[5][11]``, and the
       capture cleared
   * - ``top_disabled_flood``
     - posts and cancels flood a disabled endpoint while the others receive
       256-byte messages, so that its EVENTs queue behind long LANDs; no frame
       for a disabled endpoint stays three cycles in the classifier
   * - ``top_host_stream_stall``
     - the classifier takes no host frame for 30 us while the host bridge
       sends every frame its credits allow; none is dropped or replayed
   * - ``top_link_reset_alone``
     - each link's domains reset alone in mid-traffic; the core is reset with
       it, traffic flows after it and every credit pool ends where the model
       says
   * - ``top_pin_reset_clocks_stop``
     - pin resets of 0.1 to 3 us after mixed traffic, with both peers'
       forwarded clocks stopped until 1 to 3 us after ``rst_n`` rises;
       nothing from before the reset is acted on, every counter reads zero
       and every pool starts at its size
   * - ``top_rendezvous_wait_long``
     - an RTS and an eager message wait in endpoint 15's stream for a
       transfer place, behind 13 transfers whose responses the network chip
       holds, while 600 messages to endpoint 14 land; every message and
       transfer completes
   * - ``top_rendezvous_slow_gets``
     - 60 RTS of 1 to 6,000 bytes over all endpoints, each followed by 20
       eager messages, with get responses up to 2.5 us apart
   * - ``top_retrain_replay_count``
     - host link retrains with LANDs in flight, by the host bridge and by
       ``CONTROL`` bit 1, with nothing damaged; ``LINK_COUNTER[1][3]`` and
       ``[1][5]`` stay at zero
   * - ``top_latency``
     - latency of single messages matching posted position 64, no other
       traffic
   * - ``top_latency_one_bin``
     - the latency bar's worst case: single messages whose only fitting
       receive is the 64th of one exact bin, behind 63 that do not fit, with
       36-byte and 256-byte payloads
   * - ``top_latency_frame_crc``
     - single 256-byte messages matched at the head of a list, whose LAND
       waits for the frame CRC
   * - ``top_latency_line_rate_one_bin``
     - 1,600 back-to-back 36-byte messages over all endpoints under salt 0;
       each odd endpoint first posts 63 receives of one exact bin that never
       fit, so every odd header walks them, and the latency is reported for
       the odd and the even endpoints apart (listed as a miss)
   * - ``top_latency_line_rate_one_bin_reposts``
     - the same walks with 12 receives an endpoint, every odd receive and
       message of one tag t0 behind the 63, 32 unexpected buffers an
       endpoint, drifting peer clocks, and a receive posted with each header
       as it leaves the network chip (listed as a miss)
   * - ``top_latency_line_rate_one_bin_reposts_unblocked``
     - the same load without the 63 receives that never fit
   * - ``top_latency_line_rate_one_bin_random``
     - the load of ``top_latency_line_rate_one_bin_reposts`` with a network
       chip that holds 8 messages and sends them in random order (seed 1),
       and a receive posted as each message is handed to the chip (listed as
       a miss)
   * - ``top_latency_line_rate_one_bin_random_unblocked``
     - the same load without the 63 receives that never fit
   * - ``top_long_line_rate``
     - R5: 100,000 back-to-back minimum frames over all endpoints with every
       posted entry in use, header rate and latency
   * - ``top_long_line_rate_one_bin``
     - the same with every receive of the eight odd endpoints in one exact bin,
       so half of the headers walk 63 receives
   * - ``top_long_unexpected``
     - R5: 100,000 unexpected short messages against the host-link figure
   * - ``top_long_renumber``
     - R11: one any-source receive kept posted through 70,512 posts on one
       endpoint, order and latency throughout, cancelled at the end
   * - ``top_long_four_endpoints``
     - 100,000 back-to-back minimum frames shared by four endpoints in four
       match units, each turning its queue credits over four times as fast as
       at line rate over sixteen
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
   * - ``make top-plant-latency``
     - ``tests/cases/plant_top_latency.txt`` on the simulator of
       ``make top-build``, part of ``make top-test``. It must fail on a latency
       bar lowered to 500 ns and on bin tags computed under another salt.
   * - ``make top-plant-order``
     - ``tests/cases/plant_top_order.txt``, part of ``make top-test``. Its load
       line asks for an order the network chip does not have and must fail.
   * - ``make top-plant-land``
     - three planted copies of the landing unit, outside CI: a descriptor six
       words longer than its frame must trip the transmit buffer check, and a
       LAND that starts without its payload check, or whose check takes the
       newest frame for a later one, must fail ``top_r1_early_header``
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
every SRAM access. ``TB_STAGE_LOG=file`` writes the stage times of every
message of a matched load to that file, one line each, for a single
simulation.
Every log also has a ``LANES`` line with the DELAYF taps of each lane whenever
a lane search centres, starts again or deskews, and the peak of the
classifier's drop queue when a frame was dropped.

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
With ``window`` the load instead hands messages to the network chip for the
endpoints in turn while the chip holds fewer than ``window`` of them. With
``order=random`` the chip then draws, for each header it sends, one of the
endpoints it holds a message for, from a generator seeded with ``seed``, and
sends that endpoint's oldest message. Each endpoint's messages keep their
order and the run can be repeated exactly. An endpoint short of posted
receives holds up the messages handed after it. An option that the load does
not know, or a value outside its range, fails the case.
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
   * - ``one_bin``
     - 0
     - endpoints whose receives all fall in one exact bin
   * - ``block``
     - 0
     - receives that never fit, posted on each ``one_bin`` endpoint before
       its ``depth`` fitting ones
   * - ``salt``
     - the last ``HASH_SALT`` write of the case marked ``accepted``
     - salt under which the one-bin tags are computed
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
   * - ``communicator``, ``source``
     - 1, the endpoint number
     - key of the load's receives and messages
   * - ``tag``
     - none
     - tag t0 of every fitting receive and message of a ``one_bin``
       endpoint, in place of the searched tags
   * - ``first_tag``
     - none
     - each endpoint outside ``one_bin`` counts its own tags up from this
       value, in place of one count shared by all endpoints
   * - ``repost``, ``repost_ns``
     - ``complete``, 0
     - when the host posts a receive again: at the completion of the one
       taken, or ``repost_ns`` after the end of each header at the network
       pins (``header``) or after each message is handed to the network chip
       (``handed``), on the message's endpoint
   * - ``order``
     - ``turn``
     - ``turn`` or ``random``, the order in which the network chip sends the
       messages it holds
   * - ``window``
     - none, or 8 with ``order=random``
     - messages the network chip holds, handed over in turn; without it the
       chip holds two for each endpoint
   * - ``seed``
     - 1
     - seed of the random order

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
       pins, paired in order per endpoint; mean, 99th percentile and worst,
       over all messages and for the even and the odd endpoints apart
   * - host link load
     - words the engine sent to the host over the same time as the completion
       rate, against 125 M words a second, with the share of each frame type,
       and the control frames among them
   * - queue credit round trip
     - mean and worst core cycles from a POST or CANCEL handed to the host
       link to the control frame or hint that gives its queue credit back,
       from the first header of the run on
   * - host frame credit wait
     - mean and worst core cycles that a host frame waited in the host bridge
       for credits of either of its pools

   * - SRAM words
     - cycles with ``sram_ce_n`` low at the SRAM pins over the same time, a
       second and for each network frame (headers, continuations and get
       responses), against 87.5 M words a second

For an endpoint in ``one_bin`` the runner searches the tags upward from the
next unused one and keeps those whose exact bin, computed as the match unit
computes it, equals the bin of the endpoint's first tag. The log names each
endpoint's bin and counts the committed posts outside it, which must be none.
A search that is shorter than a walk past ``position - 1`` receives at one a
cycle fails the run, so a salt or hash that does not match the RTL cannot pass
unnoticed.

With ``block`` the runner first posts that many receives on each ``one_bin``
endpoint, with the tags t0 ^ k x 0x0101 (k from 1) of the endpoint's first
tag t0. Under salt 0 the exact bin is the XOR of the two bytes of each folded
field, and the fold rotates the tag's low half by 11, which turns k x 0x0101
into a word of two equal bytes, so each of these tags stays in the bin of t0.
A fitting tag is never chosen from them, so they are never matched.
``position`` counts the fitting receives only, and each header walks ``block``
receives more. Under another salt most of them leave the bin, and the bin
count and the walk check fail the run.

With ``repost=header`` the host posts one receive for every header that
leaves the network chip, so the posts reach the engine beside the headers
rather than a latency later, and with ``repost=handed`` one for every message
handed to the chip, a window's worth of headers before it leaves. Each such post takes a handle that has completed,
or one above the load's initial posts, so no handle is ever posted twice. On a
``one_bin`` endpoint with ``tag`` it carries t0, elsewhere the endpoint's next
tag. The number of receives posted on an endpoint then stays near ``depth``,
less the messages on their way.

The stage probes time every header of a matched load at the units it passes,
paired in order per endpoint: the classifier taking its descriptor from the
network link, its push into the queue store, its delivery to the match unit,
its result taken by the protocol engine, the landing command taken by the
landing unit, the start of the LAND frame, and its descriptor taken by the
host link. With the two times at the pins this gives eight stages, each
printed as ``MEASURE stage_<name>`` with the mean, shortest and longest time,
followed by the stage means and longest stages of the even and of the odd
endpoints and the stages of the slowest message. A probe bound to the protocol engine splits the
match and engine stages of each matched EAGER header further, again by
parity and in core cycles, with the mean and the longest of each part:

.. list-table::
   :header-rows: 1

   * - Part
     - From, to
   * - ``search``
     - delivery into the match unit, result first valid
   * - ``grant``
     - result valid, result taken by the protocol engine
   * - ``front``
     - result taken, operation written into the operation queue
   * - ``reads``
     - operation queued, its SRAM words gathered at the head of the queue
   * - ``execute_wait``
     - words gathered, operation taken by the execute stage
   * - ``execute``
     - taken by the execute stage, landing command taken by the landing unit

A header whose reads were issued early, while it was alone in the engine's
front end, shows ``reads`` of two to four cycles, and one whose reads were
issued from the queue about ten.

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

Short cases, ``make top-test`` at commit 3964043 (34 cases, 3 at a time):
26 pass and 8 fail as listed misses. Seven of them wait for a GET_REQ that the
protocol engine of that commit did not send, and
``top_latency_one_bin`` misses the latency bar (below). ``top_r7_core_reset`` passes,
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

At commit 2421b33, the first with the get window, the counters and the trace,
``make top-test`` ran 45 cases (3 at a time). 40 pass, ``top_latency_one_bin``
misses as listed and four failed. ``top_cancel_rts_race`` and
``top_r7_core_reset`` failed on expectations that the Interface note does not
make and pass since commit 3832d4f. ``top_threshold_error`` and
``top_registers_counters`` fail on RTL faults and are listed misses. At commit
f8686f2 the target passes with 42 cases and three listed misses (run record
"Long runs on the merged design"). ``make top-plant-rendezvous`` and
``make top-plant-land`` at commit c253427 catch every plant, so the checks of
gets, re-requests, reset generations, tags and the trace have now failed on
a bad input against an engine that sends GET_REQ.

Long runs, ``make top-long`` at commit 2421b33 (2 at a time, 225 to 466 s a
case), two passing, three listed misses and two failing. SRAM words are
counted at the SRAM pins over the time of the load.

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bar
     - Result
   * - ``top_long_line_rate``
     - header rate 7.812 M/s; latency mean 635.2 ns, 99th percentile 719 ns,
       worst 1,055 ns; host link 96.0 %; 7.00 SRAM words a fragment,
       54.66 M a second
     - 7.8 M/s, 1,000 ns, 87.5 M/s
     - rate and SRAM met, latency not met, error 0x07 captured, listed
   * - ``top_long_four_endpoints``
     - header rate 7.812 M/s; latency worst 895 ns; 54.68 M SRAM words a
       second
     - 7.8 M/s, 1,000 ns, 87.5 M/s
     - met, error 0x07 captured, listed
   * - ``top_long_line_rate_one_bin``
     - header rate 7.812 M/s; latency mean 916.4 ns, worst 1,447 ns
     - 7.8 M/s, 1,000 ns
     - latency not met, listed
   * - ``top_long_renumber``
     - header rate 7.813 M/s on one endpoint; latency worst 1,135 ns, 162
       messages over 1 us; queue credit round trip 114.1 cycles, worst 180
     - 1,000 ns, 128 cycles
     - latency not met, listed
   * - ``top_long_unexpected``
     - completion rate 6.789 M/s (headers 7.041 M/s); host link 97.8 %;
       47.53 M SRAM words a second
     - 7.03 M/s, 87.5 M/s
     - rate not met, listed; one record with a wrong ring index
   * - ``top_long_rendezvous_mixed``, 40,000 messages, 5,000 of them
       1,024-byte rendezvous transfers
     - 6.17 SRAM words a fragment (get responses included), 22.45 M a
       second; header rate 2.427 M/s; eager latency worst 1,399 ns
     - 87.5 M/s
     - met
   * - ``top_long_rts_unexpected``, 40,000 unexpected RTS of 36 bytes
     - 7.50 SRAM words a fragment (15 a transfer with its get response),
       58.59 M a second; header rate 3.907 M/s
     - 87.5 M/s
     - met

Error 0x07 comes from the protocol engine's read holders, which can take the
word of another entry when a read and a write to the holder's previous entry
meet in one cycle (run record "Long runs on the merged design").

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

The SRAM load of rendezvous traffic was first measured at commit 2421b33
(table above).

The latency cases in ``make top-test`` at commit 6007628 and the full-length
runs of the same RTL (run record "Protocol engine latency cut", which also
gives the figures of each step from commit 2421b33):

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bar
     - Result
   * - ``top_latency_one_bin``, 24 messages of 36 bytes and 24 of 256 bytes
     - worst 967 ns for both
     - 1,000 ns
     - met
   * - ``top_latency``, 64 single messages
     - 471 ns
     - 1,000 ns
     - met
   * - ``top_latency_frame_crc``, 16 single messages
     - 695 ns
     - 1,000 ns
     - met
   * - ``top_long_line_rate``, 100,000 messages
     - header rate 7.812 M/s; latency mean 589.5 ns, 99th percentile 663 ns,
       worst 1,151 ns (one message over the bar)
     - 7.8 M/s, 1,000 ns
     - rate met, latency not met, listed
   * - ``top_long_line_rate_one_bin``, 100,000 messages
     - header rate 7.812 M/s; latency mean 863.7 ns, 99th percentile
       1,247 ns, worst 1,391 ns
     - 7.8 M/s, 1,000 ns
     - rate met, latency not met, listed

At that commit the short set has 45 cases: 41 pass and four are listed misses
that failed the same way at commit 2421b33. The four were fixed or their
expectations corrected at commits 5ad7f59, 9c31613, 1c29228 and 602125e, and
at commit 1b99406 ``make top-test`` passes all 45 short cases with no listed
miss, with its planted expectations, latency bar and bin salt caught (CI run
of that commit). The seven full-length cases of 1b99406 give the same verdicts
as below (run record "Long runs on commit 1b99406"). Of the seven
full-length cases of the same RTL, three pass (``top_long_four_endpoints``,
``top_long_rendezvous_mixed``, ``top_long_rts_unexpected``) and four miss a bar
as listed: ``top_long_line_rate`` by one message, the one-bin run,
``top_long_renumber`` (208 messages over, worst 1,119 ns) and the completion
rate of ``top_long_unexpected`` (6.790 M/s).

The latency cases at commit 3964043 (run record "Latency behind a 64-entry
bin", which also gives the figures before the two cuts):

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bar
     - Result
   * - ``top_latency_one_bin``, 24 messages of 36 bytes and 24 of 256 bytes
     - worst 1,063 ns and 1,071 ns
     - 1,000 ns
     - not met, listed
   * - ``top_latency``, 64 single messages
     - 575 ns
     - 1,000 ns
     - met
   * - ``top_latency_frame_crc``, 16 single messages
     - 711 ns
     - 1,000 ns
     - met
   * - ``top_long_line_rate``, 100,000 messages
     - header rate 7.812 M/s; latency mean 639.2 ns, 99th percentile 727 ns,
       worst 879 ns
     - 7.8 M/s, 1,000 ns
     - met
   * - ``top_long_line_rate_one_bin``, 100,000 messages
     - header rate 7.812 M/s; latency mean 920.5 ns, 99th percentile
       1,319 ns, worst 1,527 ns
     - 7.8 M/s, 1,000 ns
     - rate met, latency not met, listed

``make top-long`` at commit 07eee1d, after the queue credit hints
(Specification, Queues against the credits), two of four failing:

.. list-table::
   :header-rows: 1

   * - Case
     - Figure
     - Bar
     - Result
   * - ``top_long_line_rate``
     - header rate 7.812 M/s; latency mean 755.8 ns, 99th percentile 831 ns,
       worst 959 ns; host link 96.0 %
     - 7.8 M/s, 1,000 ns
     - met
   * - ``top_long_four_endpoints``
     - header rate 7.812 M/s; latency worst 847 ns; host link 96.0 %
     - 7.8 M/s, 1,000 ns
     - met
   * - ``top_long_renumber``
     - header rate 7.813 M/s on one endpoint; latency mean 825.1 ns, 99th
       percentile 887 ns, worst 1,279 ns, with 524 messages over 1 us in
       windows about 2.05 ms apart (every 2^14 posts)
     - 1,000 ns
     - not met, listed
   * - ``top_long_unexpected``
     - completion rate 6.789 M/s (headers 7.040 M/s)
     - 7.03 M/s
     - not met, listed

The windows of ``top_long_renumber`` fall where the span of post numbers
reaches 2^14 and the match unit renumbers. At 6.27 M/s the endpoint had spare
port cycles for it, and at line rate it has about one in 16. With an earlier
version of the hints, which chose the hinted pool in one step, one run of the
unexpected case also reported one completion record in 100,000 with ring index
41, the low bits of its handle, instead of 2 (endpoint 7, handle 20009, at
1,986.8 us). Only the timing of the host's posts differed from the run before
the hints, and no credit was granted beyond its pool. The final RTL did not
repeat it, and its cause was not found.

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

Match unit cases
----------------

The match unit has a testbench of its own (``tb/match_unit``, described in its
README), which checks every result against the reference model of one
endpoint. For the pipelined commit we added cases that also check the cycles
that the Match unit note gives. The harness pairs every commit start with its
operation and keeps the posted list as the unit holds it, with the entry and
post number of every receive. On every cycle it checks the two free cycles
after a receive is posted into an empty posted list, every renumbering write
(never during a commit, only to a receive posted before the pass started,
never lowering a number, numbers rising along the posting order), the cursor
after a removal of the receive under it, and the ``empty`` flag against its
terms of the cycle before. These checks run in every match case.

Each case prints how often it met the condition it aims at, and fails if a
count stays below the figure it states.

.. list-table::
   :header-rows: 1

   * - Case
     - What it does
     - Reached on each endpoint
   * - ``match_pipeline_settle``
     - EAGER_CONT directly behind a receive posted into an empty posted list,
       with and without stored messages, and every kind of operation 0 to 3
       cycles behind such a post
     - 15 one-step commits, 6 cycles in which the settle cycle held a
       finished search
   * - ``match_pipeline_header``
     - headers behind the first receive of each class, two receives of one
       key and then a header, and headers behind the removal of the last
       receive by a cancel or a header, 0 to 5 cycles apart
     - every result as the model gives it
   * - ``match_pipeline_header_time``
     - the header behind a receive posted into an empty endpoint, against the
       5 cycles between their results that the Match unit note gives
     - listed miss, see below
   * - ``match_pipeline_empty``
     - last operations of each kind, results held back, random traffic with
       gaps, reset in mid-traffic and while idle, an operation in the first
       cycle after reset
     - 63 rises and 62 falls of ``empty``, low through 1,545 cycles of reset
       and bin clearing
   * - ``match_pipeline_read``
     - the pipeline model's counterexample (an any-source receive, an exact
       receive that starts the pass, its cancel 0 to 7 cycles behind it), and
       a pass over 100 receives under back-to-back cancels and posts
     - reads meeting a commit that removes the receive under the cursor 2
       times, its predecessor 2, its successor 6 (the counterexample), another
       receive 148, and an insertion 52
   * - ``match_pipeline_pass_start``
     - the post that takes the span to 2^14, followed 0 to 3 cycles later by
       a post, a cancel or a header that removes the newest or the oldest
       receive, or an EAGER_CONT
     - 4 passes starting beside an EAGER_CONT commit, the cursor moved by 4
       headers and 4 cancels, 8 passes ended at the oldest receive
   * - ``match_pipeline_pass_start_kinds``
     - the same sequences, requiring a pass beside an insertion and beside a
       removal of either end
     - listed miss, see below
   * - ``match_review_cancel_cursor``
     - now also requires cursor moves by cancels
     - 12 cursor moves by cancels

All figures are from ``make match-test`` at commit ea7d025: 24 cases pass and
the two listed misses miss. The cases take about 60 s, of which the new ones
take about 20 s. We also ran the new cases against
the match unit of commit 4eb29d5, before the commit pipeline. There the
EAGER_CONT behind the one-step post took its result 2 cycles after the post's,
against 3 now, and behind a two-step post 3 cycles in both, which is the one
cycle that the Match unit note gives for the settle wait.

The new checks were each seen to fail on a planted fault, run with
``tb/match_unit/run_faults.sh`` and a fault list of the plants concerned:

* the commit start without the settle cycle, which was listed as not
  plantable, fails the settle check in ``match_pipeline_settle`` and is now
  in ``tb/match_unit/faults.txt``,
* three new plants of ``empty`` (rising in the cycle after an operation is
  taken, while the last commit still has steps, and during the bin clearing)
  fail the flag check,
* the existing plants of a renumbering read that is not dropped and of a
  removal that leaves the cursor in place fail the write check and the
  cursor check in ``match_pipeline_read``.

What is not reached or not met:

* No case starts a pass in the cycle of a commit start that inserts a receive
  or removes the newest or the oldest receive. The pass can start three
  cycles after the start of the post that takes the span to 2^14, and only a
  search that ends by then commits in that cycle, which is an EAGER_CONT
  behind the post. The cursor move from a pass that starts beside a removal
  (the pipeline model's plant 11) is therefore not checked in the RTL, and no
  such plant is in the fault list.
* The settle wait also keeps a pass from starting in the cycle after a
  one-step commit. A pass needs two receives, and the list holds one until
  the next commit, so the harness check on the pass start cannot fail.
* A header queued directly behind a receive posted into an empty endpoint
  takes its result 7 cycles after the receive's for an exact receive, and 10,
  9 and 11 cycles for the any-tag, any-source and any-source-and-tag classes,
  where the Match unit note gives 5. Commit 4eb29d5 gives the same cycles, so
  the commit pipeline did not change them.
* ``make match-test-bad`` was not run in full with the four new plants. Each
  of them was run with the match cases and caught.

Release checks
--------------

Three checks run outside CI and are part of ``make release``. Each one fails
when it cannot run, and each has a ``-bad`` target that shows it failing once
on a bad input. Their results are in the run record "Release checks", and
for commit 2421b33 in its section "Release checks on the merged design".

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``make coverage``
     - every short top-level case on a build with ``--coverage-line``, then a
       table of line coverage by file of ``rtl/*.sv`` and the missed lines of
       each file grouped by reason (bar 90 %)
   * - ``make netlist-smoke``
     - the netlist of ``make synth`` in the top-level testbench, with the
       cell models of the yosys installation, on 15 short cases
   * - ``make four-state``
     - a four-state Icarus run of ``top_truncation`` from reset, which must
       show no unknown on a control output
   * - ``make coverage-bad``, ``make netlist-smoke-bad``, ``make four-state-bad``
     - missing and garbled coverage data, the planted wrong expectation on the
       netlist, and an unknown forced onto ``sram_we_n``, each of which must
       fail

Line coverage
~~~~~~~~~~~~~

Verilator counts a line once any instance of its module executes the block
that holds it. Lines outside any block (declarations, continuous assignments)
are not counted, and a package counts no lines. Every case writes its own data
file, and a case without one fails the target. The files are merged by
``verilator_coverage --write``, and ``tb/release/coverage_report.py`` reads the
merged file and stops on any line it cannot parse.

A missed block gets its reason from the line that opens it. A case arm ending
in ``return`` is never counted by Verilator 5.046 even when its function runs,
so such arms are named as that. Otherwise the reviewed list in
``tb/release/coverage_reasons.txt`` gives the reason by file and a piece of the
opening line, and a ``default`` arm left over is named as a case default. A
block that none of these match is printed as not reviewed, with its opening
line, so a new miss cannot hide in an old group.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

The netlist is ``build/flow/synth/tme_top_syn.v`` from the flow's own
``synth_ecp5`` run. The cells come from the yosys installation where they lie:
``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` (which ``cells_sim.v``
includes) and ``simcells.v`` for the tristate buffers of ``sram_dq``.
``cells_sim.v`` itself is not read, because its ``DP16KD`` has parameters and
no behaviour. ``tb/release/DP16KD.sv`` models the block RAM in the three
configurations that this netlist uses (9 and 18 bits on both ports with
``NORMAL`` or ``READBEFOREWRITE``, and 36 bits written on port A and read on
port B) and stops the simulation on any other.

A netlist has no ``match_unit`` for the commit probe, so the testbench is built
with ``TB_NO_FORCE`` and run with ``TB_NO_PROBE=1``, which applies every frame
to the model when it is sent. That order is right only in cases where no host
operation races a network frame to one endpoint, and the smoke set is the 15
short cases that pass this way on the RTL:

``top_full_posted_list``, ``top_link_length_error``, ``top_link_lost_nak``,
``top_mixed_drift_skew``, ``top_model_header_timeout``,
``top_model_lost_last_frame``, ``top_model_stale_slot``,
``top_post_between_fragments``, ``top_r12_slots``, ``top_r1_early_header``,
``top_r2_duplicate_headers``, ``top_r4_slot_reuse``, ``top_split_change``,
``top_truncation`` and ``top_wildcards_behind_specific``.

The Verilator build of the netlist takes about 35 minutes at three jobs, so it
is redone only when the netlist, a cell model or the testbench changes. The
cases take about 2.5 minutes.

Four-state run
~~~~~~~~~~~~~~

Icarus 13 cannot compile the RTL as it stands (``cdc_fifo``, ``credit_pools``,
``link_tx``, ``protocol_engine``, ``classifier``, ``landing_unit`` and
``match_endpoint`` use assignment patterns, ``inside``, casts and selects that
it rejects). The run therefore simulates yosys's elaboration of the RTL
(``tb/release/four_state.ys``: ``read_slang``, ``proc`` and ``memory_collect``,
with no optimisation beyond removing unused wires), with the sim models and the
SRAM model. Icarus has no DPI, so ``tb/release/vpi_bridge.cpp`` gives it the
testbench functions as system tasks, and ``tb/release/tb_vpi_pkg.sv`` stands
in for ``tb_dpi_pkg``.

The elaboration turns every ``if`` into a multiplexer, and a multiplexer with an
unknown select gives an unknown wherever its inputs differ. An ``if`` in the
RTL would take its ``else`` branch instead. The run is therefore more
pessimistic than a four-state run of the RTL itself.

Two runs are made of ``top_truncation``:

* strict, in which every register and memory starts unknown
* configured, in which they start at zero as the device does after
  configuration, except ``released_memory``, which starts unknown because it
  has no reset

``tb/release/four_state_monitor.sv`` checks these outputs, each once the
domain that drives it has been through a reset and left it:

.. list-table::
   :header-rows: 1

   * - Outputs
     - Checked
   * - ``net_tx_clk``, ``net_tx_data``, ``host_tx_clk``, ``host_tx_data``
     - every nanosecond after the transmitter reset of the link
   * - ``status``, ``sram_clk``, ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``,
       ``sram_adv_ld``, ``sram_cke_n``, ``sram_zz``, ``flash_*``
     - every nanosecond after the core reset
   * - ``sram_addr``, ``sram_bw_n``
     - at each SRAM clock while ``sram_ce_n`` is low
   * - ``sram_dq``
     - at the SRAM clock two clocks after a write, in the written bytes only

The link lanes have no valid. They carry training, idle or frame words in every
bit once the transmitter is out of reset, so every bit counts. The monitor
also counts the network credit words that carry an unknown, because
``released_memory`` would reach the network link through them, and how many
entries of ``released_memory`` are still unknown at the end.

A run passes only on the monitor's ``PASS`` line, and the target needs both.
The monitor stops a run after 50 unknowns, and ``timeout`` stops one after
20 minutes (``FOUR_STATE_SECONDS``), neither of which prints that line. The
case's own verdict is printed beside it but does not decide the target. The
configured netlist starts its memories from loops that
``tb/release/memory_init_loops.py`` writes in place of the word-by-word
initial blocks of ``write_verilog``, which took Icarus 19 minutes to compile.

Not covered
-----------

* Gets, re-requests and FIN run against the RTL from commit 2421b33 on. No
  short case reaches a marked get that completes before its re-request has
  left, or a get response beyond the first byte not accepted or for no open
  get (``make coverage``, run record "Release checks on the merged design").
  Whether the 8 KB get region ever fills was not checked.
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
  ``engine_core``, the queue ports of ``match_unit``, the handshakes between
  the core units named in Rates and latency, the frame start of
  ``landing_unit``, and the transmit buffer ports, word kind and frame start
  of each link transmitter. A change of those names breaks the build of the
  testbench, not a case.
