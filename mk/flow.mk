# Physical design flow: synthesis, floorplan, power grid and placement

FLOW_BUILD ?= $(BUILD)/flow
FLOW_THREADS ?= 8
RTL_FILES = $(shell grep -v -e '^\s*$$' -e '^\s*\#' -e '^\s*//' $(RTL_LIST))
FLOW_COMMON = flow/settings.tcl tools/tools.mk $(wildcard constraints/*.sdc) views/ipred.lef
LAYOUT_COMMON = $(FLOW_COMMON) flow/open.tcl
export FLOW_BUILD FLOW_THREADS

.PHONY: synth floorplan pdn gplace place doc-picture equiv-synth equiv-gplace check-floorplan \
	check-floorplan-bad check-constraints check-constraints-bad early-signoff ci-flow flow-clean

# Run a stage only when the content of its inputs differs from its stamp
# (1 stage, 2 input files, 3 command)
define flow_stage
	@mkdir -p $(FLOW_BUILD)/$(1)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64); \
	stamp=$(FLOW_BUILD)/$(1)/stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "flow: $(1) is up to date"; \
	else \
	  rm -f $$stamp; \
	  echo "flow: running $(1), log in $(FLOW_BUILD)/$(1)/log.txt"; \
	  start=$$(date +%s); \
	  if ( $(3) ) > $(FLOW_BUILD)/$(1)/log.txt 2>&1; then \
	    grep -E '^[a-z_]+: ' $(FLOW_BUILD)/$(1)/log.txt || true; \
	    echo $$hash > $$stamp; \
	    echo "flow: $(1) done in $$(( $$(date +%s) - start )) s"; \
	  else \
	    tail -40 $(FLOW_BUILD)/$(1)/log.txt; \
	    echo "flow: $(1) FAILED"; \
	    exit 1; \
	  fi; \
	fi
endef

# Synthesis at the slow corner
synth:
	$(call flow_stage,synth,$(RTL_LIST) $(RTL_FILES) tools/synth.tcl flow/settings/synth.tcl $(FLOW_COMMON),\
	  $(SYNTH_RUN) $(FLOW_BUILD)/synth $(RTL_LIST))

# Floorplan, macros, pins, taps and scan flops
floorplan: synth
	$(call flow_stage,floorplan,$(FLOW_BUILD)/synth/ipred.v flow/floorplan.tcl flow/scan_swap.tcl flow/settings/floorplan.tcl $(LAYOUT_COMMON),\
	  $(PNR_RUN) flow/floorplan.tcl)

# Power grid
pdn: floorplan
	$(call flow_stage,pdn,$(FLOW_BUILD)/floorplan/ipred.odb flow/pdn.tcl flow/settings/pdn.tcl $(LAYOUT_COMMON),\
	  $(PNR_RUN) flow/pdn.tcl)

# Global placement and scan chains
gplace: pdn
	$(call flow_stage,gplace,$(FLOW_BUILD)/pdn/ipred.odb flow/global_place.tcl flow/scan_stitch.tcl flow/settings/place.tcl $(LAYOUT_COMMON),\
	  $(PNR_RUN) flow/global_place.tcl)

# Repair, detailed placement and timing repair
place: gplace
	$(call flow_stage,place,$(FLOW_BUILD)/gplace/ipred.odb flow/place.tcl flow/picture.tcl flow/settings/place.tcl $(LAYOUT_COMMON),\
	  $(PNR_RUN) flow/place.tcl && QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/picture.tcl)

# Layout picture of the documents, from the placed DEF
doc-picture: place
	@mkdir -p doc/images
	cp $(FLOW_BUILD)/place/placement.png doc/images/placement.png

# Equivalence of the synthesized netlist with the RTL
equiv-synth: synth
	$(call flow_stage,equiv_synth,$(FLOW_BUILD)/synth/ipred.v $(RTL_LIST) $(RTL_FILES) tools/equiv.sh,\
	  $(LEC_RUN) $(FLOW_BUILD)/synth/ipred.v $(RTL_LIST) $(FLOW_BUILD)/equiv_synth $(FLOW_BUILD)/synth/stages)

# Equivalence of the scan-stitched netlist after global placement with the RTL
equiv-gplace: gplace
	$(call flow_stage,equiv_gplace,$(FLOW_BUILD)/gplace/ipred.v $(RTL_LIST) $(RTL_FILES) tools/equiv.sh,\
	  $(LEC_RUN) $(FLOW_BUILD)/gplace/ipred.v $(RTL_LIST) $(FLOW_BUILD)/equiv_gplace $(FLOW_BUILD)/synth/stages scan)

# Floorplan and scan targets of the placed design
check-floorplan: gplace
	$(PYTHON) scripts/check_floorplan.py $(if $(GRADE),--grade $(GRADE))$(if $(REVISION),--revision $(REVISION)) --floorplan $(FLOW_BUILD)/floorplan/ipred.def $(FLOW_BUILD)/gplace/ipred.def

# The same check must fail on a DEF with a wrong macro orientation, and on the layout judged by
# the settings of the other outline: the compact derivative's for the others, release 1.1's for it
FLOORPLAN_OTHER = $(if $(filter compact,$(REVISION)),,--revision compact)
check-floorplan-bad: gplace
	@mkdir -p $(FLOW_BUILD)/check_bad
	$(PYTHON) scripts/check_floorplan.py --spoil $(FLOW_BUILD)/gplace/ipred.def $(FLOW_BUILD)/check_bad/ipred.def
	@if $(PYTHON) scripts/check_floorplan.py $(FLOW_BUILD)/check_bad/ipred.def; then \
	  echo "check-floorplan-bad: the check passed a spoiled DEF"; exit 1; \
	else \
	  echo "check-floorplan-bad: the check failed the spoiled DEF, as it must"; \
	fi
	@if $(PYTHON) scripts/check_floorplan.py $(FLOORPLAN_OTHER) --floorplan $(FLOW_BUILD)/floorplan/ipred.def \
	    $(FLOW_BUILD)/gplace/ipred.def > $(FLOW_BUILD)/check_bad/other.log; then \
	  echo "check-floorplan-bad: the check passed the layout against the $(if $(FLOORPLAN_OTHER),compact derivative's,release's) settings"; exit 1; \
	else \
	  grep FAIL $(FLOW_BUILD)/check_bad/other.log; \
	  echo "check-floorplan-bad: the check failed the layout against the $(if $(FLOORPLAN_OTHER),compact derivative's,release's) settings, as it must"; \
	fi

# Constraints of every mode on the placed design: no name that matches nothing, no unconstrained endpoint
check-constraints: gplace
	@for mode in func bist shift; do \
	  CHECK_MODE=$$mode CHECK_DEF=$(FLOW_BUILD)/gplace/ipred.def $(OPENROAD) -no_init -exit scripts/check_constraints.tcl \
	    > $(FLOW_BUILD)/gplace/check_$$mode.log 2>&1; status=$$?; \
	  grep '^check_constraints:' $(FLOW_BUILD)/gplace/check_$$mode.log; \
	  if [ $$status -ne 0 ]; then echo "check-constraints: $$mode FAILED, see $(FLOW_BUILD)/gplace/check_$$mode.log"; exit 1; fi; \
	done

# The same check must fail on constraints that name a port the design lacks, and on shift
# constraints that leave scan_out[3] without an output delay (copies of the shift files)
SHIFT_BAD = $(FLOW_BUILD)/check_bad/shift
SHIFT_SOURCES = $(addprefix constraints/,$(shell sed -n 's/^source $$constraints\///p' constraints/shift.sdc))
check-constraints-bad: gplace
	@mkdir -p $(FLOW_BUILD)/check_bad
	@printf 'source constraints/func.sdc\nset_input_delay 10 -clock clk [get_ports cmd_missing]\n' > $(FLOW_BUILD)/check_bad/func.sdc
	@if CHECK_MODE=func CHECK_SDC=$(FLOW_BUILD)/check_bad/func.sdc CHECK_DEF=$(FLOW_BUILD)/gplace/ipred.def \
	    $(OPENROAD) -no_init -exit scripts/check_constraints.tcl > $(FLOW_BUILD)/check_bad/constraints.log 2>&1; then \
	  echo "check-constraints-bad: the check passed constraints that name a missing port"; exit 1; \
	else \
	  grep '^check_constraints:' $(FLOW_BUILD)/check_bad/constraints.log; \
	  echo "check-constraints-bad: the check failed the bad constraints, as it must"; \
	fi
	@rm -rf $(SHIFT_BAD) && mkdir -p $(SHIFT_BAD)
	@cp constraints/shift.sdc $(filter-out constraints/shift_interfaces.sdc,$(SHIFT_SOURCES)) $(SHIFT_BAD)/
	@sed 's/^set shift_out .*/&\nset shift_out [lsearch -all -inline -not -exact $$shift_out [get_ports {scan_out[3]}]]/' \
	  constraints/shift_interfaces.sdc > $(SHIFT_BAD)/shift_interfaces.sdc
	@grep -q 'scan_out\[3\]' $(SHIFT_BAD)/shift_interfaces.sdc || \
	  { echo "check-constraints-bad: no shift output list in constraints/shift_interfaces.sdc to cut"; exit 1; }
	@if CHECK_MODE=shift CHECK_SDC=$(SHIFT_BAD)/shift.sdc CHECK_DEF=$(FLOW_BUILD)/gplace/ipred.def \
	    $(OPENROAD) -no_init -exit scripts/check_constraints.tcl > $(SHIFT_BAD)/constraints.log 2>&1; then \
	  echo "check-constraints-bad: the check passed shift constraints without an output delay on scan_out[3]"; exit 1; \
	elif ! grep -q '^check_constraints: FAIL shift: 1 unconstrained endpoint' $(SHIFT_BAD)/constraints.log; then \
	  grep '^check_constraints:' $(SHIFT_BAD)/constraints.log; \
	  echo "check-constraints-bad: the check failed the shift constraints, but not on the one unconstrained endpoint"; exit 1; \
	else \
	  grep -A1 'unconstrained endpoint\.' $(SHIFT_BAD)/constraints.log; \
	  grep '^check_constraints: FAIL' $(SHIFT_BAD)/constraints.log; \
	  echo "check-constraints-bad: the check failed the shift constraints without an output delay on scan_out[3], as it must"; \
	fi

# Constraints and taps of the placed design in every mode
early-signoff: gplace
	$(SIGNOFF) run signoff/ipred.toml --early $(FLOW_BUILD)/gplace/ipred.def

# Flow part of continuous integration
ci-flow: gplace
	$(MAKE) --no-print-directory check-floorplan check-floorplan-bad check-constraints check-constraints-bad \
	  equiv-gplace early-signoff

flow-clean:
	rm -rf $(FLOW_BUILD)
