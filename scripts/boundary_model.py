#!/usr/bin/env python3
# ============================================================================
# boundary_model.py : slice output loads from the routed top
# ============================================================================
#   boundary_model.py BOUNDARY_CSV --rtl rtl/slice/hrs_slice.sv --run NAME \
#       > constraints/hrs_slice_boundary.sdc
#
# Exit 2 when the table can't be read, or when a slice output is neither in
# the table nor in a family of outputs that is.

import argparse
import collections
import csv
import math
import re
import sys

SLICES = [f"u_slice_{index}" for index in range(8)]
PORT = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)\s*[,;)]?")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
def rtl_ports(path):
    """[(name, direction, is_bus)] of the slice's module, in declaration order."""
    ports = []
    inside = False
    with open(path) as text:
        for line in text:
            if re.match(r"\s*module\s+hrs_slice\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*\);", line):
                break
            found = PORT.match(line)
            if found:
                direction, bits, name = found.groups()
                ports.append((name, direction, bits is not None))
    if not ports:
        raise Unreadable(f"{path}: no port of module hrs_slice")
    return ports


def table_loads(path):
    """{port bit: [fF in each placement]} of the slice outputs."""
    loads = collections.defaultdict(dict)
    with open(path) as text:
        rows = list(csv.DictReader(text))
    if not rows or not {"slice", "port", "direction", "load_ff"} <= set(rows[0]):
        raise Unreadable(f"{path}: expected the columns slice, port, direction and load_ff")
    for row in rows:
        if row["direction"] != "output":
            continue
        if row["slice"] not in SLICES:
            raise Unreadable(f"{path}: unknown slice {row['slice']}")
        try:
            loads[row["port"]][row["slice"]] = float(row["load_ff"])
        except ValueError:
            raise Unreadable(f"{path}: '{row['load_ff']}' is no load")
    partial = [port for port, placed in loads.items() if len(placed) != len(SLICES)]
    if partial:
        raise Unreadable(f"{path}: {len(partial)} outputs lack some placements, such as {partial[0]}")
    if not loads:
        raise Unreadable(f"{path}: no output")
    return {port: list(placed.values()) for port, placed in loads.items()}


def port_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def family_of(port):
    return port.split("_")[0]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
def up(value):
    return math.ceil(value * 100 - 1e-6) / 100


def down(value):
    return math.floor(value * 100 + 1e-6) / 100


def main():
    parser = argparse.ArgumentParser(description="slice output loads from the routed top")
    parser.add_argument("table", help="boundary_loads.csv of make boundary-loads")
    parser.add_argument("--rtl", required=True, help="the slice's RTL top, for its port list")
    parser.add_argument("--run", required=True, help="the top layout (and slice) that the table was taken from")
    parser.add_argument("--heavy-margin", type=float, default=0.25, help="added to the heaviest load, as a share")
    parser.add_argument("--light-margin", type=float, default=0.20, help="taken off the lightest load, as a share")
    options = parser.parse_args()

    try:
        ports = rtl_ports(options.rtl)
        loads = table_loads(options.table)
    except (OSError, Unreadable) as error:
        print(f"BOUNDARY MODEL ERROR: {error}", file=sys.stderr)
        return 2

    outputs = [(name, is_bus) for name, direction, is_bus in ports if direction == "output"]
    unknown = sorted({port_of(bit) for bit in loads} - {name for name, _ in outputs})
    if unknown:
        print(f"BOUNDARY MODEL ERROR: the table has outputs that {options.rtl} lacks: {', '.join(unknown)}",
              file=sys.stderr)
        return 2

    def heavy(values):
        return up(max(values) * (1 + options.heavy_margin))

    def light(values):
        return down(min(values) * (1 - options.light_margin))

    # Worst of each port, then of each family of ports that share a prefix
    bits = collections.defaultdict(dict)
    for bit, values in loads.items():
        bits[port_of(bit)][bit] = values
    worst = {}
    families = collections.defaultdict(list)
    for name, members in bits.items():
        values = [value for placed in members.values() for value in placed]
        worst[name] = (heavy(values), light(values), "")
        families[family_of(name)] += values
    missing = []
    for name, _ in outputs:
        if name in worst:
            continue
        if family_of(name) not in families:
            missing.append(name)
            continue
        values = families[family_of(name)]
        worst[name] = (heavy(values), light(values), f"not in the table, worst of the {family_of(name)}_ outputs")
    if missing:
        print(f"BOUNDARY MODEL ERROR: no load for {', '.join(missing)}, which no output family of the table covers",
              file=sys.stderr)
        return 2

    lines = [
        "# " + "=" * 76,
        "# hrs_slice_boundary.sdc : slice output loads from the routed top",
        "# " + "=" * 76,
        "# Generated by make boundary-model (scripts/boundary_model.py) from the",
        f"# boundary loads of {options.run}. Regenerate it, do not edit it.",
        "#",
        "# Each output carries its heaviest load of the eight placements plus",
        f"# {options.heavy_margin:.0%} for setup and its lightest less {options.light_margin:.0%} for hold, "
        "so that a",
        "# re-routed top whose loads move that far stays inside the model.",
        "",
        "# " + "-" * 76,
        "# Each output port, worst bit",
        "# " + "-" * 76,
        "# A bus bit that the table lacks keeps its port's figures.",
    ]
    width = max(len(name) for name, _ in outputs) + 5
    for name, is_bus in outputs:
        high, low, note = worst[name]
        target = f"{name}[*]" if is_bus else name
        if note:
            lines.append(f"# {name}: {note}")
        lines.append(f"set_load -max {high:6.2f} [get_ports {{{target}}}]")
        lines.append(f"set_load -min {low:6.2f} [get_ports {{{target}}}]")

    lines += ["", "# " + "-" * 76, "# Each output bit", "# " + "-" * 76,
              "# bit, heaviest and lightest load with their margins (fF)", "foreach {bit heaviest lightest} {"]
    for name, _ in outputs:
        for bit in sorted(bits.get(name, {}), key=lambda bit: [int(part) if part.isdigit() else part
                                                              for part in re.split(r"(\d+)", bit)]):
            values = bits[name][bit]
            lines.append(f"    {{{bit}}}{' ' * (width - len(bit))}{heavy(values):6.2f} {light(values):6.2f}")
    lines += ["} {",
              "    set_load -max $heaviest [get_ports $bit]",
              "    set_load -min $lightest [get_ports $bit]",
              "}"]
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
