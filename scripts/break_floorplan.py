#!/usr/bin/env python3
"""Copy of a placed DEF with one SRAM mirrored, for the floorplan check to fail on"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: break_floorplan.py PLACED.def BROKEN.def")
    text = open(sys.argv[1]).read()
    sram = re.compile(r"(sky130_sram_2kbyte_1rw1r_32x512_8 \+ FIXED \( -?\d+ -?\d+ \) )N ;")
    text, count = sram.subn(r"\1FS ;", text, count=1)
    if count != 1:
        sys.exit("break_floorplan: no SRAM in R0 found")
    with open(sys.argv[2], "w") as out:
        out.write(text)
    print(f"break_floorplan: the first SRAM is mirrored in {sys.argv[2]}")


if __name__ == "__main__":
    main()
