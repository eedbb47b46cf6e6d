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
which must fail), the queue store testbench (and its planted faults), the pin and bank check (and a bad pin file, which must fail),
the timing report checker's self-test, the short top-level testbench with a
planted wrong expectation, yosys synthesis of the whole design for the device,
a nextpnr pack with a utilization check, and the planted faults of
`tests/faults.tsv`. Its last line is `checks: N passed, N failed, N listed misses`.
A check or case on `tests/known_misses.txt` may fail without failing the run;
each line there gives its reason.

## Other targets

| Target | What it does |
|---|---|
| `make model` | both Murphi models, five runs with rumur (outside CI; `apt-get install rumur`) |
| `make model-bad`, `make model-plants` | a planted broken replay, which must fail; the planted rule breaks, each of which must be caught |
| `make pnr` | place and route on grade 8 with the block RAM anchors and router1, four seeds side by side (`make -j4 pnr`, about 70 minutes a seed) |
| `make pnr7` | the same on grade 7 |
| `make ooc OOC_TOP=unit` | out-of-context timing of one unit at 167 MHz, grades 8 and 7 |
| `make synth-units` | LUTs, flip-flops and block RAMs of each unit |
| `make top-long` | full-length line-rate runs in Verilator |
| `make match-test-long` | the long match unit cases |
| `make release` | every result above from committed files |

`build/` is a link to a folder under `/var/cache`, made by hand and not
committed.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the engine as built, sizes and margins derived, resets |
| `doc/interface.rst` | ports, frame formats, credits, registers, ordering |
| `doc/match_unit.rst` | match unit memory map, pipeline and timing |
| `doc/link.rst`, `doc/core.rst` | the links; classifier, queue store, protocol engine, SRAM controller, landing, credits and registers |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the Murphi models, what they found and leave out |
| `doc/verification.rst` | the top-level testbench and its cases |
| `doc/clocks.rst`, `doc/pinout.rst`, `doc/floorplan.rst` | clock and reset plan, pin and bank plan, floorplan |

Run records are in `runs/`.

## Status

Figures below come from the commits named with them and the run records in
`runs/`. The engine is built at full size (sixteen endpoints, eight match
units of 1,024 posted and 1,024 unexpected entries, both links, the protocol
engine, SRAM controller, landing unit, credits and registers). Rendezvous gets
and FIN are not built yet.

### Met

| Check | Result | Where it comes from |
|---|---|---|
| Lint | Verilator `-Wall` clean on the whole design | `make lint` |
| CI | `.ci/run` on a clean clone with an empty HOME: 14 checks pass in 10 min 6 s, beside four place-and-route runs | commit 3bbe554 |
| Match unit testbench | 19 of 19 cases pass, 22 of 22 planted faults caught (three more listed as not plantable); a header and a post take 15 port cycles on one endpoint (limit 16) | `make match-test`, `make match-test-bad`, commit 3bbe554 (CI) |
| Top-level testbench | 41 of 45 short cases pass; the other 4 are listed misses that fail the same way at commit 2421b33 | `make top-test`, commit 6007628 |
| Queue store testbench | 7 of 7 cases pass, 12 of 12 planted faults caught | `make queue-store-test`, `make queue-store-test-bad`, commit 3bbe554 (CI) |
| Header rate at line rate | 7.812 M headers/s, every posted entry in use (bar 7.8) | `make top-long`, commit 5dd5d9f, `runs/2026-12-21-long-runs.rst` |
| Latency, one message at a time | 471 ns, match at posted position 64 of the post order (bar 1 us) | `top_latency`, `make top-test` at commit 6007628, `doc/verification.rst` |
| Latency behind 63 receives of one bin | 967 ns for 36-byte and 256-byte payloads (bar 1 us) | `top_latency_one_bin`, `make top-test` at commit 6007628, `runs/2026-12-21-engine-latency.rst` |
| Murphi models | six runs, all `No error found.`, each under 5 minutes (longest 210 s); 14 planted rule breaks caught | `make model`, `make model-plants`, commit 28438c6, `doc/models.rst` |
| Reference model | 24 of 24 unit tests | `make refmodel-test` |
| Pins | every port has a pin and an I/O standard; receivers moved next to their transmitters (banks 6 and 3), see R15 | `make pinout-check`, `doc/pinout.rst` |
| Device fit | 61,539 of 83,640 logic cells (73.6 %), 185 of 208 block RAMs (plan 190); `make pack` passes its utilization check | `make pack` in CI, commit 3bbe554 (61,228 in the routed netlist of commit 283c058) |
| Place and route, grade 8 | the whole design placed and routed with no overused wire on seeds 1 to 4; every crossing within its bound; every link clock at 128.1 MHz or more on every seed (core_clk misses, see Open) | `make -j4 pnr`, commit 08c8383, `runs/2026-12-21-pnr-grade8-routed.rst` |
| Planted faults | 3 of 3 active faults caught, one in the pin file; one more listed as equivalent | `tests/faults.tsv`, `scripts/faults.py run` |
| Out of context, 167 MHz | grade 8: classifier 183.9, landing unit 177.7, link receiver 173.9, link transmitter 210.8 MHz; grade 7: classifier 169.2, link transmitter 177.7 MHz | `make ooc`, `doc/core.rst`, `doc/link.rst`; link receiver at commit 08c8383, link transmitter (network instance) at 5dd5d9f |

### Open

* **Latency at line rate.** In `top_long_line_rate` (RTL of commit 6007628)
  the mean is 590 ns and the 99th percentile 663 ns, but 1 of 100,000
  messages takes 1,151 ns, at about 665 us into the run (commit 2421b33 had
  one at 1,055 ns). With half of the headers behind 63 receives of one bin
  (`top_long_line_rate_one_bin`) the worst is 1,391 ns. Both are listed
  misses (`runs/2026-12-21-engine-latency.rst`).
* **Core clock.** On four routed seeds of commit 08c8383 `core_clk` reaches
  75.8 to 81.0 MHz against 125 MHz, while every link clock meets 125 MHz
  (`runs/2026-12-21-pnr-grade8-routed.rst`). The critical paths are the
  endpoint-empty flags of the match units travelling across the device into
  the register block's `split` and `salt` write enables (12.8 to 13.2 ns),
  and the match endpoint's cone from the walk through the commit start into
  the renumbering and allocation state (12.4 to 14.2 ns, 14 LUTs). The match
  unit alone reaches 117 to 124 MHz, so its commit decision must be
  pipelined whatever the placement. On grade 7 (commit 283c058, two seeds)
  `core_clk` reaches 61.0 and 63.3 MHz on a credit path from the core reset
  through the network link into the credit unit, and the link receive clocks
  miss (113.1 to 122.9 MHz). router2 does not converge on this design, so the
  flow uses router1, about 70 minutes a seed.

Known issues, each with its reason:

* **Logic above the statement of work's estimate.** The match units take
  5,130 LUT equivalents each against 3,900 LUTs (5,891 before the endpoint
  queues moved into the queue store, which takes 796), the links 3,888 and
  4,192 against 3,300 (`make synth-units`, commit 2ae66f2). The device is
  73.6 % full (commit 3bbe554).
* **Match unit timing.** Out of context it reaches 124.3 MHz on grade 8 and
  101.4 MHz on grade 7 (median of five placements 118.0 and 102.1 MHz), below
  its 125 MHz clock (`doc/match_unit.rst`); with the queue store (commit
  2ae66f2, one placement) 117.3 and 98.6 MHz. The grade-7 path runs through the
  post count compare of the renumbering start; the next-but-one pointer with
  output registers is the planned fix for the walk.
* **Other units below 167 MHz out of context.** The protocol engine reaches
  162.4 MHz on grade 8 and 139.9 MHz on grade 7 since its reads pass queued
  writes (commit 19e224b, one placement each, against 178.4 and 154.9 MHz
  before), with the critical path from the registered conflict check into
  the read issue. Also the landing unit on grade 7 (148.6 MHz), the credit
  unit (162.2 MHz on grade 8, 143.2 MHz on grade 7) and the link receiver on
  grade 7 (150.1 MHz at commit 08c8383, 174.2 MHz before its input register;
  one placement each, from the training state into the `allocation` reset). The link lanes, crossings and buffers were
  not timed out of context (`link` does not place out of context because
  DELAYF must sit at a pin).
* **Latency margin.** The worst case at line rate is 871 ns, 129 ns under
  the bar, with the host link 96.0 % loaded, so a burst from the engine still
  becomes a long queue in front of the host transmitter (commit 5dd5d9f,
  `runs/2026-12-21-long-runs.rst`). The testbench's position 64 is in post
  order, not in one hash bin, so the 63-entry walk is not measured; by the
  specification's reading of the RTL it would take about 1.12 us alone. No
  directed case is known to make a protocol engine read meet a queued write
  to its own entry; a simulation assertion checks every read, and has only
  been seen to hold in the existing cases.
* **Unexpected short messages.** 6.762 M/s against the case's bar of
  7.03 M/s (commit 5dd5d9f): 18.07 host-link words a message against 17.4.
  The landing unit must send an endpoint's waiting records before its next
  LAND, which leaves about 5.5 records a COMPLETE frame instead of eight, and
  the specification's own figure (7.026 M/s) is already below the bar. It
  cannot be met without a change to the ordering rule or the COMPLETE format,
  which the specification does not allow.
* **One endpoint alone** takes 6.27 M headers/s (`top_long_renumber`, commit
  5dd5d9f), below the 7.8 M/s that the plan's 16-cycle budget implies. Its 8
  queue credits wait for the credit frame, which is forced after 128 cycles
  while every waiting report fits into one frame. No case runs two to four
  busy endpoints near line rate, where that rule could bring the host link
  near 98 %. At line rate over sixteen endpoints the queue credits come back
  with no headroom (2,037 cycles against 2,048 in an instrumented run).
* **Not built.** Rendezvous GET_REQ and FIN, the get window with epochs and
  re-requests, the reset generation bit in get tags, sender-side abort,
  counters beyond the matched-message count, the event trace. The eager
  threshold register is stored but not used. Seven top-level cases stay
  listed misses for this (`tests/known_misses.txt`).
* **Queue store checks.** Its testbench never pushes to one endpoint in two
  consecutive cycles, does not model a read and a write of one block RAM word
  in the same cycle, and skips the `room` and `held` checks in the three
  cycles before each reset. The block RAM needs no bypass only because of the
  classifier's push spacing, which the store's own assertions do not check.
  The queue store adds about three cycles from push to search; its effect on
  the line-rate latency was not measured yet.
* **Hold** is not checked: nextpnr 0.11.1 gives global clock sinks no skew,
  so its hold check cannot fail on these clocks (`runs/2026-12-20-hold-check.rst`).
* **Release checks not run.** Line coverage, the smoke test on the
  synthesized netlist and the four-state Icarus run (the link receive lanes do
  not compile under Icarus 13).
* **Host header buffer.** The host receiver holds 512 entries, fewer than the
  host credits allow (about 1,184). A stalled classifier makes it drop and NAK
  credited frames rather than hold them back.
* **A frame for a disabled endpoint** that waits for room for its EVENT also
  holds up the other link's frames in the classifier.
* **Link domain resets alone** leave the links and the core disagreeing about
  credits until the next core reset, as the specification states.
* **Match unit without a commit recheck.** The recheck was removed, with the
  argument in `doc/match_unit.rst` (Commit and search overlap), the pipeline
  model brought to the new rules and three new plants caught. The change has
  had one review from the documents alone; its findings and the directed
  cases that answer them are in `doc/design_review.rst`.
* **Renumbering urgency not reached by a test.** A planted fault that never
  sets `rn_urgent` is caught by no match case, because no case brings a pass
  near a span of 2^15. It is listed, not planted, in `tb/match_unit/faults.txt`.
* **Protocol engine operation store.** Its space flag changes three cycles
  after a write. This holds only because the classifier leaves two cycles
  between pushes, which uses up the two entries the store keeps back; a
  faster classifier would rely on the credit limit of 24 entries alone.
* **Landing command fields.** Fields that an operation does not use are no
  longer zero (a completion keeps its record fields in `host_address[9:0]`).
  The landing unit ignores them, but the interface note does not say which
  fields each operation uses.
* **Credit unit assumptions.** It relies on the protocol engine returning
  credits for one endpoint a cycle and on `landing_blocks` returning one block
  a cycle, and on no return arriving in the first pass after reset (about 50
  cycles). No assertion checks these. `released_memory` has no reset, so a
  four-state run would carry an unknown into data on visits that do not use
  it. A credit word now follows its return by 5 cycles (6 when the scanner
  moves group).
* **Lane search after a failure.** After a failure inside `link_lanes_rx` the
  search does not sweep again: every lane stays at tap 0 until `link_rx`
  restarts training. In a traced run of `top_mixed_drift_skew` the first
  deskew failed on both links at the centred taps and both links came up only
  through the tap-0 pass. The cause was not found; it may be the DELAYF model
  or a real margin problem.
* **Match RAM collision model.** A read of the word the other port writes is
  spoiled in simulation; no case has been seen to fail on it yet.
* **Testbench gaps.** SRAM contents are not compared with a model, loss of
  frame sync for 4,096 cycles is not provoked, the get-tag epoch is not
  checked, the network peer drops its queued get responses at a flush, and the
  DELAYF model loses edges for delays over one bit (cases avoid those skews).
  `top_split_768` writes the split a few cycles after the release word; one
  more cycle of credit latency would break it.
* **Gearbox start-up.** The ODDRX2F and IDDRX2F resets are released from their
  own link domains while the edge clocks run; this has not been checked
  against the ECP5 high-speed I/O start-up sequence.
