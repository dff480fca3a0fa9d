# Routing congestion map

import bisect
import os

import odb

from layout_image import environment, failer, read_block, write_png
from layout_image import label as draw_label

TILE_UM = 5.0
LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
TILE_PIXELS = 15


fail = failer("congestion_map: error: ")
database_path = environment("DATABASE", fail)
image_path = environment("IMAGE", fail)
report_path = environment("REPORT", fail)
database, block = read_block(database_path, fail, "")
tech = database.getTech()
units = block.getDbUnitsPerMicron()

# Cut the die into tiles
die = block.getDieArea()
columns = max(1, round(die.dx() / (TILE_UM * units)))
rows = max(1, round(die.dy() / (TILE_UM * units)))
x_edges = [die.xMin() + i * die.dx() // columns for i in range(columns + 1)]
y_edges = [die.yMin() + j * die.dy() // rows for j in range(rows + 1)]
tile_um = die.dx() / columns / units
print(f"die {die.dx() / units:.2f} x {die.dy() / units:.2f} um, {columns} x {rows} tiles of {tile_um:.3f} um")

# Find blocked regions and macros
blocked = []
for blockage in block.getBlockages():
    box = blockage.getBBox()
    blocked.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
macros = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        macros.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
print(f"{len(macros)} macros, {len(blocked)} placement blockages")


def tile_blocked(i, j):
    for x0, y0, x1, y1 in blocked:
        if x0 <= x_edges[i] and x_edges[i + 1] <= x1 and y0 <= y_edges[j] and y_edges[j + 1] <= y1:
            return True
    return False


open_tiles = [(i, j) for j in range(rows) for i in range(columns) if not tile_blocked(i, j)]

# Count track capacity per tile
layer_info = {}
capacity = {}
for name in LAYERS:
    layer = tech.findLayer(name)
    if layer is None or layer.getType() != "ROUTING":
        fail(f"{database_path} has no routing layer {name}")
    horizontal = layer.getDirection() == "HORIZONTAL"
    grid = block.findTrackGrid(layer)
    if grid is not None:
        tracks = sorted(set(grid.getGridY() if horizontal else grid.getGridX()))
    else:
        low, high = (die.yMin(), die.yMax()) if horizontal else (die.xMin(), die.xMax())
        tracks = list(range(low + layer.getPitch() // 2, high, layer.getPitch()))
    across_edges = y_edges if horizontal else x_edges
    along_edges = x_edges if horizontal else y_edges
    counts = [bisect.bisect_left(tracks, across_edges[k + 1]) - bisect.bisect_left(tracks, across_edges[k])
              for k in range(len(across_edges) - 1)]
    table = [[0.0] * columns for _ in range(rows)]
    for j in range(rows):
        for i in range(columns):
            across, along = (j, i) if horizontal else (i, j)
            table[j][i] = counts[across] * (along_edges[along + 1] - along_edges[along])
    capacity[name] = table
    layer_info[name] = (horizontal, len(tracks))
    print(f"{name} {'horizontal' if horizontal else 'vertical'}, {len(tracks)} tracks")


# Spread one segment over the tiles it crosses
def add_segment(table, edges, start, end, fixed_index, horizontal):
    first = max(0, bisect.bisect_right(edges, start) - 1)
    last = min(len(edges) - 2, bisect.bisect_right(edges, end) - 1)
    for k in range(first, last + 1):
        part = min(end, edges[k + 1]) - max(start, edges[k])
        if part <= 0:
            continue
        if horizontal:
            table[fixed_index][k] += part
        else:
            table[k][fixed_index] += part


# Sum signal wire length per tile
usage_length = {name: [[0.0] * columns for _ in range(rows)] for name in LAYERS}
nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
print(f"walking the wires of {len(nets)} signal and clock nets")
segments = 0
for count, net in enumerate(nets, 1):
    wire = net.getWire()
    if wire is not None:
        iterator = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        iterator.begin(wire)
        while iterator.getNextPath(path):
            while iterator.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                table = usage_length.get(shape.getTechLayer().getName())
                if table is None:
                    continue
                x0, y0, x1, y1 = shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()

                # Trim the end extension so that the centre line is counted
                if x1 - x0 >= y1 - y0:
                    half = (y1 - y0) / 2
                    row = min(rows - 1, max(0, bisect.bisect_right(y_edges, (y0 + y1) / 2) - 1))
                    add_segment(table, x_edges, x0 + half, x1 - half, row, True)
                else:
                    half = (x1 - x0) / 2
                    column = min(columns - 1, max(0, bisect.bisect_right(x_edges, (x0 + x1) / 2) - 1))
                    add_segment(table, y_edges, y0 + half, y1 - half, column, False)
                segments += 1
    if count % 10000 == 0:
        print(f"  {count} nets, {segments} segments")
print(f"  {len(nets)} nets, {segments} segments")

total_length = sum(sum(map(sum, usage_length[name])) for name in LAYERS)
if segments == 0 or total_length == 0:
    fail(f"{database_path} has no signal routing on {LAYERS[0]} to {LAYERS[-1]}, so there is nothing to map")


# Summarize usage per layer and for all layers
def ratio(length, room):
    return length / room if room > 0 else 0.0


def summary(values):
    return (100 * sum(values) / len(values), 100 * max(values),
            sum(1 for value in values if value > 0.8), sum(1 for value in values if value > 1.0))


usage = {}
for name in LAYERS:
    usage[name] = [[ratio(usage_length[name][j][i], capacity[name][j][i]) for i in range(columns)] for j in range(rows)]
combined = [[ratio(sum(usage_length[name][j][i] for name in LAYERS), sum(capacity[name][j][i] for name in LAYERS))
             for i in range(columns)] for j in range(rows)]

lines = []
for name in LAYERS + ["all"]:
    table = combined if name == "all" else usage[name]
    values = [table[j][i] for i, j in open_tiles]
    length_um = (total_length if name == "all" else sum(map(sum, usage_length[name]))) / units
    mean, peak, over_80, over_100 = summary(values)
    lines.append(f"{name:<6}{length_um:>12.0f}{mean:>10.1f}{peak:>10.1f}{over_80:>10}{over_100:>10}")
    print(f"{name}: mean {mean:.1f}%, max {peak:.1f}%, {over_80} tiles over 80%, {over_100} over 100%")


# Map usage to a colour from black through blue and yellow to red
STOPS = [(0.0, (0, 0, 0)), (0.3, (0, 0, 255)), (0.5, (0, 160, 160)), (0.75, (255, 255, 0)), (1.0, (255, 0, 0))]


def colour(value):
    value = min(max(value, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


# Set up the canvas
margin = 10
map_width = columns * TILE_PIXELS
map_height = rows * TILE_PIXELS
bar_left = margin + map_width + 20
bar_width = 16
width = bar_left + bar_width + 60
height = map_height + 2 * margin
pixels = bytearray(b"\xff" * width * height * 3)
GREY = (128, 128, 128)
OUTLINE = (170, 170, 170)


def fill(x0, y0, x1, y1, rgb):
    x0, y0 = max(0, x0), max(0, y0)
    x1, y1 = min(width, x1), min(height, y1)
    row_bytes = bytes(rgb) * max(0, x1 - x0)
    for y in range(y0, y1):
        start = (y * width + x0) * 3
        pixels[start:start + len(row_bytes)] = row_bytes


def to_pixels(x, y):
    px = margin + round((x - die.xMin()) * map_width / die.dx())
    py = margin + map_height - round((y - die.yMin()) * map_height / die.dy())
    return px, py


# Paint tiles, blockages and macro outlines
print(f"drawing {columns} x {rows} tiles")
for j in range(rows):
    for i in range(columns):
        left = margin + i * TILE_PIXELS
        top = margin + (rows - 1 - j) * TILE_PIXELS
        fill(left, top, left + TILE_PIXELS, top + TILE_PIXELS, colour(combined[j][i]))
for x0, y0, x1, y1 in blocked:
    left, bottom = to_pixels(x0, y0)
    right, top = to_pixels(x1, y1)
    fill(left, top, right, bottom, GREY)
for x0, y0, x1, y1 in macros:
    left, bottom = to_pixels(x0, y0)
    right, top = to_pixels(x1, y1)
    fill(left, top, right, top + 2, OUTLINE)
    fill(left, bottom - 2, right, bottom, OUTLINE)
    fill(left, top, left + 2, bottom, OUTLINE)
    fill(right - 2, top, right, bottom, OUTLINE)

# Draw the legend bar from 0 to 100%
bar_top = margin
bar_height = map_height // 2
for y in range(bar_height):
    fill(bar_left, bar_top + y, bar_left + bar_width, bar_top + y + 1, colour(1 - y / (bar_height - 1)))

def label(text, x, y, scale=2):
    draw_label(fill, text, x, y, scale)


for text, fraction in (("100%", 1.0), ("50", 0.5), ("0", 0.0)):
    y = bar_top + round((1 - fraction) * (bar_height - 1))
    fill(bar_left + bar_width, y, bar_left + bar_width + 4, y + 1, (0, 0, 0))
    label(text, bar_left + bar_width + 6, min(max(y - 5, 0), bar_top + bar_height - 10))


# Write the PNG
write_png(image_path, pixels, width, height)
print(f"wrote {image_path} ({width} x {height} px)")

# Write the report
header = f"{'layer':<6}{'wire um':>12}{'mean %':>10}{'max %':>10}{'>80%':>10}{'>100%':>10}"
text = [
    f"Routing congestion of {block.getName()}",
    f"Database: {database_path}",
    f"Tiles: {columns} x {rows} of {tile_um:.3f} um, {len(open_tiles)} counted, "
    f"{columns * rows - len(open_tiles)} inside placement blockages left out",
    "Usage is signal and clock wire length over track count times tile length. Vias are not counted, and",
    "capacity is not reduced for supply rails, straps or macro obstructions.",
    "",
    header,
] + lines
os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
with open(report_path, "w") as handle:
    handle.write("\n".join(text) + "\n")
print(f"wrote {report_path}")
