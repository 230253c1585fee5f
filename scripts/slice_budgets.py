#!/usr/bin/env python3
# ============================================================================
# slice_budgets.py : slice port budgets in the eight placements
# ============================================================================
#   slice_budgets.py FLAT_DIR --common-sdc constraints/hrs_slice_common.sdc \
#       --top-spef TOP.spef [--run NAME] > slice_budgets.rst
#
# Exit 0 when the table is written, whatever the budgets' verdicts, and 2
# when an input is missing or can't be read.

import argparse
import collections
import csv
import os
import re
import sys

import boundary_loads

SLICES = [f"u_slice_{index}" for index in range(8)]
RUNS = ["func_slow", "func_fast", "shift_slow"]
CLASSES = {"output": "most", "early": "least", "input": "most", "reset": "most",
           "scan_output": "most", "scan_input": "most"}
BIT = re.compile(r"^(\w+?)(\[\d+\])?$")
MAPPED = re.compile(r"^\*\d+\s")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def read_budgets(flat_dir):
    """Returns {run: {(slice, port, class): ps}}, each figure without the
    top's clock variation up to the slice pin, and {class: budget}."""
    figures = {}
    budgets = {}
    for run in RUNS:
        path = f"{flat_dir}/{run}/budgets.csv"
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            raise Unreadable(f"cannot read {path}: {error.strerror}")
        if not rows or set(rows[0]) != {"slice", "port", "figure", "ps", "budget", "own_ps"}:
            raise Unreadable(f"{path}: expected the columns slice, port, figure, ps, budget, own_ps")
        table = {}
        for row in rows:
            if row["slice"] not in SLICES:
                raise Unreadable(f"{path}: unknown slice {row['slice']}")
            if row["figure"] not in CLASSES and row["figure"] != "input_slew":
                raise Unreadable(f"{path}: unknown figure {row['figure']}")
            if row["figure"] == "input_slew":
                continue
            try:
                table[(row["slice"], row["port"], row["figure"])] = float(row["own_ps"])
                budgets[row["figure"]] = float(row["budget"])
            except ValueError:
                raise Unreadable(f"{path}: '{row['own_ps']}' or '{row['budget']}' is no figure")
        figures[run] = table
    return figures, budgets


def read_environment(path):
    """Input driver at which the slice is timed alone, and the range of its
    functional and scan output loads, from the boundary model that the
    common constraints source."""
    model = os.path.join(os.path.dirname(path), "hrs_slice_boundary.sdc")
    try:
        rules, driver = boundary_loads.model_bounds([path, model])
    except (OSError, boundary_loads.Unreadable) as error:
        raise Unreadable(f"{model}: {error}")
    ranges = {}
    for name, port in (("functional", "xbar_tx_data[0]"), ("scan", "scan_out[0]")):
        lightest = boundary_loads.bound(rules, "min", port)
        heaviest = boundary_loads.bound(rules, "max", port)
        if lightest is None or heaviest is None:
            raise Unreadable(f"{model}: no load range for {port}")
        ranges[name] = (lightest, heaviest)
    return driver, ranges


def read_context(path):
    """Wire capacitance (fF) of each slice output net and the driving cell
    of each slice input net in the top, from its SPEF."""
    names = {}
    loads = {}
    drivers = {}
    scale = 1000.0
    try:
        spef = open(path)
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    section = None
    total = 0.0
    connections = []
    for line in spef:
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "names"
        elif line.startswith("*D_NET"):
            section = "net"
            total = float(line.split()[2])
            connections = []
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP") or line.startswith("*RES"):
            if section == "conn":
                note_net(connections, total * scale, loads, drivers)
            section = "rc"
        elif section == "names" and MAPPED.match(line):
            key, name = line.split(maxsplit=1)
            names[key] = name.strip()
        elif section == "names" and line.startswith("*"):
            section = None
        elif section == "conn" and line.startswith("*I "):
            fields = line.split()
            instance, pin = fields[1].rsplit(":", 1)
            cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
            connections.append((names.get(instance, instance), pin, fields[2], cell))
        elif section == "conn" and line.startswith("*P "):
            fields = line.split()
            connections.append(("", names.get(fields[1], fields[1]), fields[2], "top port"))
    if not names or not (loads or drivers):
        raise Unreadable(f"{path}: no slice pins found")
    return loads, drivers


def note_net(connections, wire_ff, loads, drivers):
    source = [cell for instance, pin, direction, cell in connections
              if direction in ("O", "B") and instance not in SLICES]
    for instance, pin, direction, cell in connections:
        if instance not in SLICES:
            continue
        if direction == "O":
            loads[(instance, pin)] = wire_ff
        elif direction == "I":
            drivers[(instance, pin)] = source[0] if source else "none"


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def group_of(port):
    return BIT.match(port).group(1)


def short_cell(cell):
    return re.sub(r"_ASAP7_75t_", "_", cell)


def rows_for(figures, run, figure, worst, context, limit):
    """Rows of one check: group, bits, context, budget, the worst of each
    slice and the figures of every bit."""
    groups = collections.OrderedDict()
    for (slice_name, port, name), value in sorted(figures[run].items()):
        if name != figure:
            continue
        groups.setdefault(group_of(port), {}).setdefault(slice_name, []).append((port, value))
    rows = []
    for group, by_slice in groups.items():
        bits = len(by_slice[SLICES[0]]) if SLICES[0] in by_slice else 0
        values = [worst(value for _, value in by_slice.get(slice_name, [])) if slice_name in by_slice else None
                  for slice_name in SLICES]
        rows.append((group, bits, context(group, by_slice), limit, values, by_slice))
    return rows


def wire_range(loads):
    def context(group, by_slice):
        caps = [loads[(slice_name, port)] for slice_name, ports in by_slice.items()
                for port, _ in ports if (slice_name, port) in loads]
        if not caps:
            return "n/a"
        return f"{min(caps):.1f} to {max(caps):.1f}"
    return context


def driver_cells(drivers):
    def context(group, by_slice):
        cells = collections.Counter(short_cell(drivers[(slice_name, port)])
                                    for slice_name, ports in by_slice.items()
                                    for port, _ in ports if (slice_name, port) in drivers)
        if not cells:
            return "n/a"
        common = cells.most_common(2)
        text = ", ".join(cell for cell, _ in common)
        return text + (f" +{len(cells) - 2}" if len(cells) > 2 else "")
    return context


def table(title, intro, heading, rows, misses):
    width_group = max(len("Port group"), *(len(row[0]) + 4 for row in rows))
    width_context = max(len(heading), *(len(row[2]) for row in rows))
    columns = [width_group, 4, width_context, 6] + [9] * 8 + [6]
    rule = "  ".join("=" * width for width in columns)
    header = ["Port group", "Bits", heading, "Budget"] + \
             [name.replace("u_slice_", "slice ") for name in SLICES] + ["Miss"]
    lines = [title, "-" * len(title), "", intro, "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, columns)).rstrip(), rule]
    for group, bits, context, limit, values, by_slice in rows:
        missed = sum(1 for ports in by_slice.values() for _, value in ports if misses(value, limit))
        cells = [f"``{group}``", str(bits), context, f"{limit:g}"] + \
                [f"{value:.1f}" if value is not None else "n/a" for value in values] + [str(missed)]
        lines.append("  ".join(text.ljust(width) for text, width in zip(cells, columns)).rstrip())
    lines += [rule, ""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir")
    parser.add_argument("--common-sdc", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--run", default="the current layouts")
    arguments = parser.parse_args()

    try:
        figures, budgets = read_budgets(arguments.flat_dir)
        missing = [name for name in ("output", "early", "input", "scan_input") if name not in budgets]
        if missing:
            raise Unreadable(f"{arguments.flat_dir}: no figures of {', '.join(missing)}")
        driver, ranges = read_environment(arguments.common_sdc)
        loads, drivers = read_context(arguments.top_spef)
    except Unreadable as error:
        print(f"SLICE BUDGETS ERROR: {error}", file=sys.stderr)
        return 2

    title = "Slice port budgets in the eight placements"
    lines = ["=" * len(title), title, "=" * len(title), "",
             f"Flat timing of {arguments.run}, both levels linked with their extracted",
             "parasitics. Each figure is the worst bit of the group in that placement, in ps,",
             "without the top's clock variation up to the slice pin (half its tap's",
             "early-to-late spread), as the budgets count.",
             "Alone, the slice is timed at its boundary model: functional outputs carry",
             f"{ranges['functional'][0]:.2f} to {ranges['functional'][1]:.2f} fF, scan_out "
             f"{ranges['scan'][0]:.2f} to {ranges['scan'][1]:.2f} fF, and {driver} drives",
             "every input. The context columns give the top's wire capacitance on each",
             "output (fF, pin capacitance not included) and the top's commonest driving",
             "cells of each input. Miss counts the bits over the budget in all eight",
             "placements together.", ""]

    outputs = rows_for(figures, "func_slow", "output", max, wire_range(loads), budgets["output"])
    lines += table("Outputs, clock to pin at SS",
                   "Function mode, from the mean register clock arrival, in ps.",
                   "Top wire (fF)", outputs, lambda value, limit: value > limit)

    early = rows_for(figures, "func_fast", "early", min, wire_range(loads), budgets["early"])
    lines += table("Outputs, least clock to output at FF",
                   "Function mode. Every output must hold its value for at least the budget after the clock.",
                   "Top wire (fF)", early, lambda value, limit: value < limit)

    inputs = rows_for(figures, "func_slow", "input", max, driver_cells(drivers), budgets["input"])
    scan_inputs = rows_for(figures, "shift_slow", "scan_input", max, driver_cells(drivers), budgets["scan_input"])
    lines += table("Inputs, pin to setup at SS",
                   "Function mode, and shift mode for ``scan_in`` against its own budget.",
                   "Top driver", inputs + scan_inputs, lambda value, limit: value > limit)

    print("\n".join(lines), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
