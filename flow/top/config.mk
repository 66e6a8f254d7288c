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
export VERILOG_FILES ?= $(foreach module,$(TOP_RTL),$(HPG_ROOT)/rtl/$(module).sv)
export SYNTH_HDL_FRONTEND = slang

export SDC_FILE = $(HPG_ROOT)/constraints/hpg_top_func.sdc

# Tile views come from the tile flow, or from the top's own abstract of a
# tile database while the tile flow has none.
export TILE_VIEWS ?= $(HPG_ROOT)/build/top/tile_abstract
SRAMS = fakeram7_2048x39 fakeram_256x64

export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
                         $(TILE_VIEWS)/hpg_tile.lef
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/hpg_tile_SS.lib

# ------------------------------------------------------------------------------
# Corners and libraries
# ------------------------------------------------------------------------------

# Flops and clock buffers take the first flavour. SLVT is kept out.
export ASAP7_USE_VT ?= LVT RVT
export CORNER        = WC

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/hpg_tile_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TILE_VIEWS)/hpg_tile_FF.lib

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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The east strip is blocked during global placement and then takes the
# drive port buffers alone.
export PRE_GLOBAL_PLACE_TCL   = $(TOP_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL  = $(TOP_FLOW)/post_global_place.tcl
export GPL_TIMING_DRIVEN      = 1
export PLACE_DENSITY          = 0.55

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
