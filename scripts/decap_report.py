#!/usr/bin/env python3
"""Decap cells of a placed or routed DEF"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
LEAKAGE_CORNERS = ["ss_100C_1v60", "tt_025C_1v80"]
DECAP = re.compile(r"decap")
FILL = re.compile(r"__fill_\d+$")

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
POWER_PREFIX = {"": 1.0, "m": 1e-3, "u": 1e-6, "n": 1e-9, "p": 1e-12, "f": 1e-15}


class CannotRun(Exception):
    pass


def read_text(path):
    if not Path(path).is_file():
        raise CannotRun(f"{path} is missing")
    return Path(path).read_text()


class Settings:
    """The flow's settings, taken from the plain set commands of its Tcl file"""

    def __init__(self, path):
        self.path = path
        self.raw = {}
        text = read_text(path)
        position = 0
        for match in re.finditer(r"^set\s+(\w+)\s+", text, re.M):
            if match.start() < position:
                continue
            name, start = match.group(1), match.end()
            if text[start] == "{":
                depth, end = 0, start
                for end in range(start, len(text)):
                    depth += {"{": 1, "}": -1}.get(text[end], 0)
                    if depth == 0:
                        break
                self.raw[name] = ("braced", text[start + 1:end])
                position = end
            else:
                word = text[start:].split("\n", 1)[0].split("#", 1)[0].strip()
                self.raw[name] = ("word", word)

    def __contains__(self, name):
        return name in self.raw

    def __getitem__(self, name):
        if name not in self.raw:
            raise CannotRun(f"{self.path} sets no {name}")
        kind, value = self.raw[name]
        if kind == "braced":
            return value

        def substitute(match):
            if match.group(1):
                if match.group(1) not in os.environ:
                    raise CannotRun(f"{self.path} needs the environment variable {match.group(1)}")
                return os.environ[match.group(1)]
            return self[match.group(2) or match.group(3)]
        return re.sub(r"\$::env\((\w+)\)|\$\{(\w+)\}|\$(\w+)", substitute, value)


def decap_capacitances(settings, path):
    """{master: gate capacitance in fF} of the decap_cells list"""
    words = settings["decap_cells"].split()
    if len(words) % 2:
        raise CannotRun(f"{path}: decap_cells is not a list of master and capacitance pairs")
    values = {}
    for master, value in zip(words[::2], words[1::2]):
        try:
            values[master] = float(value)
        except ValueError:
            raise CannotRun(f"{path}: decap_cells gives {master} the capacitance {value!r}")
    return values


def read_lef_masters(paths):
    """{master: (width, height, class)} in microns, and {site: (width, height)}"""
    masters, sites = {}, {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^(MACRO|SITE)\s+(\S+)[ \t]*$(.*?)^\s*END\s+\2\b", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(3))
            if not size:
                continue
            kind = re.search(r"CLASS\s+([^;]+);", match.group(3))
            entry = (float(size.group(1)), float(size.group(2)))
            if match.group(1) == "SITE":
                sites[match.group(2)] = entry
            else:
                masters[match.group(2)] = entry + ((kind.group(1).split() if kind else []),)
    return masters, sites


def statements(path, section):
    """The statements of one DEF section, each joined onto one line"""
    inside, words = False, []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words.append(line.strip())
            if line.rstrip().endswith(";"):
                yield " ".join(words)
                words = []
    if not inside:
        raise CannotRun(f"{path} has no {section} section")
    raise CannotRun(f"{path} ends inside its {section} section")


def read_def_head(path):
    """Database units per micron and the rows, read up to the components"""
    units, rows = None, []
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS "):
                break
            if match := UNITS.match(line.strip()):
                units = int(match.group(1))
            elif line.startswith("ROW "):
                match = ROW.match(line.strip())
                if not match:
                    raise CannotRun(f"{path}: cannot read the row {line.strip()[:80]}")
                if int(match.group(7)) != 1:
                    raise CannotRun(f"{path}: row {match.group(1)} is not a single row of sites")
                rows.append({"site": match.group(2), "x": int(match.group(3)), "y": int(match.group(4)),
                             "count": int(match.group(6)), "step": int(match.group(8))})
    if units is None:
        raise CannotRun(f"{path} gives no distance units")
    if not rows:
        raise CannotRun(f"{path} has no rows")
    return units, rows


def read_components(path):
    """[(name, master, x, y, orientation)] of the placed components"""
    found = []
    for statement in statements(path, "COMPONENTS"):
        match = COMPONENT.match(statement)
        if not match:
            raise CannotRun(f"{path}: cannot read the component {statement[:80]}")
        name, master, rest = match.groups()
        if place := PLACE.search(rest):
            found.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
    if not found:
        raise CannotRun(f"{path} has no placed components")
    return found


def read_leakage(path, masters):
    """{master: cell leakage in watts} from a Liberty file"""
    text = read_text(path)
    unit = re.search(r'leakage_power_unit\s*:\s*"?([\d.]+)\s*([munpf]?)W"?', text)
    if not unit:
        raise CannotRun(f"{path} gives no leakage_power_unit")
    scale = float(unit.group(1)) * POWER_PREFIX[unit.group(2)]
    found = {}
    for master in masters:
        cell = re.search(r'cell\s*\(\s*"?' + re.escape(master) + r'"?\s*\)\s*\{', text)
        if not cell:
            raise CannotRun(f"{path} has no cell {master}")
        following = re.search(r'\bcell\s*\(', text[cell.end():])
        body = text[cell.end():cell.end() + following.start()] if following else text[cell.end():]
        leakage = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", body)
        if not leakage:
            raise CannotRun(f"{path}: cell {master} has no cell_leakage_power")
        found[master] = float(leakage.group(1)) * scale
    return found


def cut_at_bins(first, end, row, site_width, origin_x, bin_size):
    """Pieces of a row's site span, one for each bin column it crosses"""
    while first < end:
        column = (row["x"] + first * site_width - origin_x) // bin_size
        edge = min(end, -((row["x"] - origin_x - (column + 1) * bin_size) // site_width))
        yield column, first, edge
        first = edge


def plain_shares(units, rows, components, masters, sites, fill_names, bin_microns):
    """Plain and decap sites of every bin, and of the channels between the SRAMs"""
    site_width = rows[0]["step"]
    if any(row["step"] != site_width or row["site"] != rows[0]["site"] for row in rows):
        raise CannotRun("the rows differ in site or step")
    if rows[0]["site"] not in sites:
        raise CannotRun(f"no LEF gives the size of site {rows[0]['site']}")
    row_height = round(sites[rows[0]["site"]][1] * units)
    origin_x = min(row["x"] for row in rows)
    origin_y = min(row["y"] for row in rows)
    bin_size = round(bin_microns * units)
    bands = defaultdict(list)
    for row in rows:
        bands[(row["y"] - origin_y) // row_height].append(row)
        row["taken"], row["decap"] = [], []

    # Mark the sites under every cell but fill
    macros = []
    for name, master, x, y, orientation in components:
        if master not in masters:
            raise CannotRun(f"no LEF gives the size of {master} ({name})")
        width, height, kind = masters[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        width, height = round(width * units), round(height * units)
        if "BLOCK" in kind:
            macros.append((x, y, x + width, y + height))
        if FILL.search(master) or master in fill_names or "SPACER" in kind:
            continue
        for band in range((y - origin_y) // row_height, (y + height - 1 - origin_y) // row_height + 1):
            for row in bands.get(band, []):
                first = max(0, (x - row["x"]) // site_width)
                end = min(row["count"], -((row["x"] - x - width) // site_width))
                if first < end:
                    row["taken"].append((first, end))
                    if DECAP.search(master):
                        row["decap"].append((first, end))

    # Channels lie between macros that overlap in x
    channels = []
    for low in macros:
        above = [box for box in macros if box[1] >= low[3] and box[0] < low[2] and low[0] < box[2]]
        if above:
            high = min(above, key=lambda box: box[1])
            channels.append((max(low[0], high[0]), low[3], min(low[2], high[2]), high[1]))

    # Count plain and decap sites by bin
    counts = defaultdict(lambda: [0, 0])
    channel_counts = [0, 0]
    for row in rows:
        band = (row["y"] + row_height // 2 - origin_y) // bin_size
        in_channel = [box for box in channels if box[1] <= row["y"] and row["y"] + row_height <= box[3]]
        spans = {"plain": [], "decap": row["decap"]}
        cursor = 0
        for first, end in sorted(row["taken"]) + [(row["count"], row["count"])]:
            if first > cursor:
                spans["plain"].append((cursor, first))
            cursor = max(cursor, end)
        for index, kind in enumerate(("plain", "decap")):
            for first, end in spans[kind]:
                for column, piece_first, piece_end in cut_at_bins(first, end, row, site_width, origin_x, bin_size):
                    counts[(column, band)][index] += piece_end - piece_first
                for box in in_channel:
                    left = max(first, -((row["x"] - box[0]) // site_width))
                    right = min(end, (box[2] - row["x"]) // site_width)
                    channel_counts[index] += max(0, right - left)
    return counts, channel_counts, (origin_x, origin_y, bin_size), len(channels)


def report(def_path, settings_path):
    settings = Settings(settings_path)
    capacitance = decap_capacitances(settings, settings_path)
    lef_paths = [settings["cell_lef"]] + ([settings["tech_lef"]] if "tech_lef" in settings else [])
    if "sram_lef" in settings:
        lef_paths.append(settings["sram_lef"])
    lef_paths = [path if Path(path).is_absolute() else str(REPOSITORY / path) for path in lef_paths]
    fill_names = set(settings["fill_cells"].split()) if "fill_cells" in settings else set()

    # Count the decap cells by master
    if not Path(def_path).is_file():
        raise CannotRun(f"{def_path} is missing")
    units, rows = read_def_head(def_path)
    components = read_components(def_path)
    decap = Counter(master for name, master, x, y, orientation in components if DECAP.search(master))
    if not decap:
        raise CannotRun(f"{def_path} holds no decap cells")
    unvalued = sorted(set(decap) - set(capacitance))
    if unvalued:
        raise CannotRun(f"{settings_path} gives no capacitance for {', '.join(unvalued)}")
    masters, sites = read_lef_masters(lef_paths)
    leakage = {corner: read_leakage(f"{settings['cell_lib_dir']}/sky130_fd_sc_hd__{corner}.lib", decap)
               for corner in LEAKAGE_CORNERS}

    lines = [f"Decap cells of {def_path}, capacitance from {settings_path}", ""]
    lines.append(f"{'master':<26} {'cells':>7} {'area um2':>11} {'cap pF':>9}"
                 + "".join(f" {'leak nW ' + corner:>22}" for corner in LEAKAGE_CORNERS))
    totals = [0, 0.0, 0.0] + [0.0] * len(LEAKAGE_CORNERS)
    for master in sorted(decap, key=lambda name: -capacitance[name]):
        if master not in masters:
            raise CannotRun(f"no LEF gives the size of {master}")
        count = decap[master]
        area = count * masters[master][0] * masters[master][1]
        pf = count * capacitance[master] / 1000.0
        leaks = [count * leakage[corner][master] * 1e9 for corner in LEAKAGE_CORNERS]
        lines.append(f"{master:<26} {count:>7} {area:>11.1f} {pf:>9.2f}" + "".join(f" {leak:>22.3f}" for leak in leaks))
        totals = [total + value for total, value in zip(totals, [count, area, pf] + leaks)]
    lines.append(f"{'total':<26} {totals[0]:>7} {totals[1]:>11.1f} {totals[2]:>9.2f}"
                 + "".join(f" {leak:>22.3f}" for leak in totals[3:]))

    # Report the free sites left plain
    counts, channel_counts, (origin_x, origin_y, bin_size), channel_count = plain_shares(
        units, rows, components, masters, sites, fill_names, float(settings["decap_bin"]))
    plain = sum(value[0] for value in counts.values())
    placed = sum(value[1] for value in counts.values())
    shares = {key: value[0] / (value[0] + value[1]) for key, value in counts.items() if value[0] + value[1]}
    least = min(shares, key=lambda key: (shares[key], key))
    column, band = least
    lines += ["",
              f"Free sites left plain: {plain} of {plain + placed} ({100.0 * plain / (plain + placed):.1f}%), "
              f"with {placed} under decap.",
              f"Smallest plain share in a {settings['decap_bin']} um bin: {100.0 * shares[least]:.1f}% "
              f"at x {(origin_x + column * bin_size) / units:.0f}-{(origin_x + (column + 1) * bin_size) / units:.0f} um, "
              f"y {(origin_y + band * bin_size) / units:.0f}-{(origin_y + (band + 1) * bin_size) / units:.0f} um, "
              f"over {len(shares)} bins."]
    if channel_count:
        channel_total = sum(channel_counts)
        lines.append(f"Channels between the SRAMs ({channel_count}): {channel_counts[0]} of {channel_total} sites plain "
                     f"({100.0 * channel_counts[0] / channel_total if channel_total else 0.0:.1f}%), "
                     f"{channel_counts[1]} under decap.")
    else:
        lines.append("Channels between the SRAMs: the DEF places no SRAMs above one another.")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default=str(REPOSITORY / "flow" / "settings.tcl"))
    parser.add_argument("--out", help="also write the report to this file")
    options = parser.parse_args()
    print(f"decap_report: reading {options.def_file}", file=sys.stderr)
    try:
        lines = report(options.def_file, options.settings)
    except CannotRun as reason:
        print(f"decap_report: FAIL {reason}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if options.out:
        Path(options.out).write_text(text)
        print(f"decap_report: wrote {options.out}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
