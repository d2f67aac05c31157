# Patched RTL of the releases

# The RTL of rtl/ stays as it was frozen for release 1.0. The patches of eco/ make the RTL of every
# implementation in a copy (ECO_RTL_DIR, set in the Makefile), and the layouts are synthesized from it.
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RTL_LIST ?= $(ECO_RTL_LIST)

.PHONY: eco-rtl

# Copy the released RTL and apply the patches
eco-rtl:
	$(call flow_stage,eco_rtl,$(RELEASED_RTL_LIST) $(RELEASED_RTL) $(ECO_PATCHES) mk/eco_rtl.mk,\
	  rm -rf $(ECO_RTL_DIR)/rtl && mkdir -p $(ECO_RTL_DIR) && cp -r rtl $(ECO_RTL_DIR)/rtl && \
	  for patch in $(ECO_PATCHES); do echo "eco_rtl: applying $$patch"; patch -p1 -d $(ECO_RTL_DIR) < $$patch || exit 1; done && \
	  sed -e 's:^rtl/:$(ECO_RTL_DIR)/rtl/:' $(RELEASED_RTL_LIST) > $(ECO_RTL_LIST))

# Make the copy for the benches that read it
$(ECO_RTL_FILES) $(ECO_RTL_LIST) &: $(RELEASED_RTL) $(RELEASED_RTL_LIST) $(ECO_PATCHES)
	@$(MAKE) --no-print-directory eco-rtl

synth: eco-rtl
