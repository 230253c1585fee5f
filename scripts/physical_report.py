#!/usr/bin/env python3
# ============================================================================
# physical_report.py : physical targets of one level against limits
# ============================================================================

import argparse
import collections
import glob
import hashlib
import json
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------
HOLD_SHARE_PCT       = 10.0   # of standard-cell area, exclusive
SLVT_SHARE_PCT       = 35.0   # of standard cells
UTILIZATION_PCT      = 54.0   # slice, at the floorplan
UTILIZATION_BAND_PCT = 1.0
CHANNEL_UM           = 12.0
CHAIN_FLOPS          = 800
IR_TOTAL_PCT         = 2.0    # per rail, slice and top together

SLICE_MASTER = "hrs_slice"
SLICE_COUNT  = 8
RAILS        = ("VDD", "VSS")
HOLD_NAME    = re.compile(r"hold\d+")
SLVT_SUFFIX  = "_SL"

CHECKS = {
    "hrs_slice": ("hold", "slvt", "utilization", "chains", "ir"),
    "hrs_top":   ("hold", "slvt", "channels", "chains", "ir"),
}


class Unreadable(Exception):
    pass


# Figures at exactly their limit pass, whatever the last bit of the float.
def within(figure, limit):
    return figure <= limit + 1e-9


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Only the class and size of each macro and the size of each site are read.
class Library:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        for path in paths:
            self.read(path)

    def read(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        kind = None
        name = None
        entry = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if entry is None:
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    kind, name = words
                    entry = {"class": None, "size": None, "pins": False}
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == name:
                self.store(path, kind, name, entry)
                entry = None
            elif words[0] == "PIN":
                entry["pins"] = True
            elif words[0] == "CLASS" and entry["class"] is None and not entry["pins"]:
                entry["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and entry["size"] is None:
                match = re.fullmatch(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line.strip())
                if not match:
                    raise Unreadable(f"{path}:{number}: cannot read the size of {name}")
                entry["size"] = (float(match.group(1)), float(match.group(2)))
        if entry is not None:
            raise Unreadable(f"{path}: {kind} {name} has no END")

    def store(self, path, kind, name, entry):
        table = self.macros if kind == "MACRO" else self.sites
        known = table.get(name)
        if known is not None and (known["class"], known["size"]) != (entry["class"], entry["size"]):
            raise Unreadable(f"{path}: {kind} {name} differs from an earlier LEF")
        table[name] = entry

    def macro(self, master):
        entry = self.macros.get(master)
        if entry is None or entry["size"] is None or entry["class"] is None:
            raise Unreadable(f"no LEF gives the class and size of {master}")
        return entry

    # Fill, decap, taps and antenna diodes carry no logic.
    def kind(self, master):
        kind = self.macro(master)["class"]
        if kind == "BLOCK" or kind.startswith("BLOCK "):
            return "macro"
        if kind in ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL") or kind.startswith("ENDCAP"):
            return "physical"
        if kind == "CORE" or kind.startswith("CORE "):
            return "logic"
        raise Unreadable(f"{master} has LEF class {kind}, which no level here places")

    def area(self, master):
        width, height = self.macro(master)["size"]
        return width * height


def platform_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set, so the kit's LEFs cannot be found")
    paths = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not paths:
        raise Unreadable(f"no LEF under {flow_home}/platforms/asap7/lef")
    return paths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
COMPONENT_KEYS = {"SOURCE", "PLACED", "FIXED", "COVER", "UNPLACED", "HALO", "ROUTEHALO",
                  "WEIGHT", "REGION", "EEQMASTER", "GENERATE", "MASKSHIFT", "PROPERTY"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "VIAS", "STYLES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                    "GROUPS"}


class Layout:
    def __init__(self, path, library):
        self.path = path
        self.scale = None
        self.die = None
        self.core = None
        self.components = []
        self.read(path, library)
        self.by_name = {component["name"]: component for component in self.components}

    def read(self, path, library):
        digest = hashlib.sha256()
        statement = ""
        declared = None
        section = None
        try:
            handle = open(path, "rb")
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        with handle:
            for number, raw in enumerate(handle, 1):
                digest.update(raw)
                line = raw.decode("utf-8", "replace").strip()
                words = line.split()
                if section == "COMPONENTS":
                    if not words:
                        continue
                    if words[:2] == ["END", "COMPONENTS"]:
                        if statement:
                            raise Unreadable(f"{path}:{number}: component without its closing ';'")
                        section = None
                        continue
                    if not statement and words[0] != "-":
                        raise Unreadable(f"{path}:{number}: cannot read this COMPONENTS line: {line[:80]}")
                    statement += " " + line
                    if line.endswith(";"):
                        self.components.append(self.component(statement, f"{path}:{number}"))
                        statement = ""
                    continue
                if section is not None:
                    if words[:2] == ["END", section]:
                        section = None
                    continue
                if not words or words[0].startswith("#"):
                    continue
                if words[0] in SKIPPED_SECTIONS:
                    section = words[0]
                elif words[0] == "UNITS":
                    match = re.fullmatch(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                    if not match:
                        raise Unreadable(f"{path}:{number}: cannot read UNITS")
                    self.scale = float(match.group(1))
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) < 2 or not line.endswith(";"):
                        raise Unreadable(f"{path}:{number}: cannot read DIEAREA")
                    self.die = bounding_box(points)
                elif words[0] == "ROW":
                    self.row(line, library, f"{path}:{number}")
                elif words[0] == "COMPONENTS":
                    match = re.fullmatch(r"COMPONENTS\s+(\d+)\s*;", line)
                    if not match:
                        raise Unreadable(f"{path}:{number}: cannot read the COMPONENTS count")
                    if self.scale is None:
                        raise Unreadable(f"{path}:{number}: COMPONENTS before UNITS")
                    declared = int(match.group(1))
                    section = "COMPONENTS"
        self.sha256 = digest.hexdigest()

        if section is not None:
            raise Unreadable(f"{path}: the file ends inside {section}")
        if self.scale is None or self.die is None:
            raise Unreadable(f"{path}: no UNITS or DIEAREA")
        if declared is None:
            raise Unreadable(f"{path}: no COMPONENTS section")
        if declared != len(self.components):
            raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(self.components)} read")
        self.die = [value / self.scale for value in self.die]
        if self.core is not None:
            self.core = [value / self.scale for value in self.core]

    def row(self, line, library, where):
        match = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", line)
        if not match:
            raise Unreadable(f"{where}: cannot read this ROW: {line[:80]}")
        site = library.sites.get(match.group(1))
        if site is None or site["size"] is None:
            raise Unreadable(f"{where}: no LEF gives the size of site {match.group(1)}")
        x, y = int(match.group(2)), int(match.group(3))
        across, up = int(match.group(5)), int(match.group(6))
        step_x, step_y = int(match.group(7) or 0), int(match.group(8) or 0)
        width, height = (round(value * self.scale) for value in site["size"])
        if match.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = [x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height]
        self.core = box if self.core is None else bounding_box([self.core[:2], self.core[2:], box[:2], box[2:]])

    def component(self, statement, where):
        words = statement.split()
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            raise Unreadable(f"{where}: cannot read this component: {statement.strip()[:80]}")
        entry = {"name": words[1], "master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        rest = words[3:-1]
        index = 0
        while index < len(rest):
            if rest[index] != "+" or index + 1 == len(rest) or rest[index + 1] not in COMPONENT_KEYS:
                raise Unreadable(f"{where}: cannot read '{' '.join(rest[index:index + 2])}' in component {words[1]}")
            key = rest[index + 1]
            index += 2
            if key in ("PLACED", "FIXED", "COVER"):
                place = rest[index:index + 5]
                if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS \
                        or not all(re.fullmatch(r"-?\d+", value) for value in place[1:3]):
                    raise Unreadable(f"{where}: cannot read the placement of {words[1]}")
                entry.update(status=key, x=int(place[1]) / self.scale, y=int(place[2]) / self.scale, orient=place[4])
                index += 5
            while index < len(rest) and rest[index] != "+":
                index += 1
        return entry


def shown(path):
    return os.path.relpath(path, ROOT)


def bounding_box(points):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return [min(xs), min(ys), max(xs), max(ys)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
class Report:
    def __init__(self, title):
        self.title = title
        self.rows = []
        self.details = []

    def judge(self, check, figure, limit, good, detail):
        self.rows.append((check, figure, limit, "PASS" if good else "FAIL", detail))

    def note(self, check, figure, detail):
        self.rows.append((check, figure, "", "INFO", detail))

    def failed(self):
        return [row[0] for row in self.rows if row[3] == "FAIL"]

    def print(self):
        if not self.rows:
            print(self.title)
            return
        header = ("Check", "Figure", "Limit", "Result", "Detail")
        widths = [max(len(str(row[column])) for row in self.rows + [header]) for column in range(4)]
        print(self.title)
        print()
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)) + "  " + header[4])
        print("  ".join("-" * width for width in widths) + "  " + "-" * 6)
        for row in self.rows:
            print("  ".join(str(text).ljust(width) for text, width in zip(row, widths)) + "  " + row[4])
        for line in self.details:
            print(line)
        print()


# ----------------------------------------------------------------------------
# Hold buffers and threshold voltage
# ----------------------------------------------------------------------------
# Hold repair names every cell it adds hold<N>, and no other step uses that
# name, so the name alone finds them.
def cell_census(layout, library):
    census = {"area": 0.0, "cells": 0, "hold_area": 0.0, "hold_cells": collections.Counter(),
              "slvt_cells": 0, "slvt_area": 0.0}
    for component in layout.components:
        master = component["master"]
        if library.kind(master) != "logic":
            continue
        area = library.area(master)
        census["area"] += area
        census["cells"] += 1
        if HOLD_NAME.fullmatch(component["name"]):
            census["hold_area"] += area
            census["hold_cells"][master] += 1
        if master.endswith(SLVT_SUFFIX):
            census["slvt_cells"] += 1
            census["slvt_area"] += area
    if census["cells"] == 0:
        raise Unreadable(f"{layout.path}: no standard cells")
    return census


def scaled(census, copies):
    return {key: (collections.Counter({name: count * copies for name, count in value.items()})
                  if isinstance(value, collections.Counter) else value * copies)
            for key, value in census.items()}


def added(first, second):
    return {key: first[key] + second[key] for key in first}


def hold_row(report, check, census, judged):
    share = 100.0 * census["hold_area"] / census["area"]
    masters = ", ".join(f"{name} {count}" for name, count in census["hold_cells"].most_common(3))
    detail = (f"{sum(census['hold_cells'].values())} cells named hold<N>, {census['hold_area']:.1f} of "
              f"{census['area']:.1f} um2 of standard cells" + (f" ({masters})" if masters else ""))
    if judged:
        report.judge(check, f"{share:.2f} %", f"under {HOLD_SHARE_PCT:g} %", share < HOLD_SHARE_PCT, detail)
    else:
        report.note(check, f"{share:.2f} %", detail)


def slvt_row(report, check, census, judged):
    share = 100.0 * census["slvt_cells"] / census["cells"]
    detail = (f"{census['slvt_cells']} of {census['cells']} standard cells end in {SLVT_SUFFIX} "
              f"({100.0 * census['slvt_area'] / census['area']:.1f} % of their area); fill, decap and taps not counted")
    if judged:
        report.judge(check, f"{share:.2f} %", f"at most {SLVT_SHARE_PCT:g} %", within(share, SLVT_SHARE_PCT), detail)
    else:
        report.note(check, f"{share:.2f} %", detail)


# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Standard cells and macros over the core (the rows' outline). Fill, decap
# and taps are left out, as they were when the core was sized. The planned
# 54% counts the synthesized cells. Scan flops replace the registers later
# in the floorplan stage, so the floorplan's own figure is only reported.
def utilization(masters, core, library):
    left, bottom, right, top = core
    cells = sum(library.area(master) for master in masters if library.kind(master) == "logic")
    macros = sum(library.area(master) for master in masters if library.kind(master) == "macro")
    detail = f"{cells:.1f} um2 of cells and {macros:.1f} um2 of macros in {right - left:.3f} x {top - bottom:.3f} um"
    return 100.0 * (cells + macros) / ((right - left) * (top - bottom)), detail


def core_of(layout):
    if layout.core is None:
        raise Unreadable(f"{layout.path}: no ROW, so no core outline")
    return layout.core


# A flat structural netlist: declarations, assignments and cell instances.
def netlist_masters(path, library):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    masters = []
    modules = 0
    for statement in text.split(";"):
        words = statement.split(None, 1)
        while words and words[0] == "endmodule":
            words = words[1].split(None, 1) if len(words) > 1 else []
        if not words:
            continue
        if words[0] == "module":
            modules += 1
        elif words[0] not in ("input", "output", "inout", "wire", "assign", "supply0", "supply1"):
            match = re.match(r"(\S+)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", statement.strip())
            if not match or match.group(1) not in library.macros:
                raise Unreadable(f"{path}: cannot read this statement: {' '.join(statement.split())[:80]}")
            masters.append(match.group(1))
    if modules != 1:
        raise Unreadable(f"{path}: {modules} modules, where one flat module was expected")
    return masters


# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Slices side by side in a row leave plain channels, and so does every slice
# on the die's edge. The gap between the two rows is the spine, which holds
# the top's own logic and is no plain channel.
def slice_boxes(layout, library):
    boxes = {}
    width, height = library.macro(SLICE_MASTER)["size"]
    for component in layout.components:
        if component["master"] != SLICE_MASTER:
            continue
        if component["status"] not in ("PLACED", "FIXED"):
            raise Unreadable(f"{layout.path}: {component['name']} is not placed")
        across, up = (height, width) if component["orient"] in ("E", "W", "FE", "FW") else (width, height)
        boxes[component["name"]] = (component["x"], component["y"], component["x"] + across, component["y"] + up)
    if not boxes:
        raise Unreadable(f"{layout.path}: no instance of {SLICE_MASTER}")
    return boxes


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b) > 1e-6


def groups(boxes, low, high):
    ordered = sorted(boxes, key=lambda name: boxes[name][low])
    found = []
    for name in ordered:
        for group in found:
            if any(overlap(boxes[name][low], boxes[name][high], boxes[other][low], boxes[other][high]) for other in group):
                group.append(name)
                break
        else:
            found.append([name])
    return found


def channels(layout, library):
    boxes = slice_boxes(layout, library)
    die_left, die_bottom, die_right, die_top = layout.die
    plain = []
    spine = []

    for row in groups(boxes, 1, 3):
        row.sort(key=lambda name: boxes[name][0])
        plain.append((f"west edge | {row[0]}", boxes[row[0]][0] - die_left))
        for west, east in zip(row, row[1:]):
            plain.append((f"{west} | {east}", boxes[east][0] - boxes[west][2]))
        plain.append((f"{row[-1]} | east edge", die_right - boxes[row[-1]][2]))

    for column in groups(boxes, 0, 2):
        column.sort(key=lambda name: boxes[name][1])
        plain.append((f"south edge | {column[0]}", boxes[column[0]][1] - die_bottom))
        for south, north in zip(column, column[1:]):
            spine.append((f"{south} | {north}", boxes[north][1] - boxes[south][3]))
        plain.append((f"{column[-1]} | north edge", die_top - boxes[column[-1]][3]))
    return len(boxes), plain, spine


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# One line a chain: its key (a number, or apb for the APB clock's chain) and
# its flops in shift order. Lines that start with # are comments.
def read_chains(path, layout):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    chains = {}
    seen = set()
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        words = line.split()
        if not re.fullmatch(r"\d+|apb", words[0]):
            raise Unreadable(f"{path}:{number}: cannot read this chain line: {line[:80]}")
        key = int(words[0]) if words[0].isdigit() else words[0]
        if key in chains:
            raise Unreadable(f"{path}:{number}: chain {key} is listed twice")
        for flop in words[1:]:
            if flop in seen:
                raise Unreadable(f"{path}:{number}: {flop} is on two chains")
            seen.add(flop)
            component = layout.by_name.get(flop)
            if component is None or not component["master"].startswith("SDF"):
                raise Unreadable(f"{path}:{number}: {flop} is no scan flop of {layout.path}")
        chains[key] = len(words) - 1
    numbered = sorted(key for key in chains if isinstance(key, int))
    if not numbered or numbered != list(range(len(numbered))):
        raise Unreadable(f"{path}: the chains are not numbered 0 to K-1")
    scan_flops = sum(1 for component in layout.components if component["master"].startswith("SDF"))
    return chains, len(seen), scan_flops


def chain_detail(lengths, on_chains, scan_flops):
    return (f"K = {len(lengths)}, {min(lengths)} to {max(lengths)} flops, "
            f"{on_chains} of {scan_flops} scan flops on a chain")


# ----------------------------------------------------------------------------
# IR drop
# ----------------------------------------------------------------------------
# The drop comes from the sign-off run's static analysis of each rail. The
# run must have judged exactly the DEF reported here, and its verdict item
# must agree with the analysis log.
def read_drop(folder, layout):
    report_path = os.path.join(folder, "report.json")
    try:
        report = json.load(open(report_path))
    except OSError as error:
        raise Unreadable(f"{report_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{report_path}: {error}")

    inputs = report.get("inputs") or {}
    judged = [key for key in inputs if os.path.realpath(os.path.join(ROOT, key)) == os.path.realpath(layout.path)]
    if not judged:
        raise Unreadable(f"{report_path}: the run did not read {layout.path}")
    if inputs[judged[0]] != layout.sha256:
        raise Unreadable(f"{report_path}: the run read another version of {layout.path}")

    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        raise Unreadable(f"{report_path}: no ir check (was the run partial?)")
    items = {item.get("name"): item.get("text", "") for item in check["items"]}

    logs = {}
    for rail in RAILS:
        log_path = os.path.join(folder, "ir", f"{rail}.log")
        try:
            text = open(log_path).read()
        except OSError as error:
            raise Unreadable(f"{log_path}: {error.strerror}")
        if "IR report" not in text:
            raise Unreadable(f"{log_path}: no IR report section")
        fields = {}
        for field in ("Net", "Supply voltage", "Worstcase IR drop"):
            match = re.search(rf"^{field}\s*:\s*(\S+)", text, re.M)
            if not match:
                raise Unreadable(f"{log_path}: no '{field}' in the IR report")
            fields[field] = match.group(1)
        if fields["Net"] != rail:
            raise Unreadable(f"{log_path}: reports net {fields['Net']}")
        logs[rail] = fields

    try:
        supply = float(logs[RAILS[0]]["Supply voltage"])
        drops = {rail: float(logs[rail]["Worstcase IR drop"]) for rail in RAILS}
    except ValueError as error:
        raise Unreadable(f"{folder}/ir: {error}")
    if supply <= 0.0:
        raise Unreadable(f"{folder}/ir/{RAILS[0]}.log: supply voltage {supply}")

    figures = {}
    for rail in RAILS:
        percent = 100.0 * drops[rail] / supply
        match = re.match(r"\s*([\d.]+)\s*%", items.get(f"drop/{rail}", ""))
        if not match:
            raise Unreadable(f"{report_path}: no drop/{rail} item in the ir check")
        if abs(float(match.group(1)) - percent) > 0.01:
            raise Unreadable(f"{report_path}: drop/{rail} reads {match.group(1)} %, its log {percent:.3f} %")
        figures[rail] = (percent, 1000.0 * drops[rail])
    return figures


# The sign-off analysis ties each slice's current to the middle of each of
# its supply straps (a tool limit, listed in signoff/pending), so the top's
# own drop is read from the spread analysis (make ir-spread) where one is
# given. It must have read exactly the DEF reported here: its rail logs name
# the file, and def.sha256 beside them holds the content's digest.
SPREAD_LINE = re.compile(r"^(PASS|FAIL)\s+ir_spread/drop/(\w+)\s+([\d.]+) %, ([\d.]+) mV")


def read_spread(folder, layout):
    report_path = os.path.join(folder, "report.rpt")
    try:
        text = open(report_path).read()
    except OSError as error:
        raise Unreadable(f"{report_path}: {error.strerror}")
    sha_path = os.path.join(folder, "def.sha256")
    try:
        words = open(sha_path).read().split()
    except OSError as error:
        raise Unreadable(f"{sha_path}: {error.strerror}")
    if not words or words[0] != layout.sha256:
        raise Unreadable(f"{sha_path}: the analysis read another version of {layout.path}")
    figures = {}
    for line in text.splitlines():
        match = SPREAD_LINE.match(line)
        if match and match.group(2) in RAILS:
            figures[match.group(2)] = (float(match.group(3)), float(match.group(4)))
    for rail in RAILS:
        if rail not in figures:
            raise Unreadable(f"{report_path}: no ir_spread/drop/{rail} line")
        log_path = os.path.join(folder, f"{rail}.log")
        try:
            log = open(log_path).read()
        except OSError as error:
            raise Unreadable(f"{log_path}: {error.strerror}")
        match = re.search(r"Reading DEF file: (\S+)", log)
        if not match:
            raise Unreadable(f"{log_path}: no DEF read")
        read = match.group(1) if os.path.isabs(match.group(1)) else os.path.join(ROOT, match.group(1))
        if os.path.realpath(read) != os.path.realpath(layout.path):
            raise Unreadable(f"{log_path}: the analysis read {match.group(1)}, not {layout.path}")
    return figures


def drop_limit(level):
    path = os.path.join(ROOT, "signoff", f"{level}.limits.toml")
    try:
        limits = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Unreadable(f"{path}: {error}")
    value = (limits.get("limits") or {}).get("ir_drop_pct")
    if not isinstance(value, (int, float)):
        raise Unreadable(f"{path}: no ir_drop_pct under [limits]")
    return float(value)


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
def report_slice(options, only, report):
    library = Library(platform_lefs() + options.lef)
    layout = Layout(options.def_file, library)

    if {"hold", "slvt"} & only:
        census = cell_census(layout, library)
        if "hold" in only:
            hold_row(report, "hold_share", census, True)
        if "slvt" in only:
            slvt_row(report, "slvt_share", census, True)

    if "utilization" in only:
        floorplan = Layout(options.floorplan_def, library)
        figure, detail = utilization(netlist_masters(options.netlist, library), core_of(floorplan), library)
        report.judge("utilization_synthesis", f"{figure:.2f} %",
                     f"{UTILIZATION_PCT:g} +/- {UTILIZATION_BAND_PCT:g} %",
                     within(abs(figure - UTILIZATION_PCT), UTILIZATION_BAND_PCT),
                     "synthesized netlist in the floorplan's core: " + detail)
        masters = [component["master"] for component in floorplan.components]
        figure, detail = utilization(masters, core_of(floorplan), library)
        report.note("utilization_floorplan", f"{figure:.2f} %", "with the scan flops: " + detail)
        masters = [component["master"] for component in layout.components]
        figure, detail = utilization(masters, core_of(layout), library)
        report.note("utilization_final", f"{figure:.2f} %", detail)

    if "chains" in only:
        chains, on_chains, scan_flops = read_chains(options.chains, layout)
        longest = max(chains.values())
        report.judge("chain_length", f"{SLICE_COUNT} x {longest} = {SLICE_COUNT * longest}",
                     f"at most {CHAIN_FLOPS}", SLICE_COUNT * longest <= CHAIN_FLOPS,
                     f"segments of every chain in {SLICE_COUNT} slices; "
                     + chain_detail(list(chains.values()), on_chains, scan_flops))

    if "ir" in only:
        limit = drop_limit("hrs_slice")
        for rail, (percent, millivolts) in read_drop(options.signoff, layout).items():
            report.judge(f"ir_drop_{rail}", f"{percent:.3f} %", f"at most {limit:g} %", within(percent, limit),
                         f"{millivolts:.2f} mV worst, static, from {shown(options.signoff)}")


def report_top(options, only, report):
    library = Library(platform_lefs() + [options.slice_lef] + options.lef)
    layout = Layout(options.def_file, library)
    copies = sum(1 for component in layout.components if component["master"] == SLICE_MASTER)
    needs_slice = {"hold", "slvt", "chains", "ir"} & only
    if needs_slice and copies == 0:
        raise Unreadable(f"{layout.path}: no instance of {SLICE_MASTER}")
    slice_layout = Layout(options.slice_def, library) if needs_slice else None

    if {"hold", "slvt"} & only:
        own = cell_census(layout, library)
        whole = added(own, scaled(cell_census(slice_layout, library), copies))
        if "hold" in only:
            hold_row(report, "hold_share_top", own, False)
            hold_row(report, "hold_share", whole, True)
        if "slvt" in only:
            slvt_row(report, "slvt_share_top", own, False)
            slvt_row(report, "slvt_share", whole, True)
        report.details.append(f"  hold_share and slvt_share count the top's own cells and {copies} slices")

    if "channels" in only:
        count, plain, spine = channels(layout, library)
        widest = max(plain, key=lambda item: item[1])
        narrowest = min(plain, key=lambda item: item[1])
        overlapping = [name for name, width in plain + spine if width < 0.0]
        good = within(widest[1], CHANNEL_UM) and not overlapping
        report.judge("channel_width", f"{widest[1]:.3f} um", f"at most {CHANNEL_UM:g} um", good,
                     f"{len(plain)} plain channels around {count} slices, widest {widest[0]}, "
                     f"narrowest {narrowest[1]:.3f} um ({narrowest[0]})"
                     + (f"; overlapping: {', '.join(overlapping)}" if overlapping else ""))
        for name, width in plain:
            report.details.append(f"  channel  {width:9.3f} um  {name}")
        for name, width in spine:
            report.details.append(f"  spine    {width:9.3f} um  {name}")

    if "chains" in only:
        chains, on_chains, scan_flops = read_chains(options.chains, layout)
        slice_chains, _, _ = read_chains(options.slice_chains, slice_layout)
        numbered = [key for key in chains if isinstance(key, int)]
        if sorted(numbered) != sorted(key for key in slice_chains if isinstance(key, int)):
            raise Unreadable(f"{options.chains} and {options.slice_chains} have different chains")
        whole = {key: chains[key] + copies * slice_chains[key] for key in numbered}
        longest = max(whole, key=whole.get)
        report.judge("chain_length", str(whole[longest]), f"at most {CHAIN_FLOPS}", whole[longest] <= CHAIN_FLOPS,
                     f"chain {longest} holds {chains[longest]} top flops and {copies} x {slice_chains[longest]}; "
                     + chain_detail(list(whole.values()), on_chains, scan_flops) + " at the top")
        if "apb" in chains:
            report.judge("chain_length_apb", str(chains["apb"]), f"at most {CHAIN_FLOPS}",
                         chains["apb"] <= CHAIN_FLOPS, "the APB clock's own chain")

    if "ir" in only:
        limit = drop_limit("hrs_top")
        slice_figures = read_drop(options.slice_signoff, slice_layout)
        if options.drop_spread:
            top_figures, source = read_spread(options.drop_spread, layout), "spread analysis in"
        else:
            top_figures, source = read_drop(options.signoff, layout), "sign-off run"
        for rail, (percent, millivolts) in top_figures.items():
            report.judge(f"ir_drop_{rail}_top", f"{percent:.3f} %", f"at most {limit:g} %", within(percent, limit),
                         f"{millivolts:.2f} mV worst, static, from the {source} {shown(options.drop_spread or options.signoff)}")
            total = percent + slice_figures[rail][0]
            report.judge(f"ir_drop_{rail}", f"{total:.3f} %", f"at most {IR_TOTAL_PCT:g} %", within(total, IR_TOTAL_PCT),
                         f"top {percent:.3f} % and slice {slice_figures[rail][0]:.3f} %")


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def arguments(argv):
    parser = argparse.ArgumentParser(
        description="Physical figures of one level against the specification's limits. "
                    "Exit 1 when a limit is missed, 2 when an input is missing or cannot be read.")
    parser.add_argument("level", choices=sorted(CHECKS))
    parser.add_argument("--def", dest="def_file", help="the level's final DEF")
    parser.add_argument("--netlist", help="the slice's synthesized netlist, for utilization")
    parser.add_argument("--floorplan-def", help="the slice's floorplan DEF, for utilization")
    parser.add_argument("--chains", help="the level's scan chain file")
    parser.add_argument("--signoff", help="the level's sign-off output folder")
    parser.add_argument("--slice-def", help="the slice's final DEF, read at the top")
    parser.add_argument("--slice-lef", help="the slice's abstract, read at the top")
    parser.add_argument("--slice-chains", help="the slice's scan chain file, read at the top")
    parser.add_argument("--slice-signoff", help="the slice's sign-off output folder, read at the top")
    parser.add_argument("--drop-spread", help="the top's spread drop analysis folder (make ir-spread), read "
                        "for the top's own drop instead of the sign-off run's")
    parser.add_argument("--lef", action="append", default=[], help="a further LEF (may repeat)")
    parser.add_argument("--only", help="comma-separated checks: " + ", ".join(sorted(set(sum(CHECKS.values(), ())))))
    parser.add_argument("--report-only", action="store_true",
                        help="print missed limits but exit 0 for them (unreadable inputs still exit 2)")
    options = parser.parse_args(argv)

    level = options.level
    results = f"build/{level}/results/asap7/{level}/base"
    slice_results = "build/hrs_slice/results/asap7/hrs_slice/base"
    defaults = {
        "def_file":      f"build/{level}/final/{level}.def",
        "netlist":       "build/hrs_slice/synth/hrs_slice.v",
        "floorplan_def": f"{slice_results}/2_floorplan.def",
        "chains":        f"{results}/scan_chains.txt",
        "signoff":       f"build/signoff/{level}",
        "slice_def":     "build/hrs_slice/final/hrs_slice.def",
        "slice_lef":     "build/hrs_slice/views/hrs_slice.lef",
        "slice_chains":  f"{slice_results}/scan_chains.txt",
        "slice_signoff": "build/signoff/hrs_slice",
    }
    for key, path in defaults.items():
        if getattr(options, key) is None:
            setattr(options, key, os.path.join(ROOT, path))

    if options.only is None:
        options.checks = set(CHECKS[level])
    else:
        options.checks = set(filter(None, options.only.split(",")))
        unknown = options.checks - set(CHECKS[level])
        if unknown or not options.checks:
            parser.error(f"{level} has no check {', '.join(sorted(unknown)) or 'named'}; "
                         f"its checks are {', '.join(CHECKS[level])}")
    return options


def main(argv):
    options = arguments(argv)
    report = Report(f"{options.level}: {shown(options.def_file)}")
    try:
        (report_slice if options.level == "hrs_slice" else report_top)(options, options.checks, report)
    except Unreadable as error:
        report.print()
        print(f"PHYSICAL ERROR: {error}")
        return 2

    report.print()
    failed = report.failed()
    judged = sum(1 for row in report.rows if row[3] != "INFO")
    if not failed:
        print(f"PHYSICAL PASS: {judged} check{'s' if judged != 1 else ''}")
        return 0
    print(f"PHYSICAL FAIL: {len(failed)} of {judged} checks missed ({', '.join(failed)})"
          + (", report only" if options.report_only else ""))
    return 0 if options.report_only else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
