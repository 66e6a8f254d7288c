# ==============================================================================
# check_floorplan.py
# Floorplan of the tile or the top against its targets
# ==============================================================================

import argparse
import math
import re
import sys
import tomllib

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--config", default="flow/tile/config.mk")
parser.add_argument("--limits", default="signoff/hpg_tile.limits.toml")
parser.add_argument("--utilization", type=float, default=0.58)
parser.add_argument("--aspect", type=float, nargs=2, default=[1.98, 2.02], metavar=("LOW", "HIGH"),
                    help="accepted range of the long side over the short side")
parser.add_argument("--long-axis", choices=["x", "y"], default="x")
parser.add_argument("--outline-only", action="store_true",
                    help="judge the flow settings and the outline alone, as on a floorplan database")
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--chains-only", action="store_true",
                    help="judge the scan chains alone, as on a placed top")
parser.add_argument("--port-register-reach", type=float, default=6.0,
                    help="largest distance in um from a port to its register")
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def um(value):
    return value / micron


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# A chain is followed from scan_in[k] through buffers, hold cells and
# inverters to each scan flop (SI to QN), lockup latch (D to Q) and, at the
# top, tile instance (scan_in[k] to scan_out[k]) until it reaches a scan
# output. In the tile every chain shifts on clk and ends in a lockup latch,
# and the chains are within one flop of each other. At the top, chains 0 to
# 7 run port to port through tiles 0 to 11 alone, chain 8 holds the clk
# flops and chain 9 the cfg_clk flops, each ending in a lockup latch on its
# own clock.
TOP_CHAIN_CLOCKS = ["clk", "cfg_clk"]


def master_name(instance):
    return instance.getMaster().getName()


def tile_index(instance):
    found = re.search(r"\\?\[(\d+)\\?\]", instance.getName())
    return int(found.group(1)) if found else -1


def chain_steps(net):
    """The next chain elements on net, seen through buffers and inverters."""
    found = []
    for bterm in net.getBTerms():
        if bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        instance = iterm.getInst()
        pin = iterm.getMTerm().getName()
        master = master_name(instance)
        if re.match(r"(BUF|HB|INV)", master) and pin == "A":
            output = instance.findITerm("Y").getNet()
            if output is not None:
                found += chain_steps(output)
        elif master.startswith("SDFH") and pin == "SI":
            found.append(("flop", instance))
        elif master.startswith(("DLL", "DHL")) and pin == "D":
            found.append(("latch", instance))
        elif instance.getMaster().isBlock() and pin.startswith("scan_in["):
            found.append(("tile", iterm))
    return found


def walk(chain):
    """The elements of one chain from its input port, and what stopped it."""
    elements = []
    seen = set()
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = bterm.getNet() if bterm is not None else None
    while net is not None:
        found = chain_steps(net)
        if not found:
            return elements, f"ends at net {net.getName()}"
        if len(found) > 1:
            return elements, f"forks at net {net.getName()}"
        kind, item = found[0]
        if kind == "port":
            return elements, None if item == f"scan_out[{chain}]" else f"reaches {item}"
        if kind == "tile":
            instance = item.getInst()
            pin = item.getMTerm().getName()
            elements.append(("tile", instance, pin))
            net = instance.findITerm(pin.replace("scan_in", "scan_out")).getNet()
            continue
        if item.getName() in seen:
            return elements, f"loops at {item.getName()}"
        seen.add(item.getName())
        elements.append((kind, item, None))
        net = item.findITerm("QN" if kind == "flop" else "Q").getNet()
    return elements, "has no net"


# The clock port behind a register, through the tree's buffers and gates
def clock_of(instance):
    net = instance.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"]
        if not drivers:
            return None
        source = drivers[0].getInst().findITerm("A") or drivers[0].getInst().findITerm("CLK")
        net = source.getNet() if source is not None else None
    return None


# The first stage of a synchronizer must be followed by its own second
# stage, so that no chain ends on it and its output reaches no other flop.
def synchronizer_breaks(flops):
    broken = []
    for position, flop in enumerate(flops):
        name = flop.getName()
        if ".stage_1" not in name:
            continue
        partners = {name.replace("stage_1", "stage_2"), name.replace("stage_1", "q")}
        if position + 1 >= len(flops) or flops[position + 1].getName() not in partners:
            broken.append(name)
    return broken


def judge_chains():
    scan_flops = {instance.getName() for instance in block.getInsts() if master_name(instance).startswith("SDFH")}
    plain_flops = [instance.getName() for instance in block.getInsts() if master_name(instance).startswith("DFF")]
    asynchronous = [name for name in plain_flops if master_name(block.findInst(name)).startswith("DFFASR")]
    check(len(plain_flops) == len(asynchronous),
          f"no flop without scan {[name for name in plain_flops if name not in asynchronous][:4]}")
    if asynchronous:
        print(f"note  {len(asynchronous)} flops with asynchronous reset stay off the chains, which the kit's scan flops lack")

    tiles = sorted((instance for instance in block.getInsts() if instance.getMaster().isBlock()
                    and instance.getMaster().findMTerm("scan_in[0]") is not None), key=tile_index)
    stack = sum(1 for mterm in tiles[0].getMaster().getMTerms() if mterm.getName().startswith("scan_in[")) if tiles else 0

    stitched = []
    lengths = []
    for chain in range(arguments.chains):
        elements, problem = walk(chain)
        flops = [item for kind, item, _ in elements if kind == "flop"]
        latches = [item for kind, item, _ in elements if kind == "latch"]
        crossed = [item for kind, item, _ in elements if kind == "tile"]
        stitched += [flop.getName() for flop in flops]
        problems = [problem] if problem else []

        if chain < stack:
            expected = [(tile.getName(), f"scan_in[{chain}]") for tile in tiles]
            if flops or latches:
                problems.append(f"holds {len(flops)} top flops and {len(latches)} latches")
            if [(item.getName(), pin) for kind, item, pin in elements if kind == "tile"] != expected:
                problems.append(f"passes tiles {[tile_index(item) for item in crossed]}")
            summary = f"port to port through {len(crossed)} tiles"
        else:
            clock = TOP_CHAIN_CLOCKS[chain - stack] if tiles else "clk"
            wrong = [flop.getName() for flop in flops if clock_of(flop) != clock]
            if not flops:
                problems.append("holds no flop")
            if wrong:
                problems.append(f"{len(wrong)} flops not on {clock}, {wrong[:2]}")
            if crossed:
                problems.append(f"passes {len(crossed)} tiles")
            if len(latches) != 1 or elements[-1][0] != "latch":
                problems.append("does not end on a single lockup latch")
            elif clock_of(latches[0]) != clock:
                problems.append(f"lockup latch not on {clock}")
            broken = synchronizer_breaks(flops)
            if broken:
                problems.append(f"synchronizer first stage not followed by its own second {broken[:2]}")
            summary = f"{len(flops)} flops on {clock}, {len(latches)} lockup latch"
            lengths.append(len(flops))
        check(not problems, "; ".join([f"chain {chain}: {summary}"] + problems))

    check(len(stitched) == len(set(stitched)) and set(stitched) == scan_flops,
          f"{len(set(stitched))} of {len(scan_flops)} scan flops on exactly one chain")
    if lengths and not tiles:
        check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")


if arguments.chains_only:
    judge_chains()
    print("note  chains only: flow settings, outline, utilization, macros, pins, supply and port registers not judged")
    print(f"\n{len(failures)} failed")
    sys.exit(1 if failures else 0)

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

settings = {}
with open(arguments.config) as stream:
    for line in stream:
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
with open(arguments.limits, "rb") as stream:
    limits = tomllib.load(stream)

top_layer = limits["routing"]["top_layer"]
check(settings.get("MAX_ROUTING_LAYER") == top_layer,
      f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, limit {top_layer}")
check(settings.get("MIN_ROUTING_LAYER") == "M2",
      f"MIN_ROUTING_LAYER is {settings.get('MIN_ROUTING_LAYER')}")

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

width = um(die.dx())
height = um(die.dy())
long_side, short_side = (width, height) if arguments.long_axis == "x" else (height, width)
low, high = arguments.aspect
check(low <= long_side / short_side <= high,
      f"die {width:.3f} x {height:.3f} um is {long_side / short_side:.3f}:1 along {arguments.long_axis}, "
      f"range {low:.2f} to {high:.2f}")

area_goals = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
check(len(area_goals) == 1 and width * height <= area_goals[0],
      f"die area {width * height:,.0f} um2, goal {area_goals[0] if area_goals else 'missing'}")

# A top level cuts rows around its macros, so rows are counted by height.
rows = list(block.getRows())
row_levels = {row.getOrigin()[1] for row in rows}
check(len(row_levels) % 2 == 0, f"{len(row_levels)} row levels, an even count")
check(core.yMin() > die.yMin() and core.yMax() < die.yMax(),
      "core rows clear of the north and south die edges")

if arguments.outline_only:
    print("note  outline only: utilization, macros, pins, supply, port registers and scan chains not judged")
    print(f"\n{len(failures)} failed")
    sys.exit(1 if failures else 0)


cell_area = 0
tap_area = 0
unplaced = 0
outside = 0
macros = []
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock():
        macros.append(instance)
        continue
    area = master.getWidth() * master.getHeight()
    if master.getType() == "CORE_WELLTAP" or master.getName().startswith("TAPCELL"):
        tap_area += area
    else:
        cell_area += area
    if not instance.isPlaced():
        unplaced += 1
        continue
    box = instance.getBBox()
    if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin() or box.yMax() > core.yMax():
        outside += 1

core_area = core.dx() * core.dy()
utilization = (cell_area + tap_area) / core_area
check(unplaced == 0, f"{unplaced} unplaced cells")
check(outside == 0, f"{outside} cells outside the core rows")
check(abs(utilization - arguments.utilization) <= 0.05
      and utilization <= float(settings.get("PLACE_DENSITY", 1.0)),
      f"placed utilization {100 * utilization:.1f}%, within 5 points of "
      f"{100 * arguments.utilization:.0f}% and below the placement density")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The tile holds no macro. Any that appears must sit inside the core in R0 or
# MX, on the placement grid.
for instance in macros:
    box = instance.getBBox()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    check(inside and instance.getOrient() in ("R0", "MX") and instance.isFixed(),
          f"macro {instance.getName()} placed, fixed and upright")
print(f"note  {len(macros)} macros")

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

sides = [
    (r"clk|rst_n|scan_en|elem_.*", "west", "M4"),
    (r"drive_.*", "east", "M4"),
    (r"casc_in_.*|scan_in.*", "south", "M5"),
    (r"casc_out_.*|scan_out.*", "north", "M5"),
]
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    bpins = list(bterm.getBPins())
    if not bpins:
        check(False, f"{name} has no pin")
        continue
    box = bpins[0].getBBox()
    layer = bpins[0].getBoxes()[0].getTechLayer().getName()
    if box.xMin() <= die.xMin():
        side = "west"
    elif box.xMax() >= die.xMax():
        side = "east"
    elif box.yMin() <= die.yMin():
        side = "south"
    elif box.yMax() >= die.yMax():
        side = "north"
    else:
        side = "inside"
    pins[name] = (side, layer, (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)

wrong_side = []
for name, (side, layer, _, _) in sorted(pins.items()):
    expected = [(s, l) for pattern, s, l in sides if re.fullmatch(pattern, name)]
    if not expected or expected[0] != (side, layer):
        wrong_side.append(f"{name} on {side} {layer}")
check(not wrong_side, f"pin sides and layers ({len(pins)} pins) {wrong_side[:4]}")

clock_y = pins["clk"][3]
check(abs(clock_y - (die.yMin() + die.yMax()) / 2) <= 0.1 * micron,
      f"clk at {um(clock_y):.3f} um, mid-height {um(die.yMin() + die.yMax()) / 2:.3f} um")

misaligned = []
for name, (side, _, x, _) in pins.items():
    if side != "south":
        continue
    partner = name.replace("casc_in_", "casc_out_").replace("scan_in", "scan_out")
    if partner not in pins or pins[partner][2] != x:
        misaligned.append(name)
check(not misaligned, f"north pins at the x of their south partners {misaligned[:4]}")

# Pins stay clear of the supply straps on their own layer.
straps = []
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for wire in swire.getWires():
            if not wire.isVia():
                straps.append((wire.getTechLayer().getName(), wire.xMin(), wire.yMin(), wire.xMax(), wire.yMax()))
touching = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layer = box.getTechLayer().getName()
            for strap_layer, x_min, y_min, x_max, y_max in straps:
                if strap_layer == layer and box.xMax() > x_min and box.xMin() < x_max \
                        and box.yMax() > y_min and box.yMin() < y_max:
                    touching.append(bterm.getName())
check(not touching, f"signal pins clear of supply straps {touching[:4]}")

supply_pins = {}
for name in ("VDD", "VSS"):
    bterm = block.findBTerm(name)
    layers = {box.getTechLayer().getName() for bpin in (bterm.getBPins() if bterm else [])
              for box in bpin.getBoxes()}
    supply_pins[name] = layers
check(all(layers == {"M6"} for layers in supply_pins.values()), f"supply pins on M6 {supply_pins}")

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

floating = []
for instance in block.getInsts():
    for iterm in instance.getITerms():
        kind = iterm.getSigType()
        if kind in ("POWER", "GROUND"):
            net = iterm.getNet()
            if net is None or net.getSigType() != kind:
                floating.append(f"{instance.getName()}/{iterm.getMTerm().getName()}")
check(not floating, f"every supply pin on its net {floating[:4]}")

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------


def is_flop(instance):
    return instance.getMaster().getName().startswith(("SDFH", "DFF"))


def is_buffer(instance):
    return re.match(r"(BUF|INV|HB)", instance.getMaster().getName()) is not None


def registers_from(net, depth=2):
    found = []
    for iterm in net.getITerms():
        if iterm.getIoType() != "INPUT":
            continue
        instance = iterm.getInst()
        if is_flop(instance) and iterm.getMTerm().getName() == "D":
            found.append(instance)
        elif is_buffer(instance) or (not is_flop(instance) and depth > 0):
            for output in instance.getITerms():
                if output.getIoType() == "OUTPUT" and output.getNet() is not None:
                    found += registers_from(output.getNet(), depth - (0 if is_buffer(instance) else 1))
    return found


def register_to(net, depth=4):
    for iterm in net.getITerms():
        if iterm.getIoType() != "OUTPUT":
            continue
        instance = iterm.getInst()
        if is_flop(instance):
            return instance
        if is_buffer(instance) and depth > 0:
            source = [t for t in instance.getITerms() if t.getIoType() == "INPUT"][0]
            if source.getNet() is not None:
                return register_to(source.getNet(), depth - 1)
    return None


def distance(instance, pin):
    box = instance.getBBox()
    x = (box.xMin() + box.xMax()) / 2
    y = (box.yMin() + box.yMax()) / 2
    return um(math.hypot(x - pin[2], y - pin[3]))


far = []
reach = 0.0
for name, pin in pins.items():
    if not re.match(r"casc_|elem_|drive_|rst_n", name):
        continue
    net = block.findBTerm(name).getNet()
    if pin[0] in ("south", "west"):
        registers = registers_from(net)
    else:
        registers = [r for r in [register_to(net)] if r is not None]
    if not registers:
        far.append(f"{name} has no register")
        continue
    nearest = min(distance(register, pin) for register in registers)
    reach = max(reach, nearest)
    if nearest > arguments.port_register_reach:
        far.append(f"{name} {nearest:.1f} um")
check(not far, f"port registers within {arguments.port_register_reach} um of their pins "
               f"(farthest {reach:.1f} um) {far[:4]}")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

judge_chains()

print(f"\n{len(failures)} failed")
sys.exit(1 if failures else 0)
