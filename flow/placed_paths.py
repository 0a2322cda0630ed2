#!/usr/bin/env python3
# Placed path estimate

import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict

TIMING_ROOT = "/usr/local/share/trellis/database/ECP5/timing"

# Target periods in ns, keyed by the clock name without the global-net decoration
DEFAULT_PERIODS = {
    "clk": 1000.0 / 70.0,
    "eth_tx_clk": 8.0,
    "link_tx_sclk": 1000.0 / 140.02,
    "link_phy.link_rx_clk": 1000.0 / 140.02,
}
for index in range(6):
    DEFAULT_PERIODS["rgmii_rxc[%d]" % index] = 8.0

# Wire model in ps: scale * (base + far + 2 * near), where near counts the first
# five tiles of each axis and far the rest.  Both grades were fitted to the
# placer's own per-clock estimates on the full design, grade 7 on two placements
# of 8742164 (1.2 % on every clock).
WIRE_SCALE = {7: 71.0, 8: 62.0}
WIRE_BASE = 6.0

IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "TRELLIS_ECLKBUF", "ECLKSYNCB",
            "CLKDIVF", "ECLKBRIDGECS", "EHXPLLL", "DCCA"}
LUT_INPUTS = ("A", "B", "C", "D")
YOSYS_SUFFIX = re.compile(r"(_TRELLIS_|_LUT4_|_CCU2C_|_PFUMX_|_L6MUX21_|_DPR16X4_|_DP16KD_|\$).*$")


class ToolError(Exception):
    pass


def progress(message):
    print("[placed_paths %6.1fs] %s" % (time.time() - START, message), file=sys.stderr, flush=True)


def clock_label(net_name):
    label = net_name
    if label.startswith("$glbnet$"):
        label = label[len("$glbnet$"):]
    if label.endswith("$TRELLIS_IO_IN"):
        label = label[:-len("$TRELLIS_IO_IN")]
    return label


def split_hierarchy(name):
    parts, depth, current = [], 0, []
    for char in name:
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
        if char == "." and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return parts


def unit_of(name):
    parts = split_hierarchy(name)
    if len(parts) == 1:
        return "(top)"
    return ".".join(parts[:min(2, len(parts) - 1)])


def short_name(name, width=64):
    stripped = YOSYS_SUFFIX.sub("", name) or name
    if len(stripped) > width:
        stripped = "..." + stripped[-(width - 3):]
    return stripped


# Cell timing from the Trellis database

def load_cell_timing(speed):
    path = os.path.join(TIMING_ROOT, "speed_%d" % speed, "cells.json")
    try:
        with open(path) as handle:
            database = json.load(handle)
    except (OSError, ValueError) as error:
        raise ToolError("cannot read timing database %s: %s" % (path, error))

    def table(cell_type):
        if cell_type not in database:
            raise ToolError("timing database %s has no entry %s" % (path, cell_type))
        paths, setups = {}, {}
        for entry in database[cell_type]:
            if entry["type"] == "IOPath":
                key = (entry["from_pin"], entry["to_pin"])
                paths[key] = max(paths.get(key, 0), entry["rising"][2], entry["falling"][2])
            elif entry["type"] == "SetupHold":
                key = (entry["clock"][1], entry["pin"])
                setups[key] = max(setups.get(key, 0), entry["setup"][2])
        return paths, setups

    logic, logic_setup = table("SLOGICB")
    carry, _ = table("SCCU2C")
    dpram, dpram_setup = table("SDPRAME")
    timing = {
        "lut": logic[("A0", "F0")],
        "lut_ofx": logic[("A0", "OFX0")],
        "mux_ofx": logic[("FXA", "OFX1")],
        "sel_ofx": logic[("M0", "OFX0")],
        "clk_q": max(logic[("CLK", "Q0")], logic[("CLK", "Q1")]),
        "setup_di": logic_setup.get(("CLK", "DI0"), 0),
        "setup_m": logic_setup.get(("CLK", "M0"), 0),
        "setup_ce": logic_setup.get(("CLK", "CE"), 0),
        "setup_lsr": logic_setup.get(("CLK", "LSR"), 0),
        "carry_a_fco": carry[("A0", "FCO")],
        "carry_a_f1": carry[("A0", "F1")],
        "carry_fci_f0": carry[("FCI", "F0")],
        "carry_fci_f1": carry[("FCI", "F1")],
        "carry_fci_fco": carry[("FCI", "FCO")],
        "ram_read": dpram[("RAD0", "F0")],
        "ram_wck_f": max(dpram[("WCK", "F0")], dpram[("WCK", "F1")]),
        "ram_setup": {pin: dpram_setup.get(("WCK", pin), 0)
                      for pin in ("WRE", "WD0", "WAD0", "WAD1", "WAD2", "WAD3")},
    }

    # Keep per-pin block RAM figures for each register mode
    timing["ebr"] = {}
    for key in database:
        match = re.match(r"DP16KD:REGMODE_A=(\w+),REGMODE_B=(\w+)$", key)
        if match:
            paths, setups = table(key)
            clock_out = {"A": 0, "B": 0}
            for (source, sink), delay in paths.items():
                if source in ("CLKA", "CLKB") and sink.startswith("DO"):
                    side = source[-1]
                    clock_out[side] = max(clock_out[side], delay)
            pin_setup = {}
            for (clock, pin), delay in setups.items():
                pin_setup[pin] = max(pin_setup.get(pin, 0), delay)
            timing["ebr"][(match.group(1), match.group(2))] = (clock_out, pin_setup)
    return timing


# Netlist reading

def parse_bel(name, bel):
    match = re.match(r"X(\d+)/Y(\d+)/(.*)$", bel or "")
    if not match:
        raise ToolError("cell %s has no placement (NEXTPNR_BEL %r)" % (name, bel))
    site = match.group(3)
    slot = None
    slice_match = re.match(r"SLICE([A-D])\.(K|FF)([01])$", site)
    if slice_match:
        slot = ("ABCD".index(slice_match.group(1)) * 2 + int(slice_match.group(3)))
    return int(match.group(1)), int(match.group(2)), site, slot


def read_netlist(path):
    progress("reading %s" % path)
    try:
        with open(path) as handle:
            design = json.load(handle)
    except OSError as error:
        raise ToolError("cannot open %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise ToolError("%s is not valid JSON: %s" % (path, error))
    try:
        modules = design["modules"]
        top = modules["top"] if "top" in modules else next(iter(modules.values()))
        cells = top["cells"]
        netnames = top["netnames"]
    except (KeyError, TypeError, StopIteration):
        raise ToolError("%s is not a nextpnr netlist (no module with cells and netnames)" % path)
    if not isinstance(cells, dict) or not cells:
        raise ToolError("%s holds no cells" % path)
    speed_setting = str(top.get("settings", {}).get("arch.speed", "8")).strip()
    progress("read %d cells" % len(cells))
    return cells, netnames, speed_setting


class Cell:
    __slots__ = ("name", "type", "x", "y", "site", "slot", "params", "conns", "directions", "half")

    def __init__(self, name, data):
        self.name = name
        try:
            self.type = data["type"]
            self.params = data.get("parameters", {})
            self.conns = data["connections"]
            self.directions = data.get("port_directions", {})
        except (KeyError, TypeError):
            raise ToolError("cell %s is malformed" % name)
        bel = data.get("attributes", {}).get("NEXTPNR_BEL")
        self.x, self.y, self.site, self.slot = parse_bel(name, bel)
        self.half = self.site.endswith("K1")

    def bit(self, port):
        bits = self.conns.get(port)
        if bits and isinstance(bits[0], int):
            return bits[0]
        return None

    def param(self, key, default=""):
        return str(self.params.get(key, default)).strip()


# Graph building

class Graph:
    def __init__(self):
        self.cells = []
        self.driver = {}
        self.sinks = defaultdict(list)
        self.starts = []
        self.ends = []
        self.arcs = defaultdict(list)
        self.io_bits = set()
        self.clock_bits = set()


def build_graph(raw_cells, timing):
    progress("building graph")
    graph = Graph()
    for name, data in raw_cells.items():
        cell = Cell(name, data)
        index = len(graph.cells)
        graph.cells.append(cell)
        for port, bits in cell.conns.items():
            direction = cell.directions.get(port)
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if direction == "output":
                    graph.driver[bit] = (index, port)
                else:
                    graph.sinks[bit].append((index, port))

    for index, cell in enumerate(graph.cells):
        kind = cell.type
        if kind in IO_TYPES:
            for port, bits in cell.conns.items():
                if cell.directions.get(port) == "output":
                    graph.io_bits.update(bit for bit in bits if isinstance(bit, int))
            if kind == "DCCA":
                graph.clock_bits.add(cell.bit("CLKO"))
            continue

        if kind == "TRELLIS_FF":
            clock = cell.bit("CLK")
            if clock is None:
                continue
            graph.clock_bits.add(clock)
            edge = "fall" if cell.param("CLKMUX") == "INV" else "rise"
            if cell.bit("Q") is not None:
                graph.starts.append((cell.bit("Q"), index, "Q", (clock, edge), timing["clk_q"]))
            for port, setup in (("DI", timing["setup_di"]), ("M", timing["setup_m"]),
                                ("CE", timing["setup_ce"]), ("LSR", timing["setup_lsr"])):
                if cell.bit(port) is not None:
                    graph.ends.append((cell.bit(port), index, port, (clock, edge), setup))

        elif kind == "TRELLIS_COMB":
            mode = cell.param("MODE", "LOGIC")
            out_f, out_fco, out_ofx = cell.bit("F"), cell.bit("FCO"), cell.bit("OFX")
            inputs = [port for port in LUT_INPUTS if cell.bit(port) is not None]
            if mode == "CCU2":
                # Split the slice carry figures between the two halves so that a
                # whole slice adds exactly the database FCI to FCO delay.
                ripple = timing["carry_fci_fco"] / 2.0
                if cell.half:
                    to_f, fci_f, a_fco = timing["lut"], timing["carry_fci_f1"], timing["carry_a_fco"]
                else:
                    to_f, fci_f = timing["lut"], timing["carry_fci_f0"]
                    a_fco = max(timing["carry_a_fco"] - ripple, timing["carry_a_f1"] - timing["carry_fci_f1"])
                for port in inputs:
                    if out_f is not None:
                        graph.arcs[cell.bit(port)].append((out_f, index, port, to_f))
                    if out_fco is not None:
                        graph.arcs[cell.bit(port)].append((out_fco, index, port, a_fco))
                if cell.bit("FCI") is not None:
                    if out_f is not None:
                        graph.arcs[cell.bit("FCI")].append((out_f, index, "FCI", fci_f))
                    if out_fco is not None:
                        graph.arcs[cell.bit("FCI")].append((out_fco, index, "FCI", ripple))
            elif mode == "DPRAM":
                clock = cell.bit("WCK")
                if clock is not None:
                    graph.clock_bits.add(clock)
                    edge = "fall" if cell.param("WCKMUX") == "INV" else "rise"
                    if out_f is not None:
                        graph.starts.append((out_f, index, "WCK", (clock, edge), timing["ram_wck_f"]))
                    for port in ("WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3"):
                        if cell.bit(port) is not None:
                            setup = timing["ram_setup"]["WD0" if port == "WD" else port]
                            graph.ends.append((cell.bit(port), index, port, (clock, edge), setup))
                for port in inputs:
                    if out_f is not None:
                        graph.arcs[cell.bit(port)].append((out_f, index, port, timing["ram_read"]))
            elif mode == "RAMW_BLOCK":
                continue
            else:
                for port in inputs:
                    if out_f is not None:
                        graph.arcs[cell.bit(port)].append((out_f, index, port, timing["lut"]))
                    if out_ofx is not None:
                        graph.arcs[cell.bit(port)].append((out_ofx, index, port, timing["lut_ofx"]))
                if out_ofx is not None:
                    for port, delay in (("F1", timing["mux_ofx"]), ("FXA", timing["mux_ofx"]),
                                        ("FXB", timing["mux_ofx"]), ("M", timing["sel_ofx"])):
                        if cell.bit(port) is not None:
                            graph.arcs[cell.bit(port)].append((out_ofx, index, port, delay))

        elif kind == "TRELLIS_RAMW":
            for port in ("A0", "A1", "B0", "B1", "C0", "C1", "D0", "D1"):
                source = cell.bit(port)
                if source is None:
                    continue
                for out in ("WADO0", "WADO1", "WADO2", "WADO3", "WDO0", "WDO1", "WDO2", "WDO3"):
                    if cell.bit(out) is not None:
                        graph.arcs[source].append((cell.bit(out), index, port, 0.0))

        elif kind == "DP16KD":
            key = (cell.param("REGMODE_A", "NOREG"), cell.param("REGMODE_B", "NOREG"))
            if key not in timing["ebr"]:
                raise ToolError("block RAM %s has register modes %s not in the timing database" % (cell.name, key))
            clock_out, pin_setup = timing["ebr"][key]
            for port, bits in cell.conns.items():
                match = re.match(r"([A-Z]+?)([AB])(\d*)$", port)
                if not match or port.startswith("CLK"):
                    continue
                side = match.group(2)
                clock = cell.bit("CLK" + side)
                if clock is None:
                    continue
                graph.clock_bits.add(clock)
                edge = "rise"
                bit = bits[0] if bits and isinstance(bits[0], int) else None
                if bit is None:
                    continue
                if cell.directions.get(port) == "output":
                    graph.starts.append((bit, index, "CLK" + side, (clock, edge), clock_out[side]))
                else:
                    graph.ends.append((bit, index, port, (clock, edge), pin_setup.get(port, 0)))
        else:
            raise ToolError("cell %s has type %s, which has no timing model" % (cell.name, kind))

    arc_count = sum(len(arcs) for arcs in graph.arcs.values())
    progress("graph has %d start points, %d end points, %d cell arcs"
             % (len(graph.starts), len(graph.ends), arc_count))
    return graph


# Wire estimate

def wire_units(graph, bit, sink_index, sink_port):
    source = graph.driver.get(bit)
    if source is None:
        return None
    source_index, source_port = source
    if source_port == "FCO" and sink_port == "FCI":
        return None
    if sink_port in ("FXA", "FXB", "F1") or (source_port == "F" and sink_port == "DI"):
        return None
    if source_port.startswith("WADO") or source_port.startswith("WDO"):
        return None
    driver, sink = graph.cells[source_index], graph.cells[sink_index]
    if driver.x == sink.x and driver.y == sink.y and sink_port in LUT_INPUTS:
        if source_port == "Q" and driver.slot == sink.slot:
            return None
        if source_port == "F":
            return None
    dx, dy = abs(driver.x - sink.x), abs(driver.y - sink.y)
    return max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5))


# Arrival propagation

def propagate(graph, scale, base):
    def wire(bit, index, port):
        units = wire_units(graph, bit, index, port)
        return 0.0 if units is None else scale * (base + units)

    arrival = {}
    for bit, index, port, domain, delay in graph.starts:
        slot = arrival.setdefault(bit, {})
        if domain not in slot or slot[domain][0] < delay:
            slot[domain] = (delay, None, index, port, 0.0, delay)
    for bit in graph.io_bits:
        arrival.setdefault(bit, {})["io"] = (0.0, None, None, None, 0.0, 0.0)

    indegree = defaultdict(int)
    for bit, arcs in graph.arcs.items():
        if bit in graph.clock_bits:
            continue
        for out, _, _, _ in arcs:
            indegree[out] += 1
    ready = [bit for bit in graph.arcs if indegree.get(bit, 0) == 0 and bit not in graph.clock_bits]
    visited = 0
    while ready:
        bit = ready.pop()
        visited += 1
        here = arrival.get(bit)
        for out, index, port, delay in graph.arcs.get(bit, ()):
            if here:
                hop = wire(bit, index, port)
                slot = arrival.setdefault(out, {})
                for domain, state in here.items():
                    total = state[0] + hop + delay
                    if domain not in slot or slot[domain][0] < total:
                        slot[domain] = (total, bit, index, port, hop, delay)
            indegree[out] -= 1
            if indegree[out] == 0 and out in graph.arcs:
                ready.append(out)
    looped = [bit for bit, count in indegree.items() if count > 0]
    return arrival, wire, looped


def trace(graph, arrival, bit, domain):
    hops = []
    while bit is not None:
        total, previous, index, port, hop, delay = arrival[bit][domain]
        hops.append((index, port, hop, delay, total))
        bit = previous
    hops.reverse()
    return hops


def analyse(graph, scale, base, periods):
    progress("analysing with wire scale %.1f ps, base %.1f" % (scale, base))
    arrival, wire, looped = propagate(graph, scale, base)
    if looped:
        progress("warning: %d nets sit on combinational loops and were left out" % len(looped))
    results = defaultdict(list)
    crossings = defaultdict(int)
    io_paths = defaultdict(int)
    for bit, index, port, domain, setup in graph.ends:
        here = arrival.get(bit)
        if not here:
            continue
        hop = wire(bit, index, port)
        clock = domain[0]
        for source, state in here.items():
            if source == "io":
                io_paths[clock] += 1
                continue
            if source[0] != clock:
                crossings[clock] += 1
                continue
            total = state[0] + hop + setup
            period = periods.get(clock)
            required = None
            if period is not None:
                required = period * 1000.0 if source[1] == domain[1] else period * 500.0
            results[clock].append({"bit": bit, "end": index, "pin": port, "arrival": total,
                                   "required": required, "wire": hop, "setup": setup,
                                   "domain": source, "same_edge": source[1] == domain[1]})
    for clock in results:
        results[clock].sort(key=lambda item: -item["arrival"] if item["required"] is None
                            else item["required"] - item["arrival"])
    return arrival, results, crossings, io_paths


# Reporting

def describe_path(graph, arrival, item):
    hops = trace(graph, arrival, item["bit"], item["domain"])
    start_index = hops[0][0]
    rows = []
    levels = carry = 0
    for index, port, hop, delay, total in hops:
        cell = graph.cells[index]
        if cell.type == "TRELLIS_COMB" and port != "WCK":
            if port == "FCI":
                carry += 1
            else:
                levels += 1
        rows.append((short_name(cell.name), cell.type, cell.x, cell.y, port, hop, delay, total))
    end = graph.cells[item["end"]]
    rows.append((short_name(end.name), end.type, end.x, end.y, item["pin"], item["wire"], item["setup"],
                 item["arrival"]))
    return graph.cells[start_index], end, levels, carry, rows


def main():
    parser = argparse.ArgumentParser(description="Estimate register-to-register paths in a placed nextpnr ECP5 netlist.")
    parser.add_argument("netlist", help="nextpnr --write JSON after placement")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCKNET=NS",
                        help="override the period of one clock (net name or short name)")
    parser.add_argument("--top", type=int, default=20, help="distinct paths listed per failing clock")
    parser.add_argument("--speed", type=int, choices=(7, 8), help="speed grade (default from the netlist)")
    parser.add_argument("--wire-scale", type=float, help="ps per wire unit (default fitted per grade)")
    parser.add_argument("--wire-base", type=float, default=WIRE_BASE, help="wire units added per arc")
    parser.add_argument("--output", help="write the report here as well as to stdout")
    args = parser.parse_args()

    raw_cells, netnames, speed_setting = read_netlist(args.netlist)
    speed = args.speed or (int(speed_setting) if speed_setting.isdigit() else 8)
    if args.wire_scale is None and speed not in WIRE_SCALE:
        raise ToolError("speed grade %s has no fitted wire model, give --wire-scale" % speed)
    scale = args.wire_scale if args.wire_scale is not None else WIRE_SCALE[speed]
    timing = load_cell_timing(speed)
    graph = build_graph(raw_cells, timing)
    del raw_cells

    # Name clock nets
    names = {}
    for name, data in netnames.items():
        for bit in data.get("bits", []):
            if bit in graph.clock_bits:
                better = name.startswith("$glbnet$") and not names.get(bit, "").startswith("$glbnet$")
                if bit not in names or better:
                    names[bit] = name
    clock_by_label = {}
    for bit in graph.clock_bits:
        if bit is None:
            continue
        name = names.get(bit, "net%d" % bit)
        clock_by_label[name] = bit
        clock_by_label.setdefault(clock_label(name), bit)

    periods = {}
    for bit in graph.clock_bits:
        label = clock_label(names.get(bit, ""))
        if label in DEFAULT_PERIODS:
            periods[bit] = DEFAULT_PERIODS[label]
    for override in args.period:
        match = re.match(r"(.+)=([0-9.]+)$", override)
        if not match:
            raise ToolError("--period wants CLOCKNET=NS, got %r" % override)
        if match.group(1) not in clock_by_label:
            raise ToolError("clock %s is not found in the netlist (clocks: %s)"
                            % (match.group(1), ", ".join(sorted(clock_label(n) for n in names.values()))))
        periods[clock_by_label[match.group(1)]] = float(match.group(2))

    arrival, results, crossings, io_paths = analyse(graph, scale, args.wire_base, periods)
    progress("writing report")

    lines = []
    out = lines.append
    out("Placed path estimate for %s" % args.netlist)
    out("Speed grade %d, wire %.1f ps x (%.1f + far + 2 x near tiles), cell delays from Trellis speed_%d"
        % (speed, scale, args.wire_base, speed))
    out("")
    out("%-40s %9s %9s %9s %9s %8s %8s %8s" % ("Clock", "Target", "Worst", "Fmax", "Slack", "Failing",
                                                 "Crossing", "IO"))
    order = sorted(results, key=lambda bit: clock_label(names.get(bit, "")))
    for bit in order:
        items = results[bit]
        worst = max(item["arrival"] for item in items if item["same_edge"]) if any(
            item["same_edge"] for item in items) else None
        period = periods.get(bit)
        failing = sum(1 for item in items if item["required"] is not None and item["required"] < item["arrival"])
        slack = (items[0]["required"] - items[0]["arrival"]) / 1000.0 if period else None
        out("%-40s %9s %9s %9s %9s %8d %8d %8d" % (
            names.get(bit, bit), "%.3f" % period if period else "-",
            "%.3f" % (worst / 1000.0) if worst else "-", "%.2f" % (1e6 / worst) if worst else "-",
            "%.3f" % slack if slack is not None else "-", failing, crossings.get(bit, 0), io_paths.get(bit, 0)))
    out("")
    out("Times are in ns and frequencies in MHz. Crossing and IO count endpoints also reached from another "
        "clock or from an I/O cell, which are not timed here.")

    for bit in order:
        items = results[bit]
        if bit not in periods:
            continue
        failing = [item for item in items if item["required"] < item["arrival"]]
        if not failing:
            continue
        name = names.get(bit, str(bit))
        out("")
        out("=" * 100)
        out("Clock %s: %d failing endpoints at %.3f ns" % (name, len(failing), periods[bit]))
        out("")
        groups = {}
        for item in failing:
            start_index = trace(graph, arrival, item["bit"], item["domain"])[0][0]
            key = (unit_of(graph.cells[start_index].name), unit_of(graph.cells[item["end"]].name))
            slack = (item["required"] - item["arrival"]) / 1000.0
            count, worst = groups.get(key, (0, 0.0))
            groups[key] = (count + 1, min(worst, slack))
        out("%-34s %-34s %7s %9s" % ("Start unit", "End unit", "Count", "Worst"))
        for key, (count, worst) in sorted(groups.items(), key=lambda entry: entry[1][1]):
            out("%-34s %-34s %7d %9.3f" % (key[0], key[1], count, worst))

        out("")
        out("Worst %d paths, one per end register" % args.top)
        seen = set()
        shown = 0
        for item in failing:
            end_group = short_name(graph.cells[item["end"]].name)
            if end_group in seen:
                continue
            seen.add(end_group)
            shown += 1
            start, end, levels, carry, rows = describe_path(graph, arrival, item)
            out("")
            out("#%d slack %.3f ns, delay %.3f ns, %d logic levels, %d carry steps" % (
                shown, (item["required"] - item["arrival"]) / 1000.0, item["arrival"] / 1000.0, levels, carry))
            out("  from %s" % start.name)
            out("  to   %s.%s" % (end.name, item["pin"]))
            out("  %-64s %-13s %7s %-5s %6s %6s %8s" % ("Cell", "Type", "X/Y", "Pin", "Wire", "Cell", "Total"))
            for cell_name, cell_type, x, y, pin, hop, delay, total in rows:
                out("  %-64s %-13s %7s %-5s %6.3f %6.3f %8.3f" % (cell_name, cell_type, "%d/%d" % (x, y), pin,
                                                                  hop / 1000.0, delay / 1000.0, total / 1000.0))
            if shown >= args.top:
                break

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.output:
        os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
        with open(args.output, "w") as handle:
            handle.write(text)
    progress("done")
    return 0


START = time.time()

if __name__ == "__main__":
    try:
        sys.exit(main())
    except ToolError as error:
        print("placed_paths: error: %s" % error, file=sys.stderr)
        sys.exit(1)
