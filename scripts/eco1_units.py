#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_units.py
# Release unit netlists with the ECO's changed units
# ----------------------------------------------------------------------

"""Write the unit netlists of the ECO: every module of the release's
unit netlist file, except the changed units, which come from the ECO's
synthesis of the patched RTL. Unchanged units keep the release's gates,
so the ECO netlist differs from the release only where the RTL does."""

import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\w+)\b.*?^endmodule\b[^\n]*\n?", re.M | re.S)


def modules(path):
    with open(path) as netlist:
        text = netlist.read()
    found = {match.group(1): match.group(0) for match in MODULE.finditer(text)}
    if not found:
        sys.exit(f"eco1_units: no module in {path}")
    return text, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--modules", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release_text, release = modules(args.release)
    _, changed = modules(args.changed)

    if sorted(release) != sorted(changed):
        sys.exit("eco1_units: the two files hold different modules: "
                 f"{sorted(set(release) ^ set(changed))}")

    text = release_text
    for name in args.modules:
        if name not in release:
            sys.exit(f"eco1_units: {name} is not in {args.release}")

        # Port lists must agree, or the top would no longer connect
        header_release = release[name].split(";", 1)[0]
        header_changed = changed[name].split(";", 1)[0]
        if re.sub(r"\s+", "", header_release) != re.sub(r"\s+", "", header_changed):
            sys.exit(f"eco1_units: the ports of {name} differ between the two files")

        text = text.replace(release[name], changed[name], 1)

    with open(args.out, "w") as out:
        out.write(text)

    for name in args.modules:
        print(f"eco1_units: {name} from {args.changed}")


if __name__ == "__main__":
    main()
