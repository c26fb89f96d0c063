# ----------------------------------------------------------------------
# check_common.py
# Readers and verdicts of the project checks
# ----------------------------------------------------------------------

import fnmatch
import sys


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------


def data_lines(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if line.strip() and not line.startswith("#"):
            yield number, line


# The text after a key in the comment lines at the top of a file
def header_value(path, key):
    try:
        with open(path) as handle:
            for line in handle:
                if not line.startswith("#"):
                    break
                if key in line:
                    return line.partition(key)[2].strip()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    return ""


def read_arrivals(path):
    parasitics = header_value(path, "parasitics ").partition(",")[0]

    sinks = []
    for number, line in data_lines(path):
        fields = line.split("\t")
        if fields[0] == "pin":
            continue
        if len(fields) != 5 or fields[1] not in ("flop", "macro") or fields[2] not in ("rise", "fall"):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        try:
            arrival = float(fields[3])
            nominal = float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed arrival in '{line}'")
        sinks.append({"pin": fields[0], "kind": fields[1], "edge": fields[2], "arrival": arrival, "nominal": nominal})
    if not sinks:
        raise CheckError(f"{path}: no sinks")
    return parasitics, sinks


def read_schedule(path):
    rows = []
    for number, line in data_lines(path):
        fields = line.split("\t")
        if fields[0] == "pin_pattern":
            continue
        if len(fields) != 4 or not fields[3].strip():
            raise CheckError(f"{path}:{number}: a row needs pattern, offset, class and reason")
        try:
            offset = float(fields[1])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed offset '{fields[1]}'")
        rows.append({"pattern": fields[0], "offset": offset, "class": fields[2], "sinks": []})
    if not rows:
        raise CheckError(f"{path}: no rows")
    return rows


def read_inventory(path):
    try:
        core_area = float(header_value(path, "core_area_um2 ").split()[0])
    except (IndexError, ValueError):
        raise CheckError(f"{path}: no core area in its header")

    cells = []
    for number, line in data_lines(path):
        fields = line.split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 5 or fields[2] not in ("cell", "macro", "tap", "filler", "spare") or fields[3] not in ("0", "1"):
            raise CheckError(f"{path}:{number}: unparsed line '{line}'")
        try:
            area = float(fields[4])
        except ValueError:
            raise CheckError(f"{path}:{number}: unparsed area '{fields[4]}'")
        cells.append({"name": fields[0], "master": fields[1], "kind": fields[2],
                      "sequential": fields[3] == "1", "area": area})
    if not any(cell["kind"] == "cell" for cell in cells):
        raise CheckError(f"{path}: no standard cells")
    return core_area, cells


# Each sink belongs to at most one row; a sink that two rows name is a
# fault of the schedule
def split_sinks(sinks, rows):
    unscheduled = []
    for sink in sinks:
        matches = [row for row in rows if fnmatch.fnmatchcase(sink["pin"], row["pattern"])]
        if len(matches) > 1:
            raise CheckError(f"{sink['pin']} matches {len(matches)} schedule rows")
        if matches:
            matches[0]["sinks"].append(sink)
        else:
            unscheduled.append(sink)
    return unscheduled


# ----------------------------------------------------------------------
# Figures and verdicts
# ----------------------------------------------------------------------


def mean(values):
    return sum(values) / len(values)


def verdict(name, passed, text):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {text}")
    return 0 if passed else 1


def fail(name, text):
    print(f"FAIL  {name}: {text}")
    return 1


def run(name, body):
    try:
        status = body()
    except CheckError as error:
        status = fail(name, str(error))
    sys.exit(status)

