#!/usr/bin/env python3
"""Flow and sign-off worst slack by mode and corner"""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
CHECKS = {"setup": "max", "hold": "min"}
TCL = "scripts/timing_compare.tcl"


class Missing(Exception):
    pass


def progress(text):
    print(f"timing_compare: {text}", flush=True)


def signoff_setting(script, name):
    """Read one 'set ::so::NAME ...' line of sign-off's own timing script."""
    found = re.search(rf"^set ::so::{name} (.*)$", script, re.M)
    if not found:
        raise Missing(f"no ::so::{name} line")
    value = found.group(1).strip()
    listed = re.fullmatch(r"\[list(.*)\]", value)
    if listed:
        return re.findall(r'"([^"]*)"', listed.group(1))
    quoted = re.fullmatch(r'"([^"]*)"', value)
    if not quoted:
        raise Missing(f"unparsed ::so::{name} line: {value}")
    return quoted.group(1)


def worst_path(report):
    """Return (slack, startpoint, endpoint) of the worst path in a report_checks file."""
    text = report.read_text()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.match(r"Startpoint: (\S+)", block)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (start and end and slack):
            raise Missing(f"{report}: unparsed path starting '{block.splitlines()[0]}'")
        paths.append((float(slack.group(1)), start.group(1), end.group(1)))
    if not paths:
        raise Missing(f"{report}: no paths")
    return min(paths)


def signoff_side(folder, mode, corner, figures):
    """Gather sign-off's worst paths, SPEF and variables of one mode and corner."""
    timing = folder / "timing" / mode / corner
    for name in ["sta.tcl", "setup.rpt", "hold.rpt"]:
        if not (timing / name).is_file():
            raise Missing(f"{timing / name} is missing")
    script = (timing / "sta.tcl").read_text()
    spef = Path(signoff_setting(script, "spef"))
    if not spef.is_file():
        raise Missing(f"sign-off SPEF {spef} is missing")
    if spef.stem != corner:
        raise Missing(f"{timing / 'sta.tcl'} reads {spef}, not the {corner} parasitics")
    libraries = signoff_setting(script, "libs")
    if not any(corner in Path(library).name for library in libraries):
        raise Missing(f"{timing / 'sta.tcl'} reads no {corner} Liberty: {libraries}")
    variables = signoff_setting(script, "vars")
    if len(variables) % 2 or dict(zip(variables[::2], variables[1::2])).get("SIGNOFF_MODE") != mode:
        raise Missing(f"{timing / 'sta.tcl'}: variables {variables} do not set SIGNOFF_MODE {mode}")
    result = {"spef": spef, "vars": variables}
    for check in CHECKS:
        slack, start, end = worst_path(timing / f"{check}.rpt")
        figure = f"{check}_slack_{mode}_{corner}_ns"
        if figure not in figures:
            raise Missing(f"report.json has no figure {figure}")
        if abs(figures[figure] - slack) > 0.0005:
            raise Missing(f"{timing / (check + '.rpt')}: worst {slack} ns, report.json {figure} {figures[figure]} ns")
        result[check] = (slack, start, end)
    return result


def flow_side(command, design, mode, corner, signoff, out):
    """Run the router's timer on one mode and corner and read its line."""
    line_file = out / f"{mode}_{corner}.tsv"
    line_file.unlink(missing_ok=True)
    environment = dict(os.environ,
                       COMPARE_DEF=str(design), COMPARE_SPEF=str(signoff["spef"]), COMPARE_MODE=mode,
                       COMPARE_CORNER=corner, COMPARE_OUT=str(line_file),
                       COMPARE_PATHS=str(out / f"{mode}_{corner}_paths.rpt"),
                       COMPARE_VARS=" ".join(signoff["vars"]))
    log = out / f"{mode}_{corner}.log"
    with open(log, "w") as stream:
        run = subprocess.run(shlex.split(command) + [TCL], env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if run.returncode:
        tail = log.read_text().splitlines()[-10:]
        raise Missing(f"the router stopped with status {run.returncode}, see {log}:\n" + "\n".join(tail))
    if not line_file.is_file():
        raise Missing(f"the router wrote no {line_file}, see {log}")
    fields = line_file.read_text().rstrip("\n").split("\t")
    if len(fields) != 8 or fields[:2] != [mode, corner]:
        raise Missing(f"{line_file}: unparsed line {fields}")
    try:
        return {"setup": (float(fields[2]), fields[3], fields[4]), "hold": (float(fields[5]), fields[6], fields[7])}
    except ValueError:
        raise Missing(f"{line_file}: unparsed slack in {fields}")


def same_point(flow, signoff):
    """The report names a register endpoint by its instance, the flow line by its pin."""
    return flow == signoff or flow.startswith(signoff + "/")


def table(rows, limit):
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
    ]
    header = ["Mode", "Corner", "Check", "Flow WNS (ns)", "Flow endpoint", "Sign-off WNS (ns)",
              "Sign-off endpoint", "Flow - sign-off (ps)", f"Over {limit * 1000:.0f} ps"]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare the router's worst slack with sign-off's")
    parser.add_argument("--command", default=os.environ.get("PNR"),
                        help="the router's command line, as the make include's PNR (default: $PNR)")
    parser.add_argument("--def", dest="design", default="build/route/keighley_trc.def")
    parser.add_argument("--signoff", default="build/signoff/keighley_trc")
    parser.add_argument("--config", default="signoff/keighley_trc.toml")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--limit", type=float, default=0.010, help="flagged difference in ns")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    folder = Path(arguments.signoff)

    try:
        # Check every input before the first run
        if not arguments.command:
            raise Missing("no router command: give --command or set PNR")
        design = Path(arguments.design)
        if not design.is_file():
            raise Missing(f"{design} is missing")
        with open(arguments.config, "rb") as stream:
            modes = [mode["name"] for mode in tomllib.load(stream).get("mode", [])]
        if not modes:
            raise Missing(f"{arguments.config} names no mode")
        report = folder / "report.json"
        if not report.is_file():
            raise Missing(f"{report} is missing")
        figures = json.loads(report.read_text()).get("figures", {})
        signoff = {}
        for mode in modes:
            for corner in arguments.corners:
                signoff[mode, corner] = signoff_side(folder, mode, corner, figures)
                progress(f"{mode} {corner}: sign-off setup {signoff[mode, corner]['setup'][0]:.4f} ns, "
                         f"hold {signoff[mode, corner]['hold'][0]:.4f} ns read")

        # Time each mode and corner with the router
        rows = []
        lines = ["mode\tcorner\tcheck\tflow_ns\tflow_start\tflow_end\tsignoff_ns\tsignoff_start\tsignoff_end\tdifference_ps"]
        flagged = 0
        for (mode, corner), theirs in signoff.items():
            progress(f"{mode} {corner}: running the router")
            ours = flow_side(arguments.command, design, mode, corner, theirs, out)
            for check in CHECKS:
                flow_slack, flow_start, flow_end = ours[check]
                signoff_slack, signoff_start, signoff_end = theirs[check]
                difference = flow_slack - signoff_slack
                over = abs(difference) > arguments.limit
                flagged += over
                moved = "" if same_point(flow_end, signoff_end) else ", other endpoint"
                progress(f"{mode} {corner} {check}: flow {flow_slack:.4f} ns, sign-off {signoff_slack:.4f} ns, "
                         f"{difference * 1000:+.1f} ps{' FLAGGED' if over else ''}{moved}")
                rows.append([mode, corner, check, f"{flow_slack:.4f}", f"``{flow_end}``", f"{signoff_slack:.4f}",
                             f"``{signoff_end}``", f"{difference * 1000:+.1f}", "yes" if over else ""])
                lines.append("\t".join([mode, corner, check, f"{flow_slack:.4f}", flow_start, flow_end,
                                        f"{signoff_slack:.4f}", signoff_start, signoff_end, f"{difference * 1000:.1f}"]))
    except (Missing, OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        progress(f"FAIL {error}")
        return 1

    (out / "comparison.tsv").write_text("\n".join(lines) + "\n")
    (out / "comparison.rst").write_text(table(rows, arguments.limit))
    progress(f"{len(rows)} comparisons, {flagged} over {arguments.limit * 1000:.0f} ps, "
             f"table in {out / 'comparison.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
