#!/usr/bin/env python3
# ============================================================================
# drc_coverage.py : share of a die that sampled DRC runs checked
# ============================================================================
#   drc_coverage.py --windows N [--earlier CSV] [--write CSV] OUT_DIR [OUT_DIR ...]
#
# Each OUT_DIR is the --out folder of one sign-off run that ran drc. The
# windows that a run checked are read from its drc/window*.gds clips and
# placed on the die's grid of 10 um windows. --earlier adds the windows of
# runs whose folders are gone, as a list that --write made; --write lists
# every window counted (left, bottom, right, top in um, and the first run
# that checked it), so that later seeds can be counted against it. Exit 1
# when a run's drc did not pass or shows a marker, 2 when a folder or a
# list can't be read.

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


def read_list(path):
    """Windows from an earlier --write: {extent: run}."""
    windows = {}
    try:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                line = line.strip()
                if not line or line.startswith("#") or line.startswith("left,"):
                    continue
                fields = line.split(",")
                if len(fields) != 5:
                    raise Unreadable(f"{path}:{number}: expected 5 fields, read {len(fields)}")
                try:
                    extent = tuple(round(float(value), 1) for value in fields[:4])
                except ValueError:
                    raise Unreadable(f"{path}:{number}: not a number in {line!r}")
                if extent in windows:
                    raise Unreadable(f"{path}:{number}: window {extent} listed twice")
                windows[extent] = fields[4]
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    if not windows:
        raise Unreadable(f"{path}: no window listed")
    return windows


def main():
    parser = argparse.ArgumentParser(description="share of a die that sampled DRC runs checked")
    parser.add_argument("folders", nargs="+")
    parser.add_argument("--windows", type=int, required=True, help="windows of the die, as the runs' notes give")
    parser.add_argument("--earlier", help="windows of earlier runs, as --write lists them")
    parser.add_argument("--write", help="list every window counted here")
    options = parser.parse_args()

    checked = set()
    first = {}
    failed = []
    try:
        if options.earlier:
            first = read_list(options.earlier)
            checked = set(first)
            print(f"{options.earlier}: {len(checked)} windows of earlier runs")
        for folder in options.folders:
            status, markers, clips = run_windows(folder)
            cells = [window_cell(clip) for clip in clips]
            if len(set(cells)) != len(cells):
                raise Unreadable(f"{folder}: two clips have the same extent")
            new = set(cells) - checked
            checked |= set(cells)
            for cell in new:
                first[cell] = os.path.basename(os.path.normpath(folder))
            print(f"{folder}: drc {status}, {markers} markers, {len(cells)} windows, {len(new)} not checked before")
            if status != "pass" or markers:
                failed.append(folder)
    except (OSError, Unreadable) as error:
        print(f"DRC COVERAGE ERROR: {error}", file=sys.stderr)
        return 2

    if len(checked) > options.windows:
        print(f"DRC COVERAGE ERROR: {len(checked)} windows counted on a die of {options.windows}", file=sys.stderr)
        return 2
    if options.write:
        with open(options.write, "w") as text:
            text.write("# written by scripts/drc_coverage.py --write: windows checked by sampled DRC runs\n")
            text.write("left,bottom,right,top,run\n")
            for cell in sorted(checked):
                text.write(",".join(f"{value:.1f}" for value in cell) + f",{first[cell]}\n")
    share = 100.0 * len(checked) / options.windows
    print(f"checked {len(checked)} of {options.windows} windows ({share:.1f}% of the die) in {len(options.folders)} runs")
    if failed:
        print(f"FAIL  drc in {', '.join(failed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
