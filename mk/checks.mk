# ==============================================================================
# checks.mk
# Project checks beside sign-off, and their faults
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
CHECK_WORK     := build/checks
CHECK_THREADS  ?= 2
CHECK_CORNERS  ?= SS FF
CHECK_MODELS   := $(CHECK_WORK)/models
CHECK_FAULTS   := $(CHECK_WORK)/faults
CHECK_HIER     := $(CHECK_WORK)/hier

# ------------------------------------------------------------------------------
# Inputs from the flows and sign-off
# ------------------------------------------------------------------------------

CHECK_TILE_RESULTS ?= build/tile/results/asap7/hpg_tile/base
CHECK_TOP_RESULTS  ?= build/top/results/asap7/hpg_top/base
CHECK_TILE_SYNTH   ?= $(CHECK_TILE_RESULTS)/1_2_yosys.v
CHECK_TOP_SYNTH    ?= $(CHECK_TOP_RESULTS)/1_2_yosys.v
CHECK_TILE_ODB     ?= $(CHECK_TILE_RESULTS)/6_final.odb
CHECK_TOP_ODB      ?= $(CHECK_TOP_RESULTS)/6_final.odb
CHECK_TILE_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v
CHECK_TILE_SPEF    ?= $(CHECK_TILE_RESULTS)/6_final.spef
CHECK_TOP_NETLIST  ?= $(CHECK_TOP_RESULTS)/6_final.v
CHECK_TOP_SPEF     ?= $(CHECK_TOP_RESULTS)/6_final.spef
CHECK_TILE_LIBS    ?= $(TOP_TILE_VIEWS)
CHECK_TILE_REPORT  ?= build/signoff/hpg_tile/report.json
CHECK_TOP_REPORT   ?= build/signoff/hpg_top/report.json

# The reset check simulates the RTL of CHECK_DESIGN. An empty
# CHECK_RESET_BENCH leaves the script's own bench, the release's.
CHECK_DESIGN       ?= designs/hpg_top.json
CHECK_RESET_BENCH  ?=

check_need = test -f $(1) || { echo "FAIL  cannot run: $(1) is missing"; exit 2; }

.PHONY: checks checks-faults checks-reset-rtl checks-reset-netlist checks-scan-tile checks-scan-top checks-chains-top
.PHONY: checks-vt-tile checks-vt-top checks-hier-sessions checks-clock checks-flat checks-cascade checks-ir

# ==============================================================================
# Simulation models
# ==============================================================================

$(CHECK_MODELS)/asap7_cells.v: scripts/sim_models.py
	$(PYTHON) scripts/sim_models.py --kit $(FLOW_HOME)/platforms/asap7/verilog --out $(CHECK_MODELS)

# ==============================================================================
# Four-state reset
# ==============================================================================

checks-reset-rtl: $(CHECK_MODELS)/asap7_cells.v ## Checks: four-state reset of the top RTL in Icarus
	$(PYTHON) scripts/reset_check.py --models $(CHECK_MODELS) --work $(CHECK_WORK)/reset/rtl \
		--design $(CHECK_DESIGN)$(if $(CHECK_RESET_BENCH), --bench $(CHECK_RESET_BENCH))

checks-reset-netlist: $(CHECK_MODELS)/asap7_cells.v ## Checks: four-state reset of the synthesized top and tile
	@$(call check_need,$(CHECK_TOP_SYNTH))
	@$(call check_need,$(CHECK_TILE_SYNTH))
	$(PYTHON) scripts/reset_check.py --models $(CHECK_MODELS) --work $(CHECK_WORK)/reset/netlist \
		--netlist $(CHECK_TOP_SYNTH) --netlist $(CHECK_TILE_SYNTH)$(if $(CHECK_RESET_BENCH), --bench $(CHECK_RESET_BENCH))

# ==============================================================================
# Scan shift
# ==============================================================================

checks-scan-tile: $(CHECK_MODELS)/asap7_cells.v ## Checks: shift through the eight chains of the tile database
	@$(call check_need,$(CHECK_TILE_ODB))
	@mkdir -p $(CHECK_WORK)/scan
	NETLIST_ODB=$(CHECK_TILE_ODB) NETLIST_OUT=$(CHECK_WORK)/scan/hpg_tile.v \
		openroad -no_splash -exit scripts/write_netlist.tcl > $(CHECK_WORK)/scan/hpg_tile_netlist.log 2>&1
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_WORK)/scan/hpg_tile.v --top hpg_tile --chains 8 \
		--bench tests/cases/checks/scan_tile_tb.sv --models $(CHECK_MODELS) --work $(CHECK_WORK)/scan/tile

checks-scan-top: $(CHECK_MODELS)/asap7_cells.v ## Checks: shift through the ten chains of the top with its tiles
	@$(call check_need,$(CHECK_TOP_ODB))
	@$(call check_need,$(CHECK_TILE_ODB))
	@mkdir -p $(CHECK_WORK)/scan
	NETLIST_ODB=$(CHECK_TOP_ODB) NETLIST_OUT=$(CHECK_WORK)/scan/hpg_top.v \
		openroad -no_splash -exit scripts/write_netlist.tcl > $(CHECK_WORK)/scan/hpg_top_netlist.log 2>&1
	NETLIST_ODB=$(CHECK_TILE_ODB) NETLIST_OUT=$(CHECK_WORK)/scan/hpg_tile.v \
		openroad -no_splash -exit scripts/write_netlist.tcl > $(CHECK_WORK)/scan/hpg_tile_netlist.log 2>&1
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_WORK)/scan/hpg_top.v --netlist $(CHECK_WORK)/scan/hpg_tile.v \
		--top hpg_top --chains 10 --port-to-port 8 --bench tests/cases/checks/scan_top_tb.sv --models $(CHECK_MODELS) \
		--work $(CHECK_WORK)/scan/top

# Chains 0 to 7 must run port to port through the tiles, and chains 8 and 9
# must each hold the top flops of one clock.
checks-chains-top: ## Checks: scan chain arrangement of the top database
	@$(call check_need,$(CHECK_TOP_ODB))
	openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(CHECK_TOP_ODB) --chains 10 --chains-only

# ==============================================================================
# Nets between abutted tiles
# ==============================================================================

# The nets between abutted tiles join two tile pins that touch, and the
# post-route stage gives each a strap (flow/top/straps.tcl). This fails
# unless every net of two tile pins has touching pins and a wire that lies
# inside them on their layer, and the top's final extraction gives it with
# both pins, and fails on any other net without a wire.
CHECK_ABUTMENT_SPEF ?= $(CHECK_TOP_SPEF)

checks-abutment: ## Checks: straps of the nets between abutted tiles, inside their pins, and their extraction
	@$(call check_need,$(CHECK_TOP_ODB))
	@$(call check_need,$(CHECK_ABUTMENT_SPEF))
	mkdir -p $(CHECK_WORK)
	ODB=$(CHECK_TOP_ODB) OUT=$(CHECK_WORK)/abutment_nets.txt SPEF=$(CHECK_ABUTMENT_SPEF) \
		openroad -exit -no_init -no_splash scripts/abutment_nets.tcl > $(CHECK_WORK)/abutment_nets.log 2>&1; \
		status=$$?; grep -h "^abutment_nets\|^FAIL\|^pass" $(CHECK_WORK)/abutment_nets.log; exit $$status

# ==============================================================================
# SLVT share
# ==============================================================================

checks-vt-tile: ## Checks: SLVT share of the tile database
	@$(call check_need,$(CHECK_TILE_ODB))
	openroad -python -no_splash -exit flow/scripts/vt_share.py --odb $(CHECK_TILE_ODB)

checks-vt-top: ## Checks: SLVT share of the top's own cells
	@$(call check_need,$(CHECK_TOP_ODB))
	openroad -python -no_splash -exit flow/scripts/vt_share.py --odb $(CHECK_TOP_ODB)

# ==============================================================================
# Timing across the hierarchy
# ==============================================================================

# One corner and mode a session. The model view runs first, because the flat
# view takes its reference registers for the port budgets. The clock and
# cascade checks judge SS and FF, the model comparison every corner whose
# tile views exist.
CHECK_MODEL_CORNERS ?= SS TT FF
CHECK_SDC_DIR       ?= constraints
CHECK_INPUTS = CHECK_THREADS=$(CHECK_THREADS) FLOW_HOME=$(FLOW_HOME) \
	TOP_NETLIST=$(CHECK_TOP_NETLIST) TOP_SPEF=$(CHECK_TOP_SPEF) \
	TILE_NETLIST=$(CHECK_TILE_NETLIST) TILE_SPEF=$(CHECK_TILE_SPEF)
CHECK_STA     = sta -no_splash -exit scripts/hier_timing.tcl
CHECK_SESSION = $(CHECK_INPUTS) $(CHECK_STA)

CHECK_HIER_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_TILE_NETLIST) $(CHECK_TILE_SPEF) \
	$(foreach corner,$(CHECK_MODEL_CORNERS),$(CHECK_TILE_LIBS)/hpg_tile_$(shell echo $(corner) | tr A-Z a-z).lib) \
	$(CHECK_SDC_DIR)/hpg_top_func.sdc $(CHECK_SDC_DIR)/hpg_top_shift.sdc scripts/hier_timing.tcl \
	flow/scripts/corner_libs.tcl

# The sessions are kept while they are newer than every input, so that the
# clock, cascade and flat checks share them.
checks-hier-sessions:
	@mkdir -p $(CHECK_HIER)
	@fresh=1; for input in $(CHECK_HIER_INPUTS); do \
		[ -f $$input ] && [ $(CHECK_HIER)/sessions.done -nt $$input ] || fresh=0; \
	done; \
	if [ $$fresh = 1 ]; then echo "sessions in $(CHECK_HIER) are newer than their inputs"; exit 0; fi; \
	rm -f $(CHECK_HIER)/sessions.done; \
	for corner in $(CHECK_MODEL_CORNERS); do \
		for mode in func shift; do \
			for view in model flat; do \
				session=$${view}_$${mode}_$$corner; \
				CHECK_VIEW=$$view CHECK_CORNER=$$corner CHECK_MODE=$$mode CHECK_SDC=$(CHECK_SDC_DIR)/hpg_top_$$mode.sdc \
					TILE_LIB=$(CHECK_TILE_LIBS)/hpg_tile_$$(echo $$corner | tr A-Z a-z).lib \
					CHECK_REFERENCE=$(CHECK_HIER)/model_$${mode}_$$corner/reference.tcl CHECK_OUT=$(CHECK_HIER)/$$session \
					$(CHECK_SESSION) > $(CHECK_HIER)/$$session.log 2>&1 \
					|| { grep -h "^FAIL\|^Error" $(CHECK_HIER)/$$session.log; echo "FAIL  $$session, see $(CHECK_HIER)/$$session.log"; exit 2; }; \
				grep -h "^$$view" $(CHECK_HIER)/$$session.log; \
			done; \
		done; \
	done; \
	touch $(CHECK_HIER)/sessions.done

CHECK_RUNS = $(foreach corner,$(CHECK_CORNERS),--run $(corner) $(CHECK_HIER)/flat_func_$(corner) $(CHECK_HIER)/model_func_$(corner))

checks-clock: checks-hier-sessions ## Checks: clock insertion and skew across the hierarchy at SS and FF
	$(PYTHON) scripts/hier_clock.py $(CHECK_RUNS)

CHECK_COMPARE_RUNS = $(foreach corner,$(CHECK_MODEL_CORNERS),$(foreach mode,func shift,\
	--run $(corner) $(mode) $(CHECK_HIER)/flat_$(mode)_$(corner) $(CHECK_HIER)/model_$(mode)_$(corner)))

checks-flat: checks-hier-sessions ## Checks: flat timing, and tile model slack against flat at every tile port
	$(PYTHON) scripts/model_compare.py $(CHECK_COMPARE_RUNS)

checks-cascade: checks-hier-sessions ## Checks: flat hold across every cascade hop and at the scan inputs
	$(PYTHON) scripts/cascade_hold.py $(foreach corner,$(CHECK_CORNERS),--run $(corner) $(CHECK_HIER)/flat_func_$(corner)) \
		$(foreach corner,$(CHECK_CORNERS),--shift $(corner) $(CHECK_HIER)/flat_shift_$(corner))

# ==============================================================================
# Static IR drop
# ==============================================================================

checks-ir: ## Checks: tile and top static IR drop added per rail
	$(PYTHON) scripts/ir_budget.py --report tile $(CHECK_TILE_REPORT) --report top $(CHECK_TOP_REPORT)

# ==============================================================================
# All checks
# ==============================================================================

CHECK_TARGETS := checks-reset-domains checks-reset-rtl checks-reset-netlist checks-scan-tile checks-scan-top checks-chains-top \
	checks-vt-tile checks-vt-top checks-clock checks-flat checks-cascade checks-ir checks-abutment

# A dry run (make -n) lists the commands of every check instead of a summary
# of checks that did not run.
checks: ## Checks: every project check, with a summary
ifneq ($(findstring n,$(firstword -$(MAKEFLAGS))),)
	$(MAKE) --no-print-directory $(CHECK_TARGETS)
else
	@mkdir -p $(CHECK_WORK)/logs
	@failed=0; \
	for target in $(CHECK_TARGETS); do \
		if $(MAKE) --no-print-directory $$target > $(CHECK_WORK)/logs/$$target.log 2>&1; then \
			verdict=pass; line=$$(grep -h '^pass' $(CHECK_WORK)/logs/$$target.log | tail -1); \
		else \
			verdict=FAIL; failed=1; line=$$(grep -h '^FAIL' $(CHECK_WORK)/logs/$$target.log | head -1); \
		fi; \
		printf '%-22s %-5s %s\n' $$target $$verdict "$$(echo "$$line" | cut -c7-)"; \
	done; \
	exit $$failed
endif

# ==============================================================================
# Faults
# ==============================================================================

# Each check runs once on its bad input and must report a miss (exit status 1).
# A check that cannot run there (status 2) has not shown that it fails, so the
# target fails too, and so does a crash. The clock fault must show at the
# late tile's pin, and the cascade fault, on the same session, at the hop into
# that tile. The model fault moves the setup check of elem_y[0], and the
# setup slacks of the elem_y ports must agree with flat timing without it,
# so that a miss of the design itself does not stand in for these faults.
checks-faults: $(CHECK_MODELS)/asap7_cells.v ## Checks: each check fails on its deliberately bad input
	@rm -rf $(CHECK_FAULTS)
	@mkdir -p $(CHECK_FAULTS)/hier
	@shown=0; total=0; \
	fault() { \
		name=$$1; shift; total=$$((total + 1)); \
		"$$@" > $(CHECK_FAULTS)/$$name.log 2>&1; status=$$?; \
		grep -q "^Traceback" $(CHECK_FAULTS)/$$name.log && status=2; \
		case $$status in \
			1) shown=$$((shown + 1)); verdict="fails as it must" ;; \
			0) verdict="PASSED the bad input" ;; \
			*) verdict="could not run ($$(grep -h '^FAIL' $(CHECK_FAULTS)/$$name.log | tail -1 | cut -c7-))" ;; \
		esac; \
		printf '%-8s %s\n' $$name "$$verdict"; \
	}; \
	fault domains sh -c '$(MAKE) --no-print-directory checks-reset-domains-fault || exit 2; exit 1'; \
	fault reset $(PYTHON) scripts/reset_check.py --models $(CHECK_MODELS) --work $(CHECK_FAULTS)/reset \
		--design designs/hpg_top.json --patch tests/cases/checks/reset_fault.patch; \
	fault scan sh -c 'NETLIST_ODB=$(CHECK_TILE_ODB) NETLIST_OUT=$(CHECK_FAULTS)/hpg_tile.v \
		openroad -no_splash -exit scripts/write_netlist.tcl > /dev/null 2>&1 || exit 2; \
		$(PYTHON) tests/cases/checks/break_scan_link.py $(CHECK_FAULTS)/hpg_tile.v $(CHECK_FAULTS)/hpg_tile_broken.v || exit 2; \
		$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_FAULTS)/hpg_tile_broken.v --top hpg_tile --chains 8 \
			--bench tests/cases/checks/scan_tile_tb.sv --models $(CHECK_MODELS) --work $(CHECK_FAULTS)/scan'; \
	fault chains sh -c 'openroad -python -no_splash -exit tests/cases/checks/break_chain.py --odb $(CHECK_TOP_ODB) \
		--out $(CHECK_FAULTS)/chains.odb || exit 2; \
		openroad -python -no_splash -exit scripts/check_floorplan.py --odb $(CHECK_FAULTS)/chains.odb \
			--chains 10 --chains-only > $(CHECK_FAULTS)/chains_verdict.txt; status=$$?; \
		grep -h "^FAIL" $(CHECK_FAULTS)/chains_verdict.txt; \
		[ $$status -eq 1 ] || exit $$status; \
		grep -q "^FAIL  chain 0: " $(CHECK_FAULTS)/chains_verdict.txt || { echo "FAIL  not at chain 0"; exit 3; }; \
		exit 1'; \
	fault vt sh -c 'openroad -python -no_splash -exit tests/cases/checks/slvt_swap.py --odb $(CHECK_TILE_ODB) \
		--out $(CHECK_FAULTS)/slvt.odb || exit 2; \
		openroad -python -no_splash -exit flow/scripts/vt_share.py --odb $(CHECK_FAULTS)/slvt.odb'; \
	fault clock sh -c '$(PYTHON) tests/cases/checks/delay_tile_clock.py $(CHECK_TOP_NETLIST) $(CHECK_FAULTS)/late_clock.v || exit 2; \
		CHECK_VIEW=model CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$(CHECK_SDC_DIR)/hpg_top_func.sdc \
			TILE_LIB=$(CHECK_TILE_LIBS)/hpg_tile_ss.lib CHECK_OUT=$(CHECK_FAULTS)/hier/model_clock \
			$(CHECK_INPUTS) TOP_NETLIST=$(CHECK_FAULTS)/late_clock.v $(CHECK_STA) \
			> $(CHECK_FAULTS)/hier/model_clock.log 2>&1 || { grep -h "^FAIL" $(CHECK_FAULTS)/hier/model_clock.log; exit 2; }; \
		CHECK_VIEW=flat CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$(CHECK_SDC_DIR)/hpg_top_func.sdc \
			CHECK_REFERENCE=$(CHECK_FAULTS)/hier/model_clock/reference.tcl CHECK_OUT=$(CHECK_FAULTS)/hier/flat_clock \
			$(CHECK_INPUTS) TOP_NETLIST=$(CHECK_FAULTS)/late_clock.v $(CHECK_STA) \
			> $(CHECK_FAULTS)/hier/flat_clock.log 2>&1 || { grep -h "^FAIL" $(CHECK_FAULTS)/hier/flat_clock.log; exit 2; }; \
		$(PYTHON) scripts/hier_clock.py --run SS $(CHECK_FAULTS)/hier/flat_clock $(CHECK_FAULTS)/hier/model_clock \
			> $(CHECK_FAULTS)/clock_verdict.txt; status=$$?; cat $(CHECK_FAULTS)/clock_verdict.txt; \
		[ $$status -eq 1 ] || exit $$status; \
		grep -q "^FAIL.*neighbouring" $(CHECK_FAULTS)/clock_verdict.txt || { echo "FAIL  not at the late tile"; exit 3; }; \
		exit 1'; \
	fault cascade sh -c 'test -f $(CHECK_FAULTS)/hier/flat_clock/cascade_hold.tsv || \
			{ echo "FAIL  cannot run: the late clock session wrote no cascade_hold.tsv"; exit 2; }; \
		$(PYTHON) scripts/cascade_hold.py --run SS $(CHECK_FAULTS)/hier/flat_clock \
			> $(CHECK_FAULTS)/cascade_verdict.txt; status=$$?; cat $(CHECK_FAULTS)/cascade_verdict.txt; \
		[ $$status -eq 1 ] || exit $$status; \
		grep -q "^FAIL  tile 4 -> tile 5 " $(CHECK_FAULTS)/cascade_verdict.txt || { echo "FAIL  not at the hop into the late tile"; exit 3; }; \
		exit 1'; \
	fault flat sh -c '$(PYTHON) tests/cases/checks/shift_model_arc.py $(CHECK_TILE_LIBS)/hpg_tile_ss.lib $(CHECK_FAULTS)/hpg_tile_ss.lib \
			--pin "elem_y[0]" --setup || exit 2; \
		for model in base:$(CHECK_TILE_LIBS)/hpg_tile_ss.lib arc:$(CHECK_FAULTS)/hpg_tile_ss.lib; do \
			CHECK_VIEW=model CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$(CHECK_SDC_DIR)/hpg_top_func.sdc \
				TILE_LIB=$${model#*:} CHECK_OUT=$(CHECK_FAULTS)/hier/model_$${model%%:*} \
				$(CHECK_SESSION) > $(CHECK_FAULTS)/hier/model_$${model%%:*}.log 2>&1 \
				|| { grep -h "^FAIL" $(CHECK_FAULTS)/hier/model_$${model%%:*}.log; exit 2; }; \
		done; \
		CHECK_VIEW=flat CHECK_CORNER=SS CHECK_MODE=func CHECK_SDC=$(CHECK_SDC_DIR)/hpg_top_func.sdc \
			CHECK_REFERENCE=$(CHECK_FAULTS)/hier/model_base/reference.tcl CHECK_OUT=$(CHECK_FAULTS)/hier/flat_arc \
			$(CHECK_SESSION) > $(CHECK_FAULTS)/hier/flat_arc.log 2>&1 || { grep -h "^FAIL" $(CHECK_FAULTS)/hier/flat_arc.log; exit 2; }; \
		$(PYTHON) scripts/model_compare.py --ports-only --ports "elem_y*" --check setup \
			--run SS func $(CHECK_FAULTS)/hier/flat_arc $(CHECK_FAULTS)/hier/model_base > $(CHECK_FAULTS)/flat_baseline.txt \
			|| { cat $(CHECK_FAULTS)/flat_baseline.txt; echo "FAIL  the elem_y setup slacks differ without the fault"; exit 3; }; \
		$(PYTHON) scripts/model_compare.py --ports-only --ports "elem_y*" --check setup \
			--run SS func $(CHECK_FAULTS)/hier/flat_arc $(CHECK_FAULTS)/hier/model_arc > $(CHECK_FAULTS)/flat_verdict.txt; \
		status=$$?; cat $(CHECK_FAULTS)/flat_verdict.txt; \
		[ $$status -eq 1 ] || exit $$status; \
		grep -q "^FAIL  SS  .*/elem_y\[0\] " $(CHECK_FAULTS)/flat_verdict.txt || { echo "FAIL  not at elem_y[0]"; exit 3; }; \
		exit 1'; \
	fault straps sh -c 'ODB=$(CHECK_TOP_ODB) OUT=$(CHECK_FAULTS)/shifted_strap.odb \
			openroad -exit -no_init -no_splash tests/cases/checks/shift_strap.tcl > $(CHECK_FAULTS)/shift_strap.log 2>&1 \
			|| { grep -h "^FAIL" $(CHECK_FAULTS)/shift_strap.log; exit 2; }; \
		ODB=$(CHECK_FAULTS)/shifted_strap.odb OUT=$(CHECK_FAULTS)/abutment_nets.txt SPEF=$(CHECK_ABUTMENT_SPEF) \
			openroad -exit -no_init -no_splash scripts/abutment_nets.tcl > $(CHECK_FAULTS)/straps_verdict.txt 2>&1; \
		status=$$?; grep -h "^abutment_nets\|^FAIL" $(CHECK_FAULTS)/straps_verdict.txt; \
		[ $$status -eq 1 ] || exit $$status; \
		grep -q "^FAIL  casc_data.*100.* FAIL wire .* outside its pins" $(CHECK_FAULTS)/straps_verdict.txt \
			|| { echo "FAIL  not at the moved strap"; exit 3; }; \
		exit 1'; \
	fault ir $(PYTHON) scripts/ir_budget.py --report tile tests/cases/checks/ir_over/hpg_tile.json \
		--report top tests/cases/checks/ir_over/hpg_top.json; \
	echo "checks-faults: $$shown of $$total checks failed on their bad inputs"; \
	test $$shown -eq $$total
