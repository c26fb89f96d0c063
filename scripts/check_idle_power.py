#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_idle_power.py
# Idle standard-cell power against full load
# ----------------------------------------------------------------------

import argparse

from check_common import CheckError, data_lines, run, verdict

parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "LOAD", "IDLE"),
                    help="a corner's name and its window reports under full load and idle")
parser.add_argument("--limit-pct", type=float, default=15.0)
parser.add_argument("--least-annotated-pct", type=float, default=95.0)
options = parser.parse_args()


def read_window(path):
    values = {}
    for number, line in data_lines(path):
        fields = line.split("\t")
        if len(fields) < 2:
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        values[fields[0]] = fields[1:]
    for key in ("window", "parasitics", "annotated_pct", "cells_w"):
        if key not in values:
            raise CheckError(f"{path}: no {key}")
    try:
        return {"cells_w": float(values["cells_w"][0]), "annotated": float(values["annotated_pct"][0]),
                "parasitics": values["parasitics"][0], "window": values["window"]}
    except ValueError:
        raise CheckError(f"{path}: unparsed figure")


# Each corner's ratio is held to the limit; both windows must come from
# a dump that names nearly every pin, with extracted parasitics
def check():
    passed = True
    parts = []
    notes = []
    for name, load_path, idle_path in options.corner:
        load = read_window(load_path)
        idle = read_window(idle_path)
        if load["cells_w"] <= 0:
            raise CheckError(f"{load_path}: no power under full load")
        ratio = 100.0 * idle["cells_w"] / load["cells_w"]
        passed &= ratio <= options.limit_pct
        parts.append(f"{ratio:.1f}% at {name} ({idle['cells_w'] * 1e3:.3f} of {load['cells_w'] * 1e3:.3f} mW)")
        for window in (load, idle):
            if window["annotated"] < options.least_annotated_pct:
                passed = False
                notes.append(f"{window['window'][0]} window at {name} has {window['annotated']:.1f}% of pins "
                             f"annotated (least {options.least_annotated_pct:.0f}%)")
            if window["parasitics"] != "extracted":
                passed = False
                notes.append(f"parasitics at {name}: {window['parasitics']}")
    text = f"idle over full load {', '.join(parts)} (limit {options.limit_pct:.0f}%)"
    if notes:
        text += "; " + "; ".join(sorted(set(notes)))
    return verdict("idle_power", passed, text)


run("idle_power", check)
