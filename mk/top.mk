# ==============================================================================
# top.mk
# Top level flow targets
# ==============================================================================

TOP_THREADS ?= 4
TOP_VARIANT ?= base
TOP_WORK    := $(CURDIR)/build/top
TOP_RESULTS  = build/top/results/asap7/hpg_top/$(TOP_VARIANT)
TOP_REPORTS  = build/top/reports/asap7/hpg_top/$(TOP_VARIANT)
TOP_LOGS     = build/top/logs/asap7/hpg_top/$(TOP_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the addition goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
           NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           $(TOP_ORFS_VARS)

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

# Abstract of a tile database, written one corner per session.
TILE_ODB      ?= build/tile/results/asap7/hpg_tile/base/3_place.odb
TILE_ABSTRACT := build/top/tile_abstract

$(TILE_ABSTRACT)/hpg_tile_SS.lib: $(TILE_ODB) flow/top/tile_abstract.tcl flow/top/tile_model.sdc
	@mkdir -p $(TILE_ABSTRACT)
	for corner in FF TT SS; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(TILE_ABSTRACT) TILE_ODB=$(TILE_ODB) \
	  ABSTRACT_LEF=$$([ $$corner = SS ] && echo $(TILE_ABSTRACT)/hpg_tile.lef) \
	  openroad -exit -no_splash flow/top/tile_abstract.tcl \
	    > $(TILE_ABSTRACT)/abstract_$$corner.log 2>&1 || exit 1; \
	done

.PHONY: top-tile-abstract
top-tile-abstract: $(TILE_ABSTRACT)/hpg_tile_SS.lib ## tile LEF and SS/TT/FF timing models from TILE_ODB

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-place top-report top-early top-image

top-synth: $(TILE_ABSTRACT)/hpg_tile_SS.lib ## synthesize the top's own logic with the tiles as macros
	$(TOP_ORFS) synth
	flow/top/count_cells.sh $(TOP_RESULTS)/1_2_yosys.v $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-synth ## die, macros, pins, rows and supply grid
	@if [ flow/top/floorplan.py -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(TOP_RESULTS)/2_*.odb $(TOP_RESULTS)/3_*.odb; fi
	$(TOP_ORFS) floorplan

top-place: top-floorplan ## global and detailed placement, then setup repair
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-report TOP_STAGE=3_place
	$(TOP_ORFS) place_repair_timing
	$(MAKE) --no-print-directory top-report TOP_STAGE=3_6_place_repair_timing

TOP_STAGE ?= 3_place

top-report: ## setup and hold at SS and FF of TOP_STAGE, one corner a session
	for corner in SS FF; do \
	  TOP_CORNER=$$corner TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_SDC=constraints/hpg_top_func.sdc \
	  TILE_VIEWS=$(TILE_ABSTRACT) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/top/report_timing.tcl \
	  > $(TOP_REPORTS)/$(TOP_STAGE)_timing_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^(corner|worst slack|tns)" $(TOP_REPORTS)/$(TOP_STAGE)_timing_$$corner.txt; \
	done

top-early: ## sign-off early check on the synthesized netlist
	signoff run signoff/hpg_top.toml --early $(TOP_RESULTS)/1_2_yosys.v

TOP_IMAGE_ODB ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb

top-image: ## layout picture of the placed database
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_IMAGE_ODB) TOP_IMAGE=$(TOP_REPORTS)/placed.png \
	  openroad -exit -no_splash flow/top/layout_image.tcl > $(TOP_LOGS)/layout_image.log 2>&1
