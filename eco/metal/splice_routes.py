#!/usr/bin/env python3
# keighley-trc metal change: splice

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_sections(path):
    """The lines of a DEF, with the spans of its VIAS and NETS sections"""
    lines = open(path).readlines()
    spans = {}
    for index, line in enumerate(lines):
        for section in ("VIAS", "NETS"):
            if line.startswith(section + " "):
                spans[section] = [index, None]
            elif line.startswith("END " + section):
                spans[section][1] = index
    for section in ("NETS",):
        if section not in spans or spans[section][1] is None:
            sys.exit(f"splice_routes: {path} has no {section} section")
    return lines, spans


def net_entries(lines, span):
    """Each net's entry lines by name, in order"""
    entries = {}
    order = []
    current = []
    for line in lines[span[0] + 1:span[1]]:
        current.append(line)
        if line.rstrip().endswith(";"):
            name = current[0].split()[1]
            entries[name] = current
            order.append(name)
            current = []
    return entries, order


def via_entries(lines, span):
    entries = {}
    if span is None:
        return entries
    current = []
    for line in lines[span[0] + 1:span[1]]:
        current.append(line)
        if line.rstrip().endswith(";"):
            entries[current[0].split()[1]] = current
            current = []
    return entries


def routing(entry):
    """The routing statements of an entry, each as a normalized string, and the wire length in DEF units"""
    text = " ".join("".join(entry).split())
    start = text.find("+ ROUTED")
    if start < 0:
        return [], 0, set()
    body = text[start + len("+ ROUTED"):].rstrip(";").strip()
    statements = []
    length = 0
    vias = set()
    for statement in body.split(" NEW "):
        statement = statement.strip()
        statements.append(statement)
        for word in statement.replace("(", " ").replace(")", " ").split():
            if not re.match(r"^(-?\d+|\*|li1|met\d|RECT|VIRTUAL|MASK|TAPER|TAPERRULE|STYLE)$", word):
                vias.add(word)
        previous = None
        for x, y in POINT.findall(statement):
            if previous is not None:
                px, py = previous
                x = px if x == "*" else x
                y = py if y == "*" else y
                if "RECT" not in statement:
                    length += abs(int(x) - int(px)) + abs(int(y) - int(py))
            previous = (x, y)
    return sorted(statements), length, vias


def main():
    parser = argparse.ArgumentParser(description="Splice the routes of the changed nets into the layout")
    parser.add_argument("start", help="routed DEF before the change")
    parser.add_argument("connected", help="DEF with the new connections and the changed nets unrouted")
    parser.add_argument("routed", help="DEF in which the changed nets are routed")
    parser.add_argument("out", help="DEF of the changed layout")
    parser.add_argument("--changed", required=True, help="list of the changed nets")
    parser.add_argument("--released", required=True, help="list of the nets that the router was free to move")
    parser.add_argument("--report", required=True, help="table of the rerouted nets and their wire")
    options = parser.parse_args()

    changed = open(options.changed).read().split()
    released = open(options.released).read().split()
    start_lines, start_spans = read_sections(options.start)
    lines, spans = read_sections(options.connected)
    routed_lines, routed_spans = read_sections(options.routed)
    start_nets, _ = net_entries(start_lines, start_spans["NETS"])
    nets, order = net_entries(lines, spans["NETS"])
    routed_nets, _ = net_entries(routed_lines, routed_spans["NETS"])
    print(f"splice_routes: {len(changed)} changed and {len(released)} free nets", flush=True)

    # Take the new routes of the changed nets, and of each free net that the router moved
    faults = []
    rows = []
    used_vias = set()
    for name in changed + released:
        if name not in routed_nets or name not in nets:
            faults.append(f"net {name} is missing from the routed or the connected layout")
            continue
        after, after_length, vias = routing(routed_nets[name])
        before, before_length, _ = routing(start_nets[name]) if name in start_nets else ([], 0, set())
        if name in changed and not after:
            faults.append(f"changed net {name} has no route")
            continue
        if name in released and after == before:
            continue
        nets[name] = routed_nets[name]
        used_vias |= vias
        kind = "changed" if name in changed else "moved aside"
        rows.append((name, kind, before_length, after_length))

    # Bring along the definition of any via that the layout does not define yet
    vias = via_entries(lines, spans.get("VIAS"))
    routed_vias = via_entries(routed_lines, routed_spans.get("VIAS"))
    new_vias = []
    for via in sorted(used_vias):
        if via in vias:
            continue
        if via in routed_vias:
            new_vias.append(via)
    if faults:
        for fault in faults:
            print(f"splice_routes: FAULT {fault}")
        sys.exit(1)

    with open(options.out, "w") as out:
        if new_vias:
            begin, end = spans["VIAS"]
            out.writelines(lines[:begin])
            out.write(f"VIAS {len(vias) + len(new_vias)} ;\n")
            out.writelines(lines[begin + 1:end])
            for via in new_vias:
                out.writelines(routed_vias[via])
            out.writelines(lines[end:spans["NETS"][0] + 1])
        else:
            out.writelines(lines[:spans["NETS"][0] + 1])
        for name in order:
            out.writelines(nets[name])
        out.writelines(lines[spans["NETS"][1]:])

    # Report the rerouted nets and the wire that they gained
    units = 1000.0
    added = sum(after - before for _, _, before, after in rows) / units
    with open(options.report, "w") as out:
        out.write("# net  kind  wire before (um)  wire after (um)\n")
        for name, kind, before, after in sorted(rows):
            out.write(f"{name}  {kind}  {before / units:.1f}  {after / units:.1f}\n")
        out.write(f"# {len(rows)} nets rerouted, {sum(1 for row in rows if row[1] == 'changed')} of them changed, "
                  f"{added:.1f} um of wire added\n")
    print(f"splice_routes: {len(rows)} nets rerouted ({len(rows) - sum(1 for row in rows if row[1] == 'changed')} "
          f"moved aside), {added:.1f} um of wire added, {len(new_vias)} via definitions added, written to {options.out}")


if __name__ == "__main__":
    main()
