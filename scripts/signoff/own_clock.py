# ==============================================================================
# own_clock.py
# Clock-tree pin dumps, one openroad session a corner
# ==============================================================================

import csv
import hashlib
import os

import own_result
from own_result import CannotRun

SCRIPT_DIR = os.path.dirname(os.path.abspath(__file__))
PIN_SCRIPT = os.path.join(SCRIPT_DIR, "clock_pins.tcl")
LAYER_RC = "flow/scripts/layer_rc.tcl"
COLUMNS = ["clock", "pin", "master", "kind", "x_um", "y_um", "arrival_ps", "slew_ps"]

# Clock delay inside the macro from its clock pin, by corner (Timberline-CSA
# Specification, section 14)
MACRO_DELAY_PS = {"slow": 140.0, "typical": 103.0, "fast": 81.0}


def corner_lists(pairs):
    """CORNER=FILE pairs, each file a Liberty list from the flow's print- target."""
    corners = {}
    for pair in pairs or []:
        corner, _, path = pair.partition("=")
        if not path:
            raise CannotRun(f"corner '{pair}' is not CORNER=FILE")
        corners[corner] = own_result.lib_files(path, corner)
    if not corners:
        raise CannotRun("no corner given")
    return corners


def clock_pins(odb, corner, libs, sdc, spef=None, timeout=3600):
    """Rows of every clock-tree pin at one corner, reused while newer than its inputs."""
    own_result.require_file(odb, "database")
    own_result.require_file(sdc, "constraints")
    if spef:
        own_result.require_file(spef, "parasitics")
    work = os.path.join(own_result.OUT_DIR, "clock_pins")
    # Databases of different runs share file names, so the key holds the paths
    key = "\n".join([os.path.abspath(odb), os.path.abspath(sdc), os.path.abspath(spef or ""), corner] + libs)
    digest = hashlib.sha256(key.encode()).hexdigest()[:12]
    stem = f"{os.path.basename(odb).rsplit('.', 1)[0]}_{os.path.basename(sdc).rsplit('.', 1)[0]}_{corner}_{digest}"
    table = os.path.join(work, stem + ".tsv")
    log = os.path.join(work, stem + ".log")
    inputs = [odb, sdc, PIN_SCRIPT] + ([spef] if spef else [])
    fresh = os.path.exists(table) and all(os.path.getmtime(table) > os.path.getmtime(path) for path in inputs)
    if not fresh:
        if os.path.exists(table):
            os.remove(table)
        env = {
            "OWN_LIBS": " ".join(libs),
            "OWN_SDC": sdc,
            "OWN_CSV": table,
            "OWN_SPEF": spef or "",
            "OWN_LAYER_RC": LAYER_RC,
            "PLATFORM_DIR": os.path.join(own_result.FLOW_HOME, "platforms/asap7"),
        }
        command = ["openroad", "-no_init", "-exit", "-threads", "4", "-db", odb, PIN_SCRIPT]
        status = own_result.run(command, log, timeout, env)
        lines = own_result.read_lines(log, "openroad log")
        errors = [line for line in lines if line.startswith("OWN_ERROR") or "[ERROR" in line]
        if status != 0 or errors or not any(line.startswith("OWN_DONE") for line in lines):
            cause = errors[0] if errors else f"exit {status}"
            raise CannotRun(f"clock pin dump at {corner} failed: {cause} (log {log})")
    with open(table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != COLUMNS:
            raise CannotRun(f"{table} has columns {reader.fieldnames}")
        rows = list(reader)
    if not rows:
        raise CannotRun(f"no clock-tree pin found at {corner} (log {log})")
    return rows, log


def number(row, column, table):
    value = row[column]
    try:
        return float(value)
    except ValueError:
        raise CannotRun(f"{row['pin']} has no {column.split('_')[0]} ({value}) in {table}")
