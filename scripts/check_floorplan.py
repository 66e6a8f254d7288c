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

scan_flops = {instance.getName() for instance in block.getInsts()
              if instance.getMaster().getName().startswith("SDFH")}
plain_flops = [instance.getName() for instance in block.getInsts()
               if instance.getMaster().getName().startswith("DFF")]
check(not plain_flops, f"no flop without scan {plain_flops[:4]}")


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.getIoType() == "INPUT"]


def follow(net, pin_name):
    """The single input pin of the given name on net, seen through buffers."""
    for iterm in loads(net):
        instance = iterm.getInst()
        if iterm.getMTerm().getName() == pin_name:
            return iterm
        if instance.getMaster().getName().startswith("BUF"):
            output = instance.findITerm("Y")
            if output.getNet() is not None:
                found = follow(output.getNet(), pin_name)
                if found is not None:
                    return found
    return None


clock_net = block.findBTerm("clk").getNet()
stitched = set()
lengths = []
for chain in range(arguments.chains):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    length = 0
    problem = None
    while True:
        si = follow(net, "SI")
        if si is None:
            break
        instance = si.getInst()
        if instance.getName() in stitched:
            problem = f"loops at {instance.getName()}"
            break
        stitched.add(instance.getName())
        length += 1
        net = instance.findITerm("QN").getNet()
    latch = follow(net, "D")
    if problem is None:
        if latch is None or not latch.getInst().getMaster().getName().startswith("DLL"):
            problem = "does not end on a lockup latch"
        elif latch.getInst().findITerm("CLK").getNet() != clock_net:
            problem = "lockup latch not on clk"
        else:
            out_net = latch.getInst().findITerm("Q").getNet()
            reached = {b.getName() for b in out_net.getBTerms()}
            for iterm in loads(out_net):
                if iterm.getInst().getMaster().getName().startswith("BUF"):
                    reached |= {b.getName() for b in iterm.getInst().findITerm("Y").getNet().getBTerms()}
            if f"scan_out[{chain}]" not in reached:
                problem = f"does not reach scan_out[{chain}]"
    check(problem is None and length > 0, f"chain {chain}: {length} flops {problem or ''}")
    lengths.append(length)

check(stitched == scan_flops, f"{len(stitched)} of {len(scan_flops)} scan flops on a chain")
if lengths:
    check(max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")

print(f"\n{len(failures)} failed")
sys.exit(1 if failures else 0)
