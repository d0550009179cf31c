#!/usr/bin/env python3
"""Draws a GDS as a PNG with KLayout, showing only the given GDS layers
(ASAP7 numbering: 20, 30, 40, 50, 60, 70 are M2 to M7).

    $PYTHON_EXE scripts/draw_layout.py GDS PNG WIDTH HEIGHT LAYERS

LAYERS is a comma-separated list, for example 20,30,40,50.
"""
import sys

import klayout.lay as lay


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    gds, png, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    keep = {int(value) for value in sys.argv[5].split(",")}
    view = lay.LayoutView()
    view.load_layout(gds)
    view.max_hier()
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.source_layer in keep
        shown += node.visible
        layer.next()
    if shown == 0:
        sys.exit(f"{gds}: none of the layers {sorted(keep)} is in the layout")
    view.zoom_fit()
    view.save_image(png, width, height)
    print(f"{png}: {width} by {height} pixels, {shown} layers shown")


if __name__ == "__main__":
    main()
