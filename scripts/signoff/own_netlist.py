# ==============================================================================
# own_netlist.py
# Gate-level netlist preparation for Icarus runs
# ==============================================================================

import glob
import os
import re

from own_result import FLOW_HOME, CannotRun

CELL_DIR = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
FLOP_OUTPUT_DELAY_NS = 0.010

INSTANCE = re.compile(r"\b((?:DFF|SDF)\w*_ASAP7_75t_R)(\s+)(\\\S+\s|\w+)(\s*)\((.*?)\);", re.S)
FLOP_OUTPUT = re.compile(r"(\.QN?\(\s*)(\\\S+\s|[\w$]+(?:\[\d+\])?)(\s*\))")
MODULE_HEAD = re.compile(r"\bmodule\s+\w+\s*\(.*?\);", re.S)


def cell_models():
    files = sorted(glob.glob(os.path.join(CELL_DIR, "asap7sc7p5t_*.v")))
    if not files:
        raise CannotRun(f"no cell models under {CELL_DIR}")
    return files


def prepare(netlist, copy):
    """Write a copy of the netlist that Icarus can run on the kit's cell models."""
    with open(netlist) as stream:
        text = stream.read()
    if not MODULE_HEAD.search(text):
        raise CannotRun(f"{netlist} holds no module")

    # The kit ships cell models for RVT only. LVT and SLVT cells have the same
    # function, so they are renamed to their RVT twins.
    text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)

    # Taps, fill and decaps have no function and no cell model
    text = re.sub(r"^\s*(TAPCELL|FILLER|FILLERxp5|DECAP)\w*\s+\S+\s*\(\s*\);\s*$", "", text, flags=re.M)

    # The cell models have no delay, and the clock tree's buffers add delta
    # cycles only. A flop behind a deeper branch would then sample data that
    # a shallower flop has already changed, so every flop output is given a
    # small transport delay.
    count = 0

    def delay_module(module):
        nonlocal count
        outputs = []

        def delay_output(match):
            cell, space, name, gap, body = match.groups()
            found = FLOP_OUTPUT.search(body)
            if not found:
                return match.group(0)
            wire = f"own_flop_q_{count + len(outputs)}"
            outputs.append((wire, found.group(2).strip()))
            body = body[:found.start()] + found.group(1) + wire + found.group(3) + body[found.end():]
            return f"{cell}{space}{name}{gap}({body});"

        text = INSTANCE.sub(delay_output, module.group(0))
        count += len(outputs)
        if not outputs:
            return text
        head = MODULE_HEAD.search(text)
        wires = "".join(f"  wire {wire};\n" for wire, _ in outputs)
        assigns = "".join(f"  assign #({FLOP_OUTPUT_DELAY_NS}) {net} = {wire};\n" for wire, net in outputs)
        end = text.rfind("endmodule")
        return text[:head.end()] + "\n" + wires + text[head.end():end] + assigns + text[end:]

    text = re.sub(r"\bmodule\b.*?\bendmodule\b", delay_module, text, flags=re.S)

    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as stream:
        stream.write("`timescale 1ns / 1ps\n")
        stream.write(text)
    return count
