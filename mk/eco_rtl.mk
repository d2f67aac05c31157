# Functional ECO of release 1.1 on the release 1.0 layout

# The RTL of rtl/ stays as released in 1.0, so that the base layout rebuilds from it. The patches of
# eco/ make the release's RTL in a copy (ECO_RTL_DIR, set in the Makefile).
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

# Pins whose fan-in cones the patches change
ECO_PINS := u_cg_command.u_icg/ENA u_cg_residual.u_icg/ENA

.PHONY: eco-rtl eco-synth feco

# Copy the released RTL and apply the patches
eco-rtl:
	$(call flow_stage,eco_rtl,$(RELEASED_RTL_LIST) $(RELEASED_RTL) $(ECO_PATCHES) mk/feco.mk,\
	  rm -rf $(ECO_RTL_DIR)/rtl && mkdir -p $(ECO_RTL_DIR) && cp -r rtl $(ECO_RTL_DIR)/rtl && \
	  for patch in $(ECO_PATCHES); do echo "eco_rtl: applying $$patch"; patch -p1 -d $(ECO_RTL_DIR) < $$patch || exit 1; done && \
	  sed -e 's:^rtl/:$(ECO_RTL_DIR)/rtl/:' $(RELEASED_RTL_LIST) > $(ECO_RTL_LIST))

# Make the copy for the benches that read it
$(ECO_RTL_FILES) $(ECO_RTL_LIST) &: $(RELEASED_RTL) $(RELEASED_RTL_LIST) $(ECO_PATCHES)
	@$(MAKE) --no-print-directory eco-rtl

# Synthesis of the patched RTL with the release's script and settings
eco-synth: eco-rtl
	$(call flow_stage,eco_synth,$(ECO_RTL_FILES) $(ECO_PATCHES) tools/synth.tcl flow/settings/synth.tcl eco/synth.sdc $(FLOW_COMMON),\
	  SYNTH_EXTRA_SDC=eco/synth.sdc $(SYNTH_RUN) $(FLOW_BUILD)/eco_synth $(ECO_RTL_LIST))

# Copy the changed cones into the released layout, sweep, place, route and merge the GDS
feco: eco eco-synth
	$(call flow_stage,feco,$(FLOW_BUILD)/eco/ipred.odb $(FLOW_BUILD)/eco/ipred.gds $(FLOW_BUILD)/eco_synth/ipred.v \
	  flow/feco.tcl flow/eco_cones.py flow/settings/eco.tcl flow/gds_merge.py mk/feco.mk $(BACKEND_COMMON),\
	  $(PYTHON) flow/eco_cones.py $(FLOW_BUILD)/eco_synth/ipred.v --lef $(FECO_LEFS) \
	    $(foreach pin,$(ECO_PINS),--pin $(pin)) --out $(FLOW_BUILD)/feco/cones.tcl && \
	  $(PNR_RUN) flow/feco.tcl && \
	  $(PYTHON) flow/gds_merge.py $(FLOW_BUILD)/feco)

FECO_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
