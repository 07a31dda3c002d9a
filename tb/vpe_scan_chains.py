#!/usr/bin/python3
import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)|(\S)",
                   re.S)
INSTANCE_LINE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)(\s+)(\\\S+ |[A-Za-z_][\w$]*)(\s*\()")
OUTPUT_PIN = re.compile(r"\.(QN|Q)\(([^()]*)\)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")
DIRECTIONS = ("input", "output", "inout")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(1)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, number, other = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif number is not None:
            yield ("num", number)
        elif other is not None:
            yield ("p", other)


def cell_base(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def kind_of(cell):
    base = cell_base(cell)
    if base.startswith("SDF"):
        return "scan"
    if base.startswith("DFF"):
        return "flop"
    if base.startswith(("DHL", "DLL")):
        return "latch"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("BUF", "HB")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("TIE"):
        return "tie"
    return "logic"


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.range:
            return [name]
        high, low = self.range[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, value=None):
        item = self.peek()
        if item[0] is None:
            fail("netlist ends inside a statement")
        if value is not None and item[1] != value:
            fail(f"expected '{value}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item[1]

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return (high, low)

    # port and net names of one declaration, up to ';', ')' or the next direction
    def names(self):
        result = []
        while True:
            kind, value = self.peek()
            if kind != "id" or value in DIRECTIONS:
                return result
            result.append(self.take())
            if self.peek()[1] == ",":
                self.take(",")
                continue
            return result

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if kind == "num":
            self.take()
            return constant_bits(value)
        if kind != "id":
            fail(f"unexpected '{value}' in a connection of {module.name}")
        name = self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take())
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.declaration(module, self.take())
                elif value == ",":
                    self.take(",")
                else:
                    module.ports.append(self.take())
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value is None:
                fail(f"module {module.name} has no endmodule")
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.declaration(module, self.take())
                self.take(";")
            elif value in ("wire", "tri", "supply0", "supply1", "reg", "logic"):
                self.take()
                bus = self.range()
                for name in self.names():
                    if bus:
                        module.range[name] = bus
                self.take(";")
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"assign of unequal widths in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module, direction):
        while self.peek()[1] in ("wire", "logic", "reg", "signed"):
            self.take()
        bus = self.range()
        for name in self.names():
            module.direction[name] = direction
            if name not in module.ports:
                module.ports.append(name)
            if bus:
                module.range[name] = bus

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            fail(f"parameter override on {cell} in {module.name}")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.take() == ",":
                continue
            pin = self.take()
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d in "xz?" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def parse_netlist(text):
    parser = Parser(text)
    modules = {}
    while parser.peek()[0] is not None:
        if parser.take() == "module":
            module = parser.module()
            modules[module.name] = module
    return modules


# port directions of cell models, from their module headers only
def parse_cells(paths):
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read cell models {path}: {error}")
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.groups()
            module = Module(name)
            parser = Parser(body)
            while parser.peek()[0] is not None:
                word = parser.take()
                if word in DIRECTIONS:
                    parser.declaration(module, word)
            cells[name] = module
    return cells


# simulation copy
# Cells of thresholds L and SL become their R twins, the only ones the kit ships models of. Every flop drives
# its net through a 1 ns delay, because the models have no clock-to-output delay and a clock tree of
# zero-delay buffers would otherwise race the data into the next flop.
def simulation_copy(text):
    lines = []
    flop = None
    delayed = 0
    for line in text.splitlines(keepends=True):
        match = INSTANCE_LINE.match(line)
        if match:
            indent, cell, space, name, rest = match.groups()
            line = indent + VT_SUFFIX.sub("_ASAP7_75t_R", cell) + space + name + rest + line[match.end():]
            if kind_of(cell) in ("scan", "flop"):
                flop = {"name": name.strip(), "net": None}
        if flop is not None:
            output = OUTPUT_PIN.search(line)
            if output and output.group(2).strip():
                flop["net"] = output.group(2)
                line = line[:output.start(2)] + f"sim_delay_{delayed}" + line[output.end(2):]
            elif re.search(r"\.QN?\(", line) and not output:
                fail(f"cannot read the output of flop {flop['name']}")
            if line.rstrip().endswith(");"):
                if flop["net"] is not None:
                    line += f" assign #1 {flop['net']} = sim_delay_{delayed};\n"
                    delayed += 1
                flop = None
        lines.append(line)
    return "".join(lines)


class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.top = modules[top]
        self.parent = {}
        self.instances = []
        self.children = {name: {instance: cell for cell, instance, pins in module.instances if cell in modules}
                         for name, module in modules.items()}
        self.flatten(modules[top], ())
        self.driver = {}
        self.loads = defaultdict(list)
        for index, (path, cell, pins) in enumerate(self.instances):
            model = self.model(cell)
            for pin, net in pins.items():
                direction = model.direction.get(re.sub(r"\[\d+\]$", "", pin))
                if direction is None:
                    fail(f"{cell} has no pin {pin}")
                net = self.find(net)
                if direction == "output":
                    self.driver[net] = (index, pin)
                else:
                    self.loads[net].append((index, pin))
        module = modules[top]
        for port in module.ports:
            for bit in module.bits(port):
                net = self.find(("", bit))
                if module.direction[port] == "input":
                    self.driver[net] = ("port", bit)
                else:
                    self.loads[net].append(("port", bit))

    def module_at(self, path):
        module = self.top
        for step in path:
            module = self.modules[self.children[module.name][step]]
        return module

    def model(self, cell):
        model = self.cells.get(VT_SUFFIX.sub("_ASAP7_75t_R", cell))
        if model is None:
            fail(f"no model of cell {cell}")
        return model

    def find(self, net):
        root = net
        while root in self.parent:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[1].startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def net(self, prefix, bit):
        return ("", bit) if bit.startswith("1'b") else ("/".join(prefix), bit)

    def flatten(self, module, prefix):
        for left, right in module.assigns:
            self.join(self.net(prefix, left), self.net(prefix, right))
        for cell, name, pins in module.instances:
            path = prefix + (name,)
            child = self.modules.get(cell)
            if child is None:
                bits = {}
                model = self.model(cell)
                for pin, connected in pins.items():
                    if len(connected) == 1:
                        bits[pin] = self.net(prefix, connected[0])
                    elif connected:
                        width = model.bits(pin)
                        if len(width) != len(connected):
                            fail(f"{pin} of {'.'.join(path)} has {len(connected)} bits, {cell} has {len(width)}")
                        for pin_bit, net in zip(width, connected):
                            bits[pin_bit] = self.net(prefix, net)
                self.instances.append((path, cell, bits))
                continue
            for pin, connected in pins.items():
                port = re.sub(r"\[\d+\]$", "", pin)
                width = child.bits(port) if port == pin else [pin]
                if connected and len(width) != len(connected):
                    fail(f"{pin} of {'.'.join(path)} has {len(connected)} bits, {cell} has {len(width)}")
                for pin_bit, net in zip(width, connected):
                    self.join(self.net(prefix, net), self.net(path, pin_bit))
            self.flatten(child, path)

    def pin_net(self, index, pin):
        net = self.instances[index][2].get(pin)
        return None if net is None else self.find(net)

    def output_net(self, index):
        path, cell, pins = self.instances[index]
        model = self.model(cell)
        for pin in pins:
            if model.direction.get(pin) == "output":
                return self.find(pins[pin])
        return None

    # where a net comes from, through buffers, inverters and clock gates
    def source(self, net):
        inverted = 0
        for _ in range(1000):
            driver = self.driver.get(net)
            if net[1].startswith("1'b"):
                return ("constant", net[1], inverted)
            if driver is None:
                return ("undriven", "/".join(net), inverted)
            if driver[0] == "port":
                return ("port", driver[1], inverted)
            index = driver[0]
            cell = self.instances[index][1]
            kind = kind_of(cell)
            if kind in ("buffer", "inverter"):
                inverted ^= kind == "inverter"
                net = self.pin_net(index, "A")
            elif kind == "gate":
                net = self.pin_net(index, "CLK")
            elif kind == "tie":
                return ("constant", cell_base(cell), inverted)
            else:
                return ("cell", cell, inverted)
            if net is None:
                return ("undriven", cell, inverted)
        return ("loop", "/".join(net), inverted)

    # clocks of the flops and memories whose outputs reach a net through logic
    def launch_clocks(self, net):
        clocks = set()
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            index = driver[0]
            path, cell, pins = self.instances[index]
            clock = next((pin for pin in ("CLK", "clk") if pin in pins), None)
            if clock is not None:
                kind, root, flipped = self.source(self.pin_net(index, clock))
                clocks.add(root if kind == "port" else f"{kind} {root}")
                continue
            model = self.model(cell)
            for pin, input_net in pins.items():
                if model.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "input":
                    stack.append(self.find(input_net))
        return clocks

    # next scan input or scan output reached from a net through buffers and inverters
    def forward(self, net, inverted):
        hits = []
        stack = [(net, inverted, 0)]
        seen = set()
        while stack:
            net, inverted, cells = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in self.loads.get(net, []):
                if load[0] == "port":
                    if load[1].startswith("scan_out["):
                        hits.append(("port", load[1], inverted, cells))
                    continue
                index, pin = load
                kind = kind_of(self.instances[index][1])
                if kind == "scan" and pin == "SI":
                    hits.append(("flop", index, inverted, cells))
                elif kind in ("buffer", "inverter") and pin == "A":
                    stack.append((self.output_net(index), inverted ^ (kind == "inverter"), cells + 1))
        return hits


def name_of(design, index):
    return ".".join(design.instances[index][0])


def read_report(path):
    lengths = {}
    try:
        for line in open(path):
            match = re.match(r"chain (\d+) (\S+) (\d+) flops$", line.strip())
            if match:
                lengths[int(match.group(1))] = int(match.group(3))
    except OSError as error:
        fail(f"cannot read stitching report {path}: {error}")
    if not lengths:
        fail(f"no chains in stitching report {path}")
    return lengths


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--level", required=True)
    arguments.add_argument("--netlist", action="append", required=True)
    arguments.add_argument("--cells", action="append", required=True)
    arguments.add_argument("--report", action="append", default=[], help="MODULE=scan_chains.txt")
    arguments.add_argument("--max-flops", type=int, required=True)
    arguments.add_argument("--out", required=True)
    options = arguments.parse_args()

    # netlists and their simulation copies
    modules = {}
    for path in options.netlist:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error}")
        found = parse_netlist(text)
        if not found:
            fail(f"no module in {path}")
        with open(f"{options.out}/{next(iter(found))}.v", "w") as output:
            output.write(simulation_copy(text))
        modules.update(found)
    if options.level not in modules:
        fail(f"no module {options.level} in the netlists")
    cells = parse_cells(options.cells)
    design = Design(modules, cells, options.level)

    # chains from each scan input
    errors = []
    top = design.top
    if "scan_in" not in top.direction or "scan_out" not in top.direction:
        fail(f"{options.level} has no scan_in or scan_out port")
    count = len(top.bits("scan_in"))
    chains = []
    member = {}
    for chain in range(count):
        flops = []
        inverted = 0
        buffers = 0
        net = design.find(("", f"scan_in[{chain}]"))
        while True:
            hits = design.forward(net, inverted)
            if len(hits) != 1:
                where = f"after {name_of(design, flops[-1])}" if flops else "at its scan input"
                if not hits:
                    errors.append(f"chain {chain} is broken {where}: no scan input or scan output follows")
                else:
                    errors.append(f"chain {chain} forks {where} into {len(hits)} branches")
                break
            kind, target, inverted, cells = hits[0]
            buffers += cells
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    errors.append(f"chain {chain} ends at {target}")
                break
            if target in member:
                errors.append(f"chain {chain} meets {name_of(design, target)} of chain {member[target]} again")
                break
            member[target] = chain
            flops.append(target)
            inverted ^= 1
            net = design.output_net(target)
        chains.append((flops, inverted, buffers))

    # scan flops on no chain
    scan_flops = [index for index, item in enumerate(design.instances) if kind_of(item[1]) == "scan"]
    stray = [index for index in scan_flops if index not in member]
    if stray:
        errors.append(f"{len(stray)} scan flops are on no chain, first {name_of(design, stray[0])}")

    # chain rules: length, one clock, scan enable, flop type
    domains = []
    for chain, (flops, inverted, buffers) in enumerate(chains):
        if len(flops) > options.max_flops:
            errors.append(f"chain {chain} has {len(flops)} flops, more than {options.max_flops}")
        clocks = set()
        for index in flops:
            kind, root, flipped = design.source(design.pin_net(index, "CLK"))
            clocks.add(root if kind == "port" and not flipped else f"{kind} {root}{' inverted' if flipped else ''}")
            enable = design.source(design.pin_net(index, "SE"))
            if enable[:2] != ("port", "scan_en") or enable[2]:
                errors.append(f"scan enable of {name_of(design, index)} comes from {enable[0]} {enable[1]}")
            if not cell_base(design.instances[index][1]).startswith("SDFH"):
                errors.append(f"{name_of(design, index)} of chain {chain} is a {design.instances[index][1]}")
        if len(clocks) > 1:
            errors.append(f"chain {chain} mixes clocks: {', '.join(sorted(clocks))}")
        elif clocks and not next(iter(clocks)) in top.direction:
            errors.append(f"chain {chain} is clocked from {next(iter(clocks))}")
        domains.append(",".join(sorted(clocks)) or "-")

    # clock gates open in shift
    for index, (path, cell, pins) in enumerate(design.instances):
        if kind_of(cell) == "gate":
            enable = design.source(design.pin_net(index, "SE"))
            if enable[:2] != ("port", "scan_en") or enable[2]:
                errors.append(f"test enable of clock gate {name_of(design, index)} comes from {enable[0]} {enable[1]}")

    # synchronizers
    # Reset synchronizers are the flops whose asynchronous reset or set is driven by logic rather than a tie.
    # First stages carry the register name meta of the synchronizer wrapper. Besides, the last flop of a
    # chain must not capture data launched by another clock.
    reset_flops = []
    first_stages = []
    for index, (path, cell, pins) in enumerate(design.instances):
        if kind_of(cell) not in ("scan", "flop"):
            continue
        if any(design.source(design.pin_net(index, pin))[0] != "constant" for pin in ("RESETN", "SETN") if pin in pins):
            reset_flops.append(index)
            if index in member:
                errors.append(f"reset synchronizer flop {name_of(design, index)} is in chain {member[index]}")
        if re.search(r"sync[^/.]*[/.]meta(_reg|\$_\w+)?$", path[-1]):
            first_stages.append(index)
    for chain, (flops, inverted, buffers) in enumerate(chains):
        if not flops:
            continue
        last = flops[-1]
        if last in first_stages:
            errors.append(f"chain {chain} ends on synchronizer first stage {name_of(design, last)}")
        own = design.source(design.pin_net(last, "CLK"))[1]
        foreign = design.launch_clocks(design.pin_net(last, "D")) - {own}
        if foreign:
            errors.append(f"chain {chain} ends on {name_of(design, last)}, which captures data from "
                          f"{', '.join(sorted(foreign))}")

    # lengths against the stitching reports
    reports = {}
    for item in options.report:
        module, path = item.split("=", 1)
        reports[module] = read_report(path)
    for chain, (flops, inverted, buffers) in enumerate(chains):
        owners = {design.instances[index][0][:-1] for index in flops}
        if len(owners) != 1:
            if flops:
                errors.append(f"chain {chain} runs through {len(owners)} modules")
            continue
        owner = next(iter(owners))
        module = design.module_at(owner)
        if module.name not in reports:
            errors.append(f"no stitching report for {module.name}")
            continue
        local = chain
        if owner:
            local = None
            for bit in module.bits("scan_in"):
                hits = design.forward(design.find(design.net(owner, bit)), 0)
                if hits and hits[0][1] == flops[0]:
                    local = int(re.search(r"\[(\d+)\]$", bit).group(1))
            if local is None:
                errors.append(f"chain {chain} enters {'.'.join(owner)} on no scan input")
                continue
        expected = reports[module.name].get(local)
        if expected != len(flops):
            errors.append(f"chain {chain} has {len(flops)} flops, the stitching report of {module.name} "
                          f"gives {expected} for its chain {local}")

    # chain table
    lengths = [len(flops) for flops, inverted, buffers in chains]
    with open(f"{options.out}/chains.txt", "w") as table:
        table.write(f"{options.level}: {count} chains, {sum(lengths)} scan flops of {len(scan_flops)}\n\n")
        table.write(f"{'chain':>5}  {'clock':<10} {'flops':>5}  {'buffers':>7}  {'inverts':<7}  "
                    f"first flop / last flop\n")
        for chain, (flops, inverted, buffers) in enumerate(chains):
            ends = f"{name_of(design, flops[0])} / {name_of(design, flops[-1])}" if flops else "-"
            table.write(f"{chain:>5}  {domains[chain]:<10} {len(flops):>5}  {buffers:>7}  "
                        f"{'yes' if inverted else 'no':<7}  {ends}\n")
        for title, flops in (("reset synchronizer flops", reset_flops), ("synchronizer first stages", first_stages)):
            table.write(f"\n{title}: {len(flops)}\n")
            for index in flops:
                where = f"chain {member[index]}" if index in member else "no chain"
                table.write(f"  {name_of(design, index)}: {where}\n")
        others = [index for index, item in enumerate(design.instances) if kind_of(item[1]) == "flop"]
        table.write(f"\nflops without scan: {len(others)}\n")
        for index in others:
            table.write(f"  {name_of(design, index)} {design.instances[index][1]}\n")
        table.write("\n" + ("\n".join(f"error: {error}" for error in errors) if errors else "no errors") + "\n")

    if errors:
        for error in errors[:20]:
            print(f"error: {error}")
        if len(errors) > 20:
            print(f"error: {len(errors) - 20} more in chains.txt")
        print(f"TRACE FAIL {options.level}: {len(errors)} errors in {count} chains")
        sys.exit(1)

    with open(f"{options.out}/scan_chains.svh", "w") as header:
        header.write(f"// written by tb/vpe_scan_chains.py from the netlist of {options.level}\n")
        header.write(f'localparam string LEVEL = "{options.level}";\n')
        header.write(f"localparam int CHAINS = {count};\n")
        header.write(f"localparam int LONGEST = {max(lengths)};\n")
        header.write(f"localparam int FLOPS = {sum(lengths)};\n")
        values = ", ".join(f"16'd{length}" for length in reversed(lengths))
        header.write(f"localparam logic [{16 * count - 1}:0] LENGTHS = {{{values}}};\n")
        values = "".join(str(inverted) for flops, inverted, buffers in reversed(chains))
        header.write(f"localparam logic [{count - 1}:0] INVERTS = {count}'b{values};\n")
    inverting = sum(inverted for flops, inverted, buffers in chains)
    staged = sum(index in member for index in first_stages)
    print(f"TRACE PASS {options.level}: {count} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} scan flops, "
          f"{inverting} inverting chains, {len(reset_flops)} reset synchronizer flops on no chain, "
          f"{len(first_stages)} synchronizer first stages with {staged} in chains and none at a chain end, "
          f"no chain ending on a crossing")


if __name__ == "__main__":
    main()
