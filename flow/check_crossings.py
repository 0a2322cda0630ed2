#!/usr/bin/env python3
# Routed clock-crossing check

import argparse
import fnmatch
import json
import re
import sys
from collections import defaultdict

GRAY_MARGIN_NS = 1.0

GRAY_ATTRIBUTE = "lnic_gray_crossing"
SYNC_ATTRIBUTES = ("lnic_sync_first", "async_reg")
HANDSHAKE_ATTRIBUTE = "lnic_handshake_data"
GEAR_RESET_ATTRIBUTE = "lnic_gear_reset"
GEAR_STOP_ATTRIBUTE = "lnic_gear_stop"

# Held registers of the handshake crossings, recognised by name while the RTL
# carries no handshake attribute on them
HANDSHAKE_NAMES = ("held_data", "request_hold", "request_sequence")

# Cells that pass data straight through, and the inputs not to follow
COMBINATIONAL = {"TRELLIS_COMB", "TRELLIS_RAMW", "DELAYF", "DELAYG"}
NOT_FOLLOWED = {"WCK", "WRE", "WD", "WAD0", "WAD1", "WAD2", "WAD3", "CLK",
                "LOADN", "MOVE", "DIRECTION"}

RESET_PORTS = {"LSR"}
ENABLE_PORTS = {"CE"}
DELAY_PORTS = {"LOADN", "MOVE", "DIRECTION"}


class Failure(Exception):
    pass


def truthy(value):
    text = str(value).strip().lower()
    return text not in ("", "0", "false") and not re.fullmatch(r"0+", text)


def clock_name(event):
    # "posedge $glbnet$core_clk$TRELLIS_IO_IN" -> "$glbnet$core_clk$TRELLIS_IO_IN"
    if event == "<async>":
        return None
    for edge in ("posedge ", "negedge "):
        if event.startswith(edge):
            return event[len(edge):]
    raise Failure(f"unparsed clock event '{event}'")


def short_clock(name):
    if name is None:
        return "async"
    if name.startswith("async:"):
        return {"async:TRELLIS_IO": "pin", "async:port": "port", "async:EHXPLLL": "pll"}.get(name, name)
    text = name[len("$glbnet$"):] if name.startswith("$glbnet$") else name
    text = text.split("$")[0] or name
    return text


# Report

def load_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise Failure(f"cannot read report {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Failure(f"report {path} is not valid JSON ({error.msg} at line {error.lineno})")
    if not isinstance(report, dict):
        raise Failure(f"report {path} is not a nextpnr JSON report")
    for section in ("fmax", "detailed_net_timings"):
        if section not in report:
            raise Failure(f"report has no {section} section (run nextpnr with --report and --detailed-timing-report)")
    if not isinstance(report["detailed_net_timings"], list) or not report["detailed_net_timings"]:
        raise Failure("report has an empty detailed_net_timings section")
    return report


def read_endpoints(report, problems):
    endpoints = {}
    for index, net in enumerate(report["detailed_net_timings"]):
        try:
            driver = (net["driver"], net["port"])
            name = net["net"]
            launch = clock_name(net["event"])
            for sink in net["endpoints"]:
                key = (sink["cell"], sink["port"])
                capture = clock_name(sink["event"])
                low, high = (float(value) for value in sink["delay"])
                record = endpoints.setdefault(key, {
                    "net": name, "driver": driver, "launch": launch, "capture": capture, "min": low, "max": high})
                if record["driver"] != driver or record["capture"] != capture:
                    raise Failure(f"endpoint {key[0]}.{key[1]} appears with two drivers or clocks")
                record["min"] = min(record["min"], low)
                record["max"] = max(record["max"], high)
        except (KeyError, TypeError, ValueError, Failure) as error:
            problems.append(f"unparsed entry {index} of detailed_net_timings ({error})")
    return endpoints


def clock_periods(report, overrides, clocks, problems):
    periods = {}
    for name, figures in report["fmax"].items():
        try:
            periods[name] = 1000.0 / float(figures["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            problems.append(f"unparsed fmax entry for {name}")
    for clock in clocks:
        matches = [value for key, value in overrides.items()
                   if key == clock or fnmatch.fnmatchcase(clock, key)
                   or short_clock(clock) in (key, key + "_clk")]
        if len(matches) > 1:
            problems.append(f"clock {clock} matches more than one --periods entry")
        elif matches:
            periods[clock] = matches[0]
    return periods


# Netlist

class Netlist:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except OSError as error:
            raise Failure(f"cannot read netlist {path}: {error.strerror}")
        except json.JSONDecodeError as error:
            raise Failure(f"netlist {path} is not valid JSON ({error.msg} at line {error.lineno})")
        modules = data.get("modules", {}) if isinstance(data, dict) else {}
        tops = [m for m in modules.values() if truthy(m.get("attributes", {}).get("top", "0"))]
        if len(tops) != 1:
            tops = list(modules.values()) if len(modules) == 1 else []
        if not tops:
            raise Failure(f"netlist {path} has no single top module")
        module = tops[0]
        self.cells = module.get("cells", {})

        # Map every bit to its driver and its names
        self.driver = {}
        for name, port in module.get("ports", {}).items():
            if port.get("direction") == "input":
                for bit in port.get("bits", []):
                    self.driver[bit] = ("<port>", name)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell.get("connections", {}).get(port, []):
                        self.driver[bit] = (name, port)
        self.names = defaultdict(list)
        for name, net in module.get("netnames", {}).items():
            for bit in net.get("bits", []):
                self.names[bit].append((name, net.get("attributes", {})))

    def bit(self, cell, port):
        bits = self.cells[cell].get("connections", {}).get(port, [])
        return bits[0] if bits and not isinstance(bits[0], str) else None

    def net_name(self, bit):
        names = self.names.get(bit)
        return names[0][0] if names else f"bit{bit}"

    def attributes(self, bit):
        merged = {}
        for _, attributes in self.names.get(bit, []):
            merged.update(attributes)
        return merged

    def clock_pin(self, cell, port):
        # The clock pin behind this output, None if combinational, "" if asynchronous
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            return "CLK"
        if kind == "DP16KD" and port.startswith(("DOA", "DOB")):
            # In the 36-bit mode port B reads through both output buses
            parameters = self.cells[cell].get("parameters", {})
            widths = [int(str(parameters.get(name, "0")).strip() or "0", 2) for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
            return "CLKB" if 36 in widths else "CLK" + port[2]
        if kind in ("IOLOGIC", "SIOLOGIC"):
            return "CLK"
        if kind in COMBINATIONAL:
            return None
        return ""

    def launch_clock(self, cell, port):
        # The clock that launches data from this output, None if combinational
        pin = self.clock_pin(cell, port)
        if pin is None:
            return None
        if pin == "":
            return f"async:{self.cells[cell]['type']}"
        bit = self.bit(cell, pin)
        if bit is None:
            raise Failure(f"register {cell} has no clock on {pin}")
        return self.net_name(bit)

    def output_name(self, cell):
        bit = self.bit(cell, "Q") if "Q" in self.cells[cell].get("connections", {}) else None
        return self.net_name(bit) if bit is not None else cell

    def output_attributes(self, cell):
        bit = self.bit(cell, "Q") if "Q" in self.cells[cell].get("connections", {}) else None
        return self.attributes(bit) if bit is not None else {}

    def register_on(self, bit):
        # The slice flop that drives this bit with no logic between, if any
        driver = self.driver.get(bit)
        if driver and driver[1] == "Q" and self.cells.get(driver[0], {}).get("type") == "TRELLIS_FF":
            return driver[0]
        return None

    def edge_clock_stop(self, cell):
        # The flop on STOP of the ECLKSYNCB that drives this I/O cell's edge clock, through
        # the edge clock buffers that nextpnr inserts
        info = self.cells[cell]
        bit = self.bit(cell, "ECLK") if "ECLK" in info.get("connections", {}) else None
        for _ in range(4):
            driver = self.driver.get(bit)
            if not driver or driver[0] not in self.cells:
                return None
            kind = self.cells[driver[0]].get("type")
            if kind == "TRELLIS_ECLKBUF":
                bit = self.bit(driver[0], "ECLKI")
            elif kind == "ECLKSYNCB":
                return self.register_on(self.bit(driver[0], "STOP"))
            else:
                return None
        return None

    def is_sequenced_gear_reset(self, source, sink_cell):
        # A gearbox reset is safe from another clock only when the sequencer that drives it
        # also stops the gearbox's edge clock, because the reset is then released with no edge
        # arriving. Both registers must be marked, direct and in one instance.
        if self.cells.get(sink_cell, {}).get("type") != "IOLOGIC" or self.register_on(
                self.bit(sink_cell, "LSR")) != source[0]:
            return False
        if not truthy(self.output_attributes(source[0]).get(GEAR_RESET_ATTRIBUTE, "0")):
            return False
        stop = self.edge_clock_stop(sink_cell)
        if stop is None or not truthy(self.output_attributes(stop).get(GEAR_STOP_ATTRIBUTE, "0")):
            return False
        return (self.launch_clock(stop, "Q") == self.launch_clock(source[0], "Q")
                and stop.rpartition(".")[0] == source[0].rpartition(".")[0])

    def is_sync_stage(self, cell, depth=0):
        # A later stage whose output merged with a port name loses the attribute,
        # so a flop fed straight from a marked flop of the same process counts too
        info = self.cells.get(cell, {})
        if info.get("type") != "TRELLIS_FF":
            return False
        attributes = self.output_attributes(cell)
        if any(truthy(attributes.get(name, "0")) for name in SYNC_ATTRIBUTES):
            return True
        if depth >= 3:
            return False
        process = info.get("attributes", {}).get("src", "").split("|")[0]
        for pin in ("DI", "M"):
            bit = self.bit(cell, pin) if pin in info.get("connections", {}) else None
            driver = self.driver.get(bit)
            if not driver or driver[0] not in self.cells:
                continue
            feeder = self.cells[driver[0]]
            if (feeder.get("type") == "TRELLIS_FF" and process
                    and feeder.get("attributes", {}).get("src", "").split("|")[0] == process
                    and self.launch_clock(driver[0], "Q") == self.launch_clock(cell, "Q")
                    and self.is_sync_stage(driver[0], depth + 1)):
                return True
        return False


class Tracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.memo = {}
        self.active = set()

    def start(self, cell, port):
        if cell == "<port>":
            return "async:port"
        if cell not in self.netlist.cells:
            raise Failure(f"cell {cell} of the report is not in the netlist (pass the JSON written by nextpnr --write)")
        return self.netlist.launch_clock(cell, port)

    def inputs(self, cell, port):
        info = self.netlist.cells[cell]
        kind = info.get("type")
        if kind == "TRELLIS_COMB" and port in ("F", "FCO"):
            pins = ("A", "B", "C", "D", "FCI")
        elif kind == "TRELLIS_COMB" and port == "OFX":
            pins = ("A", "B", "C", "D", "M", "FXA", "FXB")
        elif kind in ("DELAYF", "DELAYG"):
            pins = ("A",)
        else:
            pins = [name for name, direction in info.get("port_directions", {}).items()
                    if direction == "input" and name not in NOT_FOLLOWED]
        for pin in pins:
            for bit in info.get("connections", {}).get(pin, []):
                if not isinstance(bit, str) and bit in self.netlist.driver:
                    yield self.netlist.driver[bit]

    def clocks(self, cell, port):
        # The set of clocks whose registers reach this output
        clock = self.start(cell, port)
        if clock is not None:
            return frozenset([clock])
        key = (cell, port)
        if key in self.memo:
            return self.memo[key]
        if key in self.active:
            raise Failure(f"combinational loop through {cell}.{port}")
        self.active.add(key)
        found = set()
        for driver in self.inputs(cell, port):
            found |= self.clocks(*driver)
        self.active.discard(key)
        self.memo[key] = frozenset(found)
        return self.memo[key]

    def sources(self, cell, port):
        # Every start point behind this output, and whether logic lies between
        found = {}
        stack = [(cell, port, False)]
        seen = set()
        while stack:
            current, current_port, through = stack.pop()
            clock = self.start(current, current_port)
            if clock is not None:
                key = (current, current_port)
                found[key] = (clock, found.get(key, (clock, True))[1] and through)
                continue
            if (current, current_port) in seen:
                continue
            seen.add((current, current_port))
            for driver in self.inputs(current, current_port):
                stack.append((driver[0], driver[1], True))
        return found


# Classification

def classify(netlist, source, source_clock, sink_cell, sink_port, fan_in):
    if source[0] == "<port>":
        source_attributes = {}
    else:
        source_attributes = netlist.output_attributes(source[0])
    sink_info = netlist.cells.get(sink_cell, {})
    sink_type = sink_info.get("type", "")
    sink_is_sync = netlist.is_sync_stage(sink_cell)
    asynchronous = source_clock.startswith("async:")

    if sink_port in DELAY_PORTS and sink_type in ("IOLOGIC", "SIOLOGIC", "DELAYF"):
        return "delay control", None

    if sink_port in RESET_PORTS:
        if sink_is_sync and sink_info.get("parameters", {}).get("SRMODE") == "ASYNC":
            return "reset sync", None
        if source[0] != "<port>" and netlist.is_sequenced_gear_reset(source, sink_cell):
            return "gear reset", None
        return None, "reset from another clock or a pin reaches a flop that is not a reset synchronizer"

    if sink_is_sync:
        if sink_port in ENABLE_PORTS:
            return None, "enable of a synchronizer flop comes from another clock"
        if fan_in > 1:
            return None, f"logic combines {fan_in} signals in front of a synchronizer"
        if truthy(source_attributes.get(GRAY_ATTRIBUTE, "0")):
            return "gray pointer", None
        return "sync bit", None

    if asynchronous and sink_type in ("IOLOGIC", "SIOLOGIC") and source_clock == "async:TRELLIS_IO":
        return "pin input", None
    if truthy(source_attributes.get(HANDSHAKE_ATTRIBUTE, "0")):
        return "handshake data", None
    hdlname = source_attributes.get("hdlname", "").split(" ")
    if not asynchronous and hdlname[-1] in HANDSHAKE_NAMES:
        return "handshake data (by name)", None
    if truthy(source_attributes.get(GRAY_ATTRIBUTE, "0")):
        return None, "Gray pointer bit reaches a flop that is not a synchronizer"
    return None, "unsynchronized crossing"


def bus_name(netlist, source):
    if source[0] == "<port>":
        return source[1]
    hdlname = netlist.output_attributes(source[0]).get("hdlname")
    if hdlname:
        return hdlname.replace(" ", ".")
    return re.sub(r"\[\d+\]$", "", netlist.output_name(source[0]))


def parse_periods(text):
    periods = {}
    for item in filter(None, (text or "").split(",")):
        name, _, value = item.partition("=")
        try:
            periods[name.strip()] = float(value)
        except ValueError:
            raise Failure(f"bad --periods entry '{item}', expected NAME=NS")
    return periods


def main():
    parser = argparse.ArgumentParser(description="Check every clock crossing of a routed design.")
    parser.add_argument("report", help="nextpnr --report file, written with --detailed-timing-report")
    parser.add_argument("netlist", help="routed netlist written by nextpnr --write")
    parser.add_argument("--periods", default="", help="clock periods in ns, NAME=NS,... (NAME may be a glob)")
    args = parser.parse_args()

    failed_checks = []
    try:
        overrides = parse_periods(args.periods)
        print(f"crossings: reading {args.report}")
        report = load_report(args.report)
        print(f"crossings: reading {args.netlist}")
        netlist = Netlist(args.netlist)
    except Failure as error:
        print(f"crossings: {error}")
        print("0 passed, 1 failed")
        return 1

    problems = []
    endpoints = read_endpoints(report, problems)
    tracer = Tracer(netlist)

    # Find the clocks of the netlist
    netlist_clocks = set()
    for name, cell in netlist.cells.items():
        if cell.get("type") in ("TRELLIS_FF", "DP16KD", "IOLOGIC", "SIOLOGIC"):
            try:
                for port in ("Q", "DOA0", "DOB0", "RXDATA0"):
                    # Skip a block-RAM port whose clock is tied off, since nothing is read there
                    if cell["type"] == "DP16KD" and port in cell.get("connections", {}) \
                            and netlist.bit(name, netlist.clock_pin(name, port)) is None:
                        continue
                    if port in cell.get("connections", {}):
                        clock = netlist.launch_clock(name, port)
                        if clock and not clock.startswith("async:"):
                            netlist_clocks.add(clock)
            except Failure as error:
                problems.append(str(error))
    capture_clocks = {record["capture"] for record in endpoints.values() if record["capture"]}
    periods = clock_periods(report, overrides, netlist_clocks | capture_clocks, problems)
    print(f"crossings: {len(endpoints)} endpoints, {len(netlist_clocks)} clocks in the netlist")

    # Walk back from every clocked endpoint
    crossings = []
    skipped_pins = 0
    for (cell, port), record in sorted(endpoints.items()):
        capture = record["capture"]
        if capture is None:
            continue
        try:
            # Compare the launch clock of a register driver with the report's
            direct = tracer.start(*record["driver"])
            if direct and not direct.startswith("async:") and record["launch"] and direct != record["launch"]:
                raise Failure(f"driver {record['driver'][0]}.{record['driver'][1]} is clocked by {direct} "
                              f"in the netlist but by {record['launch']} in the report")
            clocks = tracer.clocks(*record["driver"])
            if clocks <= {capture}:
                continue
            sources = tracer.sources(*record["driver"])
        except Failure as error:
            problems.append(f"{cell}.{port}: {error}")
            continue
        fan_in = len(sources)
        for source, (source_clock, through) in sorted(sources.items()):
            if source_clock == capture:
                continue
            kind, reason = classify(netlist, source, source_clock, cell, port, fan_in)
            if kind == "pin input":
                skipped_pins += 1
                continue
            crossings.append({
                "source": source, "source_name": netlist.output_name(source[0]) if source[0] != "<port>" else source[1],
                "sink": (cell, port), "sink_name": netlist.output_name(cell) if cell in netlist.cells else cell,
                "from": source_clock, "to": capture, "kind": kind, "reason": reason, "through": through,
                "min": record["min"], "max": record["max"]})

    for problem in problems:
        print(f"crossings: FAIL {problem}")
        failed_checks.append(problem)

    # Judge each crossing against the destination period
    passed = 0
    summary = defaultdict(lambda: {"count": 0, "worst": 0.0, "bound": None, "failed": 0})
    for crossing in crossings:
        bound = periods.get(crossing["to"])
        if crossing["kind"] is None:
            verdict, bound_text = "FAIL", crossing["reason"]
        elif bound is None:
            verdict, bound_text = "FAIL", f"no period for clock {crossing['to']}"
        else:
            verdict = "pass" if crossing["max"] < bound else "FAIL"
            bound_text = f"bound {bound:7.3f} ns"
        logic = " through logic" if crossing["through"] else ""
        print(f"crossing: {crossing['source_name']} -> {crossing['sink_name']} ({crossing['sink'][1]})  "
              f"{short_clock(crossing['from'])} -> {short_clock(crossing['to'])}  "
              f"{crossing['kind'] or 'unclassified'}{logic}  {crossing['max']:7.3f} ns  {bound_text}  {verdict}")
        row = summary[(crossing["kind"] or "unclassified", short_clock(crossing["from"]), short_clock(crossing["to"]))]
        row["count"] += 1
        row["worst"] = max(row["worst"], crossing["max"])
        row["bound"] = bound
        if verdict == "pass":
            passed += 1
        else:
            row["failed"] += 1
            failed_checks.append(crossing)

    # Hold the skew of every Gray bus below one source period less the margin
    buses = defaultdict(list)
    for crossing in crossings:
        if crossing["kind"] == "gray pointer":
            buses[(bus_name(netlist, crossing["source"]), crossing["from"], crossing["to"])].append(crossing)
    gray_lines = []
    for (name, source_clock, sink_clock), bits in sorted(buses.items()):
        spread = max(bit["max"] for bit in bits) - min(bit["min"] for bit in bits)
        period = periods.get(source_clock)
        if period is None:
            verdict, bound_text = "FAIL", f"no period for clock {source_clock}"
        else:
            bound = period - GRAY_MARGIN_NS
            verdict = "pass" if spread < bound else "FAIL"
            bound_text = f"bound {bound:7.3f} ns"
        line = (f"gray bus: {name} ({len(bits)} bits)  {short_clock(source_clock)} -> {short_clock(sink_clock)}  "
                f"spread {spread:7.3f} ns  {bound_text}  {verdict}")
        print(line)
        gray_lines.append(line)
        if verdict == "pass":
            passed += 1
        else:
            failed_checks.append(name)

    if not crossings and len(netlist_clocks) > 1:
        message = f"no crossing found although the netlist has {len(netlist_clocks)} clocks"
        print(f"crossings: FAIL {message}")
        failed_checks.append(message)

    # Summary table
    print()
    print(f"{'kind':28s} {'from':14s} {'to':14s} {'count':>5s} {'worst ns':>9s} {'bound ns':>9s} {'failed':>6s}")
    for (kind, source_clock, sink_clock), row in sorted(summary.items()):
        bound = f"{row['bound']:9.3f}" if row["bound"] is not None else f"{'-':>9s}"
        print(f"{kind:28s} {source_clock:14s} {sink_clock:14s} {row['count']:5d} {row['worst']:9.3f} {bound} {row['failed']:6d}")
    print(f"{len(buses)} Gray buses, {skipped_pins} pin inputs to I/O registers left to the interface budgets")
    print(f"{passed} passed, {len(failed_checks)} failed")
    return 0 if not failed_checks else 1


if __name__ == "__main__":
    sys.setrecursionlimit(50000)
    sys.exit(main())
