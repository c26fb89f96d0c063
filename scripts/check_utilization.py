#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_utilization.py
# Cell and macro area over the core area
# ----------------------------------------------------------------------

import argparse

from check_common import read_inventory, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("inventory")
parser.add_argument("--target-pct", type=float, default=52.0)
parser.add_argument("--max-pct", type=float, default=62.0)
parser.add_argument("--tolerance-pct", type=float, default=0.5)
options = parser.parse_args()


# The outline was set for the target with the macros in, so taps,
# fillers and decaps stay out as in the floorplan. The routed figure may grow by
# the tree and the repairs up to the placement density, and must not
# fall below the target, which would mean a larger outline than planned.
def check():
    core_area, cells = read_inventory(options.inventory)
    used = [cell for cell in cells if cell["kind"] in ("cell", "macro")]
    macro_area = sum(cell["area"] for cell in used if cell["kind"] == "macro")
    cell_area = sum(cell["area"] for cell in used if cell["kind"] == "cell")
    utilization = 100.0 * (macro_area + cell_area) / core_area

    low = options.target_pct - options.tolerance_pct
    text = (f"{utilization:.2f}% (target {options.target_pct:.0f}%, allowed {low:.1f} to {options.max_pct:.0f}%), "
            f"cells {cell_area:.1f} um2 and macros {macro_area:.1f} um2 over a core of {core_area:.1f} um2")
    return verdict("utilization", low <= utilization <= options.max_pct, text)


run("utilization", check)
