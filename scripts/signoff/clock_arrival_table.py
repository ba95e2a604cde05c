#!/usr/bin/env python3
# ==============================================================================
# clock_arrival_table.py
# Clock arrival at macro pins and the flops they exchange data with
# ==============================================================================

import argparse
import csv
import math
import os

import own_clock
import own_result
from own_result import CannotRun

CORNERS = ("slow", "fast")

parser = argparse.ArgumentParser(description="Clock arrival table at every macro clock pin")
parser.add_argument("--odb", required=True, help="database after clock tree synthesis")
parser.add_argument("--corner", action="append", help="CORNER=LIST for slow and fast")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--spef")
args = parser.parse_args()


def span(values):
    return f"{min(values):+.1f} to {max(values):+.1f}" if values else "none"


def measure():
    corners = own_clock.corner_lists(args.corner)
    if sorted(corners) != sorted(CORNERS):
        raise CannotRun(f"the table needs the slow and fast corners, got {', '.join(sorted(corners))}")
    arrival = {}
    pins = {}
    links = {}
    for corner, libs in corners.items():
        rows, log = own_clock.clock_pins(args.odb, corner, libs, args.sdc, args.spef)
        for row in rows:
            if row["kind"] in ("register", "macro"):
                arrival[(row["pin"], corner)] = own_clock.number(row, "arrival_ps", log)
                pins[row["pin"]] = row
        links[corner] = {(link["macro_pin"], link["side"], link["register_pin"])
                         for link in own_clock.macro_links(args.odb, corner, libs, args.sdc, args.spef)}
    if links["slow"] != links["fast"]:
        raise CannotRun(f"the slow and fast sessions found different flops at the macros "
                        f"({len(links['slow'] ^ links['fast'])} links differ)")
    macros = sorted(pin for pin, row in pins.items() if row["kind"] == "macro")
    if not macros:
        raise CannotRun(f"no macro clock pin is reached by a clock in {args.odb}")
    if not links["slow"]:
        raise CannotRun(f"no flop launches into or captures from a macro in {args.odb}")
    relation = {}
    for macro, side, register in sorted(links["slow"]):
        if pins.get(register, {}).get("kind") != "register":
            raise CannotRun(f"{register}, which exchanges data with {macro}, is not a register on a clock tree")
        if macro not in pins:
            raise CannotRun(f"{macro} has flops but is not on a clock tree")
        relation.setdefault(macro, {})
        relation[macro][register] = "both" if relation[macro].get(register, side) != side else side

    table = os.path.join(own_result.OUT_DIR, "clock_arrival_table.csv")
    excerpt = os.path.join(own_result.OUT_DIR, "clock_arrival_table.rst")
    delay = own_clock.MACRO_DELAY_PS
    summary = []
    widest = {corner: (0.0, "") for corner in CORNERS}
    lonely = []
    with open(table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["macro_pin", "pin", "kind", "relation", "clock", "distance_um"]
                        + [f"{corner}_{column}" for corner in CORNERS
                           for column in ("arrival_ps", "d_ps", "clock_ps", "offset_ps")])
        for macro in macros:
            row = pins[macro]
            x, y = float(row["x_um"]), float(row["y_um"])
            line = {corner: arrival[(macro, corner)] + delay[corner] for corner in CORNERS}
            writer.writerow([macro, macro, "macro", "macro", row["clock"], "0.0"]
                            + [value for corner in CORNERS for value in
                               (f"{arrival[(macro, corner)]:.1f}", f"{delay[corner]:.0f}", f"{line[corner]:.1f}", "0.0")])
            flops = relation.get(macro, {})
            if not flops:
                lonely.append(macro)
            offsets = {(side, corner): [] for side in ("launch", "capture") for corner in CORNERS}
            crossing = 0
            for flop in sorted(flops, key=lambda pin: (flops[pin], pin)):
                other = pins[flop]
                distance = math.hypot(float(other["x_um"]) - x, float(other["y_um"]) - y)
                # A flop on the other clock is listed, but its offset compares
                # two clocks and stays out of the summary
                same = other["clock"] == row["clock"]
                crossing += not same
                cells = []
                for corner in CORNERS:
                    offset = arrival[(flop, corner)] - line[corner]
                    for side in ("launch", "capture"):
                        if same and flops[flop] in (side, "both"):
                            offsets[(side, corner)].append(offset)
                    if same and abs(offset) > widest[corner][0]:
                        widest[corner] = (abs(offset), f"{flop} at {macro}")
                    cells += [f"{arrival[(flop, corner)]:.1f}", "0", f"{arrival[(flop, corner)]:.1f}", f"{offset:.1f}"]
                writer.writerow([macro, flop, "register", flops[flop], other["clock"], f"{distance:.1f}"] + cells)
            summary.append((macro, line, offsets, crossing))

    with open(excerpt, "w") as stream:
        stream.write("Clock arrival at the macro clock pins\n")
        stream.write("=====================================\n\n")
        stream.write(f"The table below gives, for the database {args.odb}, the clock arrival at each macro "
                     f"clock pin with the macro delay D added ({delay['slow']:.0f} ps slow, "
                     f"{delay['fast']:.0f} ps fast), and the offset of the flops that exchange data with it. "
                     f"Launch flops drive the inputs that the pin times, and capture flops take the outputs "
                     f"that it launches, both found in the timing graph. An offset is the flop's clock "
                     f"arrival minus the pin's arrival with D, so a negative offset means that the macro "
                     f"clocks later. The ranges cover flops on the macro's clock, and flops on the other clock "
                     f"are counted apart. Times are in ps. The full list is in clock_arrival_table.csv.\n\n")
        heads = ("Macro pin", "Slow, with D", "Launch", "Slow launch", "Capture", "Slow capture",
                 "Fast, with D", "Fast launch", "Fast capture", "Other clock")
        lines = []
        for macro, line, offsets, crossing in summary:
            lines.append((macro, f"{line['slow']:.1f}", str(len(offsets[('launch', 'slow')])),
                          span(offsets[("launch", "slow")]), str(len(offsets[("capture", "slow")])),
                          span(offsets[("capture", "slow")]), f"{line['fast']:.1f}",
                          span(offsets[("launch", "fast")]), span(offsets[("capture", "fast")]), str(crossing)))
        widths = [max(len(cells[index]) for cells in lines + [heads]) for index in range(len(heads))]
        rule = "  ".join("=" * width for width in widths)
        stream.write(rule + "\n" + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip() + "\n" + rule + "\n")
        for cells in lines:
            stream.write("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip() + "\n")
        stream.write(rule + "\n")

    detail = [f"{table} and {excerpt} from {args.odb}",
              f"{len(links['slow'])} launch and capture links over {len(macros)} macro clock pins, "
              f"{sum(entry[3] for entry in summary)} of them to flops on another clock"]
    detail += [f"largest offset of a flop on the same clock from its macro pin with D at {corner}: {widest[corner][0]:.1f} ps "
               f"({widest[corner][1]})" for corner in CORNERS]
    if lonely:
        detail.append(f"no flop exchanges data with {', '.join(lonely)}")
    return len(macros), "every macro clock pin", True, detail


own_result.main("clock_arrival_table", "macro clock pins tabulated", measure)
