# Revisions of release 1.1 at its own period (make REVISION=NAME ...)

# A revision synthesizes the RTL of release 1.1 (rtl/ with the patches of eco/) and the patches of
# eco/NAME/, with the release's constraints and the settings of flow/revisions/NAME/, and its routed
# layout after the timing ECO gives the views. Its sign-off compares its pins and outline with the
# routed layout of release 1.1, which the release's own build folder holds. The compact derivative
# (make REVISION=compact) takes the low-power revision's patches and settings folder of its own,
# and its sign-off compares its ports and pin order with the revision's routed layout.

# A derivative takes the RTL patches of the revision it derives from, and its sign-off starts
# from that revision's layout
REVISION_RTL_compact := lp
REVISION_START_lp := release-layout
REVISION_START_compact := revision-layout

ifneq ($(REVISION),)
REVISION_SETTINGS := $(sort $(wildcard flow/revisions/$(REVISION)/*.tcl))
ifeq ($(REVISION_SETTINGS),)
$(error REVISION=$(REVISION): flow/revisions/$(REVISION)/ holds no settings)
endif
ECO_PATCHES += $(sort $(wildcard eco/$(or $(REVISION_RTL_$(REVISION)),$(REVISION))/*.patch))
RTL_LIST := $(ECO_RTL_LIST)
FLOW_COMMON += $(REVISION_SETTINGS) views/ipred.lef

synth: eco-rtl

# The routed layout of release 1.1, which the low-power revision's [frozen] table starts from,
# and the revision's routed layout, which the compact derivative's starts from
.PHONY: release-layout revision-layout
release-layout:
	$(MAKE) --no-print-directory REVISION= FLOW_BUILD=$(BUILD)/flow VIEWS_FROM=eco eco
revision-layout:
	$(MAKE) --no-print-directory REVISION=lp FLOW_BUILD=$(BUILD)/lp VIEWS_FROM=eco eco

signoff signoff-slack signoff-full: $(REVISION_START_$(REVISION))
endif

# The revisions' targets of the SRAM clocks' early offset in the own clock check, from the
# revision's section of the specification
REVISION_CLOCK_TARGETS_lp := SS 80 FF 48
REVISION_CLOCK_TARGETS_compact := SS 80 FF 48
