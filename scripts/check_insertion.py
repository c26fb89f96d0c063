#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_insertion.py
# Clock insertion delay against its cap
# ----------------------------------------------------------------------

import argparse

from check_common import CheckError, mean, read_arrivals, read_schedule, run, split_sinks, verdict

parser = argparse.ArgumentParser()
parser.add_argument("arrivals")
parser.add_argument("schedule")
parser.add_argument("--limit-ps", type=float, default=350.0)
options = parser.parse_args()


def check():
    parasitics, sinks = read_arrivals(options.arrivals)
    rows = read_schedule(options.schedule)
    unscheduled = split_sinks(sinks, rows)
    scheduled = [sink for row in rows for sink in row["sinks"]]
    flops = [sink["arrival"] for sink in unscheduled if sink["kind"] == "flop"]
    if not flops:
        raise CheckError("no unscheduled flop")

    # The cap holds for every sink, scheduled or not, with the late derate
    latest = max(sink["arrival"] for sink in sinks)
    nominal = max(sink["nominal"] for sink in sinks)
    text = (f"max {latest:.1f} ps derated, {nominal:.1f} ps without derate (limit {options.limit_ps:.0f}); "
            f"unscheduled flops max {max(flops):.1f} mean {mean(flops):.1f} ps over {len(flops)}")
    if scheduled:
        arrivals = [sink["arrival"] for sink in scheduled]
        text += f"; scheduled sinks max {max(arrivals):.1f} mean {mean(arrivals):.1f} ps over {len(arrivals)}"
    text += f"; parasitics {parasitics}"
    return verdict("insertion_delay", latest <= options.limit_ps and parasitics == "extracted", text)


run("insertion_delay", check)
