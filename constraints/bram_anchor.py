# BLOCK RAM ANCHORS
# Every unit's block RAMs go into one stretch of one block RAM row, and the
# logic is left to the placer. Without anchors the static placer scattered the
# 18 RAMs of a match unit over two or three rows and 40 to 80 columns, and the
# RAM data nets became the longest nets of the design. Sites are the DP16KD
# columns of the 85k part, the same in every row.
SITES = [4, 6, 8, 10, 13, 15, 17, 19, 22, 24, 26, 28, 31, 33, 35, 37, 40, 42, 44, 46, 49, 51, 53, 55,
         58, 60, 62, 64, 69, 71, 73, 75, 78, 80, 82, 84, 87, 89, 91, 93, 96, 98, 100, 102, 105, 107,
         109, 111, 114, 116, 118, 120]

# The header streams of both links and the classifier's drop queue sit next to
# the queue store and the classifier, because their read side runs at the core clock and the block RAM
# clock-to-out left too little of the cycle to cross the device. The write side
# crosses instead, from a register of the link receiver.
# (cell name prefix, row, first site, last site; the first matching prefix wins)
PLAN = [
    ("u_core.g_match[0].", 22, 0, 17),
    ("u_core.u_protocol_engine.", 22, 18, 33),
    ("u_core.g_match[1].", 22, 34, 51),
    ("u_core.g_match[2].", 46, 0, 17),
    ("u_core.u_queue_store.", 46, 18, 21),
    ("u_core.g_match[3].", 46, 22, 39),
    ("u_net_link.u_stream.", 46, 40, 40),
    ("u_host_link.u_stream.", 46, 41, 44),
    ("u_core.u_classifier.", 46, 45, 45),
    ("u_core.u_landing.", 46, 46, 51),
    ("u_net_link.", 70, 0, 14),
    ("u_core.g_match[4].", 70, 15, 32),
    ("u_core.g_match[5].", 70, 33, 51),
    ("u_core.g_match[6].", 82, 0, 17),
    ("u_core.g_match[7].", 82, 18, 35),
    ("u_core.u_registers.", 82, 36, 39),
    ("u_host_link.", 82, 40, 51),
]

def unit_of(name):
    for number, (prefix, row, first, last) in enumerate(PLAN):
        if name.startswith(prefix):
            return number
    return None


def check(names):
    count = [0] * len(PLAN)
    unplanned = []
    for name in names:
        number = unit_of(name)
        if number is None:
            unplanned.append(name)
        else:
            count[number] += 1
    for number, (prefix, row, first, last) in enumerate(PLAN):
        print(f"bram_anchor: {prefix} {count[number]} block RAMs in row {row}, sites {first} to {last}")
        if count[number] == 0 or count[number] > last - first + 1:
            raise RuntimeError(f"bram_anchor: {prefix} has {count[number]} block RAMs for {last - first + 1} sites")
    if unplanned:
        raise RuntimeError(f"bram_anchor: block RAMs of no unit, for example {unplanned[:4]}")


# Inside nextpnr the script places the anchors. Run alone on a synthesized netlist it
# only checks the plan, so that a unit that outgrows its stretch stops the pack and
# not an hour of place and route.
if "ctx" in globals():
    for number, (prefix, row, first, last) in enumerate(PLAN):
        ctx.createRectangularRegion(f"bram{number}", SITES[first], row, SITES[last], row)
    names = []
    for name, cell in ctx.cells:
        if cell.type != "DP16KD":
            continue
        names.append(name)
        number = unit_of(name)
        if number is not None:
            ctx.constrainCellToRegion(name, f"bram{number}")
    check(names)
else:
    import json
    import sys

    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    cells = netlist["modules"]["tme_top"]["cells"]
    check([name for name, cell in cells.items() if cell["type"] == "DP16KD"])
