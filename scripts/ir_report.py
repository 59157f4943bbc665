#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
from pathlib import Path

PEAK_FACTOR = 1.25
TOTAL_BUDGET_PCT = 3.0  # both levels together, at 1.25 times peak
RAILS = ("VDD", "VSS")

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PREFIX = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
BENCH_FIGURES = ("workload_from_ns", "workload_to_ns",
                 "workload_updates_per_cycle", "workload_link_messages_per_cycle")

ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]')


class ReportError(Exception):
    pass


# FILE READING

def existing(path):
    if not path.is_file():
        raise ReportError(f"{path}: missing")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ReportError(f"{where}: '{text}' is not a finite number")
    return value


def check_complete(path):
    # A file cut short mid-row could still yield whole rows before the cut, so the last line must be whole.
    with open(existing(path), "rb") as handle:
        handle.seek(0, 2)
        if handle.tell() == 0:
            raise ReportError(f"{path}: empty")
        handle.seek(-1, 2)
        if handle.read(1) != b"\n":
            raise ReportError(f"{path}: last line is incomplete, the file looks truncated")


def text_lines(path):
    check_complete(path)
    return existing(path).read_text().splitlines()


def table_rows(path, header, delimiter=","):
    check_complete(path)
    with open(path, newline="") as handle:
        reader = csv.reader(handle, delimiter=delimiter, quoting=csv.QUOTE_NONE)
        first = next(reader, None)
        if first != header:
            raise ReportError(f"{path}:1: header {first} is not {header}")
        for row in reader:
            if len(row) != len(header):
                raise ReportError(f"{path}:{reader.line_num}: {len(row)} fields where {len(header)} were expected")
            yield f"{path}:{reader.line_num}", row


# IR RESULTS

def ir_log(path, rail):
    lines = text_lines(path)
    fields = {}
    inside = False
    for line_number, line in enumerate(lines, 1):
        if line.startswith("#"):
            inside = "IR report" in line
            continue
        if not inside:
            continue
        match = re.fullmatch(r"\s*([A-Za-z ]+?)\s*:\s*(\S+)(?:\s+\S+)?\s*", line)
        if not match:
            raise ReportError(f"{path}:{line_number}: cannot parse '{line}'")
        fields[match.group(1)] = (match.group(2), f"{path}:{line_number}")
    if "SCRIPT FINISHED" not in lines:
        raise ReportError(f"{path}: the IR run did not finish")
    for key in ("Net", "Total power", "Supply voltage"):
        if key not in fields:
            raise ReportError(f"{path}: no '{key}' in an IR report section")
    if fields["Net"][0] != rail:
        raise ReportError(f"{path}: reports net {fields['Net'][0]}, not {rail}")
    return {"watts": number(*fields["Total power"]), "supply": number(*fields["Supply voltage"])}


def worst_drop(path, rail_volts):
    worst = None
    count = 0
    for where, row in table_rows(path, VOLTAGE_HEADER):
        count += 1
        x, y, volts = (number(field, where) for field in row[3:6])
        drop = abs(volts - rail_volts)
        if worst is None or drop > worst["drop"]:
            worst = {"drop": drop, "volts": volts, "instance": row[0], "layer": row[2], "x": x, "y": y, "pins": 1}
        elif drop == worst["drop"]:
            worst["pins"] += 1
    if worst is None:
        raise ReportError(f"{path}: no rows")
    worst["rows"] = count
    return worst


def peak_segment(path):
    peak = None
    for where, row in table_rows(path, CURRENT_HEADER):
        ends = [number(field, where) for field in (row[1], row[2], row[4], row[5])]
        amps = abs(number(row[6], where))
        if peak is None or amps > peak["amps"]:
            peak = {"amps": amps, "layers": (row[0], row[3]), "ends": ends}
    if peak is None:
        raise ReportError(f"{path}: no rows")
    return peak


# SIGN-OFF REPORT

def report_json(path):
    try:
        report = json.loads(existing(path).read_text())
    except json.JSONDecodeError as error:
        raise ReportError(f"{path}: {error}") from None
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise ReportError(f"{path}: no figures section")
    if not isinstance(report.get("name"), str):
        raise ReportError(f"{path}: no design name")
    return report


def figure(report, key, path):
    value = report["figures"].get(key)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        raise ReportError(f"{path}: no figure {key}")
    return float(value)


def drop_limit(report, rail, path):
    items = report.get("checks", {}).get("ir", {}).get("items")
    if not isinstance(items, list):
        raise ReportError(f"{path}: no ir check section")
    for item in items:
        if isinstance(item, dict) and item.get("name") == f"drop/{rail}":
            match = re.search(r"\(at most ([0-9.]+)\)", str(item.get("text", "")))
            if not match:
                raise ReportError(f"{path}: cannot read the limit of drop/{rail} from '{item.get('text')}'")
            return float(match.group(1))
    raise ReportError(f"{path}: ir check has no item drop/{rail}")


# POWER

def power_log(path):
    lines = text_lines(path)
    for line_number, line in enumerate(lines, 1):
        if line.startswith("Error"):
            raise ReportError(f"{path}:{line_number}: {line}")
    if "SCRIPT FINISHED" not in lines:
        raise ReportError(f"{path}: the power run did not finish")
    counts = [line.split()[1] for line in lines if re.fullmatch(r"PINS \d+", line)]
    if len(counts) != 1:
        raise ReportError(f"{path}: no single 'PINS' line")
    return int(counts[0])


def instance_power(path):
    instances = {}
    for where, row in table_rows(path, POWER_HEADER, delimiter="\t"):
        instances[row[0]] = (row[1], *(number(field, where) for field in row[2:]))
    if not instances:
        raise ReportError(f"{path}: no instances")
    return instances


def library_names(folder):
    names = {}
    for path in sorted(folder.glob("*.lib")):
        with open(path) as handle:
            match = re.search(r"library\s*\(\s*\"?(\w+)\"?\s*\)", handle.read(4000))
        if not match:
            raise ReportError(f"{path}: no library name")
        names[match.group(1)] = path
    return names


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", existing(path).read_text(), flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ReportError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def upcoming(token):
        return position < len(tokens) and tokens[position] == token

    def body(kind, args):
        nonlocal position
        group = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            name = take()
            if name == "}":
                return group
            if name == ";":
                continue
            following = take()
            if following == ":":
                value = []
                while (token := take()) != ";":
                    if token in "{}":
                        raise ReportError(f"{path}: cannot parse Liberty attribute {name}")
                    value.append(token.strip('"'))
                group["attrs"][name] = " ".join(value)
            elif following == "(":
                values = []
                while (token := take()) != ")":
                    if token in "{}":
                        raise ReportError(f"{path}: cannot parse Liberty group {name}")
                    if token != ",":
                        values.append(token.strip('"'))
                if upcoming("{"):
                    position += 1
                    group["groups"].append(body(name, values))
                else:
                    if upcoming(";"):
                        position += 1
                    group["attrs"][name] = values
            else:
                raise ReportError(f"{path}: cannot parse Liberty near '{name} {following}'")

    if take() != "library" or take() != "(":
        raise ReportError(f"{path}: does not start with a library group")
    name = take()
    if take() != ")" or take() != "{":
        raise ReportError(f"{path}: does not start with a library group")
    return body("library", [name.strip('"')])


def children(group, kind):
    return [child for child in group["groups"] if child["kind"] == kind]


def flat_value(group, path, what):
    if "values" not in group["attrs"]:
        raise ReportError(f"{path}: {what} has no values")
    values = {number(value, f"{path}: {what}") for text in group["attrs"]["values"] for value in text.split(",")}
    if len(values) != 1:
        raise ReportError(f"{path}: {what} depends on slew, which this report does not handle")
    return values.pop()


def pin_energies(path, cell_name):
    library = parse_liberty(path)
    try:
        capacitance = library["attrs"]["capacitive_load_unit"]
        joules = float(capacitance[0]) * PREFIX[capacitance[1][:-1].lower()]
        volts = re.fullmatch(r"([0-9.]+)\s*([a-zA-Z]?)[vV]", library["attrs"]["voltage_unit"])
        joules *= (float(volts.group(1)) * PREFIX[volts.group(2).lower()]) ** 2
    except (KeyError, IndexError, ValueError, AttributeError):
        raise ReportError(f"{path}: cannot read capacitive_load_unit and voltage_unit") from None
    cells = [cell for cell in children(library, "cell") if cell["args"] == [cell_name]]
    if len(cells) != 1:
        raise ReportError(f"{path}: no cell {cell_name}")
    energies = {}
    for pin in children(cells[0], "pin") + children(cells[0], "bus"):
        tables = set()
        for power in children(pin, "internal_power"):
            edges = []
            for edge in ("rise_power", "fall_power"):
                found = children(power, edge)
                if len(found) != 1:
                    raise ReportError(f"{path}: internal power of {pin['args'][0]} has no single {edge}")
                edges.append(flat_value(found[0], path, f"{edge} of {pin['args'][0]}") * joules)
            tables.add(tuple(edges))
        if len(tables) > 1:
            raise ReportError(f"{path}: {pin['args'][0]} has state-dependent internal power, which this report does not handle")
        if tables:
            energies[pin["args"][0]] = (tables.pop(), pin["kind"], pin["attrs"].get("clock") == "true")
    return energies


# ACTIVITY

def activity_table(path):
    activity = {}
    check_complete(path)
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY_LINE.fullmatch(line.rstrip("\n"))
            if not match:
                raise ReportError(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            where = f"{path}:{line_number}"
            activity[name] = (number(match.group(2), where), number(match.group(3), where))
    if not activity:
        raise ReportError(f"{path}: no activity")
    return activity


def bench_log(path):
    lines = text_lines(path)
    figures = {}
    for line_number, line in enumerate(lines, 1):
        if line.startswith("FIGURE"):
            parts = line.split()
            if len(parts) != 3:
                raise ReportError(f"{path}:{line_number}: cannot parse '{line}'")
            figures[parts[1]] = number(parts[2], f"{path}:{line_number}")
    if "BENCH PASS" not in lines:
        raise ReportError(f"{path}: the workload run did not pass")
    for key in BENCH_FIGURES:
        if key not in figures:
            raise ReportError(f"{path}: no FIGURE {key}")
    return figures


def counted_instance(folder):
    # The slice's activity comes from one of the eight slices of the top's bench, named in the bench wrapper.
    path = folder / "activity" / "flat.sv"
    if path.is_file():
        match = re.search(r'so_here\s*=\s*\$sformatf\("%m"\)\s*==\s*"([^"]+)"', path.read_text())
        if match:
            return match.group(1)
    places = [line.split()[2] for line in text_lines(folder / "activity" / "run.log")
              if re.fullmatch(r"SIGNOFF place \S+\.signoff_place", line)]
    if len(places) == 1:
        return places[0].rpartition(".")[0]
    return None


def handshakes(activity):
    ports = {name: value for name, value in activity.items() if "." not in name and "[" not in name}
    found = []
    for name in sorted(ports, key=lambda name: (re.sub(r"\d+", "N", name), name)):
        if not name.endswith("_valid"):
            continue
        prefix = name[:-len("_valid")]
        valid = ports[name][1]
        if prefix + "_ready" in ports:
            partner, kind = ports[prefix + "_ready"][1], "ready"
            if valid == 0 or partner == 0:
                transfers = 0.0
            elif valid == 1:
                transfers = partner
            elif partner == 1:
                transfers = valid
            else:
                transfers = None
        elif prefix + "_credit" in ports:
            partner, kind, transfers = ports[prefix + "_credit"][1], "credit", valid
        else:
            partner, kind, transfers = None, None, valid
        found.append({"name": prefix, "valid": valid, "partner": partner, "kind": kind, "transfers": transfers})
    if not found:
        raise ReportError("the activity has no port ending in _valid")
    return found


# ONE LEVEL

def read_level(folder):
    level = {"folder": folder}
    level["report"] = report_json(folder / "report.json")
    level["name"] = level["report"]["name"]
    where = folder / "report.json"
    level["power_mw"] = figure(level["report"], "power_mw", where)
    level["macro_mw"] = figure(level["report"], "macro_power_mw", where)
    level["period_ns"] = figure(level["report"], "period_ns", where)

    level["logs"] = {rail: ir_log(folder / "ir" / f"{rail}.log", rail) for rail in RAILS}
    level["supply"] = level["logs"]["VDD"]["supply"]
    if level["supply"] <= 0:
        raise ReportError(f"{folder / 'ir' / 'VDD.log'}: supply voltage {level['supply']} V")
    level["drops"] = {}
    level["segments"] = {}
    for rail in RAILS:
        level["drops"][rail] = worst_drop(folder / "ir" / f"{rail}.voltage.csv", level["logs"][rail]["supply"])
        level["drops"][rail]["limit"] = drop_limit(level["report"], rail, where)
        level["segments"][rail] = peak_segment(folder / "ir" / f"{rail}.current.csv")

    # Every cell has one pin on each rail, so a file cut at a line end shows up as a shorter list.
    counts = {rail: level["drops"][rail]["rows"] for rail in RAILS}
    if len(set(counts.values())) != 1:
        raise ReportError(f"{folder / 'ir'}: the voltage files list {counts['VDD']} VDD pins and {counts['VSS']} VSS pins")

    level["pins"] = power_log(folder / "power" / "power.log")
    unannotated = existing(folder / "power" / "unannotated.txt")
    level["unannotated"] = len(text_lines(unannotated)) if unannotated.stat().st_size else 0
    level["instances"] = instance_power(folder / "power" / "instances.tsv")
    libraries = library_names(folder / "power")
    level["macros"] = {name: row for name, row in level["instances"].items() if row[0] in libraries}
    level["macro_cells"] = sorted({row[0] for row in level["macros"].values()})
    level["libraries"] = libraries

    level["activity"] = activity_table(folder / "activity" / "activity.tcl")
    level["bench"] = bench_log(folder / "activity" / "run.log")
    level["counted"] = counted_instance(folder)
    level["handshakes"] = handshakes(level["activity"])
    return level


def macro_pins(level):
    if len(level["macro_cells"]) != 1:
        raise ReportError(f"{level['folder']}: {len(level['macro_cells'])} macro types; one was expected")
    cell = level["macro_cells"][0]
    energies = pin_energies(level["libraries"][cell], cell)
    names = list(level["macros"])
    by_instance = {name: {} for name in names}
    for key, (density, _) in level["activity"].items():
        instance, _, pin = key.rpartition(".")
        if instance in by_instance:
            by_instance[instance][pin] = density
    pins = []
    for pin, ((rise, fall), kind, clock) in energies.items():
        density = 0.0
        for name in names:
            bits = [value for key, value in by_instance[name].items() if key == pin or key.startswith(pin + "[")]
            if not bits:
                raise ReportError(f"{level['folder']}: no activity on {name}.{pin}")
            density += sum(bits)
        density /= len(names)
        pins.append({"pin": pin, "rise": rise, "fall": fall, "kind": kind, "bits": len(bits), "clock": clock,
                     "density": density, "watts": (rise + fall) / 2 * density})
    pins.sort(key=lambda entry: (not entry["clock"], entry["pin"]))
    return cell, pins


# OUTPUT

def literal(text):
    return f"``{text}``"


def table(title, header, body):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        cells = [str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}".rstrip())
        lines.extend(f"     - {cell}".rstrip() for cell in cells[1:])
    return lines + [""]


def drop_tables(slice_level, top_level):
    body = []
    for level in (slice_level, top_level):
        for rail in RAILS:
            drop = level["drops"][rail]
            percent = 100 * drop["drop"] / level["supply"]
            place = literal(drop["instance"])
            if drop["pins"] > 1:
                place += f" and {drop['pins'] - 1} more"
            body.append([literal(level["name"]), rail, f"{drop['volts']:.6f}", f"{1000 * drop['drop']:.3f}",
                         f"{percent:.3f}", f"{drop['limit']:g}", f"{drop['limit'] / percent:.3f}",
                         place, drop["layer"], f"{drop['x']:.3f}, {drop['y']:.3f}"])
    supply = f"{slice_level['supply']:g} V"
    lines = table("Worst static drop at the workload's power (estimates)",
                  ["Level", "Rail", "Worst voltage (V)", "Drop (mV)", f"Drop (% of {supply})", "Limit (%)",
                   "Current factor to the limit", "Pin at the worst voltage", "Layer", "x, y (um)"], body)

    body = []
    for level in (slice_level, top_level):
        for rail in RAILS:
            segment = level["segments"][rail]
            x0, y0, x1, y1 = segment["ends"]
            layers = segment["layers"][0] if segment["layers"][0] == segment["layers"][1] else "-".join(segment["layers"])
            body.append([literal(level["name"]), rail, f"{1000 * segment['amps']:.3f}", layers,
                         f"{x0:.3f}, {y0:.3f}", f"{x1:.3f}, {y1:.3f}"])
    lines += table("Most loaded grid segment (estimates)",
                   ["Level", "Rail", "Current (mA)", "Layers", "From x, y (um)", "To x, y (um)"], body)
    return lines


def ir_total(level):
    watts = sorted({level["logs"][rail]["watts"] for rail in RAILS})
    return " / ".join(f"{1000 * value:.3g}" for value in watts)


def power_tables(slice_level, top_level):
    def share(part, whole):
        return f"{100 * part / whole:.1f}"

    # Slice: its macros, split into Liberty's part and the figure that sign-off adds to each instance
    macros = slice_level["macros"]
    kinds = ", ".join(literal(cell) for cell in slice_level["macro_cells"])
    liberty = 1000 * sum(row[4] for row in macros.values())
    added = slice_level["macro_mw"] - liberty
    cells = slice_level["power_mw"] - slice_level["macro_mw"]
    total = slice_level["power_mw"]
    name = literal(slice_level["name"])
    body = [
        [name, "IR run, from its logs", "", ir_total(slice_level), "", "estimate"],
        [name, "sign-off total", "", f"{total:.3f}", "100.0", "estimate"],
        [name, f"macros ({kinds})", len(macros), f"{slice_level['macro_mw']:.3f}",
         share(slice_level["macro_mw"], total), "estimate"],
        [name, "of which from the macro's Liberty", "", f"{liberty:.3f}", share(liberty, total), "estimate"],
        [name, "of which added by sign-off to each instance", "", f"{added:.3f}", share(added, total), "estimate"],
        [name, "other cells", "", f"{cells:.3f}", share(cells, total), "TT Liberty"],
    ]

    # Top: the slices and the macros they hold, apart from the top's own cells
    blocks = [row for row in top_level["instances"].values() if row[0] == slice_level["name"]]
    if not blocks:
        raise ReportError(f"{top_level['folder']}: no instance of {slice_level['name']} in power/instances.tsv")
    count = len(blocks)
    counted = top_level["macro_mw"] - 1000 * sum(row[4] for row in top_level["macros"].values())
    if abs(counted - count * slice_level["power_mw"]) > 0.01:
        raise ReportError(f"{top_level['folder']}: the top counts {counted:.3f} mW in its {count} slices and the slice "
                          f"folder gives {slice_level['power_mw']:.3f} mW each, so the folders are of different runs")
    slices = count * slice_level["power_mw"]
    held = count * slice_level["macro_mw"]
    total = top_level["power_mw"]
    own = total - slices
    name = literal(top_level["name"])
    body += [
        [name, "IR run, from its logs", "", ir_total(top_level), "", "estimate"],
        [name, "sign-off total", "", f"{total:.3f}", "100.0", "estimate"],
        [name, f"slices ({literal(slice_level['name'])})", count, f"{slices:.3f}", share(slices, total), "estimate"],
        [name, f"macros in the slices ({kinds})", count * len(macros), f"{held:.3f}", share(held, total), "estimate"],
        [name, "cells in the slices", "", f"{count * cells:.3f}", share(count * cells, total), "TT Liberty"],
        [name, "the top's own cells", "", f"{own:.3f}", share(own, total), "TT Liberty"],
    ]
    lines = table("Power that the IR runs used",
                  ["Level", "Part", "Instances", "Power (mW)", "Share of the level (%)", "Basis"], body)

    cell, pins = macro_pins(slice_level)
    count = len(macros)
    mean = [sum(row[index] for row in macros.values()) / count * 1000 for index in (1, 2, 3, 4)]
    body = []
    for pin in pins:
        label = f"{literal(pin['pin'])}, " + ("clock pin" if pin["clock"] else
                                               f"bus of {pin['bits']}" if pin["kind"] == "bus" else "pin")
        body.append([label, f"{pin['rise'] * 1e12:.3f} / {pin['fall'] * 1e12:.3f}",
                     f"{pin['density'] * 1e-9:.3f}", f"{1000 * pin['watts']:.4f}"])
    body += [
        ["internal, in the sign-off's table", "", "", f"{mean[0]:.4f}"],
        ["switching of the nets it drives", "", "", f"{mean[1]:.4f}"],
        ["leakage", "", "", f"{mean[2]:.4f}"],
        ["from Liberty", "", "", f"{mean[3]:.4f}"],
        ["added by sign-off to each instance", "", "", f"{added / count:.4f}"],
        ["in the IR run", "", "", f"{slice_level['macro_mw'] / count:.4f}"],
    ]
    lines += table(f"Power of one {literal(cell)}, mean of the {count} in {literal(slice_level['name'])} (estimates)",
                   ["Part", "Energy rise / fall (pJ)", "Transitions a ns, all bits", "Power (mW)"], body)
    return lines


def port_group(name):
    match = re.fullmatch(r"([a-z]+)\d+(_\w+)", name)
    return match.group(1) + "N" + match.group(2) if match else None


def workload_tables(slice_level, top_level):
    lines = []
    body = []
    for level in (slice_level, top_level):
        bench = level["bench"]
        start, end = bench["workload_from_ns"], bench["workload_to_ns"]
        body.append([literal(level["name"]), literal(level["counted"]) if level["counted"] else "not given",
                     f"{start:g} to {end:g}", f"{(end - start) / level['period_ns']:g}",
                     f"{bench['workload_updates_per_cycle']:g}", f"{bench['workload_link_messages_per_cycle']:g}",
                     f"{level['pins']}, {level['unannotated']} without"])
    lines += table("Workload window of the activity",
                   ["Level", "Activity counted on", "Window (ns)", "Cycles", "Updates a cycle (bench)",
                    "Link messages a cycle (bench)", "Pins with activity"], body)

    body = []
    for level in (slice_level, top_level):
        shakes = level["handshakes"]
        keys = [port_group(shake["name"]) for shake in shakes] + [None]
        for index, shake in enumerate(shakes):
            partner = "" if shake["partner"] is None else f"{shake['partner']:.3f} ({shake['kind']})"
            transfers = "not given" if shake["transfers"] is None else f"{shake['transfers']:.3f}"
            body.append([literal(level["name"]), literal(shake["name"]), f"{shake['valid']:.3f}", partner, transfers])

            # Numbered ports of one kind get a sum after the last of them
            key = keys[index]
            members = [other["transfers"] for other, other_key in zip(shakes, keys) if other_key == key]
            if key and keys[index + 1] != key and len(members) > 1:
                total = "not given" if None in members else f"{sum(members):.3f}"
                body.append([literal(level["name"]), f"{literal(key)}, all {len(members)}", "", "", total])
    lines += table("Handshakes in the window, as share of cycles with the signal high",
                   ["Level", "Port", "Valid", "Ready or credit", "Transfers a cycle"], body)
    return lines


def total_table(slice_level, top_level):
    if abs(slice_level["supply"] - top_level["supply"]) > 1e-9:
        raise ReportError("the two levels were run at different supplies")
    supply = slice_level["supply"]
    body = []
    for rail in RAILS:
        both = slice_level["drops"][rail]["drop"] + top_level["drops"][rail]["drop"]
        scaled = PEAK_FACTOR * both
        percent = 100 * scaled / supply
        body.append([rail, f"{1000 * slice_level['drops'][rail]['drop']:.3f}",
                     f"{1000 * top_level['drops'][rail]['drop']:.3f}",
                     f"{1000 * both:.3f} ({100 * both / supply:.3f} %)",
                     f"{1000 * scaled:.3f} ({percent:.3f} %)",
                     f"{TOTAL_BUDGET_PCT:g}", f"{TOTAL_BUDGET_PCT / percent:.3f}"])
    return table(f"Both levels' worst drops added and scaled to {PEAK_FACTOR:g} times peak (estimates)",
                 ["Rail", "Slice (mV)", "Top (mV)", "Sum at peak, mV (%)", f"At {PEAK_FACTOR:g} x peak, mV (%)",
                  "Budget (%)", "Current factor to the budget"], body)


def main():
    parser = argparse.ArgumentParser(description="IR-drop and power tables from the sign-off folders of the slice and the top.")
    parser.add_argument("slice", type=Path, help="sign-off output folder of the slice")
    parser.add_argument("top", type=Path, help="sign-off output folder of the top")
    parser.add_argument("output", type=Path, help="reStructuredText file to write")
    args = parser.parse_args()

    try:
        slice_level = read_level(args.slice)
        top_level = read_level(args.top)
        lines = [f".. Generated by scripts/ir_report.py from {args.slice} and {args.top}; edit the script, not this file.", ""]
        lines += drop_tables(slice_level, top_level)
        lines += total_table(slice_level, top_level)
        lines += power_tables(slice_level, top_level)
        lines += workload_tables(slice_level, top_level)
    except ReportError as error:
        print(f"ir_report: {error}", file=sys.stderr)
        return 1
    args.output.write_text("\n".join(lines).rstrip("\n") + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
