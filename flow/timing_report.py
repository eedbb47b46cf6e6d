#!/usr/bin/env python3
"""Check the clocks, crossings, pin paths and hold result of nextpnr runs against their targets."""
import argparse
import collections
import json
import os
import re
import sys

HOLD_LINE = re.compile(r"(\d+) Hold/min time violations")
PIN_BEL_LINE = re.compile(r"pin '(.+)\$tr_io' constrained to Bel '([^']+)'")
IOLOGIC_BEL_LINE = re.compile(r"IOLOGIC component \S+ connected to PIO Bel (\S+)")
PIN_RANGE = re.compile(r"^(.*)\[(\d+)\.\.(\d+)\]$")
FEEDS_LINE = re.compile(r"Info: (\S+) feeds TRELLIS_IO (\S+), removing")
PIN_CHECKS = ("ddr", "out", "in", "tri")
FINISHED_LINE = "Program finished normally."

Arc = collections.namedtuple("Arc", "source sink driver cell port delay")


def clock_name(event):
    return event.split(" ", 1)[-1]


def clock_arcs(report):
    """Every net arc of --detailed-timing-report whose driver and sink are on different clocks, pins included."""
    for net in report.get("detailed_net_timings", []):
        source = clock_name(net.get("event", ""))
        for endpoint in net.get("endpoints", []):
            sink = clock_name(endpoint.get("event", ""))
            if sink != source:
                yield Arc(source, sink, net.get("driver", ""), endpoint["cell"], endpoint.get("port"),
                          float(endpoint["delay"][-1]))


def run_name(path):
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    stem = os.path.splitext(os.path.basename(path))[0]
    return folder if stem == "report" else "%s/%s" % (folder, stem)


def parse_expect(items, option="--expect"):
    expected = {}
    for item in items:
        name, _, mhz = item.rpartition("=")
        try:
            expected[name] = float(mhz)
        except ValueError:
            raise SystemExit("timing_report: bad %s '%s'" % (option, item))
    return expected


def parse_bounds(items):
    bounds = []
    for item in items:
        pair, _, ns = item.rpartition("=")
        source, separator, sink = pair.partition("->")
        try:
            bounds.append((source, sink, float(ns)))
        except ValueError:
            raise SystemExit("timing_report: bad --bound '%s'" % item)
        if not separator:
            raise SystemExit("timing_report: bad --bound '%s'" % item)
    return bounds


def parse_pins(items):
    """Pin checks from PORT=CHECK,... with PORT a name or NAME[FIRST..LAST]."""
    pins = []
    for item in items:
        group, _, checks = item.partition("=")
        found = PIN_RANGE.match(group)
        if found:
            first, last = int(found.group(2)), int(found.group(3))
            ports = ["%s[%d]" % (found.group(1), index) for index in range(first, last + 1)]
        else:
            ports = [group]
        checks = checks.split(",")
        if not ports or any(check not in PIN_CHECKS for check in checks):
            raise SystemExit("timing_report: bad --pin '%s'" % item)
        pins.append((ports, checks))
    return pins


def check_pins(run, report, log_text, pins):
    """Registers that must sit in their pins' I/O cells."""
    problems = run["problems"]
    if "detailed_net_timings" not in report:
        problems.append("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
        return

    # nextpnr names a pad after its port, or after the buffer instance when
    # the RTL instantiates one, which the log ties to its port.
    instances = {instance: port for port, instance in FEEDS_LINE.findall(log_text)}

    def pad_port(cell):
        if not cell.endswith("$IOL"):
            return None
        pad = cell[:-len("$IOL")]
        return pad[:-len("$tr_io")] if pad.endswith("$tr_io") else instances.get(pad)

    logic_ports = {"TXDATA0": "out", "TSDATA0": "tri"}
    registers = set()
    for net in report["detailed_net_timings"]:
        if net.get("port") == "INFF" and pad_port(net.get("driver", "")):
            registers.add((pad_port(net["driver"]), "in"))
        for endpoint in net.get("endpoints", []):
            cell, port = endpoint.get("cell", ""), endpoint.get("port")
            if port in logic_ports and pad_port(cell):
                registers.add((pad_port(cell), logic_ports[port]))

    # nextpnr times nothing through an I/O cell, and the ODDRX1F of a forwarded
    # clock has constant inputs, so only the log places it at its pin.
    logic_bels = set(IOLOGIC_BEL_LINE.findall(log_text))
    for pin, bel in PIN_BEL_LINE.findall(log_text):
        if bel in logic_bels:
            registers.add((pin, "ddr"))

    for ports, checks in pins:
        for check in checks:
            for port in ports:
                if (port, check) not in registers:
                    problems.append("pin %s: no %s register in its I/O cell" % (port, check))


def read_report(path):
    """The report as parsed, or None and the reason it cannot be used."""
    # make deletes a seed's report before nextpnr starts, and nextpnr writes it
    # only once routing ends, so a log without a report is an unfinished run.
    # The done file is not read because a seed that is run again keeps its old one.
    log = os.path.join(os.path.dirname(path), "pnr.log")
    if os.path.exists(log) and not (os.path.isfile(path) and os.path.getsize(path)):
        return None, "not routed (pnr.log but no %s)" % os.path.basename(path)
    try:
        with open(path) as handle:
            return json.load(handle), None
    except (OSError, ValueError) as error:
        return None, "cannot read %s (%s)" % (path, error)


def matching_clocks(name, fmax, problems):
    matches = [clock for clock in fmax if re.search(name, clock)]
    if not matches:
        problems.append("no clock section for %s" % name)
    return matches


def analyse(path, expected, bounds=(), pins=(), floors=None):
    """Results of one run: fmax, crossings, pin paths, hold, misses (clock failures) and problems (anything else)."""
    run = {"name": run_name(path), "fmax": {}, "crossings": {}, "arcs": {}, "io": {}, "hold": "-",
           "utilization": {}, "misses": [], "problems": []}
    problems = run["problems"]
    report, problem = read_report(path)
    if problem:
        problems.append(problem)
        return run
    for section in ("fmax", "critical_paths"):
        if not report.get(section):
            problems.append("%s has no %s section" % (path, section))
    if problems:
        return run
    run["utilization"] = report.get("utilization", {})

    # CLOCKS
    fmax = run["fmax"]
    for clock, entry in report["fmax"].items():
        try:
            fmax[clock] = (float(entry["constraint"]), float(entry["achieved"]))
        except (KeyError, TypeError, ValueError):
            problems.append("malformed fmax entry for %s" % clock)
    for clock, (target, achieved) in sorted(fmax.items()):
        if achieved < target:
            run["misses"].append("%s reaches %.2f MHz, target %.2f MHz" % (clock, achieved, target))
    for name, mhz in sorted(expected.items()):
        for clock in matching_clocks(name, fmax, problems):
            if abs(fmax[clock][0] - mhz) > mhz * 1e-3:
                problems.append("%s is constrained to %.2f MHz, expected %.2f MHz" % (clock, fmax[clock][0], mhz))

    # FLOORS
    # A floor is a figure already routed, so a clock below it fails the run
    # even where the target is a listed miss. Figures are stated to 0.01 MHz
    # and are compared at that resolution.
    for name, mhz in sorted((floors or {}).items()):
        for clock in matching_clocks(name, fmax, problems):
            if round(fmax[clock][1], 2) < mhz:
                problems.append("%s falls to %.2f MHz, below its floor of %.2f MHz" % (clock, fmax[clock][1], mhz))

    # CROSSINGS
    # nextpnr gives the worst path of each pair of clocks. A crossing is
    # bounded when that path is shorter than the faster clock's period, which
    # also bounds the skew between the bits of a Gray pointer.
    # Paths to and from the pins ("<async>") are listed here without a bound.
    # check_pins finds the SRAM registers in their I/O cells instead.
    for path_report in report["critical_paths"]:
        source, sink = path_report.get("from", ""), path_report.get("to", "")
        if source == sink:
            continue
        try:
            delay = sum(float(step["delay"]) for step in path_report["path"])
        except (KeyError, TypeError, ValueError):
            problems.append("malformed path %s -> %s" % (source, sink))
            continue
        pair = (clock_name(source), clock_name(sink))
        if "<async>" in pair:
            run["io"][pair] = delay
            continue
        periods = [1000.0 / fmax[clock][0] for clock in pair if clock in fmax]
        bound = min(periods) if periods else None
        for source_name, sink_name, ns in bounds:
            if re.search(source_name, pair[0]) and re.search(sink_name, pair[1]):
                bound = ns
        run["crossings"][pair] = (delay, bound)
        if bound is None:
            problems.append("crossing %s -> %s has no constrained clock" % pair)
        elif delay > bound:
            problems.append("crossing %s -> %s takes %.2f ns, bound %.2f ns" % (pair + (delay, bound)))

    # CROSSING ARCS
    # With --detailed-timing-report every net arc whose driver and sink are on
    # different clocks is one hop into a synchronizer. Its arrival time is
    # kept per sink instance, which names the synchronizer.
    for arc in clock_arcs(report):
        if "<async>" in (arc.source, arc.sink):
            continue
        key = (arc.source, arc.sink, arc.cell.rsplit(".", 1)[0])
        run["arcs"][key] = max(run["arcs"].get(key, 0.0), arc.delay)
    for (source, sink, instance), delay in sorted(run["arcs"].items()):
        bound = run["crossings"].get((source, sink), (None, None))[1]
        if bound is None:
            problems.append("crossing into %s (%s -> %s) has no bound" % (instance, source, sink))
        elif delay > bound:
            problems.append("crossing into %s (%s -> %s) arrives at %.2f ns, bound %.2f ns"
                            % (instance, source, sink, delay, bound))

    # HOLD
    # nextpnr 0.11.1 prints a hold line only when it finds a violation, and it
    # gives every sink of a global clock zero delay, so a clean log is shown as
    # such and never as a hold sign-off.
    log = os.path.join(os.path.dirname(path), "pnr.log")
    try:
        with open(log, errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        problems.append("cannot read %s (%s)" % (log, error))
        return run
    if FINISHED_LINE not in text:
        problems.append("%s: nextpnr did not finish normally" % log)
    for line in text.splitlines():
        if line.startswith("ERROR:") and "Max frequency for clock" not in line:
            problems.append("%s: %s" % (log, line))
    found = HOLD_LINE.search(text)
    run["hold"] = "%s violations" % found.group(1) if found else "no violation line"
    if found:
        problems.append("%s hold violations" % found.group(1))

    if pins:
        check_pins(run, report, text, pins)
    return run


def verdict(runs, committed):
    """Failures under the sign-off rule: of four runs, the committed one and one other must meet every clock."""
    failures = ["%s: %s" % (run["name"], problem) for run in runs for problem in run["problems"]]
    if committed is None:
        failures += ["%s: %d clock(s) miss the target" % (run["name"], len(run["misses"])) for run in runs if run["misses"]]
        return failures
    names = [run["name"] for run in runs]
    if committed not in names:
        return failures + ["no report for the committed run %s" % committed]
    for run in runs:
        if run["name"] == committed:
            failures += ["%s (committed): %s" % (run["name"], miss) for miss in run["misses"]]
    others = [run for run in runs if run["name"] != committed]
    if len(others) < 3:
        failures.append("%d runs besides %s, the sign-off needs three" % (len(others), committed))
    if not any(not run["misses"] for run in others):
        failures.append("no run besides %s meets every clock (%d others)" % (committed, len(others)))
    return failures


def format_table(runs):
    names = [run["name"] for run in runs]
    width = max(20, max(len(name) for name in names) + 2)

    def row_cells(values):
        return ["%*s" % (width, value) for value in values]

    rows = [("Fmax, MHz", "target", row_cells(names))]
    for clock in sorted({clock for run in runs for clock in run["fmax"]}):
        targets = [run["fmax"][clock][0] for run in runs if clock in run["fmax"]]
        values = []
        for run in runs:
            entry = run["fmax"].get(clock)
            values.append("-" if entry is None else "%.1f%s" % (entry[1], "" if entry[1] >= entry[0] else " MISS"))
        rows.append((clock, "%.1f" % max(targets), row_cells(values)))

    def bounded_section(title, field, label):
        rows.append(("", "", []))
        rows.append((title, "bound", row_cells(names)))
        keys = sorted({key for run in runs for key in run[field]})
        for key in keys:
            bounds = [run[field][key][1] for run in runs if key in run[field] and run[field][key][1] is not None]
            values = ["%.2f" % run[field][key][0] if key in run[field] else "-" for run in runs]
            rows.append((label(key), "%.2f" % min(bounds) if bounds else "-", row_cells(values)))
        if not keys:
            rows.append(("none in the reports", "", []))

    bounded_section("Crossing, worst path ns", "crossings", lambda pair: "%s -> %s" % pair)

    def delay_section(title, field, label):
        keys = sorted({key for run in runs for key in run[field]})
        if keys:
            rows.append(("", "", []))
            rows.append((title, "", row_cells(names)))
        for key in keys:
            values = ["%.2f" % run[field][key] if key in run[field] else "-" for run in runs]
            rows.append((label(key), "", row_cells(values)))

    delay_section("Pin paths, worst ns", "io", lambda pair: "%s -> %s" % pair)
    delay_section("Crossing arcs by sink instance, ns", "arcs", lambda key: "%s (%s -> %s)" % (key[2], key[0], key[1]))

    rows.append(("", "", []))
    rows.append(("Hold", "", row_cells(run["hold"] for run in runs)))

    name_width = max(len(name) for name, _, _ in rows) + 2
    return [("%-*s%8s" % (name_width, name, target) + "".join(cells)).rstrip() for name, target, cells in rows]


# PLANTED FAULTS
# Each case writes four runs of a small two-clock design with a few SRAM
# pins, breaks one thing and must fail with the message given.
TEST_PINS = ["sram_clk=ddr", "sram_addr[0..1]=out", "sram_bw_n[0..1]=out", "sram_dq[0..1]=out,in,tri"]
TEST_CLOCK_LOG = ("Info: pin 'sram_clk$tr_io' constrained to Bel 'X54/Y0/PIOB'.\n"
                  "Info: IOLOGIC component u_sram.u_clock_out connected to PIO Bel X54/Y0/PIOB\n")
TEST_PAD_LOG = "".join("Info: sram_dq[%d] feeds TRELLIS_IO u_sram.g_dq[%d].u_pad, removing $nextpnr_iobuf sram_dq[%d].\n"
                       % (index, index, index) for index in range(2))


def test_net(driver, port, cell, sink_port, delay, sink_event="posedge core_clk"):
    return {"driver": driver, "port": port, "event": "posedge core_clk",
            "endpoints": [{"cell": cell, "port": sink_port, "event": sink_event, "delay": [delay - 0.1, delay]}]}


def good_run(folder, achieved=130.0, change=None):
    os.makedirs(folder, exist_ok=True)
    step = {"delay": 1.5, "from": {}, "to": {}, "type": "routing"}
    nets = []
    for index in range(2):
        pad = "u_sram.g_dq[%d].u_pad" % index
        nets += [test_net("u_sram.address_FF_%d" % index, "Q", "sram_addr[%d]$tr_io$IOL" % index, "TXDATA0", 1.1),
                 test_net("u_sram.byte_write_LUT_%d" % index, "F", "sram_bw_n[%d]$tr_io$IOL" % index, "TXDATA0", 3.1),
                 test_net("u_sram.data_late_FF_%d" % index, "Q", pad + "$IOL", "TXDATA0", 1.1),
                 test_net("u_sram.write_late_LUT_%d" % index, "F", pad + "$IOL", "TSDATA0", 3.2),
                 test_net(pad + "$IOL", "INFF", "u_sram.read_data_FF_%d" % index, "M", 1.3)]
    report = {
        "fmax": {"core_clk": {"achieved": achieved, "constraint": 125.0},
                 "net_tx_sclk": {"achieved": 140.0, "constraint": 125.0}},
        "critical_paths": [{"from": "posedge core_clk", "to": "posedge core_clk", "path": [step]},
                           {"from": "posedge core_clk", "to": "posedge net_tx_sclk", "path": [step, step]}],
        "detailed_net_timings": nets,
    }
    if change:
        change(report)
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    with open(os.path.join(folder, "pnr.log"), "w") as handle:
        handle.write(TEST_CLOCK_LOG + TEST_PAD_LOG + "Info: Program finished normally.\n")


def self_test():
    import tempfile

    long_arc = [{"event": "posedge core_clk", "endpoints": [
        {"cell": "u_link.u_sync.stage_TRELLIS_FF_Q", "event": "posedge net_tx_sclk", "delay": [9.0, 9.5]}]}]

    def net_to(report, cell, port):
        return next(net for net in report["detailed_net_timings"]
                    if net["endpoints"][0]["cell"] == cell and net["endpoints"][0]["port"] == port)

    def fabric_flop(cell, port, pad_port):
        def change(report):
            net = net_to(report, cell + "$IOL", port)
            net["endpoints"] = [{"cell": cell, "port": pad_port, "event": "<async>", "delay": [1.9, 2.0]}]
        return change

    def plant(root, case):
        folder = os.path.join(root, "seed1")
        log_path = os.path.join(folder, "pnr.log")
        if case == "miss":
            good_run(folder, achieved=120.0)
        elif case == "floor":
            good_run(os.path.join(root, "seed2"), achieved=88.49)
        elif case == "at floor":
            good_run(os.path.join(root, "seed2"), achieved=88.5)
        elif case == "unrouted":
            os.remove(os.path.join(folder, "report.json"))
        elif case == "section":
            good_run(folder, change=lambda report: report.pop("critical_paths"))
        elif case == "crossing":
            good_run(folder, change=lambda report: report["critical_paths"][1]["path"].extend([{"delay": 9.0}]))
        elif case == "arc":
            good_run(folder, change=lambda report: report["detailed_net_timings"].extend(long_arc))
        elif case == "hold":
            with open(log_path, "a") as handle:
                handle.write("Info: 3 Hold/min time violations (showing 10 worst paths):\n")
        elif case == "crash":
            with open(log_path, "w") as handle:
                handle.write("Info: Routing..\n")
        elif case == "no log":
            os.remove(log_path)
        elif case == "others":
            for seed in range(2, 5):
                good_run(os.path.join(root, "seed%d" % seed), achieved=120.0)
        elif case == "enable":
            good_run(folder, change=fabric_flop("u_sram.g_dq[1].u_pad", "TSDATA0", "T"))
        elif case == "byte":
            good_run(folder, change=fabric_flop("sram_bw_n[1]$tr_io", "TXDATA0", "I"))
        elif case == "address":
            good_run(folder, change=fabric_flop("sram_addr[1]$tr_io", "TXDATA0", "I"))
        elif case == "buffer":
            with open(log_path, "w") as handle:
                handle.write(TEST_CLOCK_LOG + "Info: Program finished normally.\n")
        elif case == "clock":
            with open(log_path, "w") as handle:
                handle.write("Info: Program finished normally.\n")
        elif case == "detail":
            good_run(folder, change=lambda report: report.pop("detailed_net_timings"))

    # A case with no message must pass.
    cases = [("miss", "(committed): core_clk reaches 120.00 MHz"), ("section", "no critical_paths section"),
             ("floor", "seed2: core_clk falls to 88.49 MHz, below its floor of 88.50 MHz"), ("at floor", None),
             ("unrouted", "seed1: not routed (pnr.log but no report.json)"),
             ("hold", "3 hold violations"), ("crossing", "takes 12.00 ns, bound 8.00 ns"),
             ("arc", "crossing into u_link.u_sync (core_clk -> net_tx_sclk) arrives at 9.50 ns"),
             ("crash", "did not finish normally"), ("no log", "cannot read"),
             ("others", "no run besides seed1 meets every clock"),
             ("enable", "pin sram_dq[1]: no tri register in its I/O cell"),
             ("byte", "pin sram_bw_n[1]: no out register in its I/O cell"),
             ("address", "pin sram_addr[1]: no out register in its I/O cell"),
             ("buffer", "pin sram_dq[0]: no in register in its I/O cell"),
             ("clock", "pin sram_clk: no ddr register in its I/O cell"),
             ("detail", "report has no detailed_net_timings")]
    expected = parse_expect(["core_clk=125", "net_tx_sclk=125"])
    floors = parse_expect(["core_clk=88.5"], "--floor")
    pins = parse_pins(TEST_PINS)
    failed = False
    with tempfile.TemporaryDirectory() as root:
        folders = [os.path.join(root, "seed%d" % seed) for seed in range(1, 5)]
        paths = [os.path.join(folder, "report.json") for folder in folders]
        for folder in folders:
            good_run(folder)
        clean = verdict([analyse(path, expected, pins=pins, floors=floors) for path in paths], "seed1")
        if clean:
            print("timing_report: self-test: the clean runs fail: %s" % clean)
            failed = True
        for case, message in cases:
            plant(root, case)
            failures = verdict([analyse(path, expected, pins=pins, floors=floors) for path in paths], "seed1")
            if message is None:
                result = "passes" if not failures else "FAILS (%s)" % failures
                failed |= bool(failures)
            else:
                result = "caught" if any(message in failure for failure in failures) else "MISSED (%s)" % failures
                failed |= result != "caught"
            print("timing_report: self-test: %-8s %s" % (case, result))
            for folder in folders:
                good_run(folder)
    return 1 if failed else 0


def option_parser():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="*", help="nextpnr --report JSON, with its pnr.log in the same folder")
    parser.add_argument("--expect", action="append", default=[], metavar="NAME=MHZ",
                        help="a clock whose net name matches the pattern NAME must be reported with this target")
    parser.add_argument("--bound", action="append", default=[], metavar="FROM->TO=NS",
                        help="crossing bound for clock pairs whose names match the patterns FROM and TO")
    parser.add_argument("--pin", action="append", default=[], metavar="PORT=CHECK,...",
                        help="pin checks for PORT or NAME[FIRST..LAST]: ddr, out, in or tri (that register "
                             "sits in the pin's I/O cell)")
    parser.add_argument("--floor", action="append", default=[], metavar="NAME=MHZ",
                        help="a clock whose net name matches the pattern NAME must reach at least this figure "
                             "on every run, whatever its target")
    parser.add_argument("--committed", metavar="RUN",
                        help="folder name of the committed seed's run; without it every run must meet every clock")
    parser.add_argument("--self-test", action="store_true", help="run the planted faults and nothing else")
    return parser


def main():
    args = option_parser().parse_args()
    if args.self_test:
        return self_test()
    if not args.report:
        raise SystemExit("timing_report: no report given")
    expected = parse_expect(args.expect)
    bounds = parse_bounds(args.bound)
    pins = parse_pins(args.pin)
    floors = parse_expect(args.floor, "--floor")
    runs = [analyse(path, expected, bounds, pins, floors) for path in args.report]
    for line in format_table(runs):
        print(line)
    for run in runs:
        for miss in run["misses"]:
            print("timing_report: %s: MISS %s" % (run["name"], miss))
    failures = verdict(runs, args.committed)
    for failure in failures:
        print("timing_report: " + failure)
    print("timing_report: %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
