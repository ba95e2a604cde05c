#!/usr/bin/env python3
# ==============================================================================
# def_splice.py
# Routed nets spliced into the patched DEF
# ==============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"def_splice: {message}")


def read_statements(path):
    """Lines of the NETS section, grouped by net, in file order"""
    with open(path) as handle:
        lines = handle.readlines()
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None or end < start:
        fail(f"{path}: no NETS section")

    statements = {}
    name = None
    body = []
    for number in range(start + 1, end):
        line = lines[number]
        text = line.strip()
        if name is None:
            match = re.match(r"^- (\S+)", text)
            if not match:
                fail(f"{path}:{number + 1}: expected a net, read '{text[:60]}'")
            name = match.group(1)
            body = [line]
        else:
            body.append(line)
        if text.endswith(";"):
            statements[name] = (body, len(statements))
            name = None
    if name is not None:
        fail(f"{path}: net {name} is not closed before END NETS")
    return lines, start, end, statements


def connections(body):
    """Pins of a net statement, ahead of its first '+'"""
    text = " ".join(line.strip() for line in body)
    head = text.split(" + ")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="DEF of the patched database")
    parser.add_argument("--routed", required=True, help="DEF of the scratch route")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]
    if not names:
        fail(f"{args.nets}: no nets")

    lines, start, end, patched = read_statements(args.patched)
    _, _, _, routed = read_statements(args.routed)

    replaced = {}
    for name in names:
        if name not in patched:
            fail(f"net {name} is not among the patched DEF's nets")
        if name not in routed:
            fail(f"net {name} is not among the routed DEF's regular nets")
        body = routed[name][0]
        if connections(body) != connections(patched[name][0]):
            fail(f"net {name} connects other pins in the routed DEF")
        if not any("+ ROUTED" in line for line in body):
            fail(f"net {name} has no wires in the routed DEF")
        replaced[name] = body

    # Unchanged nets are copied line by line
    out = lines[: start + 1]
    for name, (body, _) in sorted(patched.items(), key=lambda item: item[1][1]):
        out.extend(replaced.get(name, body))
    out.extend(lines[end:])
    with open(args.out, "w") as handle:
        handle.writelines(out)

    print(f"def_splice: {len(replaced)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
