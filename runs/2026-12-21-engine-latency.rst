Protocol engine latency cut
===========================

``top_latency_one_bin`` missed the 1 us bar by 63 and 71 ns at commit 2421b33.
The path around the 63-entry walk took 71 core cycles, 23 of them in the
protocol engine, against the 59 that the Specification allows. Three commits
cut it to 58 cycles, and the case now passes for both payloads. The
full-length runs then showed two older faults in the engine's reads, which
two more commits fixed.

Cause and fix
-------------

The engine granted only every other cycle, and a granted operation started its
SRAM reads only after the six front stages. Now a grant is made in any cycle
that does not follow a grant, and an operation that is alone in the front end
issues its reads from F0 on, from a read plan decoded for each endpoint as the
result arrives. Its three words come back while it passes F5 to the queue, and
the gather check counts a word that returns in the same cycle. Two simulation
assertions check the early plan against the queued one and the count of
operations still to issue against the queue. With the handle of the early plan
flipped in one bit, ``top_latency`` stopped at the first assertion::

  %Error: protocol_engine.sv:656: Assertion failed in tb_top.dut.u_core.u_protocol_engine: protocol_engine: early reads of 003e differ from the queued plan

and with ``queue_pop`` added to the issue count it stopped at the second::

  %Error: protocol_engine.sv:651: Assertion failed in tb_top.dut.u_core.u_protocol_engine: protocol_engine: 0 operations before the issue pointer and 1 after it, 0 queued

The header stream of each link crossed two cycles later than it had to,
because ``cdc_gray`` registered its Gray code one cycle after the published
count and its destination count one cycle after the synchronizer. Both
registers are gone, and no routed net of a crossing changed. The frame
descriptors crossed after a two-cycle hold of the ``cdc_fifo`` write pointer,
which is now one cycle.

An earlier version of the same work also crossed the descriptors with no hold
and read ``cdc_fifo`` straight from its distributed RAM. That took two more
cycles off the host link, but the testbench's transmit buffer check then found
the first words of a LAND read 8 ns after their write at its clock phase,
which leaves close to nothing at the worst phase. We kept the output register
and one cycle of hold, which leaves 24 ns in the testbench and two cycles at
any phase.

Two read faults
---------------

Four full-length cases ended with an error capture of code 0x07, a matched
header whose in-flight entry was not in the posted state, after the cut, and
the two that were run at commit 2421b33 did so there too. A copy of the engine
of commit f13902e that printed every such header found 4,723 in the 100,000 of
``top_long_line_rate``::

  DBG 641887000 unknown handle ep 8 handle 2042 word0 a00001000; read of 20420 issued 641767000 early 0 replaced 1 popped 641863000; last word0 write staged 355295000 data 200001000, to SRAM 355303000

In 4,715 of them the holder of word 0 had been patched after its read was
issued, although no write to that entry had been staged since the post. A
patch that arrives in the cycle that clears a holder's replaced flag was
matched against the bank's previous address, so a write of the operation that
had last used the bank overwrote the new read. Commit f33683f drops such a
patch. No write to the new read's entry can be staged in the issue cycle,
because the read waits for it.

In the other 8 the post's write never reached the SRAM. The write queue's room
check is registered, so two more writes can arrive after it, but it kept only
one entry spare. Eight entries then read as an empty queue and were lost. The
same commit keeps two entries spare and adds a simulation assertion for a
staged write that finds the queue full. With the old room check the assertion
stopped ``top_long_line_rate`` at the first lost write::

  [664935000] %Error: protocol_engine.sv:1516: Assertion failed in tb_top.dut.u_core.u_protocol_engine: protocol_engine: a staged write finds the write queue full

With the writes no longer lost, queued reads could fill the queue and stop
EMIT, and ``top_long_line_rate`` had four messages over 1 us around 665 us.
Commit 6007628 sends the queued writes first while the queue and the write
stage hold four or more, which left one (1,151 ns). Commit 2421b33 has one
such message too (1,055 ns at 669.8 us). The figures of commit f13902e in the
tables below come from an engine that lost those writes.

Results
-------

Each column ran ``tb/top/run_cases.sh`` on the ``make top-build`` of a tree
with that commit's RTL, and ``make top-test`` at commits 5170218 and 6007628
repeated the short figures of the last two columns. The trees of 051551a and
f13902e registered
the two any-request flags of the grant instead of forming them from the
registered requests, which gives the same grants in every cycle. The
full-length cases ran one simulation each (up to seven at a time, 262 to 879 s
a case):

.. list-table::
   :header-rows: 1

   * - Case, figure
     - 2421b33
     - 53655c7 (``cdc_gray``)
     - 051551a (engine)
     - f13902e (``cdc_fifo``)
     - 6007628 (faults)
     - Bar
   * - ``top_latency_one_bin``, 36 bytes, worst
     - 1,063 ns
     - 1,047 ns
     - 975 ns
     - 967 ns
     - 967 ns
     - 1,000 ns, met
   * - ``top_latency_one_bin``, 256 bytes, worst
     - 1,071 ns
     - 1,055 ns
     - 975 ns
     - 967 ns
     - 967 ns
     - 1,000 ns, met
   * - ``top_latency``, worst
     - 567 ns
     - 551 ns
     - 479 ns
     - 471 ns
     - 471 ns
     - 1,000 ns, met
   * - ``top_latency_frame_crc``, worst
     - 711 ns
     - 703 ns
     - 703 ns
     - 695 ns
     - 695 ns
     - 1,000 ns, met
   * - ``top_long_line_rate``, header rate
     - 7.812 M/s
     - not run
     - 7.812 M/s
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - ``top_long_line_rate``, mean, 99th percentile, worst
     - 635.2, 719, 1,055 ns
     - not run
     - 596.0, 671, 799 ns
     - 589.5, 663, 911 ns
     - 589.5, 663, 1,151 ns
     - 1,000 ns, not met (one message)
   * - ``top_long_line_rate_one_bin``, mean, 99th percentile, worst
     - 916.4, 1,271, 1,447 ns
     - not run
     - 870.8, 1,255, 1,423 ns
     - 864.4, 1,247, 1,463 ns
     - 863.7, 1,247, 1,391 ns
     - 1,000 ns, not met

Stages of ``top_latency_one_bin``, mean core cycles, the same for both payloads:

.. list-table::
   :header-rows: 1

   * - Stage
     - 2421b33
     - f13902e, 6007628
   * - network link, up to the classifier
     - 12.9
     - 10.9
   * - classifier
     - 6
     - 6
   * - queue store
     - 1
     - 1
   * - match unit, with the protocol engine's grant
     - 76
     - 75
   * - protocol engine
     - 23
     - 15
   * - landing unit, command to frame start
     - 1
     - 1
   * - landing unit, frame start to descriptor
     - 1
     - 1
   * - host link, to the first bit at the pins
     - 12
     - 11

From the log of ``top_latency_one_bin`` at 6007628::

  MEASURE latency_worst 967.0 ns
  MEASURE stage_match 600.0 ns, 600.0 to 600.0 ns, 75.0 cycles
  MEASURE stage_engine 120.0 ns, 120.0 to 120.0 ns, 15.0 cycles
  MEASURE stage_host_pins 88.0 ns, 88.0 to 88.0 ns, 11.0 cycles
    shortest search 600.0 ns, a walk past 63 receives takes at least 504.0 ns
    tb_top.dut.u_host_link.u_txbuf_check: 2004 transmit buffer reads checked, shortest gap after the write 24000 ps

Out of context
--------------

``make ooc OOC_TOP=protocol_engine`` (default seed), and the same netlist
placed again by ``nextpnr-ecp5`` with the flow's options and ``--seed 2`` and
``--seed 3``:

.. list-table::
   :header-rows: 1

   * - Commit
     - LUT4
     - Grade 8, seeds 1, 2, 3
     - Grade 7, seeds 1, 2, 3
   * - 2421b33
     - 5,872
     - 160.8, 160.3, 167.7 MHz
     - 140.3, 134.3, 144.0 MHz
   * - 051551a
     - 6,425
     - 154.2, 159.4, 155.8 MHz
     - 138.7, 142.2, 138.6 MHz
   * - 6007628
     - 6,441
     - 160.3, 165.0, 152.2 MHz
     - 129.6, 143.2, 122.3 MHz

At 051551a the aim of 155 MHz on grade 8 was missed on the default seed by
0.8 MHz, and at 6007628 it is met on that seed. The first version of the engine change reached 151.6 and 127.2 MHz: its gather
check took the returning word through the distributed RAM read of the return
queue (6.60 ns on grade 8)::

  clk-to-q  0.40  0.40 Source return_tags.0.0_RAD_TRELLIS_FF_Q_1.Q
  setup     0.00  6.60 Source head_ready_TRELLIS_FF_Q.DI

With the decode of the next return registered, the worst path on both grades
ran from the landing FIFO's pop into its block RAM read address (144.4 and
121.9 MHz). With the FIFO's valid flag and next head registered as well, the
engine reached 150.8 and 133.3 MHz, and forming the any-request flags of the grant from the registered requests gave the figures
above. The worst paths of the last run are the search of the round-robin grant
into its mask on grade 8 (6.49 ns) and the execute state into the get
window's slot-state write on grade 7 (7.21 ns).

Failed or not checked
---------------------

* ``make top-test`` lists four short cases that fail the same way at commit
  2421b33 (``top_cancel_rts_race``, ``top_r7_core_reset``,
  ``top_registers_counters``, ``top_threshold_error``). Their causes were not
  traced.
* ``top_long_line_rate`` has one message of 100,000 over 1 us, and
  ``top_long_line_rate_one_bin`` still misses the bar at line rate, where a
  header waits behind the walk of the one before it and LANDs queue on the
  96 % loaded host link. Both are listed. The cause of the burst at 665 us
  was not traced.
* The whole design was not placed and routed, so the routed delays of the
  changed crossings and the timing of the paths between units are not
  measured. A ``cdc_gray`` destination count is now decoded after the
  synchronizer without a register, which puts two or three LUT levels in front
  of paths such as ``payload_done`` into the landing unit across the device.
  ``make pack`` passed its utilization check at commit 5170218 (69,570 of
  83,640 logic cells, 195 of 208 block RAMs) and at commit 99a8302 (69,594
  logic cells). The release checks (coverage,
  netlist smoke test, four-state run) were not run.
* No case checks the holders against the SRAM contents directly. The two read
  faults were found only through the error capture of the full-length runs.
