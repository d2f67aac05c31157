# Own verification checks

CHECKS_BUILD := $(BUILD)/checks$(if $(VARIANT),_$(VARIANT))
CHECK_TIMEOUT ?= 1800
FLOW_BUILD ?= $(BUILD)/flow
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
KIT_LEF := $(PLATFORM_DIR)/lef

# Latest layout stage first; the chains exist from global placement on
LAYOUT_STAGES ?= eco final route cts place gplace pdn floorplan
STITCHED_STAGES ?= eco final route cts place gplace
ROUTED_STAGES ?= eco final route
latest = $(firstword $(foreach stage,$(1),$(wildcard $(FLOW_BUILD)/$(stage)/$(2))) $(FLOW_BUILD)/$(lastword $(1))/$(2))
SCAN_NETLIST ?= $(call latest,$(STITCHED_STAGES),ipred.v)
LAYOUT_DEF ?= $(call latest,$(LAYOUT_STAGES),ipred.def)
FLOORPLAN_DEF ?= $(FLOW_BUILD)/floorplan/ipred.def
ROUTED_DEF ?= $(call latest,$(ROUTED_STAGES),ipred.def)
CELL_LEFS = $(KIT_LEF)/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(KIT_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT_LEF)/fakeram_256x128.lef

CHECKS := check-scan check-xprop check-xprop-netlist check-slvt check-util check-clock check-floorplan
.PHONY: checks checks-bad $(CHECKS) $(addsuffix -bad,$(CHECKS))

# Fail with a plain message where an input file is missing (1 file, 2 what makes it)
define need_file
	@if [ ! -f $(1) ]; then echo "checks: $(1) is missing; $(2)"; exit 1; fi
endef

# Run a check on its bad input, which must fail with the expected message (1 name, 2 command,
# 3 log, 4 pattern of the expected message)
define expect_fail
	@echo "checks-bad: $(1), log in $(3)"
	@( $(2) ) > $(3) 2>&1; status=$$?; \
	grep -E 'MISS|FAIL|over|unknown|mismatches|differs' $(3) | grep -v ' 0 mismatches' | head -n 8; \
	if [ $$status -eq 0 ]; then \
	  echo "checks-bad: $(1) PASSED its bad input, which is a fault of the check"; exit 1; \
	elif ! grep -q -E '$(4)' $(3); then \
	  echo "checks-bad: $(1) failed without the expected message ($(4))"; exit 1; \
	else \
	  echo "checks-bad: $(1) failed on its bad input, as expected"; \
	fi
endef

# Run every check, go on past a failing one and list the verdicts (1 target list, 2 title)
define run_all
	@failed=0; verdicts=""; \
	for target in $(1); do \
	  echo "$(2): $$target"; \
	  if $(MAKE) --no-print-directory $$target; then verdict=PASS; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  verdicts="$$verdicts$$(printf '%-18s %s' $$target $$verdict)\n"; \
	done; \
	echo "$(2): verdicts"; printf "$$verdicts"; \
	echo "$(2): $$failed of $(words $(1)) failed"; \
	[ $$failed -eq 0 ]
endef

# Every check on the latest layout
checks:
	$(call run_all,$(CHECKS),checks)

# Every check on its bad input, each expected to fail
checks-bad:
	$(call run_all,$(addsuffix -bad,$(CHECKS)),checks-bad)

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

# Shift run of the stitched netlist at the test clock's period (1 netlist, 2 chain data, 3 log)
SCAN_PERIOD_NS = $(shell $(PYTHON) -c "import json; print([c['period_ns'] for c in json.load(open('$(DESIGN_JSON)'))['clocks'] if c['port'] == 'scan_clk'][0])")
define scan_sim
	timeout $(CHECK_TIMEOUT) $(call SIM_BENCH,scan_shift_tb,$(CHECKS_BUILD)/scan/cache) $(SIM_NO_TIMING) \
	  $(foreach model,$(CELL_MODELS),$(SIM_LIBRARY) $(model)) tb/fakeram_256x128.v $(1) scripts/scan_shift_tb.sv \
	  +chains=$(2) +period_ns=$(SCAN_PERIOD_NS) > $(3) 2>&1; status=$$?; \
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
SCAN_BAD := $(CHECKS_BUILD)/scan_bad
check-scan-bad: $(CELL_MODELS)
	$(call need_file,$(SCAN_NETLIST),the stitched netlist comes from make gplace)
	@mkdir -p $(SCAN_BAD)
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --write-record $(SCAN_BAD)/chains.txt \
	  --bench-data $(SCAN_BAD)/chains.hex > $(SCAN_BAD)/trace.log
	@$(PYTHON) scripts/scan_chains.py $(SCAN_NETLIST) --spoil $(SCAN_BAD)/ipred.v | tail -n 1
	$(call expect_fail,scan trace of the swapped netlist,$(PYTHON) scripts/scan_chains.py $(SCAN_BAD)/ipred.v \
	  --record $(SCAN_BAD)/chains.txt,$(SCAN_BAD)/trace_bad.log,scan flops on no chain)
	$(call expect_fail,scan shift of the swapped netlist,$(call scan_sim,$(SCAN_BAD)/ipred.v,$(SCAN_BAD)/chains.hex,$(SCAN_BAD)/shift.log),$(SCAN_BAD)/shift_bad.log,SCAN FAIL)

# Four-state run from an unknown start: every output that the interface fixes after reset known and
# at its reset value, then a case run through (1 log, 2 sources and defines, 3 plusargs)
XCHECK_CASE ?= smoke
XCHECK_PERIOD_NS = $(shell $(PYTHON) -c "import json; print(json.load(open('$(DESIGN_JSON)'))['clocks'][0]['period_ns'])")
define xcheck_sim
	timeout $(CHECK_TIMEOUT) $(call SIM_BENCH,xcheck_tb,$(CHECKS_BUILD)/xcheck/cache) $(SIM_NO_TIMING) \
	  $(2) tests/xcheck/xcheck_tb.sv +case=$(XCHECK_CASE) +period_ns=$(XCHECK_PERIOD_NS) $(3) > $(1) 2>&1; status=$$?; \
	grep -v 'warning' $(1) | tail -n 16; \
	[ $$status -eq 0 ] && [ "$$(tail -n 1 $(1))" = "XCHECK PASS" ]
endef

# The RTL also checks the clocks of the two ready registers, and scan_out, which it ties low
XCHECK_RTL_SOURCES = +define+XCHECK_READY_GATES $(SIM_LIBRARY) $(CHECKS_BUILD)/cells/asap7_R.v tb/fakeram_256x128.v
check-xprop: eco-rtl $(CHECKS_BUILD)/cells/asap7_R.v
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@echo "check-xprop: RTL of $(ECO_RTL_LIST), case $(XCHECK_CASE), log in $(CHECKS_BUILD)/xcheck/run.log"
	@$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/run.log,$(XCHECK_RTL_SOURCES) $$(cat $(ECO_RTL_LIST)),+check_scan_out)

# Bad inputs: cmd_valid and res_valid driven unknown for one cycle after reset, and the RTL of
# release 1.0, whose ready registers take an unknown clock edge in reset
check-xprop-bad: eco-rtl $(CHECKS_BUILD)/cells/asap7_R.v
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call expect_fail,reset X check with an unknown input after reset,$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/bad.log,$(XCHECK_RTL_SOURCES) $$(cat $(ECO_RTL_LIST)),+check_scan_out +inject_x=40),$(CHECKS_BUILD)/xcheck/bad_check.log,ready .* unknown)
	$(call expect_fail,reset X check of the release 1.0 RTL,$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/released.log,$(XCHECK_RTL_SOURCES) $(RELEASED_RTL),+check_scan_out),$(CHECKS_BUILD)/xcheck/released_check.log,ready register clock unknown)

# The routed netlist with the kit's cell models of every threshold voltage
ROUTED_NETLIST ?= $(call latest,$(ROUTED_STAGES),ipred.v)
XCHECK_NETLIST_SOURCES = $(foreach model,$(CELL_MODELS),$(SIM_LIBRARY) $(model)) tb/fakeram_256x128.v
check-xprop-netlist: $(CELL_MODELS)
	$(call need_file,$(ROUTED_NETLIST),the routed netlist comes from the flow's route and later stages)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	@echo "check-xprop-netlist: $(ROUTED_NETLIST), case $(XCHECK_CASE), log in $(CHECKS_BUILD)/xcheck/netlist.log"
	@$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/netlist.log,$(XCHECK_NETLIST_SOURCES) $(ROUTED_NETLIST),)

# Bad input: the synthesized netlist of release 1.0, whose readies are unknown in the cycle after the
# first reset edge
RELEASED_NETLIST ?= $(BUILD)/release10/synth/ipred.v
.PHONY: release10-netlist
release10-netlist:
	$(MAKE) --no-print-directory GRADE= REVISION= FLOW_BUILD=$(BUILD)/release10 RTL_LIST=$(RELEASED_RTL_LIST) synth

check-xprop-netlist-bad: $(CELL_MODELS) release10-netlist
	$(call need_file,$(RELEASED_NETLIST),the release 1.0 netlist comes from make release10-netlist)
	@mkdir -p $(CHECKS_BUILD)/xcheck
	$(call expect_fail,reset X check of the release 1.0 netlist,$(call xcheck_sim,$(CHECKS_BUILD)/xcheck/netlist_bad.log,$(XCHECK_NETLIST_SOURCES) $(RELEASED_NETLIST),),$(CHECKS_BUILD)/xcheck/netlist_bad_check.log,cmd_ready x. res_ready x unknown)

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
	$(call expect_fail,SLVT share of the spoiled DEF,$(PYTHON) scripts/check_slvt.py $(CHECKS_BUILD)/slvt_bad/ipred.def \
	  --max-pct $(SLVT_MAX_PCT),$(CHECKS_BUILD)/slvt_bad/check.log,SLVT share .* is over)

# Utilization at the floorplan, and the outline of the latest layout, against the targets of the
# implementation checked, from its section of the specification: release 1.1, the grade and the
# low-power revision keep the outline frozen at RTL freeze (1a7c77a) and its start of 56%; the
# compact derivative has its fixed core of 6,200 sites by 620 rows and its start of 66%
OUTLINE_TARGETS_release := --utilization-pct 56 --die-um 369.576 187.380 --core-um 364.176 181.980
OUTLINE_TARGETS_compact := --utilization-pct 66 --die-um 340.200 172.800 --core-um 334.800 167.400
OUTLINE_OWN = $(if $(filter compact,$(REVISION)),compact,release)
OUTLINE_OTHER = $(if $(filter compact,$(REVISION)),release,compact)
OUTLINE_FROZEN ?= $(OUTLINE_TARGETS_$(OUTLINE_OWN))
check-util:
	$(call need_file,$(FLOORPLAN_DEF),the floorplan comes from make floorplan)
	$(call need_file,$(LAYOUT_DEF),the layout comes from make floorplan and the later stages)
	@$(PYTHON) scripts/check_outline.py $(FLOORPLAN_DEF) $(LAYOUT_DEF) --lef $(CELL_LEFS) $(OUTLINE_FROZEN)

# Bad input: a copy of the floorplan DEF whose rows are 10% wider, so its core is wrong
check-util-bad:
	$(call need_file,$(FLOORPLAN_DEF),the floorplan comes from make floorplan)
	$(call need_file,$(LAYOUT_DEF),the layout comes from make floorplan and the later stages)
	@mkdir -p $(CHECKS_BUILD)/util_bad
	@$(PYTHON) scripts/check_outline.py $(FLOORPLAN_DEF) $(FLOORPLAN_DEF) --lef $(CELL_LEFS) --spoil $(CHECKS_BUILD)/util_bad/ipred.def
	$(call expect_fail,utilization and outline of the spoiled DEF,$(PYTHON) scripts/check_outline.py \
	  $(CHECKS_BUILD)/util_bad/ipred.def $(LAYOUT_DEF) --lef $(CELL_LEFS),$(CHECKS_BUILD)/util_bad/check.log,core reaches outside its die)
	$(call expect_fail,utilization and outline against the $(OUTLINE_OTHER) targets,$(PYTHON) scripts/check_outline.py \
	  $(FLOORPLAN_DEF) $(LAYOUT_DEF) --lef $(CELL_LEFS) $(OUTLINE_TARGETS_$(OUTLINE_OTHER)),$(CHECKS_BUILD)/util_bad/other.log,is not the frozen)

# Clock tree of the routed layout in every mode and corner: slew at every tree pin where the
# constraints set a clock-path limit, insertion delay and skew, and the macro clock pins' early
# offset against the specification's figures at SS and FF (its tolerance is this check's reading
# of "about")
CLOCK_MODES ?= func bist shift
CLOCK_CORNERS ?= SS TT FF
VARIANT_CLOCK_TARGETS = $(if $(GRADE),$(GRADE_CLOCK_TARGETS),$(REVISION_CLOCK_TARGETS_$(REVISION)))
CLOCK_TARGETS_func ?= $(if $(VARIANT),$(VARIANT_CLOCK_TARGETS),SS 90 FF 50)
CLOCK_TARGETS_bist ?= $(if $(VARIANT),$(VARIANT_CLOCK_TARGETS),SS 90 FF 50)
CLOCK_TOLERANCE_PCT ?= 20
CLOCK_SPEF = $(firstword $(wildcard $(dir $(ROUTED_DEF))ipred.spef) $(CHECKS_BUILD)/clock/ipred.spef)
CLOCK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CLOCK_TOLERANCE_PCT=$(CLOCK_TOLERANCE_PCT)
CLOCK_TOOL = timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_init -threads $(FLOW_THREADS) -exit scripts/check_clock.tcl
FLOW_THREADS ?= 8

# Parasitics of the routed layout, unless the flow wrote them beside it
define clock_extract
	@mkdir -p $(CHECKS_BUILD)/clock
	@if [ ! -f $(CLOCK_SPEF) ] || [ $(ROUTED_DEF) -nt $(CLOCK_SPEF) ]; then \
	  $(CLOCK_ENV) CLOCK_STEP=extract CLOCK_DEF=$(ROUTED_DEF) CLOCK_SPEF=$(CLOCK_SPEF) $(CLOCK_TOOL) > $(CHECKS_BUILD)/clock/extract.log 2>&1; \
	  status=$$?; grep '^check_clock' $(CHECKS_BUILD)/clock/extract.log || tail -n 5 $(CHECKS_BUILD)/clock/extract.log; \
	  [ $$status -eq 0 ] || exit 1; \
	fi
endef

# One mode at one corner (1 DEF, 2 parasitics, 3 mode, 4 corner, 5 log, 6 more settings,
# 7 offset targets)
define clock_measure
	$(CLOCK_ENV) CLOCK_STEP=measure CLOCK_DEF=$(1) CLOCK_SPEF=$(2) CLOCK_MODE=$(3) CLOCK_SDC=$(SDC_DIR)/$(3).sdc \
	  CLOCK_CORNER=$(4) CLOCK_TARGETS="$(7)" $(6) $(CLOCK_TOOL) > $(5) 2>&1; status=$$?; \
	grep '^check_clock' $(5) || tail -n 5 $(5); [ $$status -eq 0 ]
endef

check-clock:
	$(call need_file,$(ROUTED_DEF),the routed layout comes from the flow's route and final stages)
	@if grep -l -E 'set_max_transition.*-clock_path' constraints/*.sdc; then \
	  echo "check-clock: the files above limit clock-path slew"; \
	else \
	  echo "check-clock: no set_max_transition -clock_path in constraints/*.sdc, so clock slew is not limited and is only reported"; \
	fi
	$(clock_extract)
	@failed=0; \
	for mode in $(CLOCK_MODES); do \
	  case $$mode in func) targets="$(CLOCK_TARGETS_func)" ;; bist) targets="$(CLOCK_TARGETS_bist)" ;; *) targets="" ;; esac; \
	  for corner in $(CLOCK_CORNERS); do \
	    if ! ( $(call clock_measure,$(ROUTED_DEF),$(CLOCK_SPEF),$$mode,$$corner,$(CHECKS_BUILD)/clock/$$mode.$$corner.log,,$$targets) ); then \
	      failed=$$((failed + 1)); \
	    fi; \
	  done; \
	done; \
	echo "check-clock: $$failed of $(words $(CLOCK_MODES)) x $(words $(CLOCK_CORNERS)) runs failed, logs in $(CHECKS_BUILD)/clock"; \
	[ $$failed -eq 0 ]

# Bad inputs: an added clock-path slew limit of 1 ps in func at SS, and shift at SS with scan_en
# held at the port, which leaves the registers behind the clock gates without an arrival. They
# run on the routed layout where there is one, else on the latest layout without parasitics.
CLOCK_BAD := $(CHECKS_BUILD)/clock_bad
CLOCK_BAD_DEF = $(if $(wildcard $(ROUTED_DEF)),$(ROUTED_DEF),$(LAYOUT_DEF))
CLOCK_BAD_SPEF = $(if $(wildcard $(ROUTED_DEF)),$(CLOCK_SPEF),none)
check-clock-bad:
	$(call need_file,$(CLOCK_BAD_DEF),the layout comes from make floorplan and the later stages)
	$(if $(wildcard $(ROUTED_DEF)),$(clock_extract))
	@mkdir -p $(CLOCK_BAD)
	@echo 'set_max_transition 1 -clock_path [all_clocks]' > $(CLOCK_BAD)/limit.sdc
	@echo "check-clock-bad: $(CLOCK_BAD_DEF) with parasitics $(CLOCK_BAD_SPEF)"
	$(call expect_fail,clock slew with a clock-path limit of 1 ps,$(call clock_measure,$(CLOCK_BAD_DEF),$(CLOCK_BAD_SPEF),func,SS,$(CLOCK_BAD)/measure.log,CLOCK_EXTRA_SDC=$(CLOCK_BAD)/limit.sdc,$(CLOCK_TARGETS_func)),$(CLOCK_BAD)/check.log,over the clock-path slew limit)
	$(call expect_fail,macro clock offset against a target of 300 ps,$(call clock_measure,$(CLOCK_BAD_DEF),$(CLOCK_BAD_SPEF),func,SS,$(CLOCK_BAD)/offset.log,,SS 300),$(CLOCK_BAD)/offset_check.log,early offset outside)
	@echo 'set_case_analysis 1 [get_ports scan_en]' > $(CLOCK_BAD)/scan_en.sdc
	$(call expect_fail,shift with scan_en held at the port,$(call clock_measure,$(CLOCK_BAD_DEF),$(CLOCK_BAD_SPEF),shift,SS,$(CLOCK_BAD)/shift.log,CLOCK_EXTRA_SDC=$(CLOCK_BAD)/scan_en.sdc,),$(CLOCK_BAD)/shift_check.log,fewer than the)
