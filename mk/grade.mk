# Speed grades of release 1.1 (make GRADE=NNN ...)

# A grade synthesizes the RTL of release 1.1 (rtl/ with the patches of eco/) and the patches of
# eco/gNNN/, with the settings of flow/grades/NNN/ and the constraints of constraints/gNNN/, and its
# routed layout after the timing ECO gives the views. Its sign-off compares its pins and outline
# with the routed layout of release 1.1, which the release's own build folder holds.
ifneq ($(GRADE),)
GRADE_SETTINGS := $(sort $(wildcard flow/grades/$(GRADE)/*.tcl))
GRADE_SDC := $(sort $(wildcard constraints/g$(GRADE)/*.sdc))
ifeq ($(GRADE_SETTINGS),)
$(error GRADE=$(GRADE): flow/grades/$(GRADE)/ holds no settings)
endif
ECO_PATCHES += $(sort $(wildcard eco/g$(GRADE)/*.patch))
RTL_LIST := $(ECO_RTL_LIST)
# eco.tcl is read by the ECO stage alone, so it is an input of that stage and not of the stages
# before it: a new ECO swap then reruns the ECO stage and the views, and not the layout
VARIANT_ECO_SETTINGS := $(filter %/eco.tcl,$(GRADE_SETTINGS))
FLOW_COMMON += $(filter-out $(VARIANT_ECO_SETTINGS),$(GRADE_SETTINGS)) $(GRADE_SDC) views/ipred.lef

synth: eco-rtl

# The routed layout of release 1.1, which the grade's [frozen] table starts from
.PHONY: release-layout
release-layout:
	$(MAKE) --no-print-directory GRADE= FLOW_BUILD=$(BUILD)/flow VIEWS_FROM=eco eco

signoff signoff-slack signoff-full: release-layout
endif

# The grade's targets of the SRAM clocks' early offset in the own clock check, from the grade's
# section of the specification
GRADE_CLOCK_TARGETS_833 := SS 80 FF 46
GRADE_CLOCK_TARGETS := $(GRADE_CLOCK_TARGETS_$(GRADE))
