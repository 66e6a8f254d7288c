# ==============================================================================
# bench.mk
# Testbench cases, build and local runs
# ==============================================================================

FLOW_HOME      ?= /opt/orfs/flow
BENCH_THREADS  ?= 2
BENCH_SEGMENTS ?= 32
BENCH_PERIOD   ?= 0.889

# The committed cases are for the hardened 32 segments. Any other count gets
# its own build folder, with cases from the model and SEGMENTS passed down to
# the design.
ifeq ($(BENCH_SEGMENTS),32)
BENCH_WORK     ?= build/bench
BENCH_CASES    := tests/cases
BENCH_SIZE     :=
else
BENCH_WORK     ?= build/bench$(BENCH_SEGMENTS)
BENCH_CASES    := $(BENCH_WORK)/cases
BENCH_SIZE     := -GSEGMENTS=$(BENCH_SEGMENTS) -DDUT_SEGMENTS
endif

BENCH_KIT      := $(FLOW_HOME)/platforms/asap7/verilog
BENCH_JSON     := designs/hpg_top.json
BENCH_RTL      := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['files']))")
BENCH_TB       := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(BENCH_JSON)'))['bench']['files']))")
BENCH_MODELS   := $(BENCH_WORK)/models/fakeram7_2048x39.v $(BENCH_WORK)/models/fakeram_256x64.v \
                  $(BENCH_WORK)/models/icg.sv
BENCH_BIN      := $(BENCH_WORK)/obj/Vhpg_top_tb
BENCH_VFLAGS   ?=

.PHONY: cases bench bench-build bench16

cases: ## Regenerate tests/cases from the reference model
	PYTHONPYCACHEPREFIX=$(BENCH_WORK)/pycache $(PYTHON) model/gen_cases.py --out tests/cases --segments 32

$(BENCH_WORK)/cases/manifest.hex: model/gen_cases.py model/hpg_model.py
	PYTHONPYCACHEPREFIX=$(BENCH_WORK)/pycache $(PYTHON) model/gen_cases.py --out $(BENCH_WORK)/cases \
	  --segments $(BENCH_SEGMENTS)

# ------------------------------------------------------------------------------
# Simulation models of the kit cells, for local runs only
# ------------------------------------------------------------------------------

# The kit's fakeram ORs a write into the old word, so the copy writes it plainly.
$(BENCH_WORK)/models/%.v: $(BENCH_KIT)/%.v
	@mkdir -p $(dir $@)
	sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' $< > $@

$(BENCH_WORK)/models/icg.sv:
	@mkdir -p $(dir $@)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = ENA | SE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# ------------------------------------------------------------------------------
# Build and runs
# ------------------------------------------------------------------------------

bench-build: $(BENCH_BIN) ## Build the testbench with Verilator

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_TB) $(BENCH_MODELS) $(BENCH_JSON)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	  --x-initial unique --x-assign unique -DFUNCTIONAL \
	  -j $(BENCH_THREADS) $(BENCH_SIZE) $(BENCH_VFLAGS) --top-module hpg_top_tb --Mdir $(BENCH_WORK)/obj -o Vhpg_top_tb \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_WORK)/build.log 2>&1 \
	  || { tail -40 $(BENCH_WORK)/build.log; exit 1; }

bench: $(BENCH_BIN) $(BENCH_CASES)/manifest.hex ## Run every bench run of designs/hpg_top.json at BENCH_SEGMENTS
	@mkdir -p $(BENCH_WORK)/logs
	@$(PYTHON) -c "import json; print('\n'.join(json.load(open('$(BENCH_JSON)'))['bench']['plusargs']))" \
	  > $(BENCH_WORK)/runs.txt
	@failed=0; total=0; \
	while IFS= read -r args; do \
	  name=$$(echo "$$args" | sed 's/^+//; s/ +/,/g'); \
	  start=$$EPOCHREALTIME; \
	  $(BENCH_BIN) +verilator+seed+1 $$args +cases=$(BENCH_CASES) +period_ns=$(BENCH_PERIOD) > $(BENCH_WORK)/logs/$$name.log 2>&1; \
	  seconds=$$(awk "BEGIN { printf \"%.2f\", $$EPOCHREALTIME - $$start }"); \
	  total=$$(awk "BEGIN { printf \"%.2f\", $$total + $$seconds }"); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_WORK)/logs/$$name.log | tail -1); \
	  figures=$$(grep -h '^FIGURE' $(BENCH_WORK)/logs/$$name.log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  printf '%-56s %-34s %6s s  %s\n' "$$name" "$${verdict:-no verdict}" $$seconds "$$figures"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done < $(BENCH_WORK)/runs.txt; \
	echo "all runs $$total s"; \
	exit $$failed

bench16: ## Run every bench run at 16 segments, in build/bench16
	$(MAKE) --no-print-directory bench BENCH_SEGMENTS=16
