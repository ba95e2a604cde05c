#!/usr/bin/env python3
# ==============================================================================
# macro_whatif.py
# Register-file views scaled to each corner, and their report
# ==============================================================================

import argparse
import bisect
import gzip
import os
import re
import sys

import macro_lib
from macro_lib import GROUP, INDEX, LibertyError, closing, numbers, without_comments

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.relpath(os.path.abspath(__file__), ROOT)

# Kit cells that stand for the macro's own arcs
KIT_CELLS = (
    ("RVT", "asap7sc7p5t_SEQ_RVT_{code}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_R"),
    ("SRAM", "asap7sc7p5t_SEQ_SRAM_{code}_nldm_220123.lib", "DFFHQNx1_ASAP7_75t_SRAM"),
)
KIT_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCK_SLEW_PS = 40.0
OUTPUT_LOAD_FF = 2.88

SCALED_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
                 "rise_constraint", "fall_constraint")
SETS = ("launched", "captured")
CHECKS = ("setup", "hold")
PATH_COUNT = 20

# ------------------------------------------------------------------------------
# Kit ratio
# ------------------------------------------------------------------------------


def read_text(path, what):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as stream:
            return stream.read()
    except OSError as error:
        raise LibertyError(f"cannot read {what}: {error}")


def named_group(text, kind, name, start, end):
    for header in GROUP.finditer(text, start, end):
        if header.group(1) == kind and header.group(2).strip().strip('"') == name:
            return header.end(), closing(text, header.end())
    raise LibertyError(f"no {kind} {name}")


def arc_table(text, cell, pin, related, kind, table):
    """Indexes and rows of one table of a timing arc of a cell."""
    start, end = named_group(text, "cell", cell, 0, len(text))
    start, end = named_group(text, "pin", pin, start, end)
    for header in GROUP.finditer(text, start, end):
        if header.group(1) != "timing":
            continue
        body = text[header.end():closing(text, header.end())]
        if macro_lib.attribute(body, "related_pin") != related or macro_lib.attribute(body, "timing_type") != kind:
            continue
        for found in GROUP.finditer(body):
            if found.group(1) == table:
                content = body[found.end():closing(body, found.end())]
                indexes = {name: [float(item) for item in values.split(",")] for name, values in INDEX.findall(content)}
                rows = numbers(macro_lib.VALUES.search(content).group(1), f"{cell} {pin} {table}")
                if set(indexes) != {"index_1", "index_2"}:
                    raise LibertyError(f"{cell} {pin} {table} is not a two-index table")
                return indexes, rows
    raise LibertyError(f"{cell} has no {kind} {table} from {related} to {pin}")


def between(axis, value):
    if not axis[0] <= value <= axis[-1]:
        raise LibertyError(f"{value} lies outside the table's {axis[0]} to {axis[-1]}")
    upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
    return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])


def look_up(indexes, rows, first, second):
    row_low, row_high, row_part = between(indexes["index_1"], first)
    column_low, column_high, column_part = between(indexes["index_2"], second)
    low = rows[row_low][column_low] + (rows[row_low][column_high] - rows[row_low][column_low]) * column_part
    high = rows[row_high][column_low] + (rows[row_high][column_high] - rows[row_high][column_low]) * column_part
    return low + (high - low) * row_part


def clock_to_output(kit_dir, pattern, cell, corner):
    """Mean of the rising and falling clock-to-output in ps."""
    name = pattern.format(code=KIT_CORNERS[corner])
    text = without_comments(read_text(os.path.join(kit_dir, name), name))
    if not re.search(r"\btime_unit\s*:\s*\"1ps\"", text):
        raise LibertyError(f"{name} is not in ps")
    delays = [look_up(*arc_table(text, cell, "QN", "CLK", "rising_edge", table), CLOCK_SLEW_PS, OUTPUT_LOAD_FF)
              for table in ("cell_rise", "cell_fall")]
    return sum(delays) / len(delays)


def kit_ratio(kit_dir):
    """Delays of each kit cell by corner, and the ratio to typical that the views take."""
    delays = {threshold: {corner: clock_to_output(kit_dir, pattern, cell, corner) for corner in KIT_CORNERS}
              for threshold, pattern, cell in KIT_CELLS}
    ratios = {threshold: {corner: delay[corner] / delay["typical"] for corner in KIT_CORNERS}
              for threshold, delay in delays.items()}

    # The wider ratio of the two thresholds at each corner
    chosen = {"typical": 1.0,
              "slow": max(ratio["slow"] for ratio in ratios.values()),
              "fast": min(ratio["fast"] for ratio in ratios.values())}
    return delays, ratios, chosen


def write_ratio(args):
    delays, ratios, chosen = kit_ratio(args.kit_dir)
    lines = [f"# Written by {SCRIPT} from the kit's {', '.join(cell for _, _, cell in KIT_CELLS)}",
             f"# clock-to-output, CLK to QN, mean of rise and fall, {CLOCK_SLEW_PS:g} ps clock slew, "
             f"{OUTPUT_LOAD_FF:g} fF load",
             "# cell                       slow_ps  typical_ps  fast_ps  slow_ratio  fast_ratio"]
    for threshold, _, cell in KIT_CELLS:
        delay, ratio = delays[threshold], ratios[threshold]
        lines.append(f"# {cell:<26} {delay['slow']:7.1f}  {delay['typical']:10.1f}  {delay['fast']:7.1f}  "
                     f"{ratio['slow']:10.3f}  {ratio['fast']:10.3f}")
    lines += [f"ratio_{corner} {chosen[corner]:.3f}" for corner in KIT_CORNERS]
    write_atomic(args.output, "\n".join(lines) + "\n")
    print("\n".join(lines))


def read_ratio(path, corner):
    try:
        with open(path) as stream:
            found = re.search(rf"^ratio_{corner} ([0-9.]+)$", stream.read(), re.M)
    except OSError as error:
        raise LibertyError(f"cannot read the ratio: {error}")
    if not found:
        raise LibertyError(f"{path} holds no ratio for {corner}")
    return float(found.group(1))

# ------------------------------------------------------------------------------
# Scaled view
# ------------------------------------------------------------------------------


def scaled_spans(text):
    """Span of the values of each table in every timing group."""
    plain = without_comments(text)
    spans = []
    for header in GROUP.finditer(plain):
        if header.group(1) != "timing":
            continue
        end = closing(plain, header.end())
        for table in GROUP.finditer(plain, header.end(), end):
            if table.group(1) not in SCALED_TABLES:
                raise LibertyError(f"a timing group holds a {table.group(1)} table, which is not scaled")
            values = macro_lib.VALUES.search(plain, table.end(), closing(plain, table.end()))
            if not values:
                raise LibertyError(f"a {table.group(1)} table has no values")
            spans.append((values.start(1), values.end(1), table.group(1)))
    if not spans:
        raise LibertyError("no timing table found")
    return spans


def scaled(text, ratio):
    """The text with every timing table multiplied by ratio, and the count of tables of each kind."""
    def multiply(quoted):
        return "\"" + ", ".join(f"{float(item) * ratio:.6f}" for item in quoted.group(1).split(",")) + "\""

    spans = scaled_spans(text)
    for start, end, _ in reversed(spans):
        text = text[:start] + macro_lib.QUOTED.sub(multiply, text[start:end]) + text[end:]
    counts = {}
    for _, _, name in spans:
        counts[name] = counts.get(name, 0) + 1
    return text, counts


def read_back(kit, view, ratio, delay_ns):
    """Every clock arc of the view against the kit's typical table, scaled and moved by D."""
    kit_tables = macro_lib.tables(kit, macro_lib.clock_pins(without_comments(kit)))
    view_tables = macro_lib.tables(view, macro_lib.clock_pins(without_comments(view)))
    if len(kit_tables) != len(view_tables) or not kit_tables:
        raise LibertyError(f"the view holds {len(view_tables)} clock-arc tables, the kit view {len(kit_tables)}")
    for before, after in zip(kit_tables, view_tables):
        _, owner, kind, name, old = before
        shift = macro_lib.KINDS[kind][2] * delay_ns
        for old_value, new_value in zip(sum(old, []), sum(after[4], [])):
            if abs(new_value - (old_value * ratio + shift)) > 1e-5:
                raise LibertyError(f"{owner} {kind} {name} holds {new_value}, expected {old_value} x {ratio} + {shift}")
    return len(view_tables)


def write_view(args):
    ratio = read_ratio(args.ratio, args.corner)
    if not args.delay_ps > 0:
        raise LibertyError(f"the macro clock delay must be positive, not {args.delay_ps:g} ps")
    kit = read_text(args.kit_view, "the kit view")

    view, counts = scaled(kit, ratio)
    view, arcs, _ = macro_lib.macro_view(view, args.delay_ps)
    view, power_groups = macro_lib.without_internal_power(view)
    delay_ns = args.delay_ps * 1e-3 / macro_lib.time_unit_ns(kit)
    checked = read_back(kit, view, ratio, delay_ns)

    header = "".join(f"/* {line} */\n" for line in (
        f"Generated by {SCRIPT} from {os.path.abspath(args.kit_view)}; never commit this file.",
        f"What-if view, corner {args.corner}: every timing table of the kit's typical view x {ratio:.3f}, "
        f"then D = {args.delay_ps:g} ps as in make macro-libs.",
        "Not a sign-off view: the ratio is the kit's flop clock-to-output, not the memory's own corner data."))
    write_atomic(args.output, header + view)
    tables = ", ".join(f"{count} {name}" for name, count in sorted(counts.items()))
    print(f"{args.output}: x {ratio:.3f} on {tables}; D = {args.delay_ps:g} ps in "
          f"{arcs['clock-to-output']} clock-to-output, {arcs['setup']} setup and {arcs['hold']} hold arcs; "
          f"{checked} tables read back; {power_groups} internal_power groups left out")


def write_atomic(path, text):
    if os.path.dirname(path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
    partial = path + ".partial"
    with open(partial, "w") as stream:
        stream.write(text)
    os.replace(partial, path)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

# The macro's derates of each view, early and late
DERATES = {"whatif": (0.95, 1.05), "signoff": (0.90, 1.10)}
LINE = re.compile(r"^(worst|same|loop|other|macro (\S+)) (launched|captured) (setup|hold) (\d+) (-?[\d.]+) (\S+) (\S+) "
                  r"(-?[\d.]+) (-?[\d.]+)$")


class ReportError(Exception):
    pass


def read_paths(path):
    """The worst, same and macro records of one session."""
    records = {"worst": [], "same": [], "loop": [], "other": [], "macro": []}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")
    if not lines:
        raise ReportError(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        found = LINE.match(line)
        if not found:
            raise ReportError(f"{path} line {number} is not a path: {line}")
        kind, macro, set_name, check, rank, slack, start, end, figure, clock = found.groups()
        records[kind.split()[0]].append({
            "macro": macro or instance(start if set_name == "launched" else end), "set": set_name, "check": check,
            "rank": int(rank), "slack": float(slack), "start": start, "end": end,
            "figure": float(figure), "clock": float(clock)})
    return records


def instance(pin):
    return pin.rsplit("/", 1)[0]


def kit_ranges(kit_view):
    """Range of the kit's typical clock-to-output, setup and hold (ps)."""
    text = read_text(kit_view, "the kit view")
    scale = macro_lib.time_unit_ns(text) * 1e3
    values = {}
    for _, _, kind, _, rows in macro_lib.tables(text, macro_lib.clock_pins(without_comments(text))):
        values.setdefault(macro_lib.KINDS[kind][0], []).extend(value * scale for value in sum(rows, []))
    return {kind: (min(found), max(found)) for kind, found in values.items()}


def expected(kit, view, ratio, delay, record):
    """Range of the macro figure that the session must have timed on the record's path."""
    early, late = DERATES[view]
    scale = ratio if view == "whatif" else 1.0
    if record["set"] == "launched":
        derate = late if record["check"] == "setup" else early
        low, high = kit["clock-to-output"]
        return derate * (scale * low + delay), derate * (scale * high + delay)
    low, high = kit[record["check"]]
    sign = -1 if record["check"] == "setup" else 1
    return scale * low + sign * delay, scale * high + sign * delay


def check_session(path, records, view, kit, ratio, delay, macros):
    for kind in records:
        for record in records[kind]:
            low, high = expected(kit, view, ratio, delay, record)
            if not low - 0.05 <= record["figure"] <= high + 0.05:
                raise ReportError(f"{path}: the macro figure {record['figure']:.2f} ps on {record['start']} to "
                                  f"{record['end']} lies outside the {view} view's {low:.2f} to {high:.2f} ps")
    for set_name in SETS:
        for check in CHECKS:
            count = len(listed(records, "worst", set_name, check))
            if count != PATH_COUNT:
                raise ReportError(f"{path}: {count} {set_name} {check} paths, not {PATH_COUNT}")
            found = {record["macro"] for record in listed(records, "macro", set_name, check)}
            if macros and found != macros:
                raise ReportError(f"{path}: {set_name} {check} paths of {len(found)} macros, not {len(macros)}")


def listed(records, kind, set_name, check):
    return sorted((record for record in records[kind] if record["set"] == set_name and record["check"] == check),
                  key=lambda record: record["rank"] if kind != "macro" else record["slack"])


def allowed(record):
    """The macro figure at which the path's slack would be zero, as timed."""
    if record["set"] == "launched" and record["check"] == "hold":
        return record["figure"] - record["slack"]
    return record["figure"] + record["slack"]


def loop_figure(record, view, kit, ratio, delay, check=None):
    """Clock-to-output plus setup, or less hold, of a path between macro pins as timed: the record's own figure and the view's
    value of the other arc, or both the view's where no record is given."""
    check = record["check"] if record else check
    launched = sum(expected(kit, view, ratio, delay, {"set": "launched", "check": check})) / 2
    captured = sum(expected(kit, view, ratio, delay, {"set": "captured", "check": check})) / 2
    if record and record["set"] == "launched":
        launched = record["figure"]
    elif record:
        captured = record["figure"]
    return launched + captured if check == "setup" else launched - captured


def memory_figure(record, corner):
    """The memory view's own figure that brings the record's path to zero slack, in words."""
    early, late = DERATES["whatif"]
    if record["set"] == "captured":
        return f"a {corner} {record['check']} of at most {allowed(record):.1f} ps"
    if record["check"] == "setup":
        return f"a {corner} clock-to-output of at most {allowed(record) / late:.1f} ps"
    return f"a {corner} clock-to-output of at least {allowed(record) / early:.1f} ps"


def macro_figures(mode, sessions, corners):
    """Each macro's worst slack of each set and check over the corners, and whether it is a slice loop."""
    figures = {}
    for corner in corners:
        for record in sessions[(mode, corner)]["whatif"]["macro"]:
            key = (record["set"], record["check"])
            found = figures.setdefault(record["macro"], {}).get(key)
            if found is None or record["slack"] < found["slack"]:
                figures[record["macro"]][key] = record
    return figures


def clock_move(figures):
    """The smallest move of a macro's clock pins that brings its four figures to zero, in ps (positive is earlier).

    An earlier clock adds to the launched setup and the captured hold and takes from the other two. A slice loop
    launches and captures at the same macro, so no move changes it."""
    for record in figures.values():
        if record["slack"] < 0 and instance(record["start"]) == instance(record["end"]):
            return None
    lowest = max(-figures[("launched", "setup")]["slack"], -figures[("captured", "hold")]["slack"])
    highest = min(figures[("captured", "setup")]["slack"], figures[("launched", "hold")]["slack"])
    if lowest > highest:
        return None
    return lowest if lowest > 0 else min(highest, 0.0)

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return text + [rule, ""]


def title(text, mark):
    return [text, mark * len(text), ""]


def write_report(args):
    kit = kit_ranges(args.kit_view)
    delays = dict(item.split("=") for item in args.delays)
    sessions = {}
    for mode in args.modes:
        for corner in args.corners:
            ratio = read_ratio(args.ratio, corner)
            delay = float(delays[corner])
            whatif = read_paths(os.path.join(args.dir, f"whatif_{mode}_{corner}.paths"))
            signoff = read_paths(os.path.join(args.dir, f"signoff_{mode}_{corner}.paths"))
            macros = {record["macro"] for record in whatif["macro"]}
            if not macros:
                raise ReportError(f"whatif_{mode}_{corner}.paths names no macro")
            check_session(f"whatif_{mode}_{corner}.paths", whatif, "whatif", kit, ratio, delay, macros)
            check_session(f"signoff_{mode}_{corner}.paths", signoff, "signoff", kit, 1.0, delay, macros)
            same = {(record["set"], record["check"], record["rank"]): record for record in signoff["same"]}
            for record in whatif["worst"]:
                match = same.get((record["set"], record["check"], record["rank"]))
                if not match or (match["start"], match["end"]) != (record["start"], record["end"]):
                    raise ReportError(f"signoff_{mode}_{corner}.paths does not time {record['start']} to {record['end']}")
            sessions[(mode, corner)] = {"whatif": whatif, "signoff": signoff, "same": same, "ratio": ratio,
                                        "delay": delay}

    lines = title("Macro what-if timing", "=")
    lines += [f"Written by {SCRIPT} from the sessions in {args.dir}. An analysis, not a sign-off.", "",
              f"Database {os.path.relpath(args.odb)}, parasitics {os.path.relpath(args.spef)}.", ""]
    lines += table(["Corner", "Ratio", "D (ps)", "What-if derate", "Sign-off derate"],
                   [[corner, f"{sessions[(args.modes[0], corner)]['ratio']:.3f}", delays[corner], "0.95, 1.05",
                     "0.90, 1.10"] for corner in args.corners])

    summary = []
    negative = []
    for (mode, corner), session in sessions.items():
        for set_name in SETS:
            for check in CHECKS:
                worst = listed(session["whatif"], "worst", set_name, check)
                own = listed(session["signoff"], "worst", set_name, check)
                below = [record for record in worst if record["slack"] < 0]
                below_macros = [record for record in listed(session["whatif"], "macro", set_name, check)
                                if record["slack"] < 0]
                summary.append([mode, corner, set_name, check, f"{worst[0]['slack']:.1f}",
                                f"{session['same'][(set_name, check, 1)]['slack']:.1f}", f"{own[0]['slack']:.1f}",
                                f"{len(below)}", f"{len(below_macros)}"])
                if below or below_macros:
                    negative.append((mode, corner, set_name, check))

    lines += title("Worst slack", "-")
    lines += ["Slack in ps. The sign-off column times the what-if's worst path with the views of make macro-libs "
              "and the 10% derate. Sign-off worst is that session's own worst path of the set. Below zero counts "
              "the listed paths and the macros whose worst path is negative.", ""]
    lines += table(["Mode", "Corner", "Paths", "Check", "What-if", "Same path, sign-off", "Sign-off worst",
                    "Paths below zero", "Macros below zero"], summary)

    lines += title("Paths below zero", "-")
    if not negative:
        lines += ["No listed path and no macro's worst path is below zero.", ""]
    for mode, corner, set_name, check in negative:
        worst = listed(sessions[(mode, corner)]["whatif"], "worst", set_name, check)
        tightest = min(worst, key=lambda record: record["slack"])
        lines += [f"* {mode}, {corner}, {set_name} {check}: {sum(record['slack'] < 0 for record in worst)} of the "
                  f"{PATH_COUNT} listed paths, the worst at {tightest['slack']:.1f} ps from {tightest['start']} to "
                  f"{tightest['end']}. A memory view with {memory_figure(tightest, corner)}, D included, would "
                  f"recover all of them."]
    lines += [""] if negative else []
    for mode in args.modes:
        figures = macro_figures(mode, sessions, args.corners)
        rows = []
        for macro, found in sorted(figures.items()):
            if min(record["slack"] for record in found.values()) >= 0:
                continue
            move = clock_move(found)
            rows.append([macro] + [f"{found[(set_name, check)]['slack']:.1f}" for check in CHECKS for set_name in SETS]
                        + ["none" if move is None else f"{abs(move):.1f} {'earlier' if move > 0 else 'later'}"])
        if rows:
            lines += [f"Macros of the {mode} mode with a figure below zero are listed below, each with its worst "
                      "slack over both corners (ps) and the move of its clock pins that would bring all four to "
                      "zero, counted in full at both corners. None means no move does, or that a slice loop from "
                      "the macro back to itself is below zero, which no clock move changes.", ""]
            lines += table(["Macro", "Launched setup", "Captured setup", "Launched hold", "Captured hold",
                            "Clock move (ps)"], rows)

    lines += title("Figures the block allows at the macro pins", "-")
    lines += ["Each figure is the value at which the tightest path reaches zero slack, D included, taken with the "
              "what-if view's other arcs. Clock-to-output is given as timed, with the 5% derate, so a memory "
              "view's own value is multiplied by 1.05 (setup) or 0.95 (hold) before it is compared. On a path "
              "from one macro pin to another, as the slice loop, the clock-to-output and the setup or hold share "
              "one figure. The other rows hold for paths between a macro and the flops or ports around it. Each "
              "comes from the worst path of its kind.", ""]
    rows = []
    for (mode, corner), session in sessions.items():
        for label, check, bound in (("Read data, clock-to-output", "setup", "at most"),
                                    ("Read data, clock-to-output", "hold", "at least"),
                                    ("Inputs, setup", "setup", "at most"), ("Inputs, hold", "hold", "at most"),
                                    ("Macro to macro, clock-to-output plus setup", "setup", "at most"),
                                    ("Macro to macro, clock-to-output less hold", "hold", "at least")):
            if label.startswith("Macro"):
                found = [(record, loop_figure(record, "whatif", kit, session["ratio"], session["delay"]))
                         for record in listed(session["whatif"], "loop", "launched", check)
                         + listed(session["whatif"], "loop", "captured", check)]
                views = [loop_figure(None, view, kit, session["ratio"] if view == "whatif" else 1.0,
                                     session["delay"], check) for view in ("whatif", "signoff")]
            else:
                set_name = "launched" if label.startswith("Read") else "captured"
                found = [(record, record["figure"]) for record in listed(session["whatif"], "other", set_name, check)]
                probe = {"set": set_name, "check": check}
                views = [sum(expected(kit, view, session["ratio"] if view == "whatif" else 1.0, session["delay"],
                                      probe)) / 2 for view in ("whatif", "signoff")]
            if not found:
                raise ReportError(f"whatif_{mode}_{corner}.paths has no path for '{label}, {check}'")
            sign = -1 if label.startswith(("Read", "Macro")) and check == "hold" else 1
            limits = [figure + sign * record["slack"] for record, figure in found]
            limit = min(limits) if sign > 0 else max(limits)
            rows.append([mode, corner, label, check, f"{bound} {limit:.1f}", f"{views[0]:.1f}", f"{views[1]:.1f}"])
    lines += table(["Mode", "Corner", "Figure", "Check", "Allowed (ps)", "What-if (ps)", "Sign-off (ps)"], rows)

    lines += title("Listed paths", "-")
    for (mode, corner), session in sessions.items():
        for set_name in SETS:
            for check in CHECKS:
                lines += title(f"{mode}, {corner}, {set_name}, {check}", "~")
                rows = []
                for record in listed(session["whatif"], "worst", set_name, check):
                    other = session["same"][(set_name, check, record["rank"])]
                    rows.append([record["rank"], f"{record['slack']:.1f}", f"{other['slack']:.1f}",
                                 f"{record['slack'] - other['slack']:+.1f}", record["start"], record["end"]])
                lines += table(["Rank", "What-if", "Sign-off", "Change", "Startpoint", "Endpoint"], rows)

    write_atomic(args.output, "\n".join(lines))
    for row in summary:
        print("worst {} {} {} {}: what-if {} ps, same path sign-off {} ps, sign-off worst {} ps, "
              "{} paths and {} macros below zero".format(*row))
    for mode, corner, set_name, check in negative:
        print(f"below zero: {mode} {corner} {set_name} {check}")
    print(f"{args.output}: {len(negative)} sets with paths below zero")

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description="What-if timing of the register-file macro paths")
    commands = parser.add_subparsers(dest="command", required=True)

    ratio = commands.add_parser("ratio", help="the kit's ratio of each corner to typical")
    ratio.add_argument("kit_dir", help="the kit's NLDM folder")
    ratio.add_argument("output")

    view = commands.add_parser("view", help="the macro view of one corner, scaled and with D")
    view.add_argument("kit_view", help="the kit's typical macro Liberty")
    view.add_argument("ratio", help="file written by the ratio command")
    view.add_argument("corner")
    view.add_argument("delay_ps", type=float, help="macro clock delay D of the corner (ps)")
    view.add_argument("output")

    report = commands.add_parser("report", help="the report of the timing sessions")
    report.add_argument("--dir", required=True, help="folder of the sessions' path files")
    report.add_argument("--modes", nargs="+", required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--delays", nargs="+", required=True, help="CORNER=D in ps")
    report.add_argument("--ratio", required=True, help="file written by the ratio command")
    report.add_argument("--kit-view", required=True, help="the kit's typical macro Liberty")
    report.add_argument("--odb", required=True)
    report.add_argument("--spef", required=True)
    report.add_argument("--output", required=True)

    args = parser.parse_args()
    try:
        {"ratio": write_ratio, "view": write_view, "report": write_report}[args.command](args)
    except (LibertyError, ReportError) as error:
        print(f"macro_whatif: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
