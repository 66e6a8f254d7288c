# ==============================================================================
# eco.mk
# Post-route timing repair of the top
# ==============================================================================

ECO_VARIANT    ?= $(TOP_VARIANT)_eco
ECO_THREADS    ?= 3
ECO_ROUNDS     ?= 2
ECO_ITERATIONS ?= 10

ECO_SOURCE  = build/top/results/asap7/hpg_top/$(TOP_VARIANT)
ECO_RESULTS = build/top/results/asap7/hpg_top/$(ECO_VARIANT)
ECO_LOGS    = build/top/logs/asap7/hpg_top/$(ECO_VARIANT)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           TOP_TILE=$(TOP_TILE) $(TOP_ORFS_VARS)

# One round is a repair session and a route session. Rounds go on while the
# extracted layout misses and repair still gains.
ECO_ROUND = \
  ECO_INPUT=6_0_eco_$$last ECO_OUTPUT=6_0_eco_$${round}_grt \
    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_$${round}_repair > /dev/null || exit 1; \
  grep -h "FLW-096" $(ECO_LOGS)/6_0_eco_$${round}_repair.log; \
  [ -f $(ECO_RESULTS)/6_0_eco_$${round}_grt.odb ] || break; \
  ECO_INPUT=6_0_eco_$${round}_grt ECO_OUTPUT=6_0_eco_$$round ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) \
    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_$${round}_route > /dev/null || exit 1; \
  grep -h "DRT-0199" $(ECO_LOGS)/6_0_eco_$${round}_route.log | tail -1; \
  last=$$round

.PHONY: top-eco
top-eco: ## post-route repair of TOP_VARIANT as variant ECO_VARIANT, to GDS
	@if [ "$(ECO_VARIANT)" = "$(TOP_VARIANT)" ]; then echo "top-eco: ECO_VARIANT must differ from TOP_VARIANT"; exit 1; fi
	@test -f $(ECO_SOURCE)/6_final.odb || { echo "top-eco: no $(ECO_SOURCE)/6_final.odb"; exit 1; }
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_LOGS)/6_*
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_eco_0.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_0_eco_0.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	start=$$(date +%s); last=0; \
	for round in $$(seq $(ECO_ROUNDS)); do $(ECO_ROUND); done; \
	echo "top-eco: $$last rounds in $$(( ($$(date +%s) - start) / 60 )) min"; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds
	grep -E '"finish__timing__(setup|hold)__ws"|drv__(max_slew|max_cap|setup_violation_count|hold_violation_count)"' \
	  $(ECO_LOGS)/6_report.json
