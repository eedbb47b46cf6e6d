Whole design with the release rule and the byte writes in their I/O cells
=========================================================================

Commit d8baba8 was placed and routed, four seeds on grade 8 and two on grade 7,
with the settings of ``make -j4 pnr`` and ``make -j2 pnr7 SEEDS="1 2"``
(nextpnr 0.11.1, static placer, router1, the block RAM anchors, three threads a
seed), six runs at once on a 15-core machine. The grade-8 make first stopped
before placing, because the three makes started side by side (pack, pnr and
pnr7) raced on one temporary file of the synthesis stage's input hash; it was
started again ten minutes later, and the flow now gives each make its own
file. Its RTL adds to that of run F
(commit a0f79b2, record "Whole design with the credit grant, and where the
router is congested") the pin-level mends of the receive-domain reset, the
payload check, get responses, disabled endpoints with open messages, the
engine's busy count, single protocol error reports, posted pools after a split
write and the acknowledgement timer, the SRAM data enables and byte writes in
their I/O cells, and the control-frame sequence rule with the release words
held with the header stream.

Byte writes in their I/O cells
------------------------------

The first attempt at 5995a0d stopped in the pack::

   ERROR: Failed to pack flipflop 'u_core.u_sram.byte_write_out_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

nextpnr refuses a marked flop whose output does not drive exactly one pad.
The core writes whole words, so the four byte-write flops had the same input
and yosys merged them into one flop driving four pads. The SRAM controller
alone, with its byte writes tied the way the core ties them, showed the same
error, and the single flop's output was connected to all four bits of
``sram_bw_n``. Each byte write is now its own flop marked ``keep``. The same
test then packed all four into IOLOGIC, and so did the whole design (``make
pack`` at 47d659e and at d8baba8).

Placement
---------

The netlist has 69,984 logic cells of 83,640 (83.7 %), against 68,819 at
a0f79b2. The placer's own timing estimates, which in run F were 20 to 25 MHz
below the routed ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
   * - 8, seed 1
     - 64.60 MHz
     - 102.68 MHz
     - 107.40 MHz
     - 147.15 MHz
     - 123.99 MHz
   * - 8, seed 2
     - 70.50 MHz
     - 112.73 MHz
     - 109.12 MHz
     - 149.37 MHz
     - 124.36 MHz
   * - 8, seed 3
     - 70.28 MHz
     - 98.41 MHz
     - 106.95 MHz
     - 146.52 MHz
     - 128.32 MHz
   * - 8, seed 4
     - 65.60 MHz
     - 99.62 MHz
     - 108.39 MHz
     - 147.15 MHz
     - 124.95 MHz
   * - 7, seed 1
     - 57.46 MHz
     - 91.80 MHz
     - 93.06 MHz
     - 119.23 MHz
     - 112.31 MHz
   * - 7, seed 2
     - 58.67 MHz
     - 88.90 MHz
     - 84.16 MHz
     - 126.10 MHz
     - 112.31 MHz

Routed seeds
------------

``flow/timing_report.py`` with the flow's targets, bounds and SRAM pin checks
on each routed report:

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
     - router1 time
   * - 8, seed 4
     - 87.20 MHz
     - 120.9 MHz
     - 153.9 MHz
     - 131.3 MHz
     - 135.4 MHz
     - 11,695 s
   * - 7, seed 1
     - 74.05 MHz
     - 102.9 MHz
     - 129.7 MHz
     - 107.8 MHz
     - 130.8 MHz
     - 10,230 s
   * - 7, seed 2
     - 77.02 MHz
     - 109.6 MHz
     - 120.7 MHz
     - 113.3 MHz
     - 122.6 MHz
     - 11,611 s

Grade-8 seeds 1, 2 and 3 did not finish. Over their last nine minutes their
router1 queues fell by 103, 538 and 245 arcs, the pattern of run F's
unfinished seeds, and the runs were stopped so that this record could land:

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - Router1 time at the stop
     - Arcs queued at the stop
   * - 8, seed 1 (committed)
     - 12,772 s
     - 15,830
   * - 8, seed 2
     - 12,901 s
     - 9,394
   * - 8, seed 3
     - 12,796 s
     - 15,914

So only one of the four grade-8 seeds is reported, and not the committed one.

No routed seed meets every clock, so the sign-off rule (the committed seed
and one other) is not met on either grade. Against run F the grade-8
``core_clk`` is lower (run F: 88.50 to 93.30 MHz on three seeds) and so is
grade 7 (run F: 80.70 and 78.22 MHz).

Every SRAM register sits in its I/O cell on every routed seed: the pin checks
of ``SRAM_PIN_OPTIONS`` (forwarded clock, address, control, the four byte
writes, and the output, input and tristate registers of the 36 data pins)
report nothing. The same check failed by design on the byte writes before
47d659e, and its self-test still catches a byte write moved to the fabric.

No report has a hold violation line, which is not a hold check (record
"Hold check").

Crossings
---------

``flow/crossing_list.py`` reads the crossing table of the Clock and reset
plan and matches every routed arc between clocks to a row. Its first run, on
grade-7 seed 1, failed on two things, both mended in the list before the
other seeds were read:

* the transmitter's reset copy ``tx_line_reset``, set asynchronously from the
  link reset, was not listed (5.82 ns on that seed);
* the clock-tree controls (``gearbox_rst`` and ``clocks_stopped`` into CLKDIVF
  and ECLKSYNCB, ``link_rst`` into the receive CLKDIVF) have arcs that nextpnr
  reports into asynchronous sinks, which the first version ignored.

With the list mended the check passes on every routed seed. The worst arcs
over grade-8 seed 4 and both grade-7 seeds are:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Bound
     - Worst routed arc
   * - ``rx_rst`` into ``u_core_rx_reset`` and ``u_tx_rx_reset``
     - release timed
     - 4.14 ns (assertion arcs; the release is a path of the destination clock)
   * - restart taken, ``u_restart_echo``
     - 8 ns
     - 1.37 ns
   * - every other crossing between link and core clocks
     - 8 ns
     - 2.48 ns (``payload_done``)
   * - clock-tree controls from ``ref_clk``
     - 160 ns
     - 10.01 ns

The PLL's LOCK outputs and the ``rst_n`` pin have no arc in the report,
because nextpnr times neither source. Both are levels into two-flop
synchronizers.

Core clock
----------

The worst ``core_clk`` path is the same as in run F on grade 8 and on grade-7
seed 1: from the register block's ``split`` register across the device into
match unit 0 (11.47 ns on grade-8 seed 4, 9.45 ns of it routing; 13.50 ns on
grade-7 seed 1). ``flow/endpoint_summary.py`` counts 4,355 of 97,614
endpoints over 8 ns on grade-8 seed 4, and 12,147 and 11,665 on the grade-7
seeds. New in this netlist is the classifier's slot table
(``accepted_slots``, 16 endpoints by 16 slots, added for the slot cut at a
release): 818 endpoints over 8 ns on grade-8 seed 4, at most 11.27 ns, and
about 1,100 on each grade-7 seed, at most 12.5 ns. The worst of them end at
the table's clock enables; the paths were not traced further.

The receive clocks fail inside the receivers on the path that run F found,
from a header-stream or credit FIFO's synchronized read pointer through the
room comparison into ``overflow`` (8.27 ns on grade-8 seed 4, 9.71 ns on
grade-7 seed 1).

The placement of grade-8 seed 4, one colour a unit
(``scripts/placement_png.py``):

.. image:: 2026-12-22-placement-d8baba8.png

Not run
-------

* Grade-8 seeds 1 to 3 were not routed to the end (above).
* The release summary (``make release``) was not run as one target. Its steps
  ran one by one on the RTL of d8baba8: ``make model`` and ``make
  model-plants`` (at ecf1593), ``make ooc`` for the match unit and the
  protocol engine, ``make top-long``, ``make coverage``, ``make
  netlist-smoke`` and ``make four-state``, whose all-unknown start still
  fails as listed in the README.
* The bitstream was not packed.
