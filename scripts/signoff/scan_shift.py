#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py
# Shift simulation through every scan chain of a stitched netlist
# ==============================================================================

import argparse
import os
import re

import own_netlist
import own_result
from own_result import CannotRun

BENCH = "sim/csa_scan_bench.sv"
MACRO_MODEL = "sim/fakeregfile_128x64.sv"
CHAINS = 16
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", re.M)
RESULT = re.compile(r"^SCAN_CHAIN chain=(\d+) length=(\d+) invert=(\d) checked=(\d+) mismatches=(\d+)$")

parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--name", default="scan_shift")
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

work = os.path.join(own_result.OUT_DIR, args.name)


def read_netlist():
    with open(own_result.require_file(args.netlist, "netlist")) as stream:
        text = stream.read()
    drivers = {}
    pins = {}
    for found in INSTANCE.finditer(text):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        pins[name] = (cell, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, pin)
    aliases = dict(ASSIGN.findall(text))
    if not pins:
        raise CannotRun(f"no cell instance parsed in {args.netlist}")
    return drivers, pins, aliases


def trace(chain, drivers, pins, aliases):
    """Walk back from scan_out to scan_in: (flops, inverted) or a reason for a break."""
    net = f"scan_out[{chain}]"
    flops = 0
    inverted = 0
    for _ in range(len(pins) + len(aliases) + 1):
        if net == f"scan_in[{chain}]":
            return flops, inverted, None
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return flops, inverted, f"net {net} has no driver"
        name, pin = drivers[net]
        cell, connections = pins[name]
        if cell.startswith("SDF") and pin == "QN":
            flops += 1
            inverted ^= 1
            net = connections.get("SI", "")
        elif cell.startswith("DLL") and pin == "Q":
            # A lockup latch is open in the low phase and adds no shift cycle
            net = connections.get("D", "")
        elif re.match(r"^(BUF|HB)", cell):
            net = connections.get("A", "")
        elif cell.startswith("INV"):
            inverted ^= 1
            net = connections.get("A", "")
        else:
            return flops, inverted, f"reaches {cell} {name} at {net}"
    return flops, inverted, "the walk loops"


def measure():
    own_result.require_file(BENCH, "bench")
    drivers, pins, aliases = read_netlist()
    chains = {}
    broken = []
    for chain in range(CHAINS):
        flops, inverted, problem = trace(chain, drivers, pins, aliases)
        if problem or flops == 0:
            broken.append(f"chain {chain} is not stitched from scan_in to scan_out: "
                          f"{problem or 'no scan flop on it'} after {flops} flops")
        chains[chain] = (flops, inverted)
    if broken:
        return None, "every chain shifts", False, broken

    os.makedirs(work, exist_ok=True)
    chain_file = os.path.join(work, "chains.hex")
    with open(chain_file, "w") as stream:
        for chain in range(CHAINS):
            flops, inverted = chains[chain]
            stream.write(f"{(inverted << 16) | flops:08x}\n")

    copy = os.path.join(work, "netlist.v")
    own_netlist.prepare(args.netlist, copy)
    image = os.path.join(work, "bench.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-s", "csa_scan_bench", "-o", image, BENCH, copy]
    command += own_netlist.cell_models() + [MACRO_MODEL]
    status = own_result.run(command, os.path.join(work, "compile.log"), args.timeout)
    if status != 0 or not os.path.exists(image):
        raise CannotRun(f"iverilog failed (exit {status}, log {work}/compile.log)")
    log = os.path.join(work, "run.log")
    status = own_result.run(["vvp", "-n", image, f"+chains={chain_file}"], log, args.timeout)
    lines = own_result.read_lines(log, "simulation log")
    results = {}
    for line in lines:
        found = RESULT.match(line)
        if found:
            chain, length, invert, checked, mismatches = (int(value) for value in found.groups())
            results[chain] = (length, invert, checked, mismatches)
    if status != 0 or sorted(results) != list(range(CHAINS)):
        raise CannotRun(f"the bench reported {len(results)} of {CHAINS} chains (exit {status}, log {log})")

    failed = [chain for chain, (_, _, checked, mismatches) in results.items() if mismatches or checked == 0]
    lengths = [length for length, _, _, _ in results.values()]
    detail = [f"{sum(lengths)} scan flops in {CHAINS} chains of {min(lengths)} to {max(lengths)}, "
              f"{sum(invert for _, invert, _, _ in results.values())} inverting, from {args.netlist} (log {log})"]
    for chain in failed:
        length, invert, checked, mismatches = results[chain]
        detail.append(f"chain {chain}: {mismatches} of {checked} bits wrong after {length} flops")
    detail += [line for line in lines if line.startswith("SCAN_MISMATCH")][:8]
    return len(failed), 0, not failed, detail


own_result.main(args.name, "scan chains failing the shift", measure)
