# ==============================================================================
# mk/formal.mk
# Register port proofs and their fault run
# ==============================================================================

FORMAL_BUILD  := build/formal
FORMAL_TASKS  := bmc prove live cover
FORMAL_FAULTS := $(sort $(wildcard formal/faults/*.patch))
FORMAL_JOBS   ?= 2

.PHONY: formal formal-fault

# A task passes only on a PASS status, so a failed, undecided, timed-out or
# crashed proof fails the target.
formal: ## prove the register port crossing (bounded, unbounded, progress, cover)
	@mkdir -p $(FORMAL_BUILD)
	-cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_BUILD)/hpg_regport hpg_regport.sby $(FORMAL_TASKS)
	@status=0; \
	for task in $(FORMAL_TASKS); do \
	  result=$$(cat $(FORMAL_BUILD)/hpg_regport_$$task/status 2>/dev/null || echo MISSING); \
	  printf 'formal %-6s %s\n' $$task "$$result"; \
	  case "$$result" in PASS*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# Every patch in formal/faults is a deliberate bug, so both proofs must fail
# on it.
formal-fault: ## check that the proofs fail on each deliberately broken variant
	@mkdir -p $(FORMAL_BUILD)
	@test -n "$(FORMAL_FAULTS)" || { echo "formal-fault: no patch in formal/faults"; exit 1; }
	@status=0; \
	for fault in $(FORMAL_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  rm -rf $(FORMAL_BUILD)/fault; \
	  mkdir -p $(FORMAL_BUILD)/fault; \
	  cp rtl/hpg_sync.sv rtl/hpg_regport.sv rtl/hpg_reg_target.sv $(FORMAL_BUILD)/fault/; \
	  patch -s -d $(FORMAL_BUILD)/fault -p2 < $$fault || { status=1; continue; }; \
	  ( cd formal && sby -f -j $(FORMAL_JOBS) --prefix ../$(FORMAL_BUILD)/$$name hpg_regport.sby fault_bmc fault_prove > /dev/null ); \
	  for task in fault_bmc fault_prove; do \
	    result=$$(cat $(FORMAL_BUILD)/$${name}_$$task/status 2>/dev/null || echo MISSING); \
	    printf 'fault %-18s %-12s %s\n' $$name $$task "$$result"; \
	    case "$$result" in FAIL*) ;; *) status=1 ;; esac; \
	  done; \
	done; \
	exit $$status
