# routed layout as a PNG from the final GDS, in the platform's layer colours
import os
import klayout.db as db
import klayout.lay as lay

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(os.environ["PICTURE_GDS"], False)
view.load_layer_props(os.environ["PICTURE_LAYERS"])
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["PICTURE_FILE"], int(os.environ.get("PICTURE_WIDTH", "1600")), int(os.environ.get("PICTURE_HEIGHT", "820")))
