Whole design on grade 8, first legal placement
==============================================

After the area work of the afternoon the whole design packs inside the
device, and the static placer found a legal placement on all four seeds.
Routing did not finish within the session. This record keeps the placement
figures and the router's state when the runs were stopped.

Runs
----

* ``make -j4 pnr`` (seeds 1 to 4, ``--placer static``, one thread each) on
  the netlist of commit 496db56, started at 17:57.
* ``make pack`` on commit 25475a7, after the protocol engine, landing unit
  and link changes, for the final utilization.
* ``make -j2 pnr FLOW_BUILD=build/integ/flowfinal SEEDS="1 2"`` on the
  netlist of commit 25475a7, started at 18:55.
* One placement without routing (``--no-route``, seed 1, commit 496db56) for
  a placement picture. The picture in ``runs/`` now shows the routed
  placement of the record "Whole design on grade 8 with block RAM anchors".

Utilization
-----------

.. list-table::
   :header-rows: 1

   * - Commit
     - Logic cells (TRELLIS_COMB)
     - Flip-flops
     - DP16KD
   * - first build (14:33 tree)
     - 91,487 of 83,640 (109 %)
     - 33,963
     - 179
   * - 496db56
     - 82,871 (99.1 %)
     - 42,484
     - 177
   * - 25475a7
     - 80,169 (95.9 %)
     - 41,117
     - 177

What brought it inside the device: the match RAMs mapped to DP16KD instead of
flip-flops, and cheaper match units (8,078 to 6,857 logic cells each), credit
pools, landing block returns, protocol engine (8,568 to 6,472) and link CRC.
Nothing was made smaller in entries, endpoints or rates.

Placement
---------

At 99.1 % the static placer's overlap fell to about 12 % and stalled there
for some minutes, as it had at 109 % in the first build, but this time strict
legalisation succeeded on every seed. The estimates after placement, from
each seed's log::

    seed 1  core_clk 56.51  net rx 53.94  net tx 114.25  host rx 117.90  host tx 119.02 MHz
    seed 2  core_clk 58.12  net rx 63.95  net tx 106.76  host rx 134.64  host tx 127.40 MHz
    seed 3  core_clk 58.97  net rx 82.28  net tx  94.22  host rx 113.11  host tx 131.65 MHz
    seed 4  core_clk 58.76  net rx 74.09  net tx 102.40  host rx 127.50  host tx 127.53 MHz

The netlist of commit 25475a7 (95.9 %) placed legally on seed 2 with
nearly the same estimates, so the area and timing changes of the last hour
did not move the whole-design figure::

    seed 2  core_clk 59.39  net rx 81.82  net tx 122.03  host rx 127.52  host tx 116.36 MHz

Every clock's target is 125 MHz. Placement estimates are not sign-off
figures, but core_clk at under half its target agrees with the match unit
missing 125 MHz out of context, and a device this full stretches every
path.

Routing
-------

The router had 364,988 arcs to route. With the device 99 % full it ripped up
nearly as many arcs as it routed::

    seed 2  259000 |  47062  211894 |  462  538 |  218516 |  71.48  1320.91

(iterations, arcs rerouted with and without rip-up, the last batch's delta,
arcs still to route, seconds). After about 40 minutes of routing the four
seeds still had these arcs to route::

    seed 1  104000 |  31007   72992 |  598  402 |  341704 | 104.88  2373.28
    seed 2  271000 |  51981  218975 |  355  645 |  218222 |  58.43  2484.66
    seed 3  126000 |  33181   92818 |  182  818 |  319859 |  38.26  2540.75
    seed 4  305000 |  73269  231725 |  309  691 |  241778 |  27.88  2610.43

Seed 2 had been near 218,000 for the last ten minutes, so it was not
converging. The runs end with the session.

The placement of that run (not kept as a picture) had the match units in
the block RAM rows, each in its own band, with the protocol engine spread
across the top right, the network link on the left, the host link on the
bottom right and the credit unit in the middle. No placement regions were
set.

What failed and what comes next
-------------------------------

* No seed finished routing, so there is no routed Fmax, no routed crossing
  delay and no hold figure. The timing report's sign-off rule was not
  applied.
* Grade 7 was not run.
* The design must lose logic before it can route in reasonable time: about
  70,000 logic cells (85 %) is the aim. The match unit is still the bulk
  (8 x 6,857); its commit datapath needs restructuring, not more small cuts
  (see the match unit note, Logic cost).
* core_clk will not close at 125 MHz until the match unit closes out of
  context; the next-but-one pointer and a two-cycle commit start are the
  planned changes.
