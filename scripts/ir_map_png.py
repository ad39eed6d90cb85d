# Static drop picture from a voltage map
import argparse
import csv
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--map", required=True, help="voltage file of the drop analysis")
parser.add_argument("--blocks", required=True, help="die and block outlines")
parser.add_argument("--supply", type=float, required=True, help="rail voltage in V")
parser.add_argument("--limit", type=float, required=True, help="limit in percent of 0.7 V")
parser.add_argument("--title", required=True)
parser.add_argument("--worst", required=True, help="worst figure and place, as judged")
parser.add_argument("--worst-x", type=float, required=True)
parser.add_argument("--worst-y", type=float, required=True)
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--png", required=True)
arguments = parser.parse_args()
NOMINAL = 0.7
STEPS = 48


def fail(message):
    print("ir_map_png: FAIL " + message)
    sys.exit(1)


# Read the die and the blocks, which the map gives one node each
die = None
blocks = {}
with open(arguments.blocks) as stream:
    for number, line in enumerate(stream, 1):
        fields = line.split()
        if len(fields) == 5 and fields[0] == "die":
            die = [float(value) for value in fields[1:]]
        elif len(fields) == 6 and fields[0] == "block":
            blocks[fields[1]] = [float(value) for value in fields[2:]]
        else:
            fail("unparsed line %d of %s: %s" % (number, arguments.blocks, line.strip()))
if die is None:
    fail("no die line in " + arguments.blocks)

# Take the worst drop of each bin, and each block's own node
columns = int((die[2] - die[0]) / arguments.bin) + 1
rows = int((die[3] - die[1]) / arguments.bin) + 1
bins = {}
block_drop = {}
nodes = 0
with open(arguments.map) as stream:
    reader = csv.reader(stream)
    header = next(reader, None)
    if not header or header[0] != "Instance" or len(header) != 6:
        fail("unexpected header in " + arguments.map)
    for number, fields in enumerate(reader, 2):
        if len(fields) != 6:
            fail("unparsed line %d of %s" % (number, arguments.map))
        drop = abs(float(fields[5]) - arguments.supply) * 1e3
        name = fields[0].replace("\\", "")
        nodes += 1
        if name in blocks:
            block_drop[name] = max(drop, block_drop.get(name, 0.0))
            continue
        key = (int((float(fields[3]) - die[0]) / arguments.bin), int((float(fields[4]) - die[1]) / arguments.bin))
        bins[key] = max(drop, bins.get(key, 0.0))
if nodes == 0:
    fail("no node in " + arguments.map)
missing = sorted(set(blocks) - set(block_drop))
if missing:
    fail("no node for the blocks " + " ".join(missing))

# Scale from zero to the limit, or to the worst drop if that is higher
limit_mv = arguments.limit / 100.0 * NOMINAL * 1e3
top_mv = max(limit_mv, max(list(bins.values()) + list(block_drop.values())))


def colour(fraction):
    # blue, cyan, green, yellow, red
    stops = [(0.0, (40, 60, 170)), (0.25, (40, 170, 210)), (0.5, (60, 180, 80)),
             (0.75, (240, 210, 50)), (1.0, (210, 40, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            weight = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * weight) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def step(drop_mv):
    return min(STEPS - 1, int(drop_mv / top_mv * STEPS))


# Draw the bins and blocks, one layer a colour step
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("map")
step_layers = [layout.layer(100 + index, 0) for index in range(STEPS)]
outline_layer = layout.layer(1, 0)
text_layer = layout.layer(2, 0)
marker_layer = layout.layer(3, 0)
regions = [db.Region() for _ in range(STEPS)]
size = arguments.bin
for (column, row), drop in bins.items():
    x = die[0] + column * size
    y = die[1] + row * size
    regions[step(drop)].insert(db.DBox(x, y, x + size, y + size).to_itype(layout.dbu))
for name, box in blocks.items():
    regions[step(block_drop[name])].insert(db.DBox(*box).to_itype(layout.dbu))
    cell.shapes(outline_layer).insert(db.DPath([db.DPoint(box[0], box[1]), db.DPoint(box[2], box[1]),
                                                db.DPoint(box[2], box[3]), db.DPoint(box[0], box[3]),
                                                db.DPoint(box[0], box[1])], 0.3 * size))
for index, region in enumerate(regions):
    cell.shapes(step_layers[index]).insert(region.merged())
width = die[2] - die[0]
height = die[3] - die[1]
cell.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 0.3 * size))

# Mark the worst node
pixel = 1.04 * width / arguments.width
ring = db.DPolygon.ellipse(db.DBox(arguments.worst_x - 9 * pixel, arguments.worst_y - 9 * pixel,
                                   arguments.worst_x + 9 * pixel, arguments.worst_y + 9 * pixel), 32)
cell.shapes(marker_layer).insert(db.Region(ring.to_itype(layout.dbu)) - db.Region(
    ring.sized(-2.5 * pixel).to_itype(layout.dbu)))

# Write the title, the worst node and the scale below the map
# Texts are drawn in the viewer's fixed pixel font, so spacing is in pixels.


def write(text, x, y):
    cell.shapes(text_layer).insert(db.DText(text, db.DTrans(db.DVector(x, y))))


y = die[1] - 24 * pixel
write(arguments.title, die[0], y)
y -= 18 * pixel
write(arguments.worst, die[0], y)
y -= 26 * pixel
bar = min(0.6 * width, 420 * pixel)
for index in range(STEPS):
    x = die[0] + bar * index / STEPS
    cell.shapes(step_layers[index]).insert(db.DBox(x, y, x + bar / STEPS, y + 12 * pixel).to_itype(layout.dbu))
for tick in range(5):
    write("%.2f" % (top_mv * tick / 4), die[0] + bar * tick / 4 - 8 * pixel, y - 16 * pixel)
write("mV drop, limit %.2f mV (%.2f%% of 0.7 V)" % (limit_mv, arguments.limit), die[0] + bar + 10 * pixel, y)
y -= 26 * pixel

# Render
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.max_hier_levels = 1
view.clear_layers()
palette = [(step_layers[index], int("%02x%02x%02x" % colour((index + 0.5) / STEPS), 16)) for index in range(STEPS)]
palette += [(outline_layer, 0x000000), (marker_layer, 0x000000), (text_layer, 0x000000)]
for index, rgb in palette:
    info = layout.get_info(index)
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/%d@1" % (info.layer, info.datatype)
    properties.fill_color = rgb
    properties.frame_color = rgb
    properties.dither_pattern = 0
    properties.text_color = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
frame = db.DBox(die[0] - 0.02 * width, y, die[2] + 0.02 * width, die[3] + 0.02 * width)
view.zoom_box(frame)
pixels_high = int(arguments.width * frame.height() / frame.width())
view.save_image(arguments.png, arguments.width, pixels_high)
print("ir_map_png: wrote %s, %d x %d, %d nodes, scale 0 to %.2f mV" % (arguments.png, arguments.width,
                                                                      pixels_high, nodes, top_mv))
