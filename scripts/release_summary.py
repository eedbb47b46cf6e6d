#!/usr/bin/env python3
"""Summarize the release runs (place and route on both grades, full-length simulations) in one table."""
import glob
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import timing_report  # noqa: E402

GRADES = ("8", "7")


def short_clock(name):
    return re.sub(r"^\$glbnet\$", "", name)


def timing_rows(flow_build, seeds, committed, options, missing):
    expected = timing_report.parse_expect(options.expect)
    bounds = timing_report.parse_bounds(options.bound)
    pins = timing_report.parse_pins(options.pin)
    rows = []
    for grade in GRADES:
        runs = []
        for seed in seeds:
            path = os.path.join(flow_build, "pnr%s_seed%s" % (grade, seed), "report.json")
            if not os.path.exists(path):
                missing.append(path)
                continue
            runs.append(timing_report.analyse(path, expected, bounds, pins))
        for run in runs:
            seed = run["name"].rsplit("seed", 1)[-1]
            clocks = ", ".join("%s %.1f/%.0f" % (short_clock(clock), achieved, target)
                               for clock, (target, achieved) in sorted(run["fmax"].items()))
            worst = max((delay for delay, _ in run["crossings"].values()), default=None)
            detail = clocks + ("; worst crossing %.2f ns" % worst if worst is not None else "")
            detail += "; hold: " + run["hold"]
            cells = run["utilization"]
            if "TRELLIS_COMB" in cells and "DP16KD" in cells:
                detail += "; %d LUT cells, %d DP16KD" % (cells["TRELLIS_COMB"]["used"], cells["DP16KD"]["used"])
            state = "FAIL" if run["problems"] else ("MISS" if run["misses"] else "PASS")
            label = "grade %s seed %s%s" % (grade, seed, " (committed)" if seed == committed else "")
            rows.append((label, state, detail))
            rows += [("", "", problem) for problem in run["problems"]]
        failures = timing_report.verdict(runs, "pnr%s_seed%s" % (grade, committed)) if runs else ["no run"]
        rows.append(("grade %s sign-off" % grade, "FAIL" if failures else "PASS",
                     "committed seed %s and one of the others meet every clock" % committed
                     if not failures else failures[-1]))
    return rows


def simulation_rows(build, missing):
    rows = []
    cases = sorted(glob.glob(os.path.join("tests", "cases", "top_long_*.txt")))
    if not cases:
        missing.append("tests/cases/top_long_*.txt (no full-length case)")
    for case in cases:
        name = os.path.splitext(os.path.basename(case))[0]
        log = os.path.join(build, "top", "logs", name + ".log")
        try:
            with open(log, errors="replace") as handle:
                text = handle.read()
        except OSError:
            missing.append(log)
            continue
        result = re.search(r"^CASE \S+ (PASSED|FAILED)", text, re.M)
        measures = [line[len("MEASURE "):] for line in text.splitlines() if line.startswith("MEASURE ")]
        if result is None:
            rows.append((name, "FAIL", "no CASE result line (time-out or crash)"))
            continue
        state = "PASS" if result.group(1) == "PASSED" and not any("NOT MET" in m for m in measures) else "FAIL"
        rows.append((name, state, measures[0] if measures else "no MEASURE line"))
        rows += [("", "", measure) for measure in measures[1:]]
    return rows


def main():
    build = os.environ.get("BUILD", "build")
    flow_build = os.environ.get("FLOW_BUILD", os.path.join(build, "flow"))
    seeds = os.environ.get("SEEDS", "1 2 3 4").split()
    committed = os.environ.get("COMMITTED_SEED", "1")
    if "FLOW_TIMING_OPTIONS" not in os.environ:
        raise SystemExit("release_summary: FLOW_TIMING_OPTIONS is not set; run it through make release")
    options = timing_report.option_parser().parse_args(shlex.split(os.environ["FLOW_TIMING_OPTIONS"]))

    missing = []
    rows = timing_rows(flow_build, seeds, committed, options, missing)
    rows += simulation_rows(build, missing)

    width = max(len(label) for label, _, _ in rows) + 2
    print("%-*s%-7s%s" % (width, "Run", "Result", "Detail"))
    for label, state, detail in rows:
        print("%-*s%-7s%s" % (width, label, state, detail))
    for path in missing:
        print("release_summary: missing %s" % path)
    failed = bool(missing) or any(state == "FAIL" for _, state, _ in rows)
    print("release_summary: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
