#!/usr/bin/env python3
"""Count the timing endpoints of one clock that miss a period, by unit, from a nextpnr report."""

import argparse
import collections
import json
import re
import sys

# Endpoint pins of flip-flops and block RAMs. Only nets that end at such pins are in
# the report's detailed net timings, and each endpoint carries its arrival time.
SEQUENTIAL_PORTS = re.compile(r"^(DI|M|CE|LSR|AD[AB]\d+|DI[AB]\d+|CE[AB]|WE[AB]|OCE[AB]|RST[AB])$")
UNIT = re.compile(r"^(u_core\.g_match\[\d\]\.u_match\.g_endpoint\[\d\]|u_core\.g_match\[\d\]|u_core\.u_\w+|u_\w+\.u_\w+|u_\w+)")


def unit_of(cell):
    match = UNIT.match(cell)
    return match.group(1) if match else cell.split(".")[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--period", type=float, default=8.0)
    parser.add_argument("--top", type=int, default=30)
    options = parser.parse_args()

    try:
        with open(options.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"endpoint_summary: cannot read {options.report}: {error}")
    nets = report.get("detailed_net_timings")
    if not nets:
        sys.exit("endpoint_summary: the report has no detailed net timings (run nextpnr with --detailed-timing-report)")

    endpoints = []
    for net in nets:
        if options.clock not in net.get("event", ""):
            continue
        for endpoint in net["endpoints"]:
            if not SEQUENTIAL_PORTS.match(endpoint["port"]):
                continue
            delay = endpoint["delay"]
            arrival = delay[1] if isinstance(delay, list) else delay
            endpoints.append((arrival, endpoint["cell"], endpoint["port"], net["driver"]))
    if not endpoints:
        sys.exit(f"endpoint_summary: no endpoint of clock {options.clock} in the report")

    endpoints.sort(reverse=True)
    missing = [e for e in endpoints if e[0] > options.period]
    print(f"{options.clock}: {len(endpoints)} endpoints, {len(missing)} over {options.period:.2f} ns, "
          f"worst arrival {endpoints[0][0]:.2f} ns")

    by_unit = collections.defaultdict(list)
    for arrival, cell, port, driver in missing:
        by_unit[(unit_of(driver), unit_of(cell))].append((arrival, cell, port))
    print(f"{'count':>6}  {'worst':>6}  last driver unit -> endpoint unit, worst endpoint")
    rows = sorted(by_unit.items(), key=lambda item: (-len(item[1]), -item[1][0][0]))
    for (source, destination), items in rows[:options.top]:
        arrival, cell, port = items[0]
        print(f"{len(items):>6}  {arrival:6.2f}  {source} -> {destination}, {cell}.{port}")


if __name__ == "__main__":
    main()
