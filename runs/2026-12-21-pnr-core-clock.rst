Whole design on grades 8 and 7 with the rendezvous logic
========================================================

Run A routed the design before the get window on four seeds, with
``core_clk`` at 75.9 to 81.4 MHz against 125 MHz. Of the two netlists with
the rendezvous logic, counters and trace, one seed of commit c2740c3 routed,
after 3 h 20 min of router1, with ``core_clk`` at 88.73 MHz and every crossing
within its bound, and the network transmit clock at 110.71 MHz. No seed of the
final netlist (commit 1b99406) finished routing on either grade before the
runs were stopped, so its routed figures are open. The worst ``core_clk`` path
of the routed seed still runs from a link's core reset across the device into
the credit unit, and the network transmit clock still fails on its reset
register, placed far from the transmitter.

All runs are nextpnr 0.11.1 (``make -j4 pnr`` and ``make -j2 pnr7
SEEDS="1 2"``, static placer, router1, the block RAM anchors), two placer
threads a seed, with other jobs on the machine. The reports of run A were read
on the machine that made them and are not kept, so its figures below are the
ones noted at the time.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Seeds
     - Result
   * - A
     - commit d001872 (queue store pick a cycle ahead, header stream block
       RAMs anchored beside the queue store)
     - grade 8, 1 to 4
     - all routed; ``core_clk`` 81.0, 75.9, 76.1 and 81.4 MHz; network
       transmit 121.4, 120.3, 127.7 and 138.0 MHz (seeds 1 and 2 fail);
       network receive 129.8 to 138.3 MHz, host clocks 134 MHz or more
   * - B
     - commit af611a4 (rendezvous get window, counters and trace merged)
     - grade 8, 1 to 4
     - stopped in the pre-place step: the network link had 15 block RAMs for
       14 anchor sites. Commit 1ab728c gave it 15 sites and made ``make
       pack`` run the anchor script on the synthesized netlist, which failed
       on the old plan and passes on the new one.
   * - C
     - commit c2740c3 (the get window, counters, trace, credit hints, the
       threshold fix), 68,816 logic cells
     - grade 8, 1 to 4; grade 7, 1 and 2
     - seed 1 routed after 11,971 s of router1: ``core_clk`` 88.73 MHz,
       network transmit 110.71 MHz (both fail), network receive 133.26,
       host receive 144.45, host transmit 136.05 MHz; every crossing within
       its bound; no hold line. The other seeds did not finish (table
       below).
   * - D
     - commit 1b99406 (the final netlist: the engine's latency cut, the match
       unit mapping, the write queue and holder fixes), 68,741 logic cells
     - grade 8, 1 to 4; grade 7, 1 and 2
     - placed; no seed finished routing (table below)

Run A: where ``core_clk`` was lost
----------------------------------

``flow/endpoint_summary.py`` counts the ``core_clk`` endpoints whose arrival
is over 8 ns, by unit, from a report's detailed net timings. On the four seeds
of run A 8,500 to 9,400 endpoints were over, almost all inside the match
endpoints (10 to 12 ns). The rest, each with the change it led to:

.. list-table::
   :header-rows: 1

   * - Path
     - Arrival
     - Change
   * - network header stream into the classifier's word enables
     - about 11 ns
     - the stream's close and pause gate became a register of its own
       (commit 91af41c)
   * - core reset through the network link's peer credit word into the
       credit unit's message state
     - 13.1 ns
     - peer credit word registered beside the credit unit, no reset as a data
       input (credit merge, before commit af611a4)
   * - queue store pick
     - 11.3 to 11.9 ns
     - none; the store meets 161.8 MHz out of context
   * - register block split write enable
     - 10.7 ns
     - endpoint empty flags registered in the core (commit a247d81)
   * - protocol engine into the credit unit's work flags
     - 12.1 ns
     - none
   * - landing unit ``own_free_valid``
     - 10.9 ns
     - none

On seeds 1 and 2 the network transmit clock failed on one path, from the
transmitter's reset register, which the placer put at X68 beside the training
logic, to the LSR of the transmitter at X3 (8.2 and 8.3 ns).

Run C, seed 1: the routed netlist with the get window
-----------------------------------------------------

``flow/endpoint_summary.py`` on the report of seed 1 counts 7,248
``core_clk`` endpoints over 8 ns of 96,245 (8,500 to 9,400 in run A), worst
arrival 11.27 ns. Sixteen groups of 181 to 658 endpoints lie inside the match
endpoints, with worst arrivals of 8.8 to 10.9 ns, into the candidate,
result, free-list and newest-entry registers. Outside them:

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints over 8 ns
     - Worst arrival
   * - queue store (block RAM address)
     - 124
     - 10.60 ns
   * - classifier (host word enables)
     - 116
     - 9.39 ns
   * - credit unit (network pool work flags)
     - 106
     - 11.27 ns
   * - protocol engine (landing count)
     - 91
     - 10.06 ns
   * - network link into the classifier
     - 35
     - 8.80 ns

The worst path starts at the network link's core reset register
(``u_net_link.u_core_reset``), goes through ``core_closed``, the pause
synchronizer output and the peer credit FIFO's take into ``credit_valid`` and
the credit unit's work flags: six LUTs and 9.79 ns of routing out of 11.27 ns.
The peer credit word is registered beside the credit unit, but its valid is
still gated by the link's close and pause flags in the same cycle, so the
reset remains a data input of a path that crosses the device. The network
transmit clock fails on the same kind of path as in run A: the
transmitter's reset register (``u_net_link.u_tx_reset``) sits at X68, Y47,
and its net reaches the transmitter's counters at X6 after 3.56 ns, 7.92 ns of
routing in a 9.03 ns path.

Worst crossing paths (``flow/timing_report.py`` on seed 1): 1.64 ns from the
host transmit clock into ``core_clk`` against 8 ns, and 6.30 ns from
``ref_clk`` into the network transmit clock against 160 ns.

Runs C and D: routing that did not finish
-----------------------------------------

Both netlists with the get window placed normally, in 25 to 30 minutes a seed,
but router1 finished only seed 1 of run C before the runs had to be stopped.
Seeds 3 and 4 and both grade-7 seeds of run C were stopped after about 68
minutes of routing, to leave the machine to run D. Router1 reports the arcs
still in its queue every 1,000 iterations, out of about 306,700:

.. list-table::
   :header-rows: 1

   * - Run, grade, seed
     - Router1 time
     - At the stop
   * - C, grade 8, seed 1
     - 11,971 s
     - routed
   * - C, grade 8, seed 2
     - 12,474 s
     - 16,721 arcs queued
   * - C, grade 8, seed 3
     - 4,069 s
     - 55,671 arcs queued
   * - C, grade 8, seed 4
     - 4,067 s
     - 72,077 arcs queued
   * - C, grade 7, seed 1
     - 4,080 s
     - 56,462 arcs queued
   * - C, grade 7, seed 2
     - 4,034 s
     - 64,616 arcs queued
   * - D, grade 8, seed 1
     - 6,567 s
     - 62,250 arcs queued
   * - D, grade 8, seed 2
     - 6,529 s
     - 69,999 arcs queued
   * - D, grade 8, seed 3
     - 6,621 s
     - 64,925 arcs queued
   * - D, grade 8, seed 4
     - 6,534 s
     - 66,525 arcs queued
   * - D, grade 7, seed 1
     - 6,469 s
     - 64,031 arcs queued
   * - D, grade 7, seed 2
     - 6,488 s
     - 63,827 arcs queued

Run A's router1 finished each seed in about 50 minutes. The two later
netlists are larger (68,741 to 68,816 logic cells, 82 % of the device, after
the get window, counters and trace added about 7,000) and their placements
carry more wire: seed 1 of run D placed at 565,734 (nextpnr's wirelength)
against 498,031 for the 66,380-cell netlist of the record "Whole design on
grade 8 with block RAM anchors". The queue fell steadily for the first hour
and then by a few hundred arcs a minute, with each batch of 1,000 iterations
taking up to 86 s, which is the pattern of a router ripping up the same
congested nets. Seed 1 of run C took 11,971 s in all. We did not find where the congestion sits, because router1
prints no map of it.

The placer's own timing estimates are all we have for these netlists. In run
A they were 55 to 59 MHz for ``core_clk`` against 75.9 to 81.4 MHz routed, so
they are a lower bound and not a result:

.. list-table::
   :header-rows: 1

   * - Run, grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
   * - C, grade 8, seed 1
     - 63.30 MHz
     - 91.69 MHz
     - 76.09 MHz
     - 152.77 MHz
     - 109.94 MHz
   * - C, grade 8, seed 2
     - 65.36 MHz
     - 83.61 MHz
     - 77.18 MHz
     - 152.46 MHz
     - 117.12 MHz
   * - C, grade 8, seed 3
     - 65.09 MHz
     - 87.62 MHz
     - 79.07 MHz
     - 155.38 MHz
     - 112.65 MHz
   * - C, grade 8, seed 4
     - 65.89 MHz
     - 89.16 MHz
     - 76.45 MHz
     - 149.50 MHz
     - 104.68 MHz
   * - C, grade 7, seed 1
     - 57.95 MHz
     - 75.15 MHz
     - 70.00 MHz
     - 111.61 MHz
     - 93.15 MHz
   * - C, grade 7, seed 2
     - 57.24 MHz
     - 77.63 MHz
     - 67.33 MHz
     - 136.39 MHz
     - 90.12 MHz
   * - D, grade 8, seed 1
     - 64.83 MHz
     - 102.03 MHz
     - 81.47 MHz
     - 131.15 MHz
     - 113.03 MHz
   * - D, grade 8, seed 2
     - 62.32 MHz
     - 116.20 MHz
     - 78.68 MHz
     - 136.71 MHz
     - 118.85 MHz
   * - D, grade 8, seed 3
     - 67.26 MHz
     - 110.41 MHz
     - 77.92 MHz
     - 148.15 MHz
     - 118.53 MHz
   * - D, grade 8, seed 4
     - 66.71 MHz
     - 106.83 MHz
     - 68.64 MHz
     - 139.06 MHz
     - 121.20 MHz
   * - D, grade 7, seed 1
     - 57.24 MHz
     - 96.29 MHz
     - 66.69 MHz
     - 119.16 MHz
     - 102.60 MHz
   * - D, grade 7, seed 2
     - 58.90 MHz
     - 95.63 MHz
     - 70.00 MHz
     - 130.26 MHz
     - 98.35 MHz

The placement of run D, seed 1 on grade 8 (``--no-route``, same settings),
one colour a unit (``scripts/placement_png.py``): the protocol engine along
the top (red), the match units in their block RAM bands (0 magenta, 1 blue,
2 lime, 3 green, 4 purple, 5 cyan, 6 yellow, 7 orange), the network link on
the left (pink), the host link on the right (lavender), and the classifier
(navy), credits (maroon), queue store (olive), registers (teal) and landing
unit (brown) in the middle.

.. image:: 2026-12-21-placement-1b99406.png

What was not checked: no routed timing, crossing check, hold line or
endpoint summary exists for runs C and D, on either grade. The routed
figures of the final netlist, and every grade-7 figure of it, remain open.
Reducing the logic (the protocol engine at 6,441 LUT4 against 5,000, the
register block at 3,791 LUT equivalents) and with it the wire demand is the
first thing to try before the next routing.

Out of context by unit
----------------------

Each unit alone at 167 MHz (``make ooc OOC_TOP=<unit>``), from the notes that
give each figure. A median is over five placements, other figures are one
placement on the default seed.

.. list-table::
   :header-rows: 1

   * - Unit
     - Commit
     - Grade 8
     - Grade 7
   * - match unit (median of five)
     - 14937e8
     - 125.4 MHz
     - 111.1 MHz
   * - protocol engine with the get window and the latency cut
     - 6007628
     - 160.3 MHz
     - 129.6 MHz
   * - queue store
     - 5f3a619
     - 161.8 MHz
     - 143.5 MHz
   * - classifier with the drop queue
     - e28290a
     - 197.4 MHz
     - 166.9 MHz
   * - credit unit
     - e9a50a7
     - 178.7 MHz
     - 153.2 MHz
   * - landing unit
     - cff4da9
     - 174.9 MHz
     - 153.5 MHz
   * - register block
     - as in the Core note (Registers, Timing and size)
     - 170.0 MHz
     - 144.5 MHz
   * - link receiver
     - 4d92222
     - 193.4 MHz
     - 181.3 MHz

Only the match unit is below the 125 MHz core clock on its own, on grade 7.
The match unit, the protocol engine and the queue store miss 167 MHz on
grade 8, and only the link receiver reaches it on grade 7 (the classifier
misses by 0.1 MHz).
