#!/usr/bin/env python3
# ==============================================================================
# drop_arcs.py
# Timing view with the arcs of one pin removed
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from macro_lib import GROUP, closing, without_comments

parser = argparse.ArgumentParser(description="Writes a timing view without the timing groups of one pin")
parser.add_argument("view")
parser.add_argument("pin")
parser.add_argument("output")
args = parser.parse_args()

with open(args.view) as stream:
    text = stream.read()
plain = without_comments(text)

spans = []
for header in GROUP.finditer(plain):
    if header.group(1) == "pin" and header.group(2).strip().strip("\"") == args.pin:
        end = closing(plain, header.end())
        spans += [(timing.start() + header.end(), closing(plain, header.end() + timing.end()))
                  for timing in GROUP.finditer(plain[header.end():end]) if timing.group(1) == "timing"]
if not spans:
    sys.exit(f"drop_arcs: {args.view} has no timing group on pin {args.pin}")
for start, end in sorted(spans, reverse=True):
    text = text[:start] + text[end:]

with open(args.output, "w") as stream:
    stream.write(text)
print(f"{args.output}: {len(spans)} timing groups of {args.pin} removed")
