#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_offsets.py
# Routed clock offsets against the skew schedule
# ----------------------------------------------------------------------

import argparse

from check_common import CheckError, mean, read_arrivals, read_schedule, run, split_sinks, verdict

parser = argparse.ArgumentParser()
parser.add_argument("arrivals")
parser.add_argument("schedule")
parser.add_argument("--limit-ps", type=float, default=15.0)
parser.add_argument("--table", help="file for the offset of every row")
options = parser.parse_args()


def check():
    parasitics, sinks = read_arrivals(options.arrivals)
    rows = read_schedule(options.schedule)
    unscheduled = split_sinks(sinks, rows)
    flops = [sink["arrival"] for sink in unscheduled if sink["kind"] == "flop"]
    if not flops:
        raise CheckError("no unscheduled flop")
    reference = mean(flops)

    # Every sink of a row is held to the row's offset, from the mean
    # arrival of the unscheduled flops
    table = [f"{'pattern':<28} {'sinks':>6} {'offset':>7} {'earliest':>9} {'latest':>7} {'error':>6}"]
    worst = None
    empty = []
    for row in rows:
        if not row["sinks"]:
            empty.append(row["pattern"])
            continue
        offsets = [sink["arrival"] - reference for sink in row["sinks"]]
        error = max(abs(offset - row["offset"]) for offset in offsets)
        table.append(f"{row['pattern']:<28} {len(offsets):>6} {row['offset']:>7.0f} "
                     f"{min(offsets):>9.1f} {max(offsets):>7.1f} {error:>6.1f}")
        if worst is None or error > worst[0]:
            worst = (error, row["pattern"])
    if options.table:
        with open(options.table, "w") as handle:
            handle.write("\n".join(table) + "\n")
    if empty:
        raise CheckError(f"{len(empty)} schedule rows match no sink: {' '.join(empty)}")

    text = (f"worst error {worst[0]:.1f} ps at {worst[1]} (limit {options.limit_ps:.0f}), "
            f"{len(rows)} rows, unscheduled mean {reference:.1f} ps; parasitics {parasitics}")
    return verdict("offsets", worst[0] <= options.limit_ps and parasitics == "extracted", text)


run("offsets", check)
