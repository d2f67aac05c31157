# Revisions of release 1.1 at its own period (make REVISION=NAME ...)

# A revision synthesizes the RTL of release 1.1 (rtl/ with the patches of eco/) and the patches of
# eco/NAME/, with the release's constraints and the settings of flow/revisions/NAME/, and its routed
# layout after the timing ECO gives the views. Its sign-off compares its pins and outline with the
# routed layout of release 1.1, which the release's own build folder holds.
ifneq ($(REVISION),)
REVISION_SETTINGS := $(sort $(wildcard flow/revisions/$(REVISION)/*.tcl))
ifeq ($(REVISION_SETTINGS),)
$(error REVISION=$(REVISION): flow/revisions/$(REVISION)/ holds no settings)
endif
ECO_PATCHES += $(sort $(wildcard eco/$(REVISION)/*.patch))
RTL_LIST := $(ECO_RTL_LIST)
FLOW_COMMON += $(REVISION_SETTINGS) views/ipred.lef

synth: eco-rtl

# The routed layout of release 1.1, which the revision's [frozen] table starts from
.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory REVISION= FLOW_BUILD=$(BUILD)/flow VIEWS_FROM=feco feco

signoff signoff-slack signoff-full: release-layout
endif

# The revisions' targets of the SRAM clocks' early offset in the own clock check, from the
# revision's section of the specification
REVISION_CLOCK_TARGETS_lp := SS 80 FF 48
