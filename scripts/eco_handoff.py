#!/usr/bin/env python3
"""Hand-off views of one revision of the block"""
import argparse
import hashlib
import json
import pathlib
import shutil
import sys

VIEW_CORNERS = ["slow", "typical", "fast"]
MODES = ["func", "shift"]
SIGNOFF_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SUPPLIES = ["VPWR", "VGND"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="keighley_trc")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that sign-off judged")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--views", required=True, help="folder of the LEF, netlist, SDC, Liberty and SPEF")
    parser.add_argument("--signoff", required=True, help="sign-off's output folder of this revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    views, signoff, out = pathlib.Path(args.views), pathlib.Path(args.signoff), pathlib.Path(args.out)

    # Take the reports only from a sign-off of this very layout
    report = signoff / "report.json"
    if not report.is_file():
        print(f"eco_handoff: FAIL, {report} is missing; run sign-off on this revision first")
        return 1
    judged = json.loads(report.read_text()).get("inputs", {})
    for path in (args.def_file, args.gds):
        if path not in judged:
            print(f"eco_handoff: FAIL, the sign-off in {signoff} did not read {path}")
            return 1
        if judged[path] != digest(path):
            print(f"eco_handoff: FAIL, the sign-off in {signoff} judged another {path} than the one built")
            return 1

    # Gather the views, then the timing and drop reports
    design = args.design
    copies = {views / f"{design}.v": f"{design}.v", pathlib.Path(args.gds): f"{design}.gds",
              views / f"{design}.lef": f"{design}.lef", views / f"{design}.sdc": f"{design}.sdc"}
    for corner in VIEW_CORNERS:
        copies[views / f"{design}_{corner}.lib"] = f"lib/{design}_{corner}.lib"
        copies[views / f"{design}_{corner}.spef"] = f"spef/{design}_{corner}.spef"
    for mode in MODES:
        for corner in SIGNOFF_CORNERS:
            folder = signoff / "timing" / mode / corner
            for check in ("setup", "hold"):
                copies[folder / f"{check}.rpt"] = f"timing/{mode}_{corner}_{check}.rpt"
            copies[folder / "effective.sdc"] = f"timing/{mode}_{corner}.sdc"
    for net in SUPPLIES:
        copies[signoff / "ir" / f"{net}.log"] = f"ir/{net}.log"
    missing = [str(source) for source in copies if not source.is_file()]
    if missing:
        print(f"eco_handoff: FAIL, {len(missing)} files are missing, such as {', '.join(missing[:3])}")
        return 1

    if out.exists():
        shutil.rmtree(out)
    for source, name in copies.items():
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
    print(f"eco_handoff: {len(copies)} files of {args.def_file} written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
