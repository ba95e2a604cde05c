#!/usr/bin/env python3
# ==============================================================================
# hold_buffer_area.py
# Hold buffers as a share of the standard-cell area
# ==============================================================================

import argparse
import glob
import os
import re

import own_result
from own_result import CannotRun

LIMIT_PCT = 10.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# OpenROAD's repair_timing names each hold buffer holdN, marks it with the
# TIMING source type and takes a buffer or delay cell as its master.
HOLD_NAME = re.compile(r"^hold\d+$")
HOLD_MASTER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
REPAIRED = re.compile(r"RSZ-00(32|33|46)\]")
STAGE = re.compile(r"^(\d+)_")

parser = argparse.ArgumentParser(description="Hold buffer area share")
parser.add_argument("--odb", required=True)
parser.add_argument("--logs", required=True, help="the flow's log folder of this run")
args = parser.parse_args()


def repair_record():
    """Hold buffers that the flow reports inserting up to the database's stage."""
    if not os.path.isdir(args.logs):
        raise CannotRun(f"log folder {args.logs} is missing")
    stage = STAGE.match(os.path.basename(args.odb))
    last = int(stage.group(1)) if stage else 99
    inserted = 0
    mentions = 0
    for path in sorted(glob.glob(os.path.join(args.logs, "*.log"))):
        found = STAGE.match(os.path.basename(path))
        if found and int(found.group(1)) > last:
            continue
        with open(path, errors="replace") as stream:
            for line in stream:
                if REPAIRED.search(line):
                    mentions += 1
                count = INSERTED.search(line)
                if count:
                    inserted += int(count.group(1))
    return inserted, mentions


def measure():
    rows = own_result.cell_inventory(args.odb)
    inserted, mentions = repair_record()
    total = 0.0
    hold = 0.0
    count = 0
    for row in rows:
        if row["type"] == "BLOCK" or PHYSICAL.match(row["master"]):
            continue
        area = float(row["area_um2"])
        total += area
        if HOLD_NAME.match(row["instance"]) and HOLD_MASTER.match(row["master"]) and row["source"] == "TIMING":
            hold += area
            count += 1
    if total == 0:
        raise CannotRun(f"{args.odb} holds no standard cell")
    if count == 0 and inserted > 0:
        raise CannotRun(f"the flow logs report {inserted} hold buffers inserted, "
                        f"but none is recognised in {args.odb}")
    if count == 0 and mentions == 0:
        raise CannotRun(f"no hold buffer in {args.odb} and no hold repair in {args.logs}, "
                        f"so it cannot be told whether repair ran")
    share = round(100.0 * hold / total, 2)
    detail = (f"{count} hold buffers of {hold:.1f} um2 in {total:.1f} um2 of standard cells "
              f"(tap, fill, decap and macros left out); the flow logs report {inserted} inserted. "
              f"A hold buffer is an instance named holdN with a BUF or HB master and the TIMING source type")
    return share, LIMIT_PCT, share < LIMIT_PCT, detail


own_result.main("hold_buffer_area", "hold buffer share of cell area (%)", measure)
