#!/usr/bin/env python3
# Netlist cell types and their simulation models

import argparse
import json
import re
import sys
from collections import Counter

MODULE = re.compile(r"(\(\*\s*blackbox\s*\*\)\s*)?^\s*module\s+\\?(\S+?)\s*[(#;]", re.M)


def models_in(paths):
    found = {}
    for path in paths:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            sys.exit(f"gate cells: cannot read model file {path}: {error}")
        # A black-box declaration has ports but no behaviour, so it is no model
        for blackbox, name in MODULE.findall(text):
            if not blackbox:
                found.setdefault(name, path)
    return found


def main():
    parser = argparse.ArgumentParser(description="List the cell types of a Yosys JSON netlist and the model of each")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lnic_top")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    try:
        with open(args.netlist) as source:
            design = json.load(source)
    except (OSError, ValueError) as error:
        sys.exit(f"gate cells: cannot read {args.netlist}: {error}")
    top = design.get("modules", {}).get(args.top)
    if top is None:
        sys.exit(f"gate cells: no module {args.top} in {args.netlist}")

    counts = Counter(cell["type"] for cell in top.get("cells", {}).values())
    if not counts:
        sys.exit(f"gate cells: {args.top} holds no cells")
    models = models_in(args.models)

    # Table of every cell type, unmodelled ones marked
    missing = []
    lines = [f"{'cell':<18} {'count':>8}  model"]
    for name, count in sorted(counts.items(), key=lambda item: (-item[1], item[0])):
        model = models.get(name)
        if model is None:
            missing.append(name)
        lines.append(f"{name:<18} {count:>8}  {model or 'NO MODEL'}")
    with open(args.table, "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    if missing:
        print(f"gate cells: no simulation model for {', '.join(missing)}")
        return 1
    print(f"gate cells: {len(counts)} cell types, {sum(counts.values())} cells, every type has a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
