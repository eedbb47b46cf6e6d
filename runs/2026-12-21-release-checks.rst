Release checks
==============

We ran the three release checks for the first time, each from its make target
on a clean clone of commit 40b9222 with an empty build folder and three jobs
(``make lint coverage coverage-bad netlist-smoke netlist-smoke-bad four-state
four-state-bad``, one after the other). Line coverage meets its bar and the netlist smoke test passes. The
four-state run is met from configuration values and not met from an all-unknown
start, for a reason that lies in how the run is built rather than in a
known fault of the RTL.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Bar
     - Result
   * - ``make coverage``
     - 97.3 % of 3,615 lines (25 cases pass, 7 listed misses run as well)
     - 90 %
     - met
   * - ``make netlist-smoke``
     - 15 of 15 cases pass on the ``synth_ecp5`` netlist
     - every case passes
     - met
   * - ``make four-state``, strict start
     - unknowns on both links' lanes from 2.07 us
     - no unknown on a control output
     - not met
   * - ``make four-state``, configured start
     - no unknown in 332,986 checks over 113 us of ``top_truncation``
     - no unknown on a control output
     - met
   * - ``coverage-bad``, ``netlist-smoke-bad``, ``four-state-bad``
     - each failed for its planted reason
     - must fail
     - met

Line coverage
-------------

The report by file, from ``build/release/coverage/report.txt``::

  engine_core.sv                 27       19     70.4
  link_crc.sv                    11        3     27.3
  link_rxbuf.sv                  14       12     85.7
  link_rx.sv                    355      338     95.2
  match_endpoint.sv             781      746     95.5
  protocol_engine.sv            758      745     98.3
  total                        3615     3518     97.3

Every other file with lines is at 97.7 % or more. The 97 missed lines fall into
these groups:

.. list-table::
   :header-rows: 1

   * - Reason
     - Lines
   * - renumbering and the free-list prefetch of ``match_endpoint``, which no
       short case reaches
     - 30
   * - error capture, training time-out and loss of lock, peer overrunning its
       credits, continuation with no open slot, lane search failures, refused
       register writes
     - 33
   * - get responses, GET_REQ and FIN, which need rendezvous gets
     - 8
   * - constant functions, run at elaboration only (``link_crc``, ``credit_pools``)
     - 10
   * - case arms that return, which Verilator 5.046 does not count
     - 7
   * - case defaults
     - 9

The arms that return are an artefact of the tool. In ``start_reads`` of
``match_endpoint`` the function body is counted 7,264 times and each of its
four arms none, although one arm runs on every call. They stay in the total as
misses.

Netlist smoke test
------------------

Two things stopped the first netlist build. The netlist keeps 36 ``$_TBUF_``
cells for ``sram_dq``, which no ECP5 file models, so yosys's own
``simcells.v`` is read for them. The ``DP16KD`` of ``cells_sim.v`` has
parameters and no behaviour, so the 185 block RAMs run on
``tb/release/DP16KD.sv``. It covers the three configurations in the netlist
and stops on any other:

.. list-table::
   :header-rows: 1

   * - Width
     - Write mode
     - Instances
   * - 18 on both ports
     - ``NORMAL``
     - 144
   * - 18 on both ports
     - ``READBEFOREWRITE``
     - 8
   * - 9 on both ports
     - ``READBEFOREWRITE``
     - 16
   * - 36, written on port A, read on port B
     - none
     - 17

Verilator takes the cell models as they are, with ``SPECIFYIGN`` and
``MODDUP`` warnings. The build is long: synthesis took 11 minutes, Verilator
6 minutes for 51,590 ``LUT4``, 41,270 ``TRELLIS_FF`` and 2,821 ``CCU2C``, and
the C++ compile of 244 MB of source 27 minutes. The 15 cases then run at about
5.5 us of simulated time a second, against about 50 on the RTL, and take
2.5 minutes at three at a time. ``netlist-smoke-bad`` ran the planted wrong
expectation on the same binary, which failed on its address mismatch.

The other 17 short cases are not run on the netlist. Without the commit probe
the scoreboard applies frames in the order they were sent, and these cases
fail that way on the RTL too (host operations racing network frames, load runs
that count posts by the probe, drops to disabled endpoints, resets). No fault
was planted in the netlist itself.

Four-state run
--------------

Icarus 13 rejects seven RTL files besides ``link_lanes_rx`` (now fixed), so the
run simulates yosys's elaboration of the RTL. Two simulator problems were found
and fixed on the way:

* The SRAM model drove read data from a forked process that read the task's
  argument 8.2 ns later. Icarus gives that process the argument of the next
  call, so every read returned the next word, and ``top_truncation`` failed
  with a LAND address equal to the posted length (``addr 0x14``, expected
  ``0x100000100000``). Verilator passes the same elaborated netlist, so the
  model was at fault. Under Icarus it now schedules the bus with
  intra-assignment delays, and the case passes.
* ``$isunknown`` in Icarus 13 kept returning true after its first true result
  in the monitor's process, which reported known pins as unknown in the planted
  run. The monitor now uses a reduction XOR.

.. list-table::
   :header-rows: 1

   * - Configured run of ``top_truncation``
     - Before the SRAM model fix
     - After
   * - Unknowns on control outputs
     - 0
     - 0
   * - Case
     - failed, 7 LAND address errors
     - passed

The strict run stops after 50 unknowns::

  FOUR-STATE unknown on net_tx_clk/net_tx_data at 2071500 ps: ...110xxx000
  FOUR-STATE stopped after 50 unknowns

We traced it back. The receive domain is reset correctly at 1.80 us, but its
lane delay lines in ``link_lanes_rx`` have no reset and deliver unknown words
for the first cycles. ``link_rx`` decides on these words in training, and in
the elaborated netlist each such ``if`` is a multiplexer, so ``peer_locked``
and ``peer_ack`` become unknown at 1.83 us. The status FIFO to the transmit
side then takes an unknown write and its pointers stay unknown, the training
state follows at 2.5 us and both links send unknown lanes from then on. In the
RTL an ``if`` on an unknown takes its ``else`` branch, so the RTL itself
would probably not fail here, but that could not be run. The strict start is
therefore recorded as not met, with two ways out: make the seven files compile
under Icarus and run the RTL, or reset the lane delay lines.

``released_memory``
-------------------

In the configured runs every entry of ``released_memory`` started unknown and
every other register at zero. The credit unit reads the entry of the visited
endpoint on every message-pool visit after the first pass.

.. list-table::
   :header-rows: 1

   * - Case
     - Entries unknown at the end
     - Network credit words
     - With an unknown bit
     - Unknowns on control outputs
   * - ``top_truncation`` (the target's case)
     - 16 of 16
     - 89
     - 0
     - 0
   * - ``top_split_change`` (revoke and release, run by hand)
     - 14 of 16
     - 191
     - 0
     - 0

So the unknown did not reach a credit word or a control output in either
case. In the strict run it could not be judged, because the links never came
up.

Not run or not checked
----------------------

* The RTL itself under Icarus, see above.
* 17 of the 32 short cases on the netlist, and any planted netlist fault.
* The four-state run on any case but ``top_truncation`` in the target, and
  ``top_split_change`` by hand.
* Branch, toggle and expression coverage. Only line coverage was measured.

Release checks on the merged design
===================================

We ran the three release checks again on the RTL of commit 2421b33, the merge
with the get window, counters, error capture and trace. The testbench was
that of commit f8686f2 (``make coverage``) and 1692dc0 (``make four-state``
and ``make netlist-smoke``), which differ from 2421b33 only in the testbench
and the list of known misses. Each target ran from its make target in the
worktree's own build folder, three jobs at most. Coverage and the netlist
smoke test meet their bars. The four-state run first failed to build, and
after the fix it gives the same verdicts as at 40b9222.

.. list-table::
   :header-rows: 1

   * - Check
     - 40b9222
     - 2421b33
     - Bar
     - Result
   * - ``make coverage``
     - 97.3 % of 3,615 lines, 25 cases pass, 7 listed misses
     - 97.9 % of 4,787 lines, 42 cases pass, 3 listed misses
     - 90 %
     - met
   * - ``make netlist-smoke``
     - 15 of 15 cases pass
     - 15 of 15 cases pass
     - every case passes
     - met
   * - ``make four-state``, strict start
     - unknowns on both links' lanes from 2.07 us
     - the same, from 2.07 us
     - no unknown on a control output
     - not met
   * - ``make four-state``, configured start
     - no unknown in 332,986 checks
     - no unknown in 331,726 checks over 110 us of ``top_truncation``, which
       passes
     - no unknown on a control output
     - met
   * - ``make coverage-bad``, ``make netlist-smoke-bad``,
       ``make four-state-bad``
     - each failed for its planted reason
     - each failed for its planted reason
     - must fail
     - met

Four-state build
----------------

The first ``make four-state`` at f8686f2 stopped in the Icarus build::

  tb/top/tb_top.sv:85: error: Enable of unknown task ``tb_sram_access''.

The SRAM word count of the load runs (4237f21) added a DPI call to
``tb_top.sv``, and the VPI stand-in for Icarus (a4ee4b1) was written without
it, so the check could not run at the merge. Commit 1692dc0 routes the call
through ``tb/release/vpi_bridge.cpp`` and ``tb/release/tb_vpi_pkg.sv``. The
strict run then stops after 50 unknowns on the link lanes, for the reason
traced at 40b9222 (lane delay lines without reset). In the configured run
every entry of ``released_memory`` was known again at the end (0 of 16
unknown, against 16 of 16 at 40b9222), and no network credit word of the 87
carried an unknown bit.

Line coverage
-------------

The 100 missed lines by reason (``build/release/coverage/report.txt``):

.. list-table::
   :header-rows: 1

   * - Reason
     - Lines
   * - not reviewed, listed below
     - 24
   * - renumbering, which no short case reaches
     - 22
   * - training time-out or loss of lock in training
     - 11
   * - case defaults
     - 11
   * - constant functions, run at elaboration only
     - 10
   * - case arms that return, which Verilator 5.046 does not count
     - 7
   * - continuation with no open slot
     - 6
   * - other reviewed reasons (credit overrun by the peer, lane search
       failures, free-list prefetch, GET_REQ and FIN frame arm)
     - 9

The lines that ``tb/release/coverage_reasons.txt`` does not name are new with
the merge, and none of them runs in a short case:

* ``get_window`` 570 to 571, a marked get that completes before its
  re-request leaves and loses its mark (Interface note, Rendezvous)
* ``protocol_engine`` 1884 to 1891, the error reports of a get response
  beyond the first byte not accepted, of one for no open get, and of an
  operation flagged as a protocol error
* ``reg_block`` 366 and 367, reads of ``LINK_ERRORS`` and ``RETRAINS``
* ``event_trace`` 196 and 197, a stop on error with no entries after it
* ``link_lanes_rx`` 272 and 273, a deskew that misses a lane's marker for
  15 rounds
* ``match_endpoint`` 1393 to 1399 and 1404 to 1405, parts of the renumbering
  start

Eleven reviewed reasons now match no missed line, among them the get
response paths, the refusal and error paths of ``engine_core`` and the
threshold and salt writes. They were left in the reason list.

Netlist smoke test
------------------

The netlist of ``make synth`` at the RTL of 2421b33 is larger than at
40b9222, and the block RAM model still covers every configuration in it:

.. list-table::
   :header-rows: 1

   * - Cells
     - 40b9222
     - 2421b33
   * - ``LUT4``
     - 51,590
     - 56,928
   * - ``TRELLIS_FF``
     - 41,270
     - 46,339
   * - ``CCU2C``
     - 2,821
     - 3,148
   * - ``DP16KD``
     - 185
     - 195

Synthesis took 15 minutes and the Verilator build of the netlist 52.5
minutes (7 to translate, 45 to compile), on a machine with a load of about
30 on 15 cores. The 15 cases took 39 to 93 s each, three at a time. The
other 30 short cases, the rendezvous, counter and reset cases among them,
were not run on the netlist, and we did not check which of them would pass
without the commit probe.

Not run or not checked at 2421b33
---------------------------------

* The four-state run of the RTL itself, and of any case but ``top_truncation``.
* The long runs under coverage. The figures above are from the short cases
  only.
* Branch, toggle and expression coverage, and any fault planted in the
  netlist itself.

Release checks on commit 1b99406
================================

The same targets on a checkout of commit 1b99406 (the latency cut of the
protocol engine, the match unit mapping with hand-placed LUT4 cells, and the
threshold, NAK, read holder and write queue fixes), beside place-and-route
runs.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Bar
     - Result
   * - ``make coverage``
     - 97.9 % of 4,834 lines; all 45 short cases pass under coverage
     - 90 %
     - met
   * - ``make four-state``, strict start
     - unknowns on both links' lanes from 2.08 us, as before
     - no unknown on a control output
     - not met
   * - ``make four-state``, configured start
     - no unknown in 330,856 checks over ``top_truncation``
     - no unknown on a control output
     - met
   * - ``make netlist-smoke``
     - 15 of 15 cases pass on the ``synth_ecp5`` netlist, with the
       hand-placed LUT4 cells as device cells
     - every case passes
     - met

The four-state run first failed to build on this commit: the hand-placed
LUT4 cells of ``rtl/match_lut.sv`` stay black boxes in the elaboration, and
Icarus stopped on 576 unknown LUT4 instances. The run now reads yosys's
common ECP5 cell models with the simulation models, and the figures above are
from that run. In the coverage report ``match_lut.sv`` has no lines, because
its simulation branch is a continuous assignment.
