# Clock tree picture

import odb

from layout_image import environment, failer, read_block, write_png
from layout_image import label as draw_label

CLOCKS = ["core_clk", "fabric_clk"]
SIZE = 1200
MARGIN = 12


fail = failer("FAIL tree picture: ")
database_path = environment("DATABASE", fail)
image_path = environment("IMAGE", fail)
database, block = read_block(database_path, fail, "tree picture: ")


def cell_kind(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith("ICG"):
        return "gate"
    if name.startswith(("BUF", "HB")):
        return "buffer"
    if name.startswith(("INV", "CKINV")):
        return "inverter"
    return "other"


def output_of(inst):
    return inst.findITerm("GCLK" if cell_kind(inst) == "gate" else "Y")


def input_name(inst):
    return "CLK" if cell_kind(inst) == "gate" else "A"


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


def pin_point(iterm):
    found, x, y = iterm.getAvgXY()
    return (x, y) if found else centre(iterm.getInst())


# Trace each clock from its port: tree cells with their level and driver, and each leaf net's sinks
tree_cells = []
tree_edges = []
leaf_groups = []
for clock in CLOCKS:
    port = block.findBTerm(clock)
    if port is None or port.getNet() is None:
        fail(f"no clock port {clock}, or it is unconnected")
    boxes = [pin.getBBox() for pin in port.getBPins()]
    port_point = ((boxes[0].xMin() + boxes[0].xMax()) // 2, (boxes[0].yMin() + boxes[0].yMax()) // 2) if boxes else None
    pending = [(port.getNet(), 0, port_point)]
    seen = set()
    sinks = 0
    while pending:
        net, level, source = pending.pop()
        if net.getId() in seen:
            fail(f"{clock} reaches net {net.getName()} twice")
        seen.add(net.getId())
        leaves = []
        loads = 0
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                continue
            loads += 1
            inst = iterm.getInst()
            kind = cell_kind(inst)
            if kind in ("buffer", "inverter", "gate"):
                if iterm.getMTerm().getName() != input_name(inst):
                    fail(f"{clock} reaches pin {iterm.getMTerm().getName()} of {inst.getName()}")
                output = output_of(inst)
                if output is None or output.getNet() is None:
                    fail(f"output of {inst.getName()} ({inst.getMaster().getName()}) on {clock} is unconnected")
                point = centre(inst)
                tree_cells.append((clock, kind, level + 1, point, inst.getName() == f"clkbuf_0_{clock}"))
                if source is not None:
                    tree_edges.append((level + 1, source, point))
                pending.append((output.getNet(), level + 1, point))
            elif kind == "macro" or iterm.getMTerm().getName() == "CLK":
                leaves.append(pin_point(iterm))
                sinks += 1
            else:
                fail(f"unexpected cell {inst.getName()} ({inst.getMaster().getName()}) on {clock}")
        if loads == 0:
            fail(f"net {net.getName()} of {clock} has no load")
        if leaves:
            leaf_groups.append((source, leaves))
    if sinks == 0:
        fail(f"{clock} reaches no register")
    print(f"tree picture: {clock}, {sinks} sinks, {len(seen)} nets")

# Set up the canvas, flipped so that north is up
die = block.getDieArea()
scale = (SIZE - 2 * MARGIN) / max(die.dx(), die.dy())
width = round(die.dx() * scale) + 2 * MARGIN
height = round(die.dy() * scale) + 2 * MARGIN
pixels = bytearray(b"\xff" * width * height * 3)


def to_pixels(point):
    x, y = point
    return MARGIN + round((x - die.xMin()) * scale), height - MARGIN - round((y - die.yMin()) * scale)


def fill(x0, y0, x1, y1, rgb):
    x0, y0 = max(0, min(x0, x1)), max(0, min(y0, y1))
    x1, y1 = min(width, max(x0, x1)), min(height, max(y0, y1))
    row_bytes = bytes(rgb) * max(0, x1 - x0)
    for y in range(y0, y1):
        start = (y * width + x0) * 3
        pixels[start:start + len(row_bytes)] = row_bytes


def frame(box, rgb, thickness=2):
    left, bottom = to_pixels((box.xMin(), box.yMin()))
    right, top = to_pixels((box.xMax(), box.yMax()))
    fill(left, top, right, top + thickness, rgb)
    fill(left, bottom - thickness, right, bottom, rgb)
    fill(left, top, left + thickness, bottom, rgb)
    fill(right - thickness, top, right, bottom, rgb)


def line(start, end, rgb):
    x0, y0 = to_pixels(start)
    x1, y1 = to_pixels(end)
    steps = max(abs(x1 - x0), abs(y1 - y0), 1)
    for step in range(steps + 1):
        x = x0 + (x1 - x0) * step // steps
        y = y0 + (y1 - y0) * step // steps
        if 0 <= x < width and 0 <= y < height:
            pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(rgb)


def mark(point, half, rgb):
    x, y = to_pixels(point)
    fill(x - half, y - half, x + half + 1, y + half + 1, rgb)


# Colour levels along a ramp from blue through green and yellow to red, and leaf nets from a repeating set
RAMP = [(0.0, (31, 119, 180)), (0.35, (44, 160, 44)), (0.6, (230, 190, 0)), (0.8, (255, 127, 14)), (1.0, (214, 39, 40))]
LEAF_COLOURS = [(120, 170, 210), (140, 200, 110), (240, 130, 130), (250, 175, 90), (180, 150, 210),
                (200, 160, 120), (110, 200, 190), (200, 200, 110), (240, 150, 210), (160, 160, 160)]
GATE_COLOUR = (200, 0, 0)
MACRO_COLOUR = (90, 90, 90)
NOTCH_COLOUR = (225, 225, 225)
deepest = max(cell[2] for cell in tree_cells)


def level_colour(level):
    value = (level - 1) / max(1, deepest - 1)
    for (low, low_rgb), (high, high_rgb) in zip(RAMP, RAMP[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return RAMP[-1][1]


# Draw the notch, the core outline and the macros
for blockage in block.getBlockages():
    box = blockage.getBBox()
    left, bottom = to_pixels((box.xMin(), box.yMin()))
    right, top = to_pixels((box.xMax(), box.yMax()))
    fill(left, top, right, bottom, NOTCH_COLOUR)
frame(die, (0, 0, 0), 1)
frame(block.getCoreArea(), (150, 150, 150), 1)
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        frame(inst.getBBox(), MACRO_COLOUR, 3)

# Draw each leaf net's sinks in its own colour, then the tree above the leaves
for index, (source, leaves) in enumerate(leaf_groups):
    rgb = LEAF_COLOURS[index % len(LEAF_COLOURS)]
    for point in leaves:
        mark(point, 1, rgb)
for level, start, end in tree_edges:
    line(start, end, level_colour(level))
for clock, kind, level, point, root in sorted(tree_cells, key=lambda cell: cell[1] == "gate"):
    if root and kind != "gate":
        mark(point, 7, (0, 0, 0))
    elif kind == "gate":
        mark(point, 6, GATE_COLOUR)
        mark(point, 3, (255, 255, 255))
    else:
        mark(point, 3, level_colour(level))

# Capital letters for the legend, drawn as layout_image draws its digits
LETTERS = {
    "A": ["010", "101", "111", "101", "101"], "B": ["110", "101", "110", "101", "110"],
    "C": ["011", "100", "100", "100", "011"], "E": ["111", "100", "110", "100", "111"],
    "F": ["111", "100", "110", "100", "100"], "G": ["011", "100", "101", "101", "011"],
    "K": ["101", "110", "100", "110", "101"], "L": ["100", "100", "100", "100", "111"],
    "O": ["010", "101", "101", "101", "010"], "R": ["110", "101", "110", "101", "101"],
    "T": ["111", "010", "010", "010", "010"], "U": ["101", "101", "101", "101", "111"],
}


def label(text, x, y, scale=3):
    for glyph in text:
        if glyph in LETTERS:
            for row_index, bits in enumerate(LETTERS[glyph]):
                for column_index, bit in enumerate(bits):
                    if bit == "1":
                        fill(x + column_index * scale, y + row_index * scale,
                             x + (column_index + 1) * scale, y + (row_index + 1) * scale, (0, 0, 0))
        elif glyph != " ":
            draw_label(fill, glyph, x, y, scale)
        x += 4 * scale


# Draw the legend in the notch: one numbered swatch a level, then the root buffer and clock gate markers
notch = [blockage.getBBox() for blockage in block.getBlockages()]
if notch:
    box = max(notch, key=lambda found: (found.xMax() - found.xMin()) * (found.yMax() - found.yMin()))
    left, top = to_pixels((box.xMin(), box.yMax()))
    for level in range(1, deepest + 1):
        x = left + 20 + (level - 1) * 34
        fill(x, top + 20, x + 24, top + 44, level_colour(level))
        label(str(level), x + 2, top + 50)
    mark_x = left + 20
    fill(mark_x, top + 90, mark_x + 15, top + 105, (0, 0, 0))
    label("ROOT BUFFER", mark_x + 30, top + 90)
    fill(mark_x + 1, top + 121, mark_x + 14, top + 134, GATE_COLOUR)
    fill(mark_x + 4, top + 124, mark_x + 11, top + 131, (255, 255, 255))
    label("CLOCK GATE", mark_x + 30, top + 120)


# Write the PNG
write_png(image_path, pixels, width, height)
counts = {kind: sum(1 for cell in tree_cells if cell[1] == kind) for kind in ("buffer", "inverter", "gate")}
print(f"tree picture: {counts['buffer']} buffers, {counts['inverter']} inverters, {counts['gate']} clock gates, "
      f"{len(leaf_groups)} leaf nets")
print(f"tree picture: wrote {image_path} ({width} x {height} px)")
