# ==============================================================================
# handoff.mk
# Hand-off views and reports of tile and top
# ==============================================================================

HANDOFF_DIR     ?= build/handoff
HANDOFF_THREADS ?= 4
HANDOFF_TILE     = $(HANDOFF_DIR)/tile
HANDOFF_TOP      = $(HANDOFF_DIR)/top

# With HANDOFF_BUILD empty the targets build nothing and take the databases,
# views and sign-off reports as they stand.
HANDOFF_BUILD   ?= yes

HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_SRAM_LIBS = $(foreach sram,fakeram7_2048x39 fakeram_256x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(sram).lib)

# The tile's views are those that tile-views writes, unless TOP_TILE_VIEWS
# names others.
HANDOFF_TILE_VIEWS = $(if $(filter file,$(origin TOP_TILE_VIEWS)),$(TILE_VIEWS),$(TOP_TILE_VIEWS))

HANDOFF_TILE_REPORT ?= build/signoff/hpg_tile/report.json
HANDOFF_TOP_REPORT  ?= build/signoff/hpg_top/report.json

HANDOFF_SESSION = openroad -no_splash -exit -threads $(HANDOFF_THREADS)

# The specification's bound on model against flat slack at the tile ports,
# applied to the top's models.
HANDOFF_MODEL_BOUND ?= 10

handoff_need = for file in $(1); do \
	test -s $$file || { echo "FAIL  handoff: $$file is missing"; exit 1; }; done

# A sign-off report counts only when it lists the hash of each file handed
# off from its run.
handoff_report = grep -q "$$(sha256sum < $(2) | cut -d' ' -f1)" $(1) || \
	{ echo "FAIL  handoff: $(2) is not the file that $(1) signed off"; exit 1; }

.PHONY: handoff handoff-tile handoff-top handoff-top-build views-commit handoff-faults

handoff: ## Hand-off: views and reports of tile and top under HANDOFF_DIR
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top TOP_TILE=routed

# ==============================================================================
# Tile
# ==============================================================================

HANDOFF_TILE_INPUTS = $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds \
	$(addprefix $(HANDOFF_TILE_VIEWS)/,hpg_tile.gds hpg_tile.lef hpg_tile.v \
	hpg_tile_ss.lib hpg_tile_tt.lib hpg_tile_ff.lib)

handoff-tile: $(if $(HANDOFF_BUILD),tile-views) ## Hand-off: tile GDS, LEF, Liberty, netlist, SPEF and SDC
	@$(call handoff_need,$(HANDOFF_TILE_INPUTS))
	@cmp -s $(HANDOFF_TILE_VIEWS)/hpg_tile.gds $(TILE_RESULTS)/6_final.gds || \
		{ echo "FAIL  handoff: $(HANDOFF_TILE_VIEWS) holds no views of $(TILE_RESULTS)"; exit 1; }
	rm -rf $(HANDOFF_TILE)
	mkdir -p $(HANDOFF_TILE)/logs
	cp $(HANDOFF_TILE_VIEWS)/hpg_tile.gds $(HANDOFF_TILE_VIEWS)/hpg_tile.v $(HANDOFF_TILE)

	{ echo "# Written by write_abstract_lef in flow/tile/views.tcl (make tile-views)"; \
		cat $(HANDOFF_TILE_VIEWS)/hpg_tile.lef; } > $(HANDOFF_TILE)/hpg_tile.lef
	for corner in ss tt ff; do \
		{ echo "/* Written by write_timing_model in flow/tile/views.tcl (make tile-views) */"; \
			cat $(HANDOFF_TILE_VIEWS)/hpg_tile_$$corner.lib; } > $(HANDOFF_TILE)/hpg_tile_$$corner.lib; \
	done

	HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb HANDOFF_RULES=$(HANDOFF_RCX_RULES) \
	HANDOFF_SPEF="$(foreach corner,ss tt ff,$(HANDOFF_TILE)/hpg_tile_$(corner).spef)" \
		$(HANDOFF_SESSION) flow/scripts/handoff_spef.tcl > $(HANDOFF_TILE)/logs/spef.log 2>&1

	for mode in func shift; do \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=SS HANDOFF_ODB=$(TILE_RESULTS)/6_final.odb HANDOFF_LIBS= \
		HANDOFF_SPEF=$(HANDOFF_TILE)/hpg_tile_ss.spef HANDOFF_SDC=constraints/hpg_tile_$$mode.sdc \
		HANDOFF_SDC_OUT=$(HANDOFF_TILE)/hpg_tile_$$mode.sdc FLOW_HOME=$(FLOW_HOME) \
			$(HANDOFF_SESSION) flow/scripts/handoff_timing.tcl > $(HANDOFF_TILE)/logs/sdc_$$mode.log 2>&1 || exit 1; \
	done

	@$(call handoff_need,$(foreach corner,ss tt ff,$(HANDOFF_TILE)/hpg_tile_$(corner).spef) \
		$(HANDOFF_TILE)/hpg_tile_func.sdc $(HANDOFF_TILE)/hpg_tile_shift.sdc)
	cd $(HANDOFF_TILE) && sha256sum hpg_tile* > SHA256SUMS
	ls -l $(HANDOFF_TILE)

# ==============================================================================
# Top
# ==============================================================================

# The top is built and signed off as make signoff does it, the post-route
# ECO included, and its hand-off is taken from the database that sign-off
# judged. A verdict other than PASS does not stop the hand-off: its reports
# say what misses.
HANDOFF_TOP_RESULTS ?= $(SIGNOFF_TOP_RESULTS)

handoff-top-build:
	$(MAKE) --no-print-directory signoff-build
	-$(MAKE) --no-print-directory signoff-levels

HANDOFF_TOP_INPUTS = $(HANDOFF_TOP_RESULTS)/6_final.odb $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_RESULTS)/6_final.v \
	$(TILE_RESULTS)/6_final.gds $(TOP_TILE_VIEWS)/hpg_tile.gds \
	$(foreach corner,ss tt ff,$(TOP_TILE_VIEWS)/hpg_tile_$(corner).lib) \
	$(HANDOFF_TILE_REPORT) $(HANDOFF_TOP_REPORT)

# The project checks write their sessions under the hand-off folder.
HANDOFF_CHECKS = CHECK_WORK=$(HANDOFF_TOP)/checks CHECK_THREADS=$(HANDOFF_THREADS) \
	CHECK_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) CHECK_TILE_RESULTS=$(TILE_RESULTS) CHECK_TILE_LIBS=$(TOP_TILE_VIEWS) \
	CHECK_TILE_REPORT=$(HANDOFF_TILE_REPORT) CHECK_TOP_REPORT=$(HANDOFF_TOP_REPORT)

# The two checks whose output the hand-off keeps run through this name, not
# through MAKE, so that make -n prints them instead of running them and
# writing their reports.
HANDOFF_SUBMAKE = $(MAKE)

# A miss of the design is written to the reports and does not stop the
# hand-off. A report without its check's verdict line stops it.
handoff-top: $(if $(HANDOFF_BUILD),handoff-top-build) ## Hand-off: top GDS, LEF, early and late Liberty, netlist, SPEF, SDC, timing and IR reports
	@$(call handoff_need,$(HANDOFF_TOP_INPUTS))
	@$(call handoff_report,$(HANDOFF_TILE_REPORT),$(TILE_RESULTS)/6_final.gds)
	@$(call handoff_report,$(HANDOFF_TOP_REPORT),$(HANDOFF_TOP_RESULTS)/6_final.gds)
	@$(call handoff_report,$(HANDOFF_TOP_REPORT),$(TOP_TILE_VIEWS)/hpg_tile.gds)
	@$(call handoff_report,$(HANDOFF_TOP_REPORT),constraints/hpg_top_func.sdc)
	@$(call handoff_report,$(HANDOFF_TOP_REPORT),constraints/hpg_top_shift.sdc)
	@cmp -s $(TOP_TILE_VIEWS)/hpg_tile.gds $(TILE_RESULTS)/6_final.gds || \
		{ echo "FAIL  handoff: $(TOP_TILE_VIEWS) holds no views of $(TILE_RESULTS)"; exit 1; }
	rm -rf $(HANDOFF_TOP)
	mkdir -p $(HANDOFF_TOP)/timing $(HANDOFF_TOP)/logs
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP)/hpg_top.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v   $(HANDOFF_TOP)/hpg_top.v

	HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb HANDOFF_RULES=$(HANDOFF_RCX_RULES) \
	HANDOFF_SPEF="$(foreach corner,ss tt ff,$(HANDOFF_TOP)/hpg_top_$(corner).spef)" \
		$(HANDOFF_SESSION) flow/scripts/handoff_spef.tcl > $(HANDOFF_TOP)/logs/spef.log 2>&1

	for mode in func shift; do \
		for corner in SS TT FF; do \
			lower=$$(echo $$corner | tr A-Z a-z); \
			HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
			HANDOFF_LIBS="$(HANDOFF_SRAM_LIBS) $(TOP_TILE_VIEWS)/hpg_tile_$$lower.lib" \
			HANDOFF_SPEF=$(HANDOFF_TOP)/hpg_top_$$lower.spef HANDOFF_SDC=constraints/hpg_top_$$mode.sdc \
			HANDOFF_SDC_OUT=$$([ $$corner = SS ] && echo $(HANDOFF_TOP)/hpg_top_$$mode.sdc) \
			HANDOFF_FIGURES=$$([ $$mode = func ] && echo $(HANDOFF_TOP)/logs/ports_$$lower.txt) \
			HANDOFF_REPORT=yes FLOW_HOME=$(FLOW_HOME) \
				$(HANDOFF_SESSION) flow/scripts/handoff_timing.tcl \
				> $(HANDOFF_TOP)/timing/hpg_top_$${mode}_$$corner.rpt 2>&1 || exit 1; \
			grep -h "^summary" $(HANDOFF_TOP)/timing/hpg_top_$${mode}_$$corner.rpt || exit 1; \
		done; \
	done

	HANDOFF_CORNER=abstract HANDOFF_VIEW=$(HANDOFF_TOP)/hpg_top.lef HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
		$(HANDOFF_SESSION) flow/scripts/handoff_views.tcl > $(HANDOFF_TOP)/logs/lef.log 2>&1 || \
		{ echo "FAIL  handoff: no abstract, see $(HANDOFF_TOP)/logs/lef.log"; exit 1; }

# The abstract is read back, and its supply pins are held to the database's
# M9 straps.
	HANDOFF_LEF=$(HANDOFF_TOP)/hpg_top.lef HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
		$(HANDOFF_SESSION) flow/scripts/handoff_lef_readback.tcl > $(HANDOFF_TOP)/logs/lef_readback.log 2>&1; \
	grep -h "^pass\|^FAIL" $(HANDOFF_TOP)/logs/lef_readback.log; \
	grep -q "^pass  lef readback" $(HANDOFF_TOP)/logs/lef_readback.log || \
		{ echo "FAIL  lef readback: see $(HANDOFF_TOP)/logs/lef_readback.log"; exit 1; }

	for corner in SS TT FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		HANDOFF_CORNER=$$corner HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
		HANDOFF_LATE=$(HANDOFF_TOP)/hpg_top_$${lower}_late.lib HANDOFF_EARLY=$(HANDOFF_TOP)/hpg_top_$${lower}_early.lib \
		HANDOFF_LIBS="$(HANDOFF_SRAM_LIBS) $(TOP_TILE_VIEWS)/hpg_tile_$$lower.lib" \
		HANDOFF_SPEF=$(HANDOFF_TOP)/hpg_top_$$lower.spef HANDOFF_SDC=constraints/hpg_top_views.sdc FLOW_HOME=$(FLOW_HOME) \
			$(HANDOFF_SESSION) flow/scripts/handoff_views.tcl > $(HANDOFF_TOP)/logs/lib_$$lower.log 2>&1 || \
			{ echo "FAIL  handoff: no $$corner timing model, see $(HANDOFF_TOP)/logs/lib_$$lower.log"; exit 1; }; \
	done

# Each model is read back by OpenSTA and Yosys. Its ports are held to the
# netlist's, VDD and VSS must be pg_pin groups on a voltage_map entry, and
# every signal pin must name them as its related power and ground pins.
	for model in $(foreach corner,ss tt ff,$(corner)_late $(corner)_early); do \
		log=$(HANDOFF_TOP)/logs/readback_$$model.log; \
		blackbox=$(HANDOFF_TOP)/logs/readback_$$model.v; \
		yosys -q -l $(HANDOFF_TOP)/logs/yosys_$$model.log \
			-p "read_liberty -lib $(HANDOFF_TOP)/hpg_top_$$model.lib; write_verilog -blackboxes $$blackbox" > /dev/null 2>&1 || \
			{ echo "FAIL  liberty readback: Yosys cannot read hpg_top_$$model.lib, see $(HANDOFF_TOP)/logs/yosys_$$model.log"; exit 1; }; \
		HANDOFF_LIB=$(HANDOFF_TOP)/hpg_top_$$model.lib HANDOFF_NETLIST=$(HANDOFF_TOP)/hpg_top.v HANDOFF_BLACKBOX=$$blackbox \
			$(HANDOFF_SESSION) flow/scripts/handoff_readback.tcl > $$log 2>&1; \
		grep -h "^pass\|^FAIL" $$log; \
		grep -q "^pass  liberty readback" $$log || { echo "FAIL  liberty readback: see $$log"; exit 1; }; \
	done

# The late and early models of each corner are read as the maximum and minimum
# library of one instance in OpenSTA, and timed at the worst port path of
# each bus and at the clock insertion against the flat figures of the
# functional sessions. A difference beyond HANDOFF_MODEL_BOUND fails the
# target.
	for corner in SS TT FF; do \
		lower=$$(echo $$corner | tr A-Z a-z); \
		report=$(HANDOFF_TOP)/timing/hpg_top_models_$$corner.txt; \
		HANDOFF_CORNER=$$corner HANDOFF_BOUND=$(HANDOFF_MODEL_BOUND) HANDOFF_WORK=$(HANDOFF_TOP)/logs \
		HANDOFF_LATE=$(HANDOFF_TOP)/hpg_top_$${lower}_late.lib HANDOFF_EARLY=$(HANDOFF_TOP)/hpg_top_$${lower}_early.lib \
		HANDOFF_FIGURES=$(HANDOFF_TOP)/logs/ports_$$lower.txt FLOW_HOME=$(FLOW_HOME) \
			sta -no_splash -exit flow/scripts/handoff_compare.tcl > $$report 2>&1; \
		grep -h "^pass\|^FAIL" $$report; \
		grep -q "^pass  model comparison" $$report || { echo "FAIL  model comparison: see $$report"; exit 1; }; \
	done

	-$(HANDOFF_SUBMAKE) --no-print-directory checks-flat $(HANDOFF_CHECKS) > $(HANDOFF_TOP)/timing/tile_ports.txt 2>&1
	grep -E "^(pass|FAIL)  (flat|[A-Z]+:)" $(HANDOFF_TOP)/timing/tile_ports.txt
	@grep -qE "^(pass|FAIL)  flat timing across the hierarchy" $(HANDOFF_TOP)/timing/tile_ports.txt || \
		{ echo "FAIL  handoff: make checks-flat gave no verdict, see $(HANDOFF_TOP)/timing/tile_ports.txt"; exit 1; }

	-$(HANDOFF_SUBMAKE) --no-print-directory checks-ir $(HANDOFF_CHECKS) > $(HANDOFF_TOP)/hpg_top_ir.txt 2>&1
	cat $(HANDOFF_TOP)/hpg_top_ir.txt
	@grep -qE "^(pass|FAIL)  static IR drop across the hierarchy" $(HANDOFF_TOP)/hpg_top_ir.txt || \
		{ echo "FAIL  handoff: make checks-ir gave no verdict, see $(HANDOFF_TOP)/hpg_top_ir.txt"; exit 1; }

	@$(call handoff_need,$(foreach corner,ss tt ff,$(HANDOFF_TOP)/hpg_top_$(corner).spef \
		$(HANDOFF_TOP)/hpg_top_$(corner)_late.lib $(HANDOFF_TOP)/hpg_top_$(corner)_early.lib) \
		$(HANDOFF_TOP)/hpg_top.lef $(HANDOFF_TOP)/hpg_top_func.sdc $(HANDOFF_TOP)/hpg_top_shift.sdc \
		$(foreach mode,func shift,$(foreach corner,SS TT FF,$(HANDOFF_TOP)/timing/hpg_top_$(mode)_$(corner).rpt)) \
		$(foreach corner,SS TT FF,$(HANDOFF_TOP)/timing/hpg_top_models_$(corner).txt))
	cd $(HANDOFF_TOP) && sha256sum hpg_top* timing/* > SHA256SUMS
	ls -l $(HANDOFF_TOP) $(HANDOFF_TOP)/timing

# ==============================================================================
# Bad inputs of the top's readback checks
# ==============================================================================

# Broken copies of the top's abstract and of its late SS model, one fault
# each (tests/cases/handoff/break_views.py), are read back as make
# handoff-top reads its views: the abstract against the final database, the
# model by Yosys and then by OpenSTA against the netlist. Each must give a
# FAIL line holding the text that cases.tsv names; a copy that passes, or
# fails without a FAIL line or for another reason, fails the target.
HANDOFF_FAULTS = $(HANDOFF_DIR)/faults

handoff-faults: ## Hand-off: the top's readback checks fail on broken copies of its views
	@$(call handoff_need,$(HANDOFF_TOP)/hpg_top.lef $(HANDOFF_TOP)/hpg_top_ss_late.lib $(HANDOFF_TOP)/hpg_top.v \
		$(HANDOFF_TOP_RESULTS)/6_final.odb)
	rm -rf $(HANDOFF_FAULTS)
	$(PYTHON) tests/cases/handoff/break_views.py --lef $(HANDOFF_TOP)/hpg_top.lef \
		--lib $(HANDOFF_TOP)/hpg_top_ss_late.lib --out $(HANDOFF_FAULTS)
	@shown=0; total=0; tab=$$(printf '\t'); \
	while IFS="$$tab" read -r name kind says; do \
		total=$$((total + 1)); log=$(HANDOFF_FAULTS)/$$name.log; \
		if [ "$$kind" = lef ]; then \
			HANDOFF_LEF=$(HANDOFF_FAULTS)/$$name.lef HANDOFF_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
				$(HANDOFF_SESSION) flow/scripts/handoff_lef_readback.tcl > $$log 2>&1; \
		elif yosys -q -l $(HANDOFF_FAULTS)/$$name.yosys.log -p "read_liberty -lib $(HANDOFF_FAULTS)/$$name.lib; \
				write_verilog -blackboxes $(HANDOFF_FAULTS)/$$name.v" > /dev/null 2>&1; then \
			HANDOFF_LIB=$(HANDOFF_FAULTS)/$$name.lib HANDOFF_NETLIST=$(HANDOFF_TOP)/hpg_top.v \
			HANDOFF_BLACKBOX=$(HANDOFF_FAULTS)/$$name.v \
				$(HANDOFF_SESSION) flow/scripts/handoff_readback.tcl > $$log 2>&1; \
		else \
			echo "FAIL  liberty readback: Yosys cannot read $$name.lib: $$(grep -h -m1 -i error $(HANDOFF_FAULTS)/$$name.yosys.log)" > $$log; \
		fi; \
		line=$$(grep -h -m1 "^FAIL" $$log); \
		if grep -q "^pass  " $$log; then verdict="PASSED the bad input"; \
		elif [ -z "$$line" ]; then verdict="could not run, no FAIL line (see $$log)"; \
		elif ! printf '%s\n' "$$line" | grep -qF -- "$$says"; then verdict="failed for another reason: $$line"; \
		else shown=$$((shown + 1)); verdict="fails as it must: $$(printf '%s' "$$line" | cut -c1-150)"; fi; \
		printf '%-26s %s\n' $$name "$$verdict"; \
	done < $(HANDOFF_FAULTS)/cases.tsv; \
	echo "handoff-faults: $$shown of $$total broken views failed their readback check"; \
	test $$total -gt 0 && test $$shown -eq $$total

# ==============================================================================
# Committed tile views
# ==============================================================================

# At release the tile's LEF and Liberty views are committed as the hand-off
# writes them, under a first line that names their generator. Sign-off
# compares a LEF line by line, so the hand-off folder's copies carry the
# same line and stand as the rebuilt views.
VIEWS_DIR ?= views/hpg_tile

views-commit: handoff-tile ## Hand-off: tile LEF and Liberty of the hand-off into VIEWS_DIR
	mkdir -p $(VIEWS_DIR)
	cp $(addprefix $(HANDOFF_TILE)/,hpg_tile.lef hpg_tile_ss.lib hpg_tile_tt.lib hpg_tile_ff.lib) $(VIEWS_DIR)
	head -1 $(VIEWS_DIR)/*
