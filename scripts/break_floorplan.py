#!/usr/bin/env python3
"""Broken copies of a placed DEF, for the floorplan check to fail on"""
import argparse
import re
import sys


def mirror_sram(text):
    sram = re.compile(r"(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( -?\d+ -?\d+ \) )N ;")
    text, count = sram.subn(r"\1FS ;", text, count=1)
    if count != 1:
        sys.exit("break_floorplan: no SRAM in R0 found")
    return text, "the first SRAM is mirrored"


def move_pin(text, port="s_axi_awvalid", x_um=1400.0):
    pin = re.compile(r"(- " + re.escape(port) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) N ;)", re.S)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        sys.exit("break_floorplan: no UNITS line")
    x = round(x_um * int(units.group(1)))
    text, count = pin.subn(lambda match: f"{match.group(1)}{x}{match.group(3)}", text, count=1)
    if count != 1:
        sys.exit(f"break_floorplan: no placed pin {port} found")
    return text, f"{port} is moved to x {x_um} um, under the SRAM column"


FAULTS = {"sram": mirror_sram, "pin": move_pin}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("placed")
    parser.add_argument("broken")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="sram")
    args = parser.parse_args()
    text, what = FAULTS[args.fault](open(args.placed).read())
    with open(args.broken, "w") as out:
        out.write(text)
    print(f"break_floorplan: {what} in {args.broken}")


if __name__ == "__main__":
    main()
