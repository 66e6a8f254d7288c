# ==============================================================================
# reset_domains.mk
# Reset-domain crossings of the top RTL, and their fault
# ==============================================================================

FLOW_HOME            ?= /opt/orfs/flow
RESET_DOMAINS_WORK   := build/reset_domains
RESET_DOMAINS_DESIGN ?= designs/hpg_top.json
RESET_DOMAINS_ROOT   ?= .
RESET_DOMAINS_KIT    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RESET_DOMAINS_LIBS   := fakeram7_2048x39.lib fakeram_256x64.lib asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
RESET_DOMAINS_CHECK   = $(PYTHON) scripts/reset_domains.py --design $(RESET_DOMAINS_DESIGN) \
	$(foreach library,$(RESET_DOMAINS_LIBS),--liberty $(RESET_DOMAINS_KIT)/$(library))

.PHONY: checks-reset-domains checks-reset-domains-fault

# Sign-off does not judge reset-domain crossings. Each synchronized reset may
# reach asynchronous reset pins, and the D pin of one flop per clock with no
# logic between. RESET_DOMAINS_ROOT reads the same file list from another tree.
checks-reset-domains: ## Checks: fan-out of each synchronized reset in the top RTL
	$(RESET_DOMAINS_CHECK) --root $(RESET_DOMAINS_ROOT) --work $(RESET_DOMAINS_WORK)/rtl

# The fault puts the register port back on the synchronizer output, so the
# check must fail there and name cross_req. A check that cannot run (status 2)
# has not shown that it fails.
checks-reset-domains-fault: ## Checks: the reset-domain check fails with the register port on the synchronizer
	@rm -rf $(RESET_DOMAINS_WORK)/fault
	@mkdir -p $(RESET_DOMAINS_WORK)/fault
	@sed -E 's/(\.cfg_rst_n +)\(cfg_port_rst_n\)/\1(cfg_reset_n)/' rtl/hpg_top.sv > $(RESET_DOMAINS_WORK)/fault/hpg_top.sv
	@if cmp -s rtl/hpg_top.sv $(RESET_DOMAINS_WORK)/fault/hpg_top.sv; then \
		echo "FAIL  cannot run: no .cfg_rst_n (cfg_port_rst_n) connection in rtl/hpg_top.sv"; exit 2; fi
	@$(RESET_DOMAINS_CHECK) --replace rtl/hpg_top.sv=$(RESET_DOMAINS_WORK)/fault/hpg_top.sv \
		--work $(RESET_DOMAINS_WORK)/fault/check > $(RESET_DOMAINS_WORK)/fault/check.log 2>&1; status=$$?; \
	cat $(RESET_DOMAINS_WORK)/fault/check.log; \
	grep -q "^Traceback" $(RESET_DOMAINS_WORK)/fault/check.log && status=2; \
	case $$status in \
		1) grep -q "^FAIL  u_cfg_reset_sync reaches .*cross_req" $(RESET_DOMAINS_WORK)/fault/check.log \
			|| { echo "FAIL  the check failed without naming cross_req"; exit 3; } ;; \
		0) echo "FAIL  the check passed the bad input"; exit 1 ;; \
		*) echo "FAIL  the check could not run on the bad input"; exit 2 ;; \
	esac; \
	echo "pass  reset domains fault: the check fails and names cross_req"
