import csv
import sys

import klayout.db as db
import klayout.lay as lay

voltage_csv, net, supply, scale, output, title = sys.argv[1:7]
supply, scale = float(supply), float(scale)

# worst instance drop of every bin, in mV at the scaled power; the static
# network is linear, so the drop scales with the power
points = []
with open(voltage_csv) as stream:
    reader = csv.DictReader(stream)
    for row in reader:
        try:
            x, y, volts = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
        except (KeyError, TypeError, ValueError):
            sys.exit(f"{voltage_csv}: cannot read {row}")
        drop = (supply - volts) if net == "VDD" else volts
        points.append((x, y, 1e3 * scale * abs(drop)))
if not points:
    sys.exit(f"{voltage_csv} holds no instance")
x_low, x_high = min(p[0] for p in points), max(p[0] for p in points)
y_low, y_high = min(p[1] for p in points), max(p[1] for p in points)
bin_size = max(x_high - x_low, y_high - y_low) / 100 or 1.0
drops = {}
for x, y, drop in points:
    key = (int((x - x_low) / bin_size), int((y - y_low) / bin_size))
    drops[key] = max(drops.get(key, 0.0), drop)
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
text = layout.layer(103, 0)
unit = round(bin_size * 1000)
for (i, j), value in drops.items():
    step = min(steps - 1, int(value / top_drop * steps))
    x0, y0 = round(x_low * 1000) + i * unit, round(y_low * 1000) + j * unit
    cell.shapes(heat[step]).insert(db.Box(x0, y0, x0 + unit, y0 + unit))

# colour bar to the right, from no drop at the bottom to the worst bin at the top
area = cell.bbox()
size = max(area.width(), area.height())
bar_x = area.right + size // 25
swatch = area.height() // steps
for step in range(steps):
    cell.shapes(heat[step]).insert(db.Box(bar_x, area.bottom + step * swatch, bar_x + size // 30,
                                          area.bottom + (step + 1) * swatch))
for step in range(0, steps + 1, 4):
    label = f"{top_drop * step / steps:.2f} mV"
    cell.shapes(text).insert(db.Text(label, db.Trans(bar_x + size // 25, area.bottom + step * swatch)))
cell.shapes(text).insert(db.Text(title, db.Trans(area.left, area.top + size // 25)))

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
node = lay.LayerPropertiesNode()
node.source = "103/0"
node.fill_color = node.frame_color = 0x000000
view.insert_layer(view.end_layers(), node)
view.max_hier()
margin = size // 40
frame = db.Box(area.left - margin, area.bottom - margin, bar_x + size // 5, area.top + size // 12)
view.zoom_box(frame.to_dtype(layout.dbu))
width = 1200
view.save_image(output, width, round(width * frame.height() / frame.width()))
