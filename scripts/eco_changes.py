#!/usr/bin/env python3
"""Instances that an ECO touched"""
import argparse
import fnmatch
import re
import sys

# Fill, decap and tap cells are placed anew around every change and carry no logic, and the macros are
# compared by eco_frozen.py, so the count leaves them all out, as sign-off's placed_cells does.
UNCOUNTED = ["sky130_fd_sc_hd__fill_*", "sky130_fd_sc_hd__decap_*", "sky130_fd_sc_hd__tapvpwrvgnd_*", "sky130_sram_*"]

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


class CannotRun(Exception):
    pass


def statements(path, section):
    """The statements of one DEF section, each joined onto one line"""
    inside, words = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(words)
                words = []
    if not inside:
        raise CannotRun(f"{path} has no {section} section")
    raise CannotRun(f"{path} ends inside its {section} section")


def read_components(path):
    """{instance: (master, (x, y, orientation))}; an unplaced instance has no place"""
    found = {}
    for statement in statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise CannotRun(f"{path}: cannot read the component {statement[:80]}")
        name, master, rest = match.groups()
        place = PLACE.search(rest)
        found[name] = (master, place.group(2, 3, 4) if place else None)
    if not found:
        raise CannotRun(f"{path} has no components")
    return found


def logic_only(components, skipped):
    return {name: entry for name, entry in components.items()
            if not any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in skipped)}


def compare(base, eco):
    changes = {"added": sorted(eco.keys() - base.keys()), "removed": sorted(base.keys() - eco.keys()),
               "resized": [], "moved": []}
    for name in sorted(base.keys() & eco.keys()):
        (old_master, old_place), (new_master, new_place) = base[name], eco[name]
        if old_master != new_master:
            changes["resized"].append(name)
        elif old_place != new_place:
            changes["moved"].append(name)
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--limit", type=float, default=3.0, help="share of the base instances, in percent")
    parser.add_argument("--table", help="file for the table")
    parser.add_argument("--skip", action="append", help="master pattern left out of the count")
    args = parser.parse_args()
    skipped = args.skip or UNCOUNTED

    # Read both placements without the physical cells
    try:
        base = logic_only(read_components(args.base_def), skipped)
        eco = logic_only(read_components(args.eco_def), skipped)
    except (CannotRun, OSError) as error:
        print(f"eco_changes: cannot run: {error}")
        return 2
    if not base:
        print(f"eco_changes: cannot run: {args.base_def} holds only cells that are not counted")
        return 2
    print(f"eco_changes: {len(base)} base and {len(eco)} ECO instances, without {', '.join(skipped)}")

    # Count each kind of change against the base
    changes = compare(base, eco)
    touched = sum(len(names) for names in changes.values())
    share = 100.0 * touched / len(base)
    rows = [(kind, len(names), 100.0 * len(names) / len(base)) for kind, names in changes.items()]
    rows.append(("touched", touched, share))
    lines = [f"{'Change':<10} {'Instances':>10} {'Share':>9}"]
    lines += [f"{kind:<10} {count:>10} {percent:>8.3f}%" for kind, count, percent in rows]
    lines.append(f"{'base':<10} {len(base):>10}")
    for kind, names in changes.items():
        if names:
            lines.append(f"first {kind}: {', '.join(names[:5])}")
    print("\n".join(lines))
    if args.table:
        with open(args.table, "w") as out:
            out.write("\n".join(lines) + "\n")

    if share > args.limit:
        print(f"eco_changes: FAIL, {touched} of {len(base)} base instances touched ({share:.3f}%), over {args.limit:g}%")
        return 1
    print(f"eco_changes: PASS, {touched} of {len(base)} base instances touched ({share:.3f}%), limit {args.limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
