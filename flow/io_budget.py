#!/usr/bin/env python3
# Routed delays of the I/O cells

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
RGMII_PORTS = 6

# RGMII receive window at the IDDRX1F, as worked in the I/O chapter. The PHY's
# window, the fast-silicon factor, the tap and its error are assumed figures.
RX_VALID = 1.2
RX_TREE = 0.100
RX_FAST = 0.7
RX_TAP = 0.025
RX_TAP_ERROR = 0.2
RX_TAPS = 127
RX_REGISTER = {8: (0.305, 0.197, 0.050), 7: (0.353, 0.215, 0.083)}
LINK_LANES = 16

# Runs inside nextpnr on the routed netlist. The report has no clock nets, so the delay of a
# clock input route is summed from nextpnr's own pip delays, walking back from the sink pin.
TRACE_SCRIPT = """
import json
with open(REQUEST) as handle:
    request = json.load(handle)
for cell_name, pin in request:
    cell = ctx.cells[cell_name]
    net = cell.ports[pin].net
    wire = ctx.getBelPinWire(cell.bel, pin)
    delay = 0.0
    general = 0
    hops = 0
    while True:
        pip = net.wires[wire].pip
        try:
            source = ctx.getPipSrcWire(pip)
        except Exception:
            break
        delay += ctx.getPipDelay(pip).maxDelay()
        hops += 1
        if not str(source).split("/")[-1].startswith(("G_", "J", "ECLK", "SYNCECLK", "BNK")):
            general += 1
        wire = source
    print("io_budget_trace", cell_name, pin, net.name, hops, general, delay)
"""


def fail(message):
    print(f"io_budget: {message}")
    print("io_budget: FAIL")
    sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{path} is not valid JSON: {error}")


class Report:
    def __init__(self, report):
        if "detailed_net_timings" not in report:
            fail("no detailed_net_timings section in the report (run nextpnr with --detailed-timing-report)")
        self.sinks = {}
        for net in report["detailed_net_timings"]:
            try:
                for sink in net["endpoints"]:
                    self.sinks[(net["net"], sink["cell"], sink["port"])] = sink["delay"]
            except (KeyError, TypeError):
                fail(f"unparsed entry in detailed_net_timings: {str(net)[:120]}")

    def delay(self, net, cell, port):
        found = self.sinks.get((net, cell, port))
        if found is None:
            fail(f"net {net} to {cell}.{port} not found in the report")
        return found[1]

    def into(self, cell, port):
        # Find the one net that reaches a cell pin, whatever its name
        found = [(key[0], value[1]) for key, value in self.sinks.items() if key[1] == cell and key[2] == port]
        if len(found) != 1:
            fail(f"no routed net into {cell}.{port} in the report")
        return found[0]


def summary(label, values):
    low, high = min(values), max(values)
    print(f"{label:58s} min {low:6.3f}  max {high:6.3f}  spread {high - low:6.3f} ns")
    return low, high


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="run folder with report.json and routed.json")
    parser.add_argument("--speed", type=int, required=True, choices=(6, 7, 8))
    parser.add_argument("--iodb", default=IODB)
    arguments = parser.parse_args()
    run = arguments.run

    # Read the report, the routed netlist and the I/O database
    report_path = os.path.join(run, "report.json")
    netlist_path = os.path.join(run, "routed.json")
    for path in (report_path, netlist_path, arguments.iodb):
        if not os.path.isfile(path):
            fail(f"cannot read {path}: no such file")
    print(f"io_budget: reading {report_path}")
    report = Report(load(report_path))
    print(f"io_budget: reading {netlist_path}")
    netlist = load(netlist_path)
    try:
        cells = netlist["modules"]["top"]["cells"]
    except (KeyError, TypeError):
        fail(f"{netlist_path} has no top module with cells")
    iodb = load(arguments.iodb)
    banks = {(meta["col"], meta["row"], meta["pio"]): meta["bank"] for meta in iodb["pio_metadata"]}

    def cell(name):
        if name not in cells:
            fail(f"cell {name} not found in the routed netlist")
        return cells[name]

    # Find the global buffer of an RXC, named by nextpnr ($gbuf$) or by flow/clock_buffers.py ($global_NN$)
    def rxc_buffer(port):
        ending = f"$rgmii_rxc[{port}]$TRELLIS_IO_IN"
        found = [name for name, data in cells.items()
                 if data.get("type") == "DCCA" and name.endswith(ending)
                 and (name.startswith("$gbuf") or name.startswith("$global_"))]
        if len(found) != 1:
            fail(f"{len(found)} global buffers of rgmii_rxc[{port}] in the routed netlist, one expected")
        return found[0]

    def bank(pin):
        bel = cell(f"{pin}$tr_io")["attributes"].get("NEXTPNR_BEL", "")
        match = re.fullmatch(r"X(\d+)/Y(\d+)/PIO([A-D])", bel)
        if not match:
            fail(f"pin {pin} is not placed on a PIO")
        return banks[(int(match[1]), int(match[2]), match[3])]

    net_names = {}
    for name, value in netlist["modules"]["top"].get("netnames", {}).items():
        net_names.setdefault(tuple(value["bits"]), name)

    def connection(cell_name, port):
        bits = tuple(cell(cell_name)["connections"].get(port, []))
        if bits not in net_names:
            fail(f"{cell_name}.{port} is not connected")
        return net_names[bits]

    print(f"io_budget: run {os.path.basename(os.path.normpath(run))}, speed grade {arguments.speed}")

    # Check the pin nets in the report before the long trace
    inputs = [f"link_rx_data[{lane}]" for lane in range(LINK_LANES)] + ["link_rx_frame"]
    inputs += [f"rgmii_rxd[{bit}]" for bit in range(4 * RGMII_PORTS)]
    inputs += [f"rgmii_rx_ctl[{port}]" for port in range(RGMII_PORTS)]
    for pin in inputs:
        report.delay(f"{pin}$TRELLIS_IO_IN", f"{pin}$tr_io$IOL", "DI")

    # Trace the clock input routes with nextpnr's delay model
    requests = [("link_phy.link_rx_sync", "ECLKI"), ("clock_gen.link_tx_bridge", "CLK0"),
                ("clock_gen.link_tx_clock_sync", "ECLKI")]
    requests += [(rxc_buffer(port), "CLKI") for port in range(RGMII_PORTS)]
    for name, _ in requests:
        cell(name)
    if shutil.which("nextpnr-ecp5") is None:
        fail("nextpnr-ecp5 is not installed, so the clock routes cannot be traced")
    traces = {}
    with tempfile.TemporaryDirectory() as scratch:
        request_path = os.path.join(scratch, "request.json")
        script_path = os.path.join(scratch, "trace.py")
        with open(request_path, "w") as handle:
            json.dump(requests, handle)
        with open(script_path, "w") as handle:
            handle.write(f"REQUEST = {request_path!r}\n" + TRACE_SCRIPT)
        print("io_budget: tracing clock input routes in nextpnr-ecp5 (about a minute)")
        result = subprocess.run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", str(arguments.speed),
                                 "--json", netlist_path, "--run", script_path],
                                capture_output=True, text=True)
        for line in result.stdout.splitlines() + result.stderr.splitlines():
            fields = line.split()
            if fields and fields[0] == "io_budget_trace":
                traces[(fields[1], fields[2])] = (fields[3], int(fields[4]), int(fields[5]), float(fields[6]) / 1000)
    for request in requests:
        if request not in traces:
            fail(f"nextpnr did not trace {request[0]}.{request[1]}")

    # Link receive
    print("\nlink receive, IDDRX2F in bank 6")
    net, hops, general, delay = traces[("link_phy.link_rx_sync", "ECLKI")]
    print(f"  forwarded clock pin (bank {bank('link_rx_clk')}) to ECLKSYNCB: {delay:.3f} ns over {hops} pips, "
          f"{general} of them general routing")
    lanes = [f"link_rx_data[{lane}]" for lane in range(LINK_LANES)] + ["link_rx_frame"]
    pin_delays = []
    edge_clocks = set()
    for pin in lanes:
        iologic = f"{pin}$tr_io$IOL"
        pin_delays.append(report.delay(f"{pin}$TRELLIS_IO_IN", iologic, "DI"))
        edge_clocks.add(connection(iologic, "ECLK"))
        if bank(pin) != 6:
            fail(f"{pin} is in bank {bank(pin)}, not bank 6")
    summary("  pin to IDDRX2F DI, 17 lanes", pin_delays)
    print(f"  edge clock nets at the lanes: {', '.join(sorted(edge_clocks))}")

    # Link transmit
    print("\nlink transmit, ODDRX2F in banks 3 and 2")
    for request, label in ((("clock_gen.link_tx_bridge", "CLK0"), "PLL CLKOP to ECLKBRIDGECS"),
                           (("clock_gen.link_tx_clock_sync", "ECLKI"), "PLL CLKOS to the clock lane ECLKSYNCB")):
        net, hops, general, delay = traces[request]
        print(f"  {label}: {delay:.3f} ns over {hops} pips, {general} of them general routing")
    feeds = {}
    for pin in [f"link_tx_data[{lane}]" for lane in range(LINK_LANES)] + ["link_tx_frame", "link_tx_clk"]:
        iologic = f"{pin}$tr_io$IOL"
        edge = connection(iologic, "ECLK")
        delays = [report.into(iologic, f"TXDATA{bit}")[1] for bit in range(4)] if pin != "link_tx_clk" else []
        feeds.setdefault((bank(pin), edge), []).append(pin)
        if delays:
            feeds.setdefault("txdata", []).extend(delays)
    for key, pins in sorted((key, pins) for key, pins in feeds.items() if key != "txdata"):
        print(f"  bank {key[0]} edge clock {key[1]}: {len(pins)} lanes ({pins[0]} to {pins[-1]})")
    summary("  link_tx_sclk register to ODDRX2F TXDATA, 18 lanes", feeds["txdata"])

    # RGMII receive
    print("\nRGMII receive, IDDRX1F")
    for port in range(RGMII_PORTS):
        net, hops, general, delay = traces[(rxc_buffer(port), "CLKI")]
        pins = [f"rgmii_rxd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_rx_ctl[{port}]"]
        pin_delays = [report.delay(f"{pin}$TRELLIS_IO_IN", f"{pin}$tr_io$IOL", "DI") for pin in pins]
        route = "general routing" if general else "dedicated clock pin"
        print(f"  port {port} bank {bank(f'rgmii_rxc[{port}]')}: RXC pin to DCC {delay:.3f} ns over {hops} pips "
              f"({route}, {general} general), pin to DI {min(pin_delays):.3f} to {max(pin_delays):.3f} ns")
        if arguments.speed in RX_REGISTER:
            setup_time, hold_time, spread = RX_REGISTER[arguments.speed]
            setup = RX_FAST * delay + RX_TREE + RX_VALID - max(pin_delays) - setup_time - spread
            hold = RX_VALID + min(pin_delays) - delay - RX_TREE - hold_time - spread

            # Balance the two slacks with the tap taken 20 % long for setup and short for hold
            def slacks(taps):
                return (setup - taps * RX_TAP * (1 + RX_TAP_ERROR), hold + taps * RX_TAP * (1 - RX_TAP_ERROR))
            best = max(range(RX_TAPS + 1), key=lambda taps: (min(slacks(taps)), -taps))
            print(f"    slack at RX_DELAY 0: setup {setup:.2f} hold {hold:.2f} ns; RX_DELAY {best}: "
                  f"setup {slacks(best)[0]:.2f} hold {slacks(best)[1]:.2f} ns")
        else:
            print(f"    no IDDRX1F figures for grade {arguments.speed}, receive slack not worked")

    # RGMII transmit
    print("\nRGMII transmit, ODDRX1F on eth_tx_clk")
    for port in range(RGMII_PORTS):
        pins = [f"rgmii_txd[{4 * port + bit}]" for bit in range(4)] + [f"rgmii_tx_ctl[{port}]"]
        delays = [report.into(f"{pin}$tr_io$IOL", f"TXDATA{bit}")[1] for pin in pins for bit in range(2)]
        clocks = {connection(f"{pin}$tr_io$IOL", "CLK") for pin in pins + [f"rgmii_txc[{port}]"]}
        if len(clocks) != 1:
            fail(f"port {port} transmit cells use {len(clocks)} clock nets")
        banks_used = {bank(pin) for pin in pins + [f"rgmii_txc[{port}]"]}
        print(f"  port {port} banks {sorted(banks_used)}: one clock net {clocks.pop()}, "
              f"register to TXDATA {min(delays):.3f} to {max(delays):.3f} ns")

    # Management pins
    print("\nmanagement pins, core clock")
    print(f"  mdc register to pad:         {report.delay('mdc$TRELLIS_IO_OUT', 'mdc$tr_io', 'I'):.3f} ns")
    print(f"  mdio_out register to pad:    {report.delay('mdio_out', 'mdio$tr_io', 'I'):.3f} ns")
    print(f"  mdio enable to pad:          {report.delay('mdio$tr_io$invert_T$conn$Z', 'mdio$tr_io', 'T'):.3f} ns")
    print(f"  mdio pad to synchronizer:    {report.into('mdio_master.mdio_in_sync.stage_TRELLIS_FF_Q', 'M')[1]:.3f} ns")
    print(f"  phy_reset_n gate to pad:     {report.delay('phy_reset_n$TRELLIS_IO_OUT', 'phy_reset_n$tr_io', 'I'):.3f} ns")
    print("io_budget: PASS")


if __name__ == "__main__":
    main()
