#!/usr/bin/env python3
# keighley-trc metal change: table from the description

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from apply_connections import read_pin_directions  # noqa: E402
from scan_chains import BUFFER, CLOCK_GATE, FLOP, INVERTER, TIE, Netlist, base_name  # noqa: E402

KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "mux2", "flop")
TREE_PREFIXES = ("clk_cfg_", "clk_core_")
SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")
SPARE_ROW = re.compile(r"^(\w+):(\w+)(?:@(\S+))?$")
PIN_NET = re.compile(r"^([^@:]+)@([^@:]+):(\w+)$")
CHAIN_NET = re.compile(r"^(scan_enable|scan_data)@([^@:]+)$")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


class Fault(Exception):
    pass


def escape(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def log(message):
    print(f"make_table: {message}", flush=True)


class Layout:
    """Components, ports and connections of a DEF, with drivers and loads from the LEF directions"""

    def __init__(self, path, directions):
        self.directions = directions
        self.masters, self.places, self.port_directions = {}, {}, {}
        self.pin_nets, self.drivers, self.loads = {}, {}, {}
        self.nets = set()
        section, net, header = None, None, False
        for line in open(path):
            if line.startswith(("COMPONENTS ", "PINS ", "NETS ")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS" and line.startswith("    - "):
                words = line.split()
                self.masters[words[1]] = words[2]
                place = PLACEMENT.search(line)
                if place:
                    self.places[words[1]] = (int(place.group(1)), int(place.group(2)))
            elif section == "PINS" and line.startswith("    - "):
                direction = re.search(r"\+ DIRECTION (\w+)", line)
                self.port_directions[line.split()[1]] = direction.group(1) if direction else None
            elif section == "NETS":
                if line.startswith("    - "):
                    net = line.split()[1]
                    self.nets.add(net)
                    text, header = line[line.index(net) + len(net):], True
                elif header:
                    text = line
                else:
                    continue
                ends = [index for index in (text.find("+"), text.find(";")) if index >= 0]
                for instance, pin in CONNECTION.findall(text[:min(ends)] if ends else text):
                    self.connect(net, instance, pin, directions)
                header = not ends
        if not self.nets or not self.masters:
            sys.exit(f"make_table: FAIL, {path} has no components or no nets")

    def connect(self, net, instance, pin, directions):
        if instance == "PIN":
            direction = self.port_directions.get(pin)
            if direction is None:
                sys.exit(f"make_table: FAIL, net {net} connects port {pin}, which the PINS section does not hold")
            output = direction == "INPUT"
        else:
            master = self.masters.get(instance)
            direction = directions.get(master, {}).get(pin)
            if direction is None:
                sys.exit(f"make_table: FAIL, no LEF direction for pin {pin} of {master} ({instance} on {net})")
            output = direction == "OUTPUT"
        self.pin_nets.setdefault((instance, pin), []).append(net)
        (self.drivers if output else self.loads).setdefault(net, []).append((instance, pin))

    def net(self, instance, pin):
        nets = self.pin_nets.get((instance, pin), [])
        if len(nets) != 1:
            raise Fault(f"{instance} {pin} is on {len(nets)} nets of the layout {nets[:3]}")
        return nets[0]

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Fault(f"layout net {net} has {len(drivers)} drivers {drivers[:3]}, so its source is ambiguous")
        return drivers[0]


class Synthesized:
    """The synthesized netlist with each net's driver"""

    def __init__(self, path, top, directions):
        self.netlist = Netlist(path, top)
        self.drivers = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if cell not in directions:
                sys.exit(f"make_table: FAIL, no LEF macro for {cell} ({name} in {path})")
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    lef_pin = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    if directions[cell].get(lef_pin) == "OUTPUT" and not bit.startswith("1'b"):
                        self.drivers.setdefault(self.netlist.root(bit), []).append((name, lef_pin))
        for port, direction in self.netlist.ports.items():
            bits = self.netlist.port_bits[port]
            for bit in self.netlist.select(port, *bits) if bits else [port]:
                if direction == "input":
                    self.drivers.setdefault(self.netlist.root(bit), []).append(("PIN", bit))

    def find(self, net):
        for name in (net, "\\" + net):
            if self.netlist.root(name) in self.drivers:
                return self.netlist.root(name)
        raise Fault(f"the synthesized netlist has no driven net {net}")

    def net(self, instance, pin):
        if instance not in self.netlist.instances:
            raise Fault(f"the synthesized netlist has no instance {instance}")
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1:
            raise Fault(f"{instance} has no single-bit pin {pin} in the synthesized netlist")
        return self.netlist.root(bits[0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            raise Fault(f"synthesized net {net} has {len(drivers)} drivers")
        return drivers[0]

    def cell(self, instance):
        return self.netlist.instances[instance][0]


def source(side, net, cell):
    """First driver back from a net that is not a buffer or an inverter, with the number of inversions"""
    inversions = 0
    for _ in range(200):
        instance, pin = side.driver(net)
        if instance == "PIN":
            return ("port", pin, inversions)
        function = base_name(cell(instance))
        if not (BUFFER.match(function) or INVERTER.match(function)):
            return (instance, pin, inversions)
        inversions += bool(INVERTER.match(function))
        net = side.net(instance, "A")
    raise Fault(f"the trace back from {net} does not end")


def clock_source(layout, instance, gates_allowed):
    """Port that clocks an instance, and the tree cells and gates on the way"""
    net, path = layout.net(instance, "CLK"), []
    for _ in range(100):
        driver, pin = layout.driver(net)
        if driver == "PIN":
            return pin, path
        function = base_name(layout.masters[driver])
        path.append(driver)
        if BUFFER.match(function) and driver.startswith(TREE_PREFIXES):
            net = layout.net(driver, "A")
        elif CLOCK_GATE.match(function) and gates_allowed:
            net = layout.net(driver, "CLK")
        else:
            return None, path
    return None, path


def trace_chains(layout):
    """Position of every register on the scan chains, walked from scan_in through SCD and Q to scan_out"""
    positions = {}
    starts = sorted((port for port in layout.port_directions if port.startswith("scan_in[")),
                    key=lambda port: int(port[8:-1]))
    for start in starts:
        net, members = layout.net("PIN", start), []
        while True:
            scan_loads, ends, stack, seen = [], [], [net], set()
            while stack:
                current = stack.pop()
                if current in seen:
                    continue
                seen.add(current)
                for instance, pin in layout.loads.get(current, []):
                    function = "port" if instance == "PIN" else base_name(layout.masters[instance])
                    if instance == "PIN" and pin.startswith("scan_out["):
                        ends.append(pin)
                    elif BUFFER.match(function) or INVERTER.match(function):
                        output = "Y" if (instance, "Y") in layout.pin_nets else "X"
                        stack += layout.pin_nets.get((instance, output), [])
                    elif pin == "SCD" and FLOP.match(function):
                        scan_loads.append(instance)
            if len(scan_loads) + len(ends) != 1:
                sys.exit(f"make_table: FAIL, the chain from {start} reaches {len(scan_loads)} registers and "
                         f"{len(ends)} scan outputs after {members[-1] if members else start}")
            if ends:
                break
            register = scan_loads[0]
            if register in positions:
                sys.exit(f"make_table: FAIL, the chain from {start} reaches {register} a second time")
            positions[register] = (start, len(members))
            members.append(register)
            net = layout.net(register, "Q")
        log(f"{start} -> {ends[0]}: {len(members)} registers")
    if not starts:
        sys.exit("make_table: FAIL, the layout has no scan_in port")
    return positions


def find_spares(layout):
    """Idle spare cells by cluster and kind, and each cluster's centre"""
    clusters, idle = {}, {}
    for name, master in layout.masters.items():
        match = SPARE.match(name)
        if not match or match.group(2) not in KINDS:
            continue
        cluster, kind = match.groups()
        clusters.setdefault(cluster, {})[kind] = name
        if master not in layout.directions:
            sys.exit(f"make_table: FAIL, no LEF macro for {master} ({name})")
        busy = False
        for pin, direction in layout.directions[master].items():
            nets = layout.pin_nets.get((name, pin), [])
            if direction == "OUTPUT":
                busy |= any(layout.loads.get(net) for net in nets)
            elif direction == "INPUT" and pin != "CLK":
                drivers = layout.drivers.get(nets[0], []) if len(nets) == 1 else []
                busy |= not (len(drivers) == 1 and drivers[0][0] != "PIN"
                             and TIE.match(base_name(layout.masters[drivers[0][0]])))
        idle[name] = not busy
    centres = {}
    for cluster, cells in clusters.items():
        places = [layout.places.get(name) for name in cells.values()]
        if None in places:
            sys.exit(f"make_table: FAIL, a spare of cluster {cluster} is not placed")
        centres[cluster] = (sum(x for x, _ in places) // len(places), sum(y for _, y in places) // len(places))
    return clusters, idle, centres


def read_description(path):
    """Rows of the description, and the comment and blank lines that follow its own heading"""
    rows, order, heading = [], [], True
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        fields = text.split("#")[0].split()
        if not fields:
            heading = heading and bool(text.strip())
            if not heading:
                order.append(text)
            continue
        if len(fields) != 3:
            sys.exit(f"make_table: FAIL {path}:{number}: expected instance, pin and net, read '{text.strip()}'")
        heading = False
        rows.append((number, *fields))
        order.append(len(rows) - 1)
    if not rows:
        sys.exit(f"make_table: FAIL, {path} holds no row")
    return rows, order


def describe(found):
    instance, pin, inversions = found
    where = f"port {pin}" if instance == "port" else f"{instance} {pin}"
    return f"{where} through {inversions} inversions"


class Resolver:
    """Turns description rows into layout names, taking spares and chain places as it goes"""

    def __init__(self, synthesized, layout, positions, spares, clock):
        self.synthesized, self.layout, self.positions, self.clock = synthesized, layout, positions, clock
        self.clusters, self.idle, self.centres = spares
        self.spares, self.chain_of, self.taken = {}, {}, set()

    def register(self, name):
        if name not in self.synthesized.netlist.instances:
            raise Fault(f"the synthesized netlist has no instance {name}")
        if not FLOP.match(base_name(self.synthesized.cell(name))):
            raise Fault(f"{name} is not a register of the synthesized netlist")
        if escape(name) not in self.layout.places:
            raise Fault(f"the layout has no placed instance {escape(name)}")
        return escape(name)

    def instance(self, field, number):
        match = SPARE_ROW.match(field)
        if not match or match.group(1) not in KINDS:
            if field not in self.synthesized.netlist.instances:
                raise Fault(f"{field} is neither KIND:LABEL[@REGISTER] nor an instance of the synthesized netlist")
            if escape(field) not in self.layout.masters:
                raise Fault(f"the layout has no instance {escape(field)}")
            return escape(field), None
        kind, label, anchor = match.groups()
        if label in self.spares:
            known_kind, name, first = self.spares[label]
            if anchor:
                raise Fault(f"spare {label} is taken a second time, first at line {first}")
            if known_kind != kind:
                raise Fault(f"spare {label} is a {known_kind} at line {first}, not a {kind}")
            if name is None:
                raise Fault(f"spare {label} did not resolve at line {first}")
            return name, label
        if not anchor:
            raise Fault(f"spare {label} is used before a row names its register")
        self.spares[label] = (kind, None, number)
        name = self.take(kind, self.register(anchor), anchor)
        self.spares[label] = (kind, name, number)
        return name, label

    def take(self, kind, anchor, anchor_name):
        x, y = self.layout.places[anchor]
        free = sorted((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in self.centres.items()
                      if self.idle.get(self.clusters[cluster].get(kind))
                      and self.clusters[cluster][kind] not in self.taken)
        if not free:
            raise Fault(f"no free {kind} spare is left in the layout")
        distance, cluster = free[0]
        name = self.clusters[cluster][kind]
        if kind == "flop":
            port, path = clock_source(self.layout, name, False)
            if port != self.clock or not path or not path[0].startswith(self.clock + "_"):
                raise Fault(f"the nearest free flop to {anchor_name}, {name}, is clocked through "
                            f"{path[0] if path else 'no cell'} from {port or 'no port'}, not from a {self.clock} leaf")
        self.taken.add(name)
        log(f"{name} taken, {distance / 1000:.1f} um from {anchor_name}")
        return name

    def net(self, field, instance, pin, label):
        if field.startswith("metal_"):
            if field in self.layout.nets:
                raise Fault(f"new net {field} already exists in the layout")
            return field
        direction = self.layout.directions[self.layout.masters[instance]].get(pin)
        if direction != "INPUT":
            raise Fault(f"{instance} {pin} is not an input, so it cannot join the existing net {field}")
        match = PIN_NET.match(field)
        if match:
            return self.pin_net(*match.groups())
        match = CHAIN_NET.match(field)
        if match:
            return self.chain_net(*match.groups(), pin, label)
        raise Fault(f"net {field} is neither metal_*, NET@INSTANCE:PIN, scan_enable@REGISTER nor scan_data@REGISTER")

    def pin_taking(self, instance, label, name):
        """The input pin of an existing gate that takes the synthesized net NAME in the layout"""
        if label is not None:
            raise Fault(f"={name} names a pin of an existing instance, not of spare {label}")
        synthesized, layout = self.synthesized, self.layout
        named = synthesized.find(name)
        expected = source(synthesized, named, synthesized.cell)
        expected = (escape(expected[0]), expected[1], expected[2] % 2)
        pins = []
        for pin, direction in sorted(layout.directions[layout.masters[instance]].items()):
            if direction != "INPUT" or (instance, pin) not in layout.pin_nets:
                continue
            found = source(layout, layout.net(instance, pin), layout.masters.get)
            if (found[0], found[1], found[2] % 2) == expected:
                pins.append(pin)
        if len(pins) != 1:
            raise Fault(f"{len(pins)} input pins of {instance} take {name} in the layout {pins}, not one")
        log(f"{instance} {pins[0]} takes {name}")
        return pins[0]

    def pin_net(self, name, instance, pin):
        synthesized, layout = self.synthesized, self.layout
        named = synthesized.find(name)
        actual = synthesized.net(instance, pin)
        if actual != named:
            plain = actual.lstrip("\\")
            raise Fault(f"{instance} {pin} is on synthesized net {plain}, not on {name}")
        if escape(instance) not in layout.masters:
            raise Fault(f"the layout has no instance {escape(instance)}")
        net = layout.net(escape(instance), pin)

        # Compare the sources past every buffer and inverter, with the parity of the inversions. The repair
        # removed some synthesized inverters and copied others, so the nearest drivers can differ on a right net.
        expected = source(synthesized, named, synthesized.cell)
        found = source(layout, net, layout.masters.get)
        if (escape(expected[0]), expected[1], expected[2] % 2) != (found[0], found[1], found[2] % 2):
            raise Fault(f"layout net {net} at {instance} {pin} comes from {describe(found)}, but {name} "
                        f"from {describe(expected)}")
        return net

    def chain_net(self, kind, name, pin, label):
        if label is None or self.spares[label][0] != "flop":
            raise Fault(f"{kind}@ names a chain place, which only a spare flop takes")
        if (kind, pin) not in (("scan_enable", "SCE"), ("scan_data", "SCD")):
            raise Fault(f"{kind}@ does not go on pin {pin}")
        register = self.register(name)
        if register not in self.positions:
            raise Fault(f"{name} is on no scan chain of the layout")
        port, _ = clock_source(self.layout, register, True)
        if port != self.clock:
            raise Fault(f"{name} is clocked from {port or 'no port'}, not from {self.clock}")
        if self.chain_of.setdefault(label, register) != register:
            raise Fault(f"spare {label} is already placed in front of {self.chain_of[label]}")
        if kind == "scan_enable":
            net = self.layout.net(register, "SCE")
            found = source(self.layout, net, self.layout.masters.get)
            if found[:2] != ("port", "scan_en") or found[2] % 2:
                raise Fault(f"SCE of {name} comes from {describe(found)}, not from scan_en")
            return net
        if list(self.chain_of.values()).count(register) > 1:
            raise Fault(f"another spare flop is already placed in front of {name}")
        start, place = self.positions[register]
        log(f"spare {label} goes in front of {name}, register {place + 1} of the chain from {start}")
        return self.layout.net(register, "SCD")


def check_connections(resolver, rows, table, faults):
    """Every new net has one driver and a load, and every spare flop on a chain drives its register's SCD"""
    layout = resolver.layout
    pins, metal = {}, {}
    for (number, *_), resolved in zip(rows, table):
        if resolved is None:
            continue
        instance, pin, net = resolved
        pins[(instance, pin)] = net
        if net.startswith("metal_"):
            direction = layout.directions[layout.masters[instance]].get(pin)
            entry = metal.setdefault(net, [number, 0, 0])
            entry[1 if direction == "OUTPUT" else 2] += 1
    for net, (number, drivers, loads) in metal.items():
        if drivers != 1 or not loads:
            faults.append(f"line {number}: new net {net} has {drivers} drivers and {loads} loads")
    for label, register in resolver.chain_of.items():
        _, spare, number = resolver.spares[label]
        output = pins.get((spare, "Q"))
        if output is None or pins.get((register, "SCD")) != output:
            faults.append(f"line {number}: spare {label} goes in front of {register}, but no row puts "
                          f"that register's SCD on the spare's Q ({output})")
    for label, (kind, spare, number) in resolver.spares.items():
        if kind == "flop" and spare and not ((spare, "SCE") in pins and label in resolver.chain_of):
            faults.append(f"line {number}: spare flop {label} has no scan_enable@ and scan_data@ rows")
    for (instance, pin), net in pins.items():
        if pin == "SCD" and instance not in resolver.taken and instance not in resolver.chain_of.values():
            faults.append(f"{instance} SCD moves to {net}, but no spare flop is placed in front of it")


def main():
    parser = argparse.ArgumentParser(description="Write the metal change's connection table from its description")
    parser.add_argument("description", help="the change by function")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF that the change starts from")
    parser.add_argument("--lef", action="append", required=True, help="LEF files of the cells and macros")
    parser.add_argument("--out", required=True, help="table of instance, pin and net")
    parser.add_argument("--top", default="keighley_trc")
    parser.add_argument("--clock", default="clk_cfg", help="clock of every spare flop and chain place")
    options = parser.parse_args()

    # Read the inputs
    rows, order = read_description(options.description)
    log(f"{len(rows)} rows in {options.description}")
    directions = read_pin_directions(options.lef)
    synthesized = Synthesized(options.synth, options.top, directions)
    log(f"{len(synthesized.netlist.instances)} instances in {options.synth}")
    layout = Layout(options.layout, directions)
    log(f"{len(layout.masters)} components and {len(layout.nets)} nets in {options.layout}")

    # Trace the chains and find the idle spares
    try:
        positions = trace_chains(layout)
    except Fault as fault:
        sys.exit(f"make_table: FAIL, the chains cannot be traced: {fault}")
    log(f"{len(positions)} registers on the chains")
    spares = find_spares(layout)
    log(f"{len(spares[2])} spare clusters, {sum(spares[1].values())} of {len(spares[1])} spares idle")

    # Resolve each row
    resolver = Resolver(synthesized, layout, positions, spares, options.clock)
    table, faults, first = [], [], {}
    for number, instance_field, pin, net_field in rows:
        try:
            instance, label = resolver.instance(instance_field, number)
            if pin.startswith("="):
                pin = resolver.pin_taking(instance, label, pin[1:])
            elif label is None and not FLOP.match(base_name(layout.masters[instance])):
                raise Fault(f"{instance} {pin} is named by its pin, which the repairs may swap on a gate; "
                            f"name it by the net that it takes (={instance_field.rsplit('.', 1)[0]}.NET)")
            if pin not in layout.directions[layout.masters[instance]]:
                raise Fault(f"{instance} ({layout.masters[instance]}) has no pin {pin}")
            if (instance, pin) in first:
                raise Fault(f"{instance} {pin} is already given a net at line {first[(instance, pin)]}")
            first[(instance, pin)] = number
            table.append((instance, pin, resolver.net(net_field, instance, pin, label)))
        except Fault as fault:
            faults.append(f"line {number}: {fault}")
            table.append(None)
    check_connections(resolver, rows, table, faults)
    if faults:
        for fault in faults:
            log(f"FAIL {options.description} {fault}")
        sys.exit(f"make_table: FAIL, {len(faults)} of the description's rows or nets do not resolve, no table written")

    # Write the table
    lines = [
        f"# Generated by eco/metal/make_table.py from {options.description} and {options.layout}",
        "# keighley-trc version 2 on spare cells",
        "# Each row puts one pin on a net after the change: instance, pin, net, with the DEF's names. A spare input",
        "# that no row names stays on its cluster's tie cell. Nets named metal_* are new.",
    ]
    for item in order:
        lines.append(item if isinstance(item, str) else "{:<40} {:<6} {}".format(*table[item]).rstrip())
    with open(options.out + ".new", "w") as out:
        out.write("\n".join(lines) + "\n")
    os.replace(options.out + ".new", options.out)
    clusters = sorted({SPARE.match(name).group(1) for name in resolver.taken})
    new_nets = sorted({net for _, _, net in table if net.startswith("metal_")})
    log(f"{len(table)} rows, {len(resolver.taken)} spares in {len(clusters)} clusters, {len(new_nets)} new nets, "
        f"written to {options.out}")


if __name__ == "__main__":
    main()
