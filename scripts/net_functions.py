#!/usr/bin/env python3
"""Find the nets of a routed netlist that carry given functions of registers and ports."""

import argparse
import bisect
import glob
import gzip
import os
import re
import sys

import numpy as np


class Failure(Exception):
    pass


# cells without logic, or whose outputs are free variables here
FILL_CELLS = re.compile(r"^(FILLER\w*|DECAP\w*|TAPCELL\w*)$")
TIE_CELLS = re.compile(r"^TIE(LO|HI)\w*$")
MACRO_CELLS = re.compile(r"^fakeram_\d+x\d+$")
ICG_CELLS = re.compile(r"^ICG\w*$")

LIB_FAMILIES = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
LIB_THRESHOLDS = ("LVT", "SLVT")
MACRO_LIBS = ("fakeram_256x128.lib", "fakeram_256x64.lib")


def default_liberty():
    lib_dir = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")
    files = []
    for threshold in LIB_THRESHOLDS:
        for family in LIB_FAMILIES:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{threshold}_SS_nldm_*.lib*")))
            if not found:
                raise Failure(f"no slow-corner library {family} {threshold} in {lib_dir}")
            files.extend(found)
    files.extend(os.path.join(lib_dir, name) for name in MACRO_LIBS)
    return files


# Liberty

class BooleanFunction:
    """A Liberty function string, compiled to bitwise numpy operations."""

    TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        for match in self.TOKEN.finditer(text.strip()):
            name, constant, symbol = match.groups()
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("const", constant))
            elif symbol and not symbol.isspace():
                self.tokens.append(("op", symbol))
        self.position = 0
        self.inputs = []
        source = self.parse_or()
        if self.position != len(self.tokens):
            raise Failure(f"cannot parse function '{text}'")
        self.source = source
        arguments = ", ".join(f"p_{name}" for name in self.inputs)
        self.evaluate = eval(f"lambda ones, {arguments}: {source}" if arguments else f"lambda ones: {source}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None)

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.position += 1
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == ("op", "^"):
            self.position += 1
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.position += 1
                terms.append(self.parse_unary())
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        kind, value = self.peek()
        if (kind, value) == ("op", "!"):
            self.position += 1
            result = f"(~{self.parse_unary()})"
        elif (kind, value) == ("op", "("):
            self.position += 1
            result = self.parse_or()
            if self.peek() != ("op", ")"):
                raise Failure(f"unbalanced function '{self.text}'")
            self.position += 1
        elif kind == "name":
            self.position += 1
            if value not in self.inputs:
                self.inputs.append(value)
            result = f"p_{value}"
        elif kind == "const":
            self.position += 1
            result = "ones" if value == "1" else "(ones ^ ones)"
        else:
            raise Failure(f"cannot parse function '{self.text}'")
        while self.peek() == ("op", "'"):
            self.position += 1
            result = f"(~{result})"
        return result


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.sequential = False


def read_liberty(paths, wanted):
    cells = {}
    header = re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)")
    attribute = re.compile(r"\b(direction|function)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"no library {path}")
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for chunk in re.split(r"\bcell\s*\(", text)[1:]:
            name = chunk[:chunk.index(")")].strip().strip('"')
            if name not in wanted or name in cells:
                continue
            cell = Cell(name)
            cell.sequential = re.search(r"\b(ff|latch|statetable)\s*\(", chunk) is not None
            events = sorted([(m.start(), "pin", m.group(2)) for m in header.finditer(chunk)] +
                            [(m.start(), m.group(1), m.group(2).strip()) for m in attribute.finditer(chunk)])
            current = None
            for _, kind, value in events:
                if kind == "pin":
                    current = value
                elif current is None:
                    continue
                elif kind == "direction":
                    cell.directions.setdefault(current, value)
                elif kind == "function":
                    cell.functions.setdefault(current, value)
            cells[name] = cell
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},;.:=#]))")


class Instance:
    def __init__(self, name, cell, line):
        self.name = name
        self.cell = cell
        self.line = line
        self.pins = {}


class Netlist:
    def __init__(self, path, module):
        self.path = path
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.assigns = []
        self.parse(path, module)

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/", lambda m: "\n" * m.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        breaks = [match.start() for match in re.finditer("\n", text)]
        result = []
        position = 0
        end = len(text.rstrip())
        while position < end:
            match = NETLIST_TOKEN.match(text, position)
            if not match:
                start = len(text) - len(text[position:].lstrip())
                line = bisect.bisect_left(breaks, start) + 1
                raise Failure(f"{self.path}:{line}: unparsed text '{text[start:start + 60].splitlines()[0]}'")
            start = match.start(match.lastindex)
            result.append((match.group(match.lastindex), match.lastindex, bisect.bisect_left(breaks, start) + 1))
            position = match.end()
        return result

    def parse(self, path, module):
        with open(path) as handle:
            tokens = self.tokens(handle.read())
        self.stream = tokens
        self.index = 0
        found = False
        while self.index < len(tokens):
            word, _, line = tokens[self.index]
            if word == "module":
                name = tokens[self.index + 1][0]
                if name.lstrip("\\") == module:
                    found = True
                    self.index += 2
                    self.skip_statement()
                    self.parse_body()
                    break
                raise Failure(f"{path}:{line}: module {name} found, the netlist must hold {module} alone")
            raise Failure(f"{path}:{line}: unparsed text '{word}'")
        if not found:
            raise Failure(f"{path}: no module {module}")
        if self.index < len(tokens):
            raise Failure(f"{path}:{tokens[self.index][2]}: text after endmodule")

    def next(self):
        if self.index >= len(self.stream):
            raise Failure(f"{self.path}: unexpected end of file")
        token = self.stream[self.index]
        self.index += 1
        return token

    def expect(self, value):
        word, _, line = self.next()
        if word != value:
            raise Failure(f"{self.path}:{line}: expected '{value}', found '{word}'")

    def skip_statement(self):
        while self.next()[0] != ";":
            pass

    def parse_range(self):
        self.expect("[")
        high = int(self.next()[0])
        self.expect(":")
        low = int(self.next()[0])
        self.expect("]")
        return high, low

    def parse_body(self):
        while True:
            word, kind, line = self.next()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                bounds = self.parse_range() if self.stream[self.index][0] == "[" else None
                while True:
                    name = self.name(self.next())
                    if bounds:
                        self.vectors[name] = bounds
                    if word != "wire":
                        self.ports[name] = word
                    separator = self.next()
                    if separator[0] == ";":
                        break
                    if separator[0] != ",":
                        raise Failure(f"{self.path}:{separator[2]}: unparsed declaration")
            elif word == "assign":
                left = self.parse_expression()
                self.expect("=")
                right = self.parse_expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}:{line}: assign of unequal widths")
                self.assigns.extend(zip(left, right))
            elif kind in (1, 2):
                self.parse_instance(word, line)
            else:
                raise Failure(f"{self.path}:{line}: unparsed statement starting '{word}'")

    def name(self, token):
        word, kind, line = token
        if kind not in (1, 2):
            raise Failure(f"{self.path}:{line}: expected a name, found '{word}'")
        return word[1:] if kind == 1 else word

    def parse_expression(self):
        word, kind, line = self.next()
        if word == "{":
            bits = []
            while True:
                bits.extend(self.parse_expression())
                separator = self.next()
                if separator[0] == "}":
                    return bits
                if separator[0] != ",":
                    raise Failure(f"{self.path}:{separator[2]}: unparsed concatenation")
        if kind == 3:
            width, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.name((word, kind, line))
        if self.index < len(self.stream) and self.stream[self.index][0] == "[":
            self.index += 1
            high = int(self.next()[0])
            if self.stream[self.index][0] == ":":
                self.index += 1
                low = int(self.next()[0])
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.vectors:
            high, low = self.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def parse_instance(self, cell, line):
        name = self.name(self.next())
        if name in self.instances:
            raise Failure(f"{self.path}:{line}: instance {name} twice")
        instance = Instance(name, cell, line)
        self.expect("(")
        if self.stream[self.index][0] == ")":
            self.index += 1
        else:
            while True:
                self.expect(".")
                pin = self.name(self.next())
                self.expect("(")
                if self.stream[self.index][0] == ")":
                    bits = []
                else:
                    bits = self.parse_expression()
                self.expect(")")
                instance.pins[pin] = bits
                separator = self.next()
                if separator[0] == ")":
                    break
                if separator[0] != ",":
                    raise Failure(f"{self.path}:{separator[2]}: unparsed pin list of {name}")
        self.expect(";")
        self.instances[name] = instance


# design graph

def register_name(instance_name):
    return re.sub(r"\$_\w+$", "", instance_name)


def port_bits(netlist, name):
    if name in netlist.vectors:
        high, low = netlist.vectors[name]
        return [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
    return [name]


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.free = {}
        self.flops = {}
        self.registers = {}
        self.constants = {}
        self.build()

    def drive(self, net, source):
        if net in self.driver:
            raise Failure(f"net {net} has two drivers: {self.driver[net][0]} and {source[0]}")
        self.driver[net] = source

    def load(self, net, sink):
        self.loads.setdefault(net, []).append(sink)

    def build(self):
        netlist = self.netlist
        for port, direction in netlist.ports.items():
            for bit in port_bits(netlist, port):
                if direction == "input":
                    self.drive(bit, ("port", "input", bit))
                    self.free[bit] = ("port", bit)
                else:
                    self.load(bit, ("port", "output", bit))
        for left, right in netlist.assigns:
            self.drive(left, ("assign", "assign", "Y"))
            self.load(right, ("assign", "assign", "A"))
            self.gates.append(("assign", [left], None, [right]))
        for instance in netlist.instances.values():
            self.add_instance(instance)
        for net in list(self.loads):
            if net.startswith("1'b") and net not in self.driver:
                self.driver[net] = ("constant", "constant", net)
                self.constants[net] = int(net[3])

    def add_instance(self, instance):
        cell_name = instance.cell
        if FILL_CELLS.match(cell_name):
            return
        cell = self.cells.get(cell_name)
        if cell is None:
            raise Failure(f"{self.netlist.path}:{instance.line}: cell {cell_name} of {instance.name} is in no library")
        for pin, bits in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise Failure(f"{self.netlist.path}:{instance.line}: {cell_name} has no pin {pin}")
            for bit_index, net in enumerate(reversed(bits)):
                pin_name = pin if len(bits) == 1 else f"{pin}[{bit_index}]"
                if direction == "output":
                    self.drive(net, (instance.name, cell_name, pin_name))
                else:
                    self.load(net, (instance.name, cell_name, pin_name))
        outputs = {pin: bits for pin, bits in instance.pins.items()
                   if cell.directions[pin] == "output" and bits}
        if TIE_CELLS.match(cell_name):
            for pin, bits in outputs.items():
                if cell.functions.get(pin) not in ("0", "1"):
                    raise Failure(f"tie cell {cell_name} pin {pin} has function {cell.functions.get(pin)}")
                self.constants[bits[0]] = int(cell.functions[pin])
        elif MACRO_CELLS.match(cell_name) or ICG_CELLS.match(cell_name):
            for bits in outputs.values():
                for net in bits:
                    self.free[net] = ("free", instance.name)
        elif cell.sequential:
            stored = register_name(instance.name)
            if not set(outputs) <= {"Q", "QN"}:
                raise Failure(f"{self.netlist.path}:{instance.line}: sequential cell {cell_name} has outputs {sorted(outputs)}")
            self.flops[instance.name] = stored
            self.registers.setdefault(stored, []).append(instance.name)
            for pin, bits in outputs.items():
                self.free[bits[0]] = ("flop", instance.name, pin == "QN")
        else:
            for pin, bits in outputs.items():
                text = cell.functions.get(pin)
                if not text:
                    raise Failure(f"{self.netlist.path}:{instance.line}: {cell_name} pin {pin} has no function")
                function = compiled(text)
                missing = [name for name in function.inputs if name not in instance.pins]
                if missing:
                    raise Failure(f"{instance.name}: pins {missing} of {cell_name} are not connected")
                nets = [instance.pins[name][0] if instance.pins[name] else None for name in function.inputs]
                if None in nets:
                    raise Failure(f"{instance.name}: an input of {cell_name} is left open")
                self.gates.append((instance.name, [bits[0]], function, nets))

    def order(self):
        """Gates in topological order; a combinational loop is an error."""
        produced = set(self.free) | set(self.constants)
        waiting = {}
        pending = {}
        for index, (_, outputs, _, inputs) in enumerate(self.gates):
            unknown = {net for net in inputs if net not in produced}
            pending[index] = len(unknown)
            for net in unknown:
                waiting.setdefault(net, []).append(index)
        gate_of = {}
        for index, (_, outputs, _, _) in enumerate(self.gates):
            for net in outputs:
                gate_of[net] = index
        for net in {net for net in waiting if net not in gate_of}:
            raise Failure(f"net {net} has loads and no driver (first load {self.loads[net][0][0]})")
        ready = [index for index, count in pending.items() if count == 0]
        result = []
        while ready:
            index = ready.pop()
            result.append(index)
            for net in self.gates[index][1]:
                for follower in waiting.get(net, []):
                    pending[follower] -= 1
                    if pending[follower] == 0:
                        ready.append(follower)
        if len(result) != len(self.gates):
            stuck = [self.gates[index][0] for index, count in pending.items() if count > 0][:5]
            raise Failure(f"combinational loop through {stuck}")
        return result


FUNCTION_CACHE = {}


def compiled(text):
    if text not in FUNCTION_CACHE:
        FUNCTION_CACHE[text] = BooleanFunction(text)
    return FUNCTION_CACHE[text]


# simulation

class Simulator:
    def __init__(self, design, samples, seed, tied):
        if samples % 64:
            raise Failure("the sample count must be a multiple of 64")
        self.design = design
        self.samples = samples
        self.words = samples // 64
        self.seed = seed
        self.tied = tied
        self.order = design.order()
        self.nets = sorted(set(design.driver) | set(design.loads) | set(design.free) | set(design.constants))
        self.row = {net: index for index, net in enumerate(self.nets)}
        self.ones = np.full(self.words, np.uint64(0xFFFFFFFFFFFFFFFF), dtype=np.uint64)
        self.steps = []
        for index in self.order:
            _, outputs, function, inputs = design.gates[index]
            self.steps.append((self.row[outputs[0]], function, [self.row[net] for net in inputs]))
        rows = set(self.row[net] for net in design.free) | set(self.row[net] for net in design.constants)
        rows |= set(step[0] for step in self.steps)
        self.undriven = [net for net in self.nets if self.row[net] not in rows]

    def stored_rows(self):
        """Free variables: one random bit per register, port bit, macro and ICG output."""
        variables = {}
        for net, source in self.design.free.items():
            if source[0] == "flop":
                key = ("reg", self.design.flops[source[1]])
            else:
                key = (source[0], net if source[0] == "port" else f"{source[1]}:{net}")
            variables.setdefault(key, []).append(net)
        return variables

    def run(self, biases, bias_seed):
        rng = np.random.default_rng(self.seed)
        values = np.zeros((len(self.nets), self.words), dtype=np.uint64)
        variables = self.stored_rows()
        stored = {}
        for key in sorted(variables):
            stored[key] = rng.integers(0, 2 ** 64, self.words, dtype=np.uint64, endpoint=False)
        bias_rng = np.random.default_rng([self.seed, bias_seed])
        for bias in biases:
            chosen = pack(bias_rng.random(self.samples) < bias["p"])
            for key, bit in bias["bits"]:
                if key not in stored:
                    raise Failure(f"bias names {key[1]}, which is no free variable")
                forced = self.ones if bit else np.zeros(self.words, dtype=np.uint64)
                stored[key] = (stored[key] & ~chosen) | (forced & chosen)
        for net, level in self.tied.items():
            stored[("port", net)] = self.ones.copy() if level else np.zeros(self.words, dtype=np.uint64)
        for key, nets in variables.items():
            for net in nets:
                source = self.design.free[net]
                inverted = source[0] == "flop" and source[2]
                values[self.row[net]] = ~stored[key] if inverted else stored[key]
        for net, level in self.design.constants.items():
            values[self.row[net]] = self.ones if level else 0
        ones = self.ones
        for output, function, inputs in self.steps:
            if function is None:
                values[output] = values[inputs[0]]
            else:
                values[output] = function.evaluate(ones, *(values[row] for row in inputs))
        return values, stored


def pack(bits):
    return np.packbits(bits.astype(bool), bitorder="little").view(np.uint64)


def unpack(words, samples):
    return np.unpackbits(words.view(np.uint8), bitorder="little")[:samples].astype(bool)


POPCOUNT = np.array([bin(value).count("1") for value in range(256)], dtype=np.int32)


def popcount_rows(matrix):
    if hasattr(np, "bitwise_count"):
        return np.bitwise_count(matrix).sum(axis=1, dtype=np.int64)
    return POPCOUNT[matrix.view(np.uint8)].sum(axis=1, dtype=np.int64)


# targets

class Target:
    def __init__(self, name, expression, biases, line):
        self.name = name
        self.expression = expression
        self.biases = biases
        self.line = line
        self.searched = True


def parse_number(text):
    return int(text, 0)


def read_targets(path, design, netlist):
    targets = []
    biases = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            text = raw.split("#", 1)[0].strip()
            if not text:
                continue
            where = f"{path}:{number}"
            if text.startswith("@bias"):
                match = re.match(r"@bias\s+(reg\s+)?([\w.\[\]]+)\s*=\s*(\S+)((?:\s+\w+=\S+)*)\s*$", text)
                if not match:
                    raise Failure(f"{where}: cannot read '{text}'")
                options = dict(item.split("=") for item in match.group(4).split())
                if set(options) - {"p", "mask"} or "p" not in options:
                    raise Failure(f"{where}: a bias takes p= and optionally mask=")
                value = parse_number(match.group(3))
                mask = parse_number(options.get("mask", "-1"))
                bits = bias_bits(design, netlist, match.group(2), bool(match.group(1)), where)
                if value >> (max(bits) + 1):
                    raise Failure(f"{where}: {value:#x} does not fit {match.group(2)}")
                chosen = [(key, (value >> index) & 1) for index, key in sorted(bits.items()) if (mask >> index) & 1]
                biases.append({"p": float(options["p"]), "bits": chosen, "text": text})
                continue
            match = re.match(r"(@define\s+)?([A-Za-z_]\w*)\s*=\s*(.+)$", text)
            if not match:
                raise Failure(f"{where}: cannot read '{text}'")
            target = Target(match.group(2), match.group(3), biases, where)
            if match.group(1):
                if biases:
                    raise Failure(f"{where}: a bias must precede a target, not a definition")
                target.searched = False
            targets.append(target)
            biases = []
    if biases:
        raise Failure(f"{path}: a bias at the end names no target")
    names = [target.name for target in targets]
    if len(set(names)) != len(names):
        raise Failure(f"{path}: a target name is used twice")
    return targets


def bias_bits(design, netlist, name, is_register, where):
    """Free variables of a bias, indexed by bit position."""
    if is_register:
        if name in design.registers:
            return {0: ("reg", name)}
        element = re.compile(re.escape(name) + r"\[(\d+)\]$")
        bits = {}
        for register in design.registers:
            match = element.match(register)
            if match:
                bits[int(match.group(1))] = ("reg", register)
        if not bits:
            raise Failure(f"{where}: no register {name}")
        return bits
    if name in netlist.ports and netlist.ports[name] == "input":
        if name not in netlist.vectors:
            return {0: ("port", name)}
        return {int(bit[len(name) + 1:-1]): ("port", bit) for bit in port_bits(netlist, name)}
    if design.free.get(name, ("",))[0] == "port":
        return {0: ("port", name)}
    raise Failure(f"{where}: no input port {name}")


class Context:
    """Names a target expression can use, evaluated on one set of samples."""

    def __init__(self, samples, stored, net_words, targets):
        self.samples = samples
        self.stored = stored
        self.net_words = net_words
        self.targets = {target.name: target for target in targets}
        self.used = set()
        self.used_nets = set()

    def bits(self, words):
        return unpack(words, self.samples)

    def reg(self, name):
        key = ("reg", name)
        if key not in self.stored:
            raise Failure(f"no register {name}")
        self.used.add(key)
        return self.bits(self.stored[key])

    def vec(self, name, width, low=0):
        result = np.zeros(self.samples, dtype=np.int64)
        for bit in range(width):
            result |= self.reg(f"{name}[{low + bit}]").astype(np.int64) << bit
        return result

    def port(self, name):
        key = ("port", name)
        if key not in self.stored:
            raise Failure(f"no input port {name}")
        self.used.add(key)
        return self.bits(self.stored[key])

    def portvec(self, name, width, low=0):
        result = np.zeros(self.samples, dtype=np.int64)
        for bit in range(width):
            result |= self.port(f"{name}[{low + bit}]").astype(np.int64) << bit
        return result

    def net(self, name):
        words = self.net_words(name)
        if words is None:
            raise Failure(f"no net {name}")
        self.used_nets.add(name)
        return self.bits(words)

    def evaluate(self, target, active=()):
        if target.name in active:
            raise Failure(f"{target.line}: target {target.name} refers to itself")
        scope = Scope(self, active + (target.name,))
        try:
            result = eval(target.expression, {"np": np, "__builtins__": {}}, scope)
        except Failure:
            raise
        except Exception as error:
            raise Failure(f"{target.line}: {target.name}: {error}")
        result = np.broadcast_to(np.asarray(result), (self.samples,))
        if not target.searched and result.dtype != bool:
            return result
        if result.dtype != bool:
            if not np.all((result == 0) | (result == 1)):
                raise Failure(f"{target.line}: {target.name} is not one bit")
            result = result.astype(bool)
        return result


class Scope(dict):
    def __init__(self, context, active):
        super().__init__(reg=context.reg, vec=context.vec, port=context.port,
                         portvec=context.portvec, net=context.net)
        self.context = context
        self.active = active

    def __missing__(self, key):
        target = self.context.targets.get(key)
        if target is None or key in self.active:
            raise KeyError(key)
        return self.context.evaluate(target, self.active)


# A net can equal the target on the shared samples and still differ in a rare corner, such as a
# reset ORed with one address decode. Every match is therefore checked again on the cones of the
# net and the target alone: exhaustively up to `limit` free variables, densely sampled above.
class ConeCheck:

    def __init__(self, simulator, limit, samples):
        self.simulator = simulator
        self.design = simulator.design
        self.limit = limit
        self.samples = samples
        self.position = {index: rank for rank, index in enumerate(simulator.order)}
        self.gate_of = {gate[1][0]: index for index, gate in enumerate(self.design.gates)}
        self.key_of = {}
        for key, nets in simulator.stored_rows().items():
            for net in nets:
                self.key_of[net] = key

    def cone(self, nets):
        free = set()
        gates = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.design.free:
                free.add(net)
            elif net in self.gate_of:
                index = self.gate_of[net]
                gates.add(index)
                stack.extend(self.design.gates[index][3])
        return free, sorted(gates, key=self.position.get)

    def check(self, target, net, polarity, used, used_nets, targets):
        free, gates = self.cone([net] + sorted(used_nets))
        keys = sorted(({self.key_of[name] for name in free} | used) - {("port", name) for name in self.simulator.tied})
        if len(keys) <= self.limit:
            count = max(64, 1 << len(keys))
            index = np.arange(count, dtype=np.int64)
            stored = {key: pack((index >> bit) & 1) for bit, key in enumerate(keys)}
            mode = f"exact {len(keys)} inputs"
        else:
            count = self.samples
            rng = np.random.default_rng([self.simulator.seed, 7])
            stored = {key: rng.integers(0, 2 ** 64, count // 64, dtype=np.uint64) for key in keys}
            for bias in target.biases:
                chosen = pack(rng.random(count) < bias["p"])
                for key, bit in bias["bits"]:
                    if key in stored:
                        forced = ~np.zeros(count // 64, dtype=np.uint64) if bit else np.zeros(count // 64, dtype=np.uint64)
                        stored[key] = (stored[key] & ~chosen) | (forced & chosen)
            mode = f"sampled {count} of {len(keys)} inputs"
        words = count // 64
        ones = ~np.zeros(words, dtype=np.uint64)
        for name, level in self.simulator.tied.items():
            stored[("port", name)] = ones.copy() if level else np.zeros(words, dtype=np.uint64)
        values = {}
        for name in free:
            source = self.design.free[name]
            inverted = source[0] == "flop" and source[2]
            values[name] = ~stored[self.key_of[name]] if inverted else stored[self.key_of[name]]
        for name, level in self.design.constants.items():
            values[name] = ones if level else np.zeros(words, dtype=np.uint64)
        for index in gates:
            _, outputs, function, inputs = self.design.gates[index]
            arguments = [values[name] for name in inputs]
            values[outputs[0]] = arguments[0] if function is None else function.evaluate(ones, *arguments)
        context = Context(count, stored, values.get, targets)
        expected = pack(context.evaluate(target))
        actual = values[net] if polarity == "+" else ~values[net]
        differences = int(popcount_rows((actual ^ expected)[None, :])[0])
        return differences == 0, mode if differences == 0 else f"{mode}, {differences} differ"


def describe_driver(design, net):
    source = design.driver.get(net)
    if source is None:
        return "-", "-"
    instance, cell, pin = source
    return f"{instance}/{pin}", cell


def fanout(design, net):
    return len(design.loads.get(net, []))


def match_targets(design, simulator, targets, near_count, checker, output):
    failures = 0
    runs = {}
    rows_driven = np.array([simulator.row[net] for net in simulator.nets if net not in simulator.undriven])
    output.write("target\tones\tzeros\tpolarity\tnet\tdriver\tcell\tfanout\tcheck\n")
    for index, target in enumerate(targets):
        if not target.searched:
            continue
        key = tuple(bias["text"] for bias in target.biases)
        if key not in runs:
            runs[key] = simulator.run(target.biases, index + 1)
        values, stored = runs[key]
        context = Context(simulator.samples, stored,
                          lambda name: values[simulator.row[name]] if name in simulator.row else None, targets)
        result = context.evaluate(target)
        ones = int(result.sum())
        zeros = simulator.samples - ones
        if ones == 0 or zeros == 0:
            print(f"error: target {target.name} ({target.line}) is constant {int(ones > 0)} over "
                  f"{simulator.samples} samples", file=sys.stderr)
            output.write(f"{target.name}\t{ones}\t{zeros}\tconstant\t-\t-\t-\t-\t-\n")
            failures += 1
            continue
        packed = pack(result)
        differences = popcount_rows(values[rows_driven] ^ packed)
        distance = np.minimum(differences, simulator.samples - differences)
        hits = sorted(np.nonzero(distance == 0)[0],
                      key=lambda row: (differences[row] != 0, -fanout(design, simulator.nets[rows_driven[row]]),
                                       simulator.nets[rows_driven[row]]))
        confirmed = 0
        for row in hits:
            net = simulator.nets[rows_driven[row]]
            polarity = "+" if differences[row] == 0 else "-"
            held, note = checker.check(target, net, polarity, context.used, context.used_nets, targets)
            confirmed += held
            driver, cell = describe_driver(design, net)
            output.write(f"{target.name}\t{ones}\t{zeros}\t{polarity if held else 'rejected' + polarity}\t{net}\t"
                         f"{driver}\t{cell}\t{fanout(design, net)}\t{note}\n")
        if not confirmed:
            output.write(f"{target.name}\t{ones}\t{zeros}\tnone\t-\t-\t-\t-\t-\n")
            for row in np.argsort(distance, kind="stable")[:near_count]:
                if distance[row] == 0:
                    continue
                net = simulator.nets[rows_driven[row]]
                polarity = "+" if differences[row] <= simulator.samples // 2 else "-"
                driver, cell = describe_driver(design, net)
                output.write(f"{target.name}\t{ones}\t{zeros}\tnear{polarity}{distance[row]}\t{net}\t{driver}\t{cell}\t"
                             f"{fanout(design, net)}\t-\n")
        output.flush()
    return failures


# cone and fanout listings

def source_label(design, net):
    source = design.free.get(net)
    if net in design.constants:
        return f"constant {design.constants[net]}"
    if source is None:
        return None
    if source[0] == "flop":
        register = design.flops[source[1]]
        return f"register {register}" + (" inverted (QN)" if source[2] else " (Q)")
    if source[0] == "port":
        return f"input port {net}"
    instance = design.netlist.instances[source[1]]
    return f"output of {instance.cell} {source[1]}"


def resolve_pin(design, text):
    if "/" not in text:
        raise Failure(f"--cone takes INSTANCE/PIN, not {text}")
    name, pin = text.rsplit("/", 1)
    instances = design.netlist.instances
    if name not in instances:
        flops = design.registers.get(name, [])
        if len(flops) != 1:
            raise Failure(f"no instance {name}")
        name = flops[0]
    instance = instances[name]
    if pin not in instance.pins or not instance.pins[pin]:
        raise Failure(f"{name} has no connected pin {pin}")
    return instance, pin


def print_cone(design, text, depth, output):
    instance, pin = resolve_pin(design, text)
    net = instance.pins[pin][0]
    output.write(f"{instance.name}/{pin} ({instance.cell})\n")
    gate_of = {gate[1][0]: gate for gate in design.gates}
    seen = set()

    def walk(net, level, indent):
        label = source_label(design, net)
        prefix = "  " * indent
        if label:
            output.write(f"{prefix}{net}: {label}\n")
            return
        driver, cell = describe_driver(design, net)
        gate = gate_of.get(net)
        if gate is None:
            output.write(f"{prefix}{net}: undriven\n")
            return
        name, _, function, inputs = gate
        pins = function.inputs if function else ["A"]
        text = function.text if function else "A"
        mark = " (listed above)" if net in seen else ""
        output.write(f"{prefix}{net}: {driver} {cell} = {text}, fanout {fanout(design, net)}{mark}\n")
        if net in seen:
            return
        seen.add(net)
        if level >= depth:
            output.write(f"{prefix}  ...\n")
            return
        for pin_name, input_net in zip(pins, inputs):
            output.write(f"{prefix}  {pin_name}:\n")
            walk(input_net, level + 1, indent + 2)

    walk(net, 1, 1)


def print_fanout(design, net, output):
    if net not in design.driver and net not in design.loads:
        raise Failure(f"no net {net}")
    driver, cell = describe_driver(design, net)
    label = source_label(design, net)
    output.write(f"{net}: driven by {driver} {cell}" + (f" ({label})" if label else "") + "\n")
    for instance, cell, pin in sorted(design.loads.get(net, [])):
        stored = design.flops.get(instance)
        output.write(f"  {instance}/{pin}\t{cell}" + (f"\tregister {stored}" if stored else "") + "\n")


# main

def main():
    parser = argparse.ArgumentParser(description="Find the nets that carry given functions of registers and ports.")
    parser.add_argument("netlist")
    parser.add_argument("--targets", help="target file, one NAME = EXPRESSION a line")
    parser.add_argument("--cone", action="append", default=[], metavar="INSTANCE/PIN")
    parser.add_argument("--depth", type=int, default=3)
    parser.add_argument("--fanout", action="append", default=[], metavar="NET")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the flow's slow corner)")
    parser.add_argument("--module", default="rmsc")
    parser.add_argument("--samples", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--near", type=int, default=5)
    parser.add_argument("--exact-limit", type=int, default=22,
                        help="enumerate a match's cones up to this many free variables")
    parser.add_argument("--check-samples", type=int, default=1 << 18,
                        help="samples for a match whose cones are larger")
    parser.add_argument("--tie", action="append", default=["scan_en=0"], metavar="PORT=LEVEL",
                        help="input port held at a level (default scan_en=0)")
    parser.add_argument("--output", help="TSV file for the matches (default: standard output)")
    parser.add_argument("--expect", help="file of TARGET NET POLARITY lines: fail unless each target "
                        "matches that net with that polarity")
    arguments = parser.parse_args()
    if not (arguments.targets or arguments.cone or arguments.fanout):
        parser.error("give --targets, --cone or --fanout")

    netlist = Netlist(arguments.netlist, arguments.module)
    used = {instance.cell for instance in netlist.instances.values()}
    cells = read_liberty(arguments.liberty or default_liberty(), used)
    design = Design(netlist, cells)
    print(f"{netlist.path}: {len(netlist.instances)} instances, {len(design.gates)} gates, "
          f"{len(design.flops)} flops, {len(design.free)} free nets", file=sys.stderr)

    for text in arguments.cone:
        print_cone(design, text, arguments.depth, sys.stdout)
    for net in arguments.fanout:
        print_fanout(design, net, sys.stdout)
    if not arguments.targets:
        return 0

    tied = {}
    for text in arguments.tie:
        name, level = text.split("=")
        if design.free.get(name, ("",))[0] != "port":
            raise Failure(f"--tie names {name}, which is no input port")
        tied[name] = int(level)
    targets = read_targets(arguments.targets, design, netlist)
    simulator = Simulator(design, arguments.samples, arguments.seed, tied)
    checker = ConeCheck(simulator, arguments.exact_limit, arguments.check_samples)
    if arguments.output:
        with open(arguments.output, "w") as output:
            failures = match_targets(design, simulator, targets, arguments.near, checker, output)
    else:
        failures = match_targets(design, simulator, targets, arguments.near, checker, sys.stdout)
    if arguments.expect:
        failures += check_expected(arguments.expect, arguments.output)
    return 1 if failures else 0


def check_expected(expect_file, output):
    """Each expected target, net and polarity must stand among the confirmed matches."""
    if not output:
        raise Failure("--expect needs --output")
    found = set()
    with open(output) as handle:
        for line in handle.read().splitlines()[1:]:
            fields = line.split("\t")
            if fields[3] in "+-":
                found.add((fields[0], fields[4], fields[3]))
    missing = 0
    expected = 0
    with open(expect_file) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 3 or fields[2] not in "+-":
                raise Failure(f"{expect_file}: unreadable line: {line.strip()}")
            expected += 1
            if tuple(fields) in found:
                print(f"PASS  {fields[0]} on {fields[1]} ({fields[2]})")
            else:
                print(f"FAIL  {fields[0]}: {fields[1]} ({fields[2]}) does not carry it")
                missing += 1
    if expected == 0:
        raise Failure(f"{expect_file} expects nothing")
    print(f"NET FUNCTIONS {'PASS' if missing == 0 else 'FAIL'}: {expected - missing} of {expected} nets carry their function")
    return missing


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)
