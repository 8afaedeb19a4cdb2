# Renders the global route's congestion as a PNG heat map from the route guides:
#   $PYTHON_EXE scripts/congestion_map.py route.guide DEF OUT.png ADJUSTMENT LAYER...
# Each global-routing cell is coloured by the guides that cross it over the tracks that it offers on the named
# layers (pitch from the technology LEF, less the global router's adjustment), summed over those layers.
import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

guide_file, def_file, png_file, adjustment = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
layers = sys.argv[5:]
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")

# Track pitch and direction of each routing layer
pitch = {}
direction = {}
name = None
for line in open(tech_lef):
    words = line.split()
    if len(words) >= 2 and words[0] == "LAYER":
        name = words[1]
    elif name in layers and words[:1] == ["PITCH"]:
        pitch[name] = float(words[1])
    elif name in layers and words[:1] == ["DIRECTION"]:
        direction[name] = words[1]
missing = [layer for layer in layers if layer not in pitch or layer not in direction]
if missing:
    sys.exit(f"congestion map: no pitch or direction for {missing} in {tech_lef}")

# Die and database units from the DEF
units = die = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = int(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
        die = (numbers[0], numbers[1], numbers[-2], numbers[-1])
        break
if units is None or die is None:
    sys.exit(f"congestion map: no UNITS or DIEAREA in {def_file}")

# Demand: every guide box counts once in each cell that it covers. The cell is the smallest guide side.
boxes = []
for line in open(guide_file):
    words = line.split()
    if len(words) == 5 and words[4] in pitch:
        boxes.append((int(words[0]), int(words[1]), int(words[2]), int(words[3]), words[4]))
if not boxes:
    sys.exit(f"congestion map: no guide on {layers} in {guide_file}")
cell = min(min(x2 - x1, y2 - y1) for x1, y1, x2, y2, _ in boxes)
demand = collections.Counter()
for x1, y1, x2, y2, layer in boxes:
    for column in range((x1 - die[0]) // cell, (x2 - die[0]) // cell):
        for row in range((y1 - die[1]) // cell, (y2 - die[1]) // cell):
            demand[column, row] += 1

# Capacity of one cell, summed over the layers
size_um = cell / units
capacity = sum(size_um / pitch[layer] * (1.0 - adjustment) for layer in layers)

# Picture: ten colour steps from 0 to 100% and beyond
layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("congestion")
steps = 11
indices = [layout.layer(db.LayerInfo(100 + step, 0)) for step in range(steps)]
worst = 0.0
for (column, row), count in demand.items():
    usage = count / capacity
    worst = max(worst, usage)
    step = min(steps - 1, int(usage * 10))
    x = die[0] + column * cell
    y = die[1] + row * cell
    top.shapes(indices[step]).insert(db.Box(x, y, x + cell, y + cell))
top.shapes(layout.layer(db.LayerInfo(99, 0))).insert(db.Box(*die))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = ["#2b83ba", "#4a9bb0", "#6bb0a5", "#8fc69a", "#b3dc8f", "#d7ee8a", "#f3e27a",
           "#fdbf6f", "#f9954f", "#ea5f3a", "#b2182b"]
outline = lay.LayerPropertiesNode()
outline.source = "99/0"
outline.frame_color = 0x000000
outline.fill_color = 0xffffff
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)
for step, colour in enumerate(colours):
    node = lay.LayerPropertiesNode()
    node.source = f"{100 + step}/0"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
width = 1200
height = max(200, int(width * (die[3] - die[1]) / (die[2] - die[0])))
view.save_image(png_file, width, height)
print(f"congestion map: {len(demand)} cells of {size_um:.2f} um, worst {100 * worst:.0f}% of "
      f"{capacity:.0f} tracks, wrote {png_file}")
