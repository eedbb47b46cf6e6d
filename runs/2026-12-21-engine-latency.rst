Protocol engine latency cut
===========================

``top_latency_one_bin`` missed the 1 us bar by 63 and 71 ns at commit 2421b33.
The path around the 63-entry walk took 71 core cycles, 23 of them in the
protocol engine, against the 59 that the Specification allows. Three commits
cut it to 58 cycles, and the case now passes for both payloads.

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

Results
-------

Each column ran ``tb/top/run_cases.sh`` on the ``make top-build`` of a tree
with that commit's RTL, and ``make top-test`` at commit 5170218 repeated the
short figures of the last column. The trees of the last two columns registered
the two any-request flags of the grant instead of forming them from the
registered requests, which gives the same grants in every cycle. The
full-length cases ran one simulation each (up to seven at a time, 353 to 879 s
a case):

.. list-table::
   :header-rows: 1

   * - Case, figure
     - 2421b33
     - 53655c7 (``cdc_gray``)
     - 051551a (engine)
     - f13902e (``cdc_fifo``)
     - Bar
   * - ``top_latency_one_bin``, 36 bytes, worst
     - 1,063 ns
     - 1,047 ns
     - 975 ns
     - 967 ns
     - 1,000 ns, met
   * - ``top_latency_one_bin``, 256 bytes, worst
     - 1,071 ns
     - 1,055 ns
     - 975 ns
     - 967 ns
     - 1,000 ns, met
   * - ``top_latency``, worst
     - 567 ns
     - 551 ns
     - 479 ns
     - 471 ns
     - 1,000 ns, met
   * - ``top_latency_frame_crc``, worst
     - 711 ns
     - 703 ns
     - 703 ns
     - 695 ns
     - 1,000 ns, met
   * - ``top_long_line_rate``, header rate
     - 7.812 M/s
     - not run
     - 7.812 M/s
     - 7.812 M/s
     - 7.8 M/s, met
   * - ``top_long_line_rate``, mean, 99th percentile, worst
     - 635.2, 719, 1,055 ns
     - not run
     - 596.0, 671, 799 ns
     - 589.5, 663, 911 ns
     - 1,000 ns, met since 051551a
   * - ``top_long_line_rate_one_bin``, mean, 99th percentile, worst
     - 916.4, 1,271, 1,447 ns
     - not run
     - 870.8, 1,255, 1,423 ns
     - 864.4, 1,247, 1,463 ns
     - 1,000 ns, not met

Stages of ``top_latency_one_bin``, mean core cycles, the same for both payloads:

.. list-table::
   :header-rows: 1

   * - Stage
     - 2421b33
     - f13902e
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

From the log of ``top_latency_one_bin`` at f13902e::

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

The aim of 155 MHz on grade 8 is missed on the default seed by 0.8 MHz. The
first version of the engine change reached 151.6 and 127.2 MHz: its gather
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
* Three full-length cases (``top_long_line_rate``, ``top_long_four_endpoints``,
  ``top_long_rendezvous_mixed``) meet their bars but end with an error capture
  of code 0x07, a matched header whose in-flight entry is not in the posted
  state, which the model does not expect. ``top_long_line_rate`` does the same
  at commit 2421b33, and it also missed its latency bar there (1,055 ns). The
  other two were not run at 2421b33. The cause was not traced, and since the
  landed data checked, it may be a stale read of the entry state.
* ``top_long_line_rate_one_bin`` still misses the bar at line rate, where a
  header waits behind the walk of the one before it and LANDs queue on the
  96 % loaded host link.
* The whole design was not placed and routed, so the routed delays of the
  changed crossings and the timing of the paths between units are not
  measured. A ``cdc_gray`` destination count is now decoded after the
  synchronizer without a register, which puts two or three LUT levels in front
  of paths such as ``payload_done`` into the landing unit across the device. The release checks (coverage, netlist smoke test,
  four-state run) were not run.
