#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_slvt.py
# SLVT share of the cells and SLVT flops
# ----------------------------------------------------------------------

import argparse

from check_common import read_inventory, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("inventory")
parser.add_argument("--limit-pct", type=float, default=25.0)
parser.add_argument("--suffix", default="_SL", help="master name ending of the SLVT cells")
options = parser.parse_args()


# Taps and fillers are left out; clock gates and latches count as flops
def check():
    core_area, cells = read_inventory(options.inventory)
    logic = [cell for cell in cells if cell["kind"] == "cell"]
    slvt = [cell for cell in logic if cell["master"].endswith(options.suffix)]
    slvt_flops = [cell for cell in slvt if cell["sequential"]]
    share = 100.0 * len(slvt) / len(logic)

    text = f"{share:.2f}% of {len(logic)} cells (limit {options.limit_pct:.0f}%), {len(slvt_flops)} SLVT flops (limit 0)"
    if slvt_flops:
        text += f", first {slvt_flops[0]['name']} ({slvt_flops[0]['master']})"
    return verdict("slvt", share <= options.limit_pct and not slvt_flops, text)


run("slvt", check)
