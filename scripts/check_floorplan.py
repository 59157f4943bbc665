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


def is_head_register(inst):
    """A plain register at the top that starts a chain ahead of its slice."""
    return "scan_head_q" in inst.getName() and inst.getMaster().getName().startswith("DFFHQN")


def is_repeater(inst):
    return re.match(r"^(BUF|INV|HB)", inst.getMaster().getName()) is not None


def next_in_chain(net, scan_out_name):
    """Scan inputs, hardened blocks' scan_in pins and the scan output reached from a net through buffers."""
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
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SI":
                found.append(inst)
            elif is_head_register(inst) and pin == "D":
                found.append(inst)
            elif inst.getMaster().isBlock() and pin.startswith("scan_in["):
                found.append((inst, pin[len("scan_in["):-1]))
            elif is_repeater(inst):
                for output in inst.getITerms():
                    if output.isOutputSignal():
                        pending.append(output.getNet())
    return found, ends


def walk_chain(block, chain, limit):
    """The chain's flops and block chains in order, or the reason it is broken."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out_name = f"scan_out[{chain}]"
    if scan_in is None or block.findBTerm(scan_out_name) is None:
        return [], f"scan_in[{chain}] or {scan_out_name} missing"
    order = []
    seen = set()
    net = scan_in.getNet()
    while True:
        found, ends = next_in_chain(net, scan_out_name)
        if ends and not found:
            return order, None
        last = order[-1] if order else None
        after = (element_name(last) if last is not None else f"scan_in[{chain}]")
        if len(found) != 1 or ends:
            return order, f"{len(found)} scan inputs{' and the port' if ends else ''} after {after}"
        element = found[0]
        name = element_name(element)
        if name in seen or len(order) > limit:
            return order, f"loop at {name}"
        seen.add(name)
        order.append(element)
        if isinstance(element, tuple):
            inst, index = element
            output = inst.findITerm(f"scan_out[{index}]")
            net = output.getNet() if output is not None else None
        else:
            net = element.findITerm("QN").getNet()


def element_name(element):
    if isinstance(element, tuple):
        return f"{element[0].getName()} chain {element[1]}"
    return element.getName()


def clock_port(inst):
    """The port that clocks a flop, found through buffers, inverters and clock gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return ""
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        following = None
        for iterm in net.getITerms():
            if not iterm.isOutputSignal():
                continue
            driver = iterm.getInst()
            master = driver.getMaster().getName()
            if master.startswith("ICGx"):
                following = driver.findITerm("CLK").getNet()
            elif re.match(r"^(BUF|INV|CKINV|HB)", master):
                for pin in driver.getITerms():
                    if pin.isInputSignal():
                        following = pin.getNet()
        net = following
    return ""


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
        order, broken = walk_chain(block, chain, len(flops))
        flops_only = all(not isinstance(element, tuple) for element in order)
        if not check(broken is None and order and flops_only,
                     f"chain {chain} runs from scan_in to scan_out ({broken or len(order)} flops)"):
            continue
        covered.update(inst.getName() for inst in order)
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


# TOP FLOORPLAN
# Eight slices in two rows of four around the spine, the south row mirrored, channels of 10 um at most.
TOP_CHANNEL_MAX = 10.0  # um


def check_top_floorplan(block, dbu):
    slices = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "qsc_slice"),
                    key=lambda inst: inst.getName())
    if not check(len(slices) == 8, f"the top holds 8 slices ({len(slices)})"):
        return
    boxes = {inst.getName(): box(inst.getBBox()) for inst in slices}
    north = [inst for inst in slices if inst.getName() in {f"u_slice_{index}" for index in range(4)}]
    south = [inst for inst in slices if inst not in north]
    check(all(inst.getOrient() == "R0" for inst in north) and all(inst.getOrient() == "MX" for inst in south),
          f"north row in R0, south row mirrored ({[inst.getOrient() for inst in slices]})")
    for row_name, row in (("north", north), ("south", south)):
        row = sorted(row, key=lambda inst: boxes[inst.getName()][0])
        bottoms = {boxes[inst.getName()][1] for inst in row}
        check(len(bottoms) == 1, f"{row_name} row slices share one row")
        channels = [(boxes[b.getName()][0] - boxes[a.getName()][2]) / dbu for a, b in zip(row, row[1:])]
        check(all(0 <= channel <= TOP_CHANNEL_MAX for channel in channels),
              f"{row_name} row channels {['%.2f' % channel for channel in channels]} um, at most {TOP_CHANNEL_MAX}")
    spine = (min(boxes[inst.getName()][1] for inst in north) - max(boxes[inst.getName()][3] for inst in south)) / dbu
    check(spine > 0, f"the spine between the rows is {spine:.2f} um high")
    core = box(block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
               if not inst.getMaster().getName().startswith(("FILLER", "DECAP")))
    print(f"INFO top core {(core[2] - core[0]) / dbu:.2f} x {(core[3] - core[1]) / dbu:.2f} um, "
          f"utilisation with the slices {100 * used / core_area:.1f}%")


# TOP SCAN CHAINS
# Chains 0 to 7 run from scan_in[s] through slice s's chains 0 and 1 and a share of the top's clk_core
# flops to scan_out[s]. Chain 8 holds the clk_cfg flops and nothing else.
TOP_CORE_CHAINS = 8
TOP_CFG_CHAIN = 8
SLICE_CHAINS = 2


def check_top_scan(block, sync_file):
    if not check(os.path.exists(sync_file), f"synchroniser list {sync_file} exists"):
        return
    first_stages = sync_first_stages(block, sync_file)
    flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
    clocks = {inst.getName(): clock_port(inst) for inst in flops}
    unclocked = [name for name, clock in clocks.items() if clock not in ("clk_core", "clk_cfg")]
    check(not unclocked, f"every top flop is on clk_core or clk_cfg ({len(unclocked)} not: {unclocked[:3]})")

    covered = set()
    shares = []
    for chain in range(TOP_CORE_CHAINS + 1):
        order, broken = walk_chain(block, chain, len(flops) + SLICE_CHAINS)
        if not check(broken is None and order, f"chain {chain} runs from scan_in to scan_out ({broken or len(order)} elements)"):
            continue
        if chain == TOP_CFG_CHAIN:
            expected_blocks = []
            expected_clock = "clk_cfg"
        else:
            check(not isinstance(order[0], tuple) and is_head_register(order[0]),
                  f"chain {chain} starts with its head register (found {element_name(order[0])})")
            order = order[1:] if not isinstance(order[0], tuple) and is_head_register(order[0]) else order
            expected_blocks = [f"u_slice_{chain} chain {index}" for index in range(SLICE_CHAINS)]
            expected_clock = "clk_core"
        head = [element_name(element) for element in order[:len(expected_blocks)]]
        check(head == expected_blocks,
              f"chain {chain} starts with {expected_blocks or 'top flops'} (found {head or [element_name(order[0])]})")
        own = order[len(expected_blocks):]
        stray = [element_name(element) for element in own if isinstance(element, tuple)]
        own = [element for element in own if not isinstance(element, tuple)]
        check(not stray, f"chain {chain} passes no other slice chain ({stray[:2]})")
        if not check(own, f"chain {chain} holds top flops"):
            continue
        mixed = sorted({clocks[inst.getName()] for inst in own} - {expected_clock})
        check(not mixed, f"chain {chain} holds only {expected_clock} flops (also {mixed})")
        check(own[-1].getName() not in first_stages,
              f"chain {chain} ends on {own[-1].getName()}, not on a synchroniser first stage")
        covered.update(inst.getName() for inst in own)
        if chain != TOP_CFG_CHAIN:
            shares.append(len(own))
    check(covered == set(clocks), f"every top scan flop is on a chain ({len(set(clocks) - covered)} left out)")
    if len(shares) == TOP_CORE_CHAINS:
        check(max(shares) - min(shares) <= CHAIN_BALANCE,
              f"clk_core chains' top shares are balanced within {CHAIN_BALANCE} flops ({shares})")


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

    # Synthesis writes the synchroniser list into the base variant's results; an ECO variant's
    # database takes it from there, since no ECO adds or removes a synchroniser.
    results = os.path.dirname(os.path.abspath(database_file))
    sync_file = os.path.join(results, "sync_instances.txt")
    if not os.path.exists(sync_file):
        sync_file = os.path.join(os.path.dirname(results), "base", "sync_instances.txt")
    if block.getName() == "qsc_top":
        check_top_floorplan(block, dbu)
        check_top_scan(block, sync_file)
    else:
        check_settings(settings)
        check_utilisation(block, dbu)
        check_memories(block, dbu, settings)
        check_ports(block, database.getTech())
        check_scan(block, sync_file)

    print(f"{len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
