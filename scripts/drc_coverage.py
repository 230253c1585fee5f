#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py : share of a die that sampled DRC runs checked
# ============================================================================
#   drc_coverage.py --windows N OUT_DIR [OUT_DIR ...]
#
# Each OUT_DIR is the --out folder of one sign-off run that ran drc. The
# windows that a run checked are read from its drc/window*.gds clips and
# placed on the die's grid of 10 um windows. Exit 1 when a run's drc did
# not pass or shows a marker, 2 when a folder can't be read.

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db


class Unreadable(Exception):
    pass


def window_cell(path):
    """A window clip's identity: its tightest layer box, to 0.1 um."""
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = []
    for layer in layout.layer_indexes():
        box = top.dbbox_per_layer(layer)
        if box.empty() or box.width() < 5 or box.height() < 5:
            continue
        boxes.append((box.width() * box.height(), box))
    if not boxes:
        raise Unreadable(f"{path}: no layer spans a window")
    box = min(boxes, key=lambda item: item[0])[1]
    return tuple(round(value, 1) for value in (box.left, box.bottom, box.right, box.top))


def run_windows(folder):
    report_path = os.path.join(folder, "report.json")
    try:
        with open(report_path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        raise Unreadable(f"{report_path}: {error}")
    check = report.get("checks", {}).get("drc")
    if check is None:
        raise Unreadable(f"{report_path}: no drc check")
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda name: int(re.search(r"window(\d+)", name).group(1)))
    if not clips:
        raise Unreadable(f"{folder}/drc: no window clips")
    figures = check.get("figures", {})
    markers = figures.get("drc_violations", {}).get("value")
    if markers is None:
        raise Unreadable(f"{report_path}: no drc_violations figure")
    return check["status"], int(markers), clips


def main():
    parser = argparse.ArgumentParser(description="share of a die that sampled DRC runs checked")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the runs' notes give")
    options = parser.parse_args()

    checked = set()
    failed = []
    try:
        for folder in options.folders:
            status, markers, clips = run_windows(folder)
            cells = [window_cell(clip) for clip in clips]
            if len(set(cells)) != len(cells):
                raise Unreadable(f"{folder}: two clips have the same extent")
            new = set(cells) - checked
            checked |= set(cells)
            print(f"{folder}: drc {status}, {markers} markers, {len(cells)} windows, {len(new)} not checked before")
            if status != "pass" or markers:
                failed.append(folder)
    except (OSError, Unreadable) as error:
        print(f"DRC COVERAGE ERROR: {error}", file=sys.stderr)
        return 2

    share = 100.0 * len(checked) / options.windows
    print(f"checked {len(checked)} of {options.windows} windows ({share:.1f}% of the die) in {len(options.folders)} runs")
    if failed:
        print(f"FAIL  drc in {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
