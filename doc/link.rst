Link
====

Both links are instances of ``link``, with ``NETWORK`` set for the network
link. Each instance has three clock domains. The receive lanes and the receiver
run on ``rx_sclk``, which is the peer's forwarded 250 MHz clock divided by two,
so it carries the peer's frequency offset. The training state and the
transmitter run on ``tx_sclk`` from the local PLL. The core side of every
crossing runs on ``core_clk``. All three are nominally 125 MHz, and each cycle
moves one 32-bit word. The wire formats are in the Interface note. This note
describes how the link implements them.

.. list-table:: Modules
   :header-rows: 1

   * - Module
     - Clock
     - Function
   * - ``link``
     - all three
     - resets, crossings, header and credit FIFOs, buffers
   * - ``link_lanes_rx``
     - ``rx_sclk``
     - ECLKSYNCB and CLKDIVF clock tree, DELAYF and IDDRX2F per lane, eye
       search, word alignment, lane deskew
   * - ``link_rx``
     - ``rx_sclk``
     - training words, framing, CRC checks, sequence and NAK, early header,
       receive-buffer placement
   * - ``link_training``
     - ``tx_sclk``
     - training blocks, exit handshake, flush flag, idle run
   * - ``link_tx``
     - ``tx_sclk``
     - sequence numbers, go-back-N replay, control frames, CRC insertion
   * - ``link_lanes_tx``
     - ``tx_sclk``
     - ODDRX2F per data lane and for the forwarded clock
   * - ``link_crc``
     - none
     - CRC-32 of one word as a flat XOR network
   * - ``link_commit_fifo``
     - two
     - dual-clock FIFO whose writer publishes a frame's entries on commit
   * - ``link_txbuf``, ``link_rxbuf``
     - two
     - transmit and replay buffer, network receive buffer

Lanes and training
------------------

The receiver sweeps every lane's DELAYF from tap 0 to 127 while the peer sends
training blocks. At each tap it waits 8 cycles and counts, over 64 words, the
nibbles that are a rotation of ``1100``. A tap is good at 48 or more, because
``TRAIN_A`` fills 13 of 16 words and a clean eye gives 52. Each lane is then
moved back to the middle of its widest run of good taps, which must be at least
4 taps wide. All lanes step back together from tap 127 under one shared tap
count, and a lane stops when the count meets its centre. Next, ALIGNWD is
pulsed on every lane that reads ``1100`` fewer than 10 times in 16 words, for
up to 12 rounds. Finally each lane's ``TRAIN_MARK`` is timed against the first
lane to show it, and the early lanes are delayed by up to three words. The
delay of a lane is an optional one-word stage followed by an optional two-word
stage, selected by the two bits of its skew.

The 128 taps span about 3.2 ns, more than one bit of 2 ns, so a lane whose
edge falls early in the sweep sees two eyes and is centred in the wider one,
which is then the later bit. In top_mixed_drift_skew the two lanes with 500 ps
of skew settle at tap 95 (2,375 ps) and the others at tap 39. Word alignment
and the deskew take up the extra bit.

A failure in any of these steps reloads every DELAYF to tap 0, drops the eye
figures and sweeps again, as a restart from ``link_rx`` does.

``link_rx`` reports the receiver locked after two consecutive good blocks
(mark, ``TRAIN_INFO`` and its complement in place). Once locked, two missing
marks in a row restart the lane search, and so does a training that has not
locked within 65,536 cycles.

``link_training`` sends 16-word blocks. It leaves training at the end of the
third consecutive block in which its own receiver and the peer's ``TRAIN_INFO``
both say locked. The margin of two blocks keeps status that is still crossing
from the receiver from ending a training. It then sends an idle run of 80 words
and starts the transmitter, which replays from the sequence number that the
peer reported.

The peer may leave training first, after which its ``TRAIN_INFO`` and with it
the echoed flush flag stop arriving. The transmitter therefore latches the echo
(``flush_seen``) for the rest of the training, so that a peer that leaves early
does not hold the engine in training forever.

Receiver
--------

``link_rx`` has four states.

* ``R_TRAIN`` decodes training blocks. The first idle word from a locked peer
  moves it to ``R_RESYNC``.
* ``R_RESYNC`` ignores every word until it has counted 80 consecutive idle
  words. The word after the 80th may already be a framing word.
* ``R_GAP`` waits for a framing word. A word that is not idle and not a valid
  framing word (type, reserved bits, length between the header size plus two
  and 72) drops the frame.
* ``R_FRAME`` takes the words of one frame.

A frame is dropped when either CRC fails, when its sequence number is not the
expected one, or when the header FIFO cannot hold it. A dropped frame sets NAK
and sends the receiver to ``R_RESYNC``, so a length field damaged by a bit
error cannot misplace the next frame boundary. NAK stays set until the expected
frame is accepted.

The CRC register takes one word a cycle through ``link_crc``. The positions of
the header CRC and the last word are decoded a cycle ahead into the flags
``check_header``, ``check_frame`` and ``check_control``. At a CRC word the
receiver moves on as if the check had passed, and registers the outcome of the
compare (``verdict_fail``, ``verdict_commit``, ``verdict_done``). In the next
cycle the verdict sends a failed frame to ``R_RESYNC`` and suppresses the first
payload write, or commits a good one, advances the expected number and counts
``payload_done``. A framing word in that cycle is compared against the expected
number plus one when the verdict completes a frame. Placement and the
descriptor are written whether or not the header checks, because the header
FIFO shows nothing to the core until the commit, and the next frame cannot
write a header entry before the commit has landed.

Four consecutive ``TRAIN_A`` words outside a frame, or 4,096 cycles without a
frame that checks, send the link back into training.

Early header
~~~~~~~~~~~~

On the network link the descriptor and header words are committed to the header
FIFO in the cycle after the header CRC checks, and the frame's receive-buffer
blocks are taken from its endpoint region (or its get window) at the same
moment. The frame's first block is kept in ``early_block`` with ``early_valid``
set until its frame CRC checks. The replay of that frame is recognised by
``early_valid``, because go-back-N drops every later frame until the expected
one has been accepted. The receiver then commits nothing and writes the payload
to the blocks in ``early_block``. ``payload_done`` counts frames whose frame
CRC has checked, in receive order, so the descriptor that went out early
completes only then. A retrain keeps the record and a flush clears it. A new
frame commits only while ``early_valid`` is clear, which is when
``payload_done`` equals the receive index.

The host link has no early header. A host frame is committed after its last
CRC, and a UBUF_ADD carries its payload words through the header FIFO.

Transmitter
-----------

``link_tx`` numbers each new frame and keeps its start, its length and the
buffer pointer after it in a 32-entry replay table indexed by sequence number.
At most 32 frames are unacknowledged. A frame's words are read from the
transmit buffer two cycles after the address and assembled in the next stage,
where the framing word gets the current acknowledgement and NAK. The CRC is
applied in a third stage, in which a CRC word takes the inverted register
instead of the assembled word. Frames to the network get a header CRC after
word 5.

Acknowledgements from the peer take three cycles (distances registered,
compared, frame freed), so the transmitter frees at most one frame every third
cycle, which keeps up with the shortest frame of three words. It does not free
the frame that is being sent or is the next to be replayed (``acked_busy``), so
an acknowledged frame may be sent once more. Freeing moves ``free_pointer`` to
the end pointer stored for the frame, and the core uses it to find room in the
transmit buffer.

A replay starts when the peer reports NAK with an acknowledgement equal to the
first unacknowledged frame, unless a replay from that frame began within the
last 1,024 cycles, and when frames are unacknowledged and the acknowledgement
has not moved for 2,048 cycles while the link was up. The time-out counter
(``ack_timer``) is held at zero while the link trains, so the replay at the
end of a training is the only one there. Both conditions are registered
(``replay_due``), so a replay starts a cycle after its cause. Every replay is
preceded by at least 80 idle words (``need_idle`` and the ``Q_IDLE_RUN`` state)
and resends in order from the first unacknowledged frame.

At a gap the transmitter chooses, in this order: a control frame when credit
reports are waiting and no control frame with credit words has gone for 256
cycles (on the network link also for 128 cycles when all waiting reports fit
into one frame), a data frame (replayed before new), and a control frame when
no frame has started for 256 cycles, or when credit reports, the
acknowledgement or NAK have changed and no frame has started for 24 cycles.
The 24-cycle wait keeps control frames out of the short gaps between data
frames, whose framing words already carry the acknowledgement.

On the host link the framing word of every data frame also carries a queue
credit hint (Interfaces note, Credits), so a busy endpoint's 8 queue credits
come back with the next LAND of any endpoint instead of waiting up to 256
cycles for a control frame. The 128-cycle interval that the host link used
before the hints added up to 6 words in 128 (4.7 %) to a loaded host link, and
it is now kept on the network link only. The flags behind these choices are
registered and may lag their sources by a cycle. The sequencer covers the lag,
because every frame lasts at least two cycles, and it takes no data frame in
the cycle after an acknowledgement step or a training exit, when ``replaying``
may be stale.

Credits
~~~~~~~

The core reports each pool's cumulative count, and the transmitter keeps the
newest report of every pool in a 64-entry table. The table holds the count,
the revoke and release bits and the top two bits of the pool number. The other
six bits are the table index, and the reserved bits are sent as zero. A
changed pool joins a queue, at most once, a cycle after its report. Each
control frame takes pools from the queue first and fills its remaining slots
from a list of every pool seen so far, which keepalive frames walk in turn. A
lost control frame is therefore repaired by the next report of that pool or by
the walk.

On the host link a report of a queue pool (``0x00`` to ``0x0F``) also marks the
pool for a hint. The pools marked take turns, one a data frame, after the pool
hinted last. When a data frame starts, the pool's table entry is read in place
of a credit word. The transmitter keeps the low four bits of the count that
the host bridge holds for each queue pool after the frames sent so far. The
hint moves that count toward the table by at most three and the framing word
takes the pool number and the two low bits of the result, so the host bridge
never misses part of a step, and a pool left further behind is marked again.
A credit word of the pool sets the kept count to the table. A pool not reported
since ``clear`` is not moved, because its table entry may still hold a count
from before the core reset, and the host bridge holds the pool size. A data
frame with no pool marked repeats the last pool hinted, which is harmless
because the host bridge already has its count.

Three flags per pool record whether it is in the list (present) and whether it
is queued. They sit in distributed RAM, in four banks of 16 entries. A push
into the queue inverts the pool's push flag and the queue entry carries the
new value, which the pop copies into the pop flag, so a pool is queued while
the two differ. The present and push flags share a RAM word. Every write of
that word sets present, because a pool that is pushed is already in the list
or enters it in the same write. The banks are cleared together in 16 cycles of
``clear``, which lasts at least 33 cycles after a reset or a core reset.

.. list-table:: Control frames
   :header-rows: 1

   * - Link
     - Credit words
     - Length in words
   * - network
     - 8
     - 10
   * - host
     - 4
     - 6
   * - either, with no pool reported yet
     - 0
     - 2

A control frame's framing word carries ``next_seq``, the number of the next new
data frame, in its sequence field. ``link_rx`` commits a control frame's credit
words only when that field equals ``expected`` (``seq_ok``), so a release
never passes a data frame that a replay still owes; otherwise the words are
dropped as a lost frame would be. Credit words received from the network chip
are passed to the core through a 32-entry commit FIFO in block RAM, one
control frame at a time, are held with the header stream while the core side
pauses, and are
registered once more on the core side so that the block RAM's clock-to-out
stays out of the core's credit logic. The host bridge is granted credits but
grants none, so the host link passes no credit words on and has no such FIFO.

Timers and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Where
   * - idle run, sent and required
     - 80 words
     - ``IDLE_RUN``
   * - largest frame
     - 72 words
     - ``MAX_FRAME_WORDS``
   * - replay window
     - 32 frames
     - ``REPLAY_WINDOW``
   * - NAK guard
     - 1,024 cycles
     - ``link_tx``
   * - acknowledgement time-out
     - 2,048 cycles
     - ``link_tx``
   * - keepalive and credit interval
     - 256 cycles
     - ``link_tx``
   * - credit interval when the waiting reports fit one frame, network link
     - 128 cycles
     - ``CREDIT_PROMPT``
   * - quiet line before a change is reported
     - 24 cycles
     - ``LINE_QUIET``
   * - loss of frame sync
     - 4,096 cycles
     - ``link_rx``
   * - training time-out
     - 65,536 cycles
     - ``link_rx``
   * - core reset hold after release
     - 32 transmit cycles
     - ``HOLD_STRETCH``
   * - header FIFO
     - 64 entries network, 2,048 host
     - ``STREAM_DEPTH``
   * - peer credit FIFO
     - 32 entries, network link only
     - ``CREDIT_DEPTH``
   * - frame and credit report FIFOs
     - 16 entries each
     - ``link``
   * - transmit buffer
     - 1,024 words network, 4,096 host
     - ``TX_BUFFER_WORDS``
   * - network receive buffer
     - 24 KB
     - ``link_rxbuf``

The host header FIFO holds every frame that the host credits allow (see the
Specification note, Queues against the credits), so a credited host frame waits
there however long the classifier stalls.

A word is written to a header FIFO only when its entry is free. A frame that
finds too little room is dropped with NAK and replayed, and the entries the
core has not read yet stay intact. Before this rule a dropped frame wrote its
words over them, which a stall of the host stream at 512 entries showed as
corrupted posts. The network FIFO (64 entries) can still fill while the
classifier waits for the protocol engine to take a get response, and then
drops and replays network frames.

Each of the two 32-bit word columns of the receive buffer is built from a
2,048-word part in 2048 x 9 block RAMs and a 1,024-word part in 1024 x 18 block
RAMs. Every block is used in full, and a read selects between two blocks
instead of six.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Data
     - From, to
     - Method
   * - header stream, peer credit words
     - receive, core
     - ``link_commit_fifo`` with Gray pointers
   * - ``payload_done``, CRC error count
     - receive, core
     - ``cdc_gray`` without a follower (``FOLLOW`` 0)
   * - receiver status (locks, acknowledgements, NAK, expected number)
     - receive, transmit
     - ``cdc_fifo`` of 4, newest value kept
   * - retrain trigger, training started
     - receive to transmit and back
     - ``cdc_pulse``
   * - frame descriptors, credit reports
     - core, transmit
     - ``cdc_fifo``
   * - ``free_pointer``, frames acknowledged
     - transmit, core
     - ``cdc_gray``
   * - retrain count
     - transmit, core
     - ``cdc_gray`` without a follower (``FOLLOW`` 0)
   * - counter events (CRC errors, NAKs sent and received; replays,
       retrains, acknowledgement time-outs)
     - receive and transmit, core
     - ``cdc_count``: a 4-bit count of each kind in ``cdc_gray`` without a
       follower, passed on as the step of each core cycle (``count_steps``)
   * - link up, core reset, transmitter pause
     - either way
     - ``cdc_sync``
   * - retrain request, retrain done
     - core to transmit and back
     - ``cdc_pulse``
   * - transmit buffer, receive buffer
     - core and transmit, receive and core
     - dual-clock block RAM, written and read on their own clocks

A NAK sent is counted when the receiver's NAK flag rises and a NAK received
when the NAK flag of the peer's frames rises. ``link_tx`` marks every replay
that starts from a NAK or from the acknowledgement time-out, and the replays
that the time-out started. The register block adds the steps into its link
counters.

The retrain count, the CRC error count and ``payload_done`` step by at most one
a cycle, so their ``cdc_gray`` instances take the count's Gray code directly
(``FOLLOW`` 0) instead of following it one step a cycle. A flush moves
``payload_done`` to the receive index, which is at most one frame ahead, so it
steps by one there too. The counts that jump (``free_pointer``, frames
acknowledged, the commit pointer of ``link_commit_fifo``) keep the follower.

``cdc_fifo`` steps both its pointers by one and crosses their Gray codes
through ``cdc_sync``. The write pointer is held two cycles after its entry is
written before it crosses, which leaves the distributed RAM that long to
settle. A drain discards one entry a cycle. The frame and credit FIFOs have 16
entries and are drained for the whole 33-cycle hold, while the core side
writes nothing, so they are empty when it ends.

Credit report grant
~~~~~~~~~~~~~~~~~~~

The credit unit sits at the other edge of the device from the network link,
so its report handshake has no link logic between the unit's registers. The
link sets a grant register (``credit_grant``) while its core side is open, not
paused, and the credit report FIFO has at least three free entries as its
writer counts them (``write_free`` of ``cdc_fifo``, from the synchronized read
pointer, so never more than are free). A second register (``grant_ready``),
fed only by the grant and placed among the credit unit's loads, is the unit's
``credit_ready``, and a copy of it in the link (``grant_echo``, also cleared by
the link's core reset) marks the cycles in which the unit hands a report over.
A report handed over is written two cycles after the free count that granted
it was read, and the writes of those three cycles are the most that can meet
that count, so it always finds room; a simulation assertion in the link stops a
run in which it does not. With the room test removed and a transmitter that
takes no credit word, that assertion stopped ``top_latency`` at 2.295 us.

The grant closes two cycles after the core side closes. A report handed over
in those two cycles is dropped: the core is then in reset, or its reset has
been requested by the link's own reset, and the credit unit reports every
count again once it leaves reset. In a pause the report is written, because a
retrain keeps the FIFO and the counts are cumulative.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Link behaviour
   * - link reset (``rst_async``, part of the system reset)
     - Clears everything in the link, the crossings included, and the link
       trains with the flush flag and a next expected number of 0. The
       receive domain is cleared on its first clock edge after the reset,
       which comes late when the peer holds its clock stopped, and every
       reader of a crossing from it stays in reset until then (Clock and
       reset plan, Receive domain reset). The link raises
       ``core_reset_request`` for as long as its reset lasts, so the core is
       reset with it.
   * - core reset (``core_rst``)
     - The core side closes and drains the header and credit FIFOs. The
       transmitter holds its link in training while the core is in reset and
       for 32 transmit cycles after, clears its sequence, replay and credit
       state (``hold_tx``), and sets the flush flag until the peer echoes it.
       The hold also lasts until the receiver has taken the training restart,
       so a receiver whose peer clock is stopped keeps the core side closed.
       The core side opens when the end of the hold has crossed back.
   * - transmit domain alone (``tx_rst``)
     - A retrain. Training restarts and the transmitter is frozen. Sequence
       numbers, the replay table, credit reports and the crossings are kept,
       and the replay resumes from the peer's next expected frame. The core
       side pauses without draining (no header or peer release word taken,
       no frame accepted, no credit report granted) during the reset and for 32 transmit cycles
       after. A credit report handed over in the two cycles before the grant
       closes is written and kept (Credit report grant).
   * - retrain (register request, four ``TRAIN_A``, loss of frame sync)
     - Lane search and framing restart. Everything else is kept.

On a flush the receiver restarts its expected number at 0, clears the
early-header record, restarts every endpoint region's allocation and moves
``payload_done`` to the receive index. The transmitter restarts its sequence
numbers at 0 and hands the words of every unacknowledged frame back to the
core.

A flush makes the peer drop its open eager slots and gets and start every
credit pool again at its size. After a link reset alone the core would still
hold its old credit counts, landing state and slot table, and the two sides
would disagree until the next core reset. The link therefore asks for a core
reset for as long as its own reset is asserted (``core_reset_request``, on
the core clock from ``u_core_reset``), and the core reset holds both links in
training with the flush flag.
Both links and the core then start together, and host software recovers as
after a core reset of its own (Specification note, Core reset alone). The design
asserts the link resets only with the system reset, so this is a guard, and
``top_link_reset_alone`` forces each link's reset alone in mid-traffic to show
it.

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Case
     - Handled by
   * - A bit error turns a framing length of 16 into 20 among back-to-back
       minimum frames.
     - The header CRC covers the framing word, so the frame is dropped with
       NAK and ``link_rx`` waits in ``R_RESYNC`` for 80 idle words. Every
       replay in ``link_tx`` is preceded by ``Q_IDLE_RUN``. A run of 80 idle
       words cannot lie inside a frame of at most 72 words.
   * - A control frame carrying NAK or a credit return is lost.
     - Every framing word carries the acknowledgement and NAK. Credit words
       are cumulative and are repeated by the keepalive walk. The
       acknowledgement time-out (``ack_timer``, 2,048 cycles) starts a replay
       when a NAK never arrives.
   * - A release reaches the engine while the last fragment of an open
       message waits for its replay.
     - The release is in a control frame whose sequence field is ahead of
       ``expected``, so ``link_rx`` drops its credit words until the replay
       has been accepted (``top_release_after_replay``).
   * - R1, a payload CRC error or a retrain after an early header.
     - ``early_valid`` and ``early_block``: the replay writes the payload
       only, bound to the descriptor already passed on.
   * - R6, retrain during traffic.
     - ``restart`` in ``link_rx`` and the retrain entry of ``link_training``
       keep sequence numbers, the replay table, credit reports and the
       early-header record. ``retrain_done`` is pulsed to the core after a
       retrain that did not flush.
   * - R7, core reset.
     - ``hold_tx`` holds training, ``flush_request`` and ``flush_seen`` carry
       the flush flag through the handshake, and ``start_flush`` restarts the
       sequence state.

Verification
------------

The top-level testbench was built and run on every short top case with::

    make top-test

At commit 1b99406 all 45 short cases pass (CI run of that commit), among them
top_link_length_error, top_link_lost_nak, top_mixed_drift_skew,
top_domain_resets, top_link_reset_alone, top_host_stream_stall,
top_r1_early_header and top_r7_core_reset, the gets across network retrains
of top_retrain_get, top_model_epoch and top_model_request_once, and the
replayed GET_REQ of top_model_late_response. The long cases are in the
Top-level verification note. Lane skew
above one bit and a peer that leaves training first (``training spec``) passed
as separate cases before the area changes and were not run after them. There
is no unit testbench of the link, so the races of the credit flags (a report
of a pool in the cycle after it leaves the queue) and the drain of
``cdc_fifo`` are covered only as far as the top cases reach them.

Lane search
~~~~~~~~~~~

The testbench prints each link's DELAYF taps when the lane search leaves the
centring step, when it starts again and when the lanes are deskewed (``LANES``
lines in the case log). At commit 4eb29d5 top_mixed_drift_skew gave::

    LANES net 79084092 ps: centred, taps 39 39 39 95 39 39 39 39
    LANES net 81691831 ps: search starts again after S_DESKEW, taps 39 39 39 95 39 39 39 39
    LANES net 82371763 ps: centred, taps 0 0 0 0 0 0 0 0
    LANES net 82971703 ps: deskewed, taps 0 0 0 0 0 0 0 0

and the same on the host link with lane 6 at tap 95. The deskew failed on the
lane centred beyond one bit. The DELAYF model delayed its output with an
intra-assignment delay, which Verilator applies late when the input changes
again before the first change has come out. Above tap 80 (2 ns) the single-bit
runs of ``TRAIN_MARK`` and of every frame were therefore mangled, while
``TRAIN_A``, which changes every second bit, passed and showed a clean eye up
to tap 127. The model now keeps every edge in a queue with its due time, and
the same case gives::

    LANES net 79084092 ps: centred, taps 39 39 39 95 39 39 39 39
    LANES net 79772023 ps: deskewed, taps 39 39 39 95 39 39 39 39
    LANES host 79099909 ps: centred, taps 39 39 39 39 39 39 95 39
    LANES host 79787978 ps: deskewed, taps 39 39 39 39 39 39 95 39

The loop test of the ECP5 models (``make ecp5-models``) drives a 127-tap
DELAYF with a 1 ns toggle and checks every output edge. The old model fails it
in Verilator (21 errors) and passes in Icarus, which applies intra-assignment
delays as transport delays.

A failed search now sweeps again instead of falling back to tap 0, because
tap 0 lies outside the measured eye of many lanes (on the edge itself for a
lane without skew). A lane that fails at its centre every time therefore keeps
its link in training. With the old model and the new search,
top_mixed_drift_skew failed its deskew at the centred taps eight times in a
row, sweeping again about every 77 us, and the links never came up. No case
makes the search fail with the queued model.

Timing
------

Out of context the instance ``link`` does not place, because nextpnr requires
every DELAYF to connect directly to a top-level pin. ``link_rx`` and
``link_tx`` were therefore timed alone at 167 MHz, and ``link`` was
synthesized only, with::

    make ooc OOC_TOP=link_rx
    make ooc OOC_TOP=link_tx
    make ooc OOC_TOP=link

The lanes, the crossings and the buffers were not timed out of context. The
table gives the cells after synthesis (``synth_stat.txt`` of the same runs,
with the network parameters) and the maximum frequency. Logic cells are
counted as LUT4 + 2 CCU2C + 6 TRELLIS_DPR16X4. The rows marked "before" are
the same commands run on the code before the area changes below.

.. list-table:: Out-of-context results, target 167 MHz
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Logic cells
     - Grade 8
     - Grade 7
   * - ``link_rx``
     - 727
     - 97
     - 0
     - 507
     - 921
     - 195.6 MHz
     - 174.2 MHz
   * - ``link_rx``, input register (commit 08c8383)
     - 750
     - 97
     - 0
     - 545
     - 1,034
     - 173.9 MHz
     - 150.1 MHz
   * - ``link_rx``, checks a cycle ahead (commit b4b8511)
     - 725
     - 97
     - 0
     - 526
     - 919
     - 203.2 MHz
     - 170.5 MHz
   * - ``link_rx``, header FIFO room checks (commit 4d92222)
     - 723
     - 97
     - 0
     - 526
     - 917
     - 193.4 MHz
     - 181.3 MHz
   * - ``link_tx``, before
     - 1,178
     - 114
     - 64
     - 675
     - 1,790
     - 186.7 MHz
     - 169.3 MHz
   * - ``link_tx``
     - 876
     - 109
     - 60
     - 530
     - 1,454
     - 201.2 MHz
     - 181.7 MHz
   * - ``link``, before
     - 3,475
     - 529
     - 98
     - 2,844
     - 5,121
     - does not place
     - does not place
   * - ``link``
     - 2,775
     - 439
     - 77
     - 2,627
     - 4,115
     - does not place
     - does not place

The input register of ``link_rx`` (lane word and its compares with the idle,
training-mark and training-A words made a cycle ahead) was added for the
routed design, where the network receive clock missed on two seeds of four
through the idle compare. Out of context its worst grade-7 path then ran from
``missed_blocks`` through the training state into the synchronous reset of
``allocation`` (6.66 ns), and the grade-7 figure fell below 167 MHz.

Commit b4b8511 moves three more decisions a cycle ahead, with the figures in
the table:

* A flush sets ``allocation_clear``, and the region pointers are cleared in
  the next cycle. The receiver is then in ``R_RESYNC``, where no frame can
  commit, so the cycle costs nothing.
* The framing-word check (type, reserved bits, length against the header
  size) is made on the lane word and registered as ``line_framing``. Without
  it the next grade-7 path ran from the line word through the length compare
  into ``idle_count`` (6.55 ns, 152.6 MHz).
* The compare of ``TRAIN_INFO`` with its complement is registered as
  ``line_complement``, and the magic byte as ``info_magic``. Without them the
  path from ``info_word`` into ``peer_locked`` took 6.45 ns (154.9 MHz).

The worst grade-7 path was then the room check of a header word into
``overflow`` (5.86 ns). Commit 33fef38 gates every header FIFO write with the
same check, and at commit 4d92222 the worst grade-7 path runs from ``index``
through the header position compare into ``check_frame`` (5.51 ns). Each
figure comes from one placement, and the two rows differ by about the spread
that logically equal code shows.

``make ooc`` builds ``link_tx`` with the network parameters, which leave out
the queue credit hints. The host instance (``NETWORK`` 0, 4,096-word buffer)
was synthesized with the same ``synth_ecp5`` command and a parameter override
in a scratch script and placed the same way at commit 40d8dd3: 1,148 LUT4, 120
CCU2C, 62 DPR16X4 and 672 flip-flops, 185.6 MHz on grade 8 and 163.6 MHz on
grade 7, on one placement each. A version that looked up the host's kept count
in the same cycle as the hint reached 133.8 and 118.2 MHz, and one that chose
the hinted pool in one step 154.4 and 135.6 MHz.

``link`` uses 16 block RAMs against 15 before, the extra one being the
peer credit FIFO. The worst grade-7 path of ``link_tx`` runs from ``acked``
through ``in_window`` into ``frames_retired``, which takes the whole window at
a flush.

The CRC network of ``link_crc`` forms the XOR of the running CRC and the word
once (all ones in place of the CRC at a restart) and builds each output bit
from one row of the linear map. A link word is as wide as the CRC, so the map
of the CRC equals the map of the data. This was compared with the column form
it replaced in a Verilator run on 200,000 random inputs and every unit vector,
with no difference. That comparison was a one-off run and is not kept as a
test. The CRC compare in ``link_rx`` is built from kept two-bit matches,
because ABC otherwise folds it into the decisions behind it and gives it five
LUT levels. Without ``frame_crc_index`` the grade-7 figure of ``link_rx``
falls to 164.9 MHz, limited by the subtraction from ``frame_length`` in front
of the check flags.

The figures move by about 10% between runs of logically equal code, and the
synthesized size by a few tens of cells.

Area
----

The whole design is counted by unit with ``make synth-units``, which keeps the
hierarchy. Both links were measured that way with::

    make synth-units

.. list-table:: Link instances, synthesis with the hierarchy kept
   :header-rows: 1

   * - Instance
     - LUT4
     - CCU2C
     - DPR16X4
     - DP16KD
     - Logic cells
   * - ``u_host_link``, before
     - 3,362
     - 529
     - 100
     - 9
     - 5,020
   * - ``u_host_link``
     - 2,544
     - 420
     - 80
     - 9
     - 3,864
   * - ``u_net_link``, before
     - 3,544
     - 535
     - 98
     - 15
     - 5,202
   * - ``u_net_link``
     - 2,771
     - 439
     - 78
     - 16
     - 4,117

Together the two links shrink by 2,241 logic cells. The host link is below
the aim of 4,000 a link and the network link is 117 above it. Note that
``make synth-units`` keeps the hierarchy, so outputs that ``tme_top`` leaves
open (the host link's ``frames_acknowledged`` and ``retrain_done``) are still
counted there, while the flat synthesis of the design removes them.

The savings come from the changes below. Each figure is the synthesis step of
``make ooc`` (flat, network parameters unless marked host) on the module
named, just before and just after that change, and carries the noise above.

.. list-table::
   :header-rows: 1

   * - Change
     - Module
     - Logic cells
   * - Lanes centred by one shared tap count, run start kept at the tap after
       the last bad one, best run found by an equality
     - ``link_lanes_rx``
     - 1,177 to 917
   * - Deskew delay as an optional one-word and an optional two-word stage
     - ``link_lanes_rx``
     - 917 to 882
   * - Credit table keeps 20 bits a pool instead of 32
     - ``link_tx``
     - 1,790 to 1,685
   * - Pool flags in distributed RAM with push and pop flags instead of
       two 64-bit registers
     - ``link_tx``
     - 1,685 to 1,506
   * - Present and push flags in one RAM word, queue fill taken from the
       pointers, list end taken from the count
     - ``link_tx``
     - 1,519 to 1,454
   * - Peer credit FIFO in block RAM on the network link, none on the host
       link
     - ``link``
     - 4,540 to 4,409 network, 4,245 to 4,036 host
   * - Receive buffer in 2,048 and 1,024-word parts
     - ``link_rxbuf``
     - 134 to 68
   * - Retrain and CRC error counts cross as Gray codes
     - ``link``
     - 4,364 to 4,268 network
   * - ``payload_done`` crosses as a Gray code
     - ``link``
     - 4,221 to 4,183 network
   * - ``cdc_fifo`` with its own Gray pointers
     - ``link``
     - 4,268 to 4,221 network, 3,981 to 3,900 host
   * - Room of ``link_commit_fifo`` from one subtraction
     - ``link_commit_fifo``, 32 x 32 in block RAM
     - 88 to 78

Open points
-----------

* The network link is above the aim of 4,000 logic cells a link (see Area).
  Its remaining block RAM candidates, the credit table and the replay table of
  ``link_tx``, do not meet 167 MHz on grade 7. A block RAM read that goes
  straight into a register takes 6.04 ns there (5.05 ns clock-to-out and about
  1 ns of routing), and yosys does not use the output register of DP16KD.
* The network header FIFO holds 64 entries, while the network credits allow
  256 frames of up to 6 entries. A classifier that waits for the get stream
  makes it drop and replay credited frames.
* Credit reports on a busy line. A credit control frame is forced between
  data frames only 128 or 256 cycles after the last one, while the Interface
  note asks for a control frame within 32 cycles of a change. With 8 queue
  credits, a host endpoint then gets at most 8 posts in about 150 to 300
  cycles while the engine-to-host line is full. Sending one every 32 cycles
  would take about 16% of the host link. With all endpoints in use, the 33
  host pools share four credit words every 256 cycles, so each pool is
  reported about every 2,000 cycles.
* ``link_lanes_rx`` does not compile in Icarus 13, which rejects packed arrays
  indexed by loop variables, so the four-state run cannot include the links
  yet.
