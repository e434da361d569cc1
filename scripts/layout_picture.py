"""Render the routed layout of fdl_unit to a small PNG.

Usage: layout_picture.py GDS LYP OUT.png [WIDTH]

The GDS is drawn with the platform's layer properties, showing only the
drawn routing layers M2 to M9 and the die area, so the picture shows
the macros, the power grid and the signal routing; front-end layers would
cover the core. Exits with an error if the GDS has no top cell, none of the
layers is found, or the image is not written.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer and datatype of M2 to M9 (drawing) and of the die area, with the
# colour each is drawn in; the supply layers M8 and M9 are drawn as outlines
SHOWN = {
    (20, 0): 0x4a7fd0, (30, 0): 0xd04a4a, (40, 0): 0x3fa34d, (50, 0): 0xe08a1e,
    (60, 0): 0x8e44ad, (70, 0): 0x17a2b8, (80, 0): 0x555555, (90, 0): 0x222222,
    (235, 5): 0x000000,
}
OUTLINE_ONLY = {(80, 0), (90, 0), (235, 5)}


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    gds, lyp, out = sys.argv[1:4]
    width = int(sys.argv[4]) if len(sys.argv) == 5 else 1200
    for path in (gds, lyp):
        if not os.path.isfile(path):
            sys.exit(f"FAIL no file {path}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    layout = view.cellview(index).layout()
    if layout.top_cell() is None:
        sys.exit(f"FAIL {gds} has no top cell")
    view.load_layer_props(lyp)
    shown = 0
    node = view.begin_layers()
    while not node.at_end():
        props = node.current()
        info = layout.get_info(props.layer_index()) if props.layer_index() >= 0 else None
        key = (info.layer, info.datatype) if info is not None else None
        visible = key in SHOWN
        props.visible = visible
        if visible:
            props.fill_color = SHOWN[key]
            props.frame_color = SHOWN[key]
            props.dither_pattern = 1 if key in OUTLINE_ONLY else 0
            props.transparent = False
        shown += visible
        node.next()
    if shown == 0:
        sys.exit(f"FAIL none of the routing layers is in {gds}")
    view.max_hier()
    view.zoom_fit()
    box = layout.top_cell().dbbox()
    height = max(1, round(width * box.height() / box.width()))
    view.save_image(out, width, height)
    if not os.path.isfile(out) or os.path.getsize(out) == 0:
        sys.exit(f"FAIL no image written to {out}")
    print(f"wrote {out}: {width} x {height} px of {box.width():.1f} x {box.height():.1f} um")


if __name__ == "__main__":
    main()
