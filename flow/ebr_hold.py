#!/usr/bin/env python3
# Hold buffers in front of block RAM inputs

import argparse
import collections
import json
import os
import re
import sys

from ebr_outreg import free_bit

DATABASE = "/usr/local/share/trellis/database/ECP5/timing"

# Assumed clock skew between two flops of one global clock, as in flow/check_hold.py
SKEW_ALLOWANCE_NS = 0.3

# Route delay below which a buffer is added, a little above the shortest hop nextpnr makes
ROUTE_FLOOR_NS = 0.1


class NetlistError(Exception):
    pass


def load(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise NetlistError("cannot read %s %s: %s" % (what, path, error.strerror))
    except ValueError as error:
        raise NetlistError("%s %s is not valid JSON: %s" % (what, path, error))


def risky_pins(database):
    """Block RAM pin groups whose hold a flop next to them can miss, over both grades."""
    hold = collections.defaultdict(float)
    clock_to_out = []
    for speed in (7, 8):
        cells = load(os.path.join(database, "speed_%d" % speed, "cells.json"), "timing database")
        for key, entries in cells.items():
            for entry in entries:
                if key.startswith("DP16KD") and entry.get("type") == "SetupHold":
                    group = re.sub(r"\d+$", "", entry["pin"])
                    hold[group] = max(hold[group], max(entry["hold"]) / 1000.0)
                if key.startswith("SLOGICB") and entry.get("type") == "IOPath" and entry.get("from_pin") == "CLK":
                    clock_to_out.append(min(entry["rising"] + entry["falling"]) / 1000.0)
    if not hold or not clock_to_out:
        raise NetlistError("timing database %s has no block RAM hold or flop clock-to-out figures" % database)
    fastest = min(clock_to_out)
    return {group for group, value in hold.items() if value + SKEW_ALLOWANCE_NS - fastest > ROUTE_FLOOR_NS}, fastest


def insert(module, groups):
    cells = module["cells"]
    drivers = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        drivers[bit] = (name, cell["type"])
    next_bit = free_bit(module)

    # Put one LUT between each flop and each risky RAM input it drives directly
    added = collections.Counter()
    for name in list(cells):
        ram = cells[name]
        if ram["type"] != "DP16KD":
            continue
        for port, bits in list(ram["connections"].items()):
            group = re.sub(r"\d+$", "", port)
            if group not in groups or not bits or not isinstance(bits[0], int):
                continue
            source = drivers.get(bits[0])
            if source is None or source[1] != "TRELLIS_FF":
                continue
            buffer = "%s.hold_%s" % (name, port)
            cells[buffer] = {
                "hide_name": 0,
                "type": "LUT4",
                "parameters": {"INIT": "1010101010101010"},
                "attributes": {"keep": "00000000000000000000000000000001"},
                "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                "connections": {"A": [bits[0]], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [next_bit]},
            }
            module["netnames"][buffer + "_z"] = {"hide_name": 0, "bits": [next_bit], "attributes": {}}
            ram["connections"][port] = [next_bit]
            next_bit += 1
            added[group] += 1
    return added


def main():
    parser = argparse.ArgumentParser(description="Put a LUT between a flop and each block RAM input whose hold it can miss")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless --output is given")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--output")
    parser.add_argument("--database", default=DATABASE)
    args = parser.parse_args()

    try:
        design = load(args.netlist, "netlist")
        module = design.get("modules", {}).get(args.top)
        if module is None:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
        groups, fastest = risky_pins(args.database)
        added = insert(module, groups)
    except NetlistError as error:
        print("ebr hold: %s" % error)
        return 1

    print("ebr hold: pins at risk with a flop of %.3f ns clock-to-out and %.1f ns skew: %s"
          % (fastest, SKEW_ALLOWANCE_NS, " ".join(sorted(groups))))
    for group, count in sorted(added.items()):
        print("ebr hold: %-6s %5d buffers" % (group, count))
    print("ebr hold: %d buffers added" % sum(added.values()))
    with open(args.output or args.netlist, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
