#!/usr/bin/env python3
"""Trace the scan chains of a netlist from each scan_out[i] back to scan_in[i]."""

import argparse
import re
import sys

import netlist

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
LOCKUP_LATCH = re.compile(r"sg13g2_dllrq_\d+$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
AND_GATE = re.compile(r"sg13g2_and2_\d+$")


def drivers_of(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins and len(pins[pin]) == 1:
                drivers[pins[pin][0]] = name
    return drivers


def buffered_root(net, cells, drivers, aliases):
    """The net that a chain of buffers and inverter pairs starts from, or None if it inverts."""
    inverted = False
    for _ in range(64):
        while net in aliases:
            net = aliases[net]
        name = drivers.get(net)
        if name is None or not (BUFFER.match(cells[name][0]) or INVERTER.match(cells[name][0])):
            break
        inverted ^= bool(INVERTER.match(cells[name][0]))
        net = cells[name][1]["A"][0]
    return None if inverted else net


def trace(index, cells, drivers, aliases):
    """Walk back from scan_out[index]; return flops (scan_in side first), latch count, and a fault or None."""
    net = f"scan_out[{index}]"
    source = f"scan_in[{index}]"
    flops = []
    latches = 0
    inverted = False
    seen = set()
    while True:
        while net in aliases:
            net = aliases[net]
        if net == source:
            break
        if net in seen:
            return flops[::-1], latches, f"loop at net {net}"
        seen.add(net)
        name = drivers.get(net)
        if name is None:
            return flops[::-1], latches, f"net {net} has no cell driver and is not {source}"
        master, connections = cells[name]
        pins = {pin: nets[0] for pin, nets in connections.items() if len(nets) == 1}
        if SCAN_FLOP.match(master):
            flops.append(name)
            net = pins.get("SCD")
        elif LOCKUP_LATCH.match(master):
            latches += 1
            net = pins.get("D")
        elif BUFFER.match(master):
            net = pins.get("A")
        elif INVERTER.match(master):
            inverted = not inverted
            net = pins.get("A")
        elif AND_GATE.match(master) and not flops:
            # the gate that holds scan_out low outside test mode, whose test
            # input may come through the scan_mode buffer tree
            mode_on_b = buffered_root(pins.get("B"), cells, drivers, aliases) == "scan_mode"
            net = pins["A"] if mode_on_b else pins.get("B")
        else:
            return flops[::-1], latches, f"net {net} is driven by {name} ({master}), which no chain passes"
        if net is None:
            return flops[::-1], latches, f"{name} ({master}) has its chain input unconnected"
    if inverted:
        return flops[::-1], latches, "the chain inverts"
    return flops[::-1], latches, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="impulse_detector")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--plusargs", help="file for the chain lengths as plusargs")
    args = parser.parse_args()

    cells, aliases = netlist.read(args.netlist, args.top)
    drivers = drivers_of(cells)
    # Spare flops are added after stitching and belong to no chain.
    all_flops = {name for name, (master, _) in cells.items()
                 if SCAN_FLOP.match(master) and not name.startswith("spare_")}

    faults = 0
    lengths = []
    chained = set()
    print(f"{'chain':>5} {'flops':>6} {'latches':>7}  first and last flop")
    for index in range(args.chains):
        flops, latches, fault = trace(index, cells, drivers, aliases)
        lengths.append(len(flops))
        chained.update(flops)
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"{index:>5} {len(flops):>6} {latches:>7}  {ends}")
        if fault:
            faults += 1
            print(f"ERROR chain {index} does not reach scan_in[{index}]: {fault}")

    unchained = sorted(all_flops - chained)
    print(f"scan flops: {len(all_flops)}, on chains: {len(chained)}")
    if unchained:
        faults += 1
        print(f"ERROR {len(unchained)} scan flops are on no chain, for example {unchained[:5]}")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+chains={args.chains}\n")
            for index, length in enumerate(lengths):
                handle.write(f"+chain_length_{index}={length}\n")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
