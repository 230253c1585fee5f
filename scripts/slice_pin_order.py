#!/usr/bin/env python3
# ============================================================================
# slice_pin_order.py : pin order along the slice's spine edge
# ============================================================================
#   slice_pin_order.py SLICE.lef > slice_pin_order.csv
#
# Exit 0 when every signal pin lies on the spine edge, 1 when one does not,
# and 2 when the LEF can't be read.

import argparse
import re
import sys

MACRO = "hrs_slice"
SUPPLIES = {"POWER", "GROUND"}


class Unreadable(Exception):
    pass


def read_pins(path):
    """Returns the macro's width and its signal pins as
    (name, direction, layer, x_min, y_min, x_max, y_max)."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    macro = re.search(rf"^MACRO {MACRO}\n(.*?)^END {MACRO}", text, re.M | re.S)
    if not macro:
        raise Unreadable(f"{path}: no MACRO {MACRO}")
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", macro.group(1), re.M)
    if not size:
        raise Unreadable(f"{path}: no SIZE")

    pins = []
    for found in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        name, body = found.groups()
        use = re.search(r"USE (\w+)", body)
        if use and use.group(1) in SUPPLIES:
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if not direction or len(shapes) != 1:
            raise Unreadable(f"{path}: pin {name} has {len(shapes)} shapes, expected one")
        layer, *box = shapes[0]
        pins.append((name, direction.group(1).lower(), layer, *map(float, box)))
    if not pins:
        raise Unreadable(f"{path}: no signal pins")
    return float(size.group(1)), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    arguments = parser.parse_args()

    try:
        width, pins = read_pins(arguments.lef)
    except Unreadable as error:
        print(f"PIN ORDER ERROR: {error}", file=sys.stderr)
        return 2

    # The spine edge is the south edge (y = 0) in the slice's own frame.
    off_edge = [pin[0] for pin in pins if pin[4] != 0.0]
    if off_edge:
        print(f"PIN ORDER FAIL: {len(off_edge)} signal pins not on the spine edge: "
              f"{', '.join(off_edge[:5])}", file=sys.stderr)
        return 1

    print(f"# {MACRO} spine edge, {len(pins)} pins, offsets in um from the MAC end (x = 0) "
          f"of a {width:g} um edge")
    print("position,pin,direction,layer,offset_um")
    for position, (name, direction, layer, x_min, _, x_max, _) in \
            enumerate(sorted(pins, key=lambda pin: (pin[3] + pin[5]) / 2), start=1):
        print(f"{position},{name},{direction},{layer},{(x_min + x_max) / 2:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
