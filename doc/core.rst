Core units
==========

The core clock domain holds everything between the two links apart from the
match units: the classifier, the queue store, the protocol engine with its
operation store, the SRAM controller, the landing unit, the credit unit and the register block.
``engine_core`` only wires them together. A network header goes from the
classifier into its endpoint queue in the queue store, which hands it to its
match unit, and the match unit's result goes to the protocol engine. The protocol engine reads and writes the in-flight
table in the SRAM and hands landing commands to the landing unit, which builds
every frame to the host. The credit unit turns the returns of all units into
cumulative credit counts for both link transmitters. Formats at the unit
boundaries are in the Interfaces note and are not repeated here.

Classifier
----------

The classifier has one parser for each header stream. A parser holds one whole
frame (descriptor and up to six header words) until it is dispatched.

* EAGER, EAGER_CONT and RTS from the network, and POST and CANCEL from the
  host, go to the endpoint queue of their endpoint and, in the same cycle, to
  the operation store. Only one of the two links pushes in a cycle. On a tie
  the links alternate, and a link whose endpoint queue has no room lets the
  other one go first.
* GET_RESP goes to the protocol engine's get stream.
* UBUF_ADD is not held. Its addresses go to the landing unit one at a time as
  they arrive.
* REG_WR and REG_RD go to the register block.
* Any other type is discarded.

A frame for a disabled endpoint is dropped in the cycle it is dispatched
(unless it is a later fragment of a message already taken, as below), so
neither the other link nor another endpoint ever waits behind it. The drop
goes into a queue of 512 in one block RAM, which feeds the landing unit's
event queue of four, one entry every other cycle while it has room. As each
drop leaves the queue the classifier reports it to the credit unit, which
returns the frame's credits, and to the landing unit, which frees its
receive-buffer blocks and sends EVENT 0x01. The peers therefore hold the
credits of a dropped frame until its EVENT is on its way, and that bounds the
queue (Specification note, Queues against the credits). The control
credit of a UBUF_ADD comes back when its last address has been taken, and that
of a register frame when the register block has taken the request.

The classifier keeps one bit for each eager slot of each endpoint. It is set
when the first fragment of a multi-fragment message is pushed and cleared when
its last fragment is pushed. An EAGER_CONT whose bit is set is pushed even
when its endpoint is disabled, because the engine has already taken its
message. A scan visits one slot a cycle and stops at a set bit of a disabled
endpoint whose message pool is released, while the network header stream is
empty and no frame waits in the parser. It then pushes a cut entry for the
slot when neither link pushes (an EAGER_CONT with ``cut`` set, slot and last
flag and nothing else) and clears the bit. The idle stream is needed because
the release comes back as a credit word, which can reach the credit unit
before the header stream has handed over the fragments that the chip sent
ahead of it.

A push's change of a slot bit is registered and written a cycle later, so the
256 bits take their enables from registers and not from the dispatch decision.
The bit has its new value two cycles after the push, and the next frame's slot
bit is read three cycles after the push at the earliest. The scan passes over
a slot whose clear is still on its way, so it cannot cut a message that has
just ended.

The endpoint checks (enable, queue room, operation store room, slot bit) are registered,
so they are a cycle old when a push uses them, and the push itself leaves
through an output register. A check can therefore miss the two pushes decided
just before it, so no push is made in the two cycles after a push, and the
operation store keeps two entries back as well. Both links together need far
less than one push in three cycles. The endpoint field is never the last word of a queued frame, so
the checks of the frame's own endpoint are ready when its last word arrives.

A POST takes seven stream words and one dispatch cycle, which is the eight
words it takes on the host link, and a UBUF_ADD address takes the two cycles
of its two words. The classifier therefore keeps up with the host link at line
rate. An earlier version needed about ten cycles a POST, and the host link
receiver overflowed and dropped frames under a stream of posts
(``top_latency``, 42 replays).

Queue store
-----------

The sixteen endpoint queues live in one memory, ``queue_store``, between the
classifier and the match units. Each queue holds 32 entries of 84 bits (the
endpoint queue entry of the Interfaces note), 512 words in all, which is three
block RAMs at 36 bits a port. The match units keep no queue memory of their
own: each endpoint has a one-entry input register in front of its head
register.

* **Push.** The classifier writes at most one entry a cycle, to one endpoint,
  at word ``endpoint * 32 + write pointer``. ``room[e]`` is high while the
  queue of ``e`` holds fewer than 32 entries, and the classifier pushes only
  where it saw room (the spacing rule above).
* **Pick.** Each endpoint has one credit, for its input register. An endpoint
  is a candidate while its queue holds an entry and its credit is free. One
  candidate a cycle is picked, round-robin from the endpoint after the last
  pick. At the end of the pick cycle the credit is spent and the count falls.
  The pick is chosen a cycle ahead, from the counts, the push of that cycle
  and the returned credits, and registered one-hot, so the read address is
  formed from a register. The endpoint picked in the cycle before is masked,
  because its count and credit do not show the pick yet.
* **Delivery.** The pick and its read address are registered, the block RAM
  reads the word in the next cycle, and a delivery register drives one entry
  bus to all eight match units with a one-hot valid. If ``push`` is high in
  cycle ``t`` and the entry goes through the block RAM, the pick is in cycle
  ``t+1`` at the earliest, ``deliver_valid`` is high in cycle ``t+4`` and the
  entry is in the input register from cycle ``t+5``.
* **Bypass.** A push to an endpoint whose queue is empty and whose credit is
  free goes straight into the delivery register, so ``deliver_valid`` is high
  in cycle ``t+1`` and the entry is in the input register from ``t+2``. It
  spends the credit like a pick and is never counted. The delivery register
  takes one entry a cycle, so a push that meets a read delivered in the same
  cycle goes through the block RAM instead.
* **Credit return.** The store samples every endpoint's ``queue_ready`` (its
  input register is free) through a register stage and gives the credit back
  on a rising edge. The delivery takes the register, so ``queue_ready`` falls
  for at least one cycle after it and a rising edge can only follow the
  delivery that spent the credit. If the input register is free again from
  cycle ``f``, the rising edge is seen in cycle ``f+1``, the endpoint can be
  picked in cycle ``f+2`` and its next entry can be in the register from
  cycle ``f+6``.
* **Held.** ``held[e]`` is high while the queue of ``e`` holds an entry or its
  credit is spent. The engine's endpoint-empty bit is the match unit's
  ``empty`` with ``held``, the endpoint's open eager slots and its operations
  in the protocol engine cleared, so an entry on its way to the unit is never
  reported as empty.

The block RAM has no read-during-write forwarding. A word is read two cycles
after its push at the earliest, and a word freed by a pick is written again
only after the classifier has seen the new ``room`` through its registered
checks and its output register, so the two never meet in one cycle. This relies on the
classifier's timing in `Classifier`_: ``room`` is one cycle old when the
classifier registers it and the push leaves through an output register.

The store is reset with the core. Simulation checks four rules on every cycle:
at most one push a cycle, no push to a full queue, no push on room that rose in
the same cycle (the spacing that keeps a push off the word being read), and no
delivery to an endpoint whose input register is taken. ``make
queue-store-test-bad`` drives pushes on the room of the current cycle
(``tests/cases/plant_queue_store_spacing.txt``) and demands that the spacing
check stops them.

Before the store, each endpoint kept its queue in 42 distributed RAM cells
(252 LUT equivalents) with a 32-to-1 read multiplexer, 16 times over. The
architecture puts the input queues in block RAM; one memory for all sixteen
needs three blocks where sixteen separate queues would need 48.

Protocol engine
---------------

The protocol engine takes one result at a time from the sixteen endpoint
result streams and the get stream, reads the in-flight entry or record it
needs, decides the table writes and landing commands, and emits them. It
contains the operation store (one FIFO of 32 entries per endpoint in block
RAM, with its pointers in distributed RAM), the eager slot table (16 slots per
endpoint in block RAM, with the valid and lost bits in distributed RAM, one
16-bit word per endpoint), an operation queue of 8 entries, nine read holders
in three banks, the landing FIFO of 32 commands (block RAM for the header
fields, distributed RAM for the rest) and the get window of rendezvous
transfers.

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E
     - Eligibility of each requester registered: a result waits, its
       operation store entry is there, and the resources it needs are free.
       The copy masked by the round-robin point is registered beside it.
   * - G
     - Round-robin grant, registered one-hot, in any cycle that does not
       follow a grant. The grant itself is only a search for the lowest set
       bit.
   * - F0
     - Result taken (``result_ready``), the granted result of each half of
       the endpoints selected.
   * - F1
     - The two halves combined, the endpoint one-hot registered.
   * - F2
     - Operation store read with the one-hot endpoint.
   * - F3
     - Store entry registered straight from its block RAM, action decoded
       from the result, slot table read.
   * - F4
     - Slot table data, slot valid bit, the operation's fields chosen (store
       entry or get response).
   * - F5
     - Slot entry registered, a CONT resolved to its handle or record.
   * - F6
     - Read addresses formed, operation queue written.
   * - read issue
     - Up to three SRAM words for each of the three oldest queued operations,
       in order, only while no write to the operation's entry is waiting or
       staged. An operation alone in the front end may issue from F0 on
       (early reads, below). Queued writes go first while the queue and the
       write stage hold four or more.
   * - SRAM
     - Five cycles from request to data (SRAM controller below).
   * - gather
     - The head operation's words are all back, a word returning in the same
       cycle included (registered check).
   * - LOAD
     - Words, buffer base and buffer length loaded into the execute stage.
   * - CALC
     - Carry chains side by side: room left in the buffer, whether the frame
       fits, whether it starts inside, length compares, host address sum.
       Slot lost and valid bits.
   * - CALC2
     - Bytes to land and the truncation flags formed from the CALC results.
   * - PLAN
     - Table writes, landing commands, slot table update and credit returns
       chosen. The first table word and the landing commands registered.
   * - EMIT
     - One table write into the write stage and one landing command a cycle.
       Table words after the first are formed from the execute registers.
   * - write stage
     - One register between EMIT and the write queue (8 entries) in front of
       the SRAM controller. EMIT waits while the queue and the write stage
       together hold six writes or more, because its room check is
       registered, so the queue never holds more than the seven entries that
       its pointers tell apart.

An unexpected first fragment takes an unexpected buffer between LOAD and CALC
(two cycles or more). An operation that neither reads nor lands (a post, a
cancel, an unexpected RTS, a drop) goes from LOAD straight to PLAN. The stages
up to F6 are the front end. A grant is made
only while the front end and the queue together hold at most five operations,
so the queue never overflows. Since no grant follows a grant, grants still
come at most one in two cycles, and a result that waits alone is taken two
cycles after it arrives.

A matched single-fragment header takes 15 cycles from the cycle its result is
taken to the cycle its landing command is taken: eight through the front end
into the queue, one for the gather register, one each for LOAD, CALC, CALC2
and PLAN, and two from EMIT until the command shows in the landing FIFO. Its
three reads go out in the three cycles after the result is taken and return
while it passes F5 to the queue.

In-flight cache and pending writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation may read a word that an earlier operation has just written and
that is still in the write queue or even in EMIT. We keep this ordering with
two rules instead of forwarding from the pending writes:

* A read waits while a write to the operation's table entry (address bits
  18 to 4, the handle or record) is in the write queue, in the write stage or
  in EMIT. Every EMIT cycle counts, whether or not it writes, which keeps the
  emit decision out of the check. Otherwise reads go to the SRAM controller
  ahead of the queued writes, unless the queue and the write stage hold four
  writes or more. Then the writes go first, so that queued reads cannot fill
  the queue and hold up EMIT, and the order of a read and a write to
  different entries does not matter. The entry is folded to eight bits for the compare, so an unrelated
  write can hold a read back for a few cycles but a real conflict is never
  missed. The check is registered a cycle ahead for the operation at the
  issue pointer and the one after it, so it stays out of the issue decision.
* Every write decided after the read passes the write stage. Each read holder
  compares its address with that write, registers the match, and takes the
  write's data in the next cycle (the patch). A patched holder ignores the
  SRAM data when it comes back. The flag that marks it is cleared one cycle
  after the holder's read is issued, which keeps the issue decision off the
  flags. A patch in the cycle of the clear was matched against the holder's
  previous address and is dropped. No write to the new read's entry can be in
  the write stage in the issue cycle, because the read waits for it. The
  newest write always wins because writes pass the stage one at a time.

Up to commit f13902e two faults corrupted reads under load, both present at
commit 2421b33 as well:

* A patch in the cycle of the clear still won. A write by the operation that
  last used the bank, staged in the cycle that the bank's next read was
  issued, then overwrote the new holder with a word of the old entry.
* The room check of the write queue kept one entry spare where it needs two.
  A run of writes while reads held the SRAM could fill all eight entries,
  which the pointers then read as an empty queue, and those writes were lost.

The full-length runs showed both as an error capture of code 0x07, a matched
header whose entry was not in the posted state. In ``top_long_line_rate`` of
commit f13902e, 4,723 of the 100,000 headers read such an entry, 4,715 of them
from a patched holder (run record "Protocol engine latency cut").

Early reads. Each endpoint's result is decoded into its read plan (the handle
or record and the word numbers) in the cycle after it arrives, so the grant
only selects a registered plan. An operation that is alone in the front end and
whose reads follow from its result alone (a match, or a post that took an
unexpected message) issues its reads from F0 on, once every queued operation
has issued its own and while a bank is free. It is the next operation to enter
the queue, so it uses the bank and the read count of the issue pointer as it
would from the queue, and the queue continues with any word left. A CONT finds
its entry in the slot table and reads from the queue. Early reads wait while
any write is queued, staged or in EMIT in the cycle before, which is stricter
than the entry check above. A write that enters EMIT in the cycle of the read
reaches the write stage after the read's bank address is registered, so it is
patched like any later write. Two simulation assertions stop the run when the
queued plan differs from the early one and when the count of operations still
to issue disagrees with the queue.

An operation that has reads is loaded only after the last staged write has
been patched into the holders. This costs up to two cycles after an operation
that ended with a write, and nothing otherwise. The holders are the in-flight
cache of the plan. The first version searched a log of the 16 newest writes
when an operation gathered its words, and that search together with the load
of the execute stage limited the engine to 50 MHz out of context.

The holders form three banks of three, one holder for each word an operation
can read. The operations in the queue take the banks in turn (operation n of
the queue uses bank n mod 3), so the three oldest operations, the only ones
allowed to read, never share a bank, and LOAD picks the head's bank with a
three-way select. A bank compares the upper 17 address bits once for its
operation and each holder adds its own word number. Returning SRAM data finds
its holder through a queue of bank and word numbers kept in issue order. The
holder of the next return is decoded into a register from the entry that will
be at the head in the next cycle, which keeps the distributed RAM read off the
gather check. The SRAM returns a read five cycles after it is taken, so the
entry is always written in time.

Actions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Action
     - Words read
     - Words written
     - Landing commands
     - Credits returned
   * - posted
     - none
     - entry 0 to 2
     - none
     - queue
   * - cancelled
     - none
     - entry 0
     - record (cancelled)
     - queue, posted entry
   * - not found
     - none
     - none
     - record (not cancelled)
     - queue
   * - eager matched
     - entry 0 to 2
     - entry 0
     - LAND, with the completion on the last fragment, or LAND and a record
       when truncated
     - message, posted entry
   * - eager unexpected
     - none
     - record 0 to 3
     - unexpected LAND
     - none
   * - CONT to a handle
     - entry 0 to 2
     - entry 0 on the last fragment
     - LAND, as for eager matched
     - slot on the last fragment
   * - CONT of a message above the threshold, matched at once
     - none
     - none
     - drop
     - slot on the last fragment
   * - CONT to a record
     - record 0, 1, 3
     - record 0 and 3 on the last fragment
     - LAND into the unexpected buffer
     - slot on the last fragment
   * - took eager
     - record 0 and 2
     - entry 0 to 2 if the message is still open, else entry 0
     - record from the unexpected buffer if complete
     - queue, posted entry, message
   * - took RTS
     - record 1 and 2
     - entry 0 to 4
     - record if nothing is to be read
     - queue, posted entry, message
   * - RTS matched
     - entry 0 and 2
     - entry 0, 3, 4
     - drop, and a record if nothing is to be read
     - message, posted entry
   * - RTS unexpected
     - none
     - record 0 to 2
     - drop
     - none
   * - get response
     - entry 0, 1, 3
     - entry 5 if accepted, and entry 0 on the last response of the transfer
     - LAND if accepted, else drop
     - none
   * - refused or wrong outcome
     - none
     - none
     - none (a frame's blocks are dropped)
     - queue and posted entry for a post, message for a header

A refused post, a result that does not fit its operation and a CONT without an
open slot raise ``ERROR_PROTOCOL`` (code 0x02). Took RTS and RTS
matched hand the transfer to the get window (below). An EAGER first fragment
above the threshold is matched or stored as usual by its match unit, and the
engine then drops its payload (matched) or marks its record (unexpected) as
the Interfaces note describes. The slot entry of such a message carries a
discard flag, so its later fragments are dropped. When a receive
takes an unexpected eager message, the slot is written only if it is still open
and still points at that record, so later fragments land in the user buffer.
Otherwise the receive completes from the record.

A cut entry is a last fragment without payload. It closes and returns its
slot and sends no landing command, except that a slot pointing at a receive
gives a COMPLETE record of status 4 (aborted). A cut that finds its slot
closed is dropped without an error. A cut never meets a slot pointing at a
record, because an unexpected message keeps its message credit and its
endpoint is not released until a post has taken it.

Interlocks
~~~~~~~~~~

Three counts keep a granted operation from finding its resource gone:

* ``slot_busy`` counts the EAGER and TOOK operations of each endpoint between
  grant and PLAN. A CONT or TOOK is not granted while it is above zero, so the
  slot table it reads in F3 is final.
* ``ubuf_busy`` marks an endpoint whose unexpected first fragment waits for a
  buffer. A second one is not granted until the buffer has been taken.
* Every granted operation that can land reserves two places in the landing
  FIFO, and PLAN gives back the ones it does not use.
* An RTS that matched and a post that took an unexpected RTS each reserve a
  transfer place in the get window at grant, and PLAN gives it back when the
  get window has taken the transfer. An endpoint whose head needs a place
  while fewer than four are unreserved is skipped.

Eligibility, the room checks and the counting of a grant are all registered,
so the landing room check keeps a margin of five grants (ten places) and the
front-end check a margin of three operations.

Operation store
~~~~~~~~~~~~~~~

The operation store keeps its read and write pointers in distributed RAM and
looks them up only for the endpoint being written and the endpoint being read.
The RAM has no reset, so a pointer reads as zero until its endpoint's first
write or read after reset, which a flag for each endpoint and pointer records.
A write is registered as it arrives and looked up one cycle later. The flags
are looked up a cycle ahead, for a write as it arrives and for a read from the
endpoint of F0, so they are not on the path into the block RAM address.

The space and fill flags are set from the looked-up pointers in the cycle
after the lookup, so a write shows in ``op_space`` three cycles after
``op_write_valid`` and a read shows in the fill flag two cycles after it. The
classifier leaves two cycles between pushes, so at most two of its pushes are
not yet seen when it checks ``op_space``, and the store keeps two entries back
for them. A simulation assertion in the store stops the run when two writes
come less than three cycles apart. A result never arrives within a few cycles of its store entry, so
the later fill flag does not delay a grant.

Landing FIFO
~~~~~~~~~~~~

The landing FIFO keeps each command in two parts:

.. list-table::
   :header-rows: 1

   * - Part
     - Memory
     - Fields
   * - control
     - distributed RAM, read at the head
     - ``op``, ``endpoint``, ``from_get``, ``block``, ``bytes``,
       ``receive_index``, ``land_bytes``, ``complete``, ``unexpected``,
       ``truncated``, ``has_tag``
   * - header
     - four DP16KD, read a cycle ahead at the next head
     - ``host_address``, ``handle``, ``source``, ``length``, ``tag``

The landing unit computes from the control fields as it takes a command and
only registers the header fields, so the block RAM output feeds its command
register directly. A command is written as EMIT pushes it and counted one
cycle later, so the block RAM has always been written before the command
shows in ``land_valid``. ``land_valid`` and the head after a pop are
registered from the next count and head, which keeps the pop off the adders
on its way into the block RAM read address.

PLAN only chooses the command fields that depend on the action. The fields an
op does not use carry whatever the operation held (a drop or a completion
carries the host address of the last CALC, for example). A completion keeps
its status, unexpected-buffer flag and ring index in bits 9:0 of
``host_address``, so the record fields of every other command show those
address bits. The landing unit reads the record fields only in a completion
and the host address only in a LAND. A second command of an operation is
always the completion of the first and differs from it only in ``op`` and the
record fields.

In-flight entry words
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - entry 0
     - ``[35:33]`` state (1 posted, 2 receiving, 3 rendezvous, 4 cancelled,
       5 complete), ``[32]`` data came from an unexpected buffer, ``[31]``
       truncated, ``[30]`` any tag, ``[29]`` any source, ``[27:22]`` ring
       index, ``[15:0]`` buffer address bits 47:32
   * - entry 1, 2
     - buffer address bits 31:0, buffer length
   * - entry 3, 4
     - message length and sender handle of a rendezvous transfer
   * - entry 5
     - bytes of a rendezvous transfer landed so far, written by every
       accepted get response
   * - record 0
     - ``[35]`` all fragments landed, ``[34]`` RTS, ``[33]`` truncated,
       ``[32]`` above the eager threshold, ``[31:28]`` slot, ``[27:22]`` ring index, ``[15:0]`` buffer address bits
       47:32
   * - record 1, 2
     - buffer address bits 31:0 (or the sender handle of an RTS), message
       length
   * - record 3
     - ``[31:16]`` bytes landed, ``[15:0]`` buffer size

Get window
~~~~~~~~~~

``get_window`` issues the GET_REQ and FIN frames of rendezvous transfers and
keeps the state of the 64 get-window slots. The execute stage does all the
work of a get response, so the unit only decides what to request and when.
Its formats and rules are in the Interfaces note (Rendezvous transfers, Gets
across a retrain).

.. list-table::
   :header-rows: 1

   * - State
     - Memory
     - Written by
   * - transfer table, 16 entries (handle, endpoint, sender handle, ``L``,
       truncated, source, tag, next offset to request)
     - distributed RAM, the handle, source and tag in a copy read by the
       front end
     - the start hand-off, the issue of a new get
   * - slot map (transfer and endpoint of the last get of each slot)
     - distributed RAM, read by the front end
     - the issue of a new get
   * - slot state (open, fresh, marked for a re-request, epoch, first byte
       not accepted, end, last get of its transfer)
     - distributed RAM with one read port, shared by LOAD and the unit, and
       one-bit copies of the open and marked flags
     - an accepted response, the retrain visit, a re-request, the issue of a
       new get
   * - slot issue data (slots taken, frame number of the latest GET_REQ,
       landing mark)
     - distributed RAM
     - the issue of a get or a re-request, the last response of a get
   * - transfer flags (active, get open, more to request, FIN due)
     - flip-flops
     -

The execute stage hands over two things. A new transfer (handle, endpoint,
sender handle, ``L``, truncated, source and tag) is registered one cycle after
PLAN. A get response goes over in its PLAN cycle, with the slot's new state
from the CALC2 registers and flags for the end of the get and of the
transfer. Every slot state write is chosen a cycle ahead and registered, so
the write of an accepted response is made at the end of the cycle after PLAN,
which is always an EMIT cycle, and the next LOAD reads the new value.

A get response passes the front end like any other operation. In F2 the slot
map is read with the slot of its tag, and in F3 the transfer table with the
transfer found there, which gives the handle for the SRAM reads and the
source and tag for the LAND. These reads are never out of date for a response
that will be accepted, because a slot's map entry is written before its
GET_REQ is sent and is not written again before the get has completed. The
slot state is read at LOAD from the registered slot of the head operation,
and CALC and CALC2 make the checks of the Interfaces note from the registered
copy. Only the execute stage, the retrain visit and a re-request change the
state of an open get, and the unit does the last two only while no get
response is between LOAD and its write, so the copy is still current at PLAN.
A new get only takes free slots, and a response for a free slot is dropped
either way.

A response that starts before the first byte not accepted and ends after it
lands only its tail. CALC forms the host address from the first byte not
accepted instead of the response's offset, and CALC2 moves the response's
get-region block on by the blocks before that byte and cuts ``land_bytes`` to
the rest. The command keeps the frame's ``bytes``, so the landing unit frees
every block of the response and the landing mark counts it like any other.

The unit raises ``hold_gets`` while it needs the slot state port, until the
cycle after its last write. The engine stops loading get responses one cycle
after ``hold_gets`` rises (it is part of the registered ``head_ready``), and
the port changes hands one cycle after ``hold_gets`` in both directions. The
unit then waits for the execute stage to be free of get responses before it
reads. The port is held for the sweep
after reset, the retrain visit (about 66 cycles), a re-request (4 cycles) and
the issue of a new get (2 cycles or more).

The unit works on one thing at a time, in this order: the retrain visit, a
marked re-request, a FIN, a new get. New transfers and responses are taken in
any state. A frame is written into the network transmit buffer as three pairs
of words (framing word and h1, h2 and h3, h4 and the header CRC place) and its
start and length are then pushed into the frame FIFO. A frame is started only
while the buffer has room for it, computed from ``net_txbuf_free_pointer`` as
for the host buffer. The unit counts the frames it pushes, keeps the count of
each slot's latest GET_REQ, and compares it with the count of
``net_frames_acknowledged`` taken at the retrain. A new get takes five cycles
from its choice to the slot write (the size, the slots it needs and the room
in the ring are each registered). Transfers are chosen round robin from
registered flags, and marked slots are found by a scan that stops at a marked
slot.

The landing mark of a get is the count of get-region blocks in the landing
commands issued up to its last response. The oldest slots are freed when
their get has ended and the count of blocks freed by the landing unit has
reached the mark. Every get response takes at least one block in this count,
dropped or not, exactly as the landing unit counts it. The release is decided
from registers, and a simulation assertion stops the run if the tail passes
an open get.

After a core reset the unit clears the slot state, one slot a cycle (64
cycles), while ``hold_gets`` is high, and toggles the reset generation bit,
which has no reset of its own (its flip-flop starts at 0 at configuration).

SRAM controller
---------------

The controller drives the pipelined no-bus-latency SRAM at the core clock. Every
output, the data input and the data enables are registered in the I/O cells.
The SRAM clock is the core clock through an ODDRX1F and rises half a period
after the core edge, so address, control and write data launched on a core
edge have half a period of setup and hold at the SRAM.

.. list-table::
   :header-rows: 1

   * - Event
     - Core cycle
   * - request taken
     - 0
   * - address and control at the pins
     - 1
   * - write data at the pins (two SRAM clocks after the address)
     - 3
   * - read data captured in the input register
     - 4
   * - ``read_valid`` and ``read_data``
     - 5

A read directly after a write, or a write directly after a read, waits one
cycle, because write data stays on the bus half a cycle past the SRAM edge.
The protocol engine gives reads priority over writes.

Timing budget
~~~~~~~~~~~~~

The SRAM clock and every SRAM pin pass through the I/O cells of banks 0 and 1
on ``core_clk``, so the insertion delay of the clock is common to all of them
and drops out. Only the I/O logic, the buffers, the board and the SRAM count.
Address, control, byte writes and write data launched on a core edge are taken
by the SRAM edge half a period later. Read data leaves the SRAM after the SRAM
edge that follows its address edge and stays until just after the next SRAM
edge. The FPGA captures it at core edge 4, which is 1.5 periods after the first
of those SRAM edges and half a period after the second. The round trip R is
the clock going out (ODDRX1F, output buffer, board) plus the data coming back
(board, input buffer). A long round trip costs read setup, and a short one
costs read hold.

The FPGA figures come from the Project Trellis timing database installed with
the flow (``ECP5/timing/speed_8`` and ``speed_7``, ``cells.json``), which
carries the vendor's delays of the LVCMOS33 buffers and the I/O logic. It has
no fast corner, so the fast column is assumed to be half of the grade-8
minimum, with the grade-7 setup and hold of the input register. We assume
that the buffer figures hold for ``SLEWRATE=FAST`` into the SRAM's load.
Figures in ns:

.. list-table::
   :header-rows: 1

   * - FPGA figure
     - Grade 8
     - Grade 7
     - Fast
   * - ODDRX1F, clock to buffer (``sram_clk``)
     - 0.74
     - 0.87
     - 0.37 (assumed)
   * - Output register, clock to buffer
     - 1.02
     - 1.11
     - 0.51 (assumed)
   * - Tristate register, clock to buffer
     - 0.76
     - 0.90
     - 0.38 (assumed)
   * - Input register setup
     - 0.32
     - 0.38
     - 0.38
   * - Input register hold
     - 0.26
     - 0.29
     - 0.29
   * - Output buffer
     - 2.19
     - 2.43
     - 0.91 (assumed)
   * - Buffer enable to pad
     - 2.54
     - 2.78
     - 1.06 (assumed)
   * - Input buffer
     - 0.97
     - 1.06
     - 0.46 (assumed)
   * - Clock uncertainty: duty-cycle error of ``core_clk`` at the ODDRX1F
       (0.1) and skew between I/O cells (0.2)
     - 0.3 (assumed)
     - 0.3 (assumed)
     - 0.3 (assumed)

Every SRAM and board figure is assumed. The SRAM figures are typical of the
133 MHz grade of a 512K x 36 pipelined no-bus-latency SRAM with 3.3 V I/O.

.. list-table::
   :header-rows: 1

   * - SRAM and board figure (assumed)
     - ns
   * - SRAM clock to output valid, max
     - 4.2
   * - SRAM output hold after the clock, min
     - 1.5
   * - SRAM clock to output low-Z, min
     - 1.5
   * - SRAM clock to output high-Z, max
     - 3.0
   * - SRAM input setup (address, control, byte writes, data)
     - 1.5
   * - SRAM input hold
     - 0.5
   * - Board flight of ``sram_clk``
     - 0.9 to 1.0
   * - Board flight of every other SRAM net, either way
     - 0.7 to 1.0

With T = 8 ns and u the clock uncertainty, the checks are:

* SRAM setup margin = T/2 + ODDRX1F - output register + (clock flight - net
  flight) - u - SRAM setup, with the shortest clock flight and the longest net
  flight. The output buffers of clock and net cancel.
* SRAM hold margin = T/2 - ODDRX1F + output register + (net flight - clock
  flight) - u - SRAM hold, at the other extremes.
* Read capture works while T/2 - SRAM output hold + input hold + u <= R <=
  3T/2 - SRAM clock to output - input setup - u.
* Write data reaches the SRAM only once the buffer is enabled, so the
  tristate register and the buffer enable replace the output register and
  the output buffer. Data enable setup margin = T/2 + ODDRX1F + output
  buffer - tristate register - buffer enable + (clock flight - net flight) -
  u - SRAM setup.

.. list-table::
   :header-rows: 1

   * - Check, ns
     - Grade 8
     - Grade 7
     - Fast
   * - SRAM setup margin
     - 1.82
     - 1.86
     - 1.96
   * - SRAM hold margin
     - 3.18
     - 3.14
     - 3.04
   * - Round trip R
     - 5.50 to 5.90
     - 5.96 to 6.36
     - 3.34 to 3.74
   * - Capture window for R (hold end to setup end)
     - 3.06 to 7.18
     - 3.09 to 7.12
     - 3.09 to 7.12
   * - Read setup margin
     - 1.28
     - 0.76
     - 3.38
   * - Read hold margin
     - 2.44
     - 2.87
     - 0.25
   * - Data enable setup margin
     - 1.73
     - 1.72
     - 1.94

The tight end is read hold on a fast die. The FPGA share of R is then only
1.74 ns against the 3.09 ns that capture needs, so the board must supply the
rest. Clock flight plus data flight must lie between 1.35 ns (hold, fast) and
2.76 ns (setup, grade 7), and the assumed board gives 1.6 to 2.0 ns. A board
with shorter SRAM nets needs a longer ``sram_clk`` trace, which costs read
setup and SRAM hold one for one.

The bus turnarounds follow from the same figures. For a read two cycles after
a write, the FPGA releases the bus at least 4.7 ns before the SRAM can drive
it. For a write after a read, the SRAM is off the bus at least 8.5 ns before
the FPGA drives it.

nextpnr 0.11.1 times nothing between an I/O cell and its pad, so the database
figures hold only while every SRAM register sits in its I/O cell: the ODDRX1F
of the clock, the output registers of address, control, byte writes and write
data, the input registers of read data and the tristate registers of the data
pins. The core writes whole words, so the four byte-write flops share one
input; synthesis merged them into one flop driving four pads, which nextpnr
cannot put in an I/O cell, so each byte write is its own flop marked ``keep``.
Each data pin is a ``BB`` instance whose T input comes straight from its
tristate register, because a tristate written as an assignment leaves an
inverter between flop and pad that keeps the flop out of the I/O cell.
``flow/timing_report.py`` fails a run in which any of these registers is
missing from its I/O cell (``SRAM_PIN_OPTIONS`` in ``flow/flow.mk``). nextpnr
gives every sink of a global clock zero delay, so only u covers the skew
between I/O cells.

On the four routed seeds of commit a65e6d8 (grade-8 seeds 1 to 3 and
grade-7 seed 1) every one of these registers, the four byte writes included,
sits in its I/O cell and the check passes (run record "Whole design with the
split, salt and slot table registered where they are used").

Landing unit
------------

The landing unit takes one landing command at a time and builds every frame to
the host: LAND, COMPLETE, REG_DATA and EVENT. It copies payload from the
receive buffer at two words a cycle and realigns it with a byte shifter when
the landing skips bytes. A LAND, and a drop that frees receive-buffer blocks,
starts only once the frame's payload may be read (Interfaces note, Link
receiver to classifier). The classifier hands the receive index of the newest
network frame it has taken (``net_receive_index``) to the landing unit, which
keeps a copy a cycle late. A command reaches the landing unit at least four
cycles after its descriptor was taken, so the copy is never older than the
command. The check is registered a cycle ahead on the index of the command
that will be held next.

* Completion records wait in a buffer of 8 in distributed RAM. They go out as
  one COMPLETE when the buffer is full, after 32 idle cycles, or before a LAND
  of an endpoint that has a record waiting, so that no LAND overtakes an
  earlier completion. The records are read into a register one cycle ahead of
  the word feed.
* REG_DATA and EVENT frames alternate with LANDs. The event queue of 4 is held
  in distributed RAM.
* A frame is started only when the host transmit buffer (4,096 words) has room
  for the largest frame of 72 words. The transmitter's free pointer is the
  start of the oldest frame it still holds, so the room is
  4,096 - (write pointer - free pointer).
* The frame's descriptor (start and length) goes to the host link as the frame
  starts, before its words are written, and a frame starts only while the
  descriptor register is free. From the start the unit writes the frame at two
  words a cycle without a stall. The transmitter sees the descriptor at the
  earliest four cycles later, after the frame FIFO's crossing, and then reads
  one word a cycle, so every word is written at least two cycles before it
  is read, whatever the phase of the transmit clock. The testbench checks
  every read of the transmit buffer against the time of the word's last write
  and found three cycles at the least (Top-level verification note).
* Receive-buffer blocks are freed after the last pair of a LAND has been read,
  or when a drop is taken. ``landing_blocks`` returns them to the credit unit
  in ring order per endpoint region, whatever order they are freed in. It
  serves the regions one at a time, so a freed block at the head of its
  region goes back within 16 x 17 cycles.
* ``landing_rings`` keeps 64 unexpected buffers per endpoint with the size of
  each. The ring pointers are held in distributed RAM, which has no reset, so
  after reset they are written to zero, one ring a cycle, and
  ``ubuf_add_ready`` stays low for those 16 cycles. An address passes one
  register stage, which also reads its ring's pointers and full flag, so
  ``ubuf_available`` rises two cycles after the address is offered. An address
  that arrives for a full ring is dropped and raises error code 0x03.

Credit unit
-----------

The credit unit keeps one cumulative count for every pool (48 on the network
link, 33 on the host link). The pools of a link form classes of 16, one pool
per endpoint (``0x00+e``, ``0x10+e``, ``0x20+e``). Every source of returns
that gives back at most one credit a cycle to one class is a return stream.
Each stream keeps a running total per endpoint in distributed RAM, so no pool
has a counter of its own. ``credit_pools`` visits the pools with work round
robin, forms the count from the class base and the totals of the pool's
streams, and pushes it into the link transmitter's credit FIFO. STATUS bit 2
(core ready) rises once every pool has been loaded after reset.

.. list-table::
   :header-rows: 1

   * - Pool
     - Count at a visit
     - Return streams
   * - network buffer ``0x00+e``
     - 16 + total
     - ``landing_blocks``, one block a cycle
   * - network message ``0x10+e``
     - offset + totals
     - PLAN of a match, a take or a dropped header, and the classifier for
       a header to a disabled endpoint
   * - network slots ``0x20+e``
     - the slot vector
     - PLAN of a last fragment, which toggles the slot's bit
   * - host queue ``0x00+e``
     - 8 + totals
     - PLAN of every post and cancel, and the classifier for a drop
   * - host posted entry ``0x10+e``
     - partition + totals
     - PLAN when the receive leaves the posted list (match, cancel), when
       the post matches at once and for a refused post, and the classifier
       for a dropped post
   * - host control ``0x20``
     - 16 + total
     - the classifier when a UBUF_ADD or register frame has been taken

The protocol engine returns for one endpoint at a time, so its queue,
posted-entry and message returns share one endpoint number. The unit relies on
this and on ``landing_blocks`` returning one block a cycle. The first pass
after reset visits every pool once, writes every total and every released
total to zero and loads the message offsets with the partition. No credit has
been granted before it, so no return and no release can arrive during it.
Simulation checks all three rules on every cycle (below).

The scanner works on a registered copy of the work flags of one group of eight
pools. It visits the pools of that copy one a cycle, then takes a cycle to move
to the next group with work and one to copy that group's flags. Returns are
registered as they enter the unit. On a quiet unit a credit word goes to the
transmitter 7 cycles after its return, and up to 10 cycles later while the
scanner sweeps a full group first. Slot returns are not registered and take
one cycle less. A report that the transmitter refuses (only while its domain or
the core is in reset) marks every pool, so every count is sent again
afterwards.

A post takes a queue credit and a posted-entry credit and a cancel only a queue
credit, so with all 512 posted entries of an endpoint in use the host bridge
holds the next post back while cancels still go through. A post that arrives
without a credit is refused by its match unit, counted as error 0x01, and both
credits are returned.

Message pools follow the revoke and release handshake of the Interfaces note.

.. list-table::
   :header-rows: 1

   * - State
     - Entered when
     - Reported
   * - open
     - the endpoint is enabled (a released pool is loaded with the released
       total plus the partition)
     - count, revoke clear
   * - revoked
     - reset, or the endpoint is disabled
     - count, revoke set
   * - draining
     - the network chip answers with release and its total sent
     - count, revoke set
   * - released
     - at a visit, the count minus the released total equals the partition,
       so every message the chip sent has been returned
     - ``EP_RELEASED`` bit set

The network link's peer credit words are registered as they enter the unit,
because the link sits at the far edge of the device, and a release is decoded
to its endpoint in a second register. A draining pool is released at a visit
when its count equals the released total plus the partition. The release shows
in ``EP_RELEASED`` 9 cycles after the release word leaves the link on a quiet
unit. Host software waits for that bit before it writes a split (Interfaces
note, Message pools and the split), so no other unit depends on the delay. A load (enable after a release) sets the offset so that the
count equals the released total plus the new partition. A split write is
accepted only while both endpoints of the unit are disabled, empty and
released. A posted-entry pool counts from its endpoint's partition, so its
count moves with an accepted split write, and it is reported again whenever its
endpoint is enabled or disabled. Both endpoints are empty then, so the count
never falls below what the host bridge has sent.

Register block
--------------

The register block answers every request through the landing unit (REG_DATA)
and takes the next one only after the answer has gone. The writes of
EAGER_THRESHOLD and HASH_SALT need every endpoint disabled and empty, and a
SPLIT write needs both endpoints of its unit disabled, empty and released and a
value from 1 to 1,023. A refused write is answered with the refused bit and the
unchanged value, and counted in REFUSED_WRITES. CONTROL bit 2 resets the core
alone, so that write is not answered.

A request is registered as it is taken, together with a one-hot decode of its
address. The next cycle reads the register and decides the write rules from
these registers, and an accepted write lands in the cycle after that. Nothing
else writes the configuration registers, and a disabled endpoint cannot become
busy, so the decision still holds when the write lands. Registers in
flip-flops are answered three cycles after the request is taken, link counters
and trace entries about six, and endpoint counters about ten, later while
match results and drops keep lane S busy.

The block has three parts besides the configuration registers: the counter
bank (``counter_bank`` with two ``counter_lane``), the error capture
(``error_capture``) and the event trace (``event_trace``). Their registers,
codes and entry formats are in the Interfaces note (Register map).

Taps
~~~~

Every signal that the block takes from another unit is registered once at its
input, so no path of the counters or the trace starts in another unit's logic.
A match result is taken in two registered steps, an AND-OR over each half of
the sixteen streams and then the OR of the halves, so a result reaches the
counters three cycles after the protocol engine takes it. Only the fields that
the counters and the trace use are tapped (kind, outcome and handle of a
result, the LAND header flags of a landing command).

.. list-table::
   :header-rows: 1

   * - Tap
     - From
     - Used by
   * - queued operation
     - classifier output register (``op_write_valid``, ``queue_entry``)
     - trace
   * - disabled-endpoint drop
     - classifier (``drop_event_*``)
     - counters, error capture, trace
   * - match result taken
     - the sixteen result streams, ``result_valid`` and ``result_ready``
     - counters, trace
   * - get response taken
     - the get stream into the protocol engine
     - trace
   * - landing command taken
     - ``land_valid`` and ``land_ready``
     - trace
   * - network frame queued
     - the protocol engine's network transmit port
     - trace
   * - count events
     - two ``count_event_t`` ports of the protocol engine
     - counters, trace
   * - link status
     - ``net_link_up``, ``host_link_up``, ``net_retrain_done``
     - trace
   * - link counts
     - ``count_steps`` of each link
     - counters
   * - errors
     - match unit refusals, ``ring_overflow``, ``event_lost``, the protocol
       engine's ``error_report_t``
     - error capture, trace

The protocol engine drives its two count streams and its error report
straight into the register block, which registers them on entry.

Counters
~~~~~~~~

Endpoint counters live in two block RAM lanes of 128 words of 32 bits, each a
pseudo-dual-port block RAM. Lane S holds one word per match outcome and
endpoint (matched, unexpected, posted, took, cancelled, not found) and the
disabled-endpoint drops, so every result and every drop is one increment.
Messages matched and posts are read as the sum of two words, because a post
that takes an unexpected message is both. Lane E holds the six kinds that only
the protocol engine reports.

A lane takes one operation a cycle, the addition of an amount (1 to 31) or a
read. The block RAM is read in the cycle after the operation is issued and the
word is registered. The sum is formed in the next cycle, registered, and
written one cycle later. An operation therefore reads before the writes of the
three operations ahead of it have landed. The schedulers never add to one word
in consecutive cycles, so the operation directly ahead never matters. The
values of the two operations before it are still in the write registers while
the block RAM reads, so their sums with the new amount are formed then, and
the sum stage only selects. Reads take no forwarded value and may miss
additions that are on their way. A counter stops at ``0xFFFF_FFFF``.

A clear marks every word of a lane stale in one cycle (128 flip-flops a lane)
instead of writing zeros. A stale word counts from zero at its next increment
and reads as zero. The clear also drops the write registers and marks the
operations in flight stale, so no event after the clear is lost and none before
it survives. The stale bit is looked up in two steps, 16 to 1 as the block RAM
is read and 8 to 1 in the next cycle.

Lane S adds a result at once, the drops of one endpoint when there is no
result, and serves a register read when there is neither. Results come at
most every other cycle because the protocol engine never grants in two
consecutive cycles, so a result never follows an addition to its own word
(drops use words of their own). Drops gather in a 5-bit count for each endpoint. A scan visits one
endpoint a cycle and picks it if its count is not zero, and the pick is added
in the next cycle without a result, at most one cycle later. Every endpoint is
therefore visited within 32 cycles. Each link side of the classifier drops at
most one frame in four cycles, because a queued frame has at least four stream
words, so an endpoint gathers at most 17 drops between visits and no drop is
lost. Two picks in a row are for different endpoints. Simulation assertions
check the result spacing and that no count reaches 31.

Lane E serves a register read first. A serializer takes the events of the two
engine ports, each from a queue of 16 in distributed RAM, and counts one kind a
cycle. It loads the next event, from the two queues in turn, in the cycle in
which it counts the last kind of the current one. An event of the same
endpoint as the one before waits one cycle, so no word is incremented in
consecutive cycles. An event that finds its queue full is lost and reported as
error ``0x0A``, and a simulation assertion fails. The protocol engine must keep
its count events within that rate.

The twelve link counters are 32 bits wide in distributed RAM. A scan visits
one counter a cycle and adds, with saturation, what has gathered for it in a
7-bit pending count since its last visit. A register read of a link counter
takes the RAM read port for one cycle. A counter is visited at least every 17
cycles (12, and one for each register read, which come at least three cycles
apart) and gathers at most three events a cycle, so the pending count never
exceeds 51. The steps cross from the link clock domains in each link (see the
Clock and reset plan).

Error capture
~~~~~~~~~~~~~

The seven sources (refusals, protocol engine error, ring overflow, lost EVENT,
the protocol engine's report, disabled-endpoint drop, lost count event) are
listed by code. The refusals of the sixteen endpoints are first reduced to the
lowest endpoint, while the other sources wait a cycle beside them. The first
source present is then selected by an AND-OR and registered with the number of
sources, and the capture takes that report when it holds nothing, while every
other report adds to ``ERROR_LATER`` a cycle later. A clear in the same cycle as a
report lets the report be the first one after the clear. ``status[3]`` is the
valid bit of the capture register.

Event trace
~~~~~~~~~~~

Each of the eleven trace sources has one holding register (slot), plus one
slot for the start entry. A slot takes an event with its time stamp. A
round-robin arbiter grants one slot a cycle, the lowest waiting slot above the
one granted last, and forms the mask for the next grant beside the grant, so
the grant is one short cone from registers. The granted entry is registered
and written into the ring a cycle later, and the trigger works on that
register. A slot is free from the cycle after its grant. A waiting slot is
granted within eleven cycles, so a source whose events are at least thirteen
cycles apart loses none. A burst closer than that (results every other cycle,
landing commands back to back) loses events, which ``TRACE_LOST`` counts, two
cycles late.

The ring is 512 entries of 64 bits in two block RAMs. Its write port belongs to
the trace and its read port to the register reads, so reads never hold up
writes. The read data is registered once more before the word is chosen,
because the block RAM clock-to-out takes most of a cycle on grade 7.

Block RAMs
~~~~~~~~~~

The block uses four block RAMs: one for each counter lane and two for the
trace ring, within the four that the plan allows. Synthesis of the whole
design keeps all four although the protocol engine ties its count ports to
zero, and ``make pack`` counts 189 of 208 block RAMs (185 before the counters
and trace). The engine queues of lane E and the link counters are in
distributed RAM.

Testbench
~~~~~~~~~

``make reg-block-test`` runs ``tb/reg_block/tb_reg_block.sv`` on five seeds.
It then runs two bad inputs, results in consecutive cycles and engine events
of every kind in every cycle, each of which must stop the run on its
assertion, and plants the faults of ``tb/reg_block/faults.txt`` in copies of
the RTL, each of which must make a seed fail. The testbench drives every tap with
random events at the spacing rules above and checks against its own model:

* every endpoint and link counter, exactly, after the traffic stops, with
  bursts on two endpoints so that forwarding and the wait between increments
  of one word are exercised, and register reads under traffic;
* clears under traffic, where events from eight cycles before to twelve cycles
  after the clear write may fall either side;
* the captured error, its fields, ``ERROR_LATER`` and ``STATUS`` bit 3, with
  several sources in one cycle, and the clear;
* every trace entry of a run without loss (kind, endpoint, detail, order within
  a kind and a fixed delay from the event), the stop five entries after an
  error, and the lost count and the wrap under a heavy load.

Saturation at ``0xFFFF_FFFF`` is not reached by any test, and the lost count
event of error ``0x0A`` is not provoked, because the assertion behind it stops
the simulation. The testbench reads every register through the request port,
but checks refused writes only at the top level (``top_r9_registers``).

Timing and size
~~~~~~~~~~~~~~~

``make ooc OOC_TOP=reg_block`` places the block alone at 167 MHz (nextpnr
static placer, default seed). Inputs are not timed in this mode, but every
input is registered before use, so the paths inside the block are the ones
that matter. One placement each, from the commit that adds this table:

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade 8
     - Grade 7
   * - Fmax
     - 170.0 MHz
     - 144.5 MHz
   * - Total LUT4s (nextpnr, LUT4 + 2 x CCU2C + 6 x DPR16X4)
     - 3,791
     -
   * - Flip-flops
     - 3,036
     -
   * - Block RAMs
     - 4
     -

The first placement of the counters, capture and trace reached 117.6 MHz on
grade 8 and 103.0 MHz on grade 7. The paths that were cut, in order: the lost
trace count after a wide pop count, the round-robin grant through a carry
chain, the lane sum through a four-way select and a carry chain into the block
RAM write, the serializer's load decision through a carry chain into the queue
count, the refusal priority into the capture select, the register read and
write rules through a 16-bit address compare, the link counter read into the
read data, and a round-robin pick of the drop counts, which a scan replaced.
On grade 7 the worst path is now the decode of a counter read into the lane S
read addresses (6.6 ns). The last small RTL changes moved the figures between 167.0 and 177.5 MHz on
grade 8 and between 143.7 and 153.1 MHz on grade 7, and the change that made
the RTL compile under Icarus alone moved them from 177.5 and 150.6 MHz to the
figures above, so one placement is a rough figure. The same netlist placed
with nextpnr seeds 2 and 3 reached 171.9 and 174.6 MHz on grade 8 and 155.2
and 149.2 MHz on grade 7.

The block takes about twice the 1,800 LUTs that the statement of work
estimates for registers, counters and trace. The larger parts are the trace
(slots of 64 bits with their time stamps and the select into the ring), the
two lanes (stale bits, forwarding and saturation), the register read and the
taps. In the whole design ``make pack`` counts 63,826 of 83,640 logic cells
(76.3 %) against 61,539 (73.6 %) before the counters and trace.

Empty flags
~~~~~~~~~~~

The empty flag of an endpoint combines its match unit's flags with the queue
store's held bit, the protocol engine's open slots and its operations in
flight. These come from all over the device, so ``engine_core`` registers the
vector before the register block uses it for EP_EMPTY and for the write rules.

The engine counts the operations of each endpoint from the grant, when the
match unit hands its result over, to the slot update one cycle after PLAN,
when the effect of the operation shows in ``open_slots``. The count and
``open_slots`` change at the same edge, and the busy flag is registered from
the next count, so there is no cycle in which an operation shows in neither.

A one-cycle-old empty bit is safe only if a disabled endpoint can never go from
empty to busy. That holds once its operations in flight have arrived, because a
fragment or cut entry that the classifier still pushes for a disabled endpoint
belongs to a slot that is open or on its way. The
classifier reads the enables a cycle late and its push reaches the queue store
count two cycles later, so for three cycles after an enable write a frame may
still be on its way to an endpoint that was just disabled. The whole vector
therefore reads as busy for eight cycles after any change of EP_ENABLE. A
simulation assertion in ``engine_core`` checks that a disabled endpoint that
reads as empty is still empty in the next cycle. With the classifier planted to
push the posts of one disabled endpoint, it stopped ``top_disabled_endpoint``
at its first such post.

Timing out of context
---------------------

We place and route the protocol engine, the classifier and the queue store
alone at 167 MHz on both grades with ``make ooc OOC_TOP=protocol_engine``,
``make ooc OOC_TOP=classifier`` and ``make ooc OOC_TOP=queue_store`` (nextpnr static placer, its default seed).
Inputs and outputs are not timed in this mode, so paths that cross into other
units are checked only in the full design.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - Block RAMs
     - Fmax grade 8
     - Fmax grade 7
   * - protocol engine, first version
     - 6,557
     - 7
     - 50.4 MHz
     - not run
   * - protocol engine, before the area rework
     - 6,532
     - 7
     - 175.3 MHz
     - 144.3 MHz
   * - protocol engine, first area rework
     - 4,720
     - 7
     - 176.7 MHz
     - 152.4 MHz
   * - protocol engine, as built
     - 3,773
     - 11
     - 178.4 MHz
     - 154.9 MHz
   * - protocol engine, reads passing queued writes (commit 19e224b)
     - 4,130
     - 11
     - 162.4 MHz
     - 139.9 MHz
   * - protocol engine with the get window, first version (commit 60460fb)
     - 6,691
     - 11
     - 75.6 MHz
     - 73.8 MHz
   * - protocol engine with the get window (commit e7108c5)
     - 5,885
     - 11
     - 163.8 MHz
     - 138.6 MHz
   * - protocol engine with the get window (commit 7dd21f2)
     - 5,872
     - 11
     - 160.8 MHz
     - 140.3 MHz
   * - protocol engine, early reads and a grant in any free cycle (commit
       051551a)
     - 6,425
     - 11
     - 154.2 MHz
     - 138.7 MHz
   * - protocol engine, holder patch and write queue fixes (commit 6007628)
     - 6,441
     - 11
     - 160.3 MHz
     - 129.6 MHz
   * - classifier, as built
     - 438
     - 0
     - 183.9 MHz
     - 169.2 MHz
   * - classifier, drop queue (commit e28290a)
     - 461
     - 1
     - 197.4 MHz
     - 166.9 MHz
   * - queue store, first version (commit 72351b3)
     - not counted
     - 3
     - 104.0 MHz
     - 91.1 MHz
   * - queue store, pick a cycle ahead (commit 5f3a619)
     - not counted
     - 3
     - 161.8 MHz
     - 143.5 MHz

The queue store's first pick ran from the registered candidates through a
32-bit priority loop, the binary endpoint number and a 16-to-1 select of the
read pointers into the read address (9.6 ns on grade 8). The pick is now
chosen in the cycle before, from the counts and the push, with two carry
chains for the lowest set bit, and the read address is an AND-OR of the
registered one-hot pick. The push-to-delivery timing is unchanged. The
remaining path runs from the registered pick through the eligibility and the
carry chain into the round-robin mask (6.2 ns).

The classifier with its drop queue meets 167 MHz on grade 8 and misses it on
grade 7 by 0.1 MHz. Its worst grade-7 path is the drop queue's block RAM
output into the EVENT register (5.99 ns, of which 5.05 ns is the block RAM
clock-to-out), and yosys uses no output register of DP16KD. The dispatch
paths in front of it were shortened for the drop queue: the data multiplexers
select on the side that has the turn, the queued frame types are decoded when
the descriptor arrives, and the drop is registered before its block RAM write.

The protocol engine met 167 MHz on grade 8 until its reads were allowed past
queued writes, and misses on both grades, with the worst path from the registered conflict check through
the read issue to ``read_replaced`` (6.2 ns on grade 8, six LUTs). On grade 7 the protocol engine's worst path runs from the operation store
block RAM into its output register (6.5 ns, of which 5.1 ns is the block RAM
clock-to-out), and on grade 8 from the registered grant into the count of
granted operations (``front_count``, 5.6 ns). After the first area rework the
grade 7 path was the CALC compare of the frame end with the buffer length
(``k_fits``, 6.6 ns), and before it the issue word count through the read
issue decision into the enables of the read holders (6.9 ns). The paths
behind these are spread over the whole pipeline. Between runs with small RTL
changes the figures moved by up to 10% in both directions, so one run on the
default seed is a rough figure. Before the get window the protocol engine
took 4,831 logic cells (counted as below) against the 5,000 LUTs of the
statement of work.

The early reads and the faster grant cost 553 LUT4 and about 380 flip-flops,
most of them in the read plan registered for each endpoint. At commit 2421b33,
whose engine is that of 7dd21f2, the run repeated the figures of that row. The
first version of the change reached 151.6 and 127.2 MHz, because the gather
check saw a returning word through the distributed RAM read of the return
queue. The decode of the next return is now registered. The landing FIFO's
pop into its block RAM read address then limited the engine (144.4 MHz on
grade 8), and its valid flag and next head are now registered as well. At
commit 051551a the worst path with the default seed on grade 8 runs from the
masked requests through the search for the lowest set bit into the
round-robin mask (6.49 ns, seven LUTs), and on grade 7 from the execute state
into the get window's slot-state write (7.21 ns). At commit 6007628 the worst
grade-7 path is the write conflict check again, from the queued operation's
key through the compares into ``conflict_here_q`` (7.72 ns). The same
netlists placed with seeds 2 and 3 give:

.. list-table::
   :header-rows: 1

   * - Commit
     - Grade 8, seeds 1 (default), 2, 3
     - Grade 7, seeds 1 (default), 2, 3
   * - 2421b33
     - 160.8, 160.3, 167.7 MHz
     - 140.3, 134.3, 144.0 MHz
   * - 051551a
     - 154.2, 159.4, 155.8 MHz
     - 138.7, 142.2, 138.6 MHz
   * - 6007628
     - 160.3, 165.0, 152.2 MHz
     - 129.6, 143.2, 122.3 MHz

What got us from 50 MHz to here, in the order the critical path moved:

* PLAN no longer feeds the pop of the next operation, and CALC and CALC2 do
  the wide compares and sums in registers of their own.
* The forwarding search of recent writes was replaced by the read holders
  with a registered patch (see above). This was the loop the plan expected to
  set the clock, and it did at first.
* The arbiter was cut into registered eligibility, a registered one-hot grant
  every other cycle, and a grant count one cycle later.
* Every block RAM output goes straight into a register, the operation store
  write is staged with its full address, the 256 slot bits are read in two
  steps of 16, the result is taken in two steps of 8 and 2, and the decode,
  the read addresses, the pop bookkeeping and the landing FIFO write each got
  a register of their own.

Each of these adds latency. From a match result to its landing command a
matched single-fragment header now takes about 27 core cycles, against 16
before. ``top_latency`` measured 655 ns from the header at the pins to the LAND
at the pins, with the match at posted position 64, against the specification's
1 us. Closing 167 MHz on grade 7 would need more of these paths registered,
the read issue among them (the holders would then have to catch a write in the
cycle after the issue), or placement regions for the engine.

Timing and area with the get window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the get window brought the engine down to 75.6 MHz on
grade 8 and 73.8 MHz on grade 7 (``make ooc OOC_TOP=protocol_engine``,
default seed), through the unit's own decisions: a 32-bit compare into the
slot count of a new get, a 64-way priority search for marked slots, and slot
state writes chosen from the read port in the same cycle. We registered each
of them in turn:

* the size of a new get, the slots it needs and the room in the ring each
  take a cycle, and the transfer to serve is chosen two stages behind its
  flags with a lowest-bit search in two levels,
* marked slots are found by a scan instead of a priority search,
* the retrain visit reads a slot in one cycle and decides in the next, and
  every slot state write is chosen a cycle ahead,
* the release of the oldest slots is decided in two registered stages,
* the count and error reports are formed from the plan registers,
* the engine stops loading get responses through ``head_ready`` instead of
  the pop, and the port changes hands a cycle after ``hold_gets``.

With the get window out of the way, the engine's own paths led again, some
of them longer than before because the placement spreads wider. We also
changed these, without moving any port by a cycle: a read's replaced flag is
cleared a cycle after the issue, every EMIT cycle counts as a write in the
conflict check, the entry key of an operation's writes is registered after
LOAD, the write queue count comes from its pointers, ``ubuf_busy`` is set
from the one-hot grant, and the ten matches of the conflict check are reduced
as a tree.

The last three runs, one placement each on the default seed, gave 162.1,
163.8 and 160.8 MHz on grade 8 and 142.4, 138.6 and 140.3 MHz on grade 7,
against 162.4 and 139.9 MHz before the get window. The engine is therefore
about as fast as before, within the 10% that placements of small changes
move, and neither grade is faster or slower in every run. The worst path on
grade 8 is the registered write conflict check for an operation entering the
queue (from ``f6_key`` through the ten key compares into
``conflict_after_q``, 6.2 ns at commit 7dd21f2), and on grade 7 the pop into
the execute registers (7.1 ns). 167 MHz on grade 8 is not met. Checking the
operation that enters the queue one cycle later would shorten the first path,
but would add a cycle to every read of an operation that finds the queue
empty, which is the latency path, so we left it.

At commit 7dd21f2 the engine takes 5,872 LUT4, 341 CCU2C, 257 DPR16X4 and 11
DP16KD, which is 8,096 logic cells. A yosys run of the engine at commit
4eb29d5, the last one before the get window, gives 4,116 LUT4, 148 CCU2C,
129 DPR16X4 and 11 DP16KD (5,186 logic cells), and a run of ``get_window``
alone 979 LUT4, 148 CCU2C and 122 DPR16X4 (2,007 logic cells), most of it
the slot and transfer memories in distributed RAM. The block RAM count is
unchanged, and the get window uses none. The engine is well above the
statement of work's 5,000 LUTs.

Logic cells of the protocol engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole design packed into 99.1 % of the device's logic cells (82,871 of
83,640 TRELLIS_COMB), too full to place and route, so we reworked the protocol
engine for area. The rework keeps its ports, sizes and rates, and no change
was meant to move a port signal by a cycle. The top-level cases give the same
results as before (25 passed, the seven rendezvous cases listed misses) and
``top_latency`` still measures 655 ns. No equivalence check against the
earlier RTL was run.

A distributed RAM (TRELLIS_DPR16X4) takes six logic cells, so we count logic
cells as LUT4 + 2 x CCU2C + 6 x DPR16X4, which is the "Total LUT4s" figure of
nextpnr. Both rows come from ``make ooc OOC_TOP=protocol_engine`` (cells from
the synthesis statistics, Fmax from the nextpnr logs, default seed).

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - before
     - 6,532
     - 322
     - 232
     - 5,693
     - 7
     - 8,568
     - 175.3 MHz
     - 144.3 MHz
   * - after
     - 4,720
     - 306
     - 190
     - 4,294
     - 7
     - 6,472
     - 176.7 MHz
     - 152.4 MHz

The changes are listed largest first. Their LUT4 figures come from
out-of-context syntheses of the intermediate steps.

* The slot valid and lost bits (256 of each) moved from flip-flops into
  distributed RAM, one 16-bit word per endpoint. The group selects and the
  256-way update decode went with them, about 1,360 LUT4 for 12 distributed
  RAMs. The RAM is not reset, so a word reads as zero until its endpoint's
  first update after reset, and ``open_slots`` has a register of its own. The
  update starts from the words taken at LOAD instead of reading the RAM
  again, because only the operation in the execute stage changes them. The
  read-modify-write version missed 167 MHz on grade 8 (151.5 MHz).
* The table words after the first are formed at EMIT from the execute
  registers, with the source of each word registered one cycle ahead. Before,
  PLAN registered five words and EMIT selected one by its count. About
  200 LUT4.
* The operation queue carries one key and message length (a CONT to a handle
  takes those of its slot at F5), the record number in the handle field, and
  no fragment offset, which LOAD takes from the buffer address of a CONT. It
  went from 97 to 62 distributed RAMs, and the length compare of the slot
  went away.
* The read addresses of a queued operation are kept as its handle or record
  and a word number per read (24 bits instead of 57, 15 to 6 distributed
  RAMs).
* The landing FIFO leaves out ``payload_skip``, which is always zero here, and
  keeps the record fields of a completion in its block field, which is zero in
  a completion (106 to 96 distributed RAMs).
* The result is selected as an AND-OR over each half of the endpoints instead
  of a pair select followed by a select of one of eight units.

The landing commands are still registered at PLAN. Forming them at EMIT as
well saved another 127 LUT4, but the command logic then ran straight into the
landing FIFO stage and held grade 7 to 139.1 MHz.

Second area rework of the protocol engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole design still packed into 95.9 % of the logic cells (80,159 of
83,640 in ``make synth-units``), and the engine took 6,472 against the 5,000
of the statement of work, so we cut it again
with the same rule: no port, size, rate or result changes, and neither grade
may get slower. The before and after rows come from
``make ooc OOC_TOP=protocol_engine`` (default seed), the steps between them
from out-of-context syntheses and placements of the intermediate RTL with the
same script and options.

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - DP16KD
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - before
     - 4,720
     - 306
     - 190
     - 4,294
     - 7
     - 6,472
     - 176.7 MHz
     - 152.4 MHz
   * - operation store pointers
     - 4,541
     - 148
     - 198
     - 4,336
     - 7
     - 6,025
     - 170.8 MHz
     - 135.8 MHz
   * - landing FIFO and commands
     - 4,171
     - 148
     - 126
     - 4,079
     - 11
     - 5,223
     - 169.0 MHz
     - 143.2 MHz
   * - read holder banks
     - 3,705
     - 148
     - 127
     - 3,997
     - 11
     - 4,763
     - 164.3 MHz
     - 146.5 MHz
   * - issue count split
     - 3,729
     - 148
     - 127
     - 3,997
     - 11
     - 4,787
     - 177.8 MHz
     - 155.5 MHz
   * - after (pointer flags ahead)
     - 3,773
     - 148
     - 127
     - 4,015
     - 11
     - 4,831
     - 178.4 MHz
     - 154.9 MHz

In the order they were made:

* The operation store kept 32 pointers of 6 bits in flip-flops, each with its
  own incrementer, and a subtraction and compare for every endpoint's space
  flag (176 CCU2C, 654 logic cells for the store alone). The pointers moved
  into distributed RAM with one lookup for the write and one for the read
  (see Operation store), 447 cells less. Our first version computed the space
  and fill flags in the cycle of the event and looked up the
  written-since-reset flags in the same cycle. It reached only 122.0 MHz on
  grade 8, through the flag lookup, the subtraction and the compare. We
  registered the write as it arrives, set the space and fill flags a cycle
  after the lookup, and for a while dropped the flag of the read pointer,
  letting each FIFO start from whatever the RAM held. That would leave the
  pointers unknown in a four-state simulation, so the last step below brought
  the flag back, looked up a cycle ahead.
* The landing FIFO held 32 commands of about 190 bits in 96 distributed RAMs
  with a 2-to-1 select behind each pair. The header fields (143 bits) went
  into four DP16KD, which removes 72 distributed RAMs and their selects, about
  140 cells a block. PLAN now forms one command with the fields that every
  action takes from the operation, and the second command of an operation
  only changes ``op`` and the record fields, so the two full commands and the
  select between them at EMIT are gone. Without ``no_rw_check`` on the block
  RAM, yosys added a bypass for a read of the entry being written, 121 LUT4
  and a grade 8 path of 5.7 ns. Together 802 cells less.
* The eight read holders formed a ring, and LOAD selected each of the three
  words from eight holders. In three banks of three (see In-flight cache and
  pending writes) LOAD selects from three, and a bank compares the upper
  address bits once, 460 cells less. The limit of eight outstanding reads
  went with the ring, since each of the three oldest operations has its own
  bank.
* With the other paths shortened, the read count registered for the issue
  pointer became the worst path on both grades (6.1 ns on grade 8). The
  counts at the pointer and at the entry after it are now both looked up and
  ``issue_done`` only picks one, 24 cells more.
* The read pointer's written-since-reset flag came back, looked up from the
  endpoint of F0 a cycle before the read, and the write's flags are looked up
  as the write arrives. No pointer then depends on what the RAM holds after
  reset, for 44 cells more. The four-state run itself was not made.

We also tried Johnson counters for the per-endpoint slot interlock instead of
the 4-bit up and down counters. The 8-bit compare of the two counts cost more
than the counters it replaced (30 LUT4 more), so they stayed.

The top-level cases give the same results as before (25 passed, the seven
rendezvous cases listed misses) and ``top_latency`` still measures 655 ns. As
in the first rework, no equivalence check against the earlier RTL was run,
and no case drives the engine at its full operation rate. The changes keep
the execute stage's cycle counts, so its throughput is unchanged on paper.
The space flag now follows a write by three cycles instead of one, which uses
the two entries that the store keeps back (see Operation store).

Timing of the landing unit
~~~~~~~~~~~~~~~~~~~~~~~~~~

Both rows come from
``make ooc OOC_TOP=landing_unit`` (cells
from the synthesis statistics, Fmax from the nextpnr logs, default seed), and
logic cells are counted as above. Both versions use four block RAMs for the
rings.

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - before
     - 2,579
     - 119
     - 18
     - 2,056
     - 2,925
     - 105.7 MHz
     - 101.8 MHz
   * - after
     - 2,502
     - 218
     - 18
     - 2,084
     - 3,046
     - 167.5 MHz
     - 142.3 MHz

The first version missed even the 125 MHz core clock. Its worst path ran from
a ring tail through the endpoint select, the ring-full subtraction and the add
enable into the clock enables of the tails. In the order the critical path
moved, we:

* gave each ring its own full flag, add enable and pointer increments. The
  flag is kept a cycle ahead from the incremented tail, so the endpoint select
  only addresses the ring memory and the overflow report.
* registered the payload check and the command geometry (blocks, pairs, first
  read pair, byte keep and frame length) as the command is taken, and kept the
  event queue's empty flag in a register.
* load the job registers (header words, counts, frame start and length, the
  fields of the block return) in IDLE every cycle for the job that would
  start. Only the state and the write pointer wait for the start decision.
* write the next record slot whenever a COMPLETE command waits. Slots from
  ``record_count`` up are never sent, and a full store is never written.
* registered the flush decision of the completion records from the next state
  of the record store and of the command register.
* registered the shifter's valid flag and the flag of the last output pair
  (``last_output``), both known a cycle ahead.
* form the run of freed blocks in ``landing_blocks`` with a compare per block
  instead of a subtraction, and write the region head back from a separate
  incrementer.

The behaviour at the unit's ports is unchanged, with one exception. The
address, data and mask of the host transmit buffer are now loaded every
cycle, and only the write strobe follows the feed decision, so they change in
cycles without a write, where the buffer ignores them. The per-ring
increments cost about 100 CCU2C, which is most of the growth in logic cells.

The unit now meets 167 MHz on grade 8 with almost no margin and misses it on
grade 7, where it clears the 125 MHz core clock by 14%. The worst grade-7
path runs from ``shift`` through the byte shifter, the mask of the last pair
and the word feed into the transmit buffer data (7.0 ns, three quarters of it
routing). The next ones on grade 8 run from the job choice into the header
words. Two variants were backed out: one that also registered the
byte mask and took the word feed without ``shift_valid`` (151.3 and 137.0 MHz),
and one that wrote the byte shifter as an eight-way select per byte (150.4 and
133.8 MHz, 292 more LUT4). As for
the other units, the figures move by up to 10% between runs of small changes.

A first version that sent the descriptor at the frame start lowered the unit
to 159.5 and 140.7 MHz. The start decision now also loads the descriptor
register, and its fan-out put the path from ``command_valid`` through the job
choice and the start into ``record_flush`` on top (6.3 ns on grade 8). The
flush decision now counts a held command as staying whether or not it is taken
this cycle. A held LAND of an endpoint with waiting records already has the
flush raised and cannot start, so the decision is unchanged and the start
leaves that path. The figures come from ``make ooc OOC_TOP=landing_unit`` as
above, and the first row is the result of the area work below:

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - commit 4eb29d5
     - 1,746
     - 98
     - 53
     - 1,365
     - 2,260
     - 177.7 MHz
     - 148.6 MHz
   * - commit 0945cc6
     - 1,683
     - 98
     - 53
     - 1,346
     - 2,197
     - 167.1 MHz
     - 149.7 MHz

The grade-8 worst path was again the byte shifter into the transmit buffer
data (6.0 ns), and on grade 7 it ran from ``state`` through the choice of the
short frame into the header words (6.7 ns). Since the descriptor leaves at the
frame start, the payload may be written later without delaying the LAND, so
the shifted pair is now registered before the word feed (commit cff4da9). The
words of a register answer or event are also chosen by ``reply_valid`` alone,
which is the choice the start makes, instead of by the start decision. This
adds a cycle to the writing of a LAND's payload. A minimum LAND then takes 13
cycles by our reading, against the 16 of a network frame.

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - commit cff4da9
     - 1,666
     - 98
     - 53
     - 1,412
     - 2,180
     - 174.9 MHz
     - 153.5 MHz

The worst path on both grades is now the scanner of ``landing_blocks``, from
the region's freed blocks through the head compare into the clock enables of
the scanner (5.7 ns on grade 8, 6.5 ns on grade 7). The unit still misses
167 MHz on grade 7.

Area of the credit and landing units
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We cut both units by moving per-pool and per-endpoint register arrays into
distributed RAM. Logic cells count LUT4 as one, CCU2C as two and DPR16X4 as
six. The figures come from ``make ooc OOC_TOP=credit_unit`` and
``make ooc OOC_TOP=landing_unit`` (synthesis statistics of the flat netlist,
Fmax from the nextpnr logs, default seed). Neither unit uses more block RAM
than before.

.. list-table::
   :header-rows: 1

   * - Build
     - LUT4
     - CCU2C
     - DPR16X4
     - FF
     - Logic cells
     - Fmax grade 8
     - Fmax grade 7
   * - credit unit, before
     - 3,009
     - 78
     - 36
     - 1,296
     - 3,381
     - 146.9 MHz
     - 131.7 MHz
   * - credit unit, after
     - 1,389
     - 112
     - 72
     - 555
     - 2,045
     - 162.2 MHz
     - 143.2 MHz
   * - landing unit, before
     - 2,502
     - 218
     - 18
     - 2,084
     - 3,046
     - 167.5 MHz
     - 142.3 MHz
   * - landing unit, after
     - 1,746
     - 98
     - 53
     - 1,365
     - 2,260
     - 177.7 MHz
     - 148.6 MHz

In the credit unit the 7-bit return counter of every pool, with its adder and
the 48-way select of the visit, gave way to the return streams. A stream costs
two copies of a 16 x 16 RAM (one read at the returning endpoint to count, one
at the visited pool) and an incrementer. Further cuts:

* The posted-entry pools count from the partition, which removes the granted
  partition of every endpoint and its comparison.
* The eager slot vectors moved into the network pools as a class whose returns
  toggle a bit, and the first pass clears them with the totals.
* The partition of an odd endpoint is formed as the complement of the split
  with the carry of the following adder, and one select of the split serves
  each link.
* Load flags exist only for the message pools, and the revoke bit is taken
  from the pool state.

Timing was kept by registering the endpoint numbers of the returns before the
totals are read, adding up a pool's totals in the visit cycle, ending the
first pass on the visit of the last pool instead of on the scanner's group,
and selecting the base class ahead of the adder. The worst grade-8 path runs
from the work flags through the scanner's candidate select into its group
register (6.2 ns). The worst grade-7 path runs from the visit registers
through the count adder and the release comparison into ``release_due``
(7.0 ns).

In the landing unit the completion records (8 x 64 bits), the event queue and
the ring pointers moved into distributed RAM. The per-ring pointer registers
with their own incrementers and compares (120 CCU2C) went with them. The
ring-full check compares the incremented tail with the head bit by bit,
without a carry chain, and the add stage reads its pointers on the way in,
with the add and the take of the same cycle forwarded. The records are read
into a register a cycle before the word feed takes them. The worst paths on
both grades are still those from ``shift`` through the byte shifter and the
word feed (5.6 ns on grade 8, 6.7 ns on grade 7).

A variant that also cleared the block toggles and region heads of
``landing_blocks`` after reset, instead of guarding every read with a written
flag, used 120 LUT4 fewer but placed the byte shifter worse (152.7 and
138.6 MHz on the default seed), so it was backed out.

Credit unit timing
~~~~~~~~~~~~~~~~~~

The credit unit was brought to 167 MHz on grade 8 in five steps, each run with
``make ooc OOC_TOP=credit_unit`` on the default seed. The last row is commit
e9a50a7, which has 1,359 LUT4, 112 CCU2C, 72 DPR16X4 and 677 flip-flops.

.. list-table::
   :header-rows: 1

   * - Change
     - Fmax grade 8
     - Fmax grade 7
     - Worst path after it
   * - before (commit 4eb29d5)
     - 162.2 MHz
     - 143.2 MHz
     - work flags through the candidate select into the group register
       enable (grade 8), count adder through the drain comparison into
       ``release_due`` (grade 7)
   * - the group move follows a registered empty flag
     - 164.3 MHz
     - 143.3 MHz
     - group hit through the candidate select into ``visit_pool``
   * - candidates from a registered copy of the group's work flags
     - 167.9 MHz
     - 147.6 MHz
     - pool state through the release take into the ``released_memory`` write
   * - releases decoded to a one-hot register
     - 171.3 MHz
     - 150.6 MHz
     - the same, shorter
   * - the release written a cycle after it is taken
     - 173.1 MHz
     - 146.3 MHz
     - commit adder through the drain comparison
   * - the drain comparison on the registered count
     - 178.7 MHz
     - 153.2 MHz
     - visit pool into the base select (grade 8), work flags into the next
       group (grade 7)

Grade 7 stays below 167 MHz, at 153.2 MHz, which clears the 125 MHz core clock
by 22 %. The changes add two cycles to the credit latency and five to the
release latency (figures in `Credit unit`_). As elsewhere, a single run moves
by a few percent with small changes, as the fourth row shows on grade 7.

Verification
------------

The credit unit has a small testbench of its own, ``make credit-unit-test``
(``tb/credit_unit``), for the rules that it takes on trust. A run within the
rules must pass, and four runs must each stop on the unit's assertion for the
rule they break: a return during the first pass, a release during the first
pass, protocol engine returns for two endpoints in one cycle, and two buffer
blocks in one cycle. The good run also reports the release and return delays
given above.

The other core units have no testbench of their own. They are exercised through the
pins by the top-level testbench against the reference model
(``tb/top/run_cases.sh``, one simulation a case). What each case shows is in
its own header. The ones that bear most on these units are:

.. list-table::
   :header-rows: 1

   * - Case
     - Shows
   * - ``top_r9_registers``
     - refused writes under traffic, unexpected messages longer than their
       buffers, record fields read back through the in-flight cache
   * - ``top_full_posted_list``
     - the posted-entry pool: post 513 held back, a cancel frees an entry
   * - ``top_split_change``, ``top_split_768``
     - the revoke and release handshake and a split change under traffic
   * - ``top_r4_slot_reuse``, ``top_post_between_fragments``
     - the record and slot hand-off when a receive takes an unexpected
       message
   * - ``top_r10_truncated_repost``, ``top_truncation``
     - truncation and the separate completion of a truncated eager message
   * - ``top_disabled_endpoint``
     - drops, EVENT 0x01 and credit returns for a disabled endpoint
   * - ``top_latency``
     - latency at posted position 64 (471 ns at commit 5170218) and the
       classifier keeping up with a stream of posts
   * - ``top_latency_one_bin``, ``top_latency_frame_crc``
     - latency behind a 64-entry bin and behind a 256-byte frame CRC, the
       descriptor sent at the frame start, the queue store bypass

With the get window in (``make top-test``), the seven rendezvous cases pass:
``top_truncation_rendezvous``, ``top_r10_rendezvous_repost``,
``top_retrain_get``, ``top_rendezvous_drift`` and the three cases from the
link model's counterexamples, ``top_model_late_response``,
``top_model_request_once`` and ``top_model_epoch``. The testbench does not see
get tags, so epochs and the reset generation bit are checked only through the
bytes that land and the requests that reach the network chip.
``top_latency_one_bin`` passes since commit 051551a. No case drives the protocol
engine at its full operation rate, so the throughput of the execute stage
(four cycles an operation plus one for each table write or landing command,
whichever are more, two fewer for an operation that skips CALC, and up to two
more when it must wait for a patch) is read
from the RTL, not measured. The full-length runs were not made.
