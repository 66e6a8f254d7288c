# ==============================================================================
# tile_floorplan.py
# Tile outline and pin plan from the netlist
# ==============================================================================

import argparse
import json
import math
import os
import re

from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--utilization", type=float, default=0.58)
parser.add_argument("--aspect", type=float, default=2.0)
parser.add_argument("--chains", type=int, default=8)
parser.add_argument("--m5-straps", default="0.300 0.120 0.072 5.400",
                    help="offset, width, spacing and pitch of the M5 supply straps")
parser.add_argument("--tap-distance", type=float, default=25.0)
arguments = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(arguments.odb)
block = design.getBlock()
database = block.getDb()
micron = block.getDbUnitsPerMicron()


def area_of(master):
    return master.getWidth() * master.getHeight() / micron / micron


def twin(master_name, family):
    vt = master_name.rsplit("_", 1)[1]
    return database.findMaster(f"{family}_ASAP7_75t_{vt}")


# ------------------------------------------------------------------------------
# Cell area after scan insertion
# ------------------------------------------------------------------------------

# Flops are counted at the size of their scan twin, since the swap comes after
# the outline is fixed.
cell_area = 0.0
flops = 0
clock_gates = 0
cells = 0
for instance in block.getInsts():
    master = instance.getMaster()
    name = master.getName()
    cells += 1
    if name.startswith("DFFHQN"):
        flops += 1
        cell_area += area_of(twin(name, "SDFHx1"))
    else:
        if name.startswith("ICG"):
            clock_gates += 1
        cell_area += area_of(master)

lockup = database.findMaster("DLLx1_ASAP7_75t_L")
port_buffer = database.findMaster("BUFx2_ASAP7_75t_L")
tap = database.findMaster("TAPCELL_ASAP7_75t_L")
ports = len(list(block.getBTerms()))
cell_area += arguments.chains * area_of(lockup) + ports * area_of(port_buffer)

site = None
for library in database.getLibs():
    for candidate in library.getSites():
        if candidate.getName() == "asap7sc7p5t":
            site = candidate
site_width = site.getWidth() / micron
row_height = site.getHeight() / micron

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# An even row count puts the same rail on the north and south edges of the
# core. The core stops two rows short of the north and south die edges and ten
# sites short of the west and east, because the grid drops the vias of a rail
# that lies on the die edge and turns rail ends there into pins. The row count
# is the even one that brings the die nearest 2:1 at the target utilization,
# with taps counted as sign-off counts them. The die height is also kept to a
# multiple of 2.16 um (eight rows, 45 M4 tracks), so that every tile stacked
# at the top has its M4 pins on the top's tracks.
margin_y = 2 * row_height
margin_x = 10 * site_width


def outline(rows):
    height = rows * row_height
    die_width = math.ceil(arguments.aspect * (height + 2 * margin_y) / site_width) * site_width
    width = die_width - 2 * margin_x
    taps = rows * (2 + math.ceil(width / arguments.tap_distance)) * area_of(tap)
    return die_width, width, height, taps, (cell_area + taps) / (width * height)


rows = min(range(4, 2000, 8), key=lambda count: abs(outline(count)[4] - arguments.utilization))
die_width, width, height, tap_area, utilization = outline(rows)
width_dbu = round(die_width * micron)
height_dbu = round((height + 2 * margin_y) * micron)
core_x_dbu = round(margin_x * micron)

# ------------------------------------------------------------------------------
# Pin tracks
# ------------------------------------------------------------------------------

m4 = database.getTech().findLayer("M4")
m5 = database.getTech().findLayer("M5")
strap_offset, strap_width, strap_spacing, strap_pitch = (
    round(float(value) * micron) for value in arguments.m5_straps.split())
strap_span = 2 * strap_width + strap_spacing
clearance = 3 * m5.getPitch()


def clear_of_straps(x):
    phase = (x - core_x_dbu - strap_offset) % strap_pitch
    return clearance < phase - strap_span and phase < strap_pitch - clearance


def nearest(targets, candidates, spacing):
    """Map each target to the nearest free candidate at least spacing away."""
    chosen = []
    for target in targets:
        best = min((c for c in candidates
                    if all(abs(c - taken) >= spacing for taken in chosen)),
                   key=lambda c: abs(c - target))
        chosen.append(best)
    return chosen


edge_margin = 2 * micron
vertical_tracks = [x for x in range(m5.getOffset(), width_dbu, m5.getPitch())
                   if edge_margin <= x <= width_dbu - edge_margin and clear_of_straps(x)]
horizontal_tracks = [y for y in range(m4.getOffset(), height_dbu, m4.getPitch())
                     if edge_margin <= y <= height_dbu - edge_margin]

# ------------------------------------------------------------------------------
# Pin groups
# ------------------------------------------------------------------------------

names = sorted(bterm.getName() for bterm in block.getBTerms())


def bus(prefix):
    found = [n for n in names if re.fullmatch(re.escape(prefix) + r"(\[\d+\])?", n)]
    return sorted(found, key=lambda n: int(re.search(r"\[(\d+)\]", n).group(1)) if "[" in n else -1)


scan_in = bus("scan_in")
scan_out = bus("scan_out")
cascade_in = bus("casc_in_data") + bus("casc_in_valid")
cascade_out = bus("casc_out_data") + bus("casc_out_valid")
west = (bus("elem_x") + bus("elem_y") + bus("elem_r") + bus("elem_valid") + bus("elem_first")
        + bus("rst_n") + bus("scan_en"))
west_low = west[:len(west) // 2]
west_high = west[len(west) // 2:]
east = bus("drive_code") + bus("drive_valid")

placed = set(scan_in + scan_out + cascade_in + cascade_out + west + east + ["clk"])
missing = set(names) - placed
if missing:
    raise SystemExit(f"tile_floorplan: ports without a side: {sorted(missing)}")

# ------------------------------------------------------------------------------
# North and south edges
# ------------------------------------------------------------------------------

# Each chain owns one eighth of the width, with its input and output pins at
# the middle of that strip. Cascade bits are spread evenly between them. North
# pins sit at the x of their south partner, so stacked tiles join by abutment.
pin_spacing = 4 * m5.getPitch()
chain_x = nearest([round((chain + 0.5) * width_dbu / arguments.chains)
                   for chain in range(arguments.chains)], vertical_tracks, pin_spacing)
free_tracks = [x for x in vertical_tracks if all(abs(x - c) >= pin_spacing for c in chain_x)]
step = (width_dbu - 2 * edge_margin) / len(cascade_in)
cascade_x = nearest([round(edge_margin + (index + 0.5) * step) for index in range(len(cascade_in))],
                    free_tracks, pin_spacing)

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------

# The clock pin sits at mid-height with two free tracks either side.
middle = min(horizontal_tracks, key=lambda y: abs(y - height_dbu // 2))
west_spacing = (height_dbu - 2 * edge_margin) / (len(west_low) + len(west_high) + 2)
west_targets = [middle - round((index + 1) * west_spacing) for index in range(len(west_low))][::-1]
west_targets += [middle + round((index + 1) * west_spacing) for index in range(len(west_high))]
west_y = nearest(west_targets, [y for y in horizontal_tracks if abs(y - middle) > 2 * m4.getPitch()],
                 2 * m4.getPitch())

east_pitch = 2 * micron
east_y = nearest([middle + round((index - (len(east) - 1) / 2) * east_pitch) for index in range(len(east))],
                 horizontal_tracks, 2 * m4.getPitch())

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

pin_length = 0.2
pins = []


def pin(name, layer, x, y):
    width = (m4 if layer == "M4" else m5).getWidth() / micron
    size = (pin_length, width) if layer == "M4" else (width, pin_length)
    pins.append((name, layer, x / micron, y / micron, size))


pin("clk", "M4", 0, middle)
for name, y in zip(west, west_y):
    pin(name, "M4", 0, y)
for name, y in zip(east, east_y):
    pin(name, "M4", width_dbu, y)
for south, north, x in zip(scan_in, scan_out, chain_x):
    pin(south, "M5", x, 0)
    pin(north, "M5", x, height_dbu)
for south, north, x in zip(cascade_in, cascade_out, cascade_x):
    pin(south, "M5", x, 0)
    pin(north, "M5", x, height_dbu)

os.makedirs(arguments.out, exist_ok=True)
with open(os.path.join(arguments.out, "pins.tcl"), "w") as stream:
    stream.write("# Pin placement written by tile_floorplan.py\n\n")
    for name, layer, x, y, (size_x, size_y) in pins:
        stream.write(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
                     f"-pin_size {{{size_x:.3f} {size_y:.3f}}} -force_to_die_boundary\n")

with open(os.path.join(arguments.out, "floorplan.mk"), "w") as stream:
    stream.write("# Outline written by tile_floorplan.py\n")
    stream.write(f"export DIE_AREA  = 0 0 {width_dbu / micron:.3f} {height_dbu / micron:.3f}\n")
    stream.write(f"export CORE_AREA = {margin_x:.3f} {margin_y:.3f} {margin_x + width:.3f} "
                 f"{margin_y + height:.3f}\n")

plan = {
    "cells": cells,
    "flops": flops,
    "clock_gates": clock_gates,
    "cell_area_um2": round(cell_area, 2),
    "tap_area_um2": round(tap_area, 2),
    "width_um": width_dbu / micron,
    "height_um": height_dbu / micron,
    "core_width_um": round(width, 3),
    "core_height_um": round(height, 3),
    "rows": rows,
    "utilization": round(utilization, 4),
    "chains": arguments.chains,
    "chain_x_um": [x / micron for x in chain_x],
    "pins": {name: {"layer": layer, "x": x, "y": y} for name, layer, x, y, _ in pins},
}
with open(os.path.join(arguments.out, "plan.json"), "w") as stream:
    json.dump(plan, stream, indent=1)

print(f"tile_floorplan: {cells} cells, {flops} flops, {cell_area:.1f} um2 with scan and taps "
      f"{tap_area:.1f} um2, outline {width_dbu / micron:.3f} x {height_dbu / micron:.3f} um ({rows} rows), "
      f"utilization {plan['utilization']:.3f}")
