#!/usr/bin/env python3
"""Rewrite the all-zero memory initial blocks of a yosys write_verilog netlist as loops, which Icarus compiles in seconds."""
import re
import sys

BLOCK = re.compile(r"  initial begin\n((?:    (?:\\\S+|\w+) \[\d+\] = \d+'h0+;\n)+)  end\n")
WORD = re.compile(r"    (\\\S+|\w+) \[(\d+)\] = ")


def loop(match):
    words = WORD.findall(match.group(1))
    names = {name for name, _ in words}
    indices = sorted(int(index) for _, index in words)
    if len(names) != 1 or indices != list(range(len(indices))):
        return match.group(0)
    name = names.pop()
    return "  initial for (int i = 0; i < %d; i++) %s [i] = '0;\n" % (len(indices), name)


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: memory_init_loops.py NETLIST OUTPUT")
    with open(sys.argv[1]) as handle:
        text = handle.read()
    text, count = BLOCK.subn(loop, text)
    if count == 0:
        raise SystemExit("memory_init_loops: no memory initial block in %s" % sys.argv[1])
    with open(sys.argv[2], "w") as handle:
        handle.write(text)
    print("memory_init_loops: %d blocks" % count)


if __name__ == "__main__":
    main()
