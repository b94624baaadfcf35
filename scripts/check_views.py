#!/usr/bin/env python3
"""Read the hand-off views back as the chip would, each in a fresh session, and fail on any miss.

    check_views.py --views DIR --design NAME --work DIR --map LAYER_MAP
        [--lef FILE] [--liberty CORNER=FILE] [--sdc MODE=FILE] [--gds FILE]

The LEF is read by openroad with the technology LEF, the Liberty models by
sta at each corner, the netlist with each mode's constraints and the
parasitics by sta at each corner, and the GDS by KLayout. The options replace
single views, for trying the check on a damaged copy.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import time

CORNERS = ("slow", "fast")
# Each mode's constraints, and the value at which they hold scan_mode and scan_en
MODES = {"func": "0", "shift": "1"}
SESSIONS_AT_ONCE = 4
# Commands that the chip's timer takes in an SDC. Anything else, such as
# sourcing sign-off's procedures, would leave the constraints unresolved.
SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups",
    "set_clock_uncertainty", "set_clock_latency", "set_clock_transition", "set_propagated_clock",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay",
    "set_false_path", "set_multicycle_path", "set_disable_timing", "set_case_analysis", "set_load",
    "set_driving_cell", "set_input_transition", "set_timing_derate", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_ideal_network", "set_sense", "set_data_check", "group_path",
}
# A signal pin may stop this far short of the outline and still count as on its edge.
REACH_UM = 1.0
# A fast clock-to-output must be at most this share of its slow twin. The
# kit's cells run about twice as fast at the fast corner, so a fast view that
# carries slow values stands out.
FAST_RATIO = 0.8
SCRIPTS = os.path.dirname(os.path.abspath(__file__))


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def verdict(self, ok, text):
        print(f"{'ok' if ok else 'FAIL':4} {text}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok


def read_dump(path):
    """Lines of a session's dump split into words, or None unless it ran to its end."""
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    return lines if lines and lines[-1] == ["end"] else None


def start(tool, script, log, **settings):
    environment = dict(os.environ, **settings)
    command = [tool, "-no_init", "-no_splash", "-exit", os.path.join(SCRIPTS, script)]
    return subprocess.Popen(command, env=environment, stdout=open(log, "w"), stderr=subprocess.STDOUT)


def run_sessions(sessions, limit=SESSIONS_AT_ONCE):
    """Run (tool, script, log, settings) sessions, at most limit of them at a time."""
    waiting = list(sessions)
    running = []
    while waiting or running:
        while waiting and len(running) < limit:
            tool, script, log, settings = waiting.pop(0)
            running.append(start(tool, script, log, **settings))
        time.sleep(0.5)
        running = [process for process in running if process.poll() is None]


def messages(log, kinds=("Warning", "WARNING", "Error", "ERROR")):
    with open(log) as handle:
        return [line.rstrip() for line in handle if any(kind in line for kind in kinds)]


# Rectilinear geometry in database units

def union_area(boxes):
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for low, high in zip(ys, ys[1:]):
        spans = sorted((box[0], box[2]) for box in boxes if box[1] <= low and high <= box[3])
        covered = 0
        end = None
        for x0, x1 in spans:
            if end is None or x0 > end:
                covered += x1 - x0
                end = x1
            elif x1 > end:
                covered += x1 - end
                end = x1
        area += covered * (high - low)
    return area


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def outline_edges(points):
    return [(points[index], points[(index + 1) % len(points)]) for index in range(len(points))]


def nearest_edge(box, edges):
    """The outline edge facing the box with the least gap, the gap, and the box drawn out to it."""
    best = None
    for (ax, ay), (bx, by) in edges:
        if ax == bx and min(ay, by) <= box[1] and box[3] <= max(ay, by):
            gap = max(ax - box[2], box[0] - ax, 0)
            grown = (min(box[0], ax), box[1], max(box[2], ax), box[3])
        elif ay == by and min(ax, bx) <= box[0] and box[2] <= max(ax, bx):
            gap = max(ay - box[3], box[1] - ay, 0)
            grown = (box[0], min(box[1], ay), box[2], max(box[3], ay))
        else:
            continue
        if best is None or gap < best[1]:
            best = (((ax, ay), (bx, by)), gap, grown)
    return best


def edge_name(edge, width, height):
    (ax, ay), (bx, by) = edge
    if ax == bx:
        return "west" if ax == 0 else "east" if ax == width else "notch"
    return "south" if ay == 0 else "north" if ay == height else "notch"


# Netlist, from sta's reading of it

class Netlist:
    def __init__(self, lines):
        self.ports = {}
        self.clocks = set()
        self.clock_sources = {}
        self.masters = {}
        self.slack = {}
        self.summary = {}
        self.findings = []
        self.unread = []
        for words in lines:
            if words[0] == "port":
                name, direction, loads, case, value, late, early = words[1:8]
                self.ports[name] = dict(direction=direction, loads=int(loads), case=case, value=value,
                                        late=int(late) > 0, early=int(early) > 0)
            elif words[0] == "clock":
                self.clocks.add(words[2])
                self.clock_sources.setdefault(words[1], []).append(words[2])
            elif words[0] == "finding":
                self.findings.append((words[1], words[2], words[3] == "1"))
            elif words[0] == "master":
                self.masters[words[1]] = (words[2], int(words[3]))
            elif words[0] == "slack":
                self.slack[words[1]] = (words[2], words[3])
            elif words[0] == "instances":
                self.summary = dict(zip(words[0::2], (int(word) for word in words[1::2])))
            elif words != ["end"]:
                self.unread.append(" ".join(words))

    def signal_ports(self):
        return {name: port["direction"] for name, port in self.ports.items()}


def check_netlist(report, corner, netlist, log, spef_nets):
    if not report.verdict(netlist is not None and not netlist.unread,
                          f"{corner}: the timer reads the netlist, constraints and parasitics"
                          + (f", {len(netlist.unread)} lines of its dump not understood: {netlist.unread[0]}"
                             if netlist and netlist.unread else "")):
        print("\n".join(open(log).read().splitlines()[-12:]))
        return
    text = open(log).read()
    steps = dict(re.findall(r"^STEP (\w+)\n(.*?)(?=^STEP |\Z)", text, re.M | re.S))
    linking = text.split("STEP sdc")[0]
    problems = [line for line in linking.splitlines() if "not found" in line or "black box" in line.lower()]
    report.verdict(netlist.summary.get("unlinked", 1) == 0 and not problems,
                   f"{corner}: netlist links, {netlist.summary.get('instances', 0):,} instances, "
                   f"{netlist.summary.get('unlinked', '?')} without a cell" + (f" ({problems[0]})" if problems else ""))
    sdc = [line for line in steps.get("sdc", "").splitlines() if re.search(r"warning|error", line, re.I)]
    unmatched = [line for line in sdc if "not found" in line]
    report.verdict(not sdc, f"{corner}: SDC reads without a message" + (f" ({len(sdc)}: {sdc[0]})" if sdc else "")
                   + (f", {len(unmatched)} constraints match nothing" if unmatched else ""))
    spef = [line for line in steps.get("spef", "").splitlines() if re.search(r"warning|error", line, re.I)]
    annotation = steps.get("annotation", "")
    partial = re.findall(r"Found (\d+) partially unannotated", annotation)
    loaded = re.findall(r"^Unannotated drivers with loads: (\d+)(.*)$", annotation, re.M)
    open_outputs = re.findall(r"^Unannotated open outputs: (\d+)$", annotation, re.M)
    complete = (not spef and len(partial) == 1 and int(partial[0]) == 0 and len(loaded) == 1
                and int(loaded[0][0]) == 0 and len(open_outputs) == 1)
    report.verdict(complete,
                   f"{corner}: SPEF annotates every net with a load ({spef_nets:,} nets in the SPEF, "
                   f"{netlist.summary.get('nets', 0):,} in the netlist, unannotated drivers with loads "
                   f"{loaded[0][0] + loaded[0][1] if loaded else '?'}, partly annotated {partial[0] if partial else '?'}, "
                   f"open outputs without wire {open_outputs[0] if open_outputs else '?'})"
                   + (f" ({spef[0]})" if spef else ""))
    for kind in ("setup", "hold"):
        slack, endpoint = netlist.slack.get(kind, ("none", "none"))
        try:
            value = f"{float(slack):+.3f} ns at {endpoint}"
        except ValueError:
            value = None
        report.verdict(value is not None, f"{corner}: {kind} reported, worst slack {value or 'missing'}")

    # An endpoint without a clocked check, or an input without a budget, is
    # a miss unless all its paths end in a set_max_delay.
    def excused(kind, whole):
        return whole and ("unconstrained-endpoint" in kind or "missing-set_input_delay" in kind)

    bounded = sorted({name for kind, name, whole in netlist.findings if excused(kind, whole)})
    misses = {}
    for kind, name, whole in netlist.findings:
        if not excused(kind, whole):
            misses.setdefault(kind.replace("-", " "), []).append(name)
    report.verdict(not misses, f"{corner}: every endpoint clocked and constrained"
                   + "".join(f", {len(names)} {kind} ({' '.join(names[:3])}{' ...' if len(names) > 3 else ''})"
                             for kind, names in sorted(misses.items())))
    if bounded:
        print(f"     bounded by set_max_delay alone: {' '.join(bounded)}")


def sdc_commands(path):
    """The file's commands as (line, words), and the lines that end no command."""
    commands = []
    problems = []
    text = ""
    first = None
    for number, line in enumerate(open(path), 1):
        stripped = line.strip()
        if not text and (not stripped or stripped.startswith("#")):
            if stripped.endswith("\\"):
                problems.append(f"line {number}: comment runs on into the next line")
            continue
        if first is None:
            first = number
        if stripped.endswith("\\"):
            text += stripped[:-1] + " "
            continue
        text += stripped
        braces = brackets = 0
        for character in text:
            if character == "{":
                braces += 1
            elif character == "}":
                braces -= 1
            elif braces == 0 and character == "[":
                brackets += 1
            elif braces == 0 and character == "]":
                brackets -= 1
        if braces or brackets:
            text += " "
            continue
        commands.append((first, text.split()))
        text = ""
        first = None
    if text:
        problems.append(f"line {first}: command not closed at the end of the file")
    return commands, problems


def check_sdc(report, mode, path, netlist):
    """Plain SDC for the chip's timer, port budgets against reference pins, and the mode's scan controls."""
    commands, problems = sdc_commands(path)
    foreign = [f"line {number}: {words[0]}" for number, words in commands if words[0] not in SDC_COMMANDS]
    report.verdict(commands and not problems and not foreign,
                   f"{mode} SDC: {len(commands):,} commands, all plain SDC"
                   + (f", {len(problems)} unparsed: {'; '.join(problems[:3])}" if problems else "")
                   + (f", {len(foreign)} not SDC: {'; '.join(foreign[:3])}" if foreign else ""))

    delays = [(number, words) for number, words in commands if words[0] in ("set_input_delay", "set_output_delay")]
    loose = [number for number, words in delays if "-reference_pin" not in words]
    report.verdict(delays and not loose, f"{mode} SDC: every one of {len(delays):,} port delays counts from a reference pin"
                   + (f", {len(loose)} from the clock's edge at the pin (lines {' '.join(map(str, loose[:5]))})" if loose else ""))

    if netlist is None:
        report.verdict(False, f"{mode} SDC: scan controls and clocks read by the timer")
        return
    wanted = MODES[mode]
    held = {name: netlist.ports.get(name, {}).get("case", "missing") for name in ("scan_mode", "scan_en")}
    report.verdict(all(value == wanted for value in held.values()),
                   f"{mode} SDC: scan_mode and scan_en held at {wanted}"
                   + ("" if all(value == wanted for value in held.values())
                      else f" ({', '.join(f'{name} {value}' for name, value in held.items())})"))
    print("     clocks: " + ", ".join(f"{clock} ({' '.join(sorted(sources))})"
                                      for clock, sources in sorted(netlist.clock_sources.items())))


# LEF

def check_lef(report, lines, log, netlist):
    if not report.verdict(lines is not None, "LEF: openroad reads it with the technology LEF"):
        print("\n".join(open(log).read().splitlines()[-12:]))
        return
    noise = messages(log)
    report.verdict(not noise, f"LEF: read without a warning" + (f" ({len(noise)}: {noise[0]})" if noise else ""))

    units = 1000
    routing = []
    vertical_layers = horizontal_layers = []
    groups = []
    pins = {}
    obstructions = {}
    polygons = []
    macro = None
    top_layer = None
    for words in lines:
        kind = words[0]
        if kind == "units":
            units = int(words[1])
        elif kind == "layer" and words[2] == "ROUTING":
            routing.append(words[1])
        elif kind == "top_layer":
            top_layer = words[1]
        elif kind == "pin_layers":
            if words[1] == "vertical":
                vertical_layers = words[2:]
            else:
                horizontal_layers = words[2:]
        elif kind == "pin_group":
            groups.append((words[1], words[2]))
        elif kind == "macro":
            macro = (words[2], int(words[3]), int(words[4]))
        elif kind == "pin":
            name, use, direction, layer = words[1:5]
            pin = pins.setdefault(name, dict(use=use, direction=direction, boxes=[]))
            pin["boxes"].append((layer, tuple(int(value) for value in words[5:9])))
        elif kind == "obstruction":
            obstructions.setdefault(words[1], []).append(tuple(int(value) for value in words[2:6]))
        elif kind == "polygon":
            values = [int(value) for value in words[2:]]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) > 1 and points[0] == points[-1]:
                points.pop()
            polygons.append((words[1], points))

    kind, width, height = macro
    report.verdict(kind == "BLOCK", f"LEF: macro of class {kind}, {width / units:.2f} x {height / units:.2f} um")

    # Outline
    # Without an outline polygon the bounding box stands in, so that the
    # checks below still run.
    outline = [points for layer, points in polygons if layer == "OVERLAP"]
    if not report.verdict(len(outline) == 1, f"LEF: outline given as one OVERLAP polygon ({len(outline)} found)"):
        outline = [[(0, 0), (width, 0), (width, height), (0, height)]]
    outline = outline[0]
    edges = outline_edges(outline)
    rectilinear = all(ax == bx or ay == by for (ax, ay), (bx, by) in edges)
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [(x, y) for x, y in outline if x not in (0, width) and y not in (0, height)]
    notch = None
    if rectilinear and len(outline) == 6 and len(inner) == 1 and (width, height) not in outline:
        notch = (width - inner[0][0], height - inner[0][1])
    report.verdict(notch is not None and (min(xs), min(ys), max(xs), max(ys)) == (0, 0, width, height),
                   "LEF: L-shaped outline with the notch at the north-east corner" +
                   (f", notch {notch[0] / units:.2f} x {notch[1] / units:.2f} um" if notch else f" ({outline})"))
    overlap_boxes = obstructions.pop("OVERLAP", []) or [(0, 0, width, height)]
    outline_area = union_area(overlap_boxes)

    # Pins against the netlist
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    expected = netlist.signal_ports() if netlist else {}
    missing = sorted(set(expected) - set(signals))
    extra = sorted(set(signals) - set(expected))
    turned = sorted(name for name in set(expected) & set(signals)
                    if signals[name]["direction"].lower() != expected[name])
    report.verdict(expected and not (missing or extra or turned),
                   f"LEF: {len(signals)} signal pins for {len(expected)} netlist ports"
                   + (f", missing {' '.join(missing[:6])}" if missing else "")
                   + (f", not in the netlist {' '.join(extra[:6])}" if extra else "")
                   + (f", other direction {' '.join(turned[:6])}" if turned else ""))
    if supplies:
        report.verdict(all(layer == top_layer for pin in supplies.values() for layer, _ in pin["boxes"]),
                       "LEF: supply pins " + ", ".join(f"{name} ({len(pin['boxes'])} shapes)" for name, pin in sorted(supplies.items()))
                       + f" on {top_layer}")

    # Edges and layers
    misplaced = []
    placed = {}
    cuts = {}
    for name, pin in sorted(signals.items()):
        group = next((edge for pattern, edge in groups if fnmatch.fnmatchcase(name, pattern)), None)
        for layer, box in pin["boxes"]:
            found = nearest_edge(box, edges)
            if found is None or found[1] > REACH_UM * units:
                misplaced.append(f"{name} away from the outline")
                continue
            edge, _, grown = found
            side = edge_name(edge, width, height)
            along = horizontal_layers if edge[0][0] == edge[1][0] else vertical_layers
            if side != group:
                misplaced.append(f"{name} on the {side} edge, planned {group}")
            elif layer not in along:
                misplaced.append(f"{name} on {layer} at the {side} edge")
            placed[side] = placed.get(side, 0) + 1
            cuts.setdefault(layer, []).append((name, grown))
    report.verdict(not misplaced, "LEF: pins on their planned edges and layers ("
                   + ", ".join(f"{side} {count}" for side, count in sorted(placed.items())) + ")"
                   + (f", {len(misplaced)} not: {'; '.join(misplaced[:5])}" if misplaced else ""))

    # Obstructions
    index = routing.index(top_layer)
    wanted = routing[:index + 1]
    above = routing[index + 1:]
    layers = sorted(obstructions, key=lambda layer: routing.index(layer) if layer in routing else -1)
    report.verdict(layers == wanted, f"LEF: obstructions on {' '.join(layers)}" +
                   ("" if layers == wanted else f", expected {' '.join(wanted)}"))
    for layer in wanted:
        boxes = obstructions.get(layer, [])
        outside = [box for box in boxes if union_area(overlap_boxes + [box]) != outline_area]
        holes = [grown for _, grown in cuts.get(layer, [])]
        holes += [box for pin in supplies.values() for shape_layer, box in pin["boxes"] if shape_layer == layer]
        open_area = outline_area - union_area(boxes) if boxes else outline_area
        allowed = union_area(holes) if holes else 0
        blocked = [name for name, grown in cuts.get(layer, []) if any(overlap(grown, box) for box in boxes)]
        supply_shapes = len(holes) - len(cuts.get(layer, []))
        report.verdict(boxes and not outside and open_area <= allowed and not blocked,
                       f"LEF: {layer} obstruction follows the outline ({len(boxes)} rectangles, "
                       f"{open_area / units ** 2:,.1f} um2 open for {len(cuts.get(layer, []))} signal pins"
                       + (f" and {supply_shapes} supply shapes)" if supply_shapes else ")")
                       + (f", {len(outside)} outside it" if outside else "")
                       + (f", {open_area - allowed} nm2 open beyond the pins" if open_area > allowed else "")
                       + (f", blocks {len(blocked)} pins from the edge: {' '.join(blocked[:5])}" if blocked else ""))
    shapes = [layer for layer in above if layer in obstructions]
    shapes += [f"pin {name}" for name, pin in pins.items() for layer, _ in pin["boxes"] if layer in above]
    report.verdict(not shapes, f"LEF: no shape on {' '.join(above)}" + (f" ({' '.join(shapes[:5])})" if shapes else ""))


# Liberty

def read_arcs(lines):
    ports = {}
    arcs = {}
    for words in lines:
        if words[0] == "port":
            ports[words[1]] = words[2]
        elif words[0] == "arc":
            role, source, target = words[1:4]
            arcs.setdefault(target, []).append((role, source, [float(value) for value in words[4:8]]))
    return ports, arcs


def check_liberty(report, corner, lines, log, netlist):
    if not report.verdict(lines is not None, f"{corner} Liberty: sta reads it and times it in a wrapper"):
        print("\n".join(open(log).read().splitlines()[-12:]))
        return None
    ports, arcs = read_arcs(lines)
    expected = netlist.signal_ports() if netlist else {}
    missing = sorted(set(expected) - set(ports))
    extra = sorted(set(ports) - set(expected))
    turned = sorted(name for name in set(expected) & set(ports) if ports[name] != expected[name])
    report.verdict(expected and not (missing or extra or turned),
                   f"{corner} Liberty: {len(ports)} ports for {len(expected)} netlist ports"
                   + (f", missing {' '.join(missing[:6])}" if missing else "")
                   + (f", not in the netlist {' '.join(extra[:6])}" if extra else "")
                   + (f", other direction {' '.join(turned[:6])}" if turned else ""))
    if not netlist:
        return ports, arcs

    # Each check the netlist makes at a port must have its arc. A port that
    # the netlist leaves untimed must be a clock, held by case analysis,
    # unloaded or constant.
    lacking = []
    reasons = {}
    for name, port in sorted(netlist.ports.items()):
        roles = {role for role, _, _ in arcs.get(name, [])}
        if port["direction"] == "input":
            if port["late"] and "setup" not in roles:
                lacking.append(f"{name} setup")
            if port["early"] and "hold" not in roles:
                lacking.append(f"{name} hold")
            if port["late"] and not port["early"]:
                reasons.setdefault("setup only, hold left out", []).append(name)
            if port["late"] or port["early"]:
                continue
            reason = ("clock" if name in netlist.clocks else
                      f"case analysis {port['case']}" if port["case"] in ("0", "1") else
                      "unloaded" if port["loads"] == 0 else None)
        else:
            if port["late"] and "Reg_Clk_to_Q" not in roles:
                lacking.append(f"{name} clock to output")
            if port["late"]:
                continue
            reason = f"constant {port['value']}" if port["value"] in ("0", "1") else None
        if reason is None:
            lacking.append(f"{name} untimed in the netlist")
        else:
            reasons.setdefault(reason, []).append(name)
    report.verdict(not lacking, f"{corner} Liberty: every timed port has its arc"
                   + (f", {len(lacking)} missing: {'; '.join(lacking[:6])}" if lacking else ""))
    for reason, names in sorted(reasons.items()):
        print(f"     without a full set of arcs, {reason}: {' '.join(compress(names))}")
    return ports, arcs


def compress(names):
    """Bus bits as ranges: scan_in[0] ... scan_in[7] becomes scan_in[7:0]."""
    buses = {}
    plain = []
    for name in names:
        match = re.match(r"(.*)\[(\d+)\]$", name)
        if match:
            buses.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            plain.append(name)
    for bus, bits in buses.items():
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        plain += [f"{bus}[{high}:{low}]" if high != low else f"{bus}[{low}]" for low, high in runs]
    return sorted(plain)


def compare_corners(report, slow, fast):
    worst = None
    count = 0
    for target, entries in slow[1].items():
        late = [max(values[:2]) for role, _, values in entries if role == "Reg_Clk_to_Q"]
        early = [max(values[:2]) for role, _, values in fast[1].get(target, []) if role == "Reg_Clk_to_Q"]
        if not late or not early:
            continue
        count += 1
        ratio = max(early) / max(late)
        if worst is None or ratio > worst[0]:
            worst = (ratio, target, max(late), max(early))
    if not report.verdict(worst is not None and worst[0] <= FAST_RATIO,
                          f"fast Liberty: clock to output below {FAST_RATIO} of the slow one at all {count} outputs"
                          + (f", highest {worst[1]} {worst[3]:.3f} ns against {worst[2]:.3f} ns ({worst[0]:.2f})" if worst else "")):
        return
    late = max(max(values[:2]) for role, _, values in slow[1].get("sample_ready", []) if role == "Reg_Clk_to_Q")
    early = max(max(values[:2]) for role, _, values in fast[1].get("sample_ready", []) if role == "Reg_Clk_to_Q")
    print(f"     sample_ready clock to output: slow {late:.3f} ns, fast {early:.3f} ns")


# GDS

def check_gds(report, path, design, layer_map, netlist):
    import klayout.db as db

    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.verdict(False, f"GDS: KLayout reads {path} ({error})")
        return
    tops = [cell.name for cell in layout.top_cells()]
    report.verdict(tops == [design], f"GDS: top cell {' '.join(tops)}")
    top = layout.cell(design)
    if top is None or netlist is None:
        report.verdict(False, "GDS: no top cell or no netlist masters to hold it against")
        return

    placed = {}
    for instance in top.each_inst():
        placed[instance.cell_index] = placed.get(instance.cell_index, 0) + instance.size()
    macros = {name: count for name, (library, count) in netlist.masters.items() if not library.startswith("sg13g2_stdcell")}
    cells = {name for name, (library, _) in netlist.masters.items() if library.startswith("sg13g2_stdcell")}
    found = []
    problems = []
    for name, count in sorted(macros.items()):
        cell = layout.cell(name)
        if cell is None:
            problems.append(f"{name} missing")
            continue
        box = cell.dbbox()
        if cell.bbox().empty():
            problems.append(f"{name} empty")
        if placed.get(cell.cell_index(), 0) != count:
            problems.append(f"{name} placed {placed.get(cell.cell_index(), 0)} times, netlist {count}")
        found.append(f"{name} x{placed.get(cell.cell_index(), 0)} ({box.width():.2f} x {box.height():.2f} um)")
    report.verdict(macros and not problems, f"GDS: {sum(macros.values())} macros with content: {', '.join(found)}"
                   + (f"; {'; '.join(problems)}" if problems else ""))

    empty = sorted(name for name in cells if layout.cell(name) is None or layout.cell(name).bbox().empty())
    report.verdict(cells and not empty, f"GDS: {len(cells) - len(empty)} of {len(cells)} standard-cell masters of the netlist with content"
                   + (f", empty or missing {' '.join(empty[:6])}" if empty else ""))

    # Layer numbers of TopMetal2 in any of its purposes, from the kit's map
    numbers = set()
    with open(layer_map) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[0] == "TopMetal2" and words[2].isdigit():
                numbers.add(int(words[2]))
    shapes = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer in numbers:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end() and shapes < 10:
                shapes += 1
                iterator.next()
    report.verdict(numbers and shapes == 0, f"GDS: no shape on TopMetal2 (layer {' '.join(map(str, sorted(numbers)))})"
                   + (f", found {shapes}{' or more' if shapes >= 10 else ''}" if shapes else ""))


def count_spef_nets(path):
    count = 0
    with open(path, "rb") as handle:
        for line in handle:
            if line.startswith(b"*D_NET"):
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True, help="folder for the sessions' dumps and logs")
    parser.add_argument("--map", required=True, help="the kit's LEF/DEF layer map, for the GDS layer numbers")
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE")
    parser.add_argument("--gds")
    args = parser.parse_args()

    views = os.path.abspath(args.views)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    for name in os.listdir(work):
        os.remove(os.path.join(work, name))
    lef = os.path.abspath(args.lef or os.path.join(views, f"{args.design}.lef"))
    gds = os.path.abspath(args.gds or os.path.join(views, f"{args.design}.gds"))
    liberty = {corner: os.path.join(views, f"{args.design}_{corner}.lib") for corner in CORNERS}
    sdc = {mode: os.path.join(views, f"{args.design}.sdc" if mode == "func" else f"{args.design}_{mode}.sdc")
           for mode in MODES}
    for option, table in ((args.liberty, liberty), (args.sdc, sdc)):
        for entry in option:
            key, _, path = entry.partition("=")
            if key not in table:
                parser.error(f"no corner or mode {key}")
            table[key] = os.path.abspath(path)

    report = Report()
    files = [lef, gds, os.path.join(views, f"{args.design}.v"), os.path.join(views, f"{args.design}.spef")]
    files += list(liberty.values()) + list(sdc.values())
    missing = [path for path in files if not os.path.isfile(path) or os.path.getsize(path) == 0]
    if not report.verdict(not missing, f"views: all {len(files)} files present"
                          + (f", missing or empty: {' '.join(missing)}" if missing else "")):
        print(f"check-views: {report.passed} passed, {report.failed} failed")
        return 1

    # Fresh sessions, each mode at each corner in a session of its own
    sessions = [("sta", "netlist_timing.tcl", f"{work}/netlist_{mode}_{corner}.log",
                 dict(VIEW_CORNER=corner, VIEW_MODE=mode, VIEW_SDC=sdc[mode], VIEW_DIR=views, VIEW_WORK=work))
                for mode in MODES for corner in CORNERS]
    sessions.append(("openroad", "lef_dump.tcl", f"{work}/lef.log", dict(VIEW_LEF=lef, VIEW_WORK=work)))
    sessions += [("sta", "liberty_arcs.tcl", f"{work}/arcs_{corner}.log",
                  dict(VIEW_CORNER=corner, VIEW_LIBERTY=os.path.abspath(liberty[corner]), VIEW_WORK=work))
                 for corner in CORNERS]
    run_sessions(sessions)
    spef_nets = count_spef_nets(os.path.join(views, f"{args.design}.spef"))

    netlist = {}
    for mode in MODES:
        for corner in CORNERS:
            lines = read_dump(f"{work}/netlist_{mode}_{corner}.txt")
            netlist[mode, corner] = Netlist(lines) if lines else None
            check_netlist(report, f"{mode} {corner}", netlist[mode, corner],
                          f"{work}/netlist_{mode}_{corner}.log", spef_nets)
        check_sdc(report, mode, sdc[mode], netlist[mode, "slow"])

    # The abstract, timing models and layout go with the functional mode.
    check_lef(report, read_dump(f"{work}/lef.txt"), f"{work}/lef.log", netlist["func", "slow"])

    models = {corner: check_liberty(report, corner, read_dump(f"{work}/arcs_{corner}.txt"),
                                    f"{work}/arcs_{corner}.log", netlist["func", corner]) for corner in CORNERS}
    if all(models.values()):
        compare_corners(report, models["slow"], models["fast"])
    else:
        report.verdict(False, "fast Liberty: compared with the slow one")

    check_gds(report, gds, args.design, args.map, netlist["func", "slow"])

    print(f"check-views: {report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
