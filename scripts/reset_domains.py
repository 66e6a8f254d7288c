# ==============================================================================
# reset_domains.py
# Reset-domain crossings of the top RTL
# ==============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True, help="design JSON whose RTL files are read")
parser.add_argument("--root", default=".", help="folder that the design's file names are relative to")
parser.add_argument("--replace", action="append", default=[], help="NAME=PATH, read PATH in place of NAME")
parser.add_argument("--liberty", action="append", default=[], help="kit library of the macros and clock gate cell")
parser.add_argument("--work", required=True)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()


def cannot_run(text):
    print(f"FAIL  cannot run: {text}")
    sys.exit(2)


BLACK_BOXES = ["hpg_tile", "hpg_reset_sync", "hpg_clock_gate", "hpg_coord_ram", "hpg_curve_ram"]
SOURCE_TYPE = "hpg_reset_sync"
CLOCK_GATES = {"hpg_clock_gate": ("clk", "gated_clk")}

COMBINATIONAL = {
    "$buf", "$pos", "$neg", "$not", "$and", "$or", "$xor", "$xnor", "$bweqx",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$logic_not", "$logic_and", "$logic_or",
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$concat", "$slice", "$lut", "$sop",
}
FLOPS = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre",
}
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}
MEMORIES = {"$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
ASYNCHRONOUS_PINS = {"ARST", "SET", "CLR", "ALOAD"}
PIN_NAMES = {"CLK": "clock", "EN": "enable", "SRST": "synchronous reset", "AD": "asynchronous load data"}

work = pathlib.Path(arguments.work)
if work.exists():
    shutil.rmtree(work)
work.mkdir(parents=True)

if shutil.which("yosys") is None:
    cannot_run("yosys is not installed")

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

design_path = pathlib.Path(arguments.design)
if not design_path.is_file():
    cannot_run(f"{design_path} is missing")
design = json.loads(design_path.read_text())

replacements = {}
for item in arguments.replace:
    name, _, path = item.partition("=")
    if name not in design["files"]:
        cannot_run(f"{name} is not a file of {design_path}")
    replacements[name] = pathlib.Path(path)

files = []
for name in design["files"]:
    path = replacements.get(name, pathlib.Path(arguments.root) / name)
    if not path.is_file():
        cannot_run(f"{path} is missing")
    files.append(str(path))

# ------------------------------------------------------------------------------
# Elaboration
# ------------------------------------------------------------------------------

for path in arguments.liberty:
    if not pathlib.Path(path).is_file():
        cannot_run(f"{path} is missing")

netlist_path = work / "hpg_top.json"
blackbox_options = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
script = [f"read_liberty -lib {path}" for path in arguments.liberty] + [
    f"read_slang --top {design['top']} {blackbox_options} {' '.join(files)}",
    f"hierarchy -top {design['top']}",
    "proc",
    "flatten -noscopeinfo",
    "opt_clean",
    "opt_dff",
    "opt_clean",
    f"write_json {netlist_path}",
]
(work / "elaborate.ys").write_text("\n".join(script) + "\n")

log_path = work / "yosys.log"
try:
    result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-s", str(work / "elaborate.ys")],
                            capture_output=True, text=True, timeout=arguments.timeout)
except subprocess.TimeoutExpired:
    cannot_run(f"yosys ran past {arguments.timeout} s")
if result.returncode != 0 or not netlist_path.is_file():
    errors = [line for line in log_path.read_text().splitlines() if "error" in line.lower()]
    print("\n".join(errors[-10:]))
    cannot_run(f"yosys failed, see {log_path}")

module = json.loads(netlist_path.read_text())["modules"].get(design["top"])
if module is None:
    cannot_run(f"{netlist_path} holds no module {design['top']}")
cells = module["cells"]

# ------------------------------------------------------------------------------
# Cell types
# ------------------------------------------------------------------------------

unknown = sorted({cell["type"] for cell in cells.values()}
                 - COMBINATIONAL - FLOPS - LATCHES - MEMORIES - set(BLACK_BOXES))
if unknown:
    cannot_run(f"unknown cell types {', '.join(unknown)}")

for name, cell in cells.items():
    if cell["type"] not in FLOPS | LATCHES and set(cell["connections"]) - set(cell.get("port_directions", {})):
        cannot_run(f"cell {name} of {cell['type']} has ports without a direction")

# ------------------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------------------

def port_is_output(cell, port):
    if cell["type"] in FLOPS or cell["type"] in LATCHES:
        return port == "Q"
    return cell["port_directions"][port] == "output"


bit_names = {}
for name, net in sorted(module["netnames"].items(), key=lambda item: (item[1]["hide_name"], len(item[0]))):
    offset = net.get("offset", 0)
    for index, bit in enumerate(net["bits"]):
        if bit not in bit_names:
            bit_names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index + offset}]"

drivers = {}
users = {}
for name, cell in cells.items():
    for port, bits in cell["connections"].items():
        for index, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            if port_is_output(cell, port):
                drivers[bit] = name
            else:
                users.setdefault(bit, []).append((name, port, index))

top_outputs = {bit for port in module["ports"].values() if port["direction"] != "input" for bit in port["bits"]}


def clock_root(bit):
    while bit in drivers and cells[drivers[bit]]["type"] in CLOCK_GATES:
        gate = cells[drivers[bit]]
        bit = gate["connections"][CLOCK_GATES[gate["type"]][0]][0]
    return bit_names.get(bit, str(bit))


def register_name(bits):
    groups = {}
    for bit in bits:
        base, _, index = bit_names.get(bit, str(bit)).partition("[")
        groups.setdefault(base, set()).add(index.rstrip("]"))
    parts = []
    for base, indices in sorted(groups.items()):
        numbers = sorted(int(index) for index in indices if index.isdigit())
        if len(numbers) > 1 and numbers == list(range(numbers[0], numbers[-1] + 1)):
            parts.append(f"{base}[{numbers[-1]}:{numbers[0]}]")
        elif numbers:
            parts.append(f"{base}[{','.join(str(number) for number in numbers)}]")
        else:
            parts.append(base)
    return " ".join(parts)

# ------------------------------------------------------------------------------
# Fan-out of each synchronizer output
# ------------------------------------------------------------------------------

sources = sorted((name, cell) for name, cell in cells.items() if cell["type"] == SOURCE_TYPE)
if not sources:
    cannot_run(f"no {SOURCE_TYPE} output was found in {design['top']}")

violations = {}


def record(source_name, text, register="", bits=()):
    violations.setdefault((source_name, register, text), set()).update(bits)


for source_name, source in sources:
    if "rst_n_out" not in source["connections"]:
        cannot_run(f"{source_name} has no rst_n_out connection")
    source_clock = clock_root(source["connections"]["clk"][0])
    asynchronous = set()
    first_stages = {}
    pending = [(source["connections"]["rst_n_out"][0], False)]
    seen = set()

    while pending:
        bit, behind_logic = pending.pop()
        if (bit, behind_logic) in seen:
            continue
        seen.add((bit, behind_logic))
        if bit in top_outputs:
            record(source_name, f"primary output {bit_names[bit]}")

        for name, port, index in users.get(bit, []):
            cell = cells[name]
            kind = cell["type"]
            outputs = cell["connections"].get("Q", [])
            clock = clock_root(cell["connections"]["CLK"][0]) if "CLK" in cell["connections"] else "latch"
            # Every output bit of a cell counts as reached, which is
            # pessimistic for wide bitwise cells.
            if kind in COMBINATIONAL:
                for output, bits in cell["connections"].items():
                    if port_is_output(cell, output):
                        pending += [(next_bit, True) for next_bit in bits if not isinstance(next_bit, str)]
            elif kind in FLOPS and port in ASYNCHRONOUS_PINS:
                asynchronous.add((name, port))
            elif kind in FLOPS and port == "D" and not behind_logic:
                first_stages.setdefault(clock, set()).add((name, outputs[index]))
            elif kind in FLOPS or kind in LATCHES:
                pin = "data" if port == "D" else PIN_NAMES.get(port, port)
                where = "behind logic" if behind_logic else "direct"
                reached = {outputs[index]} if port in ("D", "AD") else set(outputs)
                record(source_name, f"({clock}) {pin} {where}", name, reached)
            elif kind in MEMORIES:
                memory = cell["parameters"].get("MEMID", name)
                record(source_name, f"memory {memory} port {port}")
            else:
                record(source_name, f"{kind} {name} input {port}")

    for clock, flops in first_stages.items():
        if len(flops) > 1:
            for name, bit in flops:
                text = f"({clock}) data direct, one of {len(flops)} direct flops of this clock"
                record(source_name, text, name, {bit})

    stages = "; ".join(f"{clock} {register_name(bit for _, bit in flops)}" for clock, flops in sorted(first_stages.items()))
    outside = sum(1 for key in violations if key[0] == source_name)
    direct = sum(len(flops) for flops in first_stages.values())
    print(f"source {source_name} ({source_clock}): asynchronous reset pins {len(asynchronous)}, "
          f"direct D pins {direct} ({stages or 'none'}), endpoints outside the rule {outside}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lines = []
for (source_name, register, text), bits in violations.items():
    target = f"{register_name(bits)} {text}" if bits else text
    lines.append(f"FAIL  {source_name} reaches {target}")
for line in sorted(lines):
    print(line)

label = f"{len(files)} files, {len(sources)} synchronizer outputs, {len(cells)} cells"
if violations:
    flops = len(set().union(*violations.values()))
    print(f"FAIL  reset domains: {len(lines)} endpoints outside the rule, on {flops} flop bits ({label})")
    sys.exit(1)
print(f"pass  reset domains: every endpoint within the rule ({label})")
