Design review
=============

The architecture was reviewed before any RTL was written. Each finding below
came with a concrete failing case, was checked against the plan, and changed
the plan where a fix was needed. Rows R1 to R15 are the findings of that
review. Rows C1 to C5 are later cases of the same kind, found while the units
were designed, and got the same treatment. Rows M1 to M4 are the rules that
the Murphi models found missing (Protocol models note, Findings). Rows A1 to
A4 come from a review of the match unit after its commit recheck was removed.
That review read only the statement of work, the plan, the earlier findings
and the Match unit note, and worked its cases against the note's text. Each
row was then checked against the RTL, which already kept it from failing, and
the note now states the rule.

The last column names the test case (in ``tests/cases/``), the make target
or the run of ``make model`` that covers the row. Where the fix is not in the
RTL yet, the row says so. Pass and fail results are kept in the Top-level
verification note and the known-issues list, not here.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The header of a 256-byte fragment matches a receive, then its frame CRC
       fails or a retrain cuts the frame. The replayed header matches again
       and takes a second receive, and send order breaks. Waiting for the
       frame CRC before matching costs 173 cycles (1.38 us), over the
       latency limit.
     - serious
     - The network receiver keeps an early-header record of the one frame
       whose header went out without its payload. On replay only the payload
       is written, bound to the descriptor already issued. Go-back-N keeps it
       to one frame.
     - ``top_r1_early_header.txt``, ``top_model_header_timeout.txt``,
       ``make model`` run ``link_eager`` (plant 1)
   * - R2
     - Two receives fit (1, 4, 9) and two fitting headers arrive back to back.
       The second search overlaps the first commit and also reads the first
       receive as a hit, so one receive takes both messages and is freed
       twice. The same happens to a cancel that overlaps a match and to two
       posts that meet one unexpected message.
     - serious
     - A search overlaps exactly one commit. Every bin word that commit
       writes is forwarded from its registers, and a walk reads entries only
       after the commit's last step on that table (the match unit note,
       Commit and search overlap). The first fix, a compare at commit with a
       replay of the search, never replayed in any case and was removed.
     - ``match_duplicate_headers.txt``, ``match_cancel_race.txt``,
       ``match_post_race.txt``, ``top_r2_duplicate_headers.txt``,
       ``top_cancel_race.txt``, ``match_review_walk_step.txt``,
       ``match_review_free_link.txt``, ``make model`` runs ``match`` (plants
       2, 3, 4 and 9) and ``match_comms`` (plant 1)
   * - R3
     - 600 unexpected messages reach one endpoint before any post. Buffer
       credits come back, so the network keeps sending. Entry 513 cannot be
       stored and the posts that would free entries queue behind it, so the
       endpoint hangs.
     - serious
     - Per-endpoint message credits on the network link, as many as the
       unexpected partition. Every EAGER first fragment and RTS takes one,
       and it returns on an immediate match or when a post removes the entry.
     - ``top_r3_unexpected_flood.txt``
   * - R4
     - A three-fragment message lands wholly as unexpected and its slot is
       returned. The network reuses the slot for a message that matches
       another receive, and a later post for the first message writes its
       match into the reused slot. The second message lands in the wrong
       buffer.
     - serious
     - Every unexpected entry has a record in the SRAM record area. The slot
       points at the record while the message is open, and a post writes the
       slot only if it still points at that record. Otherwise the post
       completes from the record.
     - ``top_r4_slot_reuse.txt``, ``top_post_between_fragments.txt``,
       ``make model`` run ``engine`` (plant 7, the post at four positions);
       ``top_r4_slot_reuse.txt`` is the test for plant 7
   * - R5
     - Back-to-back 64-byte EAGER frames, all matched. The LAND with its
       completion took 17 to 18 host-link words for a 16-word network frame
       (6.9 to 7.35 M messages/s), and unexpected messages with a separate
       COMPLETE took 23 to 31.
     - serious
     - Host frames carry no header CRC and no padding. The completion rides in
       the 4-word LAND header, an unexpected message's completion is a packed
       2-word record, and UBUF_ADD carries up to eight addresses. A matched
       message now takes 15 words and an unexpected one 17.375, so the host
       link limits unexpected short messages to 7.19 M/s. The host-link
       figure is external and is kept (see the Specification note).
     - ``top_long_line_rate.txt``, ``top_long_unexpected.txt`` (``make
       top-long``)
   * - R6
     - A 4 KB rendezvous runs as two gets, three responses of the first have
       landed, and the link retrains. Requesting both gets again whole lands
       768 bytes twice and completes before the second get's data. Replayed
       requests double the responses in the reserved get region, and a 2-bit
       epoch aliases after four retrains.
     - serious
     - Link replay carries frames across a retrain. Only gets whose request
       was acknowledged and whose response is incomplete are requested again,
       from the first byte not accepted, once per retrain. A 4-bit epoch is
       never reused while in flight, and stale responses are dropped before
       they take buffer room. The protocol engine's get window does this.
     - passing at commit c2740c3 (``make top-test``): ``top_retrain_get.txt`` (re-requests counted, each get that lost
       bytes asked again exactly once), ``top_two_retrains.txt``,
       ``top_model_request_once.txt``, ``top_model_epoch.txt``,
       ``top_rendezvous_drift.txt``, ``make model`` runs ``link_get`` and
       ``link_retrain`` (plants 2 and 3)
   * - R7
     - A core reset alone while a get is open. After the reset a new get
       reuses tag (0, 0) and the old responses land in the new receive. Open
       eager slots and buffer credits leak.
     - serious
     - A core reset holds both links in training, which ends with the flush
       flag. The peers drop open slots, gets and unacknowledged frames, and
       every credit pool restarts full. Get tags carry a reset generation bit
       that the core reset does not clear.
     - ``top_r7_core_reset.txt``, ``top_domain_resets.txt``,
       ``top_model_late_response.txt``, ``make
       model`` run ``link_get`` (plant 4)
   * - R8
     - At 1K x 18 a port, a posted entry of about 125 bits and an unexpected
       entry of about 110 need 7 block RAMs each, plus the bin tables:
       8 x 18 + 70 = 214 against the device's 208.
     - serious
     - 18 block RAMs a match unit, with RTS details and the eager data
       location moved to the SRAM record area and other buffers trimmed. The
       arithmetic against the statement of work's 12 a unit is in the
       Specification note.
     - ``make synth`` (block RAM count), run record "First whole-design
       build on grade 8"
   * - R9
     - The host writes a new hash salt while a receive is posted, and the
       next fitting header misses it. Raising the eager threshold above the
       4 KB unexpected buffers overruns them.
     - moderate
     - The salt, the threshold and the split are accepted only while the
       endpoints they affect are disabled and empty. UBUF_ADD carries the
       buffer size, and an unexpected message lands at most that many bytes.
     - ``top_r9_registers.txt``
   * - R10
     - A 1,024-byte eager message into a 300-byte buffer completed with its
       last landing (fragment 2). The host reused the handle, fragments 3 and
       4 landed in the new buffer, and the slot never returned.
     - moderate
     - A truncated eager message completes in a separate COMPLETE record after
       its last fragment has passed the engine, and its slot is returned
       then.
     - ``top_r10_truncated_repost.txt``, ``top_truncation.txt``, and for
       rendezvous ``top_r10_rendezvous_repost.txt``
   * - R11
     - One any-source receive stays posted while its endpoint runs at line
       rate. Renumbering along the posting-order list stopped the endpoint for
       512 cycles (4.1 us) every 4 ms.
     - moderate
     - Renumbering runs in spare port cycles, from the newest entry back,
       once the span of live post numbers reaches 2^14. Order holds at every
       step.
     - ``match_renumber.txt``, ``match_long_renumber.txt`` (``make
       match-test-long``), ``top_long_renumber.txt`` (``make top-long``),
       ``match_review_order_word.txt``, ``match_review_cancel_cursor.txt``
   * - R12
     - A 256-way gather of 4 KB eager messages to one endpoint holds all 256
       eager slots during its long walks, and no other endpoint can start an
       eager message.
     - moderate
     - Sixteen eager slots for each endpoint.
     - ``top_r12_slots.txt``
   * - R13
     - On grade 7 the block RAM clock-to-out of 4.83 ns leaves too little of
       8 ns for the single-cycle walk loop. A lower core clock breaks the rate
       (a header and a post need at least 109 MHz) and the latency.
     - serious (grade 7)
     - Keep 125 MHz on grade 7 and repipeline. The walk loop and the
       forwarding loop are timed out of context on both grades from the first
       placement, with a next-but-one pointer as the fallback.
     - ``make ooc`` (match unit), ``make ooc OOC_TOP=protocol_engine``
   * - R14
     - A truncated rendezvous transfer. The engine only ever sends GET_REQ,
       so the sender never learns that the transfer is over.
     - moderate
     - A FIN frame goes to the sender when a rendezvous transfer ends,
       truncated or not. The protocol engine sends it once per transfer.
     - passing at commit c2740c3 (``make top-test``): ``top_r14_fin_replay.txt`` (a damaged FIN replayed and seen once),
       ``top_truncation_rendezvous.txt``, ``top_r10_rendezvous_repost.txt``,
       ``top_rendezvous_match.txt``, ``top_retrain_get.txt`` (each counts
       FIN frames)
   * - R15
     - Banks 7 and 2 have eight A/B pairs, so a nine-pair receiver there
       needs one C/D pair.
     - moderate
     - LVDS input with 100 ohm termination on a C/D pair is legal (ECP5 and
       ECP5-5G sysI/O Usage Guide). The receivers still moved into banks 6
       and 3 beside their transmitters, because nextpnr 0.11.1 cannot give a
       second bank's tree its own CLKDIVF (see the Pin and bank plan).
     - ``make pinout-check``, ``make pinout-check-bad``, the I/O report of
       ``make pnr`` (no placement yet)
   * - C1
     - A renumbering write lands on the entry that a running search holds as
       its best candidate. The search then compares the old number with new
       ones, and a header takes a later receive than the earliest that fits.
     - serious
     - A renumbering write also updates the search's held copy of that
       number. A renumbering step is atomic with respect to commits, and a
       commit that unlinks the entry under the cursor moves the cursor.
     - ``match_renumber_search.txt`` (also the test for plant 2),
       ``match_model_cursor.txt``, ``make model`` run ``match`` (plants 2
       and 3)
   * - C2
     - Posts reach an endpoint whose posted list is full. The queue credit
       alone lets them into the match unit, and a cancel queued behind them
       waits, so the endpoint hangs.
     - serious
     - A posted-entry credit pool for each endpoint on the host link. A post
       takes a posted-entry credit and a queue credit, a cancel only a queue
       credit.
     - ``top_full_posted_list.txt``
   * - C3
     - A bit error hits the length field of a frame. With no line code the
       receiver loses the frame boundary and misreads the frames that follow.
     - serious
     - A sender sends an idle run of 80 words, longer than the largest frame
       of 72, before every replay. After a CRC failure the receiver ignores
       every word until it has seen such a run.
     - ``top_link_length_error.txt``, ``make model`` run ``link_eager``
   * - C4
     - The split of a match unit changes while the network chip still holds
       message credits for the old, larger partition, so the unexpected list
       can overflow.
     - serious
     - Disabling an endpoint revokes its message pool, the network chip
       releases it with its total sent, a split write is accepted only after
       the release, and enabling grants the new size.
     - ``top_split_change.txt``
   * - C5
     - One corrupted control frame (a lost NAK or credit report) leaves both
       sides waiting, and the link stops.
     - serious
     - Acknowledgements and credits are cumulative and are repeated in
       control frames while the link is idle. A sender replays when its
       acknowledgement has not moved for 2,048 cycles.
     - ``top_link_lost_nak.txt``, ``top_model_lost_last_frame.txt``,
       ``make model`` run ``link_eager`` (plant 5)
   * - M1
     - A get's first response waits in the network chip's replay buffer when
       the link retrains, and the link retrains again before that response
       is delivered. If every incomplete acknowledged get advances its epoch
       at each retrain, the epoch comes back to the value the waiting
       response carries, and the stale response is accepted. With 16 epochs
       this takes 16 retrains, and nothing bounds their number.
     - serious
     - A get's epoch advances at a retrain only if a response under its
       current epoch has been accepted since the last advance. Otherwise the
       remainder is requested again under the same epoch.
     - ``make model`` run ``link_retrain`` (plant 3),
       ``top_model_epoch.txt``
   * - M2
     - A post adds the first receive of a posted class while a header that
       fits it searches. The header skips the class because its bin was
       empty, becomes unexpected, and the receive stays posted, so the two
       never meet.
     - serious
     - The empty tests of the posted classes are set at the start of the
       commit ahead, and the bin words that commit writes are forwarded to
       the search, so the class is not seen as empty (Match unit note).
     - ``make model`` run ``match`` (plant 9),
       ``match_model_skipped_class.txt``
   * - M3
     - A POST is followed at once by a header that matches it. The header
       reads the entry from the SRAM before the POST executes, and so before
       its write is in the cache or the pending-write queue, and sees the old
       value.
     - serious
     - When an operation executes, every younger operation in flight that
       has already looked up a word it writes takes the new value and drops
       its SRAM data. The protocol engine does this with its read holders
       (Core units note).
     - ``make model`` run ``engine`` (plants 6 and 8),
       ``top_model_stale_entry.txt``
   * - M4
     - The first fragment of a two-fragment message is stored as unexpected,
       and its second fragment follows directly. The second fragment reads
       the slot table before the first has written it and gets a stale
       entry.
     - serious
     - An EAGER_CONT is not granted while an older operation of its endpoint
       that writes the slot (a first fragment, a post that takes an
       unexpected message, or a last fragment) is in flight. The RTL leaves
       out last fragments, which is safe because the next fragment on that
       slot waits behind a new first fragment (Specification note).
     - ``make model`` run ``engine`` (plant 5), ``top_model_stale_slot.txt``
   * - A1
     - A post inserts into a bin that has a tail (two steps), and a header
       behind it reads a bin head from the RAM and starts its walk in the
       commit's last step, which holds the walk's loop RAM. The walk takes
       the word of the entry that the step writes and returns a handle mixed
       from two receives.
     - serious as the note was written
     - A walk issues only in a cycle in which neither the current step nor a
       later step of the running commit uses a RAM of its table. Every other
       reader also waits for its port and retries (Match unit note, Commit
       and search overlap).
     - ``match_review_walk_step.txt`` (zero to three empty earlier bins and
       delays, two- and three-step commits), planted faults in
       ``tb/match_unit/faults.txt``
   * - A2
     - A header takes the head of the free list's neighbour bin and a post
       behind it takes a free entry. The free-list prefetch reads the freed
       entry's link before the freeing commit writes it, so a live receive
       is handed out as free.
     - serious as the note was written
     - The link of a freed head comes from the old-head register, not from
       the RAM, and an allocation waits for a known link.
     - ``match_review_free_link.txt``, two planted faults
   * - A3
     - A renumbering pass runs during a post's search, and the post's commit
       rewrites the newest entry's word with bits read before the pass, so
       the post number goes back and order breaks.
     - serious as the note was written
     - The post number sits alone in word 3 with two key bits, which no
       commit rewrites on a live entry. The note lists the source of the
       unchanged bits of every partial rewrite.
     - ``match_review_order_word.txt``, two planted faults
   * - A4
     - A cancel removes the receive under the renumbering cursor, the entry is
       reused as the newest receive and renumbered below an older one.
     - serious as the note was written
     - Every posted removal under the cursor moves it, a cancel as well as a
       header. The note also states commit serialization
       (``pipeline_empty``), the step table of each commit type and the
       urgency that keeps a pass running on a saturated endpoint.
     - ``match_review_cancel_cursor.txt``, a planted fault
