#!/usr/bin/env python3
# ==============================================================================
# clock_skew_latency.py
# Clock skew and insertion delay with the macro clock delay
# ==============================================================================

import argparse
import sys

import own_clock
import own_result
from own_result import CannotRun

SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0

parser = argparse.ArgumentParser(description="Skew and insertion delay over registers and macro clock pins")
parser.add_argument("--odb", required=True, help="database after clock tree synthesis")
parser.add_argument("--corner", action="append", help="CORNER=LIST, a Liberty list per corner (slow, fast)")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--spef", help="parasitics; estimated from placement when not given")
args = parser.parse_args()


def measure():
    corners = own_clock.corner_lists(args.corner)
    skew = {}
    insertion = {}
    detail = []
    for corner, libs in corners.items():
        if corner not in own_clock.MACRO_DELAY_PS:
            raise CannotRun(f"no macro clock delay is specified for corner {corner}")
        delay = own_clock.MACRO_DELAY_PS[corner]
        rows, log = own_clock.clock_pins(args.odb, corner, libs, args.sdc, args.spef)
        clocks = sorted({row["clock"] for row in rows})
        for clock in clocks:
            sinks = []
            for row in rows:
                if row["clock"] != clock or row["kind"] not in ("register", "macro"):
                    continue
                arrival = own_clock.number(row, "arrival_ps", log)
                sinks.append((arrival + delay if row["kind"] == "macro" else arrival, row))
            if not sinks:
                raise CannotRun(f"{clock} reaches no register or macro at {corner}")
            early, early_row = min(sinks, key=lambda sink: sink[0])
            late, late_row = max(sinks, key=lambda sink: sink[0])
            macros = sum(1 for _, row in sinks if row["kind"] == "macro")
            skew[f"{clock}/{corner}"] = round(late - early, 1)
            insertion[f"{clock}/{corner}"] = round(late, 1)
            detail.append(f"{clock} {corner}: {len(sinks) - macros} register and {macros} macro pins "
                          f"(D = {delay:.0f} ps), earliest {early:.1f} ps at {early_row['pin']}, "
                          f"latest {late:.1f} ps at {late_row['pin']}")
    return skew, insertion, detail


try:
    skew, insertion, detail = measure()
except CannotRun as problem:
    for name, figure in (("clock_skew", "clock skew with macro delay"),
                         ("clock_insertion", "clock insertion delay with macro delay")):
        own_result.write(name, figure, None, None, False, f"cannot run: {problem}")
    sys.exit(2)

source = f"{args.odb}, " + ("SPEF " + args.spef if args.spef else "parasitics estimated from placement, clock wires on M5")
missed_skew = [f"{key} at {value} ps" for key, value in skew.items() if value > SKEW_LIMIT_PS]
missed_insertion = [f"{key} at {value} ps" for key, value in insertion.items() if value > INSERTION_LIMIT_PS]
status = own_result.write("clock_skew", "clock skew with macro delay (ps)", skew, SKEW_LIMIT_PS,
                          not missed_skew, [source] + detail + [f"{item} is over the limit" for item in missed_skew])
status |= own_result.write("clock_insertion", "clock insertion delay with macro delay (ps)", insertion,
                           INSERTION_LIMIT_PS, not missed_insertion,
                           [source] + detail + [f"{item} is over the limit" for item in missed_insertion])
sys.exit(status)
