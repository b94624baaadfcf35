#!/usr/bin/env python3
"""Standard cells, flip-flops and cell area per unit of synthesized flat netlists, as an rst list-table."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOP = "top level"


class InputError(Exception):
    pass


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the Liberty {path}: {error.strerror}")

    library = {}
    depth = 0
    cell = pin = None
    for line in text.splitlines():
        line = line.strip()
        if depth == 1 and (match := re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)):
            cell = library[match.group(1)] = {"area": None, "outputs": set(), "flop": False}
        elif cell is not None and depth == 2:
            if match := re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', line):
                pin = match.group(1)
            elif match := re.match(r"area\s*:\s*([\d.eE+-]+)", line):
                cell["area"] = float(match.group(1))
            elif re.match(r"ff\s*\(", line):
                cell["flop"] = True
        elif pin is not None and depth == 3 and re.match(r'direction\s*:\s*"?output', line):
            cell["outputs"].add(pin)
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            cell = None

    missing = [name for name, cell in library.items() if cell["area"] is None]
    if not library or missing:
        raise InputError(f"{path} is not a cell Liberty (cells {len(library)}, without area {missing[:3]})")
    return library


def bits(declaration):
    """Net names of a port declaration such as 'output [7:0] scan_out'."""
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*([\w$]+)\s*$", declaration)
    if not match:
        return []
    high, low, name = match.groups()
    if high is None:
        return [name]
    step = 1 if int(low) <= int(high) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise InputError(f"cannot read the netlist {path}: {error.strerror}")

    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"^\s*module\s", text, re.M)
    if len(modules) != 1:
        raise InputError(f"{path} holds {len(modules)} modules, not one flat module")

    outputs = set()
    for declaration in re.findall(r"^\s*output\s+([^;]+);", text, re.M):
        for part in declaration.split(","):
            outputs.update(bits(part))

    instances = []
    statement = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)
    body = text[text.index(");") + 2:]
    for master, name, pins in statement.findall(body):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        nets = {}
        for pin, value in connection.findall(pins):
            if value.startswith("{"):
                nets[pin] = [net.lstrip("\\") for net in re.findall(r"\\\S+|[^\s,]+", value[1:-1])]
            else:
                nets[pin] = [value.lstrip("\\")] if value else []
        instances.append((master, name.lstrip("\\"), nets))
    if not instances:
        raise InputError(f"{path} holds no cell instances")
    return instances, outputs


def unit_of(name):
    return name.split(".", 1)[0] if "." in name else None


def measure(instances, outputs, library, macro_patterns):
    macros = defaultdict(lambda: [0, 0])
    standard = []
    for master, name, nets in instances:
        if master in library:
            standard.append((master, name, nets))
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in macro_patterns):
            macros[master][0] += 1
        else:
            raise InputError(f"cell {master} (instance {name}) is not in the Liberty and not a macro")
    shares = unit_shares(instances, outputs, library)

    cells = defaultdict(float)
    flops = defaultdict(int)
    area = defaultdict(float)
    for index, (master, name, _) in enumerate(instances):
        if master not in library:
            continue
        for unit, part in shares[index].items():
            cells[unit] += part
            area[unit] += part * library[master]["area"]
        if library[master]["flop"]:
            flops[next(iter(shares[index]))] += 1
    return cells, flops, area, len(standard), dict(macros)


def unit_shares(instances, outputs, library):
    """Each instance's parts of the units, by index."""
    # Loads of every net, macro pins included
    loads = defaultdict(list)
    for index, (master, name, nets) in enumerate(instances):
        driving = library[master]["outputs"] if master in library else set()
        for pin, pin_nets in nets.items():
            if pin not in driving:
                for net in pin_nets:
                    loads[net].append(index)

    # Each unnamed gate is shared out over the units of the cells that it drives.
    shares = {}

    def fixed_share(index):
        master, name, _ = instances[index]
        if unit_of(name):
            return {unit_of(name): 1.0}
        if master not in library or library[master]["flop"] or not library[master]["outputs"]:
            return {TOP: 1.0}
        return None

    for start in range(len(instances)):
        if start in shares:
            continue
        stack = [(start, False)]
        while stack:
            index, expanded = stack.pop()
            if index in shares and shares[index] is not None:
                continue
            share = fixed_share(index)
            if share is not None:
                shares[index] = share
                continue
            master, _, nets = instances[index]
            driven = [net for pin in library[master]["outputs"] for net in nets.get(pin, [])]
            if not expanded:
                # Mark the gate as in progress, so that a loop through it adds nothing
                shares[index] = None
                stack.append((index, True))
                stack.extend((load, False) for net in driven for load in loads[net] if load not in shares)
                continue
            total = defaultdict(float)
            count = 0
            for net in driven:
                if net in outputs:
                    total[TOP] += 1.0
                    count += 1
                for load in loads[net]:
                    for unit, part in (shares.get(load) or {}).items():
                        total[unit] += part
                    count += 1 if shares.get(load) else 0
            shares[index] = {unit: part / count for unit, part in total.items()} if count else {TOP: 1.0}
    return shares


def whole_counts(fractions, total):
    # Largest remainder, so that the rounded rows add up to the total
    counts = {unit: int(value) for unit, value in fractions.items()}
    order = sorted(fractions, key=lambda unit: int(fractions[unit]) - fractions[unit])
    for unit in order[:total - sum(counts.values())]:
        counts[unit] += 1
    return counts


def table(columns, labels):
    units = set()
    for cells, _, _, _, _ in columns:
        units.update(cells)
    units.discard(TOP)
    first = columns[0][0]
    order = sorted(units, key=lambda unit: (-first.get(unit, 0.0), unit)) + [TOP]

    header = ["unit"]
    for label in labels:
        header += [f"{label} cells", f"{label} flip-flops", f"{label} area (um2)"]
    rows = [header]
    counted = [whole_counts(cells, total) for cells, _, _, total, _ in columns]
    for unit in order:
        row = [unit]
        for (cells, flops, area, _, _), counts in zip(columns, counted):
            row += [f"{counts.get(unit, 0):,}", f"{flops.get(unit, 0):,}", f"{area.get(unit, 0.0):,.0f}"]
        rows.append(row)

    row = ["standard cells"]
    for cells, flops, area, total, _ in columns:
        row += [f"{total:,}", f"{sum(flops.values()):,}", f"{sum(area.values()):,.0f}"]
    rows.append(row)
    row = ["macros, not in the total"]
    for *_, macros in columns:
        row += [f"{sum(count for count, _ in macros.values()):,}", "", ""]
    rows.append(row)

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}".rstrip() for value in row[1:])
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="synthesized flat netlists, one column group each")
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty, for areas and pin directions")
    parser.add_argument("--label", action="append", default=[], help="column label of each netlist, in order")
    parser.add_argument("--macro", action="append", default=[], help="master pattern of macros (default RM_*)")
    args = parser.parse_args()
    labels = args.label + args.netlists[len(args.label):]
    if len(labels) != len(args.netlists):
        parser.error("more labels than netlists")

    try:
        library = read_liberty(args.liberty)
        columns = [measure(*read_netlist(path), library, args.macro or ["RM_*"]) for path in args.netlists]
    except InputError as error:
        print(f"unit_size: {error}", file=sys.stderr)
        return 1
    print(table(columns, labels))
    return 0


if __name__ == "__main__":
    sys.exit(main())
