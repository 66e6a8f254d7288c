#!/usr/bin/env python3
# ==============================================================================
# eco_cones.py
# Functional patch between two synthesized netlists
# ==============================================================================

import argparse
import fnmatch
import glob
import gzip
import json
import os
import random
import re
import subprocess
import sys
import tempfile
import time

PLATFORM_LIB = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
DEFAULT_LIBERTY = [
    PLATFORM_LIB + "/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*",
    PLATFORM_LIB + "/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*",
    PLATFORM_LIB + "/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*",
    PLATFORM_LIB + "/fakeram7_2048x39.lib",
    PLATFORM_LIB + "/fakeram_256x64.lib",
]
PATTERN_BITS = 4096
SMT_SECONDS = 600


class PatchError(Exception):
    pass


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?(.*?)"?\s*;')


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        cell = None
        with open_text(path) as handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "functions": {}, "state": None, "file": path}
                        cells[name] = cell
                    elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                        cell["pins"][name] = None
                    elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                        cell["state"] = {"kind": kind, "vars": [v.strip() for v in name.split(",")]}
                    if line.rstrip().endswith("}"):
                        stack.pop()
                    continue
                stripped = line.strip()
                if stripped.startswith("}"):
                    if stack:
                        stack.pop()
                    if len(stack) < 2:
                        cell = None
                    continue
                if cell is None or len(stack) != 3:
                    continue
                attribute = ATTRIBUTE.match(line)
                if not attribute:
                    continue
                key, value = attribute.groups()
                kind, name = stack[2]
                if kind in ("pin", "bus"):
                    if key == "direction":
                        cell["pins"][name] = value
                    elif key == "function":
                        cell["functions"][name] = value
                elif kind in ("ff", "latch"):
                    cell["state"][key] = value
    return cells


# Liberty boolean expressions as trees: ("var", name), ("const", value),
# ("not", a), ("and", a, b), ("or", a, b), ("xor", a, b)
FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise PatchError(f"unparsed Liberty function: {text}")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1

    def peek():
        return tokens[0] if tokens else None

    def parse_or():
        left = parse_and()
        while peek() in ("+", "|"):
            tokens.pop(0)
            left = ("or", left, parse_and())
        return left

    def parse_and():
        left = parse_xor()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                tokens.pop(0)
            left = ("and", left, parse_xor())
        return left

    def parse_xor():
        left = parse_unary()
        while peek() == "^":
            tokens.pop(0)
            left = ("xor", left, parse_unary())
        return left

    def parse_unary():
        token = peek()
        if token is None:
            raise PatchError(f"unparsed Liberty function: {text}")
        tokens.pop(0)
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if peek() != ")":
                raise PatchError(f"unparsed Liberty function: {text}")
            tokens.pop(0)
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise PatchError(f"unparsed Liberty function: {text}")
        while peek() == "'":
            tokens.pop(0)
            node = ("not", node)
        return node

    tree = parse_or()
    if tokens:
        raise PatchError(f"unparsed Liberty function: {text}")
    return tree


def tree_inputs(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    else:
        for child in tree[1:]:
            if isinstance(child, tuple):
                tree_inputs(child, found)
    return found


def tree_code(tree):
    kind = tree[0]
    if kind == "var":
        return "v_" + tree[1]
    if kind == "const":
        return "mask" if tree[1] else "0"
    if kind == "not":
        return f"({tree_code(tree[1])} ^ mask)"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({tree_code(tree[1])} {operator} {tree_code(tree[2])})"


class Master:
    """A library cell as the comparison sees it."""

    def __init__(self, name, liberty):
        self.name = name
        self.directions = dict(liberty["pins"])
        self.kind = "macro"
        self.outputs = {}
        self.data_pins = []
        self.clock_pins = []
        self.state_signature = None
        state = liberty["state"]
        functions = liberty["functions"]
        if state is not None:
            self.kind = "register"
            clock_key = "clocked_on" if state["kind"] == "ff" else "enable"
            self.clock_pins = tree_inputs(parse_function(state.get(clock_key, "0")))
            for key in ("next_state", "data_in", "clear", "preset"):
                if key in state:
                    for pin in tree_inputs(parse_function(state[key])):
                        if pin not in self.data_pins and pin not in self.clock_pins:
                            self.data_pins.append(pin)
            self.state_signature = json.dumps(
                [state.get(key) for key in ("kind", "clocked_on", "enable", "next_state",
                                            "data_in", "clear", "preset")]
                + [functions.get(pin) for pin in sorted(functions)])
        elif functions and all(self.directions.get(pin) == "output" for pin in functions):
            outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
            if set(outputs) == set(functions):
                self.kind = "gate"
                for pin, text in functions.items():
                    tree = parse_function(text)
                    inputs = tree_inputs(tree)
                    code = f"lambda mask, {', '.join('v_' + n for n in inputs)}: {tree_code(tree)}" \
                        if inputs else f"lambda mask: {tree_code(tree)}"
                    self.outputs[pin] = (tree, inputs, eval(code))
                if not any(self.outputs[pin][1] for pin in self.outputs):
                    self.kind = "tie"

    def output_pins(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


# ------------------------------------------------------------------------------
# Structural Verilog
# ------------------------------------------------------------------------------

VERILOG_TOKEN = re.compile(
    r"\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|/\*.*?\*/|//[^\n]*|[()\[\]{}.,;:=#])",
    re.S)


def verilog_tokens(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise PatchError(f"unparsed Verilog near: {text[position:position + 60]!r}")
        token = match.group(1)
        position = match.end()
        if token.startswith("(*") or token.startswith("/*") or token.startswith("//"):
            continue
        if token.startswith("\\"):
            token = "\\" + token[1:]
        tokens.append(token)
    return tokens


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value[1:] if value[0] not in "sS" else value[2:]
    digits = digits.replace("_", "")
    if any(c in "xXzZ" for c in digits):
        raise PatchError(f"undefined constant {token} in netlist")
    number = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
    width = int(width)
    return ["1'b" + str((number >> bit) & 1) for bit in range(width - 1, -1, -1)]


class Netlist:
    """One flat module: ports, cells and their pin connections by net bit."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.cells = {}
        self.aliases = []
        with open(path) as handle:
            tokens = verilog_tokens(handle.read())
        self.parse(tokens)

    def parse(self, tokens):
        index = 0
        modules = 0

        def take(expected=None):
            nonlocal index
            token = tokens[index]
            if expected is not None and token != expected:
                raise PatchError(f"{self.path}: expected {expected!r}, found {token!r}")
            index += 1
            return token

        while index < len(tokens):
            token = take()
            if token == "module":
                modules += 1
                if modules > 1:
                    raise PatchError(f"{self.path}: more than one module, the netlist must be flat")
                take()
                while take() != ";":
                    pass
            elif token == "endmodule":
                continue
            elif token in ("input", "output", "inout", "wire"):
                bounds = None
                if tokens[index] == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bounds = (msb, lsb)
                names = []
                while True:
                    names.append(self.identifier(take()))
                    if take() == ";":
                        break
                for name in names:
                    self.ranges[name] = bounds
                    if token != "wire":
                        self.ports[name] = token
            elif token == "assign":
                left = self.expression(tokens, index)
                index = left[1]
                take("=")
                right = self.expression(tokens, index)
                index = right[1]
                take(";")
                if len(left[0]) != len(right[0]):
                    raise PatchError(f"{self.path}: assign of unequal widths")
                self.aliases.extend(zip(left[0], right[0]))
            else:
                master = token
                name = self.identifier(take())
                take("(")
                pins = {}
                while tokens[index] != ")":
                    take(".")
                    pin = take()
                    take("(")
                    if tokens[index] == ")":
                        bits = []
                    else:
                        bits, index = self.expression(tokens, index)
                    take(")")
                    pins[pin] = bits
                    if tokens[index] == ",":
                        take(",")
                take(")")
                take(";")
                if name in self.cells:
                    raise PatchError(f"{self.path}: cell {name} appears twice")
                self.cells[name] = (master, pins)

    @staticmethod
    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def bits_of(self, name, bounds=None):
        declared = self.ranges.get(name)
        if bounds is None:
            if declared is None:
                return [name]
            bounds = declared
        msb, lsb = bounds
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]

    def expression(self, tokens, index):
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while True:
                part, index = self.expression(tokens, index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "}":
                    raise PatchError(f"{self.path}: unparsed concatenation near {tokens[index]!r}")
                return bits, index + 1
        if "'" in token:
            return constant_bits(token), index + 1
        name = self.identifier(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            msb = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                lsb = int(tokens[index + 3])
                return self.bits_of(name, (msb, lsb)), index + 5
            return [f"{name}[{msb}]"], index + 3
        return self.bits_of(name), index


# ------------------------------------------------------------------------------
# Circuit between cut points
# ------------------------------------------------------------------------------

class Circuit:
    """Combinational logic of a netlist between named cut points.

    Cut points are register outputs (reg:NAME/PIN), input ports (port:BIT),
    macro outputs (macro:NAME/PIN) and tie cells (tie:0, tie:1). Every net bit
    resolves to one cut point or to one gate output.
    """

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.drivers = {}
        self.registers = {}
        self.gates = {}
        self.macros = {}
        self.loads = {}
        union = {}

        def find(bit):
            while union.get(bit, bit) != bit:
                bit = union[bit]
            return bit

        for left, right in netlist.aliases:
            union[find(left)] = find(right)
        self.alias = find

        for name, direction in netlist.ports.items():
            if direction == "input":
                for bit in netlist.bits_of(name):
                    self.drive(find(bit), ("port", bit))
        for value in (0, 1):
            self.drivers[f"1'b{value}"] = ("tie", value)

        for name, (master_name, pins) in netlist.cells.items():
            master = masters.get(master_name)
            if master is None:
                raise PatchError(f"{netlist.path}: no Liberty cell for {master_name} ({name})")
            for pin, bits in pins.items():
                direction = master.directions.get(pin)
                if direction is None:
                    raise PatchError(f"{netlist.path}: {master_name} has no pin {pin} ({name})")
                bits = [find(bit) for bit in bits]
                pins[pin] = bits
                for position, bit in enumerate(bits):
                    label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    if direction == "output":
                        if master.kind == "register":
                            self.drive(bit, ("reg", name, label))
                        elif master.kind == "macro":
                            self.drive(bit, ("macro", name, label))
                        elif master.kind == "tie":
                            value = master.outputs[pin][2](1)
                            self.drive(bit, ("tie", value, name))
                        else:
                            self.drive(bit, ("gate", name, pin))
                    else:
                        self.loads.setdefault(bit, []).append((name, label))
            if master.kind == "register":
                self.registers[name] = master
            elif master.kind == "gate":
                self.gates[name] = master
            elif master.kind == "macro":
                self.macros[name] = master

    def drive(self, bit, driver):
        if bit in self.drivers and self.drivers[bit] != driver:
            raise PatchError(f"{self.netlist.path}: net {bit} has two drivers")
        self.drivers[bit] = driver

    def pin_bit(self, cell, pin):
        bits = self.netlist.cells[cell][1].get(pin)
        if not bits:
            return None
        return bits[0]

    def cut_key(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return f"undriven:{self.netlist.path}:{bit}"
        kind = driver[0]
        if kind == "port":
            return f"port:{driver[1]}"
        if kind in ("reg", "macro"):
            return f"{kind}:{driver[1]}/{driver[2]}"
        if kind == "tie":
            return f"tie:{driver[1]}"
        return None

    def cone(self, bits):
        """Gates in the fan-in of bits, in topological order, and the cut points reached."""
        order = []
        cuts = set()
        state = {}
        for start in bits:
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                driver = self.drivers.get(bit)
                key = self.cut_key(bit)
                if key is not None:
                    cuts.add(key)
                    continue
                gate = driver[1]
                if expanded:
                    if state.get(gate) != "done":
                        state[gate] = "done"
                        order.append(gate)
                    continue
                if state.get(gate) == "done":
                    continue
                if state.get(gate) == "open":
                    raise PatchError(f"{self.netlist.path}: combinational loop through {gate}")
                state[gate] = "open"
                stack.append((bit, True))
                master = self.masters[self.netlist.cells[gate][0]]
                for pin in master.outputs[driver[2]][1]:
                    source = self.pin_bit(gate, pin)
                    if source is None:
                        raise PatchError(f"{self.netlist.path}: {gate} pin {pin} is unconnected")
                    stack.append((source, False))
        return order, cuts

    def simulate(self, bits, patterns, width):
        mask = (1 << width) - 1
        values = {}
        order, cuts = self.cone(bits)

        def value_of(bit):
            if bit in values:
                return values[bit]
            key = self.cut_key(bit)
            if key is None:
                raise PatchError(f"{self.netlist.path}: {bit} evaluated before its driver")
            if key.startswith("tie:"):
                value = mask if key.endswith("1") else 0
            else:
                value = patterns(key)
            values[bit] = value
            return value

        for gate in order:
            master_name, pins = self.netlist.cells[gate]
            master = self.masters[master_name]
            for pin, (tree, inputs, function) in master.outputs.items():
                out = pins.get(pin)
                if not out:
                    continue
                arguments = [value_of(pins[name][0]) for name in inputs]
                values[out[0]] = function(mask, *arguments)
        return {bit: value_of(bit) for bit in bits}


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def random_patterns(width, seed):
    cache = {}

    def pattern(key):
        if key not in cache:
            cache[key] = random.Random(f"{seed}:{key}").getrandbits(width)
        return cache[key]
    return pattern


def data_points(circuit, register):
    """Data pins of a register with their net bits."""
    master = circuit.registers[register]
    points = []
    for pin in master.data_pins:
        bit = circuit.pin_bit(register, pin)
        if bit is None:
            raise PatchError(f"{circuit.netlist.path}: {register} pin {pin} is unconnected")
        points.append((pin, bit))
    return points


def blif_cone(circuit, prefix, order, lines, inputs):
    """Gates of one netlist as BLIF nodes named prefix + net bit."""
    counter = [0]

    def source(bit):
        key = circuit.cut_key(bit)
        if key is None:
            return prefix + bit
        if key == "tie:0":
            return "const_0"
        if key == "tie:1":
            return "const_1"
        inputs.add(key)
        return "in:" + key

    def emit(tree, bindings):
        kind = tree[0]
        if kind == "var":
            return bindings[tree[1]]
        if kind == "const":
            return "const_1" if tree[1] else "const_0"
        counter[0] += 1
        node = f"{prefix}n{counter[0]}"
        if kind == "not":
            lines.append(f".names {emit(tree[1], bindings)} {node}\n0 1")
            return node
        left = emit(tree[1], bindings)
        right = emit(tree[2], bindings)
        rows = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
        lines.append(f".names {left} {right} {node}\n{rows}")
        return node

    for gate in order:
        master_name, pins = circuit.netlist.cells[gate]
        master = circuit.masters[master_name]
        for pin, (tree, inputs_of, function) in master.outputs.items():
            out = pins.get(pin)
            if not out:
                continue
            bindings = {name: source(pins[name][0]) for name in inputs_of}
            node = emit(tree, bindings)
            lines.append(f".names {node} {prefix}{out[0]}\n1 1")


def prove_equal(release, patched, pairs, work, conflicts):
    """SAT sweeping of a miter with one output per pair; returns {index: proved}."""
    if not pairs:
        return {}
    lines = []
    inputs = set()
    release_bits = [pair[1] for pair in pairs]
    patched_bits = [pair[2] for pair in pairs]
    blif_cone(release, "r:", release.cone(release_bits)[0], lines, inputs)
    blif_cone(patched, "p:", patched.cone(patched_bits)[0], lines, inputs)

    def signal(circuit, prefix, bit):
        key = circuit.cut_key(bit)
        if key is None:
            return prefix + bit
        if key.startswith("tie:"):
            return "const_" + key[4:]
        inputs.add(key)
        return "in:" + key

    outputs = []
    for index, (label, release_bit, patched_bit) in enumerate(pairs):
        name = f"miter_{index}"
        outputs.append(name)
        lines.append(f".names {signal(release, 'r:', release_bit)} "
                     f"{signal(patched, 'p:', patched_bit)} {name}\n10 1\n01 1")
    text = [".model miter", ".inputs " + " ".join(sorted("in:" + key for key in inputs)),
            ".outputs " + " ".join(outputs), ".names const_0", ".names const_1\n1"]
    text.extend(lines)
    text.append(".end")
    miter = os.path.join(work, "miter.blif")
    with open(miter, "w") as handle:
        handle.write("\n".join(text) + "\n")

    result = os.path.join(work, "swept.blif")
    script = f"read_blif {miter}; strash; &get -n; &fraig -C {conflicts}; &put; write_blif {result}"
    run = subprocess.run(["yosys-abc", "-c", script], capture_output=True, text=True)
    with open(os.path.join(work, "abc.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(result):
        raise PatchError(f"ABC failed on the miter, see {work}/abc.log")
    return constant_zero_outputs(result, outputs)


def smt_cone(circuit, prefix, order, lines, inputs):
    """Gates of one netlist as SMT-LIB definitions named prefix + net bit."""

    def source(bit):
        key = circuit.cut_key(bit)
        if key is None:
            return f"|{prefix}{bit}|"
        if key.startswith("tie:"):
            return "true" if key.endswith("1") else "false"
        inputs.add(key)
        return f"|in:{key}|"

    def term(tree, bindings):
        kind = tree[0]
        if kind == "var":
            return bindings[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        if kind == "not":
            return f"(not {term(tree[1], bindings)})"
        operator = {"and": "and", "or": "or", "xor": "xor"}[kind]
        return f"({operator} {term(tree[1], bindings)} {term(tree[2], bindings)})"

    for gate in order:
        master_name, pins = circuit.netlist.cells[gate]
        master = circuit.masters[master_name]
        for pin, (tree, inputs_of, function) in master.outputs.items():
            out = pins.get(pin)
            if not out:
                continue
            bindings = {name: source(pins[name][0]) for name in inputs_of}
            lines.append(f"(define-fun |{prefix}{out[0]}| () Bool {term(tree, bindings)})")
    return source


def decide_pair(release, patched, pair, work, timeout):
    """One data pin by z3: 'equal', 'differs' or 'undecided'."""
    label, release_bit, patched_bit = pair
    lines = []
    inputs = set()
    release_source = smt_cone(release, "r:", release.cone([release_bit])[0], lines, inputs)
    patched_source = smt_cone(patched, "p:", patched.cone([patched_bit])[0], lines, inputs)
    goal = f"(assert (distinct {release_source(release_bit)} {patched_source(patched_bit)}))"
    text = [f"(declare-const |in:{key}| Bool)" for key in sorted(inputs)] + lines + [goal, "(check-sat)"]
    path = os.path.join(work, re.sub(r"[^A-Za-z0-9_.]", "_", label) + ".smt2")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    try:
        run = subprocess.run(["z3", f"-T:{timeout}", path], capture_output=True, text=True,
                             timeout=timeout + 30)
    except (OSError, subprocess.TimeoutExpired):
        return "undecided"
    answer = run.stdout.strip().splitlines()[:1]
    return {"unsat": "equal", "sat": "differs"}.get(answer[0] if answer else "", "undecided")


def constant_zero_outputs(path, outputs):
    """Outputs of a BLIF network that reduce to constant 0 through buffers and inverters."""
    nodes = {}
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    blocks = re.split(r"^\.", text, flags=re.M)
    for block in blocks:
        lines = [line.strip() for line in block.strip().splitlines() if line.strip()]
        if not lines or not lines[0].startswith("names"):
            continue
        signals = lines[0].split()[1:]
        nodes[signals[-1]] = (signals[:-1], lines[1:])

    def constant(name, depth=0):
        if depth > 1000 or name not in nodes:
            return None
        fanins, rows = nodes[name]
        if not fanins:
            if not rows:
                return 0
            return {"1": 1, "0": 0}.get(rows[0]) if len(rows) == 1 else None
        if len(fanins) == 1 and rows in (["1 1"], ["0 0"], ["0 1"], ["1 0"]):
            value = constant(fanins[0], depth + 1)
            if value is None:
                return None
            inverted = rows in (["0 1"], ["1 0"])
            return value ^ 1 if inverted else value
        return None

    return {index: constant(name) == 0 for index, name in enumerate(outputs)}


def compare(release, patched, allowed_removed, work, conflicts, log, simulate=True):
    release_regs = set(release.registers)
    patched_regs = set(patched.registers)
    new = sorted(patched_regs - release_regs)
    removed = sorted(release_regs - patched_regs)
    unlisted = [name for name in removed
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed_removed)]
    if unlisted:
        raise PatchError(f"{len(unlisted)} registers of the release are missing from the patched "
                         f"netlist: {', '.join(unlisted[:10])}")
    common = sorted(release_regs & patched_regs)

    # Register kinds
    changed = {}
    pairs = []
    for name in common:
        release_master = release.registers[name]
        patched_master = patched.registers[name]
        if release_master.state_signature != patched_master.state_signature:
            changed[name] = f"register function differs ({release_master.name} to {patched_master.name})"
            continue
        release_points = dict(data_points(release, name))
        for pin, patched_bit in data_points(patched, name):
            pairs.append((f"{name}/{pin}", release_points[pin], patched_bit))

    # Random simulation
    started = time.time()
    patterns = random_patterns(PATTERN_BITS, "eco_cones")
    release_values = release.simulate([pair[1] for pair in pairs], patterns, PATTERN_BITS)
    patched_values = patched.simulate([pair[2] for pair in pairs], patterns, PATTERN_BITS)
    candidates = []
    for label, release_bit, patched_bit in pairs:
        register, pin = label.rsplit("/", 1)
        if simulate and release_values[release_bit] != patched_values[patched_bit]:
            changed.setdefault(register, f"{pin} differs in random simulation")
        else:
            candidates.append((label, release_bit, patched_bit))
    candidates = [pair for pair in candidates if pair[0].rsplit("/", 1)[0] not in changed]
    simulated = time.time() - started
    log(f"simulation{'' if simulate else ' (not used)'}: {len(pairs)} data pins, {PATTERN_BITS} patterns, "
        f"{len(changed)} registers differ, {simulated:.1f} s")

    # Proof
    started = time.time()
    proved = prove_equal(release, patched, candidates, work, conflicts)
    swept = sum(1 for index in proved if proved[index])
    unproved = 0
    differing = 0
    for index, pair in enumerate(candidates):
        if proved[index]:
            continue
        register, pin = pair[0].rsplit("/", 1)
        verdict = decide_pair(release, patched, pair, work, SMT_SECONDS)
        if verdict == "differs":
            changed.setdefault(register, f"{pin} differs (z3 counterexample)")
            differing += 1
        elif verdict == "undecided":
            changed.setdefault(register, f"{pin} not proved equal")
            unproved += 1
    proof_time = time.time() - started
    log(f"proof: {len(candidates)} data pins, {swept} proved equal by SAT sweeping, "
        f"{len(candidates) - swept} left to z3: {len(candidates) - swept - differing - unproved} equal, "
        f"{differing} differ, {unproved} undecided, {proof_time:.1f} s")

    unchanged = [name for name in common if name not in changed]
    return {
        "new": new,
        "removed": removed,
        "common": len(common),
        "changed": {name: changed[name] for name in sorted(changed)},
        "unchanged": len(unchanged),
        "data_pins": len(pairs),
        "proved_pins": len(candidates) - unproved - differing,
        "unproved_pins": unproved,
        "simulation_seconds": round(simulated, 1),
        "proof_seconds": round(proof_time, 1),
    }


# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

def release_reference(release, patched, key, new_registers):
    """A cut point of the patched netlist as a connection in the release."""
    kind, _, rest = key.partition(":")
    if kind == "port":
        if release.drivers.get(rest) != ("port", rest):
            raise PatchError(f"input port {rest} is missing from the release")
        return {"port": rest}
    if kind == "reg":
        register, pin = rest.rsplit("/", 1)
        if register in new_registers:
            return None
        if register not in release.registers:
            raise PatchError(f"register {register} is missing from the release")
        return {"instance": register, "pin": pin}
    if kind == "macro":
        instance, pin = rest.rsplit("/", 1)
        if instance not in release.macros:
            raise PatchError(f"macro {instance} is missing from the release")
        if release.netlist.cells[instance][0] != patched.netlist.cells[instance][0]:
            raise PatchError(f"macro {instance} has another master in the release")
        return {"instance": instance, "pin": pin}
    if kind == "tie":
        return {"tie": int(rest)}
    raise PatchError(f"cut point {key} has no driver in the patched netlist")


def build_patch(release, patched, comparison):
    new_registers = set(comparison["new"])
    changed = list(comparison["changed"])
    starts = []
    for register in comparison["new"] + changed:
        for pin, bit in data_points(patched, register):
            starts.append(bit)
    order, cuts = patched.cone(starts)

    def reference(bit):
        key = patched.cut_key(bit)
        if key is None:
            return {"net": bit}
        found = release_reference(release, patched, key, new_registers)
        return found if found is not None else {"net": bit}

    cells = []
    nets = set()
    masters = {}
    for gate in order:
        master_name, pins = patched.netlist.cells[gate]
        connections = {}
        for pin, bits in pins.items():
            if patched.masters[master_name].directions[pin] == "output":
                connections[pin] = {"net": bits[0]}
                nets.add(bits[0])
            else:
                connections[pin] = reference(bits[0])
        cells.append({"name": gate, "master": master_name, "kind": "gate", "pins": connections})
        masters[master_name] = masters.get(master_name, 0) + 1

    clocks = {}
    for register in comparison["new"]:
        master_name, pins = patched.netlist.cells[register]
        master = patched.masters[master_name]
        connections = {}
        for pin, bits in pins.items():
            if master.directions[pin] == "output":
                connections[pin] = {"net": bits[0]}
                nets.add(bits[0])
            elif pin in master.clock_pins:
                clock = patched.cut_key(bits[0]) or bits[0]
                connections[pin] = {"clock": clock}
                clocks.setdefault(clock, []).append(register)
            else:
                connections[pin] = reference(bits[0])
        cells.append({"name": register, "master": master_name, "kind": "register",
                      "pins": connections})
        masters[master_name] = masters.get(master_name, 0) + 1

    # Every new net must be driven inside the patch.
    for cell in cells:
        for pin, connection in cell["pins"].items():
            if "net" in connection and connection["net"] not in nets:
                raise PatchError(f"{cell['name']}/{pin}: net {connection['net']} has no driver in the patch")

    reconnections = []
    for register in changed:
        for pin, bit in data_points(patched, register):
            reconnections.append({"instance": register, "pin": pin, "to": reference(bit)})

    leaves = sorted(key for key in cuts
                    if not (key.startswith("reg:") and key[4:].rsplit("/", 1)[0] in new_registers))
    return {
        "cells": cells,
        "nets": sorted(nets),
        "reconnections": reconnections,
        "clocks": clocks,
        "leaves": leaves,
        "masters": dict(sorted(masters.items())),
    }


# ------------------------------------------------------------------------------
# Command
# ------------------------------------------------------------------------------

def load_masters(patterns, used):
    paths = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            raise PatchError(f"no Liberty file matches {pattern}")
        paths.extend(found)
    cells = read_liberty(paths)
    missing = sorted(used - set(cells))
    if missing:
        raise PatchError(f"no Liberty cell for {', '.join(missing)}")
    return {name: Master(name, cells[name]) for name in used}


def used_masters(netlists):
    return {master for netlist in netlists for master, pins in netlist.cells.values()}


def summary_lines(comparison, patch, method):
    lines = [
        f"registers: {comparison['common']} common, {len(comparison['new'])} new, "
        f"{len(comparison['removed'])} removed",
        f"changed: {len(comparison['changed'])}, unchanged: {comparison['unchanged']}",
        f"method: {method}",
        f"data pins: {comparison['data_pins']}, proved equal {comparison['proved_pins']}, "
        f"undecided {comparison['unproved_pins']}; simulation {comparison['simulation_seconds']} s, "
        f"proof {comparison['proof_seconds']} s",
    ]
    for name in comparison["new"]:
        lines.append(f"new       {name}")
    for name in comparison["removed"]:
        lines.append(f"removed   {name}")
    for name, reason in comparison["changed"].items():
        lines.append(f"changed   {name}: {reason}")
    if patch is not None:
        gates = sum(1 for cell in patch["cells"] if cell["kind"] == "gate")
        registers = len(patch["cells"]) - gates
        lines.append(f"patch: {gates} gates, {registers} registers, {len(patch['nets'])} new nets, "
                     f"{len(patch['reconnections'])} reconnections, {len(patch['leaves'])} release drivers")
        for master, count in patch["masters"].items():
            lines.append(f"  {master:28s} {count:4d}")
    return lines


def run(release_path, patched_path, liberty, allowed_removed, work, conflicts, log):
    release_netlist = Netlist(release_path)
    patched_netlist = Netlist(patched_path)
    masters = load_masters(liberty, used_masters([release_netlist, patched_netlist]))
    release = Circuit(release_netlist, masters)
    patched = Circuit(patched_netlist, masters)
    comparison = compare(release, patched, allowed_removed, work, conflicts, log)
    patch = build_patch(release, patched, comparison)
    return comparison, patch


def self_test(release_path, liberty, work, conflicts, log):
    """The release against itself, against one altered gate and against a missing register."""
    netlist = Netlist(release_path)
    used = used_masters([netlist])
    used.update(name.replace("NAND2x1_", "NOR2x1_") for name in list(used) if name.startswith("NAND2x1_"))
    masters = load_masters(liberty, used)
    failures = []

    same = compare(Circuit(netlist, masters), Circuit(Netlist(release_path), masters),
                   [], work, conflicts, log)
    if same["new"] or same["changed"] or same["removed"] or same["unproved_pins"]:
        failures.append("the release against itself reports a difference")
    log(f"self-test, release against itself: {len(same['new'])} new, "
        f"{len(same['changed'])} changed, {same['unchanged']} unchanged")

    # A NAND2 turned into a NOR2 in front of a register must change exactly
    # the registers whose data pins see it.
    altered = Netlist(release_path)
    circuit = Circuit(altered, masters)
    target = None
    for name in sorted(altered.cells):
        master_name, pins = altered.cells[name]
        if not master_name.startswith("NAND2x1_"):
            continue
        out = pins["Y"][0]
        for load, pin in circuit.loads.get(out, []):
            if load in circuit.registers and pin in circuit.registers[load].data_pins:
                target = (name, load)
                break
        if target:
            break
    if target is None:
        failures.append("no NAND2 found in front of a register")
    else:
        gate, register = target
        master_name, pins = altered.cells[gate]
        replacement = master_name.replace("NAND2x1_", "NOR2x1_")
        altered.cells[gate] = (replacement, pins)
        # Without simulation the difference must come from the proof.
        for simulate in (True, False):
            result = compare(Circuit(Netlist(release_path), masters), Circuit(altered, masters),
                             [], work, conflicts, log, simulate)
            if list(result["changed"]) != [register]:
                failures.append(f"{gate} made a NOR2, but {register} alone is not reported as changed")
            log(f"self-test, {gate} made a NOR2 in front of {register}, simulation "
                f"{'used' if simulate else 'not used'}: {len(result['changed'])} changed "
                f"({'; '.join(f'{k}: {v}' for k, v in list(result['changed'].items())[:4])})")

    missing = Netlist(release_path)
    victim = sorted(name for name, (master, pins) in missing.cells.items()
                    if masters[master].kind == "register")[0]
    del missing.cells[victim]
    try:
        compare(Circuit(Netlist(release_path), masters), Circuit(missing, masters),
                [], work, conflicts, log)
        failures.append(f"{victim} removed, but no error")
    except PatchError as error:
        log(f"self-test, {victim} removed: error as expected ({str(error)[:80]})")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Registers and fan-in cones that a patched netlist adds or changes")
    parser.add_argument("release", help="synthesized netlist of the release")
    parser.add_argument("patched", nargs="?", help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file or pattern beside the platform's, such as a macro's (repeatable)")
    parser.add_argument("--allow-removed", action="append", default=[],
                        help="register name or pattern that may be missing from the patched netlist")
    parser.add_argument("--json", help="patch description to write")
    parser.add_argument("--report", help="text report to write")
    parser.add_argument("--work", help="folder for the miter and the ABC log")
    parser.add_argument("--conflicts", type=int, default=100000, help="SAT conflicts per node")
    parser.add_argument("--self-test", action="store_true",
                        help="compare the release with itself, with one gate altered and with one register missing")
    arguments = parser.parse_args()
    liberty = DEFAULT_LIBERTY + arguments.liberty
    work = arguments.work or tempfile.mkdtemp(prefix="eco_cones_")
    os.makedirs(work, exist_ok=True)
    lines = []

    def log(text):
        print(text, flush=True)
        lines.append(text)

    method = (f"random simulation of {PATTERN_BITS} patterns, then SAT sweeping (ABC &fraig, "
              f"{arguments.conflicts} conflicts a node) of one miter output per data pin, z3 on each "
              f"pin left (counterexample or proof, {SMT_SECONDS} s each), "
              f"cut at register outputs, ports, macro outputs and tie cells matched by name")
    try:
        if arguments.self_test:
            failures = self_test(arguments.release, liberty, work, arguments.conflicts, log)
            for failure in failures:
                log(f"self-test failed: {failure}")
            log("self-test " + ("FAILED" if failures else "passed"))
            return 1 if failures else 0
        if not arguments.patched:
            parser.error("the patched netlist is required")
        comparison, patch = run(arguments.release, arguments.patched, liberty,
                                arguments.allow_removed, work, arguments.conflicts, log)
    except PatchError as error:
        log(f"eco_cones: error: {error}")
        if arguments.report:
            with open(arguments.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 1

    for line in summary_lines(comparison, patch, method):
        log(line)
    if arguments.json:
        description = {
            "generator": "scripts/eco_cones.py",
            "release": arguments.release,
            "patched": arguments.patched,
            "method": method,
            "comparison": comparison,
            "patch": patch,
        }
        with open(arguments.json, "w") as handle:
            json.dump(description, handle, indent=1)
            handle.write("\n")
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
