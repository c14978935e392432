"""Layout picture of a GDS

usage: python3 scripts/gds_picture.py LAYOUT.gds PICTURE.png [WIDTH]

Draws the whole top cell with the kit's layer colours (asap7.lyp under
$FLOW_HOME/platforms/asap7/KLayout). Only M2 to M7 are shown: M8 and M9
carry only supply straps and would hide the signal routing. Needs the
klayout Python module.
"""

import os
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    gds, png = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 1600
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lyp = os.path.join(platform, "KLayout", "asap7.lyp")
    if not os.path.isfile(gds):
        print(f"FAIL no layout {gds}")
        return 1
    if not os.path.isfile(lyp):
        print(f"FAIL no layer properties {lyp}")
        return 1

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(gds, True)
    view.load_layer_props(lyp)
    view.max_hier()

    # Show the signal layers M2 to M7 only (GDS layers 20 to 70, drawing)
    # M8 and M9 carry only supply straps, and M1 and below are the cells'.
    signal_layers = (20, 30, 40, 50, 60, 70)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current()
        visible = props.source_layer in signal_layers and props.source_datatype == 0
        props.visible = visible
        shown += visible
        view.set_layer_properties(iterator, props)
        iterator.next()
    if shown == 0:
        print("FAIL no layer left visible")
        return 1

    view.zoom_fit()
    layout = view.cellview(index).layout()
    box = view.cellview(index).cell.dbbox()
    height = max(1, int(width * box.height() / max(box.width(), 1e-9)))
    view.save_image(png, width, height)
    if not os.path.isfile(png) or os.path.getsize(png) == 0:
        print(f"FAIL no picture written to {png}")
        return 1
    print(f"wrote {png}: {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um, "
          f"{layout.layers()} layers in the layout")
    return 0


if __name__ == "__main__":
    sys.exit(main())
