#!/usr/bin/env python3
# ==============================================================================
# handoff_model.py
# Hand-off timing views with the flat timing's OCV
# ==============================================================================

import argparse
import os
import re
import sys

from macro_lib import LibertyError, clock_pins, shifted, tables, time_unit_ns, without_comments

ROOT   = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.relpath(os.path.abspath(__file__), ROOT)

# Tables that a gap moves, by the timing type of their arc
CHECK_TYPES = {
    "setup": ("setup_rising", "setup_falling"),
    "hold":  ("hold_rising", "hold_falling"),
}
CHECK_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TYPES  = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")
FIGURES      = ("input_setup", "input_hold", "output_setup", "output_hold")


class ModelError(Exception):
    pass

# ------------------------------------------------------------------------------
# Port slack and gaps
# ------------------------------------------------------------------------------


def port_slacks(path):
    """{(port, figure): slack in ps} of a ports file, the figure being input_setup and so on."""
    slacks = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("setup", "hold"):
            raise ModelError(f"{path}:{number}: unparsed line '{line}'")
        try:
            slacks[(fields[0], f"{fields[1]}_{fields[2]}")] = float(fields[3])
        except ValueError:
            raise ModelError(f"{path}:{number}: slack '{fields[3]}' is not a number")
    if not slacks:
        raise ModelError(f"{path} holds no port slack")
    return slacks


def mode_pairs(pairs):
    """{mode: path} of MODE=PATH arguments."""
    found = {}
    for pair in pairs:
        mode, _, path = pair.partition("=")
        if not mode or not path:
            raise ModelError(f"'{pair}' is not MODE=PATH")
        found[mode] = path
    return found


def compare(flat_paths, model_paths):
    """Per mode: gaps {(port, figure): model minus flat slack}, ports the view misses, ports only the view times."""
    if set(flat_paths) != set(model_paths):
        raise ModelError(f"modes of the netlist {sorted(flat_paths)} and of the view {sorted(model_paths)} differ")
    result = {}
    for mode in flat_paths:
        flat = port_slacks(flat_paths[mode])
        model = port_slacks(model_paths[mode])
        gaps = {key: model[key] - flat[key] for key in flat if key in model}
        missing = sorted(key for key in flat if key not in model)
        extra = sorted(key for key in model if key not in flat)
        result[mode] = (gaps, missing, extra)
    return result

# ------------------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------------------


def owner_gap(gaps, owner, figure):
    """Largest gap of a pin, or of every bit of a bus, in a figure."""
    values = [gap for (port, name), gap in gaps.items()
              if name == figure and (port == owner or re.fullmatch(re.escape(owner) + r"\[\d+\]", port))]
    return max(values, default=None)


def arc_tables(text):
    """Each table of each clock arc: (span of its values, owner pin, timing type, table name, rows)."""
    clocks = {name.strip("\"") for name in clock_pins(without_comments(text))}
    if not clocks:
        raise LibertyError("no clock pin")
    return [(span, owner.strip("\""), kind, table, rows) for span, owner, kind, table, rows in tables(text, clocks)]


def table_shift(owner, kind, table, shifts):
    """Shift in ps of one table, from the per-pin shifts of each figure."""
    for figure, types in CHECK_TYPES.items():
        if kind in types and table in CHECK_TABLES:
            return shifts.get((owner, f"input_{figure}"), 0.0)
    if kind in DELAY_TYPES and table in DELAY_TABLES:
        return shifts.get((owner, "output_delay"), 0.0)
    return 0.0


def scaled_view(text, shifts, library):
    """The raw view with each shift added to its tables, under another library name."""
    unit = time_unit_ns(text) * 1e3
    original = arc_tables(text)
    view = text
    for span, owner, kind, table, rows in reversed(original):
        shift = table_shift(owner, kind, table, shifts)
        if shift:
            view = view[:span[0]] + shifted(view[span[0]:span[1]], shift / unit) + view[span[1]:]
    view, count = re.subn(r"^library\s*\(\s*\"?\w+\"?\s*\)", f"library ({library})", view, count=1, flags=re.M)
    if not count:
        raise LibertyError("no library group")

    # Read back
    written = arc_tables(view)
    if len(written) != len(original):
        raise LibertyError(f"the view holds {len(written)} arc tables, the raw view {len(original)}")
    moved = set()
    for before, after in zip(original, written):
        _, owner, kind, table, old = before
        shift = table_shift(owner, kind, table, shifts) / unit
        for old_value, new_value in zip(sum(old, []), sum(after[4], [])):
            if abs(new_value - old_value - shift) > 1e-5:
                raise LibertyError(f"{owner} {kind} {table} holds {new_value}, expected {old_value} + {shift}")
        if shift:
            moved.add((owner, "input_setup" if kind in CHECK_TYPES["setup"] else
                       "input_hold" if kind in CHECK_TYPES["hold"] else "output_delay"))
    unplaced = sorted(key for key, shift in shifts.items() if shift and key not in moved)
    if unplaced:
        raise LibertyError(f"{len(unplaced)} shifts found no table, first {unplaced[0]}")
    return view


def derates(path):
    """Early and late cell derates that the top applies to the view's delay arcs."""
    found = {}
    try:
        with open(path) as stream:
            for line in stream:
                match = re.fullmatch(r"set_timing_derate(?: -cell_delay)? -(early|late) ([\d.]+)\s*", line)
                if match:
                    found[match.group(1)] = float(match.group(2))
    except OSError as error:
        raise ModelError(f"cannot read {path}: {error}")
    if set(found) != {"early", "late"}:
        raise ModelError(f"{path} sets no design-wide early and late cell derate")
    return found["early"], found["late"]


def shifts_of(gaps, text, early, late):
    """Shifts in ps of the late and the early view: the largest positive gap of each pin over the modes."""
    pins = {owner for _, owner, _, _, _ in arc_tables(text)}
    late_shifts, early_shifts = {}, {}
    for owner in pins:
        for figure in ("input_setup", "input_hold"):
            widest = max((owner_gap(mode_gaps, owner, figure) or 0.0 for mode_gaps in gaps), default=0.0)
            if widest > 0:
                late_shifts[(owner, figure)] = widest
                early_shifts[(owner, figure)] = widest
        # The top derates a delay arc, so the shift is divided by the derate that applies to it
        setup = max((owner_gap(mode_gaps, owner, "output_setup") or 0.0 for mode_gaps in gaps), default=0.0)
        hold = max((owner_gap(mode_gaps, owner, "output_hold") or 0.0 for mode_gaps in gaps), default=0.0)
        if setup > 0:
            late_shifts[(owner, "output_delay")] = setup / late
        if hold > 0:
            early_shifts[(owner, "output_delay")] = -hold / early
    return late_shifts, early_shifts

# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def widest_table(compared):
    """Lines of the widest gap per mode and figure, with the port."""
    lines = [f"{'mode':6} {'figure':13} {'widest gap':>10}  {'port':24} {'least gap':>10}  port  (ps)"]
    for mode, (gaps, _, _) in compared.items():
        for figure in FIGURES:
            keyed = [(gap, port) for (port, name), gap in gaps.items() if name == figure]
            if not keyed:
                continue
            high, low = max(keyed), min(keyed)
            lines.append(f"{mode:6} {figure:13} {high[0]:+10.3f}  {high[1]:24} {low[0]:+10.3f}  {low[1]}")
    return lines


def scale(args):
    compared = compare(mode_pairs(args.flat), mode_pairs(args.model))
    early, late = derates(args.sdc)
    try:
        with open(args.raw) as stream:
            text = stream.read()
    except OSError as error:
        raise ModelError(f"cannot read the raw view: {error}")
    late_shifts, early_shifts = shifts_of([gaps for gaps, _, _ in compared.values()], text, early, late)

    print(f"raw view {args.raw} against the netlist:")
    print("\n".join(widest_table(compared)))
    for side, shifts, path in (("late", late_shifts, args.late), ("early", early_shifts, args.early)):
        view = scaled_view(text, shifts, f"csa_{args.corner}_{side}")
        use = "maximum delays (setup)" if side == "late" else "minimum delays (hold)"
        header = (f"/* Generated by {SCRIPT} from the view that write_timing_model wrote at the {args.corner}\n"
                  f"   corner, for {use} only. Each setup and hold table of a pin, and each clock-to-output\n"
                  f"   table, is moved by the largest slack that the raw view showed beyond the netlist\n"
                  f"   at that pin in the {' and '.join(compared)} modes. */\n")
        partial = path + ".partial"
        with open(partial, "w") as stream:
            stream.write(header + view)
        os.replace(partial, path)
        count = {figure: sum(1 for (_, name) in shifts if name == figure)
                 for figure in ("input_setup", "input_hold", "output_delay")}
        widest = {figure: max((abs(shift) for (_, name), shift in shifts.items() if name == figure), default=0.0)
                  for figure in count}
        print(f"{path}: " + ", ".join(f"{figure} moved on {count[figure]} pins by up to {widest[figure]:.3f} ps"
                                      for figure in count))
    return 0


def check(args):
    compared = compare(mode_pairs(args.flat), mode_pairs(args.model))
    problems = []
    print("\n".join(widest_table(compared)))
    for mode, (gaps, missing, extra) in compared.items():
        for (port, figure), gap in sorted(gaps.items()):
            if gap > args.tolerance:
                problems.append(f"{mode} {figure} at {port}: the view shows {gap:.3f} ps more slack than the netlist")
        for port, figure in missing:
            problems.append(f"{mode} {figure} at {port}: timed in the netlist, not in the view")
        for port, figure in extra:
            print(f"pessimism: {mode} {figure} at {port} is timed in the view, not in the netlist")
    for problem in problems:
        print(f"FAIL  {problem}")
    if problems:
        print(f"view check at {args.corner}: FAIL, {len(problems)} ports beyond {args.tolerance:g} ps or missing")
        return 1
    print(f"view check at {args.corner}: PASS, no port beyond {args.tolerance:g} ps in {' and '.join(compared)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Hand-off timing views against the flat netlist")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("scale", "check"):
        command = commands.add_parser(name)
        command.add_argument("--corner", required=True)
        command.add_argument("--flat", nargs="+", required=True, help="MODE=PATH of the netlist's port slack")
        command.add_argument("--model", nargs="+", required=True, help="MODE=PATH of the view's port slack")
    commands.choices["scale"].add_argument("--raw", required=True, help="view of write_timing_model")
    commands.choices["scale"].add_argument("--sdc", required=True, help="hand-off SDC with the derates")
    commands.choices["scale"].add_argument("--late", required=True, help="view to write for maximum delays")
    commands.choices["scale"].add_argument("--early", required=True, help="view to write for minimum delays")
    commands.choices["check"].add_argument("--tolerance", type=float, default=1.0, help="ps")
    args = parser.parse_args()

    try:
        return scale(args) if args.command == "scale" else check(args)
    except (ModelError, LibertyError) as error:
        print(f"FAIL  handoff_model {args.command} at {args.corner}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
