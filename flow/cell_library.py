#!/usr/bin/env python3
# Yosys ECP5 cell library without the black boxes the project models

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy cells_sim.v without the black-box declarations of the named cells")
    parser.add_argument("library", help="Yosys cells_sim.v")
    parser.add_argument("output")
    parser.add_argument("--drop", nargs="+", required=True, help="cells whose black box is replaced by a project model")
    args = parser.parse_args()

    try:
        with open(args.library) as source:
            text = source.read()
    except OSError as error:
        print(f"cell library: cannot read {args.library}: {error}")
        return 1

    # Remove each named black box, and stop if one is missing or has a body
    for name in args.drop:
        pattern = re.compile(r"\(\*\s*blackbox\s*\*\)\s*module\s+%s\b.*?\bendmodule\b[^\n]*\n" % re.escape(name), re.S)
        matches = pattern.findall(text)
        if len(matches) != 1:
            print(f"cell library: {args.library} has no single black-box declaration of {name}")
            return 1
        if re.search(r"\b(always|assign|initial)\b", matches[0]):
            print(f"cell library: {name} in {args.library} has a body, so the project model would hide it")
            return 1
        text = pattern.sub("", text)
        print(f"cell library: dropped the black box {name}")

    with open(args.output, "w") as output:
        output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
