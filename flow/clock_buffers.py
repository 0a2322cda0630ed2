#!/usr/bin/env python3
# Global clock buffers in an order nextpnr can route

import argparse
import json
import sys

from ebr_outreg import free_bit, sinks_of

# Clock pins that nextpnr counts as clock loads of a global. A global that also
# reaches any other pin, a block RAM clock among them, must be one of globals 0
# to 7, and nextpnr hands those out in the order it meets the buffers.
CLOCK_PINS = {("TRELLIS_FF", "CLK"), ("TRELLIS_DPR16X4", "WCK"),
              ("IDDRX1F", "SCLK"), ("ODDRX1F", "SCLK"), ("IDDRX2F", "SCLK"), ("ODDRX2F", "SCLK")}
GLOBAL_PINS = CLOCK_PINS | {("DP16KD", "CLKA"), ("DP16KD", "CLKB")}
FABRIC_GLOBALS = 8
GLOBALS = 16

# nextpnr promotes a net with this many clock loads
PROMOTE_LOADS = 5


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


def net_names(module):
    """Name each bit as nextpnr will: port bits with the I/O buffer's suffix, vector bits with their index."""
    names = {}
    for name, port in module["ports"].items():
        for index, bit in enumerate(port["bits"]):
            if isinstance(bit, int) and port["direction"] == "input":
                label = "%s[%d]" % (name, index + port.get("offset", 0)) if len(port["bits"]) > 1 else name
                names[bit] = label + "$TRELLIS_IO_IN"
    for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = "%s[%d]" % (name, index + net.get("offset", 0)) if len(net["bits"]) > 1 else name
    return names


def find_clocks(module, sinks):
    cells = module["cells"]
    clocks = []
    for bit, loads in sinks.items():
        pins = [(cells[cell]["type"], port) for cell, port in loads if cell in cells]
        if sum(pin in CLOCK_PINS for pin in pins) < PROMOTE_LOADS:
            continue
        if any(cells[cell]["type"] == "DCCA" for cell, _ in loads if cell in cells):
            raise NetlistError("clock net %d already feeds a DCCA" % bit)
        fabric = any(pin in GLOBAL_PINS and pin not in CLOCK_PINS for pin in pins)
        clocks.append((bit, fabric, len(pins)))
    return clocks


def insert(module):
    cells = module["cells"]
    sinks = sinks_of(module)
    names = net_names(module)
    clocks = find_clocks(module, sinks)
    fabric = sorted((clock for clock in clocks if clock[1]), key=lambda clock: -clock[2])
    plain = sorted((clock for clock in clocks if not clock[1]), key=lambda clock: -clock[2])
    if len(fabric) > FABRIC_GLOBALS or len(clocks) > GLOBALS:
        raise NetlistError("%d clocks, %d of them with block RAM loads, for %d globals of which %d reach block RAMs"
                           % (len(clocks), len(fabric), GLOBALS, FABRIC_GLOBALS))
    next_bit = free_bit(module)

    # nextpnr meets the buffers in the reverse of their name order, so the block RAM clocks sort last
    placed = []
    for rank, (bit, has_fabric, _) in enumerate(plain + fabric):
        label = names.get(bit, str(bit))
        name = "$global_%02d$%s" % (rank, label)
        cells[name] = {
            "hide_name": 1,
            "type": "DCCA",
            "parameters": {},
            "attributes": {},
            "port_directions": {"CLKI": "input", "CE": "input", "CLKO": "output"},
            "connections": {"CLKI": [bit], "CE": ["1"], "CLKO": [next_bit]},
        }
        module["netnames"]["$glbnet$" + label] = {"hide_name": 1, "bits": [next_bit], "attributes": {}}
        for cell, port in sinks[bit]:
            if cell in cells and (cells[cell]["type"], port) in GLOBAL_PINS:
                cells[cell]["connections"][port] = [next_bit if item == bit else item
                                                    for item in cells[cell]["connections"][port]]
        placed.append((name, has_fabric, len(sinks[bit])))
        next_bit += 1
    return placed


def main():
    parser = argparse.ArgumentParser(description="Put a DCCA on each clock net, named in the order nextpnr must route them")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless --output is given")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--output")
    args = parser.parse_args()

    try:
        design = load(args.netlist)
        module = design.get("modules", {}).get(args.top)
        if module is None:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
        placed = insert(module)
    except NetlistError as error:
        print("clock buffers: %s" % error)
        return 1

    for name, has_fabric, loads in placed:
        print("clock buffers: %-48s %6d loads%s" % (name, loads, ", block RAM clocks" if has_fabric else ""))
    print("clock buffers: %d DCCA added" % len(placed))
    with open(args.output or args.netlist, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
