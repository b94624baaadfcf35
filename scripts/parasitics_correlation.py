#!/usr/bin/env python3
"""Flow's parasitics and timing of a final layout beside sign-off's."""

import argparse
import json
import re
import statistics
import sys

RESISTANCE_UNITS = {"OHM": 1.0, "KOHM": 1e3}
CAPACITANCE_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


class ReadError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Each net's total capacitance (pF) and summed resistance (ohm)."""
    units = {}
    names = {}
    nets = {}
    net = None
    section = None
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("*R_UNIT", "*C_UNIT"):
                table = RESISTANCE_UNITS if key == "*R_UNIT" else CAPACITANCE_UNITS
                if len(words) != 3 or words[2].upper() not in table:
                    raise ReadError(f"{path}:{number}: cannot read {key}")
                units[key] = float(words[1]) * table[words[2].upper()]
                continue
            if key == "*NAME_MAP":
                section = "map"
                continue
            if key == "*D_NET":
                if net is not None:
                    raise ReadError(f"{path}:{number}: net {net[0]} has no *END")
                if len(units) != 2:
                    raise ReadError(f"{path}: no *R_UNIT or *C_UNIT before the first net")
                name = plain(names.get(words[1], words[1]))
                net = [name, float(words[2]) * units["*C_UNIT"], 0.0]
                section = None
                continue
            if section == "map" and key.startswith("*") and len(words) == 2:
                names[key] = words[1]
                continue
            if net is None:
                continue
            if key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = None
            elif key == "*END":
                nets[net[0]] = (net[1], net[2])
                net = None
                section = None
            elif section == "res":
                if len(words) != 4:
                    raise ReadError(f"{path}:{number}: cannot read a resistor of net {net[0]}")
                net[2] += float(words[3]) * units["*R_UNIT"]
    if net is not None:
        raise ReadError(f"{path}: ends inside net {net[0]}")
    if not nets:
        raise ReadError(f"{path}: no nets")
    return nets


def read_cut_layers(lef_paths):
    """Cut layer of each via of the technology LEF."""
    cuts = set()
    vias = {}
    for path in lef_paths:
        layer = via = None
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"{path}: {error.strerror}")
        with handle:
            for line in handle:
                line = line.split("#")[0].strip()
                found = re.match(r"LAYER\s+(\S+)$", line)
                if found and via is None:
                    layer = found.group(1)
                    continue
                if layer and re.match(r"TYPE\s+CUT\b", line):
                    cuts.add(layer)
                found = re.match(r"VIA\s+(\S+)", line, re.I)
                if found and not line.upper().startswith("VIARULE"):
                    via = found.group(1)
                    continue
                found = re.match(r"LAYER\s+(\S+)\s*;", line)
                if via and found and found.group(1) in cuts:
                    vias[via] = found.group(1)
                found = re.match(r"END\s+(\S+)", line)
                if found and found.group(1) in (via, layer):
                    layer = via = None
    if not vias:
        raise ReadError("no vias in " + " ".join(lef_paths))
    return vias


def read_def_routes(path, wanted, vias):
    """Wire length (um) on each layer and via count by cut layer of some nets."""
    token = re.compile(r"[()]|[^\s()]+")
    routes = {}
    units = None
    inside = False
    text = []
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("VIAS "):
                inside = "vias"
                continue
            if inside == "vias":
                if line.startswith("END VIAS"):
                    inside = False
                    continue
                found = re.search(r"^\s*-\s+(\S+).*\+\s*LAYERS\s+\S+\s+(\S+)\s+\S+", line)
                if found:
                    vias[found.group(1)] = found.group(2)
                continue
            if line.startswith("NETS "):
                inside = "nets"
                continue
            if inside != "nets":
                continue
            if line.startswith("END NETS"):
                break
            text.append(line)
            if not line.rstrip().endswith(";"):
                continue
            words = token.findall("".join(text))
            text = []
            if len(words) < 2 or words[0] != "-" or plain(words[1]) not in wanted:
                continue
            route = {}
            layer = last = None
            index = 0
            while index < len(words):
                word = words[index]
                if word in ("ROUTED", "NEW", "FIXED", "COVER"):
                    layer, last = words[index + 1], None
                    index += 2
                    if index < len(words) and words[index] == "TAPER":
                        index += 1
                    elif index < len(words) and words[index] == "TAPERRULE":
                        index += 2
                    continue
                if word == "+":
                    layer = None
                elif word == "RECT":
                    index += 7
                    continue
                elif word == "(" and layer:
                    close = words.index(")", index)
                    x, y = words[index + 1], words[index + 2]
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None:
                        length = (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                        route[layer] = route.get(layer, 0.0) + length
                    last = point
                    index = close + 1
                    continue
                elif layer and last is not None and word in vias:
                    route[vias[word]] = route.get(vias[word], 0) + 1
                index += 1
            routes[plain(words[1])] = route
    if units is None or not routes and wanted:
        raise ReadError(f"{path}: no routed nets read")
    return routes


def figure(figures, names, source):
    for name in names:
        if name in figures:
            return float(figures[name])
    raise ReadError(f"{source}: no figure {' or '.join(names)}")


def read_figures(path):
    figures = {}
    try:
        with open(path) as handle:
            for line in handle:
                name, value = line.split()
                figures[name] = float(value)
    except OSError as error:
        raise ReadError(f"{path}: {error.strerror}")
    except ValueError:
        raise ReadError(f"{path}: cannot read the flow's figures")
    if not figures:
        raise ReadError(f"{path}: no figures")
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--figures", required=True, help="flow's figures from parasitics_correlation.tcl")
    parser.add_argument("--figures-signoff-rc", required=True,
                        help="the same figures from the flow's timer on sign-off's parasitics")
    parser.add_argument("--report", required=True, help="sign-off's report.json")
    parser.add_argument("--corner", action="append", required=True, metavar="NAME=FLOW.spef,SIGNOFF.spef")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the nets' layers and vias")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF, for the vias' cut layers")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()

    flow = read_figures(args.figures)
    flow_signoff_rc = read_figures(args.figures_signoff_rc)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReadError(f"{args.report}: {error.strerror}")
    except ValueError:
        raise ReadError(f"{args.report}: cannot read sign-off's report")
    signoff = report.get("figures")
    if not isinstance(signoff, dict):
        raise ReadError(f"{args.report}: no figures")

    corners = []
    for entry in args.corner:
        found = re.match(r"(\w+)=([^,]+),(.+)$", entry)
        if not found:
            raise ReadError(f"--corner {entry}: not NAME=FLOW.spef,SIGNOFF.spef")
        corners.append(found.groups())
    libraries = {name: signoff_spef.rsplit("/", 1)[-1].rsplit(".", 1)[0] for name, _, signoff_spef in corners}

    rows = []
    for corner in ("slow", "fast"):
        if corner not in libraries:
            raise ReadError(f"no --corner {corner}")
        for side in ("setup", "hold"):
            names = [f"{side}_slack_{args.mode}_{libraries[corner]}_ns", f"{side}_slack_{args.mode}_{corner}_ns"]
            rows.append((f"{side} slack, {corner} (ns)", figure(flow, [f"{side}_{corner}"], args.figures),
                         figure(flow_signoff_rc, [f"{side}_{corner}"], args.figures_signoff_rc),
                         figure(signoff, names, args.report)))
    rows.append(("clock-pin slew, typical (ps)", figure(flow, ["clock_slew_typ"], args.figures),
                 figure(flow_signoff_rc, ["clock_slew_typ"], args.figures_signoff_rc),
                 figure(signoff, ["clock_slew_ps"], args.report)))

    print(f"Timing in mode {args.mode}: the flow's scenes on its own extraction (flow), the flow's scenes on")
    print("sign-off's extraction (flow, s-o RC), and sign-off's report. The first difference is the")
    print("extraction's and the timer's together, the second the timer's alone.")
    print(f"{'figure':<30} {'flow':>9} {'flow, s-o RC':>13} {'sign-off':>9} {'flow - s-o':>11} {'(s-o RC) - s-o':>15}")
    for name, ours, ours_rc, theirs in rows:
        print(f"{name:<30} {ours:9.3f} {ours_rc:13.3f} {theirs:9.3f} {ours - theirs:11.3f} {ours_rc - theirs:15.3f}")

    vias = read_cut_layers(args.lef)
    tops = {}
    for corner, flow_spef, signoff_spef in corners:
        ours = read_spef(flow_spef)
        theirs = read_spef(signoff_spef)
        common = [name for name in theirs if name in ours]
        wired = [name for name in theirs if theirs[name][1] > 0]
        missing = [name for name in wired if name not in ours]
        if missing:
            raise ReadError(f"{flow_spef}: {len(missing)} nets of sign-off's extraction missing, first {missing[0]}")
        both = [name for name in common if ours[name][1] > 0 and theirs[name][1] > 0]
        if not both:
            raise ReadError(f"{flow_spef}, {signoff_spef}: no net with resistance in both")
        resistance = [ours[name][1] / theirs[name][1] for name in both]
        capacitance = [ours[name][0] / theirs[name][0] for name in common if theirs[name][0] > 0]
        total_r = sum(ours[name][1] for name in common) / sum(theirs[name][1] for name in common)
        total_c = sum(ours[name][0] for name in common) / sum(theirs[name][0] for name in common)
        print()
        print(f"Parasitics at {corner}: {flow_spef} against {signoff_spef}")
        print(f"  nets compared {len(common)}, in the flow's file only {len(ours) - len(common)}, "
              f"in sign-off's only {len(theirs) - len(common)}")
        print(f"  resistance, flow over sign-off: total {total_r:.3f}, median by net {statistics.median(resistance):.3f}")
        print(f"  capacitance, flow over sign-off: total {total_c:.3f}, median by net {statistics.median(capacitance):.3f}")
        worst = sorted(common, key=lambda name: (-abs(ours[name][1] - theirs[name][1]), name))[:args.top]
        tops[corner] = [(name, ours[name], theirs[name]) for name in worst]

    wanted = {name for rows_ in tops.values() for name, _, _ in rows_}
    routes = read_def_routes(args.def_file, wanted, vias)
    width = max(len(name) for name in wanted)
    for corner, worst in tops.items():
        print()
        print(f"Nets with the largest resistance difference at {corner} (ohm, fF)")
        print(f"{'net':<{width}} {'R flow':>9} {'R s-o':>9} {'ratio':>6} {'C flow':>8} {'C s-o':>8}  wires (um); vias")
        for name, ours, theirs in worst:
            if name not in routes:
                raise ReadError(f"{args.def_file}: no routes of net {name}")
            route = routes[name]
            wires = " ".join(f"{layer} {value:.0f}" for layer, value in sorted(route.items()) if isinstance(value, float))
            cuts = " ".join(f"{layer}x{value}" for layer, value in sorted(route.items()) if isinstance(value, int))
            ratio = ours[1] / theirs[1] if theirs[1] else float("inf")
            print(f"{name:<{width}} {ours[1]:9.1f} {theirs[1]:9.1f} {ratio:6.3f} {ours[0] * 1e3:8.2f} "
                  f"{theirs[0] * 1e3:8.2f}  {wires}; {cuts}")


if __name__ == "__main__":
    try:
        main()
    except ReadError as error:
        print(f"parasitics correlation: {error}", file=sys.stderr)
        sys.exit(1)
