#!/usr/bin/env python3
# Block RAM output registers from the flip-flops behind them

import argparse
import collections
import json
import sys


class NetlistError(Exception):
    pass


def sinks_of(module):
    sinks = collections.defaultdict(list)
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port, "input") == "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    sinks[bit].append((name, port))
    for name, port in module["ports"].items():
        if port["direction"] != "input":
            for bit in port["bits"]:
                if isinstance(bit, int):
                    sinks[bit].append(("$port", name))
    return sinks


def free_bit(module):
    """First net number that no cell, port or net name uses."""
    used = [bit for cell in module["cells"].values() for bits in cell["connections"].values() for bit in bits]
    used += [bit for port in module["ports"].values() for bit in port["bits"]]
    used += [bit for net in module["netnames"].values() for bit in net["bits"]]
    return 1 + max([bit for bit in used if isinstance(bit, int)], default=0)


def register_controls(cell, clock):
    """Return the clock enable of a plain register on clock, or None if it is not one."""
    parameters = cell["parameters"]
    connections = cell["connections"]
    if connections.get("CLK") != clock or parameters.get("CLKMUX", "CLK") != "CLK":
        return None
    if parameters.get("REGSET", "RESET") != "RESET" or parameters.get("GSR", "DISABLED") != "DISABLED":
        return None
    if parameters.get("LSRMUX", "LSR") != "LSR" or connections.get("LSR", ["0"]) != ["0"]:
        return None
    mux = parameters.get("CEMUX", "1").strip()
    if mux == "1":
        return ("1",)
    if mux == "CE" and isinstance(connections.get("CE", ["0"])[0], int):
        return tuple(connections["CE"])
    return None


def absorb(module):
    cells = module["cells"]
    sinks = sinks_of(module)
    absorbed = []
    for name in list(cells):
        ram = cells.get(name)
        if ram is None or ram["type"] != "DP16KD":
            continue
        connections = ram["connections"]
        parameters = ram["parameters"]

        # In the 36-bit mode port B reads through both output buses, so both
        # registers are set together, and only where both ports share one clock
        widths = [int(str(parameters.get(key, "0")).strip() or "0", 2) for key in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
        if 36 in widths:
            if connections.get("CLKA") != connections.get("CLKB"):
                continue
            reads = [("B", "AB")]
        else:
            reads = [("A", "A"), ("B", "B")]

        for side, buses in reads:
            clock = connections.get("CLK" + side)
            if any(parameters.get("REGMODE_" + bus, "NOREG") != "NOREG" for bus in buses):
                continue
            if not clock or not isinstance(clock[0], int):
                continue

            # OCE is ignored without the output register, so only the reset must be unused
            if any(connections.get("RST" + bus, ["0"]) != ["0"] for bus in buses):
                continue

            # every used output must feed exactly one plain register
            registers = {}
            enables = set()
            usable = True
            for bus in buses:
                for index in range(18):
                    port = "DO%s%d" % (bus, index)
                    bits = connections.get(port, [])
                    if not bits or not isinstance(bits[0], int) or not sinks[bits[0]]:
                        continue
                    users = sinks[bits[0]]
                    if len(users) != 1:
                        usable = False
                        break
                    register, pin = users[0]
                    if register == "$port" or cells[register]["type"] != "TRELLIS_FF" or pin != "DI":
                        usable = False
                        break
                    enable = register_controls(cells[register], clock)
                    if enable is None:
                        usable = False
                        break
                    enables.add(enable)
                    registers[port] = register
            if not usable or not registers or len(enables) != 1:
                continue

            # move each register into the RAM
            enable = enables.pop()
            for bus in buses:
                parameters["REGMODE_" + bus] = "OUTREG"
                connections["OCE" + bus] = ["1"] if enable == ("1",) else list(enable)
            for port, register in registers.items():
                connections[port] = list(cells[register]["connections"]["Q"])
                del cells[register]
            absorbed.append((name, side, len(registers)))
    return absorbed


def unit_of(name):
    return name.split(".")[0]


def main():
    parser = argparse.ArgumentParser(description="Move the flip-flops that register a block RAM read into the RAM's output register")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless --output is given")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--output")
    parser.add_argument("--allow-empty", action="store_true", help="accept a netlist without block RAM")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        print("ebr outreg: cannot read %s: %s" % (args.netlist, error))
        return 1
    module = design.get("modules", {}).get(args.top)
    if module is None:
        print("ebr outreg: no module %s in %s" % (args.top, args.netlist))
        return 1
    rams = sum(1 for cell in module["cells"].values() if cell["type"] == "DP16KD")
    if rams == 0 and not args.allow_empty:
        print("ebr outreg: %s has no block RAM" % args.netlist)
        return 1

    absorbed = absorb(module)
    per_unit = collections.Counter(unit_of(name) for name, _, _ in absorbed)
    for unit, count in sorted(per_unit.items()):
        print("ebr outreg: %-28s %3d read ports" % (unit, count))
    print("ebr outreg: %d read ports of %d block RAMs use the output register, %d flip-flops moved"
          % (len(absorbed), rams, sum(count for _, _, count in absorbed)))

    with open(args.output or args.netlist, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
