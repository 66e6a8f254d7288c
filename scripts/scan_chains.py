# ==============================================================================
# scan_chains.py
# Scan chain trace and shift simulation of a netlist
# ==============================================================================

import argparse
import pathlib
import random
import re
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="structural netlist, top first")
parser.add_argument("--top", required=True)
parser.add_argument("--chains", type=int, required=True)
parser.add_argument("--bench", required=True)
parser.add_argument("--models", required=True, help="folder written by sim_models.py")
parser.add_argument("--work", required=True)
parser.add_argument("--port-to-port", type=int, default=0,
                    help="chains 0 to N-1 hold only flops of sub-blocks, none of the top itself")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


# ==============================================================================
# Netlist
# ==============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:#=]")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def bits(name, widths):
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, position, widths):
    token = tokens[position]
    if token == "{":
        result = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, widths)
            result += part
            if tokens[position] == ",":
                position += 1
        return result, position + 1
    if "'" in token:
        return [token], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    return bits(name, widths), position


def parse(path, modules):
    text = pathlib.Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            module = None
            position += 1
        elif module is None:
            position += 1
        elif token in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if width:
                        module.widths[name] = width
                    if token in ("input", "output", "inout"):
                        module.ports[name] = token
                position += 1
            position += 1
        elif token == "assign":
            left, position = parse_expression(tokens, position + 1, module.widths)
            right, position = parse_expression(tokens, position + 1, module.widths)
            for driven, source in zip(left, right):
                module.instances.append(("assign", f"assign {driven}", {"A": [source], "Y": [driven]}))
            position += 1
        else:
            cell = token
            position += 1
            if tokens[position] == "#":
                depth = 0
                position += 1
                while True:
                    depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                    position += 1
                    if depth == 0:
                        break
            name = tokens[position].lstrip("\\")
            position += 2
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    if tokens[position] == ")":
                        connections[pin] = []
                    else:
                        connections[pin], position = parse_expression(tokens, position, module.widths)
                    position += 1
                else:
                    position += 1
            position += 2
            module.instances.append((cell, name, connections))


# ==============================================================================
# Chain trace
# ==============================================================================

class TraceError(Exception):
    pass


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.memo = {}
        for module in modules.values():
            loads = {}
            for cell, name, connections in module.instances:
                for pin, nets in connections.items():
                    for index, net in enumerate(nets):
                        if self.is_input(cell, pin, nets, index):
                            loads.setdefault(net, []).append((cell, name, pin, index, connections))
            self.loads[module.name] = loads

    def is_input(self, cell, pin, nets, index):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin) == "input"
        if cell == "assign":
            return pin == "A"
        return pin not in OUTPUT_PINS

    def port_bit(self, cell, pin, index):
        module = self.modules[cell]
        return bits(pin, module.widths)[index]

    def scan_flops(self, name):
        module = self.modules[name]
        count = 0
        for cell, _, _ in module.instances:
            if cell in self.modules:
                count += self.scan_flops(cell)
            elif cell.startswith("SDFH"):
                count += 1
        return count

    def other_flops(self, name, prefix=""):
        module = self.modules[name]
        found = []
        for cell, instance, _ in module.instances:
            if cell in self.modules:
                found += self.other_flops(cell, f"{prefix}{instance}/")
            elif cell.startswith(("DFF", "SDFL")):
                found.append(f"{prefix}{instance} ({cell})")
        return found

    # The chain elements that a net reaches through buffers and inverters:
    # scan inputs of flops, lockup latches, scan output ports and sub-blocks
    # whose trace leads out again.
    def successors(self, module, net, seen):
        module_loads = self.loads[module.name]
        found = []
        stack = [(net, 0)]
        while stack:
            current, inversions = stack.pop()
            if (current, inversions) in seen:
                continue
            seen.add((current, inversions))
            port = current.split("[")[0]
            if port.startswith("scan_out") and module.ports.get(port) == "output":
                found.append(("port", current, inversions, None))
            for cell, name, pin, index, connections in module_loads.get(current, []):
                if cell in self.modules:
                    inner = self.port_bit(cell, pin, index)
                    try:
                        result = self.trace_module(cell, inner)
                    except TraceError:
                        continue
                    found.append(("block", (cell, name, connections, result), inversions, None))
                elif cell.startswith("SDFH") and pin == "SI":
                    found.append(("flop", name, inversions, connections["QN"][0]))
                elif cell.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", name, inversions, connections["Q"][0]))
                elif cell == "assign" or (cell.startswith(("BUF", "HB")) and pin == "A"):
                    stack.append((connections["Y"][0], inversions))
                elif cell.startswith("INV") and pin == "A":
                    stack.append((connections["Y"][0], inversions + 1))
        return found

    def trace_module(self, name, start):
        key = (name, start)
        if key in self.memo:
            if isinstance(self.memo[key], TraceError):
                raise self.memo[key]
            if self.memo[key] is None:
                raise TraceError(f"{name}: loop through {start}")
            return self.memo[key]
        self.memo[key] = None
        try:
            result = self.follow(name, start)
        except TraceError as error:
            self.memo[key] = error
            raise
        self.memo[key] = result
        return result

    def follow(self, name, start):
        module = self.modules[name]
        flops = []
        inversions = 0
        latches = 0
        net = start
        visited = set()
        while True:
            found = self.successors(module, net, set())
            if not found:
                raise TraceError(f"{name}: the chain from {start} ends at net {net}")
            if len(found) > 1:
                names = ", ".join(str(item[1] if item[0] != "block" else item[1][1]) for item in found)
                raise TraceError(f"{name}: the chain from {start} forks at net {net} to {names}")
            kind, item, path_inversions, output = found[0]
            inversions += path_inversions
            if kind == "port":
                return (item, flops, inversions % 2, latches)
            if kind == "flop":
                if item in visited:
                    raise TraceError(f"{name}: the chain from {start} loops at {item}")
                visited.add(item)
                flops.append(item)
                inversions += 1
                net = output
            elif kind == "latch":
                latches += 1
                net = output
            else:
                cell, instance, connections, (end, inner_flops, inner_inversions, inner_latches) = item
                flops += [f"{instance}/{flop}" for flop in inner_flops]
                inversions += inner_inversions
                latches += inner_latches
                port, _, index = end.partition("[")
                position = bits(port, self.modules[cell].widths).index(end)
                net = connections[port][position]


# ==============================================================================
# Trace
# ==============================================================================

for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        cannot_run(f"{tool} is not installed")
for path in arguments.netlist + [arguments.bench]:
    if not pathlib.Path(path).is_file():
        cannot_run(f"{path} is missing")

modules = {}
for path in arguments.netlist:
    parse(path, modules)
if arguments.top not in modules:
    cannot_run(f"no module {arguments.top} in {' '.join(arguments.netlist)}")
design = Design(modules)

chains = []
failed = False
for chain in range(arguments.chains):
    start = f"scan_in[{chain}]"
    try:
        end, flops, polarity, latches = design.trace_module(arguments.top, start)
    except TraceError as error:
        print(f"FAIL  chain {chain}: {error}")
        failed = True
        chains.append(None)
        continue
    if end != f"scan_out[{chain}]":
        print(f"FAIL  chain {chain}: {start} reaches {end}")
        failed = True
    print(f"chain {chain}  {len(flops):5d} flops  {latches:3d} latches  "
          f"{'inverting' if polarity else 'in phase'}")
    segments = []
    for flop in flops:
        owner = flop.split("/")[0] if "/" in flop else arguments.top
        if segments and segments[-1][0] == owner:
            segments[-1][1] += 1
        else:
            segments.append([owner, 1])
    if len(segments) > 1:
        print("      " + ", ".join(f"{owner} {count}" for owner, count in segments))
    own = sum(count for owner, count in segments if owner == arguments.top)
    if chain < arguments.port_to_port and own:
        print(f"FAIL  chain {chain}: {own} flops of {arguments.top} itself, where the chain must run port to port "
              f"through the sub-blocks")
        failed = True
    chains.append((len(flops), polarity, flops))

traced = [flop for entry in chains if entry for flop in entry[2]]
total = design.scan_flops(arguments.top)
if len(set(traced)) != len(traced):
    print(f"FAIL  {len(traced) - len(set(traced))} flops lie on more than one chain")
    failed = True
if len(traced) != total:
    print(f"FAIL  {len(traced)} of {total} scan flops lie on the chains")
    failed = True
else:
    print(f"all {total} scan flops lie on the chains")
# Flops with an asynchronous reset have no scan twin in the kit and stay
# off the chains. Every other flop must be a scan flop.
others = design.other_flops(arguments.top)
asynchronous = [flop for flop in others if "DFFASR" in flop]
plain = [flop for flop in others if "DFFASR" not in flop]
if asynchronous:
    print(f"note  {len(asynchronous)} flops with asynchronous reset stay off the chains: "
          f"{', '.join(asynchronous[:4])}{' ...' if len(asynchronous) > 4 else ''}")
if plain:
    print(f"FAIL  {len(plain)} flops without scan: {', '.join(plain[:4])}{' ...' if len(plain) > 4 else ''}")
    failed = True

# ==============================================================================
# Shift simulation
# ==============================================================================

if not any(chains):
    print("FAIL  no chain could be traced, so none was simulated")
    sys.exit(1)

# Random bits are shifted for the longest chain plus 100 cycles, so at least
# 100 bits pass through every flop of each chain. A stuck or skipped flop, a
# wrong length or a wrong polarity then shows at the output.
work = pathlib.Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
longest = max(entry[0] for entry in chains if entry)
cycles = longest + 100
generator = random.Random(arguments.seed)
pattern = [[generator.randint(0, 1) for _ in range(arguments.chains)] for _ in range(cycles)]
pattern_file = work / "pattern.txt"
pattern_file.write_text("".join("".join(str(bit) for bit in reversed(row)) + "\n" for row in pattern))

models = pathlib.Path(arguments.models)
sources = [models / "asap7_cells.v", models / "fakeram7_2048x39.v", models / "fakeram_256x64.v"]
sources += [pathlib.Path(path) for path in arguments.netlist] + [pathlib.Path(arguments.bench)]
for source in sources:
    if not source.is_file():
        cannot_run(f"{source} is missing")
bench_top = pathlib.Path(arguments.bench).stem
binary = work / "scan.vvp"
compile_log = work / "compile.log"
with open(compile_log, "w") as log:
    result = subprocess.run(["iverilog", "-g2012", "-s", bench_top, "-o", str(binary)] +
                            [str(source) for source in sources], stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0:
    lines = [line for line in compile_log.read_text().splitlines() if "sorry: ifnone" not in line]
    print("\n".join(lines[-20:]))
    cannot_run(f"iverilog failed, see {compile_log}")

output_file = work / "scan_out.txt"
run_log = work / "run.log"
try:
    with open(run_log, "w") as log:
        subprocess.run(["vvp", "-n", str(binary), f"+pattern={pattern_file}", f"+cycles={cycles}",
                        f"+out={output_file}"], stdout=log, stderr=subprocess.STDOUT,
                       timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    cannot_run(f"simulation ran past {arguments.timeout} s")
if not output_file.exists():
    cannot_run(f"the simulation wrote no {output_file.name}, see {run_log}")
samples = [line.strip() for line in output_file.read_text().splitlines() if line.strip()]
if len(samples) != cycles:
    cannot_run(f"{len(samples)} of {cycles} cycles were sampled, see {run_log}")

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# The bit presented in cycle j leaves chain k in cycle j + length, inverted
# when the chain holds an odd number of inverting stages.
def fit(seen, chain):
    for delay in range(0, cycles - 32):
        for flip in (0, 1):
            if all(str(pattern[cycle - delay][chain] ^ flip) == seen[cycle] for cycle in range(delay, cycles)):
                return f"the output follows the input after {delay} cycles{' inverted' if flip else ''}"
    return "no delay or polarity makes the output follow the input"


for chain, entry in enumerate(chains):
    seen = [row[-1 - chain] for row in samples]
    if not entry:
        print(f"FAIL  chain {chain}: not traced, and {fit(seen, chain)}")
        continue
    length, polarity, _ = entry
    expected = [str(pattern[cycle - length][chain] ^ polarity) for cycle in range(length, cycles)]
    actual = seen[length:]
    misses = [cycle for cycle, (want, got) in enumerate(zip(expected, actual), start=length) if want != got]
    if misses:
        failed = True
        first = misses[0]
        print(f"FAIL  chain {chain}: {len(misses)} of {len(expected)} bits differ, first in cycle {first} "
              f"(expected {expected[first - length]}, seen {actual[first - length]})")
        print(f"      {fit(seen, chain)}, against {length} flops traced")
    else:
        print(f"pass  chain {chain}: {len(expected)} bits shifted through {length} flops")

if failed:
    print(f"FAIL  scan shift of {arguments.top}")
    sys.exit(1)
print(f"pass  scan shift of {arguments.top}: {arguments.chains} chains, {total} flops")
