#!/usr/bin/env python3
# ==============================================================================
# def_compare.py
# Nets and layers that an ECO route changed
# ==============================================================================
"""Compares two DEF files of one design net by net and element by element.
A wire segment, via or patch that is not found exactly in the other file
counts as a change on its layers. Exit status 0 is PASS, 1 is FAIL and 2 is
a comparison that could not run."""

import argparse
import re
import sys
from collections import Counter

POINT_WORDS = {"TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", "VIRTUAL"}
ROUTE_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Layer names in order, routing layers, via layers, and cell pins
    declared USE CLOCK"""
    layers = []
    routing = set()
    vias = {}
    clock_pins = set()
    named = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    for path in paths:
        with open(path) as handle:
            block = None
            name = None
            pin = None
            for line in handle:
                line = line.split("#")[0]
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if block is None:
                    if words[0] in named and len(words) > 1:
                        block, name = words[0], words[1]
                        if block == "LAYER" and name not in layers:
                            layers.append(name)
                        elif block == "VIA":
                            vias[name] = set()
                    elif not line.rstrip().endswith(";") and words[0] != "END":
                        block, name = words[0], words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = name = None
                elif block == "LAYER" and words[0] == "TYPE" and words[1] == "ROUTING":
                    routing.add(name)
                elif block == "VIA" and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif block == "MACRO":
                    if words[0] == "PIN" and len(words) > 1:
                        pin = words[1]
                    elif words[0] == "USE" and pin is not None and words[1] == "CLOCK":
                        clock_pins.add((name, pin))
                    elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                        pin = None
    return layers, routing, vias, clock_pins


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------

def statements(lines, section, path):
    """Statements of one section, each joined into one string"""
    start = next((i for i, line in enumerate(lines) if re.match(rf"^\s*{section} \d+ ;", line)), None)
    if start is None:
        raise Unreadable(f"{path}: no {section} section")
    found = []
    current = []
    for number in range(start + 1, len(lines)):
        text = lines[number].strip()
        if text.startswith(f"END {section}"):
            if current:
                raise Unreadable(f"{path}:{number + 1}: statement not closed before END {section}")
            return found
        if not text or text.startswith("#"):
            continue
        if not current and not text.startswith("- "):
            raise Unreadable(f"{path}:{number + 1}: unparsed line in {section}: '{text[:60]}'")
        current.append(text)
        if text.endswith(";"):
            found.append((" ".join(current), number + 1))
            current = []
    raise Unreadable(f"{path}: no END {section}")


def read_def(path):
    with open(path) as handle:
        lines = handle.readlines()
    design = {"path": path}

    design["components"] = {}
    for text, _ in statements(lines, "COMPONENTS", path):
        words = text.split()
        design["components"][words[1]] = (words[2], " ".join(words[3:]))

    design["pins"] = {}
    for text, _ in statements(lines, "PINS", path):
        design["pins"][text.split()[1]] = text

    design["vias"] = {}
    if any(re.match(r"^\s*VIAS \d+ ;", line) for line in lines):
        for text, _ in statements(lines, "VIAS", path):
            words = text.replace(";", " ").split()
            design["vias"][words[1]] = words[2:]

    for section in ("NETS", "SPECIALNETS"):
        nets = {}
        for text, number in statements(lines, section, path):
            name = text.split()[1]
            head, _, rest = text[:-1].partition(" + ")
            pins = sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
            use = re.search(r"\+ USE (\w+)", text)
            nets[name] = {"pins": pins, "use": use.group(1) if use else "SIGNAL",
                          "body": f"+ {rest}" if rest else "", "line": number}
        design[section] = nets
    return design


def via_layers(name, design, lef_vias, layers):
    if name in lef_vias:
        return lef_vias[name]
    if name in design["vias"]:
        return {word for word in design["vias"][name] if word in layers}
    raise Unreadable(f"{design['path']}: via {name} is defined neither in the LEF nor in VIAS")


def elements(body, design, lef_vias, layers, net):
    """Wire segments, vias and patches of a regular net, each with its layers"""
    words = body.replace("(", " ( ").replace(")", " ) ").split()
    found = []
    index = 0
    layer = None
    last = None
    taper = ""
    while index < len(words):
        word = words[index]
        if word == "+":
            if index + 1 < len(words) and words[index + 1] in ROUTE_STARTS:
                index += 2
                layer = None
                if index < len(words) and words[index] not in layers:
                    raise Unreadable(f"{design['path']}: net {net}: unknown layer '{words[index]}'")
            else:
                # Net attributes such as USE or NONDEFAULTRULE are compared as text
                end = index + 1
                while end < len(words) and words[end] != "+":
                    end += 1
                found.append((("attribute", " ".join(words[index + 1:end])), frozenset()))
                index = end
                continue
        word = words[index] if index < len(words) else None
        if word is None:
            break
        if word == "NEW":
            index += 1
            layer = None
            continue
        if layer is None:
            if word not in layers:
                raise Unreadable(f"{design['path']}: net {net}: unknown layer '{word}'")
            layer, last, taper = word, None, ""
            index += 1
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                raise Unreadable(f"{design['path']}: net {net}: unparsed point '{' '.join(values)}'")
            x = last[0] if values[0] == "*" and last else values[0]
            y = last[1] if values[1] == "*" and last else values[1]
            ext = values[2] if len(values) == 3 else ""
            point = (x, y, ext)
            if last is not None:
                ends = tuple(sorted([last, point]))
                found.append((("wire", layer, taper, ends), frozenset([layer])))
            last = point
            index = close + 1
            continue
        if word == "TAPER":
            taper = word
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            if word != "MASK":
                taper = f"{word} {words[index + 1]}"
            index += 2
            continue
        if word == "RECT":
            close = words.index(")", index)
            found.append((("rect", layer, last, tuple(words[index + 2:close])), frozenset([layer])))
            index = close + 1
            continue
        if word == "VIRTUAL":
            close = words.index(")", index)
            last = tuple(words[index + 2:close]) + ("",)
            index = close + 1
            continue
        if re.match(r"^-?\d+$", word):
            raise Unreadable(f"{design['path']}: net {net}: unparsed number '{word}'")
        # Anything else is a via at the last point; the path goes on from its other layer
        touched = via_layers(word, design, lef_vias, layers)
        orient = ""
        if index + 1 < len(words) and words[index + 1] in ORIENTS:
            orient = words[index + 1]
            index += 1
        if last is None:
            raise Unreadable(f"{design['path']}: net {net}: via {word} without a point")
        found.append((("via", word, orient, last[:2]), frozenset(touched)))
        others = [name for name in touched if name in design["routing_layers"] and name != layer]
        if len(others) == 1:
            layer = others[0]
        index += 1
    return found


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_list(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def compare(args):
    layers, routing_layers, lef_vias, clock_pins = read_lef(args.lef)
    if not routing_layers:
        raise Unreadable("no routing layer in the LEF files; give the technology LEF with --lef")

    before = read_def(args.before)
    after = read_def(args.after)
    for design in (before, after):
        design["routing_layers"] = routing_layers

    names = set(args.allow_layers or []) | set(args.hold_layers or [])
    unknown = sorted(names - set(layers))
    if unknown:
        raise Unreadable(f"layers not in the LEF: {' '.join(unknown)}")

    # Clock tree: USE CLOCK, or a pin that the LEF declares USE CLOCK, or a
    # pin of the names given (CLK, GCLK)
    masters = {name: master for name, (master, _) in before["components"].items()}
    masters.update({name: master for name, (master, _) in after["components"].items()})

    def is_clock(net):
        if net["use"] == "CLOCK":
            return True
        for component, pin in net["pins"]:
            if pin in args.clock_pins or (masters.get(component), pin) in clock_pins:
                return True
        return False

    nets_before = before["NETS"]
    nets_after = after["NETS"]
    empty = {"pins": [], "use": "SIGNAL", "body": ""}
    changed = {}
    for name in sorted(set(nets_before) | set(nets_after), key=natural):
        # A supply net's regular entry comes and goes with the special marks
        # of its cell pins; its wires are compared among the special nets
        if name in before["SPECIALNETS"] and name in after["SPECIALNETS"]:
            if not (name in nets_before and name in nets_after):
                continue
        old = nets_before.get(name, empty)
        new = nets_after.get(name, empty)
        if old["body"] == new["body"] and old["pins"] == new["pins"]:
            continue
        old_elements = Counter(elements(old["body"], before, lef_vias, layers, name))
        new_elements = Counter(elements(new["body"], after, lef_vias, layers, name))
        difference = (old_elements - new_elements) + (new_elements - old_elements)
        touched = set()
        for element in difference:
            touched |= element[1]
        kind = "changed"
        if name not in nets_before:
            kind = "added"
        elif name not in nets_after:
            kind = "removed"
        if difference or old["pins"] != new["pins"] or kind != "changed":
            clock = is_clock(old) or is_clock(new)
            changed[name] = {"kind": kind, "layers": touched, "clock": clock,
                             "pins": old["pins"] != new["pins"]}

    # Everything without an element count is compared as text
    special = sorted((name for name in set(before["SPECIALNETS"]) | set(after["SPECIALNETS"])
                      if before["SPECIALNETS"].get(name) != after["SPECIALNETS"].get(name)), key=natural)
    cells = sorted((name for name in set(before["components"]) | set(after["components"])
                    if before["components"].get(name) != after["components"].get(name)), key=natural)
    ports = sorted((name for name in set(before["pins"]) | set(after["pins"])
                    if before["pins"].get(name) != after["pins"].get(name)), key=natural)
    vias = sorted((name for name in set(before["vias"]) | set(after["vias"])
                   if name in before["vias"] and name in after["vias"]
                   and before["vias"][name] != after["vias"][name]), key=natural)
    compared = len(set(nets_before) | set(nets_after))
    return layers, compared, changed, special, cells, ports, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="DEF of the start database")
    parser.add_argument("--after", required=True, help="DEF of the ECO database")
    parser.add_argument("--lef", nargs="+", required=True,
                        help="technology LEF (layers, vias) and cell LEFs (clock pins)")
    layer_rule = parser.add_mutually_exclusive_group()
    layer_rule.add_argument("--allow-layers", nargs="+", metavar="LAYER",
                            help="layers and cut layers that may change; any other fails")
    layer_rule.add_argument("--hold-layers", nargs="+", metavar="LAYER",
                            help="layers and cut layers that must not change")
    parser.add_argument("--expected", help="nets that may change, one a line")
    parser.add_argument("--clock-pins", nargs="*", default=["CLK", "GCLK"],
                        help="pin names whose nets count as clock nets")
    parser.add_argument("--report", action="store_true",
                        help="list the changes and exit 0 whatever they are")
    args = parser.parse_args()

    try:
        expected = read_list(args.expected) if args.expected else None
        layers, compared, changed, special, cells, ports, vias = compare(args)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"error: {error}")
        print("FAIL  def_compare: the comparison could not run")
        sys.exit(2)

    order = {name: number for number, name in enumerate(layers)}
    touched = set()
    for net in changed.values():
        touched |= net["layers"]
    clock = [name for name, net in changed.items() if net["clock"]]
    counts = Counter(net["kind"] for net in changed.values())

    print(f"nets compared        {compared}")
    print(f"nets changed         {len(changed)}")
    print(f"  rerouted           {counts['changed']}")
    print(f"  added              {counts['added']}")
    print(f"  removed            {counts['removed']}")
    print(f"clock nets changed   {len(clock)}")
    print(f"special nets changed {len(special)}")
    print(f"cells changed        {len(cells)}")
    print(f"ports changed        {len(ports)}")
    print(f"vias redefined       {len(vias)}")
    print(f"layers changed       {' '.join(sorted(touched, key=order.get)) or '-'}")
    for name, net in changed.items():
        marks = " clock" if net["clock"] else ""
        marks += " pins" if net["pins"] else ""
        print(f"  {net['kind']:8} {name}  {' '.join(sorted(net['layers'], key=order.get)) or '-'}{marks}")
    for name in clock:
        print(f"  clock net {name}")
    for name in special:
        print(f"  special net {name}")
    for name in cells:
        print(f"  cell {name}")
    for name in ports:
        print(f"  port {name}")
    for name in vias:
        print(f"  via {name}")

    reasons = []
    if clock:
        reasons.append(f"{len(clock)} clock nets changed")
    if special:
        reasons.append(f"{len(special)} special nets changed")
    if cells:
        reasons.append(f"{len(cells)} cells changed")
    if ports:
        reasons.append(f"{len(ports)} ports changed")
    if vias:
        reasons.append(f"{len(vias)} vias redefined")
    if args.allow_layers:
        outside = touched - set(args.allow_layers)
        if outside:
            reasons.append(f"layers outside the allowed list changed: {' '.join(sorted(outside, key=order.get))}")
    if args.hold_layers:
        held = touched & set(args.hold_layers)
        if held:
            reasons.append(f"held layers changed: {' '.join(sorted(held, key=order.get))}")
    if expected is not None:
        unexpected = [name for name in changed if name not in expected]
        for name in unexpected:
            print(f"  unexpected {name}")
        if unexpected:
            reasons.append(f"{len(unexpected)} nets changed outside the expected list")

    summary = (f"{len(changed)} nets changed, {len(clock)} clock nets, "
               f"layers {' '.join(sorted(touched, key=order.get)) or '-'}")
    if reasons and not args.report:
        print(f"FAIL  def_compare: {'; '.join(reasons)} ({summary})")
        sys.exit(1)
    if reasons:
        print(f"REPORT def_compare: {'; '.join(reasons)} ({summary})")
    else:
        print(f"PASS  def_compare: {summary}")


if __name__ == "__main__":
    main()
