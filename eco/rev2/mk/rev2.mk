# ==============================================================================
# rev2.mk
# Revision 2 as a functional ECO on the released top
# ==============================================================================

REV2_PATCH   = eco/rev2.patch
REV2_SRC     = build/rev2/src
REV2_VARIANT = rev2
REV2_SYNTH_RESULTS = build/top/results/asap7/hpg_top/$(REV2_VARIANT)_synth

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

# The patch is applied to copies of the release's sources, never to rtl/ or
# tb/, so that make signoff still builds and checks release 1.2.
REV2_INPUTS = $(REV2_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/cases/checks/reset_tb.sv

$(REV2_SRC)/patched: $(REV2_INPUTS)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)/tests/cases/checks
	cp -r rtl tb model $(REV2_SRC)/
	cp tests/cases/checks/reset_tb.sv $(REV2_SRC)/tests/cases/checks/
	patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(REV2_SRC) < $(REV2_PATCH)
	touch $@

.PHONY: rev2-sources rev2-synth

rev2-sources: $(REV2_SRC)/patched ## apply the revision 2 patch to copies of rtl, tb, model and the reset bench

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The release's synthesis target with the patched RTL, on the routed tile's
# views as in the release rebuild
rev2-synth: rev2-sources ## synthesize the patched top with the release's scripts and settings
	$(MAKE) --no-print-directory top-synth TOP_VARIANT=$(REV2_VARIANT)_synth TOP_TILE=routed \
	  TOP_RTL_DIR=$(CURDIR)/$(REV2_SRC)/rtl

# ------------------------------------------------------------------------------
# Route, repair and finish
# ------------------------------------------------------------------------------

# make rev2-patch-db leaves the edited release database as 6_0_eco_1_grt,
# globally routed. Its touched nets are routed as one round of the
# post-route ECO stage, and the stage's repair rounds follow, with the
# release's hold margin at FF. Fill, the final report, GDS, the rule check
# around every routed net and the extracted timing follow as in top-eco.
.PHONY: rev2-eco rev2-eco-stage rev2-eco-rounds

# Pinned, because the detailed router's result depends on the thread count.
# The edit's first route takes about a thousand nets, twenty times the
# release's post-route stage, so it runs on eight.
REV2_ECO_THREADS ?= 8

rev2-eco: ## route the revision 2 edit, repair it to the release's margins and write its GDS
	$(MAKE) --no-print-directory rev2-eco-stage ECO_VARIANT=$(REV2_VARIANT) ECO_THREADS=$(REV2_ECO_THREADS) TOP_TILE=routed

rev2-eco-stage:
	@test -f $(ECO_RESULTS)/6_0_eco_1_grt.odb || \
	  { echo "rev2-eco: no $(ECO_RESULTS)/6_0_eco_1_grt.odb, run make rev2-patch-db"; exit 1; }
	rm -f $(ECO_RESULTS)/6_0_eco_1.* $(ECO_RESULTS)/6_0_eco_1_r* $(ECO_LOGS)/6_0_eco_1_[rc]* \
	  $(ECO_REPORTS)/6_0_eco_1_[!g]*
	cp $(REV2_SYNTH_RESULTS)/1_2_yosys.v $(ECO_RESULTS)/1_2_yosys.v
	@start=$$(date +%s); round=1; last=0; \
	$(if $(filter 1,$(REV2_ROUTE_ALL)),$(REV2_ALL_ROUTE),$(ECO_ROUTE)); \
	echo "rev2-eco: edit routed in $$(( ($$(date +%s) - start) / 60 )) min"
	$(MAKE) --no-print-directory rev2-eco-rounds

# The repair rounds after the edit's route, with fill, GDS, the rule check
# and the extracted timing. Setup repair runs without its sizing-up, buffer
# removal and last-gasp moves, so that it changes a start cell only by a
# Vt swap or a pin swap, which keep its footprint, and works otherwise with
# new buffers and clones: in a trial with the release's moves, a start cell
# that setup repair sized up moved by 7 um in legalization, which the
# frozen placement check fails. Marking the start cells dont_touch instead
# stopped repair with RSZ-3006, since no buffer can be put before a
# dont_touch load pin.
REV2_SETUP_MOVES = vt_swap,swap,buffer,clone,split

rev2-eco-rounds:
	@test -f $(ECO_RESULTS)/6_0_eco_1.odb || \
	  { echo "rev2-eco: no $(ECO_RESULTS)/6_0_eco_1.odb, the edit is not routed"; exit 1; }
	rm -f $(ECO_RESULTS)/6_0_eco_[2-9]* $(ECO_RESULTS)/6_1_* $(ECO_RESULTS)/6_final.* $(ECO_REPORTS)/6_final* \
	  $(ECO_LOGS)/6_0_eco_[2-9]* $(ECO_LOGS)/6_eco_* $(ECO_REPORTS)/6_0_eco_[2-9]* $(ECO_REPORTS)/6_eco_*
	@start=$$(date +%s); last=1; \
	export SETUP_MOVE_SEQUENCE=$(REV2_SETUP_MOVES) SKIP_BUFFER_REMOVAL=1 SKIP_LAST_GASP=1; \
	for round in $$(seq 2 $(ECO_ROUNDS)); do $(ECO_ROUND); done; \
	echo "rev2-eco: $$((last - 1)) repair rounds routed in $$(( ($$(date +%s) - start) / 60 )) min"; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.odb $(ECO_RESULTS)/6_1_fill.odb; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	cp $(ECO_RESULTS)/6_0_eco_$$last.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report do-gds > $(ECO_LOGS)/6_eco_finish.log 2>&1
	@test -f $(ECO_RESULTS)/6_final.gds || { echo "rev2-eco: no GDS, see $(ECO_LOGS)/6_eco_finish.log"; exit 1; }
	$(MAKE) --no-print-directory top-eco-rules
	$(MAKE) --no-print-directory top-eco-timing

# The alternative: the same edit with every signal wire taken up, so that
# the first route draws all nets and holds none, as variant rev2_all. The
# router then sees every wire that it draws, where the held wires of the
# touched-net route hide corner spacing from it, and its own markers are
# the whole check: the first route must leave none. The windowed rule check
# that follows a touched-net route is left out for it, since its windows
# would cover the die, and the stage's final check looks around the nets of
# the repair rounds; sign-off checks the whole die. The release's own route
# of the whole top took 30 minutes on eight threads.
REV2_ALL_VARIANT    = $(REV2_VARIANT)_all
REV2_ALL_ITERATIONS ?= 64
REV2_EDIT_RESULTS   = build/top/results/asap7/hpg_top/$(REV2_VARIANT)
REV2_ALL_RESULTS    = build/top/results/asap7/hpg_top/$(REV2_ALL_VARIANT)
REV2_ALL_REPORTS    = build/top/reports/asap7/hpg_top/$(REV2_ALL_VARIANT)
REV2_ALL_LOGS       = build/top/logs/asap7/hpg_top/$(REV2_ALL_VARIANT)

REV2_ALL_ROUTE = \
  ECO_INPUT=6_0_eco_1_grt ECO_OUTPUT=6_0_eco_1 ECO_ROUTE_ITERATIONS=$(REV2_ALL_ITERATIONS) ECO_RELEASE=0 \
    $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_route.tcl \
    RUN_LOG_NAME_STEM=6_0_eco_1_route_1 > /dev/null; \
  log=$(ECO_LOGS)/6_0_eco_1_route_1.log; \
  grep -h "FLW-09[6-7][0-9]\|DRT-0199" $$log | tail -4; \
  test -f $(ECO_RESULTS)/6_0_eco_1.odb || { echo "rev2-eco: route of all nets failed, see $$log"; exit 1; }; \
  grep -q "FLW-0966\] eco: 0 markers" $$log || \
    { echo "rev2-eco: the route of all nets left markers, see $(ECO_REPORTS)/6_0_eco_1_drc.rpt"; exit 1; }; \
  mv $(ECO_REPORTS)/6_0_eco_1_nets.txt $(ECO_REPORTS)/6_0_eco_1_all_nets.lst; \
  mv $(ECO_REPORTS)/6_0_eco_1_grt_nets.txt $(ECO_REPORTS)/6_0_eco_1_grt_all_nets.lst; \
  last=1

# The route that revision 2's sign-off, checks, hand-off and make rev2 take:
# all (rev2-eco-all, variant rev2_all) or touched (rev2-eco, variant rev2).
REV2_ROUTE         ?= all
REV2_FINAL_VARIANT  = $(if $(filter all,$(REV2_ROUTE)),$(REV2_ALL_VARIANT),$(REV2_VARIANT))

.PHONY: rev2-eco-all

rev2-eco-all: ## revision 2 edit with all nets routed again, as variant rev2_all
	@test -f $(REV2_EDIT_RESULTS)/6_0_eco_1_grt.odb || \
	  { echo "rev2-eco-all: no $(REV2_EDIT_RESULTS)/6_0_eco_1_grt.odb, run make rev2-patch-db"; exit 1; }
	mkdir -p $(REV2_ALL_RESULTS) $(REV2_ALL_REPORTS) $(REV2_ALL_LOGS)
	rm -f $(REV2_ALL_RESULTS)/6_* $(REV2_ALL_REPORTS)/6_* $(REV2_ALL_LOGS)/6_*
	cp $(REV2_EDIT_RESULTS)/6_0_eco_0.odb $(REV2_EDIT_RESULTS)/6_0_eco_0.sdc $(REV2_EDIT_RESULTS)/6_0_eco_0.spef \
	  $(REV2_ALL_RESULTS)/
	cp $(REV2_EDIT_RESULTS)/6_0_eco_1_grt.odb $(REV2_ALL_RESULTS)/6_0_eco_1_edit.odb
	cp $(REV2_EDIT_RESULTS)/6_0_eco_1_grt.sdc $(REV2_ALL_RESULTS)/6_0_eco_1_edit.sdc
	ECO_INPUT=6_0_eco_1_edit ECO_OUTPUT=6_0_eco_1_grt \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(REV2_ALL_VARIANT) NUM_CORES=$(REV2_ECO_THREADS) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_TILE=routed $(TOP_ORFS_VARS) \
	  run RUN_SCRIPT=$(CURDIR)/flow/rev2/route_all.tcl RUN_LOG_NAME_STEM=6_0_eco_1_all > /dev/null
	@grep -h "FLW-0983" $(REV2_ALL_LOGS)/6_0_eco_1_all.log
	@test -f $(REV2_ALL_RESULTS)/6_0_eco_1_grt.odb || \
	  { echo "rev2-eco-all: no database written, see $(REV2_ALL_LOGS)/6_0_eco_1_all.log"; exit 1; }
	$(MAKE) --no-print-directory rev2-eco-stage ECO_VARIANT=$(REV2_ALL_VARIANT) \
	  ECO_THREADS=$(REV2_ECO_THREADS) TOP_TILE=routed REV2_ROUTE_ALL=1

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The ECO database with the cells that the release lacks shown alone, whole
# and around the new cells
.PHONY: rev2-image

rev2-image: ## revision 2 layout pictures that show the cells it adds
	QT_QPA_PLATFORM=offscreen REV2_START=$(REV2_RELEASE_DB)/6_final.odb \
	  REV2_ODB=build/top/results/asap7/hpg_top/$(REV2_FINAL_VARIANT)/6_final.odb \
	  REV2_IMAGE=build/top/reports/asap7/hpg_top/$(REV2_FINAL_VARIANT)/rev2.png \
	  REV2_DETAIL=build/top/reports/asap7/hpg_top/$(REV2_FINAL_VARIANT)/rev2_detail.png \
	  openroad -exit -no_splash flow/rev2/image.tcl > build/top/logs/asap7/hpg_top/$(REV2_FINAL_VARIANT)/rev2_image.log 2>&1

# ------------------------------------------------------------------------------
# Frozen table and goals
# ------------------------------------------------------------------------------

# Repair buffers allowed beyond the edit: two hold cells for each of the 17
# new flop-to-flop scan links, and the 25 buffers (17 hold, 8 slew) that the
# release's own post-route stage needed for the whole top, for the copied
# cones' nets.
REV2_REPAIR_BOUND ?= 59
REV2_FROZEN        = signoff/hpg_top_rev2_frozen.toml

.PHONY: rev2-frozen

# The sign-off configuration includes the committed table. The target
# writes it again from the edit and fails where it differs; copy the new
# one over the committed file after a change of the patch.
rev2-frozen: ## frozen table and goals of revision 2 from its edit, compared with the committed one
	@mkdir -p build/rev2
	REV2_START=$(REV2_RELEASE_DB)/6_final.odb \
	  REV2_EDIT=build/top/results/asap7/hpg_top/$(REV2_VARIANT)/6_0_eco_1_grt.odb \
	  REV2_REPAIR_BOUND=$(REV2_REPAIR_BOUND) REV2_FROZEN=build/rev2/$(notdir $(REV2_FROZEN)) \
	  openroad -exit -no_splash flow/rev2/frozen.tcl > build/rev2/frozen.log 2>&1 || \
	  { echo "FAIL  rev2-frozen: see build/rev2/frozen.log"; exit 1; }
	@grep -h "FLW-0993" build/rev2/frozen.log
	@cmp -s build/rev2/$(notdir $(REV2_FROZEN)) $(REV2_FROZEN) || \
	  { echo "FAIL  rev2-frozen: build/rev2/$(notdir $(REV2_FROZEN)) differs from $(REV2_FROZEN)"; exit 1; }
