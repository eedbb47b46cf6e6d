#!/usr/bin/env python3
"""Match the routed crossing arcs of nextpnr runs to the crossing list of the Clock and reset plan."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from timing_report import clock_arcs, read_report  # noqa: E402

TABLE_HEADER = "Synchronizer (instance)"
NAME = re.compile(r"``([^`]+)``")

# Bounds that no routed arc need carry: asynchronous assertions, whose release
# is timed in the destination domain, crossings through a block RAM array, and
# levels from sources that nextpnr does not time.
UNTIMED_BOUNDS = ("release timed", "array only", "level, not timed")


def read_list(path, module_names):
    """Rows of the crossing table, each with its instance names and bound."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise SystemExit("crossing_list: cannot read %s (%s)" % (path, error))
    rows, cells, inside = [], None, False
    for line in lines:
        if ".. list-table::" in line:
            inside = False
        stripped = line.strip()
        if stripped.startswith("* - "):
            if cells is not None and inside:
                rows.append(cells)
            cells = [stripped[4:]]
            continue
        if cells is None:
            continue
        if stripped.startswith("- "):
            cells.append(stripped[2:])
            if cells[-1] == TABLE_HEADER:
                inside = True
                cells = None
        elif stripped and line.startswith("       "):
            cells[-1] += " " + stripped
        elif not stripped:
            continue
        else:
            if inside:
                rows.append(cells)
            cells, inside = None, False
    if cells is not None and inside:
        rows.append(cells)

    crossings = []
    for cells in rows:
        if len(cells) != 6:
            raise SystemExit("crossing_list: %s: row with %d columns: %s" % (path, len(cells), cells[:1]))
        names = [name for name in NAME.findall(cells[3]) if name not in module_names]
        if not names:
            raise SystemExit("crossing_list: %s: row '%s' names no instance" % (path, cells[2]))
        crossings.append({"label": "%s -> %s: %s" % (cells[0], cells[1], cells[2]), "names": names,
                          "bound": cells[4], "worst": {}})
    if not crossings:
        raise SystemExit("crossing_list: %s has no table with a '%s' column" % (path, TABLE_HEADER))
    return crossings


def covers(name, cell):
    """The instance path NAME names CELL or a cell inside it; yosys appends _TRELLIS_FF_Q and the like."""
    wanted, parts = name.split("."), cell.split(".")
    for start in range(len(parts) - len(wanted) + 1):
        head, last = parts[start:start + len(wanted) - 1], parts[start + len(wanted) - 1]
        if head == wanted[:-1] and (last == wanted[-1] or last.startswith(wanted[-1] + "_")):
            return True
    return False


def crossing_arcs(path):
    """Worst routed arc by (source clock, sink clock, sink cell), with asynchronous sinks kept."""
    report, problem = read_report(path)
    if problem:
        return None, problem
    if not report.get("detailed_net_timings"):
        return None, "%s has no detailed_net_timings" % path
    arcs = {}
    for arc in clock_arcs(report):
        if arc.source != "<async>":
            key = (arc.source, arc.sink, arc.cell)
            arcs[key] = max(arcs.get(key, 0.0), arc.delay)
    return arcs, None


def check(runs, crossings):
    """An arc into a clocked cell must be listed; an arc into an asynchronous input counts where listed."""
    problems = []
    for run in runs:
        for (source, sink, cell), delay in sorted(run["arcs"].items()):
            rows = [row for row in crossings if any(covers(name, cell) for name in row["names"])]
            if not rows and sink != "<async>":
                problems.append("%s: crossing into %s (%s -> %s, %.2f ns) is not in the crossing list"
                                % (run["name"], cell, source, sink, delay))
            for row in rows:
                row["worst"][run["name"]] = max(row["worst"].get(run["name"], 0.0), delay)
    for row in crossings:
        if not row["worst"] and row["bound"] not in UNTIMED_BOUNDS:
            problems.append("'%s' has a %s bound but no routed arc in any run" % (row["label"], row["bound"]))
    return problems


def self_test(list_path, module_names):
    crossings = read_list(list_path, module_names)
    arcs = {}
    for row in crossings:
        if row["bound"] not in UNTIMED_BOUNDS:
            arcs[("core_clk", "net_tx_sclk", "u_core." + row["names"][0])] = 1.0
    good = {"name": "good", "arcs": dict(arcs)}
    stray = {"name": "stray", "arcs": dict(arcs)}
    stray["arcs"][("core_clk", "net_tx_sclk", "u_core.u_unlisted_sync")] = 1.0
    failed = False
    if check([good], read_list(list_path, module_names)):
        print("crossing_list: self-test: a run with an arc for every row fails")
        failed = True
    problems = check([stray], read_list(list_path, module_names))
    caught = any("u_unlisted_sync" in problem for problem in problems)
    print("crossing_list: self-test: unlisted arc %s" % ("caught" if caught else "MISSED"))
    missing = {"name": "missing", "arcs": {}}
    caught_missing = bool(check([missing], read_list(list_path, module_names)))
    print("crossing_list: self-test: row without arc %s" % ("caught" if caught_missing else "MISSED"))
    failed |= not caught or not caught_missing
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", nargs="*", help="nextpnr --report JSON with --detailed-timing-report")
    parser.add_argument("--list", required=True, help="the Clock and reset plan, with the crossing table")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, whose file names are module names")
    parser.add_argument("--self-test", action="store_true", help="run the planted faults and nothing else")
    args = parser.parse_args()
    module_names = {os.path.splitext(name)[0] for name in os.listdir(args.rtl) if name.endswith(".sv")}
    if args.self_test:
        return self_test(args.list, module_names)
    if not args.report:
        raise SystemExit("crossing_list: no report given")
    crossings = read_list(args.list, module_names)
    runs, problems = [], []
    for path in args.report:
        name = os.path.basename(os.path.dirname(os.path.abspath(path)))
        arcs, problem = crossing_arcs(path)
        if problem:
            problems.append("%s: %s" % (name, problem))
            continue
        runs.append({"name": name, "arcs": arcs})
    problems += check(runs, crossings)
    names = [run["name"] for run in runs]
    print("%-100s %-14s %s" % ("Crossing", "bound", " ".join("%14s" % name for name in names)))
    for row in crossings:
        values = ["%.2f" % row["worst"][name] if name in row["worst"] else "-" for name in names]
        print("%-100s %-14s %s" % (row["label"][:100], row["bound"], " ".join("%14s" % value for value in values)))
    for problem in problems:
        print("crossing_list: " + problem)
    print("crossing_list: %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
