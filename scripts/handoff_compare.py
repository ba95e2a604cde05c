#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py
# Read-back slack against the sign-off report
# ==============================================================================

import argparse
import hashlib
import json
import os
import re
import sys

SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
FIGURES = ("setup", "hold", "output_setup", "output_hold", "input_setup", "input_hold")

# Read-back and sign-off differ only by the rounding of the report's text
TOLERANCE_PS = 0.1

parser = argparse.ArgumentParser(description="Compare the hand-off constraints' read-back with sign-off")
parser.add_argument("--work", required=True, help="folder of the readback_MODE_CORNER.slack files")
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--odb", required=True, help="final database that the views come from")
parser.add_argument("--report", default="", help="sign-off report.json of the same layout")
args = parser.parse_args()


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def read_back(mode, corner):
    path = os.path.join(args.work, f"readback_{mode}_{corner}.slack")
    if not os.path.getsize(path):
        raise ValueError(f"{path} is empty")
    figures = {}
    with open(path) as stream:
        for line in stream:
            name, value = line.split()
            figures[name] = float(value)
    for name in ("setup", "hold"):
        if name not in figures:
            raise ValueError(f"{path} has no {name} figure")
    return figures


def signoff_figures(report, mode, corner):
    """Sign-off's slack in ps: whole design from the figures, output ports from the items."""
    code = SIGNOFF_CORNERS[corner]
    figures = {}
    for name in ("setup", "hold"):
        key = f"{name}_slack_{mode}_{code}_ns"
        if key in report.get("figures", {}):
            figures[name] = report["figures"][key] * 1000
    for item in report.get("checks", {}).get("slack", {}).get("items", []):
        for name in ("output_setup", "output_hold"):
            if item.get("name") == f"{name}/{mode}/{code}":
                found = re.match(r"\s*(-?[\d.eE+-]+) ns", item.get("text", ""))
                if found:
                    figures[name] = float(found.group(1)) * 1000
    return figures

# ------------------------------------------------------------------------------
# Sign-off report of the same layout
# ------------------------------------------------------------------------------

report = None
notes = []
if args.report and os.path.exists(args.report):
    with open(args.report) as stream:
        candidate = json.load(stream)
    inputs = candidate.get("inputs", {})
    layouts = {path: value for path, value in inputs.items() if path.endswith("6_final.odb")}
    if digest(args.odb) in layouts.values():
        report = candidate
        for mode in args.modes:
            source = f"constraints/{mode}.sdc"
            if source in inputs and os.path.exists(source) and digest(source) != inputs[source]:
                notes.append(f"sign-off read another version of {source}")
    else:
        notes.append(f"FAIL {args.report} judged another layout ({', '.join(layouts) or 'none named'})")
elif args.report:
    notes.append(f"FAIL no sign-off report at {args.report}")
else:
    notes.append("FAIL no sign-off report given, so the read-back is compared with nothing")

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

failed = False
compared = {mode: 0 for mode in args.modes}
print(f"{'mode':6} {'corner':8} {'figure':13} {'read-back':>10} {'sign-off':>10} {'difference':>10}  (ps)")
for mode in args.modes:
    for corner in args.corners:
        try:
            figures = read_back(mode, corner)
        except (OSError, ValueError) as error:
            print(f"{mode:6} {corner:8} cannot read the read-back: {error}")
            failed = True
            continue
        reference = signoff_figures(report, mode, corner) if report else {}
        for name in FIGURES:
            if name not in figures:
                continue
            value = figures[name]
            if name in reference:
                difference = value - reference[name]
                verdict = "" if abs(difference) <= TOLERANCE_PS else "  FAIL"
                failed = failed or bool(verdict)
                compared[mode] += 1
                print(f"{mode:6} {corner:8} {name:13} {value:10.3f} {reference[name]:10.3f} "
                      f"{difference:+10.3f}{verdict}")
            else:
                print(f"{mode:6} {corner:8} {name:13} {value:10.3f} {'':>10} {'':>10}")
for mode, count in compared.items():
    if report and not count:
        notes.append(f"FAIL the sign-off report gives no figure of the {mode} mode to compare with")
for note in notes:
    print(f"note: {note}")
failed = failed or any(note.startswith("FAIL") for note in notes)
sys.exit(1 if failed else 0)
