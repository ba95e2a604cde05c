# ==============================================================================
# own_result.py
# Result files and run helpers of the own sign-off scripts
# ==============================================================================

import csv
import json
import os
import subprocess
import sys

OUT_DIR = os.environ.get("OWN_DIR", "build/own")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")


class CannotRun(Exception):
    pass


def write(name, figure, value, limit, passed, detail):
    os.makedirs(OUT_DIR, exist_ok=True)
    result = {"figure": figure, "value": value, "limit": limit, "pass": bool(passed), "detail": detail}
    with open(os.path.join(OUT_DIR, name + ".json"), "w") as stream:
        json.dump(result, stream, indent=2)
        stream.write("\n")
    verdict = "PASS" if passed else "FAIL"
    print(f"{verdict}  {name}: {figure} = {value} (limit {limit})")
    for line in detail if isinstance(detail, list) else [detail]:
        print(f"        {line}")
    return 0 if passed else 1


def main(name, figure, measure):
    """Run measure(), which returns (value, limit, passed, detail) or raises CannotRun."""
    try:
        value, limit, passed, detail = measure()
    except CannotRun as problem:
        write(name, figure, None, None, False, f"cannot run: {problem}")
        sys.exit(2)
    sys.exit(write(name, figure, value, limit, passed, detail))


def require_file(path, what):
    if not path or not os.path.isfile(path):
        raise CannotRun(f"{what} {path or '(none given)'} is missing")
    return path


def run(command, log, timeout, env=None):
    """Run a tool with its output in log. A time-out or a failed start cannot run."""
    os.makedirs(os.path.dirname(log) or ".", exist_ok=True)
    merged = dict(os.environ, **(env or {}))
    try:
        with open(log, "w") as stream:
            done = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=timeout, env=merged)
    except FileNotFoundError:
        raise CannotRun(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} still running after {timeout} s (log {log})")
    return done.returncode


def read_lines(path, what):
    require_file(path, what)
    with open(path) as stream:
        return stream.read().splitlines()


def lib_files(list_file, corner):
    """Liberty files of one corner, from a list written by the flow's print- target."""
    files = []
    for line in read_lines(list_file, f"{corner} Liberty list"):
        if not line.strip():
            continue
        name, _, value = line.partition(":")
        if not value:
            raise CannotRun(f"unparsed line in {list_file}: {line}")
        files.extend(value.split())
    if not files:
        raise CannotRun(f"{list_file} names no Liberty file")
    for path in files:
        require_file(path, "Liberty file")
    return files


def cell_inventory(odb, timeout=1800):
    """Rows of every instance of a database: instance, master, type, area_um2, source."""
    require_file(odb, "database")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_inventory.tcl")
    work = os.path.join(OUT_DIR, "inventory")
    stem = os.path.basename(odb).rsplit(".", 1)[0]
    table = os.path.join(work, stem + ".tsv")
    log = os.path.join(work, stem + ".log")
    if os.path.exists(table):
        os.remove(table)
    status = run(["openroad", "-no_init", "-exit", "-threads", "1", "-db", odb, script], log, timeout,
                 {"OWN_CSV": table})
    lines = read_lines(log, "openroad log")
    if status != 0 or not any(line.startswith("OWN_DONE") for line in lines):
        errors = [line for line in lines if "ERROR" in line]
        raise CannotRun(f"inventory of {odb} failed: {errors[0] if errors else f'exit {status}'} (log {log})")
    with open(table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != ["instance", "master", "type", "area_um2", "source"]:
            raise CannotRun(f"{table} has columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        raise CannotRun(f"{odb} holds no instance")
    return rows
