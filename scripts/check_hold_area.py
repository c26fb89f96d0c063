#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_hold_area.py
# Hold buffer area against the standard-cell area
# ----------------------------------------------------------------------

import argparse
import fnmatch
import re

from check_common import read_inventory, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("inventory")
parser.add_argument("--limit-pct", type=float, default=10.0)
parser.add_argument("--name", default=r"hold\d+", help="name of the cells that hold repair inserts, a regular expression")
parser.add_argument("--delay-master", default="HB*", help="masters of the kit's delay cells, a pattern")
options = parser.parse_args()


# Hold repair names its buffers hold1, hold2 and so on. A delay cell of
# the kit (HB) counts wherever it stands, because only hold repair picks
# one, also when it resizes a buffer of another step.
def check():
    core_area, cells = read_inventory(options.inventory)
    logic = [cell for cell in cells if cell["kind"] == "cell"]
    name = re.compile(options.name)
    hold = [cell for cell in logic
            if name.fullmatch(cell["name"]) or fnmatch.fnmatchcase(cell["master"], options.delay_master)]
    total = sum(cell["area"] for cell in logic)
    area = sum(cell["area"] for cell in hold)
    share = 100.0 * area / total

    text = (f"{share:.2f}% of {total:.1f} um2 standard-cell area (limit {options.limit_pct:.0f}%), "
            f"{len(hold)} cells of {area:.1f} um2")
    return verdict("hold_area", share < options.limit_pct, text)


run("hold_area", check)
