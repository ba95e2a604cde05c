#!/usr/bin/env python3
# ==============================================================================
# netlist_diff.py
# Changed logic cones between two synthesized netlists
# ==============================================================================
"""Finds the endpoints whose logic differs between the release's synthesized
netlist and the patched one, and writes the edits that copy the patched
cones into the routed database.

Synthesis maps the whole flat design at once, so a small patch changes the
structure of logic far from it. Nets are therefore compared by function as
well as by structure. Registers, clock gates, macros and ports are named in
both netlists and form the boundary. Each net gets a structural signature
(cell, output pin and the signatures of its inputs) and a simulation
signature (its value under the same random values at the boundary, from the
cells' Liberty functions). An endpoint (an input pin of a boundary cell, or
an output port) whose simulation signatures differ is changed. The patched
cone of a changed endpoint is walked back until it meets a net whose
structural or simulation signature the release's netlist has, and that net is
found in the routed database by its driver, whose instance name synthesis
gave and the flow kept. Simulation can take two functions that differ only
in rare cases as equal, so the sign-off's equivalence proof of the result
against the patched netlist is what decides.
"""

import argparse
import gzip
import hashlib
import random
import re
import sys

# Cells whose outputs are named rather than traced
NAMED_CELL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeregfile)")
TIE_CELL = re.compile(r"^TIE(HI|LO)")


class Netlist:
    def __init__(self, path):
        self.master = {}
        self.pins = {}
        self.driver = {}
        self.loads = {}
        self.ports = {}
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                kind = fields[0]
                if kind == "inst" and len(fields) == 3:
                    self.master[fields[1]] = fields[2]
                    self.pins[fields[1]] = {}
                elif kind == "pin" and len(fields) == 5:
                    inst, pin, direction, net = fields[1:]
                    self.pins[inst][pin] = (direction, net)
                    if direction == "OUTPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads.setdefault(net, []).append((inst, pin))
                elif kind == "port" and len(fields) == 4:
                    port, direction, net = fields[1:]
                    self.ports[port] = (direction, net)
                    if direction == "INPUT":
                        self.driver[net] = ("port", port)
                else:
                    sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
        self.signature = {}

    def named(self, inst):
        return inst == "port" or NAMED_CELL.match(self.master[inst]) is not None

    def sign(self, net):
        if net in self.signature:
            return self.signature[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current not in self.driver:
                self.signature[current] = digest("undriven", current)
                stack.pop()
                continue
            inst, pin = self.driver[current]
            if inst == "port":
                self.signature[current] = digest("port", pin)
                stack.pop()
                continue
            if TIE_CELL.match(self.master[inst]):
                self.signature[current] = digest("tie", self.master[inst])
                stack.pop()
                continue
            if self.named(inst):
                self.signature[current] = digest("named", inst, pin)
                stack.pop()
                continue
            inputs = sorted((p, n) for p, (d, n) in self.pins[inst].items() if d == "INPUT")
            missing = [n for _, n in inputs if n not in self.signature]
            if missing:
                stack.extend(missing)
                continue
            parts = [self.master[inst], pin] + [f"{p}={self.signature[n]}" for p, n in inputs]
            self.signature[current] = digest(*parts)
            stack.pop()
        return self.signature[net]

    def simulate(self, functions, width, seed):
        """Values of every net under random boundary values named by seed"""
        mask = (1 << width) - 1
        value = {}

        def boundary(*parts):
            generator = random.Random(digest(seed, *parts))
            return generator.getrandbits(width)

        order = []
        state = {}
        for start in self.driver:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    order.append(net)
                    continue
                if net in state:
                    continue
                state[net] = True
                stack.append((net, True))
                inst, pin = self.driver[net]
                if inst == "port" or self.named(inst) or TIE_CELL.match(self.master[inst]):
                    continue
                for p, (d, n) in self.pins[inst].items():
                    if d == "INPUT" and n not in state and n in self.driver:
                        stack.append((n, False))

        for net in order:
            inst, pin = self.driver[net]
            if inst == "port":
                value[net] = boundary("port", pin)
            elif TIE_CELL.match(self.master[inst]):
                value[net] = mask if self.master[inst].startswith("TIEHI") else 0
            elif self.named(inst):
                value[net] = boundary(inst, pin)
            else:
                cell = self.master[inst]
                if cell not in functions or pin not in functions[cell]:
                    sys.exit(f"no Liberty function for {cell}/{pin}")
                inputs = {p: value.get(n, 0) for p, (d, n) in self.pins[inst].items() if d == "INPUT"}
                value[net] = eval(functions[cell][pin], {}, inputs) & mask
        self.value = value

    def endpoints(self):
        result = {}
        for inst, pins in self.pins.items():
            if not self.named(inst):
                continue
            for pin, (direction, net) in pins.items():
                if direction == "INPUT":
                    result[(inst, pin)] = self.sign(net)
        for port, (direction, net) in self.ports.items():
            if direction == "OUTPUT":
                result[("port", port)] = self.sign(net)
        return result


def read_functions(paths):
    """Output functions of every cell, as Python expressions over its pins"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!\s*([\w]+)", r"(~\1)", text)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def digest(*parts):
    return hashlib.sha1("|".join(parts).encode()).hexdigest()


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="release's synthesized netlist, dumped")
    parser.add_argument("--patched", required=True, help="patched synthesized netlist, dumped")
    parser.add_argument("--routed", required=True, help="release's routed database, dumped")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell libraries with functions")
    parser.add_argument("--width", type=int, default=4096, help="random patterns per net")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--edits", required=True, help="Tcl edits to write")
    parser.add_argument("--report", required=True, help="text report to write")
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    routed = Netlist(args.routed)
    report = []

    # Named cells must match one to one, since only logic between them moves
    base_named = {i for i in base.master if base.named(i)}
    patched_named = {i for i in patched.master if patched.named(i)}
    if base_named != patched_named:
        added = sorted(patched_named - base_named)[:10]
        removed = sorted(base_named - patched_named)[:10]
        sys.exit(f"registers, gates or macros differ: added {added}, removed {removed}")
    for inst in sorted(base_named):
        if base.master[inst] != patched.master[inst]:
            sys.exit(f"{inst} is {base.master[inst]} in the release and {patched.master[inst]} patched")

    functions = read_functions(args.liberty)
    base.simulate(functions, args.width, "eco")
    patched.simulate(functions, args.width, "eco")

    base_ends = base.endpoints()
    patched_ends = patched.endpoints()
    if set(base_ends) != set(patched_ends):
        sys.exit("the two netlists have different endpoints")

    def end_net(netlist, end):
        inst, pin = end
        return netlist.ports[pin][1] if inst == "port" else netlist.pins[inst][pin][1]

    same_structure = [e for e in patched_ends if patched_ends[e] == base_ends[e]]
    changed = sorted(e for e in patched_ends if patched_ends[e] != base_ends[e]
                     and patched.value.get(end_net(patched, e)) != base.value.get(end_net(base, e)))
    report.append(f"endpoints compared {len(patched_ends)}")
    report.append(f"same structure     {len(same_structure)}")
    report.append(f"same simulation    {len(patched_ends) - len(same_structure) - len(changed)}")
    report.append(f"endpoints changed  {len(changed)}")
    for inst, pin in changed:
        report.append(f"  changed endpoint {inst}/{pin}")
    if not changed:
        sys.exit("no endpoint differs: the patch changes no logic")

    # Release nets by signature, with the routed net that their driver drives
    by_signature = {}
    by_value = {}
    mask = (1 << args.width) - 1
    for net in base.driver:
        by_signature.setdefault(base.sign(net), []).append(net)
        if base.value.get(net) not in (None, 0, mask):
            by_value.setdefault(base.value[net], []).append(net)

    def routed_net(base_net):
        inst, pin = base.driver[base_net]
        if inst == "port":
            direction, net = routed.ports.get(pin, (None, None))
            return net
        if inst not in routed.pins or pin not in routed.pins[inst]:
            return None
        direction, net = routed.pins[inst][pin]
        return net if direction == "OUTPUT" else None

    # Walk back each changed cone to logic that the routed database has
    reused = {}
    matched = {}
    new_cells = {}
    new_nets = {}
    order = []

    def resolve(net):
        if net in reused or net in new_nets:
            return
        stack = [net]
        while stack:
            current = stack[-1]
            if current in reused or current in new_nets:
                stack.pop()
                continue
            signature = patched.sign(current)
            found = None
            for candidate in by_signature.get(signature, []) + by_value.get(patched.value.get(current), []):
                found = routed_net(candidate)
                if found is not None:
                    matched[current] = "structure" if candidate in by_signature.get(signature, []) else "simulation"
                    break
            if found is not None:
                reused[current] = found
                stack.pop()
                continue
            inst, pin = patched.driver.get(current, (None, None))
            if inst is None or inst == "port" or patched.named(inst):
                sys.exit(f"net {current} of the patched netlist has no counterpart in the routed database")
            inputs = [n for p, (d, n) in sorted(patched.pins[inst].items()) if d == "INPUT"]
            pending = [n for n in inputs if n not in reused and n not in new_nets]
            if pending:
                stack.extend(pending)
                continue
            if inst not in new_cells:
                new_cells[inst] = f"{args.prefix}_cell_{len(new_cells)}"
                order.append(inst)
            for output_pin, (direction, output_net) in patched.pins[inst].items():
                if direction == "OUTPUT":
                    new_nets[output_net] = f"{args.prefix}_net_{len(new_nets)}"
            stack.pop()

    for inst, pin in changed:
        if inst == "port":
            resolve(patched.ports[pin][1])
        else:
            resolve(patched.pins[inst][pin][1])

    def target(net):
        return new_nets[net] if net in new_nets else reused[net]

    report.append(f"cells added        {len(new_cells)}")
    masters = {}
    for inst in order:
        masters[patched.master[inst]] = masters.get(patched.master[inst], 0) + 1
    for master, count in sorted(masters.items()):
        report.append(f"  {count:4d} {master}")
    report.append(f"nets reused        {len(reused)}")
    report.append(f"  by structure     {sum(1 for n in matched.values() if n == 'structure')}")
    report.append(f"  by simulation    {sum(1 for n in matched.values() if n == 'simulation')}")

    # Edits
    lines = [
        "# Generated by eco/netlist_diff.py from the synthesized netlists; do not edit",
        "set eco_block [ord::get_db_block]",
        "set eco_db [ord::get_db]",
        "set eco_new_cells {}",
        "set eco_endpoints {}",
        "set eco_old_nets {}",
        "",
        "# New nets",
    ]
    for net, name in new_nets.items():
        lines.append(f"odb::dbNet_create $eco_block {name}")
    lines.append("")
    lines.append("# New cells, copied from the patched netlist")
    for inst in order:
        name = new_cells[inst]
        lines.append(f"set cell [odb::dbInst_create $eco_block [$eco_db findMaster {patched.master[inst]}] {name}]")
        lines.append("lappend eco_new_cells $cell")
        for pin, (direction, net) in sorted(patched.pins[inst].items()):
            lines.append(f"[$cell findITerm {pin}] connect [$eco_block findNet {tcl_name(target(net))}]")
    lines.append("")
    lines.append("# Changed endpoints")
    for inst, pin in changed:
        if inst == "port":
            print(f"output port {pin} changed"); continue
        source = target(patched.pins[inst][pin][1])
        lines.append(f"set term [[$eco_block findInst {tcl_name(inst)}] findITerm {pin}]")
        lines.append("lappend eco_old_nets [$term getNet]")
        lines.append("$term disconnect")
        lines.append(f"$term connect [$eco_block findNet {tcl_name(source)}]")
        lines.append("lappend eco_endpoints $term")
    lines.append("")

    with open(args.edits, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.report, "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
