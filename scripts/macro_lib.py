#!/usr/bin/env python3
# ==============================================================================
# macro_lib.py
# Macro timing view of one corner with the macro clock delay
# ==============================================================================

import argparse
import os
import re
import sys

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.relpath(os.path.abspath(__file__), ROOT)

GROUP = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")
COMMENT = re.compile(r"/\*.*?\*/", re.S)
VALUES = re.compile(r"\bvalues\s*\(([^()]*)\)")
INDEX = re.compile(r"\b(index_[12])\s*\(\s*\"([^\"]*)\"\s*\)")
QUOTED = re.compile(r"\"([^\"]*)\"")

# Clock arc types, their tables and the sign of D
KINDS = {
    "rising_edge":   ("clock-to-output", ("cell_rise", "cell_fall"), 1),
    "falling_edge":  ("clock-to-output", ("cell_rise", "cell_fall"), 1),
    "setup_rising":  ("setup", ("rise_constraint", "fall_constraint"), -1),
    "setup_falling": ("setup", ("rise_constraint", "fall_constraint"), -1),
    "hold_rising":   ("hold", ("rise_constraint", "fall_constraint"), 1),
    "hold_falling":  ("hold", ("rise_constraint", "fall_constraint"), 1),
}
ARC_KINDS = ("clock-to-output", "setup", "hold")


class LibertyError(Exception):
    pass

# ------------------------------------------------------------------------------
# Liberty parsing
# ------------------------------------------------------------------------------


def without_comments(text):
    """The text with each comment blanked, so that every index still points at the same character."""
    return COMMENT.sub(lambda found: re.sub(r"[^\n]", " ", found.group()), text)


def closing(text, start):
    """Index just past the brace that closes the one before start."""
    depth = 1
    index = start
    while depth:
        found = BRACE.search(text, index)
        if not found:
            raise LibertyError(f"unbalanced braces after character {start}")
        depth += 1 if found.group() == "{" else -1
        index = found.end()
    return index


def attribute(body, name):
    found = re.search(rf"\b{name}\s*:\s*\"?([\w.]+)\"?\s*;", body)
    return found.group(1) if found else None


def clock_pins(text):
    pins = set()
    for header in GROUP.finditer(text):
        if header.group(1) in ("pin", "bus"):
            body = text[header.end():closing(text, header.end())]
            for found in re.finditer(r"\bclock\s*:\s*true\s*;", body):
                if body.count("{", 0, found.start()) == body.count("}", 0, found.start()):
                    pins.add(header.group(2).strip())
    return pins


def time_unit_ns(text):
    found = re.search(r"\btime_unit\s*:\s*\"1(ns|ps)\"\s*;", text)
    if not found:
        raise LibertyError("no time_unit of 1ns or 1ps")
    return 1.0 if found.group(1) == "ns" else 1e-3


def numbers(values, where):
    """Rows of a values text, each a list of floats."""
    if QUOTED.sub("", values).strip(" \t\r\n,\\"):
        raise LibertyError(f"{where}: values hold text outside quotes")
    rows = []
    for row in QUOTED.findall(values):
        try:
            rows.append([float(item) for item in row.split(",")])
        except ValueError:
            raise LibertyError(f"{where}: values row '{row}' is not a list of numbers")
    if not rows:
        raise LibertyError(f"{where}: empty values")
    return rows


def check_shape(table, rows, where):
    """The rows against the table's own indexes, where it gives them."""
    indexes = {name: len(found.split(",")) for name, found in INDEX.findall(table)}
    if "index_2" in indexes:
        shape = (indexes.get("index_1", len(rows)), indexes["index_2"])
    elif "index_1" in indexes:
        shape = (1, indexes["index_1"])
    else:
        return
    if len(rows) != shape[0] or any(len(row) != shape[1] for row in rows):
        raise LibertyError(f"{where}: values are {len(rows)} x {[len(row) for row in rows]}, "
                           f"the indexes ask for {shape[0]} x {shape[1]}")


def tables(text, clocks):
    """Every table of a clock arc: (span of its values, owner, timing type, table, rows)."""
    text = without_comments(text)
    found = []
    owner = "?"
    for header in GROUP.finditer(text):
        if header.group(1) in ("pin", "bus"):
            owner = header.group(2).strip()
        if header.group(1) != "timing":
            continue
        end = closing(text, header.end())
        body = text[header.end():end]
        related = attribute(body, "related_pin")
        if related not in clocks:
            continue
        kind = attribute(body, "timing_type")
        if kind not in KINDS:
            raise LibertyError(f"{owner} has a {kind} arc from {related} that the clock delay is not applied to")

        names = KINDS[kind][1]
        count = 0
        for table in GROUP.finditer(body):
            if table.group(1) not in names:
                continue
            table_end = closing(body, table.end())
            where = f"{owner} {kind} {table.group(1)}"
            values = VALUES.search(body, table.end(), table_end)
            if not values:
                raise LibertyError(f"{where}: no values")
            rows = numbers(values.group(1), where)
            check_shape(body[table.end():table_end], rows, where)
            span = (header.end() + values.start(1), header.end() + values.end(1))
            found.append((span, owner, kind, table.group(1), rows))
            count += 1
        if count != len(names):
            raise LibertyError(f"{owner} {kind} arc from {related} has {count} of its {len(names)} tables")
    return found


def shifted(values, shift):
    """The values text with shift added to each number inside its quotes."""
    def move(quoted):
        return "\"" + ", ".join(f"{float(item) + shift:.6f}" for item in quoted.group(1).split(",")) + "\""
    return QUOTED.sub(move, values)

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------


def macro_view(text, delay_ps):
    """The Liberty text with delay_ps in every clock arc, and the arc count of each kind."""
    clocks = clock_pins(without_comments(text))
    if not clocks:
        raise LibertyError("no clock pin")
    shift = delay_ps * 1e-3 / time_unit_ns(text)
    original = tables(text, clocks)

    arcs = {kind: set() for kind in ARC_KINDS}
    for span, owner, kind, name, rows in original:
        arcs[KINDS[kind][0]].add((owner, kind))
    missing = [kind for kind in ARC_KINDS if not arcs[kind]]
    if missing:
        raise LibertyError(f"no {' and no '.join(missing)} arc on clock pins {', '.join(sorted(clocks))}")

    view = text
    for span, owner, kind, name, rows in reversed(original):
        view = view[:span[0]] + shifted(view[span[0]:span[1]], KINDS[kind][2] * shift) + view[span[1]:]

    # Read back
    written = tables(view, clocks)
    if len(written) != len(original):
        raise LibertyError(f"the view holds {len(written)} clock-arc tables, the kit view {len(original)}")
    for before, after in zip(original, written):
        _, owner, kind, name, old = before
        new = after[4]
        sign = KINDS[kind][2]
        if [len(row) for row in new] != [len(row) for row in old]:
            raise LibertyError(f"{owner} {kind} {name} changed its shape")
        for old_value, new_value in zip(sum(old, []), sum(new, [])):
            if abs(new_value - old_value - sign * shift) > 1e-6:
                raise LibertyError(f"{owner} {kind} {name} holds {new_value}, expected {old_value} "
                                   f"{'+' if sign > 0 else '-'} {shift}")
    return view, {kind: len(arcs[kind]) for kind in ARC_KINDS}, len(written)


def without_internal_power(text):
    """The text without its internal_power groups, and how many there were."""
    plain = without_comments(text)
    spans = []
    for found in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", plain):
        if spans and found.start() < spans[-1][1]:
            continue
        spans.append((found.start(), closing(plain, found.end())))
    for start, end in reversed(spans):
        text = text[:start] + text[end:]
    if re.search(r"\binternal_power\b", without_comments(text)):
        raise LibertyError("an internal_power group is left after the removal")
    return text, len(spans)


def header(source, corner, delay_ps):
    lines = [
        f"Generated by {SCRIPT} from {source}; never commit this file.",
        f"Corner {corner}, macro clock delay D = {delay_ps:g} ps: clock-to-output plus D, setup minus D, hold plus D.",
        "The kit's placeholder internal power is left out: power and IR analysis take the macro's power as a fixed figure.",
    ]
    return "".join(f"/* {line} */\n" for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Writes the macro timing view of one corner with the macro clock delay")
    parser.add_argument("kit_view", help="the kit's macro Liberty")
    parser.add_argument("corner", help="corner name (slow, typical, fast)")
    parser.add_argument("delay_ps", type=float, help="macro clock delay D of the corner (ps)")
    parser.add_argument("output", help="timing view to write")
    args = parser.parse_args()

    try:
        if not re.fullmatch(r"\w+", args.corner):
            raise LibertyError(f"corner name '{args.corner}' is not a word")
        if not args.delay_ps > 0:
            raise LibertyError(f"the macro clock delay must be positive, not {args.delay_ps:g} ps")
        try:
            with open(args.kit_view) as stream:
                text = stream.read()
        except OSError as error:
            raise LibertyError(f"cannot read the kit view: {error}")
        view, arcs, count = macro_view(text, args.delay_ps)
        view, power_groups = without_internal_power(view)
        if power_groups == 0:
            raise LibertyError("no internal_power group found to leave out")
    except LibertyError as error:
        print(f"macro_lib: {args.kit_view}: {error}", file=sys.stderr)
        return 1

    # Written under another name first, so that a failed run leaves no view behind
    if os.path.dirname(args.output):
        os.makedirs(os.path.dirname(args.output), exist_ok=True)
    partial = args.output + ".partial"
    with open(partial, "w") as stream:
        stream.write(header(os.path.abspath(args.kit_view), args.corner, args.delay_ps))
        stream.write(view)
    os.replace(partial, args.output)
    print(f"{args.output}: D = {args.delay_ps:g} ps in {arcs['clock-to-output']} clock-to-output, "
          f"{arcs['setup']} setup and {arcs['hold']} hold arcs ({count} tables), "
          f"{power_groups} internal_power groups left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
