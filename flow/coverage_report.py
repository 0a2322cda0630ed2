#!/usr/bin/env python3
# Line coverage of the RTL from an lcov file

import argparse
import os
import sys


def read_info(path, root):
    """Return {relative file: {line: count}} from an lcov .info file."""
    files = {}
    current = None
    with open(path) as info:
        for number, raw in enumerate(info, 1):
            line = raw.strip()
            if not line or line.startswith(("TN:", "FN:", "FNDA:", "FNF:", "FNH:", "BRDA:", "BRF:", "BRH:", "LF:", "LH:")):
                continue
            if line.startswith("SF:"):
                name = os.path.relpath(os.path.abspath(os.path.join(root, line[3:])), root)
                current = files.setdefault(name, {})
            elif line.startswith("DA:"):
                fields = line[3:].split(",")
                if current is None or len(fields) < 2:
                    raise ValueError(f"{path}:{number}: line record outside a file or malformed: {line}")
                try:
                    line_number, count = int(fields[0]), int(fields[1])
                except ValueError:
                    raise ValueError(f"{path}:{number}: bad line record: {line}") from None
                current[line_number] = current.get(line_number, 0) + count
            elif line == "end_of_record":
                current = None
            else:
                raise ValueError(f"{path}:{number}: unknown record: {line}")
    return files


def rtl_files(file_list, root):
    names = []
    with open(file_list) as listing:
        for raw in listing:
            line = raw.split("//")[0].strip()
            if line and not line.startswith(("+", "-")):
                names.append(os.path.normpath(line))
    return [name for name in names if os.path.exists(os.path.join(root, name))]


def uncovered_blocks(name, lines):
    """Return (points, first line, last line) for each run of unhit points, in line order."""
    blocks = []
    run = []
    for line_number in sorted(lines) + [None]:
        if line_number is not None and lines[line_number] == 0:
            run.append(line_number)
            continue
        if run:
            blocks.append((len(run), run[0], run[-1]))
            run = []
    return [(points, name, first, last) for points, first, last in blocks]


def source_line(root, name, line_number):
    try:
        with open(os.path.join(root, name)) as source:
            for number, text in enumerate(source, 1):
                if number == line_number:
                    return " ".join(text.split())[:60]
    except OSError:
        pass
    return ""


def main():
    parser = argparse.ArgumentParser(description="Line coverage per RTL file from an lcov .info file")
    parser.add_argument("info")
    parser.add_argument("--root", default=".")
    parser.add_argument("--prefix", default="rtl/", help="only files under this folder count")
    parser.add_argument("--file-list", help="list every RTL file of this list, also those without coverage points")
    parser.add_argument("--threshold", type=float, default=90.0, help="minimum total line coverage in percent")
    parser.add_argument("--summary", help="write the table here")
    parser.add_argument("--blocks", type=int, default=30, help="list this many of the largest unhit blocks")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    try:
        files = read_info(args.info, root)
    except (OSError, ValueError) as error:
        print(f"coverage: cannot read {args.info}: {error}")
        return 1

    selected = {name: lines for name, lines in files.items() if name.startswith(args.prefix)}
    listed = rtl_files(args.file_list, root) if args.file_list else []
    for name in listed:
        if name.startswith(args.prefix):
            selected.setdefault(name, None)
    if not any(selected.values()):
        print(f"coverage: no coverage points in any file under {args.prefix}")
        return 1

    # Table per file, then the total
    rows = [f"{'file':<44} {'lines':>7} {'hit':>7} {'percent':>8}"]
    total_lines = 0
    total_hit = 0
    for name in sorted(selected):
        lines = selected[name]
        if not lines:
            rows.append(f"{name:<44} {'-':>7} {'-':>7} {'no points':>8}")
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        rows.append(f"{name:<44} {len(lines):>7} {hit:>7} {100.0 * hit / len(lines):>7.1f}%")
    percent = 100.0 * total_hit / total_lines
    rows.append(f"{'total':<44} {total_lines:>7} {total_hit:>7} {percent:>7.1f}%")
    verdict = "met" if percent >= args.threshold else "NOT met"
    rows.append(f"threshold {args.threshold:.1f}% {verdict}")

    # Sum per unit, the folder under the prefix
    units = {}
    for name, lines in selected.items():
        if not lines:
            continue
        unit = os.path.dirname(name)
        points, hit = units.get(unit, (0, 0))
        units[unit] = (points + len(lines), hit + sum(1 for count in lines.values() if count > 0))
    rows.append("")
    rows.append(f"{'unit':<44} {'lines':>7} {'hit':>7} {'percent':>8}")
    for unit in sorted(units):
        points, hit = units[unit]
        rows.append(f"{unit:<44} {points:>7} {hit:>7} {100.0 * hit / points:>7.1f}%")

    # Largest runs of unhit points
    blocks = []
    for name, lines in selected.items():
        if lines:
            blocks.extend(uncovered_blocks(name, lines))
    blocks.sort(key=lambda block: (-block[0], block[1], block[2]))
    if args.blocks > 0 and blocks:
        rows.append("")
        rows.append(f"largest unhit blocks, {min(args.blocks, len(blocks))} of {len(blocks)}")
        rows.append(f"{'points':>6}  {'file and lines':<48} first line")
        for points, name, first, last in blocks[:args.blocks]:
            where = f"{name}:{first}-{last}"
            rows.append(f"{points:>6}  {where:<48} {source_line(root, name, first)}")

    text = "\n".join(rows) + "\n"
    print(text, end="")
    if args.summary:
        with open(args.summary, "w") as summary:
            summary.write(text)
    if percent < args.threshold:
        print(f"coverage: FAIL, {percent:.1f}% of RTL lines is below {args.threshold:.1f}%")
        return 1
    print(f"coverage: {percent:.1f}% of RTL lines, at or above {args.threshold:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
