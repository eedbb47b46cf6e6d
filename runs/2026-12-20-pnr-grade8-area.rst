Whole design on grade 8 after the area work
===========================================

The whole design now packs into 79.3 % of the logic cells, down from
95.9 %, and places legally on every seed, with and without regions for the
match units. Routing did not converge on any seed with either router. The
router's overuse falls for the first seven to nine iterations of router2 and
then grows again, so the design is still too hard to route, not only too
full. There is no routed Fmax, crossing delay or hold figure yet.

Utilization
-----------

``make synth pack`` at each commit (``flow/utilization.py`` on the pack
report):

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells (TRELLIS_COMB)
     - Flip-flops
     - DP16KD
   * - 25475a7 (previous record)
     - 80,169 (95.9 %)
     - 41,117
     - 177
   * - 125be06 (protocol engine, credit and landing units)
     - 76,046 (90.9 %)
     - 39,511
     - 181
   * - 6187fc1 (also both links and the match unit)
     - 66,308 (79.3 %)
     - 39,495
     - 182

By unit, ``make synth-units`` at 6187fc1 (LUT equivalents, LUT4 = 1,
CCU2C = 2, DPR16X4 = 6): match units 47,131 (5,891 a unit with the hierarchy
kept), protocol engine 4,827, network link 4,117, host link 3,864, landing
unit 2,230, credit unit 2,136, registers 1,480, classifier 451. Nothing was
made smaller in entries, depths, endpoints or rates. What each unit changed
is in the core, link and match unit notes.

Runs
----

All runs are nextpnr 0.11.1 on grade 8 with ``--placer static``.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Router and options
     - Seeds
     - Overused wires by iteration
   * - router2 probe
     - 25475a7 (95.9 %)
     - router2, 4 threads
     - 1, 2
     - seed 2: 132,025, 92,733, 72,290, 62,478, 59,074, 58,911, then up to
       74,536 at iteration 10
   * - router2
     - 125be06 (90.9 %)
     - router2, 2 threads
     - 2
     - 120,930 at iteration 1, 37,382 at iteration 7, 40,943 at 10
   * - ``make -j4 pnr``
     - 6187fc1 (79.3 %)
     - router2, 3 threads
     - 1 to 4
     - seed 2: 102,222, 66,254, 46,942, 36,578, 31,062, 28,556, 27,369,
       27,272, 27,270, then up to 52,371 at iteration 22; seed 1 lowest
       31,689 at iteration 8, 46,022 at 18; seeds 3 and 4 stopped at 47,332
       and 43,532
   * - no timing weights
     - 6187fc1
     - router2, ``--no-tmdriv``
     - 1, 2
     - lowest about 30,000, then 44,503 and 50,573 by iterations 13 and
       16, the same course
   * - match unit regions
     - 6187fc1
     - router2, ``--pre-place constraints/floorplan.py``
     - 1, 2
     - lowest 40,892 and 42,910 at iteration 7, then growing
   * - router1
     - 6187fc1
     - router1
     - 1, 2
     - 220,032 and 271,131 arcs still to route after 103 and 95 minutes of
       routing, falling by a few hundred a minute
   * - core reset on a global net
     - 8132cec (79.3 %)
     - router2, 2 threads
     - 1, 2
     - seed 1: 101,086, 64,970, 44,902, 34,453, 29,499, 26,684, 25,641,
       25,239, then up to 38,441 at iteration 19; seed 2 lowest 23,659 at
       iteration 8, 44,408 at 20
   * - heap placer
     - 8132cec
     - ``--placer heap --placer-heap-beta 0.82``, router2
     - 1, 2
     - 118,500 and 117,186 at iteration 1, 72,487 and 63,290 at iterations
       3 and 4, worse than the static placer at the same iteration; core_clk
       estimated at 38.5 and 48.2 MHz

Router1 on the 95.9 % netlist (previous record) stalled near 218,000 arcs.
On the 79.3 % netlist it needed fewer rip-ups but still had 262,000 arcs to
route after half an hour and 220,000 after 103 minutes. Router2 is now the flow's router
(``ROUTER = router2`` in ``flow/flow.mk``), because it reached a few per cent
of overused wires within half an hour on every netlist.

Where the congestion is
-----------------------

A fifth seed ran with ``--router2-heatmap``. In its sixth iteration the
overused wires were the short general wires (V02 8,818, H02 6,554, H06
6,220, H01 2,952) and the tile-local input wires (7,120). About two thirds
of the V02 and H02 wires were in use once. By coordinate, the overuse sat in
the band Y14 to Y32 between X38 and X90, around the first block RAM row
(Y22), at three to four times the level elsewhere. By net, the nets of match
units 3, 5, 7 and 4 carried about 19,000, 19,000, 15,000 and 9,500 of the
89,000 overused wire uses, against 2,000 to 6,000 for the others. The most
congested single net was ``core_rst`` (7,122 loads, 6,787 of them flip-flop
LSR inputs, routed on general wires because nextpnr promotes only clocks to
global nets). Commit 8132cec drives it through a DCCA onto a global net, and
the lowest overuse of seeds 1 and 2 fell from 31,689 and 27,272 wires to
25,239 and 23,659, but the course stayed the same.

The placement itself is even. In a placement without routing (seed 2,
commit 8132cec, ``--no-route --write``) 10,379 of the 10,455 logic tiles hold
logic, and the logic cells of every match unit fill 79 to 82 % of the LUT
sites of the tiles where that unit is the majority, the same as the rest of
the engine (79 %). No unit is packed tighter than the others, so the
overuse comes from how many wires the nets need, not from crowded tiles.

Regions that keep each match unit in the band of its block RAM row
(``constraints/floorplan.py``, two units a row, one in each half) were
honoured by the placer (placement picture), but they made the overuse worse,
not better. Turning off the timing weights did not change the course either,
so the timing weights are not what keeps the router from converging.

Post-placement estimates
------------------------

From each run's log, before routing (MHz, target 125 for every clock):

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk
     - net rx
     - net tx
     - host rx
     - host tx
   * - ``make pnr`` seed 1
     - 51.08
     - 56.17
     - 89.97
     - 139.66
     - 137.02
   * - ``make pnr`` seed 2
     - 55.64
     - 58.69
     - 108.12
     - 149.77
     - 136.59
   * - regions, seed 1
     - 44.99
     - 101.94
     - 119.49
     - 92.44
     - 102.68
   * - no timing weights, seed 1
     - 48.80
     - 43.80
     - 91.84
     - 102.40
     - 119.66

The core clock is estimated at under half its target although every unit
out of context reaches at least 124 MHz on grade 8, so the long paths run
between units (classifier, match units, protocol engine). The critical
paths were not printed, because no run finished routing. The network
receive clock is estimated at 44 to 59 MHz without regions, although
``link_rx`` alone reaches 195.6 MHz, so its long paths also leave the
module (the lanes, the receive buffer or the crossings).

Placement picture
-----------------

The picture of this record, since replaced by the routed placement of the
record "Whole design on grade 8 with block RAM anchors", was the placement
with regions (seed 1, ``--no-route``, commit 6187fc1), drawn by
``scripts/placement_png.py``, one colour a unit. The eight match units fill
their bands (unit 0 orange and unit 1 green in the top row, 2 yellow and 3
blue, 4 cyan and 5 purple, 6 magenta and 7 red at the bottom), the protocol
engine (yellow-green) spreads through the top half, the network link (pink)
sits at the left edge and the host link (teal) at the right.

What failed and what comes next
-------------------------------

* No seed routed, so there is no routed Fmax, crossing delay or hold figure,
  and the timing report's sign-off rule was not applied. Grade 7 was not run.
* The runs were stopped when the session's work was landed; the overuse of
  every router2 seed had been growing for several iterations.
* The next steps are to cut the wire demand, not only the cell count: find
  why units 3, 5 and 7 carry four times the congestion of the others, and
  look at the match unit's RAM port nets, which dominate its congested nets.
  Router1 was still making progress when stopped, but at its pace the
  remaining 220,000 arcs would take many hours, and it may stall as it did
  at 95.9 %. The core clock needs the
  inter-unit paths registered.
