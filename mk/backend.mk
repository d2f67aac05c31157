# Physical design flow: clock tree, routing, finishing, ECO and hand-off views

BACKEND_COMMON = flow/backend.tcl $(LAYOUT_COMMON)

.PHONY: cts route finish eco views signoff-slack signoff-full

# Clock tree, SRAM clock offset and timing repair at both corners
cts: place
	$(call flow_stage,cts,$(FLOW_BUILD)/place/ipred.odb flow/cts.tcl flow/settings/cts.tcl $(BACKEND_COMMON),\
	  $(PNR_RUN) flow/cts.tcl)

# Global route, antenna repair and detailed route
route: cts
	$(call flow_stage,route,$(FLOW_BUILD)/cts/ipred.odb flow/route.tcl flow/settings/route.tcl $(BACKEND_COMMON),\
	  $(PNR_RUN) flow/route.tcl)

# Fill, final database, DEF and netlist, merged GDS and the layout picture
finish: route
	$(call flow_stage,final,$(FLOW_BUILD)/route/ipred.odb flow/finish.tcl flow/gds_merge.py flow/signoff_picture.tcl $(BACKEND_COMMON),\
	  $(PNR_RUN) flow/finish.tcl && \
	  $(PYTHON) flow/gds_merge.py $(FLOW_BUILD)/final && \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/signoff_picture.tcl)

# Layout picture of the documents, drawn from the layout that the views and the sign-off read
LAYOUT_PICTURE := doc/images/layout$(if $(GRADE),_$(GRADE))$(if $(REVISION),_$(REVISION)).png
.PHONY: layout-picture
layout-picture: $(VIEWS_FROM)
	PICTURE_STAGE=$(VIEWS_FROM) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/signoff_picture.tcl
	@mkdir -p doc/images
	cp $(FLOW_BUILD)/$(VIEWS_FROM)/layout.png $(LAYOUT_PICTURE)

# Scripted ECO on the finished layout, run only where it left violations
eco: finish
	$(call flow_stage,eco,$(FLOW_BUILD)/final/ipred.odb $(FLOW_BUILD)/final/ipred.gds flow/eco.tcl flow/settings/eco.tcl $(VARIANT_ECO_SETTINGS) flow/gds_merge.py $(BACKEND_COMMON),\
	  $(PNR_RUN) flow/eco.tcl && \
	  if [ -f $(FLOW_BUILD)/eco/changed ]; then $(PYTHON) flow/gds_merge.py $(FLOW_BUILD)/eco; \
	  else cp $(FLOW_BUILD)/final/ipred.gds $(FLOW_BUILD)/eco/ipred.gds; fi)

# Hand-off views of the functional ECO's layout: GDS, LEF abstract, Liberty and SPEF of each corner, netlist, and the constraints
# of each mode
views: $(VIEWS_FROM)
	$(call flow_stage,views,$(FLOW_BUILD)/$(VIEWS_FROM)/ipred.odb $(FLOW_BUILD)/$(VIEWS_FROM)/ipred.gds flow/views.tcl $(BACKEND_COMMON),\
	  for corner in slow fast; do VIEW_CORNER=$$corner $(PNR_RUN) flow/views.tcl || exit 1; done && \
	  for mode in func bist shift; do VIEW_CORNER=slow VIEW_MODE=$$mode $(PNR_RUN) flow/views.tcl || exit 1; done && \
	  cp $(FLOW_BUILD)/$(VIEWS_FROM)/ipred.gds $(FLOW_BUILD)/views/ipred.gds)

# Timing of the hand-off views alone, one session a mode and corner. It takes the views as they
# stand and never rebuilds them.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_TIMING ?= $(FLOW_BUILD)/views_timing
VIEWS_THREADS ?= 4

.PHONY: views-timing
views-timing:
	@test -f $(VIEWS_DIR)/stamp || { echo "views-timing: no views in $(VIEWS_DIR), run make views first"; exit 1; }
	@mkdir -p $(VIEWS_TIMING)
	@status=0; \
	for mode in func bist shift; do \
	  for corner in slow fast; do \
	    log=$(VIEWS_TIMING)/$${mode}_$${corner}.log; \
	    echo "views-timing: $$mode $$corner, log in $$log"; \
	    VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$$mode VIEW_CORNER=$$corner \
	      $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit scripts/time_views.tcl > $$log 2>&1 || status=1; \
	    grep -E '^views_timing: [a-z]+ [a-z]+( FAILED|: clocks)' $$log || { echo "views-timing: $$mode $$corner gave no result"; status=1; }; \
	  done; \
	done; \
	exit $$status

# Sign-off of the layout after the ECO: slack and limits between layouts, or every check
signoff-slack: $(VIEWS_FROM)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only slack,electrical --out $(BUILD)/signoff/$(SIGNOFF_NAME)_slack

signoff-full: $(VIEWS_FROM)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j 4 --out $(BUILD)/signoff/$(SIGNOFF_NAME)_full
