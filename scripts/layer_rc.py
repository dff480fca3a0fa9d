#!/usr/bin/env python3
# Layer RC fit

import argparse
import math
import os
import re
import sys

METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8"]
MIN_NET_LENGTH_UM = 5.0
MIN_LAYER_NETS = 50
MIN_LAYER_LENGTH_UM = 100.0
MIN_CUT_NETS = 50
MAX_MISSING_SHARE = 0.02
LONG_NET_UM = 50.0
SPEF_C_UNITS = {"F": 1.0, "MF": 1e-3, "UF": 1e-6, "NF": 1e-9, "PF": 1e-12, "FF": 1e-15}
SPEF_R_UNITS = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def fail(message):
    print(f"FAIL layer rc: {message}")
    sys.exit(1)


def progress(message):
    print(f"layer rc: {message}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_text(path, parse):
    """Open a text file and parse it, failing on a file that cannot be read or is not text."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    try:
        with handle:
            return parse(path, handle)
    except UnicodeDecodeError:
        fail(f"{path} is not a text file")


def read_table(path):
    return read_text(path, parse_table)


def parse_table(path, handle):
    nets = {}
    units = None
    ended = False
    header = ["net", "kind"] + METALS + CUTS
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "database":
                continue
            if fields == header:
                continue
            if fields[0] == "units" and len(fields) == 3:
                try:
                    units = (float(fields[1]), float(fields[2]))
                except ValueError:
                    fail(f"{path} line {number}: cannot read the units")
                continue
            if fields == ["end"]:
                ended = True
                continue
            if len(fields) != len(header) or fields[1] not in ("signal", "clock"):
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            try:
                lengths = [float(value) for value in fields[2:2 + len(METALS)]]
                vias = [int(value) for value in fields[2 + len(METALS):]]
            except ValueError:
                fail(f"{path} line {number}: cannot read '{line.strip()}'")
            name = plain(fields[0])
            if name in nets:
                fail(f"{path} line {number}: net {name} is listed twice")
            nets[name] = (fields[1], lengths, vias)
    if not ended:
        fail(f"{path} has no end line, so it was cut short")
    if units is None:
        fail(f"{path} gives no session units")
    if not nets:
        fail(f"{path} lists no net")
    return nets, units


def read_spef(path):
    return read_text(path, parse_spef)


def parse_spef(path, handle):
    names = {}
    nets = {}
    units = {}
    pin_cap = None
    section = None
    net = None
    with handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()

            # Net sections
            if fields[0] == "*D_NET":
                if len(fields) != 3 or net is not None:
                    fail(f"{path} line {number}: cannot read '{text}'")
                try:
                    total = float(fields[2])
                except ValueError:
                    fail(f"{path} line {number}: cannot read '{text}'")
                net = {"name": plain(names.get(fields[1], fields[1])), "total": total,
                       "ground": 0.0, "coupling": 0.0, "resistance": 0.0}
                section = "conn"
                continue
            if net is not None:
                if fields[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    section = fields[0][1:].lower()
                    continue
                if fields[0] == "*END":
                    if net["name"] in nets:
                        fail(f"{path} line {number}: net {net['name']} is extracted twice")
                    nets[net["name"]] = net
                    net = None
                    section = None
                    continue
                try:
                    if section == "conn" and fields[0] in ("*I", "*P", "*N", "*C", "*D", "*L", "*S"):
                        continue
                    if section == "cap" and len(fields) == 3:
                        net["ground"] += float(fields[2])
                        continue
                    if section == "cap" and len(fields) == 4:
                        net["coupling"] += float(fields[3])
                        continue
                    if section == "res" and len(fields) == 4:
                        net["resistance"] += float(fields[3])
                        continue
                    if section == "induc" and len(fields) == 4:
                        continue
                except ValueError:
                    pass
                fail(f"{path} line {number}: cannot read '{text}'")

            # Header and name map
            if fields[0] == "*C_UNIT" or fields[0] == "*R_UNIT":
                table = SPEF_C_UNITS if fields[0] == "*C_UNIT" else SPEF_R_UNITS
                if len(fields) != 3 or fields[2].upper() not in table:
                    fail(f"{path} line {number}: cannot read '{text}'")
                try:
                    units[fields[0]] = float(fields[1]) * table[fields[2].upper()]
                except ValueError:
                    fail(f"{path} line {number}: cannot read '{text}'")
                continue
            if fields[0] == "*DESIGN_FLOW":
                match = re.search(r'"PIN_CAP\s+(\w+)"', text)
                if match:
                    pin_cap = match.group(1)
                continue
            if fields[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = fields[0][1:].lower()
                continue
            if section == "name_map" and re.match(r"^\*\d+$", fields[0]) and len(fields) == 2:
                names[fields[0]] = fields[1]
                continue
            if section == "ports" and re.match(r"^\*\d+$|^[^*]", fields[0]):
                continue
            if fields[0].startswith("*") and section is None:
                continue
            if section in ("power_nets", "ground_nets"):
                continue
            if fields[0].startswith("*") and not re.match(r"^\*\d+$", fields[0]):
                section = None
                continue
            fail(f"{path} line {number}: cannot read '{text}'")
    if net is not None:
        fail(f"{path} ends inside net {net['name']}")
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in units:
            fail(f"{path} has no {key} line")
    if not nets:
        fail(f"{path} holds no *D_NET")
    for net in nets.values():
        for key in ("total", "ground", "coupling"):
            net[key] *= units["*C_UNIT"]
        net["resistance"] *= units["*R_UNIT"]
    return nets, units, pin_cap


def read_rc_files(paths):
    layers = {}
    vias = {}
    wire = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with handle:
            for number, line in enumerate(handle, 1):
                fields = line.split("#")[0].split()
                if not fields or fields[0] not in ("set_layer_rc", "set_wire_rc"):
                    continue
                options = {}
                tokens = iter(fields[1:])
                for token in tokens:
                    if token in ("-signal", "-clock"):
                        options[token] = None
                    elif token.startswith("-"):
                        options[token] = next(tokens, None)
                    else:
                        fail(f"{path} line {number}: cannot read '{line.strip()}'")
                try:
                    resistance = float(options["-resistance"]) if options.get("-resistance") else None
                    capacitance = float(options["-capacitance"]) if options.get("-capacitance") else None
                except ValueError:
                    fail(f"{path} line {number}: cannot read '{line.strip()}'")
                if fields[0] == "set_layer_rc" and options.get("-layer") in METALS and resistance is not None:
                    layers[options["-layer"]] = (resistance, capacitance if capacitance is not None else 0.0)
                elif fields[0] == "set_layer_rc" and options.get("-via") in CUTS and resistance is not None:
                    vias[options["-via"]] = resistance
                elif fields[0] == "set_wire_rc" and options.get("-layer") in layers:
                    for kind in [kind for kind in ("signal", "clock") if f"-{kind}" in options] or ["signal", "clock"]:
                        wire[kind] = layers[options["-layer"]] + (f"-layer {options['-layer']}",)
                elif fields[0] == "set_wire_rc" and resistance is not None and capacitance is not None:
                    for kind in [kind for kind in ("signal", "clock") if f"-{kind}" in options] or ["signal", "clock"]:
                        wire[kind] = (resistance, capacitance, "")
                else:
                    fail(f"{path} line {number}: cannot read '{line.strip()}'")
    return layers, vias, wire


# Solve weighted least squares by the normal equations, each column scaled to unit norm
def solve(rows, values, weights):
    size = len(rows[0])
    scales = []
    for column in range(size):
        norm = math.sqrt(sum((row[column] * weight) ** 2 for row, weight in zip(rows, weights)))
        if norm == 0.0:
            return None
        scales.append(norm)
    normal = [[0.0] * (size + 1) for _ in range(size)]
    for row, value, weight in zip(rows, values, weights):
        scaled = [row[column] * weight / scales[column] for column in range(size)]
        target = value * weight
        for i in range(size):
            if scaled[i] == 0.0:
                continue
            for j in range(size):
                normal[i][j] += scaled[i] * scaled[j]
            normal[i][size] += scaled[i] * target

    # Eliminate with partial pivoting
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(normal[row][column]))
        if abs(normal[pivot][column]) < 1e-12:
            return None
        normal[column], normal[pivot] = normal[pivot], normal[column]
        for row in range(column + 1, size):
            factor = normal[row][column] / normal[column][column]
            for j in range(column, size + 1):
                normal[row][j] -= factor * normal[column][j]
    solution = [0.0] * size
    for row in range(size - 1, -1, -1):
        known = sum(normal[row][j] * solution[j] for j in range(row + 1, size))
        solution[row] = (normal[row][size] - known) / normal[row][row]
    return [value / scale for value, scale in zip(solution, scales)]


def median(values):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    middle = len(ordered) // 2
    return ordered[middle] if len(ordered) % 2 else 0.5 * (ordered[middle - 1] + ordered[middle])


def relative_error(predicted, extracted):
    return median([abs(p - e) / e for p, e in zip(predicted, extracted)])


def percent(value):
    return f"{100.0 * value:.1f}%"


def ratio_text(fitted, platform):
    return f"{fitted / platform:.2f}" if platform else "-"


def table_text(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).ljust(width) if index == 0 else str(cell).rjust(width)
                       for index, (cell, width) in enumerate(zip(line, widths)))
             for line in [header, ["-" * width for width in widths]] + rows]
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance to an extraction.")
    parser.add_argument("table", help="table written by scripts/layer_rc.tcl")
    parser.add_argument("spef", nargs="?", default=os.environ.get("SPEF", ""),
                        help="SPEF extracted from the same database (default: $SPEF)")
    parser.add_argument("--report", help="also write the report to this file")
    parser.add_argument("--rc", action="append",
                        help="Tcl file with the flow's set_layer_rc and set_wire_rc lines, read in order "
                             "(default: the platform's setRC.tcl, then flow/wire_rc.tcl)")
    arguments = parser.parse_args()
    if not arguments.spef:
        fail("no SPEF given, as an argument or in SPEF")
    rc_files = arguments.rc or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                             "platforms/asap7/setRC.tcl"), "flow/wire_rc.tcl"]

    # Read the inputs
    progress(f"reading {arguments.table}")
    table, (ohms_per_unit, farads_per_unit) = read_table(arguments.table)
    progress(f"{len(table)} nets in the table, reading {arguments.spef}")
    spef, spef_units, pin_cap = read_spef(arguments.spef)
    progress(f"{len(spef)} nets in the SPEF, reading {', '.join(rc_files)}")
    platform_layers, platform_vias, platform_wire = read_rc_files(rc_files)
    for layer in METALS:
        if layer not in platform_layers:
            fail(f"no set_layer_rc value for {layer} in {', '.join(rc_files)}")
    for cut in CUTS:
        if cut not in platform_vias:
            fail(f"no set_layer_rc -via value for {cut} in {', '.join(rc_files)}")
    for kind in ("signal", "clock"):
        if kind not in platform_wire:
            fail(f"no set_wire_rc -{kind} value in {', '.join(rc_files)}")
    ohm_um = {layer: platform_layers[layer][0] * ohms_per_unit for layer in METALS}
    ff_um = {layer: platform_layers[layer][1] * farads_per_unit / 1e-15 for layer in METALS}
    via_ohm = {cut: platform_vias[cut] * ohms_per_unit for cut in CUTS}

    # Join the two by net name
    missing = [name for name in spef if name not in table]
    if len(missing) > MAX_MISSING_SHARE * len(spef):
        fail(f"{len(missing)} of {len(spef)} SPEF nets are not in the table (at most "
             f"{percent(MAX_MISSING_SHARE)} may be), for example {', '.join(missing[:3])}")
    unextracted = [name for name in table if name not in spef]
    totals_off = [name for name, net in spef.items()
                  if abs(net["total"] - net["ground"] - net["coupling"]) > 1e-3 * net["total"] + 1e-21]
    samples = []
    for name, net in spef.items():
        if name not in table:
            continue
        kind, lengths, vias = table[name]
        if sum(lengths) < MIN_NET_LENGTH_UM:
            continue
        if net["resistance"] <= 0.0 or net["total"] <= 0.0:
            continue
        samples.append((name, kind, lengths, vias, net["resistance"], net["total"] / 1e-15))
    if not samples:
        fail(f"no net of at least {MIN_NET_LENGTH_UM:g} um has both a wire and extracted parasitics")
    progress(f"{len(samples)} nets of at least {MIN_NET_LENGTH_UM:g} um to fit")

    # Choose the layers with enough data
    problems = []
    notes = []
    fitted_layers = []
    layer_nets = {}
    layer_length = {}
    for index, layer in enumerate(METALS):
        layer_nets[layer] = sum(1 for sample in samples if sample[2][index] >= 1.0)
        layer_length[layer] = sum(sample[2][index] for sample in samples)
        routed = sum(entry[1][index] for entry in table.values())
        if layer_nets[layer] >= MIN_LAYER_NETS and layer_length[layer] >= MIN_LAYER_LENGTH_UM:
            fitted_layers.append(layer)
        elif routed == 0.0:
            notes.append(f"{layer} carries no routed signal wire, so it keeps the platform value")
        else:
            problems.append(f"{layer} has too little wire to fit ({layer_nets[layer]} nets with 1 um or more, "
                            f"{layer_length[layer]:.1f} um), so it keeps the platform value")
    fitted_cuts = []
    cut_nets = {}
    cut_count = {}
    for index, cut in enumerate(CUTS):
        cut_nets[cut] = sum(1 for sample in samples if sample[3][index] > 0)
        cut_count[cut] = sum(sample[3][index] for sample in samples)
        routed = sum(entry[2][index] for entry in table.values())
        if cut_nets[cut] >= MIN_CUT_NETS:
            fitted_cuts.append(cut)
        elif routed == 0:
            notes.append(f"{cut} holds no routed signal via, so it keeps the platform value")
        else:
            problems.append(f"{cut} has too few vias to fit ({cut_nets[cut]} nets), so it keeps the platform value")

    # Fit resistance and capacitance.
    # Rows are weighted by one over the square root of the net's length, because the error of a sum of
    # wire pieces grows with its length, and so that the few longest nets do not decide a layer.
    layer_index = [METALS.index(layer) for layer in fitted_layers]
    cut_index = [CUTS.index(cut) for cut in fitted_cuts]
    weights = [1.0 / math.sqrt(sum(sample[2])) for sample in samples]
    resistance_rows = []
    resistance_values = []
    capacitance_rows = []
    capacitance_values = []
    for name, kind, lengths, vias, resistance, capacitance in samples:
        fixed_resistance = sum(ohm_um[layer] * lengths[i] for i, layer in enumerate(METALS) if layer not in fitted_layers)
        fixed_resistance += sum(via_ohm[cut] * vias[i] for i, cut in enumerate(CUTS) if cut not in fitted_cuts)
        fixed_capacitance = sum(ff_um[layer] * lengths[i] for i, layer in enumerate(METALS) if layer not in fitted_layers)
        resistance_rows.append([lengths[i] for i in layer_index] + [vias[i] for i in cut_index])
        resistance_values.append(resistance - fixed_resistance)
        capacitance_rows.append([lengths[i] for i in layer_index])
        capacitance_values.append(capacitance - fixed_capacitance)
    progress(f"fitting {len(fitted_layers)} layers and {len(fitted_cuts)} cut layers")
    resistance_fit = solve(resistance_rows, resistance_values, weights)
    capacitance_fit = solve(capacitance_rows, capacitance_values, weights)
    if resistance_fit is None or capacitance_fit is None:
        fail("the least-squares system is singular, so the layers cannot be told apart")
    fit_ohm_um = dict(ohm_um)
    fit_ff_um = dict(ff_um)
    fit_via_ohm = dict(via_ohm)
    for layer, resistance, capacitance in zip(fitted_layers, resistance_fit, capacitance_fit):
        fit_ohm_um[layer] = resistance
        fit_ff_um[layer] = capacitance
    for cut, resistance in zip(fitted_cuts, resistance_fit[len(fitted_layers):]):
        fit_via_ohm[cut] = resistance
    for name, value in list(fit_ohm_um.items()) + list(fit_ff_um.items()) + list(fit_via_ohm.items()):
        if value <= 0.0:
            problems.append(f"the fit gives {name} a value of {value:.4g}, which set_layer_rc refuses")

    # Compare the nets with both sets of values
    def predict(sample, resistances, capacitances, via_resistances):
        lengths, vias = sample[2], sample[3]
        resistance = sum(resistances[layer] * lengths[i] for i, layer in enumerate(METALS))
        resistance += sum(via_resistances[cut] * vias[i] for i, cut in enumerate(CUTS))
        capacitance = sum(capacitances[layer] * lengths[i] for i, layer in enumerate(METALS))
        return resistance, capacitance

    before = [predict(sample, ohm_um, ff_um, via_ohm) for sample in samples]
    after = [predict(sample, fit_ohm_um, fit_ff_um, fit_via_ohm) for sample in samples]
    residual_rows = []
    for label, chosen in (("every fitted net", lambda sample: True),
                          (f"nets of {LONG_NET_UM:g} um or more", lambda sample: sum(sample[2]) >= LONG_NET_UM),
                          ("clock nets", lambda sample: sample[1] == "clock")):
        picked = [i for i, sample in enumerate(samples) if chosen(sample)]
        if not picked:
            continue
        for quantity, column in (("R", 4), ("C", 5)):
            extracted = [samples[i][column] for i in picked]
            old = [before[i][column - 4] for i in picked]
            new = [after[i][column - 4] for i in picked]
            residual_rows.append([f"{quantity}, {label}", len(picked), percent(relative_error(old, extracted)),
                                  percent(relative_error(new, extracted)),
                                  f"{sum(extracted) / sum(old):.3f}", f"{sum(extracted) / sum(new):.3f}"])

    # Average the fitted layers over the wire of each kind of net for the placement estimate
    wire_rows = []
    wire_fit = {}
    for kind in ("signal", "clock"):
        entries = [entry for name, entry in table.items() if entry[0] == kind and name in spef]
        totals = [sum(entry[1][i] for entry in entries) for i in range(len(METALS))]
        length = sum(totals)
        if length < MIN_LAYER_LENGTH_UM:
            problems.append(f"the {kind} nets have {length:.1f} um of wire, too little to average")
            continue
        vias = [sum(entry[2][i] for entry in entries) for i in range(len(CUTS))]
        resistance = sum(fit_ohm_um[layer] * totals[i] for i, layer in enumerate(METALS)) / length
        with_vias = resistance + sum(fit_via_ohm[cut] * vias[i] for i, cut in enumerate(CUTS)) / length
        capacitance = sum(fit_ff_um[layer] * totals[i] for i, layer in enumerate(METALS)) / length
        extracted = sum(spef[name]["total"] for name, entry in table.items()
                        if entry[0] == kind and name in spef) / 1e-15 / length
        wire_fit[kind] = (resistance, capacitance)
        current = platform_wire[kind]
        shares = ", ".join(f"{layer} {100.0 * totals[i] / length:.0f}%" for i, layer in enumerate(METALS) if totals[i])
        wire_rows.append([f"{kind} ({current[2]})" if current[2] else kind, len(entries), f"{length:.0f}", f"{current[0] * ohms_per_unit:.1f}",
                          f"{resistance:.1f}", f"{with_vias:.1f}", f"{current[1] * farads_per_unit / 1e-15:.4f}",
                          f"{capacitance:.4f}", f"{extracted:.4f}", shares])

    # Write the report
    lines = []
    lines.append("Layer RC fit")
    lines.append("")
    lines.append(f"Generated by scripts/layer_rc.py from {arguments.table} and {arguments.spef}, against the values "
                 f"of {', '.join(rc_files)}.")
    lines.append("")
    pin_text = {"NONE": "holds no pin capacitance"}.get(pin_cap, f"declares PIN_CAP {pin_cap}")
    coupling_text = ("equals its ground plus coupling capacitance on every net" if not totals_off else
                     f"differs from its ground plus coupling capacitance on {len(totals_off)} nets")
    lines.append(f"The SPEF has {len(spef)} nets. Its *D_NET total {coupling_text}, and the file {pin_text}, "
                 f"so the fit takes the total as the wire's capacitance, coupling counted to ground as the timer "
                 f"reads it. {len(missing)} SPEF nets are not in the table and {len(unextracted)} table nets are "
                 f"not in the SPEF. The fit uses the {len(samples)} nets of at least {MIN_NET_LENGTH_UM:g} um, "
                 f"{sum(1 for sample in samples if sample[1] == 'clock')} of them clock nets.")
    lines.append("")
    lines.append("Net resistance is fitted as the sum of layer resistance times routed length and via resistance "
                 "times via count, net capacitance as the sum of layer capacitance times routed length. "
                 "Lengths run along centre lines.")
    lines.append("")
    rows = []
    for layer in METALS:
        fitted = layer in fitted_layers
        rows.append([layer, layer_nets[layer], f"{layer_length[layer]:.0f}", f"{ohm_um[layer]:.2f}",
                     f"{fit_ohm_um[layer]:.2f}" if fitted else "kept",
                     ratio_text(fit_ohm_um[layer], ohm_um[layer]) if fitted else "-",
                     f"{ff_um[layer]:.4f}", f"{fit_ff_um[layer]:.4f}" if fitted else "kept",
                     ratio_text(fit_ff_um[layer], ff_um[layer]) if fitted else "-"])
    lines.append(table_text(["layer", "nets", "length um", "R now ohm/um", "R fit", "ratio",
                             "C now fF/um", "C fit", "ratio"], rows))
    lines.append("")
    rows = []
    for cut in CUTS:
        fitted = cut in fitted_cuts
        rows.append([cut, cut_nets[cut], cut_count[cut], f"{via_ohm[cut]:.2f}",
                     f"{fit_via_ohm[cut]:.2f}" if fitted else "kept",
                     ratio_text(fit_via_ohm[cut], via_ohm[cut]) if fitted else "-"])
    lines.append(table_text(["cut", "nets", "vias", "R now ohm", "R fit", "ratio"], rows))
    lines.append("")
    lines.append("Nets counts the fitted nets with at least 1 um on the layer, or with a via on the cut. "
                 "Residuals are the median absolute relative error of each net's value against the extraction, "
                 "and the sum of the extracted values over the sum of the predicted ones.")
    lines.append("")
    lines.append(table_text(["quantity", "nets", "error now", "error fit", "sum ratio now", "sum ratio fit"],
                            residual_rows))
    lines.append("")
    lines.append("Placement estimate: the fitted layer values averaged over the length of every routed net of each "
                 "kind. R with vias adds the fitted vias per um of wire, which the placement estimate has no "
                 "other way to count. C extracted is the SPEF's total over the routed length.")
    lines.append("")
    lines.append(table_text(["kind", "nets", "length um", "R now ohm/um", "R fit", "R with vias",
                             "C now fF/um", "C fit", "C extracted", "layers"], wire_rows))
    lines.append("")
    for note in notes:
        lines.append(f"Note: {note}.")
    for problem in problems:
        lines.append(f"Problem: {problem}.")
    if notes or problems:
        lines.append("")
    lines.append(f"Fitted values in the session units ({ohms_per_unit:g} ohm and {farads_per_unit:.3g} F), "
                 f"layers and cuts without enough data at the values in use:")
    lines.append("")
    for layer in METALS:
        resistance = fit_ohm_um[layer] / ohms_per_unit
        capacitance = fit_ff_um[layer] * 1e-15 / farads_per_unit
        comment = "" if layer in fitted_layers else "  ;# not fitted"
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}{comment}")
    for cut in CUTS:
        comment = "" if cut in fitted_cuts else "  ;# not fitted"
        lines.append(f"set_layer_rc -via {cut} -resistance {fit_via_ohm[cut] / ohms_per_unit:.5E}{comment}")
    for kind, (resistance, capacitance) in wire_fit.items():
        lines.append(f"set_wire_rc -{kind} -resistance {resistance / ohms_per_unit:.5E} "
                     f"-capacitance {capacitance * 1e-15 / farads_per_unit:.5E}")
    report = "\n".join(lines) + "\n"
    print(report, end="")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(report)
    for problem in problems:
        print(f"FAIL layer rc: {problem}")
    if problems:
        sys.exit(1)


if __name__ == "__main__":
    main()
