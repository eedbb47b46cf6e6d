Protocol models
===============

The network link protocol and the two pipelines that read protocol state and
write it later are model-checked in Murphi. We keep three models in
``model/``:

* ``link.m``, the messages of the network link: sequence numbers,
  acknowledgements, go-back-N replay, retrain, the flush after a core reset,
  the early header, credits, the get window and the release of a message
  pool with the cut that follows it.
* ``pipeline.m``, cycle by cycle: one endpoint's search and commit overlap in
  its match unit with renumbering, and the protocol engine taking two endpoint
  streams through its in-flight cache, pending-write queue and SRAM.
* ``credit_hint.m``, one queue pool of the host link, returned by credit words
  and by the hints in the framing words of data frames.

Both are checked with Rumur (Debian package ``rumur``). ``make model`` runs
them outside CI. The link model is run in five configurations, the
pipeline model in three and the hint model in one, chosen by overriding constants at the top of each
file, because one run of everything does not finish in five minutes. Sizes
are the smallest at which requests collide, and a message that a state does
not expect is an error.

Link model
----------

The model holds both directions of the network link. Each direction has a
wire of a few items in order (data frame, control frame or idle run), a
transmitter with its replay buffer and a receiver. The network chip sends
eager messages and get responses, and the engine sends get requests. The
engine side keeps the credits it grants, its open eager slot and the get
window.

The transmitter numbers data frames, keeps them until they are acknowledged
and replays from the first unacknowledged frame, after an idle run, when it
sees a NAK with a value it has not replayed from or when its acknowledgement
time-out expires. The receiver accepts only the expected sequence number,
sets NAK after any dropped frame, and after any error ignores everything until
a clean idle run. Acknowledgements ride in every framing word, and credit
counts in control frames, which are sent when the line is idle. The sequence
field of a control frame carries the number that the sender's next new data
frame will take. A receiver takes the credit words of a good control frame
only when that number is its own next expected number. Otherwise it takes
the acknowledgement and NAK alone. This holds in both directions.

On the network-to-engine direction the header goes to the core at the header
CRC. The receiver keeps the sequence number of the one frame whose header went
out without its payload, and when that frame comes again only its payload is
passed on, bound to the descriptor already issued. The engine opens and
closes an eager slot when the header reaches it, and takes the buffer credit,
returns the slot and completes the message with the payload.

Faults are drawn from a budget per run:

* a damaged item (header CRC error, frame CRC error, or lost without a trace),
  which also covers a bit error in an idle word or a length field, because the
  receiver then resynchronizes on the next idle run,
* a lost or damaged control frame, so a NAK or a credit return goes missing,
* a retrain, which clears both wires, exchanges the next expected sequence
  numbers, keeps the replay buffers and the early-header record, and may make
  the network chip lose the get jobs it had not yet sent,
* a core reset, which trains with the flush flag, so both sides drop open
  slots, gets and unacknowledged frames and restart their credit pools full.

The network chip cuts every get job into responses of one or two blocks,
chosen anew for each response, so a replaced job and its re-request can cut
one get at different offsets. After a retrain the engine requests again,
exactly once, each get whose request was acknowledged and whose response is
incomplete, from the first block not accepted. It accepts a response that
covers the first block not accepted and lands the blocks from there on.

Pool release
~~~~~~~~~~~~

The two release runs hold one endpoint and one eager message. The network chip
may give up the endpoint's message pool at any time, as if a revoke had just
reached it. It either finishes its open message first or leaves the message
open, and after the release it sends nothing more for the endpoint. Every
control frame that it sends from then on carries the release and its total of
messages sent. The engine takes the release under the sequence rule above, and
the release is found once every message credit in that total has been
returned.

Headers reach the engine through a header stream of one entry. A full stream
holds back data frames, but control frames and idle runs go on, so a release
can be taken while the last header still waits in the stream. Once the
release is found and the stream is empty, the engine cuts the slot if it is
still open: the slot is closed and returned to the network chip.

.. list-table:: Link model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sequence numbers, unacknowledged frames
     - 4, 3
     - 128, 32
   * - items on a wire
     - 3
     - link latency
   * - endpoint buffer and message credits
     - 2 and 1, counts modulo 4
     - 16 and 512, counts modulo 2^16
   * - eager messages, fragments each
     - 2, 2 (one slot), and in the release runs 1, 2 or 3
     - 16 slots an endpoint
   * - endpoints in the release runs, header stream
     - 1, one entry
     - 16, a FIFO and the classifier
   * - get-window slots, gets
     - 1, 2 (the second reuses the slot)
     - 64 slots
   * - 64-byte blocks a get, blocks a response
     - 2, 1 or 2 (1 in ``link_get``)
     - up to 32 (2 KB), up to 4 (256 bytes)
   * - epochs
     - 2
     - 16
   * - reset generations
     - 2
     - 2

.. list-table:: Link checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - every frame delivered once and in order
     - a ghost number given by the sender is compared at every delivery
   * - no header matched twice
     - a ghost count of headers passed to the core, and the early-header
       record must name the frame whose payload arrives
   * - credits never overrun
     - the engine's pools and the slot return vector are checked at every
       frame
   * - every get byte lands exactly once, in its own get
     - a ghost map of landed bytes for every get instance
   * - a lost get response is requested again exactly once
     - a get may be requested again only after a retrain at which one of its
       requests had reached the network chip, and the liveness property
       requires every get to complete
   * - an epoch is not reused while a frame carrying it is in flight
     - checked when an epoch advances, over the replay buffers from the
       receiver's next expected frame on and the network chip's job
   * - a release never overtakes a fragment sent before it
     - a ghost flag is set at every cut, and an eager header or payload that
       reaches the engine after a cut is an error
   * - a cut closes only a message that the network chip gave up
     - the cut checks that the chip released the pool with that message
       still open
   * - no deadlock or livelock
     - from every state a state is reachable in which every message is
       delivered or dropped by a flush or a release, every get is complete,
       nothing is unacknowledged, no slot is open, the header stream is empty
       and a release that was sent has been found

Pipeline model
--------------

Match endpoint
~~~~~~~~~~~~~~

The model holds one endpoint's tables as the RAMs of the design. Posted and
unexpected entries are split into the words that a commit writes separately,
and the posted and unexpected bins each have a head word and a tail word. The
list registers (counts, newest entry, next post number, free lists) are
registers as in the design. Posted bins are the exact bins of source 0 and 1
and one any-source bin for each communicator. Unexpected bins are the exact
bins of source 0 and 1 and one bin for each communicator. The tag is the same
in every operation. With two communicators the exact bins are shared between
them, which is a hash collision that the design allows. The host and the
network queue posts, cancels and headers within their credits, in any order.

One rule firing is one core cycle, in which the running commit makes one
step and the search of the next operation makes one cycle. The search is
loaded in the cycle in which the commit of the operation ahead of it starts.
When the queue was empty then, the search is loaded as soon as its operation
arrives, which may be in the middle of a commit. A commit starts only after
its search has finished and the previous commit has ended. It decides from
what the search read (the candidate's words, its bin predecessor, the tails
and the tail's handle bits), never from the tables.

The commit start changes only the empty tests of the tables. The other list
registers (counts, newest entry, next post number, free lists) follow in the
first cycle of the commit, from the commit's own registers, as in the design.
A commit of one step (a receive posted into an empty list) has ended by then,
and the cycle after it is a cycle of its own in which no commit and no
renumbering pass may start, because the design's room and free-list tests are
registers one cycle behind the counts.

The steps of each commit are those of the design. A step uses only the RAMs
that it reads or writes, and a RAM that it leaves alone is free for the
search in that cycle. A commit ends after its last step that uses a RAM.

.. list-table:: Commit steps in the model
   :header-rows: 1

   * - Commit
     - First step
     - Second step
     - Third step
   * - posted removal
     - bin link of the predecessor or the bin head, the bin tail if the entry
       ends its bin, read of the neighbours' order words
     - word 0 of the freed entry
     - order words of both neighbours
   * - posted insertion
     - every word of the new entry, the bin tail, the bin head if the bin was
       empty
     - bin link of the old tail, order word of the old newest entry
     -
   * - unexpected insertion
     - every word of the new entry, the exact tail
     - exact link of the old tail or the exact head, communicator link of the
       old tail, the communicator tail
     - the communicator head if that bin was empty
   * - unexpected removal
     - exact and communicator links of the predecessors, the exact head and
       tail, read of the successors' previous-pointer words
     - word 0 of the freed entry, the communicator head and tail
     - previous-pointer words of both successors

A search goes through these cycles:

* In its first cycle it settles the bin words it needs (the posted heads of a
  header or a cancel, the unexpected head and the posted tail of a post, the
  unexpected tails of a header). A word is empty when the empty test of its
  table says so. The empty tests are registers that the commit start sets, so
  they already count the commit beside the search, while the counts do not
  yet. A word that this commit writes is taken, with its final value, from
  the commit's registers.
* Every other bin word is read from its RAM, one word a RAM a cycle, on a
  port that the commit step leaves free. A read is decided one cycle before
  it is issued, so only the posted heads can be read in the first cycle.
* A walk issues one entry a cycle, and only when the step leaves its loop RAM
  free and no later step of the commit uses a RAM of its table. The loop word
  is read in the issue cycle and the other words in the next cycle, after
  that cycle's commit step.
* The tail word of a post's insertion is read for its handle bits when the
  step leaves word 0 free.
* A value read or settled in one cycle is used from the next.

The search may lose any cycle beside a commit. This covers port cycles taken
by renumbering and the free-list prefetch, and the later start of a walk
through four posted classes instead of two.

Every commit start is checked against a reference of the matching rules
(earliest fitting receive, earliest fitting message, cancel by handle).
The model also checks what the search reads. A bin word read from a RAM must
not be written by a later step of the commit beside it, and neither may any
word of an entry that a walk reads. A walk may not read a word in a cycle in
which a commit step uses that RAM, because the commit takes the port and the
walk would get another word. Between commits every list must be linked both
ways.

Renumbering may start whenever two receives are posted, also in the cycle of
a commit start, when it takes the newest entry from before that commit. A
step reads the cursor entry in a cycle in which no commit runs and later
gives its predecessor the cursor's number minus one. A commit may start in
the cycle of that read but not later in the step, and the commit's first
cycle drops the step, which is read again after the commit. In the same
cycle a commit that removes the entry under the cursor moves the cursor to
that entry's predecessor in posting order. Post numbers may skip values,
which stands for posts that came and went.

Protocol engine
~~~~~~~~~~~~~~~

The engine is modelled one core cycle a rule. Up to three operations are
between arbitration and execute, in order. A read looks in the in-flight cache
(one line) and the pending-write queue (three writes) and otherwise goes to
the SRAM, whose data returns five cycles later. Requests reach the SRAM in
order, and the model leaves open whether a pending write or a read takes the
port when both are ready. An operation executes when its words are in, writes
through the cache into the pending-write queue and writes the eager slot
table.

Endpoint 0 gives a fixed stream that uses one handle and one record back to
back (post, match, unexpected message, post that takes it). Endpoint 1 posts
receive 3, sends a two-fragment message that lands as unexpected and, once its
slot has come back, a second two-fragment message on the same slot that
matches receive 3. Receive 4 takes the first message at one of four points
after its first fragment, which is a separate start state. Endpoint 1's
operations arrive at any time. A reference of the engine, updated in
arbitration order, gives the value that every read must see.

.. list-table:: Pipeline model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - operations queued on the endpoint
     - 5 (4 in ``match_comms``)
     - 32 a queue
   * - communicators and tags
     - 1 and 1 (2 and 1 in ``match_comms``)
     - 16 and 32 bits, hashed into bins
   * - posted classes
     - 2 (exact, any source)
     - 4
   * - posted and unexpected entries
     - 3 and 2
     - 512 and 512 by default
   * - post numbers
     - 0 to 7
     - 16 bits, renumbering at a span of 2^14
   * - SRAM words an entry or record
     - 1
     - up to 12 an entry, 4 a record
   * - cache lines, pending writes, operations in flight
     - 1, 3, 3
     - not fixed yet
   * - SRAM read latency
     - 5 cycles
     - 5 cycles

.. list-table:: Pipeline checks
   :header-rows: 1

   * - Property
     - How it is checked
   * - every commit follows the matching rules
     - outcome, receive and message compared with the reference at the
       commit start
   * - a search reads no bin word that the commit beside it is still to
       write
     - checked at every bin read from a RAM
   * - a walk reads only final entry words, and no read meets a commit step
       on its RAM
     - checked at every walk read
   * - lists stay linked both ways
     - invariant between commits, with every bin tail ending its list
   * - post numbers rise along the posting order
     - invariant between commits, and a renumbering step never lowers a
       number
   * - renumbering never writes a freed entry
     - a freed entry is undefined, reading it is an error, and every
       renumbering write checks that its entry is in use
   * - every engine read sees the newest value
     - each word and each slot read is compared at execute with the
       reference in arbitration order
   * - every fragment lands once, in its own receive or record
     - ghost count of landings per message and owner of each receive
   * - a receive completes once, after its last landing
     - ghost flag per receive, checked at completion
   * - no deadlock
     - from every state a state is reachable in which every queued operation
       has committed and passed the engine with nothing pending

Queue credit hint model
-----------------------

The host link returns queue credits in credit words and in two low bits of
the count in the framing word of every data frame (Interfaces note, Credits).
The model holds one queue pool: the credit unit's count, the transmitter's
table entry, which follows the count and is not reset, the count that the
transmitter expects the host bridge to hold, the host bridge's count and
posts, and a wire of up to three frames to the host. Frames can be lost,
which also stands for a data frame that is replayed later with a new hint,
and a core reset clears the wire, restarts both counts at the pool size and
leaves the table entry stale. The table starts with every possible count.

.. list-table:: Hint model sizes
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - queue credits
     - 3
     - 8
   * - counts, hint values
     - modulo 8, 2 values
     - modulo 2^16, 4 values
   * - frames on the wire, frames lost, core resets
     - 3, 2, 1
     - link latency, any, any

The pool is larger than the hint can show, so a run of returns that a hint
cannot carry in one step is reached. The model checks that the host bridge
never holds a credit that the engine has not returned, that while no frame is
lost its count is the one that the transmitter expects whenever the wire is
empty, and that from every state the host bridge can catch up with the
engine's count. ``make model`` runs it in under a second (59,488 states).
Three planted faults are caught: a hint raised by one and a hint taken from
the stale table entry after a core reset (the pool-size rule removed) by the
first check, and a hint that moves the count by more than it can show by the
second. The stale-entry plant is not caught by any top-level case, because
every queue pool is reported again long before the first data frame after a
reset.

What the models leave out
-------------------------

The link model leaves out:

* frames of other endpoints and of the host link, RTS frames and FIN,
* the time values of the NAK guard (1,024 cycles) and the acknowledgement
  time-out (2,048 cycles). A NAK starts a replay once per value, and the
  time-out is taken only when both wires are empty,
* idle runs between frames except where a receiver waits for one and before
  a replay, and control frames except on an idle wire,
* more than two faults in one run (three in ``link_release``), and in the get
  runs a damaged item together with two retrains,
* two-block responses together with a damaged item and a second get
  (``link_get``). A run of that explored over 16 million states and was
  stopped after three minutes with most of its liveness proof still to do,
* eager messages and gets in the same run,
* a network chip that serves two requests for one get-window slot at once,
* in the release runs, more than one endpoint or message, gets, and a core
  reset, whose effect on a revoked pool the Interfaces note does not state.
  Three fragments are run with at most two faults (``link_release_open``),
  to keep that run well inside five minutes,
* the engine's disable and the revoke bit on its way to the network chip,
  which may release at any time instead, and the enable that follows with
  its grant on top of the released total,
* the credit unit's visit of the pool, the clock crossings between the
  receiver, the peer credit FIFO and the classifier, and the hold of the
  release words with the header stream during a transmit pause. The release
  is found in the step in which its last message credit comes back, and the
  cut sees the one-entry header stream directly,
* the COMPLETE record of status 4 that a cut gives a receive, and the
  unexpected message that keeps its credit and so holds off the release.

The pipeline model leaves out:

* the match unit and the engine in one run. The engine's endpoint 0 stream is
  fixed instead of coming from the match unit,
* wildcards on the tag, so the any-tag classes, and the hashing of keys into
  bins. Bins are fixed by source and communicator, and in ``match_comms`` the
  exact bins of the two communicators collide,
* the compare stages of a walk. The model decides on an entry in the cycle
  after its issue and issues nothing behind a stop, so the reads that the
  design drops behind a stop or the end of a list are not modelled,
* key bits that share a word with a link. A rewrite of such a word is
  modelled by the port it takes, not by its data,
* a renumbering write beside a commit, which the design does not allow either,
* renumbering in ``match_comms``, which is cut to keep that run within five
  minutes (renumbering is checked in ``match``),
* the room, free-list and post count tests as registers. The model reads the
  counts themselves and instead keeps a commit or a pass from starting in the
  cycle after a one-step commit, as the design does. A fault in that wait
  cannot show at the model's sizes, where the credits keep every list from
  filling up,
* the free lists, which are registers in the model with the lowest free entry
  taken first,
* the renumbering threshold, the wrap of 16-bit post numbers and comparison
  modulo 2^16,
* the operation store, landing command contents, unexpected buffers, host
  transmit room and the round-robin skip of an endpoint that waits for a
  resource,
* rendezvous, truncation and the get-response stream of the engine.

Decisions taken to write the models
-----------------------------------

These rules are not spelled out in the Interfaces note or the Match unit
note, and the models depend on them. They belong in the specification.

* The network chip keeps one job for each get-window slot, and a GET_REQ
  replaces whatever job its slot had.
* A get response is accepted when it covers the first byte not accepted,
  and only its bytes from there on land. A response that ends at or before
  that byte is dropped, and one that starts after it is an error.
* A retrain acknowledges, through the exchanged sequence numbers, every frame
  the receiver took before it. So "the request was acknowledged" and "the
  request reached the network chip" are the same test after training.
* A transmitter replays once for a given NAK value. A lost or repeated NAK is
  recovered by the acknowledgement time-out.
* A control frame whose sequence field is not the receiver's next expected
  number counts as lost for its credit words in both directions. The engine's
  grants and slot returns to the network chip therefore wait for the same
  rule as the release.
* The engine's slot state changes with the header, as the classifier's
  accepted-slot bits do, and the buffer credit, the slot return and the
  completion follow with the payload.
* A full header stream holds back data frames only. The release is found
  when it has been taken and every message credit that its total counts has
  come back.
* A network chip may release with its message still open, and the cut then
  closes that message's slot. A message whose last fragment was sent before
  the release must never be cut.
* The commit steps use the RAMs given in the table of commit steps. The
  Match unit note says only that a commit takes one to three steps, and the
  model takes the steps from the RTL of the match endpoint.
* A search whose operation arrives while no search is loaded is loaded at
  once, also in the middle of a commit. It settles its bin words against
  that commit in its first cycle.
* A renumbering step is atomic with respect to commits, except that a commit
  may start in the cycle of its read, and the commit's first cycle then drops
  the step.
* The eager slot table is read by a fragment at arbitration and written at
  execute. A post that takes an unexpected message reads the slot at execute.
* Writes enter the in-flight cache and the pending-write queue at execute. A
  read looks in the cache, then in the pending-write queue, then goes to the
  SRAM. Reads do not fill the cache.

Findings
--------

The model runs found three rules that the design needs and the notes do not
state. Each is now in the models, and a planted fault that removes it is
caught (see below).

* **Epoch reuse after two retrains.** With the rule "advance the epoch of
  every incomplete get whose request was acknowledged", a get can start, have
  its first response waiting in the network chip's replay buffer, and go
  through two retrains before that response is delivered. The epoch then
  returns to the value the waiting response carries. With 16 epochs this
  takes 16 retrains, but nothing bounds their number. The model uses another
  rule, and the retrain row of the Interfaces note must change to match it.
  At a retrain the epoch of a get advances only if a response under its
  current epoch has been accepted since the last advance. Otherwise the
  remainder is requested again under the same epoch. Responses of one get
  arrive in order on the link, so once a response under the current epoch has
  been accepted no older response is left in flight, and two epochs are
  enough in the model.
* **Forwarding must also cover operations that have not yet executed.** The
  cache and the pending-write queue forward a write only once it has been
  made. A post of handle 0 followed at once by a header that matches it
  reads the entry before the post executes, from the SRAM, and gets the old
  value. When an operation executes, each younger operation in flight that
  has already looked up the same word takes the new value, and its SRAM data,
  when it returns, is dropped.
* **A fragment waits for slot writes ahead of it.** A two-fragment message
  whose first fragment is stored as unexpected, followed at once by its
  second fragment, has the second fragment read the slot table before the
  first one has written it. A fragment is not granted while an older
  operation of its endpoint that writes the slot (a first fragment, a post
  that takes an unexpected message, or a last fragment) is in flight.

The match unit's present rules, the forwarding of the commit's bin words and
the walk's wait for the commit's last step on its table, hold in every run.
The model found these points about them:

* **A skipped class and the post ahead of it.** In the replay design a
  header's search skipped a posted class that held no entries. When the post
  ahead of it committed the first entry of that class during the search, the
  header was stored and the receive stayed posted, unless the skipped bin
  counted as read. The present unit skips posted bins only while the
  endpoint holds no posted entry, or when the bin word it gets is empty. The
  empty test is a register that the commit start sets, so in the header's
  first cycle it already counts the post ahead. The post's commit writes the
  bin head in its first step, so the header either takes the head from the
  commit's registers or reads it after that step, when the port is free
  again. The case runs in ``match`` (a post into an empty table or an empty
  bin, then a matching header) without a miss. If the search sees the empty
  tests as they were before the commit (plant 9), the model stops at one of
  two counterexamples, depending on the order in which its threads search.
  Either the header is stored and the receive stays posted, or a post behind
  another post of the same key links itself into the bin as if it were
  empty, and a header then takes the newer receive.
* **Forwarding is needed for one bin word.** Every bin word but one is
  written before the first cycle in which the search could read it from its
  RAM, or in that cycle, when the port is busy. The port alone therefore
  keeps the search from a stale bin word. The exception is the communicator head written in the
  third step of an unexpected insertion. That step exists only when the
  exact bin already has a tail and the communicator bin is empty, which
  needs an entry of another communicator in the same exact bin. Without
  forwarding (plant 1), a wildcard post directly behind such a header reads
  the empty head in the second step, is posted, and the message stays
  unexpected. ``match_comms`` holds two communicators with shared exact
  bins for this case. With one communicator (``match``) the same plant is
  not caught.
* **The walk's wait acts beside an unexpected removal.** A wildcard post
  behind a post that took a message walks the communicator bin from the
  forwarded head in the second step of the removal, when the loop RAM (word
  1) is free. The third step still rewrites the previous pointers of the
  successors (words 2 and 3), which the walk would read in the next cycle.
  Without the wait (plant 4) the walk reads them before the rewrite, and a
  post that then takes that message unlinks it from a freed predecessor. A
  posted walk cannot issue before the last step that uses its table, because
  it has no bin word yet in the first step and its loop RAM is busy in the
  second, so the wait only acts on unexpected walks.

The list registers now follow a commit one cycle after it starts (see the
Match unit note, Commit pipeline). Writing that stage into the model fixed
three rules, and the last two have plants:

* **The empty tests still change at the commit start.** The search loaded at
  the commit start settles its bins against them in its first cycle, which is
  the cycle in which the counts are updated. Taken from the counts (plant 9)
  they miss the commit beside the search, as before.
* **A renumbering read may meet a commit start and is then dropped.** The
  read no longer waits for the commit decision, so a commit can start in the
  cycle of a read. If the step went on (plant 10), a cancel that removes the
  cursor entry moves the cursor to its predecessor, and the step then writes
  that predecessor with the number it computes from itself.
* **The cursor move looks at the pass in the commit's first cycle.** A pass
  can now start in the cycle of a commit start and takes the newest entry
  from before that commit. When the commit removes that entry, the cursor must
  still move. Decided at the commit start (plant 11), the move misses such a
  pass, and the pass goes on from a freed entry.

The sequence rule for control frames was added to the Interfaces note after a
release had overtaken a replayed last fragment. The release runs check it, and
both of the following rules have plants:

* **A release must follow every fragment sent before it.** With credit words
  taken from every good control frame (plant 7), ``link_release`` fails at
  once. In the shortest trace the frame CRC of the first fragment fails after
  its header has reached the engine, the chip sends the last fragment, and a
  retrain clears both wires, so the last fragment waits for its replay. The
  chip then releases, its next control frame comes ahead of the replay, and
  the message credit has already come back. The release is found and the cut
  closes the slot of a message that the chip had finished. Without retrains
  (``TRAINS=0``) the same happens when the receiver drops the last fragment
  while it waits for an idle run after the error on the first. In
  ``link_release_open`` the chip gives up its message after the middle
  fragment, which is lost. The cut of the open slot is then right, but the
  replayed middle fragment reaches the engine after it. The release total does
  not prevent this, because it counts first fragments only.
* **The cut waits for an empty header stream.** The release is taken from the
  control frame behind the last fragment, while that fragment's header can
  still wait in the stream. A cut that does not wait (plant 8) closes the slot
  ahead of the header that would close it, and a message finished before the
  release is cut.

The models confirmed the rest of the design at their sizes. The early-header
record keeps a header from being matched twice across a frame CRC error, a
retrain and a replay. The reset generation drops a late response after a core
reset. Go-back-N with the idle-run rule recovers a damaged length field, a
lost frame, a lost NAK and a lost credit return. Forwarding and the walk's
wait keep two headers from taking one receive, a cancel from removing a
receive a header has just taken, and a post from missing a message that
arrives with it, with no recheck at commit. A post after a reused slot
completes from its record.

Running the models
------------------

``make model`` copies each model to ``build/models/``, sets the constants of
its configuration, generates the verifier with ``rumur --threads 3`` and
compiles it with ``gcc -std=c11 -O2 -mcx16``. Each verifier runs under a
300-second limit (``MODEL_SECONDS``). A run passes only if the verifier exits
cleanly and reports ``No error found.`` with its state count. A missing tool,
a verifier that does not build, a time-out or an unparsed result fails the
target. ``model/run_model.sh`` does one run.

.. list-table:: Configurations
   :header-rows: 1

   * - Run
     - Model
     - Settings
     - Contents
   * - ``link_eager``
     - ``link.m``
     - ``GETS_ON=0``
     - eager messages, up to two faults of any kind
   * - ``link_get``
     - ``link.m``
     - ``EAGER_ON=0 DAMAGES=1 TRAINS=1 RESP_BLOCKS=1``
     - two gets on one slot, one-block responses, one damaged item and one
       retrain or core reset
   * - ``link_retrain``
     - ``link.m``
     - ``EAGER_ON=0 DAMAGES=0 GETS=1``
     - one get cut into responses of one or two blocks, two retrains or a
       retrain and a core reset
   * - ``link_release``
     - ``link.m``
     - ``GETS_ON=0 RELEASE_ON=1 MESSAGES=1 FAULTS=3 TRAINS=1``
     - one eager message of two fragments and the pool release, up to two
       damaged items and a retrain
   * - ``link_release_open``
     - ``link.m``
     - ``GETS_ON=0 RELEASE_ON=1 MESSAGES=1 FRAGMENTS=3 TRAINS=1``
     - one eager message of three fragments and the pool release, two damaged
       items or one and a retrain
   * - ``match``
     - ``pipeline.m``
     - ``ENGINE_ON=0``
     - match endpoint with renumbering, five operations
   * - ``match_comms``
     - ``pipeline.m``
     - ``ENGINE_ON=0 COMMS=2 OPS=4 RENUMBER_ON=0``
     - match endpoint without renumbering, two communicators with shared
       exact bins, four operations
   * - ``engine``
     - ``pipeline.m``
     - ``MATCH_ON=0``
     - protocol engine, two endpoint streams, four post positions

.. list-table:: Results of ``make model``
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Seconds
   * - ``link_eager``
     - 3,544,053
     - 18,061,053
     - 64
   * - ``link_get``
     - 8,670,458
     - 32,851,765
     - 161
   * - ``link_retrain``
     - 4,682,575
     - 14,874,740
     - 73
   * - ``link_release``
     - 5,665,765
     - 34,797,906
     - 100
   * - ``link_release_open``
     - 8,972,863
     - 47,414,193
     - 148
   * - ``match``
     - 3,972,585
     - 11,054,531
     - 176
   * - ``match_comms``
     - 2,744,049
     - 6,498,536
     - 113
   * - ``engine``
     - 240,477
     - 823,714
     - 11

Every run reported ``No error found.`` The seconds are the verifier's own
figure with three threads on a machine shared with place-and-route jobs.
``make model`` on commit ecf1593 took 17 min 10 s, of which about 20 s a run
is generating and compiling the verifier, and ``credit_hint`` is in it with
59,488 states. The two match runs
spend most of their time in the liveness proof, which follows the search of
the state space (59 s of 176 s in ``match`` in a separate run, 42 s of 133 s
in ``match_comms``).

The list update stage and the two-part renumbering step took ``match`` from
3,230,811 to 3,972,585 states and ``match_comms`` from 4,589,555 states
(210 s) to 5,735,753 states (260 s, in a run before the cut below), too
close to the five-minute limit.
``match_comms`` therefore runs without renumbering, which ``match`` checks.
The sequence rule for control frames and the slot update at the header took
``link_eager`` from 3,395,311 states (commit d8baba8) to 3,544,053,
``link_get`` from 8,310,429 to 8,670,458 and ``link_retrain`` from 4,525,429
to 4,682,575. In the run above ``link_get``, ``link_release_open`` and
``match`` used about half of their limit. Earlier runs on a busier machine
took up to 40 % longer (``link_get`` 220 s on commit c476fc3, with 4 % fewer
states), so any growth of these configurations needs a cut elsewhere.

Planted faults
~~~~~~~~~~~~~~

Each model has planted faults, selected by its ``PLANT`` constant.
``make model-bad`` runs the link with a replay that starts one frame after
the first unacknowledged frame and must fail. ``make model-plants`` runs
every planted fault and passes only if each one is caught.

.. list-table:: Planted faults (``make model-plants``)
   :header-rows: 1

   * - Run
     - Plant
     - Fault
     - Reported as
   * - ``link_eager``
     - 1
     - the header of a replayed frame goes to the core again
     - header passed to the core twice
   * - ``link_eager``
     - 5
     - a replay starts one frame after the first unacknowledged frame
     - liveness property violated
   * - ``link_get``
     - 4
     - get responses are not checked for the reset generation
     - response for a get that is not open
   * - ``link_retrain``
     - 2
     - a get is requested again while its request waits in the replay buffer
     - get requested again although no request was lost
   * - ``link_retrain``
     - 3
     - every incomplete acknowledged get advances its epoch at a retrain
     - epoch reused while a frame carrying it is in flight
   * - ``link_retrain``
     - 6
     - a get response is accepted only at the first block not accepted, and
       one that starts before it is dropped as late
     - liveness property violated
   * - ``link_release``
     - 7
     - the engine takes the credit words of every good control frame
     - slot cut although its message was finished before the release
   * - ``link_release``
     - 8
     - the cut does not wait for an empty header stream
     - slot cut although its message was finished before the release
   * - ``link_release_open``
     - 7
     - the engine takes the credit words of every good control frame
     - fragment from before the release reached the engine after the cut
   * - ``match_comms``
     - 1
     - no forwarding of the bin words that the commit writes
     - search read a bin word before the running commit writes it
   * - ``match``
     - 2
     - renumbering leaves the search's held post number alone
     - commit took another receive
   * - ``match``
     - 3
     - a commit does not move the renumbering cursor
     - read of an undefined (freed) entry in the renumbering read
   * - ``match``
     - 4
     - a walk does not wait for the commit's last step on its table
     - walk read an entry word before the running commit writes it
   * - ``match``
     - 9
     - the empty tests are taken from the counts, which do not yet count the
       commit beside the search
     - commit outcome differs from the matching rules
   * - ``match``
     - 10
     - a renumbering step whose read meets a commit start is not dropped
     - renumbering lowered a post number
   * - ``match``
     - 11
     - a commit moves the renumbering cursor only for a pass that was running
       when the commit started
     - read of an undefined (freed) entry in the renumbering read
   * - ``engine``
     - 5
     - no slot interlock for fragments
     - fragment read a stale slot
   * - ``engine``
     - 6
     - no update of younger operations at execute
     - operation read a stale word
   * - ``engine``
     - 7
     - a post that takes an unexpected message writes the slot unchecked
     - fragment landed in another receive
   * - ``engine``
     - 8
     - no forwarding from the cache or the pending-write queue
     - operation read a stale word

``make model-bad`` failed as it must, after 37 s, with the liveness property
violated (``MODEL FAIL bad_link_replay``, commit 28438c6). ``make
model-plants`` reported all 23 plants caught in 8 min 44 s (commit
ecf1593).

Plant 1 is run in ``match_comms`` because ``match`` cannot catch it. A run of
``match`` with ``PLANT=1`` (one thread) reported ``No error found.`` with
3,274,393 states, as the finding on forwarding explains.

Counterexamples and the tests they need
---------------------------------------

Every counterexample the models produced, found while writing them or from a
planted fault, needs a case in the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Counterexample
     - What the test does
     - Expected result
   * - Header passed twice (link, plant 1)
     - An EAGER frame whose frame CRC fails after its header has gone to the
       core, with no frame behind it, so the replay comes from the
       acknowledgement time-out.
     - The header is matched once and its payload lands once.
   * - Skipped frame (link, plant 5)
     - The last frame of a burst is lost without a trace (length field hit),
       so no NAK follows.
     - The time-out replays it and it is delivered once.
   * - Late response after a core reset (link, plant 4)
     - A GET_REQ is damaged once and replayed, then a core reset while the
       network chip still serves it. The chip sends the response with the
       old reset generation after training.
     - The response is dropped before it takes get-region room, and nothing
       lands.
   * - Request asked twice (link, plant 2)
     - A retrain while a GET_REQ is still unacknowledged in the engine's
       replay buffer.
     - Exactly one GET_REQ for that get reaches the network chip.
   * - Epoch reused (link, plant 3)
     - Two retrains during one get, the first while its first response waits
       in the network chip's replay buffer and before any response is
       accepted.
     - Every byte lands once. The request after the second retrain carries
       the same epoch as the one after the first.
   * - Get cut at other offsets (link, plant 6)
     - Responses of 64 bytes are held in the network chip's replay buffer
       across a retrain before any is accepted, and the chip answers the
       re-request, which keeps the epoch, with responses of 256 bytes.
     - Every byte lands once, and the transfer completes with one FIN.
   * - Release ahead of a replayed last fragment (link, plant 7)
     - An eager message of two fragments on an endpoint that is being
       disabled. The last fragment is dropped (header CRC error, or the
       receiver still waiting for an idle run), its NAK is lost, and the
       network chip sends the release before its time-out replays the
       fragment.
     - The release is taken after the replayed fragment. The message
       completes with status 0 and no slot is cut.
   * - Given-up message with a fragment owed (link, plant 7)
     - A network chip that releases with a message of three fragments still
       open, after its middle fragment, which is lost and replayed after the
       release.
     - The middle fragment lands, then the slot is cut and the receive
       completes with status 4.
   * - Cut beside a waiting header (link, plant 8)
     - The release in the control frame directly behind the last fragment of
       a message, while the engine's network header stream is stalled.
     - The last fragment completes the message and no slot is cut.
   * - Cancel misses its post (replay design without its commit check)
     - POST and CANCEL of the same receive back to back on one endpoint.
     - The cancel completes as cancelled.
   * - Stale communicator head (match_comms, plant 1)
     - A header stored in an empty table, then a header of another
       communicator whose key falls in the same exact bin, directly followed
       by an any-source post of that communicator.
     - The post takes the second message.
   * - Walk beside a removal (match, plant 4)
     - Two headers of source 0 stored, then a post of source 0 that takes the
       first, directly followed by an any-source post.
     - The second post takes the second message, and a later header or post
       sees both lists intact.
   * - Stale held number (match, plant 2)
     - An any-source receive, then an exact one, then a newer exact one with a
       gap in post numbers, and a header that fits all three while
       renumbering runs.
     - The header takes the any-source receive.
   * - Cursor on a freed entry (match, plant 3)
     - A match or cancel removes the entry under the renumbering cursor.
     - Post numbers keep rising along the posting order, and no freed or
       reused entry is written.
   * - Skipped class (match, plant 9)
     - The first receive is posted into an empty endpoint directly before a
       header that fits it. Then two receives of one key are posted back to
       back into an empty endpoint, followed by a header of that key.
     - The first header matches its receive, and the second header takes the
       older of the two receives.
   * - Step beside a commit start (match, plant 10)
     - An any-source receive and then an exact receive are posted, a
       renumbering pass starts on the newer one, and a cancel of the newer
       one starts its commit in the cycle of the step's read.
     - The cancel completes, the older receive keeps a number below every
       newer one, and a header that fits it takes it.
   * - Pass beside a commit start (match, plant 11)
     - A renumbering pass starts in the cycle in which a cancel of the newest
       receive starts its commit.
     - The pass moves on to the predecessor, no freed or reused entry is
       renumbered, and post numbers keep rising along the posting order.
   * - Stale entry read (engine, plants 6 and 8)
     - A POST followed at once by a header that matches it, and an unexpected
       message followed at once by the post that takes it, with SRAM writes
       queued.
     - The header and the post see the newest entry and record.
   * - Stale slot read (engine, plant 5)
     - A two-fragment eager message stored as unexpected, its second fragment
       directly behind its first.
     - The second fragment lands in the unexpected buffer.
   * - Reused slot overwritten (engine, plant 7)
     - A post after every fragment of an unexpected message has passed and its
       slot has been reused by a matched message.
     - The post completes from the record, and the second message lands only
       in its own receive.
