Match unit out of context after the walk end and decision mapping
=================================================================

We placed one match unit alone before and after the mapping change of commit
14937e8 (walk end bit and next pointer through LUTs placed by hand, commit
decision as a tree of kept nets, key compare split over two stages). Both
netlists came from the ``make ooc`` yosys script. Each was placed five times
side by side with the ``make ooc`` nextpnr options, ``--threads 1``, and no
seed or seeds 1 to 4, on grades 8 and 7.

The cause was the same on both grades. Yosys gives DP16KD no timing, so abc9
takes its outputs as arriving with the clock and saw no reason to keep the
end bit short. The commit decision was mapped as a chain for the same
reason. On 2421b33 the worst paths read::

    clk-to-q 4.10  g_ram[7].u_ram.memory.0.0
    logic    0.18  ...loop_end_LUT4_Z_D_LUT4_Z
    logic    0.18  ...loop_end_LUT4_Z
    logic    0.18  ...loop_end_LUT4_D
    logic    0.18  ...slot_change_LUT4_Z      8.81 ns to walk_slot

    clk-to-q 0.40  ...walk_slot_TRELLIS_FF_Q_2
    (five LUTs through rn_urgent and c_settle terms)
    logic    0.18  ...search_load_LUT4_Z_D_LUT4_Z
    logic    0.18  ...search_load_LUT4_Z
    logic    0.18  ...walk_reset_LUT4_Z
    logic    0.18  ...walk_started_TRELLIS_FF_Q_LSR_LUT4_Z   8.54 ns

and on 14937e8 the end bit path is::

    clk-to-q 4.26  g_ram[8].u_ram.memory.0.0
    logic    0.18  g_endpoint[1].u_endpoint.u_end_comm.u_lut
    logic    0.18  g_endpoint[1].u_endpoint.u_slot_change.u_lut   7.97 ns

Results
-------

.. list-table:: Median of five placements
   :header-rows: 1

   * - RTL
     - LUT4
     - Flip-flops
     - Fmax grade 8
     - Fmax grade 7
   * - 2421b33
     - 4,816
     - 3,650
     - 117.0 MHz
     - 103.7 MHz
   * - 14937e8
     - 4,789
     - 3,658
     - 125.4 MHz
     - 111.1 MHz

The single placements and the critical path of each are in the match unit
note (Walk end and commit decision mapping). Both grades miss 167 MHz, and
grade 7 misses 125 MHz. No placement failed to route. The whole-design place
and route was not run on 14937e8.
