#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py
# Layer RC fitted to a routed layout's extraction
# ==============================================================================

import argparse
import math
import os
import statistics
import sys


class Failure(Exception):
    pass


LENGTH_BINS = [(1, 10), (10, 25), (25, 50), (50, 100), (100, math.inf)]


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def read_spef(path, listed=True):
    """Total, coupling and resistance of every net, in fF and ohm."""
    try:
        stream = open(path)
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    names = {}
    nets = {}
    scale = {}
    flow = ""
    net = None
    section = None
    number = 0
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if net is None:
                if key in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                    scale[key] = float(fields[1]) * UNITS.get(fields[2].upper(), math.nan)
                elif key == "*DESIGN_FLOW":
                    flow = line
                elif key == "*NAME_MAP":
                    section = "map"
                elif key == "*D_NET":
                    if len(fields) != 3:
                        raise Failure(f"{path}:{number}: cannot parse {line.strip()}")
                    name = plain(names.get(fields[1], fields[1]))
                    try:
                        net = [name, float(fields[2]), 0.0, 0.0, 0.0]
                    except ValueError:
                        raise Failure(f"{path}:{number}: net {name} has no total capacitance")
                    section = None
                elif section == "map" and key.startswith("*") and len(fields) == 2:
                    names[key] = fields[1]
                elif key.startswith("*") and section == "map":
                    section = None
                continue

            if key in ("*CONN", "*CAP", "*RES"):
                section = key
            elif key == "*END":
                name, total, ground, coupling, resistance = net
                if listed and abs(ground + coupling - total) > 1e-3 * total + 1e-9:
                    raise Failure(f"{path}:{number}: net {name} lists {ground + coupling:.6g} of its "
                                  f"{total:.6g} capacitance")
                nets[name] = (total, coupling, resistance)
                net = None
                section = None
            elif section == "*CAP" or section == "*RES":
                try:
                    value = float(fields[-1])
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()} in net {net[0]}")
                if section == "*RES" and len(fields) == 4:
                    net[4] += value
                elif section == "*CAP" and len(fields) == 3:
                    net[2] += value
                elif section == "*CAP" and len(fields) == 4:
                    net[3] += value
                else:
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()} in net {net[0]}")
            elif section != "*CONN" or key not in ("*P", "*I", "*N"):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()} in net {net[0]}")
    if net is not None:
        raise Failure(f"{path} ends inside net {net[0]}, so it is cut short")
    if not nets:
        raise Failure(f"{path} holds no net")
    for key in ("*C_UNIT", "*R_UNIT"):
        if not scale.get(key) or math.isnan(scale[key]):
            raise Failure(f"{path} gives no usable {key}")
    # OpenRCX writes wire capacitance only. Pin capacitance in the totals would
    # need the libraries to take it off again.
    if "PIN_CAP NONE" not in flow:
        raise Failure(f"{path} does not declare PIN_CAP NONE")
    farad = scale["*C_UNIT"]
    ohm = scale["*R_UNIT"]
    return {name: (total * farad, coupling * farad, resistance * ohm)
            for name, (total, coupling, resistance) in nets.items()}


# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------

def read_table(path, what):
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2:
        raise Failure(f"{path} holds no {what}")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise Failure(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        rows.append(dict(zip(header, fields)))
    return header, rows


def read_wires(path):
    header, rows = read_table(path, "routed net")
    layers = [name for name in header[3:] if name.startswith("M")]
    cuts = [name for name in header[3:] if name.startswith("V")]
    nets = {}
    for row in rows:
        try:
            lengths = {layer: float(row[layer]) for layer in layers}
            vias = {cut: int(row[cut]) for cut in cuts}
        except ValueError:
            raise Failure(f"{path}: cannot parse the wire of net {row['net']}")
        nets[plain(row["net"])] = (row["class"], lengths, vias)
    return layers, cuts, nets


# ------------------------------------------------------------------------------
# Least squares
# ------------------------------------------------------------------------------

def eigenvalues(matrix):
    """Eigenvalues of a small symmetric matrix by Jacobi rotations."""
    size = len(matrix)
    a = [row[:] for row in matrix]
    for _ in range(100):
        off = sum(a[i][j] ** 2 for i in range(size) for j in range(size) if i != j)
        if off < 1e-22:
            break
        for p in range(size - 1):
            for q in range(p + 1, size):
                if abs(a[p][q]) < 1e-300:
                    continue
                theta = (a[q][q] - a[p][p]) / (2 * a[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1))
                c = 1 / math.sqrt(t * t + 1)
                s = t * c
                for k in range(size):
                    akp, akq = a[k][p], a[k][q]
                    a[k][p], a[k][q] = c * akp - s * akq, s * akp + c * akq
                for k in range(size):
                    apk, aqk = a[p][k], a[q][k]
                    a[p][k], a[q][k] = c * apk - s * aqk, s * apk + c * aqk
    return [a[i][i] for i in range(size)]


def solve(matrix, vector):
    size = len(vector)
    a = [matrix[i][:] + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(a[row][column]))
        a[column], a[pivot] = a[pivot], a[column]
        for row in range(column + 1, size):
            factor = a[row][column] / a[column][column]
            for k in range(column, size + 1):
                a[row][k] -= factor * a[column][k]
    result = [0.0] * size
    for row in reversed(range(size)):
        result[row] = (a[row][size] - sum(a[row][k] * result[k] for k in range(row + 1, size))) / a[row][row]
    return result


def inverse(matrix):
    size = len(matrix)
    columns = [solve(matrix, [1.0 if i == j else 0.0 for i in range(size)]) for j in range(size)]
    return [[columns[j][i] for j in range(size)] for i in range(size)]


def least_squares(samples, columns, weighted, limit, what):
    """Weighted least squares through the origin. A sample is (x dict, y, length)."""
    size = len(columns)
    gram = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for x, y, length in samples:
        weight = 1 / length if weighted else 1.0
        row = [x[name] for name in columns]
        for i in range(size):
            if row[i] == 0:
                continue
            right[i] += weight * row[i] * y
            for j in range(size):
                gram[i][j] += weight * row[i] * row[j]
    for i, name in enumerate(columns):
        if gram[i][i] <= 0:
            raise Failure(f"{what}: no net uses {name}, so the fit is ill-conditioned")

    # Columns scaled to unit norm, so that microns and via counts compare
    norm = [math.sqrt(gram[i][i]) for i in range(size)]
    scaled = [[gram[i][j] / (norm[i] * norm[j]) for j in range(size)] for i in range(size)]
    values = eigenvalues(scaled)
    condition = math.sqrt(max(values) / min(values)) if min(values) > 0 else math.inf
    if condition > limit:
        raise Failure(f"{what}: condition number {condition:.3g} is above {limit:g}, so the fit is ill-conditioned")
    solution = [value / norm[i] for i, value in enumerate(solve(scaled, [right[i] / norm[i] for i in range(size)]))]

    residual = 0.0
    for x, y, length in samples:
        weight = 1 / length if weighted else 1.0
        residual += weight * (y - sum(solution[i] * x[name] for i, name in enumerate(columns))) ** 2
    variance = residual / max(len(samples) - size, 1)
    covariance = inverse(scaled)
    errors = [math.sqrt(max(covariance[i][i], 0) * variance) / norm[i] for i in range(size)]
    return dict(zip(columns, solution)), dict(zip(columns, errors)), condition


def fit_positive(data, columns, options, what):
    """Weighted fit, its plain twin, and the spread of estimate over extraction."""
    values, errors, condition = least_squares(data, columns, True, options.max_condition, what)
    plain_values, _, _ = least_squares(data, columns, False, math.inf, what)
    for name, value in values.items():
        if value <= 0:
            raise Failure(f"{what}: {name} fitted to {value:.4g}, not a positive value")
    ratios = []
    for x, y, _ in data:
        estimate = sum(values[name] * x[name] for name in columns)
        if y > 0 and estimate > 0:
            ratios.append(estimate / y)
    return values, errors, plain_values, condition, spread(ratios)


def length_bin(length):
    for low, high in LENGTH_BINS:
        if low <= length < high:
            return f"{low} to {high} um" if high < math.inf else f"{low} um and over"
    return None


def spread(values):
    values = sorted(values)
    if not values:
        return math.nan, math.nan, math.nan
    pick = lambda share: values[min(int(share * len(values)), len(values) - 1)]
    return pick(0.1), statistics.median(values), pick(0.9)


# ------------------------------------------------------------------------------
# Fit
# ------------------------------------------------------------------------------

def command_fit(options):
    layers, cuts, wires = read_wires(options.wires)
    parasitics = read_spef(options.spef)
    missing = [name for name in wires if name not in parasitics]
    if missing:
        raise Failure(f"{len(missing)} routed nets have no parasitics in {options.spef}, first {missing[0]}")

    nets = {"signal": [], "clock": []}
    for name, (kind, lengths, vias) in wires.items():
        length = sum(lengths.values())
        if length < options.min_length:
            continue
        capacitance, coupling, resistance = parasitics[name]
        nets[kind].append((name, lengths, vias, length, capacitance, coupling, resistance))
    for kind in nets:
        if len(nets[kind]) < options.min_nets:
            raise Failure(f"{len(nets[kind])} {kind} nets of at least {options.min_length} um, "
                          f"fewer than {options.min_nets}")

    # Signal nets first, since a layer that carries little clock wire keeps the
    # signal value in the clock fit.
    fitted = {}
    for kind in ("signal", "clock"):
        total = {layer: sum(net[1][layer] for net in nets[kind]) for layer in layers}
        count = {cut: sum(net[2][cut] for net in nets[kind]) for cut in cuts}
        length = sum(total.values())
        vias = sum(count.values())
        share = options.min_share if kind == "clock" else 0
        free_layers = [layer for layer in layers if total[layer] > share * length]
        free_cuts = [cut for cut in cuts if count[cut] > share * vias]
        held = [name for name in layers + cuts
                if (total.get(name, 0) or count.get(name, 0)) and name not in free_layers + free_cuts]

        fitted[kind] = {}
        for quantity, columns in (("capacitance", free_layers), ("resistance", free_layers + free_cuts)):
            data = []
            for name, lengths, cut_count, net_length, capacitance, coupling, resistance in nets[kind]:
                x = dict(lengths)
                x.update(cut_count)
                y = capacitance if quantity == "capacitance" else resistance
                for other in held:
                    y -= fitted["signal"][quantity][0].get(other, 0) * x[other]
                data.append((x, y, net_length))
            fitted[kind][quantity] = fit_positive(data, columns, options, f"{kind} {quantity}")
        fitted[kind]["held"] = held
        fitted[kind]["total"] = total
        fitted[kind]["count"] = count
        fitted[kind]["nets"] = len(nets[kind])
        bins = {}
        for name, lengths, cut_count, net_length, capacitance, coupling, resistance in nets[kind]:
            wire = sum(layer_value(fitted, kind, "resistance", layer) * lengths[layer] for layer in layers if lengths[layer])
            via = sum(layer_value(fitted, kind, "resistance", cut) * cut_count[cut] for cut in cuts if cut_count[cut])
            totals = bins.setdefault(length_bin(net_length), [0, 0.0, 0.0, 0.0])
            totals[0] += 1
            totals[1] += net_length
            totals[2] += wire
            totals[3] += via
        fitted[kind]["bins"] = bins
        fitted[kind]["coupling"] = sum(net[5] for net in nets[kind]) / sum(net[4] for net in nets[kind])

    write_outputs(options, layers, cuts, fitted)


def layer_value(fitted, kind, quantity, name):
    values = fitted[kind][quantity][0]
    if name in values:
        return values[name]
    return fitted["signal"][quantity][0][name]


def mix(fitted, kind, layers):
    """Length-weighted layer values, and the via resistance per micron of wire."""
    total = fitted[kind]["total"]
    length = sum(total[layer] for layer in layers)
    resistance = sum(layer_value(fitted, kind, "resistance", layer) * total[layer] for layer in layers) / length
    capacitance = sum(layer_value(fitted, kind, "capacitance", layer) * total[layer] for layer in layers) / length
    count = fitted[kind]["count"]
    via = sum(layer_value(fitted, kind, "resistance", cut) * count[cut] for cut in count if count[cut]) / length
    return resistance, capacitance, via


def write_outputs(options, layers, cuts, fitted):
    used = [layer for layer in layers if fitted["signal"]["total"][layer] > 0]
    used_cuts = [cut for cut in cuts if fitted["signal"]["count"][cut] > 0]
    platform = read_platform(options.platform) if options.platform else {}

    # Resistances in kohm and capacitances in fF, the units of the libraries
    lines = [
        "# ==============================================================================",
        f"# {os.path.basename(options.tcl)}",
        "# Layer RC written by scripts/rc_fit.py",
        "# ==============================================================================",
        "",
        f"# From {options.odb}",
        f"# and {options.spef}",
        "",
    ]
    for layer in used:
        resistance = layer_value(fitted, "signal", "resistance", layer) / 1000
        capacitance = layer_value(fitted, "signal", "capacitance", layer)
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    for cut in used_cuts:
        lines.append(f"set_layer_rc -via {cut} -resistance {layer_value(fitted, 'signal', 'resistance', cut) / 1000:.5E}")
    for kind in ("signal", "clock"):
        resistance, capacitance, via = mix(fitted, kind, used)
        lines.append(f"set_wire_rc -{kind} -resistance {resistance / 1000:.5E} -capacitance {capacitance:.5E}")
    with open(options.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    out = [
        "Layer RC fit",
        "============",
        "",
        "Written by scripts/rc_fit.py.",
        "",
        f"Database {options.odb}, parasitics {options.spef}.",
        f"Nets of at least {options.min_length} um of routed wire. Least squares through the origin, "
        "each net weighted by the inverse of its length. A layer or via layer carrying less than "
        f"{options.min_share:.0%} of a class's wire or vias keeps the signal value in that class.",
        "",
    ]
    for kind in ("signal", "clock"):
        data = fitted[kind]
        held = ", ".join(data["held"]) or "none"
        cap = data["capacitance"]
        res = data["resistance"]
        out += heading(f"{kind.capitalize()} nets")
        out += [
            f"{data['nets']} nets, {sum(data['total'].values()):.0f} um of wire, {data['coupling']:.0%} of the "
            f"extracted capacitance to other nets. Held at the signal value: {held}. "
            f"Condition number {cap[3]:.1f} (capacitance) and {res[3]:.1f} (resistance).",
            "",
        ]
        rows = []
        for layer in used:
            platform_r, platform_c = platform.get(layer, (math.nan, math.nan))
            fitted_r = layer_value(fitted, kind, "resistance", layer)
            fitted_c = layer_value(fitted, kind, "capacitance", layer)
            error_r = f"{res[1][layer]:.3f}" if layer in res[1] else "held"
            error_c = f"{cap[1][layer]:.4f}" if layer in cap[1] else "held"
            rows.append([layer, f"{data['total'][layer]:.0f}",
                         f"{platform_r * 1000:.2f}", f"{fitted_r:.2f}", error_r, f"{res[2].get(layer, math.nan):.2f}",
                         f"{platform_c:.4f}", f"{fitted_c:.4f}", error_c, f"{cap[2].get(layer, math.nan):.4f}"])
        for cut in used_cuts:
            platform_r = platform.get(cut, (math.nan, math.nan))[0]
            rows.append([cut, f"{data['count'][cut]}", f"{platform_r * 1000:.2f}",
                         f"{layer_value(fitted, kind, 'resistance', cut):.2f}",
                         f"{res[1][cut]:.3f}" if cut in res[1] else "held",
                         f"{res[2].get(cut, math.nan):.2f}", "", "", "", ""])
        out += table(["Layer", "Wire (um) or vias", "R platform", "R fit", "R error", "R unweighted",
                      "C platform", "C fit", "C error", "C unweighted"], rows)
        out += [
            "",
            "R in ohm per um (ohm per via), C in fF per um. Error is one standard error of the weighted fit.",
            "",
            "Fitted resistance of wire and vias per um of routed wire, by routed length of the net:",
            "",
        ]
        rows = []
        for low, _ in LENGTH_BINS:
            if length_bin(low) in data["bins"]:
                count, length, wire, vias = data["bins"][length_bin(low)]
                rows.append([length_bin(low), str(count), f"{wire / length:.1f}", f"{vias / length:.1f}"])
        out += table(["Length", "Nets", "Wire (ohm/um)", "Vias (ohm/um)"], rows)
        resistance, capacitance, via = mix(fitted, kind, used)
        out += [
            "",
            f"Length-weighted mix: {resistance:.2f} ohm/um and {capacitance:.4f} fF/um. "
            f"Vias add {via:.2f} ohm per um of wire on top.",
            "",
            "Fitted over extracted, per net (10th percentile, median, 90th percentile): "
            "capacitance {:.3f} {:.3f} {:.3f}, resistance {:.3f} {:.3f} {:.3f}.".format(*cap[4], *res[4]),
            "",
        ]
    with open(options.report, "w") as stream:
        stream.write("\n".join(out))
    for kind in ("signal", "clock"):
        resistance, capacitance, via = mix(fitted, kind, used)
        print(f"{kind} nets: {fitted[kind]['nets']}, mix {resistance:.2f} ohm/um {capacitance:.4f} fF/um, "
              f"condition {fitted[kind]['capacitance'][3]:.1f} and {fitted[kind]['resistance'][3]:.1f}")
    print(f"wrote {options.tcl} and {options.report}")


def read_platform(path):
    values = {}
    try:
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if len(fields) < 5 or fields[0] != "set_layer_rc":
                    continue
                settings = dict(zip(fields[1::2], fields[2::2]))
                name = settings.get("-layer") or settings.get("-via")
                values[name] = (float(settings.get("-resistance", "nan")), float(settings.get("-capacitance", "nan")))
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    return values


def heading(text):
    return [text, "-" * len(text), ""]


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


# ------------------------------------------------------------------------------
# Wire seen by the estimates
# ------------------------------------------------------------------------------

def read_probe(directory, name):
    return read_spef(os.path.join(directory, f"{name}.spef"), listed=False)


def command_lengths(options):
    """Per-net wire of an estimate, from the SPEF files of its unit-value probes."""
    layers, cuts, wires = read_wires(options.wires)
    if options.source == "placement":
        length = read_probe(options.probes, "length")
        horizontal = read_probe(options.probes, "horizontal")
        header = ["net", "class", "length", "horizontal"]
        rows = []
        for name, (capacitance, _, resistance) in sorted(length.items()):
            if name not in horizontal:
                raise Failure(f"net {name} is in the length probe but not in the horizontal one")
            # Clock nets were given twice the signal resistance
            kind = wires[name][0] if name in wires else "signal"
            if capacitance >= options.min_length:
                ratio = resistance / 1000 / capacitance
                if abs(ratio - 1) < 0.02:
                    kind = "signal"
                elif abs(ratio - 2) < 0.04:
                    kind = "clock"
                else:
                    raise Failure(f"net {name} reads {ratio:.3f} kohm per fF in the length probe, "
                                  "neither the signal's 1 nor the clock's 2")
            rows.append([name, kind, f"{capacitance:.3f}", f"{horizontal[name][2] / 1000:.3f}"])
    else:
        probes = {layer: read_probe(options.probes, layer) for layer in layers}
        names = sorted(set().union(*probes.values()))
        header = ["net", "class", "pins"] + layers + cuts
        rows = []
        for name in names:
            kind = wires[name][0] if name in wires else "signal"
            row = [name, kind, "-"]
            row += [f"{probes[layer][name][0]:.3f}" if name in probes[layer] else "0" for layer in layers]
            # The probe of a layer carries the resistance of the cut above it
            for layer, cut in zip(layers, cuts):
                count = probes[layer][name][2] / 1000 if name in probes[layer] else 0.0
                if abs(count - round(count)) > 0.05:
                    raise Failure(f"net {name} reads {count:.3f} cuts of {cut}, not a whole number")
                row.append(str(round(count)))
            rows.append(row)
    if not rows:
        raise Failure(f"the probes in {options.probes} hold no net")
    with open(options.out + ".partial", "w") as stream:
        stream.write("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    os.replace(options.out + ".partial", options.out)
    print(f"{len(rows)} nets of the {options.source} estimate in {options.out}")


# ------------------------------------------------------------------------------
# Values of the estimates
# ------------------------------------------------------------------------------

def command_estimates(options):
    """Effective values, fitted to the extraction against each estimate's own wire."""
    extracted = read_spef(options.spef)
    platform = read_platform(options.platform) if options.platform else {}
    out = [
        "Estimate RC fit",
        "===============",
        "",
        "Written by scripts/rc_fit.py.",
        "",
        f"Extraction {options.spef}. Each estimate's values are fitted to the extracted totals of every "
        "net against that estimate's own wire of the net. Least squares through the origin, each net weighted "
        "by the inverse of its length, which makes a single value the ratio of the totals. Nets of at least "
        f"{options.placement_length:g} um of Steiner wire in the placement estimate and {options.route_length:g} um "
        "of guide wire in the global-route estimate.",
        "",
    ]
    lines = []

    # Placement: one value per class over the Steiner length
    _, rows = read_table(options.placement, "net of the placement estimate")
    wire = {}
    for kind in ("signal", "clock"):
        data = {"capacitance": [], "resistance": []}
        split = {"capacitance": [], "resistance": []}
        for row in rows:
            length = float(row["length"])
            if row["class"] != kind or length < options.placement_length or row["net"] not in extracted:
                continue
            capacitance, _, resistance = extracted[row["net"]]
            horizontal = float(row["horizontal"])
            for quantity, y in (("capacitance", capacitance), ("resistance", resistance)):
                data[quantity].append(({"wire": length}, y, length))
                split[quantity].append(({"horizontal": horizontal, "vertical": length - horizontal}, y, length))
        if len(data["resistance"]) < options.min_nets:
            raise Failure(f"{len(data['resistance'])} {kind} nets of the placement estimate of at least "
                          f"{options.placement_length:g} um, fewer than {options.min_nets}")
        wire[kind] = {}
        for quantity in ("capacitance", "resistance"):
            what = f"placement {kind} {quantity}"
            values, errors, _ = least_squares(data[quantity], ["wire"], True, math.inf, what)
            plain_values, _, _ = least_squares(data[quantity], ["wire"], False, math.inf, what)
            split_values, _, _ = least_squares(split[quantity], ["horizontal", "vertical"], True, math.inf, what)
            ratios = [values["wire"] * x["wire"] / y for x, y, _ in data[quantity] if y > 0]
            wire[kind][quantity] = (values["wire"], errors["wire"], plain_values["wire"], split_values,
                                    spread(ratios))
        lines.append(f"set_wire_rc -{kind} -resistance {wire[kind]['resistance'][0] / 1000:.5E} "
                     f"-capacitance {wire[kind]['capacitance'][0]:.5E}")

    out += heading("Placement estimate")
    out += ["Values of set_wire_rc, in ohm and fF per um of the estimate's Steiner length.", ""]
    table_rows = []
    for kind in ("signal", "clock"):
        count = len([row for row in rows if row["class"] == kind and float(row["length"]) >= options.placement_length])
        for quantity, scale, digits in (("resistance", 1, 2), ("capacitance", 1, 4)):
            value, error, plain_value, split_values, ratios = wire[kind][quantity]
            table_rows.append([kind, quantity, str(count), f"{value:.{digits}f}", f"{error:.{digits}f}",
                               f"{plain_value:.{digits}f}", f"{split_values['horizontal']:.{digits}f}",
                               f"{split_values['vertical']:.{digits}f}",
                               "{:.3f} {:.3f} {:.3f}".format(*ratios)])
    out += table(["Class", "Quantity", "Nets", "Fit", "Error", "Unweighted", "Horizontal", "Vertical",
                  "Fit over extracted"], table_rows)
    out += ["", "Fit over extracted is the 10th percentile, median and 90th percentile per net.", ""]

    # Global route: one value per layer and cut over the guides of the signal
    # nets. The estimate treats clock nets alike, but on closure16 their few
    # upper vias fitted to negative values.
    layers, cuts, routes = read_wires(options.route)
    samples = []
    for name, (kind, lengths, vias) in routes.items():
        length = sum(lengths.values())
        if kind != "signal" or length < options.route_length or name not in extracted:
            continue
        samples.append((name, kind, lengths, vias, length) + extracted[name])
    if len(samples) < options.min_nets:
        raise Failure(f"{len(samples)} nets of the global-route estimate of at least {options.route_length:g} um, "
                      f"fewer than {options.min_nets}")
    total = {layer: sum(sample[2][layer] for sample in samples) for layer in layers}
    count = {cut: sum(sample[3][cut] for sample in samples) for cut in cuts}
    length = sum(total.values())
    vias = sum(count.values())
    free_layers = [layer for layer in layers if total[layer] > options.min_share * length]
    free_cuts = [cut for cut in cuts if count[cut] > options.min_share * vias]
    held = [name for name in layers + cuts if (total.get(name) or count.get(name)) and name not in free_layers + free_cuts]
    for name in held:
        if name not in platform:
            raise Failure(f"{name} carries too little of the estimate to fit, and {options.platform} gives no value")
    route = {}
    for quantity, columns in (("capacitance", free_layers), ("resistance", free_layers + free_cuts)):
        data = []
        for name, kind, lengths, cut_count, net_length, capacitance, coupling, resistance in samples:
            x = dict(lengths)
            x.update(cut_count)
            y = capacitance if quantity == "capacitance" else resistance
            # Platform values are in kohm
            for other in held:
                if x[other]:
                    value = platform[other][0] * 1000 if quantity == "resistance" else platform[other][1]
                    y -= (0 if math.isnan(value) else value) * x[other]
            data.append((x, y, net_length))
        route[quantity] = fit_positive(data, columns, options, f"global-route {quantity}")
    for layer in free_layers:
        lines.append(f"set_layer_rc -layer {layer} -resistance {route['resistance'][0][layer] / 1000:.5E} "
                     f"-capacitance {route['capacitance'][0][layer]:.5E}")
    for cut in free_cuts:
        lines.append(f"set_layer_rc -via {cut} -resistance {route['resistance'][0][cut] / 1000:.5E}")
    # Held values are written too, so that the file does not lean on the one
    # sourced before it
    for name in held:
        resistance, capacitance = platform[name]
        if name in total:
            lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
        else:
            lines.append(f"set_layer_rc -via {name} -resistance {resistance:.5E}")

    out += heading("Global-route estimate")
    out += [
        f"{len(samples)} nets, {length:.0f} um of guide wire and {vias} vias. Held at the platform value: "
        f"{', '.join(held) or 'none'}. Condition number {route['capacitance'][3]:.1f} (capacitance) and "
        f"{route['resistance'][3]:.1f} (resistance).",
        "",
    ]
    table_rows = []
    for name in free_layers + free_cuts:
        platform_r, platform_c = platform.get(name, (math.nan, math.nan))
        amount = f"{total[name]:.0f}" if name in total else f"{count[name]}"
        row = [name, amount, f"{platform_r * 1000:.2f}", f"{route['resistance'][0][name]:.2f}",
               f"{route['resistance'][1][name]:.3f}", f"{route['resistance'][2][name]:.2f}"]
        if name in route["capacitance"][0]:
            row += [f"{platform_c:.4f}", f"{route['capacitance'][0][name]:.4f}",
                    f"{route['capacitance'][1][name]:.4f}", f"{route['capacitance'][2][name]:.4f}"]
        else:
            row += ["", "", "", ""]
        table_rows.append(row)
    out += table(["Layer", "Wire (um) or vias", "R platform", "R fit", "R error", "R unweighted",
                  "C platform", "C fit", "C error", "C unweighted"], table_rows)
    out += [
        "",
        "R in ohm per um (ohm per via), C in fF per um. Error is one standard error of the weighted fit.",
        "",
        "Fitted over extracted, per net (10th percentile, median, 90th percentile): "
        "capacitance {:.3f} {:.3f} {:.3f}, resistance {:.3f} {:.3f} {:.3f}.".format(
            *route["capacitance"][4], *route["resistance"][4]),
        "",
    ]

    with open(options.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(options.report, "w") as stream:
        stream.write("\n".join(out))
    for kind in ("signal", "clock"):
        print(f"placement {kind}: {wire[kind]['resistance'][0]:.2f} ohm/um {wire[kind]['capacitance'][0]:.4f} fF/um")
    print(f"global route: condition {route['capacitance'][3]:.1f} and {route['resistance'][3]:.1f}, held {held}")
    print(f"wrote {options.tcl} and {options.report}")


# ------------------------------------------------------------------------------
# Delay calibration
# ------------------------------------------------------------------------------

def command_calibrate(options):
    """Resistance of an estimate scaled so that its median wire delay is the extraction's."""
    _, _, wires = read_wires(options.wires)
    extracted = read_pins(options.pins)
    estimated = read_pins(options.session)

    # The placement estimate times many nets of the clock tree (the gated
    # leaf nets) with the signal values, so each value is scaled on the nets
    # that the estimate itself gives it.
    classes = {name: kind for name, (kind, _, _) in wires.items()}
    if options.classes:
        _, rows = read_table(options.classes, "net of the placement estimate")
        classes.update({row["net"]: row["class"] for row in rows})
    ratios = {"signal": [], "clock": []}
    for load, (net, _, delay) in extracted.items():
        if net not in wires or load not in estimated or delay is None or delay < options.min_delay:
            continue
        lengths = wires[net][1]
        if sum(lengths.values()) >= options.long_net and estimated[load][2] is not None:
            ratios[classes[net]].append(estimated[load][2] / delay)
    for kind in ratios:
        if len(ratios[kind]) < options.min_pins:
            raise Failure(f"{len(ratios[kind])} {kind} load pins on nets of at least {options.long_net:g} um, "
                          f"fewer than {options.min_pins}")
    medians = {kind: statistics.median(values) for kind, values in ratios.items()}

    # The route's layer values are shared by both classes, so its scale is
    # taken from the signal nets alone
    lines = []
    try:
        with open(options.values) as stream:
            for line in stream.read().splitlines():
                fields = line.split()
                scale = 1.0
                if options.estimate == "global_routing" and fields[:1] == ["set_layer_rc"]:
                    scale = 1 / medians["signal"]
                elif options.estimate == "placement" and fields[:1] == ["set_wire_rc"]:
                    scale = 1 / medians[fields[1].lstrip("-")]
                if scale != 1.0 and "-resistance" in fields:
                    index = fields.index("-resistance") + 1
                    fields[index] = f"{float(fields[index]) * scale:.5E}"
                    line = " ".join(fields)
                lines.append(line)
    except OSError as error:
        raise Failure(f"cannot read {options.values}: {error.strerror}")
    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    label = "Global-route" if options.estimate == "global_routing" else "Placement"
    scaled = "every layer and via" if options.estimate == "global_routing" else "set_wire_rc of each class"
    out = heading(options.title or f"{label} delay calibration")
    out += [
        f"Median wire delay of the fitted values over the extraction's, at the load pins of nets of at least "
        f"{options.long_net:g} um, and the factor applied to the resistance of {scaled}. Nets are classed "
        f"{'as the placement estimate classes them' if options.classes else 'by their type in the database'}.",
        "",
    ]
    rows = []
    for kind in ("signal", "clock"):
        used = options.estimate == "placement" or kind == "signal"
        rows.append([kind, str(len(ratios[kind])), f"{medians[kind]:.3f}", f"{1 / medians[kind]:.3f}" if used else "none"])
    out += table(["Class", "Load pins", "Median", "Factor"], rows) + [""]
    with open(options.report, "w") as stream:
        stream.write("\n".join(out) + "\n")
    for row in rows:
        print(f"{options.estimate} {row[0]}: median wire delay {row[2]}, factor {row[3]}")
    print(f"wrote {options.out}")


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

METRICS = [("capacitance", "wire capacitance"), ("resistance", "wire resistance"), ("slew", "load slew"),
           ("delay", "wire delay")]


def read_pins(path):
    _, rows = read_table(path, "load pin")
    pins = {}
    for row in rows:
        try:
            slew = float(row["slew"])
            delays = [float(row[edge]) for edge in ("rise", "fall") if row[edge] != "-"]
        except ValueError:
            raise Failure(f"{path}: cannot parse load pin {row['load']}")
        pins[plain(row["load"])] = (plain(row["net"]), slew, max(delays) if delays else None)
    return pins


def cell(values):
    low, middle, high = spread(values)
    if math.isnan(middle):
        return ""
    return f"{middle:.3f} ({low:.2f} {high:.2f})"


def command_compare(options):
    layers, _, wires = read_wires(options.wires)
    extracted = read_spef(options.spef)
    extracted_pins = read_pins(options.pins)
    sessions = []
    for text in options.session:
        label, _, files = text.partition("=")
        pins, _, spef = files.partition(",")
        if not label or not pins or not spef:
            raise Failure(f"session {text} is not LABEL=PINS,SPEF")
        # The estimate's SPEF leaves some node capacitances out of its listing,
        # while its net totals are those the timer holds.
        sessions.append((label, read_pins(pins), read_spef(spef, listed=False)))

    # Every net and load pin of the extraction must have an estimate to compare
    groups = {}
    for name, (kind, lengths, vias) in wires.items():
        length = sum(lengths.values())
        bins = [("length", length_bin(length)), ("layer", max(layers, key=lambda layer: lengths[layer]))]
        if bins[0][1] is None:
            continue
        for axis, value in bins:
            groups.setdefault((kind, axis, value), []).append(name)
    ratios = {}
    for label, pins, parasitics in sessions:
        missing = [name for name in wires if name in extracted and name not in parasitics]
        if len(missing) > options.max_missing * len(wires):
            raise Failure(f"{label}: {len(missing)} nets have no estimate, first {missing[0]}")
        for name, (capacitance, _, resistance) in extracted.items():
            if name in parasitics and name in wires and capacitance > 0 and resistance > 0:
                ratios[(label, "capacitance", name)] = [parasitics[name][0] / capacitance]
                ratios[(label, "resistance", name)] = [parasitics[name][2] / resistance]
        for load, (net, slew, delay) in extracted_pins.items():
            if load not in pins:
                continue
            estimate = pins[load]
            if slew > 0:
                ratios.setdefault((label, "slew", net), []).append(estimate[1] / slew)
            if delay is not None and delay >= options.min_delay and estimate[2] is not None:
                ratios.setdefault((label, "delay", net), []).append(estimate[2] / delay)

    out = [
        "Estimate against extraction",
        "===========================",
        "",
        "Written by scripts/rc_fit.py.",
        "",
        f"Extraction {options.spef}, routed wire of {options.wires}. "
        "Each cell is the median ratio of estimate over extraction with the 10th and 90th percentiles. "
        "Wire C and wire R are ratios per net, load slew and wire delay per load pin "
        f"(wire delay where the extraction reads at least {options.min_delay:g} ps). "
        "Nets are binned by their routed length and by the layer that carries most of their wire.",
        "",
    ]
    for kind in ("signal", "clock"):
        for metric, title in METRICS:
            header = ["Bin", "Nets"] + [label for label, _, _ in sessions]
            rows = []
            for axis in ("all", "length", "layer"):
                if axis == "all":
                    keys = [(kind, "all", "All nets")]
                    members = {keys[0]: [name for (k, a, _), names in groups.items() if k == kind and a == "length"
                                         for name in names]}
                else:
                    keys = sorted([key for key in groups if key[0] == kind and key[1] == axis],
                                  key=lambda key: (float(key[2].split()[0]) if axis == "length" else key[2]))
                    members = {key: groups[key] for key in keys}
                for key in keys:
                    names = members[key]
                    row = [key[2], str(len(names))]
                    for label, _, _ in sessions:
                        values = [value for name in names for value in ratios.get((label, metric, name), [])]
                        row.append(cell(values))
                    rows.append(row)
            out += heading(f"{kind.capitalize()} nets, {title}")
            out += table(header, rows) + [""]

    # Totals over the nets that carry real wire, the scale that a single value
    # per micron would need
    rows = []
    for kind in ("signal", "clock"):
        names = [name for name in wires if wires[name][0] == kind and name in extracted
                 and sum(wires[name][1].values()) >= options.long_net]
        for label, _, parasitics in sessions:
            present = [name for name in names if name in parasitics]
            capacitance = sum(parasitics[name][0] for name in present) / sum(extracted[name][0] for name in present)
            resistance = sum(parasitics[name][2] for name in present) / sum(extracted[name][2] for name in present)
            rows.append([kind, label, str(len(present)), f"{capacitance:.3f}", f"{resistance:.3f}"])
    out += heading(f"Totals over nets of at least {options.long_net:g} um")
    out += ["Sum of the estimate over sum of the extraction.", ""]
    out += table(["Class", "Estimate", "Nets", "Wire C", "Wire R"], rows) + [""]

    # Load pins whose first estimate of slew falls furthest short, the worst
    # pin of each net
    label = sessions[0][0]
    worst = {}
    for load, (net, slew, _) in extracted_pins.items():
        if net in wires and wires[net][0] == "signal" and slew >= options.min_slew and load in sessions[0][1]:
            ratio = sessions[0][1][load][1] / slew
            if net not in worst or ratio < worst[net][0]:
                worst[net] = (ratio, load, net, slew)
    rows = []
    for ratio, load, net, slew in sorted(worst.values())[:options.worst]:
        length = sum(wires[net][1].values())
        rows.append([load, net, f"{length:.1f}", f"{slew:.1f}"] +
                    [f"{pins[load][1]:.1f}" if load in pins else "" for _, pins, _ in sessions])
    out += heading(f"Signal load pins read furthest short by {label}")
    out += [f"Slew in ps, at the worst load pin of each net whose extracted slew is at least {options.min_slew:g} ps.",
            ""]
    out += table(["Load pin", "Net", "Wire (um)", "Extracted"] + [label for label, _, _ in sessions], rows) + [""]

    with open(options.report, "w") as stream:
        stream.write("\n".join(out))
    for kind in ("signal", "clock"):
        for metric, title in METRICS:
            names = [name for (k, a, _), members in groups.items() if k == kind and a == "length" for name in members]
            line = "  ".join(f"{label} {spread([v for n in names for v in ratios.get((label, metric, n), [])])[1]:.3f}"
                             for label, _, _ in sessions)
            print(f"{kind} {metric}: {line}")
    print(f"wrote {options.report}")


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    fit = commands.add_parser("fit")
    fit.add_argument("--wires", required=True)
    fit.add_argument("--spef", required=True)
    fit.add_argument("--odb", required=True)
    fit.add_argument("--platform")
    fit.add_argument("--tcl", required=True)
    fit.add_argument("--report", required=True)
    fit.add_argument("--min-length", type=float, default=1.0)
    fit.add_argument("--min-nets", type=int, default=100)
    fit.add_argument("--min-share", type=float, default=0.02)
    fit.add_argument("--max-condition", type=float, default=100.0)
    compare = commands.add_parser("compare")
    compare.add_argument("--wires", required=True)
    compare.add_argument("--spef", required=True)
    compare.add_argument("--pins", required=True)
    compare.add_argument("--session", action="append", required=True)
    compare.add_argument("--report", required=True)
    compare.add_argument("--min-delay", type=float, default=1.0)
    compare.add_argument("--min-slew", type=float, default=200.0)
    compare.add_argument("--long-net", type=float, default=25.0)
    compare.add_argument("--max-missing", type=float, default=0.01)
    compare.add_argument("--worst", type=int, default=10)
    lengths = commands.add_parser("lengths")
    lengths.add_argument("--source", required=True, choices=["placement", "global_routing"])
    lengths.add_argument("--probes", required=True)
    lengths.add_argument("--wires", required=True)
    lengths.add_argument("--out", required=True)
    lengths.add_argument("--min-length", type=float, default=1.0)
    estimates = commands.add_parser("estimates")
    estimates.add_argument("--placement", required=True)
    estimates.add_argument("--route", required=True)
    estimates.add_argument("--spef", required=True)
    estimates.add_argument("--platform")
    estimates.add_argument("--tcl", required=True)
    estimates.add_argument("--report", required=True)
    estimates.add_argument("--placement-length", type=float, default=25.0)
    estimates.add_argument("--route-length", type=float, default=1.0)
    estimates.add_argument("--min-nets", type=int, default=50)
    estimates.add_argument("--min-share", type=float, default=0.01)
    estimates.add_argument("--max-condition", type=float, default=100.0)
    calibrate = commands.add_parser("calibrate")
    calibrate.add_argument("--estimate", required=True, choices=["placement", "global_routing"])
    calibrate.add_argument("--wires", required=True)
    calibrate.add_argument("--pins", required=True)
    calibrate.add_argument("--session", required=True)
    calibrate.add_argument("--values", required=True)
    calibrate.add_argument("--out", required=True)
    calibrate.add_argument("--report", required=True)
    calibrate.add_argument("--long-net", type=float, default=25.0)
    calibrate.add_argument("--min-delay", type=float, default=1.0)
    calibrate.add_argument("--min-pins", type=int, default=100)
    calibrate.add_argument("--title")
    calibrate.add_argument("--classes")
    options = parser.parse_args()
    commands = {"fit": command_fit, "compare": command_compare, "lengths": command_lengths,
                "estimates": command_estimates, "calibrate": command_calibrate}
    try:
        commands[options.command](options)
    except Failure as failure:
        print(f"FAIL  {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
