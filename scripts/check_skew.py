#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_skew.py
# Skew among the unscheduled flops of a clock
# ----------------------------------------------------------------------

import argparse

from check_common import CheckError, read_arrivals, read_schedule, run, split_sinks, verdict

parser = argparse.ArgumentParser()
parser.add_argument("arrivals")
parser.add_argument("schedule")
parser.add_argument("--limit-ps", type=float, default=80.0)
options = parser.parse_args()


def check():
    parasitics, sinks = read_arrivals(options.arrivals)
    unscheduled = split_sinks(sinks, read_schedule(options.schedule))
    flops = sorted((sink for sink in unscheduled if sink["kind"] == "flop"), key=lambda sink: sink["arrival"])
    if len(flops) < 2:
        raise CheckError(f"{len(flops)} unscheduled flops")

    earliest = flops[0]
    latest = flops[-1]
    skew = latest["arrival"] - earliest["arrival"]
    nominal = max(sink["nominal"] for sink in flops) - min(sink["nominal"] for sink in flops)
    text = (f"{skew:.1f} ps derated, {nominal:.1f} ps without derate, over {len(flops)} flops "
            f"(limit {options.limit_ps:.0f}), "
            f"earliest {earliest['arrival']:.1f} ps at {earliest['pin']}, "
            f"latest {latest['arrival']:.1f} ps at {latest['pin']}; parasitics {parasitics}")
    return verdict("skew", skew <= options.limit_ps and parasitics == "extracted", text)


run("skew", check)
