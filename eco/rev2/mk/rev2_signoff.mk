# ==============================================================================
# rev2_signoff.mk
# Sign-off, own checks and hand-off of revision 2
# ==============================================================================

REV2_FINAL         ?= build/top/results/asap7/hpg_top/$(REV2_FINAL_VARIANT)
REV2_CHECK_SYNTH   ?= $(REV2_SYNTH_RESULTS)/1_2_yosys.v
REV2_SIGNOFF_WORK  ?= build/signoff/hpg_top_rev2
REV2_TOP_REPORT    ?= $(REV2_SIGNOFF_WORK)/report.json
REV2_ABUTMENT_SPEF ?= $(REV2_SIGNOFF_WORK)/parasitics/SS.spef
REV2_TILE_REPORT   ?= build/signoff/hpg_tile/report.json
REV2_CHECK_WORK    ?= build/checks_rev2
REV2_HANDOFF_DIR   ?= build/handoff/rev2

.PHONY: rev2 rev2-release rev2-tile-signoff rev2-tile-signoff-run rev2-signoff rev2-checks rev2-handoff

# ==============================================================================
# Release inputs
# ==============================================================================

# The ECO edits the release's final top database, so the release is rebuilt
# only when that database is missing. The tile views are written again only
# when one is missing or their GDS is not the tile database's.
REV2_TILE_VIEW_FILES = $(addprefix $(SIGNOFF_TILE_VIEWS)/,hpg_tile.gds hpg_tile.lef hpg_tile.v hpg_tile.spef \
	hpg_tile_ss.lib hpg_tile_tt.lib hpg_tile_ff.lib)

rev2-release: ## release top database and tile views for revision 2, rebuilt only where missing
	@if [ -f $(SIGNOFF_TOP_RESULTS)/6_final.odb ]; then \
		echo "rev2: release database $(SIGNOFF_TOP_RESULTS)/6_final.odb reused"; \
	else \
		$(MAKE) --no-print-directory signoff-build || exit 1; \
	fi
	@missing=0; for file in $(REV2_TILE_VIEW_FILES); do [ -s $$file ] || missing=1; done; \
	if [ $$missing = 0 ] && cmp -s $(SIGNOFF_TILE_VIEWS)/hpg_tile.gds $(SIGNOFF_TILE_RESULTS)/6_final.gds; then \
		echo "rev2: tile views in $(SIGNOFF_TILE_VIEWS) reused"; \
	else \
		$(MAKE) --no-print-directory tile-views-write || exit 1; \
	fi

# The top's levels check needs a tile run that passed on the same GDS. A
# report that lists the tile GDS's hash under a PASS verdict is reused.
# Otherwise the tile's hand-off is written first, because the tile's
# sign-off compares the committed views with those copies, as in make signoff.
rev2-tile-signoff: ## tile sign-off for revision 2, reused when its report passed on the tile GDS
	@gds=$$(sha256sum < $(SIGNOFF_TILE_RESULTS)/6_final.gds | cut -d' ' -f1) || exit 1; \
	if grep -q '"verdict": *"PASS"' $(REV2_TILE_REPORT) 2>/dev/null && grep -q $$gds $(REV2_TILE_REPORT); then \
		echo "rev2: tile sign-off $(REV2_TILE_REPORT) reused, PASS on $(SIGNOFF_TILE_RESULTS)/6_final.gds"; \
	else \
		$(MAKE) --no-print-directory rev2-tile-signoff-run; \
	fi

# Kept apart from the line above, which make -n runs because it calls make
rev2-tile-signoff-run:
	$(MAKE) --no-print-directory handoff-tile HANDOFF_BUILD=
	@mkdir -p $(SIGNOFF_WORK)
	@signoff run signoff/hpg_tile.toml --out $(SIGNOFF_WORK)/hpg_tile -j $(SIGNOFF_THREADS) -D variant=$(TILE_VARIANT) \
		> $(SIGNOFF_WORK)/hpg_tile.log 2>&1; \
	verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_WORK)/hpg_tile.log | tail -1); \
	printf '%-13s %s\n' hpg_tile "$${verdict:-no verdict, see $(SIGNOFF_WORK)/hpg_tile.log}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

# ==============================================================================
# Sign-off
# ==============================================================================

# As for the release, OPEN exits with 0 but fails here.
rev2-signoff: ## sign-off of the revision 2 database, where only SIGNOFF PASS passes
	@mkdir -p $(dir $(REV2_SIGNOFF_WORK))
	@signoff run signoff/hpg_top_rev2.toml --out $(REV2_SIGNOFF_WORK) -j $(SIGNOFF_THREADS) \
		-D variant=$(REV2_FINAL_VARIANT) -D tile_views=$(SIGNOFF_TILE_VIEWS) $(REV2_SIGNOFF_ARGS) \
		> $(REV2_SIGNOFF_WORK).log 2>&1; \
	verdict=$$(grep -h "^SIGNOFF " $(REV2_SIGNOFF_WORK).log | tail -1); \
	printf '%-13s %s\n' hpg_top_rev2 "$${verdict:-no verdict, see $(REV2_SIGNOFF_WORK).log}"; \
	case "$$verdict" in "SIGNOFF PASS"*) ;; *) exit 1 ;; esac

# ==============================================================================
# Own checks
# ==============================================================================

# The release's checks with the revision 2 database, patched netlist,
# patched design and the patched copy of the reset bench. The tile is the
# release's, and its clock and drop checks run again on it. The abutment
# check runs too, because the ECO's parasitics row rests on it as the
# release's does.
REV2_OWN_CHECKS ?= checks checks-abutment tile-clock tile-ir top-clock

REV2_CHECKS = CHECK_WORK=$(REV2_CHECK_WORK) TOP_TILE=routed TOP_THREADS=4 \
	CHECK_TILE_RESULTS=$(SIGNOFF_TILE_RESULTS) CHECK_TILE_LIBS=$(SIGNOFF_TILE_VIEWS) \
	CHECK_TOP_RESULTS=$(REV2_FINAL) CHECK_TOP_SYNTH=$(REV2_CHECK_SYNTH) \
	CHECK_DESIGN=designs/hpg_top_rev2.json CHECK_RESET_BENCH=$(REV2_SRC)/tests/cases/checks/reset_tb.sv \
	CHECK_TILE_REPORT=$(REV2_TILE_REPORT) CHECK_TOP_REPORT=$(REV2_TOP_REPORT) \
	CHECK_ABUTMENT_SPEF=$(REV2_ABUTMENT_SPEF) \
	TOP_CLOCK_ODB=$(REV2_FINAL)/6_final.odb TOP_CLOCK_SPEF=$(REV2_FINAL)/6_final.spef \
	TOP_REPORTS=$(REV2_CHECK_WORK)/clock

rev2-checks: ## project checks on the revision 2 database, its netlist and patched RTL
	@test "$(abspath $(REV2_CHECK_WORK))" != "$(abspath build/checks)" || \
		{ echo "FAIL  rev2-checks: REV2_CHECK_WORK is the release's check folder"; exit 2; }
	@mkdir -p $(REV2_CHECK_WORK)/clock
	$(MAKE) --no-print-directory -k $(REV2_OWN_CHECKS) $(REV2_CHECKS)

# ==============================================================================
# Hand-off
# ==============================================================================

# The release's top hand-off on the revision 2 database and report, in a
# folder of its own. The tile's hand-off is the release's.
rev2-handoff: ## revision 2 hand-off: top GDS, LEF, Liberty, netlist, SPEF, SDC, timing and IR reports
	@test "$(abspath $(REV2_HANDOFF_DIR))" != "$(abspath build/handoff)" || \
		{ echo "FAIL  rev2-handoff: REV2_HANDOFF_DIR is the release's hand-off folder"; exit 1; }
	$(MAKE) --no-print-directory handoff-top HANDOFF_BUILD= TOP_TILE=routed HANDOFF_DIR=$(REV2_HANDOFF_DIR) \
		HANDOFF_TOP_RESULTS=$(REV2_FINAL) HANDOFF_TOP_REPORT=$(REV2_TOP_REPORT) \
		HANDOFF_TILE_REPORT=$(REV2_TILE_REPORT)

# ==============================================================================
# Whole revision 2
# ==============================================================================

# The build steps stop at the first failure, because each needs the one
# before. Sign-off, checks and hand-off then all run, as in make signoff,
# and the target fails if any of them failed.
rev2: ## revision 2 from a clean checkout: release inputs, ECO to GDS, sign-off, project checks and hand-off
	$(MAKE) --no-print-directory rev2-release
	$(MAKE) --no-print-directory rev2-sources
	$(MAKE) --no-print-directory rev2-synth
	$(MAKE) --no-print-directory rev2-patch-db
	$(MAKE) --no-print-directory $(if $(filter all,$(REV2_ROUTE)),rev2-eco-all,rev2-eco)
	@status=0; \
	$(MAKE) --no-print-directory -k rev2-tile-signoff rev2-signoff rev2-checks || status=1; \
	$(MAKE) --no-print-directory rev2-handoff || status=1; \
	exit $$status
