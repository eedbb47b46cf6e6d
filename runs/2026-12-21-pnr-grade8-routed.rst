Whole design on grade 8 with block RAM anchors
==============================================

The whole design is now placed and routed on grade 8, with no overused wire
and no unrouted arc. Two changes did it. The block RAMs of each unit are
anchored in one stretch of one row (``constraints/bram_anchor.py``), and the
flow uses router1, which finishes where router2 turns back. Moving the
endpoint queues into the queue store (commit 283c058) also took the device
from 79.4 % to 73.2 % of its logic cells. All four seeds of that netlist
routed, with every link clock at 125 MHz on two of them and ``core_clk`` at
70.0 to 73.0 MHz. With a register added at the link receiver input (commit
08c8383) every link clock meets 125 MHz on all four seeds, and ``core_clk``
reaches 75.8 to 81.0 MHz against its 125 MHz.

Cause
-----

In every earlier placement the static placer spread the 18 block RAMs of a
match unit over two or three rows and 40 to 80 columns while the unit's
logic stayed in one place. We measured half-perimeter wirelength by net from
a placed netlist (commit 8132cec, seed 2, ``--no-route --write``): in match
unit 7 the RAM read data averaged 26 tiles a net (15,054 of the unit's
67,200), and the RAM data and address nets carried about half of the unit's
wirelength. A rectangular estimate of wire demand by tile put the
block RAM rows at two to three times the demand of the rows between them.

The anchors keep each unit's RAMs together and leave the logic free, so the
logic gathers around its RAMs. With anchors, on the netlist of commit
c61b681:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placed wirelength (nextpnr)
     - Timing cost
     - router2 lowest overused wires
   * - no anchors (earlier record, seed 2)
     - 543,676
     - 2,052
     - 27,270 at iteration 9
   * - anchors, seed 1
     - 498,031 at SA iteration 10
     - 1,264
     - 12,285 at iteration 10
   * - anchors, seed 2
     - 495,742 at SA iteration 15
     - 1,209
     - 14,059 at iteration 9

router2 still turned back after its lowest point (seed 1: 12,407 at
iteration 13, 14,733 at 16). Its heat map at iteration 13 (seed 1, anchors)
spread the remaining overuse over every general wire type (V02 2,649, H02
2,274, V06 1,538, H06 1,483, H01 903, and 1,880 wires of no named type), with the short
wires about 70 % used over the whole device (V02 133,636 of 192,000 in use,
H02 131,395 of 191,008). router1 on the same anchored placement (seed 2)
routed every arc in 88 minutes of routing, so the flow now uses router1
(``ROUTER = router1`` in ``flow/flow.mk``).

Runs
----

All runs are nextpnr 0.11.1, ``--speed 8 --placer static``, with the
anchors unless stated.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Router
     - Seeds
     - Result
   * - c61b681 (66,380 logic cells)
     - router2 ``--router2-alt-weights``, no anchors
     - 1, 2
     - 52,393 and 44,779 overused wires at iterations 3 and 4, no better
       than the default weights; stopped
   * - c61b681
     - router2
     - 1, 2
     - lowest 12,285 and 14,059, then growing; stopped at iterations 16
       and 15
   * - c61b681
     - router1
     - 2
     - routed, router1 time 5,273 s; core_clk 75.68 MHz, network transmit
       121.82 MHz (both fail), network receive 126.98, host receive 145.54,
       host transmit 154.20 MHz
   * - 283c058 (61,228 logic cells, queue store)
     - router2 (``make pnr``)
     - 1, 2
     - lowest 12,636 and 14,345 at iterations 11 and 10, 18,084 and 20,429
       at iteration 17; stopped
   * - 283c058
     - router1 (``make pnr ROUTER=router1``)
     - 3, 4
     - both routed (router1 time 3,546 s and 2,974 s; each seed about 70
       minutes in all)
   * - 283c058
     - router1
     - 1, 2
     - both routed (router1 time 2,910 s and 3,784 s)

The netlist of seeds 1 to 4 was synthesized from the RTL of commit 283c058.
Commit 2ae66f2 changed only the first comment of ``rtl/queue_store.sv``.

Utilization
-----------

From the routed seed 4 (nextpnr's device utilisation):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Available
   * - Logic cells (TRELLIS_COMB)
     - 61,228 (73 %)
     - 83,640
   * - Flip-flops
     - 40,997 (49 %)
     - 83,640
   * - Distributed RAM write ports (TRELLIS_RAMW)
     - 380
     - 10,455
   * - Block RAMs (DP16KD)
     - 185 (89 %), plan 190
     - 208

Timing
------

``flow/timing_report.py`` on each routed seed (MHz, target 125 for every
clock but the 100 MHz reference):

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core_clk
     - 70.0, miss
     - 71.8, miss
     - 73.0, miss
     - 70.3, miss
   * - network transmit (net_tx_sclk)
     - 139.7
     - 140.8
     - 149.8
     - 147.9
   * - network receive
     - 127.0
     - 110.7, miss
     - 122.0, miss
     - 132.7
   * - host transmit
     - 145.5
     - 149.3
     - 137.0
     - 145.9
   * - host receive
     - 134.0
     - 131.3
     - 135.5
     - 132.0
   * - reference
     - 273.7
     - 306.7
     - 291.8
     - 327.1

Every crossing is within its bound (seed 4: the longest between 125 MHz
clocks is 1.79 ns against 8 ns, and 5.42 ns from the reference clock
against 160 ns). nextpnr printed no hold violation line, which on this
version does not show that hold is met (run record "Hold check").

The critical paths of ``core_clk``:

* Seeds 1 and 4, 14.28 and 14.22 ns, 2.91 ns of it logic: inside match
  unit 3, endpoint 1,
  from ``walk_slot`` through ``search_finished``, ``search_load``,
  ``commit_start``, ``rn_active`` and ``p_room`` to the enable of
  ``number_floor``, 14 LUTs.

  ::

    clk-to-q  0.40  0.40 Source u_core.g_match[3].u_match.g_endpoint[1].u_endpoint.walk_slot_TRELLIS_FF_Q_2.Q
    logic     0.18  7.23 Source ...u_endpoint.commit_start_LUT4_Z.F
    setup     0.00 14.22 Source ...u_endpoint.number_floor_TRELLIS_FF_Q_13.CE

* Seed 3, 13.69 ns, 12.04 ns of it routing: the core system reset from the
  host link's reset synchronizer at X114 to the network link's credit
  echo at X22 (4.95 ns), then the network link's peer credit valid into the
  credit unit at X94 (3.50 ns) and through seven LUTs to a
  ``message_state`` enable.

  ::

    routing  4.95  5.35 Net u_clock_reset.core_system_rst (114,41) -> (22,61)
    routing  3.50  9.40 Net u_net_link.g_peer_credit.word_valid_LUT4_B_Z[1] (22,61) -> (94,48)
    setup    0.00 13.69 Source u_core.u_credits.message_state_TRELLIS_FF_Q_28.CE

* The routed c61b681 run had the same kind of path as seed 4, 15 LUTs
  inside match unit 7 from ``is_post`` to ``rn_cursor`` (13.21 ns, 10.12 ns
  of it routing).

The network receive misses of seeds 2 and 3 (9.03 and 8.19 ns) run from a
lane word through eight LUTs of ``link_rx`` (frame sync, ``info_valid``,
``peer_nak``) to a reset of ``allocation``, all within a few tiles near the
left edge (X7 to X19). Out of context ``link_rx`` reaches 195.6 MHz, a
worst path of 5.1 ns.

With the link receiver input register
-------------------------------------

Commit 08c8383 registers the lane word and its fixed-word compares at the
input of ``link_rx`` (link note). ``make -j4 pnr`` on that commit, whose
netlist also has the protocol engine change of commit 19e224b (61,512 logic
cells), routed all four seeds (router1 time 2,897 to 3,172 s):

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - core_clk
     - 75.8, miss
     - 81.0, miss
     - 77.3, miss
     - 78.3, miss
   * - network transmit
     - 132.9
     - 142.2
     - 134.6
     - 143.2
   * - network receive
     - 148.7
     - 135.1
     - 142.5
     - 138.9
   * - host transmit
     - 149.0
     - 151.2
     - 148.8
     - 147.7
   * - host receive
     - 128.1
     - 137.5
     - 140.5
     - 133.3

Every link clock now meets 125 MHz on every seed, and every crossing is
within its bound. On seeds 1, 3 and 4 the critical path of ``core_clk`` is a
new one: an endpoint's empty flags (``unexp_none``, ``c_active``) travel to
the register block, where the enable and empty state of all endpoints decide
whether a ``split`` or ``salt`` write is taken (12.8 to 13.2 ns, of which 3
to 5 ns is one or two wires across the device). On seed 2 it is the match
endpoint's cone into ``number_floor`` (12.35 ns).

::

  clk-to-q  0.40  0.40 Source u_core.g_match[6].u_match.g_endpoint[0].u_endpoint.unexp_none_TRELLIS_FF_Q.Q
  routing   2.69  5.30 Net ...queue_next_valid_LUT4_B_Z[3] (49,88) -> (62,55)
  routing   1.73  7.21 Net u_core.core_ready_LUT4_A_Z_LUT4_C_Z_LUT4_Z_8_C_LUT4_Z_D[0] (62,55) -> (78,35)
  setup     0.00 13.19 Source u_core.u_registers.salt_TRELLIS_FF_Q_25.CE

The empty flags change slowly and a disabled endpoint can only go from
busy to empty, so a register on the endpoint-empty vector in front of the
register block would take these paths out; this has not been tried.

Grade 7
-------

``make -j2 pnr7 SEEDS="1 2"`` on the same netlist (commit 283c058, anchors,
router1) routed both seeds (router1 time 2,962 s and 2,974 s). Every
crossing is within its bound.

.. list-table::
   :header-rows: 1

   * - Clock
     - Seed 1
     - Seed 2
   * - core_clk
     - 61.0, miss
     - 63.3, miss
   * - network transmit
     - 113.8, miss
     - 125.9
   * - network receive
     - 114.8, miss
     - 113.1, miss
   * - host transmit
     - 135.9
     - 144.3
   * - host receive
     - 117.7, miss
     - 122.9, miss
   * - reference
     - 255.6
     - 260.6

On both seeds the critical path of ``core_clk`` is the credit path of seed 3
on grade 8: the core reset register, which yosys shares between the host
link and the clock and reset block, feeds the close gate of the network
link's peer credit word at the other edge of the device, and the word runs
on into the credit unit (16.41 and 15.80 ns).

::

  clk-to-q  0.46  0.46 Source u_host_link.u_core_reset.rst_TRELLIS_FF_Q.Q
  setup     0.00 16.41 Source u_core.u_credits.message_state_TRELLIS_FF_Q_18.CE

Placement picture
-----------------

``runs/2026-12-21-placement-grade8.png`` is the routed seed 4, drawn by
``scripts/placement_png.py`` (one colour a unit, 4 pixels a tile). The
eight match units are blue (0, top left), orange (1, top right), purple (2),
magenta (3), light green (4), yellow (5), green (6, bottom left) and cyan
(7); the protocol engine is red at the top centre, the network link pink on
the left and the host link teal on the right. The palette repeats after 18
units, so the SRAM controller and the clock and reset block share the
colours of the protocol engine and match unit 6; both are small.

What is open
------------

* ``core_clk`` at 70 to 73 MHz against 125 MHz. Out of context the match
  unit reaches 124.3 MHz on grade 8 (match unit note), where its critical
  path is 8.04 ns, three quarters of it routing. In the full device the
  cone from the walk through the commit start into the renumbering and
  allocation state takes 13 to 14 ns, so it must be cut by a register. The
  credit path between the network link and the credit unit crosses the
  device without a register.
* The network receive clock missed on two seeds of four at 283c058 and met
  on all four after the link receiver input register (08c8383).
* The endpoint-empty paths into the register block (above).
* Grade 7 misses every clock but the host transmit clock on at least one
  seed. The peer credit word of the network link should be registered near
  the credit unit, and its close gate should not take the core reset as a
  data input; a register in front of the credit unit was tried and broke
  ``top_split_768``, which writes the split a few cycles after the release
  word (README known issues).
* Hold was not checked (run record "Hold check").
* router2 was not made to converge; router1 takes about 50 minutes a seed.
