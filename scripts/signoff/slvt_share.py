#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py
# SLVT cells as a share of the standard cells
# ==============================================================================

import argparse
import re

import own_result
from own_result import CannotRun

LIMIT_PCT = 32.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\(", re.M)

parser = argparse.ArgumentParser(description="SLVT share of the standard-cell count")
source = parser.add_mutually_exclusive_group(required=True)
source.add_argument("--odb")
source.add_argument("--netlist")
args = parser.parse_args()


def masters():
    if args.odb:
        rows = own_result.cell_inventory(args.odb)
        return [row["master"] for row in rows if row["type"] != "BLOCK"], args.odb
    own_result.require_file(args.netlist, "netlist")
    with open(args.netlist) as stream:
        return [found.group(1) for found in INSTANCE.finditer(stream.read())], args.netlist


def measure():
    names, origin = masters()
    counted = 0
    slvt = 0
    physical = 0
    for name in names:
        if PHYSICAL.match(name):
            physical += 1
            continue
        flavor = FLAVOR.search(name)
        if not flavor:
            raise CannotRun(f"cell master {name} has no ASAP7 threshold flavor")
        counted += 1
        slvt += flavor.group(1) == "SL"
    if counted == 0:
        raise CannotRun(f"{origin} holds no standard cell")
    share = round(100.0 * slvt / counted, 2)
    detail = (f"{slvt} SLVT of {counted} standard cells in {origin}; {physical} tap, fill and decap "
              f"cells and the macros are not counted")
    return share, LIMIT_PCT, share <= LIMIT_PCT, detail


own_result.main("slvt_share", "SLVT share of cell count (%)", measure)
