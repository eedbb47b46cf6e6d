#!/usr/bin/env python3
"""Planted faults: draw rows into tests/faults.tsv, or run every row and demand that its check fails."""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "faults.tsv"
COLUMNS = ["id", "file", "line", "operator", "original", "mutated", "check", "note"]

# OPERATORS
# Each operator rewrites the first match on a line; RTL operators skip comments.
RTL_OPERATORS = [
    ("eq-to-ne", r"(?<![=!<>])==(?!=)", "!="),
    ("ne-to-eq", r"!=(?!=)", "=="),
    ("and-to-or", r"&&", "||"),
    ("or-to-and", r"\|\|", "&&"),
    ("plus-one-to-two", r"\+ 1\b(?!')", "+ 2"),
    ("minus-one-to-plus", r"- 1\b(?!')", "+ 1"),
    ("true-to-false", r"1'b1", "1'b0"),
    ("false-to-true", r"1'b0", "1'b1"),
    ("less-to-less-equal", r"(?<=[\w\)\]] )<(?= [\w\(])", "<="),
    ("drop-not", r"!(?=[a-z_\(])", ""),
    # A whole one-line assignment becomes an empty statement; its indentation stays.
    ("drop-statement", r"^(\s*)[A-Za-z_][\w.]*(?:\[[^\]]*\])*\s*<?=(?!=).*;\s*$", r"\1;"),
]
LPF_OPERATORS = [
    ("lvds-to-lvcmos", r"IO_TYPE=LVDS\b", "IO_TYPE=LVCMOS25"),
    ("lvcmos33-to-25", r"IO_TYPE=LVCMOS33\b", "IO_TYPE=LVCMOS25"),
    ("frequency-125-to-100", r"\b125(\.0+)? MHz", "100 MHz"),
    ("frequency-250-to-200", r"\b250(\.0+)? MHz", "200 MHz"),
    ("drop-termination", r" DIFFRESISTOR=100", ""),
    ("site-shift", r'SITE "([A-Z]+)(\d+)"', None),
]

# GROUPS
# A group names the files a fault may be drawn from and the check that must catch it.
GROUPS = {
    "match": (["rtl/match_unit.sv", "rtl/match_*.sv"], RTL_OPERATORS, "match-test"),
    "core": (["rtl/classifier.sv", "rtl/protocol_engine.sv", "rtl/landing_unit.sv",
              "rtl/credit_unit.sv", "rtl/link_rx.sv", "rtl/link_tx.sv"], RTL_OPERATORS, "top-test"),
    "constraints": (["constraints/*.lpf"], LPF_OPERATORS, "pinout-check"),
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open() as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def write_table(rows):
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, COLUMNS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def code_part(line, operators):
    if operators is RTL_OPERATORS:
        return line.split("//", 1)[0]
    return line


def mutate(line, operator, operators):
    for name, pattern, replacement in operators:
        if name != operator:
            continue
        body = code_part(line, operators)
        match = re.search(pattern, body)
        if not match:
            return None
        if replacement is None:
            letters, number = match.group(1), int(match.group(2))
            new = f'SITE "{letters}{number + 1}"'
        else:
            new = match.expand(replacement)
        return line[:match.start()] + new + line[match.end():]
    raise SystemExit(f"unknown operator {operator}")


def candidates(group):
    patterns, operators, _ = GROUPS[group]
    files = sorted({path for pattern in patterns for path in ROOT.glob(pattern)})
    found = []
    for path in files:
        for number, line in enumerate(path.read_text().splitlines(), 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("#"):
                continue
            for name, _, _ in operators:
                if mutate(line, name, operators) is not None:
                    found.append((path.relative_to(ROOT).as_posix(), number, name, line))
    return found


def draw(args):
    rows = read_table()
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    next_id = max([int(row["id"]) for row in rows] + [0]) + 1
    generator = random.Random(args.seed)
    for group in args.groups:
        pool = [item for item in candidates(group)
                if (item[0], item[3], item[2]) not in taken]
        if not pool:
            raise SystemExit(f"no candidate line in group {group}")
        path, number, operator, line = generator.choice(pool)
        operators = GROUPS[group][1]
        rows.append({"id": str(next_id), "file": path, "line": str(number), "operator": operator,
                     "original": line, "mutated": mutate(line, operator, operators),
                     "check": GROUPS[group][2], "note": ""})
        print(f"drew {next_id}: {path}:{number} {operator}")
        next_id += 1
    write_table(rows)


def locate(row):
    path = ROOT / row["file"]
    if not path.exists():
        return None
    lines = path.read_text().splitlines()
    hits = [index for index, line in enumerate(lines) if line == row["original"]]
    if not hits:
        return None
    wanted = int(row["line"]) - 1
    return min(hits, key=lambda index: abs(index - wanted))


def run_one(row, workdir):
    index = locate(row)
    if index is None:
        return row["id"], "gone", "original line not found"
    tree = workdir / f"fault{row['id']}"
    if tree.exists():
        shutil.rmtree(tree)
    files = subprocess.run(["git", "ls-files", "-co", "--exclude-standard"], cwd=ROOT,
                           check=True, capture_output=True, text=True).stdout.split()
    for name in files:
        source = ROOT / name
        if not source.is_file():
            continue
        target = tree / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
    path = tree / row["file"]
    lines = path.read_text().splitlines()
    lines[index] = row["mutated"]
    path.write_text("\n".join(lines) + "\n")
    (tree / "build").mkdir(exist_ok=True)
    log = workdir / f"fault{row['id']}.log"
    with log.open("w") as handle:
        result = subprocess.run(["make", "-C", str(tree), row["check"]], stdout=handle,
                                stderr=subprocess.STDOUT, timeout=args_timeout)
    if result.returncode == 0:
        return row["id"], "missed", f"make {row['check']} passed, see {log}"
    return row["id"], "caught", f"make {row['check']} failed as it must"


def run(args):
    global args_timeout
    args_timeout = args.timeout
    rows = [row for row in read_table() if not row["note"].startswith("equivalent")]
    if len(rows) < 3:
        raise SystemExit("fewer than three active faults in the table")
    workdir = Path(args.workdir).resolve()
    workdir.mkdir(parents=True, exist_ok=True)
    failures = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, row, workdir) for row in rows]
        for future in futures:
            try:
                ident, verdict, detail = future.result()
            except subprocess.TimeoutExpired:
                ident, verdict, detail = "?", "timeout", "check ran out of time"
            print(f"fault {ident}: {verdict}: {detail}")
            if verdict != "caught":
                failures += 1
    caught = len(rows) - failures
    print(f"faults: {caught} passed, {failures} failed")
    sys.exit(1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    drawing = sub.add_parser("draw")
    drawing.add_argument("--seed", type=int, required=True)
    drawing.add_argument("groups", nargs="+", choices=sorted(GROUPS))
    running = sub.add_parser("run")
    running.add_argument("--workdir", default=os.path.join(os.environ.get("BUILD", "build"), "faults"))
    running.add_argument("--jobs", type=int, default=3)
    running.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
    else:
        run(args)


if __name__ == "__main__":
    main()
