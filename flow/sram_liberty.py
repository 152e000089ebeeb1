#!/usr/bin/env python3
"""Copy of the SRAM Liberty with a reachable pin slew limit"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sram_liberty.py SOURCE.lib COPY.lib LIMIT_NS")
    source, copy, limit_ns = sys.argv[1], sys.argv[2], float(sys.argv[3])
    text = open(source).read()

    # No sky130hd cell meets the 0.04 ns limit of the address and mask pins at ss, so repair
    # would stop on them. OpenSTA takes no slew limit on a pin from an SDC, so this copy holds
    # the pins to a limit that a buffer within 50 um of them reaches.
    limit = re.compile(r"^(\s*)max_transition(\s*:\s*)[0-9.eE+-]+(\s*;)", re.M)
    text, changed = limit.subn(rf"\g<1>max_transition\g<2>{limit_ns}\g<3>", text)
    if changed == 0:
        sys.exit(f"sram_liberty: no pin slew limit found in {source}")

    with open(copy, "w") as out:
        out.write(text)
    print(f"sram_liberty: {changed} pin slew limits set to {limit_ns} ns in {copy}")


if __name__ == "__main__":
    main()
