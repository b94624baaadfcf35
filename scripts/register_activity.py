#!/usr/bin/env python3
"""Clock edges against data changes of every register, from a power run's per-pin SAIF and cell list.

For each flop (class sequential in RUN.cells that scripts/power.tcl writes) the
clock pin's toggle count and the output's toggle count come from RUN.saif, the
per-pin activity of the gate-level simulation. Flops are grouped into registers
by their names less the bit index and the synthesis suffix, and each register
gets its clock edges per cycle, output toggles per cycle per flop, the ratio of
output toggles to clock edges, its power and an estimate of the power spent on
clock edges that did not change the output.

The estimate: a flop's internal power is fitted over all flops of its master as
  internal = e_clk * CLK toggles/s + e_q * Q toggles/s + e_d * D toggles/s
              + e_scd * SCD toggles/s + constant
(least squares over the run). The clock-pin share of a flop is e_clk times its
clock toggle rate, plus the switching power of its clock-pin capacitance (which
the timer books to the clock buffer driving it, so it is not in the flop's own
power), and the part of that share spent on edges that left Q unchanged is
  waste = clock-pin share * (1 - Q toggles / rising clock edges).
The plain estimate  sequential power * (1 - Q toggles / clock edges)  is shown
beside it.

Latches (the scan lock-up latches, master sg13g2_dll*) are clocked through
GATE or GATE_N and are reported with them. A flop or latch of the cell list with
no clock entry in the SAIF, or a SAIF that does not parse, stops the script.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_units import unit_of  # noqa: E402

TOKEN = re.compile(r"\(|\)|\"[^\"]*\"|(?:\\.|[^\s()\\\"])+")
CLOCK_PINS = ("CLK", "GATE", "GATE_N")
OUTPUT_PINS = ("Q", "Q_N")
VOLTAGE = 1.2


class SaifError(Exception):
    pass


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name).lstrip("\\")


def parse_saif(path):
    """The SAIF as nested lists: each (...) a list of its atoms and sublists."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SaifError(f"{path}: {error}")
    stack = [[]]
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                raise SaifError(f"{path}: unbalanced ')' at byte {match.start()}")
            done = stack.pop()
            stack[-1].append(done)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise SaifError(f"{path}: {len(stack) - 1} parentheses left open at the end (truncated file?)")
    top = stack[0]
    if len(top) != 1 or not isinstance(top[0], list) or not top[0] or top[0][0] != "SAIFILE":
        raise SaifError(f"{path}: not one (SAIFILE ...) form")
    return top[0]


def header(saif, key):
    for item in saif:
        if isinstance(item, list) and item and item[0] == key:
            return item[1:]
    return None


def timescale_ps(saif, path):
    value = header(saif, "TIMESCALE")
    if not value:
        return 1.0
    text = " ".join(value)
    match = re.fullmatch(r"(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)", text)
    if not match:
        raise SaifError(f"{path}: TIMESCALE {text} not understood")
    return float(match.group(1)) * {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[match.group(2)]


def toggle_counts(entries, path, where):
    """{pin or net: TC} of a NET or PORT list."""
    found = {}
    for entry in entries:
        if not isinstance(entry, list) or not entry or isinstance(entry[0], list):
            raise SaifError(f"{path}: malformed entry in {where}")
        values = {item[0]: item[1] for item in entry[1:] if isinstance(item, list) and len(item) == 2}
        if "TC" not in values:
            raise SaifError(f"{path}: entry {entry[0]} in {where} has no TC")
        try:
            found[unescape(entry[0])] = int(values["TC"])
        except ValueError:
            raise SaifError(f"{path}: entry {entry[0]} in {where} has TC {values['TC']}")
    return found


def scope_instances(saif, scope, path):
    """{instance name: {pin: TC}} of the cells directly under the scope."""
    node = saif
    for level in scope.split("/"):
        children = [item for item in node if isinstance(item, list) and len(item) > 1
                    and item[0] == "INSTANCE" and unescape(item[1]) == level]
        if len(children) != 1:
            raise SaifError(f"{path}: {'no' if not children else 'more than one'} INSTANCE {level} of scope {scope}")
        node = children[0]
    instances = {}
    for item in node:
        if not (isinstance(item, list) and item and item[0] == "INSTANCE"):
            continue
        if len(item) < 2 or isinstance(item[1], list):
            raise SaifError(f"{path}: INSTANCE without a name under {scope}")
        name = unescape(item[1])
        pins = {}
        for part in item[2:]:
            if isinstance(part, list) and part and part[0] in ("NET", "PORT"):
                pins.update(toggle_counts(part[1:], path, f"{scope}/{name}"))
        instances[name] = pins
    if not instances:
        raise SaifError(f"{path}: no instances under {scope}")
    return instances


SUFFIX = re.compile(r"\$[^.\[\]]*$")          # $_DFF_P_, $_DFFE_PP0P_, $_SDFF_PPN_ ...
INDEX = re.compile(r"(\[\d+\])+$")
REG = re.compile(r"_reg((_\d+_)*)$")          # name_reg, name_reg_3_, name_reg_3__17_
NUMBERED = re.compile(r"(_\d+)+$")            # scan_lockup_0_12


def register_of(name, merge_generate=False):
    """Register of a flop: its name less the bit index and the synthesis suffix."""
    base = unescape(name)
    while True:
        before = base
        base = SUFFIX.sub("", base)
        base = INDEX.sub("", base)
        base = REG.sub("", base)
        if base == before:
            break
    # Cells that the flow added by number, such as scan_lockup_0_12
    if "$" not in name and "[" not in name:
        base = NUMBERED.sub("", base) or base
    if merge_generate:
        base = re.sub(r"\[\d+\]", "[*]", base)
    return base


def read_cells(path, kinds=("sequential",)):
    """Cells of the given classes in a cell list: (name, master, internal W, switching W, leakage W, total W)."""
    found = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"error: {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 8:
                sys.exit(f"error: {path}:{number}: expected 8 fields")
            if fields[2] not in kinds:
                continue
            try:
                found.append((fields[0], fields[1], *map(float, fields[3:7])))
            except ValueError:
                sys.exit(f"error: {path}:{number}: power not a number")
    if not found:
        sys.exit(f"error: {path}: no {' or '.join(kinds)} cells")
    return found


def clock_capacitance(liberty):
    """{master: clock pin capacitance in F} of the flops and latches in a Liberty file."""
    found = {}
    if not liberty or not os.path.exists(liberty):
        return found
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\"?([\w]+)\"?\)", line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r"\s*pin\s*\(\"?(\w+)\"?\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
            if match and cell and pin in CLOCK_PINS:
                found.setdefault(cell, float(match.group(1)) * 1e-12)
    return found


def least_squares(rows, values):
    """Coefficients of values ~ rows (each row a list), by the normal equations."""
    size = len(rows[0])
    matrix = [[0.0] * size for _ in range(size)]
    vector = [0.0] * size
    for row, value in zip(rows, values):
        for i in range(size):
            vector[i] += row[i] * value
            for j in range(size):
                matrix[i][j] += row[i] * row[j]
    # Gauss-Jordan with partial pivoting; a column with no spread gets 0
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        if abs(matrix[pivot][col]) < 1e-30:
            continue
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        vector[col], vector[pivot] = vector[pivot], vector[col]
        for r in range(size):
            if r != col and matrix[r][col]:
                factor = matrix[r][col] / matrix[col][col]
                for c in range(col, size):
                    matrix[r][c] -= factor * matrix[col][c]
                vector[r] -= factor * vector[col]
    return [vector[i] / matrix[i][i] if abs(matrix[i][i]) > 1e-30 else 0.0 for i in range(size)]


def fit_clock_energy(flops, seconds):
    """{master: (joules per toggle of CLK, Q, D and SCD, R^2)} from the flops' internal power."""
    by_master = collections.defaultdict(list)
    for flop in flops:
        by_master[flop["master"]].append(flop)
    energies = {}
    for master, group in by_master.items():
        rows, values = [], []
        for flop in group:
            rates = [flop["pins"].get(pin, 0) / seconds for pin in ("CLK", "GATE", "GATE_N")]
            rows.append([sum(rates), flop["q"] / seconds, flop["pins"].get("D", 0) / seconds,
                         flop["pins"].get("SCD", 0) / seconds, 1.0])
            values.append(flop["internal"])
        if len(group) < 10:
            energies[master] = (None, None)
            continue
        # Scale the columns so that the normal equations stay well conditioned
        scale = [max(abs(row[i]) for row in rows) or 1.0 for i in range(5)]
        scaled = [[row[i] / scale[i] for i in range(5)] for row in rows]
        coefficients = [c / s for c, s in zip(least_squares(scaled, values), scale)]
        mean = sum(values) / len(values)
        total = sum((v - mean) ** 2 for v in values) or 1e-300
        residual = sum((v - sum(c * x for c, x in zip(coefficients, row))) ** 2 for row, v in zip(rows, values))
        energies[master] = (dict(zip(("clk", "q", "d", "scd"), coefficients[:4])), 1 - residual / total)
    return energies


def report_gates(args, cells_path, instances, cycles):
    """Clock gates: clock edges in and out, enable toggles and power."""
    gates = read_cells(cells_path, ("clock_gate",))
    rows = []
    for name, master, internal, switching, leakage, total in gates:
        pins = instances.get(unescape(name))
        if pins is None or "CLK" not in pins or "GCLK" not in pins:
            sys.exit(f"error: clock gate {name} has no CLK or GCLK entry in the SAIF")
        edges_in = pins["CLK"] / 2 / cycles
        edges_out = pins["GCLK"] / 2 / cycles
        rows.append((name, edges_in, edges_out, edges_out / edges_in if edges_in else 0.0,
                     pins.get("GATE", 0) / cycles, total * 1e3))
    print()
    print(f"Clock gates: {len(rows)}; in/out: rising edges per cycle at CLK and GCLK; open: their ratio; "
          f"GATE/cyc: enable toggles per cycle")
    for low, high in ((0.0, 0.0), (0.0, 0.01), (0.01, 0.1), (0.1, 0.5), (0.5, 0.95), (0.95, 1.01)):
        members = [r for r in rows if (r[3] == 0.0 if high == 0.0 else low < r[3] <= high if low else 0.0 < r[3] <= high)]
        print(f"  open {'= 0' if high == 0.0 else f'in ({low:g}, {min(high, 1):g}]'}: {len(members)} gates, "
              f"{sum(r[5] for r in members):.3f} mW")
    print(f"{'gate':<56} {'in':>6} {'out':>6} {'open':>6} {'GATE/cyc':>8} {'mW':>7}")
    for row in sorted(rows, key=lambda r: -r[5])[:args.gates]:
        print(f"{row[0][:56]:<56} {row[1]:>6.3f} {row[2]:>6.3f} {row[3]:>6.3f} {row[4]:>8.3f} {row[5]:>7.4f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("run", help="run name: workload, one_line or idle (reads RUN.saif and RUN.cells)")
    parser.add_argument("--folder", default="/var/cache/niter-ind/s10_build/verify/power",
                        help="folder of the power runs")
    parser.add_argument("--saif", help="per-pin SAIF to read instead of FOLDER/RUN.saif")
    parser.add_argument("--cells", help="cell list to read instead of FOLDER/RUN.cells")
    parser.add_argument("--scope", default="power_window/bench/dut", help="instance path of the design in the SAIF")
    parser.add_argument("--period-ps", type=float, default=11322.0, help="core clock period")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"),
                        help="Liberty file for the clock pins' capacitance (skipped if absent)")
    parser.add_argument("--merge-generate", action="store_true",
                        help="also merge registers that differ only in generate-loop indices ([*])")
    parser.add_argument("--sort", choices=("power", "waste", "d_power"), default="power")
    parser.add_argument("--top", type=int, default=0, help="rows of the register table (0: all)")
    parser.add_argument("--csv", help="also write every register's row to this CSV file")
    parser.add_argument("--gates", type=int, default=0,
                        help="also list this many clock gates (class clock_gate) with their enable ratio (0: none)")
    args = parser.parse_args()

    saif_path = args.saif or os.path.join(args.folder, f"{args.run}.saif")
    cells_path = args.cells or os.path.join(args.folder, f"{args.run}.cells")
    cells = read_cells(cells_path)
    try:
        saif = parse_saif(saif_path)
        duration = header(saif, "DURATION")
        if not duration:
            raise SaifError(f"{saif_path}: no DURATION")
        try:
            duration_ps = float(duration[0]) * timescale_ps(saif, saif_path)
        except ValueError:
            raise SaifError(f"{saif_path}: DURATION {duration[0]} is not a number")
        if duration_ps <= 0:
            raise SaifError(f"{saif_path}: DURATION is not positive")
        instances = scope_instances(saif, args.scope, saif_path)
    except SaifError as error:
        sys.exit(f"error: SAIF does not parse: {error}")
    cycles = duration_ps / args.period_ps
    seconds = duration_ps * 1e-12

    flops = []
    missing_clock, missing_output = [], []
    for name, master, internal, switching, leakage, total in cells:
        pins = instances.get(unescape(name))
        clock_pin = None
        if pins is not None:
            # A flop is clocked through CLK, a latch (sg13g2_dl*) through GATE or GATE_N
            candidates = ("GATE", "GATE_N") if re.match(r"sg13g2_dl", master) else ("CLK",)
            clock_pin = next((pin for pin in candidates if pin in pins), None)
        if clock_pin is None:
            missing_clock.append(name)
            continue
        output = next((pin for pin in OUTPUT_PINS if pin in pins), None)
        if output is None:
            missing_output.append(name)
            continue
        flops.append({"name": name, "master": master, "pins": pins, "clock": pins[clock_pin], "q": pins[output],
                      "internal": internal, "switching": switching, "leakage": leakage, "total": total})
    if missing_clock:
        sys.exit(f"error: {len(missing_clock)} of {len(cells)} sequential cells of {cells_path} have no clock "
                 f"pin ({'/'.join(CLOCK_PINS)}) entry in {saif_path}, first: {', '.join(missing_clock[:5])}")
    if missing_output:
        sys.exit(f"error: {len(missing_output)} sequential cells have no Q entry in {saif_path}, "
                 f"first: {', '.join(missing_output[:5])}")

    energies = fit_clock_energy(flops, seconds)
    capacitance = clock_capacitance(args.liberty)
    for flop in flops:
        fitted = energies[flop["master"]][0] or {}
        energy = fitted.get("clk", 0.0)
        flop["d_power"] = max(fitted.get("d", 0.0), 0.0) * flop["pins"].get("D", 0) / seconds
        flop["scd_power"] = max(fitted.get("scd", 0.0), 0.0) * flop["pins"].get("SCD", 0) / seconds
        edges = flop["clock"] / 2
        flop["edges"] = edges
        pin_load = 0.5 * capacitance.get(flop["master"], 0.0) * VOLTAGE ** 2 * flop["clock"] / seconds
        flop["clock_internal"] = max(energy, 0.0) * flop["clock"] / seconds
        flop["clock_pin_load"] = pin_load
        flop["clock_power"] = flop["clock_internal"] + pin_load
        unchanged = 1 - min(flop["q"], edges) / edges if edges else 0.0
        flop["waste"] = flop["clock_power"] * unchanged
        flop["plain_waste"] = flop["total"] * unchanged

    groups = collections.defaultdict(list)
    for flop in flops:
        groups[register_of(flop["name"], args.merge_generate)].append(flop)

    rows = []
    for register, members in groups.items():
        count = len(members)
        edges = sum(f["edges"] for f in members)
        toggles = sum(f["q"] for f in members)
        rows.append({
            "register": register, "unit": unit_of(register), "flops": count,
            "edges": edges / count / cycles, "toggles": toggles / count / cycles,
            "ratio": toggles / edges if edges else 0.0,
            "d": sum(f["pins"].get("D", 0) for f in members) / count / cycles,
            "power": sum(f["total"] for f in members) * 1e3,
            "clock_power": sum(f["clock_power"] for f in members) * 1e3,
            "waste": sum(f["waste"] for f in members) * 1e3,
            "plain": sum(f["plain_waste"] for f in members) * 1e3,
            "d_power": sum(f["d_power"] for f in members) * 1e3,
        })
    rows.sort(key=lambda row: -row[args.sort])

    print(f"run {args.run}: {saif_path}")
    print(f"window {duration_ps:.0f} ps = {cycles:.1f} cycles of {args.period_ps:.0f} ps; "
          f"{len(flops)} sequential cells in {len(rows)} registers")
    for master, (energy, quality) in sorted(energies.items()):
        text = "too few cells to fit" if energy is None else (
            f"fJ per toggle: clock pin {energy['clk'] * 1e15:.1f}, Q {energy['q'] * 1e15:.1f}, D {energy['d'] * 1e15:.1f}, "
            f"SCD {energy['scd'] * 1e15:.1f}; R^2 {quality:.3f}")
        print(f"  {master}: {sum(1 for f in flops if f['master'] == master)} cells, {text}; "
              f"clock pin {capacitance.get(master, 0.0) * 1e15:.2f} fF")
    print(f"  clock-pin share {sum(f['clock_power'] for f in flops) * 1e3:.3f} mW = internal "
          f"{sum(f['clock_internal'] for f in flops) * 1e3:.3f} mW (in the flops' power) + pin-load switching "
          f"{sum(f['clock_pin_load'] for f in flops) * 1e3:.3f} mW (booked to the clock tree's leaf buffers)")
    print(f"  D-pin internal {sum(f['d_power'] for f in flops) * 1e3:.3f} mW, SCD-pin (scan data, functional mode) internal "
          f"{sum(f['scd_power'] for f in flops) * 1e3:.3f} mW (fitted)")
    print()
    print("Registers, sorted by", "sequential power" if args.sort == "power" else "clocked-but-unchanged waste")
    print("edges/cyc: rising clock edges per cycle per flop; Q/cyc: output toggles per cycle per flop; "
          "Q/edge: their ratio;")
    print("D/cyc: D-pin toggles per cycle per flop; clk mW: clock-pin share; waste mW: clock-pin share on edges "
          "that left Q alone; plain mW: power x (1 - Q/edge); D mW: fitted D-pin internal power")
    head = (f"{'register':<52} {'unit':<14} {'flops':>5} {'edges/cyc':>9} {'Q/cyc':>7} {'Q/edge':>7} "
            f"{'D/cyc':>7} {'seq mW':>8} {'clk mW':>8} {'waste mW':>8} {'plain mW':>8} {'D mW':>7}")
    print(head)
    shown = rows[:args.top] if args.top else rows
    for row in shown:
        print(f"{row['register'][:52]:<52} {row['unit'][:14]:<14} {row['flops']:>5} {row['edges']:>9.3f} "
              f"{row['toggles']:>7.4f} {row['ratio']:>7.3f} {row['d']:>7.3f} {row['power']:>8.4f} "
              f"{row['clock_power']:>8.4f} {row['waste']:>8.4f} {row['plain']:>8.4f} {row['d_power']:>7.4f}")
    if len(shown) < len(rows):
        print(f"... {len(rows) - len(shown)} more registers")
    print(f"{'all':<52} {'':<14} {sum(r['flops'] for r in rows):>5} {'':>9} {'':>7} {'':>7} {'':>7} "
          f"{sum(r['power'] for r in rows):>8.4f} {sum(r['clock_power'] for r in rows):>8.4f} "
          f"{sum(r['waste'] for r in rows):>8.4f} {sum(r['plain'] for r in rows):>8.4f} "
          f"{sum(r['d_power'] for r in rows):>7.4f}")

    print()
    print("By unit")
    print(f"{'unit':<16} {'regs':>5} {'flops':>6} {'edges/cyc':>9} {'Q/cyc':>7} {'Q/edge':>7} {'seq mW':>8} "
          f"{'clk mW':>8} {'waste mW':>8} {'plain mW':>8}")
    units = collections.defaultdict(list)
    for row in rows:
        units[row["unit"]].append(row)
    for unit, members in sorted(units.items(), key=lambda item: -sum(r[args.sort] for r in item[1])):
        count = sum(r["flops"] for r in members)
        edges = sum(r["edges"] * r["flops"] for r in members)
        toggles = sum(r["toggles"] * r["flops"] for r in members)
        print(f"{unit:<16} {len(members):>5} {count:>6} {edges / count:>9.3f} {toggles / count:>7.4f} "
              f"{toggles / edges if edges else 0:>7.3f} {sum(r['power'] for r in members):>8.4f} "
              f"{sum(r['clock_power'] for r in members):>8.4f} {sum(r['waste'] for r in members):>8.4f} "
              f"{sum(r['plain'] for r in members):>8.4f}")

    if args.gates:
        report_gates(args, cells_path, instances, cycles)

    if args.csv:
        with open(args.csv, "w") as handle:
            keys = ["register", "unit", "flops", "edges", "toggles", "ratio", "d", "power", "clock_power",
                    "waste", "plain", "d_power"]
            handle.write(",".join(keys) + "\n")
            for row in rows:
                handle.write(",".join(str(row[key]) for key in keys) + "\n")


if __name__ == "__main__":
    main()
