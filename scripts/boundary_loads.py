#!/usr/bin/env python3
# ============================================================================
# boundary_loads.py : slice port loads and drivers at the top
# ============================================================================

import argparse
import collections
import csv
import gzip
import re
import sys


class Unreadable(Exception):
    pass


def opened(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def plain(name):
    return name.replace("\\", "").strip()


# ----------------------------------------------------------------------------
# Slice ports
# ----------------------------------------------------------------------------
def slice_ports(path):
    """Direction and bit range of each port of hrs_slice, in declaration order."""
    ports = {}
    inside = False
    with opened(path) as text:
        for line in text:
            if re.match(r"\s*module\s+hrs_slice\b", line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r"\s*endmodule", line):
                break
            found = re.match(r"\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                bits = [None] if high is None else list(range(int(high), int(low) - 1, -1))
                ports[plain(name)] = (direction, bits)
    if not ports:
        raise Unreadable(f"{path}: no port of module hrs_slice")
    return ports


# ----------------------------------------------------------------------------
# Top netlist
# ----------------------------------------------------------------------------
def slice_connections(path, ports):
    """{(instance, pin): top net} for every hrs_slice instance."""
    with opened(path) as text:
        netlist = text.read()
    connections = {}
    for instance in re.finditer(r"\bhrs_slice\s+(\S+)\s*\((.*?)\);", netlist, re.S):
        name = plain(instance.group(1))
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?=,|$)", instance.group(2), re.S):
            port, value = pin.groups()
            if port not in ports:
                continue
            value = value.strip()
            nets = [plain(part) for part in value.strip("{}").split(",")] if value.startswith("{") else [plain(value)]
            bits = ports[port][1]
            if len(nets) != len(bits):
                raise Unreadable(f"{path}: {name}.{port} joins {len(nets)} nets to {len(bits)} bits")
            for bit, net in zip(bits, nets):
                connections[(name, port if bit is None else f"{port}[{bit}]")] = net
    if not connections:
        raise Unreadable(f"{path}: no hrs_slice instance")
    return connections


# ----------------------------------------------------------------------------
# Top parasitics
# ----------------------------------------------------------------------------
def spef_nets(path, wanted):
    """{net: (wire fF, [(instance, pin, direction, cell)], [(port, direction)])} for the wanted nets."""
    names = {}
    unit = 1.0
    found = {}
    with opened(path) as text:
        lines = iter(text)
        for line in lines:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                break
        for line in lines:
            if line.startswith("*D_NET"):
                break
            fields = line.split(None, 1)
            if len(fields) == 2 and fields[0].startswith("*"):
                names[fields[0]] = plain(fields[1])
        else:
            raise Unreadable(f"{path}: no D_NET")

        def named(token):
            return names.get(token, plain(token))

        while line:
            if line.startswith("*D_NET"):
                _, token, total = line.split()[:3]
                net = named(token)
                keep = net in wanted
                cells, top_ports = [], []
                for line in lines:
                    if line.startswith("*END"):
                        break
                    if not keep or not line.startswith(("*I", "*P")):
                        continue
                    fields = line.split()
                    if fields[0] == "*I":
                        instance, pin = fields[1].rsplit(":", 1)
                        cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                        cells.append((named(instance), plain(pin), fields[2], cell))
                    else:
                        top_ports.append((named(fields[1]), fields[2]))
                if keep:
                    found[net] = (float(total) * unit, cells, top_ports)
            line = next(lines, "")
    return found


# ----------------------------------------------------------------------------
# Liberty pin capacitance
# ----------------------------------------------------------------------------
def pin_capacitance(paths, cells):
    """{(cell, pin): fF} of the named cells' input pins, the larger of rise and fall."""
    caps = {}
    for path in paths:
        with opened(path) as text:
            cell = None
            pin = None
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1) if found.group(1) in cells else None
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*(capacitance|rise_capacitance|fall_capacitance)\s*:\s*([\d.eE+-]+)", line)
                if found and pin is not None:
                    key = (cell, pin)
                    caps[key] = max(caps.get(key, 0.0), float(found.group(2)))
    return caps


def drive(cell):
    """Drive strength from an ASAP7 cell name (BUFx2 is 2, HB1xp67 is 0.67)."""
    found = re.search(r"x(p?)(\d+)(f?)_", cell)
    if not found:
        return 0.0
    value = float("0." + found.group(2)) if found.group(1) else float(found.group(2))
    return value


def placements(rows):
    return {row["slice"] for row in rows}


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


# ----------------------------------------------------------------------------
# Boundary model
# ----------------------------------------------------------------------------
def model_bounds(paths):
    """Output load range, input wire limit and input driver of the slice's model.

    The constraints set their figures with plain 'set NAME VALUE' lines and
    'set_load -max|-min FIGURE PORTS' lines, where FIGURE is a number, a
    variable or an expr sum of them; any other form stops the check.
    """
    values = {}
    rules = []
    driver = None
    ports = {}

    def figure(text):
        text = text.strip()
        found = re.fullmatch(r"\[expr\s*\{(.*)\}\]", text)
        if found:
            text = found.group(1)
        text = re.sub(r"\$(\w+)", lambda match: repr(values[match.group(1)]), text)
        if not re.fullmatch(r"[\d.eE+\-*/() ]+", text):
            raise Unreadable(f"unreadable figure '{text}'")
        return float(eval(text))

    for path in paths:
        with open(path) as text:
            for number, line in enumerate(text, 1):
                line = line.split("#", 1)[0].strip()
                try:
                    found = re.fullmatch(r"set\s+(\w+)\s+([\w.]+)", line)
                    if found:
                        name, value = found.groups()
                        try:
                            values[name] = float(value)
                        except ValueError:
                            values[name] = value
                        continue
                    found = re.fullmatch(r"set\s+(\w+)\s+\[get_ports\s+\{(.*)\}\]", line)
                    if found:
                        ports[found.group(1)] = found.group(2).split()
                        continue
                    found = re.fullmatch(r"set_driving_cell\s+-lib_cell\s+(\S+)\s+-pin\s+\w+\s+\[all_inputs\]", line)
                    if found:
                        cell = found.group(1)
                        driver = values[cell[1:]] if cell.startswith("$") else cell
                        continue
                    found = re.fullmatch(r"set_load\s+-(max|min)\s+(\[expr\s*\{.*\}\]|\S+)\s+(\[all_outputs\]|\$\w+)", line)
                    if found:
                        kind, value, target = found.groups()
                        if target == "[all_outputs]":
                            patterns = ["*"]
                        elif target[1:] in ports:
                            patterns = ports[target[1:]]
                        else:
                            raise Unreadable(f"set_load on an unknown port list {target}")
                        rules.append((kind, patterns, figure(value)))
                        continue
                    if line.startswith("set_load") or line.startswith("set_driving_cell"):
                        raise Unreadable(f"unreadable line '{line}'")
                except (KeyError, SyntaxError, ZeroDivisionError) as error:
                    raise Unreadable(f"{path}:{number}: cannot evaluate '{line}' ({error})")
                except Unreadable as error:
                    raise Unreadable(f"{path}:{number}: {error}")
    if not rules or driver is None:
        raise Unreadable(f"{', '.join(paths)}: the model lacks its loads or its driving cell")
    return rules, driver


def bound(rules, kind, port):
    """The last set_load of this kind that names the port, as SDC applies them."""
    found = None
    for rule_kind, patterns, value in rules:
        if rule_kind == kind and any(re.fullmatch(re.escape(item).replace(r"\*", ".*"), port) for item in patterns):
            found = value
    return found


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL|SRAM)$", "", cell)


def model_misses(rows, rules, driver):
    """Pins whose load or driver lies outside the model."""
    misses = []
    for row in rows:
        where = f"{row['slice']}/{row['port']}"
        heaviest = bound(rules, "max", row["port"])
        lightest = bound(rules, "min", row["port"])
        if heaviest is None:
            misses.append(f"{where} has no load in the model")
            continue
        if row["direction"] == "output":
            cells = [cell for cell in row["receivers"].split(",") if cell]
            if len(cells) != 1 or not cells[0].startswith("BUF"):
                misses.append(f"{where} drives {row['receivers'] or 'nothing'}, not one buffer")
            if row["load_ff"] > heaviest + 1e-6:
                misses.append(f"{where} load {row['load_ff']:.2f} fF above {heaviest:.2f}")
            if lightest is not None and row["load_ff"] < lightest - 1e-6:
                misses.append(f"{where} load {row['load_ff']:.2f} fF below {lightest:.2f}")
            continue
        cells = [cell for cell in row["driver"].split(",") if cell]
        if len(cells) != 1 or base_cell(cells[0]) != base_cell(driver):
            misses.append(f"{where} driven by {row['driver'] or 'nothing'}, not one {base_cell(driver)}")
        if row["load_ff"] > heaviest + 1e-6:
            misses.append(f"{where} wire {row['load_ff']:.2f} fF above {heaviest:.2f}")
    return misses


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="slice port loads and drivers at the top")
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files for the top's input pin capacitance")
    parser.add_argument("--slews", nargs="*", default=[], help="flat timing budgets.csv files with input_slew rows")
    parser.add_argument("--port-load", type=float, default=5.0, help="load on a top output port, fF")
    parser.add_argument("--csv", help="one line a slice pin")
    parser.add_argument("--model", nargs="+", help="the slice's common and boundary constraints; pins outside them fail")
    options = parser.parse_args()

    try:
        model = model_bounds(options.model) if options.model else None
        ports = slice_ports(options.slice_netlist)
        connections = slice_connections(options.top_netlist, ports)
        nets = spef_nets(options.top_spef, set(connections.values()))
    except (OSError, Unreadable) as error:
        print(f"BOUNDARY ERROR: {error}", file=sys.stderr)
        return 2

    cells = {cell for net in nets.values() for *_, cell in net[1]}
    caps = pin_capacitance(options.lib, cells)

    slews = collections.defaultdict(float)
    for path in options.slews:
        with open(path) as text:
            for row in csv.DictReader(text):
                if row["figure"] == "input_slew":
                    key = (row["slice"], row["port"])
                    slews[key] = max(slews[key], float(row["ps"]))

    rows = []
    missing = []
    for (instance, port), net in sorted(connections.items()):
        direction = ports[group_of(port)][0]
        if net not in nets:
            if not net.startswith("1'b") and net:
                missing.append(f"{instance}/{port} ({net})")
            continue
        wire, pins, top_ports = nets[net]
        if group_of(port) == "clk":
            continue
        load = wire
        drivers = []
        receivers = []
        for other, pin, pin_direction, cell in pins:
            if other == instance:
                continue
            if pin_direction == "I":
                if (cell, pin) not in caps and cell != "hrs_slice":
                    missing.append(f"{cell}/{pin} in Liberty")
                load += caps.get((cell, pin), 0.0)
                receivers.append(cell)
            else:
                drivers.append(cell)
        load += options.port_load * sum(1 for _, port_direction in top_ports if port_direction == "O")
        if direction == "input" and not drivers and top_ports:
            drivers = ["port"]
        rows.append({"slice": instance, "port": port, "direction": direction, "group": group_of(port),
                     "load_ff": load, "wire_ff": wire, "driver": ",".join(drivers),
                     "receivers": ",".join(receivers) + ",port" * len(top_ports),
                     "slew_ps": slews.get((instance, port), 0.0)})

    if missing:
        print(f"BOUNDARY ERROR: {len(missing)} pins without figures, such as {', '.join(missing[:4])}", file=sys.stderr)
        return 2

    if options.csv:
        with open(options.csv, "w", newline="") as out:
            writer = csv.DictWriter(out, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["direction"], row["group"])].append(row)

    print(f"{'group':<22} {'dir':<6} {'pins':>5} {'max fF':>7}  {'at':<28} {'min fF':>7}  {'at':<28} "
          f"{'weakest':<22} {'slew ps':>7}")
    for (direction, group), members in sorted(groups.items()):
        heavy = max(members, key=lambda row: row["load_ff"])
        light = min(members, key=lambda row: row["load_ff"])
        weakest = ""
        if direction == "input":
            named = [(drive(cell), cell) for row in members for cell in row["driver"].split(",") if cell and cell != "port"]
            weakest = min(named)[1] if named else "top port"
        slowest = max(row["slew_ps"] for row in members)
        print(f"{group:<22} {direction[:3]:<6} {len(members):>5} "
              f"{heavy['load_ff']:7.2f}  {heavy['slice'] + '/' + heavy['port']:<28} "
              f"{light['load_ff']:7.2f}  {light['slice'] + '/' + light['port']:<28} {weakest:<22} "
              f"{slowest:7.1f}")

    if model is None:
        return 0
    rules, driver = model
    misses = model_misses(rows, rules, driver)
    print()
    print("Boundary model, load range (fF) of each port group and its receiver or driver:")
    for (direction, group), members in sorted(groups.items()):
        port = members[0]["port"]
        lightest = bound(rules, "min", port)
        print(f"  {group:<22} {direction[:3]:<4} {lightest if lightest is not None else 0.0:5.2f} to "
              f"{bound(rules, 'max', port) or 0.0:5.2f}  "
              f"{'one buffer' if direction == 'output' else 'one ' + base_cell(driver) + ', wire only'}")
    for miss in misses[:20]:
        print(f"  outside: {miss}")
    if misses:
        pins = {miss.split()[0] for miss in misses}
        print(f"FAIL  boundary/model  {len(pins)} of {len(rows)} slice pins outside the model ({len(misses)} misses)")
        return 1
    print(f"PASS  boundary/model  {len(rows)} slice pins in {len(placements(rows))} placements within the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
