# placed layout as a PNG from the boxes that picture.tcl writes
import os
import klayout.db as db
import klayout.lay as lay

colours = {"die": 0x808080, "macro": 0x3060d0, "logic": 0xb0b0b0, "flop": 0xe0a030,
           "buffer": 0x50c050, "tap": 0x606060, "port": 0xff4040}
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("placed")
layers = {kind: layout.layer(index, 0) for index, kind in enumerate(colours, 1)}
with open(os.environ["PICTURE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corner = line.split()
        x0, y0, x1, y1 = (int(value) for value in corner)
        if kind == "port":
            x0, y0, x1, y1 = x0 - 300, y0 - 300, x1 + 300, y1 + 300
        box = db.Box(x0, y0, x1, y1)
        top.shapes(layers[kind]).insert(db.Polygon(box) if kind != "die" else db.Path([db.Point(x0, y0), db.Point(x1, y0), db.Point(x1, y1), db.Point(x0, y1), db.Point(x0, y0)], 200))

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for kind, colour in colours.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{list(colours).index(kind) + 1}/0"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.set_config("cell-box-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], int(os.environ.get("PICTURE_WIDTH", "1600")), int(os.environ.get("PICTURE_HEIGHT", "820")))
