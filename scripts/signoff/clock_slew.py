#!/usr/bin/env python3
# ==============================================================================
# clock_slew.py
# Clock-tree slew against the constraints' clock-path limit
# ==============================================================================

import argparse
import fnmatch
import os
import re

import own_clock
import own_result
from own_result import CannotRun

COMMAND = re.compile(r"^\s*set_max_transition\b(.*)$")
CLOCKS = re.compile(r"^\[\s*(all_clocks|get_clocks)\s*\{?([^\]\}]*)\}?\s*\]$")

parser = argparse.ArgumentParser(description="Clock-tree slew against set_max_transition -clock_path")
parser.add_argument("--sdc", nargs="+", default=["constraints/func.sdc", "constraints/shift.sdc"],
                    help="constraint file of each mode")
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
    """Clock-path slew limits of one file, as {clock pattern: ps}."""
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
    if not limits:
        raise CannotRun(f"{path} sets no set_max_transition -clock_path, so its clock tree has no limit")
    return limits


def limit_of(limits, clock, path):
    matches = [value for pattern, value in limits.items() if fnmatch.fnmatchcase(clock, pattern)]
    if not matches:
        raise CannotRun(f"{path} sets no clock-path slew limit on {clock}")
    return min(matches)


def measure(modes):
    corners = own_clock.corner_lists(args.corner)
    own_result.require_file(args.odb, "database")
    worst = {}
    limit = {}
    lines = []
    missed = []
    for sdc, limits in modes.items():
        mode = os.path.basename(sdc).rsplit(".", 1)[0]
        for corner, libs in corners.items():
            rows, log = own_clock.clock_pins(args.odb, corner, libs, sdc, args.spef)
            key = f"{mode}/{corner}"
            top = None
            for row in rows:
                slew = own_clock.number(row, "slew_ps", log)
                ceiling = limit_of(limits, row["clock"], sdc)
                if top is None or slew - ceiling > top[0] - top[1]:
                    top = (slew, ceiling, row)
                if slew > ceiling:
                    text = f"{row['pin']} ({row['kind']}, {row['clock']}) {slew:.1f} ps over {ceiling:g} ps in {key}"
                    missed.append((slew - ceiling, row["pin"], text))
            slew, ceiling, row = top
            worst[key] = round(slew, 1)
            limit[key] = ceiling
            lines.append(f"{key}: {len(rows)} pins, worst {slew:.1f} ps against {ceiling:g} ps at {row['pin']} "
                         f"({row['master']}, {row['kind']}, {row['clock']})")
    detail = [f"{args.odb}, " + ("SPEF " + args.spef if args.spef else "parasitics estimated from placement, clock wires on M5")]
    detail += lines + [text for _, _, text in sorted(missed, key=lambda item: -item[0])[:20]]
    if missed:
        detail.append(f"{len({pin for _, pin, _ in missed})} clock-tree pins over the limit "
                      f"({len(missed)} readings over the modes and corners)")
    limits = set(limit.values())
    return worst, limits.pop() if len(limits) == 1 else limit, not missed, detail


def modes():
    if not args.sdc:
        raise CannotRun("no constraint file given")
    return {path: clock_limits(own_result.require_file(path, "constraints")) for path in args.sdc}


own_result.main("clock_slew", "clock-tree slew (ps)", lambda: measure(modes()))
