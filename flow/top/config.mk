# ==============================================================================
# config.mk
# OpenROAD-flow-scripts settings of the top level
# ==============================================================================

export DESIGN_NAME     = hpg_top
export DESIGN_NICKNAME = hpg_top
export PLATFORM        = asap7

export HPG_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export TOP_FLOW  = $(HPG_ROOT)/flow/top

# ------------------------------------------------------------------------------
# Sources and views
# ------------------------------------------------------------------------------

# The tile is a hardened macro here: its RTL is left out and its Liberty
# view makes it a black box in synthesis.
TOP_RTL = hpg_sync hpg_reset_sync hpg_clock_gate hpg_coord_ram hpg_curve_ram \
          hpg_regport hpg_reg_target hpg_regs hpg_sequencer hpg_blend \
          hpg_cascade_src hpg_top
TOP_RTL_DIR ?= $(HPG_ROOT)/rtl
export VERILOG_FILES ?= $(foreach module,$(TOP_RTL),$(TOP_RTL_DIR)/$(module).sv)
export SYNTH_HDL_FRONTEND = slang

# The top passes SEGMENTS to each tile, while the tile's Liberty view, which
# stands for the tile hardened at its default of 32, has no parameters. The
# override is dropped there, so the instances keep the module name hpg_tile.
# top-synth refuses VERILOG_TOP_PARAMS, so the top is synthesized at its
# default SEGMENTS of 32, the tile's.
export SYNTH_SLANG_ARGS = -Wno-undefined-param-override

export SDC_FILE = $(TOP_FLOW)/hpg_top_flow.sdc

# The flow reads the synthesis target from a -period in SDC_FILE, which the
# flow SDC takes from the functional file. Without it ABC maps for area.
export ABC_CLOCK_PERIOD_IN_PS = 889

# Tile views come from the routed tile (TOP_TILE = routed) or from the top's
# own abstract of the placed tile. The abstract has no GDS.
export TOP_TILE ?= abstract
ifeq ($(TOP_TILE),routed)
export TILE_VIEWS     ?= $(HPG_ROOT)/build/tile/views
export ADDITIONAL_GDS  = $(TILE_VIEWS)/hpg_tile.gds
else
export TILE_VIEWS     ?= $(HPG_ROOT)/build/top/tile_abstract
export GDS_ALLOW_EMPTY = fakeram.*|hpg_tile
endif
TILE_SLOW_LIB = $(TILE_VIEWS)/hpg_tile_ss.lib
TILE_FAST_LIB = $(TILE_VIEWS)/hpg_tile_ff.lib
SRAMS = fakeram7_2048x39 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TILE_VIEWS)/hpg_tile.lef
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_SLOW_LIB)

# ------------------------------------------------------------------------------
# Corners and libraries
# ------------------------------------------------------------------------------

# Flops and clock buffers take the first flavour. Synthesis maps to LVT and
# RVT alone (mk/top.mk bars SLVT there), so SLVT enters only where repair
# swaps a cell on a failing path.
export ASAP7_USE_VT ?= LVT RVT SLVT
export CORNER        = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_FAST_LIB)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Without the platform's adder map ABC builds its own adders. The stock
# FAx1 ripple chains left the blend multiply 150 ps short after placement.
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 0
export ADDER_MAP_FILE     =

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Die, rows, macros and pins come from the floorplan script, which the hook
# runs on the very netlist that the floorplan step reads.
export FLOORPLAN_DEF     ?= $(RESULTS_DIR)/hpg_top_floorplan.def
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/pre_floorplan.tcl
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export PDN_TCL            = $(TOP_FLOW)/pdn.tcl

# Flops become scan flops before the grid is built, and are stitched after
# global placement.
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The east strip is blocked during global placement and then takes the
# drive port buffers alone. At a density of 0.55 the placer spread the blend
# logic so far that its queue paths missed by 1 ns before repair. At 0.75
# they missed by 270 ps.
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
export GPL_TIMING_DRIVEN      = 1
export PLACE_DENSITY          = 0.75

# Detailed routing lengthened long feed-channel nets past the 320 ps slew
# limit that repair had just met, so repair keeps a fifth in hand and
# post_resize.tcl breaks every net longer than 120 um.
export SLEW_MARGIN            = 20
export POST_RESIZE_TCL        = $(TOP_FLOW)/post_resize.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# pre_cts.tcl places the trunk, the tile spine and the taps, and hands the
# tap nets to the builder, which fills in only the register groups below
# them with clusters of at most ten flops within 30 um. Clock net repair is
# left out, because its wire buffers unbalanced the taps.
export CTS_ARGS               = -sink_clustering_enable \
                                -sink_clustering_size 10 -sink_clustering_max_diameter 30 \
                                -buf_list BUFx16f_ASAP7_75t_L -distance_between_buffers 100
export PRE_CTS_TCL            = $(TOP_FLOW)/pre_cts.tcl

# Timing is repaired in POST_CTS_TCL, after the SDC has been read again with
# the tree in place, because the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW)/post_cts.tcl
export TOP_FLOW_SDC           = $(TOP_FLOW)/hpg_top_flow.sdc

# Detailed routing took 46 ps from the row copy enables of the SRAM write
# data in run 09 (+11.9 ps at global route, -34.6 ps routed), so setup
# repair works to 50 ps.
export SETUP_SLACK_MARGIN     = 50
export HOLD_SLACK_MARGIN      = 10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop analysis
# of the final report (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/layer_rc.tcl
