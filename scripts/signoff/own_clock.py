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
LINK_COLUMNS = ["clock", "macro_pin", "side", "register_pin"]
MACRO = "fakeregfile_128x64"
THREADS = os.environ.get("OWN_THREADS", "4")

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
        libs = own_result.lib_files(path, corner)
        # The kit's view has no macro clock delay, so a corner is timed only
        # with the view of make macro-libs, as the flow times it.
        views = sorted(os.path.basename(lib) for lib in libs if os.path.basename(lib).startswith(MACRO))
        if views != [f"{MACRO}_{corner}.lib"]:
            raise CannotRun(f"{path} holds the register-file views {views or 'none'}, "
                            f"not only {MACRO}_{corner}.lib of make macro-libs")
        corners[corner] = libs
    if not corners:
        raise CannotRun("no corner given")
    return corners


def dump(odb, corner, libs, sdc, spef=None, timeout=3600):
    """Pin and macro-link tables of one corner, reused while newer than their inputs."""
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
    links = os.path.join(work, stem + "_links.tsv")
    log = os.path.join(work, stem + ".log")
    inputs = [odb, sdc, PIN_SCRIPT] + ([spef] if spef else [])
    fresh = all(os.path.exists(path) and all(os.path.getmtime(path) > os.path.getmtime(source) for source in inputs)
                for path in (table, links))
    if not fresh:
        for path in (table, links):
            if os.path.exists(path):
                os.remove(path)
        env = {
            "OWN_LIBS": " ".join(libs),
            "OWN_SDC": sdc,
            "OWN_CSV": table,
            "OWN_LINKS": links,
            "OWN_SPEF": spef or "",
            "OWN_LAYER_RC": LAYER_RC,
            "PLATFORM_DIR": os.path.join(own_result.FLOW_HOME, "platforms/asap7"),
        }
        command = ["openroad", "-no_init", "-exit", "-threads", THREADS, "-db", odb, PIN_SCRIPT]
        status = own_result.run(command, log, timeout, env)
        lines = own_result.read_lines(log, "openroad log")
        errors = [line for line in lines if line.startswith("OWN_ERROR") or "[ERROR" in line]
        if status != 0 or errors or not any(line.startswith("OWN_DONE") for line in lines):
            cause = errors[0] if errors else f"exit {status}"
            raise CannotRun(f"clock pin dump at {corner} failed: {cause} (log {log})")
    return table, links, log


def read_table(path, columns):
    with open(path) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        if reader.fieldnames != columns:
            raise CannotRun(f"{path} has columns {reader.fieldnames}")
        return list(reader)


def clock_pins(odb, corner, libs, sdc, spef=None):
    """Rows of every clock-tree pin at one corner. A sink that is neither register nor macro stops it."""
    table, _, log = dump(odb, corner, libs, sdc, spef)
    rows = read_table(table, COLUMNS)
    if not rows:
        raise CannotRun(f"no clock-tree pin found at {corner} (log {log})")
    unknown = [f"{row['pin']} ({row['master']}, {row['clock']})" for row in rows if row["kind"] == "other"]
    if unknown:
        raise CannotRun(f"{len(unknown)} clock sinks at {corner} are neither register nor macro: "
                        + ", ".join(unknown[:10]) + (", ..." if len(unknown) > 10 else "") + f" (table {table})")
    return rows, log


def macro_links(odb, corner, libs, sdc, spef=None):
    """Flops that launch into or capture from each macro clock pin, from the timing graph."""
    _, links, _ = dump(odb, corner, libs, sdc, spef)
    return read_table(links, LINK_COLUMNS)


def number(row, column, table):
    value = row[column]
    try:
        return float(value)
    except ValueError:
        raise CannotRun(f"{row['pin']} has no {column.split('_')[0]} ({value}) in {table}")
