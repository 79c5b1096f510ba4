#!/usr/bin/env python3
# ===========================================================================
# correlate_paths.py : estimate against routed timing, path by path
# ===========================================================================
# Run as: python3 scripts/correlate_paths.py OUT_DIR ROUTED_SPEF
# OUT_DIR holds what scripts/correlate_paths.tcl wrote for both sides. The
# report goes to OUT_DIR/correlation.txt, the endpoint rows to
# correlation.csv and the stages of every path to correlation_stages.csv.

import csv
import json
import os
import re
import sys

PS = 1e12
FF = 1e15
WORST_NETS = 20

# Fitted layers must carry this share of the path nets' wire
FIT_SHARE = 0.02


class InputError(Exception):
    pass


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise InputError(f"{path} is missing or empty")
    return path


# ===========================================================================
# Inputs
# ===========================================================================

def read_checks(path):
    """Path reports, one JSON document or several in a row."""
    text = open(need(path)).read()
    decoder = json.JSONDecoder()
    position = 0
    checks = []
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        try:
            document, position = decoder.raw_decode(text, position)
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: not readable as JSON ({error})")
        if not isinstance(document, dict) or "checks" not in document:
            raise InputError(f"{path}: a document without checks at character {position}")
        checks.extend(document["checks"])
    for number, check in enumerate(checks):
        for key in ("source_path", "required_time", "slack", "crpr", "margin", "endpoint"):
            if key not in check:
                raise InputError(f"{path}: path {number} has no {key}")
    return checks


def apply_points(checks, path):
    """Replace the JSON report's data arrivals and slack by their full values."""
    with open(need(path)) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))[1:]
    by_path = {}
    for number, row in enumerate(rows, start=2):
        if len(row) != 4:
            raise InputError(f"{path} line {number}: {len(row)} fields, 4 expected")
        try:
            by_path.setdefault(int(row[0]), []).append((row[1], float(row[3])))
        except ValueError:
            raise InputError(f"{path} line {number}: not understood")
    if sorted(by_path) != list(range(len(checks))):
        raise InputError(f"{path} covers {len(by_path)} paths, the JSON report {len(checks)}")
    for number, check in enumerate(checks):
        points = by_path[number]
        if points[-1][0] != "slack" or len(points) - 1 != len(check["source_path"]):
            raise InputError(f"{path}: path {number} has other points than the JSON report")
        for (pin, arrival), point in zip(points, check["source_path"]):
            if pin != point["pin"]:
                raise InputError(f"{path}: path {number} has {pin} where the JSON report has {point['pin']}")
            point["arrival"] = arrival / PS
        check["slack"] = points[-1][1] / PS


def read_table(path, numeric_from):
    with open(need(path)) as stream:
        rows = list(csv.reader(stream, delimiter="\t"))
    header, body = rows[0], rows[1:]
    table = {}
    for number, row in enumerate(body, start=2):
        if len(row) != len(header):
            raise InputError(f"{path} line {number}: {len(row)} fields, {len(header)} expected")
        try:
            values = [float(value) for value in row[numeric_from:]]
        except ValueError:
            raise InputError(f"{path} line {number}: a field is not a number")
        table[row[0]] = dict(zip(header[numeric_from:], values))
    if not table:
        raise InputError(f"{path} has no rows")
    return table


UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "OHM": 1.0, "KOHM": 1e3}
ESCAPE = re.compile(r"\\(.)")


def read_spef(path, wanted):
    """Total capacitance (fF), summed resistance (ohm) and pins of the wanted nets."""
    need(path)
    name_map = {}
    nets = {}
    c_unit = r_unit = None
    section = "header"
    current = None
    closed = True
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if not closed or len(fields) != 3:
                    raise InputError(f"{path} line {number}: D_NET not understood")
                name = ESCAPE.sub(r"\1", name_map.get(fields[1], fields[1]))
                current = name if name in wanted else None
                if current:
                    nets[current] = {"c": float(fields[2]) * c_unit, "r": 0.0, "pins": 0}
                section = "net"
                closed = False
            elif keyword == "*END":
                if closed:
                    raise InputError(f"{path} line {number}: END outside a net")
                closed = True
                current = None
            elif keyword in ("*CONN", "*CAP", "*RES"):
                if closed:
                    raise InputError(f"{path} line {number}: {keyword} outside a net")
                section = keyword
            elif keyword == "*NAME_MAP":
                section = "map"
            elif keyword == "*PORTS":
                section = "ports"
            elif section == "header" and keyword.startswith("*"):
                if keyword in ("*C_UNIT", "*R_UNIT"):
                    if len(fields) != 3 or fields[2] not in UNITS:
                        raise InputError(f"{path} line {number}: unit not understood")
                    scale = float(fields[1]) * UNITS[fields[2]]
                    if keyword == "*C_UNIT":
                        c_unit = scale
                    else:
                        r_unit = scale
            elif section == "map" and len(fields) == 2 and keyword.startswith("*"):
                name_map[keyword] = fields[1]
            elif section == "ports" and len(fields) >= 2:
                pass
            elif section == "*CONN" and keyword in ("*I", "*P"):
                if current:
                    nets[current]["pins"] += 1
            elif section == "*CONN" and keyword == "*N":
                pass
            elif section == "*CAP" and len(fields) in (3, 4):
                pass
            elif section == "*RES" and len(fields) == 4:
                if current:
                    nets[current]["r"] += float(fields[3]) * r_unit
            else:
                raise InputError(f"{path} line {number}: not understood: {line.strip()[:80]}")
            if section == "net" and (c_unit is None or r_unit is None):
                raise InputError(f"{path}: no C_UNIT or R_UNIT ahead of the nets")
    if not closed:
        raise InputError(f"{path}: the last net has no END, the file is cut short")
    missing = sorted(wanted - set(nets))
    if missing:
        raise InputError(f"{path}: {len(missing)} path nets have no parasitics, {missing[0]} first")
    return nets


# ===========================================================================
# Path breakdown
# ===========================================================================

def split_points(points, start_arrival):
    """Stages of a path as (net, cell delay, wire delay, driver, sink)."""
    stages = []
    previous_arrival = start_arrival
    previous = None
    for point in points:
        increment = (point["arrival"] - previous_arrival) * PS
        if previous is not None and point["instance"] and point["instance"] == previous["instance"]:
            stages.append({"kind": "cell", "delay": increment, "point": point, "input": previous})
        else:
            stages.append({"kind": "wire", "delay": increment, "point": point, "input": previous})
        previous_arrival = point["arrival"]
        previous = point
    return stages


def breakdown(check):
    clock_points = check.get("source_clock_path", [])
    data_points = check["source_path"]
    capture_points = check.get("target_clock_path", [])
    launch = clock_points[-1]["arrival"] * PS if clock_points else data_points[0]["arrival"] * PS
    capture = capture_points[-1]["arrival"] * PS if capture_points else 0.0

    # The first data point is the startpoint's output, reached through its
    # clock arc, or an input port, whose arrival counts as the launch.
    data = split_points(data_points, launch / PS)
    if clock_points:
        data[0]["kind"] = "cell"
    launch_stages = split_points(clock_points, clock_points[0]["arrival"]) if clock_points else []
    capture_stages = split_points(capture_points, capture_points[0]["arrival"]) if capture_points else []
    # Source latency ahead of the clock port stays in the clock totals. An
    # input port's arrival follows the mean clock arrival of its session
    # (the SDC's at_mean_arrival), so it is kept apart.
    launch_base = clock_points[0]["arrival"] * PS if clock_points else 0.0
    capture_base = capture_points[0]["arrival"] * PS if capture_points else 0.0

    def total(stages, kind):
        return sum(stage["delay"] for stage in stages if stage["kind"] == kind)

    return {
        "startpoint": check.get("startpoint", ""),
        "endpoint": check["endpoint"],
        "group": check.get("path_group", ""),
        "slack": check["slack"] * PS,
        "launch": launch,
        "capture": capture,
        "crpr": check["crpr"] * PS,
        "setup": check["margin"] * PS,
        "required": check["required_time"] * PS,
        "data_cell": total(data, "cell"),
        "data_wire": total(data, "wire"),
        "launch_cell": total(launch_stages, "cell"),
        "launch_wire": total(launch_stages, "wire") + launch_base,
        "launch_port": 0.0 if clock_points else launch,
        "capture_cell": total(capture_stages, "cell"),
        "capture_wire": total(capture_stages, "wire") + capture_base,
        "data": data,
        "launch_stages": launch_stages,
        "capture_stages": capture_stages,
        "clock": launch_stages + capture_stages,
        "pins": [[point["pin"] for point in points]
                 for points in (clock_points, data_points, capture_points)],
    }


def point_net(point):
    return point.get("net", point["pin"])


# ===========================================================================
# Least squares
# ===========================================================================

def least_squares(rows, targets):
    """Unknowns x of rows . x = targets, by the normal equations."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    vector = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(matrix[r][column]))
        if abs(matrix[pivot][column]) < 1e-12:
            return None
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        vector[column], vector[pivot] = vector[pivot], vector[column]
        for r in range(size):
            if r != column:
                factor = matrix[r][column] / matrix[column][column]
                for c in range(column, size):
                    matrix[r][c] -= factor * matrix[column][c]
                vector[r] -= factor * vector[column]
    return [vector[i] / matrix[i][i] for i in range(size)]


# ===========================================================================
# Report
# ===========================================================================

def table(lines, header, rows, formats):
    widths = [max(len(header[i]), *(len(formats[i].format(row[i])) for row in rows))
              for i in range(len(header))]
    lines.append("  ".join(text.rjust(width) if i else text.ljust(width)
                           for i, (text, width) in enumerate(zip(header, widths))))
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(formats[i].format(row[i]).rjust(widths[i]) if i
                               else formats[i].format(row[i]).ljust(widths[i])
                               for i in range(len(row))))
    lines.append("")


def ratio(new, old):
    return new / old if old else float("nan")


def main(out_dir, routed_spef):
    routed_checks = read_checks(os.path.join(out_dir, "routed_paths.json"))
    estimate_checks = read_checks(os.path.join(out_dir, "estimate_paths.json"))
    apply_points(routed_checks, os.path.join(out_dir, "routed_points.tsv"))
    apply_points(estimate_checks, os.path.join(out_dir, "estimate_points.tsv"))
    if len(routed_checks) != len(estimate_checks):
        raise InputError(f"{len(routed_checks)} routed paths against {len(estimate_checks)} estimated")
    routed_geometry = read_table(os.path.join(out_dir, "routed_nets.tsv"), 2)
    estimate_geometry = read_table(os.path.join(out_dir, "estimate_nets.tsv"), 2)
    layer_rc = read_table(os.path.join(out_dir, "estimate_layer_rc.tsv"), 1)
    estimate_spef = os.path.join(out_dir, "estimate_slow.spef")
    design_slack = {}
    for side in ("estimate", "routed"):
        path = os.path.join(out_dir, f"{side}_slack.tsv")
        with open(need(path)) as stream:
            rows = list(csv.reader(stream, delimiter="\t"))
        try:
            design_slack[side] = [float(rows[1][0]), float(rows[1][1]), int(rows[1][2])]
        except (IndexError, ValueError):
            raise InputError(f"{path}: not understood")

    # -----------------------------------------------------------------------
    # Pair the paths
    # -----------------------------------------------------------------------

    pairs = []
    for number, (routed_check, estimate_check) in enumerate(zip(routed_checks, estimate_checks)):
        routed = breakdown(routed_check)
        estimate = breakdown(estimate_check)
        if routed["pins"] != estimate["pins"]:
            raise InputError(f"path {number} to {routed['endpoint']} runs through other pins on the estimate")
        pairs.append((estimate, routed))

    clock_nets = set()
    data_nets = set()
    for estimate, routed in pairs:
        clock_nets.update(point_net(stage["point"]) for stage in routed["clock"] if stage["kind"] == "wire")
        data_nets.update(point_net(stage["point"]) for stage in routed["data"] if stage["kind"] == "wire")
    data_nets -= clock_nets
    wanted = clock_nets | data_nets
    for name, geometry in (("routed", routed_geometry), ("estimate", estimate_geometry)):
        missing = sorted(wanted - set(geometry))
        if missing:
            raise InputError(f"{name}_nets.tsv lacks {len(missing)} path nets, {missing[0]} first")
    routed_rc = read_spef(routed_spef, wanted)
    estimate_rc = read_spef(estimate_spef, wanted)

    layers = [layer for layer in layer_rc if not layer.startswith("V")
              and any(routed_geometry[net][layer] or estimate_geometry[net][layer] for net in wanted)]
    cuts = [layer for layer in layer_rc if layer.startswith("V")
            and any(routed_geometry[net][layer] or estimate_geometry[net][layer] for net in wanted)]

    # -----------------------------------------------------------------------
    # Endpoint rows
    # -----------------------------------------------------------------------

    parts = ["data_cell", "data_wire", "launch_cell", "launch_wire", "launch_port",
             "capture_cell", "capture_wire", "crpr", "setup"]
    # Sign of each part in the slack
    sign = {"data_cell": -1, "data_wire": -1, "launch_cell": -1, "launch_wire": -1, "launch_port": -1,
            "capture_cell": 1, "capture_wire": 1, "crpr": 1, "setup": -1}
    rows = []
    for number, (estimate, routed) in enumerate(pairs):
        row = {"index": number, "startpoint": routed["startpoint"], "endpoint": routed["endpoint"],
               "group": routed["group"], "estimate_slack": estimate["slack"],
               "routed_slack": routed["slack"], "difference": routed["slack"] - estimate["slack"],
               "estimate_launch": estimate["launch"], "routed_launch": routed["launch"],
               "estimate_capture": estimate["capture"], "routed_capture": routed["capture"],
               "estimate_crpr": estimate["crpr"], "routed_crpr": routed["crpr"],
               "estimate_setup": estimate["setup"], "routed_setup": routed["setup"]}
        for part in parts:
            row[part] = sign[part] * (routed[part] - estimate[part])
        # Clock edge less uncertainty, the same on both sides
        row["other"] = row["difference"] - sum(row[part] for part in parts)
        for side, path in (("estimate", estimate), ("routed", routed)):
            row[f"{side}_data_load"] = sum(stage["point"].get("capacitance", 0.0)
                                           for stage in path["data"] if stage["kind"] == "cell") * FF
        row["stages"] = sum(1 for stage in routed["data"] if stage["kind"] == "cell")
        rows.append(row)

    fields = list(rows[0])
    with open(os.path.join(out_dir, "correlation.csv"), "w", newline="") as stream:
        writer = csv.DictWriter(stream, fieldnames=fields)
        writer.writeheader()
        for row in rows:
            writer.writerow({key: (f"{value:.3f}" if isinstance(value, float) else value)
                             for key, value in row.items()})

    # Every stage of every path, both sides
    with open(os.path.join(out_dir, "correlation_stages.csv"), "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["path", "endpoint", "part", "pin", "net", "kind",
                         "estimate_arrival", "routed_arrival", "estimate_increment", "routed_increment",
                         "estimate_slew", "routed_slew", "estimate_load", "routed_load"])
        for number, (estimate, routed) in enumerate(pairs):
            for part in ("launch_stages", "data", "capture_stages"):
                for estimate_stage, routed_stage in zip(estimate[part], routed[part]):
                    point, other = routed_stage["point"], estimate_stage["point"]
                    writer.writerow([number, routed["endpoint"], part.split("_")[0], point["pin"],
                                     point_net(point), routed_stage["kind"],
                                     f"{other['arrival'] * PS:.3f}", f"{point['arrival'] * PS:.3f}",
                                     f"{estimate_stage['delay']:.3f}", f"{routed_stage['delay']:.3f}",
                                     f"{other['slew'] * PS:.2f}", f"{point['slew'] * PS:.2f}",
                                     f"{other.get('capacitance', 0.0) * FF:.3f}",
                                     f"{point.get('capacitance', 0.0) * FF:.3f}"])

    count = len(rows)
    lines = []
    lines.append(f"Correlation of {count} setup endpoints at the slow corner, "
                 "global-route estimate against routed extraction")
    lines.append(f"Routed SPEF {routed_spef}")
    lines.append(f"Estimate SPEF {estimate_spef}")
    lines.append("")

    # -----------------------------------------------------------------------
    # 1. Slack
    # -----------------------------------------------------------------------

    def summary(key):
        values = sorted(row[key] for row in rows)
        return [min(values), values[len(values) // 2], sum(values) / count, max(values)]

    lines.append("1. Setup slack at the slow corner (ps), of the whole design and of the same paths")
    lines.append("")
    table(lines, ["whole design", "WNS", "TNS", "failing endpoints, either corner"],
          [[side, *design_slack[side]] for side in ("estimate", "routed")],
          ["{}", "{:.1f}", "{:.1f}", "{}"])
    table(lines, ["paths", "worst", "median", "mean", "best", "failing"],
          [["estimate", *summary("estimate_slack"), sum(row["estimate_slack"] < 0 for row in rows)],
           ["routed", *summary("routed_slack"), sum(row["routed_slack"] < 0 for row in rows)],
           ["routed - estimate", *summary("difference"), ""]],
          ["{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{}"])

    # -----------------------------------------------------------------------
    # 2. Slack difference by cause
    # -----------------------------------------------------------------------

    lines.append("2. Slack difference, routed less estimate, by part of the path (ps, "
                 "negative where the routed side loses slack)")
    lines.append("")
    labels = {"data_cell": "(a) data path, cell delay", "data_wire": "(b) data path, wire delay",
              "launch_cell": "(c) launch clock, cell delay", "launch_wire": "(c) launch clock, wire delay",
              "launch_port": "(c) input port arrival",
              "capture_cell": "(d) capture clock, cell delay", "capture_wire": "(d) capture clock, wire delay",
              "crpr": "(d) CRPR", "setup": "(d) setup time", "other": "rest (edge, uncertainty)"}
    mean_difference = sum(row["difference"] for row in rows) / count
    worst = rows[:20]
    body = []
    for part in parts + ["other"]:
        mean = sum(row[part] for row in rows) / count
        body.append([labels[part], mean, sum(row[part] for row in worst) / len(worst),
                     min(row[part] for row in rows), max(row[part] for row in rows),
                     100.0 * mean / mean_difference if mean_difference else float("nan")])
    body.append(["total", mean_difference, sum(row["difference"] for row in worst) / len(worst),
                 min(row["difference"] for row in rows), max(row["difference"] for row in rows), 100.0])
    table(lines, ["part", "mean", "mean of worst 20", "min", "max", "share %"], body,
          ["{}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:.0f}"])

    # -----------------------------------------------------------------------
    # 3. and 4. Wire by layer
    # -----------------------------------------------------------------------

    def layer_table(title, nets):
        lines.append(title)
        lines.append("")
        body = []
        for layer in layers:
            estimate_length = sum(estimate_geometry[net][layer] for net in nets)
            routed_length = sum(routed_geometry[net][layer] for net in nets)
            body.append([layer, estimate_length, routed_length, routed_length - estimate_length,
                         ratio(routed_length, estimate_length)])
        estimate_length = sum(row[1] for row in body)
        routed_length = sum(row[2] for row in body)
        body.append(["all", estimate_length, routed_length, routed_length - estimate_length,
                     ratio(routed_length, estimate_length)])
        for cut in cuts:
            estimate_vias = sum(estimate_geometry[net][cut] for net in nets)
            routed_vias = sum(routed_geometry[net][cut] for net in nets)
            body.append([cut + " vias", estimate_vias, routed_vias, routed_vias - estimate_vias,
                         ratio(routed_vias, estimate_vias)])
        table(lines, ["layer", "estimate (guide)", "routed", "added", "ratio"], body,
              ["{}", "{:.1f}", "{:.1f}", "{:+.1f}", "{:.2f}"])

    layer_table(f"3. Data-path nets ({len(data_nets)}), wire length by layer (um) "
                "and vias by cut layer", data_nets)
    layer_table(f"4. Clock nets of launch and capture paths ({len(clock_nets)}), wire length "
                "by layer (um) and vias by cut layer", clock_nets)

    # -----------------------------------------------------------------------
    # 5. RC per unit length
    # -----------------------------------------------------------------------

    def setrc(net, geometry):
        c = sum(layer_rc[layer]["ff_per_um"] * geometry[net][layer] for layer in layers)
        r = sum(layer_rc[layer]["ohm"] * geometry[net][layer] for layer in layers + cuts)
        return c, r

    lines.append("5. Wire capacitance (fF) and resistance (ohm) of the path nets, summed. "
                 "The middle column applies the estimate's layer RC (setRC) to the routed "
                 "wires and vias, so the step from the estimate to it is length and vias, "
                 "and the step from it to the routed SPEF is the RC per unit.")
    lines.append("")
    body = []
    for title, nets in (("data", data_nets), ("clock", clock_nets)):
        estimate_c = sum(estimate_rc[net]["c"] for net in nets)
        routed_c = sum(routed_rc[net]["c"] for net in nets)
        middle_c = sum(setrc(net, routed_geometry)[0] for net in nets)
        guide_c = sum(setrc(net, estimate_geometry)[0] for net in nets)
        estimate_r = sum(estimate_rc[net]["r"] for net in nets)
        routed_r = sum(routed_rc[net]["r"] for net in nets)
        middle_r = sum(setrc(net, routed_geometry)[1] for net in nets)
        guide_r = sum(setrc(net, estimate_geometry)[1] for net in nets)
        body.append([f"{title} C", guide_c, estimate_c, middle_c, routed_c, ratio(routed_c, estimate_c)])
        body.append([f"{title} R", guide_r, estimate_r, middle_r, routed_r, ratio(routed_r, estimate_r)])
    table(lines, ["", "setRC on guides", "estimate SPEF", "setRC on routed", "routed SPEF",
                  "routed / estimate"], body,
          ["{}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.1f}", "{:.2f}"])

    lines.append("Effective RC per um by layer, fitted over the path nets by least squares "
                 "(total net C against length by layer, total net R against length by layer "
                 "and via count), for layers with at least "
                 f"{FIT_SHARE:.0%} of the wire. The estimate column fits the estimate SPEF "
                 "on the guides and shows how far the fit itself can be trusted.")
    lines.append("")
    nets = sorted(wanted)
    fitted = [layer for layer in layers
              if sum(routed_geometry[net][layer] for net in nets)
              >= FIT_SHARE * sum(routed_geometry[net][name] for net in nets for name in layers)]
    fits = {}
    for side, geometry, rc in (("estimate", estimate_geometry, estimate_rc),
                               ("routed", routed_geometry, routed_rc)):
        # Unfitted layers are taken at the setRC values.
        c_rows, c_targets, r_rows, r_targets = [], [], [], []
        for net in nets:
            rest_c = sum(layer_rc[layer]["ff_per_um"] * geometry[net][layer]
                         for layer in layers if layer not in fitted)
            rest_r = sum(layer_rc[layer]["ohm"] * geometry[net][layer]
                         for layer in layers if layer not in fitted)
            c_rows.append([geometry[net][layer] for layer in fitted])
            c_targets.append(rc[net]["c"] - rest_c)
            r_rows.append([geometry[net][layer] for layer in fitted]
                          + [sum(geometry[net][cut] for cut in cuts)])
            r_targets.append(rc[net]["r"] - rest_r)
        fits[side] = (least_squares(c_rows, c_targets), least_squares(r_rows, r_targets))
    body = []
    for i, layer in enumerate(fitted + ["via"]):
        row = [layer]
        if layer == "via":
            row += ["", "", ""]
        else:
            row += [layer_rc[layer]["ff_per_um"]] + [fits[side][0][i] if fits[side][0] else float("nan")
                                                     for side in ("estimate", "routed")]
        mean_via = (sum(layer_rc[cut]["ohm"] * sum(routed_geometry[net][cut] for net in nets) for cut in cuts)
                    / max(1.0, sum(routed_geometry[net][cut] for net in nets for cut in cuts)))
        row += [mean_via if layer == "via" else layer_rc[layer]["ohm"]]
        row += [fits[side][1][i] if fits[side][1] else float("nan") for side in ("estimate", "routed")]
        body.append(row)
    table(lines, ["layer", "setRC fF/um", "fit estimate", "fit routed",
                  "setRC ohm/um", "fit estimate", "fit routed"], body,
          ["{}", "{:.4}", "{:.4}", "{:.4}", "{:.4}", "{:.4}", "{:.4}"])
    lines.append("The via row gives ohm per via, the setRC value as the mean over the routed vias.")
    lines.append("")

    # -----------------------------------------------------------------------
    # 6. Added delay by fanout
    # -----------------------------------------------------------------------
    # Each wire stage counts with the arc of the cell that drives it.

    classes = [("data, fanout 1", 1, 1), ("data, fanout 2 to 4", 2, 4),
               ("data, fanout 5 to 15", 5, 15), ("data, fanout 16 and more", 16, 10 ** 9)]

    def class_of(net):
        fanout = routed_rc[net]["pins"] - 1
        return next(title for title, low, high in classes if low <= fanout <= high)

    # Later arrival costs slack on the launch and data side and gains it on
    # the capture side.
    added = {}
    for estimate, routed in pairs:
        for stages, sign, title_of in (("data", -1, class_of),
                                       ("launch_stages", -1, lambda net: "launch clock"),
                                       ("capture_stages", 1, lambda net: "capture clock")):
            stage_pairs = list(zip(estimate[stages], routed[stages]))
            for i, (estimate_stage, routed_stage) in enumerate(stage_pairs):
                if routed_stage["kind"] != "wire":
                    continue
                net = point_net(routed_stage["point"])
                entry = added.setdefault(title_of(net), {"nets": set(), "stages": 0, "wire": 0.0, "cell": 0.0})
                entry["nets"].add(net)
                entry["stages"] += 1
                entry["wire"] += sign * (routed_stage["delay"] - estimate_stage["delay"])
                if i > 0 and stage_pairs[i - 1][1]["kind"] == "cell":
                    entry["cell"] += sign * (stage_pairs[i - 1][1]["delay"] - stage_pairs[i - 1][0]["delay"])

    def summed(nets, geometry, names):
        return sum(geometry[net][name] for net in nets for name in names)

    lines.append("6. Slack difference per endpoint (ps, mean) by net, data nets by fanout, "
                 "with the wire of those nets, routed against estimate")
    lines.append("")
    body = []
    for title in [title for title, low, high in classes] + ["launch clock", "capture clock"]:
        if title not in added:
            continue
        entry = added[title]
        nets = entry["nets"]
        body.append([title, len(nets), entry["stages"], entry["wire"] / count, entry["cell"] / count,
                     ratio(summed(nets, routed_geometry, layers), summed(nets, estimate_geometry, layers)),
                     ratio(summed(nets, routed_geometry, cuts), summed(nets, estimate_geometry, cuts)),
                     ratio(sum(routed_rc[net]["c"] for net in nets), sum(estimate_rc[net]["c"] for net in nets)),
                     ratio(sum(routed_rc[net]["r"] for net in nets), sum(estimate_rc[net]["r"] for net in nets))])
    table(lines, ["nets", "count", "sinks on paths", "wire", "driver arc",
                  "length ratio", "via ratio", "C ratio", "R ratio"], body,
          ["{}", "{}", "{}", "{:+.1f}", "{:+.1f}", "{:.2f}", "{:.2f}", "{:.2f}", "{:.2f}"])

    # -----------------------------------------------------------------------
    # 7. Cell delay by load and input slew
    # -----------------------------------------------------------------------

    stage_rows, stage_targets = [], []
    estimate_load = routed_load = 0.0
    for estimate, routed in pairs:
        for estimate_stage, routed_stage in zip(estimate["data"], routed["data"]):
            if routed_stage["kind"] != "cell" or routed_stage["input"] is None:
                continue
            load_change = (routed_stage["point"].get("capacitance", 0.0)
                           - estimate_stage["point"].get("capacitance", 0.0)) * FF
            slew_change = (routed_stage["input"]["slew"] - estimate_stage["input"]["slew"]) * PS
            estimate_load += estimate_stage["point"].get("capacitance", 0.0) * FF
            routed_load += routed_stage["point"].get("capacitance", 0.0) * FF
            stage_rows.append([load_change, slew_change])
            stage_targets.append(routed_stage["delay"] - estimate_stage["delay"])
    lines.append("7. Added data-path cell delay, fitted over every cell stage of the paths as "
                 "a ps/fF times the load change plus b ps/ps times the input slew change")
    lines.append("")
    coefficients = least_squares(stage_rows, stage_targets) if stage_rows else None
    if coefficients:
        load_part = sum(coefficients[0] * row[0] for row in stage_rows) / count
        slew_part = sum(coefficients[1] * row[1] for row in stage_rows) / count
        added = sum(stage_targets) / count
        table(lines, ["", "value"],
              [["a (ps/fF)", coefficients[0]], ["b (ps/ps)", coefficients[1]],
               ["load part per endpoint (ps)", load_part], ["slew part per endpoint (ps)", slew_part],
               ["unexplained per endpoint (ps)", added - load_part - slew_part],
               ["added cell delay per endpoint (ps)", added],
               ["estimate load, sum over endpoints (fF)", estimate_load],
               ["routed load, sum over endpoints (fF)", routed_load]],
              ["{}", "{:.3f}"])
    else:
        raise InputError("the cell delay fit has no solution")

    # -----------------------------------------------------------------------
    # 8. Nets that add the most delay
    # -----------------------------------------------------------------------
    # A net's added delay is that of its driver's arc and of its wire to the
    # sink on the path, at the occurrence where the sum is largest.

    added_by_net = {}
    for estimate, routed in pairs:
        for stages in ("data", "clock"):
            pairs_of_stages = list(zip(estimate[stages], routed[stages]))
            for i, (estimate_stage, routed_stage) in enumerate(pairs_of_stages):
                if routed_stage["kind"] != "wire" or i == 0:
                    continue
                net = point_net(routed_stage["point"])
                driver_estimate, driver_routed = pairs_of_stages[i - 1]
                cell = driver_routed["delay"] - driver_estimate["delay"] if driver_routed["kind"] == "cell" else 0.0
                wire = routed_stage["delay"] - estimate_stage["delay"]
                if net not in added_by_net or cell + wire > sum(added_by_net[net][:2]):
                    added_by_net[net] = (cell, wire, routed["endpoint"])

    def layer_text(geometry, net):
        return " ".join(f"{layer}:{geometry[net][layer]:.0f}" for layer in layers if geometry[net][layer] >= 0.5)

    def via_count(geometry, net):
        return int(sum(geometry[net][cut] for cut in cuts))

    lines.append(f"8. The {WORST_NETS} nets that add the most delay at one sink (driver arc and "
                 "wire), with length (um) by layer, vias, C (fF) and R (ohm), estimate then routed")
    lines.append("")
    ranked = sorted(added_by_net.items(), key=lambda item: -(item[1][0] + item[1][1]))[:WORST_NETS]
    body = []
    for net, (cell, wire, endpoint) in ranked:
        body.append([net, "clock" if net in clock_nets else "data", cell, wire,
                     layer_text(estimate_geometry, net), layer_text(routed_geometry, net),
                     f"{via_count(estimate_geometry, net)}/{via_count(routed_geometry, net)}",
                     f"{estimate_rc[net]['c']:.1f}/{routed_rc[net]['c']:.1f}",
                     f"{estimate_rc[net]['r']:.0f}/{routed_rc[net]['r']:.0f}"])
    table(lines, ["net", "kind", "cell ps", "wire ps", "guide length", "routed length",
                  "vias", "C", "R"], body,
          ["{}", "{}", "{:+.1f}", "{:+.1f}", "{}", "{}", "{}", "{}", "{}"])

    # -----------------------------------------------------------------------
    # 9. Worst endpoints
    # -----------------------------------------------------------------------

    lines.append("9. The 20 worst routed endpoints (ps)")
    lines.append("")
    body = [[row["endpoint"], row["estimate_slack"], row["routed_slack"], row["difference"],
             row["data_cell"], row["data_wire"], row["launch_cell"] + row["launch_wire"] + row["launch_port"],
             row["capture_cell"] + row["capture_wire"] + row["crpr"] + row["setup"]]
            for row in rows[:20]]
    table(lines, ["endpoint", "estimate", "routed", "difference", "(a) cell", "(b) wire",
                  "(c) launch", "(d) capture"], body,
          ["{}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}", "{:+.1f}"])

    with open(os.path.join(out_dir, "correlation.txt"), "w") as stream:
        stream.write("\n".join(lines))
    print("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: correlate_paths.py OUT_DIR ROUTED_SPEF")
    try:
        main(sys.argv[1], sys.argv[2])
    except (InputError, KeyError, ValueError, TypeError) as error:
        sys.exit(f"correlate_paths.py: {error}")
