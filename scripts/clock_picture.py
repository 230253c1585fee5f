# ============================================================================
# clock_picture.py : PNG of the top's clock wiring from its DEF
# ============================================================================
"""Draw the routed wires of the clock nets on M6 and M7 over the slice outlines.

    clock_picture.py TOP.def OUT.png --width 1200

Clock nets are those with USE CLOCK whose wiring reaches M6 or M7 (the H-tree
and the upper levels of the top's branch). Slice outlines come from the
components of the DEF and the slice's size in the DEF's own units. The
script fails if it finds no such net or no slice.
"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COLORS = {"M6": 0x1F4FD1, "M7": 0xD12F1F}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_def(path, slice_size):
    units = None
    die = None
    slices = []
    wires = {"M6": [], "M7": []}
    section = None
    net = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", text)]
                die = values[:4]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS"):
                section = "nets"
            elif text.startswith("END "):
                section = None
            elif section == "components" and text.startswith("- ") and " hrs_slice " in text:
                found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                slices.append((float(found.group(1)), float(found.group(2)), found.group(3)))
            elif section == "nets":
                net.append(text)
                if text.endswith(";"):
                    note_net(" ".join(net), wires)
                    net = []
    if units is None or die is None or not slices:
        sys.exit(f"clock_picture: {path} has no units, die or slice")
    return units, die, slices, wires


def note_net(text, wires):
    if "+ USE CLOCK" not in text:
        return
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        fields = segment.split()
        if not fields or fields[0] not in wires:
            continue
        points = []
        for x_text, y_text in POINT.findall(segment):
            x = points[-1][0] if x_text == "*" else float(x_text)
            y = points[-1][1] if y_text == "*" else float(y_text)
            points.append((x, y))
        if len(points) == 2:
            wires[fields[0]].append(points)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--slice-size", nargs=2, type=float, required=True,
                        help="slice width and height in um")
    parser.add_argument("--line-um", type=float, default=1.5,
                        help="drawn width of a wire, for visibility")
    args = parser.parse_args()

    units, die, slices, wires = read_def(args.def_file, args.slice_size)
    count = sum(len(segments) for segments in wires.values())
    if not count:
        sys.exit(f"clock_picture: no clock wiring on M6 or M7 in {args.def_file}")

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("clock")
    outline = layout.layer(1, 0)
    width = int(args.slice_size[0] * units)
    height = int(args.slice_size[1] * units)
    for x, y, orient in slices:
        top.shapes(outline).insert(db.Box(int(x), int(y), int(x) + width, int(y) + height))
    top.shapes(outline).insert(db.Box(*[int(value) for value in die]))
    layers = {}
    for name, number in (("M6", 60), ("M7", 70)):
        layers[name] = layout.layer(number, 0)
        for (x1, y1), (x2, y2) in wires[name]:
            path = db.Path([db.Point(int(x1), int(y1)), db.Point(int(x2), int(y2))], int(args.line_um * units))
            top.shapes(layers[name]).insert(path)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for number, color, dither in ((1, 0x808080, 1), (60, COLORS["M6"], 0), (70, COLORS["M7"], 0)):
        props = lay.LayerPropertiesNode()
        props.source = f"{number}/0@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = 1
    view.zoom_fit()
    die_w = (die[2] - die[0]) / units
    die_h = (die[3] - die[1]) / units
    height_px = max(1, int(args.width * die_h / die_w))
    view.save_image(args.png, args.width, height_px)
    print(f"clock_picture: {len(wires['M6'])} M6 and {len(wires['M7'])} M7 clock segments, "
          f"{len(slices)} slices, {args.width} x {height_px} px, to {args.png}")


if __name__ == "__main__":
    main()
