#!/usr/bin/env python3
# ==============================================================================
# macro_delay_timing.py
# Macro path slack with the macro clock delay
# ==============================================================================

import argparse
import os
import re

import own_clock
import own_result
from own_result import CannotRun

NAME = "macro_delay_timing"
FIGURE = "worst macro path slack with the macro clock delay (ps)"
MACRO_LIB = "fakeregfile_128x64.lib"
LAYER_RC = "flow/scripts/layer_rc.tcl"
FIGURES = ["macro_setup_from", "macro_setup_to", "macro_hold_from", "macro_hold_to", "all_setup", "all_hold"]

parser = argparse.ArgumentParser(description="Setup and hold of macro paths with D in the macro Liberty")
parser.add_argument("--odb", help="placed or clock-tree database")
parser.add_argument("--corner", action="append", help="CORNER=LIST, a Liberty list per corner (slow, fast)")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--spef", help="parasitics; estimated from placement when not given")
parser.add_argument("--ideal-clocks", action="store_true",
                    help="time a database without a clock tree, with ideal clocks")
parser.add_argument("--delay", action="append", default=[],
                    help="CORNER=PS, a macro clock delay in place of the specified one")
args = parser.parse_args()

# ------------------------------------------------------------------------------
# Liberty copy
# ------------------------------------------------------------------------------

GROUP = re.compile(r"\b(\w+)\s*\(([^()]*)\)\s*\{")
BRACE = re.compile(r"[{}]")
VALUES = re.compile(r"\bvalues\s*\(([^()]*)\)")
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
DELAY_TYPES = {"rising_edge", "falling_edge"}
SETUP_TYPES = {"setup_rising", "setup_falling"}
HOLD_TYPES = {"hold_rising", "hold_falling"}


def closing(text, start):
    """Index just past the brace that closes the one before start."""
    depth = 1
    index = start
    while depth:
        found = BRACE.search(text, index)
        if not found:
            raise CannotRun("unbalanced braces in the macro Liberty")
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
        raise CannotRun("the macro Liberty has no time_unit of 1ns or 1ps")
    return 1.0 if found.group(1) == "ns" else 1e-3


def tables(text, clocks):
    """Every table of a clock arc: (span of its values, owner, timing type, table, numbers, sign)."""
    found = []
    for header in GROUP.finditer(text):
        if header.group(1) != "timing":
            continue
        end = closing(text, header.end())
        body = text[header.end():end]
        related = attribute(body, "related_pin")
        if related not in clocks:
            continue
        kind = attribute(body, "timing_type")
        owners = [group for group in GROUP.finditer(text, 0, header.start()) if group.group(1) in ("pin", "bus")]
        owner = owners[-1].group(2).strip() if owners else "?"
        if kind in DELAY_TYPES:
            sign, names = 1, ("cell_rise", "cell_fall")
        elif kind in SETUP_TYPES:
            sign, names = -1, ("rise_constraint", "fall_constraint")
        elif kind in HOLD_TYPES:
            sign, names = 1, ("rise_constraint", "fall_constraint")
        else:
            raise CannotRun(f"{owner} has a {kind} arc from {related} that the clock delay is not applied to")
        count = 0
        for table in GROUP.finditer(body):
            if table.group(1) not in names:
                continue
            table_end = closing(body, table.end())
            values = VALUES.search(body, table.end(), table_end)
            if not values:
                raise CannotRun(f"{owner} {kind} {table.group(1)} has no values")
            numbers = [float(value) for value in NUMBER.findall(values.group(1))]
            span = (header.end() + values.start(1), header.end() + values.end(1))
            found.append((span, owner, kind, table.group(1), numbers, sign))
            count += 1
        if count != len(names):
            raise CannotRun(f"{owner} {kind} arc from {related} has {count} of its {len(names)} tables")
    return found


def shifted(values, shift):
    """The values text with shift added to each number inside its quotes."""
    def move(quoted):
        return NUMBER.sub(lambda number: f"{float(number.group()) + shift:.6f}", quoted.group())
    return re.sub(r"\"[^\"]*\"", move, values)


def macro_copy(source, target, delay_ps):
    """Write the macro Liberty with delay_ps in its clock arcs, and read the copy back."""
    with open(own_result.require_file(source, "macro Liberty")) as stream:
        text = stream.read()
    clocks = clock_pins(text)
    if not clocks:
        raise CannotRun(f"{source} has no clock pin")
    if delay_ps <= 0:
        raise CannotRun(f"the macro clock delay must be positive, not {delay_ps:g} ps")
    shift = delay_ps * 1e-3 / time_unit_ns(text)
    original = tables(text, clocks)
    if not original:
        raise CannotRun(f"{source} has no table on an arc of {', '.join(sorted(clocks))}")

    copy = text
    for span, owner, kind, name, numbers, sign in reversed(original):
        copy = copy[:span[0]] + shifted(copy[span[0]:span[1]], sign * shift) + copy[span[1]:]
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as stream:
        stream.write(copy)

    # Read back
    with open(target) as stream:
        written = tables(stream.read(), clocks)
    if len(written) != len(original):
        raise CannotRun(f"{target} holds {len(written)} clock-arc tables, the kit Liberty {len(original)}")
    for before, after in zip(original, written):
        _, owner, kind, name, old, sign = before
        new = after[4]
        if len(new) != len(old) or not new:
            raise CannotRun(f"{target}: {owner} {kind} {name} has {len(new)} values, the kit Liberty {len(old)}")
        for old_value, new_value in zip(old, new):
            if new_value == old_value or abs(new_value - old_value - sign * shift) > 1e-6:
                raise CannotRun(f"{target}: {owner} {kind} {name} holds {new_value}, "
                                f"expected {old_value} {'+' if sign > 0 else '-'} {shift}")
    return len(written), sorted(clocks)

# ------------------------------------------------------------------------------
# Timing session
# ------------------------------------------------------------------------------

SESSION = r"""
foreach name {OWN_LIBS OWN_SDC OWN_MACRO_CLOCKS OWN_LAYER_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "OWN_ERROR $name is not set"
    exit 2
  }
}
set block [ord::get_db_block]
if {$block eq "NULL" || $block eq ""} {
  puts "OWN_ERROR no block in the database"
  exit 2
}

# Corner and constraints
foreach lib $::env(OWN_LIBS) {
  read_liberty $lib
}
if {!$::env(OWN_IDEAL)} {
  set ::clock_tree_built 1
}
read_sdc $::env(OWN_SDC)
if {!$::env(OWN_IDEAL)} {
  set_propagated_clock [all_clocks]
}

# Parasitics
source $::env(OWN_LAYER_RC)
if {$::env(OWN_SPEF) ne ""} {
  read_spef $::env(OWN_SPEF)
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Macro pins and clock-tree cells
set from_pins {}
set to_pins {}
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} continue
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      puts "OWN_ERROR $name is not in the timing graph"
      exit 2
    }
    if {[[$iterm getMTerm] getName] in $::env(OWN_MACRO_CLOCKS)} {
      lappend from_pins $pin
    } else {
      lappend to_pins $pin
    }
  }
}
puts "OWN_MACROS $macros [llength $from_pins] [llength $to_pins]"

set tree 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[[$iterm getInst] getMaster] getName]]} {
        incr tree
      }
    }
  }
}
puts "OWN_TREE $tree"

# Worst slack of each path set
set to_ps [expr {[sta::unit_scale time] / 1e-12}]
proc worst {name args} {
  upvar #0 to_ps to_ps
  set worst ""
  foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
    }
  }
  if {$worst eq ""} {
    puts "OWN_SLACK $name none"
  } else {
    lassign $worst slack start end
    puts "OWN_SLACK $name [format %.1f [expr {$slack * $to_ps}]] $start $end"
  }
}
if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
  puts "OWN_ERROR the database has no connected macro pin"
  exit 2
}
worst macro_setup_from -from $from_pins -path_delay max
worst macro_setup_to   -to   $to_pins   -path_delay max
worst macro_hold_from  -from $from_pins -path_delay min
worst macro_hold_to    -to   $to_pins   -path_delay min
worst all_setup        -path_delay max
worst all_hold         -path_delay min
puts "OWN_DONE"
"""


def session(corner, libs, delay_ps, work):
    """Slack lines of one corner, with the kit macro Liberty swapped for a copy with D."""
    sources = [path for path in libs if os.path.basename(path) == MACRO_LIB]
    if not sources:
        raise CannotRun(f"the {corner} Liberty list has no {MACRO_LIB}")
    copy = os.path.join(work, f"fakeregfile_128x64_{corner}.lib")
    changed, clocks = macro_copy(sources[0], copy, delay_ps)
    libs = [copy if os.path.basename(path) == MACRO_LIB else path for path in libs]

    script = os.path.join(work, "session.tcl")
    with open(script, "w") as stream:
        stream.write(SESSION)
    log = os.path.join(work, f"{corner}.log")
    env = {
        "OWN_LIBS": " ".join(libs),
        "OWN_SDC": args.sdc,
        "OWN_SPEF": args.spef or "",
        "OWN_IDEAL": "1" if args.ideal_clocks else "0",
        "OWN_MACRO_CLOCKS": " ".join(clocks),
        "OWN_LAYER_RC": LAYER_RC,
        "PLATFORM_DIR": os.path.join(own_result.FLOW_HOME, "platforms/asap7"),
    }
    command = ["openroad", "-no_init", "-exit", "-threads", "4", "-db", args.odb, script]
    status = own_result.run(command, log, 3600, env)
    lines = own_result.read_lines(log, "openroad log")
    errors = [line for line in lines if line.startswith("OWN_ERROR") or "[ERROR" in line]
    if status != 0 or errors or "OWN_DONE" not in lines:
        cause = errors[0] if errors else f"exit {status}"
        raise CannotRun(f"timing at {corner} failed: {cause} (log {log})")

    slack = {}
    macros = tree = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "OWN_MACROS" and len(words) == 4:
            macros = words[1:]
        elif words[0] == "OWN_TREE" and len(words) == 2:
            tree = int(words[1])
        elif words[0] == "OWN_SLACK":
            if len(words) == 3 and words[2] == "none":
                raise CannotRun(f"no constrained path for {words[1]} at {corner} (log {log})")
            if len(words) != 5:
                raise CannotRun(f"unparsed line in {log}: {line}")
            slack[words[1]] = (float(words[2]), words[3], words[4])
        elif words[0].startswith("OWN_") and words[0] != "OWN_DONE":
            raise CannotRun(f"unparsed line in {log}: {line}")
    if macros is None or tree is None or sorted(slack) != sorted(FIGURES):
        raise CannotRun(f"the {corner} log lacks a macro count, a tree count or a slack (log {log})")
    if args.ideal_clocks and tree:
        raise CannotRun(f"{args.odb} has a clock tree ({tree} buffers on the clock ports), so it is timed "
                        f"with propagated clocks, not with --ideal-clocks")
    if not args.ideal_clocks and not tree:
        raise CannotRun(f"{args.odb} has no clock tree, so it can only be timed with --ideal-clocks")
    return slack, macros, changed, copy

# ------------------------------------------------------------------------------
# Figure
# ------------------------------------------------------------------------------


def delays():
    found = dict(own_clock.MACRO_DELAY_PS)
    for pair in args.delay:
        corner, _, value = pair.partition("=")
        try:
            found[corner] = float(value)
        except ValueError:
            raise CannotRun(f"delay '{pair}' is not CORNER=PS")
    return found


def measure():
    own_result.require_file(args.odb, "database")
    own_result.require_file(args.sdc, "constraints")
    if args.spef:
        own_result.require_file(args.spef, "parasitics")
    corners = own_clock.corner_lists(args.corner)
    if sorted(corners) != ["fast", "slow"]:
        raise CannotRun(f"corners {', '.join(sorted(corners))} given, needs the slow and fast corners")
    delay = delays()
    work = os.path.join(own_result.OUT_DIR, NAME)

    parasitics = f"SPEF {args.spef}" if args.spef else "parasitics estimated from placement, clock wires on M5"
    clocks = ("ideal clocks because the database has no clock tree, so the macro pins are not yet "
              "clocked D early and the slack is no sign-off figure" if args.ideal_clocks
              else "propagated clocks")
    detail = [f"{args.odb}, {args.sdc}, {parasitics}, {clocks}"]
    worst = None
    missed = []
    for corner in ("slow", "fast"):
        slack, macros, changed, copy = session(corner, corners[corner], delay[corner], os.path.join(work, corner))
        detail.append(f"{corner}: D = {delay[corner]:g} ps in {changed} clock-arc tables of {copy}, "
                      f"{macros[0]} macros with {macros[1]} clock and {macros[2]} input pins")
        for figure in FIGURES:
            value, start, end = slack[figure]
            detail.append(f"{corner} {figure.replace('_', ' ')}: {value:.1f} ps, {start} to {end}")
            if value < 0:
                missed.append(f"{corner} {figure.replace('_', ' ')}")
            worst = value if worst is None else min(worst, value)
    if missed:
        detail.append(f"negative slack: {', '.join(missed)}")
    return worst, 0.0, not missed, detail


own_result.main(NAME, FIGURE, measure)
