# ==============================================================================
# signoff.mk
# Whole rebuild, sign-off of both levels and own checks
# ==============================================================================

SIGNOFF_WORK    := build/signoff
SIGNOFF_THREADS ?= 6

# The top is signed off on the result of the post-route ECO stage
# (make top-eco), which repairs slew, setup and hold on the routed top and
# routes only the nets that it touched. SIGNOFF_ECO= signs off the routed
# top as it is.
SIGNOFF_ECO         ?= yes
SIGNOFF_TOP_VARIANT ?= $(if $(SIGNOFF_ECO),$(ECO_VARIANT),$(TOP_VARIANT))

SIGNOFF_TILE_VIEWS   = build/tile/views
SIGNOFF_TILE_RESULTS = build/tile/results/asap7/hpg_tile/$(TILE_VARIANT)
SIGNOFF_TOP_RESULTS  = build/top/results/asap7/hpg_top/$(SIGNOFF_TOP_VARIANT)

.PHONY: signoff signoff-build signoff-levels signoff-checks

# ==============================================================================
# Rebuild to GDS
# ==============================================================================

# Each stage runs in a make of its own, so that the top reads the tile views
# written just before it. Any stage that fails stops the rebuild.
signoff-build:
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-views
	$(MAKE) --no-print-directory top-place TOP_TILE=routed
	$(MAKE) --no-print-directory top-gds TOP_TILE=routed
ifneq ($(SIGNOFF_ECO),)
	$(MAKE) --no-print-directory top-eco TOP_TILE=routed
	@test -f $(SIGNOFF_TOP_RESULTS)/6_final.odb || \
		{ echo "FAIL  top-eco wrote no $(SIGNOFF_TOP_RESULTS)/6_final.odb"; exit 1; }
endif

# ==============================================================================
# Sign-off of both levels
# ==============================================================================

# Only SIGNOFF PASS counts. OPEN exits with 0 but leaves misses on the
# pending list, so it fails here too. The tile runs first, because the top's
# levels check reads the tile's report.
signoff-levels: tile-bench-harness
	@mkdir -p $(SIGNOFF_WORK)
	@failed=0; \
	run() { \
		name=$$1; shift; \
		signoff run signoff/$$name.toml --out $(SIGNOFF_WORK)/$$name -j $(SIGNOFF_THREADS) "$$@" \
			> $(SIGNOFF_WORK)/$$name.log 2>&1; \
		verdict=$$(grep -h "^SIGNOFF " $(SIGNOFF_WORK)/$$name.log | tail -1); \
		printf '%-10s %s\n' $$name "$${verdict:-no verdict, see $(SIGNOFF_WORK)/$$name.log}"; \
		case "$$verdict" in "SIGNOFF PASS"*) ;; *) failed=1 ;; esac; \
	}; \
	run hpg_tile -D variant=$(TILE_VARIANT); \
	run hpg_top -D variant=$(SIGNOFF_TOP_VARIANT) -D tile_views=$(SIGNOFF_TILE_VIEWS); \
	exit $$failed

# ==============================================================================
# Own checks
# ==============================================================================

# Besides make checks, the clock and drop checks of the tile and the clock
# check of the top, each on the database that sign-off judges.
SIGNOFF_OWN_CHECKS ?= checks tile-clock tile-ir top-clock

signoff-checks:
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) TOP_TILE=routed \
		CHECK_TILE_RESULTS=$(SIGNOFF_TILE_RESULTS) CHECK_TOP_RESULTS=$(SIGNOFF_TOP_RESULTS) \
		CHECK_TILE_LIBS=$(SIGNOFF_TILE_VIEWS) \
		CHECK_TILE_REPORT=$(SIGNOFF_WORK)/hpg_tile/report.json CHECK_TOP_REPORT=$(SIGNOFF_WORK)/hpg_top/report.json \
		TOP_CLOCK_ODB=$(SIGNOFF_TOP_RESULTS)/6_final.odb TOP_CLOCK_SPEF=$(SIGNOFF_TOP_RESULTS)/6_final.spef

# ==============================================================================
# Whole sign-off
# ==============================================================================

# Hours of work, never part of CI. After the rebuild the tile's hand-off is
# written, since its LEF and Liberty copies are the rebuilt views that the
# tile's sign-off compares with the committed ones. Sign-off and the checks
# then both run (-k), and the top's hand-off is written from their reports
# whatever their verdicts. The target fails if any of these fails.
signoff: ## Sign-off: rebuild tile and top to GDS, sign off both levels, run the project checks, write the hand-off
	$(MAKE) --no-print-directory signoff-build
	$(MAKE) --no-print-directory handoff-tile HANDOFF_BUILD=
	@status=0; \
	$(MAKE) --no-print-directory -k signoff-levels signoff-checks || status=1; \
	$(MAKE) --no-print-directory handoff-top HANDOFF_BUILD= TOP_TILE=routed || status=1; \
	$(MAKE) --no-print-directory handoff-faults TOP_TILE=routed || status=1; \
	exit $$status
