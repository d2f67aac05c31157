# Own verification checks

CHECKS_BUILD := $(BUILD)/checks
CHECK_TIMEOUT ?= 1800
FLOW_BUILD ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef

# Latest layout stage first; the chains exist from global placement on
LAYOUT_STAGES ?= final route cts place gplace pdn floorplan
STITCHED_STAGES ?= final route cts place gplace
ROUTED_STAGES ?= final route
latest = $(firstword $(foreach stage,$(1),$(wildcard $(FLOW_BUILD)/$(stage)/$(2))) $(FLOW_BUILD)/$(lastword $(1))/$(2))
SCAN_NETLIST ?= $(call latest,$(STITCHED_STAGES),ipred.v)
LAYOUT_DEF ?= $(call latest,$(LAYOUT_STAGES),ipred.def)
FLOORPLAN_DEF ?= $(FLOW_BUILD)/floorplan/ipred.def
ROUTED_DEF ?= $(call latest,$(ROUTED_STAGES),ipred.def)
CELL_LEFS = $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef

.PHONY: check-scan check-scan-bad check-slvt check-slvt-bad check-util check-util-bad check-xprop check-xprop-bad

# Fail with a plain message where an input file is missing (1 file, 2 what makes it)
define need_file
	@if [ ! -f $(1) ]; then echo "checks: $(1) is missing; $(2)"; exit 1; fi
endef

# Run a check that must fail on its bad input (1 name, 2 command)
define expect_fail
	@echo "checks-bad: $(1)"
	@if ( $(2) ); then \
	  echo "checks-bad: $(1) PASSED its bad input, which is a fault of the check"; exit 1; \
	else \
	  echo "checks-bad: $(1) failed on its bad input, as expected"; \
	fi
endef

# Kit cell models for every threshold voltage. The kit ships RVT models only, and the other
# flavours have the same function, so copies are made with the cell names renamed.
CELL_MODELS := $(foreach vt,L R SL,$(CHECKS_BUILD)/cells/asap7_$(vt).v)
$(CHECKS_BUILD)/cells/asap7_%.v: mk/checks.mk
	@mkdir -p $(dir $@)
	@cat $(KIT_VERILOG)/asap7sc7p5t_AO_RVT_*.v $(KIT_VERILOG)/asap7sc7p5t_INVBUF_RVT_*.v \
	  $(KIT_VERILOG)/asap7sc7p5t_OA_RVT_*.v $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_*.v \
	  $(KIT_VERILOG)/asap7sc7p5t_SIMPLE_RVT_*.v $(KIT_VERILOG)/empty.v \
	  | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' > $@.tmp && mv $@.tmp $@
	@echo "checks: wrote $@ from $(KIT_VERILOG)"

# Shift run of the stitched netlist (1 netlist, 2 chain data, 3 log)
define scan_sim
	timeout $(CHECK_TIMEOUT) $(call SIM_BENCH,scan_shift_tb,$(CHECKS_BUILD)/scan/cache) $(SIM_NO_TIMING) \
	  $(foreach model,$(CELL_MODELS),$(SIM_LIBRARY) $(model)) tb/fakeram_256x128.v $(1) scripts/scan_shift_tb.sv \
	  +chains=$(2) > $(3) 2>&1; status=$$?; \
	grep -v '^scan: cycle' $(3) | tail -n 20; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(3))" = "SCAN PASS" ]
endef

# Scan shift through all 16 chains. The order is compared with the flow's chain list where
# one stands beside the netlist (scan_chains.txt), else only traced from the netlist.
SCAN_RECORD = $(wildcard $(dir $(SCAN_NETLIST))scan_chains.txt)
check-scan: $(CELL_MODELS)
	$(call need_file,$(SCAN_NETLIST),the stitched netlist comes from make gplace)
	@mkdir -p $(CHECKS_BUILD)/scan
	@echo "check-scan: $(SCAN_NETLIST)$(if $(SCAN_RECORD),, (no chain list beside it, order traced from the netlist alone))"
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) $(if $(SCAN_RECORD),--record $(SCAN_RECORD)) \
	  --write-record $(CHECKS_BUILD)/scan/chains.txt --bench-data $(CHECKS_BUILD)/scan/chains.hex
	@echo "check-scan: shifting, log in $(CHECKS_BUILD)/scan/shift.log"
	@$(call scan_sim,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan/chains.hex,$(CHECKS_BUILD)/scan/shift.log)

# Bad input: a copy of the netlist with the SI nets of two flops of one chain exchanged, which
# cuts the flops between them out of the chain. The trace and the shift run must both fail.
check-scan-bad: $(CELL_MODELS)
	$(call need_file,$(SCAN_NETLIST),the stitched netlist comes from make gplace)
	@mkdir -p $(CHECKS_BUILD)/scan_bad
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --write-record $(CHECKS_BUILD)/scan_bad/chains.txt \
	  --bench-data $(CHECKS_BUILD)/scan_bad/chains.hex > $(CHECKS_BUILD)/scan_bad/trace.log
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --spoil $(CHECKS_BUILD)/scan_bad/ipred.v | tail -n 1
	$(call expect_fail,scan trace of the swapped netlist,$(PYTHON) scripts/scan_chains.py $(CHECKS_BUILD)/scan_bad/ipred.v \
	  --record $(CHECKS_BUILD)/scan_bad/chains.txt > $(CHECKS_BUILD)/scan_bad/trace_bad.log; status=$$?; \
	  grep -E 'MISS|FAIL|PASS' $(CHECKS_BUILD)/scan_bad/trace_bad.log; exit $$status)
	$(call expect_fail,scan shift of the swapped netlist,$(call scan_sim,$(CHECKS_BUILD)/scan_bad/ipred.v,$(CHECKS_BUILD)/scan_bad/chains.hex,$(CHECKS_BUILD)/scan_bad/shift.log))

# SLVT share of the latest layout's cells
SLVT_MAX_PCT ?= 25
check-slvt:
	$(call need_file,$(LAYOUT_DEF),the layout comes from make floorplan and the later stages)
	@$(PYTHON) scripts/check_slvt.py $(LAYOUT_DEF) --max-pct $(SLVT_MAX_PCT)

# Bad input: a copy of the latest DEF with every other cell made SLVT
check-slvt-bad:
	$(call need_file,$(LAYOUT_DEF),the layout comes from make floorplan and the later stages)
	@mkdir -p $(CHECKS_BUILD)/slvt_bad
	@$(PYTHON) scripts/check_slvt.py $(LAYOUT_DEF) --spoil $(CHECKS_BUILD)/slvt_bad/ipred.def | tail -n 1
	$(call expect_fail,SLVT share of the spoiled DEF,$(PYTHON) scripts/check_slvt.py $(CHECKS_BUILD)/slvt_bad/ipred.def --max-pct $(SLVT_MAX_PCT))

# Utilization at the floorplan, and the outline of the latest layout. Set OUTLINE_FROZEN to
# --die-um W H --core-um W H once the outline is frozen.
OUTLINE_FROZEN ?=
check-util:
	$(call need_file,$(FLOORPLAN_DEF),the floorplan comes from make floorplan)
	$(call need_file,$(LAYOUT_DEF),the layout comes from make floorplan and the later stages)
	@$(PYTHON) scripts/check_outline.py $(FLOORPLAN_DEF) $(LAYOUT_DEF) --lef $(CELL_LEFS) $(OUTLINE_FROZEN)

# Bad input: a copy of the floorplan DEF whose rows are 10% wider, so its core is wrong
check-util-bad:
	$(call need_file,$(FLOORPLAN_DEF),the floorplan comes from make floorplan)
	@mkdir -p $(CHECKS_BUILD)/util_bad
	@$(PYTHON) scripts/check_outline.py $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) --lef $(CELL_LEFS) --spoil $(CHECKS_BUILD)/util_bad/ipred.def
	$(call expect_fail,utilization and outline of the spoiled DEF,$(PYTHON) scripts/check_outline.py \
	  $(CHECKS_BUILD)/util_bad/ipred.def $(LAYOUT_DEF) --lef $(CELL_LEFS) > $(CHECKS_BUILD)/util_bad/check.log; status=$$?; \
	  grep -E 'floorplan core|MISS|FAIL|PASS' $(CHECKS_BUILD)/util_bad/check.log; exit $$status)

# Four-state run of the RTL from an unknown start: no control output unknown after reset,
# pix_valid 0 until the first beat (1 log, 2 plusargs)
XCHECK_RTL = $(shell sed -e 's/[#].*//' -e 's://.*::' rtl/files.f)
XCHECK_CASE ?= smoke
define xcheck_sim
	timeout $(CHECK_TIMEOUT) $(call SIM_BENCH,xcheck_tb,$(CHECKS_BUILD)/xcheck/cache) $(SIM_NO_TIMING) \
	  $(SIM_LIBRARY) $(CHECKS_BUILD)/cells/asap7_R.v tb/fakeram_256x128.v $(XCHECK_RTL) tests/xcheck/xcheck_tb.sv \
	  +case=$(XCHECK_CASE) +period_ns=$(XCHECK_PERIOD_NS) $(2) > $(1) 2>&1; status=$$?; \
	grep -v 'warning' $(1) | tail -n 16; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "XCHECK PASS" ]
endef
XCHECK_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

check-xprop: $(CHECKS_BUILD)/cells/asap7_R.v
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@echo "check-xprop: RTL of rtl/files.f, case $(XCHECK_CASE), log in $(CHECKS_BUILD)/xcheck/run.log"
	@$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/run.log,)

# Bad input: cmd_valid and res_valid driven unknown for one cycle after reset
check-xprop-bad: $(CHECKS_BUILD)/cells/asap7_R.v
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call expect_fail,reset X check with an unknown input after reset,$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/bad.log,+inject_x=40))
