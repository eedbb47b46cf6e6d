# MATCH UNIT REGIONS
# Two units a block RAM row, one in each half of the device, each in the band
# of logic rows around its row. Units 4 to 7 share the two lower rows, which
# are only 11 logic rows apart, so their bands are cut at Y76.
BANDS = {22: (11, 33), 46: (35, 57), 70: (59, 76), 82: (77, 93)}
HALVES = ((2, 63), (62, 124))
UNIT_ROWS = (22, 22, 46, 46, 70, 70, 82, 82)

for unit, row in enumerate(UNIT_ROWS):
    top, bottom = BANDS[row]
    left, right = HALVES[unit % 2]
    ctx.createRectangularRegion(f"match{unit}", left, top, right, bottom)

constrained = [0] * len(UNIT_ROWS)
for name, cell in ctx.cells:
    for unit in range(len(UNIT_ROWS)):
        if f"u_core.g_match[{unit}]." in name:
            ctx.constrainCellToRegion(name, f"match{unit}")
            constrained[unit] += 1
            break

for unit, count in enumerate(constrained):
    if count == 0:
        raise RuntimeError(f"floorplan: no cell of match unit {unit} found")
    print(f"floorplan: match unit {unit}, {count} cells in region match{unit}")
