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
NORTH_BAND      = 10.8
PIN_PITCH       = 0.96

# Rows of the control region in um2: the top's own logic of 1,120 um2 that
# run 09 placed there, at 50% utilization. Rows are cut 2 um from every
# macro edge (MACRO_ROWS_HALO_X and _Y of the flow).
CONTROL_ROWS    = 2240.0
MACRO_HALO      = 2.0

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
tile_x = snap_up(array_width + FEED_CHANNEL, X_GRID)
strip_x = tile_x + tile_width
die_width = snap_up(strip_x + EAST_STRIP, X_GRID)
feed_x = snap_up(array_width, site_width)

# The SRAM columns and the feed channel fill the width west of the stack, so
# the curve RAM stands on the south edge under the SRAM array and sets the
# height of the control region beside it. The array above it then sets the
# die height. The stack, which is shorter, starts at the south band beside
# the control region, so that the clock hub of tiles 0 to 2 stays near the
# control region's registers. The height that it leaves lies above tile 11.
curve_y = 0.0
array_bottom = snap_up(curve_y + curve_height + SRAM_GAP, SRAM_Y_GRID)
array_top = snap_up(array_bottom + (SRAM_ROWS - 1) * (sram_height + SRAM_GAP), SRAM_Y_GRID) + sram_height
tile_y = snap_up(SOUTH_BAND, Y_GRID)
stack_top = tile_y + TILES * tile_pitch
die_height = snap_up(max(array_top, stack_top + NORTH_BAND), Y_GRID)
north_y = die_height - NORTH_BAND

# The control region is as tall as the band under the array and as wide as
# its rows and the curve RAM with its halo need. It ends at the stack.
control_height = array_bottom - MACRO_HALO - 2 * row_height
control_width = CONTROL_ROWS / control_height + curve_width + 2 * MACRO_HALO
control_x = snap_down(tile_x - control_width, X_GRID)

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

# The curve RAM stands on the south edge with its pins facing the blend
# logic, which sits between it and the tile stack.
curve_x = snap_down(tile_x - CURVE_CLEARANCE - curve_width, X_GRID)
place(curve_ram, curve_x, curve_y, "MY")

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows only where cells belong: the control region under the SRAM array,
# the feed channel, the south band under the stack, the east strip and the
# north band under the north edge. The channels between SRAM columns and the
# die between tile 11 and the north band stay without rows, so that the own
# logic stays in the regions sized for it. The outermost rows are left out,
# because rails on the die edge lose their vias.
def spans(y):
    top = y + row_height
    if y < 2 * row_height or top > die_height - 2 * row_height:
        return []
    west = control_x if top <= array_bottom - MACRO_HALO else feed_x
    if y < tile_y or y >= north_y:
        return [(west, die_width)]
    if top > stack_top:
        return [(west, tile_x)]
    return [(west, tile_x), (snap_up(strip_x, site_width), die_width)]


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

# South and north: the stack's chains in line with its own scan pins
scan_in_x = [tile_x + pin_offset(tile_master, f"scan_in[{bit}]")[0] for bit in range(8)]
scan_out_x = [tile_x + pin_offset(tile_master, f"scan_out[{bit}]")[0] for bit in range(8)]
for bit in range(8):
    put(f"scan_in[{bit}]", "M5", scan_in_x[bit], 0.0)
    put(f"scan_out[{bit}]", "M5", scan_out_x[bit], die_height)

# South: chain 8 (clk) under the rows east of the curve RAM, where the blend
# and sequencer flops sit, and chain 9 (cfg_clk) under the register port
# west of it
compute_x = snap_down((curve_x + curve_width + tile_x) / 2, X_GRID)
config_x = snap_down((control_x + curve_x) / 2, X_GRID)
for bit, x in ((8, compute_x), (9, config_x)):
    put(f"scan_in[{bit}]", "M5", x - PIN_PITCH / 2, 0.0)
    put(f"scan_out[{bit}]", "M5", x + PIN_PITCH / 2, 0.0)

# North: the trigger above the feed channel and the register port west of it,
# over the eastern SRAM columns. Their nets then run south over the SRAMs and
# the feed channel. Pins over the stack had their nets buffered across it
# from the east strip, where no horizontal layer is free.
trigger_x = feed_x + FEED_CHANNEL / 2
put("refresh_trigger", "M5", trigger_x, die_height)

north = ["cfg_clk", "cfg_rst_n", "reg_req", "reg_write"]
north += [f"reg_addr[{bit}]" for bit in range(12)]
north += [f"reg_wdata[{bit}]" for bit in range(32)]
north += ["reg_ack"] + [f"reg_rdata[{bit}]" for bit in range(32)]
for position, name in enumerate(north):
    put(name, "M5", trigger_x - (position + 1) * PIN_PITCH, die_height)

# West: clock, reset and test controls at the middle of the control region
west = ["scan_en", "rst_n", "clk", "test_mode"]
middle = snap_down(array_bottom / 2, SRAM_Y_GRID)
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
    ("die area", die_width * die_height), ("aspect ratio", die_height / die_width),
    ("tile", f"{tile_width:.3f} x {tile_height:.3f}"), ("tile pitch", tile_pitch),
    ("tile stack x", tile_x), ("tile stack y", tile_y), ("stack top", stack_top),
    ("north band y", north_y), ("tile 11 to north edge", die_height - stack_top),
    ("SRAM array width", array_width), ("SRAM array bottom", array_bottom),
    ("SRAM array top", array_top), ("feed channel x", feed_x), ("east strip x", strip_x),
    ("control region x", control_x), ("control width", tile_x - control_x),
    ("control height", control_height), ("curve RAM x", curve_x), ("curve RAM y", curve_y),
]
with open(os.environ["FLOORPLAN_REPORT"], "w") as report:
    for name, value in figures:
        text = f"{value:.3f}" if isinstance(value, float) else value
        report.write(f"{name:<20} {text}\n")
