#!/usr/bin/env python3
"""Broken copies of a placed DEF, for the floorplan check to fail on"""
import argparse
import math
import re
import sys
from pathlib import Path

SETTINGS = Path(__file__).resolve().parent.parent / "flow" / "settings.tcl"
SPARE_REACH_UM = float(re.search(r"^set spare_reach (\S+)", SETTINGS.read_text(), re.M).group(1))
FLOP = re.compile(r"__s?e?df\w*_\d+$")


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


def move_pin_edge(text, port="s_axi_awvalid"):
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("break_floorplan: no DIEAREA rectangle")
    bottom, top = int(die.group(2)), int(die.group(4))
    pin = re.compile(r"(- " + re.escape(port) + r" \+ NET [^;]*?\+ LAYER \S+ \( -?\d+ (-?\d+) \) \( -?\d+ (-?\d+) \)"
                     r"[^;]*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) N ;)")
    match = pin.search(text)
    if not match:
        sys.exit(f"break_floorplan: no placed pin {port} in N found")
    if int(match.group(4)) + int(match.group(2)) != bottom:
        sys.exit(f"break_floorplan: {port} is not on the south edge")

    # Keep the pin's x and shape, and set its top on the die's north edge
    y = top - int(match.group(3))
    text = text[:match.start(4)] + str(y) + text[match.end(4):]
    return text, f"{port} is moved from the south edge to the north edge"


def swap_srams(text):
    start, end = section(text, "COMPONENTS")
    sram = re.compile(r"^\s*- (\S+) (sky130_sram_\S+) [^;]*?\+ (?:PLACED|FIXED) (\( -?\d+ (-?\d+) \) \S+)", re.M)
    rows = {}
    for match in sram.finditer(text, start, end):
        bank = re.search(r"bank[^0-9]*(\d+)", match.group(1))
        if bank:
            rows.setdefault((int(match.group(4)), match.group(2)), {}).setdefault(int(bank.group(1)), match)

    # Take the lowest row that holds two banks of one master
    pairs = [[row[bank] for bank in sorted(row)[:2]] for _, row in sorted(rows.items()) if len(row) > 1]
    if not pairs:
        sys.exit("break_floorplan: no row holds SRAMs of two banks with one master")
    first, second = pairs[0]
    for match, place in sorted(((first, second.group(3)), (second, first.group(3))), key=lambda entry: -entry[0].start(3)):
        text = text[:match.start(3)] + place + text[match.end(3):]
    return text, f"{first.group(1)} and {second.group(1)}, of different banks in one row, swap places"


def section(text, name):
    """Start and end of a DEF section's body"""
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}\n", text, re.S | re.M)
    if not match:
        sys.exit(f"break_floorplan: no {name} section")
    return match.start(1), match.end(1)


def recount(text, name, change):
    return re.sub(rf"^{name} (\d+) ;", lambda match: f"{name} {int(match.group(1)) + change} ;", text, count=1, flags=re.M)


def components(text):
    start, end = section(text, "COMPONENTS")
    place = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)[^;]*;", re.S)
    return [(name, master, int(x), int(y)) for name, master, x, y in place.findall(text, start, end)]


def drop_cluster(text):
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    clusters, registers = {}, []
    for name, master, x, y in components(text):
        spare = re.match(r"spare_(?:tie_)?c(\d+)", name)
        if spare:
            clusters.setdefault(int(spare.group(1)), []).append((name, x, y))
        elif FLOP.search(master):
            registers.append((name, x, y))
    if len(clusters) < 2 or not registers:
        sys.exit(f"break_floorplan: {len(clusters)} spare clusters and {len(registers)} registers found")
    centroids = {cluster: (sum(x for _, x, _ in cells) / len(cells), sum(y for _, _, y in cells) / len(cells))
                 for cluster, cells in clusters.items()}

    # Take the cluster whose loss leaves a register farthest from the others
    worst = {}
    for name, x, y in registers:
        first, second = sorted((math.hypot(x - cx, y - cy), cluster) for cluster, (cx, cy) in centroids.items())[:2]
        if second[0] > worst.get(first[1], (0.0, ""))[0]:
            worst[first[1]] = (second[0], name)
    cluster = max(sorted(worst), key=lambda key: worst[key][0])
    distance, register = worst[cluster][0] / units, worst[cluster][1]
    if distance <= SPARE_REACH_UM:
        sys.exit(f"break_floorplan: no cluster leaves a register over {SPARE_REACH_UM} um away")

    # Remove its cells, their pins from every net, and the nets left with no pin
    removed = {name for name, _, _ in clusters[cluster]}
    start, end = section(text, "COMPONENTS")
    body = re.sub(r"^\s*- (\S+) [^;]*;\n", lambda match: "" if match.group(1) in removed else match.group(0),
                  text[start:end], flags=re.M)
    text = recount(text[:start] + body + text[end:], "COMPONENTS", -len(removed))
    start, end = section(text, "NETS")
    emptied = 0

    def strip(match):
        nonlocal emptied
        head, rest = match.group(1), match.group(2)
        pins = re.findall(r"\( (\S+) \S+ \)", rest.split(" + ")[0])
        rest = re.sub(r"\s*\( (\S+) \S+ \)", lambda pin: "" if pin.group(1) in removed else pin.group(0), rest)
        if pins and all(pin in removed for pin in pins):
            emptied += 1
            return ""
        return head + rest

    body = re.sub(r"^(\s*- \S+)([^;]*;\n)", strip, text[start:end], flags=re.M)
    text = recount(text[:start] + body + text[end:], "NETS", -emptied)
    return text, (f"spare cluster c{cluster:03d} is removed ({len(removed)} cells, {emptied} nets), "
                  f"leaving {register} about {distance:.0f} um from the next cluster")


def untie_spare(text):
    start, end = section(text, "NETS")
    nets = text[start:end]
    tie = re.search(r"^\s*- (\S+) [^;]*\( (spare_tie_c\d+) LO \)[^;]*;", nets, re.M)
    if not tie:
        sys.exit("break_floorplan: no spare tie cell with a low output found")
    pin = re.search(r"\( (spare_c\d+_\w+) (\w+) \)", tie.group(0))
    signal = re.search(r"^\s*- ((?!spare_)\S+) \( (?!spare_)\S+ Q \)", nets, re.M)
    if not pin or not signal:
        sys.exit("break_floorplan: no spare input on a tie net or no register output net found")
    statement = tie.group(0).replace(" " + pin.group(0), "", 1)
    nets = nets.replace(tie.group(0), statement, 1)
    nets = re.sub(rf"^(\s*- {re.escape(signal.group(1))}) ", lambda match: f"{match.group(1)} {pin.group(0)} ", nets, count=1, flags=re.M)
    return text[:start] + nets + text[end:], f"{pin.group(1)}/{pin.group(2)} is moved from {tie.group(1)} to {signal.group(1)}"


def move_capture_flop(text, bit=80, dx_um=200.0):
    start, end = section(text, "COMPONENTS")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    if not units:
        sys.exit("break_floorplan: no UNITS line")
    flop = rf"u_capture\.obs_trigger_q\\?\[{bit}\\?\]\$_DFF_P_"
    place = re.compile(r"(^\s*- " + flop + r" \S+ [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )", re.M)
    match = place.search(text, start, end)
    if not match:
        sys.exit(f"break_floorplan: no placed capture flop of core_obs[{bit}] found")
    x = int(match.group(2)) + round(dx_um * int(units.group(1)))
    text = text[:match.start(2)] + str(x) + text[match.end(2):]
    return text, f"the capture flop of core_obs[{bit}] is moved {dx_um} um east, away from its pin"


FAULTS = {"sram": mirror_sram, "capture": move_capture_flop, "pin": move_pin, "cluster": drop_cluster, "spare_input": untie_spare,
          "edge": move_pin_edge, "swap": swap_srams}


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
