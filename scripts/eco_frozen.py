#!/usr/bin/env python3
"""Macro places and supply wiring of an ECO against its base"""
import argparse
import fnmatch
import re
import sys

from eco_changes import CannotRun, read_components, statements

NET_NAME = re.compile(r"-\s+(\S+)")
PIN_NET = re.compile(r"\+\s+NET\s+(\S+)")


def macros(components, patterns):
    return {name: entry for name, entry in components.items()
            if any(fnmatch.fnmatchcase(entry[0], pattern) for pattern in patterns)}


def placed(entry):
    master, place = entry
    return f"{master} at {' '.join(place)}" if place else f"{master}, unplaced"


def supply_wiring(path, nets):
    """{net: its SPECIALNETS statement}"""
    found = {}
    for statement in statements(path, "SPECIALNETS"):
        match = NET_NAME.match(statement)
        if match and match.group(1) in nets:
            found[match.group(1)] = statement
    return found


def supply_pins(path, nets):
    """{net: the PINS statements of its pins, in order}"""
    found = {}
    for statement in statements(path, "PINS"):
        match = PIN_NET.search(statement)
        if match and match.group(1) in nets:
            found.setdefault(match.group(1), []).append(statement)
    return found


def first_difference(old, new):
    """Where two statements part, in a few words"""
    old_words, new_words = old.split(), new.split()
    for index, (before, after) in enumerate(zip(old_words, new_words)):
        if before != after:
            return f"word {index}: {' '.join(old_words[index:index + 6])} became {' '.join(new_words[index:index + 6])}"
    return f"{len(old_words)} words became {len(new_words)}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("eco_def")
    parser.add_argument("--macro", action="append", help="master pattern of the macros")
    parser.add_argument("--supply", action="append", help="supply net")
    args = parser.parse_args()
    patterns = args.macro or ["sky130_sram_*"]
    nets = args.supply or ["VPWR", "VGND"]
    faults = []

    try:
        # Compare the macros' places and orientations
        base_macros = macros(read_components(args.base_def), patterns)
        eco_macros = macros(read_components(args.eco_def), patterns)
        if not base_macros:
            raise CannotRun(f"{args.base_def} has no macro of {', '.join(patterns)}")
        for name in sorted(base_macros.keys() | eco_macros.keys()):
            if name not in eco_macros:
                faults.append(f"macro {name} is gone")
            elif name not in base_macros:
                faults.append(f"macro {name} is new")
            elif base_macros[name] != eco_macros[name]:
                faults.append(f"macro {name} was {placed(base_macros[name])}, is {placed(eco_macros[name])}")
        print(f"eco_frozen: {len(base_macros)} macros compared")

        # Compare the supply nets' special wiring and their pins
        for what, read in (("special wiring", supply_wiring), ("pins", supply_pins)):
            base_side, eco_side = read(args.base_def, nets), read(args.eco_def, nets)
            for net in nets:
                if net not in base_side:
                    raise CannotRun(f"{args.base_def} has no {what} of {net}")
                if net not in eco_side:
                    faults.append(f"{net} has no {what} in the ECO")
                elif base_side[net] != eco_side[net]:
                    old, new = (" ".join(side[net]) if isinstance(side[net], list) else side[net]
                                for side in (base_side, eco_side))
                    faults.append(f"{what} of {net} differ at {first_difference(old, new)}")
            text = " ".join(" ".join(side) if isinstance(side, list) else side for side in base_side.values())
            shapes = text.count("+ LAYER") if what == "pins" else text.count(" NEW ") + len(base_side)
            print(f"eco_frozen: {what} of {', '.join(nets)} compared ({shapes} shapes)")
    except (CannotRun, OSError) as error:
        print(f"eco_frozen: cannot run: {error}")
        return 2

    for fault in faults:
        print(f"eco_frozen: {fault}")
    if faults:
        print(f"eco_frozen: FAIL, {len(faults)} differences in what the ECO must leave alone")
        return 1
    print("eco_frozen: PASS, macros, supply wiring and supply pins equal the base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
