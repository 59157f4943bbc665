import os
import re
import sys

import odb

TARGET_UTILISATION = 0.56
UTILISATION_TOLERANCE = 0.03  # absolute, so 53% to 59% passes
TOP_LAYER = "M6"
CHAINS = 2
CHAIN_BALANCE = 4  # flops
MEMORY = "fakeram_256x64"
BANK_ORIENT = {"bank0": "MY", "bank1": "R0"}
BANK_PINS_FACE = {"bank0": "east", "bank1": "west"}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)
    return condition


def read_settings(path):
    settings = {}
    pattern = re.compile(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.split("#")[0])
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


# SETTINGS
def check_settings(settings):
    check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER,
          f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, target {TOP_LAYER}")
    for name in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "SLICE_HOLD_STRIP"):
        try:
            value = float(settings.get(name, ""))
        except ValueError:
            value = 0.0
        check(value > 0.0, f"{name} is {settings.get(name)}, must be a positive number")
    try:
        utilisation = float(settings.get("SLICE_UTILISATION", ""))
    except ValueError:
        utilisation = None
    check(utilisation == TARGET_UTILISATION,
          f"SLICE_UTILISATION is {settings.get('SLICE_UTILISATION')}, target {TARGET_UTILISATION}")


# UTILISATION
def check_utilisation(block, dbu):
    core = box(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        used += master.getWidth() * master.getHeight()
    utilisation = used / core_area
    check(abs(utilisation - TARGET_UTILISATION) <= UTILISATION_TOLERANCE,
          f"utilisation (cells + memories) / core is {100 * utilisation:.1f}%, "
          f"target {100 * TARGET_UTILISATION:.0f} +- {100 * UTILISATION_TOLERANCE:.0f}%")


# MEMORIES
def check_memories(block, dbu, settings):
    core = box(block.getCoreArea())
    site = 0
    for row in block.getRows():
        site = row.getSite().getWidth()
        break
    memories = [inst for inst in block.getInsts() if inst.getMaster().getName() == MEMORY]
    check(len(memories) == 10, f"{len(memories)} {MEMORY} instances, expected 10")

    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0") or 0) * dbu)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0") or 0) * dbu)
    rows = [box(row.getBBox()) for row in block.getRows()]
    soft = [box(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]

    for bank in ("bank0", "bank1"):
        column = sorted((inst for inst in memories if bank in inst.getName()),
                        key=lambda inst: inst.getBBox().yMin())
        if not check(len(column) == 5, f"{bank} has {len(column)} memories, expected 5"):
            continue
        check("tag" in column[2].getName(),
              f"{bank} middle memory is {column[2].getName()}, expected the tag memory")

        for inst in column:
            name = inst.getName()
            bounds = box(inst.getBBox())
            check(inst.getOrient() == BANK_ORIENT[bank],
                  f"{name} orientation {inst.getOrient()}, expected {BANK_ORIENT[bank]}")
            if bank == "bank0":
                check(bounds[0] == core[0], f"{name} stands on the west core edge")
            else:
                check(0 <= core[2] - bounds[2] < max(site, 1), f"{name} stands on the east core edge")

            edges = set()
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND"):
                    continue
                pin = iterm.getBBox()
                if pin.xMax() <= bounds[0] + (bounds[2] - bounds[0]) // 10:
                    edges.add("west")
                elif pin.xMin() >= bounds[2] - (bounds[2] - bounds[0]) // 10:
                    edges.add("east")
                else:
                    edges.add("inside")
            check(edges == {BANK_PINS_FACE[bank]},
                  f"{name} pins face {sorted(edges)}, expected {BANK_PINS_FACE[bank]}")

            keep_out = (bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y)
            crossing = [row for row in rows if overlaps(row, keep_out)]
            check(halo_x > 0 and halo_y > 0 and not crossing,
                  f"{name} keeps rows {halo_x / dbu:.2f} x {halo_y / dbu:.2f} um away ({len(crossing)} rows inside)")

            pin_edge = bounds[2] if bank == "bank0" else bounds[0]
            beside = [strip for strip in soft
                      if (strip[0] == pin_edge or strip[2] == pin_edge)
                      and strip[1] <= bounds[1] and strip[3] >= bounds[3]]
            check(bool(beside), f"{name} has a soft blockage along its pins for hold buffers")


# PORTS AND LAYERS
def check_ports(block, tech):
    die = box(block.getDieArea())
    top_level = tech.findLayer(TOP_LAYER).getRoutingLevel()
    off_edge = []
    too_high = []
    unplaced = []
    for bterm in block.getBTerms():
        pins = list(bterm.getBPins())
        if not pins or any(pin.getPlacementStatus() in ("NONE", "UNPLACED") for pin in pins):
            unplaced.append(bterm.getName())
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in pins:
            for shape in pin.getBoxes():
                if shape.yMin() != die[1]:
                    off_edge.append(bterm.getName())
                if shape.getTechLayer().getRoutingLevel() > top_level:
                    too_high.append(bterm.getName())
    check(not unplaced, f"every port has a placed pin ({len(unplaced)} not: {unplaced[:4]})")
    check(not off_edge, f"every port is on the south edge ({len(off_edge)} not: {sorted(set(off_edge))[:4]})")
    check(not too_high, f"no signal pin above {TOP_LAYER} ({len(too_high)}: {sorted(set(too_high))[:4]})")



# SCAN CHAINS
def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def next_in_chain(net, scan_out_name):
    """Scan inputs and the scan output reached from a net through buffers and inverters."""
    found = []
    ends = False
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getName() == scan_out_name:
                ends = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_scan_flop(inst) and iterm.getMTerm().getName() == "SI":
                found.append(inst)
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found, ends


def sync_first_stages(block, sync_file):
    paths = []
    with open(sync_file) as handle:
        paths = [line.strip() for line in handle if line.strip()]
    first = set()
    for inst in block.getInsts():
        if not is_scan_flop(inst):
            continue
        name = inst.getName()
        for path in paths:
            if not name.startswith(path + "."):
                continue
            net = inst.findITerm("D").getNet()
            fed_inside = False
            if net is not None:
                for iterm in net.getITerms():
                    driver = iterm.getInst()
                    if iterm.isOutputSignal() and is_scan_flop(driver) and driver.getName().startswith(path + "."):
                        fed_inside = True
            if not fed_inside:
                first.add(name)
    return first


def check_scan(block, sync_file):
    if not check(os.path.exists(sync_file), f"synchroniser list {sync_file} exists"):
        return
    first_stages = sync_first_stages(block, sync_file)
    flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst)}
    lengths = []
    covered = set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out_name = f"scan_out[{chain}]"
        if not check(scan_in is not None and block.findBTerm(scan_out_name) is not None,
                     f"chain {chain} has scan_in and scan_out ports"):
            continue
        order = []
        net = scan_in.getNet()
        broken = None
        while True:
            found, ends = next_in_chain(net, scan_out_name)
            if ends and not found:
                break
            if len(found) != 1 or ends:
                broken = f"{len(found)} scan inputs{' and the port' if ends else ''} after " + \
                         (order[-1].getName() if order else f"scan_in[{chain}]")
                break
            inst = found[0]
            if inst.getName() in covered or len(order) > len(flops):
                broken = f"loop at {inst.getName()}"
                break
            covered.add(inst.getName())
            order.append(inst)
            net = inst.findITerm("QN").getNet()
        if not check(broken is None and order, f"chain {chain} runs from scan_in to scan_out ({broken or len(order)} flops)"):
            continue
        lengths.append(len(order))
        check(order[-1].getName() not in first_stages,
              f"chain {chain} ends on {order[-1].getName()}, not on a synchroniser first stage")
    check(covered == flops, f"every scan flop is on a chain ({len(flops - covered)} left out)")
    if len(lengths) == CHAINS:
        check(max(lengths) - min(lengths) <= CHAIN_BALANCE,
              f"chains are balanced within {CHAIN_BALANCE} flops ({lengths})")
    check(len(flops) > 0 and not any(not is_scan_flop(inst) and inst.getMaster().getName().startswith("DFF")
                                     for inst in block.getInsts()),
          f"every flop is a scan flop ({len(flops)} scan flops)")


def main():
    if len(sys.argv) != 3:
        print("usage: openroad -python -exit check_floorplan.py PLACED.odb CONFIG.mk")
        sys.exit(2)
    database_file, config_file = sys.argv[1:]
    for path in (database_file, config_file):
        if not os.path.exists(path):
            print(f"FAIL {path} is missing")
            sys.exit(1)

    settings = read_settings(config_file)
    database = odb.dbDatabase.create()
    odb.read_db(database, database_file)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    check_settings(settings)
    check_utilisation(block, dbu)
    check_memories(block, dbu, settings)
    check_ports(block, database.getTech())
    check_scan(block, os.path.join(os.path.dirname(os.path.abspath(database_file)), "sync_instances.txt"))

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
