"""Render the routed layout of fdl_unit to a small PNG.

Usage: layout_picture.py GDS LYP OUT.png [WIDTH]

The GDS is drawn with the platform's layer properties. Cells are drawn flat
down to their wires, so the picture shows the macros, the power grid and the
signal routing. Exits with an error if the GDS has no top cell or the image
is not written.
"""
import os
import sys

import klayout.db as db
import klayout.lay as lay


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
