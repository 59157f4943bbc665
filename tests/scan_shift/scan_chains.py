import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^SDF[HL]x")
PLAIN_FLOP = re.compile(r"^DFFHQNx")
HEAD = "scan_head_q"
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICGx")
SIMPLE_NAME = re.compile(r"^[A-Za-z_][\w$]*$")
TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(.)", re.S
)
LISTED = 5


class NetlistError(Exception):
    pass


# NETLIST READER
# Only the structural Verilog that OpenROAD and Yosys write is read, with non-ANSI headers and named
# connections.
def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, name, number, other = match.groups()
        if escaped is not None:
            # An escaped name that is a plain identifier is that identifier. Any other keeps its
            # backslash, so that \a[3] never meets bit 3 of a bus a.
            yield ("name", escaped if SIMPLE_NAME.match(escaped) else "\\" + escaped)
        elif name is not None:
            yield ("name", name)
        elif number is not None:
            yield ("number", number)
        elif other is not None:
            yield ("mark", other)


def bit(name, index):
    return f"{name}[{index}]"


def shown(net):
    return net[1:] if net.startswith("\\") else net


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = {}
        self.assigns = []
        self.drivers = defaultdict(list)

    def bits(self, name):
        if name not in self.range:
            return [name]
        msb, lsb = self.range[name]
        step = -1 if msb >= lsb else 1
        return [bit(name, index) for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.raw = {}
        self.pins = {}


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end" or (expected is not None and item[1] != expected):
            raise NetlistError(f"{self.source}: expected '{expected}', found '{item[1]}'")
        self.position += 1
        return item[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.ports.append(self.take())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                target = self.expression()
                self.take("=")
                value = self.expression()
                self.take(";")
                module.assigns.append((target, value))
            elif word in ("reg", "always", "initial", "function", "task", "generate", "parameter"):
                raise NetlistError(f"{self.source}: module {module.name} is not a structural netlist")
            else:
                self.instance(module, word)

    def declaration(self, module, kind):
        declared = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            declared = (msb, lsb)
        while True:
            name = self.take()
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
            if declared is not None:
                module.range[name] = declared
            if self.peek()[1] != ",":
                self.take(";")
                return
            self.take(",")

    def instance(self, module, cell):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.source}: parameters on {cell} are not supported")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.raw[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            raise NetlistError(f"{self.source}: instance {shown(instance.name)} appears twice")
        module.instances[instance.name] = instance

    def expression(self):
        # Names stay unexpanded until the whole module is read, because a bus may be declared late.
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            parts = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                parts = parts + self.expression()
            self.take("}")
            return parts
        if kind == "number":
            self.take()
            return [("constant", value)]
        name = self.take()
        if self.peek()[1] != "[":
            return [("name", name)]
        self.take("[")
        msb = lsb = int(self.take())
        if self.peek()[1] == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        return [("select", name, msb, lsb)]


def constant_bits(text):
    width, _, rest = text.partition("'")
    if not rest:
        return [f"1'b{(int(text) >> index) & 1}" for index in range(31, -1, -1)]
    digits = rest[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown constant {text}")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[rest[0].lower()])
    return [f"1'b{(value >> index) & 1}" for index in range(int(width) - 1, -1, -1)]


def expand(module, parts):
    bits = []
    for part in parts:
        if part[0] == "constant":
            bits.extend(constant_bits(part[1]))
        elif part[0] == "select":
            _, name, msb, lsb = part
            step = -1 if msb >= lsb else 1
            bits.extend(bit(name, index) for index in range(msb, lsb + step, step))
        else:
            bits.extend(module.bits(part[1]))
    return bits


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            found = Parser(handle.read(), path).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    return modules


# CONNECTIVITY
def connect(module, library):
    for instance in module.instances.values():
        definition = library.get(instance.cell)
        if definition is None and not instance.raw:
            continue
        if definition is None:
            raise NetlistError(f"{module.name}: no definition of {instance.cell} ({shown(instance.name)})")
        for pin, parts in instance.raw.items():
            if pin not in definition.direction:
                raise NetlistError(f"{module.name}: {instance.cell} has no pin {pin} ({shown(instance.name)})")
            nets = expand(module, parts)
            if not nets:
                continue
            pin_bits = definition.bits(pin)
            if len(nets) != len(pin_bits):
                raise NetlistError(f"{module.name}: {shown(instance.name)}.{pin} takes {len(pin_bits)} bits, "
                                   f"given {len(nets)}")
            for pin_bit, net in zip(pin_bits, nets):
                instance.pins[pin_bit] = net
                if definition.direction[pin] != "input" and not net.startswith("1'b"):
                    module.drivers[net].append(("pin", instance.name, pin_bit))
        instance.raw = None
    for name, direction in module.direction.items():
        if direction == "input":
            for port_bit in module.bits(name):
                module.drivers[port_bit].append(("port", port_bit))
    for target, value in module.assigns:
        targets = expand(module, target)
        values = expand(module, value)
        if len(targets) != len(values):
            raise NetlistError(f"{module.name}: assign of {len(values)} bits to {len(targets)}")
        for target_bit, value_bit in zip(targets, values):
            module.drivers[target_bit].append(("assign", value_bit))


# BACKWARD WALK
# Buffers and inverters are passed, and clock gates too when a clock is followed.
def source(module, net, through_gates=False):
    inversions = 0
    for _ in range(10000):
        if net.startswith("1'b"):
            return ("constant", net), inversions
        drivers = module.drivers.get(net, [])
        if len(drivers) != 1:
            return ("drivers", net, drivers), inversions
        driver = drivers[0]
        if driver[0] == "port":
            return driver, inversions
        if driver[0] == "assign":
            net = driver[1]
            continue
        instance = module.instances[driver[1]]
        if BUFFER.match(instance.cell) and "A" in instance.pins:
            net = instance.pins["A"]
        elif INVERTER.match(instance.cell) and "A" in instance.pins:
            net = instance.pins["A"]
            inversions += 1
        elif through_gates and CLOCK_GATE.match(instance.cell) and "CLK" in instance.pins:
            net = instance.pins["CLK"]
        else:
            return ("pin", instance, driver[2]), inversions
    return ("loop", net), inversions


def describe(found):
    if found[0] == "constant":
        return f"tied to {found[1]}"
    if found[0] == "drivers":
        _, net, drivers = found
        if not drivers:
            return f"net {shown(net)} has no driver"
        names = []
        for driver in drivers:
            if driver[0] == "pin":
                names.append(f"{shown(driver[1])}.{driver[2]}")
            elif driver[0] == "port":
                names.append(f"port {driver[1]}")
            else:
                names.append(f"assign from {shown(driver[1])}")
        return f"net {shown(net)} has {len(drivers)} drivers ({', '.join(names)})"
    if found[0] == "pin":
        return f"reaches {shown(found[1].name)}.{found[2]} ({found[1].cell})"
    if found[0] == "port":
        return f"reaches port {found[1]}"
    return f"loops through buffers at {shown(found[1])}"


# CHAINS
class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.chain_memo = {}
        self.port_memo = {}

    def chain(self, name, index):
        if (name, index) not in self.chain_memo:
            self.chain_memo[(name, index)] = self.trace(self.modules[name], index)
        return self.chain_memo[(name, index)]

    def trace(self, module, index):
        result = {"start": None, "flops": [], "inverters": 0, "error": None}
        seen = set()
        net = bit("scan_out", index)
        while True:
            found, inversions = source(module, net)
            result["inverters"] += inversions
            if found[0] == "port":
                start = re.fullmatch(r"scan_in\[(\d+)\]", found[1])
                if start is None:
                    result["error"] = describe(found)
                else:
                    result["start"] = int(start.group(1))
                break
            if found[0] != "pin":
                result["error"] = describe(found)
                break
            _, instance, pin = found
            block_pin = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            head = PLAIN_FLOP.match(instance.cell) and HEAD in instance.name
            if pin == "QN" and (FLOP.match(instance.cell) or head):
                if instance.name in seen:
                    result["error"] = f"loops back to {shown(instance.name)}"
                    break
                seen.add(instance.name)
                result["flops"].append(shown(instance.name))
                serial = "D" if head else "SI"
                if serial not in instance.pins:
                    result["error"] = f"{shown(instance.name)}.{serial} is unconnected"
                    break
                net = instance.pins[serial]
            elif instance.cell in self.modules and block_pin:
                if (instance.name, pin) in seen:
                    result["error"] = f"loops back to {shown(instance.name)}.{pin}"
                    break
                seen.add((instance.name, pin))
                inner = self.chain(instance.cell, int(block_pin.group(1)))
                prefix = shown(instance.name) + "/"
                result["flops"].extend(prefix + flop for flop in reversed(inner["flops"]))
                result["inverters"] += inner["inverters"]
                if inner["error"]:
                    result["error"] = f"inside {shown(instance.name)}, {inner['error']}"
                    break
                scan_in = bit("scan_in", inner["start"])
                if scan_in not in instance.pins:
                    result["error"] = f"{shown(instance.name)}.{scan_in} is unconnected"
                    break
                net = instance.pins[scan_in]
            else:
                result["error"] = describe(found)
                break
        result["flops"].reverse()
        return result

    # Ports behind CLK and SE
    def cells(self, pattern, pins, module=None, prefix=""):
        module = module or self.modules[self.top]
        found = []
        for instance in module.instances.values():
            if pattern.match(instance.cell):
                found.append((prefix + shown(instance.name),
                              [self.port_of(module, instance, pin, pin == "CLK") for pin in pins]))
            elif instance.cell in self.modules:
                inner = self.cells(pattern, pins, self.modules[instance.cell], prefix + shown(instance.name) + "/")
                for name, ports in inner:
                    found.append((name, [self.lift(module, instance, port, pin == "CLK")
                                         for pin, port in zip(pins, ports)]))
        return found

    def port_of(self, module, instance, pin, clock):
        net = instance.pins.get(pin)
        if net is None:
            return (None, f"{shown(instance.name)}.{pin} is unconnected")
        key = (module.name, net, clock)
        if key not in self.port_memo:
            found, inversions = source(module, net, clock)
            self.port_memo[key] = (found[1], inversions) if found[0] == "port" else (None, describe(found))
        return self.port_memo[key]

    def lift(self, module, instance, inner, clock):
        port, detail = inner
        if port is None:
            return (None, f"inside {shown(instance.name)}, {detail}")
        outer, outer_detail = self.port_of(module, instance, port, clock)
        if outer is None:
            return (None, outer_detail)
        return (outer, detail + outer_detail)


# CELL MODELS
def cell_models(used, library, functional):
    text = []
    for cell in sorted(used):
        if cell in functional:
            continue
        if CLOCK_GATE.match(cell):
            text.append(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                        f"  scan_shift_icg gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
        elif cell in library and library[cell].direction:
            raise NetlistError(f"no functional model of {cell}")
        else:
            text.append(f"module {cell} ();\nendmodule\n")
    return "\n".join(text)


def cell_check(used):
    flops = sorted(cell for cell in used if FLOP.match(cell) and cell.startswith("SDFH"))
    plain = sorted(cell for cell in used if PLAIN_FLOP.match(cell))
    gates = sorted(cell for cell in used if CLOCK_GATE.match(cell))
    lines = ["`timescale 1ns/1ps", "module cell_check;", "", "  reg clk = 1'b0, d, si, se, ena;",
             "  integer errors = 0;", "  integer step;"]
    for index, cell in enumerate(flops):
        lines += [f"  wire qn_{index};", f"  {cell} flop_{index} (.CLK(clk), .D(d), .SI(si), .SE(se), .QN(qn_{index}));"]
    for index, cell in enumerate(plain):
        lines += [f"  wire plain_{index};", f"  {cell} plain_flop_{index} (.CLK(clk), .D(d), .QN(plain_{index}));"]
    for index, cell in enumerate(gates):
        lines += [f"  wire gclk_{index};", f"  {cell} gate_{index} (.CLK(clk), .ENA(ena), .SE(se), .GCLK(gclk_{index}));"]
    lines += ["", "  task check(input ok, input [8*48-1:0] what);", "    if (ok !== 1'b1) begin",
              "      errors = errors + 1;", "      $display(\"CELLS %0s fails at step %0d\", what, step);",
              "    end", "  endtask", "", "  initial begin"]

    lines += ["    for (step = 0; step < 8; step = step + 1) begin", "      {d, si, se} = step;",
              "      ena = 1'b0;", "      #1 clk = 1'b1;", "      #1;"]
    lines += [f"      check(qn_{index} === ~(se ? si : d), \"{cell} load\");" for index, cell in enumerate(flops)]
    lines += [f"      check(plain_{index} === ~d, \"{cell} load\");" for index, cell in enumerate(plain)]
    lines += ["      {d, si, se} = ~step;", "      #1;"]
    lines += [f"      check(qn_{index} === (se ? d : si), \"{cell} hold\");" for index, cell in enumerate(flops)]
    lines += [f"      check(plain_{index} === d, \"{cell} hold\");" for index, cell in enumerate(plain)]
    lines += ["      clk = 1'b0;", "      #1;", "    end", ""]

    lines += ["    for (step = 0; step < 4; step = step + 1) begin", "      {ena, se} = step;", "      #1;"]
    lines += [f"      check(gclk_{index} === 1'b0, \"{cell} low\");" for index, cell in enumerate(gates)]
    lines += ["      clk = 1'b1;", "      #1;"]
    lines += [f"      check(gclk_{index} === (ena | se), \"{cell} open\");" for index, cell in enumerate(gates)]
    lines += ["      {ena, se} = ~step;", "      #1;"]
    lines += [f"      check(gclk_{index} === ~(ena & se), \"{cell} latched\");" for index, cell in enumerate(gates)]
    lines += ["      clk = 1'b0;", "      #1;", "    end", ""]

    counts = f"{len(flops)} scan flop, {len(plain)} plain flop and {len(gates)} clock gate cells"
    lines += [f"    if (errors == 0 && {len(flops)} > 0)", f"      $display(\"CELLS PASS {counts}\");",
              "    else", "      $display(\"CELLS FAIL %0d errors\", errors);", "    $finish;", "  end", "",
              "endmodule", ""]
    return "\n".join(lines)


# BENCH FILES
def bench_files(module, chains, clocks):
    count = len(chains)
    connections = []
    for name in module.ports:
        if name in ("scan_en", "test_mode", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif module.direction.get(name) == "output":
            connections.append(f"    .{name}()")
        elif name in clocks:
            connections.append(f"    .{name}(clk)")
        elif name.startswith("rst"):
            # Resets are held inactive. They reach the flops through D, which shift does not use,
            # and capture then loads functional values.
            connections.append(f"    .{name}({'1' if name.endswith('_n') else '0'})")
        else:
            connections.append(f"    .{name}('0)")
    wrapper = ["module scan_shift_dut (", "  input  logic clk,", "  input  logic scan_en,",
               "  input  logic test_mode,", f"  input  logic [{count - 1}:0] scan_in,",
               f"  output logic [{count - 1}:0] scan_out", ");", "", f"  {module.name} dut (",
               ",\n".join(connections), "  );", "", "endmodule", ""]
    lengths = [0 if chain["error"] else chain["length"] for chain in chains]
    inverts = [0 if chain["error"] else chain["invert"] for chain in chains]
    header = [f"localparam int CHAINS = {count};",
              f"localparam int LONGEST = {max([chain['length'] for chain in chains] + [1])};",
              f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};",
              f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};", ""]
    return "\n".join(wrapper), "\n".join(header)


def trace_command(arguments):
    modules = read_netlists(arguments.netlist)
    library = read_netlists([arguments.ports])
    functional = set()
    for path in arguments.models:
        with open(path) as handle:
            functional.update(re.findall(r"^module\s+([\w$]+)", handle.read(), re.M))
    top = arguments.top
    if top not in modules:
        raise NetlistError(f"module {top} is not in {', '.join(arguments.netlist)}")
    if "scan_out" not in modules[top].range or "scan_in" not in modules[top].range:
        raise NetlistError(f"{top} has no scan_in or scan_out bus")
    library.update(modules)
    used = set()
    for module in modules.values():
        connect(module, library)
        used.update(instance.cell for instance in module.instances.values() if instance.cell not in modules)

    design = Design(modules, top)
    count = len(modules[top].bits("scan_out"))
    if len(modules[top].bits("scan_in")) != count:
        raise NetlistError(f"{top} has {len(modules[top].bits('scan_in'))} scan_in and {count} scan_out bits")
    flops = design.cells(FLOP, ["CLK", "SE"])
    gates = design.cells(CLOCK_GATE, ["SE"])
    heads = [(name, ports) for name, ports in design.cells(PLAIN_FLOP, ["CLK"]) if HEAD in name]
    clock_of = {name: ports[0][0] for name, ports in flops + heads}
    head_names = {name for name, _ in heads}

    # Chains
    owner = {}
    chains = []
    members = []
    for index in range(count):
        traced = design.chain(top, index)
        chain = {"chain": index, "length": len(traced["flops"]), "inverters": traced["inverters"],
                 "error": traced["error"]}
        if not chain["error"] and traced["start"] != index:
            chain["error"] = f"starts at scan_in[{traced['start']}]"
        for flop in traced["flops"]:
            if flop in owner and not chain["error"]:
                chain["error"] = f"{flop} is also on chain {owner[flop]}"
            owner.setdefault(flop, index)
        chain["clocks"] = sorted({clock_of.get(flop) or "unknown" for flop in traced["flops"]})
        if len(chain["clocks"]) > 1 and not chain["error"]:
            chain["error"] = f"mixes clocks {', '.join(chain['clocks'])}"
        chain["heads"] = [flop for flop in traced["flops"] if flop in head_names]
        wanted = 1 if index in arguments.head_chains else 0
        if len(chain["heads"]) != wanted and not chain["error"]:
            chain["error"] = f"holds {len(chain['heads'])} head registers, {wanted} expected"
        chain["inversions"] = chain["length"] + chain["inverters"]
        chain["invert"] = chain["inversions"] % 2
        chain["first"] = traced["flops"][0] if traced["flops"] else ""
        chain["last"] = traced["flops"][-1] if traced["flops"] else ""
        chains.append(chain)
        members.append(traced["flops"])

    # Scan enable
    enable_faults = []
    for name, ports in [(name, ports[1]) for name, ports in flops] + [(name, ports[0]) for name, ports in gates]:
        port, detail = ports
        if port is None:
            enable_faults.append(f"{name}.SE {detail}")
        elif port != "scan_en" or detail % 2:
            enable_faults.append(f"{name}.SE from {'inverted ' if detail % 2 else ''}{port}")

    clocks = sorted({clock for clock in clock_of.values() if clock})
    loose = sorted(name for name, _ in flops if name not in owner)
    loose_heads = sorted(name for name in head_names if name not in owner)
    summary = {"top": top, "flops": len(flops), "heads": len(heads), "gates": len(gates), "clocks": clocks,
               "chains": chains, "loose": loose, "loose_heads": loose_heads, "enable_faults": enable_faults}
    with open(f"{arguments.out}/chains.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(f"{arguments.out}/chain_members.txt", "w") as handle:
        for index, names in enumerate(members):
            handle.writelines(f"{index} {position} {name}\n" for position, name in enumerate(names))

    wrapper, header = bench_files(modules[top], chains, clocks)
    outputs = {"scan_shift_dut.sv": wrapper, "scan_shift_chains.svh": header,
               "cell_models.v": cell_models(used, library, functional), "cell_check.v": cell_check(used)}
    for name, text in outputs.items():
        with open(f"{arguments.out}/{name}", "w") as handle:
            handle.write(text)
    print(f"trace: {top}, {len(flops)} scan flops, {len(heads)} head registers, {len(gates)} clock gates, "
          f"{count} chains, clocks {', '.join(clocks) or 'none'}")


# REPORT
def report_command(arguments):
    with open(arguments.trace) as handle:
        summary = json.load(handle)
    simulated = {}
    cells = None
    for path in arguments.log:
        try:
            with open(path) as handle:
                for line in handle:
                    fields = line.split()
                    if fields[:2] == ["SIM", "chain"] and len(fields) % 2 == 1:
                        simulated[int(fields[2])] = dict(zip(fields[3::2], map(int, fields[4::2])))
                    elif fields[:1] == ["CELLS"] and cells is None or fields[:2] == ["CELLS", "FAIL"]:
                        cells = line.strip()
        except FileNotFoundError:
            pass

    passed = failed = 0
    notes = []
    print(f"{'chain':>5}  {'flops':>6}  {'heads':>5}  {'inversions':>10}  {'output':<8}  {'clock':<10}  "
          f"{'captured':>8}  result")
    for chain in summary["chains"]:
        index = chain["chain"]
        reasons = [chain["error"]] if chain["error"] else []
        result = simulated.get(index)
        captured = "-"
        if result is None:
            reasons.append("no simulation result")
        else:
            shape = f"{result['measured']} flops, {'inverted' if result['invert'] else 'direct'}"
            if result["length"] != (0 if chain["error"] else chain["length"]):
                reasons.append(f"the bench checked {result['length']} flops")
            if result["measured"] < 0:
                reasons.append("the response matches no chain length")
            elif chain["error"] or result["measured"] != chain["length"] or result["invert"] != chain["invert"]:
                reasons.append(f"simulation shifts as {shape}")
            if result["shift_errors"] > 0 or result["reload_errors"] > 0:
                reasons.append(f"{result['shift_errors']} bit errors before capture and "
                               f"{result['reload_errors']} after")
            if result["captured"] == 0:
                reasons.append("capture changed no bit")
            if result["captured"] >= 0:
                captured = str(result["captured"])
        output = "-" if chain["error"] else "inverted" if chain["invert"] else "direct"
        clock = "+".join(chain["clocks"]) or "-"
        print(f"{index:>5}  {chain['length']:>6}  {len(chain['heads']):>5}  {chain['inversions']:>10}  {output:<8}  "
              f"{clock:<10}  {captured:>8}  {'FAIL' if reasons else 'PASS'}")
        if reasons:
            failed += 1
            notes.append(f"chain {index}: " + "; ".join(reasons))
        else:
            passed += 1

    loose, loose_heads = summary["loose"], summary["loose_heads"]
    if loose or loose_heads:
        failed += 1
        print(f"{'none':>5}  {len(loose) + len(loose_heads):>6}  {len(loose_heads):>5}  {'':>10}  {'':<8}  {'':<10}  "
              f"{'':>8}  FAIL")
    if loose:
        notes.append(f"{len(loose)} scan flops are on no chain: " + ", ".join(loose[:LISTED]))
    if loose_heads:
        notes.append(f"{len(loose_heads)} head registers are on no chain: " + ", ".join(loose_heads[:LISTED]))
    if summary["enable_faults"]:
        failed += 1
        notes.append(f"{len(summary['enable_faults'])} SE pins are not driven by scan_en: "
                     + "; ".join(summary["enable_faults"][:LISTED]))
    if cells is None or not cells.startswith("CELLS PASS"):
        failed += 1
        notes.append(f"cell models: {cells or 'no result'}")
    for note in notes:
        print(note)
    on_chains = sum(chain["length"] for chain in summary["chains"])
    print(f"{summary['flops']} scan flops, {summary['heads']} head registers, {on_chains} chain stages, "
          f"{summary['gates']} clock gates with SE checked")
    print(f"scan_shift: {passed} chains passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--ports", required=True)
    trace.add_argument("--models", required=True, nargs="+")
    trace.add_argument("--out", required=True)
    trace.add_argument("--head-chains", type=int, nargs="*", default=[])
    trace.add_argument("netlist", nargs="+")
    report = commands.add_parser("report")
    report.add_argument("--trace", required=True)
    report.add_argument("log", nargs="+")
    arguments = parser.parse_args()
    if arguments.command == "report":
        return report_command(arguments)
    try:
        trace_command(arguments)
    except NetlistError as error:
        print(f"trace: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
