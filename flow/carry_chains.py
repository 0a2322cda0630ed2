#!/usr/bin/env python3
# Carry chains without packer feed cells

import argparse
import collections
import json
import sys

from ebr_outreg import free_bit, sinks_of

# Half of a CCU2C whose LUT4 is zero for the tied inputs, so its carry out is
# the LUT2 alone: INIT bit 3 (A = B = 1) gives a carry of one, and a zero INIT
# gives zero. With INIT zero the sum output is the carry in.
TIED = ["1", "1", "1", "1"]
GENERATE = {0: 0x0000, 1: 0x0008}
PASS_CARRY = 0x0000

HALF_PINS = (("A0", "B0", "C0", "D0", "S0", "INIT0", "INJECT1_0"),
             ("A1", "B1", "C1", "D1", "S1", "INIT1", "INJECT1_1"))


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


def init_value(text):
    """INIT as Yosys writes it: a binary string, or an integer."""
    if isinstance(text, int):
        return text
    text = text.strip()
    if text and set(text) <= {"0", "1"}:
        return int(text, 2)
    raise NetlistError("unreadable CCU2C INIT %r" % text)


def find_chains(module, sinks):
    cells = module["cells"]
    carries = {name for name, cell in cells.items() if cell["type"] == "CCU2C"}
    next_of = {}
    carried = set()
    for name in carries:
        bit = cells[name]["connections"]["COUT"][0]
        if not isinstance(bit, int):
            continue
        followers = [user for user, port in sinks.get(bit, []) if port == "CIN" and user in carries]
        if len(followers) == 1:
            next_of[name] = followers[0]
            carried.add(followers[0])
    chains = []
    for name in sorted(carries - carried):
        chain = [name]
        while chain[-1] in next_of:
            chain.append(next_of[chain[-1]])
        chains.append(chain)
    return chains


def halves_of(cells, chain):
    halves = []
    for name in chain:
        cell = cells[name]
        for pins in HALF_PINS:
            halves.append({
                "inputs": [cell["connections"][pin] for pin in pins[:4]],
                "sum": cell["connections"][pins[4]],
                "init": init_value(cell["parameters"].get(pins[5], "0")),
                "inject": cell["parameters"].get(pins[6], "YES"),
            })
    return halves


def used(bits, sinks):
    return any(isinstance(bit, int) and sinks.get(bit) for bit in bits)


def tied_half(init, sum_bits):
    return {"inputs": [[bit] for bit in TIED], "sum": sum_bits, "init": init, "inject": "NO"}


def rewrite(cells, chain, halves):
    """Pack the halves two to a cell, reusing the chain's cell names in order."""
    if len(halves) % 2:
        halves.append(tied_half(PASS_CARRY, ["x"]))
    count = len(halves) // 2
    names = [chain[index] if index < len(chain) else "%s.carry_%d" % (chain[0], index) for index in range(count)]
    template = json.dumps(cells[chain[0]])
    for index, name in enumerate(names):
        cell = cells.get(name) or json.loads(template)
        for half, pins in zip(halves[2 * index:2 * index + 2], HALF_PINS):
            for pin, bits in zip(pins[:4], half["inputs"]):
                cell["connections"][pin] = bits
            cell["connections"][pins[4]] = half["sum"]
            cell["parameters"][pins[5]] = format(half["init"], "016b")
            cell["parameters"][pins[6]] = half["inject"]
        link_in = "$carry_%s_%d" % (chain[0], index)
        link_out = "$carry_%s_%d" % (chain[0], index + 1)
        cell["connections"]["CIN"] = [link_in] if index > 0 else ["x"]
        cell["connections"]["COUT"] = [link_out] if index < count - 1 else ["x"]
        cells[name] = cell
    for name in chain[count:]:
        del cells[name]


def number_links(module):
    """Give the new chain links fresh net numbers."""
    cells = module["cells"]
    next_bit = free_bit(module)
    links = {}
    for cell in cells.values():
        for port in ("CIN", "COUT"):
            bits = cell["connections"].get(port)
            if bits and isinstance(bits[0], str) and bits[0].startswith("$carry_"):
                if bits[0] not in links:
                    links[bits[0]] = next_bit
                    next_bit += 1
                cell["connections"][port] = [links[bits[0]]]


def repack(module):
    cells = module["cells"]
    sinks = sinks_of(module)
    counts = collections.Counter()
    for chain in find_chains(module, sinks):
        first, last = cells[chain[0]], cells[chain[-1]]
        carry_in = first["connections"]["CIN"]
        carry_out = last["connections"]["COUT"]
        out_used = used(carry_out, sinks)
        counts["chains"] += 1
        # A chain tapped between its cells keeps its halves, which the taps need where they are
        inner = [cells[name]["connections"]["COUT"][0] for name in chain[:-1]]
        if any(len(sinks.get(bit, [])) > 1 for bit in inner):
            counts["chains tapped"] += 1
            if isinstance(carry_out[0], int) and not out_used:
                last["connections"]["COUT"] = ["x"]
                counts["cells saved"] += 1
                counts["carry outs dropped"] += 1
            continue

        # Cells the packer would place: the chain, a feed-in for any carry in, a feed-out for a connected carry out
        before = len(chain) + (carry_in[0] not in ("x", "z")) + isinstance(carry_out[0], int)
        if carry_in[0] not in ("0", "1"):
            if isinstance(carry_out[0], int) and not out_used:
                last["connections"]["COUT"] = ["x"]
                counts["cells saved"] += 1
                counts["carry outs dropped"] += 1
            continue

        # Start with a half that makes the constant carry, drop unused top halves, end with the carry out
        halves = halves_of(cells, chain)
        if not out_used:
            while halves and not used(halves[-1]["sum"], sinks):
                halves.pop()
        if not halves:
            continue
        halves.insert(0, tied_half(GENERATE[int(carry_in[0])], ["x"]))
        if out_used:
            halves.append(tied_half(PASS_CARRY, carry_out))
        after = (len(halves) + 1) // 2
        if after >= before:
            if isinstance(carry_out[0], int) and not out_used:
                last["connections"]["COUT"] = ["x"]
                counts["cells saved"] += 1
                counts["carry outs dropped"] += 1
            continue
        rewrite(cells, chain, halves)
        counts["cells saved"] += before - after
        counts["chains repacked"] += 1
    number_links(module)
    return counts


def open_outputs(module):
    """Leave unconnected carry outputs open rather than tied to x, which Verilog forbids on an output."""
    count = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        for port in ("S0", "S1", "COUT"):
            if cell["connections"].get(port) == ["x"]:
                cell["connections"][port] = []
                count += 1
    return count


def main():
    parser = argparse.ArgumentParser(description="Fold constant carry-ins and unused carry-outs into the carry chains")
    parser.add_argument("netlist", help="Yosys JSON netlist, rewritten in place unless --output is given")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--output")
    parser.add_argument("--simulation", action="store_true",
                        help="only open the unconnected carry outputs, for a Verilog netlist to simulate")
    args = parser.parse_args()

    try:
        design = load(args.netlist)
        module = design.get("modules", {}).get(args.top)
        if module is None:
            raise NetlistError("no module %s in %s" % (args.top, args.netlist))
        if args.simulation:
            counts = {"outputs opened": open_outputs(module)}
        else:
            counts = repack(module)
    except NetlistError as error:
        print("carry chains: %s" % error)
        return 1

    if args.simulation:
        print("carry chains: %d unconnected outputs left open" % counts["outputs opened"])
        with open(args.output or args.netlist, "w") as handle:
            json.dump(design, handle)
        return 0
    print("carry chains: %d chains, %d repacked, %d kept for their taps, %d carry outs dropped"
          % (counts["chains"], counts["chains repacked"], counts["chains tapped"], counts["carry outs dropped"]))
    print("carry chains: %d CCU2C cells saved" % counts["cells saved"])
    with open(args.output or args.netlist, "w") as handle:
        json.dump(design, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
