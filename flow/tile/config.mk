# ==============================================================================
# config.mk
# OpenROAD flow settings of the tile
# ==============================================================================

# HPG_ROOT, TILE_SOURCES, TILE_SEGMENTS, TILE_PLAN and TILE_M5_STRAPS come from
# mk/tile.mk. The SDC and the grid script read the first and the last.
export HPG_ROOT
export TILE_M5_STRAPS

export PLATFORM               = asap7
export DESIGN_NAME            = hpg_tile
export DESIGN_NICKNAME        = hpg_tile

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

export VERILOG_FILES          = $(TILE_SOURCES)
export VERILOG_TOP_PARAMS     = SEGMENTS $(TILE_SEGMENTS)
export SYNTH_HDL_FRONTEND     = slang
export SDC_FILE               = $(HPG_ROOT)/flow/tile/hpg_tile_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 889

# The platform's default corner is the fast one.
export CORNER                 = WC

# LVT comes first, so flops and clock buffers are LVT and SLVT stays a minority.
export ASAP7_USE_VT           = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) leaves the multipliers far too slow.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_HIERARCHICAL     = 0

# The cosine table is a 256 x 27 ROM, which synthesis turns into gates.
export SYNTH_MEMORY_MAX_BITS  = 8192

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

-include $(TILE_PLAN)/floorplan.mk

export FOOTPRINT_TCL          = $(TILE_PLAN)/pins.tcl
export POST_FLOORPLAN_TCL     = $(HPG_ROOT)/flow/scripts/scan_replace.tcl
export PDN_TCL                = $(HPG_ROOT)/flow/scripts/tile_pdn.tcl

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY          = 0.66
export PRE_GLOBAL_PLACE_TCL   = $(HPG_ROOT)/flow/scripts/port_registers.tcl
export POST_GLOBAL_PLACE_TCL  = $(HPG_ROOT)/flow/tile/post_global_place.tcl
