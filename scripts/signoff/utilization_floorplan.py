#!/usr/bin/env python3
# ==============================================================================
# utilization_floorplan.py
# Floorplan utilization as measured by the floorplan check
# ==============================================================================

import argparse
import os
import re

import own_result
from own_result import CannotRun

CHECK = "scripts/check_floorplan.tcl"
ITEM = re.compile(r"^(PASS|FAIL)\s+utilization\s+(?:\d+ found: )?([\d.]+)% of the core, "
                  r"target ([\d.]+)% within ([\d.]+) points$")

parser = argparse.ArgumentParser(description="Utilization at the floorplan, from scripts/check_floorplan.tcl")
parser.add_argument("--odb", required=True, help="floorplan database")
parser.add_argument("--settings", required=True, help="flow settings from the flow's print- targets")
args = parser.parse_args()


def measure():
    own_result.require_file(args.odb, "database")
    own_result.require_file(args.settings, "flow settings")
    own_result.require_file(CHECK, "floorplan check")
    log = os.path.join(own_result.OUT_DIR, "utilization_floorplan.log")

    # The floorplan check measures the utilization, so it is run whole and
    # only its utilization item is read. Its other items judge a placed
    # database and are left to their own target.
    own_result.run(["openroad", "-no_init", "-exit", "-threads", "1", "-db", args.odb, CHECK],
                   log, 1800, {"CHECK_SETTINGS": args.settings})
    lines = own_result.read_lines(log, "check log")
    items = [ITEM.match(line) for line in lines]
    items = [item for item in items if item]
    if len(items) != 1:
        raise CannotRun(f"the floorplan check printed {len(items)} utilization items (log {log})")
    verdict, value, target, tolerance = items[0].groups()
    index = lines.index(items[0].group(0))
    detail = [f"cells and macros over the core area, taps, end caps, fill and decaps left out, in {args.odb}"]
    for line in lines[index + 1:]:
        if not line.startswith("        "):
            break
        detail.append(line.strip())
    return float(value), f"{target} +/- {tolerance}", verdict == "PASS", detail


own_result.main("utilization_floorplan", "utilization at the floorplan (%)", measure)
