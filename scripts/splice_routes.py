#!/usr/bin/env python3
"""Put the wires of a metal fix's routed nets into the fix's DEF.

The fix's DEF holds the whole design with the touched nets unrouted. The
scratch DEF holds the same design after routing them. Each touched net, and
each movable net whose wires the router changed, takes its entry from the
scratch DEF; every other line stays as it is. Vias that the router defined
are added.
"""

import argparse
import re
import sys


class SpliceError(Exception):
    pass


def sections(text, name):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match:
        raise SpliceError(f"no {name} section")
    return match


def entries(body):
    """{name: text} of a NETS or VIAS section, each entry ending with ';'."""
    found = {}
    order = []
    for match in re.finditer(r"^\s*- (\S+)(.*?;)\s*$\n?", body, re.M | re.S):
        found[match.group(1)] = match.group(0)
        order.append(match.group(1))
    return found, order


def split_entry(entry):
    """Connections and wiring of a net entry."""
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry.rstrip().rstrip(";").rstrip(), ""
    return entry[:index].rstrip(), entry[index:]


def read_names(path):
    with open(path) as handle:
        names = [line.split("#")[0].strip() for line in handle]
    return [name for name in names if name]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--edit", required=True, help="the fix's DEF, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="the scratch DEF after routing")
    parser.add_argument("--touched", required=True, help="touched nets, one a line")
    parser.add_argument("--movable", required=True, help="untouched nets the router could move, one a line")
    parser.add_argument("--rerouted", required=True, help="list of the nets whose wires changed, written here")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        with open(args.edit) as handle:
            edit = handle.read()
        with open(args.routed) as handle:
            routed = handle.read()
        touched = read_names(args.touched)
        movable = read_names(args.movable)
        if not touched:
            raise SpliceError(f"{args.touched}: no nets")

        edit_nets_match = sections(edit, "NETS")
        edit_nets, edit_order = entries(edit_nets_match.group(2))
        routed_nets, _ = entries(sections(routed, "NETS").group(2))
        if len(edit_nets) != int(edit_nets_match.group(1)):
            raise SpliceError(f"{args.edit}: {len(edit_nets)} nets read, {edit_nets_match.group(1)} declared")

        # Names are compared without the escapes that DEF and the design add.
        by_plain = {name.replace("\\", ""): name for name in edit_nets}

        def entry_name(name):
            plain = name.replace("\\", "")
            if plain not in by_plain:
                raise SpliceError(f"net {name} is not in {args.edit}")
            return by_plain[plain]

        replaced = {}
        for name in touched:
            key = entry_name(name)
            if key not in routed_nets:
                raise SpliceError(f"touched net {name} is not in {args.routed}")
            before, wiring = split_entry(edit_nets[key])
            after, new_wiring = split_entry(routed_nets[key])
            if before != after:
                raise SpliceError(f"net {name}: connections differ between the two DEFs")
            if wiring:
                raise SpliceError(f"touched net {name} still has wires in {args.edit}")
            replaced[key] = routed_nets[key]
        for name in movable:
            key = entry_name(name)
            if key not in routed_nets:
                raise SpliceError(f"movable net {name} is not in {args.routed}")
            before, wiring = split_entry(edit_nets[key])
            after, new_wiring = split_entry(routed_nets[key])
            if before != after:
                raise SpliceError(f"net {name}: connections differ between the two DEFs")
            if wiring != new_wiring:
                replaced[key] = routed_nets[key]

        body = "".join(replaced.get(name, edit_nets[name]) for name in edit_order)
        if len(body) == 0:
            raise SpliceError("empty NETS section")
        output = edit[:edit_nets_match.start(2)] + body + edit[edit_nets_match.end(2):]

        # Vias of the router's own
        edit_vias_match = sections(output, "VIAS")
        edit_vias, via_order = entries(edit_vias_match.group(2))
        routed_vias, routed_order = entries(sections(routed, "VIAS").group(2))
        added = [name for name in routed_order if name not in edit_vias]
        for name in routed_order:
            if name in edit_vias and routed_vias[name] != edit_vias[name]:
                raise SpliceError(f"via {name} differs between the two DEFs")
        if added:
            vias = edit_vias_match.group(2) + "".join(routed_vias[name] for name in added)
            header = f"VIAS {len(via_order) + len(added)} ;\n"
            output = output[:edit_vias_match.start()] + header + vias + "END VIAS\n" + output[edit_vias_match.end():]

        with open(args.output, "w") as handle:
            handle.write(output)
        with open(args.rerouted, "w") as handle:
            for name in sorted(replaced):
                handle.write(name.replace("\\", "") + "\n")
        plain_touched = {name.replace("\\", "") for name in touched}
        moved = [name for name in replaced if name.replace("\\", "") not in plain_touched]
        print(f"splice: {len(replaced)} nets take new wires ({len(touched)} touched, {len(moved)} moved aside), "
              f"{len(added)} vias added")
    except (OSError, SpliceError) as error:
        sys.exit(f"splice_routes: {error}")


if __name__ == "__main__":
    main()
