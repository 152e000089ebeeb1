#!/usr/bin/env python3
# keighley-trc metal change: spares in use

import argparse
import collections
import re
import sys

SPARE = re.compile(r"^spare_(c\d+)_(\w+)$")


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells that a connection table uses")
    parser.add_argument("table", help="rows of instance, pin and net")
    parser.add_argument("layout", help="DEF of the changed layout, for the masters and the spare count")
    parser.add_argument("--out", required=True, help="file for the table of spares by kind and cluster")
    options = parser.parse_args()

    # Read the masters of the spare cells in the layout
    masters = {}
    for line in open(options.layout):
        words = line.split()
        if len(words) > 2 and words[0] == "-" and SPARE.match(words[1]):
            masters[words[1]] = words[2]
    if not masters:
        sys.exit(f"spare_table: no spare cells in {options.layout}")

    # Gather the spares that the table names
    used = {}
    for line in open(options.table):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        match = SPARE.match(fields[0])
        if not match:
            continue
        if fields[0] not in masters:
            sys.exit(f"spare_table: {fields[0]} is in the table but not in the layout")
        used[fields[0]] = match.groups()

    kinds = collections.defaultdict(list)
    for name, (cluster, kind) in used.items():
        kinds[kind].append(cluster)
    spares = sum(1 for name in masters if not name.endswith("_tie") and "_tie_" not in name)
    with open(options.out, "w") as out:
        out.write("# kind  used  master  clusters\n")
        for kind in sorted(kinds):
            master = masters[f"spare_{kinds[kind][0]}_{kind}"].split("__")[-1]
            out.write(f"{kind}  {len(kinds[kind])}  {master}  {' '.join(sorted(kinds[kind]))}\n")
        clusters = sorted({cluster for cluster, _ in used.values()})
        out.write(f"# {len(used)} of {spares} spares in use, in {len(clusters)} clusters: {' '.join(clusters)}\n")
    print(f"spare_table: {len(used)} of {spares} spares in use, in {len(clusters)} clusters, written to {options.out}")


if __name__ == "__main__":
    main()
