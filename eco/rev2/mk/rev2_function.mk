# ==============================================================================
# rev2_function.mk
# Revision 2 model, bench, reset checks and patch
# ==============================================================================

REV2_WORK        = build/rev2
REV2_RESET_BENCH = $(REV2_SRC)/tests/cases/checks/reset_tb.sv

.PHONY: rev2-model-test rev2-bench rev2-reset-rtl rev2-reset-netlist rev2-reset-fault rev2-patch

# ------------------------------------------------------------------------------
# Reference model and bench on the patched copies
# ------------------------------------------------------------------------------

rev2-model-test: rev2-sources ## revision 2: reference model self-tests on the patched copy
	@mkdir -p $(REV2_WORK)/model
	set -o pipefail; PYTHONPYCACHEPREFIX=$(REV2_WORK)/model/pycache $(PYTHON) $(REV2_SRC)/model/test_hpg_model.py 2>&1 \
		| tee $(REV2_WORK)/model/test.log

# The bench targets read their sources from the design file when make starts,
# so they run in a second make after the patch has been applied.
rev2-bench: rev2-sources ## revision 2: every bench run of designs/hpg_top_rev2.json, locally
	$(MAKE) --no-print-directory bench BENCH_JSON=designs/hpg_top_rev2.json BENCH_WORK=$(REV2_WORK)/bench

# ------------------------------------------------------------------------------
# Four-state reset
# ------------------------------------------------------------------------------

# The release's reset checks with the patched design and the patched copy of
# their bench. REV2_RESET_NETLIST names the top netlist, the synthesized one
# by default, and the tile is the release's.
REV2_RESET_NETLIST ?= $(REV2_CHECK_SYNTH)
REV2_RESET_VARS     = CHECK_WORK=$(REV2_CHECK_WORK) CHECK_DESIGN=designs/hpg_top_rev2.json \
	CHECK_RESET_BENCH=$(REV2_RESET_BENCH)

rev2-reset-rtl: rev2-sources ## revision 2: four-state reset of the patched RTL with the patched bench
	$(MAKE) --no-print-directory checks-reset-rtl $(REV2_RESET_VARS)

rev2-reset-netlist: rev2-sources ## revision 2: four-state reset of the top netlist REV2_RESET_NETLIST and the tile
	$(MAKE) --no-print-directory checks-reset-netlist $(REV2_RESET_VARS) CHECK_TOP_SYNTH=$(REV2_RESET_NETLIST)

# The release RTL is the bad input of the patched bench, because it gives the
# old ID and reads zero at 0x007. The check must report a miss there, and a
# check that cannot run does not count.
rev2-reset-fault: rev2-sources ## revision 2: the patched reset bench fails on the release RTL
	@mkdir -p $(REV2_CHECK_WORK)
	@$(MAKE) --no-print-directory checks-reset-rtl $(REV2_RESET_VARS) CHECK_WORK=$(REV2_CHECK_WORK)/fault \
		CHECK_DESIGN=designs/hpg_top.json > $(REV2_CHECK_WORK)/fault.log 2>&1; status=$$?; \
	grep -h "^      \|^FAIL\|^pass" $(REV2_CHECK_WORK)/fault.log; \
	if [ $$status -ne 0 ] && grep -q "^FAIL  reset, " $(REV2_CHECK_WORK)/fault.log; then \
		echo "rev2-reset-fault: fails on the release RTL as it must"; exit 0; \
	fi; \
	echo "rev2-reset-fault: no miss reported on the release RTL, see $(REV2_CHECK_WORK)/fault.log"; exit 1

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Writes eco/rev2.patch from edited copies in REV2_EDIT, a folder laid out as
# the checkout (rtl, tb, model and the reset bench), against the checkout's
# own files. Labels replace the file dates so that the patch is stable.
REV2_EDIT ?= $(REV2_WORK)/edit

rev2-patch: ## revision 2: write eco/rev2.patch from the edited copies in REV2_EDIT
	@test -d $(REV2_EDIT) || { echo "rev2-patch: $(REV2_EDIT) is missing"; exit 2; }
	@rm -f $(REV2_PATCH).new
	@for file in $(sort $(filter-out $(REV2_PATCH),$(REV2_INPUTS))); do \
		test -f $(REV2_EDIT)/$$file || continue; \
		diff -uN --label a/$$file --label b/$$file $$file $(REV2_EDIT)/$$file >> $(REV2_PATCH).new; \
		[ $$? -le 1 ] || { rm -f $(REV2_PATCH).new; exit 2; }; \
	done; \
	test -s $(REV2_PATCH).new || { rm -f $(REV2_PATCH).new; echo "rev2-patch: no file differs"; exit 1; }
	mv $(REV2_PATCH).new $(REV2_PATCH)
	grep -c '^+++ ' $(REV2_PATCH)
