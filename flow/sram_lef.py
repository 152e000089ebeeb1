#!/usr/bin/env python3
"""Copy of the SRAM LEF with a gate area on every input pin"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sram_lef.py SOURCE.lef COPY.lef GATE_AREA_UM2")
    source, copy, area = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()

    # The LEF states no antenna values, so the router and check_antennas take the nets into the
    # macro as safe while the drawn layout can break the rule. A gate area on each input lets
    # antenna repair protect them.
    direction = re.compile(r"^(\s*)DIRECTION\s+INPUT\s*;\s*$", re.M)
    text, changed = direction.subn(rf"\g<0>\n\g<1>ANTENNAGATEAREA {area} ;", text)
    if changed == 0:
        sys.exit(f"sram_lef: no input pin found in {source}")

    with open(copy, "w") as out:
        out.write(text)
    print(f"sram_lef: gate area {area} um2 on {changed} input pins in {copy}")


if __name__ == "__main__":
    main()
