#!/usr/bin/env python3
"""Cell count by module from the synthesis report"""
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_counts.py CELLS_BY_MODULE.txt")
    # Read each module's own cells and its submodules
    own = {}
    children = defaultdict(dict)
    total = None
    module = None
    in_children = False
    for line in open(sys.argv[1]):
        heading = re.match(r"=== (.+) ===", line)
        if heading:
            module = heading.group(1)
            in_children = False
            continue
        cells = re.match(r"\s+(\d+)\s+[\d.]+ cells", line)
        if cells:
            if module == "design hierarchy":
                total = int(cells.group(1))
            else:
                own[module] = int(cells.group(1))
            continue
        if re.match(r"\s+\d+\s+- submodules", line):
            in_children = True
            continue
        child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
        if in_children and child:
            children[module][child.group(2)] = int(child.group(1))
    if total is None or not own:
        sys.exit("cell_counts: no cell counts found")

    # Count the instances of each module from the top down
    tops = [name for name in own if all(name not in kids for kids in children.values())]
    if len(tops) != 1:
        sys.exit(f"cell_counts: expected one top module, found {tops}")
    instances = defaultdict(int)
    pending = [(tops[0], 1)]
    while pending:
        name, count = pending.pop()
        instances[name] += count
        for child, times in children[name].items():
            pending.append((child, count * times))

    # Sum the variants of each module
    rows = defaultdict(lambda: [0, 0])
    for name, count in instances.items():
        base = name.split("$")[0]
        rows[base][0] += count
        rows[base][1] += count * own.get(name, 0)
    summed = sum(cells for _, cells in rows.values())
    if summed != total:
        sys.exit(f"cell_counts: modules add up to {summed} cells, the design has {total}")

    print(f"{'module':<22}{'instances':>10}{'cells':>10}")
    for base, (count, cells) in sorted(rows.items(), key=lambda row: -row[1][1]):
        print(f"{base:<22}{count:>10}{cells:>10}")
    print(f"{'total':<22}{'':>10}{total:>10}")


if __name__ == "__main__":
    main()
