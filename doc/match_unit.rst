Match unit
==========

Each of the eight match units serves two endpoints, the even one on port A of
every memory and the odd one on port B. A unit holds 1,024 posted and 1,024
unexpected entries, split between its endpoints by ``SPLIT[u]``: the even
endpoint owns entries ``0`` to ``split-1`` of both tables and the odd endpoint
the rest. Because each endpoint only ever addresses its own entries and bins
through its own port, a walk in one endpoint never takes a cycle from the
other, and the two halves of a unit are independent state machines that share
memories only.

Memory map
----------

Every block RAM is a DP16KD in true dual-port mode, 1K x 18 a port.

.. list-table::
   :header-rows: 1

   * - Table
     - Depth
     - Width used
     - Block RAMs
     - Contents
   * - posted entries
     - 1,024
     - 126 of 126
     - 7
     - key 64, handle 15, post number 16, bin next 10 with its end bit,
       order previous 10, order next 10
   * - unexpected entries
     - 1,024
     - 115 of 126
     - 7
     - key 64, kind 1, exact bin 8, exact-bin previous 10 and next 10 with
       its end bit, communicator-bin previous 10 and next 10 with its end bit
   * - posted bin heads
     - 2 x 512 bins
     - 11 of 18
     - 1
     - valid 1, head 10
   * - posted bin tails
     - 2 x 512 bins
     - 11 of 18
     - 1
     - valid 1, tail 10
   * - unexpected bin heads
     - 2 x 512 bins
     - 11 of 18
     - 1
     - valid 1, head 10
   * - unexpected bin tails
     - 2 x 512 bins
     - 11 of 18
     - 1
     - valid 1, tail 10
   * - endpoint input registers
     - 2 x 1
     - 84
     - 0
     - flip-flops (the queues are in the queue store, see the core units note)
   * - total
     -
     -
     - 18
     -

Bin addresses ``0`` to ``511`` belong to the even endpoint and ``512`` to
``1023`` to the odd one, whatever the split.

.. list-table:: Bins of one endpoint
   :header-rows: 1

   * - Table
     - Class
     - Bins
     - Hashed fields
   * - posted
     - exact
     - 0 to 255
     - communicator, source, tag
   * - posted
     - any source
     - 256 to 383
     - communicator, tag
   * - posted
     - any tag
     - 384 to 447
     - communicator, source
   * - posted
     - any source and tag
     - 448 to 511
     - communicator
   * - unexpected
     - exact
     - 0 to 255
     - communicator, source, tag
   * - unexpected
     - communicator
     - 256 to 511
     - communicator

The bin index is a salted hash of the class and the fields that the class
keeps. The salt is ``HASH_SALT``, which changes only while every endpoint is
disabled and empty. Each unit copies it into a register of its own, and each
endpoint copies its unit's ``SPLIT``, so neither reaches across the device
into the endpoints' logic. An endpoint sees a split change as a one-cycle
pulse from a register. The hash is linear in the key bits for a given salt, so
the communicator, the source and the tag are hashed once each as an operation
leaves the queue, and the bin of each class is the XOR of the hashes of the
fields it keeps. Every unexpected entry keeps the exact bin of its key, so a
wildcard post unlinks its candidate without hashing the key again.

A next or previous pointer that points to its own entry marks the end of its
list, so the pointers need no valid bits. Each next
pointer that a walk follows (posted word 0, unexpected words 0 and 1) also has
an end bit beside it that repeats this, so a walk sees the end of its list
without comparing the pointer with the entry's own index. Key bits 63 to 11
sit in words 4 to 6 at the same place in both tables.

The statement of work gives 12 block RAMs a match unit. A posted entry needs
126 bits with its end bit and an unexpected entry 115, and a 1K x 18 port
holds 18 bits an entry, so each table needs 7 block RAMs and the bin tables 4
more: 18 a unit, 144 for eight units. We keep 18. The device total is recorded
in the specification.

Free entries of each endpoint are kept on a free list linked through the bin
next field, with its head and count in registers. Entries that were never used
are handed out from a high-water mark first, so no initialization walk is
needed after reset or a split change.

Operations
----------

The endpoint queue holds EAGER first fragments, RTS headers, EAGER_CONT
fragments, posts and cancels in arrival order, and the unit commits them in
that order. Every operation gives exactly one result.

* **Header** (EAGER first fragment or RTS). For every posted class, the unit
  reads the bin of the header's key and walks it in posting order to the first
  entry that fits. An empty bin is skipped in one cycle, and while the
  endpoint holds no posted entry no bin is read at all. A walk stops at the
  first fit or as soon as an entry's post number is above the best candidate
  so far.
  The candidate with the lowest post number wins, is unlinked from its bin and
  from the posting-order list, and is freed. Its handle is the result. With no
  candidate, the header takes a free unexpected entry and is appended to its
  exact bin and its communicator bin.
* **Post**. A post with no wildcard walks the unexpected exact bin of its key,
  and a post with a wildcard walks the unexpected communicator bin. The first
  fit is the earliest message that fits. It is unlinked from both of its lists
  and freed, and the result names it. With no fit, the post takes a free posted
  entry, gets the endpoint's next post number and is appended to its class bin
  and to the posting-order list.
* **Cancel**. The cancel walks the posted bin of the key and class it carries
  for the entry with its handle. If found, the entry is unlinked and freed and
  the result is cancelled; otherwise not found.
* **EAGER_CONT**. No search; the result is passed.

A fit compares the fields that the posted receive does not wildcard. Post
numbers are compared modulo 2^16 as signed differences, which is exact while
the span of live numbers is below 2^15.

Commit and search overlap
-------------------------

The search of one operation is loaded in the cycle in which the previous
operation of the same endpoint starts its commit, so a search normally
overlaps exactly one commit. A commit takes one to three steps of one cycle,
and each step uses only the RAMs that it reads or writes, given the flags of
the commit. A RAM that a step leaves alone is free for the search in that
cycle. A commit that changes no table (passed, refused, not found) takes no
step.

In the table below, Pn and Un are word n of the posted and the unexpected
entries, and PH, PT, UH and UT are the posted and unexpected bin heads and
tails. A RAM is used in a step only under the condition in parentheses.

.. list-table:: RAMs of each commit step (``commit_rams`` in ``match_pkg``)
   :header-rows: 1

   * - Commit
     - Step 0
     - Step 1
     - Step 2
   * - posted removal (header matched, cancel), flags: bin predecessor,
       bin tail, oldest, newest
     - write P0 of the bin predecessor (predecessor) or PH (no
       predecessor), write PT (tail), read P1 of the order successor (not
       newest) and P2 of the order predecessor (not oldest)
     - write P0 of the freed entry
     - write P1 of the order successor (not newest) and P2 of the order
       predecessor (not oldest)
   * - posted insertion (post posted), flags: bin had a tail, list had a
       newest entry
     - write P0 to P6 of the new entry and PT, write PH (bin was empty)
     - write P0 of the old tail (bin had a tail) and P2 of the old newest
       entry (list had one)
     - none
   * - unexpected insertion (header stored), flags: exact bin had a tail,
       communicator bin had a tail
     - write U0 to U6 of the new entry and UT of the exact bin
     - write U0 of the exact tail (had a tail) or UH of the exact bin
       (empty), U1 of the communicator tail (had a tail), UT of the
       communicator bin
     - write UH of the communicator bin (was empty)
   * - unexpected removal (post took a message), flags: exact head, exact
       tail, communicator head, communicator tail
     - write U0 of the exact predecessor (not head) or UH of the exact bin
       (head), U1 of the communicator predecessor (not head), UT of the
       exact bin (tail), read U2 of the exact successor (not tail) and U3
       of the communicator successor (not tail)
     - write U0 of the freed entry, UH and UT of the communicator bin (head,
       tail)
     - write U2 of the exact successor (not tail) and U3 of the
       communicator successor (not tail)

A commit ends after its last step that uses a RAM. Note that the posted bin
heads are written only in step 0, and the loop RAMs of the walks (P0, U0 and
U1) only in steps 0 and 1.

Commits never overlap. ``commit_start`` needs all of the following (the
``decide_`` nets, see Walk end and commit decision mapping):

* The search has finished, with a known free-list link where the commit
  allocates.
* No commit is running (``c_active`` falls after the last step) and none is
  in its settle cycle (``c_settle``, see Commit pipeline), no renumbering step
  is under way (``rn_phase`` zero, no hold), the result FIFO has room, and the
  bins have been cleared after reset.
* No walk read is returning (``walk_issued``) and no entry is in either
  compare stage (``r0_valid``, ``r1_valid``), which is ``pipeline_empty``, so
  every read of the search has been compared before its commit starts.

When the queue is empty at a commit start, the next operation is loaded
later, in whatever step the running commit has reached. The forwarded bin
words and the step masks hold until that commit ends, so the rules below
apply from any step.

Three rules keep a search from seeing a word that the running commit is
still to change:

* A bin word that the running commit writes is taken from the commit's own
  registers (``fw_phead_*``, ``fw_ptail_*``, ``fw_uhead_*``, ``fw_utail_*``),
  not from the RAM. The forwarding compare runs in the first cycle of the
  search, and a bin read is issued at the earliest one cycle later, except the
  posted heads, whose port is busy in the first step whenever the commit
  writes one of them. Every other bin word is final when it is read.
* A walk issues a read of its loop RAM (``walk_allow``) only in a cycle in
  which the current step does not use that RAM (``c_use_now``) and no later
  step uses any RAM of the walked table (``c_use_later``). The other words of
  the entry are read in the next cycle, after the current step, so every
  entry word that a walk reads has been written for the last time.
* The tail word of a post's insertion is read for its handle bits only,
  which no commit changes while the entry is in use. A tail that the running
  commit removes or adds is forwarded with its handle bits
  (``fw_ptail_low``).

A read counts only in a cycle in which no commit step, renumbering write or
bin clearing holds its port, and a read that does not count stays pending
and is issued again in a later cycle:

.. list-table:: Reads and the port terms that hold them off
   :header-rows: 1

   * - Read
     - Issued by
     - Held off by
   * - posted bin heads, unexpected bin head, unexpected bin tails, posted
       bin tail
     - ``head_go``, ``uhead_go``, ``tail_go``, ``ptail_go``
     - ``c_use_now`` of PH, UH, UT, PT
   * - tail word of a post
     - ``pword_go``
     - ``c_use_now`` of P0
   * - loop RAM of a walk
     - ``walk_issue``
     - ``walk_allow``, and ``rn_hold`` for posted walks
   * - other words of a walked entry
     - ``walk_issued``
     - nothing, because ``walk_allow`` has excluded the step; the
       renumbering read and write wait instead (``walk_use_now``)
   * - free-list link
     - ``p_free_go``, ``u_free_go``
     - ``c_use_now`` and ``walk_use_now`` of P0 or U0, and ``pword_go``
   * - renumbering read and write
     - ``rn_read_go``, ``rn_write_go``
     - any commit (read only), ``walk_use_now`` of P1 and P3

With the step masks above, the current-step term of ``walk_allow`` never
decides alone. A walk cannot want a read before step 1 (a bin head read from
the RAM gives step 2 at the earliest), and when a head forwarded in the
first cycle lets it start in step 1, that step either leaves the loop RAM
alone (an insertion that wrote the head of an empty bin) or is followed by a
step 2 on the same table (a removal whose bin still holds an entry). A
planted fault that drops the term alone is therefore not caught, and the
term is kept so that a change of the step masks cannot open the hazard.
``tests/cases/match_review_walk_step.txt`` starts walks after zero to three
empty bins and from forwarded heads, beside two- and three-step commits of
both tables. Its walks meet steps 1 and 2, and in step 1 the removals hold
them off.

Commit pipeline
~~~~~~~~~~~~~~~

The commit start decides the commit, loads the next search and pushes the
result. Everything else that a commit changes outside the RAMs follows one
cycle later, in the first step (``c_first``), from the commit registers
(``c_type``, ``c_entry``, ``c_link_c``, ``c_flag``, ``c_key``, ``c_remove``).
No path therefore runs from the walk through ``search_finished`` and
``commit_start`` into the renumbering, allocation or free-list registers.

.. list-table:: What a commit changes, and when
   :header-rows: 1

   * - Cycle
     - Registers
   * - commit start
     - ``c_active``, step masks, commit registers (they hold from here),
       ``posted_none`` and ``unexp_none``, result FIFO and ``refused``,
       the next search (``search_load``, ``walk_reset``)
   * - first step (``c_first``)
     - counts, ``newest`` and ``newest_low``, ``number_next``,
       ``number_last``, ``number_floor``, high-water marks and free lists,
       renumbering cursor and ``rn_yield``, and the drop of a renumbering read
   * - second step (``c_settle``)
     - ``p_room``, ``u_room``, ``p_free_many``, ``u_free_many``,
       ``posted_many`` and ``span_high`` take the new counts at its end

The empty tests stay at the commit start because the search loaded there
settles its bins against them in its first cycle, which is the cycle of the
list update. They are single flip-flops with a short input.

The room, free-list and post count tests are registers of the counts, so they
show the new lists only after the second step. A commit with more than one step
keeps the next commit off until then anyway. The one commit of a single step
is a receive posted into an empty posted list, and the next commit and the
next renumbering pass wait for ``c_settle`` after it. A search that allocates
an entry takes at least three cycles from its load, so the wait only delays a
passed operation (EAGER_CONT) directly behind such a commit, by one cycle. It
is kept so that a faster search cannot use the old room tests.

Renumbering no longer waits for the commit decision:

* A renumbering read (``rn_read_go``) needs no commit running but may meet a
  commit start. The first step of that commit sets ``rn_phase`` back to zero,
  so the step is read again after the commit. Left running, the step would
  write the number it read for an entry that the commit has removed or moved
  the cursor past.
* A pass may start in the cycle of a commit start. It then takes ``newest``
  and ``number_last`` from before that commit, and the commit's first step
  moves the cursor if it removes the entry under it, because the move looks at
  ``rn_active`` in that step.

The pipeline model covers both (plants 10 and 11, see the Protocol models
note).

Endpoint empty flag
~~~~~~~~~~~~~~~~~~~

``empty`` leaves the unit straight from a flip-flop. It is high when the
endpoint holds no posted and no unexpected entry, its input and head
registers are free, no search or commit is under way and its result FIFO is
empty, and never during reset or the bin clearing after it.

.. list-table:: Age of ``empty``
   :header-rows: 1

   * - Change
     - ``empty`` follows
   * - an operation enters the input register (``queue_valid`` and
       ``queue_ready``)
     - at the same edge, because the handshake is a term of the register
   * - the endpoint drains (last result taken, last entry removed)
     - one cycle later

The flag is therefore never high while the endpoint holds an operation or an
entry, and it may read low for one cycle after the endpoint has drained.

Free entries
~~~~~~~~~~~~

A removal puts the freed entry at the head of its free list in the first
commit step and takes the link behind it from the old head register
(``p_free_next`` and ``u_free_next`` load ``p_free_head`` and
``u_free_head``). The RAM is read only for the successor of a head that an
allocation has just used up. That successor was freed by an earlier commit,
which has written its word 0 because commits do not overlap, and no step of
the allocating commit writes it. The read (``p_free_go``, ``u_free_go``)
waits for a free port, and an allocation waits (``alloc_wait``) while more
than one entry is free and the link is not yet back.
``tests/cases/match_review_free_link.txt`` takes both entries right behind
the commit that frees the first.

Partial rewrites
~~~~~~~~~~~~~~~~

A rewrite of a pointer writes the whole 18-bit word. The bits it leaves
unchanged come from these sources:

.. list-table::
   :header-rows: 1

   * - Rewrite
     - Word
     - Unchanged bits
     - Source
   * - next pointer of the bin predecessor (posted removal, step 0)
     - P0
     - handle 6 to 0
     - the predecessor's word as the walk read it (``cand_prev_low``)
   * - link of a freed posted entry (step 1)
     - P0
     - handle 6 to 0
     - ``cand_prev_low`` too, unused while the entry is free
   * - order pointers of the neighbours (posted removal, step 2)
     - P1, P2
     - handle 14 to 8 and key bit 0, key 8 to 1
     - the commit's own read in step 0 (``c_rmw_a``, ``c_rmw_b``)
   * - next pointer of the old tail (posted insertion, step 1)
     - P0
     - handle 6 to 0
     - the tail word read by the post's search (``pword_low``) or the
       forwarded word (``fw_ptail_low``)
   * - order next pointer of the old newest entry (posted insertion, step 1)
     - P2
     - key 8 to 1
     - ``newest_low``, taken from the post at its insertion and from the
       removal's step 0 read when the newest entry is removed
   * - post number (renumbering)
     - P3
     - key 10 to 9
     - the read of the same renumbering step (``rn_key_bits``)
   * - next pointers in an exact bin (both unexpected commits)
     - U0
     - exact bin 6 to 0
     - the commit's bin, which every entry of the bin holds
   * - next pointers in a communicator bin
     - U1
     - none, bits 6 to 0 are zero in every entry
     - constant
   * - previous pointers of the successors (unexpected removal, step 2)
     - U2, U3
     - kind and key 6 to 0, key 10 to 7
     - the commit's own read in step 0 (``c_rmw_a``, ``c_rmw_b``)

The post number shares word 3 only with key bits 10 and 9. No commit
rewrites word 3 of a live entry, so a commit can never write back a number
that a renumbering step has changed. ``tests/cases/match_review_order_word.txt``
renumbers the newest receive during the search of a post whose commit then
rewrites that receive's order word.

An earlier version of the unit compared every read with the commit's lists
and replayed the search on a hit. With the rules above it could only hit a
bin word beside the one the commit writes (the tail of a bin whose head is
written, for example), and it replayed no search in any case of
``make match-test``. A planted fault that lets an unexpected walk read while
the commit still has steps on its table is caught by ``match_full`` without
it.

Two identical headers therefore cannot take one receive, a cancel cannot
remove an entry that a header has just taken, and a header and a post that
meet cannot miss each other.

After a reset every endpoint clears its 512 bins, one a cycle
(``init_busy``), with the bin RAM ports taken over. Operations wait in the
queue store and in the input and head registers meanwhile, but no search is loaded and no commit starts until the clearing
has ended. The counts also start at zero, so a search would read no bin
anyway.

Renumbering
-----------

Post numbers are kept comparable by renumbering in port cycles that neither a
search nor a commit uses. When the span between the oldest and the newest live
post number of an endpoint reaches 2^14, the unit walks the posting-order list
from the newest entry back and gives each entry its successor's number minus
one. Every step keeps the order of the stored numbers, and a renumbered number
is never below the old one. The only comparison that can go wrong is a new
number of an older entry against an old copy of a newer entry, which two rules
exclude:

* A renumbering write also updates every copy of that entry's number that a
  search holds, so a search never compares an old number with a new one.
* A renumbering step (read the entry's order word, then write its number) is
  atomic with respect to commits. A commit may start only in the cycle of the
  read, and its first step drops the step. Every posted removal, by a header
  or by a cancel, that takes the entry under the cursor moves the cursor to
  that entry's predecessor (or ends the pass at the oldest entry), so
  renumbering never writes an entry that has been freed or reused. Insertions and the
  unexpected commits leave the cursor alone, because a new entry is newer
  than the start of the pass.

A search holds a number in three places, and the write reaches each of them
in the cycle it happens:

.. list-table:: Renumbering signals (``match_endpoint``)
   :header-rows: 1

   * - Rule
     - Where
     - Signals
   * - write updates copies
     - entry read from the RAM, not yet in the compare stage
     - ``r1_load`` takes ``rn_value`` when ``rn_write_go`` and
       ``rn_cursor == r0_index``
   * - write updates copies
     - entry in the compare stage that becomes the candidate
     - ``cand_number`` takes ``rn_value`` when ``cand_update``,
       ``rn_write_go`` and ``rn_cursor == r1_index``
   * - write updates copies
     - held candidate
     - ``cand_number`` takes ``rn_value`` when ``rn_write_go`` and
       ``rn_cursor == cand_index``
   * - atomic step
     - commits wait for the step
     - ``commit_start`` needs ``rn_phase == 0``, ``rn_read_go`` needs
       ``!c_active``, and ``c_first`` drops a read that met a commit start
   * - cursor moves
     - removal of the entry under the cursor, header or cancel
     - ``c_first``, ``c_type == COMMIT_POSTED_REMOVE``,
       ``rn_cursor == c_entry``
   * - pass start
     - span of 2^14 and at least two receives
     - ``span_high`` nonzero, ``posted_many``, ``!c_active`` and
       ``!c_settle``
   * - urgency
     - span of 3 x 2^13 during a pass
     - ``rn_hold`` stops posted walks and commits until a step has been
       written since the last commit start (``rn_yield``)

A renumbering write of the number word never coincides with the walk's read
of the same word, because both use the endpoint's one port of that RAM.

A pass needs spare port cycles, and an endpoint kept busy by long walks may
have few. Once the span reaches 24,576 during a pass, the urgency gives the
pass at least one step for every commit that changes a table (``rn_yield``
is cleared in the first step of such a commit). Only such a commit adds a
number, at most one, and a pass has at most 1,023 entries to rewrite, so the
span stays below 25,600, well inside the 2^15 that the signed compare
allows. The start of a pass is not forced. It needs one cycle in which no
commit runs and none is in its settle cycle, which every case that raises
the span has given. No case of
``make match-test`` needs the urgency either, and a planted fault that never
sets ``rn_urgent`` is not caught.

``tests/cases/match_review_cancel_cursor.txt`` cancels receives as the
cursor reaches them and reuses their entries at once.

Rate
----

At line rate one header arrives every 16 core cycles. With every header and
every post aimed at one endpoint, its port has 16 cycles for a header and a
post, so the testbench limit is 8 cycles a result. A walk advances one entry a
cycle.

The old unit took 19 cycles for a header and a post that take each other's
entries (case ``stored``) and 19 to 22 cycles for a pair in front of 511
posted receives (``pairs_full``). The cycles went to waiting, not to the
walks:

* A search did not read a bin that the running commit changed until the
  commit had ended (3 cycles), and the commit reserved every RAM of a step
  whether the step wrote it or not.
* A bin word took two cycles from its read to the start of a walk, and every
  change of class took two more cycles plus one read past the end of the list.
* Every header read all four class heads, even with no posted entry.
* A post waited one more cycle after its candidate to hash its exact bin.

We fixed each of these: bin words of the running commit are forwarded, the
step masks follow the commit's flags, a walk starts from the slot register in
the cycle it is filled and moves to the next class in the cycle the end bit is
seen (the read issued in that cycle is dropped), reads that cannot hit are
skipped, entries behind a stop are dropped, and the exact bin of an unexpected
candidate is hashed in the compare stage. No table, unit or rate was reduced.

.. list-table:: Cycles a result in ``tests/cases/match_rate.txt``
   (limit 8, for headers_full 16)
   :header-rows: 1

   * - Case
     - Endpoint
     - Before
     - After
   * - pairs
     - 0 and 1
     - 7.76
     - 5.26
   * - stored
     - 0 and 1
     - 9.50
     - 4.50
   * - pairs_full
     - 0
     - 9.51
     - 7.50
   * - pairs_full
     - 1
     - 11.00
     - 7.50
   * - headers_full
     - 0
     - 11.92
     - 9.00
   * - headers_full
     - 1
     - 13.98
     - 11.01

Both columns were made by ``tb/match_unit/run_cases.sh`` (the script behind
``make match-test``) on ``tests/cases/match_rate.txt``. In ``pairs_full`` a
header walks the new receive and on average four older receives of another
communicator in its any-source bin (endpoint 1), or about three entries of
its exact bin (endpoint 0). With 15 cycles a pair there is one cycle of margin,
and a bin with more collisions than the average takes its own cycles, so a
workload with longer bins can exceed 8 cycles a result.

Logic cost
----------

The statement of work estimates 3,900 LUTs a match unit. We count LUT
equivalents as nextpnr fills the device: a LUT4 is one, a carry cell
(CCU2C) two and a distributed RAM cell (TRELLIS_DPR16X4) six. Before this
work the unit took 8,078, and the eight units did not fit the device beside
the rest of the engine. Most of it went to the endpoints' RAM port
multiplexers and commit data, the bin hashes and the distributed RAMs.

We made the logic cheaper without changing any table, queue depth, result or
rate:

* A commit address or write data that no step uses is left open (``'x``), and
  the write data of a port is not gated when nothing writes. Synthesis then
  merges the cases of the commit tree. The bin clearing after reset forces
  only the valid bit.
* The result FIFO of each endpoint (two entries of 98 bits) is held in
  flip-flops. In distributed RAM it took 25 cells (150 LUT equivalents),
  where the flip-flops need a 98-bit read multiplexer.
* The bin hashes are formed from one hash of each key field (see Memory map).
* An idle entry RAM port reads at the last walk address, which starts inside
  the endpoint's own half after reset and after a split change, so the port
  needs no constant address.
* One register holds the next entry of a stalled walk for all three loop
  RAMs.
* The commit registers that only some commit types use (links, forwarded bin
  words) are loaded by ``cand_valid`` and ``is_post`` instead of by the
  decoded commit type.

A second round took the unit from 6,857 to 5,854 LUT equivalents, again with
every table, queue depth, result and rate unchanged (the rates of
``tests/cases/match_rate.txt`` are the same to the cycle):

* The commit no longer rechecks what the search read. Commit and search
  overlap gives the reason it was redundant.
* Each table has its own compare and candidate registers. Only the two
  unexpected loop words still depend on the list being walked, where before
  all 126 bits of the compare stage chose between the tables. The price is a
  second key compare.
* The words of an inserted entry are put together from the commit registers.
  For an insertion ``c_link_a`` and ``c_link_c`` hold the entries that the new
  entry follows (the bin tail and the newest entry of a post, the exact and
  communicator tails of a header). The second step rewrites their next
  pointers, and the new entry's previous pointers hold them, or the entry
  itself where the list was empty. The insertion words and the link rewrites of a RAM
  then share their sources, and the 126-bit ``c_words`` register with its
  table multiplexer is gone. The tail flags of a removal come from the end
  bits, and the free-list link of a freed entry is the old head even when the
  list was empty, because it is read only while the list holds another entry.
* Every unexpected entry keeps the exact bin of its key (word 0 bits 6 to 0,
  word 6 bit 17). All entries of one exact bin hold the same number, so a
  rewrite of a next pointer in that bin writes the low bits of word 0 back
  unchanged, and a wildcard post takes its candidate's bin from the entry
  instead of hashing the key again.
* The loop RAM of a walk reads at the walk address whenever the walk has an
  entry to read, and the read counts only when it is issued (see Timing), so
  the port multiplexers no longer wait for the commit and renumbering tests.

.. list-table:: One match unit out of context, ``make ooc OOC_TOP=match_unit``
   :header-rows: 1

   * - RTL
     - LUT4
     - CCU2C
     - DPR16X4
     - Flip-flops
     - DP16KD
     - LUT equivalents
     - Fmax grade 8
     - Fmax grade 7
   * - before
     - 6,788
     - 243
     - 134
     - 3,020
     - 18
     - 8,078
     - 117.5 MHz
     - 96.4 MHz
   * - open commit data, result FIFO in flip-flops, shared hashes
     - 6,511
     - 243
     - 84
     - 3,410
     - 18
     - 7,501
     - 110.9 MHz
     - 89.3 MHz
   * - aligned key bits, idle port on the walk address
     - 6,362
     - 243
     - 84
     - 3,410
     - 18
     - 7,352
     - 112.4 MHz
     - 94.2 MHz
   * - one held pointer, one mix for the candidate's bin
     - 6,207
     - 243
     - 84
     - 3,430
     - 18
     - 7,197
     - 113.9 MHz
     - 100.9 MHz
   * - after: commit registers loaded by ``cand_valid`` and ``is_post``, and the
       timing changes below
     - 6,075
     - 243
     - 84
     - 3,420
     - 18
     - 7,065
     - 120.8 MHz
     - 103.8 MHz
   * - list counts with one adder each, a register for the last number,
       compares as bit tests
     - 6,005
     - 174
     - 84
     - 3,452
     - 18
     - 6,857
     - 117.2 MHz
     - 105.0 MHz
   * - no commit recheck
     - 5,584
     - 174
     - 84
     - 3,280
     - 18
     - 6,436
     - 97.0 MHz
     - 88.9 MHz
   * - compare and candidate registers for each table
     - 5,464
     - 174
     - 84
     - 3,522
     - 18
     - 6,316
     - 113.3 MHz
     - 97.4 MHz
   * - insertion words from the link registers, tail flags from the end bits
     - 5,079
     - 174
     - 84
     - 3,482
     - 18
     - 5,931
     - 111.8 MHz
     - 99.1 MHz
   * - exact bin kept in the unexpected entry
     - 4,985
     - 174
     - 84
     - 3,512
     - 18
     - 5,837
     - 113.2 MHz
     - 88.8 MHz
   * - walk port held while the walk has an entry to read, commit start and
       search load formed last
     - 5,002
     - 174
     - 84
     - 3,512
     - 18
     - 5,854
     - 124.3 MHz
     - 101.4 MHz

Every row is ``make ooc OOC_TOP=match_unit`` on the RTL of that step, with
``FLOW_BUILD`` naming a build folder of its own. The cell counts are the
``stat`` of the synthesis log (``synth_stat.txt``), the frequencies the
nextpnr reports of the two grades. Each frequency is one placement, and the
placement alone moves it by several MHz (see Timing), so the middle rows show
no loss that the timing changes had to win back. The low grade 7 figures of
the second round's middle rows belong to the commit decision, which the last
row rebuilt.

The unit now takes 5,854 LUT equivalents, 2,224 fewer than before any logic
work and 1,003 fewer than after the first round, so the eight units take
8,024 fewer. It is still above the 3,900 of the statement of work and above
our target of 5,500. What is left is spread out. At that point the two endpoint queues held
42 distributed RAM cells each (504 LUT equivalents a unit), because every
endpoint must hold 32 operations of 84 bits. In block RAM a queue of its own
needs three blocks at 36 bits a port, 48 for the eight units, where 29 were
free. The queues have since moved into one memory for all sixteen endpoints,
the queue store (three block RAMs, see the core units note), and each
endpoint keeps a one-entry input register. The rest
goes to the commit
write data and the port multiplexers of the 18 RAMs, the result FIFO and its
multiplexers, the hashes, the two key compares and the walk control.

Timing
------

The unit must run at the 125 MHz core clock in the full design. Out of
context we aim for 167 MHz, a third more, on both grades. The run is
``make ooc OOC_TOP=match_unit`` (yosys ``synth_ecp5 -nowidelut``, then
nextpnr ``--out-of-context --freq 167 --placer static`` on grades 8 and 7).

.. list-table:: Out-of-context results, one match unit
   :header-rows: 1

   * - RTL
     - LUT4
     - Carry cells
     - Distributed RAM
     - Flip-flops
     - Block RAMs
     - Fmax grade 8
     - Fmax grade 7
   * - before
     - 6,323
     - 238
     - 134
     - 2,566
     - 18
     - 75.6 MHz
     - 69.1 MHz
   * - after
     - 6,788
     - 243
     - 134
     - 3,020
     - 18
     - 117.5 MHz
     - 96.4 MHz
   * - logic cost work
     - 6,075
     - 243
     - 84
     - 3,420
     - 18
     - 120.8 MHz
     - 103.8 MHz
   * - second logic cost round
     - 5,002
     - 174
     - 84
     - 3,512
     - 18
     - 124.3 MHz
     - 101.4 MHz
   * - commit pipeline (2421b33)
     - 4,816
     - 156
     - 0
     - 3,650
     - 18
     - 117.0 MHz
     - 103.7 MHz
   * - walk end and commit decision mapping (14937e8)
     - 4,789
     - 156
     - 0
     - 3,658
     - 18
     - 125.4 MHz
     - 111.1 MHz

The after and logic cost rows are from ``make ooc OOC_TOP=match_unit``. The
last two rows give the median of five placements of one netlist (see Walk
end and commit decision mapping). The
before row is the earlier RTL with the RAM fix below, run with the same yosys
script and the same nextpnr options on the match unit's files alone. Neither grade reaches
167 MHz, and grade 7 does not reach the 125 MHz core clock yet.

Most critical paths of the unit are two thirds routing, and the placement
moves Fmax by several MHz from run to run of the same netlist. We therefore
also placed the netlists of the after row and of the logic cost row with
nextpnr seeds 1 to 4 (the ``make ooc`` options plus ``--seed``). The
``make ooc`` column is the run without ``--seed``, which is the row above.

.. list-table:: Fmax over five placements, MHz
   :header-rows: 1

   * - RTL
     - Grade
     - make ooc
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - after
     - 8
     - 117.5
     - 101.5
     - 110.1
     - 112.5
     - 111.0
   * - logic cost work
     - 8
     - 120.8
     - 114.4
     - 107.2
     - 114.7
     - 117.5
   * - after
     - 7
     - 96.4
     - 95.5
     - 96.7
     - 94.8
     - 95.0
   * - logic cost work
     - 7
     - 103.8
     - 101.0
     - 98.7
     - 106.6
     - 100.7

The ``make ooc`` placement was the best of five for the after RTL. The logic
cost RTL is faster on four placements of five on grade 8 and on all five on
grade 7, and its median rises from 111.0 to 114.7 MHz on grade 8 and from
95.5 to 101.0 MHz on grade 7.

Before any timing work the RAMs had to map at all. Without ``no_rw_check``
yosys models a read on one port during a write on the other port to the same
address and maps all 18 memories to flip-flops. The two endpoints never share
an address, so ``match_ram`` now carries the attribute, and all 18 map to
DP16KD.

We removed these paths, each of them the critical path of one run:

* The renumbering urgency (a 16-bit span subtraction) fed the commit
  decision. It is now a register.
* The recheck compared every held entry and bin with the commit's lists in
  front of the commit. The comparisons were then made as each word was read,
  and the recheck has since been removed (see Commit and search overlap).
* The room and free-list tests of the allocation (11-bit compares) fed the
  commit decision. They are registers now, one cycle late, which is safe
  because a commit that changes them keeps the next commit off for a cycle.
* The queue head came from distributed RAM into the search setup and the bin
  hash. The oldest entry now waits in a register with its bins hashed.
* The end of a list was a 10-bit compare of the RAM output. It is an end bit.
* The forwarding compare fed the bin RAM address. A bin read is now decided
  one cycle before it is issued, except the posted heads of the first cycle,
  whose port is busy whenever the commit writes them.
* The commit start loaded some two hundred commit registers. Those that are
  read only while a commit runs now follow the search until the commit starts
  and hold while it runs, so their enable is a register.

With the logic cost work the paths below became critical in turn, and we
removed them as well:

* The end bit of a loop RAM reached ``walk_slot`` and ``walk_started``
  through four LUTs, and ``walk_issued`` through ``walk_issue``. The read
  issued behind the end of a list is now dropped when it returns
  (``walk_drop``), and ``loop_end`` and the register terms of a slot change
  are kept as nets (``keep`` attribute), so the end bit passes at most three
  LUTs to any register.
* The empty tests of the posted and unexpected counts (11-bit compares) fed
  the bin settling of a search. ``posted_none`` and ``unexp_none`` are
  registers now, set and cleared by the commit start.
* The search restart waited for ``commit_start`` and ``search_load`` in turn.
  It is now the search load itself (``walk_reset`` with the reset).
* The span subtraction of renumbering fed the start of a pass. The span is a
  register now, one cycle late and zero during a pass and in the cycle after
  it, so a pass that has just lowered the floor does not start another. The
  urgency is a register of the span and ``rn_active``.
* The free-list prefetch and the renumbering read put their addresses on the
  port only when the walk and the commit left it free, which made the address
  wait for ``walk_issue`` and ``commit_start``. They now drive the port
  whenever they are pending, under the walk and the commit.

The critical paths of the logic cost run:

* Grade 8 (120.8 MHz, 8.28 ns): ``walk_slot`` through ``walk_issue`` to
  the address of the unexpected loop RAM (block RAM 7, port B). 1.83 ns of
  logic and 6.45 ns of routing.
* Grade 7 (103.8 MHz, 9.64 ns): ``c_use_step1`` through ``walk_allow``
  and ``walk_issue`` to the address of block RAM 8. 2.14 ns of logic and
  7.49 ns of routing.

In the second logic cost round the commit decision became critical on both
grades. Yosys maps the logic with abc9, which takes every register output as
arriving at the start of the cycle, and it built the test for an empty walk
pipeline (``walk_read``, ``walk_drop``, ``r0_valid``, ``r1_valid``) into the
front of a seven-LUT chain to ``commit_start``, which then went on to the
renumbering registers and to the resets of a new search. We changed three
things:

* The pipeline test (``pipeline_empty``) is left out of ``search_finished``.
  The commit start and the search load are each the AND of a term made from
  registers (``commit_ready``, ``load_allowed``) and that test. Without a
  search the pipeline is empty, so the load needs nothing else.
* ``walk_reset``, the reset of the search registers, is written from the
  same two terms instead of from ``search_load``.
* The loop RAM reads at the walk address whenever the walk has an entry to
  read (``walk_want``), and the read counts only when ``walk_allow`` lets it
  issue, so the commit and renumbering tests no longer reach the RAM address.
  A read that is not issued is dropped like an idle read. It never displaces
  a commit step on that RAM, whose address comes first.

We first kept ``commit_ready``, ``pipeline_empty``, ``load_allowed`` and
``walk_reset`` as nets (``keep`` attribute). That made both grades slower
(106.6 and 93.0 MHz), because abc9 takes a kept net as an input that arrives
at the start of the cycle and puts it deep into the logic behind it, so the
final RTL keeps none of them.

The critical paths of the second round's run:

* Grade 8 (124.3 MHz, 8.04 ns): ``search_valid`` through ``walk_want`` to the
  address of block RAM 0 (posted word 0). 1.86 ns of logic and 6.19 ns of
  routing.
* Grade 7 (101.4 MHz, 9.86 ns): the compare ``posted_count > 11'd1`` of the
  renumbering start, a carry chain, through the start condition to the
  enable of ``rn_cursor``. 2.54 ns of logic and 7.32 ns of routing. A
  register for that compare, set at the commit start like ``posted_none``,
  would take the carry chain out of the path.

We placed the netlists of the first round's last row and of the second round
with seeds 1 to 4 as well:

.. list-table:: Fmax over five placements, second round, MHz
   :header-rows: 1

   * - RTL
     - Grade
     - make ooc
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - list counts (6,857 LUT equivalents)
     - 8
     - 117.2
     - 116.9
     - 118.5
     - 115.6
     - 118.3
   * - second round (5,854)
     - 8
     - 124.3
     - 119.7
     - 114.9
     - 118.0
     - 115.5
   * - list counts (6,857 LUT equivalents)
     - 7
     - 105.0
     - 101.9
     - 99.6
     - 97.1
     - 99.2
   * - second round (5,854)
     - 7
     - 101.4
     - 104.0
     - 101.1
     - 102.1
     - 105.2

The median rises from 117.2 to 118.0 MHz on grade 8 and from 99.6 to
102.1 MHz on grade 7. The ``make ooc`` figure of grade 7 is lower than before
(101.4 against 105.0 MHz) only because the earlier ``make ooc`` placement was
the best of its five.

The commit start was the advance signal of the endpoint. It decided the
commit, loaded the next search and updated the list registers in one cycle.
In the routed whole design on grade 8 (commit 08c8383) the worst path of the
unit ran from ``walk_slot`` through ``search_finished``, ``commit_start``,
``rn_active`` and ``p_room`` to the enable of ``number_floor`` (14 LUTs,
12.4 to 14.2 ns), and out of context four placements of six ended in the
enable of ``rn_cursor``.

Commit pipeline timing
~~~~~~~~~~~~~~~~~~~~~~

The list registers now follow a commit in its first step (see Commit
pipeline), the renumbering read and the start of a pass no longer wait for
``commit_start``, and the post count compare of the pass start is a register
(``posted_many``). The commit start still loads the next search, because a
search that started a cycle later would cost a cycle an operation, and a
header and a post would take 17 cycles against the 16 of the rate.

We placed each netlist three times side by side (the ``make ooc`` options
with ``--threads 1``, without a seed and with seeds 1 and 2). Commit 4eb29d5
is the RTL before the change.

.. list-table:: Fmax over three placements, commit pipeline, MHz
   :header-rows: 1

   * - RTL
     - Grade
     - No seed
     - Seed 1
     - Seed 2
     - Median
     - Best
   * - 4eb29d5
     - 8
     - 117.3
     - 121.2
     - 117.7
     - 117.7
     - 121.2
   * - 963a926
     - 8
     - 113.5
     - 117.0
     - 121.6
     - 117.0
     - 121.6
   * - 4eb29d5
     - 7
     - 98.6
     - 95.6
     - 105.1
     - 98.6
     - 105.1
   * - 963a926
     - 7
     - 107.7
     - 96.6
     - 107.5
     - 107.5
     - 107.7

The unit takes 4,816 LUT4, 156 carry cells and 3,650 flip-flops (5,128 LUT
equivalents), against 4,843, 156 and 3,640 before. Grade 7 gains 9 MHz in
the median. Grade 8 does not move, because its worst paths had another path
of nearly the same length behind them.

.. list-table:: Critical paths, each the worst of its placement
   :header-rows: 1

   * - RTL
     - Grade 8
     - Grade 7
   * - 4eb29d5
     - ``walk_slot`` or ``rn_urgent`` to the enable of ``rn_cursor``, 7 to
       9 LUTs, on all three
     - block RAM end bit to ``walk_slot``, 4 LUTs, 10.1 and 10.5 ns, and
       ``cand_valid`` to the enable of ``rn_cursor``, 8 LUTs, 9.5 ns
   * - 963a926
     - block RAM end bit to ``walk_slot`` or ``walk_started``, 4 LUTs,
       8.8 and 8.2 ns, and ``walk_slot`` through ``commit_start`` and
       ``walk_reset`` to ``walk_started``, 9 LUTs, 8.5 ns
     - ``walk_slot`` or ``cand_valid`` through ``commit_start`` and
       ``walk_reset`` to the search registers, 9 LUTs, 9.3 ns, and block RAM
       end bit to ``walk_started``, 4 LUTs, 10.4 ns

No critical path ends in a renumbering, allocation or free-list register any
more. Two kinds of path are left, and each alone holds the unit near
120 MHz on grade 8:

* The end bit of a loop RAM reaches the walk slot through four LUTs after
  the block RAM's clock to output of 4.10 ns (4.85 ns on grade 7).
* The commit decision loads the next search. Synthesis (abc9) builds the
  decision from some thirty register terms, and the search load and reset
  behind it, as a chain of up to nine LUTs, because paths from the block RAM
  outputs set its delay target and the register paths appear to have slack.

Two more attempts on the second kind of path did not help, and neither is
committed (each on 963a926 with only the change named):

* A delay target for abc9 (``-D 2500`` and ``-D 1500`` in place of the
  ``synth_ecp5`` mapping step). abc reports that it cannot meet the target
  and maps as without one. The 1.5 ns run, which also allowed wider LUTs,
  reached 107.8 MHz on grade 8 and 107.0 MHz on grade 7 (one placement
  each).
* One register for the six terms of ``commit_ready`` that do not come from
  the search (``!c_active``, ``!c_settle``, ``!init_busy``,
  ``result_room``, ``rn_phase == 0``, ``!rn_hold``), loaded with their
  values after the edge and checked against them by a simulation assertion.
  All 19 match cases passed with the rates unchanged, but the three
  placements reached 114.6, 115.4 and 114.1 MHz on grade 8 and 98.9, 106.3
  and 96.8 MHz on grade 7. abc built the remaining terms into a chain of the
  same length, now through the allocation tests and the search load into
  the bin read requests.

The mapping itself was tried last. With the classic abc (``abc -lut 4
-dress`` in place of the ``abc9`` step of ``synth_ecp5``, which otherwise
runs as in ``make ooc``), the unit takes 4,532 LUT4 and reaches 119.7, 120.5
and 125.1 MHz on grade 8 (median 120.5) and 100.9, 106.1 and 105.3 MHz on
grade 7 (median 105.3), on the RTL of 963a926. The commit decision is in no
critical path of these six placements. They all end in the walk: the end
bit of a loop RAM into ``walk_slot`` or ``walk_started`` (three LUTs), the
read issue into the loop RAM address, and once the key compare into the
candidate registers. The mapping is a setting of the whole flow and is left
as it is here.

A further attempt, on the first kind of path, folded the walk step into an
arming bit of each loop RAM, so that the end bit needs two LUTs to
``walk_slot``. It reached 109.7, 118.0 and 117.0 MHz on grade 8 and 104.1,
101.4 and 99.2 MHz on grade 7. The end bit still passed three LUTs to the
reset of ``walk_started``, so it is not committed either.

What was run on commit 963a926: the 19 cases of ``make match-test`` (all
pass, and the rates of the Rate table are unchanged to the cycle), the 25
planted faults of ``make match-test-bad`` (all caught), ``make top-test`` (25
cases pass, the 7 listed misses miss, and the planted expectation is
caught), the two long cases of ``make match-test-long`` (both pass),
``make lint`` (clean), ``make model`` and ``make model-plants`` (see the
Protocol models note), and the placements above. A header queued directly behind a receive posted into an empty
endpoint takes its result 5 cycles after the receive's, as before. Six
planted faults of ``tb/match_unit/faults.txt`` are listed without being
planted, three of them new. Two are equivalent now that the lists follow the
commit in its first step, and the settle wait is equivalent while no search
that allocates an entry can finish within two cycles of its load.

Even with both removed, 167 MHz cannot be reached with a walk that advances
one entry a cycle through a RAM without output register. A bare loop (one DP16KD whose
output selects its own address through one LUT, nothing else on the device)
reaches 165.1 MHz on grade 8 and 143.9 MHz on grade 7 (block RAM clock to
output 4.10 ns and 4.85 ns). With the output register the same loop reaches
473 MHz and 392 MHz. The way to 167 MHz is the next-but-one pointer: every
table RAM with its output register and a two-cycle loop. The posted
next-but-one pointers need one more block RAM a unit, 19 a unit and
152 for eight. The unexpected lists need 20 more bits an entry where 11 are
spare, and unlinking an entry then also rewrites its predecessor's
predecessor, which costs a commit step. The alternative for the unexpected
lists is a walk of one entry every two cycles, which the latency limit allows
because it counts posted walks only. None of this is built yet. The bare-loop
figures came from a one-RAM design run through yosys and nextpnr with the OOC
options and ``--timing-allow-fail``.

The runs of 963a926 show what the next-but-one pointer would have to carry.
Behind an output register the end bit would leave at a flip-flop's clock to
output instead of 4.10 ns, which removes the first kind of path. The walk
control would then see each end bit a cycle later, so the slot change has to
come from the end bit of the entry before (the next-but-one pointer's own end
bit) to keep one entry a cycle. The commit decision into the search load
stays and must be cut as well. We expect abc to map it shallower once no
block RAM path sets its delay target, but that was not tried. At 19 block
RAMs a unit the whole design would take 193 of the 208 block RAMs (185 in
the pack of commit 3bbe554).

What was run on the RTL of the second round, with the scripts behind the
make targets: the 15 cases of ``make match-test`` (all pass, with the rates of
the Rate table unchanged to the cycle), the two long cases of
``make match-test-long`` (both pass), the ten planted faults of
``make match-test-bad`` (all caught), ``make lint`` (clean),
``make top-test`` (25 cases pass, the 7 listed misses miss, and the planted
expectation is caught), and ``make ooc`` with the seed runs above. What was
not run: ``make synth-units`` and the whole-design place and route.

Moving one assignment in ``match_endpoint.sv``, with the logic unchanged,
moved the unit from 5,854 to 5,909 LUT equivalents in synthesis, so a step
smaller than a few tens of LUTs cannot be seen in these figures.

Walk end and commit decision mapping
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Yosys has no timing model for DP16KD, so abc9 takes the block RAM outputs as
arriving at the start of the cycle, like any register output. A path from a
RAM output of three or four LUTs therefore looks short to abc9, which shares
its LUTs with other logic to save area. The same holds for kept nets, which
is why keeping a few nets of a large cone did not help before. Placements of
commit 2421b33 ended in the same two kinds of path as those of 963a926:

* The end bit of a loop RAM into ``walk_slot`` or ``walk_started``, four
  LUTs after the RAM's clock to output (8.2 to 8.8 ns on grade 8, 10.4 ns on
  grade 7).
* ``walk_slot`` or ``cand_valid`` through the commit decision,
  ``search_load`` and ``walk_reset`` to ``walk_started`` or ``head_ask``,
  nine LUTs (8.5 ns on grade 8, 9.3 ns on grade 7).

We changed the mapping of these paths and left the cycle behaviour alone:

* The commit decision is a tree of kept nets (``decide_``), each with at most
  four inputs taken from registers or other kept nets, so abc9 has to map
  each one to a single LUT. ``commit_start`` is three LUTs deep and
  ``search_load`` four. ``result_room`` is the upper bit of the result
  count, which never passes 2.
* The end bit of a loop RAM passes exactly two LUTs to the enable of
  ``walk_slot`` and to ``walk_started`` and ``walk_issued``. These six LUTs
  are instantiated (``match_lut``, a ``LUT4`` in synthesis and a table lookup
  in simulation). ``walk_issued`` is now a register in place of ``walk_read``
  and ``walk_drop``, and the end flag of each loop RAM is formed from it and
  the kind flags, so no one-hot table register is needed.
* The next pointer reaches the loop RAM address through one LUT (its select
  ``loop_direct`` and the other address ``loop_other`` are kept nets), and
  ``walk_address`` through two instantiated LUTs a bit.
* The key compare is split. As an entry enters the compare stage, each
  two-bit piece of the key and of the handle is compared with the search's
  (``key_pairs``, ``handle_pairs``), and the fit is formed from these flags
  in the stage itself.

A simulation assertion checks the one new assumption, that a counted read
always finds the walk stepping (``walk_step``), so the end bit needs no
``walk_step`` term. With the walk allowed to read past its last class, it
stopped the first case that ran.

The endpoint takes a cycle for every step as before. The statistics that
``make match-test`` prints (commit counts, settle cycles, outcomes, list
lengths, longest latency and cycles in all) are the same to the cycle as on
2421b33, so the Rate table and the pipeline Murphi model still apply, and the
model was not changed.

.. list-table:: Fmax over five placements, walk end and commit decision mapping, MHz
   :header-rows: 1

   * - RTL
     - Grade
     - No seed
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
     - Median
   * - 2421b33
     - 8
     - 113.5
     - 117.0
     - 121.6
     - 120.7
     - 114.4
     - 117.0
   * - 14937e8
     - 8
     - 131.8
     - 120.7
     - 132.6
     - 125.4
     - 121.6
     - 125.4
   * - 2421b33
     - 7
     - 107.7
     - 96.6
     - 107.5
     - 96.7
     - 103.7
     - 103.7
   * - 14937e8
     - 7
     - 114.1
     - 109.7
     - 109.1
     - 111.1
     - 114.2
     - 111.1

The placements use the ``make ooc`` options with ``--threads 1`` and
``--seed``, side by side, as in the table before. Over the first three
placements alone the medians are 117.0 and 131.8 MHz on grade 8 and 107.5
and 109.7 MHz on grade 7. The unit takes 4,789 LUT4, 156 carry cells
and 3,658 flip-flops (5,101 LUT equivalents), against 4,816, 156 and 3,650
on 2421b33, and still 18 DP16KD.

The critical paths of 14937e8 are spread over seven kinds. The end bit now
passes its two LUTs, and the decision tree its five to ``walk_reset``:

.. list-table:: Critical paths of 14937e8, each the worst of its placement
   :header-rows: 1

   * - Placement
     - Path
     - Delay
   * - grade 8, seed 1
     - ``is_post`` through ``outcome_next`` to the result FIFO registers,
       6 LUTs
     - 8.28 ns
   * - grade 8, seed 2
     - key pair flags through the fit and ``cand_update`` to the enable of
       the candidate registers, 7 LUTs
     - 7.54 ns
   * - grade 8, no seed
     - posted bin head RAM (block RAM 14) into ``slot_head``, 3 LUTs
     - 7.59 ns
   * - grade 7, seed 1
     - ``search_valid`` through ``walk_step``, ``walk_issue`` and
       ``loop_direct`` to ``walk_address``, 7 LUTs
     - 9.12 ns
   * - grade 8 and grade 7, seed 3
     - loop RAM end bit (block RAM 8 or 0) through ``u_end_comm`` or
       ``u_end_posted`` and ``u_slot_change`` to ``walk_slot``, 2 LUTs
     - 7.97 and 9.00 ns
   * - grade 8 and grade 7, seed 4
     - ``init_busy`` through the ``decide_`` tree, ``commit_start``,
       ``search_load`` and ``walk_reset`` to ``head_ask``, 7 LUTs
     - 8.22 and 8.76 ns
   * - grade 7, seed 2
     - ``search_class`` through the bin tail forwarding to ``pword_ready``,
       7 LUTs
     - 9.16 ns
   * - grade 7, no seed
     - ``c_step`` through ``loop_other`` to the address of block RAM 0,
       7 LUTs
     - 8.76 ns

Attempts on the way, each placed three times like the table above (figures
without a seed, with seed 1 and with seed 2):

* Registered commit terms, set a cycle ahead from the next values of the
  registers they test, with the key fields compared one stage early (an
  uncommitted change on top of 2421b33). Grade 8 117.3, 110.1 and 118.0 MHz,
  grade 7 105.6, 104.3 and 99.6 MHz. abc9 built the next values into a chain
  of ten LUTs into the new register, and the end bit still passed three LUTs.
  Dropped.
* The decision tree alone. Grade 8 115.5, 121.1 and 120.6 MHz, grade 7
  101.6, 107.6 and 102.3 MHz. The commit decision left the critical paths,
  and the key compare into ``cand_update`` (seven LUTs) and the end bit
  (three LUTs) took its place.
* The tree with the split key compare and kept end flags. Grade 8 123.1,
  122.1 and 121.9 MHz, grade 7 108.9, 103.3 and 106.5 MHz. The end bit still
  passed three LUTs, because abc9 shared the OR of the end flags with
  ``walk_drop``, and the next pointer passed two LUTs to the RAM address,
  shared with ``walk_issue_address``.
* The committed RTL, with the LUTs of the end bit and of ``walk_address``
  instantiated and the RAM address select kept.

The target of 167 MHz is still missed on both grades, and grade 7 is still
below the 125 MHz core clock. What limits the unit now:

* Register paths of six or seven LUTs that abc9 builds where it sees slack
  (the result data, the candidate update, the bin read flags, the commit
  step into the loop RAM address, the walk issue into ``walk_address``).
  Each could be cut in the same way, but together they hold the unit near
  125 MHz on grade 8.
* The search reset. ``walk_reset`` is five LUTs deep (abc9 builds it from
  ``search_load``), and the bin read requests behind it add two more.
* The walk loop itself. The RAM clock to output (4.26 ns on grade 8 and
  5.05 ns on grade 7 in these reports) and about 1.4 to 2 ns of routing to
  the first LUT leave little of 6 ns. Two LUTs after that already take
  7.97 ns on grade 8 (seed 3). The next-but-one pointer described above
  remains the way to 167 MHz.

What was run on 14937e8:

* ``make match-test``. 24 cases pass and the 2 listed misses miss, with the
  statistics of every case the same as on 2421b33.
* ``make match-test-bad``. All 35 planted faults are caught.
* The two long match cases, through the match runner with the time limit of
  ``make match-test-long``. Both pass.
* ``make lint``, which is clean.
* ``make top-test``. 40 cases pass, and the planted expectations, latency bar
  and bin salt are caught. Four cases (``top_cancel_rts_race``,
  ``top_r7_core_reset``, ``top_registers_counters``,
  ``top_threshold_error``) fail with exactly the errors they give on 2421b33,
  so they are now listed as misses beside ``top_latency_one_bin``. Their cause
  is not yet found.
* ``make synth`` and ``make pack`` of the whole design. Both pass, and the
  pack uses 67,969 of the 83,640 logic cells and 195 of the 208 block RAMs
  (the pack of 2421b33 was not run for comparison).
* ``make ooc OOC_TOP=match_unit``, which gives 131.8 MHz on grade 8 and
  114.1 MHz on grade 7 (the no-seed column above) and fails as it must.
* The other placements above, by hand.

What was not run: ``make model`` (the model is unchanged), the whole-design
place and route, ``make check`` as a whole, and the four-state and netlist
runs, which would be the first to run the hand-placed LUTs as device cells.
