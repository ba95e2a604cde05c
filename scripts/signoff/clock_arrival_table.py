#!/usr/bin/env python3
# ==============================================================================
# clock_arrival_table.py
# Clock arrival at macro pins and their nearest flops
# ==============================================================================

import argparse
import csv
import math
import os

import own_clock
import own_result
from own_result import CannotRun

NEIGHBOURS = 8

parser = argparse.ArgumentParser(description="Clock arrival table at every macro clock pin")
parser.add_argument("--odb", required=True, help="database after clock tree synthesis")
parser.add_argument("--corner", action="append", help="CORNER=LIST for slow and fast")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--spef")
args = parser.parse_args()


def measure():
    corners = own_clock.corner_lists(args.corner)
    if sorted(corners) != ["fast", "slow"]:
        raise CannotRun(f"the table needs the slow and fast corners, got {', '.join(sorted(corners))}")
    arrival = {}
    pins = {}
    for corner, libs in corners.items():
        rows, log = own_clock.clock_pins(args.odb, corner, libs, args.sdc, args.spef)
        for row in rows:
            if row["kind"] in ("register", "macro"):
                arrival[(row["pin"], corner)] = own_clock.number(row, "arrival_ps", log)
                pins[row["pin"]] = row
    macros = sorted(pin for pin, row in pins.items() if row["kind"] == "macro")
    if not macros:
        raise CannotRun(f"no macro clock pin is reached by a clock in {args.odb}")

    table = os.path.join(own_result.OUT_DIR, "clock_arrival_table.csv")
    excerpt = os.path.join(own_result.OUT_DIR, "clock_arrival_table.rst")
    delay = own_clock.MACRO_DELAY_PS
    summary = []
    widest = (0.0, "")
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["macro_pin", "pin", "kind", "clock", "distance_um",
                         "slow_arrival_ps", "slow_d_ps", "slow_clock_ps",
                         "fast_arrival_ps", "fast_d_ps", "fast_clock_ps"])
        for macro in macros:
            row = pins[macro]
            x, y = float(row["x_um"]), float(row["y_um"])
            flops = [pin for pin, other in pins.items()
                     if other["kind"] == "register" and other["clock"] == row["clock"]]
            flops.sort(key=lambda pin: math.hypot(float(pins[pin]["x_um"]) - x, float(pins[pin]["y_um"]) - y))
            flops = flops[:NEIGHBOURS]
            if not flops:
                raise CannotRun(f"{macro} has no register on {row['clock']}")
            line = {}
            for corner in ("slow", "fast"):
                line[corner] = arrival[(macro, corner)] + delay[corner]
            writer.writerow([macro, macro, "macro", row["clock"], "0.0",
                             f"{arrival[(macro, 'slow')]:.1f}", f"{delay['slow']:.0f}", f"{line['slow']:.1f}",
                             f"{arrival[(macro, 'fast')]:.1f}", f"{delay['fast']:.0f}", f"{line['fast']:.1f}"])
            spread = {}
            for flop in flops:
                distance = math.hypot(float(pins[flop]["x_um"]) - x, float(pins[flop]["y_um"]) - y)
                writer.writerow([macro, flop, "register", row["clock"], f"{distance:.1f}",
                                 f"{arrival[(flop, 'slow')]:.1f}", "0", f"{arrival[(flop, 'slow')]:.1f}",
                                 f"{arrival[(flop, 'fast')]:.1f}", "0", f"{arrival[(flop, 'fast')]:.1f}"])
            for corner in ("slow", "fast"):
                values = [arrival[(flop, corner)] for flop in flops]
                spread[corner] = (min(values), max(values))
                mean = sum(values) / len(values)
                if abs(line[corner] - mean) > widest[0]:
                    widest = (abs(line[corner] - mean), f"{macro} at {corner}")
            summary.append((macro, line, spread))

    with open(excerpt, "w") as stream:
        stream.write("Clock arrival at the macro clock pins\n")
        stream.write("=====================================\n\n")
        stream.write(f"The table below gives, for the database {args.odb}, the clock arrival at each macro "
                     f"clock pin with the macro delay D added ({delay['slow']:.0f} ps slow, "
                     f"{delay['fast']:.0f} ps fast) and the range of arrival at its {NEIGHBOURS} nearest "
                     f"flops by placement. Times are in ps. The full list is in clock_arrival_table.csv.\n\n")
        widths = (max(len(macro) for macro in macros), 12, 12, 12, 12)
        rule = "  ".join("=" * width for width in widths)
        heads = ("Macro pin", "Slow, with D", "Slow flops", "Fast, with D", "Fast flops")
        stream.write(rule + "\n" + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip() + "\n" + rule + "\n")
        for macro, line, spread in summary:
            cells = (macro, f"{line['slow']:.1f}", f"{spread['slow'][0]:.0f} to {spread['slow'][1]:.0f}",
                     f"{line['fast']:.1f}", f"{spread['fast'][0]:.0f} to {spread['fast'][1]:.0f}")
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() + "\n")
        stream.write(rule + "\n")

    detail = [f"{table} and {excerpt} from {args.odb}",
              f"largest offset of a macro pin with D from its flops' mean: {widest[0]:.1f} ps ({widest[1]})"]
    return len(macros), "every macro clock pin", True, detail


own_result.main("clock_arrival_table", "macro clock pins tabulated", measure)
