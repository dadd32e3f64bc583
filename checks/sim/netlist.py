#!/usr/bin/env python3
"""Flop lists and scan chain traces from structural Verilog netlists."""

import argparse
import os
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bodhBODH][0-9a-fA-FxXzZ_?]+|\d+|\S")
FLOP = re.compile(r"^(SDFH|SDFL|DFFH|DFFL|DFFASRH|DHL|DLL)")
LATCH = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF[HL]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
PASS_CELLS = re.compile(r"^(BUF|HB|INV|AND2|OR2)")
INVERTING = re.compile(r"^INV")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.cells = []
        self.assigns = []


def strip(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token + " " if token.startswith("\\") else token


def parse(path):
    with open(path) as handle:
        tokens = TOKEN.findall(strip(handle.read()))
    modules = {}
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position += 2
            depth = 0
            while True:
                token = tokens[position]
                position += 1
                if token == "(":
                    depth += 1
                elif token == ")":
                    depth -= 1
                elif token == ";" and depth == 0:
                    break
                elif depth == 1 and token != ",":
                    module.ports.append(token)
            continue
        if token == "endmodule":
            module = None
            position += 1
            continue
        end = tokens.index(";", position)
        statement = tokens[position:end]
        position = end + 1
        if module is None or not statement:
            continue
        head = statement[0]
        if head in DECLARATIONS:
            declare(module, statement)
        elif head == "assign":
            equal = statement.index("=")
            module.assigns.append((statement[1:equal], statement[equal + 1:]))
        elif head not in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
            cell(module, statement)
    return modules


def declare(module, statement):
    kind = statement[0]
    rest = [token for token in statement[1:] if token not in ("wire", "reg", "signed")]
    width = None
    if rest and rest[0] == "[":
        close = rest.index("]")
        msb, lsb = int(rest[1]), int(rest[3])
        width = (msb, lsb)
        rest = rest[close + 1:]
    for token in rest:
        if token == ",":
            continue
        if width:
            module.width[token] = width
        if kind in ("input", "output", "inout"):
            module.direction[token] = kind


def cell(module, statement):
    kind = statement[0]
    position = 1
    if statement[position] == "#":
        depth = 0
        while True:
            token = statement[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    break
    instance = statement[position]
    pins = {}
    position += 2
    depth = 1
    while depth > 0 and position < len(statement):
        token = statement[position]
        if token == "." and depth == 1:
            pin = statement[position + 1]
            position += 3
            start = position
            inner = 1
            while inner > 0:
                if statement[position] == "(":
                    inner += 1
                elif statement[position] == ")":
                    inner -= 1
                position += 1
            pins[pin] = statement[start:position - 1]
            continue
        if token == "(":
            depth += 1
        elif token == ")":
            depth -= 1
        position += 1
    module.cells.append((kind, instance, pins))


def bits(module, expression):
    """Bit names of an expression, most significant first."""
    result = []
    position = 0
    tokens = [token for token in expression if token not in ("{", "}")]
    while position < len(tokens):
        token = tokens[position]
        if token == ",":
            position += 1
            continue
        if re.match(r"\d+'", token):
            size, value = token.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            if base == "b":
                text = digits.rjust(int(size), digits[0] if digits[0] in "xzXZ" else "0")
            else:
                text = bin(int(digits, 16 if base == "h" else 8 if base == "o" else 10))[2:].rjust(int(size), "0")
            result += ["1'b" + bit.lower() for bit in text[-int(size):]]
            position += 1
            continue
        name = token
        if position + 1 < len(tokens) and tokens[position + 1] == "[":
            close = tokens.index("]", position)
            inside = tokens[position + 2:close]
            if ":" in inside:
                msb, lsb = int(inside[0]), int(inside[2])
                step = -1 if msb >= lsb else 1
                result += ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            else:
                result.append("%s[%s]" % (name, inside[0]))
            position = close + 1
            continue
        if name in module.width:
            msb, lsb = module.width[name]
            step = -1 if msb >= lsb else 1
            result += ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
        else:
            result.append(name)
        position += 1
    return result


class Nets:
    """Bits joined by assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bits(module, left), bits(module, right)):
                self.join(a, b)

    def find(self, bit):
        while self.parent.get(bit, bit) != bit:
            bit = self.parent[bit]
        return bit

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b


def flop_paths(modules, top, stop, prefix=""):
    """Hierarchical paths of every flop and clock gate latch below top, not entering modules in stop."""
    found = []
    for kind, instance, _ in modules[top].cells:
        path = prefix + name_of(instance)
        if kind in modules:
            if kind not in stop:
                found += flop_paths(modules, kind, stop, path + ".")
        elif FLOP.match(kind) or LATCH.match(kind):
            found.append((kind, path))
    return found


class Trace:
    """Scan chains of one flat module, entering instances of already traced modules."""

    def __init__(self, modules, name, inner=None):
        self.module = modules[name]
        self.modules = modules
        self.inner = inner or {}
        self.nets = Nets(self.module)
        self.loads = {}
        for kind, instance, pins in self.module.cells:
            callee = modules.get(kind)
            for pin, expression in pins.items():
                connected = [self.nets.find(bit) for bit in bits(self.module, expression)]
                if callee:
                    port_bits = bits(callee, [pin])
                    if callee.direction.get(pin) == "input":
                        for port_bit, bit in zip(port_bits, connected):
                            self.loads.setdefault(bit, []).append((kind, instance, port_bit))
                elif pin not in OUTPUT_PINS:
                    for bit in connected:
                        self.loads.setdefault(bit, []).append((kind, instance, pin))
        self.pins = {}
        for kind, instance, pins in self.module.cells:
            self.pins[instance] = {pin: [self.nets.find(bit) for bit in bits(self.module, expression)]
                                   for pin, expression in pins.items()}
        self.outputs = {}
        for port in self.module.ports:
            if self.module.direction.get(port) == "output" and port == "scan_out":
                for bit in bits(self.module, [port]):
                    self.outputs[self.nets.find(bit)] = bit

    def next_stop(self, net):
        """Ends reached from net through buffers, inverters and two-input gates, with their inversions."""
        found = []
        frontier = [(net, 0, 0)]
        seen = set()
        while frontier:
            bit, inversions, depth = frontier.pop(0)
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.outputs:
                found.append(("port", self.outputs[bit], inversions))
            for kind, instance, pin in self.loads.get(bit, []):
                if kind in self.inner:
                    if pin.startswith("scan_in["):
                        found.append(("inner", (kind, instance, pin), inversions))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", (kind, instance), inversions))
                elif PASS_CELLS.match(kind) and depth < 64:
                    output = self.pins[instance].get("Y")
                    if output:
                        frontier.append((output[0], inversions + bool(INVERTING.match(kind)), depth + 1))
        return found

    def chain(self, start):
        """Follow one chain from an input port bit to an output port bit."""
        elements = []
        inversions = 0
        net = self.nets.find(start)
        visited = set()
        while True:
            stops = self.next_stop(net)
            if len(stops) != 1:
                reason = "ends nowhere" if not stops else "forks to %s" % ", ".join(describe(stop) for stop in stops[:4])
                return elements, inversions, None, "after %d elements the chain %s" % (len(elements), reason)
            what, where, count = stops[0]
            inversions += count
            if what == "port":
                return elements, inversions, where, None
            if what == "flop":
                kind, instance = where
                if instance in visited:
                    return elements, inversions, None, "the chain loops back to %s" % instance
                visited.add(instance)
                elements.append(("flop", instance))
                inversions += 1
                net = self.pins[instance]["QN"][0]
                continue
            kind, instance, port_bit = where
            chain_in = self.inner[kind]
            if port_bit not in chain_in:
                return elements, inversions, None, "enters %s at %s, which starts no chain" % (instance, port_bit)
            length, inner_inversions, end_bit = chain_in[port_bit]
            if not end_bit:
                return elements, inversions, None, "enters %s at %s, whose chain is broken" % (instance, port_bit)
            elements.append(("inner", instance, port_bit, length))
            inversions += inner_inversions
            net = self.pins[instance][end_bit.split("[")[0]][self.index_in(kind, end_bit)]

    def index_in(self, kind, port_bit):
        callee = self.modules[kind]
        name = port_bit.split("[")[0]
        return bits(callee, [name]).index(port_bit)

    def scan_flops(self):
        return [instance for kind, instance, _ in self.module.cells if SCAN_FLOP.match(kind)]


def describe(stop):
    what, where, _ = stop
    if what == "port":
        return "port " + where
    if what == "flop":
        return "flop " + where[1]
    return "%s pin %s" % (where[1], where[2])


def length_of(elements):
    return sum(1 if element[0] == "flop" else element[3] for element in elements)


def trace_module(modules, name, width, inner=None):
    trace = Trace(modules, name, inner)
    results = []
    for index in range(width):
        start = "scan_in[%d]" % index
        elements, inversions, end, error = trace.chain(start)
        if error is None and end != "scan_out[%d]" % index:
            error = "arrives at %s" % end
        results.append((index, elements, inversions, end, error))
    return trace, results


def command_chains(arguments):
    tile = parse(arguments.tile)
    if "tok_tile" not in tile:
        sys.exit("no module tok_tile in %s" % arguments.tile)
    tile_trace, tile_chains = trace_module(tile, "tok_tile", 6)
    failures = 0
    report = []
    inner = {"tok_tile": {}}
    for index, elements, inversions, end, error in tile_chains:
        inner["tok_tile"]["scan_in[%d]" % index] = (length_of(elements), inversions, end or "")
    chained = {element[1] for chain in tile_chains for element in chain[1]}
    if arguments.top:
        modules = parse(arguments.top)
        modules.update({name: module for name, module in tile.items() if name == "tok_tile"})
        trace, chains = trace_module(modules, "tok_top", 61, inner)
        level = "tok_top"
    else:
        trace, chains = tile_trace, tile_chains
        level = "tok_tile"
    for index, elements, inversions, end, error in chains:
        length = length_of(elements)
        parity = inversions % 2
        report.append((index, length, parity, error))
        if error:
            failures += 1
    top_chained = {element[1] for chain in chains for element in chain[1] if element[0] == "flop"}
    loose = [instance for instance in trace.scan_flops() if instance not in top_chained]
    tile_loose = [instance for instance in tile_trace.scan_flops() if instance not in chained]
    with open(arguments.output, "w") as out:
        for index, length, parity, error in report:
            out.write("%d %d %d\n" % (index, length if not error else -1, parity))
    for index, length, parity, error in report:
        if error:
            print("chain %d: %s" % (index, error))
    if arguments.top and any(chain[4] for chain in tile_chains):
        for index, elements, inversions, end, error in tile_chains:
            if error:
                print("tile chain %d: %s" % (index, error))
    for name, flops in ((level, loose), ("tok_tile", tile_loose if arguments.top else [])):
        if flops:
            print("%s: %d scan flops on no chain, for example %s" % (name, len(flops), ", ".join(flops[:3])))
            failures += 1
    print("%s: %d chains traced, %d faults" % (level, len(report), failures))
    return 1 if failures else 0


def command_probes(arguments):
    """Verilog includes naming the top's own flops and every flop and latch of a tile."""
    top = flop_paths(parse(arguments.top), "tok_top", {"tok_tile"})
    tile = flop_paths(parse(arguments.tile), "tok_tile", set())
    if not top or not tile:
        sys.exit("no flops found in %s or %s" % (arguments.top, arguments.tile))
    with open(os.path.join(arguments.output, "top_state.vh"), "w") as out:
        out.write("localparam int TOP_FLOPS = %d;\n" % len(top))
        out.write("wire [TOP_FLOPS-1:0] top_state;\n")
        out.write("string top_flop_name [TOP_FLOPS];\n")
        for index, (kind, path) in enumerate(top):
            state = "int_fwire_IQ" if LATCH.match(kind) else "QN"
            out.write("assign top_state[%d] = dut.%s.%s;\n" % (index, path, state))
        out.write("initial begin\n")
        for index, (kind, path) in enumerate(top):
            out.write('  top_flop_name[%d] = "%s";\n' % (index, path.replace("\\", "").strip()))
        out.write("end\n")
    with open(os.path.join(arguments.output, "tile_state.vh"), "w") as out:
        out.write("localparam int TILE_FLOPS = %d;\n" % len(tile))
        # A clock gate's latch is open while the stopped tile clock is low, so it follows its inputs and only
        # the flops are watched.
        flops = [path for kind, path in tile if not LATCH.match(kind)]
        out.write("localparam int TILE_WATCHED = %d;\n" % len(flops))
        out.write("wire [TILE_WATCHED-1:0] tile_state;\n")
        for index, path in enumerate(flops):
            out.write("assign tile_state[%d] = dut.u_tile_0.%s.QN;\n" % (index, path))
        out.write("task automatic tile_state_unknown();\n")
        for index in range(8):
            for kind, path in tile:
                notifier = "dut.u_tile_%d.%s.notifier" % (index, path)
                out.write("  %s = %s === 1'b1 ? 1'b0 : 1'b1;\n" % (notifier, notifier))
        out.write("endtask\n")
    print("%d top flops and latches, %d in each tile" % (len(top), len(tile)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains")
    chains.add_argument("--tile", required=True)
    chains.add_argument("--top")
    chains.add_argument("--output", required=True)
    probes = commands.add_parser("probes")
    probes.add_argument("--top", required=True)
    probes.add_argument("--tile", required=True)
    probes.add_argument("--output", required=True)
    arguments = parser.parse_args()
    if arguments.command == "probes":
        command_probes(arguments)
        return 0
    return command_chains(arguments)


if __name__ == "__main__":
    sys.exit(main())
