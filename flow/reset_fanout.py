#!/usr/bin/env python3
# Copies of reset drivers for nets with many LSR loads

import argparse
import json
import sys

from ebr_outreg import free_bit, sinks_of

# Reset nets of a few thousand loads slowed router1 several times over, so nets
# above this many LSR loads get a copy of their LUT driver per group of loads.
LOAD_LIMIT = 64


class NetlistError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise NetlistError("cannot read netlist %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise NetlistError("netlist %s is not valid JSON: %s" % (path, error))


def drivers_of(module):
    drivers = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, port)
    return drivers


def split(module, limit):
    cells = module["cells"]
    sinks = sinks_of(module)
    drivers = drivers_of(module)
    next_bit = free_bit(module)
    split_nets = 0
    copies = 0
    left = []
    for bit, loads in sorted(sinks.items()):
        if len(loads) <= limit or not all(cell in cells and port == "LSR" for cell, port in loads):
            continue
        driver, port = drivers.get(bit, (None, None))
        if driver is None or cells[driver]["type"] != "LUT4" or port != "Z":
            left.append((bit, len(loads)))
            continue

        # Keep loads of one unit together, because the placer puts each copy beside its group
        ordered = sorted(loads)
        original = cells[driver]
        for start in range(limit, len(ordered), limit):
            copy = json.loads(json.dumps(original))
            copy["connections"]["Z"] = [next_bit]
            name = "%s$reset_copy_%d" % (driver, start // limit)
            if name in cells:
                raise NetlistError("cell %s exists already" % name)
            cells[name] = copy
            module["netnames"]["%s$reset_copy_%d_Z" % (driver, start // limit)] = {
                "hide_name": 1, "bits": [next_bit], "attributes": {}}
            for cell, pin in ordered[start:start + limit]:
                cells[cell]["connections"][pin] = [next_bit]
            next_bit += 1
            copies += 1
        split_nets += 1
    return split_nets, copies, left


def main():
    parser = argparse.ArgumentParser(description="Copy the LUT driver of each reset net with many LSR loads")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless --output is given")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--limit", type=int, default=LOAD_LIMIT)
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        design = load(args.netlist)
        module = design.get("modules", {}).get(args.top)
        if module is None:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
        split_nets, copies, left = split(module, args.limit)
    except NetlistError as error:
        print("reset fanout: %s" % error)
        return 1

    for bit, count in left:
        print("reset fanout: net %d has %d LSR loads and no LUT driver, left as it is" % (bit, count))
    print("reset fanout: %d nets split, %d LUT copies added, at most %d LSR loads a LUT-driven net"
          % (split_nets, copies, args.limit))
    with open(args.output or args.netlist, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
