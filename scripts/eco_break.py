#!/usr/bin/env python3
"""Broken copies of an ECO's DEF, for the ECO checks to fail on"""
import argparse
import re
import sys

SRAM = re.compile(r"(- \S+ sky130_sram_2kbyte_1rw1r_32x512_8 \+ (?:FIXED|FIRM|PLACED) \( )(-?\d+)( -?\d+ \) \S+ ;)")
ROW_STEP = re.compile(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", re.M)
SIZED = re.compile(r"(- \S+ sky130_fd_sc_hd__(?!fill_|decap_|tapvpwrvgnd_|diode_)\w+?_)(\d+)( )")


def move_sram(text):
    step = ROW_STEP.search(text)
    if not step:
        sys.exit("eco_break: no ROW line with a site step")
    site = int(step.group(1))
    text, count = SRAM.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + site}{match.group(3)}", text, count=1)
    if count != 1:
        sys.exit("eco_break: no SRAM component found")
    return text, f"the first SRAM is moved east by one site ({site} DEF units)"


def resize_cells(text, every=20):
    """Give every 20th logic cell the drive strength 2 (or 1 where it has 2), which is 5% of them"""
    seen = [0]

    def resize(match):
        seen[0] += 1
        if seen[0] % every:
            return match.group(0)
        size = "1" if match.group(2) == "2" else "2"
        return f"{match.group(1)}{size}{match.group(3)}"

    text = SIZED.sub(resize, text)
    if seen[0] < every:
        sys.exit("eco_break: too few logic cells to resize")
    return text, f"{seen[0] // every} of {seen[0]} logic cells are given another size"


def move_strap(text, net="VPWR"):
    """Shift the first met4 stripe of the supply net by one DEF unit"""
    section = text.find("\nSPECIALNETS ")
    start = text.find(f"\n    - {net} ", section)
    stripe = re.compile(r"(met4 \d+ \+ SHAPE STRIPE \( )(-?\d+)( )")
    match = stripe.search(text, start) if section >= 0 and start >= 0 else None
    if not match:
        sys.exit(f"eco_break: no met4 stripe of {net} found")
    text = text[:match.start(2)] + str(int(match.group(2)) + 1) + text[match.end(2):]
    return text, f"the first met4 stripe of {net} is shifted by one DEF unit"


def move_cell(text):
    """Move the first logic cell east by one site"""
    step = ROW_STEP.search(text)
    if not step:
        sys.exit("eco_break: no ROW line with a site step")
    site = int(step.group(1))
    cell = re.compile(r"(- (\S+) sky130_fd_sc_hd__(?!fill_|decap_|tapvpwrvgnd_|diode_)\w+ \+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)")
    match = cell.search(text)
    if not match:
        sys.exit("eco_break: no placed logic cell found")
    text = text[:match.start(3)] + str(int(match.group(3)) + site) + text[match.end(3):]
    return text, f"cell {match.group(2)} is moved east by one site ({site} DEF units)"


def move_pin(text):
    """Move the first signal pin along its edge by one 0.46 um track"""
    section = text.find("\nPINS ")
    pin = re.compile(r"\n    - (\S+) \+ NET \S+ \+ DIRECTION (?:INPUT|OUTPUT)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    match = pin.search(text, section) if section >= 0 else None
    if not match:
        sys.exit("eco_break: no placed signal pin found")
    name, x, y = match.group(1), int(match.group(2)), int(match.group(3))
    # A pin near the west edge moves north, any other one east
    if x < 5000:
        start, end, value = match.start(3), match.end(3), y + 460
    else:
        start, end, value = match.start(2), match.end(2), x + 460
    text = text[:start] + str(value) + text[end:]
    return text, f"pin {name} is moved along its edge by one track (460 DEF units)"


FAULTS = {"sram": move_sram, "pin": move_pin, "resize": resize_cells, "strap": move_strap, "cell": move_cell}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("eco_def")
    parser.add_argument("broken")
    parser.add_argument("--fault", choices=sorted(FAULTS), default="sram")
    args = parser.parse_args()
    text, what = FAULTS[args.fault](open(args.eco_def).read())
    with open(args.broken, "w") as out:
        out.write(text)
    print(f"eco_break: {what} in {args.broken}")


if __name__ == "__main__":
    sys.exit(main())
