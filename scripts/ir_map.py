import csv
import glob
import sys

import klayout.db as db
import klayout.lay as lay

stem, boxes_path, output, net, title, subtitle = sys.argv[1:7]
worst_x, worst_y = (float(value) for value in sys.argv[7:9])

# worst node drop of every bin over all layers, in mV
drops = {}
for path in glob.glob(f"{stem}.*.heat.csv"):
    with open(path) as stream:
        for row in csv.DictReader(stream):
            key = tuple(round(float(row[name]) * 1000) for name in ("x0", "y0", "x1", "y1"))
            drops[key] = max(drops.get(key, 0.0), abs(float(row["value (mV)"])))
if not drops:
    sys.exit(f"no heat map data at {stem}.*.heat.csv")
top_drop = max(drops.values()) or 1e-9

steps = 16
anchors = [(0.0, (0x30, 0x40, 0xa0)), (0.25, (0x30, 0x90, 0xe0)), (0.5, (0x40, 0xc0, 0x60)),
           (0.75, (0xf0, 0xd0, 0x30)), (1.0, (0xd0, 0x20, 0x20))]


def colour(fraction):
    for (low, first), (high, second) in zip(anchors, anchors[1:]):
        if fraction <= high:
            mix = (fraction - low) / (high - low)
            return sum(round(a + (b - a) * mix) << shift for a, b, shift in zip(first, second, (16, 8, 0)))
    return sum(value << shift for value, shift in zip(anchors[-1][1], (16, 8, 0)))


layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
heat = [layout.layer(index + 1, 0) for index in range(steps)]
outline = layout.layer(100, 0)
bump = layout.layer(101, 0)
marker = layout.layer(102, 0)
text = layout.layer(103, 0)

for (x0, y0, x1, y1), value in drops.items():
    step = min(steps - 1, int(value / top_drop * steps))
    cell.shapes(heat[step]).insert(db.Box(x0, y0, x1, y1))

with open(boxes_path) as stream:
    for line in stream:
        kind, *words = line.split()
        if kind in ("die", "macro"):
            x0, y0, x1, y1 = (int(value) for value in words[:4])
            cell.shapes(outline).insert(db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1),
                                                 db.Point(x0, y1), db.Point(x0, y0)], 300))
        elif kind == "bump" and words[2] == net:
            x, y = int(words[0]), int(words[1])
            cell.shapes(bump).insert(db.Box(x - 2500, y - 2500, x + 2500, y + 2500))

die = cell.bbox()
size = max(die.width(), die.height())
x, y = round(worst_x * 1000), round(worst_y * 1000)
arm = size // 60
cell.shapes(marker).insert(db.Path([db.Point(x - arm, y), db.Point(x + arm, y)], arm // 4))
cell.shapes(marker).insert(db.Path([db.Point(x, y - arm), db.Point(x, y + arm)], arm // 4))

# colour bar to the right, from no drop at the bottom to the worst bin at the top
bar_x = die.right + size // 25
swatch = die.height() // steps
for step in range(steps):
    cell.shapes(heat[step]).insert(db.Box(bar_x, die.bottom + step * swatch, bar_x + size // 30, die.bottom + (step + 1) * swatch))
for step in range(0, steps + 1, 4):
    label = f"{top_drop * step / steps:.2f} mV"
    cell.shapes(text).insert(db.Text(label, db.Trans(bar_x + size // 25, die.bottom + step * swatch)))
cell.shapes(text).insert(db.Text(title, db.Trans(die.left, die.top + size // 20)))
cell.shapes(text).insert(db.Text(subtitle, db.Trans(die.left, die.top + size // 50)))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.set_config("cell-box-visible", "false")
for step in range(steps):
    node = lay.LayerPropertiesNode()
    node.source = f"{step + 1}/0"
    node.fill_color = node.frame_color = colour((step + 0.5) / steps)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
for source, fill, frame, dither in (("100/0", 0x000000, 0x000000, 0), ("101/0", 0xffffff, 0x000000, 1),
                                     ("102/0", 0xff00ff, 0xff00ff, 0), ("103/0", 0x000000, 0x000000, 1)):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = dither
    node.width = 2 if source == "101/0" else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = size // 40
frame = db.Box(die.left - margin, die.bottom - margin, bar_x + size // 6, die.top + size // 12)
view.zoom_box(frame.to_dtype(layout.dbu))
width = 1600
view.save_image(output, width, round(width * frame.height() / frame.width()))
