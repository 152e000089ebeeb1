#!/usr/bin/env python3
"""Broken copy of a netlist, for the scan chain trace to fail on"""
import argparse
import fnmatch
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)


def untie_spare_flop(text, pattern):
    instances = list(INSTANCE.finditer(text))
    spare = next((match for match in instances if re.search(r"__s?e?df", match.group(1))
                  and fnmatch.fnmatchcase(match.group(2).strip().lstrip("\\"), pattern)
                  and re.search(r"\.D\(", match.group(3))), None)
    if not spare:
        sys.exit(f"break_netlist: no flop matching {pattern} with a D pin found")

    # Take the output of the first working flop as the signal
    signal = None
    for match in instances:
        output = re.search(r"\.Q\(([^()]+)\)", match.group(3))
        if output and re.search(r"__s?e?df", match.group(1)) and not fnmatch.fnmatchcase(match.group(2).strip().lstrip("\\"), pattern):
            signal = output.group(1)
            break
    if not signal:
        sys.exit("break_netlist: no flop output found to take as a signal")

    body = spare.group(0)
    tie = re.search(r"\.D\(([^()]+)\)", body).group(1)
    broken = body.replace(f".D({tie})", f".D({signal})", 1)
    text = text[:spare.start()] + broken + text[spare.end():]
    return text, f"{spare.group(2).strip()}/D is moved from {tie.strip()} to {signal.strip()}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("broken")
    parser.add_argument("--spare", default="spare_c*", help="pattern of spare cells")
    args = parser.parse_args()
    text, what = untie_spare_flop(open(args.netlist).read(), args.spare)
    with open(args.broken, "w") as out:
        out.write(text)
    print(f"break_netlist: {what} in {args.broken}")


if __name__ == "__main__":
    main()
