# routed layout as a PNG from the final GDS, in the platform's layer colours,
# with only the routing layers and the cells' outlines shown
import os
import klayout.db as db
import klayout.lay as lay

shown = {int(number) for number in os.environ.get("PICTURE_LAYER_NUMBERS", "20 30 40 50 60 70").split()}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    visible = node.source_layer in shown and node.source_datatype == 0
    node.visible = visible
    if visible:
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], int(os.environ.get("PICTURE_WIDTH", "1600")), int(os.environ.get("PICTURE_HEIGHT", "820")))
