#!/usr/bin/env python3
# ==============================================================================
# mutate.py
# Faulty copies of an ECO's DEF
# ==============================================================================

import argparse
import re
import sys


def net_starts(lines):
    inside = False
    for number, line in enumerate(lines):
        text = line.strip()
        if re.match(r"^NETS \d+ ;", text):
            inside = True
        elif text.startswith("END NETS"):
            return
        elif inside and text.startswith("- "):
            yield number, text.split()[1]


def routed_line(lines, start):
    for number in range(start, len(lines)):
        if "+ ROUTED" in lines[number]:
            return number
        if lines[number].rstrip().endswith(";"):
            return None
    return None


def shift_first_point(line):
    match = re.search(r"\( (-?\d+) (-?\d+)", line)
    moved = int(match.group(1)) + 36
    return line[:match.start(1)] + str(moved) + line[match.end(1):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=["clock_moved", "held_layer", "stray_net", "truncated"])
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--nets", required=True, help="expected nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        lines = handle.readlines()
    with open(args.nets) as handle:
        expected = {line.strip() for line in handle if line.strip()}

    done = None
    if args.fault == "truncated":
        lines = [line for line in lines if not line.startswith("END NETS")]
        done = "END NETS"
    for number, name in net_starts(lines) if done is None else []:
        routed = routed_line(lines, number)
        if routed is None:
            continue
        clock = any("+ USE CLOCK" in lines[n] for n in range(number, routed + 1))
        if args.fault == "clock_moved" and clock:
            lines[routed] = shift_first_point(lines[routed])
        elif args.fault == "stray_net" and not clock and name not in expected:
            lines[routed] = shift_first_point(lines[routed])
        elif args.fault == "held_layer" and name in expected:
            x, y = re.search(r"\( (-?\d+) (-?\d+)", lines[routed]).groups()
            lines.insert(routed + 1, f"      NEW M6 ( {x} {y} ) ( {int(x) + 540} * )\n")
        else:
            continue
        done = name
        break
    if done is None:
        sys.exit(f"mutate: no net for {args.fault}")

    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"{args.fault}: {done}")


if __name__ == "__main__":
    main()
