#!/usr/bin/env python3
# ==============================================================================
# def_compare.py
# Nets and layers that an ECO route changed
# ==============================================================================
"""Compares the routing of every net between two DEF files of one design and
lists the nets whose wires differ, the clock nets among them and the layers
that any changed wire or via lies on."""

import argparse
import re
import sys

LAYER = re.compile(r"^(M\d+|V\d+|Pad)$")


def read_nets(path, section="NETS"):
    nets = {}
    uses = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if not inside:
                if re.match(rf"^{section} \d+ ;", text):
                    inside = True
                continue
            if text.startswith(f"END {section}"):
                break
            if text.startswith("- ") and name is None:
                name = text.split()[1]
                lines = [text]
            elif name is not None:
                lines.append(text)
            if name is not None and text.endswith(";"):
                body = " ".join(lines)
                match = re.search(r"\+ USE (\w+)", body)
                uses[name] = match.group(1) if match else "SIGNAL"
                start = body.find("+ ROUTED")
                nets[name] = body[start:] if start >= 0 else ""
                name = None
    if not inside:
        sys.exit(f"{path}: no {section} section")
    return nets, uses


def read_vias(paths):
    """Layers of every via definition, from LEF and from the DEF's VIAS"""
    vias = {}
    for path in paths:
        current = None
        in_def_vias = False
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if path.endswith(".lef"):
                    match = re.match(r"^VIA (\S+)", text)
                    if match:
                        current = vias.setdefault(match.group(1), set())
                    elif text.startswith("END ") and current is not None:
                        current = None
                    elif current is not None:
                        match = re.match(r"^LAYER (\S+)", text)
                        if match and LAYER.match(match.group(1)):
                            current.add(match.group(1))
                    continue
                if re.match(r"^VIAS \d+ ;", text):
                    in_def_vias = True
                    continue
                if text.startswith("END VIAS"):
                    break
                if not in_def_vias:
                    continue
                match = re.match(r"^- (\S+)", text)
                if match:
                    current = vias.setdefault(match.group(1), set())
                if current is not None:
                    current.update(t for t in text.split() if LAYER.match(t))
                    if text.endswith(";"):
                        current = None
    return vias


def layers_of(routing, vias):
    found = set()
    for token in routing.replace("(", " ").replace(")", " ").split():
        if LAYER.match(token):
            found.add(token)
        elif token in vias:
            found.update(vias[token])
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF, for via layers")
    args = parser.parse_args()

    before, uses = read_nets(args.before)
    after, _ = read_nets(args.after)
    special_before, _ = read_nets(args.before, "SPECIALNETS")
    special_after, _ = read_nets(args.after, "SPECIALNETS")
    vias = read_vias(args.lef + [args.before, args.after])

    rerouted = sorted(n for n in before if n in after and before[n] != after[n])
    added = sorted(n for n in after if n not in before)
    removed = sorted(n for n in before if n not in after)
    clock = [n for n in rerouted + removed if uses.get(n) == "CLOCK"]
    layers = set()
    for net in rerouted:
        layers |= layers_of(before[net], vias) | layers_of(after[net], vias)
    for net in added:
        layers |= layers_of(after[net], vias)
    for net in removed:
        layers |= layers_of(before[net], vias)
    special = sorted(n for n in special_before if special_before[n] != special_after.get(n))

    print(f"nets compared      {len(before)}")
    print(f"nets rerouted      {len(rerouted)}")
    print(f"nets added         {len(added)}")
    print(f"nets removed       {len(removed)}")
    print(f"clock nets changed {len(clock)}")
    for net in clock:
        print(f"  clock net {net}")
    print(f"special nets changed {len(special)}")
    for net in special:
        print(f"  special net {net}")
    print(f"layers touched     {' '.join(sorted(layers, key=lambda x: (x[0], int(x[1:]) if x[1:].isdigit() else 0)))}")
    for net in rerouted:
        print(f"  rerouted {uses.get(net, 'SIGNAL').lower()} {net}")


if __name__ == "__main__":
    main()
