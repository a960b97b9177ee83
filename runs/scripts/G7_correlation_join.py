#!/usr/bin/env python3
# ----------------------------------------------------------------------
# G7_correlation_join.py  Estimate against extraction on routed paths
# ----------------------------------------------------------------------

import argparse
import csv
import json
import math
import os
import re
import sys

import numpy

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]


def fail(message):
    sys.exit("G7 join: " + message)


def plain(name):
    return name.replace("\\", "")


# ----------------------------------------------------------------------
# Dumps of G7_correlation_dump.tcl
# ----------------------------------------------------------------------

def read_summary(folder):
    path = os.path.join(folder, "summary.txt")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    summary = {}
    with open(path) as stream:
        for line in stream:
            key, value = line.rstrip("\n").split(None, 1)
            summary[key] = value.strip()
    for key in ("side", "wns", "tns", "paths", "missing", "nets", "spef"):
        if key not in summary:
            fail(f"{path} has no {key} line")
    return summary


def read_paths(folder):
    edges = {}
    order = []
    times = {}
    with open(os.path.join(folder, "edges.txt")) as stream:
        for line in stream:
            index, rest = line.rstrip("\n").split(" ", 1)
            if rest == "missing":
                continue
            head, *items = rest.split(" | ")
            values = [float(value) * 1e12 for value in head.split()]
            if len(values) != 6:
                fail(f"{folder}/edges.txt: unparsed times {head}")
            times[int(index)] = dict(zip(("slack", "arrival", "required", "setup", "launch", "capture"), values))
            pins = []
            for item in items:
                name, edge, arrival = item.rsplit(" ", 2)
                pins.append((name, edge, float(arrival) * 1e12))
            edges[int(index)] = pins
            order.append(int(index))

    # Tool messages printed during a report land in the same file.
    with open(os.path.join(folder, "paths.json")) as stream:
        text = "".join(line for line in stream if not line.startswith(("[WARNING", "[INFO")))
    decoder = json.JSONDecoder()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position >= len(text):
            break
        document, position = decoder.raw_decode(text, position)
        checks.extend(document["checks"])
    if len(checks) != len(order):
        fail(f"{folder}: {len(checks)} JSON paths against {len(order)} edge lines")

    paths = {}
    for index, check in zip(order, checks):
        names = [point["pin"] for point in check["source_path"]]
        if names != [name for name, _, _ in edges[index]]:
            fail(f"{folder}: path {index} differs between JSON and edge list")
        for point, (_, _, arrival) in zip(check["source_path"], edges[index]):
            point["arrival_ps"] = arrival
        check["edges"] = [(name, edge) for name, edge, _ in edges[index]]
        check["times"] = times[index]
        paths[index] = check
    return paths


def read_lengths(folder):
    lengths = {}
    path = os.path.join(folder, "lengths.csv")
    with open(path) as stream:
        header = stream.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            fail(f"{path}: unexpected header {header}")
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for line in stream:
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            lengths[plain(fields[1])] = {
                "total": float(fields[2]),
                "pins": int(fields[3]),
                "vias": int(fields[4]),
                "layers": {layer: float(fields[columns[layer]]) for layer in LAYERS},
            }
    return lengths


def read_wire_caps(folder):
    caps = {}
    with open(os.path.join(folder, "wire_caps.txt")) as stream:
        for line in stream:
            match = re.match(r"^\{?(.*?)\}? (\S+)$", line.rstrip("\n"))
            if not match:
                fail(f"{folder}/wire_caps.txt: unparsed line {line.strip()}")
            caps[plain(match.group(1))] = float(match.group(2))
    return caps


# ----------------------------------------------------------------------
# SPEF
# ----------------------------------------------------------------------

UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
MAP_LINE = re.compile(r"^\*\d+\s")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of every net."""
    if not os.path.exists(path):
        fail(f"{path} is missing")
    names = {}
    nets = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                cap_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                res_scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                _, name, total = line.split()[:3]
                net = plain(names.get(name, name))
                nets[net] = [float(total) * cap_scale, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                net = None
                section = None
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif section == "map" and MAP_LINE.match(line):
                key, name = line.split(None, 1)
                names[key] = name
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor {line}")
                nets[net][1] += float(fields[3]) * res_scale
            elif line.startswith("*"):
                section = None
    if cap_scale is None or res_scale is None:
        fail(f"{path} has no *C_UNIT or *R_UNIT line")
    return nets


# ----------------------------------------------------------------------
# Arcs of one path
# ----------------------------------------------------------------------

def arcs(check):
    """Cell and net arcs of the data path, from its first pin on."""
    points = check["source_path"]
    result = []
    for before, after in zip(points, points[1:]):
        kind = "cell" if before["instance"] and before["instance"] == after["instance"] else "net"
        result.append({
            "kind": kind,
            "from": before["pin"],
            "to": after["pin"],
            "delay": after["arrival_ps"] - before["arrival_ps"],
            "cell": after["cell"],
            "net": plain(before.get("net", "")) if kind == "net" else "",
            "slew_in": before.get("slew", 0.0) * 1e12,
            "slew_out": after.get("slew", 0.0) * 1e12,
            "load": after.get("capacitance", 0.0) * 1e15,
        })
    return result


def path_terms(check):
    """Data arrival split into launch clock, start, cell and net arcs (ps).

    The start is the clock-to-output arc of a launching register, counted
    with the cells, or the input delay of a port, counted with the clock.
    """
    times = check["times"]
    first = check["source_path"][0]
    clock = check["source_clock_path"]

    # The launch clock's arrival at the register comes from the JSON
    # report, since the path end gives only the source latency.
    launch = times["launch"]
    if clock and first["instance"] and clock[-1]["instance"] == first["instance"]:
        launch = clock[-1]["arrival"] * 1e12
    start = first["arrival_ps"] - launch
    path_arcs = arcs(check)
    from_register = bool(first["instance"])
    terms = {
        "slack": times["slack"],
        "arrival": times["arrival"],
        "required": times["required"],
        "setup": times["setup"],
        "launch": launch + (0.0 if from_register else start),
        "capture": times["capture"],
        "clock_to_output": start if from_register else 0.0,
        "cell": sum(arc["delay"] for arc in path_arcs if arc["kind"] == "cell") + (start if from_register else 0.0),
        "net": sum(arc["delay"] for arc in path_arcs if arc["kind"] == "net"),
        "arcs": path_arcs,
    }
    terms["other"] = terms["required"] - terms["capture"] + terms["setup"]
    if abs(terms["launch"] + terms["cell"] + terms["net"] - terms["arrival"]) > 0.05:
        fail(f"path to {check['endpoint']}: arcs do not add up to the arrival")
    return terms


# ----------------------------------------------------------------------
# Fits per layer
# ----------------------------------------------------------------------

TERMS = LAYERS + ["via", "pin"]


def fit_layers(lengths, parasitics, index, minimum_length):
    """Least-squares value per um of each layer, per via and per pin.

    The pin term takes up the pin access and, on the estimate, the stubs
    from each pin to its gcell, which the router's lengths leave out.
    """
    rows = []
    values = []
    for net, data in lengths.items():
        if net not in parasitics or data["total"] < minimum_length:
            continue
        rows.append([data["layers"][layer] for layer in LAYERS] + [data["vias"], data["pins"]])
        values.append(parasitics[net][index])
    if not rows:
        fail("no net to fit")
    matrix = numpy.array(rows)
    target = numpy.array(values)
    wire = matrix[:, :len(LAYERS)].sum()
    used = [column for column in range(len(LAYERS)) if matrix[:, column].sum() > 0.002 * wire]
    used += [len(LAYERS), len(LAYERS) + 1]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients = dict.fromkeys(TERMS, float("nan"))
    for column, value in zip(used, solution):
        coefficients[TERMS[column]] = float(value)
    predicted = matrix[:, used] @ solution
    residual = float(numpy.sqrt(numpy.mean((predicted - target) ** 2)) / numpy.mean(target))
    share = {layer: float(matrix[:, column].sum() / wire) for column, layer in enumerate(LAYERS)}
    return coefficients, residual, len(values), share


def fit_on_global(global_lengths, parasitics, index, minimum_length):
    """Value per um of each layer that reproduces parasitics from the global route.

    Fitted on the estimate's own geometry, these are the set_layer_rc
    values that would make the estimate match the parasitics given.
    """
    rows = []
    values = []
    for net, data in global_lengths.items():
        if net not in parasitics or data["total"] < minimum_length:
            continue
        rows.append([data["layers"][layer] for layer in LAYERS])
        values.append(parasitics[net][index])
    matrix = numpy.array(rows)
    target = numpy.array(values)
    used = [column for column in range(len(LAYERS)) if matrix[:, column].sum() > 0.002 * matrix.sum()]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    coefficients = dict.fromkeys(LAYERS, float("nan"))
    for column, value in zip(used, solution):
        coefficients[LAYERS[column]] = float(value)
    return coefficients


def single_layer_rates(lengths, parasitics, share=0.8, minimum_length=10.0):
    """Capacitance and resistance per um of nets that run mainly on one layer."""
    sums = {layer: [0.0, 0.0, 0.0, 0] for layer in LAYERS}
    for net, data in lengths.items():
        if net not in parasitics or data["total"] < minimum_length:
            continue
        for layer in LAYERS:
            if data["layers"][layer] >= share * data["total"]:
                entry = sums[layer]
                entry[0] += parasitics[net][0]
                entry[1] += parasitics[net][1]
                entry[2] += data["total"]
                entry[3] += 1
    return {layer: (entry[0] / entry[2], entry[1] / entry[2], entry[3]) if entry[3] else (float("nan"), float("nan"), 0)
            for layer, entry in sums.items()}


def model(coefficients, layers, vias, pins):
    value = sum(coefficients[layer] * layers[layer] for layer in LAYERS if not math.isnan(coefficients[layer]))
    return value + coefficients["via"] * vias + coefficients["pin"] * pins


def split_change(net_rows, estimate_lengths, routed_lengths, fits, quantity):
    """Change of the path nets' C or R, split into detour, layers and rates.

    Detour scales the global route's layer mix to the routed length, layer
    assignment moves it to the routed mix with the routed via count, and
    rates change the per-layer values from the estimate's to the
    extraction's. What the fits miss is left over.
    """
    estimate_fit = fits["estimate"][quantity][0]
    extracted_fit = fits["extracted"][quantity][0]
    parts = dict.fromkeys(("estimate", "detour", "layers", "rates", "other", "extracted"), 0.0)
    for row in net_rows:
        before = estimate_lengths[row["net"]]
        after = routed_lengths[row["net"]]
        scale = after["total"] / before["total"] if before["total"] > 0 else 1.0
        stretched = {layer: before["layers"][layer] * scale for layer in LAYERS}
        at_global = model(estimate_fit, before["layers"], before["vias"], before["pins"])
        at_stretched = model(estimate_fit, stretched, before["vias"], before["pins"])
        at_routed = model(estimate_fit, after["layers"], after["vias"], after["pins"])
        extracted_model = model(extracted_fit, after["layers"], after["vias"], after["pins"])
        parts["estimate"] += row[f"{quantity}_estimate"]
        parts["extracted"] += row[f"{quantity}_extracted"]
        parts["detour"] += at_stretched - at_global
        parts["layers"] += at_routed - at_stretched
        parts["rates"] += extracted_model - at_routed
    parts["other"] = parts["extracted"] - parts["estimate"] - parts["detour"] - parts["layers"] - parts["rates"]
    return parts


def platform_rc(path):
    rc = {}
    pattern = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    with open(path) as stream:
        for line in stream:
            match = pattern.search(line)
            if match:
                rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not rc:
        fail(f"{path} holds no set_layer_rc line")
    return rc


# ----------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------

def percentile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return float("nan")
    position = min(len(ordered) - 1, max(0, int(math.ceil(fraction * len(ordered))) - 1))
    return ordered[position]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="dump folder of the routed side")
    parser.add_argument("--estimate", required=True, help="dump folder of the global side")
    parser.add_argument("--rc", required=True, help="set_layer_rc file the estimate used")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fit-length", type=float, default=5.0, help="shortest net in the fits, um")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    routed_summary = read_summary(arguments.routed)
    estimate_summary = read_summary(arguments.estimate)
    if routed_summary["side"] != "routed" or estimate_summary["side"] != "global":
        fail("the routed and global dumps are swapped or of one side")
    routed_paths = read_paths(arguments.routed)
    estimate_paths = read_paths(arguments.estimate)
    if len(routed_paths) == 0:
        fail("the routed dump holds no path")
    missing = sorted(set(routed_paths) - set(estimate_paths))

    routed_lengths = read_lengths(arguments.routed)
    estimate_lengths = read_lengths(arguments.estimate)
    worst_slacks = []
    with open(os.path.join(arguments.estimate, "endpoint_slacks.txt")) as stream:
        for line in stream:
            worst_slacks.append(float(line.split()[-1]))
    if len(worst_slacks) != int(estimate_summary["paths"]):
        fail("endpoint_slacks.txt does not list every path")
    routed_caps = read_wire_caps(arguments.routed)
    estimate_caps = read_wire_caps(arguments.estimate)
    routed_spef = read_spef(routed_summary["spef"])
    estimate_spef = read_spef(estimate_summary["spef"])
    rc = platform_rc(arguments.rc)

    # Endpoints
    endpoint_rows = []
    arc_rows = []
    path_nets = {}
    changed = []
    for index in sorted(estimate_paths):
        routed = path_terms(routed_paths[index])
        estimate = path_terms(estimate_paths[index])
        if [arc["to"] for arc in routed["arcs"]] != [arc["to"] for arc in estimate["arcs"]]:
            fail(f"path {index} has other arcs on the two views")
        if routed_paths[index]["edges"] != estimate_paths[index]["edges"]:
            changed.append(index)
        loss = estimate["slack"] - routed["slack"]
        terms = {key: routed[key] - estimate[key] for key in ("launch", "capture", "setup", "other", "cell", "net", "clock_to_output")}
        closure = loss - (terms["launch"] + terms["cell"] + terms["net"] + terms["setup"] - terms["capture"] - terms["other"])
        if abs(closure) > 0.05:
            fail(f"path {index}: slack change does not close ({closure:.2f} ps)")
        endpoint_rows.append({
            "index": index,
            "endpoint": routed_paths[index]["endpoint"],
            "startpoint": routed_paths[index]["startpoint"],
            "slack_estimate": estimate["slack"],
            "slack_extracted": routed["slack"],
            "slack_estimate_worst": worst_slacks[index],
            "loss": loss,
            "launch": terms["launch"],
            "capture": terms["capture"],
            "setup": terms["setup"],
            "other": terms["other"],
            "cell": terms["cell"],
            "clock_to_output": terms["clock_to_output"],
            "net": terms["net"],
            "stages": sum(1 for arc in routed["arcs"] if arc["kind"] == "cell"),
        })
        for routed_arc, estimate_arc in zip(routed["arcs"], estimate["arcs"]):
            arc_rows.append({
                "index": index,
                "kind": routed_arc["kind"],
                "from": routed_arc["from"],
                "to": routed_arc["to"],
                "cell": routed_arc["cell"],
                "net": routed_arc["net"],
                "delay_estimate": estimate_arc["delay"],
                "delay_extracted": routed_arc["delay"],
                "slew_in_estimate": estimate_arc["slew_in"],
                "slew_in_extracted": routed_arc["slew_in"],
                "load_estimate": estimate_arc["load"],
                "load_extracted": routed_arc["load"],
            })
            if routed_arc["kind"] == "net":
                path_nets.setdefault(routed_arc["net"], set()).add(index)

    # Nets on the paths
    net_rows = []
    for net in sorted(path_nets):
        global_length = estimate_lengths.get(net)
        routed_length = routed_lengths.get(net)
        if global_length is None or routed_length is None:
            fail(f"net {net} has no length on one of the views")
        if net not in estimate_spef or net not in routed_spef:
            fail(f"net {net} is missing from one of the SPEF files")
        if net not in estimate_caps or net not in routed_caps:
            fail(f"net {net} has no timer capacitance on one of the views")
        net_rows.append({
            "net": net,
            "paths": len(path_nets[net]),
            "pins": routed_length["pins"],
            "length_global": global_length["total"],
            "length_routed": routed_length["total"],
            "detour": routed_length["total"] / global_length["total"] if global_length["total"] > 0 else float("nan"),
            "layers_global": " ".join(f"{layer}:{global_length['layers'][layer]:.1f}" for layer in LAYERS if global_length["layers"][layer] > 0),
            "layers_routed": " ".join(f"{layer}:{routed_length['layers'][layer]:.1f}" for layer in LAYERS if routed_length["layers"][layer] > 0),
            "cap_estimate": estimate_spef[net][0],
            "cap_extracted": routed_spef[net][0],
            "cap_timer_estimate": estimate_caps[net],
            "cap_timer_extracted": routed_caps[net],
            "res_estimate": estimate_spef[net][1],
            "res_extracted": routed_spef[net][1],
        })

    # Layer fits over every net of the block
    fits = {}
    for label, lengths, spef in (("estimate", estimate_lengths, estimate_spef), ("extracted", routed_lengths, routed_spef)):
        fits[label] = {
            "cap": fit_layers(lengths, spef, 0, arguments.fit_length),
            "res": fit_layers(lengths, spef, 1, arguments.fit_length),
        }

    mapped = {}
    for label, spef in (("estimate", estimate_spef), ("extracted", routed_spef)):
        mapped[label] = {quantity: fit_on_global(estimate_lengths, spef, column, arguments.fit_length)
                         for quantity, column in (("cap", 0), ("res", 1))}
    single = {"estimate": single_layer_rates(estimate_lengths, estimate_spef),
              "extracted": single_layer_rates(routed_lengths, routed_spef)}

    # Cell delay against input slew and load
    cell_arcs = [row for row in arc_rows if row["kind"] == "cell"]
    matrix = numpy.array([[row["slew_in_extracted"] - row["slew_in_estimate"], row["load_extracted"] - row["load_estimate"]] for row in cell_arcs])
    target = numpy.array([row["delay_extracted"] - row["delay_estimate"] for row in cell_arcs])
    sensitivity, *_ = numpy.linalg.lstsq(matrix, target, rcond=None)
    slew_part = float((matrix[:, 0] * sensitivity[0]).sum())
    load_part = float((matrix[:, 1] * sensitivity[1]).sum())

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def write_csv(name, rows):
        with open(os.path.join(arguments.out, name), "w", newline="") as stream:
            writer = csv.DictWriter(stream, fieldnames=list(rows[0].keys()))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: (f"{value:.4g}" if isinstance(value, float) else value) for key, value in row.items()})

    write_csv("endpoints.csv", endpoint_rows)
    write_csv("arcs.csv", arc_rows)
    write_csv("nets.csv", net_rows)

    layer_rows = []
    for layer in TERMS:
        row = {"layer": layer}
        for quantity, column in (("res", 0), ("cap", 1)):
            platform = rc[layer][column] if layer in rc else float("nan")
            estimate = fits["estimate"][quantity][0][layer]
            extracted = fits["extracted"][quantity][0][layer]
            row[f"{quantity}_platform"] = platform
            row[f"{quantity}_estimate_fit"] = estimate
            row[f"{quantity}_extracted_fit"] = extracted
            row[f"{quantity}_ratio"] = extracted / estimate if estimate and not math.isnan(estimate) else float("nan")
        if layer in LAYERS:
            for quantity, column in (("cap", 0), ("res", 1)):
                row[f"{quantity}_single_estimate"] = single["estimate"][layer][column]
                row[f"{quantity}_single_extracted"] = single["extracted"][layer][column]
                row[f"{quantity}_mapped_ratio"] = mapped["extracted"][quantity][layer] / mapped["estimate"][quantity][layer]
            row["single_nets"] = f"{single['estimate'][layer][2]}/{single['extracted'][layer][2]}"
        row["share_global"] = fits["estimate"]["cap"][3].get(layer, float("nan"))
        row["share_routed"] = fits["extracted"]["cap"][3].get(layer, float("nan"))
        layer_rows.append(row)
    write_csv("layers.csv", layer_rows)

    # The platform's values scaled by the ratio of the fits on the global
    # route, for LAYER_RC of the dump script.
    with open(os.path.join(arguments.out, "layer_rc.tcl"), "w") as stream:
        stream.write("# Generated by runs/scripts/G7_correlation_join.py from the layer fits\n")
        for row in layer_rows:
            if row["layer"] in LAYERS[1:] and not math.isnan(row["cap_mapped_ratio"]) and not math.isnan(row["res_mapped_ratio"]):
                stream.write(f"set_layer_rc -layer {row['layer']} "
                             f"-resistance {row['res_platform'] * row['res_mapped_ratio']:.5E} "
                             f"-capacitance {row['cap_platform'] * row['cap_mapped_ratio']:.5E}\n")

    losses = [row["loss"] for row in endpoint_rows]
    totals = {key: sum(row[key] for row in endpoint_rows) for key in ("loss", "launch", "capture", "setup", "other", "cell", "clock_to_output", "net")}
    count = len(endpoint_rows)
    with open(os.path.join(arguments.out, "summary.txt"), "w") as stream:
        def line(text):
            stream.write(text + "\n")
            print(text)

        line(f"block WNS, TNS  estimate {float(estimate_summary['wns']):.1f} ps, {float(estimate_summary['tns']) / 1000:.3f} ns; "
             f"extracted {float(routed_summary['wns']):.1f} ps, {float(routed_summary['tns']) / 1000:.3f} ns")
        line(f"paths           {count} joined, {len(missing)} missing on the estimate, {len(changed)} with other edges")
        line(f"worst slack     estimate {min(row['slack_estimate'] for row in endpoint_rows):.1f} ps, "
             f"extracted {min(row['slack_extracted'] for row in endpoint_rows):.1f} ps")
        line(f"loss per path   mean {totals['loss'] / count:.1f} ps, median {percentile(losses, 0.5):.1f}, "
             f"90 % {percentile(losses, 0.9):.1f}, max {max(losses):.1f}, min {min(losses):.1f}")
        for key in ("launch", "capture", "setup", "other", "cell", "clock_to_output", "net"):
            line(f"mean {key:<10} {totals[key] / count:8.2f} ps")
        line(f"cell fit        {sensitivity[0]:.3f} ps/ps slew, {sensitivity[1]:.3f} ps/fF load; "
             f"slew part {slew_part / count:.2f} ps, load part {load_part / count:.2f} ps per path")
        detours = [row["detour"] for row in net_rows if row["length_global"] > 5]
        line(f"path nets       {len(net_rows)}, routed/global length mean {numpy.mean(detours):.3f}, "
             f"median {percentile(detours, 0.5):.3f}, 90 % {percentile(detours, 0.9):.3f}")
        cap_ratio = sum(row["cap_extracted"] for row in net_rows) / sum(row["cap_estimate"] for row in net_rows)
        res_ratio = sum(row["res_extracted"] for row in net_rows) / sum(row["res_estimate"] for row in net_rows)
        line(f"path net C, R   extracted/estimate {cap_ratio:.3f}, {res_ratio:.3f}")
        for label in ("estimate", "extracted"):
            spef_total = sum(row[f"cap_{label}"] for row in net_rows)
            timer_total = sum(row[f"cap_timer_{label}"] for row in net_rows)
            worst = max(abs(row[f"cap_{label}"] - row[f"cap_timer_{label}"]) for row in net_rows)
            line(f"SPEF/timer C    {label}: {spef_total:.1f} / {timer_total:.1f} fF, worst net {worst:.2f} fF apart")
        for quantity, unit in (("cap", "fF"), ("res", "kohm")):
            parts = split_change(net_rows, estimate_lengths, routed_lengths, fits, quantity)
            line(f"path net {quantity}   estimate {parts['estimate']:.1f} {unit}, extracted {parts['extracted']:.1f}; "
                 f"detour {parts['detour']:+.1f}, layers {parts['layers']:+.1f}, rates {parts['rates']:+.1f}, "
                 f"other {parts['other']:+.1f}")
        for layer in LAYERS:
            before = sum(estimate_lengths[row["net"]]["layers"][layer] for row in net_rows)
            after = sum(routed_lengths[row["net"]]["layers"][layer] for row in net_rows)
            if before or after:
                line(f"path net length {layer}  global {before:9.1f} um, routed {after:9.1f} um")
        for label in ("estimate", "extracted"):
            for quantity in ("cap", "res"):
                _, residual, nets, _ = fits[label][quantity]
                line(f"fit {label:<9} {quantity}  {nets} nets, rms residual {residual:.3f} of mean")


if __name__ == "__main__":
    main()
