#!/usr/bin/env python3
# Flow settings and clock constraints against the clock plan

import glob
import re
import sys

CLOCKS = {
    "clk_ref": 25.0,
    "link_rx_clk": 280.0,
    **{f"rgmii_rxc[{port}]": 125.0 for port in range(6)},
}
FORBIDDEN = ("--timing-allow-fail", "--lpf-allow-unconstrained", "--ignore-loops", "--ignore-rel-clk")


def main():
    lpf = sys.argv[1] if len(sys.argv) > 1 else "constr/lnic.lpf"
    passed = failed = 0

    def check(condition, message):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print(f"flow: FAIL {message}")

    # clock constraints
    print(f"flow: clock constraints in {lpf}")
    found = {}
    with open(lpf) as handle:
        for line in handle:
            if "FREQUENCY" in line.upper():
                match = re.match(r'\s*FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([\d.]+)\s+MHz\s*;', line, re.I)
                check(match is not None, f"unparsed FREQUENCY line: {line.strip()}")
                if match:
                    found[match.group(2)] = float(match.group(3))
    for clock, frequency in CLOCKS.items():
        check(found.get(clock) == frequency, f"{clock} must be constrained at {frequency} MHz, found {found.get(clock)}")

    # tool options in every flow script
    print("flow: device and options in flow scripts")
    scripts = sorted(glob.glob("flow/*.sh")) + ["Makefile"]
    calls = 0
    for script in scripts:
        text = open(script).read()
        for option in FORBIDDEN:
            check(option not in text, f"{script} uses {option}")
        for found_call in re.finditer(r"(?m)^[ \t]*nextpnr-ecp5[^\n]*(?:\\\n[^\n]*)*", text):
            call = found_call.group(0)
            calls += 1
            check("--85k" in call, f"{script}: nextpnr-ecp5 without --85k")
            check("--package CABGA756" in call, f"{script}: nextpnr-ecp5 without --package CABGA756")
            speed = re.search(r"--speed\s+(\S+)", call)
            check(speed is not None and speed.group(1) in ("8", "7", '"$grade"', "$grade"),
                  f"{script}: nextpnr-ecp5 speed must be 8, 7 or the grade argument")
    check(calls > 0, "no nextpnr-ecp5 call found in the flow")
    synth = open("flow/synth.sh").read()
    check(re.search(r"synth_ecp5( -nowidelut)? -top lnic_top", synth) is not None,
          "flow/synth.sh must run synth_ecp5 on lnic_top")

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
