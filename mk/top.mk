# ==============================================================================
# top.mk
# Top level flow targets
# ==============================================================================

# Pinned: the detailed router's result depends on the thread count, and top
# run top_11_ten_chains was routed at 8.
TOP_THREADS ?= 8
TOP_VARIANT ?= base
TOP_WORK    := $(CURDIR)/build/top
TOP_RESULTS  = build/top/results/asap7/hpg_top/$(TOP_VARIANT)
TOP_REPORTS  = build/top/reports/asap7/hpg_top/$(TOP_VARIANT)
TOP_LOGS     = build/top/logs/asap7/hpg_top/$(TOP_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the addition goes on the command
# line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# routed:   the views of the routed tile, with its GDS, once they exist
# abstract: the top's own abstract of a tile database, without GDS
TOP_TILE ?= $(if $(wildcard build/tile/views/hpg_tile_ss.lib),routed,abstract)

TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(TOP_VARIANT) \
           NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           TOP_TILE=$(TOP_TILE) $(TOP_ORFS_VARS)

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

# Abstract of a tile database, such as the placed tile before it is routed,
# with parasitics estimated from placement
TILE_ODB      ?= build/tile/results/asap7/hpg_tile/base/3_place.odb
TILE_ABSTRACT := build/top/tile_abstract

$(TILE_ABSTRACT)/hpg_tile_ss.lib: $(TILE_ODB) flow/tile/views.tcl flow/scripts/corner_libs.tcl flow/tile/model_tables.py
	$(call tile_views,$(TILE_ODB),,$(TILE_ABSTRACT))

.PHONY: top-tile-abstract
top-tile-abstract: $(TILE_ABSTRACT)/hpg_tile_ss.lib ## tile LEF and SS/TT/FF timing views from TILE_ODB

TOP_TILE_VIEWS  = $(if $(filter routed,$(TOP_TILE)),build/tile/views,$(TILE_ABSTRACT))
TOP_TILE_LIB_SS = $(TOP_TILE_VIEWS)/hpg_tile_ss.lib
TOP_TILE_LIB_FF = $(TOP_TILE_VIEWS)/hpg_tile_ff.lib

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

.PHONY: top-synth top-floorplan top-floorplan-check top-floorplan-fault top-place top-report top-early top-image top-boundary top-boundary-fault
.PHONY: top-cts top-grt top-route top-gds top-clock top-clock-fault top-signoff

top-synth: $(TOP_TILE_LIB_SS) ## synthesize the top's own logic with the tiles as macros
	@test -z "$(VERILOG_TOP_PARAMS)" || { echo "top-synth: the tile is hardened at SEGMENTS = 32, so the top takes no VERILOG_TOP_PARAMS"; exit 1; }
	$(TOP_ORFS) synth DONT_USE_CELLS="$(TOP_DONT_USE) *_ASAP7_75t_SL"
	flow/top/count_cells.sh $(TOP_RESULTS)/1_2_yosys.v $(TOP_REPORTS)/synth_cells.txt

top-floorplan: top-synth ## die, macros, pins, rows and supply grid
	@if [ flow/top/floorplan.py -nt $(TOP_RESULTS)/2_1_floorplan.odb ]; then \
	  rm -f $(TOP_RESULTS)/2_*.odb $(TOP_RESULTS)/3_*.odb; fi
	$(TOP_ORFS) floorplan

# The plan puts the die at 542 to 568 um on the 2.16 um grid and 210.816 um
# wide, which is 2.57:1 to 2.70:1. The check also takes 2.5:1 less 5%.
TOP_ASPECT          = 2.375 2.70
TOP_FLOORPLAN_CHECK = openroad -python -no_splash -exit scripts/check_floorplan.py \
	--config flow/top/config.mk --limits signoff/hpg_top.limits.toml \
	--aspect $(TOP_ASPECT) --long-axis y --outline-only
TOP_FAULTS         := build/top/faults/$(TOP_VARIANT)

top-floorplan-check: ## outline of the top floorplan against its plan and the area goal
	$(TOP_FLOORPLAN_CHECK) --odb $(TOP_RESULTS)/2_floorplan.odb

# The outline check must pass the floorplan and fail on a copy with run 09's
# die height of 604.8 um (2.87:1, 127,502 um2), on both the aspect ratio and
# the area.
top-floorplan-fault: ## the outline check fails on a die stretched to run 09's height
	mkdir -p $(TOP_FAULTS)
	$(TOP_FLOORPLAN_CHECK) --odb $(TOP_RESULTS)/2_floorplan.odb > $(TOP_FAULTS)/outline_baseline.log 2>&1 \
		|| { cat $(TOP_FAULTS)/outline_baseline.log; echo "check_floorplan.py fails without the fault"; exit 1; }
	openroad -python -no_splash -exit tests/cases/checks/stretch_die.py \
		--odb $(TOP_RESULTS)/2_floorplan.odb --height 604.8 --out $(TOP_FAULTS)/stretched.odb
	if $(TOP_FLOORPLAN_CHECK) --odb $(TOP_FAULTS)/stretched.odb > $(TOP_FAULTS)/outline.log 2>&1; then \
		echo "check_floorplan.py passed the stretched die"; exit 1; fi
	grep -h "^FAIL" $(TOP_FAULTS)/outline.log
	grep -q "^FAIL  die .* along y" $(TOP_FAULTS)/outline.log && grep -q "^FAIL  die area" $(TOP_FAULTS)/outline.log \
		|| { echo "check_floorplan.py failed the stretched die for another reason"; exit 1; }
	@echo "top-floorplan-fault: the outline check failed on the stretched die"

top-place: top-floorplan ## global and detailed placement, then setup repair
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory top-report TOP_STAGE=3_place
	$(TOP_ORFS) place_repair_timing
	$(MAKE) --no-print-directory top-report TOP_STAGE=3_6_place_repair_timing

TOP_STAGE ?= 3_place

top-report: ## setup and hold at SS and FF of TOP_STAGE, one corner a session
	for corner in SS FF; do \
	  TOP_CORNER=$$corner TOP_ODB=$(TOP_RESULTS)/$(TOP_STAGE).odb TOP_SDC=constraints/hpg_top_func.sdc \
	  TILE_LIB=$$([ $$corner = SS ] && echo $(TOP_TILE_LIB_SS) || echo $(TOP_TILE_LIB_FF)) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/top/report_timing.tcl \
	  > $(TOP_REPORTS)/$(TOP_STAGE)_timing_$$corner.txt 2>&1 || exit 1; \
	  grep -E "^(corner|worst slack|tns)" $(TOP_REPORTS)/$(TOP_STAGE)_timing_$$corner.txt; \
	done

top-early: ## sign-off early check on the synthesized netlist
	signoff run signoff/hpg_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D tile_views=$(TOP_TILE_VIEWS)

TOP_IMAGE_ODB ?= $(TOP_RESULTS)/3_6_place_repair_timing.odb

TOP_BOUNDARY_ODB ?= build/top/results/asap7/hpg_top/$(SIGNOFF_TOP_VARIANT)/6_final.odb
TOP_BOUNDARY_REPORT_DIR ?= build/top/reports/asap7/hpg_top/$(SIGNOFF_TOP_VARIANT)

top-boundary: ## nearest metal of the final top to each die edge, layer by layer
	@mkdir -p $(TOP_BOUNDARY_REPORT_DIR)
	TOP_ODB=$(TOP_BOUNDARY_ODB) openroad -exit -no_init -no_splash flow/top/boundary_metal.tcl \
	  > $(TOP_BOUNDARY_REPORT_DIR)/boundary_metal.txt 2>&1; status=$$?; \
	  grep -h "^edge\|^south\|^north\|^west\|^east\|^pass\|^FAIL" $(TOP_BOUNDARY_REPORT_DIR)/boundary_metal.txt; exit $$status

top-boundary-fault: ## make top-boundary fails on a copy of the final top whose die is 1 um narrower
	@mkdir -p $(TOP_FAULTS)
	ODB=$(TOP_BOUNDARY_ODB) OUT=$(TOP_FAULTS)/narrow.odb \
	  openroad -exit -no_init -no_splash tests/cases/checks/shrink_die.tcl > $(TOP_FAULTS)/narrow.log 2>&1 \
	  || { grep -h "^FAIL" $(TOP_FAULTS)/narrow.log; exit 2; }
	@TOP_ODB=$(TOP_FAULTS)/narrow.odb openroad -exit -no_init -no_splash flow/top/boundary_metal.tcl \
	  > $(TOP_FAULTS)/boundary.log 2>&1; status=$$?; grep -h "^FAIL" $(TOP_FAULTS)/boundary.log; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  boundary: .* outside the east edge" $(TOP_FAULTS)/boundary.log; then \
	    echo "top-boundary-fault: the boundary report did not fail at the east edge"; exit 1; fi
	@echo "top-boundary-fault: the boundary report failed on the narrowed die"

top-image: ## layout picture of the placed database
	QT_QPA_PLATFORM=offscreen TOP_ODB=$(TOP_IMAGE_ODB) TOP_IMAGE=$(TOP_REPORTS)/placed.png \
	  openroad -exit -no_splash flow/top/layout_image.tcl > $(TOP_LOGS)/layout_image.log 2>&1

# ------------------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------------------

# These stages take the placement as it stands.
top-cts: ## clock trees, SRAM clocks on the register tree, repair at SS and FF
	$(TOP_ORFS) cts

top-grt: top-cts ## global route with repair
	$(TOP_ORFS) grt

top-route: top-grt ## detailed route and fill
	$(TOP_ORFS) route

top-gds: top-route ## final database, parasitics, reports and merged GDS
	$(TOP_ORFS) finish

# ------------------------------------------------------------------------------
# Own checks and sign-off
# ------------------------------------------------------------------------------

TOP_CLOCK_ODB  ?= $(TOP_RESULTS)/6_final.odb
TOP_CLOCK_SPEF ?= $(TOP_RESULTS)/6_final.spef

top-clock: ## clock latency and skew across the hierarchy at SS and FF
	failed=0; \
	for corner in SS FF; do \
	  TOP_CORNER=$$corner TOP_ODB=$(TOP_CLOCK_ODB) TOP_SPEF=$(TOP_CLOCK_SPEF) \
	  TOP_SDC=constraints/hpg_top_func.sdc \
	  TILE_LIB=$$([ $$corner = SS ] && echo $(TOP_TILE_LIB_SS) || echo $(TOP_TILE_LIB_FF)) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/top/clock_check.tcl \
	  > $(TOP_REPORTS)/clock_$$corner.txt 2>&1 || failed=1; \
	  grep -E "^(PASS|FAIL|corner)" $(TOP_REPORTS)/clock_$$corner.txt; \
	done; \
	exit $$failed

# The clock check must fail on the placed database, which has no tree.
top-clock-fault: ## the clock check fails on the placed database
	if $(MAKE) --no-print-directory top-clock TOP_CLOCK_ODB=$(TOP_RESULTS)/3_place.odb TOP_CLOCK_SPEF= \
	  > $(TOP_REPORTS)/clock_fault.log 2>&1; then \
	  echo "clock_check.tcl passed the placed database"; exit 1; fi
	grep -h "^FAIL" $(TOP_REPORTS)/clock_fault.log
	@echo "top-clock-fault: the clock check failed on the placed database"

top-signoff: ## full sign-off of the final top
	signoff run signoff/hpg_top.toml --out build/signoff/hpg_top -j $(TOP_THREADS) \
	  -D variant=$(TOP_VARIANT) -D tile_views=$(TOP_TILE_VIEWS)
