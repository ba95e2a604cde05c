#!/usr/bin/env python3
# ==============================================================================
# pending_rows.py
# Pending-list rows for the missed own figures
# ==============================================================================

import argparse
import glob
import json
import os
import sys

parser = argparse.ArgumentParser(description="Rows for tb/pending from build/own/*.json")
parser.add_argument("--dir", default="build/own")
parser.add_argument("--expect", nargs="*", default=[], help="result names that must be present")
args = parser.parse_args()

paths = sorted(glob.glob(os.path.join(args.dir, "*.json")))
if not paths and not args.expect:
    print(f"pending_rows: no result in {args.dir}", file=sys.stderr)
    sys.exit(2)

unreadable = 0
present = {os.path.basename(path)[:-len(".json")] for path in paths}
for name in args.expect:
    if name not in present:
        print(f"own_{name}  no result, the script did not run to its end")
        unreadable += 1
for path in paths:
    name = os.path.basename(path)[:-len(".json")]
    try:
        with open(path) as stream:
            result = json.load(stream)
        passed = result["pass"]
        figure = result["figure"]
        value = result["value"]
        limit = result["limit"]
        detail = result["detail"]
    except (OSError, ValueError, KeyError) as problem:
        print(f"own_{name}  result file cannot be read ({problem})")
        unreadable += 1
        continue
    if passed:
        continue
    cause = detail[-1] if isinstance(detail, list) else detail
    if isinstance(value, dict):
        value = max(value.values())
    if isinstance(limit, dict):
        limit = "the constraints' limit"
    if value is None:
        print(f"own_{name}  {figure}, {cause}")
    else:
        print(f"own_{name}  {figure} is {value} against {limit}, {cause}")
sys.exit(1 if unreadable else 0)
