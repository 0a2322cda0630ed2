#!/usr/bin/env python3
# Setup check of every clock from a nextpnr report

import json
import os
import re
import sys


def check_globals(folder, report):
    """Every DCCA must drive a global network; nextpnr leaves one to general routing when it runs out."""
    path = os.path.join(folder, "nextpnr.log")
    if not os.path.exists(path):
        print(f"timing: {path} is missing, so global routing cannot be checked")
        return False
    with open(path) as handle:
        routed = re.findall(r"routing clock net (\S+) using global (\d+)", handle.read())
    buffers = report.get("utilization", {}).get("DCCA", {}).get("used")
    if buffers is None:
        print("timing: the report has no DCCA count")
        return False
    for net, number in routed:
        print(f"timing: global {int(number):2d} carries {net}")
    if len(routed) != buffers:
        print(f"timing: {buffers} DCCA but {len(routed)} nets on globals, so a clock is routed as a plain net")
        return False
    return True


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_timing.py RUN_FOLDER")
    folder = sys.argv[1]
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        print(f"timing: {path} is missing")
        return 1
    with open(path) as handle:
        report = json.load(handle)
    fmax = report.get("fmax")
    if not fmax:
        print("timing: the report has no fmax section")
        return 1

    # every clock buffer on a global
    passed = failed = 0
    if check_globals(folder, report):
        passed += 1
    else:
        failed += 1

    # judge each clock alone
    for clock, figures in sorted(fmax.items()):
        achieved = figures.get("achieved")
        constraint = figures.get("constraint")
        if achieved is None or constraint is None:
            print(f"timing: {clock}: unparsed entry {figures}")
            failed += 1
            continue
        verdict = "met" if achieved >= constraint else "MISSED"
        margin = (achieved / constraint - 1) * 100
        print(f"timing: {clock:40s} {achieved:8.2f} MHz against {constraint:8.2f} MHz  {margin:+6.1f} %  {verdict}")
        if achieved >= constraint:
            passed += 1
        else:
            failed += 1

    # show use of the main resources
    for cell in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "TRELLIS_IO"):
        use = report.get("utilization", {}).get(cell)
        if use:
            print(f"timing: {cell:14s} {use['used']:6d} of {use['available']:6d}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
