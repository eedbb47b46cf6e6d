Interfaces
==========

This note fixes everything that is seen at the engine's pins and registers, and
the streams between its units. The RTL, the reference model, the Murphi models
and the testbench peers are all written from it. Sizes that are derived
elsewhere (buffer depths, rates) are stated here only as the values the design
uses.

Conventions
-----------

* A word is 32 bits. Bit 31 is the most significant bit.
* Byte 0 of a payload is in bits 31:24 of its first word (big-endian). A payload
  of ``n`` bytes takes ``ceil(n/4)`` words and unused bytes of its last word are
  zero.
* Field positions are written ``[msb:lsb]``. Reserved fields are sent as zero
  and ignored on receipt, except in the framing word where a non-zero reserved
  field makes the word invalid.
* The match key is communicator (16 bits), source (16 bits) and tag (32 bits).
  Host addresses are 48 bits. A receive handle is a 15-bit index into the
  in-flight table.

Top-level ports
---------------

Pin numbers, pairs and banks are in the Pin and bank plan. LVDS ports are
named once and placed on the true pin of their pair.
Each link's receiver sits in the 48-pin bank of its own transmitter.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Bank
     - Standard
     - Function
   * - ``ref_clk``
     - in
     - 0 (PCLKT0_0)
     - LVCMOS33
     - 100 MHz reference, PLL input only
   * - ``rst_n``
     - in
     - 4
     - LVCMOS33
     - board reset, active low, asynchronous
   * - ``status[3:0]``
     - out
     - 4
     - LVCMOS33
     - network link up, host link up, core ready, error seen
   * - ``net_rx_clk``, ``net_rx_data[7:0]``
     - in
     - 6
     - LVDS, 100 ohm termination
     - network link, network chip to engine
   * - ``net_tx_clk``, ``net_tx_data[7:0]``
     - out
     - 6
     - LVDS
     - network link, engine to network chip
   * - ``host_rx_clk``, ``host_rx_data[7:0]``
     - in
     - 3
     - LVDS, 100 ohm termination
     - host link, host bridge to engine
   * - ``host_tx_clk``, ``host_tx_data[7:0]``
     - out
     - 3
     - LVDS
     - host link, engine to host bridge
   * - ``sram_clk``
     - out
     - 0
     - LVCMOS33
     - SRAM clock, the core clock shifted by half a period
   * - ``sram_addr[18:0]``, ``sram_we_n``, ``sram_ce_n``, ``sram_oe_n``,
       ``sram_adv_ld``, ``sram_cke_n``, ``sram_zz``
     - out
     - 0
     - LVCMOS33
     - pipelined no-bus-latency SRAM, 512K x 36
   * - ``sram_bw_n[3:0]``
     - out
     - 1
     - LVCMOS33
     - SRAM byte writes
   * - ``sram_dq[35:0]``
     - inout
     - 1
     - LVCMOS33
     - SRAM data, 9 bits a byte lane (``sram_bw_n[i]`` covers
       ``sram_dq[9i+8:9i]``)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_wp_n``, ``flash_hold_n``
     - out
     - 8
     - LVCMOS33
     - configuration flash, held idle (chip select high) after configuration
   * - ``flash_miso``
     - in
     - 8
     - LVCMOS33
     - configuration flash data out

Link physical layer
-------------------

Both links are the same design. Each direction has eight data lanes and a
forwarded clock lane at 500 Mb/s DDR (250 MHz clock). The transmitter sends the
clock edge aligned with the data (ODDRX2F pattern ``1010``). The receiver
centres each data lane in its eye with a DELAYF and gears it 1:4 with an
IDDRX2F, which gives one 32-bit word per 125 MHz cycle.

Lane ``L`` (0 to 7) carries bits ``[4L+3:4L]`` of each word, the most
significant of the four first on the wire.

Words on the line are idle words, training words or frame words.

.. list-table::
   :header-rows: 1

   * - Word
     - Value
     - Use
   * - ``IDLE``
     - ``0x0000_0000``
     - between frames
   * - ``TRAIN_A``
     - ``0xCCCC_CCCC``
     - bit alignment and eye search, every lane sends ``1100``
   * - ``TRAIN_MARK``
     - ``0xAAAA_AAAA``
     - lane deskew marker, every lane sends ``1010``
   * - ``TRAIN_INFO``
     - see below
     - training handshake, followed by its bitwise complement

Training
~~~~~~~~

While a link trains, its transmitter repeats a 16-word training block:
``TRAIN_A`` in words 0 to 11, ``TRAIN_MARK`` in word 12, ``TRAIN_INFO`` in word
13, the complement of ``TRAIN_INFO`` in word 14 and ``TRAIN_A`` in word 15.

.. list-table:: TRAIN_INFO
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:24]``
     - ``0x96``
   * - ``[23]``
     - locked: this side's receiver is aligned and deskewed
   * - ``[22]``
     - flush: this side asks for, or echoes, a flush
   * - ``[21:15]``
     - next expected sequence number of this side's receiver
   * - ``[14:0]``
     - reserved

The receiver centres every lane with its DELAYF, rotates each lane with
ALIGNWD until the lane shows ``1100``, then deskews the lanes on
``TRAIN_MARK`` (up to three words of skew) and checks ``TRAIN_INFO`` against
its complement. It reports locked after two consecutive good blocks. A side
leaves training when its own receiver is locked and the peer's ``TRAIN_INFO``
says locked. It then completes the current block, sends an idle run (below) and
starts normal transmission by replaying from the sequence number that the peer
reported.

The engine leaves only after three consecutive blocks in which its own
receiver and the peer's ``TRAIN_INFO`` both report locked, and, while it asks
for a flush, the peer echoes the flag. A peer must not leave before the engine,
because the engine's training words that follow would look like a new training
to the peer's receiver. A peer can meet this by leaving when it sees the
engine's idle run.

A link enters training after reset, on a retrain request from the register
block, when its receiver sees four consecutive ``TRAIN_A`` words (the peer is
training), when its receiver loses frame sync for 4,096 cycles while the peer's
frames are expected, and while the core is in reset. A retrain clears
alignment and framing only. Sequence numbers, the replay buffer, credit counts
and the early-header record are kept.

Flush
~~~~~

After a core reset the engine sets the flush flag in every ``TRAIN_INFO`` it
sends until the peer echoes it. A peer that sees the flag drops its open eager
slots, its outstanding get requests and responses, and its unacknowledged
frames, and echoes the flag. Both sides then restart sequence numbers at 0 in
both directions, clear the early-header record, and set every credit pool back
to full (the cumulative counts below restart at the pool sizes). Get tags
carry a reset generation bit that the core reset does not clear, so a late
response from before the reset is dropped.

Framing
~~~~~~~

There is no line code, so a frame is delimited by the length in its framing
word. Frames are separated by zero or more idle words.

.. list-table:: Framing word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - type (0 is never a valid type)
   * - ``[27:21]``
     - length of the whole frame in words, framing word and CRC words included
   * - ``[20:14]``
     - sequence number of a data frame, or in a control frame the number
       that the sender's next new data frame will take
   * - ``[13:7]``
     - acknowledgement: the next sequence number this side's receiver expects
   * - ``[6]``
     - NAK: this side's receiver dropped a frame and waits for a replay
       starting at the acknowledgement value
   * - ``[5:0]``
     - queue credit hint in a data frame from the engine to the host bridge
       (see Credits), otherwise reserved, zero

A data frame is the framing word, its header words, a header CRC word, its
payload words, padding and a frame CRC word. The header CRC covers the framing
word and the header words. The frame CRC covers the payload and padding words.
A frame without payload and padding ends at its header CRC. Frames sent by the
engine to the host carry no header CRC, and their frame CRC covers every word
from the framing word to the last payload word. Control frames have no header
CRC either and their frame CRC covers the framing word and the credit words.

Both CRCs are CRC-32 with polynomial ``0x04C11DB7``, initial value
``0xFFFFFFFF``, no reflection and a final XOR with ``0xFFFFFFFF``, over the
covered words taken most significant byte first (the CRC-32/BZIP2 definition).

Data frames from the network chip are padded with zero words before the frame
CRC to at least 16 words (64 bytes). Control frames (2 + n words) are not
padded, nor are any other frames. A frame is at most
72 words.

Acknowledgement, NAK and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Data frames are numbered modulo 128 and kept in the sender's replay buffer
until acknowledged. At most 32 frames are unacknowledged at once. Control
frames are not numbered and never replayed. Every framing word carries the
sender's current acknowledgement and NAK bit, so a lost control frame costs
nothing but time.

* The receiver accepts a data frame only when its sequence number is the next
  expected one and its CRCs check. A frame that fails either CRC, or has a
  different sequence number, is dropped. The receiver then sets NAK in
  everything it sends until it accepts the expected frame again.
* After a dropped frame the receiver ignores every word until it has seen an
  idle run: at least 80 consecutive idle words. No frame holds 80 words, and a
  framing word is never idle, so a run cannot come from inside or across
  frames. This recovers the frame boundary when a bit error has hit a length
  field.
* The sender sends an idle run of 80 words before every replay, and replays in
  order from the first unacknowledged frame (go-back-N).
* A sender starts a replay when it sees NAK with an acknowledgement value that
  it has not already replayed from within the last 1,024 cycles, and when it
  has unacknowledged frames and the acknowledgement has not moved for 2,048
  cycles. The second rule recovers a lost NAK.
* When a side has nothing to send it sends a control frame at least every 256
  cycles, and within 32 cycles after its acknowledgement, NAK or any credit
  count has changed.
* The receiver takes the credit words of a good control frame only when the
  frame's sequence field equals its next expected number, that is, when it has
  accepted every data frame sent before the control frame. Otherwise it drops
  the credit words as if the frame were lost, and takes only the
  acknowledgement and NAK. Credit words carry cumulative counts and levels and
  are sent again, so a report is delayed and never lost, and a report can never
  overtake a data frame that a replay still owes.

Early header
~~~~~~~~~~~~

On the network link the receiver passes a frame's header to the core as soon
as its header CRC checks, before the frame CRC, to keep the match latency
inside the specification's 1 us. The payload is usable only after the frame
CRC checks. The receiver keeps the sequence number of the one frame whose
header went out but whose payload has not checked (the early-header record).
When that frame arrives again in a replay, its header is not passed on a
second time. Only its payload is written, to the same receive-buffer blocks,
and its completion is signalled for the descriptor already issued. Go-back-N
keeps this to one frame, because every later frame is dropped until the
replay. The record survives a retrain and is cleared by a flush.

The host link receiver stores each frame and passes it on only after its frame
CRC checks.

Credits
~~~~~~~

The engine grants credits to the network chip and to the host bridge.
Credit state is sent as cumulative counts in control frames. For every pool the
engine reports the total it has ever granted, modulo 2^16, and the peer may
send while the total it has sent in that pool is below that figure (compared
modulo 2^16). A repeated or lost report therefore does no harm. The frames
that the engine sends need no credits: the host bridge and the network chip
accept frames at link rate.

.. list-table:: Credit word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:24]``
     - pool
   * - ``[23]``
     - revoke: the engine asks the peer to give up the pool
   * - ``[22]``
     - release: sent by the peer, the pool is given up and ``[15:0]`` is its
       total sent
   * - ``[21:16]``
     - reserved
   * - ``[15:0]``
     - cumulative count granted, or for an eager-slot pool the slot return
       vector

.. list-table:: Credit pools
   :header-rows: 1

   * - Link
     - Pool
     - Unit of credit
     - Size
     - Taken by
     - Returned when
   * - network
     - ``0x00+e``, buffer of endpoint ``e``
     - one 64-byte block of the endpoint's 1 KB receive-buffer region
     - 16
     - every frame to endpoint ``e``, ``max(1, ceil(bytes/64))`` blocks
     - the landing unit frees the blocks
   * - network
     - ``0x10+e``, messages of endpoint ``e``
     - one unexpected entry
     - the endpoint's unexpected partition (512 by default)
     - every EAGER first fragment and every RTS
     - the header matches at once, or a post removes its unexpected entry
   * - network
     - ``0x20+e``, eager slots of endpoint ``e``
     - one of 16 slots
     - 16
     - a multi-fragment eager message from its first fragment
     - its last fragment has passed the protocol engine, or the engine has
       closed the slot after a release
   * - host
     - ``0x00+e``, queue of endpoint ``e``
     - one entry of the endpoint queue
     - 8
     - every POST and CANCEL to endpoint ``e``
     - the protocol engine has taken the operation's result
   * - host
     - ``0x10+e``, posted entries of endpoint ``e``
     - one posted entry
     - the endpoint's posted partition (512 by default)
     - every POST to endpoint ``e``
     - the receive leaves the posted list (match or cancel), or the post
       matches an unexpected message at once
   * - host
     - ``0x20``, control
     - one frame
     - 16
     - every UBUF_ADD, REG_WR and REG_RD
     - the frame has been processed

Every data frame from the engine to the host bridge (LAND, COMPLETE,
REG_DATA, EVENT) also carries a queue credit hint in bits ``[5:0]`` of its
framing word: an endpoint ``e`` in ``[5:2]`` and the two low bits of the
cumulative count of its queue pool ``0x00+e`` in ``[1:0]``. The host bridge
adds ``(hint - count) mod 4`` to its own count of that pool, for frames that
it accepts in sequence. Counts and hints leave the engine in the order in
which they were formed and never fall, so the difference is at most the number
of credits returned since the host bridge last updated the pool, and a hint
never grants more than a control frame would. The engine moves the hinted
count by at most three a hint and hints the pool again until the host bridge
has caught up. A pool not reported since the last flush is hinted at its size,
which the host bridge already holds. Control frames carry no hint. The hint lets the queue credits of a busy endpoint come
back with the next frame of any endpoint on a loaded link.

Eager slots are named, so the slot pool reports a vector instead of a count.
Bit ``s`` of the vector toggles every time the engine returns slot ``s``. The
network chip remembers the bit as it was when it took the slot, and the slot is
free again when the reported bit differs.

A post takes both a queue credit and a posted-entry credit, and a cancel takes
only a queue credit, so a full posted list never blocks a cancel and a post
never reaches a match unit that has no free posted entry.

The engine holds every frame that the host credits allow (128 POST or CANCEL
and 16 control frames) in its host header FIFO, so a credited host frame is
never dropped or negatively acknowledged for lack of room, even while the
engine takes none of them. A NAK on the host link therefore always means a
damaged frame or a sequence gap.

Message pools and the split
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unexpected partition of an endpoint changes only while the endpoint is
disabled and empty, and the network chip may hold message credits for the old
size. When an endpoint is disabled the engine sends its message pool with the
revoke bit. The network chip stops sending to the endpoint and answers with the
release bit and its total sent. The pool is released once the engine has
received that many messages, and ``EP_RELEASED`` then shows it. A split write
is accepted only while both endpoints of the unit are disabled, empty and
released. On enable the engine grants the new partition size on top of the
released total and clears revoke.

Host software learns of a release only from ``EP_RELEASED``. It writes
``SPLIT[u]`` after a read has shown both bits of the unit set, never on the
strength of time since it disabled the endpoints. The release word travels the
network link and the release is found by the credit unit's next visit of the
pool, so no bound on that delay is part of this interface.

An eager message whose first fragment was queued before the disable is still
delivered. Its later fragments are passed on while the endpoint is disabled, so
a network chip that finishes its open messages before it releases the pool
completes them as usual. After the release the chip sends nothing more for the
endpoint. The release word is taken only from a control frame that follows
every data frame sent before it (Acknowledgement, NAK and replay), so the
header of a fragment sent before the release, replayed or not, has been passed
to the core before the release is taken. Once the release has been found and
the network header stream is idle, the engine closes every slot of the
endpoint that is still open and returns it. A receive that such a message was landing into completes with a
COMPLETE record of status 4 (aborted) and the message length, after the LANDs
of the fragments that came. A message above the threshold has already
completed and is only closed. An unexpected message keeps its message credit
until a post takes it, so the pool of an endpoint that still holds one is
never released. ``EP_EMPTY`` of the endpoint reads 1 once the last open message
has completed or been closed.

The host bridge gives no release for the posted-entry pools. When a split
write is accepted, the engine moves the cumulative count of each of the unit's
two posted-entry pools by the change in its partition, up or down. Both
endpoints are empty at that time, so the count never falls below what the host
bridge has sent.

Network link frames
-------------------

Frames from the network chip to the engine carry four header words (RTS
five). ``bytes`` is the payload length in bytes, at most 256. ``last`` marks
the final fragment of an eager message (a single-fragment message has
``last`` set in its EAGER frame).

.. list-table:: Network chip to engine
   :header-rows: 1

   * - Type
     - Name
     - Header words
   * - 2
     - EAGER
     - h1 ``{endpoint[31:28], slot[27:24], last[23], 0[22:9], bytes[8:0]}``,
       h2 ``{communicator[31:16], source[15:0]}``, h3 tag, h4 message length
       in bytes
   * - 3
     - EAGER_CONT
     - h1 as EAGER, h2 byte offset of this fragment in the message, h3 0, h4 0
   * - 4
     - RTS
     - h1 ``{endpoint[31:28], 0[27:9], 0[8:0]}``, h2 ``{communicator,
       source}``, h3 tag, h4 message length, h5 sender handle
   * - 5
     - GET_RESP
     - h1 ``{0[31:9], bytes[8:0]}``, h2 ``{0[31:16], get tag[15:0]}``, h3 byte
       offset in the message, h4 0
   * - 1
     - CTRL
     - credit words from the network chip: release reports only

.. list-table:: Engine to network chip
   :header-rows: 1

   * - Type
     - Name
     - Header words
   * - 6
     - GET_REQ
     - h1 0, h2 sender handle, h3 byte offset, h4 ``{length in bytes[31:16],
       get tag[15:0]}``
   * - 7
     - FIN
     - h1 ``{status[31:29], 0}``, h2 sender handle, h3 bytes transferred,
       h4 0
   * - 1
     - CTRL
     - credit words for pools ``0x00`` to ``0x2F``

.. list-table:: Get tag
   :header-rows: 1

   * - Bits
     - Field
   * - ``[15:11]``
     - reserved
   * - ``[10:5]``
     - get-window slot (64)
   * - ``[4:1]``
     - epoch
   * - ``[0]``
     - reset generation

A fragment's payload is at most 256 bytes, so the largest network frame is 71
words. An EAGER_CONT carries the slot of its EAGER. Fragments of one message
arrive in offset order on the link.

The network chip keeps one job for each get-window slot, and a GET_REQ
replaces whatever job its slot had. Responses of one job arrive in offset
order, and the chip may cut a job into responses of any size that the
placement rule below allows. The engine checks every response against the
first byte of its get not yet accepted (Rendezvous transfers).

Rendezvous transfers
~~~~~~~~~~~~~~~~~~~~

An RTS that matches a posted receive, or is taken later by a post, starts a
transfer of ``L`` bytes, where ``L`` is the smaller of the message length and
the buffer length. The engine reads the message from the sender with gets of
2,048 bytes at offsets 0, 2,048, 4,096 and so on, the last one ``L`` modulo
2,048 bytes (or 2,048), and never asks for a byte at or beyond ``L``. A
transfer has one get open at a time, and its next GET_REQ goes out only after
the last response of the open get has been accepted, so the responses of a
transfer land in offset order. The engine keeps up to 16 transfers. It takes
a header or post that starts a transfer only while at least four places are
free, so 12 to 16 transfers can be open at once. Otherwise the operation
waits in its endpoint stream, which holds back only that endpoint.

The get region of the receive buffer (blocks 256 to 383) is divided into the
64 get-window slots, 128 bytes each. A get of ``n`` bytes takes
``ceil(n/128)`` consecutive slots, and its tag names the first of them. Slots
are handed out in ring order, and a get is issued only when all of its slots
are free. The network receiver places a response of slot ``s`` at offset ``o``
from block ``256 + ((2s + o[10:6]) mod 128)`` on, so every response of a get
except its last must carry a multiple of 64 bytes. A get's slots are freed, in
the order in which they were handed out, once its last response has been
accepted and the landing unit has carried out every landing command of the
get responses taken up to that one.

Each slot has a 4-bit epoch, 0 after a core reset. A GET_REQ carries the
current epoch of its slot. The epoch advances by one (modulo 16) when the get
on the slot completes, and at a network retrain as described below. The reset
generation bit is not cleared by a core reset and toggles at each one.

The engine takes GET_RESP frames in arrival order and checks each one in this
order. Bits 10:0 of the offset are compared, which is enough because every
get starts at a multiple of 2,048.

.. list-table::
   :header-rows: 1

   * - Check
     - Outcome
   * - reset generation differs from the engine's
     - dropped, counted as a late response
   * - epoch differs from the slot's
     - dropped, counted as a late response
   * - the slot holds no open get
     - dropped, error ``ERROR_NO_OPEN_GET``
   * - offset before the first byte not accepted, and the response ends at
       or before it
     - dropped, counted as a late response
   * - offset after the first byte not accepted, or the response ends after
       the end of the get
     - dropped, error ``ERROR_PROTOCOL`` (code 0x02)
   * - otherwise
     - accepted, and its bytes from the first byte not accepted on are landed

Every response frame gets one landing command, a LAND when it is accepted and a
drop otherwise, so its blocks are freed either way. A late response is counted
for the endpoint of the last get issued on its slot, which a core reset does
not clear.

The first byte not accepted is a multiple of 64 while the get is open,
because the get starts at one and every accepted response but its last
carries a multiple of 64 bytes. An accepted response that starts before it
therefore lands a tail that begins on a block of the get region. An accepted
response becomes a LAND of the bytes from the first byte not accepted to its
end, to the buffer address plus that byte's offset, with the receive's
handle, the message source in l2 and the message length in l4. The response that ends the transfer has ``complete`` set,
``truncated`` set when the message is longer than the buffer, and ``has_tag``
with the tag in l5 when the receive was posted with ``any_tag``. Every other
LAND of the transfer has the three flags clear. A transfer with ``L`` of zero
sends no GET_REQ and completes with a COMPLETE record (status 1 when the
message is longer than the buffer, otherwise 0, and the message length).

After the last response of a transfer has been accepted, or at once when ``L``
is zero, the engine sends one FIN with status 0 (done) or 1 (truncated), the
sender handle and ``L`` as the bytes transferred. Every matched RTS gets
exactly one FIN unless a core reset comes first.

Gets across a retrain
~~~~~~~~~~~~~~~~~~~~~

A GET_REQ counts as acknowledged at a retrain when the network link
transmitter has retired its frame 32 core cycles after the end of the retrain
(``frames_acknowledged`` has passed it). That covers the acknowledgements
exchanged in training and their crossing into the core, and no replayed frame
can be acknowledged so early, because a replay begins with an idle run of 80
words. At the end of every network retrain that does not flush, the engine
sends no frame until it has taken that count, then stops taking get responses
and visits every slot. A slot with an open get whose latest GET_REQ is
acknowledged, and that is not yet marked, is marked for a re-request. Its
epoch advances first if a response under the current epoch has been accepted
since the epoch last advanced. A get whose request is not acknowledged is left
to the link replay. After the visit the engine takes responses again and sends
the marked re-requests before any new get or FIN. A re-request asks for the
rest of the get, from the first byte not accepted to the get's end, under the
slot's current epoch, and clears the mark. A get that completes before its
re-request has gone out loses its mark and is not requested again. A
re-request has gone out once the engine has taken the slot's state for it,
which happens while responses are held and before its frame is written, so it
can reach the network chip after replayed responses have completed the get.
Its answers are then dropped as late. A retrain
of the host link does not affect gets.

When the epoch is kept, the replayed responses of the replaced job and the
responses of the re-request both carry it, and the two jobs may cut the get
at different offsets. Each response is accepted where it covers the first
byte not accepted and lands only the bytes from there on, so every byte lands
once and the get completes with its last byte, whichever job delivers it.

A core reset forgets every open get and transfer. No FIN is sent for them,
their in-flight entries stay in state rendezvous, and the peer drops its jobs
at the flush. Responses sent before the flush carry the old reset generation
and are dropped.

Host link frames
----------------

.. list-table:: Host bridge to engine
   :header-rows: 1

   * - Type
     - Name
     - Words
     - Header words
   * - 8
     - POST
     - 8
     - h1 ``{endpoint[31:28], any_source[27], any_tag[26], 0[25:15],
       handle[14:0]}``, h2 ``{communicator, source}``, h3 tag,
       h4 ``{0[31:16], address[47:32]}``, h5 address[31:0], h6 buffer length
       in bytes
   * - 9
     - CANCEL
     - 5
     - h1 as POST, h2 ``{communicator, source}``, h3 tag
   * - 10
     - UBUF_ADD
     - 4 + 2n
     - h1 ``{endpoint[31:28], count[27:24], 0[23:16], buffer size in
       bytes[15:0]}``, then a payload of ``count`` addresses (1 to 8), each
       ``{0[31:16], address[47:32]}`` and ``address[31:0]``
   * - 11
     - REG_WR
     - 4
     - h1 ``{request tag[31:24], 0[23:16], register address[15:0]}``, h2 data
   * - 12
     - REG_RD
     - 3
     - h1 as REG_WR
   * - 1
     - CTRL
     - 2 + n
     - acknowledgement only (no credit words are expected)

A CANCEL carries the key and wildcard bits of the receive it cancels, so it
walks the same bin as the post did.

.. list-table:: Engine to host bridge
   :header-rows: 1

   * - Type
     - Name
     - Header words
   * - 13
     - LAND
     - l1 ``{complete[31], unexpected[30], truncated[29], has_tag[28],
       endpoint[27:24], bytes[23:15], handle or ring index[14:0]}``,
       l2 ``{source[31:16], address[47:32]}``, l3 address[31:0], l4 message
       length in bytes (matched) or tag (unexpected), l5 tag (only when
       ``has_tag``)
   * - 14
     - COMPLETE
     - c1 ``{0[31:4], count[3:0]}``, then ``count`` two-word records (1 to 8)
   * - 15
     - REG_DATA
     - r1 ``{request tag[31:24], refused[23], 0[22:16], register
       address[15:0]}``, r2 data
   * - 0xF with r1 ``[23:16] = 0xEE``
     - EVENT
     - r1 ``{0[31:24], 0xEE[23:16], event code[15:8], endpoint[7:4], 0}``,
       r2 ``{0[31:3], kind[2:0]}``, the queue entry kind of the dropped
       frame
   * - 1
     - CTRL
     - credit words for pools ``0x00`` to ``0x20``

A LAND copies its payload to the host address. The host bridge writes it
without looking at the rest. ``complete`` marks the last landing of a matched
message, which then also completes the receive ``handle``. ``has_tag`` is set
when that completion belongs to a receive posted with ``any_tag``. An
unexpected LAND (``unexpected`` set) lands the first fragment into an
unexpected buffer, gives the ring index of that buffer in ``[5:0]`` of l1, and
carries the message's source and tag. Its length is reported in the
completion record when a receive takes the message.

``truncated`` is set on an eager LAND whose payload was cut at the end of its
buffer, user or unexpected, and a fragment that lies wholly past the end lands
nothing. A later fragment that passes the engine while its message is still
unexpected lands in the same unexpected buffer, in a LAND with ``complete``,
``unexpected`` and ``has_tag`` clear, the ring index in ``[14:0]`` of l1,
source 0 and l4 0, so only its address, bytes, ``truncated`` and payload carry
meaning.

An unexpected EAGER first fragment whose endpoint's ring holds no buffer waits
in its endpoint stream until a UBUF_ADD gives the ring a buffer, and holds back
no other endpoint. An unexpected message lands in its unexpected buffer only
the bytes that fit and drops the rest, and a post that takes a message that
lost bytes this way completes with status 1 and the full message length, even
when its own buffer is large enough.

A matched single-fragment message in a minimum network frame (36 bytes) thus
becomes a LAND of 15 words. An unexpected one becomes a 15-word LAND and, when
a receive takes it, a two-word completion record.

.. list-table:: Completion record
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 1
     - ``[31:29]``
     - status: 0 done, 1 truncated, 2 cancelled, 3 not cancelled, 4 aborted
       (an eager message cut at the release of its disabled endpoint),
       5 error
   * - 1
     - ``[28]``
     - from an unexpected buffer
   * - 1
     - ``[27:24]``
     - endpoint
   * - 1
     - ``[21:16]``
     - ring index of the unexpected buffer (when ``[28]`` is set)
   * - 1
     - ``[14:0]``
     - handle
   * - 2
     - ``[31:0]``
     - full message length in bytes (for a cancel, zero)

REG_DATA answers every REG_RD and every REG_WR. A refused write is answered
with ``refused`` set and the register's unchanged value.

Ordering at the ports
---------------------

* Every LAND of a message goes out before its completion. A completion inside
  a LAND (``complete``) is the last LAND of that message. A truncated eager
  message completes in a separate COMPLETE record after its last fragment has
  passed the engine, and its slot is returned then.
* Host frames of one endpoint leave in the order in which that endpoint's
  operations were committed. Frames of different endpoints may interleave in
  any order.
* The LAND of a matched fragment never leaves before that fragment's frame CRC
  has checked.
* REG_DATA answers leave in request order.

Where requests meet
~~~~~~~~~~~~~~~~~~~

Each endpoint's operations (headers from the network, posts and cancels from
the host) are committed in the order in which the classifier put them into the
endpoint's queue. The network link and the host link are independent, so the
relative order of a header and a post or cancel is free when their CRC words
(a header's header CRC, a host frame's last CRC) reach the pins less than
5 core cycles (40 ns) apart. Beyond that they commit in the order of arrival,
while neither link has an earlier frame still in the classifier. Both links
take the same receive path up to the classifier (9 cycles, Specification
note, Latency), and the classifier then pushes an EAGER or EAGER_CONT 6 cycles
after its descriptor, an RTS 7, a POST 8 and a CANCEL 5 (Core units note,
Classifier). The window is the 2 cycles that a later frame can gain on this
path (an EAGER against a POST, a CANCEL against an RTS), 2 for a push that
waits behind the push before it, and less than one for the two receive clocks
crossing into the core at different phases.
Every outcome below follows from the commit order.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Header and post for the same endpoint, either order
     - If the post commits first the header matches it. If the header commits
       first it becomes unexpected and the post takes it. Either way the
       message is delivered to that receive exactly once.
   * - Two headers that fit one posted receive
     - The first committed takes the receive; the second takes the next
       fitting receive or becomes unexpected.
   * - Cancel and a header that fits the cancelled receive
     - If the cancel commits first, the receive completes as cancelled and
       the header looks further. If the header commits first, the cancel finds
       nothing, completes as not cancelled, and the message completes
       normally.
   * - Cancel and an RTS that fits the cancelled receive, or a cancel of a
       receive whose post takes an unexpected RTS
     - If the cancel commits first, the receive completes as cancelled and
       the RTS looks further or is stored as unexpected. If the RTS or the
       post commits first, the cancel finds nothing and completes as not
       cancelled, and the transfer goes on to its completing LAND and its FIN
       as usual. The cancel's record and the LANDs of the transfer are in no
       fixed order.
   * - A post between fragments of an unexpected eager message
     - Fragments that passed the engine before the post landed in the
       unexpected buffer; the rest land straight into the user buffer. The
       receive completes after the last fragment, with the unexpected buffer
       named in its completion (at once for a message above
       ``EAGER_THRESHOLD``, below).
   * - A post after every fragment of an unexpected message has passed and its
       slot was reused
     - The post completes from the message's record; the reused slot is not
       touched.
   * - Retrain during a get
     - Responses already accepted stay. Each get whose request was
       acknowledged and whose response is incomplete is requested again once,
       from the first byte not accepted. Its epoch advances only if a response
       under its current epoch has been accepted since the last advance.
       Otherwise the request keeps the epoch, because a response under it may
       still wait in the network chip's replay buffer, and advancing at every
       retrain would bring the epoch back to that response's value. Replayed
       responses of the old job and responses of the re-request then land
       together without overlap (Gets across a retrain).
   * - Core reset with gets or eager messages open
     - The links train with the flush flag; the peers drop every open slot,
       get and unacknowledged frame. Nothing from before the reset lands after
       it.
   * - An EAGER first fragment whose message length is above
       ``EAGER_THRESHOLD``
     - A protocol error, reported as ``ERROR_THRESHOLD`` with h2 and the
       message length and counted once. If the header matches a posted
       receive, its payload is dropped and the receive completes with a
       COMPLETE record of status 5 (error) and the message length. If it is
       stored as unexpected, the first fragment lands in an unexpected buffer
       as usual, and a post that takes the message completes at once with
       status 5, naming that buffer, even while later fragments are still to
       come. Later fragments of the message are dropped either
       way, their blocks are freed and the slot is returned with the last
       one. Message and posted-entry credits come back as for any match.
   * - Register writes under traffic
     - A write of the threshold, salt or split while an affected endpoint is
       enabled, not empty or (for the split) not released is refused,
       answered with ``refused`` and counted. Endpoint enables take effect
       between two operations of the endpoint.
   * - Disable while an eager message of the endpoint is open
     - Fragments that arrive before the release land as usual, and the
       message completes normally if its last fragment comes. Otherwise the
       engine closes the slot after the release, and the receive completes
       once with status 4 (aborted). Fragments of the message that come
       after that are dropped as for a disabled endpoint.
   * - A frame to a disabled endpoint
     - A header, post or cancel to a disabled endpoint is dropped without
       holding up any other frame, except a later fragment of an eager
       message whose first fragment was queued before the disable. Its EVENT (code 0x01) is sent, in drop
       order, once the engine has room for it, its credits are returned with
       that EVENT, and error ``0x09`` is reported.

Register map
------------

Registers are 32 bits at byte addresses. Unlisted addresses read as zero and
refuse writes, and so does a write to a read-only register. A register frame
is answered after the register has been read, which takes a few cycles longer
for the counters and trace entries held in block RAM.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x544D_4501``
     -
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - 0
     - bit 0 retrain network link, bit 1 retrain host link, bit 2 reset the
       core alone (all self-clearing, read as zero). A write with bit 2 set
       is not answered, because the reset clears the answer before it leaves.
   * - ``0x0008``
     - ``STATUS``
     - RO
     -
     - bit 0 network link up, bit 1 host link up, bit 2 core ready, bit 3
       error captured (as ``status[3]``)
   * - ``0x000C``
     - ``CLEAR``
     - WO
     - 0
     - bit 0 clears the endpoint counters, bit 1 the link counters, bit 2 the
       error capture and ``ERROR_LATER``. Always accepted, reads as zero.
   * - ``0x0010``
     - ``EP_ENABLE``
     - RW
     - 0
     - bit ``e`` enables endpoint ``e``
   * - ``0x0014``
     - ``EP_EMPTY``
     - RO
     -
     - bit ``e``: no posted or unexpected entry, empty queue, no operation
       in the protocol engine and no open slot.
       Every bit reads as zero for eight cycles after a change of EP_ENABLE.
   * - ``0x0018``
     - ``EP_RELEASED``
     - RO
     -
     - bit ``e``: the endpoint's message pool is released
   * - ``0x0020``
     - ``EAGER_THRESHOLD``
     - RW
     - 4,096
     - largest eager message in bytes. Refused unless every endpoint is
       disabled and empty.
   * - ``0x0024``
     - ``HASH_SALT``
     - RW
     - 0
     - salt of the bin hash. Refused unless every endpoint is disabled and
       empty.
   * - ``0x0028``
     - ``REFUSED_WRITES``
     - RO
     - 0
     - count of refused writes
   * - ``0x0040 + 4u``
     - ``SPLIT[u]``
     - RW
     - 512
     - posted and unexpected entries of the even endpoint of match unit ``u``
       (1 to 1,023); the odd endpoint has the rest. Refused unless both
       endpoints are disabled, empty and released.
   * - ``0x0100 + 4e``
     - ``EP_COUNT[e]``
     - RO
     - 0
     - the same value as ``EP_COUNTER[e][0]`` (messages matched)
   * - ``0x0200``
     - ``LINK_ERRORS``
     - RO
     - 0
     - ``[15:0]`` network CRC errors, ``[31:16]`` host CRC errors, counted
       since the last reset of the link, wrapping
   * - ``0x0204``
     - ``RETRAINS``
     - RO
     - 0
     - ``[15:0]`` network, ``[31:16]`` host, as ``LINK_ERRORS``. The
       training forced by a core reset counts as a retrain.
   * - ``0x0280 + 0x20l + 4k``
     - ``LINK_COUNTER[l][k]``
     - RO
     - 0
     - counter ``k`` (0 to 5) of link ``l`` (0 network, 1 host), see Counters
   * - ``0x0300``
     - ``ERROR_CAPTURE``
     - RO
     - 0
     - first error since the last clear: ``[31:24]`` code, ``[23:4]`` zero,
       ``[3:0]`` endpoint. Zero while no error is captured.
   * - ``0x0304``
     - ``ERROR_FIELD0``
     - RO
     - 0
     - first field of the captured error
   * - ``0x0308``
     - ``ERROR_FIELD1``
     - RO
     - 0
     - second field of the captured error
   * - ``0x030C``
     - ``ERROR_LATER``
     - RO
     - 0
     - errors reported after the captured one, saturating at
       ``0xFFFF_FFFF``
   * - ``0x0380``
     - ``TRACE_CONTROL``
     - RW
     - ``0x0100_0003``
     - bit 0 run (reads whether the trace runs), bit 1 stop on error,
       ``[31:16]`` entries recorded after the error before the trace stops
       (see Event trace)
   * - ``0x0384``
     - ``TRACE_STATUS``
     - RO
     - 1
     - bit 0 running, bit 1 stopped by an error, bit 2 wrapped, ``[24:16]``
       index of the next entry to be written
   * - ``0x0388``
     - ``TRACE_LOST``
     - RO
     - 0
     - events not recorded since the trace was started
   * - ``0x0400 + 0x40e + 4k``
     - ``EP_COUNTER[e][k]``
     - RO
     - 0
     - counter ``k`` (0 to 11) of endpoint ``e``, see Counters. ``k`` from 12
       to 15 reads as zero.
   * - ``0x1000 + 8i``, ``0x1004 + 8i``
     - ``TRACE_ENTRY[i]``
     - RO
     -
     - words 0 and 1 of trace entry ``i`` (0 to 511)

Counters
~~~~~~~~

Every counter in ``EP_COUNTER`` and ``LINK_COUNTER`` is 32 bits wide and
stops at ``0xFFFF_FFFF``. A core reset clears them all, and a write of
``CLEAR`` clears one group. A reset of a link domain alone clears neither
group. Several events in one cycle, on one counter or on several, are all
counted, unless error ``0x0A`` has been reported. A counter that is read while
no event is on its way returns the exact count. An event that happens within a
few cycles of a read or of a clear may fall on either side of it, and so may a
count event of the protocol engine that still waits in its queue (up to 16 a
port).

.. list-table:: Endpoint counters, ``EP_COUNTER[e][k]``
   :header-rows: 1

   * - ``k``
     - Counts, on endpoint ``e``
     - Source
   * - 0
     - messages matched: a header that matched a posted receive, or a post
       that took an unexpected message (result outcomes 0 and 3)
     - match results
   * - 1
     - headers stored as unexpected (outcome 1)
     - match results
   * - 2
     - posts, whether they were added to the posted list or took an
       unexpected message (outcomes 2 and 3)
     - match results
   * - 3
     - cancels that removed their receive (outcome 4)
     - match results
   * - 4
     - cancels that found nothing (outcome 5)
     - match results
   * - 5
     - truncated messages, eager and rendezvous
     - protocol engine
   * - 6
     - GET_REQ frames sent, re-requests included
     - protocol engine
   * - 7
     - gets requested again after a retrain
     - protocol engine
   * - 8
     - FIN frames sent
     - protocol engine
   * - 9
     - eager messages longer than ``EAGER_THRESHOLD``
     - protocol engine
   * - 10
     - get responses dropped for an old epoch or reset generation
     - protocol engine
   * - 11
     - headers, posts and cancels dropped for a disabled endpoint
     - classifier

A refused operation (outcome 7) and an EAGER_CONT (outcome 6) count
nowhere. Counters 5 to 10 count the events that the protocol engine reports
(see Count events and error reports).

.. list-table:: Link counters, ``LINK_COUNTER[l][k]``
   :header-rows: 1

   * - ``k``
     - Counts, on link ``l``
   * - 0
     - frames dropped for a bad header or frame CRC, control frames included
   * - 1
     - NAKs sent: the receiver dropped a frame and started to set NAK
   * - 2
     - NAKs received: a good frame from the peer set NAK where the frame
       before it did not
   * - 3
     - replays started by a NAK or by the acknowledgement time-out (the
       replay at the end of a training is not counted)
   * - 4
     - retrains, as in ``RETRAINS``, except the training forced by a core
       reset, which falls inside the reset that clears this counter
   * - 5
     - acknowledgement time-outs: replays started because the
       acknowledgement had not moved for 2,048 cycles

Error capture
~~~~~~~~~~~~~

The register block keeps the first error reported after the last clear, with
its code, its endpoint and two fields, until ``CLEAR`` bit 2 is written or the
core is reset. ``status[3]`` and ``STATUS`` bit 3 are set while an error is
captured. Every error reported after it adds one to ``ERROR_LATER``. When
several sources report in one cycle, the capture takes the first of them in
the order refusal (0x01), ring overflow (0x03), lost event (0x04), protocol
engine report (0x02, 0x05 to 0x07), disabled endpoint (0x09) and lost count
event (0x0A), and every other report counts as a later error. Refusals of
several match units in one cycle are one report, naming the lowest endpoint.

.. list-table:: Error codes
   :header-rows: 1

   * - Code
     - Error
     - Endpoint
     - ``ERROR_FIELD0``
     - ``ERROR_FIELD1``
   * - ``0x01``
     - a match unit refused an operation (no free entry)
     - yes
     - 0
     - 0
   * - ``0x02``
     - protocol engine error (an outcome that its operation cannot have, a
       refusal included, an EAGER_CONT for a slot that is not open, or a get
       response that starts after the first byte not accepted or ends after
       its get)
     - yes, for a get response that of the last get issued on its slot
     - ``{kind[31:29], outcome[28:26], 0, handle[14:0]}``, for a get
       response ``{0[31:25], bytes[24:16], get tag[15:0]}``
     - 0, for a get response the byte offset
   * - ``0x03``
     - unexpected-buffer ring overflow: a UBUF_ADD address arrived for a full
       ring of 64 and was dropped
     - yes
     - 0
     - 0
   * - ``0x04``
     - event lost: an EVENT was due while four were already waiting. The
       classifier queues dropped frames until there is room, so this marks a
       fault.
     - 0
     - 0
     - 0
   * - ``0x05``
     - an eager message longer than ``EAGER_THRESHOLD``
     - yes
     - h2 ``{communicator[31:16], source[15:0]}``
     - message length
   * - ``0x06``
     - a get response for no open get
     - of the last get issued on its slot
     - ``{0[31:25], bytes[24:16], get tag[15:0]}``
     - byte offset
   * - ``0x07``
     - an operation on an unknown handle
     - yes
     - ``{kind[31:29], outcome[28:26], 0, handle[14:0]}``
     - ``{0[31:3], state[2:0]}`` of the in-flight entry
   * - ``0x08``
     - a credit overrun: a frame arrived on a pool with no credit left
     - yes
     - ``{0[31:8], pool[7:0]}``
     - 0
   * - ``0x09``
     - a header, post or cancel for a disabled endpoint (also sent as EVENT
       0x01)
     - yes
     - ``{0[31:3], kind[2:0]}`` (queue entry kind)
     - ``{0[31:8], blocks[7:4], first block[3:0]}`` of a network frame, 0
       for a host frame
   * - ``0x0A``
     - a count event lost in the register block (see Count events and error
       reports)
     - 0
     - 2 or 3, the protocol engine's count port 0 or 1
     - 0

Codes ``0x02`` and ``0x05`` to ``0x07`` come from the protocol engine's error
report, and no unit raises ``0x08``. A refused register write is answered
with ``refused``, counted in ``REFUSED_WRITES`` and is not an error.

Event trace
~~~~~~~~~~~

The trace is a ring of 512 entries of two words in block RAM. While it runs,
the register block writes one entry for each event below, in the order in
which the events are taken, and the ring wraps over the oldest entries. An
entry is ``TRACE_ENTRY[i]``, where ``i`` runs from the write index in
``TRACE_STATUS`` (the oldest entry once the ring has wrapped) round to the
entry before it.

.. list-table:: Trace entry
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - ``[31:28]``
     - event kind
   * - 0
     - ``[27:24]``
     - endpoint, or the link for kind 8 (0 network, 1 host)
   * - 0
     - ``[23:0]``
     - time of the event in core cycles since the core reset, modulo 2^24
   * - 1
     - ``[31:0]``
     - detail

.. list-table:: Trace events
   :header-rows: 1

   * - Kind
     - Event
     - Detail
   * - 1
     - an operation put into its endpoint queue by the classifier
     - ``[31:29]`` queue entry kind, ``[28:14]`` handle (POST, CANCEL),
       ``[13:0]`` tag ``[13:0]``
   * - 2
     - a frame dropped for a disabled endpoint
     - ``{0[31:11], kind[10:8], blocks[7:4], first block[3:0]}``, the
       fields of error ``0x09``
   * - 3
     - a match result taken by the protocol engine
     - ``[31:29]`` kind, ``[28:26]`` outcome, ``[14:0]`` handle
   * - 4
     - a get response taken by the protocol engine (endpoint 0)
     - ``[31:16]`` get tag, ``[8:0]`` bytes
   * - 5
     - a landing command taken by the landing unit
     - ``[31:30]`` op, ``[29]`` complete, ``[28]`` unexpected, ``[27]``
       truncated, ``[26]`` from the get region, ``[25:17]`` bytes landed,
       ``[14:0]`` handle or ring index
   * - 6
     - a frame (GET_REQ or FIN) queued for the network transmitter by the
       protocol engine (endpoint 0)
     - ``[22:16]`` length in words, ``[9:0]`` first word in the transmit
       buffer
   * - 7
     - a count event of the protocol engine (GET_REQ, re-request, FIN,
       truncation, threshold error, late response)
     - ``[11:0]`` the event's kind bits
   * - 8
     - a link went up or down, or the network link finished a retrain
     - ``[0]`` link up, ``[1]`` retrain done
   * - 9
     - an error report (the one captured, or a later one)
     - ``[7:0]`` code, ``[11:8]`` number of sources that reported in that
       cycle
   * - 15
     - the trace started
     - 0 after a core reset, 1 after a write of ``TRACE_CONTROL``

Events of one source are written in the order they happened. Events of
different sources (the two count ports and the two links among them) that
happen within a few cycles of each other may be written in either order, and
the time field tells them apart. Each source holds one event while it waits for
its turn at the ring. An event that finds the previous event of its source
still waiting is not recorded and adds one to ``TRACE_LOST``. A source whose
events are at least 13 cycles apart loses none.

A write of ``TRACE_CONTROL`` with bit 0 set starts a stopped trace: the write
index, the wrapped flag and ``TRACE_LOST`` return to zero and the first entry
is a start entry. The same write to a running trace changes only bit 1, which
takes effect at the next start, and ``[31:16]``. A write with bit 0 clear stops the trace at once, and events
still waiting are not recorded. While the trace is stopped no event is recorded
or counted. With bit 1 set, the first error entry after the start arms the
trigger, the trace records ``TRACE_CONTROL[31:16]`` more entries and then
stops with ``TRACE_STATUS`` bit 1 set. A core reset restarts the trace with
the reset values. Entries can be read while the trace runs, but an entry can
be overwritten between the reads of its two words.

Units and streams inside the core
---------------------------------

All streams below are in the core clock domain and use valid and ready. A
transfer happens in a cycle where both are high. A port whose logic is in reset
holds ready low.

Link receiver to classifier
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each link receiver delivers a header stream through an asynchronous FIFO of
36-bit entries ``{start[35], end[34], 0[33:32], word[31:0]}``. A frame is a
descriptor word followed by its header words as they were on the link, with
``start`` on the first and ``end`` on the last.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
   * - ``[31:28]``
     - frame type
   * - ``[27:19]``
     - payload bytes
   * - ``[18:10]``
     - first receive-buffer block of the payload
   * - ``[9:0]``
     - receive index: count of frames passed on, modulo 1,024

On the network link the frame is passed on at its header CRC. The receiver
also exports ``payload_done`` (10 bits, Gray-coded across the crossing), the
count of frames whose frame CRC has checked. A frame is passed on only when
``payload_done`` equals its receive index, so every earlier frame has then
checked or been flushed. The payload of the frame with receive index ``i``
may be read:

* as soon as the header stream has delivered a later frame, or
* while ``i`` is the receive index of the newest frame delivered (or equals it
  modulo 1,024), once ``payload_done - i - 1`` modulo 1,024 is below 512.

The header FIFO holds at most 12 network frames, so for the newest frame
``payload_done - i - 1`` stays between -1 and 12, apart from the delay of the
crossing, and the second test is exact for it. A frame that waits in
the core for any number of frames can therefore be read, and a frame that only
aliases the newest one waits until the newest one checks. On the host link the
header stream is followed, for UBUF_ADD, by the payload words, and the frame is
passed on only after its frame CRC.

The network receive buffer is 24 KB: sixteen 1 KB endpoint regions of 16
blocks (endpoint ``e`` owns blocks ``16e`` to ``16e+15``) and an 8 KB get
region (blocks 256 to 383). A frame's payload is written from its first block
on, wrapping inside its region. The core reads it through a 64-bit port (two
words a cycle, word address even), with a read latency of two cycles.

Classifier to match units
~~~~~~~~~~~~~~~~~~~~~~~~~

The classifier puts every EAGER, EAGER_CONT, RTS, POST and CANCEL into the
endpoint queue of its endpoint, and at the same time writes the operation's
other fields into the operation store in the protocol engine. Both are in the
same per-endpoint order, so the protocol engine pairs them without a tag.

The endpoint queues are in the queue store (core units note), which hands the
oldest entry of an endpoint to its match unit on a shared entry bus. At the
match unit each endpoint has ``queue_valid``, ``queue_ready`` and
``queue_entry``: ``queue_ready`` is high while the endpoint's one-entry input
register is free, and an entry is taken in a cycle where both are high. The
store raises ``queue_valid`` only for an endpoint whose register it knows to be
free, so it never waits on ``queue_ready``.

.. list-table:: Endpoint queue entry (84 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 3
     - 0 EAGER first fragment, 1 RTS, 2 EAGER_CONT, 3 POST, 4 CANCEL
   * - ``communicator``, ``source``, ``tag``
     - 64
     - the key
   * - ``any_source``, ``any_tag``
     - 2
     - wildcards of a POST or CANCEL
   * - ``handle``
     - 15
     - handle of a POST or CANCEL

.. list-table:: Operation store entry (144 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 3
     - as above
   * - ``slot``, ``last``
     - 5
     - eager slot and last-fragment flag
   * - ``bytes``
     - 9
     - payload bytes of a network frame
   * - ``block``
     - 9
     - first receive-buffer block
   * - ``receive_index``
     - 10
     - for the payload check
   * - ``length``
     - 32
     - message length (EAGER, RTS) or buffer length (POST)
   * - ``address``
     - 48
     - user buffer address (POST), byte offset (EAGER_CONT) or sender handle
       (RTS) in the low 32 bits
   * - ``handle``
     - 15
     - POST or CANCEL handle
   * - ``cut``
     - 1
     - an entry made by the classifier that closes its slot (no payload)
   * - reserved
     - 12
     -

GET_RESP frames go straight to the protocol engine's get-response stream.
UBUF_ADD goes to the landing unit, and REG_WR and REG_RD to the register block.
A frame for a disabled endpoint is not queued (see Where requests meet).

Match unit to protocol engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every queue entry gives exactly one result, in queue order, on the
endpoint's result stream.

.. list-table:: Result (98 bits)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``kind``
     - 3
     - kind of the operation
   * - ``outcome``
     - 3
     - 0 matched a posted receive, 1 stored as unexpected, 2 posted, 3 took an
       unexpected message, 4 cancelled, 5 not found, 6 passed (EAGER_CONT),
       7 refused
   * - ``handle``
     - 15
     - receive handle (matched, posted, took, cancelled, not found)
   * - ``unexpected_index``
     - 10
     - unexpected entry, stored or taken; its record is number
       ``1024 * unit + index``
   * - ``unexpected_kind``
     - 1
     - 0 eager, 1 RTS (took)
   * - ``any_source``, ``any_tag``
     - 2
     - wildcards of the receive that matched
   * - ``communicator``, ``source``, ``tag``
     - 64
     - the message's key (matched, stored, took)

Refused means the unit had no free entry, which the credits rule out. It is
counted as an error.

Protocol engine to landing unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol engine issues one landing command for every network frame that
holds receive-buffer blocks, in per-endpoint order, and the landing unit frees
the blocks in that order. A command either lands the payload or drops it.

.. list-table:: Landing command
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``op``
     - 2
     - 0 land, 1 drop, 2 completion record only
   * - ``endpoint``
     - 4
     -
   * - ``block``, ``bytes``, ``receive_index``
     - 28
     - where the payload is and when it may be read
   * - ``payload_skip``
     - 9
     - bytes at the start of the payload not to land (truncation)
   * - ``land_bytes``
     - 9
     - bytes to land
   * - ``host_address``
     - 48
     -
   * - LAND header fields
     - 96
     - ``complete``, ``unexpected``, ``truncated``, ``has_tag``, handle or
       ring index, source, message length, tag
   * - completion record
     - 64
     - for op 2

Get responses use the same command with ``block`` in the get region. A
response accepted after its first bytes has ``block`` moved on to the block of
the first byte not accepted and ``land_bytes`` cut to the rest, while
``bytes`` stays that of the whole frame. The landing unit carries out
commands in the order it takes them, and reports the blocks it frees in the
get region as a count (``get_free_valid``, ``get_free_blocks``). The protocol
engine relies on that order to free get slots.

The landing unit owns the unexpected-buffer rings (64 addresses per endpoint,
each with the buffer size of its UBUF_ADD). It shows which rings are not empty,
and the protocol engine pops an address, its size and its ring index before it
issues an unexpected landing.

Protocol engine to register block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol engine reports endpoint counts as two ``count_event_t`` streams
and errors as one ``error_report_t``, each valid for one cycle with no ready.
``plan_count`` and ``error_report`` come from the execute stage two cycles
after an operation's PLAN, one cycle after its credit returns.
``get_count`` comes from the get window in the cycle after the transmitter's
frame FIFO took the GET_REQ or FIN. One event can raise several kinds.

.. list-table::
   :header-rows: 1

   * - Kind
     - Stream
     - Raised for
   * - ``COUNT_MATCHED``
     - ``plan_count``
     - an EAGER first fragment or RTS that matched a posted receive, and a
       post that took an unexpected message
   * - ``COUNT_UNEXPECTED``
     - ``plan_count``
     - an EAGER first fragment or RTS stored as unexpected
   * - ``COUNT_POSTED``
     - ``plan_count``
     - every post that was not refused, whether it was posted or took a
       message
   * - ``COUNT_CANCEL_FOUND``, ``COUNT_CANCEL_MISSED``
     - ``plan_count``
     - a cancel that completes as cancelled or as not cancelled
   * - ``COUNT_TRUNCATED``
     - ``plan_count``
     - every completion with status 1, in a COMPLETE record or in a
       completing LAND
   * - ``COUNT_THRESHOLD``
     - ``plan_count``
     - an EAGER first fragment above ``EAGER_THRESHOLD``
   * - ``COUNT_LATE_RESPONSE``
     - ``plan_count``
     - a get response dropped as late (Rendezvous transfers)
   * - ``COUNT_GET``
     - ``get_count``
     - every GET_REQ, re-requests included
   * - ``COUNT_REREQUEST``
     - ``get_count``
     - a GET_REQ that asks again for the rest of a get after a retrain
   * - ``COUNT_FIN``
     - ``get_count``
     - every FIN

.. list-table:: Errors reported by the protocol engine
   :header-rows: 1

   * - Code
     - Raised for
     - ``field0``, ``field1``
   * - ``ERROR_PROTOCOL``
     - a refused post, an outcome that its operation cannot have, an
       EAGER_CONT without an open slot
     - ``{kind[31:29], outcome[28:26], 0, handle[14:0]}``, zero
   * - ``ERROR_PROTOCOL``
     - a get response that starts after the first byte not accepted or ends
       after the end of its get
     - ``{0[31:25], bytes[24:16], get tag[15:0]}``, offset
   * - ``ERROR_NO_OPEN_GET``
     - a get response of the current reset generation and epoch for a slot
       with no open get
     - as above
   * - ``ERROR_THRESHOLD``
     - an EAGER first fragment above ``EAGER_THRESHOLD``
     - h2 ``{communicator, source}``, message length
   * - ``ERROR_UNKNOWN_HANDLE``
     - an EAGER or RTS that matched a receive whose in-flight entry is not in
       state posted. The operation goes on as usual.
     - as for the first row, ``{0[31:3], state[2:0]}``

The endpoint of a report is that of its operation, and for a get response
that of the last get issued on its slot.

Core to link transmitter
~~~~~~~~~~~~~~~~~~~~~~~~

The core writes a frame, framing word with its type and length, header words
and payload, into the transmitter's buffer (64-bit write port, core clock), and
pushes ``{start address, length}`` into the transmitter's frame FIFO. The push
may come before the frame is written, as long as every word is written before
the transmitter can read it. The landing unit pushes as it starts a frame and
then writes two words a cycle without a stall (Core units note, Landing unit). The transmitter fills in the sequence number, acknowledgement and
NAK, computes the CRCs, and keeps the frame in the buffer until it is
acknowledged, so the buffer is also the replay buffer. The transmitter
returns its free pointer to the core through a Gray-coded crossing.

The core reports every change of a cumulative credit count by pushing
``{pool, flags, count}`` into the transmitter's credit FIFO. The transmitter
keeps the newest value of every pool and sends it in control frames.

Protocol engine and SRAM controller
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Requests ``{write, address[18:0], data[35:0], byte_write[3:0]}`` are served in
order. Read data returns with a fixed latency of 5 core cycles after the
request is accepted, with ``read_valid``. Words 0 to 11 of entry ``h`` are
SRAM words ``16h`` to ``16h+11``. The record of unexpected entry ``r`` (0 to
8,191) is words 12 to 15 of entry ``r``.

Several operations are between grant and execute in the protocol engine at
once. Each must see the in-flight table and the eager slot table as the
older operations leave them:

* When an operation executes, every younger operation in flight that has
  already looked up a word it writes takes the new value, and drops that
  word's SRAM read data when it returns. Forwarding only from writes already
  queued is not enough, because a header directly behind the POST that it
  matches reads the entry before the POST executes.
* An EAGER_CONT reads the eager slot table after its grant, and the table is
  written at execute. An EAGER_CONT is therefore not granted while an older
  operation of its endpoint that writes the slot table (a first fragment, a
  post that takes an unexpected message, or a last fragment) is in flight. A
  post that takes an unexpected message reads the slot state at execute.

Count events and error reports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The protocol engine reports counts on two ports, each carrying one
``count_event_t`` a cycle: an endpoint and a bit for each endpoint counter
(bit ``k`` for ``EP_COUNTER[e][k]``), zero when idle. One event may set
several bits. The register block counts bits 5 to 10 from these ports and
ignores the others, because it counts matches, posts, cancels and drops from
the match results and the classifier itself. Each port has a queue of 16
events in the register block, which takes one bit a cycle from the two queues
together, less one cycle for each register read of an engine counter and for
each event of the same endpoint as the event before it. An event that finds
its queue full is lost and reported as error ``0x0A``, and a simulation
assertion fails.

The protocol engine reports errors on one ``error_report_t`` port, at most
one a cycle, with the code, the endpoint and the two fields of the error
codes table. The register block registers every count and error input once
before it uses it.
