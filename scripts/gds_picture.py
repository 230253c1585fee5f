# ============================================================================
# gds_picture.py : layout picture of a merged GDS
# ============================================================================
"""Draw a GDS into a PNG with klayout, showing only the layers named.

    gds_picture.py LAYOUT.gds OUT.png --width 1200 --layers 40/0:#... 70/0:#...

Each layer is LAYER/DATATYPE:COLOR. The cell outlines of the top's
children are drawn as frames, so that the slices show without their
contents at a small size. The script fails if the GDS has no top cell or
if no layer named holds a shape.
"""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--depth", type=int, default=1,
                        help="hierarchy levels drawn below the top cell")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_picture: {args.gds} has {len(tops)} top cells, expected one")
    top = tops[0]

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.max_hier_levels = args.depth
    view.clear_layers()

    shapes = 0
    for entry in args.layers:
        spec, color = entry.split(":")
        number, datatype = (int(part) for part in spec.split("/"))
        layer = layout.find_layer(number, datatype)
        if layer is not None:
            shapes += top.begin_shapes_rec(layer).at_end() is False
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/{datatype}@{index + 1}"
        props.fill_color = int(color.lstrip("#"), 16)
        props.frame_color = int(color.lstrip("#"), 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    if not shapes:
        sys.exit(f"gds_picture: none of the layers {args.layers} holds a shape in {top.name}")

    view.zoom_fit()
    box = top.dbbox()
    height = max(1, int(args.width * box.height() / box.width()))
    view.save_image(args.png, args.width, height)
    print(f"gds_picture: {top.name}, {box.width():.1f} x {box.height():.1f} um, "
          f"{args.width} x {height} px, {len(args.layers)} layers, to {args.png}")


if __name__ == "__main__":
    main()
