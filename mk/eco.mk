# ==============================================================================
# eco.mk
# Post-route repair of the top
# ==============================================================================

ECO_VARIANT    ?= $(TOP_VARIANT)_eco
ECO_THREADS    ?= 4
ECO_ROUNDS     ?= 6
ECO_ATTEMPTS   ?= 8
ECO_ITERATIONS ?= 20

# Hold margin at FF in ps. Above 0, hold slack below it is a miss and hold
# repair works to at least it, so the margin that routing took is restored.
# It equals the flow's HOLD_SLACK_MARGIN after the tree.
ECO_HOLD_MARGIN ?= 10

ECO_SOURCE  = build/top/results/asap7/hpg_top/$(TOP_VARIANT)
ECO_RESULTS = build/top/results/asap7/hpg_top/$(ECO_VARIANT)
ECO_REPORTS = build/top/reports/asap7/hpg_top/$(ECO_VARIANT)
ECO_LOGS    = build/top/logs/asap7/hpg_top/$(ECO_VARIANT)

ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
           WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(ECO_VARIANT) \
           NUM_CORES=$(ECO_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
           TOP_TILE=$(TOP_TILE) $(TOP_ORFS_VARS)

# ------------------------------------------------------------------------------
# Repair rounds
# ------------------------------------------------------------------------------

# A round is a repair session and one or more route sessions, each route
# followed by a rule check in a session of its own. The repair session
# writes no database when the extracted layout meets every timing and
# electrical check, with hold at FF by ECO_HOLD_MARGIN, or when repair gains
# too little, and the rounds stop there. A route that leaves router markers
# on held nets, or stops, writes them out released for the next route. The
# released database is renamed for that route, because every route first
# deletes the outputs of the last. For a marker that the check finds around
# the routed nets, the next route takes the routed nets again, with
# keep-outs over the held wires. A round that is not clean after
# ECO_ATTEMPTS routes fails the stage. The flow's run target pipes the tool
# into tee, so each session is judged by what it wrote.
ECO_ROUND = \
  ECO_INPUT=6_0_eco_$$last ECO_OUTPUT=6_0_eco_$${round}_grt ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_$${round}_repair > /dev/null; \
  log=$(ECO_LOGS)/6_0_eco_$${round}_repair.log; \
  grep -h "FLW-096[1-4]" $$log; \
  if [ ! -f $(ECO_RESULTS)/6_0_eco_$${round}_grt.odb ]; then \
    grep -q "FLW-096[24]" $$log && break; \
    echo "top-eco: repair session of round $$round failed, see $$log"; exit 1; \
  fi; \
  $(ECO_ROUTE)

# The route sessions of a round route ECO_RESULTS/6_0_eco_$round_grt.odb
# into 6_0_eco_$round.odb, and on success set last to the round.
ECO_ROUTE = \
  output=6_0_eco_$$round; input=$${output}_grt; retry=; clean=; \
  for attempt in $$(seq $(ECO_ATTEMPTS)); do \
    rm -f $(ECO_RESULTS)/$$output.odb $(ECO_RESULTS)/$${output}_release.odb; \
    ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_ROUTE_ITERATIONS=$(ECO_ITERATIONS) \
      ECO_RELEASE=$$([ $$attempt -lt $(ECO_ATTEMPTS) ] && echo 1 || echo 0) \
      $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
      RUN_LOG_NAME_STEM=$${output}_route_$$attempt > /dev/null; \
    log=$(ECO_LOGS)/$${output}_route_$$attempt.log; \
    grep -h "FLW-09[6-7][0-9]\|DRT-0199" $$log | tail -4; \
    if [ ! -f $(ECO_RESULTS)/$$output.odb ]; then \
      [ -f $(ECO_RESULTS)/$${output}_release.odb ] || \
        { echo "top-eco: route session of round $$round failed, see $$log"; exit 1; }; \
      input=$${output}_release_$$attempt; \
      mv $(ECO_RESULTS)/$${output}_release.odb $(ECO_RESULTS)/$$input.odb; \
      mv $(ECO_RESULTS)/$${output}_release.sdc $(ECO_RESULTS)/$$input.sdc; \
      mv $(ECO_REPORTS)/$${output}_release_nets.txt $(ECO_REPORTS)/$${input}_nets.txt; \
      [ ! -f $(ECO_REPORTS)/$${output}_release_keepouts.txt ] || \
        mv $(ECO_REPORTS)/$${output}_release_keepouts.txt $(ECO_REPORTS)/$${input}_keepouts.txt; \
      continue; \
    fi; \
    ECO_INPUT=$$output ECO_OUTPUT=$${output}_retry_$$attempt ECO_RETRY=$$retry \
      $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl \
      RUN_LOG_NAME_STEM=$${output}_check_$$attempt > /dev/null; \
    log=$(ECO_LOGS)/$${output}_check_$$attempt.log; \
    grep -h "FLW-097[1-3]" $$log; \
    if grep -q "FLW-0971\] eco: 0 rule markers" $$log; then clean=1; break; fi; \
    [ -f $(ECO_RESULTS)/$${output}_retry_$$attempt.odb ] || \
      { echo "top-eco: rule check of round $$round failed, see $$log"; exit 1; }; \
    input=$${output}_retry_$$attempt; \
    retry=$$input; \
  done; \
  [ -n "$$clean" ] || \
    { echo "top-eco: round $$round not clean after $(ECO_ATTEMPTS) routes, see $(ECO_REPORTS)/$${output}_rules.rpt"; exit 1; }; \
  last=$$round

# ------------------------------------------------------------------------------
# Stage
# ------------------------------------------------------------------------------

.PHONY: top-eco top-eco-finish top-eco-rules top-eco-timing

top-eco: ## post-route repair of TOP_VARIANT as variant ECO_VARIANT, to GDS
	@if [ "$(ECO_VARIANT)" = "$(TOP_VARIANT)" ]; then echo "top-eco: ECO_VARIANT must differ from TOP_VARIANT"; exit 1; fi
	@for file in odb sdc spef; do \
	  test -f $(ECO_SOURCE)/6_final.$$file || { echo "top-eco: no $(ECO_SOURCE)/6_final.$$file"; exit 1; }; \
	done
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	rm -f $(ECO_RESULTS)/6_* $(ECO_REPORTS)/6_* $(ECO_LOGS)/6_*
	cp $(ECO_SOURCE)/6_final.odb $(ECO_RESULTS)/6_0_eco_0.odb
	cp $(ECO_SOURCE)/6_final.sdc $(ECO_RESULTS)/6_0_eco_0.sdc
	cp $(ECO_SOURCE)/6_final.spef $(ECO_RESULTS)/6_0_eco_0.spef
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	@start=$$(date +%s); last=0; \
	for round in $$(seq $(ECO_ROUNDS)); do $(ECO_ROUND); done; \
	echo "top-eco: $$last rounds routed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.odb $(ECO_RESULTS)/6_0_eco_routed.odb; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.sdc $(ECO_RESULTS)/6_0_eco_routed.sdc
	$(MAKE) --no-print-directory top-eco-finish

# ------------------------------------------------------------------------------
# Straps, final report and GDS
# ------------------------------------------------------------------------------

# The cascade and scan nets between abutted tiles join pins whose shapes
# touch, so no route gives them a wire. flow/top/straps.tcl lays one wire
# inside the two pin shapes of each, so that the final extraction carries
# them. The straps come after the last route, so no route session moves or
# checks them as routed nets.
top-eco-finish: ## straps between abutted tile pins, final report, GDS, rule and timing checks of ECO_VARIANT
	@test -f $(ECO_RESULTS)/6_0_eco_routed.odb || { echo "top-eco: no $(ECO_RESULTS)/6_0_eco_routed.odb"; exit 1; }
	rm -f $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.* $(ECO_LOGS)/6_0_straps.log
	STRAP_INPUT=$(ECO_RESULTS)/6_0_eco_routed.odb STRAP_OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
		openroad -exit -no_init -no_splash flow/top/straps.tcl > $(ECO_LOGS)/6_0_straps.log 2>&1 || \
		{ grep -h "^FAIL\|Error" $(ECO_LOGS)/6_0_straps.log; echo "top-eco: straps failed, see $(ECO_LOGS)/6_0_straps.log"; exit 1; }
	@grep -h "^straps:" $(ECO_LOGS)/6_0_straps.log
	cp $(ECO_RESULTS)/6_0_eco_routed.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(ECO_RESULTS)/6_0_eco_routed.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "top-eco: no GDS, see $(ECO_LOGS)/6_eco_finish.log"; exit 1; }
	$(MAKE) --no-print-directory top-eco-rules
	$(MAKE) --no-print-directory top-eco-timing

# ------------------------------------------------------------------------------
# Rules of the result
# ------------------------------------------------------------------------------

# The final database is checked once more around every net that any route
# session of the stage routed.
top-eco-rules: ## rule check of ECO_VARIANT's final database around the nets that the stage routed
	@lists=$$(ls $(ECO_REPORTS)/6_0_eco_*_nets.txt 2>/dev/null); \
	if [ -z "$$lists" ]; then echo "top-eco: the stage routed no net, no rule check"; exit 0; fi; \
	cat $$lists | sort -u > $(ECO_REPORTS)/6_final_nets.txt; \
	ECO_INPUT=6_final ECO_OUTPUT= $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_check.tcl \
	  RUN_LOG_NAME_STEM=6_eco_rules > /dev/null; \
	log=$(ECO_LOGS)/6_eco_rules.log; \
	grep -h "FLW-097[1-3]" $$log; \
	grep -q "FLW-0971\] eco: 0 rule markers" $$log || \
	  { echo "top-eco: rule markers on $(ECO_RESULTS)/6_final.odb, see $(ECO_REPORTS)/6_final_rules.rpt and $$log"; exit 1; }

# ------------------------------------------------------------------------------
# Timing of the result
# ------------------------------------------------------------------------------

# Setup and hold in ps with their negative sums, then the endpoints that miss
# and the pins over the slew and capacitance limits, on the final extraction
# and the mode's own constraints, one corner a session.
ECO_TIMING = $(ECO_REPORTS)/6_eco_timing.rpt

top-eco-timing: ## extracted timing of ECO_VARIANT at SS and FF in both modes
	@failed=0; \
	printf '%-6s %-6s %8s %9s %6s %8s %9s %6s %6s %6s\n' \
	  mode corner setup tns ends hold tns ends slew cap > $(ECO_TIMING); \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    out=$(ECO_REPORTS)/6_eco_timing_$${mode}_$$corner.txt; \
	    ECO_MODE=$$mode ECO_CORNER=$$corner ECO_SDC=constraints/hpg_top_$$mode.sdc \
	    ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO_RESULTS)/6_final.spef \
	    TILE_LIB=$$([ $$corner = SS ] && echo $(TOP_TILE_LIB_SS) || echo $(TOP_TILE_LIB_FF)) \
	    openroad -exit -no_splash -threads $(ECO_THREADS) flow/top/eco_timing.tcl > $$out 2>&1; \
	    line=$$(grep -h "^summary" $$out | cut -c9-); \
	    if [ -z "$$line" ]; then line="$$mode $$corner: no figures, see $$out"; failed=1; fi; \
	    echo "$$line" >> $(ECO_TIMING); \
	  done; \
	done; \
	cat $(ECO_TIMING); \
	exit $$failed
