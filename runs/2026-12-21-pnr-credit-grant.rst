Whole design with the credit grant, and where the router is congested
=====================================================================

Two netlists were placed and routed side by side, four seeds on grade 8 and
two on grade 7 each, with the settings of ``make -j4 pnr`` and ``make -j2 pnr7
SEEDS="1 2"`` (nextpnr 0.11.1, static placer, router1, the block RAM anchors,
three threads a seed), twelve runs at once on a 15-core machine:

* run E: the netlist of commit 1b99406 (the same RTL as run D of the record
  "Whole design on grades 8 and 7 with the rendezvous logic"), built from
  commit 0146d33;
* run F: commit a0f79b2, which gives the credit unit's ready through two
  registers (Link note, Credit report grant) and the transmitter its own
  reset register (Clocks note, Core reset tree).

One more placement of run F's seed 1 was routed with router2 for eleven
iterations only, to see where the congestion sits (`Congestion`_).

Of run F, grade 8 seeds 1, 2 and 4 and both grade-7 seeds routed; of run E,
grade 8 seed 3. On grade 8 ``core_clk`` reaches 88.50 to 93.30 MHz on run F
(90.5 MHz on run E) against 125 MHz, and the credit unit has left the list of
failing paths. The network transmit clock meets 125 MHz on seeds 1 and 4
(126.1 and 146.5 MHz, against 110.71 MHz on the one routed seed of run C) and
misses on seed 2 (123.4 MHz) on a path that the reset copy did not cover. The
host receive clock misses by a little on all three (121.0 to 124.1 MHz).
The two grade-7 seeds are the first routed grade-7 figures of the rendezvous
netlist: ``core_clk`` 80.7 and 78.2 MHz, and every link clock but the network
transmit clock of seed 1 below 125 MHz. Every crossing of the routed seeds is
within its bound. The other seeds had not finished routing when the runs
were stopped (`Routing time`_).

Placement
---------

Both netlists have 68,741 (E) and 68,819 (F) logic cells of 83,640 and 195
of 208 block RAMs. The placer's own timing estimates, which in run A were 20
to 25 MHz below the routed ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Run, grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
   * - E, grade 8, seed 1
     - 64.83 MHz
     - 102.03 MHz
     - 81.47 MHz
     - 131.15 MHz
     - 113.03 MHz
   * - E, grade 8, seed 2
     - 62.32 MHz
     - 116.20 MHz
     - 78.68 MHz
     - 136.71 MHz
     - 118.85 MHz
   * - E, grade 8, seed 3
     - 67.26 MHz
     - 110.41 MHz
     - 77.92 MHz
     - 148.15 MHz
     - 118.53 MHz
   * - E, grade 8, seed 4
     - 66.71 MHz
     - 106.83 MHz
     - 68.64 MHz
     - 139.06 MHz
     - 121.20 MHz
   * - E, grade 7, seed 1
     - 57.24 MHz
     - 96.29 MHz
     - 66.69 MHz
     - 119.16 MHz
     - 102.60 MHz
   * - E, grade 7, seed 2
     - 58.90 MHz
     - 95.63 MHz
     - 70.00 MHz
     - 130.26 MHz
     - 98.35 MHz
   * - F, grade 8, seed 1
     - 68.67 MHz
     - 105.69 MHz
     - 89.57 MHz
     - 142.13 MHz
     - 124.55 MHz
   * - F, grade 8, seed 2
     - 66.68 MHz
     - 104.93 MHz
     - 81.06 MHz
     - 136.82 MHz
     - 131.35 MHz
   * - F, grade 8, seed 3
     - 69.58 MHz
     - 101.56 MHz
     - 111.17 MHz
     - 150.06 MHz
     - 128.12 MHz
   * - F, grade 8, seed 4
     - 65.62 MHz
     - 102.68 MHz
     - 100.76 MHz
     - 154.08 MHz
     - 127.93 MHz
   * - F, grade 7, seed 1
     - 59.40 MHz
     - 89.60 MHz
     - 98.31 MHz
     - 119.23 MHz
     - 117.11 MHz
   * - F, grade 7, seed 2
     - 57.01 MHz
     - 88.94 MHz
     - 90.13 MHz
     - 127.89 MHz
     - 105.12 MHz

The transmitter's reset copy moved the network transmit estimate of grade 8
from 68.6 to 81.5 MHz (run E) to 81.1 to 111.2 MHz (run F), and on grade 7
from 66.7 and 70.0 to 90.1 and 98.3 MHz. The ``core_clk`` estimate rose by 1
to 4 MHz a seed.

Routed seeds
------------

``flow/timing_report.py`` with the flow's targets and bounds on each report
(nextpnr's routed timing):

.. list-table::
   :header-rows: 1

   * - Run, grade, seed
     - ``core_clk``
     - network receive
     - network transmit
     - host receive
     - host transmit
     - worst crossing, 8 ns bound
     - worst crossing from ``ref_clk``, 160 ns bound
   * - F, grade 8, seed 1
     - 91.74 MHz
     - 125.9 MHz
     - 126.1 MHz
     - 122.2 MHz
     - 128.9 MHz
     - 1.89 ns
     - 6.12 ns
   * - F, grade 8, seed 2
     - 93.30 MHz
     - 130.6 MHz
     - 123.4 MHz
     - 121.0 MHz
     - 149.9 MHz
     - 1.88 ns
     - 5.35 ns
   * - F, grade 8, seed 4
     - 88.50 MHz
     - 126.6 MHz
     - 146.5 MHz
     - 124.1 MHz
     - 138.7 MHz
     - 2.32 ns
     - 5.73 ns
   * - F, grade 7, seed 1
     - 80.70 MHz
     - 101.5 MHz
     - 131.7 MHz
     - 114.4 MHz
     - 112.1 MHz
     - 1.96 ns
     - 6.24 ns
   * - F, grade 7, seed 2
     - 78.22 MHz
     - 107.8 MHz
     - 122.3 MHz
     - 110.4 MHz
     - 113.3 MHz
     - 2.60 ns
     - 6.29 ns
   * - E, grade 8, seed 3
     - 90.50 MHz
     - 123.5 MHz
     - 122.8 MHz
     - 127.3 MHz
     - 137.9 MHz
     - 2.02 ns
     - 6.32 ns

No report has a hold violation line (nextpnr 0.11.1 gives global clock sinks
no skew, so this is not a hold check; record "Hold check").
``flow/endpoint_summary.py`` counts the ``core_clk`` endpoints over 8 ns: on
run F's grade-8 seeds 3,078, 3,117 and 3,061 of 96,493 (worst arrivals
10.90, 10.72 and 11.30 ns), against 7,248 on the routed seed of run C and
3,646 on run E's seed 3 (11.05 ns); on the grade-7 seeds 9,247 and 10,400
(12.39 and 12.59 ns). On run F's seed 1 the credit unit keeps 9 endpoints
over 8 ns, at most 8.31 ns, inside its own pools.

The worst ``core_clk`` path of every routed grade-8 seed, on both netlists,
and of grade-7 seed 1 now starts at the register block's ``split`` register
and crosses the device to match unit 0, then passes the endpoint's
``split_changed`` compare and three to four more LUTs into its ``newest`` or
``from_high`` registers (10.72 to 11.30 ns on grade 8, 9.03 to 9.24 ns of it
routing on seed 2 of run F and seed 3 of run E; 12.39 ns on grade 7). On
grade-7 seed 2 the worst runs from the classifier's queue push into the
queue store's block RAM (12.79 ns). The match endpoints hold most of the
rest, as before: groups of
100 to 409 endpoints with worst arrivals of 9.0 to 10.8 ns into ``newest``,
the free-list heads, ``u_from_high`` and ``cand_number``. Outside the match
units: the protocol engine's round mask (10.16 ns), the queue store's block
RAM address (10.26 ns), the classifier's host word enables (9.27 and
10.45 ns), the register block (9.76 ns) and the landing unit (9.08 ns).

The host receive clock fails inside the host link receiver: from the header
stream's synchronized read pointer through the room comparison (two carry
chains) into the ``overflow`` register's clock enable, 8.06 to 8.27 ns. In
run C the same clock reached 144.45 MHz, so placement decides it, but the
path has two carry chains in one cycle and can be cut a stage earlier, as the
pointer it reads is already two cycles old. The network receive clock of
grade 7 fails on the same kind of path into ``stream_write`` (9.86 ns).

The network transmit clock no longer fails on the transmitter's own reset
inputs. On run F's seed 2 it fails from the reset copy through the
transmitter's ``replay_started`` event, which is gated by its reset, into the
transmit event counters (``u_tx_counts``), placed away from the transmitter
(8.10 ns, 6.99 ns of it routing); run E's seed 3 fails on the same counters
from the single reset register (8.14 ns). Registering the events before the
counters would take the reset off that path; it is not done.

The placement of run F, seed 1 on grade 8, one colour a unit
(``scripts/placement_png.py``; the palette gives the SRAM controller the
protocol engine's red and the clock and reset block match unit 5's green):

.. image:: 2026-12-21-placement-a0f79b2.png

Routing time
------------

Router1 time of each seed, and the arcs still queued where the run was
stopped, out of about 307,800:

.. list-table::
   :header-rows: 1

   * - Run, grade, seed
     - Router1 time
     - At the stop
   * - E, grade 8, seed 1
     - 16,105 s
     - 15,921 arcs queued
   * - E, grade 8, seed 2
     - 16,077 s
     - 15,781 arcs queued
   * - E, grade 8, seed 3
     - 15,373 s
     - routed
   * - E, grade 8, seed 4
     - 15,923 s
     - 16,798 arcs queued
   * - E, grade 7, seed 1
     - 15,993 s
     - 16,208 arcs queued
   * - E, grade 7, seed 2
     - 16,001 s
     - 15,754 arcs queued
   * - F, grade 8, seed 1
     - 11,586 s
     - routed
   * - F, grade 8, seed 2
     - 13,828 s
     - routed
   * - F, grade 8, seed 3
     - 15,246 s
     - 9,655 arcs queued
   * - F, grade 8, seed 4
     - 11,594 s
     - routed
   * - F, grade 7, seed 1
     - 14,264 s
     - routed
   * - F, grade 7, seed 2
     - 12,669 s
     - routed

Run F finished five seeds in 11,586 to 14,264 s of router1, about as long
as the one seed of run C (11,971 s). Run E, the same netlist as run D,
finished one seed in 15,373 s and routed more slowly than run F on every
seed.

Congestion
----------

router1 prints no map of where it rips up, so one placement (run F, grade 8,
seed 1, the same placement as that run, with the same estimates) was routed
with ``--router router2 --router2-heatmap`` and stopped after eleven
iterations. Its overuse fell to 31,939 wires at iteration 7 and then grew
again (38,019 at iteration 11), as router2 did on earlier netlists.
``flow/congestion_summary.py`` sums the heatmap of iteration 7, where a wire
used by two nets counts twice:

.. code-block:: text

   iteration 7: 67342 overused wire uses on 26556 nets
    overuse  share   nets  unit
      13757  20.4%   4167  u_core.g_match[3]
      10323  15.3%   3512  u_core.g_match[4]
       6748  10.0%   2790  u_core.g_match[7]
       5696   8.5%    897  u_core
       5435   8.1%   2330  u_core.g_match[1]
       5290   7.9%   2583  u_core.g_match[5]
       4057   6.0%   2117  u_core.u_protocol_engine
       3414   5.1%   1766  u_core.g_match[0]
       2917   4.3%   1670  u_core.g_match[2]
       2669   4.0%   1505  u_core.g_match[6]
       1904   2.8%    939  u_core.u_registers
       1141   1.7%    252  (top level)

   net groups of u_core.g_match[3]
       1990  u_match.rdata[]
        984  u_match.wdata[]
        815  u_match.address[]
        785  u_match.g_endpoint[].u_endpoint.search_op[]
        516  u_match.g_endpoint[].u_endpoint.loop_other*
        469  u_match.g_endpoint[].u_endpoint.c_address[]

   net groups of u_core.g_match[4]
       1558  u_match.rdata[]
        914  u_match.wdata[]
        794  u_match.g_endpoint[].u_endpoint.search_op[]
        581  u_match.address[]
        372  u_match.g_endpoint[].u_endpoint.c_address[]
        303  u_match.g_endpoint[].u_endpoint.loop_other*

   overuse by block of 8 x 8 tiles (columns X, rows Y)
         X0    X8    X16   X24   X32   X40   X48   X56   X64   X72   X80   X88   X96   X104  X112  X120 
   Y0       22    54    34    28    17     2    10    16    22   112   152   138    20    25    70    12
   Y8       80   152    94   112   139    44     8    40    52    96   246   438   260   206   114    14
   Y16     142   351   414   607   682   303   102   196   100   166   498  1189  1046   780   324    50
   Y24       6    90   132   293   614   319   661   655   262   126   402   634   418   265   156    36
   Y32      28    66    60   233   310   308   712   892   873   508   358   213    48    24     2     4
   Y40      36   122   264   616   641   722  1414  2165  1851  1738  1066   661   135    38    26     6
   Y48      24    36    52   140   111   165   648  1063  1162  1106   922   477   130    18     8    14
   Y56       6    18    14    30   180   318   606   647   408   354   345   178   128    62    38     4
   Y64      22    10    44   163   578  1220  1613  1538  1011   729   755   703   426   305   220    48
   Y72      44   134   162   281   476  1044  1350  1331  1096   516   367   395   196   218   149    20
   Y80      83   301   251   211   487   693   946  1387  1010   348   168    49     4    18    42     6
   Y88      10    88    68    34   110   126   120   180   190   106    54     2    12    49    14     2
   Y96       0     0     0     0     0     0     0     0     0     0     0     0     0     0     0     0

Three quarters of the overuse is inside the match units, and most of it on
their block RAM buses (read data, write data, address), which run from the
18 block RAMs of a unit, one stretch of 40 columns of a row, to the logic of
its two endpoints. The worst area is row Y46 between X48 and X88, where match
unit 3 has its block RAMs among those of the queue store, the two header
streams, the classifier and the landing unit, and the next is the lower left
quarter (X40 to X64, Y64 to Y87) around match units 4, 6 and 7. The other
units carry a quarter between them, the protocol engine 6 %. The nets of the
core level (8.5 %) are mostly buses that fan out to all eight match units:
the register block's ``salt`` (1,375) and ``split`` (581), the queue store's
``deliver_entry`` (1,358) and the results' ``result_ready`` (448).

What was not done: no change was placed to test this reading. Moving match
unit 3's block RAMs out of the shared row, narrowing the RAM buses of a unit,
and a registered copy of ``salt`` and ``split`` inside each match unit,
which would also give the worst routed path's device-wide net a cycle of its
own, are the changes it points to.

What limits ``core_clk``
------------------------

Three different changes have been routed since the first whole-design run,
each with its reason, and ``core_clk`` is still below 100 MHz on grade 8:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Routed result
     - What still limits it
   * - block RAM anchors by unit (record "Whole design on grade 8 with block
       RAM anchors")
     - 75.8 to 81.0 MHz on four seeds (commit 08c8383)
     - the match endpoints' commit paths and the crossings from the links
   * - the match unit's commit decision and walk end bit at fixed LUT
       depths, and registered crossings from the links into the classifier
       and the credit unit (commits 14937e8, 91af41c, a247d81)
     - 88.73 MHz on the one seed that routed (commit c2740c3)
     - the link's core reset into the credit unit (11.27 ns), and 8.8 to
       10.9 ns paths inside the match endpoints
   * - the credit grant and the transmitter's reset copy (commit a0f79b2)
     - 88.50 to 93.30 MHz on the three grade-8 seeds that routed
     - the register block's ``split`` register into the match endpoints (10.72 to 11.30 ns), and 9.0 to 10.8 ns paths inside the match endpoints

The match unit alone reaches 125.4 MHz on grade 8 and 111.1 MHz on grade 7
(record "Match unit out of context after the walk end and decision
mapping"). Its walk reads the next pointer from the block RAM and feeds it
back to the RAM address through two LUTs; the RAM's clock-to-out (4.26 ns on
grade 8, 5.05 ns on grade 7) and its routing take most of a period, so the
unit cannot reach 125 MHz inside a full device with this loop. The next-but-one
pointer of the Match unit note, which gives the loop two cycles through the
RAM's output register while the walk still reads one entry a cycle, is the
change that removes it; it is not built.
