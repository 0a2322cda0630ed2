#!/usr/bin/env python3
# Cell use per unit of a synthesized netlist

import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from placed_paths import split_hierarchy

COUNTED = ("LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD")

# Plan estimates in LUTs and block RAMs, keyed by the instance names of lnic_top
ESTIMATES = [
    ("host link, physical layer", ("host_link", "link_phy"), 4000, 6),
    ("DMA and packet buffers", ("dma",), 9500, 36),
    ("queue managers", ("queue_managers",), 8000, 60),
    ("descriptor fetch, completion and event writers", ("desc_fetch", "cpl_writer", "event_writer"), 2500, 4),
    ("schedulers", ("port[n].scheduler",), 4200, 6),
    ("transmit and receive engines", ("port[n].tx_engine", "port[n].rx_engine"), 6000, 0),
    ("MACs and counters", ("port[n].mac", "counters", "mdio_master"), 10800, 12),
    ("PTP clock, time slots, registers", ("ptp_clock", "time_slots", "regs", "group_regs", "eth_tx_bridge"), 2500, 0),
]


def unit_of(name):
    parts = split_hierarchy(name)
    if len(parts) == 1:
        return "(top)"
    unit = re.sub(r"\[\d+\]$", "[n]", parts[0])
    if unit == "port[n]" and len(parts) > 2:
        unit += "." + parts[1]
    return unit


def lut_sites(counts):
    return counts["LUT4"] + 2 * counts["CCU2C"] + 6 * counts["TRELLIS_DPR16X4"]


def main():
    parser = argparse.ArgumentParser(description="Cell use per unit, counted by hierarchical cell name")
    parser.add_argument("netlist", help="Yosys JSON netlist of lnic_top")
    args = parser.parse_args()

    try:
        with open(args.netlist) as handle:
            design = json.load(handle)
        cells = design["modules"]["lnic_top"]["cells"]
    except (OSError, ValueError, KeyError) as error:
        print("unit_usage: cannot read lnic_top from %s: %s" % (args.netlist, error))
        return 1

    # Count the cells of each unit
    units = defaultdict(Counter)
    for name, cell in cells.items():
        if cell["type"] in COUNTED:
            units[unit_of(name)][cell["type"]] += 1
    total = Counter()
    for counts in units.values():
        total.update(counts)
    if total["LUT4"] == 0 or total["TRELLIS_FF"] == 0:
        print("unit_usage: no LUT4 or flip-flop cells in %s" % args.netlist)
        return 1

    # Print the plan's groups beside their estimates
    print("%-48s %8s %8s %8s %6s %9s %9s" % ("Group", "LUT4", "Sites", "FF", "EBR", "Est. LUT", "Est. EBR"))
    grouped = Counter()
    for label, members, lut_estimate, ebr_estimate in ESTIMATES:
        counts = Counter()
        for member in members:
            counts.update(units.get(member, Counter()))
            grouped[member] += 1
        print("%-48s %8d %8d %8d %6d %9d %9d" % (label, counts["LUT4"], lut_sites(counts), counts["TRELLIS_FF"],
                                                 counts["DP16KD"], lut_estimate, ebr_estimate))
    rest = Counter()
    for unit, counts in units.items():
        if unit not in grouped:
            rest.update(counts)
    print("%-48s %8d %8d %8d %6d" % ("other (resets, clocking, glue)", rest["LUT4"], lut_sites(rest),
                                     rest["TRELLIS_FF"], rest["DP16KD"]))
    print("%-48s %8d %8d %8d %6d %9d %9d" % ("total", total["LUT4"], lut_sites(total), total["TRELLIS_FF"],
                                             total["DP16KD"], sum(e[2] for e in ESTIMATES),
                                             sum(e[3] for e in ESTIMATES)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
