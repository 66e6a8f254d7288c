# ==============================================================================
# rev2_layout.mk
# Revision 2 patch cones and database edit
# ==============================================================================

REV2_DEV_VARIANT ?= $(REV2_VARIANT)
REV2_THREADS     ?= 4

# Release 1.2 is variant base, after its post-route stage base_eco.
REV2_RELEASE_DB      = build/top/results/asap7/hpg_top/base_eco
REV2_RELEASE_NETLIST = build/top/results/asap7/hpg_top/base/1_2_yosys.v
REV2_PATCHED_NETLIST = build/top/results/asap7/hpg_top/$(REV2_VARIANT)_synth/1_2_yosys.v

# ------------------------------------------------------------------------------
# Patch cones
# ------------------------------------------------------------------------------

# Registers are matched by name. The patch holds the new registers and the
# fan-in cones, from the patched netlist, of every new register and of every
# register whose next state is not proved equal.
REV2_CONES      ?= build/rev2/cones
REV2_PATCH_JSON  = $(REV2_CONES)/rev2_patch.json

$(REV2_PATCH_JSON): $(REV2_RELEASE_NETLIST) $(REV2_PATCHED_NETLIST) scripts/eco_cones.py
	mkdir -p $(REV2_CONES)
	python3 scripts/eco_cones.py $(REV2_RELEASE_NETLIST) --self-test \
	  --liberty $(TOP_TILE_LIB_SS) --work $(REV2_CONES)/self_test > $(REV2_CONES)/self_test.rpt
	python3 scripts/eco_cones.py $(REV2_RELEASE_NETLIST) $(REV2_PATCHED_NETLIST) \
	  --liberty $(TOP_TILE_LIB_SS) --work $(REV2_CONES)/proof \
	  --json $@.tmp --report $(REV2_CONES)/rev2_patch.rpt
	mv $@.tmp $@

.PHONY: rev2-cones rev2-patch-db rev2-patch-check

rev2-cones: $(REV2_PATCH_JSON) ## registers and fan-in cones that revision 2 adds or changes

# ------------------------------------------------------------------------------
# Database edit
# ------------------------------------------------------------------------------

REV2_RESULTS = build/top/results/asap7/hpg_top/$(REV2_DEV_VARIANT)
REV2_REPORTS = build/top/reports/asap7/hpg_top/$(REV2_DEV_VARIANT)
REV2_LOGS    = build/top/logs/asap7/hpg_top/$(REV2_DEV_VARIANT)

REV2_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
            DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
            WORK_HOME=$(TOP_WORK) FLOW_VARIANT=$(REV2_DEV_VARIANT) \
            NUM_CORES=$(REV2_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" \
            TOP_TILE=$(TOP_TILE) $(TOP_ORFS_VARS)

# The release's final database starts the ECO stages as 6_0_eco_0, the
# same way top-eco starts, and the edit writes 6_0_eco_1_grt for the route.
rev2-patch-db: $(REV2_PATCH_JSON) ## copy the patch cones into the release's final top database
	@for file in odb sdc spef; do \
	  test -f $(REV2_RELEASE_DB)/6_final.$$file || { echo "rev2-patch-db: no $(REV2_RELEASE_DB)/6_final.$$file"; exit 1; }; \
	done
	mkdir -p $(REV2_RESULTS) $(REV2_REPORTS) $(REV2_LOGS)
	rm -f $(REV2_RESULTS)/6_* $(REV2_REPORTS)/6_* $(REV2_LOGS)/6_*
	cp $(REV2_RELEASE_DB)/6_final.odb $(REV2_RESULTS)/6_0_eco_0.odb
	cp $(REV2_RELEASE_DB)/6_final.sdc $(REV2_RESULTS)/6_0_eco_0.sdc
	cp $(REV2_RELEASE_DB)/6_final.spef $(REV2_RESULTS)/6_0_eco_0.spef
	cp $(REV2_PATCHED_NETLIST) $(REV2_RESULTS)/1_2_yosys.v
	ECO_INPUT=6_0_eco_0 ECO_OUTPUT=6_0_eco_1_grt ECO_PATCH=$(CURDIR)/$(REV2_PATCH_JSON) \
	  $(REV2_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/rev2/patch.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_1_patch > /dev/null; \
	log=$(REV2_LOGS)/6_0_eco_1_patch.log; \
	grep -h "FLW-09[789][0-9]" $$log | grep -v "FLW-0996"; \
	echo "rev2-patch-db: $$(grep -c "FLW-0996" $$log) removed cells listed in $$log"; \
	test -f $(REV2_RESULTS)/6_0_eco_1_grt.odb || { echo "rev2-patch-db: no database written, see $$log"; exit 1; }
	$(MAKE) --no-print-directory rev2-patch-check

# ------------------------------------------------------------------------------
# Check of the edit
# ------------------------------------------------------------------------------

# The written database against its start: new cells placed and legal, no
# start cell moved, new flops on chain 8 and on ungated clk leaves, no
# floating input and one driver on every touched net.
rev2-patch-check: ## check the database that rev2-patch-db wrote against its start
	@PATCH_JSON=$(REV2_PATCH_JSON) START_DB=$(REV2_RESULTS)/6_0_eco_0.odb \
	  PATCH_DB=$(REV2_RESULTS)/6_0_eco_1_grt.odb PATCH_NETS=$(REV2_REPORTS)/6_0_eco_1_grt_nets.txt \
	  openroad -exit -no_splash -threads $(REV2_THREADS) flow/rev2/patch_check.tcl \
	  > $(REV2_LOGS)/6_0_eco_1_check.log 2>&1; \
	status=$$?; \
	grep -h "FLW-09\(3[3-8]\|40\)" $(REV2_LOGS)/6_0_eco_1_check.log; \
	[ $$status -eq 0 ] || { echo "rev2-patch-check: failed, see $(REV2_LOGS)/6_0_eco_1_check.log"; exit 1; }
