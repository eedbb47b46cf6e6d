# Receive tag-matching engine

A receive tag-matching engine for a cluster adapter on one LFE5U-85F-8BG554C:
sixteen MPI endpoints in eight match units between the network chip and the
host bridge chip, over 500 Mb/s-a-pair LVDS links, with the in-flight table in
an external 512K x 36 synchronous SRAM.

## Test command

```
make check
```

`.ci/run` installs what the checks use and calls this command. It runs, several
at once: Verilator lint of the whole design, the reference model's unit tests
(and a planted wrong expectation, which must fail), the match unit testbench
(and the same testbench against copies of the unit with planted faults, each of
which must fail), the queue store testbench (and its planted faults), the
credit unit and register block testbenches, the pin and bank check (and a bad
pin file, which must fail), the self-tests of the timing report and crossing
list checkers, the short
top-level testbench with its planted wrong expectations, yosys synthesis of
the whole design for the device, a nextpnr pack with a utilization and block
RAM anchor check, and the planted faults of `tests/faults.tsv`. Its last line
is `checks: N passed, N failed, N listed misses`. A check or case on
`tests/known_misses.txt` may fail without failing the run; each line there
gives its reason.

## Other targets

| Target | What it does |
|---|---|
| `make model` | the three Murphi models, nine runs with rumur (outside CI; `apt-get install rumur`) |
| `make model-bad`, `make model-plants` | a planted broken replay, which must fail; the planted rule breaks, each of which must be caught |
| `make pnr` | place and route on grade 8 with the block RAM anchors and router1, four seeds side by side (`make -j4 pnr`, 3.5 to 5 h a seed that finishes); a seed whose `core_clk` is below 88.5 MHz, the lowest routed figure of a0f79b2, fails |
| `make pnr7` | the same on grade 7, with a floor of 78.2 MHz |
| `make ooc OOC_TOP=unit` | out-of-context timing of one unit at 167 MHz, grades 8 and 7 |
| `make synth-units` | LUTs, flip-flops and block RAMs of each unit |
| `make top-long` | full-length line-rate runs in Verilator |
| `make match-test-long` | the long match unit cases |
| `make coverage`, `make netlist-smoke`, `make four-state` | line coverage of the RTL by the top-level cases, a short case set on the synthesized netlist, a four-state Icarus run from reset; each has a `-bad` target that must fail |
| `make release` | every result above from committed files |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the engine as built, sizes and margins derived, latency by stage, resets |
| `doc/interface.rst` | ports, frame formats, credits, registers, counters, error capture, trace, ordering |
| `doc/match_unit.rst` | match unit memory map, pipeline and timing |
| `doc/link.rst`, `doc/core.rst` | the links; classifier, queue store, protocol engine and get window, SRAM controller, landing, credits and registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models, what they found and leave out |
| `doc/verification.rst` | the top-level testbench, its cases and the release checks |
| `doc/clocks.rst`, `doc/pinout.rst`, `doc/floorplan.rst` | clock and reset plan, pin and bank plan, floorplan |

Run records are in `runs/`.

## Status

Figures below come from the commits named with them and the run records in
`runs/`. The engine is built at full size: sixteen endpoints, eight match
units of 1,024 posted and 1,024 unexpected entries, both links, the protocol
engine with the rendezvous get window (GET_REQ, responses landed in offset
order, epochs, re-requests after a retrain, FIN), the SRAM controller, the
landing unit, credits, registers, counters, error capture and the event
trace. Sender-side abort is not built.

### Met

| Check | Result | Where it comes from |
|---|---|---|
| CI | `.ci/run` on a clean clone with an empty HOME: 17 checks pass, no listed miss, in 12 min 9 s | commit ad78876 (RTL of a65e6d8) |
| Lint | Verilator `-Wall` clean on the whole design | `make lint`, commit 1b99406 (CI) |
| Top-level testbench | 59 short cases pass at the pins against the reference model and three are listed misses (line-rate latency behind one bin, in turn and in random order), among them the rendezvous (with unexpected RTS taken with nothing to transfer), retrain, FIN replay, threshold, counter, error capture, trace, per-domain reset, pin-level and release cases; its planted wrong expectations, latency bar, bin salt and unknown load order are caught | `make top-test`, commit ad78876 (RTL of a65e6d8, CI) |
| Latency behind a 64-entry bin | 967 ns for a 36-byte and a 256-byte payload, the match at position 64 of one bin (bar 1 us); 58 core cycles around the walk | `top_latency_one_bin`, commit 1b99406; `runs/2026-12-21-engine-latency.rst` |
| Latency, one message at a time | 471 ns, and 695 ns behind a 256-byte frame CRC (bar 1 us) | `top_latency`, `top_latency_frame_crc`, commit 1b99406 |
| Cases of the pin-level defects | `top_pin_reset_clocks_stop`, `top_rendezvous_wait_long`, `top_rendezvous_slow_gets`, `top_rerequest_boundaries`, `top_disable_open_message` (and `_stop`), `top_split_posted_credits`, `top_disable_empty_window`, `top_retrain_replay_count`, `top_protocol_error_once` and `top_release_after_replay` pass; each failed before its mend | `make top-test`, commit a65e6d8; `runs/2026-12-23-pin-level-cases.rst` |
| Release after a replayed fragment | a release that reaches the engine between a dropped last fragment and its time-out replay is taken only after the replay, so the message completes with status 0 (`top_release_after_replay`); the rule that a control frame's credit words count only when its sequence field is the next expected number is model-checked (`link_release`, `link_release_open`, and the old rule caught as plant 7) | `make top-test`, commit fe0a662; `make model`, commit ecf1593 |
| Header rate at line rate | 7.812 M headers/s, every posted entry in use (bar 7.8); one endpoint alone 7.813 M/s | `make top-long`, commits 1b99406, a0f79b2, d8baba8 and 3b0a519 (RTL of a65e6d8), `runs/2026-12-21-long-runs.rst` |
| SRAM load | 54.7 M words/s at line rate, 58.6 M words/s with every RTS unexpected, 22.5 M words/s with every eighth message a 1 KB rendezvous transfer (bar 87.5) | `make top-long`, commits 1b99406, d8baba8 and 3b0a519 (RTL of a65e6d8), `runs/2026-12-21-long-runs.rst` |
| Queue credit round trip | mean 117 cycles, worst 248 against 2,048 at line rate over sixteen endpoints | `make top-long`, commits 1b99406, a0f79b2, d8baba8 and 3b0a519 (RTL of a65e6d8), `runs/2026-12-21-long-runs.rst` |
| Rendezvous and four-endpoint loads | `top_long_rendezvous_mixed`, `top_long_rts_unexpected` and `top_long_four_endpoints` pass (worst latency 735 and 815 ns at d8baba8 and at 3b0a519, 735 and 823 ns at 1b99406) | `make top-long`, commits 1b99406, d8baba8 and 3b0a519 (RTL of a65e6d8) |
| Match unit testbench | 24 cases pass and 2 listed misses miss, 35 of 35 planted faults caught | `make match-test`, commit a65e6d8; `make match-test-bad`, commit 1b99406 (CI) |
| Unit testbenches | queue store 7 of 7 cases and 12 of 12 planted faults; credit unit good run and four rule breaks stopped by its assertions; register block | `make queue-store-test(-bad)`, `make credit-unit-test`, `make reg-block-test`, commit 1b99406 (CI) |
| Line coverage | 98.3 % of 4,918 lines of `rtl/`, 57 short cases passing under coverage and two listed misses (bar 90 %) | `make coverage`, commit 6411021 (RTL of a65e6d8) |
| Netlist smoke test | 15 of 15 cases pass on the `synth_ecp5` netlist, with the match unit's hand-placed LUT4 cells as device cells | `make netlist-smoke`, commit 6411021 (RTL of a65e6d8) |
| Four-state run | no unknown on a control output in 330,856 checks, from configuration values | `make four-state`, commit 6411021 (RTL of a65e6d8); the all-unknown start still fails (known issues) |
| Murphi models | nine runs, all `No error found.`; 23 planted rule breaks caught | `make model`, commits ecf1593 and ee39243; `make model-plants`, commit ecf1593; `doc/models.rst` |
| Reference model | 27 of 27 unit tests | `make refmodel-test`, commit 1b99406 (CI) |
| Pins | every port has a pin and an I/O standard; receivers next to their transmitters (banks 6 and 3) | `make pinout-check`, `doc/pinout.rst` |
| Device fit | 69,805 of 83,640 logic cells (83.5 %), 46,988 flip-flops in synthesis, 195 of 208 block RAMs | nextpnr placement of commit a65e6d8 (`make pnr`); 69,984 at d8baba8 and 68,819 at a0f79b2 |
| Planted faults | 4 of 4 active faults caught, one in the pin file, one in the match unit and two in the protocol engine (the second, the COMPLETE record's length dropped for an unexpected RTS taken with nothing to transfer, by `top_rendezvous_taken_empty`); one more listed as equivalent | `tests/faults.tsv`, `scripts/faults.py run`, commit ad78876 (CI) |
| Place and route, commit a65e6d8 | grade-8 seeds 1 (committed), 2 and 3 and grade-7 seed 1 routed with no overused wire; every SRAM register in its I/O cell, the four byte writes included; every routed crossing matched to the crossing list and within its bound (worst between link and core clocks 4.16 ns, a receive-reset assertion; 2.29 ns for a synchronizer, against 8 ns; 9.29 ns from `ref_clk` against 160 ns); network transmit 138.0 to 141.6 MHz on grade 8, host receive 133.5 and 135.2 MHz and host transmit 128.2 and 131.7 MHz on two of the three; `core_clk` above the floor of each grade (96.21, 97.27 and 90.50 MHz against 88.5 MHz on grade 8, 81.80 MHz against 78.2 MHz on grade 7) | `make -j4 pnr`, `make -j2 pnr7 SEEDS="1 2"`, `flow/timing_report.py` with the flow's options and floors, `flow/crossing_list.py`, run record "Whole design with the split, salt and slot table registered where they are used" |

### Open

* **Place and route of commit a65e6d8.** Grade-8 seeds 1 (the committed
  seed), 2 and 3 routed, and seed 4 still had 15,967 arcs queued after
  19,152 s of router1 and was stopped. Grade-7 seed 1 routed, and seed 2
  still had 10,635 arcs queued after 18,958 s when it was stopped. No seed
  meets every clock, so the sign-off is not met on either grade (run record
  "Whole design with the split, salt and slot table registered where they are
  used").
* **Core clock.** `core_clk` reaches 96.21, 97.27 and 90.50 MHz on grade-8
  seeds 1, 2 and 3 and 81.80 MHz on grade-7 seed 1, against 125 MHz. On
  grade 8 1,400, 1,111 and 1,656 endpoints are over 8 ns (4,355 on the
  routed seed of d8baba8). The worst paths run from the classifier's queue
  push through the queue store's endpoint encoding into its block RAM address
  (10.28 and 11.05 ns on seeds 2 and 3) and, on seed 1, from an endpoint's
  copy of the split into its high-water flag `u_from_high` (10.39 ns). The
  match unit's walk loop through the block RAM's unregistered output keeps
  the unit near 125 MHz even alone; the next-but-one pointer that removes it
  is not built.
* **Link clocks.** The network receive clock reaches 114.98, 123.43 and
  115.89 MHz on grade-8 seeds 1 to 3, on the path from a synchronized read
  pointer into the receiver's `overflow` flag (8.10 to 8.70 ns); the host
  receive clock misses on seed 3 (123.14 MHz) and the host transmit clock on
  seed 2 (122.99 MHz). On grade-7 seed 1 no link clock meets (101.47 to
  123.40 MHz).
* **Routing time and congestion.** router1 took 17,963, 18,122 and 12,908 s
  on grade-8 seeds 1, 2 and 3 and 15,458 s on grade-7 seed 1, with the device
  83.5 % full, and the two other seeds were stopped at about 19,000 s. Since
  a0f79b2 the logic grew by 1,093 LUT equivalents, 905 of them in the
  classifier's slot table for the cut at a release (256 flip-flops, their
  write decode and two 256-to-1 reads), which sits beside the middle block RAM
  row where a router2 map of a0f79b2 found the worst congestion
  (`runs/2026-12-21-pnr-credit-grant.rst`, Congestion). Holding the table in
  distributed RAM would take most of it back; it is not built.
* **Units below 167 MHz out of context.** One placement each of the RTL of
  a65e6d8 (`make ooc`, commits a65e6d8 and ee39243) gives the protocol engine 160.4 and
  136.4 MHz and the classifier 147.2 and 129.2 MHz on grades 8 and 7. Three
  placements of the match unit give 122.9 to 126.3 MHz on grade 8 and 95.6
  to 116.7 MHz on grade 7, against 125.4 to 132.6 and 109.1 to 114.1 MHz for
  the RTL of d8baba8, on the candidate register's clock enable, logic that
  a65e6d8 did not change; so on grade 7 the unit is below the core clock
  even alone. The queue store reaches 161.8 and 143.5 MHz (commit 5f3a619).
* **Latency at line rate.** Four cases miss the 1 us bar and are listed, all
  with the same figures at the RTL of a65e6d8 (`make top-test` and `make
  top-long`, commits a65e6d8 and 3b0a519):
  * `top_long_line_rate`: one message of 100,000 takes 1,151 ns (mean
    590 ns, 99th percentile 663 ns), in a burst whose cause is not traced.
  * When every header to the eight odd endpoints walks 63 receives of one
    bin, each of those headers is over the bar, because the walk adds 63 core
    cycles to a path of 68 at line rate. `top_latency_line_rate_one_bin`
    (1,600 messages) gives a mean of 791 ns, 1,048 ns on the odd endpoints
    and 535 ns on the even ones, and a worst of 1,087 ns;
    `top_long_line_rate_one_bin` (100,000 messages) a mean of 864 ns (odd
    1,119 ns, even 609 ns), a 99th percentile of 1,247 ns and a worst of
    1,391 ns. With a receive posted beside each header
    (`top_latency_line_rate_one_bin_reposts`) the odd endpoints average
    1,049 ns and the even ones 531 ns (run records "Latency at line rate
    behind one bin" and "Latency at line rate behind one bin, with reposts
    beside the headers").
  * With the network chip sending the 8 messages it holds in random order
    (`top_latency_line_rate_one_bin_random`, seeds 1 to 4) the even endpoints
    average 689 to 703 ns and reach 998 to 1,079 ns, the odd ones average
    1,168 to 1,182 ns and reach 1,823 to 2,078 ns, and the mean is 928 to
    943 ns. Without the walks random order costs nothing (mean 531 to 532 ns,
    worst 592 to 631 ns) (run record "Latency at line rate behind one bin, in
    random order"). The cause is under Known issues.
  * `top_long_renumber`: a single endpoint at line rate is held past 1 us
    during each renumbering pass of its match unit (worst 1,159 ns).
* **Unexpected short messages.** 6.790 M completions/s against the case's
  7.03 (`top_long_unexpected`, commit 1b99406, listed): 18.0 host-link words a
  message against 17.4. The landing unit sends an endpoint's waiting records
  before its next LAND, which leaves about 5.5 records a COMPLETE frame, and
  the specification's own figure (7.026 M/s) is below the bar.

Known issues, each with its reason:

* **Even endpoints behind the walkers.** A walk may delay only its own
  endpoint, but the walkers' results share the landing unit (13 cycles a
  LAND) and the host link (15 of the 16 cycles between headers) with every
  other endpoint, and both serve in order. When the network chip sends in
  random order, the 64-cycle walks bring the results to the protocol engine
  in clumps, a quarter of the 128 ns slots with two and a quarter with none,
  and an even header waits behind the queue of LANDs they leave. The even
  endpoints then lose 159 to 173 ns against in turn (689 to 703 ns), mostly
  on the host link (81 to 91 ns) and in front of the landing unit (41 to
  45 ns), and 4 to 6 of 800 even messages are over 1 us in three of four
  seeds, with their matches at the head of a list. This reproduces the
  reported loss. In turn the walkers' results fill the slots the even ones
  leave free, and the even endpoints lose nothing at 63 blocking receives and
  up to 112 ns at 77. A grant that prefers short searches would not help, and
  the mend (a priority in the landing FIFO and a gate that keeps the backlog
  out of the host link, about 250 to 300 LUTs) is not built (run records
  "Latency at line rate behind one bin, in random order" and "Latency at line
  rate behind one bin, with reposts beside the headers").
* **Core reset and the receive side.** A core reset does not reset the
  receive domain, so during its flush training TRAIN_INFO carries the
  receiver's old expected number; after a pin or link reset it is zero.
* **Crossings nextpnr does not time.** The PLLs' LOCK outputs and the
  `rst_n` pin have no arc in nextpnr's report, so their routed delays are not
  known. Both are levels into two-flop synchronizers. The crossing list gives
  the other rows their worst routed arc over the routed seeds of a65e6d8
  only.
* **Payload check.** The copy of the newest receive index may lag two
  cycles; that a command reaches the landing unit at least four cycles after
  its descriptor was read from the RTL, with no assertion.

* **Logic above the statement of work's estimate.** 69,805 logic cells
  against 49,800 LUTs (commit a65e6d8); the protocol engine takes 8,824 LUT
  equivalents against 5,000 LUT4 and the register block 3,973
  (`make synth-units`). The device is 83.5 % full.
* **Read holders and write queue of the protocol engine.** Two faults lost
  or crossed SRAM words under line-rate load (error 0x07 in 4.7 % of headers,
  and one completion with a wrong ring index) until commit f33683f. They were
  found only by the full-length runs. An assertion now stops a run whose
  write finds the queue full, but no case aims at the holders directly.
* **Credit report grant.** A report that the credit unit hands over in the
  two cycles after a link closes is dropped; this is safe only because every
  close begins with a core reset or a link reset that requests one, which
  the Link note argues and no case aims at. The room assertion was seen to
  fire only with two faults planted together (no room test, and a
  transmitter that takes no credit word), because no case fills the FIFO.
* **Hand-placed LUTs in the match unit.** The walk end bit and
  `walk_address` use `LUT4` cells directly (`rtl/match_lut.sv`). The RTL
  simulation runs the same truth tables as an assignment; only the netlist
  smoke test and the four-state run use the device model.
* **Four-state run from an all-unknown start.** Both links send unknown
  lanes from 2.07 us, because the lane delay lines have no reset and the
  elaborated netlist turns every `if` into a multiplexer
  (`runs/2026-12-21-release-checks.rst`).
* **Cancel racing an RTS match.** The cancel that finds nothing completes as
  not cancelled, but its record and the transfer's LANDs come in no fixed
  order (`doc/interface.rst`); a host must not read the not-cancelled record
  as the end of the transfer.
* **Rendezvous at rate.** In `top_long_rendezvous_mixed` every eighth
  message goes to endpoint 0 or 8, so the get window is loaded at line rate
  by two endpoints only. The testbench sees no get tags, so epochs and the
  reset generation bit are checked through the bytes that land and the
  requests that reach the network chip.
* **Match unit cases.** The match unit note gives 5 cycles from a receive
  posted into an empty endpoint to the result of a header behind it, and the
  unit takes 7 to 11; no case starts a renumbering pass beside an insertion
  or a removal of either end; a planted fault that never sets `rn_urgent` is
  caught by no case (listed, not planted).
* **Queue store checks.** Its testbench never pushes to one endpoint in two
  consecutive cycles, does not model a read and a write of one block RAM word
  in the same cycle, and skips the `room` and `held` checks in the three
  cycles before each reset. The store's assertions check the push spacing
  that the block RAM relies on.
* **Protocol engine operation store.** Its space flag changes three cycles
  after a write, which holds only because the classifier leaves two cycles
  between pushes; an assertion checks the spacing.
* **Landing command fields.** Fields that an operation does not use are not
  zero. The landing unit ignores them, but the interface note does not say
  which fields each operation uses.
* **Hold** is not checked: nextpnr 0.11.1 gives global clock sinks no skew,
  so its hold check cannot fail on these clocks (`runs/2026-12-20-hold-check.rst`).
* **Match RAM collision model.** A read of the word the other port writes is
  spoiled in simulation; no case has been seen to fail on it.
* **Testbench gaps.** SRAM contents are not compared with a model, and loss
  of frame sync for 4,096 cycles is not provoked. The DELAYF model loses
  edges for delays over one bit, and the cases avoid those skews.
* **Gearbox start-up.** The ODDRX2F and IDDRX2F resets are released from their
  own link domains while the edge clocks run; this has not been checked
  against the ECP5 high-speed I/O start-up sequence.
