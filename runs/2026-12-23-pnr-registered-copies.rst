Whole design with the split, salt and slot table registered where they are used
================================================================================

The RTL of d8baba8 routed on one grade-8 seed of four, and its ``core_clk``
fell below the lowest figure of run F (88.50 MHz on grade 8, 78.2 MHz on
grade 7). Two of its failing path groups were traced to their source:

* The worst path (11.47 ns on grade-8 seed 4) ran from the register block's
  ``split`` register across the device into match unit 0, through the
  endpoint's comparison of the split with its last value, into the resets of
  its free lists, walk and renumbering pass. The salt went the same way into
  the hash logic of all sixteen endpoints.
* The classifier's slot table (818 endpoints over 8 ns) took the clock enables
  of its 256 bits from the dispatch decision: the push of a network frame,
  which depends on the registered endpoint checks, the host side's turn and
  the two-cycle push spacing, and then the decode of endpoint and slot.

Commit a65e6d8 gives each endpoint its own copy of the split a cycle later,
with the change pulse from a register, each match unit its own copy of the
salt, and the slot table a registered change that is written a cycle after
the push. The split and salt only change while their endpoints are disabled
and empty, and the table's read of the next frame comes three cycles after a
push at the earliest (Core units note, Classifier). The short top-level cases
(57 pass, the 2 listed misses), the match unit cases (24 pass, 2 listed) and
the long runs (the same figures as d8baba8) were run on it before the place
and route.

Out of context
--------------

The classifier alone (``make ooc OOC_TOP=classifier``, one placement a grade):

.. list-table::
   :header-rows: 1

   * - RTL
     - Grade 8
     - Grade 7
     - Worst path
   * - d8baba8
     - 127.2 MHz
     - 114.8 MHz
     - dispatch decision into a slot table clock enable
   * - a65e6d8
     - 147.2 MHz
     - 129.2 MHz
     - ``net_word[1]`` through the 256-to-1 read of the table

The match unit, three placements a grade (seed 1 from ``make ooc``, seeds 2
and 3 with the same nextpnr options):

.. list-table::
   :header-rows: 1

   * - RTL
     - Grade 8, seeds 1, 2, 3
     - Grade 7, seeds 1, 2, 3
   * - d8baba8
     - 131.8, 132.6, 125.4 MHz
     - 114.1, 109.1, 111.1 MHz
   * - a65e6d8
     - 124.9, 126.3, 122.9 MHz
     - 95.6, 116.7, 110.3 MHz

The grade-8 figures of a65e6d8 are lower on all three seeds. Its worst paths
run from the compare registers (``r1_unexp_pairs``, ``r1_handle_pairs``,
``is_cancel``) through the candidate test into the clock enable of the wide
candidate register ``cand_unexp``, logic that the change did not touch; the
same path is the worst of d8baba8's seed 2 (7.54 ns). No worst path starts
at the new ``split_q`` or ``salt_q`` registers. The difference lies in the
mapping and placement of the unchanged candidate logic, and it is not
mended. The
protocol engine gives 160.4 and 136.4 MHz, as at d8baba8.

Where the logic grew
--------------------

``make synth-units`` on a0f79b2 (run F) and a65e6d8, LUT equivalents:

.. list-table::
   :header-rows: 1

   * - Unit
     - a0f79b2
     - a65e6d8
     - Change
   * - classifier
     - 497
     - 1,402
     - +905
   * - protocol engine
     - 8,639
     - 8,824
     - +185
   * - credit unit
     - 2,104
     - 2,195
     - +91
   * - match units
     - 40,282
     - 40,203
     - -79
   * - SRAM controller
     - 48
     - 12
     - -36
   * - both links
     - 8,732
     - 8,766
     - +34
   * - total
     - 67,693
     - 68,786
     - +1,093

Most of the growth since run F is the classifier's slot table: 256 flip-flops,
the write decode and two 256-to-1 reads (the next frame's slot and the cut
scan). It sits beside the middle block RAM row, in the area that the router2
map of run F showed as the most congested. Holding the table in distributed
RAM (two copies of 256 bits for the two reads, cleared by a scan after reset)
would take back most of the 905 LUTs; it is not built.

Placement
---------

Commit a65e6d8 was placed and routed, four seeds on grade 8 and two on
grade 7, with the settings of ``make -j4 pnr`` and ``make -j2 pnr7 SEEDS="1
2"`` (nextpnr 0.11.1, static placer, router1, the block RAM anchors, three
threads a seed), six runs at once on the 15-core machine. The netlist has
69,805 logic cells of 83,640 (83.5 %) and 46,854 flip-flops, against 69,984
at d8baba8 and 68,819 at a0f79b2. The placer's own estimates of
``core_clk`` are 75.61, 78.34, 71.20 and 76.02 MHz on grade-8 seeds 1 to 4
and 63.94 and 62.84 MHz on grade 7 (64.60 to 70.50 and 57.46 to 58.67 MHz at
d8baba8).

Routed seeds
------------

``flow/timing_report.py`` with the flow's targets, bounds, SRAM pin checks and
the floors of ``make pnr`` and ``make pnr7`` on each routed report:

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
     - router1 time
   * - 8, seed 1 (committed)
     - 96.21 MHz
     - 114.98 MHz
     - 141.6 MHz
     - 133.5 MHz
     - 128.2 MHz
     - 17,963 s
   * - 8, seed 2
     - 97.27 MHz
     - 123.43 MHz
     - 138.0 MHz
     - 135.2 MHz
     - 122.99 MHz
     - 18,122 s
   * - 8, seed 3
     - 90.50 MHz
     - 115.89 MHz
     - 140.59 MHz
     - 123.14 MHz
     - 131.72 MHz
     - 12,908 s
   * - 7, seed 1
     - 81.80 MHz
     - 110.80 MHz
     - 123.40 MHz
     - 110.12 MHz
     - 101.47 MHz
     - 15,458 s

Grade-8 seed 4 still had 15,967 arcs queued after 19,152 s of router1, and
grade-7 seed 2 10,635 after 18,958 s. Seed 4 had stayed near 16,000 for the
last forty minutes, and both were stopped so that this record could land. So
three of the four grade-8 seeds are reported routed, the committed seed among
them, and none meets every clock: the sign-off rule is not met on either
grade. Against d8baba8 (one grade-8 seed routed at 87.20 MHz) and run F
(88.50 to 93.30 MHz on three seeds) the grade-8 ``core_clk`` is higher on
two of the three seeds, and the grade-7 seed is above run F's 80.7 and
78.2 MHz.

Every routed seed holds its grade's ``core_clk`` floor (88.5 MHz on grade 8,
78.2 MHz on grade 7, the lowest routed figures of run F), which the reports
of d8baba8 fail (87.20, 74.05 and 77.02 MHz). Every SRAM register sits in its
I/O cell on every routed seed. No report has a hold violation line, which is
not a hold check (record "Hold check").

Grade-8 seeds 1, 2 and 3 have 1,400, 1,111 and 1,656 endpoints over 8 ns
(``flow/endpoint_summary.py``), against 4,355 on d8baba8's seed 4 and about
3,100 on the seeds of run F, and the slot table's clock enables are gone from
the list. On seeds 2 and 3 the worst path runs from the classifier's
registered queue push through the queue store's encoding of the pushed
endpoint, eight LUTs deep, into its block RAM's address (10.28 and 11.05 ns).
On seed 1 it runs from an endpoint's new copy of the split into its
high-water flag ``u_from_high`` (10.39 ns), inside match unit 0, where the
register block's split had crossed the device before. On seed 3 the
classifier's frame release (``net_full``, set and cleared by the dispatch)
has 189 endpoints over 8 ns (up to 10.45 ns), and the protocol engine's
``round_mask`` is the worst path of grade-7 seed 1 (12.22 ns). The receive
clocks fail inside the receivers on the path that run F found, from a header
stream's synchronized read pointer into ``overflow`` (8.10 to 8.70 ns on
grade 8, 9.08 ns on grade-7 seed 1).

Crossings
---------

``flow/crossing_list.py`` passes on every routed seed, and the crossing
list's routed delay column gives the worst arc over them. The worst arc
between link and core clocks is 4.16 ns, a receive-reset assertion whose
release is timed in its own domain. The worst into a synchronizer is the
retrain request, 2.29 ns against 8 ns, and the worst from ``ref_clk`` is
9.29 ns against 160 ns. The PLL LOCK outputs and the ``rst_n`` pin still have no arc.

The placement of grade-8 seed 1, one colour a unit
(``scripts/placement_png.py``):

.. image:: 2026-12-23-placement-a65e6d8.png

Not run
-------

* The release summary (``make release``) was not run as one target. Its
  steps ran one by one on the RTL of a65e6d8: ``make model`` (nine runs pass),
  ``make ooc`` for the classifier, the match unit and the protocol engine,
  ``make top-long`` (3 pass, 4 listed, the same figures as d8baba8), ``make
  coverage`` (98.3 %), ``make netlist-smoke`` (15 of 15) and ``make
  four-state`` (configured start passes with 330,856 checks, the all-unknown
  start still fails as listed).
* The bitstream target stops at its timing check, because the committed seed
  misses its clocks. ``ecppack --compress`` of the committed seed's
  configuration, run by hand, packs without an error; the bitstream is not
  kept.
