# ==============================================================================
# tile.mk
# Flow, checks and early sign-off of the tile
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
# Pinned: the detailed router's result depends on the thread count, and tile
# run tile_10_cut_keepout was built at 4.
TILE_THREADS  ?= 4
TILE_SEGMENTS ?= 32
TILE_VARIANT  ?= base

# Settings of a variant, where it has its own file
-include $(CURDIR)/flow/tile/variant_$(TILE_VARIANT).mk

TILE_SOURCES  ?= $(CURDIR)/rtl/hpg_clock_gate.sv $(sort $(wildcard $(CURDIR)/rtl/hpg_tile*.sv))

TILE_WORK     := $(CURDIR)/build/tile
TILE_RESULTS  := $(TILE_WORK)/results/asap7/hpg_tile/$(TILE_VARIANT)
TILE_PLAN     := $(TILE_WORK)/plan/$(TILE_VARIANT)
TILE_PNG      ?= $(TILE_WORK)/pictures/hpg_tile_$(TILE_VARIANT).png

# M5 supply straps (offset, width, spacing, pitch in um), kept clear by the pins
TILE_M5_STRAPS := 0.300 0.120 0.072 5.400

# Offsets of further M5 strap pairs between them, which put a pair every
# 1.8 um, and the clock tree: trunk (clock_tree.tcl) or branch (the stock tree
# with an early cascade branch, used up to run 08)
TILE_M5_INFILL ?= 2.100 3.900
TILE_CLOCK     ?= trunk

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, and SLVT sequential cells would break the Vt plan.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFF*_SL SDF*_SL DLL*_SL DHL*_SL

TILE_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/tile/config.mk \
	WORK_HOME=$(TILE_WORK) FLOW_VARIANT=$(TILE_VARIANT) \
	NUM_CORES=$(TILE_THREADS) \
	HPG_ROOT=$(CURDIR) TILE_SOURCES="$(TILE_SOURCES)" \
	TILE_SEGMENTS=$(TILE_SEGMENTS) TILE_PLAN=$(TILE_PLAN) \
	TILE_M5_STRAPS="$(TILE_M5_STRAPS)" TILE_M5_INFILL="$(TILE_M5_INFILL)" \
	TILE_CLOCK=$(TILE_CLOCK) \
	DONT_USE_CELLS="$(TILE_DONT_USE)"

.PHONY: tile-synth tile-plan tile-place tile-timing tile-checks tile-image
.PHONY: tile-floorplan-check tile-early tile-faults tile-ci
.PHONY: tile-cts tile-grt tile-route tile-gds tile-views tile-views-write tile-clock tile-cascade tile-ir tile-vt tile-own-faults tile-signoff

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

# ==============================================================================
# Clock tree, routing and hand-off
# ==============================================================================

# From the clock tree on the flow repairs setup at SS and hold at FF in one
# session. Earlier stages are rebuilt by the flow's own dependencies, unlike
# tile-place, which always places again.
TILE_LATE  = $(TILE_FLOW) TILE_CORNERS="slow fast"
TILE_VIEWS := $(TILE_WORK)/views

$(TILE_PLAN)/pins.tcl:
	$(MAKE) --no-print-directory tile-plan

tile-cts: $(TILE_PLAN)/pins.tcl ## Tile: clock tree and timing repair at SS and FF
	$(TILE_LATE) cts

tile-grt: tile-cts ## Tile: global route with repair
	$(TILE_LATE) grt

tile-route: tile-grt ## Tile: detailed route and fill cells
	$(TILE_LATE) route

tile-gds: tile-route ## Tile: final database, parasitics, netlist and GDS, then the cascade input margins
	$(TILE_LATE) finish
	$(MAKE) --no-print-directory tile-cascade

# Views of one tile database: LEF and SDC in a session of their own, then the
# timing tables of each corner in a session that holds that corner alone,
# because with several loaded every view takes the slow corner's
# clock-to-output. An empty SPEF estimates parasitics from placement.
# $(call tile_views,DATABASE,SPEF,FOLDER)
TILE_VIEW_SESSION = HPG_ROOT=$(CURDIR) FLOW_HOME=$(FLOW_HOME) openroad -no_splash -exit flow/tile/views.tcl

define tile_views
	mkdir -p $(3)/tables
	VIEW_CORNER=abstract VIEW_DB=$(1) VIEW_WORK=$(3)/tables VIEW_LEF=$(3)/hpg_tile.lef VIEW_SDC=$(3)/hpg_tile.sdc \
		$(TILE_VIEW_SESSION) > $(3)/tables/abstract.log 2>&1 \
		|| { grep -h "^FAIL\|^Error" $(3)/tables/abstract.log; echo "FAIL  abstract, see $(3)/tables/abstract.log"; exit 1; }
	for corner in SS TT FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		VIEW_CORNER=$$corner VIEW_DB=$(1) VIEW_SPEF=$(2) VIEW_WORK=$(3)/tables/$$lower \
			$(TILE_VIEW_SESSION) > $(3)/tables/$$lower.log 2>&1 \
			|| { grep -h "^FAIL\|^Error" $(3)/tables/$$lower.log; echo "FAIL  $$corner, see $(3)/tables/$$lower.log"; exit 1; }; \
		$(PYTHON) flow/tile/model_tables.py --work $(3)/tables/$$lower --library hpg_tile_$$lower \
			--out $(3)/hpg_tile_$$lower.lib || exit 1; \
	done
endef

# The tile run whose views tile-views-write writes, such as another variant
TILE_VIEW_RESULTS ?= $(TILE_RESULTS)

tile-views: tile-gds ## Tile: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC
	$(MAKE) --no-print-directory tile-views-write

tile-views-write: ## Tile: views of the routed tile in TILE_VIEW_RESULTS into TILE_VIEWS, without building it
	$(call tile_views,$(TILE_VIEW_RESULTS)/6_final.odb,$(TILE_VIEW_RESULTS)/6_final.spef,$(TILE_VIEWS))
	cp $(TILE_VIEW_RESULTS)/6_final.gds  $(TILE_VIEWS)/hpg_tile.gds
	cp $(TILE_VIEW_RESULTS)/6_final.v    $(TILE_VIEWS)/hpg_tile.v
	cp $(TILE_VIEW_RESULTS)/6_final.spef $(TILE_VIEWS)/hpg_tile.spef
	ls -l $(TILE_VIEWS)

tile-signoff: ## Tile: full sign-off of the final tile (about 15 minutes)
	signoff run signoff/hpg_tile.toml --out build/signoff/hpg_tile -j $(TILE_THREADS) -D variant=$(TILE_VARIANT)

# ==============================================================================
# Own checks on the final tile
# ==============================================================================

TILE_INSERTION_PS ?= 350
TILE_SKEW_PS      ?= 50

TILE_CLOCK_CHECK = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_clock.tcl \
	TILE_SDC=$(CURDIR)/constraints/hpg_tile_func.sdc

tile-clock: ## Tile: clock insertion and skew at SS and FF on the final database
	for corner in WC BC; do \
		$(TILE_CLOCK_CHECK) CORNER=$$corner RUN_LOG_NAME_STEM=tile_clock_$$corner \
			TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
			TILE_INSERTION_PS=$(TILE_INSERTION_PS) TILE_SKEW_PS=$(TILE_SKEW_PS) || exit 1; \
	done

TILE_CASCADE_CHECK = $(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_cascade.tcl

# Both corners are reported before the target fails.
tile-cascade: ## Tile: setup and hold margin of the cascade inputs at SS and FF on the final database
	status=0; \
	for corner in WC BC; do \
		$(TILE_CASCADE_CHECK) CORNER=$$corner RUN_LOG_NAME_STEM=tile_cascade_$$corner \
			TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
			TILE_SDC=$(CURDIR)/constraints/hpg_tile_func.sdc || status=1; \
	done; \
	exit $$status

# The workload gave 4.722 mW at TT in sign-off's power check.
TILE_IR_PCT      ?= 0.5
TILE_ACTIVITY    ?= 0.01
TILE_MIN_POWER_MW ?= 4.722

tile-ir: ## Tile: static drop at TT with vectorless power, on the final database
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/scripts/tile_ir.tcl RUN_LOG_NAME_STEM=tile_ir CORNER=TC \
		TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
		TILE_SDC=$(CURDIR)/constraints/hpg_tile_func.sdc TILE_ACTIVITY=$(TILE_ACTIVITY) \
		TILE_MIN_POWER_MW=$(TILE_MIN_POWER_MW) TILE_IR_PCT=$(TILE_IR_PCT)

tile-vt: ## Tile: SLVT share of the final database
	openroad -python -no_splash -exit flow/scripts/vt_share.py --odb $(TILE_RESULTS)/6_final.odb

TILE_OWN_FAULTS := $(TILE_WORK)/own_faults

# Each check must fail here: the clock check on the placed database, whose
# flops still hang on the clock port, the share check against a 5% limit, the
# cascade check with the inputs arriving 900 ps after the clock and the drop
# check with inputs that never toggle, which gives too little power.
tile-own-faults: ## Tile: the clock, cascade, drop and SLVT checks fail on bad inputs
	mkdir -p $(TILE_OWN_FAULTS)
	if $(TILE_CLOCK_CHECK) CORNER=WC RUN_LOG_NAME_STEM=tile_faults_clock \
		TILE_ODB=$(TILE_RESULTS)/3_place.odb TILE_SPEF= \
		TILE_INSERTION_PS=$(TILE_INSERTION_PS) TILE_SKEW_PS=$(TILE_SKEW_PS) > $(TILE_OWN_FAULTS)/clock.log 2>&1; then \
		echo "tile_clock.tcl passed the placed database"; exit 1; fi
	if openroad -python -no_splash -exit flow/scripts/vt_share.py --odb $(TILE_RESULTS)/6_final.odb \
		--limit 5 > $(TILE_OWN_FAULTS)/vt.log 2>&1; then \
		echo "vt_share.py passed a 5% limit"; exit 1; fi
	printf 'source %s\nset_input_delay -clock clk -max 900 [get_ports casc_in_*]\n' \
		$(CURDIR)/constraints/hpg_tile_func.sdc > $(TILE_OWN_FAULTS)/cascade_late.sdc
	if $(TILE_CASCADE_CHECK) CORNER=WC RUN_LOG_NAME_STEM=tile_faults_cascade \
		TILE_ODB=$(TILE_RESULTS)/6_final.odb TILE_SPEF=$(TILE_RESULTS)/6_final.spef \
		TILE_SDC=$(TILE_OWN_FAULTS)/cascade_late.sdc > $(TILE_OWN_FAULTS)/cascade.log 2>&1; then \
		echo "tile_cascade.tcl passed inputs 900 ps late"; exit 1; fi
	if $(MAKE) --no-print-directory tile-ir TILE_ACTIVITY=0 > $(TILE_OWN_FAULTS)/ir.log 2>&1; then \
		echo "tile_ir.tcl passed an activity of 0"; exit 1; fi
	grep -h "^FAIL" $(TILE_OWN_FAULTS)/clock.log $(TILE_OWN_FAULTS)/vt.log $(TILE_OWN_FAULTS)/cascade.log \
		$(TILE_OWN_FAULTS)/ir.log
	@echo "tile-own-faults: every check failed on its bad input"
