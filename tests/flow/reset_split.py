#!/usr/bin/env python3
# Reset fan-out demo netlist and the check of its split

import json
import sys
from collections import defaultdict

LIMIT = 64


def demo(path):
    cells = {}

    # One reset flop, its inverter and 200 flops on the inverted net
    cells["stage"] = {"type": "TRELLIS_FF", "parameters": {}, "attributes": {},
                      "port_directions": {"CLK": "input", "DI": "input", "Q": "output"},
                      "connections": {"CLK": [2], "DI": [3], "Q": [4]}}
    cells["invert"] = {"type": "LUT4", "parameters": {"INIT": "0000000011111111"}, "attributes": {},
                       "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
                       "connections": {"A": ["0"], "B": ["0"], "C": ["0"], "D": [4], "Z": [5]}}
    for index in range(200):
        cells["unit%d.flop%03d" % (index // 50, index)] = {
            "type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [3], "LSR": [5], "Q": [100 + index]}}

    # A small reset net that stays as it is
    for index in range(30):
        cells["small.flop%02d" % index] = {
            "type": "TRELLIS_FF", "parameters": {"SRMODE": "ASYNC"}, "attributes": {},
            "port_directions": {"CLK": "input", "DI": "input", "LSR": "input", "Q": "output"},
            "connections": {"CLK": [2], "DI": [3], "LSR": [4], "Q": [400 + index]}}
    module = {"ports": {"clk": {"direction": "input", "bits": [2]}, "d": {"direction": "input", "bits": [3]}},
              "cells": cells, "netnames": {"reset_n": {"hide_name": 0, "bits": [5]}}}
    json.dump({"modules": {"reset_demo": module}}, open(path, "w"))


def check(path):
    cells = json.load(open(path))["modules"]["reset_demo"]["cells"]
    passed = failed = 0

    def verdict(ok, text):
        nonlocal passed, failed
        if ok:
            passed += 1
        else:
            failed += 1
            print("reset split: FAIL %s" % text)

    loads = defaultdict(list)
    for name, cell in cells.items():
        if "LSR" in cell["connections"]:
            loads[cell["connections"]["LSR"][0]].append(name)
    drivers = {cell["connections"]["Z"][0]: name for name, cell in cells.items() if cell["type"] == "LUT4"}
    split = [bit for bit in loads if bit in drivers]
    flops = [name for name in cells if name.startswith("unit")]

    verdict(len(flops) == 200, "the 200 flops of the big net are not all there")
    verdict(all(len(loads[bit]) <= LIMIT for bit in split), "a LUT-driven reset net has more than %d loads" % LIMIT)
    verdict(sum(len(loads[bit]) for bit in split) == 200, "the copies do not drive the 200 flops")
    original = cells["invert"]
    same = all(cells[drivers[bit]]["parameters"] == original["parameters"]
               and {pin: net for pin, net in cells[drivers[bit]]["connections"].items() if pin != "Z"}
               == {pin: net for pin, net in original["connections"].items() if pin != "Z"} for bit in split)
    verdict(same and len(split) == 4, "the copies differ from the inverter or are not four")
    verdict(len(loads[4]) == 30, "the small reset net was changed")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    if sys.argv[1] == "demo":
        demo(sys.argv[2])
        sys.exit(0)
    sys.exit(check(sys.argv[2]))
