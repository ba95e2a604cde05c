#!/usr/bin/env python3
# ==============================================================================
# clock_slew.py
# Clock-tree slew against the constraints' clock-path limit
# ==============================================================================

import argparse
import glob
import re
import sys

import own_clock
import own_result
from own_result import CannotRun

COMMAND = re.compile(r"^\s*set_max_transition\b(.*)$")
CLOCKS = re.compile(r"^\[\s*(all_clocks|get_clocks)\s*\{?([^\]\}]*)\}?\s*\]$")

parser = argparse.ArgumentParser(description="Clock slew against set_max_transition -clock_path")
parser.add_argument("--sdc", nargs="+", help="constraint files (default constraints/*.sdc)")
parser.add_argument("--odb", help="final database")
parser.add_argument("--spef", help="parasitics; estimated from placement when not given")
parser.add_argument("--corner", action="append", help="CORNER=LIST, a Liberty list per corner")
args = parser.parse_args()


def commands(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.split(";#")[0].strip()
        if line.startswith("#"):
            continue
        found = COMMAND.match(line)
        if found:
            yield number, found.group(1).strip()


def clock_limits(path):
    """Clock-path slew limits of one file, as {clock or *: ps}."""
    limits = {}
    for number, rest in commands(path):
        if "-clock_path" not in rest.split():
            continue
        found = re.match(r"^((?:-\w+\s+)*)([\d.]+)\s+(\[.*\])$", rest)
        objects = CLOCKS.match(found.group(3)) if found else None
        options = found.group(1).split() if found else []
        if not found or not objects or set(options) - {"-clock_path", "-rise", "-fall"}:
            raise CannotRun(f"unparsed line {path}:{number}: set_max_transition {rest}")
        names = ["*"] if objects.group(1) == "all_clocks" else objects.group(2).split()
        for name in names:
            limits[name] = min(float(found.group(2)), limits.get(name, float("inf")))
    return limits


def measure(modes):
    corners = own_clock.corner_lists(args.corner)
    own_result.require_file(args.odb, "database")
    worst = {}
    missed = []
    for sdc, limits in modes.items():
        for corner, libs in corners.items():
            rows, log = own_clock.clock_pins(args.odb, corner, libs, sdc, args.spef)
            for row in rows:
                limit = limits.get(row["clock"], limits.get("*"))
                if limit is None or row["kind"] == "other":
                    continue
                slew = own_clock.number(row, "slew_ps", log)
                key = f"{row['clock']}/{sdc}/{corner}"
                worst[key] = max(worst.get(key, 0.0), slew)
                if slew > limit:
                    missed.append(f"{row['pin']} {slew:.1f} ps over {limit:g} ps ({key})")
    if not worst:
        raise CannotRun(f"no clock-tree pin of a limited clock found in {args.odb}")
    detail = [f"{args.odb}, " + ("SPEF " + args.spef if args.spef else "parasitics estimated from placement, clock wires on M5")]
    detail += [f"{key}: worst {value:.1f} ps" for key, value in sorted(worst.items())]
    detail += missed[:20]
    if missed:
        detail.append(f"{len(missed)} clock-tree pins over the limit")
    limit_text = {sdc: limits for sdc, limits in modes.items()}
    return round(max(worst.values()), 1), limit_text, not missed, detail


files = args.sdc or sorted(glob.glob("constraints/*.sdc"))
try:
    if not files:
        raise CannotRun("no constraint file found")
    modes = {path: clock_limits(own_result.require_file(path, "constraints")) for path in files}
except CannotRun as problem:
    own_result.write("clock_slew", "clock-tree slew (ps)", None, None, False, f"cannot run: {problem}")
    sys.exit(2)

modes = {path: limits for path, limits in modes.items() if limits}
if not modes:
    sys.exit(own_result.write("clock_slew", "clock-tree slew (ps)", None, None, True,
                              f"no clock slew limit is set: none of {', '.join(files)} has "
                              f"set_max_transition -clock_path, so there is no limit to measure"))
own_result.main("clock_slew", "clock-tree slew (ps)", lambda: measure(modes))
