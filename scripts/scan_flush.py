#!/usr/bin/env python3
# ============================================================================
# scan_flush.py : scan chain flush stimulus and verdict
# ============================================================================
"""Usage:
  scan_flush.py netlist OUT NETLIST...
  scan_flush.py prepare DIR --slice-netlist FILE --slice-chains FILE
                [--top-netlist FILE (--top-chains FILE | --top-segments empty)]
  scan_flush.py report DIR

netlist writes NETLIST... as one file for simulation, every cell taken to
its RVT equivalent. prepare checks the chain files against the netlists and writes
the flush stimulus, the flop probes and the expected chains into DIR. report
reads DIR/sim.log and writes DIR/report.txt.

Exit 0 on a pass, 1 when a check fails, 2 when an input can't be read.
"""

import argparse
import json
import os
import re
import sys

SCAN_CHAINS = 64
MAX_CHAIN_FLOPS = 800
SLICE_ORDER = [0, 2, 4, 6, 7, 5, 3, 1]
SCAN_CELL = re.compile(r"^SDFH")

# Maximal-length taps for a right-shifting register, bit 1 first
LFSR_TAPS = {
    7: (1, 7),
    8: (1, 2, 3, 8),
    9: (1, 5),
    10: (1, 4),
    11: (1, 3),
    12: (1, 2, 3, 9),
    13: (1, 2, 3, 6),
    14: (1, 2, 3, 13),
    15: (1, 2),
    16: (1, 2, 4, 13),
    17: (1, 4),
}

TAG_START = "1110"
TAG_END = "00"
TAG_BITS = 7
FLUSH_PATTERN = "0011" * 4
MARGIN = 8

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_][\w$]*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)[ \t]*\(", re.M)
NOT_CELLS = {"input", "output", "inout", "wire", "reg", "assign", "module", "supply0", "supply1", "tri"}
FLAVOR = re.compile(r"^([ \t]*[A-Za-z0-9_]+_ASAP7_75t_)(?:SL|L)(?=[ \t])", re.M)


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlists and chain files
# ----------------------------------------------------------------------------
def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read the {what} {path}: {error.strerror}")


def read_modules(path):
    text = read_text(path, "netlist")
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
        cells = {}
        for instance in INSTANCE.finditer(match.group(2)):
            cell, name = instance.groups()
            if cell not in NOT_CELLS:
                cells[name.lstrip("\\")] = cell
        modules[match.group(1)] = cells
    if not modules:
        raise Unreadable(f"no module in the netlist {path}")
    return modules


def read_chains(path):
    chains = {}
    for number, line in enumerate(read_text(path, "chain file").splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] in chains:
            raise Unreadable(f"{path}:{number}: chain {fields[0]} listed twice")
        chains[fields[0]] = [re.sub(r"\\(.)", r"\1", name) for name in fields[1:]]
    return chains


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def check_segments(label, chains, cells, keys, failures):
    """Every listed flop exists, is a scan flop and is listed once, and every scan flop is listed."""
    if sorted(chains) != sorted(keys):
        failures.append(f"{label}: chains {', '.join(sorted(chains, key=str))} listed, "
                        f"expected {keys[0]} to {keys[-1]}")
    listed = {}
    for key, names in chains.items():
        for name in names:
            if name in listed:
                failures.append(f"{label}: {name} is on chain {listed[name]} and chain {key}")
            listed[name] = key
            if name not in cells:
                failures.append(f"{label}: chain {key} lists {name}, which is not in the netlist")
            elif not SCAN_CELL.match(cells[name]):
                failures.append(f"{label}: chain {key} lists {name}, a {cells[name]}, not a scan flop")
    unlisted = sorted(name for name, cell in cells.items() if SCAN_CELL.match(cell) and name not in listed)
    if unlisted:
        failures.append(f"{label}: {len(unlisted)} scan flops are on no chain, first {unlisted[0]}")


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------
def lfsr_bits(degree, seed, length):
    taps = LFSR_TAPS[degree]
    state = seed
    bits = []
    for _ in range(length):
        bits.append(str(state & 1))
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (tap - 1)) & 1
        state = (state >> 1) | (feedback << (degree - 1))
    return "".join(bits)


def lfsr_period(degree):
    sequence = lfsr_bits(degree, 1, 2 ** degree + degree)
    return sequence.find(sequence[:degree], 1)


def tag_bits(index):
    code = format(index, f"0{TAG_BITS}b")
    return TAG_START + "".join("10" if bit == "1" else "01" for bit in code) + TAG_END


def stimulus(count, longest):
    """Stream of each chain and the shifts at which every flop is printed.

    A run of zeros clears the chains, a tag names the chain and 0011 shows
    both transitions on every flop. Then each chain takes its own stretch of
    one maximal-length sequence, long enough that every flop of every chain
    holds a code of its own over the printed shifts. The codes are twice the
    register length, so that an inverted code seldom matches another place.
    """
    span = None
    for degree in sorted(LFSR_TAPS):
        span = longest + 2 * degree
        if 2 ** degree - 1 >= count * span:
            break
    else:
        raise AssertionError(f"no sequence long enough for {count} chains of {longest} flops")
    if lfsr_period(degree) != 2 ** degree - 1:
        raise AssertionError(f"LFSR of degree {degree} is not maximal")
    sequence = lfsr_bits(degree, 1, count * span)
    fill = longest + MARGIN
    order_start = fill + len(tag_bits(0)) + len(FLUSH_PATTERN)
    streams = []
    for index in range(count):
        streams.append("0" * fill + tag_bits(index) + FLUSH_PATTERN
                       + sequence[index * span:(index + 1) * span] + "0" * (longest + MARGIN))
    return {
        "streams": streams,
        "shifts": len(streams[0]),
        "fill": fill,
        "core": order_start + span - fill,
        "snapshot_first": order_start + longest,
        "snapshots": 2 * degree,
        "lfsr_degree": degree,
    }


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------
def command_netlist(args):
    texts = [read_text(path, "netlist") for path in args.netlists]
    with open(args.out, "w") as handle:
        for path, text in zip(args.netlists, texts):
            mapped, count = FLAVOR.subn(r"\1R", text)
            handle.write(mapped)
            handle.write("\n")
            print(f"netlist: {path}: {count} cells taken to their RVT equivalents")
    return 0


def command_prepare(args):
    slice_modules = read_modules(args.slice_netlist)
    if "hrs_slice" not in slice_modules:
        raise Unreadable(f"no module hrs_slice in {args.slice_netlist}")
    slice_cells = slice_modules["hrs_slice"]
    slice_chains = read_chains(args.slice_chains)
    failures = []
    keys = [str(k) for k in range(SCAN_CHAINS)]
    check_segments("hrs_slice", slice_chains, slice_cells, keys, failures)

    top_level = args.top_netlist is not None
    if top_level:
        top_modules = read_modules(args.top_netlist)
        if "hrs_top" not in top_modules:
            raise Unreadable(f"no module hrs_top in {args.top_netlist}")
        top_cells = top_modules["hrs_top"]
        for index in SLICE_ORDER:
            if top_cells.get(f"u_slice_{index}") != "hrs_slice":
                failures.append(f"hrs_top: no hrs_slice instance u_slice_{index}")

        # The synthesized top has no scan flops of its own, so each of its
        # segments is the lock-up latch alone.
        if args.top_segments == "empty":
            top_chains = {key: [] for key in keys + ["apb"]}
            scan_flops = [name for name, cell in top_cells.items() if SCAN_CELL.match(cell)]
            if scan_flops:
                failures.append(f"hrs_top: {len(scan_flops)} scan flops but no chain file, first {scan_flops[0]}")
        else:
            top_chains = read_chains(args.top_chains)
            check_segments("hrs_top", top_chains, top_cells, keys + ["apb"], failures)

    # Chains from scan_in to scan_out, each flop with its probe
    chains = []
    for key in keys:
        flops = []
        if top_level:
            flops += [("", name) for name in top_chains.get(key, [])]
            for index in SLICE_ORDER:
                flops += [(f"u_slice_{index}", name) for name in slice_chains.get(key, [])]
        else:
            flops += [("", name) for name in slice_chains.get(key, [])]
        chains.append({"name": key, "flops": flops})
    if top_level:
        chains.append({"name": "apb", "flops": [("", name) for name in top_chains.get("apb", [])]})

    longest = max(len(chain["flops"]) for chain in chains)
    if longest > MAX_CHAIN_FLOPS:
        failures.append(f"longest chain holds {longest} flops, above the limit of {MAX_CHAIN_FLOPS}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        print(f"SCAN FLUSH FAIL: {len(failures)} faults in the chain files against the netlists")
        return 1

    plan = stimulus(len(chains), longest)
    os.makedirs(args.dir, exist_ok=True)

    # Flop probes, bit g of flop_state is flop g in chain order
    total = sum(len(chain["flops"]) for chain in chains)
    lines = [
        f"localparam int    CHAINS         = {len(chains)};",
        f"localparam int    SHIFTS         = {plan['shifts']};",
        f"localparam int    FLOPS          = {max(total, 1)};",
        f"localparam int    SNAPSHOT_FIRST = {plan['snapshot_first']};",
        f"localparam int    SNAPSHOTS      = {plan['snapshots']};",
        f"localparam string STREAM_FILE    = \"{os.path.abspath(os.path.join(args.dir, 'scan_stream.mem'))}\";",
        "",
        "wire [FLOPS-1:0] flop_state;",
    ]
    bit = 0
    for chain in chains:
        chain["first_bit"] = bit
        for scope, name in chain["flops"]:
            path = ".".join(["dut"] + ([scope] if scope else []) + [verilog_name(name)])
            lines.append(f"assign flop_state[{bit}] = {path}.QN;")
            bit += 1
    if total == 0:
        lines.append("assign flop_state = 1'b0;")
    with open(os.path.join(args.dir, "scan_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # One line a shift, chain 0 in the last column
    with open(os.path.join(args.dir, "scan_stream.mem"), "w") as handle:
        for cycle in range(plan["shifts"]):
            handle.write("".join(stream[cycle] for stream in reversed(plan["streams"])) + "\n")

    with open(os.path.join(args.dir, "chains.json"), "w") as handle:
        json.dump({"level": "hrs_top" if top_level else "hrs_slice", "chains": chains, "flops": total,
                   "top_latches_only": top_level and args.top_segments == "empty", **plan}, handle)

    print(f"prepare: {len(chains)} chains, {total} flops, longest {longest}, "
          f"{plan['shifts']} shifts, {plan['snapshots']} flop snapshots from shift {plan['snapshot_first']}")
    return 0


def read_log(path):
    outputs = {}
    states = {}
    rose = fell = None
    ended = False
    for line in read_text(path, "simulation log").splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "OUT":
            outputs[int(fields[1])] = fields[2][::-1]
        elif len(fields) == 3 and fields[0] == "STATE":
            states[int(fields[1])] = fields[2][::-1]
        elif len(fields) == 2 and fields[0] == "ROSE":
            rose = fields[1][::-1]
        elif len(fields) == 2 and fields[0] == "FELL":
            fell = fields[1][::-1]
        elif line.startswith("FLUSH END"):
            ended = True
    return outputs, states, rose, fell, ended


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def transitions(bits):
    return sum(1 for a, b in zip(bits, bits[1:]) if a in "01" and b in "01" and a != b)


def expected_flop(stream, cycle, position):
    """Value of the flop at a position (1 for the first) while a shift is sampled."""
    value = stream[cycle - position]
    return invert(value) if position % 2 else value


def flop_places(plan, cycles):
    """Chain and position of each code that a flop can show, before the inversions."""
    places = {}
    longest = max(len(chain["flops"]) for chain in plan["chains"])
    for index, stream in enumerate(plan["streams"]):
        for position in range(1, longest + 1):
            places["".join(stream[cycle - position] for cycle in cycles)] = (index, position)
    return places


def place_of(observed, places, plan, index):
    candidates = []
    for code, parity in ((observed, 0), (invert(observed), 1)):
        place = places.get(code)
        if place and place[1] % 2 == parity:
            candidates.append(place)
    if not candidates:
        return observed
    chain, position = sorted(candidates, key=lambda place: place[0] != index)[0]
    if chain == index:
        return f"position {position}"
    return f"chain {plan['chain_names'][chain]} position {position}"


def judge_chain(index, chain, plan, outputs, states, rose, fell, places):
    stream = plan["streams"][index]
    shifts = plan["shifts"]
    fill = plan["fill"]
    flops = chain["flops"]
    length = len(flops)
    polarity = length % 2
    seen = "".join(outputs[cycle][index] for cycle in range(shifts))
    faults = []

    # Lag and polarity of the chain's own stream at scan_out
    measured = None
    for flipped in (polarity, 1 - polarity):
        expected = invert(stream) if flipped else stream
        core = expected[fill:fill + plan["core"]]
        start = seen.find(core)
        if start >= fill and seen[start - fill:] == expected[:shifts - start + fill]:
            measured = (start - fill, flipped)
            break

    if measured is None:
        crossed = None
        for other, other_stream in enumerate(plan["streams"]):
            for flipped in (0, 1):
                expected = invert(other_stream) if flipped else other_stream
                start = seen.find(expected[fill:fill + plan["core"]])
                if other != index and start >= 0 and crossed is None:
                    crossed = (other, start - fill)
        tail = seen[-(length + MARGIN):]
        if crossed is not None:
            faults.append(f"crossed with chain {plan['chain_names'][crossed[0]]} (its stream after {crossed[1]} shifts)")
        elif len(set(tail)) == 1:
            faults.append(f"broken, scan_out stuck at {tail[0]}")
        else:
            faults.append("broken, scan_out does not repeat its stream")
        lag = "-"
        toggles = f"{transitions(seen)} of {transitions(stream)}"
    else:
        lag, flipped = measured
        if lag != length:
            faults.append(f"length {lag}, expected {length}")
        if flipped != lag % 2:
            faults.append(f"polarity {'inverted' if flipped else 'direct'} after {lag} flops")
        toggles = f"{transitions(seen[lag:])} of {transitions(stream[:shifts - lag])}"

    # Every flop against its place in the chain file
    first = chain["first_bit"]
    cycles = sorted(states)
    misplaced = []
    unknown = 0
    for position, (scope, name) in enumerate(flops, 1):
        observed = "".join(states[cycle][first + position - 1] for cycle in cycles)
        if observed == "".join(expected_flop(stream, cycle, position) for cycle in cycles):
            continue
        label = f"{scope}.{name}" if scope else name
        if any(value not in "01" for value in observed):
            unknown += 1
            misplaced.append(f"{label} at position {position} holds {observed}")
        elif len(set(observed)) == 1:
            misplaced.append(f"{label} at position {position} is stuck at {observed[0]}")
        else:
            misplaced.append(f"{label} at position {position} holds {place_of(observed, places, plan, index)}")
    if misplaced:
        faults.append(f"{len(misplaced)} flops out of order ({unknown} unknown), first {misplaced[0]}"
                      + (f", then {misplaced[1]}" if len(misplaced) > 1 else ""))

    toggled = sum(1 for bit in range(first, first + length) if rose[bit] == "1" and fell[bit] == "1")
    if toggled != length:
        faults.append(f"{length - toggled} flops never both rose and fell")

    return {
        "chain": chain["name"],
        "expected": length,
        "measured": lag,
        "transitions": toggles,
        "toggled": toggled,
        "in_order": length - len(misplaced),
        "faults": faults,
    }


def command_report(args):
    plan = json.loads(read_text(os.path.join(args.dir, "chains.json"), "chain list"))
    chains = plan["chains"]
    plan["chain_names"] = [chain["name"] for chain in chains]
    outputs, states, rose, fell, ended = read_log(os.path.join(args.dir, "sim.log"))
    if not ended or rose is None or fell is None or len(outputs) != plan["shifts"] \
            or len(states) != plan["snapshots"]:
        print(f"FAIL  the simulation ended after {len(outputs)} of {plan['shifts']} shifts")
        print("SCAN FLUSH FAIL: no complete flush in the simulation log")
        return 1
    widths = {len(bits) for bits in outputs.values()}
    if widths != {len(chains)} or len(rose) != max(plan["flops"], 1):
        print(f"FAIL  the simulation log has {widths} scan outputs a shift for {len(chains)} chains")
        print("SCAN FLUSH FAIL: simulation log does not match the chain list")
        return 1

    places = flop_places(plan, sorted(states))
    results = [judge_chain(index, chain, plan, outputs, states, rose, fell, places)
               for index, chain in enumerate(chains)]

    header = (f"{'chain':>5}  {'expected':>8}  {'measured':>8}  {'transitions':>11}  "
              f"{'toggled':>7}  {'in order':>8}  verdict")
    lines = [
        f"Scan flush of {plan['level']}: {len(chains)} chains, {plan['flops']} flops, "
        f"{plan['shifts']} shifts, flop states at shifts {plan['snapshot_first']} to "
        f"{plan['snapshot_first'] + plan['snapshots'] - 1}",
        "Expected lengths count flops only, since a lock-up latch adds no shift.",
    ]
    if plan["top_latches_only"]:
        lines.append("The top netlist has no scan flops of its own, so each top segment is its lock-up latch.")
    lines += ["", header]
    for result in results:
        verdict = "pass" if not result["faults"] else "FAIL"
        lines.append(f"{result['chain']:>5}  {result['expected']:>8}  {result['measured']:>8}  "
                     f"{result['transitions']:>11}  {result['toggled']:>7}  {result['in_order']:>8}  {verdict}")
    lines.append("")
    failed = [result for result in results if result["faults"]]
    for result in failed:
        for fault in result["faults"]:
            lines.append(f"FAIL  chain {result['chain']}: {fault}")
    longest = max(result["expected"] for result in results)
    if failed:
        lines.append(f"SCAN FLUSH FAIL: {len(failed)} of {len(results)} chains fail")
    else:
        lines.append(f"SCAN FLUSH PASS: {len(results)} chains, {plan['flops']} flops, longest {longest}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.dir, "report.txt"), "w") as handle:
        handle.write(text)
    print(text, end="")
    return 1 if failed else 0


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("out")
    netlist.add_argument("netlists", nargs="+")

    prepare = commands.add_parser("prepare")
    prepare.add_argument("dir")
    prepare.add_argument("--slice-netlist", required=True)
    prepare.add_argument("--slice-chains", required=True)
    prepare.add_argument("--top-netlist")
    top_source = prepare.add_mutually_exclusive_group()
    top_source.add_argument("--top-chains")
    top_source.add_argument("--top-segments", choices=["empty"])

    report = commands.add_parser("report")
    report.add_argument("dir")

    args = parser.parse_args(argv[1:])
    if args.command == "prepare" and args.top_netlist and not (args.top_chains or args.top_segments):
        parser.error("--top-netlist needs --top-chains or --top-segments empty")
    try:
        return {"netlist": command_netlist, "prepare": command_prepare, "report": command_report}[args.command](args)
    except Unreadable as error:
        print(f"scan_flush.py: {error}")
        if args.command != "netlist":
            print("SCAN FLUSH FAIL: an input cannot be read")
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
