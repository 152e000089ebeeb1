#!/usr/bin/env python3
"""A speed grade's outline, pins, macros and supply wiring against the 80 MHz base (keighley-trc plan, Release 1.4)"""
import argparse
import re
import sys

from eco_changes import CannotRun, read_components, statements
from eco_frozen import first_difference, macros, placed, supply_wiring

DIE_AREA = re.compile(r"^DIEAREA\s+(.*?)\s*;", re.M)
PIN_NAME = re.compile(r"-\s+(\S+)")


def die_area(path):
    with open(path) as stream:
        for line in stream:
            match = DIE_AREA.match(line)
            if match:
                return match.group(1)
            if line.startswith("COMPONENTS "):
                break
    raise CannotRun(f"{path} has no DIEAREA")


def pins(path):
    """{pin: its PINS statement}: net, direction, use, layer, shape and place"""
    found = {}
    for statement in statements(path, "PINS"):
        match = PIN_NAME.match(statement)
        if not match:
            raise CannotRun(f"{path}: cannot read the pin {statement[:80]}")
        found[match.group(1)] = statement
    if not found:
        raise CannotRun(f"{path} has no pins")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base_def")
    parser.add_argument("grade_def")
    args = parser.parse_args()
    faults = []
    try:
        base_die, grade_die = die_area(args.base_def), die_area(args.grade_def)
        if base_die != grade_die:
            faults.append(f"outline was {base_die}, is {grade_die}")
        print(f"grade_compare: outline {base_die} compared")

        base_pins, grade_pins = pins(args.base_def), pins(args.grade_def)
        for name in sorted(base_pins.keys() | grade_pins.keys()):
            if name not in grade_pins:
                faults.append(f"pin {name} is gone")
            elif name not in base_pins:
                faults.append(f"pin {name} is new")
            elif base_pins[name] != grade_pins[name]:
                faults.append(f"pin {name} differs at {first_difference(base_pins[name], grade_pins[name])}")
        shapes = sum(statement.count("+ LAYER") for statement in base_pins.values())
        print(f"grade_compare: {len(base_pins)} pins compared, side, order, layer and place ({shapes} shapes)")

        patterns = ["sky130_sram_*"]
        base_macros = macros(read_components(args.base_def), patterns)
        grade_macros = macros(read_components(args.grade_def), patterns)
        if not base_macros:
            raise CannotRun(f"{args.base_def} has no SRAM macro")
        for name in sorted(base_macros.keys() | grade_macros.keys()):
            if name not in grade_macros:
                faults.append(f"macro {name} is gone")
            elif name not in base_macros:
                faults.append(f"macro {name} is new")
            elif base_macros[name] != grade_macros[name]:
                faults.append(f"macro {name} was {placed(base_macros[name])}, is {placed(grade_macros[name])}")
        print(f"grade_compare: {len(base_macros)} macros compared, place and orientation")

        nets = ["VPWR", "VGND"]
        base_supply, grade_supply = supply_wiring(args.base_def, nets), supply_wiring(args.grade_def, nets)
        for net in nets:
            if net not in base_supply:
                raise CannotRun(f"{args.base_def} has no special wiring of {net}")
            if net not in grade_supply:
                faults.append(f"{net} has no special wiring in the grade")
            elif base_supply[net] != grade_supply[net]:
                faults.append(f"special wiring of {net} differs at {first_difference(base_supply[net], grade_supply[net])}")
        wires = sum(text.count(" NEW ") + 1 for text in base_supply.values())
        print(f"grade_compare: supply wiring of {', '.join(nets)} compared ({wires} wires)")
    except (CannotRun, OSError) as error:
        print(f"grade_compare: cannot run: {error}")
        return 2

    for fault in faults:
        print(f"grade_compare: {fault}")
    if faults:
        print(f"grade_compare: FAIL, {len(faults)} differences from the 80 MHz base")
        return 1
    print("grade_compare: PASS, outline, pins, macros and supply wiring equal the 80 MHz base")
    return 0


if __name__ == "__main__":
    sys.exit(main())
