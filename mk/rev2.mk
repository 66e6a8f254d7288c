# ==============================================================================
# rev2.mk
# Revision 2 as a functional ECO on the released top
# ==============================================================================

REV2_PATCH   = eco/rev2.patch
REV2_SRC     = build/rev2/src
REV2_VARIANT = rev2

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
	patch -p1 --no-backup-if-mismatch -s -d $(REV2_SRC) < $(REV2_PATCH)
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
