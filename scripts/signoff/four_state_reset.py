#!/usr/bin/env python3
# ==============================================================================
# four_state_reset.py
# Unknown control outputs after the minimum reset
# ==============================================================================

import argparse
import json
import os
import re

import own_netlist
import own_result
from own_result import CannotRun

BENCH = "sim/csa_reset_bench.sv"
MACRO_MODEL = "sim/fakeregfile_128x64.sv"
GATE_MODEL = "sim/ICGx2_ASAP7_75t_R.sv"
SUMMARY = re.compile(r"^RESET_BENCH samples=(\d+) unknown=(\d+) events=(\d+) "
                     r"rate_updates=(\d+) weight_vectors=(\d+)$")
EVENTS_SENT = 10

parser = argparse.ArgumentParser(description="Icarus four-state check of the control outputs after reset")
parser.add_argument("--design", default="design.json")
parser.add_argument("--files", nargs="+", help="RTL files in place of design.json's list")
parser.add_argument("--netlist", help="run on this synthesized or final netlist instead of the RTL")
parser.add_argument("--name", help="result name (default four_state_reset, or four_state_reset_netlist)")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

name = args.name or ("four_state_reset_netlist" if args.netlist else "four_state_reset")
work = os.path.join(own_result.OUT_DIR, name)


def sources():
    if args.netlist:
        own_result.require_file(args.netlist, "netlist")
        copy = os.path.join(work, "netlist.v")
        flops = own_netlist.prepare(args.netlist, copy)
        if flops == 0:
            raise CannotRun(f"{args.netlist} holds no flip-flop of the kit")
        return [copy] + own_netlist.cell_models() + [MACRO_MODEL], []
    if args.files:
        files = args.files
        includes = []
    else:
        with open(own_result.require_file(args.design, "design file")) as stream:
            design = json.load(stream)
        files = design.get("files", [])
        includes = design.get("inc", [])
        if not files:
            raise CannotRun(f"{args.design} lists no source files")
    for path in files:
        own_result.require_file(path, "source file")
    return [MACRO_MODEL, GATE_MODEL] + files, includes


def measure():
    own_result.require_file(BENCH, "bench")
    files, includes = sources()
    os.makedirs(work, exist_ok=True)
    image = os.path.join(work, "bench.vvp")
    if os.path.exists(image):
        os.remove(image)

    command = ["iverilog", "-g2012", "-s", "csa_reset_bench", "-o", image]
    command += [f"-I{path}" for path in includes] + [BENCH] + files
    status = own_result.run(command, os.path.join(work, "compile.log"), args.timeout)
    if status != 0 or not os.path.exists(image):
        raise CannotRun(f"iverilog failed (exit {status}, log {work}/compile.log)")

    log = os.path.join(work, "run.log")
    status = own_result.run(["vvp", "-n", image], log, args.timeout)
    lines = own_result.read_lines(log, "simulation log")
    summary = [SUMMARY.match(line) for line in lines]
    summary = [found for found in summary if found]
    if status != 0 or len(summary) != 1:
        raise CannotRun(f"the bench gave no summary line (exit {status}, log {log})")
    samples, unknown, events, rates, weights = (int(value) for value in summary[0].groups())
    if samples == 0:
        raise CannotRun("the bench sampled no output")

    problems = [line for line in lines if line.startswith("UNKNOWN ")]
    detail = [f"{samples} samples of ev_ready, rate_valid, wt_valid, ahb_hreadyout and ahb_hresp, "
              f"{events} events accepted, {rates} rate updates, {weights} weight vectors (log {log})"]
    passed = unknown == 0
    if events < EVENTS_SENT:
        passed = False
        detail.append(f"only {events} of {EVENTS_SENT} events were accepted")
    detail += problems
    return unknown, 0, passed, detail


own_result.main(name, "unknown control output samples after reset", measure)
