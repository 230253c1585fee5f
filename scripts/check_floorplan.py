#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ============================================================================
"""Usage: check_floorplan.py LEVEL DEF CONFIG [LEF ...]

LEVEL is hrs_slice or hrs_top. CONFIG is the level's flow config.mk. Exit 0
when every target holds, 1 when one fails, 2 when the inputs can't be read.
"""

import glob
import os
import re
import sys

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SLICE_ASPECT = (1.5, 1.7)
SLICE_UTILIZATION_PCT = (50.0, 62.0)
SLICE_TOP_LAYER = "M6"
SLICE_PIN_LAYER = "M5"
SLICE_MACROS = {
    "fakeram7_64x256": 4,
    "fakeram_256x64": 1,
    "fakeregfile_128x64": 2,
}
SLICE_PIN_ORDER = [
    "mac_rx_", "mac_tx_", "mac_", "ctl_", "sts_", "scan_", "clk",
    "alloc_", "xbar_rx_", "xbar_tx_",
]
SCAN_CHAINS = 64
MAX_CHAIN_FLOPS = 800

TOP_EDGE_UM = 5.0
TOP_CHANNEL_UM = 10.0
TOP_SPINE_HEIGHT_UM = 140.0
TOP_TOP_LAYER = "M7"
TOP_MAX_CHANNEL_UM = 12.0

# Column and row of each slice, with its orientation. Positions follow from
# the slice outline, the channels and the spine.
TOP_SLICES = {
    "u_slice_0": (0, "north", "N"),
    "u_slice_1": (0, "south", "FS"),
    "u_slice_2": (1, "north", "N"),
    "u_slice_3": (1, "south", "FS"),
    "u_slice_4": (2, "north", "FN"),
    "u_slice_5": (2, "south", "S"),
    "u_slice_6": (3, "north", "FN"),
    "u_slice_7": (3, "south", "S"),
}
POSITION_TOLERANCE_UM = 0.5


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    layout = {
        "die": [int(value) / scale for value in die.groups()],
        "components": {},
        "pins": {},
        "halos": set(),
        "blockages": [],
    }

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    for entry in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        layout["components"][name] = {
            "master": head.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        }
        if re.search(r"\+\s+HALO", entry):
            layout["halos"].add(name)

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no PINS section")
    for entry in section.group(1).split(";\n"):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        special = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        layout["pins"][head.group(1).replace("\\", "")] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "supply": bool(special),
        }

    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for box in re.finditer(r"PLACEMENT.*?RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section.group(1), re.S):
            layout["blockages"].append([int(value) / scale for value in box.groups()])
    return layout


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"{path}: {error}")
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(2))
            kind = re.search(r"CLASS\s+(\w+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_config(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    for line in lines:
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
class Verdict:
    def __init__(self):
        self.failed = 0

    def item(self, name, good, detail):
        print(f"{'PASS' if good else 'FAIL'}  {name:28s} {detail}")
        if not good:
            self.failed += 1


def check_slice(layout, sizes, settings, verdict):
    left, bottom, right, top = layout["die"]
    width = right - left
    height = top - bottom
    verdict.item("outline/aspect", SLICE_ASPECT[0] <= width / height <= SLICE_ASPECT[1],
                 f"{width:.1f} x {height:.1f} um, ratio {width / height:.2f}")

    cell_area = 0.0
    missing = set()
    for component in layout["components"].values():
        size = sizes.get(component["master"])
        if size is None:
            missing.add(component["master"])
            continue
        if size[2] == "CORE" and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            cell_area += size[0] * size[1]
        elif size[2] == "BLOCK":
            cell_area += size[0] * size[1]
    if missing:
        raise Unreadable(f"no LEF size for {sorted(missing)[:5]}")
    utilization = 100.0 * cell_area / (width * height)
    verdict.item("utilization", SLICE_UTILIZATION_PCT[0] <= utilization <= SLICE_UTILIZATION_PCT[1],
                 f"{utilization:.1f}% of the outline (cells and macros)")

    unplaced = [name for name, component in layout["components"].items() if component["status"] == "UNPLACED"]
    verdict.item("placement/placed", not unplaced, f"{len(unplaced)} unplaced")

    macros = {name: component for name, component in layout["components"].items() if component["master"] in SLICE_MACROS}
    for master, count in SLICE_MACROS.items():
        found = [name for name, component in macros.items() if component["master"] == master]
        verdict.item(f"macros/{master}", len(found) == count, f"{len(found)} placed, {count} planned")
    verdict.item("macros/fixed", all(component["status"] == "FIXED" for component in macros.values()), "every macro FIXED")

    banks = {re.search(r"u_bank_(\d)", name).group(1): component for name, component in macros.items() if re.search(r"u_bank_\d", name)}
    third = width / 3.0
    mac_end = all(banks.get(index, {}).get("x", width) < third for index in "01")
    crossbar_end = all(banks.get(index, {}).get("x", 0.0) > width - third - sizes["fakeram7_64x256"][0] for index in "23")
    verdict.item("macros/banks", mac_end and crossbar_end, "banks 0-1 at the MAC end, 2-3 at the crossbar end")
    route = [component for name, component in macros.items() if component["master"] == "fakeram_256x64"]
    verdict.item("macros/route", bool(route) and route[0]["x"] < width / 2.0, "routing table in the MAC half")
    descriptors = sorted((component for component in macros.values() if component["master"] == "fakeregfile_128x64"), key=lambda item: item["x"])
    facing = len(descriptors) == 2 and descriptors[0]["orient"] != descriptors[1]["orient"] and third <= descriptors[0]["x"] <= 2 * third
    verdict.item("macros/descriptors", facing, "descriptor memories mirrored about each other in the middle third")

    kept_out = [name for name in macros if name in layout["halos"] or any(
        box[0] <= macros[name]["x"] + 1.0 and box[2] >= macros[name]["x"] - 1.0 for box in layout["blockages"])]
    verdict.item("keepouts/macros", len(kept_out) == len(macros), f"{len(kept_out)} of {len(macros)} macros with a halo or blockage")

    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    south = [name for name, pin in signal_pins.items() if pin["y"] is not None and abs(pin["y"] - bottom) < 1.0]
    verdict.item("pins/south_edge", len(south) == len(signal_pins), f"{len(south)} of {len(signal_pins)} signal pins on the spine edge")
    layers = {pin["layer"] for pin in signal_pins.values()}
    verdict.item("pins/layer", layers == {SLICE_PIN_LAYER}, f"pin layers {sorted(filter(None, layers))}")

    def group(name):
        for index, prefix in enumerate(SLICE_PIN_ORDER):
            if name == prefix or (prefix.endswith("_") and name.startswith(prefix)) or (prefix == "scan_" and name in ("test_mode", "scan_en")):
                return index
        if name == "rst_n":
            return SLICE_PIN_ORDER.index("ctl_")
        return None

    ranges = {}
    for name, pin in signal_pins.items():
        index = group(name)
        if index is None or pin["x"] is None:
            continue
        low, high = ranges.get(index, (pin["x"], pin["x"]))
        ranges[index] = (min(low, pin["x"]), max(high, pin["x"]))
    ordered = [ranges[index] for index in sorted(ranges)]
    in_order = all(first[1] <= second[0] + 0.001 for first, second in zip(ordered, ordered[1:]))
    verdict.item("pins/order", in_order and len(ranges) == len(SLICE_PIN_ORDER), f"{len(ranges)} groups in the planned order from the MAC end")
    clock = signal_pins.get("clk")
    centered = clock is not None and abs(clock["x"] - (left + width / 2.0)) <= 10.0
    verdict.item("pins/clock_center", centered, f"clk at x = {clock['x'] if clock else None}")

    scan_in = [name for name in signal_pins if re.fullmatch(r"scan_in\[\d+\]", name)]
    scan_out = [name for name in signal_pins if re.fullmatch(r"scan_out\[\d+\]", name)]
    verdict.item("scan/ports", len(scan_in) == SCAN_CHAINS and len(scan_out) == SCAN_CHAINS, f"{len(scan_in)} in, {len(scan_out)} out")
    flops = sum(1 for component in layout["components"].values() if re.match(r"(SDF|DFF)", component["master"]))
    per_chain = flops / SCAN_CHAINS
    verdict.item("scan/chain_share", per_chain * 8 <= MAX_CHAIN_FLOPS, f"{flops} flops, {per_chain:.0f} a chain in one slice, {per_chain * 8:.0f} over eight")

    verdict.item("flow/top_layer", settings.get("MAX_ROUTING_LAYER") == SLICE_TOP_LAYER, f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")


def check_top(layout, sizes, settings, verdict):
    left, bottom, right, top = layout["die"]
    width, height = sizes["hrs_slice"][0], sizes["hrs_slice"][1]
    die = (4 * width + 3 * TOP_CHANNEL_UM + 2 * TOP_EDGE_UM, 2 * height + TOP_SPINE_HEIGHT_UM + 2 * TOP_EDGE_UM)
    spine = (TOP_EDGE_UM + height, TOP_EDGE_UM + height + TOP_SPINE_HEIGHT_UM)
    verdict.item("outline/die", abs(right - left - die[0]) < 0.5 and abs(top - bottom - die[1]) < 0.5,
                 f"{right - left:.1f} x {top - bottom:.1f} um, planned {die[0]:.1f} x {die[1]:.1f}")

    slices = {name: component for name, component in layout["components"].items() if component["master"] == "hrs_slice"}
    verdict.item("slices/count", len(slices) == len(TOP_SLICES), f"{len(slices)} placed")
    for name, (column, row, orient) in TOP_SLICES.items():
        x = TOP_EDGE_UM + column * (width + TOP_CHANNEL_UM)
        y = spine[1] if row == "north" else TOP_EDGE_UM
        component = slices.get(name)
        good = component is not None and abs(component["x"] - x) <= POSITION_TOLERANCE_UM and abs(component["y"] - y) <= POSITION_TOLERANCE_UM and component["orient"] == orient
        verdict.item(f"slices/{name}", good, f"at {component and (component['x'], component['y'], component['orient'])}, plan {(round(x, 2), round(y, 2), orient)}")

    if slices:
        columns = sorted({component["x"] for component in slices.values()})
        gaps = [second - first - width for first, second in zip(columns, columns[1:])]
        verdict.item("channels/width", all(0 <= gap <= TOP_MAX_CHANNEL_UM for gap in gaps), f"column channels {[round(gap, 1) for gap in gaps]} um")
        rows = sorted({component["y"] for component in slices.values()})
        found = (rows[0] + height, rows[-1]) if len(rows) == 2 else None
        verdict.item("spine/height", found is not None and abs(found[0] - spine[0]) < 0.5 and abs(found[1] - spine[1]) < 0.5,
                     f"spine {found}, planned {spine}")

    signal_pins = {name: pin for name, pin in layout["pins"].items() if not pin["supply"]}
    clock = signal_pins.get("clk")
    verdict.item("pins/clock", clock is not None and abs(clock["y"] - top) < 1.0 and abs(clock["x"] - (left + right) / 2.0) <= 2.0,
                 f"clk at {clock and (clock['x'], clock['y'])}")

    def port_of(name):
        match = re.match(r"mac_\w+\[(\d+)\]$", name)
        if not match:
            return None
        width = 256 if "_data[" in name else 16 if "_sideband[" in name else 1
        return int(match.group(1)) // width

    misplaced = []
    for name, pin in signal_pins.items():
        if name.startswith("mac_"):
            port = port_of(name)
            edge = left if port is not None and port < 4 else right
            inside = spine[0] <= pin["y"] <= spine[1]
            if port is None or abs(pin["x"] - edge) > 1.0 or not inside:
                misplaced.append(name)
        elif name.startswith(("apb_", "scan_", "test_mode")):
            if abs(pin["x"] - left) > 1.0:
                misplaced.append(name)
    verdict.item("pins/sides", not misplaced, f"{len(misplaced)} MAC, APB or scan pins off their planned edge {misplaced[:3]}")

    verdict.item("flow/top_layer", settings.get("MAX_ROUTING_LAYER") == TOP_TOP_LAYER, f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")


def main(argv):
    if len(argv) < 4 or argv[1] not in ("hrs_slice", "hrs_top"):
        print(__doc__)
        return 2
    level, def_path, config_path = argv[1:4]
    platform = os.path.expandvars("$FLOW_HOME/platforms/asap7/lef")
    lefs = sorted(glob.glob(f"{platform}/*.lef")) + argv[4:]
    try:
        layout = read_def(def_path)
        sizes = read_sizes(lefs)
        settings = read_config(config_path)
        verdict = Verdict()
        (check_slice if level == "hrs_slice" else check_top)(layout, sizes, settings, verdict)
    except (Unreadable, KeyError, TypeError) as error:
        print(f"ERROR  cannot judge: {error!r}")
        return 2
    print(f"{'FLOORPLAN PASS' if not verdict.failed else 'FLOORPLAN FAIL'} ({verdict.failed} failed)")
    return 1 if verdict.failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
