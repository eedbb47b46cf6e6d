Floorplan
=========

The engine sits on one LFE5U-85F in CABGA554 between the network chip on the
left and the host bridge chip on the right. The pins, the PLLs and the block
RAM rows fix most of the floorplan. Placement inside that frame is left to the
nextpnr static placer (``--placer static``), and no placement region is set
except for the block RAMs, which are anchored by unit (`Block RAM anchors`_).
Regions for whole units made routing worse (`Regions`_).

Device grid
-----------

nextpnr 0.11.1 numbers the tiles of the 85k part from X0 (left) to X126
(right) and from Y0 (top) to Y95 (bottom). We read the figures below from its
chip database.

.. list-table::
   :header-rows: 1

   * - Resource
     - Where
     - Count
   * - Logic tiles (8 LUTs and 8 flip-flops each)
     - X2 to X124, Y2 to Y93, except rows 10, 22, 34, 46, 58, 70 and 82
     - 10,455 (83,640 LUTs)
   * - Block RAM (DP16KD)
     - rows Y22, Y46, Y70 and Y82, 52 in each row from X4 to X120
     - 208
   * - Multiplier rows
     - Y10, Y34, Y58
     - not used
   * - PLLs
     - ``EHXPLL_UL`` at X1/Y4 and ``EHXPLL_UR`` at X125/Y4
     - 2 of 4 used

A block RAM row therefore sits between every group of logic rows, and the
bottom two block RAM rows are only 11 logic rows apart.

Fixed by the pins and clocks
----------------------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Pads
     - Consequence
   * - Network link
     - left edge X0, rows Y47 to Y92 (bank 6)
     - its receiver, transmitter and receive buffer belong in the lower left
   * - Host link
     - right edge X126, rows Y47 to Y92 (bank 3)
     - its receiver, transmitter, transmit buffer and the landing unit belong
       in the lower right
   * - SRAM
     - top edge Y0, X6 to X121 (banks 0 and 1)
     - the SRAM controller belongs under the top banks, near the middle
   * - Reference clock
     - A12 at X65/Y0
     - drives both PLLs
   * - Reset, status
     - bottom edge (bank 4)
     - no placement need

The left PLL gives ``core_clk`` and the network transmit clock, the right PLL
the host transmit clock (see the pin and bank plan for the edge clock rules).
``core_clk`` and the four divided link clocks are on global nets, so no unit
needs to sit near a PLL.

Intended placement
------------------

We want the arrangement of the plan:

* The network link logic and its receive buffer (16 block RAMs) against the
  left edge, in the block RAM rows Y46, Y70 and Y82.
* The host link logic, its transmit buffer and the landing unit against the
  right edge, in the same rows.
* The SRAM controller under the top banks.
* The protocol engine in the middle of the top half, between the SRAM
  controller and the match units.
* The eight match units in the block RAM rows between the two links, each
  unit's 18 block RAMs in one row with both endpoints' logic beside them.

Each block RAM row holds 52 DP16KD. Two match units per row take 36, which
leaves 16 in each row for the links, the landing unit and the protocol
engine, 64 in all against the 37 they use.

Regions
-------

A region must hold its unit at no more than about 70 % of its LUTs, or the
placer cannot spread the unit and the router runs out of local wires. A match
unit of the plan's size (3,900 LUTs) needs about 5,600 LUT sites, which is 700
logic tiles, for example 40 columns by 18 rows. Two such units fit beside each
other in the band between two block RAM rows.

The match units now take about 5,850 LUT equivalents each, which at 70 %
would need about 1,040 tiles a unit, 8,360 for all eight, against 10,455 in
the device. The regions below give a unit between 54 % (the two upper rows)
and 74 % (the bottom row) of their LUT sites, and the rest of the engine
shares them.
``constraints/floorplan.py`` is a
nextpnr pre-place script that puts each match unit in the band of logic rows
around its block RAM row, two units a row, one in each half of the device
(``make pnr PRE_PLACE=constraints/floorplan.py``):

.. list-table::
   :header-rows: 1

   * - Units
     - Block RAM row
     - Rows of the band
   * - 0, 1
     - Y22
     - Y11 to Y33
   * - 2, 3
     - Y46
     - Y35 to Y57
   * - 4, 5
     - Y70
     - Y59 to Y76
   * - 6, 7
     - Y82
     - Y77 to Y93

Even units take columns X2 to X63, odd units X62 to X124. The other units of
the engine have no region. The placer honours the regions, but in the run record "Whole
design on grade 8 after the area work" the router's overuse was worse with
them (about 41,000 overused wires at best against 27,000 to 32,000 without),
so the flow sets no region by default.

Block RAM anchors
-----------------

Without constraints the static placer scattered the 18 block RAMs of a match
unit over two or three rows and 40 to 80 columns, with the unit's logic in one
place. The RAM read data, write data and address nets then carried about half
of a unit's wirelength (read data alone averaged 26 tiles a net in one
placement), and the overuse sat around the first block RAM row.

``constraints/bram_anchor.py``, the flow's default pre-place script, puts the
block RAMs of every unit into one stretch of one row and constrains nothing
else:

.. list-table::
   :header-rows: 1

   * - Row
     - Sites from the left (52 a row)
   * - Y22
     - match unit 0 (0 to 17), protocol engine (18 to 33), match unit 1
       (34 to 51)
   * - Y46
     - match unit 2 (0 to 17), queue store (18 to 21), match unit 3 (22 to
       39), network header stream (40), host header stream (41 to 44),
       classifier (45), landing unit (46 to 51)
   * - Y70
     - network link (0 to 14), match unit 4 (15 to 32), match unit 5 (33 to
       51)
   * - Y82
     - match unit 6 (0 to 17), match unit 7 (18 to 35), registers, counters
       and trace (36 to 39), host link (40 to 51)

The two header streams sit beside the queue store and the classifier that
read them, because their read ports lie on the path from a link into the
classifier. The close and pause gate of each stream is a register of its own
(``stream_closed`` and ``stream_held`` in ``rtl/link.sv``), which the placer
puts beside the stream's read side, so the classifier's word enables no longer
run from the link's reset and pause flags at the device edge.
A stretch holds only the block RAMs of its unit, and a unit with more block
RAMs than its stretch fails the pre-place step, and ``make pack`` runs the
same script on the synthesized netlist so that the count is checked before
any placement. It failed that way once, when the network link grew to 15
block RAMs against 14 sites.

The logic follows its RAMs. In the placement of the run record "Whole design
on grade 8 with block RAM anchors" (netlist of commit c61b681), the placed
wirelength fell from about 545,000 to 498,000 and the lowest overuse of
router2 from 27,000 to 12,300 wires. The script fails when a unit has no block
RAM or more block RAMs than sites, or when a block RAM belongs to no unit.

Paths that cross the device
---------------------------

The links sit at the two edges and most of the core between them, so a path
from a link to a core unit inside one cycle can carry 60 to 120 columns of
wire. Each such path that a routed run showed failing is either registered at
both ends or left as it is, as below. No placement region is set for them.

.. list-table::
   :header-rows: 1

   * - Path
     - Treatment
   * - network and host header streams into the classifier
     - registered: the streams' block RAMs are anchored beside the
       classifier, and the close and pause gate is a register beside the
       stream's read side (``stream_closed``, ``stream_held``)
   * - network link's peer credit words into the credit unit
     - registered: the word is registered on the link side and again on
       entry to the credit unit, and the close gate acts only on the link's
       register
   * - credit unit's reports into either link
     - registered: the report and its valid are registers of the credit unit,
       and its ready is a register fed only by the link's grant register
       (Link note, Credit report grant), commit a0f79b2
   * - link transmit reset into the transmitter at the pins
     - registered: the transmitter and its lanes take a copy of the reset
       from a register among their loads (``tx_line_reset``), commit a0f79b2
   * - register block's ``split`` and ``salt`` into the eight match units
     - not registered: the worst routed ``core_clk`` path of commit a0f79b2
   * - protocol engine's frame handshake into either link
     - not registered: the link's ready is still gated by its close and
       pause flags in the same cycle
   * - queue store block RAM address, landing unit ``own_free_valid``,
       protocol engine into the credit unit's work flags
     - not registered; these paths lie between units in the middle of the
       device (run record "Whole design on grades 8 and 7 with the rendezvous
       logic")

In the routed seeds of commit a0f79b2 (run record "Whole design with the
credit grant, and where the router is congested") the credit unit has left
the failing paths, and the network transmit clock meets 125 MHz on two of
the three routed grade-8 seeds; on the third it fails from the reset copy
through the transmitter's events into the transmit event counters, which
are not registered.
The worst ``core_clk`` path of those seeds runs from the register block's
``split`` register across the device into match unit 0; ``split`` and
``salt`` reach every match unit in one cycle and are not yet registered
inside the units.

Checks
------

* ``make pack`` fails when any resource is over the device
  (``flow/utilization.py``), because nextpnr finishes a pack normally at
  109 %.
* ``make pnr`` and ``make pnr7`` place and route four seeds side by side and
  ``flow/timing_report.py`` checks every clock on every seed.
* Every seed must also hold the lowest routed ``core_clk`` of commit a0f79b2
  (run F of the run record "Whole design with the credit grant, and where the
  router is congested"): 88.5 MHz on grade 8 and 78.2 MHz on grade 7. The
  125 MHz target is missed and listed among the known issues, and the floor
  keeps a change from losing what was already routed. A seed whose log has
  no report beside it is reported as not routed and fails the check.
* ``scripts/placement_png.py`` draws the placement of a routed run, one colour
  a unit. The pictures are in ``runs/``.
