#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco1_patch.py
# Netlist patch of the changed units against the database
# ----------------------------------------------------------------------

"""Compare the new netlists of the changed units with the frozen database
and write the edits that turn one into the other.

Cells of a changed unit that compute the same function of the same
signals as a cell of the database are taken as that cell, so that they
keep their place and wiring. Registers match by name. Everything else
of the unit is removed or created.
"""

import argparse
import collections
import re
import sys

FLOW_PREFIXES = ("rebuffer", "hold", "input", "output", "load", "remap", "split", "wire",
                 "max_cap", "max_length", "clone")


# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

def modules(path, wanted):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        if match.group(1) in wanted:
            found[match.group(1)] = match.group(0)
    missing = set(wanted) - set(found)
    if missing:
        sys.exit(f"eco1_patch: {path} lacks {', '.join(sorted(missing))}")
    return found


def cells_of(body):
    """Leaf cells of a module body: name -> (master, {pin: net})."""
    cells = {}
    lines = body.splitlines()
    index = 0
    head = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(\s*$")
    pin = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
    while index < len(lines):
        match = head.match(lines[index])
        index += 1
        if not match:
            continue
        master, name = match.group(1), match.group(2)
        pins = {}
        while index < len(lines) and not lines[index].strip().startswith(");"):
            pin_match = pin.match(lines[index])
            if pin_match and pin_match.group(2).strip():
                pins[pin_match.group(1)] = pin_match.group(2).strip()
            index += 1
        cells[plain(name)] = (master, pins)
    return cells


def plain(name):
    """A Verilog identifier as written, without escape or trailing space."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def database_name(expression):
    """The database's name of a flat net or cell: brackets of escaped
    identifiers are escaped, bit selects of buses are not."""
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].replace("[", "\\[").replace("]", "\\]")
    return expression


def ports_of(body):
    header = re.search(r"^module\s+\S+\s*\((.*?)\);", body, re.S | re.M).group(1)
    return {name.strip() for name in header.split(",")}


def instance_bits(body, inst):
    """(port bit) -> top net of one instance in a module body."""
    match = re.search(r"^\s+\w+\s+" + re.escape(inst) + r"\s*\((.*?)^\s*\);", body, re.S | re.M)
    bits = {}
    if not match:
        return bits
    for port, expression in re.findall(r"\.(\w+)\((.*?)\)(?:,|\s*$)", match.group(1), re.S | re.M):
        expression = expression.strip()
        parts = [part.strip() for part in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
        if len(parts) == 1 and not expression.startswith("{"):
            bits[port] = parts[0]
        for number, part in enumerate(reversed(parts)):
            bits[f"{port}[{number}]"] = part
    return bits


def port_bit(net, ports):
    """The port bit that a local net names, or None."""
    base = re.sub(r"\[\d+\]$", "", net)
    return net if base in ports else None


def flat_nets(path, prefixes):
    """(cell, pin) -> flat net for the cells of the changed units, and
    the pins of every cell by net."""
    nets = {}
    pins_of = collections.defaultdict(list)
    cells = {}
    head = re.compile(r"^\s+(\w+)\s+(\\\S+|[\w$\[\].]+)\s*\(\s*$")
    pin = re.compile(r"^\s+\.(\w+)\((.*)\),?\s*$")
    current = None
    with open(path) as netlist:
        for line in netlist:
            match = head.match(line)
            if match:
                current = database_name(match.group(2))
                cells[current] = (match.group(1), {})
                continue
            if current is None:
                continue
            pin_match = pin.match(line)
            if pin_match and pin_match.group(2).strip().startswith("{"):
                # A macro's bus, most significant bit first
                bits = [bit for bit in pin_match.group(2).strip()[1:-1].split(",")]
                for number, bit in enumerate(reversed(bits)):
                    net = database_name(bit)
                    name = f"{pin_match.group(1)}[{number}]"
                    pins_of[net].append((current, name))
                    cells[current][1][name] = net
            elif pin_match:
                net = database_name(pin_match.group(2))
                pins_of[net].append((current, pin_match.group(1)))
                cells[current][1][pin_match.group(1)] = net
                if current.replace("\\", "").startswith(prefixes):
                    nets[(current.replace("\\", ""), pin_match.group(1))] = net
            elif line.strip().startswith(");"):
                current = None
    return nets, pins_of, cells


# ----------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------

class Database:
    def __init__(self, path):
        self.master = {}
        self.location = {}
        self.pins = collections.defaultdict(dict)
        self.direction = {}
        self.loads = collections.defaultdict(list)
        self.driver = {}
        self.bterms = collections.defaultdict(list)
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "I":
                    self.master[fields[1]] = fields[2]
                    self.location[fields[1]] = (int(fields[3]), int(fields[4]))
                elif fields[0] == "P":
                    inst, pin, net, direction = fields[1:5]
                    self.pins[inst][pin] = net
                    self.direction[(inst, pin)] = direction
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif fields[0] == "B":
                    self.bterms[fields[2]].append(fields[1])

    def flow_cell(self, inst):
        return inst.startswith(FLOW_PREFIXES)

    def root(self, net, changed, stop=frozenset()):
        """The net that a net carries, back through buffers and the
        inverter pairs of repair."""
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                return net
            inst = driver[0]
            master = self.master[inst]
            if inst.startswith(changed) or inst in stop:
                return net
            if master.startswith(("BUF", "HB")) and "A" in self.pins[inst]:
                net = self.pins[inst]["A"]
                continue
            if master.startswith("INV") and self.flow_cell(inst):
                first = self.driver.get(self.pins[inst].get("A"))
                if first and self.master[first[0]].startswith("INV") and self.flow_cell(first[0]):
                    net = self.pins[first[0]]["A"]
                    continue
            return net
        return net


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x(p?\d+)(f|DC)?_ASAP7_75t_", master)
    return match.group(1) if match else master


def is_flop(master):
    return master.startswith(("DFF", "SDF", "ASYNC"))


def scan_twin(master):
    twin = re.sub(r"^DFF([HL])QNx(\d)_", r"SDF\1x\2_", master)
    return twin if twin != master else master



# ----------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------

# The flow restructures logic across unit borders (inverter pairs taken
# out, gates remapped), so a net's name in the database does not always
# carry the signal of that name in the old netlist. Nets are therefore
# compared by their values under random register and port values.
#
# Uniform values alone leave a wide OR or AND constant: the unit clock
# enable of u_lookup and its event_hit flag both came out constant, so a
# load of the enable was moved to event_hit. Each word therefore holds
# blocks of 512 values drawn with a different chance of a one.
BLOCK = 512
DENSITIES = (("and", 1), ("and", 3), ("or", 3), ("and", 5), ("or", 5))
WIDTH = BLOCK * len(DENSITIES)
MASK = (1 << WIDTH) - 1
COMPILED = {}


def liberty_functions(paths):
    """Output functions of each cell, as Python expressions."""
    import gzip
    functions = collections.defaultdict(dict)
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell|statetable)\b", line):
                    sequential.add(cell)
                match = re.match(r'\s*function\s*:\s*"(.*)"\s*;', line)
                if match and cell and pin:
                    text = match.group(1).strip()
                    if text in ("0", "1"):
                        functions[cell][pin] = "MASK" if text == "1" else "0"
                        continue
                    text = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions[cell][pin] = text
    for cell in sequential:
        functions.pop(cell, None)
    return functions


def random_word(key, seed):
    """Random values of one signal: a one with a chance of 1/2, 1/8, 7/8,
    1/32 and 31/32, one block each."""
    import hashlib
    word = 0
    for block, (combine, terms) in enumerate(DENSITIES):
        value = None
        for term in range(terms):
            digest = hashlib.blake2b(f"{seed}:{key}:{block}:{term}".encode(), digest_size=BLOCK // 8).digest()
            part = int.from_bytes(digest, "little")
            if value is None:
                value = part
            elif combine == "and":
                value &= part
            else:
                value |= part
        word |= value << (block * BLOCK)
    return word


def near_constant(value):
    """True for a value that too few patterns tell from a constant."""
    ones = bin(value).count("1")
    return min(ones, WIDTH - ones) < 32


def simulate(cells, functions, free_value, start):
    """cells: name -> (master, {pin: net}, outputs). Returns net -> value.
    Outputs of registers, clock gates, macros and unknown cells take a
    free value from free_value(cell, pin)."""
    value = dict(start)
    users = collections.defaultdict(list)
    waiting = {}
    ready = []
    for name, (master, pins, outputs) in cells.items():
        function = functions.get(master)
        if not function or not outputs or any(pin not in function for pin in outputs if pin in pins):
            for pin in outputs:
                if pin in pins:
                    value[pins[pin]] = free_value(name, master, pin)
            continue
        inputs = {net for pin, net in pins.items() if pin not in outputs}
        waiting[name] = len(inputs)
        for net in inputs:
            users[net].append(name)
        if not inputs:
            ready.append(name)
    known = collections.deque(value)
    counted = collections.Counter()
    while known or ready:
        while known:
            net = known.popleft()
            for name in users.get(net, []):
                counted[name] += 1
                if counted[name] == waiting[name]:
                    ready.append(name)
        while ready:
            name = ready.pop()
            master, pins, outputs = cells[name]
            v = {pin: value.get(net, 0) for pin, net in pins.items() if pin not in outputs}
            for pin in outputs:
                if pin in pins:
                    code = COMPILED.get((master, pin))
                    if code is None:
                        code = COMPILED[(master, pin)] = compile(functions[master][pin], master, "eval")
                    value[pins[pin]] = eval(code, {"MASK": MASK, "v": v}) & MASK
                    known.append(pins[pin])
    return value

# ----------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dump", required=True)
    parser.add_argument("--old-units", required=True)
    parser.add_argument("--old-flat", required=True)
    parser.add_argument("--new-units", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="INSTANCE=MODULE")
    parser.add_argument("--top", default="dcc")
    parser.add_argument("--output-pins", required=True, help="output pins of each master")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    units = dict(item.split("=") for item in args.units)
    prefixes = tuple(f"{inst}." for inst in units)

    outputs = collections.defaultdict(set)
    for line in open(args.output_pins):
        master, pin = line.split()
        outputs[master].add(pin)

    db = Database(args.dump)
    old_modules = modules(args.old_units, set(units.values()))
    new_modules = modules(args.new_units, set(units.values()))
    old_flat, old_flat_pins, old_flat_cells = flat_nets(args.old_flat, prefixes)
    port_names = {}
    for line in open(args.dump):
        if line.startswith("B\t"):
            fields = line.rstrip("\n").split("\t")
            port_names[fields[1]] = fields[2]

    functions = liberty_functions(args.liberty)

    def free_value(name, master, pin):
        return random_word(f"{name.replace(chr(92), '')}/{pin}", 1)

    db_sim_cells = {name: (db.master[name], db.pins[name], outputs[db.master[name]]) for name in db.master}
    start = {net: random_word(f"port/{bterm}", 1) for bterm, net in port_names.items() if net not in db.driver}
    sig_db = simulate(db_sim_cells, functions, free_value, start)
    flat_sim_cells = {name: (master, pins, outputs[master]) for name, (master, pins) in old_flat_cells.items()}
    flat_driven = {pins[pin] for master, pins, outs in flat_sim_cells.values() for pin in outs if pin in pins}
    flat_start = {bterm: random_word(f"port/{bterm}", 1) for bterm in port_names if bterm not in flat_driven}
    sig_old = simulate(flat_sim_cells, functions, free_value, flat_start)
    by_sig = collections.defaultdict(list)
    for net, value in sig_db.items():
        by_sig[value].append(net)
    ambiguous = []

    def usable(net):
        """A net that the patch leaves driven: nothing between it and its
        source through buffers and inverters belongs to a changed unit."""
        for _ in range(64):
            driver = db.driver.get(net)
            if driver is None:
                return net in start
            inst = driver[0]
            if inst.startswith(prefixes):
                return is_flop(db.master[inst])
            if not db.master[inst].startswith(("BUF", "HB", "INV")):
                return True
            net = db.pins[inst].get("A")
        return False

    def behind_port_buffer(net, candidates):
        """An input port's net is read through the port's own buffer,
        which the layout placed at the pin, never straight from the pin."""
        if not db.bterms.get(net):
            return net
        for candidate in candidates:
            driver = db.driver.get(candidate)
            if driver and db.master[driver[0]].startswith("BUF") and db.pins[driver[0]].get("A") == net:
                return candidate
        return net

    def by_signature(flat_net, preferred):
        """A database net with the value of a net of the old flat netlist,
        and whether it carries the complement."""
        value = sig_old.get(flat_net)
        if value is None:
            return None, False
        for inverted, wanted in ((False, value), (True, MASK ^ value)):
            candidates = [net for net in by_sig.get(wanted, []) if usable(net)]
            if not candidates:
                continue
            for net in preferred:
                if net in candidates:
                    return behind_port_buffer(net, candidates), inverted
            roots = [net for net in candidates if db.root(net, prefixes) == net]
            if len(candidates) > 1 and near_constant(wanted):
                ambiguous.append(flat_net)
            return behind_port_buffer((roots or candidates)[0], candidates), inverted
        return None, False

    def database_roots(flat_net, outside_only):
        """Roots in the database of the pins that a net of the old flat
        netlist reached, most common first."""
        roots = collections.Counter()
        for cell, pin in old_flat_pins.get(flat_net, []):
            if outside_only and cell.startswith(prefixes):
                continue
            if cell in db.pins and pin in db.pins[cell]:
                roots[db.root(db.pins[cell][pin], prefixes)] += 1
        if flat_net in port_names:
            roots[db.root(port_names[flat_net], prefixes)] += 1
        return [root for root, _ in roots.most_common()]

    rebuilt = []
    rebuilt_nets = {}
    rebuilt_names = {}

    def rebuild(flat_net, depth=0):
        """A net that the layout's restructuring absorbed: its driver of
        the old flat netlist is made again on the database's signals."""
        if flat_net in rebuilt_nets:
            return rebuilt_nets[flat_net]
        for cell, pin in old_flat_pins.get(flat_net, []):
            master, pins = old_flat_cells[cell]
            if pin not in outputs[master] or depth > 3:
                continue
            inputs = {}
            for input_pin, net in pins.items():
                if input_pin in outputs[master]:
                    continue
                if net in port_of_flat:
                    inputs[input_pin] = target(port_of_flat[net])
                    continue
                roots = [root for root in database_roots(net, False)
                         if root not in db.driver or db.driver[root][0] not in destroyed]
                roots = roots or [rebuild(net, depth + 1)]
                if roots[0] is None:
                    return None
                inputs[input_pin] = roots[0]
            if flat_net not in rebuilt_names:
                rebuilt_names[flat_net] = free(f"{flat_net}_eco1", used, used_nets)
                used_nets.add(rebuilt_names[flat_net])
            name = rebuilt_names[flat_net]
            rebuilt.append((cell, master, pin, name, inputs))
            rebuilt_nets[flat_net] = name
            return name
        return None

    def flat_nets_read(readers):
        """Nets of the old flat netlist on the readers' pins, or on the
        pins of the cells they were cloned from."""
        nets = set()
        for inst, pin in readers:
            cell = inst if inst in old_flat_cells else re.sub(r"_copy_\d+$", "", inst)
            net = old_flat_cells.get(cell, (None, {}))[1].get(pin)
            if net is not None:
                nets.add(net)
        return nets

    def external_sinks(flat_net):
        sinks = [(cell, pin) for cell, pin in old_flat_pins.get(flat_net, [])
                 if not cell.startswith(prefixes) and cell in db.pins and pin in db.pins[cell]
                 and db.direction[(cell, pin)] != "OUTPUT"]
        return sinks

    ops = []
    summary = []
    net_map = {}
    matched = {}
    new_cells = {}
    gates_new = {}
    flop_gate = {}
    port_outputs = []
    port_of_flat = {}
    inverters = []

    # Bits that pass from one changed unit to another, by the new top
    top = modules(args.new_units, {args.top})[args.top]
    unit_bits = {inst: instance_bits(top, inst) for inst in units}
    top_cells = cells_of(top)
    top_driver = {pins.get("Y"): (master, pins.get("A")) for master, pins in top_cells.values()
                  if master.startswith(("BUF", "INV"))}
    drivers_top = {}
    for inst, module in units.items():
        new_ports_bits = unit_bits[inst]
        for cell, (master, pins) in cells_of(new_modules[module]).items():
            for pin, net in pins.items():
                if pin in outputs[master] and port_bit(net, ports_of(new_modules[module])):
                    top_net = new_ports_bits.get(net)
                    if top_net:
                        drivers_top[top_net] = ("port", inst, net)

    for inst, module in units.items():
        prefix = f"{inst}."
        old_cells = cells_of(old_modules[module])
        new = cells_of(new_modules[module])
        old_ports = ports_of(old_modules[module])
        ports = ports_of(new_modules[module])

        # Port bits to database nets, through the old unit and the old
        # flat netlist
        port_net = {}
        for cell, (master, pins) in old_cells.items():
            for pin, net in pins.items():
                bit = port_bit(net, old_ports)
                if bit and bit not in port_net and (prefix + cell, pin) in old_flat:
                    port_net[bit] = old_flat[(prefix + cell, pin)]

        def local(net):
            if port_bit(net, ports):
                top_net = unit_bits[inst].get(net)
                if top_net in drivers_top and drivers_top[top_net][1] != inst:
                    return drivers_top[top_net]
                through = top_net
                for _ in range(8):
                    if through not in top_driver:
                        break
                    through = top_driver[through][1]
                    if through in drivers_top and drivers_top[through][1] != inst:
                        sys.exit(f"eco1_patch: {inst} reads {net} from another changed unit through "
                                 "buffers of the top, which the patch does not follow")
                return ("port", inst, net)
            return ("net", inst, net)

        # Directions of the new cells' pins
        for cell, (master, pins) in new.items():
            full = prefix + cell
            out_pins = outputs[master]
            new_cells[full] = (master, {pin: local(net) for pin, net in pins.items()}, out_pins)

        # Input port bits
        drivers_new = {}
        for full, (master, pins, out_pins) in new_cells.items():
            if not full.startswith(prefix):
                continue
            for pin in out_pins:
                if pin in pins:
                    drivers_new[pins[pin]] = (full, pin)
        missing_ports = []
        for full, (master, pins, out_pins) in new_cells.items():
            if not full.startswith(prefix):
                continue
            for pin, key in pins.items():
                if key[0] != "port" or key[1] != inst or key in drivers_new or key in net_map:
                    continue
                bit = key[2]
                if bit not in port_net:
                    missing_ports.append(bit)
                    continue
                net, inverted = by_signature(port_net[bit], database_roots(port_net[bit], False))
                if net is None:
                    missing_ports.append(bit)
                elif inverted:
                    inverters.append((key, net))
                else:
                    net_map[key] = net
        if missing_ports:
            sys.exit(f"eco1_patch: input ports of {inst} without a net: {', '.join(sorted(missing_ports)[:10])}")

        for key, (full, pin) in drivers_new.items():
            if key[0] == "port":
                bit = key[2]
                if bit not in port_net:
                    sys.exit(f"eco1_patch: output {bit} of {inst} has no net in the database")
                port_outputs.append((key, sig_old.get(port_net[bit])))
                port_of_flat[port_net[bit]] = key

        # Clock gates of the new unit and the register behind each
        for full, (master, pins, out_pins) in new_cells.items():
            if full.startswith(prefix) and master.startswith("ICG"):
                gates_new[pins["GCLK"]] = full
        for full, (master, pins, out_pins) in new_cells.items():
            if full.startswith(prefix) and is_flop(master):
                flop_gate[full] = gates_new.get(pins.get("CLK"), "UNGATED")

    # Input bits whose signal the database holds only as a complement
    for number, (key, net) in enumerate(inverters):
        name = f"{key[1]}.eco1_input_inverter_{number}"
        net_map[key] = f"{name}_net"
        x, y = db.location[db.driver[net][0]] if net in db.driver else (0, 0)
        ops.extend([("N", f"{name}_net"), ("C", name, "INVx1_ASAP7_75t_R", str(x), str(y)),
                    ("W", name, "A", net), ("W", name, "Y", f"{name}_net")])

    # Registers by name
    db_by_plain = {name.replace("\\", ""): name for name in db.master}
    for full, (master, pins, out_pins) in new_cells.items():
        if is_flop(master) and full in db_by_plain and is_flop(db.master[db_by_plain[full]]):
            inst = db_by_plain[full]
            matched[full] = inst
            for pin in out_pins:
                if pin in pins and pin in db.pins[inst]:
                    net_map[pins[pin]] = db.pins[inst][pin]

    # Cells of the same function on the same signals. Signals are told
    # apart by their values, so that a cell whose input the flow moved
    # behind a buffer or an inverter pair still pairs. A kept cell takes
    # the new netlist's nets on every input afterwards, so a pairing
    # never changes the function, only how much wiring stays.
    new_start = {}
    for key, net in net_map.items():
        if key[0] == "port" and net in sig_db:
            new_start[key] = sig_db[net]
    for number, (key, net) in enumerate(inverters):
        if net in sig_db:
            new_start[key] = MASK ^ sig_db[net]
    new_sim_cells = {full: (master, pins, out_pins) for full, (master, pins, out_pins) in new_cells.items()}
    sig_new = simulate(new_sim_cells, functions, free_value, new_start)

    index = collections.defaultdict(list)
    for inst, master in db.master.items():
        # Buffers and inverters of the flow are taken through, not paired,
        # or an inverter pair could end up driving itself
        flow_gate = db.flow_cell(inst) and not master.startswith(("BUF", "HB", "INV"))
        if not ((inst.startswith(prefixes) and inst in old_flat_cells) or flow_gate) \
                or is_flop(master) or master.startswith("ICG"):
            continue
        inputs = tuple(sorted((pin, sig_db.get(net)) for pin, net in db.pins[inst].items()
                              if db.direction[(inst, pin)] != "OUTPUT"))
        index[(family(master), inputs)].append(inst)
    taken = set(matched.values())
    for full, (master, pins, out_pins) in new_cells.items():
        if full in matched or is_flop(master) or master.startswith("ICG"):
            continue
        inputs = tuple(sorted((pin, sig_new.get(key)) for pin, key in pins.items() if pin not in out_pins))
        if any(value is None for _, value in inputs):
            continue
        candidates = [inst for inst in index.get((family(master), inputs), []) if inst not in taken]
        if not candidates:
            continue
        inst = candidates[0]
        taken.add(inst)
        matched[full] = inst
        for pin in out_pins:
            if pin in pins and pin in db.pins[inst] and pins[pin] not in net_map:
                net_map[pins[pin]] = db.pins[inst][pin]

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------

    # Cells that the layout scripts added under a unit's name (the clock
    # gates' copies, drivers and enable gates) belong to the clock tree
    db_cells = {inst for inst in db.master if inst.startswith(prefixes) and inst in old_flat_cells}
    gates_db = {inst for inst in db_cells if db.master[inst].startswith("ICG")}
    removed = sorted(db_cells - taken - gates_db)
    removed_set = set(removed)
    for inst in removed:
        if is_flop(db.master[inst]):
            ops.append(("S", inst))
    for inst in removed:
        if not is_flop(db.master[inst]):
            ops.append(("D", inst))

    # Names of new cells and nets never meet a name that stays
    used = set(db.master) - set(removed)
    used_nets = set(db.driver) | set(db.loads)

    def free(name, *taken_sets):
        while any(name in names for names in taken_sets):
            name += "_eco1"
        return name

    created = {}
    for full, (master, pins, out_pins) in new_cells.items():
        if full in matched or master.startswith("ICG"):
            continue
        if master.startswith("TIE") and all(
                new_cells_pin_is_gate_se(new_cells, pins[pin]) for pin in out_pins if pin in pins):
            continue
        name = free(database_name("\\" + full), used, used_nets)
        used.add(name)
        created[full] = name

    new_nets = {}
    for full, (master, pins, out_pins) in new_cells.items():
        if full not in created and not (full in matched and is_flop(master)) and not master.startswith("ICG"):
            continue
        for pin, key in pins.items():
            if (is_flop(master) and pin == "CLK") or (master.startswith("ICG") and pin != "ENA"):
                continue
            if key in net_map or key in new_nets:
                continue
            name = free(database_name("\\" + f"{key[1]}.{key[2]}") if key[0] == "net"
                        else f"{key[1]}.{key[2]}".replace("[", "\\[").replace("]", "\\]"),
                        used, used_nets)
            used_nets.add(name)
            new_nets[key] = name
            ops.append(("N", name))

    def target(key):
        if key[0] == "rebuilt":
            return key[1]
        return net_map.get(key, new_nets.get(key))

    # Initial places: the mean of the placed cells that a new cell shares
    # nets with, passed on over a few rounds to cells with new neighbours
    where = {}
    net_points = collections.defaultdict(list)
    for net in set(net_map.values()):
        cells = ([db.driver[net]] if net in db.driver else []) + db.loads.get(net, [])[:8]
        net_points[net] = [db.location[inst] for inst, _ in cells if inst not in removed_set]
    for _ in range(6):
        for full, name in created.items():
            master, pins, out_pins = new_cells[full]
            points = []
            for pin, key in pins.items():
                points.extend(net_points.get(target(key), [])[:8])
            if points:
                where[full] = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        for full, point in where.items():
            master, pins, out_pins = new_cells[full]
            for pin, key in pins.items():
                net_points[target(key)].append(point)
    centre = (sum(p[0] for p in db.location.values()) // len(db.location),
              sum(p[1] for p in db.location.values()) // len(db.location))

    for full, name in created.items():
        master, pins, out_pins = new_cells[full]
        x, y = where.get(full, centre)
        ops.append(("C", name, scan_twin(master) if is_flop(master) else master, str(x), str(y)))
        for pin, key in pins.items():
            if is_flop(master) and pin == "CLK":
                continue
            ops.append(("W", name, pin, target(key)))
        if is_flop(master):
            ops.append(("R", name, flop_gate.get(full, "UNGATED")))

    # Kept registers take their new data input; their clock and scan pins
    # stay
    for full, inst in matched.items():
        master, pins, out_pins = new_cells[full]
        if not is_flop(master):
            continue
        key = pins.get("D")
        if key is not None and db.root(db.pins[inst].get("D", ""), prefixes) != target(key):
            ops.append(("W", inst, "D", target(key)))
        ops.append(("K", inst, flop_gate.get(full, "UNGATED")))

    # Loads outside the units that read a net whose driver goes: each
    # takes the new net of the output port (or its complement) that
    # carries the same signal, or else a net that stays and carries it
    destroyed = set(removed)
    live = {}

    def is_live(inst):
        if inst in live:
            return live[inst]
        live[inst] = False
        if not db.flow_cell(inst):
            live[inst] = not inst.startswith(prefixes)
            return live[inst]
        for pin, net in db.pins[inst].items():
            if db.direction[(inst, pin)] == "OUTPUT":
                if db.bterms.get(net) or any(is_live(load) for load, _ in db.loads.get(net, [])):
                    live[inst] = True
        return live[inst]

    port_by_value = collections.defaultdict(list)
    for key, value in port_outputs:
        if value is not None and key not in port_by_value[value]:
            port_by_value[value].append(key)

    def named_ports(readers):
        """Output ports of the units that the readers read in the old flat
        netlist."""
        return {port_of_flat[net] for net in flat_nets_read(readers) if net in port_of_flat}
    kept_driver = lambda net: net in db.driver and db.driver[net][0] not in destroyed

    def fed_by_removed(net):
        for _ in range(64):
            driver = db.driver.get(net)
            if driver is None:
                return False
            if driver[0] in destroyed:
                return True
            if not db.master[driver[0]].startswith(("BUF", "HB", "INV")):
                return False
            net = db.pins[driver[0]].get("A")
        return True
    inverter_count = 0

    # A gate of the layout flow that reads signals of the units alone and
    # no port's is taken into the patch, and its own output is resolved
    # in the next round
    for round_number in range(12):
        ambiguous_borders = []
        rebuilt.clear()
        rebuilt_nets.clear()
        border = collections.defaultdict(list)
        for inst, pins in db.pins.items():
            if inst.startswith(prefixes) or inst in destroyed or inst in taken or not is_live(inst):
                continue
            for pin, net in pins.items():
                # Scan inputs follow their chain, which the patch joins
                # around each register that goes
                if db.direction[(inst, pin)] == "OUTPUT" or pin == "SI" or inst.startswith("scan_out_"):
                    continue
                root = db.root(net, prefixes, destroyed)
                driver = db.driver.get(root)
                if driver and driver[0] in destroyed:
                    border[root].append((inst, pin))
        resolved = []
        unresolved = []
        for root, readers in sorted(border.items()):
            value = sig_db.get(root)
            if value is None:
                unresolved.append(root)
                continue
            candidates = [(key, False) for key in port_by_value.get(value, [])] + \
                         [(key, True) for key in port_by_value.get(MASK ^ value, [])]
            # A near-constant value can belong to an unrelated signal: the
            # enable of u_lookup's unit gate was once moved to event_hit
            # that way. The port that the readers read in the old netlist
            # decides. Ports that share a value that is not near-constant
            # carry the same signal.
            named = [(key, inverted) for key, inverted in candidates if key in named_ports(readers)]
            if named:
                candidates = named
            elif near_constant(value):
                candidates = []
            if candidates:
                resolved.append((root, candidates[0][0], candidates[0][1]))
                continue

            # A kept net of the same value, unless it is a buffered copy of
            # the root itself or of other logic that the patch removes. The
            # output of a flow gate that mixed unit signals with others is
            # never matched this way: a unit input that is nearly always
            # one made such a gate look like its other input alone.
            same = [net for net in by_sig.get(value, [])
                    if kept_driver(net) and usable(net) and not fed_by_removed(net)]
            if same and not near_constant(value) and db.driver[root][0].startswith(prefixes):
                resolved.append((root, same[0], None))
                continue

            # The net that the readers read in the old netlist, made again
            # where the flow absorbed its driver into its own gates (the
            # unit gate enables of u_cg_lookup and u_cg_rsp_merge)
            remade = [(net, sig_old.get(net) == MASK ^ value) for net in sorted(flat_nets_read(readers))
                      if net not in port_of_flat and sig_old.get(net) in (value, MASK ^ value)]
            name = rebuild(remade[0][0]) if len(remade) == 1 else None
            if name is not None:
                resolved.append((root, ("rebuilt", name), remade[0][1]))
                continue
            if near_constant(value):
                ambiguous_borders.append(root)
            unresolved.append(root)
        pulled = {inst for root in unresolved for inst, _ in border[root] if db.flow_cell(inst)}
        if not pulled:
            break
        for inst in sorted(pulled):
            destroyed.add(inst)
            removed.append(inst)
            ops.append(("D", inst))

    for cell, master, out_pin, net, inputs in rebuilt:
        name = free(cell, used, used_nets)
        used.add(name)
        ops.append(("N", net))
        x, y = centre_of([db.location[d[0]] for n in inputs.values() for d in [db.driver.get(n)] if d])
        ops.append(("C", name, master, str(x), str(y)))
        ops.append(("W", name, out_pin, net))
        for input_pin, input_net in inputs.items():
            ops.append(("W", name, input_pin, input_net))

    for root, wanted, inverted in resolved:
        if inverted is None:
            pass
        elif inverted:
            inverter_count += 1
            name = free(f"{prefixes[0]}eco1_output_inverter_{inverter_count}", used, used_nets)
            used.add(name)
            net = free(f"{name}_net", used, used_nets)
            used_nets.add(net)
            ops.append(("N", net))
            x, y = db.location[border[root][0][0]]
            ops.append(("C", name, "INVx1_ASAP7_75t_R", str(x), str(y)))
            ops.append(("W", name, "A", target(wanted)))
            ops.append(("W", name, "Y", net))
            wanted = net
        else:
            wanted = target(wanted)
        if wanted != root:
            ops.append(("M", root, wanted))

    # Every input of a kept cell is checked once the edits are made
    for full, inst in matched.items():
        master, pins, out_pins = new_cells[full]
        for pin, key in pins.items():
            if pin in out_pins or (is_flop(master) and pin == "CLK"):
                continue
            ops.append(("V", inst, pin, target(key)))

    # Clock gates of the new units, with their enables
    for gclk, full in gates_new.items():
        master, pins, out_pins = new_cells[full]
        ops.append(("G", full.replace("[", "\\[").replace("]", "\\]"), target(pins["ENA"])))

    with open(args.out, "w") as out:
        for op in ops:
            out.write("\t".join(op) + "\n")

    flops_new = [f for f, (m, _, _) in new_cells.items() if is_flop(m)]
    kept_flops = [f for f in flops_new if f in matched]
    comb_new = [f for f, (m, _, _) in new_cells.items() if not is_flop(m) and not m.startswith("ICG")]
    kept_comb = [f for f in comb_new if f in matched]
    lines = [
        f"registers: {len(flops_new)} in the new units, {len(kept_flops)} kept, "
        f"{len(flops_new) - len(kept_flops)} added, "
        f"{sum(1 for i in removed if is_flop(db.master[i]))} removed",
        f"logic cells: {len(comb_new)} in the new units, {len(kept_comb)} kept, {len(created) - (len(flops_new) - len(kept_flops))} created, "
        f"{sum(1 for i in removed if not is_flop(db.master[i]))} removed",
        f"clock gates: {len(gates_new)} in the new units, {len(gates_db)} in the database",
        f"nets: {len(new_nets)} created, {sum(1 for op in ops if op[0] == 'M')} nets outside moved to a new driver",
        f"borders: {len(border)} nets read outside, {inverter_count} output and {len(inverters)} input inverters, "
        f"{len(unresolved)} unresolved ({len(ambiguous_borders)} ambiguous), {len(ambiguous)} ambiguous signals",
    ]
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(f"ECO patch: {line}" for line in lines))
    for root in unresolved[:20]:
        print(f"ECO patch: unresolved {root}, read by {border[root][:3]}")
    if unresolved:
        sys.exit(1)


def centre_of(points):
    if not points:
        return (0, 0)
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def new_cells_pin_is_gate_se(new_cells, key):
    """True if every load of a new net is a clock gate's test enable."""
    loads = [(master, pin) for full, (master, pins, out_pins) in new_cells.items()
             for pin, net in pins.items() if net == key and pin not in out_pins]
    return bool(loads) and all(master.startswith("ICG") and pin == "SE" for master, pin in loads)


if __name__ == "__main__":
    main()
