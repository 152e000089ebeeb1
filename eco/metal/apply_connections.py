#!/usr/bin/env python3
# keighley-trc metal change: connections

import argparse
import re
import sys

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PATCH = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"apply_connections: {path}:{number}: expected instance, pin and net, read '{line}'")
        rows.append((fields[0], fields[1], fields[2]))
    return rows


def read_pin_directions(paths):
    """Direction of every pin of every macro in the LEF files"""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
                directions[macro][pin] = "INPUT"
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def split_net(lines):
    """Name, connections, attributes other than routing, and the routing lines of one net entry"""
    text = "".join(lines)
    head, _, _ = text.partition(";")
    name = head.split()[1]
    body = head[head.index(name) + len(name):]
    first_plus = body.find("+")
    connections_text = body if first_plus < 0 else body[:first_plus]
    rest = "" if first_plus < 0 else body[first_plus:]
    connections = CONNECTION.findall(connections_text)
    routed = rest.find("+ ROUTED")
    attributes = rest if routed < 0 else rest[:routed]
    return name, connections, " ".join(attributes.split()), routed >= 0


def write_net(name, connections, attributes):
    lines = []
    line = f"    - {name}"
    for instance, pin in connections:
        item = f" ( {instance} {pin} )"
        if len(line) + len(item) > 200:
            lines.append(line + "\n")
            line = "     "
        line += item
    if attributes:
        line += " " + attributes
    lines.append(line + " ;\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Apply a table of pin connections to a routed DEF")
    parser.add_argument("start", help="routed DEF")
    parser.add_argument("table", help="rows of instance, pin and net")
    parser.add_argument("out", help="DEF with the new connections, the changed nets left unrouted")
    parser.add_argument("--lef", action="append", default=[], help="LEF files of the cells, for pin directions")
    parser.add_argument("--changed", required=True, help="file to list the changed nets in")
    parser.add_argument("--patches", required=True, help="file to list every other net's metal patches in")
    options = parser.parse_args()

    rows = read_table(options.table)
    directions = read_pin_directions(options.lef)
    print(f"apply_connections: {len(rows)} rows in {options.table}", flush=True)

    # Split the DEF around its components and nets
    lines = open(options.start).readlines()
    masters = {}
    section = None
    nets_start = nets_end = None
    for index, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            section = "components"
        elif line.startswith("END COMPONENTS"):
            section = None
        elif line.startswith("NETS "):
            nets_start = index
        elif line.startswith("END NETS"):
            nets_end = index
        elif section == "components" and line.startswith("    - "):
            words = line.split()
            masters[words[1]] = words[2]
    if nets_start is None or nets_end is None:
        sys.exit("apply_connections: the DEF has no NETS section")

    # Gather each net's entry
    entries = []
    current = []
    for line in lines[nets_start + 1:nets_end]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = []
    if current:
        sys.exit("apply_connections: the last net entry has no end")
    nets = {}
    order = []
    pin_net = {}
    for entry in entries:
        name, connections, attributes, routed = split_net(entry)
        nets[name] = {"lines": entry, "connections": connections, "attributes": attributes, "routed": routed}
        order.append(name)
        for instance, pin in connections:
            pin_net[(instance, pin)] = name
    print(f"apply_connections: {len(nets)} nets, {len(masters)} components read", flush=True)

    # Move each pin of the table to its net
    faults = []
    changed = set()
    for instance, pin, net in rows:
        master = masters.get(instance)
        if master is None:
            faults.append(f"{instance} is not a component")
            continue
        if master in directions and pin not in directions[master]:
            faults.append(f"{master} of {instance} has no pin {pin}")
            continue
        old = pin_net.get((instance, pin))
        if old == net:
            faults.append(f"{instance} {pin} is already on {net}")
            continue
        if old is not None:
            nets[old]["connections"].remove((instance, pin))
            changed.add(old)
        if net not in nets:
            nets[net] = {"lines": None, "connections": [], "attributes": "+ USE SIGNAL", "routed": False}
            order.append(net)
        nets[net]["connections"].append((instance, pin))
        pin_net[(instance, pin)] = net
        changed.add(net)

    # Hold every changed net to one driver and at least one load
    for net in sorted(changed):
        drivers = []
        loads = 0
        for instance, pin in nets[net]["connections"]:
            if instance == "PIN":
                drivers.append("port")
                continue
            direction = directions.get(masters[instance], {}).get(pin)
            if direction is None:
                faults.append(f"no direction known for {instance} {pin}")
            elif direction == "OUTPUT":
                drivers.append(f"{instance} {pin}")
            else:
                loads += 1
        if len(drivers) != 1 or loads == 0:
            faults.append(f"net {net} has {len(drivers)} drivers {drivers[:2]} and {loads} loads")
    if faults:
        for fault in faults:
            print(f"apply_connections: FAULT {fault}")
        sys.exit(1)

    # Write the DEF with the changed nets unrouted
    with open(options.out, "w") as out:
        out.writelines(lines[:nets_start])
        out.write(f"NETS {len(order)} ;\n")
        for name in order:
            net = nets[name]
            if name in changed:
                attributes = net["attributes"] or "+ USE SIGNAL"
                out.writelines(write_net(name, net["connections"], attributes))
            else:
                out.writelines(net["lines"])
        out.writelines(lines[nets_end:])
    with open(options.changed, "w") as out:
        for name in sorted(changed):
            out.write(name + "\n")

    # List the patches of the other nets, which the router's path walk does not return, as boxes
    patches = 0
    with open(options.patches, "w") as out:
        for name in order:
            if name in changed or nets[name]["lines"] is None:
                continue
            for layer, x, y, x1, y1, x2, y2 in PATCH.findall(" ".join(nets[name]["lines"])):
                x, y = int(x), int(y)
                out.write(f"{name} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)}\n")
                patches += 1
    print(f"apply_connections: {patches} metal patches of the other nets listed in {options.patches}")
    new = sum(1 for name in changed if nets[name]["lines"] is None)
    print(f"apply_connections: {len(rows)} pins moved, {len(changed)} nets changed ({new} new), written to {options.out}")


if __name__ == "__main__":
    main()
