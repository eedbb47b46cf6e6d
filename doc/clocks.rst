Clock and reset plan
====================

The engine has one reference clock, two PLLs and five 125 MHz logic domains:
the core, the two link transmitters and the two link receivers. The core and
both transmitters are derived from the board oscillator, and each receiver runs
on the clock that its peer forwards with the data. We treat every domain as
asynchronous to every other, including the core and the network transmitter,
which share a PLL but not a clock tree.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Drives
   * - ``ref_clk``
     - board oscillator, pin A12 (PCLKT0_0), LVCMOS33
     - 100 MHz (assumed board figure)
     - both PLL inputs and the start sequencer in ``clock_reset``
   * - ``core_clk``
     - left PLL, CLKOS
     - 125 MHz
     - ``engine_core``, the core side of both links (header and credit
       FIFO reads, transmit buffer writes, receive buffer reads), the SRAM
       clock
   * - ``net_tx_eclk``
     - left PLL CLKOP through ECLKSYNCB ``net_tx_sync``
     - 250 MHz
     - the ODDRX2F gearboxes of the network transmitter
   * - ``net_tx_sclk``
     - ``net_tx_eclk`` through CLKDIVF ``net_tx_div`` (divide by 2)
     - 125 MHz
     - the network transmitter: training, framing, replay, transmit buffer
       reads
   * - ``host_tx_eclk``, ``host_tx_sclk``
     - right PLL CLKOP, ECLKSYNCB ``host_tx_sync``, CLKDIVF ``host_tx_div``
     - 250 MHz, 125 MHz
     - the host transmitter, as for the network link
   * - ``net_rx_eclk``, ``net_rx_sclk``
     - ``net_rx_clk`` pin H3 (PCLKT6_1), forwarded by the network chip,
       through ECLKSYNCB and CLKDIVF in ``link_lanes_rx``
     - 250 MHz, 125 MHz, up to 100 ppm from ours (assumed)
     - the IDDRX2F gearboxes, lane search and deskew, ``link_rx``, receive
       buffer writes
   * - ``host_rx_eclk``, ``host_rx_sclk``
     - ``host_rx_clk`` pin H24 (PCLKT3_1), forwarded by the host bridge
     - as for the network link
     - the host receiver
   * - ``sram_clk`` (output)
     - ``core_clk`` through ODDRX1F with D0 = 0 and D1 = 1
     - 125 MHz, rising half a period after ``core_clk``
     - the SRAM

In the netlist the receive clocks are ``u_net_link.rx_sclk`` and
``u_host_link.rx_sclk``. A module that uses a divided clock receives it as a
port (``link`` takes ``tx_sclk``, and ``link_lanes_rx`` hands ``rx_sclk`` to
the rest of the link), so each boundary sees the clock itself rather than a
copy.

The LPF constrains ``ref_clk`` at 100 MHz, both forwarded clock pins at
250 MHz and ``core_clk`` at 125 MHz. nextpnr derives the transmit clocks from
the PLL attributes and the CLKDIVF ratio.

PLLs
----

Both PLLs use the same divider settings. A PLL output reaches the edge clock
synchronizers of its own side only, so each transmitter has its own PLL, and
both are pinned by ``BEL`` attributes (see the Pin and bank plan for the clock
resources).

.. list-table::
   :header-rows: 1

   * - Setting
     - Left PLL (``left_pll``)
     - Right PLL (``right_pll``)
   * - Site
     - ``X1/Y4/EHXPLL_UL``
     - ``X125/Y4/EHXPLL_UR``
   * - CLKI_DIV, input to the phase detector
     - 2, 50 MHz
     - 2, 50 MHz
   * - CLKFB_DIV, feedback path
     - 5, CLKOP
     - 5, CLKOP
   * - CLKOP_DIV, VCO
     - 2, 500 MHz
     - 2, 500 MHz
   * - CLKOP
     - 250 MHz, CPHASE 1 (no shift)
     - 250 MHz, CPHASE 1
   * - CLKOS
     - CLKOS_DIV 4, 125 MHz, CPHASE 3 (no shift)
     - not used
   * - Loop filter attributes
     - ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
       MFG_GMCREF_SEL 2
     - the same

Both LOCK outputs are combined and synchronized to ``ref_clk`` before the
start sequencer uses them.

Reset sequencing
----------------

The reset pin and PLL lock reset everything. ``clock_reset`` runs a start
sequencer on ``ref_clk``, the only clock present before lock. Each step lasts
16 ``ref_clk`` cycles (160 ns) once both PLLs are locked:

1. Hold: while ``rst_n`` is low or either PLL is unlocked, the transmit
   dividers are held in reset (``gearbox_rst``), the transmit edge clocks are
   stopped (``clocks_stopped`` on ECLKSYNCB STOP) and ``system_rst`` is high.
2. Release the dividers: the transmit CLKDIVF leave reset while their edge
   clocks are still stopped, so each divider starts on the first edge of its
   edge clock.
3. Start the clocks: the transmit edge clocks run.
4. Run: ``system_rst`` falls.

From lock to the fall of ``system_rst`` takes about 51 ``ref_clk`` cycles
(510 ns). A loss of lock at any time returns the sequencer to step 1.

``system_rst`` is released into each domain through its own ``cdc_reset``
(asynchronous assertion, release on the second edge of the destination clock).
It also holds the receive CLKDIVF in reset directly. The receive edge clock is
the peer's forwarded clock through an ECLKSYNCB whose STOP input is tied low,
so the engine never stops it, but a peer may stop it at any time, through a
reset and for some microseconds after it too. The ODDRX2F and IDDRX2F
gearboxes take a registered copy of their own domain's reset.

.. list-table::
   :header-rows: 1

   * - Domain reset
     - Asserted by
     - Synchronizer
   * - ``core_rst``
     - ``system_rst``, or a core reset request (CONTROL bit 2, or either
       link's reset) stretched to 16 cycles
     - ``u_clock_reset.core_sync``, which sets the request register
       ``core_request_rst``, then the DCCA ``core_reset_buffer``
   * - ``net_tx_rst``, ``host_tx_rst``
     - ``system_rst``
     - ``u_clock_reset.net_tx_sync_rst``, ``host_tx_sync_rst``
   * - link transmit reset (``tx_link_reset``)
     - ``system_rst`` (``link_rst``)
     - ``u_tx_reset`` in each link
   * - transmitter and lane reset (``tx_line_reset``)
     - ``tx_link_reset``, asserted with ``link_rst`` and released a cycle
       after ``tx_link_reset``
     - a register on ``tx_sclk`` in each link, among the transmitter's loads
   * - link transmit restart (``tx_reset``)
     - ``tx_link_reset`` or the transmit domain reset above, which alone acts
       as a retrain
     - a register on ``tx_sclk`` in each link
   * - link receive reset (``rx_rst``)
     - ``system_rst`` (``link_rst``)
     - ``u_lanes_rx.u_reset`` in each link
   * - link core-side reset (``core_link_rst``)
     - ``system_rst`` (``link_rst``)
     - ``u_core_reset`` in each link
   * - readers of the receive domain (``core_rx_rst``, ``tx_rx_rst``)
     - ``rx_rst``
     - ``u_core_rx_reset`` and ``u_tx_rx_reset`` in each link

Receive domain reset
~~~~~~~~~~~~~~~~~~~~

Every receive register of a link has a synchronous reset on ``rx_sclk``, and
``rx_sclk`` stops while ``link_rst`` holds the divider and while the peer's
clock is stopped. ``rx_rst`` is asserted at once with ``link_rst``, clears the
receive registers on the first receive edge after ``link_rst`` has fallen and
falls on the second. Until then, whatever the receive domain writes into a
crossing may still hold its value from before the reset: commit pointers,
Gray counts, the receiver status, the expected number.

Every reader of a crossing from the receive domain therefore takes its reset
from ``rx_rst``, through a ``cdc_reset`` of its own clock with ``rx_rst`` as
the asynchronous input. ``core_rx_rst`` holds the read sides of the header
stream and the peer credit FIFO, ``payload_done``, the CRC error count and
the receive counter steps. ``tx_rx_rst`` holds the receiver status FIFO,
``status_tx`` and the retrain trigger. A reader leaves reset two of its own
cycles after ``rx_rst`` falls, so it never samples a value written before the
reset. Meanwhile the core sees no header and no credit word, and the
transmitter sees a receiver that is not locked and expects frame 0, which it
sends in its training words with the flush flag. Only the ``cdc_reset``
registers have an asynchronous reset, so the receive registers keep the
synchronous LSR of their slices.

A core reset does not reset the receive domain. The transmitter's hold
(``hold_tx``) lasts until the receiver has taken every training restart sent
to it (``restart_pending``, echoed back through ``u_restart_echo``) and then
for 32 more transmit cycles. While the peer's clock is stopped the core side
therefore stays closed, and the frames left in the receive pipeline are
drained once the clock runs again. With running clocks the echo returns
within the 16 cycles of the core reset and the hold is unchanged.

Core reset tree
~~~~~~~~~~~~~~~

Apart from the global net itself, no reset reaches logic across the device
inside one cycle. The core reset starts at a single register
(``core_request_rst``) and goes through the DCCA onto a global net. It is one
of the first eight globals, which also reach logic inputs, and nextpnr routes
each of its loads from the global branch of the load's own tile. The flip-flop
resets (LSR) and the loads that take the reset as data are therefore all fed
locally, at about the same delay everywhere.

The other resets are local to one domain and one place. Yosys merges identical
registers, so the synchronizers of one clock and one source became a single
pair: the core-side reset of both links (``u_core_reset``) and the core
synchronizer of the clock and reset block were one pair of flip-flops at the
host edge, which fed the close gate of the network link at the other edge. A
``keep`` attribute on the registers of ``cdc_reset`` now gives every instance
its own pair, placed beside the logic that it resets.

A registered copy of the core reset for each unit was tried instead and
synthesized (15 copies with 13 to 716 loads each), but not placed. It would put
the 6,787 flip-flop reset inputs that the global net carries back on general
wires, where that reset was the most congested net of the router before the
DCCA (run record "Whole design on grade 8 after the area work"), so it was
backed out.

All units leave the core reset on the same edge. Each link closes its core
side on ``core_rst`` itself and opens it only after the transmitter's hold
echo has crossed back, about 38 cycles after ``core_rst`` falls, so no port
passes anything into a unit that is still in reset. The echo synchronizer
resets to the held state, so the core side also reads closed in the cycles
after ``core_link_rst`` falls. The header stream's gate
is a register beside the classifier, so it closes a cycle after ``core_rst``
rises, when the classifier is already in reset, and opens a cycle after the
rest of the link's core side. The credit unit registers
the peer credit word of the network link on entry, so the path that crosses
the device is that word from one register to another, and the close gate of
the link acts only on the link's own register.
In the other direction the link grants the credit unit leave to send through
two registers (Link note, Credit report grant), so neither the link's core
reset nor its close and pause flags reach the credit unit's work flags in one
cycle.

The transmitter and its lanes take the link's transmit reset from a register
of their own (``tx_line_reset``). In runs A and C of the run record "Whole
design on grades 8 and 7 with the rendezvous logic" the single synchronizer
output sat beside the training logic, 62 columns from the transmitter at the
pins, and its net failed the network transmit clock. The copy is released a
cycle after the rest of the link's transmit side, while the core reset
handshake still holds the transmitter cleared (``hold_tx``, 33 cycles), so
the transmitter takes no frame and no credit word earlier than before.

The stretch counter of the core reset request is cleared only by
``system_rst``, so the request survives the reset that it causes. While the
core is in reset each link holds its own transmitter in training and keeps its
core-side ports closed, and the hold is echoed back to the core and lasts 32
transmit cycles past the end of the core reset. While a transmitter restarts
alone, its link pauses the core-side ports for the same 32 cycles without
dropping anything. A link reset requests a core reset for as long as it lasts,
from the output of the link's ``u_core_reset``, so that the core's credit
counts restart with those of the flushed peers when a link is reset alone.
With the system reset the request changes nothing. What each reset does to the
engine's state is in the Specification note (Resets).

Clock domain crossings
----------------------

Every crossing below is inside ``clock_reset`` or a ``link`` instance. There
are none in ``engine_core``. Rows marked "each link" exist in ``u_net_link``
and ``u_host_link``. The receive buffer and its ``payload_done`` counter exist
in the network link only.

The bounds are the largest routed delay at which each kind of crossing still
works:

* For ``cdc_sync`` and ``cdc_pulse`` the source register must reach the first
  stage within one destination period (8 ns).
* The published value of a ``cdc_gray`` steps one count a source cycle (with
  ``FOLLOW`` 0 because the count itself does), so at most one bit changes a
  cycle. Every bit must reach the first stage within
  one source period (8 ns), which keeps the skew across the bus below one
  period.
* A FIFO entry (``cdc_fifo``, ``link_commit_fifo``) is written at least one
  source cycle before its pointer starts to cross. A ``cdc_fifo`` holds its
  write pointer for one cycle after the write, and a ``link_commit_fifo``
  entry is written no later than the edge that commits it, one cycle before
  its Gray count changes. The reader registers the entry at the second read
  edge after the first synchronizer stage has taken the pointer, so at least
  one source period and two read periods pass between the write and the read
  register. In distributed RAM the path from the write clock to the read
  register must stay within 16 ns. The header FIFOs sit in block RAM, where
  only the array crosses.
* In the dual-clock block RAMs (receive and transmit buffers) no routed net
  crosses, only the array. A word is read at least two destination cycles
  after it is written. In the receive buffer and the network transmit buffer
  the read is released by a pointer that crosses after the write. The landing
  unit pushes a host frame's descriptor as it starts the frame and then writes
  two words a cycle while the transmitter reads one, which keeps every word
  two cycles ahead of its read (Core units note, Landing unit). The testbench
  checks every read of both transmit buffers against the time of the word's
  last write.
* The asynchronous assertion of a ``cdc_reset`` is not timed. Its release is a
  path of the destination domain and is timed there.
* The clock primitive controls (``gearbox_rst``, ``clocks_stopped``,
  ``link_rst`` into CLKDIVF) change only between steps of the start
  sequencer, so any routed delay below 160 ns works.

The routed delays are read from the placed and routed design, where
``flow/timing_report.py`` lists the worst path of every crossing by clock pair
and by sink instance and fails a run whose crossing exceeds its bound.

``flow/crossing_list.py`` matches every routed arc between clocks to a row of
the table below and fails a run with an arc that no row names, or a timed row
with no arc. The last column is the worst arc into the row's synchronizers over
the routed seeds of commit a65e6d8 (grade-8 seeds 1, 2 and 3 and grade-7
seed 1, run record "Whole design with the split, salt and slot table
registered where they are used"). For a row whose release is timed it is the
asynchronous assertion. nextpnr reports no arc from the ``rst_n`` pin or from the PLLs'
LOCK outputs, because it times neither source.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Synchronizer (instance)
     - Bound
     - Routed delay
   * - pin
     - ``ref_clk``
     - ``rst_n``
     - ``cdc_reset`` ``u_clock_reset.pin_sync``
     - release timed
     - no arc reported
   * - PLLs
     - ``ref_clk``
     - both LOCK outputs ANDed
     - two flops ``u_clock_reset.lock_stages``
     - level, not timed
     - no arc reported
   * - ``ref_clk``
     - transmit clock trees
     - ``gearbox_rst``, ``clocks_stopped``
     - CLKDIVF RST ``net_tx_div``, ``host_tx_div``, ECLKSYNCB STOP
       ``net_tx_sync``, ``host_tx_sync``
     - 160 ns
     - 9.29 ns
   * - ``ref_clk``
     - ``core_clk``
     - ``system_rst``
     - ``cdc_reset`` ``u_clock_reset.core_sync``
     - release timed
     - 3.35 ns
   * - ``ref_clk``
     - ``net_tx_sclk``, ``host_tx_sclk``
     - ``system_rst``
     - ``cdc_reset`` ``net_tx_sync_rst``, ``host_tx_sync_rst``
     - release timed
     - 5.34 ns
   * - ``ref_clk``
     - each link: ``core_clk``, ``tx_sclk``, ``rx_sclk``
     - ``link_rst``
     - ``cdc_reset`` ``u_core_reset``, ``u_tx_reset``, ``u_lanes_rx.u_reset``,
       and the transmitter's own copy ``tx_line_reset``, set with the reset
       and released from ``u_tx_reset``
     - release timed
     - 5.34 ns
   * - ``ref_clk``
     - each link: receive CLKDIVF
     - ``link_rst``
     - CLKDIVF RST ``u_lanes_rx.u_clkdiv``
     - 160 ns
     - 6.26 ns
   * - ``core_clk``
     - each link: ``tx_sclk``
     - ``core_rst`` (hold the transmitter)
     - ``cdc_sync`` ``u_hold_to_tx``
     - 8 ns
     - 1.59 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - ``hold_tx`` (close the core side)
     - ``cdc_sync`` ``u_hold_echo``
     - 8 ns
     - 1.62 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - ``pause_tx`` (pause the core side)
     - ``cdc_sync`` ``u_pause``
     - 8 ns
     - 1.25 ns
   * - ``rx_sclk``
     - each link: ``core_clk``
     - header stream, 64 x 36 (network) or 2,048 x 36 (host)
     - ``link_commit_fifo`` ``u_stream``, Gray pointers
     - 8 ns pointers, 16 ns data
     - 1.75 ns
   * - ``rx_sclk``
     - ``core_clk`` (network)
     - peer credit words, 32 x 32
     - ``link_commit_fifo`` ``g_peer_credit.u_peer_credit`` in block RAM
     - 8 ns pointers, array only
     - 1.60 ns
   * - ``rx_sclk``
     - ``core_clk`` (network)
     - receive buffer, 24 KB
     - dual-clock block RAM ``g_rxbuf.u_rxbuf``
     - array only
     - array only, no routed net
   * - ``rx_sclk``
     - ``core_clk`` (network)
     - ``payload_done``, 10 bits
     - ``cdc_gray`` ``g_rxbuf.u_payload_done``, no follower
     - 8 ns
     - 2.12 ns
   * - ``rx_sclk``
     - each link: ``tx_sclk``
     - receiver status (locked, flush, acknowledgements, NAK), 19 bits
     - ``cdc_fifo`` ``u_status``, depth 4
     - 8 ns pointers, 16 ns data
     - 1.58 ns
   * - ``rx_sclk``
     - each link: ``tx_sclk``
     - retrain trigger
     - ``cdc_pulse`` ``u_trigger``
     - 8 ns
     - 1.69 ns
   * - ``rx_sclk``
     - each link: ``core_clk``, ``tx_sclk``
     - ``rx_rst`` (hold the readers of the receive domain)
     - ``cdc_reset`` ``u_core_rx_reset``, ``u_tx_rx_reset``
     - release timed
     - 4.16 ns
   * - ``rx_sclk``
     - each link: ``tx_sclk``
     - restart taken
     - ``cdc_pulse`` ``u_restart_echo``
     - 8 ns
     - 1.61 ns
   * - ``core_clk``
     - each link: ``tx_sclk``
     - retrain request (CONTROL bits 0 and 1)
     - ``cdc_pulse`` ``u_request``
     - 8 ns
     - 2.29 ns
   * - ``tx_sclk``
     - each link: ``rx_sclk``
     - training started
     - ``cdc_pulse`` ``u_restart``
     - 8 ns
     - 1.61 ns
   * - ``core_clk``
     - each link: ``tx_sclk``
     - frame descriptors (start, length)
     - ``cdc_fifo`` ``u_frames``, depth 16
     - 8 ns pointers, 16 ns data
     - 1.62 ns
   * - ``core_clk``
     - each link: ``tx_sclk``
     - credit words
     - ``cdc_fifo`` ``u_credits``, depth 16
     - 8 ns pointers, 16 ns data
     - 1.56 ns
   * - ``core_clk``
     - each link: ``tx_sclk``
     - transmit and replay buffer (1,024 words network, 4,096 host)
     - dual-clock block RAM ``u_txbuf``
     - array only
     - array only, no routed net
   * - ``tx_sclk``
     - each link: ``core_clk``
     - transmit buffer free pointer
     - ``cdc_gray`` ``u_free_pointer``
     - 8 ns
     - 1.55 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - frames acknowledged, 16 bits
     - ``cdc_gray`` ``u_frames_acknowledged``
     - 8 ns
     - 1.46 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - retrain count, 16 bits
     - ``cdc_gray`` ``u_retrains``, no follower
     - 8 ns
     - 1.62 ns
   * - ``rx_sclk``
     - each link: ``core_clk``
     - CRC error count, 16 bits
     - ``cdc_gray`` ``u_crc_errors``, no follower
     - 8 ns
     - 2.14 ns
   * - ``rx_sclk``
     - each link: ``core_clk``
     - counter events (CRC errors, NAKs sent, NAKs received), three 4-bit
       counts
     - ``cdc_count`` ``u_rx_counts``, one ``cdc_gray`` a count, no follower
     - 8 ns
     - 1.77 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - counter events (replays, retrains, acknowledgement time-outs), three
       4-bit counts
     - ``cdc_count`` ``u_tx_counts``, one ``cdc_gray`` a count, no follower
     - 8 ns
     - 1.54 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - link up
     - ``cdc_sync`` ``u_link_up``
     - 8 ns
     - 1.70 ns
   * - ``tx_sclk``
     - each link: ``core_clk``
     - retrain done
     - ``cdc_pulse`` ``u_retrain_done``
     - 8 ns
     - 1.25 ns

Each ``link_commit_fifo`` contains two ``cdc_gray`` instances and each
``cdc_fifo`` two ``cdc_sync`` instances on its own Gray pointers, one for each
pointer, and both pointers follow the bounds above. A ``cdc_fifo`` holds its
write pointer for one write cycle after the entry is written before it
crosses. A ``cdc_gray`` loads its Gray register from the next published count,
in the same edge as the count itself, and decodes the destination count from
its second synchronizer stage without a register of its own. The decode is
therefore an ordinary path of the destination domain, and no routed net of a
crossing changes. Before the latency cut (run record "Protocol engine latency
cut") a ``cdc_fifo`` held its pointer for two cycles, and a ``cdc_gray`` took
one more cycle in its source (with a follower) and one in its destination.
The cut takes two cycles off the header stream of each link and one off the
frame descriptors. The ``payload_done`` count steps by
at most one a cycle, also at a flush, which moves it to the receive index, at
most one frame ahead. The host
link has no peer credit FIFO, because the host bridge grants no credits.
Each ``cdc_count`` counts its events in the source domain and crosses the
count like the other ``cdc_gray`` counts. On the core side it passes on the
difference from the count it saw a cycle before, at most three a cycle (two
source edges at 100 ppm and one held back by the synchronizer), and a
simulation assertion checks that bound. Both sides are reset by the link's own
resets, and the core side of the receive counts also until the receive domain
has left its reset, so a reset of a link domain alone restarts the count on both sides together and adds
nothing to the counters in the register block.
Two ``cdc_pulse`` pulses closer than three destination cycles merge into one.
The retrain request and the retrain trigger are single events, and the
receiver restart is sent once a training, so a merge only drops a duplicate.
A merge in ``u_restart`` or ``u_restart_echo`` drops two restarts, so
``restart_pending``, which counts restarts sent less restarts taken modulo
two, stays right.

Note that ``u_hold_to_tx`` samples ``core_rst``, which is the single register
``core_request_rst`` passed through a DCCA onto a global net. The buffer has
no logic, so the sampled signal cannot glitch. The global net carries the
reset to about 7,000 flip-flops, which on general wires was the most
congested net of the router (run record "Whole design on grade 8 after the
area work").

The SRAM interface is not a crossing. Its forwarded clock is ``core_clk``
shifted by half a period, and its timing budget is in the Core units note
(SRAM controller, Timing budget).
