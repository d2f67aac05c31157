# Top-level testbench

BENCH_DIR := $(BUILD)/bench$(if $(VARIANT),_$(VARIANT))
BENCH_BIN := $(BENCH_DIR)/obj/ipred_tb
BENCH_THREADS ?= 4
BENCH_TIMEOUT ?= 120

# RTL of the release (the patched copy), then the macro and kit cell models
BENCH_RTL = $(ECO_RTL_FILES)
BENCH_SOURCES = $(filter-out tb/fakeram_256x128.v,$(BENCH_RTL)) tb/fakeram_256x128.v tb/ipred_tb.sv
BENCH_CELLS ?= tb/unit/kit_cells.v

# Runs and clock period as the design description lists them
BENCH_PLUSARGS = $(PYTHON) -c "import json; print('\n'.join(json.load(open('$(DESIGN_JSON)'))['bench']['plusargs']))"
BENCH_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
BENCH_SELFTEST = "+test=smoke +seed=1 +inject_error=1" "+test=smoke +seed=1 +inject_error=2"

.PHONY: bench bench-build bench-sim bench-selftest

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_SOURCES) $(BENCH_CELLS) $(ECO_RTL_LIST) mk/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building with Verilator into $(BENCH_DIR)/obj"
	@$(VERILATOR) --binary --timing -Wno-fatal --timescale 1ns/1ps --top-module ipred_tb \
	  -j $(BENCH_THREADS) -Itb -Mdir $(BENCH_DIR)/obj -o ipred_tb \
	  -v $(BENCH_CELLS) $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 40 $(BENCH_DIR)/build.log; echo "bench: build failed, see $(BENCH_DIR)/build.log"; exit 1; }

# Run every plusargs entry; a run passes when its last line is BENCH PASS
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1)
	@passed=0; failed=0; start=$$(date +%s.%N); \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(BENCH_DIR)/$(1)/$$name.log; \
	  t0=$$(date +%s.%N); \
	  timeout $(BENCH_TIMEOUT) $(2) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  t1=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' '); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); verdict=PASS; \
	  else \
	    failed=$$((failed + 1)); verdict=FAIL; \
	  fi; \
	  printf 'bench: %-22s %s %5.1f s  %s\n' "$$name" $$verdict $$(awk "BEGIN {print $$t1 - $$t0}") "$$figures"; \
	  if [ $$verdict = FAIL ]; then grep -m 3 -E '^ERROR|^%Error|BENCH FAIL' $$log | sed 's/^/    /'; fi; \
	done < <($(BENCH_PLUSARGS)); \
	printf 'bench: runs took %.1f s together, logs in %s\n' $$(awk "BEGIN {print $$(date +%s.%N) - $$start}") $(BENCH_DIR)/$(1); \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: SHELL := /bin/bash
bench: $(BENCH_BIN)
	$(call bench_runs,verilator,$(BENCH_BIN))

bench-sim: SHELL := /bin/bash
bench-sim:
	$(call bench_runs,sim,$(call SIM_BENCH,ipred_tb,$(BENCH_DIR)/sim/cache) $(SIM_LIBRARY) $(BENCH_CELLS) $(BENCH_SOURCES))

# The bench must fail, with a non-zero exit code, on a corrupted expected beat and on a missing one
bench-selftest: SHELL := /bin/bash
bench-selftest: $(BENCH_BIN)
	@mkdir -p $(BENCH_DIR)/selftest
	@caught=0; missed=0; \
	for args in $(BENCH_SELFTEST); do \
	  name=$$(echo "$$args" | sed -e 's/+//g' -e 's/ /,/g'); \
	  log=$(BENCH_DIR)/selftest/$$name.log; \
	  timeout $(BENCH_TIMEOUT) $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q '^BENCH FAIL' $$log && grep -q '^ERROR' $$log; then \
	    caught=$$((caught + 1)); \
	    echo "bench-selftest: $$name failed with exit code $$status, as expected: $$(grep -m 1 '^ERROR' $$log)"; \
	  else \
	    missed=$$((missed + 1)); \
	    echo "bench-selftest: $$name did not fail as expected (exit code $$status), see $$log"; \
	  fi; \
	done; \
	echo "bench-selftest: $$caught of $$((caught + missed)) injected errors caught"; \
	[ $$missed -eq 0 ]
