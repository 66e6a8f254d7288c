# ==============================================================================
# config.mk
# OpenROAD flow settings of the tile
# ==============================================================================

# HPG_ROOT, TILE_SOURCES, TILE_SEGMENTS, TILE_PLAN, TILE_M5_STRAPS,
# TILE_M5_INFILL, TILE_CLOCK and TILE_CORNERS come from mk/tile.mk. The SDC and
# the grid script read the first and the M5 straps.
export HPG_ROOT
export TILE_M5_STRAPS
export TILE_M5_INFILL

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

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------

# Synthesis and placement work at SS alone. From the clock tree on, the flow
# repairs setup at SS and hold at FF in one session.
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES)
ifneq ($(TILE_CORNERS),)
export CORNERS                = $(TILE_CORNERS)
endif

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

export PRE_CTS_TCL            = $(HPG_ROOT)/flow/tile/pre_cts.tcl
export TILE_CLOCK            ?= branch

ifeq ($(TILE_CLOCK),trunk)
# clock_tree.tcl builds the whole tree in PRE_CTS_TCL. The builder is then
# given the clock port's net, which only feeds the root, so it adds nothing.
# The tree's buffers are SLVT, which takes about 20 ps off the insertion at SS
# for some 20 cells. Clock gates stay LVT, as every sequential cell does.
export CTS_ARGS               = -clk_nets clk -apply_ndr none
export TILE_GATE_SIZES        = 12 ICGx4_ASAP7_75t_L 28 ICGx8DC_ASAP7_75t_L
export TILE_LEAF_LOAD         = 16
export TILE_EDGE_ROWS         = u_cascade.south_* u_cascade.casc_out_*
export TILE_TRUNK_LOAD        = 8
export TILE_ROOT_BUFFER       = BUFx16f_ASAP7_75t_SL
export TILE_TRUNK_BUFFER      = BUFx16f_ASAP7_75t_SL
export TILE_LEAF_BUFFER       = BUFx12_ASAP7_75t_SL
export TILE_MAX_FANOUT        = 40
else
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                -buf_list BUFx12_ASAP7_75t_L
export TILE_CASCADE_LEAVES    = 4
endif

# Timing is repaired in POST_CTS_TCL, after the SDC has been read again with
# the tree in place, because the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(HPG_ROOT)/flow/tile/post_cts.tcl
export TILE_FLOW_SDC          = $(HPG_ROOT)/flow/tile/hpg_tile_flow.sdc

# On the early branch the cascade input registers launch about 50 ps early at
# FF, and their paths into the configuration registers lost up to 13 ps of hold
# slack between global and detailed routing. The hold margin covers that drift.
# The trunk tree's margin also covers the 4 to 6 ps of hold that a block loses
# in flat timing at the top.
export SETUP_SLACK_MARGIN     = 10
ifeq ($(TILE_CLOCK),trunk)
export HOLD_SLACK_MARGIN      = 25
else
export HOLD_SLACK_MARGIN      = 18
endif

# The cascade inputs' delay chains are kept from the tree on. Kept so, they
# lost at most 2.7 ps of hold at FF to routing, and up to 10.7 ps of setup at
# SS (first build of run tile_10). post_cts.tcl therefore trades their hold
# above this margin for setup, where setup is the smaller slack.
export TILE_CASCADE_HOLD_MARGIN = 20

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export POST_GLOBAL_ROUTE_TCL  = $(HPG_ROOT)/flow/tile/post_grt.tcl

# An iteration of the router takes about seven minutes here. A marker left
# after ten fails sign-off, because the tile has no post-route ECO stage.
export DETAILED_ROUTE_END_ITERATION = 10

# The router spaces V1 cuts by the technology LEF alone, which allows corner
# spacings that the deck's V1.S.2 rejects. Cells' own V1 cuts get keep-outs
# for the detailed route only.
export PRE_DETAIL_ROUTE_TCL   = $(HPG_ROOT)/flow/tile/pre_route.tcl
export POST_DETAIL_ROUTE_TCL  = $(HPG_ROOT)/flow/tile/post_route.tcl
