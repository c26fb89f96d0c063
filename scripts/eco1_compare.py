#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_compare.py
# Patched database against the ECO netlist, clock gates included
# ----------------------------------------------------------------------

"""Give the registers of the patched database and of the ECO netlist the
same random state, and compare the state that each register takes at
the next clock edge, the output ports and the macro inputs.

A register's next state is its data input only where every clock gate
above it is enabled, so a wrong gate enable or a register on the wrong
gate shows as a difference. scan_en and test_mode are held low.
"""

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco1_patch import MASK, Database, flat_nets, is_flop, liberty_functions, random_word, simulate  # noqa: E402

CONSTANTS = {"scan_en": 0, "test_mode": 0}


def gate_product(cells, driver, value, net):
    """AND of the enables of the clock gates on a clock pin's path."""
    product = MASK
    for _ in range(64):
        source = driver.get(net)
        if source is None:
            break
        master, pins = cells[source]
        if master.startswith("ICG"):
            product &= value.get(pins.get("ENA"), 0) | value.get(pins.get("SE"), 0)
            net = pins.get("CLK")
        elif master.startswith(("BUF", "HB", "INV", "CKINV")):
            net = pins.get("A")
        else:
            break
    return product


def next_states(cells, outputs, value):
    """Register -> next state, macro -> {pin: gated input value}."""
    driver = {}
    for name, (master, pins) in cells.items():
        for pin in outputs[master]:
            if pin in pins:
                driver[pins[pin]] = name
    registers = {}
    macros = {}
    for name, (master, pins) in cells.items():
        if is_flop(master):
            state = state_word(name)
            data = value.get(pins.get("D"), 0)
            if "SE" in pins:
                scan = value.get(pins["SE"], 0)
                data = (scan & value.get(pins.get("SI"), 0)) | (~scan & data & MASK)
            gate = gate_product(cells, driver, value, pins.get("CLK"))
            registers[name] = (gate & data) | (~gate & state & MASK)
        elif master.startswith("fakeram"):
            gate = gate_product(cells, driver, value, pins.get("clk"))
            macros[name] = {pin: gate & value.get(net, 0) for pin, net in pins.items()
                            if pin not in outputs[master] and pin != "clk"}
            macros[name]["clk"] = gate
    return registers, macros


def state_word(name):
    return random_word(f"state/{name}", 2)


def free_value(name, master, pin):
    if is_flop(master):
        return state_word(name) ^ (MASK if pin == "QN" else 0)
    return random_word(f"{name}/{pin}", 2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True, help="dump of the patched database")
    parser.add_argument("--netlist", required=True, help="flat ECO netlist")
    parser.add_argument("--output-pins", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    outputs = collections.defaultdict(set)
    for line in open(args.output_pins):
        master, pin = line.split()
        outputs[master].add(pin)
    functions = liberty_functions(args.liberty)

    def port_word(port):
        base = re.sub(r"\[\d+\]$", "", port)
        return CONSTANTS[base] if base in CONSTANTS else random_word(f"port/{port}", 2)

    # Database side
    db = Database(args.dump)
    db_cells = {name: (db.master[name], db.pins[name]) for name in db.master}
    ports = {}
    for line in open(args.dump):
        if line.startswith("B\t"):
            port, net = line.rstrip("\n").split("\t")[1:3]
            ports[port] = net
    db_start = {net: port_word(port) for port, net in ports.items() if net not in db.driver}
    db_value = simulate({name: (master, pins, outputs[master]) for name, (master, pins) in db_cells.items()},
                        functions, free_value, db_start)

    # Netlist side; a port's net has the port's name
    _, _, net_cells = flat_nets(args.netlist, ())
    net_driven = {pins[pin] for master, pins in net_cells.values() for pin in outputs[master] if pin in pins}
    net_start = {port: port_word(port) for port in ports if port not in net_driven}
    net_value = simulate({name: (master, pins, outputs[master]) for name, (master, pins) in net_cells.items()},
                         functions, free_value, net_start)

    db_registers, db_macros = next_states(db_cells, outputs, db_value)
    net_registers, net_macros = next_states(net_cells, outputs, net_value)

    # Compare points
    differences = []
    compared = 0
    for name in sorted(set(db_registers) & set(net_registers)):
        compared += 1
        if db_registers[name] != net_registers[name]:
            differences.append(("register", name, db_registers[name] ^ net_registers[name]))
    for name in sorted(set(db_macros) & set(net_macros)):
        for pin, word in net_macros[name].items():
            compared += 1
            if db_macros[name].get(pin) != word:
                differences.append(("macro", f"{name}/{pin}", word ^ db_macros[name].get(pin, 0)))
    for port, net in sorted(ports.items()):
        if net not in db.driver or port.startswith("scan_out"):
            continue
        compared += 1
        if db_value.get(net) != net_value.get(port):
            differences.append(("port", port, db_value.get(net, 0) ^ net_value.get(port, 0)))

    only_db = sorted(set(db_registers) - set(net_registers))
    only_net = sorted(set(net_registers) - set(db_registers))
    lines = [
        f"compared: {compared} points ({len(set(db_registers) & set(net_registers))} registers with their clock gates)",
        f"registers only in the database: {len(only_db)}, only in the netlist: {len(only_net)}",
        f"differences: {len(differences)}",
    ]
    lines += [f"differs: {kind} {name} in {bin(mask).count('1')} patterns" for kind, name, mask in differences]
    lines += [f"only in the database: {name}" for name in only_db[:10]]
    lines += [f"only in the netlist: {name}" for name in only_net[:10]]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(f"ECO compare: {line}" for line in lines[:24]))
    if differences or only_db or only_net:
        print("ECO compare: FAIL")
        sys.exit(1)
    print("ECO compare: PASS")


if __name__ == "__main__":
    main()
