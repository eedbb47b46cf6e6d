#!/usr/bin/env python3
"""Line coverage of rtl/*.sv by file from a Verilator coverage file, with the missed lines grouped by reason."""
import argparse
import glob
import os
import re
import sys

# A missed block gets a reason from the line that opens it: a case arm that
# returns, then the reviewed list, then these patterns.
RETURN_ARM = ("case arm that returns, which Verilator 5.046 does not count", re.compile(r"^\s*[\w', ]+:\s*return\b"))
RULES = [
    ("case default", re.compile(r"^\s*default\b")),
    ("simulation check that never fired", re.compile(r"\$(error|fatal|warning)\b")),
]
NOT_REVIEWED = "not reviewed"

LINE = re.compile(r"^C '(.*)' (\d+)$")


class CoverageError(Exception):
    pass


def parse_points(path):
    """Every point of the file as a dict of its keys, with its count."""
    try:
        handle = open(path, errors="strict")
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (path, error.strerror))
    points = []
    with handle:
        for number, text in enumerate(handle, 1):
            text = text.rstrip("\n")
            if number == 1:
                if not text.startswith("# SystemC::Coverage-"):
                    raise CoverageError("%s: not a Verilator coverage file (first line %r)" % (path, text[:60]))
                continue
            match = LINE.match(text)
            if not match:
                raise CoverageError("%s line %d does not parse: %r" % (path, number, text[:80]))
            fields = match.group(1).split("\x01")
            if fields[0] != "":
                raise CoverageError("%s line %d: the keys do not start with a separator" % (path, number))
            keys = {}
            for field in fields[1:]:
                key, separator, value = field.partition("\x02")
                if not separator:
                    raise CoverageError("%s line %d: key %r has no value" % (path, number, key))
                keys[key] = value
            for key in ("f", "l", "page"):
                if key not in keys:
                    raise CoverageError("%s line %d: no %r key" % (path, number, key))
            keys["count"] = int(match.group(2))
            points.append(keys)
    if not points:
        raise CoverageError("%s holds no coverage points" % path)
    return points


def span_lines(point):
    """Source lines of a block, from its S key (for example 24-25,27) or its first line."""
    lines = set()
    for part in point.get("S", point["l"]).split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise CoverageError("point at %s:%s has a line span %r that does not parse" % (point["f"], point["l"], point["S"]))
        lines.update(range(int(first), int(last or first) + 1))
    return lines


def read_reasons(path):
    """Reviewed reasons as (file, piece of the opening line, reason)."""
    reasons = []
    try:
        handle = open(path)
    except OSError as error:
        raise CoverageError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, text in enumerate(handle, 1):
            if not text.strip() or text.lstrip().startswith("#"):
                continue
            fields = [field.strip() for field in text.split(" | ")]
            if len(fields) != 3 or not all(fields):
                raise CoverageError("%s line %d: expected 'file | opening text | reason'" % (path, number))
            reasons.append(tuple(fields))
    return reasons


def reason_of(source, opening, reasons, used):
    if RETURN_ARM[1].search(opening):
        return RETURN_ARM[0]
    for index, (name, piece, reason) in enumerate(reasons):
        if name == source and piece in opening:
            used.add(index)
            return reason
    for reason, pattern in RULES:
        if pattern.search(opening):
            return reason
    return NOT_REVIEWED


def ranges(numbers):
    numbers = sorted(numbers)
    parts = []
    start = previous = numbers[0]
    for number in numbers[1:] + [None]:
        if number is not None and number == previous + 1:
            previous = number
            continue
        parts.append(str(start) if start == previous else "%d-%d" % (start, previous))
        if number is not None:
            start = previous = number
    return ", ".join(parts)


def analyse(points, rtl_dir):
    """Per file: lines with points, lines covered, and the missed blocks by their opening line."""
    files = {}
    for point in points:
        if not (point["page"].startswith("v_line/") or point["page"].startswith("v_branch/")):
            continue
        path = os.path.normpath(point["f"])
        if os.path.dirname(path) != os.path.normpath(rtl_dir) or not path.endswith(".sv"):
            continue
        entry = files.setdefault(path, {"lines": {}, "blocks": {}})
        hit = point["count"] > 0
        for line in span_lines(point):
            entry["lines"][line] = entry["lines"].get(line, False) or hit
        block = (int(point["l"]), frozenset(span_lines(point)))
        entry["blocks"][block] = entry["blocks"].get(block, False) or hit
    return files


def report(files, rtl_dir, bar, reasons):
    sources = sorted(glob.glob(os.path.join(rtl_dir, "*.sv")))
    if not sources:
        raise CoverageError("no %s/*.sv" % rtl_dir)
    if not files:
        raise CoverageError("the coverage data hold no line of %s/*.sv" % rtl_dir)

    out = []
    out.append("%-24s %8s %8s %8s" % ("File", "Lines", "Covered", "Percent"))
    total_lines = total_covered = 0
    for source in sources:
        path = os.path.normpath(source)
        lines = files.get(path, {"lines": {}})["lines"]
        covered = sum(1 for hit in lines.values() if hit)
        total_lines += len(lines)
        total_covered += covered
        percent = "%.1f" % (100.0 * covered / len(lines)) if lines else "-"
        out.append("%-24s %8d %8d %8s" % (os.path.basename(source), len(lines), covered, percent))
    unknown = sorted(set(files) - set(os.path.normpath(source) for source in sources))
    if unknown:
        raise CoverageError("coverage data name %s, which is not in %s" % (unknown[0], rtl_dir))
    figure = 100.0 * total_covered / total_lines
    out.append("%-24s %8d %8d %8.1f" % ("total", total_lines, total_covered, figure))
    out.append("")

    out.append("Missed lines by reason")
    used = set()
    for source in sources:
        path = os.path.normpath(source)
        if path not in files:
            continue
        with open(source, errors="replace") as handle:
            text = handle.read().splitlines()
        lines = files[path]["lines"]
        missed = {line for line, hit in lines.items() if not hit}
        if not missed:
            continue
        groups = {}
        # Innermost missed block first, so a line goes with its own condition.
        blocks = sorted((block for block, hit in files[path]["blocks"].items() if not hit), key=lambda b: len(b[1]))
        placed = set()
        for first, span in blocks:
            mine = (span & missed) - placed
            if not mine:
                continue
            opening = text[first - 1].strip() if 0 < first <= len(text) else ""
            reason = reason_of(os.path.basename(source), opening, reasons, used)
            if reason == NOT_REVIEWED:
                reason = "%s: %s" % (NOT_REVIEWED, opening[:60])
            groups.setdefault(reason, set()).update(mine)
            placed |= mine
        out.append("%s (%d missed)" % (os.path.basename(source), len(missed)))
        for reason in sorted(groups, key=lambda r: (r.startswith(NOT_REVIEWED), r)):
            out.append("  %s: %s" % (reason, ranges(groups[reason])))
    for index, (name, piece, _) in enumerate(reasons):
        if index not in used:
            out.append("note: the reviewed reason for %s '%s' matched no missed block" % (name, piece))
    out.append("")
    met = figure >= bar
    out.append("coverage: %.1f %% of %d lines in %d files, bar %g %%: %s"
               % (figure, total_lines, len(sources), bar, "met" if met else "NOT MET"))
    return "\n".join(out), met


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("data", help="merged coverage file from verilator_coverage --write")
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL sources")
    parser.add_argument("--bar", type=float, default=90.0, help="line coverage needed, in percent")
    parser.add_argument("--reasons", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "coverage_reasons.txt"),
                        help="reviewed reasons for missed blocks")
    parser.add_argument("--output", help="also write the report here")
    args = parser.parse_args()
    try:
        text, met = report(analyse(parse_points(args.data), args.rtl), args.rtl, args.bar, read_reasons(args.reasons))
    except CoverageError as error:
        print("coverage_report: %s" % error)
        return 2
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
