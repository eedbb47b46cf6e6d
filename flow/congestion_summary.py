#!/usr/bin/env python3
"""Sum a router2 congestion heatmap by unit and by device area.

nextpnr-ecp5 with --router router2 --router2-heatmap PREFIX writes, after each
router2 iteration N, PREFIX_congestion_by_net_N.csv (net name, overused wires)
and PREFIX_congestion_by_coordinate_N.csv (one line per tile column X, one
value per tile row Y). This script reads one iteration and prints the overuse
by unit, the net groups of the worst units, and a coarse map of the device.
"""

import argparse
import collections
import csv
import re
import sys

UNIT = re.compile(r"^(u_core\.g_match\[\d\]|u_core\.u_\w+|u_\w+\.u_\w+|u_\w+)")
SUFFIX = re.compile(r"_(LUT4|TRELLIS|CCU2C|PFUMX|L6MUX|DPR16X4|DP16KD)_.*$")


def unit_of(net):
    match = UNIT.match(net)
    return match.group(1) if match else "(top level)"


def group_of(net, unit):
    rest = net[len(unit) + 1:] if net.startswith(unit + ".") else net
    rest = re.sub(r"\[\d+\]", "[]", rest)
    return SUFFIX.sub("*", rest)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix", help="the --router2-heatmap prefix")
    parser.add_argument("iteration", type=int)
    parser.add_argument("--units", type=int, default=20)
    parser.add_argument("--groups", type=int, default=8)
    parser.add_argument("--block", type=int, default=8, help="tiles a side of a map block")
    options = parser.parse_args()

    by_net = "%s_congestion_by_net_%d.csv" % (options.prefix, options.iteration)
    by_coordinate = "%s_congestion_by_coordinate_%d.csv" % (options.prefix, options.iteration)
    units = collections.Counter()
    nets = collections.Counter()
    groups = collections.defaultdict(collections.Counter)
    try:
        with open(by_net) as handle:
            for line_number, row in enumerate(csv.reader(handle), 1):
                if len(row) != 2 or not row[1].strip().isdigit():
                    sys.exit("congestion_summary: %s line %d not understood: %r" % (by_net, line_number, row))
                unit = unit_of(row[0])
                units[unit] += int(row[1])
                nets[unit] += 1
                groups[unit][group_of(row[0], unit)] += int(row[1])
        with open(by_coordinate) as handle:
            grid = []
            for line_number, line in enumerate(handle, 1):
                cells = [cell for cell in line.strip().split(",") if cell != ""]
                if not all(cell.isdigit() for cell in cells):
                    sys.exit("congestion_summary: %s line %d not understood" % (by_coordinate, line_number))
                grid.append([int(cell) for cell in cells])
    except OSError as error:
        sys.exit("congestion_summary: %s" % error)
    total = sum(units.values())
    if total == 0 or not grid:
        sys.exit("congestion_summary: no overuse read from %s" % options.prefix)

    print("iteration %d: %d overused wire uses on %d nets" % (options.iteration, total, sum(nets.values())))
    print("%8s %6s %6s  %s" % ("overuse", "share", "nets", "unit"))
    for unit, value in units.most_common(options.units):
        print("%8d %5.1f%% %6d  %s" % (value, 100.0 * value / total, nets[unit], unit))
    for unit, _ in units.most_common(2):
        print("\nnet groups of %s" % unit)
        for group, value in groups[unit].most_common(options.groups):
            print("%8d  %s" % (value, group))

    block = options.block
    width, height = len(grid), max(len(column) for column in grid)
    print("\noveruse by block of %d x %d tiles (columns X, rows Y)" % (block, block))
    print("      " + " ".join("X%-4d" % x for x in range(0, width, block)))
    for y0 in range(0, height, block):
        sums = []
        for x0 in range(0, width, block):
            sums.append(sum(grid[x][y] for x in range(x0, min(x0 + block, width))
                            for y in range(y0, min(y0 + block, len(grid[x])))))
        print(("Y%-4d " % y0) + " ".join("%5d" % value for value in sums))


if __name__ == "__main__":
    main()
