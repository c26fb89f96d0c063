#!/usr/bin/env python3
# ----------------------------------------------------------------------
# unit_counts.py
# Cell counts by unit of a flat netlist
# ----------------------------------------------------------------------

import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    netlist = sys.argv[1]
    sizes = cell_sizes(sys.argv[2:])
    units = {}
    with open(netlist) as text:
        for line in text:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, name = match.groups()
            name = name.lstrip("\\")
            unit = name.split(".")[0] if "." in name else "(top level)"
            counts = units.setdefault(unit, {"cells": 0, "flops": 0, "gates": 0, "area": 0.0})
            counts["cells"] += 1
            counts["area"] += sizes.get(cell, 0.0)
            if re.match(r"(DFF|SDF)", cell):
                counts["flops"] += 1
            elif cell.startswith("ICG"):
                counts["gates"] += 1

    rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
    total = {key: sum(counts[key] for _, counts in rows) for key in ("cells", "flops", "gates", "area")}
    print(f"{'unit':<22} {'cells':>8} {'flops':>8} {'gates':>6} {'area um2':>10}")
    for unit, counts in rows + [("total", total)]:
        print(f"{unit:<22} {counts['cells']:>8} {counts['flops']:>8} {counts['gates']:>6} {counts['area']:>10.1f}")


if __name__ == "__main__":
    main()
