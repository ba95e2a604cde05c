#!/usr/bin/env python3
# ==============================================================================
# design_copy.py
# Design file of the patched copy
# ==============================================================================
"""Writes the design file of the patched copy: the release's design file with
every RTL, model and bench path moved under the copy's folder. Paths to
files that the patches leave alone (documents, constraints) stay as they are.
"""

import json
import os
import sys

PATCHED = ("rtl/", "model/", "tb/")


def moved(path, folder):
    return os.path.join(folder, path) if path.startswith(PATCHED) else path


def main():
    source, folder, target = sys.argv[1:4]
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [moved(path, folder) for path in design["files"]]
    design["bench"]["files"] = [moved(path, folder) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"], folder)
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(target) or open(target).read() != text:
        with open(target, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
