#!/usr/bin/env python3
# Picture of a merged GDS
#
# Draws every level of the hierarchy, so a top shows its slices' own layout. Run it with the
# Python that has the klayout module: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]
import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        print("usage: gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]")
        return 1
    gds, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 960
    layers = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    if not os.path.isfile(gds):
        print(f"gds picture: FAIL, no layout {gds}")
        return 1
    if not os.path.isfile(layers):
        print(f"gds picture: FAIL, no layer properties {layers}")
        return 1

    # Load the layout and the kit's layer colours
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(gds, True)
    view.load_layer_props(layers)
    view.max_hier()

    # Show the devices and the signal metals only
    # The rails, the TopMetal straps and the fill would cover everything else at this scale.
    shown_layers = {"Activ.drawing", "Metal2.drawing", "Metal3.drawing", "Metal4.drawing", "Metal5.drawing"}
    shown = 0
    layer = view.begin_layers()
    while not layer.at_end():
        node = layer.current()
        node.visible = node.name in shown_layers
        shown += node.visible
        layer.next()
    if shown != len(shown_layers):
        print(f"gds picture: FAIL, {shown} of the {len(shown_layers)} layers to show are in {layers}")
        return 1

    # Fit the top cell and save at the asked width
    view.zoom_fit()
    box = view.active_cellview().cell.dbbox()
    if box.empty():
        print(f"gds picture: FAIL, {gds} has an empty top cell")
        return 1
    height = max(1, int(width * box.height() / box.width()))
    view.save_image_with_options(picture, width, height, 0, 3, 0, db.DBox(), False)
    cell = view.active_cellview().cell.name
    print(f"gds picture: {cell} {box.width():.2f} x {box.height():.2f} um drawn to {picture} "
          f"({width} x {height} pixels, {shown} layers shown)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
