# ---------------------------------------------------------------------------
# picture.py : placement picture from the outline dump
# ---------------------------------------------------------------------------

import sys

import klayout.db as db
import klayout.lay as lay

# Colours by class, each drawn over the ones before
STYLE = [
    ("core",  "#f4f4f4", "#c0c0c0"),
    ("logic", "#9cc3e6", "#9cc3e6"),
    ("tap",   "#d0d0d0", "#d0d0d0"),
    ("flop",  "#f2b36b", "#f2b36b"),
    ("slice", "#c0392b", "#c0392b"),
    ("spare", "#1e8449", "#0b3d1f"),
    ("macro", "#7f8c8d", "#2c3e50"),
    ("M8",    "#ffffff", "#7fbf8f"),
    ("M9",    "#ffffff", "#b58fc9"),
    ("pin",   "#000000", "#000000"),
    ("die",   "#ffffff", "#000000"),
]


def main(boxes, picture, width):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("fdl_unit")
    layers = {}
    for index, (name, _, _) in enumerate(STYLE):
        layers[name] = layout.layer(index + 1, 0, name)
    for line in open(boxes):
        name, *coords = line.split()
        x0, y0, x1, y1 = (float(c) for c in coords)
        # A spare cluster is 3 um wide, so its cells are drawn 1 um larger
        # to show at the picture's scale
        grow = 1.0 if name == "spare" else 0.0
        top.shapes(layers[name]).insert(db.DBox(x0 - grow, y0 - grow, x1 + grow, y1 + grow))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    view.set_config("cell-box-text-transform", "false")
    view.set_config("cell-box-color", "#ffffff")
    view.set_config("cell-box-text-font", "0")
    for index, (name, fill, frame) in enumerate(STYLE):
        props = lay.LayerPropertiesNode()
        props.source = "%d/0@1" % (index + 1)
        props.fill_color = int(fill[1:], 16)
        props.frame_color = int(frame[1:], 16)
        # Outlines only for the outline and the bump straps, so the floorplan
        # shows through the supply grid
        props.dither_pattern = 1 if name in ("core", "die", "M8", "M9") else 0
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(picture, width, int(width * 0.72))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 1200)
