# ==============================================================================
# tile.mk
# Flow, checks and early sign-off of the tile
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
TILE_THREADS  ?= 6
TILE_SEGMENTS ?= 32
TILE_VARIANT  ?= base
TILE_SOURCES  ?= $(CURDIR)/rtl/hpg_clock_gate.sv $(sort $(wildcard $(CURDIR)/rtl/hpg_tile*.sv))

TILE_WORK     := $(CURDIR)/build/tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/hpg_tile/$(TILE_VARIANT)
TILE_PLAN     := $(TILE_WORK)/plan/$(TILE_VARIANT)
TILE_PNG      ?= $(TILE_WORK)/pictures/hpg_tile_$(TILE_VARIANT).png

# M5 supply straps (offset, width, spacing, pitch in um), kept clear by the pins
TILE_M5_STRAPS := 0.300 0.120 0.072 5.400

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SLVT sequential cells would break the Vt plan.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFF*_SL SDF*_SL DLL*_SL DHL*_SL

TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
	NUM_CORES=$(TILE_THREADS) \
	HPG_ROOT=$(CURDIR) TILE_SOURCES="$(TILE_SOURCES)" \
	TILE_SEGMENTS=$(TILE_SEGMENTS) TILE_PLAN=$(TILE_PLAN) \
	TILE_M5_STRAPS="$(TILE_M5_STRAPS)" \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-plan tile-place tile-timing tile-checks tile-image
.PHONY: tile-floorplan-check tile-early tile-faults tile-ci

tile-synth: ## Tile: synthesis
	$(TILE_FLOW) synth

tile-plan: tile-synth ## Tile: outline and pins from the synthesized netlist
	mkdir -p $(TILE_PLAN)
	openroad -python -no_splash -exit flow/scripts/tile_floorplan.py \
		--odb $(TILE_RESULTS)/1_synth.odb --out $(TILE_PLAN) \
		--m5-straps "$(TILE_M5_STRAPS)"

tile-place: tile-plan ## Tile: floorplan, scan, grid and placement
	rm -f $(TILE_RESULTS)/2_* $(TILE_RESULTS)/3_*
	$(TILE_FLOW) place

tile-timing: ## Tile: placed timing at SS and cell mix, by constraint set
	for sdc in flow/tile/hpg_tile_flow.sdc constraints/hpg_tile_func.sdc constraints/hpg_tile_shift.sdc; do \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_timing.tcl \
			RUN_LOG_NAME_STEM=tile_timing_$$(basename $$sdc .sdc) \
			TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(CURDIR)/$$sdc || exit 1; \
	done

tile-checks: ## Tile: constraint, placement and supply checks on the placed tile
	for sdc in flow/tile/hpg_tile_flow.sdc constraints/hpg_tile_func.sdc constraints/hpg_tile_shift.sdc; do \
		$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_checks.tcl \
			RUN_LOG_NAME_STEM=tile_checks_$$(basename $$sdc .sdc) \
			TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SDC=$(CURDIR)/$$sdc || exit 1; \
	done

tile-image: ## Tile: layout picture of the placed tile (TILE_PNG)
	QT_QPA_PLATFORM=offscreen TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_PNG=$(abspath $(TILE_PNG)) \
		openroad -no_splash -exit flow/scripts/tile_image.tcl

tile-floorplan-check: ## Tile: placed design against its floorplan and scan targets
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(TILE_RESULTS)/3_place.odb

tile-early: ## Tile: early sign-off on the placed database
	signoff run signoff/hpg_tile.toml --early $(TILE_RESULTS)/3_place.odb

TILE_FAULTS := $(TILE_WORK)/faults

# Each check must fail here: the floorplan check on the unplaced, unstitched
# database and on a routing layer above the limit, the constraint checks on a
# name that matches nothing and on an SDC that holds only the clock.
tile-faults: ## Tile: the floorplan and constraint checks fail on bad inputs
	mkdir -p $(TILE_FAULTS)
	if openroad -python -no_splash -exit scripts/check_floorplan.py \
		--odb $(TILE_RESULTS)/2_floorplan.odb > $(TILE_FAULTS)/unplaced.log 2>&1; then \
		echo "check_floorplan.py passed the unplaced database"; exit 1; fi
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER  = M7/' flow/tile/config.mk \
		> $(TILE_FAULTS)/config.mk
	if openroad -python -no_splash -exit scripts/check_floorplan.py --config $(TILE_FAULTS)/config.mk \
		--odb $(TILE_RESULTS)/3_place.odb > $(TILE_FAULTS)/layer.log 2>&1; then \
		echo "check_floorplan.py passed MAX_ROUTING_LAYER = M7"; exit 1; fi
	printf 'source %s\nset_input_delay 100 -clock clk [get_ports elem_w*]\n' \
		$(CURDIR)/constraints/hpg_tile_func.sdc > $(TILE_FAULTS)/unmatched.sdc
	printf 'create_clock -name clk -period 889 [get_ports clk]\n' > $(TILE_FAULTS)/clock_only.sdc
	for sdc in unmatched clock_only; do \
		if $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_checks.tcl \
			RUN_LOG_NAME_STEM=tile_faults_$$sdc TILE_ODB=$(TILE_RESULTS)/3_place.odb \
			TILE_SDC=$(TILE_FAULTS)/$$sdc.sdc > $(TILE_FAULTS)/$$sdc.log 2>&1; then \
			echo "tile_checks.tcl passed $$sdc.sdc"; exit 1; fi; \
	done
	grep -h "^FAIL" $(TILE_FAULTS)/*.log
	@echo "tile-faults: every check failed on its bad input"

tile-ci: ## Tile: flow through placement with every check, for CI
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-checks
	$(MAKE) --no-print-directory tile-floorplan-check
	$(MAKE) --no-print-directory tile-faults
