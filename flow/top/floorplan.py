# ==============================================================================
# floorplan.py
# Top level die, macros, pins and rows
# ==============================================================================

import os
import re

import odb
from openroad import Design, Tech

# ------------------------------------------------------------------------------
# Plan figures in um
# ------------------------------------------------------------------------------

TILES           = 12
SRAM_COLUMNS    = 4
SRAM_ROWS       = 3

COLUMN_CHANNEL  = 5.0
SRAM_GAP        = 0.096
FEED_CHANNEL    = 20.0
EAST_STRIP      = 16.2
CURVE_CLEARANCE = 30.0
SOUTH_BAND      = 10.8
NORTH_BAND      = 15.12
PIN_PITCH       = 0.96

# Rows and M4 tracks coincide every 2.16 um, sites and M5 tracks every
# 0.432 um. The stack starts on both grids, and every tile stays on them only
# when the tile height is a multiple of 2.16 um.
Y_GRID          = 2.16
X_GRID          = 0.432
SRAM_Y_GRID     = 0.048

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(os.environ["FLOORPLAN_IN"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    steps = -(-round(value * 1000) // round(grid * 1000))
    return steps * grid


def snap_down(value, grid):
    return (round(value * 1000) // round(grid * 1000)) * grid


def indexed(master_name, pattern):
    found = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != master_name:
            continue
        match = re.search(pattern, inst.getName())
        if match is None:
            raise SystemExit(f"floorplan: no index in {inst.getName()}")
        found[int(match.group(1))] = inst
    return found


tiles = indexed("hpg_tile", r"g_tile\\?\[(\d+)\\?\]")
coord_rams = indexed("fakeram7_2048x39", r"g_coord\\?\[(\d+)\\?\]")
curve_rams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
if sorted(tiles) != list(range(TILES)) or sorted(coord_rams) != list(range(TILES)) or len(curve_rams) != 1:
    raise SystemExit(f"floorplan: found tiles {sorted(tiles)}, coordinate RAMs {sorted(coord_rams)}, "
                     f"{len(curve_rams)} curve RAM")
curve_ram = curve_rams[0]

tile_master = tiles[0].getMaster()
sram_master = coord_rams[0].getMaster()
tile_width, tile_height = um(tile_master.getWidth()), um(tile_master.getHeight())

# Tiles stack at the height rounded up to the M4 pitch, so that the west and
# east pins of every tile lie on the top's tracks. A tile of a whole number
# of M4 tracks abuts its neighbours. Any other leaves a gap of less than one
# track, which the cascade and scan nets cross on M5.
tile_pitch = snap_up(tile_height, SRAM_Y_GRID)
sram_width, sram_height = um(sram_master.getWidth()), um(sram_master.getHeight())
curve_width, curve_height = um(curve_ram.getMaster().getWidth()), um(curve_ram.getMaster().getHeight())

site = None
for lib in design.getDb().getLibs():
    site = site or lib.findSite("asap7sc7p5t")
site_width, row_height = um(site.getWidth()), um(site.getHeight())

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

array_width = SRAM_COLUMNS * sram_width + (SRAM_COLUMNS - 1) * COLUMN_CHANNEL
array_height = SRAM_ROWS * sram_height
tile_x = snap_up(array_width + FEED_CHANNEL, X_GRID)
strip_x = tile_x + tile_width
die_width = snap_up(strip_x + EAST_STRIP, X_GRID)
feed_x = snap_up(array_width, site_width)

# The control region lies beside tiles 0 and 1 under the SRAM array. When the
# array is taller than the other ten tiles, the north band widens over the
# stack, otherwise the array ends level with tile 11.
tile_y = snap_up(SOUTH_BAND, Y_GRID)
stack_top = tile_y + TILES * tile_pitch
array_bottom = snap_up(max(tile_y + 2 * tile_pitch, stack_top - array_height), SRAM_Y_GRID)
array_top = snap_up(array_bottom + (SRAM_ROWS - 1) * (sram_height + SRAM_GAP), SRAM_Y_GRID) + sram_height
north_y = max(stack_top, array_top)
die_height = snap_up(north_y + NORTH_BAND, Y_GRID)

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {die_width:.3f} {die_height:.3f}}} "
    f"-core_area {{0 0 {die_width:.3f} {die_height:.3f}}} -site {site.getName()}")
design.evalTclString(f"source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl")

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    inst.setPlacementStatus("FIRM")


# Tiles stack from south to north and abut, so cascade and scan pins meet.
for index, tile in tiles.items():
    place(tile, tile_x, tile_y + index * tile_pitch, "R0")

# Coordinate RAMs are mirrored so that their pins face east. Each row of
# four serves four tiles, the lowest tile taking the east column. Rows sit
# on the M4 pitch, which puts every pin on a track, and two tracks apart,
# because the lowest read data pin of an SRAM lies on its south edge and
# broke the M4 spacing to the SRAM below when the rows abutted.
for index, ram in coord_rams.items():
    row = index // SRAM_COLUMNS
    column = SRAM_COLUMNS - 1 - index % SRAM_COLUMNS
    x = column * (sram_width + COLUMN_CHANNEL)
    y = snap_up(array_bottom + row * (sram_height + SRAM_GAP), SRAM_Y_GRID)
    place(ram, x, y, "MY")

# The curve RAM hangs under the SRAM array with its pins facing the blend
# logic, which sits between it and the tile stack.
curve_x = snap_down(tile_x - CURVE_CLEARANCE - curve_width, X_GRID)
curve_y = snap_down(array_bottom - SRAM_GAP - curve_height, SRAM_Y_GRID)
place(curve_ram, curve_x, curve_y, "MY")

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows only where cells belong: the south and north bands, the control
# region, the feed channel beside the SRAM array and the east strip. The
# channels between SRAM columns stay without rows. The outermost rows are
# left out, because rails on the die edge lose their vias.
def spans(y):
    top = y + row_height
    if y < 2 * row_height or top > die_height - 2 * row_height:
        return []
    if y < tile_y or y >= north_y:
        return [(0.0, die_width)]
    west = 0.0 if top <= array_bottom else feed_x
    if top <= stack_top:
        return [(west, tile_x), (snap_up(strip_x, site_width), die_width)]
    return [(west, die_width)]


for row in list(block.getRows()):
    y = um(row.getOrigin()[1])
    orient = row.getOrient()
    name = row.getName()
    odb.dbRow_destroy(row)
    for part, (left, right) in enumerate(spans(y)):
        sites = int(round((right - left) / site_width))
        if sites <= 0:
            continue
        odb.dbRow_create(block, f"{name}_{part}", site, to_dbu(left), to_dbu(y), orient,
                         "HORIZONTAL", sites, site.getWidth())

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_offset(master, name):
    box = master.findMTerm(name).getBBox()
    return um(box.xMin() + box.xMax()) / 2, um(box.yMin() + box.yMax()) / 2


def put(name, layer, x, y):
    size = "0.048 0.024" if layer == "M4" else "0.024 0.048"
    design.evalTclString(
        f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
        f"-pin_size {{{size}}} -force_to_die_boundary")


# East: each tile's drive port level with its own drive pins
for index in range(TILES):
    base = tile_y + index * tile_pitch
    put(f"drive_valid[{index}]", "M4", die_width, base + pin_offset(tile_master, "drive_valid")[1])
    for bit in range(6):
        y = base + pin_offset(tile_master, f"drive_code[{bit}]")[1]
        put(f"drive_code[{6 * index + bit}]", "M4", die_width, y)

# South and north: scan ports in line with the stack's own scan pins
scan_in_x = [tile_x + pin_offset(tile_master, f"scan_in[{bit}]")[0] for bit in range(8)]
scan_out_x = [tile_x + pin_offset(tile_master, f"scan_out[{bit}]")[0] for bit in range(8)]
for bit in range(8):
    put(f"scan_in[{bit}]", "M5", scan_in_x[bit], 0.0)
    put(f"scan_out[{bit}]", "M5", scan_out_x[bit], die_height)
put("scan_in[8]", "M5", max(scan_in_x) + PIN_PITCH, 0.0)
put("scan_out[8]", "M5", max(scan_out_x) + PIN_PITCH, die_height)

# North: the trigger above the feed channel, the register port over the
# SRAM array
put("refresh_trigger", "M5", feed_x + FEED_CHANNEL / 2, die_height)

north = ["cfg_clk", "cfg_rst_n", "reg_req", "reg_write"]
north += [f"reg_addr[{bit}]" for bit in range(12)]
north += [f"reg_wdata[{bit}]" for bit in range(32)]
north += ["reg_ack"] + [f"reg_rdata[{bit}]" for bit in range(32)]
start = (array_width - (len(north) - 1) * PIN_PITCH) / 2
for position, name in enumerate(north):
    put(name, "M5", start + position * PIN_PITCH, die_height)

# West: clock, reset and test controls on the edge of the control region
west = ["scan_en", "rst_n", "clk", "test_mode"]
middle = snap_down((tile_y + array_bottom) / 2, SRAM_Y_GRID)
for position, name in enumerate(west):
    put(name, "M4", 0.0, middle + (position - 2) * 4 * PIN_PITCH)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

unplaced = [term.getName() for term in block.getBTerms()
            if not any(pin.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED", "COVER") for pin in term.getBPins())]
if unplaced:
    raise SystemExit(f"floorplan: ports without a place: {unplaced}")

design.writeDef(os.environ["FLOORPLAN_OUT"])

figures = [
    ("die width", die_width), ("die height", die_height),
    ("tile", f"{tile_width:.3f} x {tile_height:.3f}"), ("tile pitch", tile_pitch),
    ("tile stack x", tile_x), ("tile stack y", tile_y), ("stack top", stack_top),
    ("SRAM array width", array_width), ("SRAM array bottom", array_bottom),
    ("SRAM array top", array_top), ("north band y", north_y),
    ("feed channel x", feed_x), ("east strip x", strip_x), ("curve RAM x", curve_x), ("curve RAM y", curve_y),
]
with open(os.environ["FLOORPLAN_REPORT"], "w") as report:
    for name, value in figures:
        text = f"{value:.3f}" if isinstance(value, float) else value
        report.write(f"{name:<20} {text}\n")
