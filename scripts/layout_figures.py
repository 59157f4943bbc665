import json
import os
import re
import sys
from collections import Counter

import odb

LEVELS = {"slice": "qsc_slice", "top": "qsc_top"}
SLICE_MASTER = "qsc_slice"
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
FLOP = re.compile(r"^(SDF|DFF)")
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")


class FigureError(Exception):
    pass


def um(value, dbu):
    return round(value / dbu, 4)


def um2(value, dbu):
    return round(value / dbu / dbu, 3)


def percent(part, whole):
    return round(100.0 * part / whole, 2)


def rect(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def clip(inner, outer):
    box = (max(inner[0], outer[0]), max(inner[1], outer[1]), min(inner[2], outer[2]), min(inner[3], outer[3]))
    return box if box[0] < box[2] and box[1] < box[3] else None


def union_area(boxes):
    edges = sorted({x for box in boxes for x in (box[0], box[2])})
    total = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= left and box[2] >= right)
        covered = 0
        reach = None
        for low, high in spans:
            if reach is not None:
                low = max(low, reach)
            if high > low:
                covered += high - low
            reach = high if reach is None else max(reach, high)
        total += covered * (right - left)
    return total


def outline(box, dbu):
    width = box[2] - box[0]
    height = box[3] - box[1]
    if width <= 0 or height <= 0:
        raise FigureError(f"empty outline {box}")
    return {"x0": um(box[0], dbu), "y0": um(box[1], dbu), "x1": um(box[2], dbu), "y1": um(box[3], dbu),
            "width": um(width, dbu), "height": um(height, dbu), "area": um2(width * height, dbu)}


# CELLS
# Fill covers the platform's FILL_CELLS (FILLER and DECAP), tap covers TAPCELL. ASAP7 has no separate
# well cells, so any other spacer, well-tap or endcap master is left out by its LEF class instead.
def physical_kind(master):
    name = master.getName()
    kind = master.getType()
    if FILL.match(name) or kind == "CORE_SPACER":
        return "fill"
    if TAP.match(name) or kind == "CORE_WELLTAP" or kind.startswith("ENDCAP"):
        return "tap"
    return None


def measure_cells(block):
    flavours = Counter()
    left_out = Counter()
    areas = Counter()
    macros = []
    unknown = Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macros.append(inst)
            areas["macros"] += area
            continue
        if not master.getType().startswith("CORE"):
            unknown[master.getName()] += 1
            continue
        kind = physical_kind(master)
        if kind:
            left_out[master.getName()] += 1
            areas[kind] += area
            continue
        match = SUFFIX.search(master.getName())
        if not match:
            unknown[master.getName()] += 1
            continue
        flavours[FLAVOURS[match.group(1)]] += 1
        areas["logic"] += area

    if unknown:
        raise FigureError(f"masters of no known class or threshold flavour: {dict(unknown.most_common(5))}")
    total = sum(flavours.values())
    if total == 0:
        raise FigureError("no standard cells")

    listed = ["LVT", "RVT", "SLVT"] + (["SRAM"] if flavours["SRAM"] else [])
    shares = {flavour: {"count": flavours[flavour], "percent": percent(flavours[flavour], total)}
              for flavour in listed}
    cells = {"standard": total, "flavours": shares, "left_out": dict(sorted(left_out.items())),
             "macros": dict(Counter(inst.getMaster().getName() for inst in macros))}
    return cells, areas, macros


# UTILIZATION
def measure_utilization(block, dbu, areas, macros):
    core = rect(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_boxes = [clip(rect(inst.getBBox()), core) for inst in macros]
    blockages = [clip(rect(blockage.getBBox()), core) for blockage in block.getBlockages()]
    blocked = union_area([box for box in macro_boxes + blockages if box])
    free = core_area - blocked
    if core_area <= 0 or free <= 0:
        raise FigureError(f"no free core area (core {um2(core_area, dbu)} um2, blocked {um2(blocked, dbu)} um2)")

    placed = areas["logic"] + areas["tap"]
    return {
        "area_um2": {"core": um2(core_area, dbu), "logic": um2(areas["logic"], dbu), "tap": um2(areas["tap"], dbu),
                     "fill": um2(areas["fill"], dbu), "macros": um2(areas["macros"], dbu),
                     "macros_and_blockages": um2(blocked, dbu), "free_core": um2(free, dbu)},
        "blockages": {"hard": sum(1 for blockage in block.getBlockages() if not blockage.isSoft()),
                      "soft": sum(1 for blockage in block.getBlockages() if blockage.isSoft())},
        "percent": {"logic_taps_macros_over_core": percent(placed + areas["macros"], core_area),
                    "logic_taps_over_free_core": percent(placed, free)},
    }


# SLICE PLACEMENT
def measure_slices(block, dbu):
    slices = [inst for inst in block.getInsts() if inst.getMaster().getName() == SLICE_MASTER]
    if len(slices) < 2:
        raise FigureError(f"{len(slices)} {SLICE_MASTER} instances, need two or more for channels")
    if any(inst.getPlacementStatus() in ("NONE", "UNPLACED") for inst in slices):
        raise FigureError("a slice instance is not placed")

    rows = {}
    for inst in slices:
        rows.setdefault(inst.getBBox().yMin(), []).append(inst)
    if len(rows) < 2:
        raise FigureError("the slices stand in one row, so there is no spine")

    figures = {"rows": [], "spines": []}
    previous_top = None
    for bottom in sorted(rows):
        row = sorted(rows[bottom], key=lambda inst: inst.getBBox().xMin())
        boxes = [rect(inst.getBBox()) for inst in row]
        if len({box[3] for box in boxes}) != 1:
            raise FigureError(f"slices of the row at y = {um(bottom, dbu)} um differ in height")
        channels = [um(right[0] - left[2], dbu) for left, right in zip(boxes, boxes[1:])]
        if any(channel < 0 for channel in channels):
            raise FigureError(f"slices overlap in the row at y = {um(bottom, dbu)} um")
        if previous_top is not None:
            if bottom < previous_top:
                raise FigureError(f"the slice rows overlap at y = {um(bottom, dbu)} um")
            figures["spines"].append(um(bottom - previous_top, dbu))
        previous_top = boxes[0][3]
        figures["rows"].append({"y0": um(bottom, dbu), "y1": um(boxes[0][3], dbu),
                                "slices": [inst.getName() for inst in row],
                                "orient": [inst.getOrient() for inst in row],
                                "channels": channels})
    return figures


# PIN SIDES
def port_group(name):
    match = re.match(r"^([A-Za-z]+\d*_)", name)
    return match.group(1) if match else re.sub(r"\[\d+\]$", "", name)


def measure_pins(block, dbu):
    die = rect(block.getDieArea())
    groups = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if not pins or any(pin.getPlacementStatus() in ("NONE", "UNPLACED") for pin in pins):
            raise FigureError(f"port {name} has no placed pin")

        sides = set()
        for pin in pins:
            for shape in pin.getBoxes():
                box = rect(shape)
                touching = [side for side, flush in (("west", box[0] <= die[0]), ("east", box[2] >= die[2]),
                                                     ("south", box[1] <= die[1]), ("north", box[3] >= die[3]))
                            if flush]
                if len(touching) != 1:
                    raise FigureError(f"port {name} pin at {box} touches {touching or 'no'} die edge")
                side = touching[0]
                along = (box[0] + box[2]) / 2 if side in ("south", "north") else (box[1] + box[3]) / 2
                sides.add((side, along))

        group = groups.setdefault(port_group(name), {"ports": 0, "sides": Counter(), "span": {}})
        group["ports"] += 1
        for side, along in sides:
            group["sides"][side] += 1
            low, high = group["span"].get(side, (along, along))
            group["span"][side] = (min(low, along), max(high, along))

    if not groups:
        raise FigureError("no signal ports")
    return {name: {"ports": group["ports"], "sides": dict(group["sides"]),
                   "span_um": {side: [um(low, dbu), um(high, dbu)] for side, (low, high) in group["span"].items()}}
            for name, group in sorted(groups.items())}


# SCAN CHAINS
# Each chain is walked back from its scan_out port, since every net has one driver while a scan
# net can fan out to hold buffers and scan-enable logic. SDFH has QN only, so a stage inverts.
def net_driver(net):
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
    if len(drivers) + len(ports) != 1:
        raise FigureError(f"net {net.getName()} has {len(drivers) + len(ports)} drivers")
    return (None, ports[0]) if ports else (drivers[0], None)


def walk_chain(block, index):
    scan_in = f"scan_in[{index}]"
    port = block.findBTerm(f"scan_out[{index}]")
    elements = []
    repeaters = 0
    inverters = 0
    seen = set()
    net = port.getNet()
    place = port.getName()
    while True:
        if net is None:
            raise FigureError(f"chain {index}: {place} is unconnected")
        iterm, bterm = net_driver(net)
        if bterm is not None:
            if bterm.getName() != scan_in:
                raise FigureError(f"chain {index} starts at port {bterm.getName()}, not {scan_in}")
            break

        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if (inst.getName(), pin) in seen:
            raise FigureError(f"chain {index} loops at {inst.getName()}/{pin}")
        seen.add((inst.getName(), pin))

        if master.isBlock():
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                raise FigureError(f"chain {index} leaves {inst.getName()} by pin {pin}")
            elements.append(("hop", inst.getName(), int(match.group(1))))
            following = inst.findITerm(f"scan_in[{match.group(1)}]")
        elif FLOP.match(master.getName()):
            if pin not in ("Q", "QN"):
                raise FigureError(f"chain {index} leaves {inst.getName()} by pin {pin}")
            following = inst.findITerm("SI") or inst.findITerm("D")
            if following is None:
                raise FigureError(f"chain {index} reaches {inst.getName()} ({master.getName()}), which has no SI or D")
            elements.append(("scan" if following.getMTerm().getName() == "SI" else "plain", inst.getName(), None))
        elif REPEATER.match(master.getName()):
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                raise FigureError(f"chain {index} passes {inst.getName()} with {len(inputs)} inputs")
            following = inputs[0]
            repeaters += 1
            inverters += 1 if INVERTER.match(master.getName()) else 0
        else:
            raise FigureError(f"chain {index} reaches {inst.getName()}/{pin} ({master.getName()}), "
                              "not a flop, buffer, inverter or slice")
        net = following.getNet()
        place = f"{inst.getName()}/{following.getMTerm().getName()}"

    elements.reverse()
    return elements, repeaters, inverters


def chain_path(elements):
    path = []
    for kind, name, chain in elements:
        if kind == "hop":
            path.append(f"{name} chain {chain}")
        elif path and isinstance(path[-1], list) and path[-1][0] == kind:
            path[-1][1] += 1
        else:
            path.append([kind, 1])
    return [item if isinstance(item, str) else f"{item[1]} {item[0]} flop{'s' if item[1] > 1 else ''}"
            for item in path]


def measure_scan(block):
    outputs = sorted(int(match.group(1)) for match in
                     (re.fullmatch(r"scan_out\[(\d+)\]", bterm.getName()) for bterm in block.getBTerms()) if match)
    inputs = sorted(int(match.group(1)) for match in
                    (re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName()) for bterm in block.getBTerms()) if match)
    if not outputs or outputs != inputs:
        raise FigureError(f"scan ports do not pair up (scan_in {inputs}, scan_out {outputs})")

    chains = []
    on_chains = set()
    for index in outputs:
        elements, repeaters, inverters = walk_chain(block, index)
        flops = [name for kind, name, _ in elements if kind != "hop"]
        hops = [f"{name} chain {chain}" for kind, name, chain in elements if kind == "hop"]
        if not flops and not hops:
            raise FigureError(f"chain {index} holds no flop")
        on_chains.update(flops)

        # A slice hop hides how many stages invert, so inversion is only given for chains without one.
        stages = len(flops) + inverters
        chains.append({"chain": index, "flops": len(flops),
                       "plain_flops": sum(1 for kind, _, _ in elements if kind == "plain"),
                       "hops": hops, "path": chain_path(elements), "repeaters": repeaters,
                       "inverters": inverters, "inverts": None if hops else stages % 2 == 1})

    scan_flops = {inst.getName() for inst in block.getInsts()
                  if FLOP.match(inst.getMaster().getName()) and inst.findITerm("SI") is not None}
    return {"chains": chains, "scan_flops": len(scan_flops), "scan_flops_off_chains": len(scan_flops - on_chains)}


# REPORT
def print_report(figures):
    cells = figures["cells"]
    usage = figures["utilization"]
    area = usage["area_um2"]
    print(f"{figures['block']} from {figures['database']}")
    families = Counter()
    for name, count in cells["left_out"].items():
        families[SUFFIX.sub("", name)] += count
    print(f"standard cells {cells['standard']}, leaving out {sum(families.values())} fill and tap cells: "
          + ", ".join(f"{name} {count}" for name, count in sorted(families.items())) + " (all flavours)")
    for flavour, entry in cells["flavours"].items():
        print(f"  {flavour:5} {entry['count']:7}  {entry['percent']:5.2f}%")
    if cells["macros"]:
        print("macros " + ", ".join(f"{name} {count}" for name, count in cells["macros"].items()))

    print(f"utilization {usage['percent']['logic_taps_macros_over_core']:.2f}% as (logic + taps + macros) / core, "
          f"{usage['percent']['logic_taps_over_free_core']:.2f}% as (logic + taps) / (core - macros - blockages)")
    print(f"  um2: logic {area['logic']}, taps {area['tap']}, macros {area['macros']}, core {area['core']}, "
          f"under macros and blockages ({usage['blockages']['hard']} hard, {usage['blockages']['soft']} soft) "
          f"{area['macros_and_blockages']}, free core {area['free_core']}")
    for name in ("core", "die"):
        box = figures[name]
        print(f"{name:4} {box['width']} x {box['height']} um ({box['area']} um2), "
              f"({box['x0']}, {box['y0']}) to ({box['x1']}, {box['y1']})")

    if "slices" in figures:
        for row in figures["slices"]["rows"]:
            print(f"slice row y {row['y0']} to {row['y1']} um: {' '.join(row['slices'])} "
                  f"({' '.join(row['orient'])}), channels {row['channels']} um")
        print(f"spine {figures['slices']['spines']} um")

    for name, group in figures["pins"].items():
        sides = ", ".join(f"{side} {count}" for side, count in sorted(group["sides"].items()))
        spans = ", ".join(f"{side} {low} to {high} um" for side, (low, high) in sorted(group["span_um"].items()))
        print(f"pins {name:<8} {group['ports']:4} ports: {sides} ({spans})")

    scan = figures["scan"]
    for chain in scan["chains"]:
        inverts = "" if chain["inverts"] is None else (", inverts" if chain["inverts"] else ", does not invert")
        plain = f" ({chain['plain_flops']} without scan)" if chain["plain_flops"] else ""
        print(f"scan chain {chain['chain']}: {chain['flops']} flops{plain}, {chain['repeaters']} buffers and "
              f"inverters{inverts}; scan_in, {', '.join(chain['path'])}, scan_out")
    print(f"scan flops {scan['scan_flops']}, {scan['scan_flops_off_chains']} off the chains")


def main():
    if len(sys.argv) not in (3, 4) or sys.argv[2] not in LEVELS:
        print("usage: openroad -exit -no_init -no_splash -python layout_figures.py "
              "DATABASE.odb slice|top [FIGURES.json]")
        return 2
    database_file, level = sys.argv[1:3]

    try:
        # read_db aborts the process on a missing file rather than raising.
        if not os.path.isfile(database_file):
            raise FigureError(f"{database_file} is missing")
        database = odb.dbDatabase.create()
        if odb.read_db(database, database_file) is None or database.getChip() is None:
            raise FigureError(f"cannot read {database_file}")
        block = database.getChip().getBlock()
        if block.getName() != LEVELS[level]:
            raise FigureError(f"the database holds {block.getName()}, not {LEVELS[level]}")
        dbu = block.getDbUnitsPerMicron()

        cells, areas, macros = measure_cells(block)
        figures = {"database": os.path.abspath(database_file), "level": level, "block": block.getName(), "cells": cells,
                   "utilization": measure_utilization(block, dbu, areas, macros),
                   "core": outline(rect(block.getCoreArea()), dbu), "die": outline(rect(block.getDieArea()), dbu)}
        if level == "top":
            figures["slices"] = measure_slices(block, dbu)
        figures["pins"] = measure_pins(block, dbu)
        figures["scan"] = measure_scan(block)
    except FigureError as error:
        print(f"ERROR {error}")
        return 1

    print_report(figures)
    if len(sys.argv) == 4:
        with open(sys.argv[3], "w") as handle:
            json.dump(figures, handle, indent=2)
            handle.write("\n")
    return 0


sys.exit(main())
