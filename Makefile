# Mendozite-IPRED build

BUILD ?= build

# Variants of release 1.1, each in a build folder of its own: make GRADE=833 builds and signs off
# the 833 ps grade, make REVISION=lp the low-power revision at 943 ps; without either, make builds
# release 1.1
GRADE ?=
REVISION ?=
ifneq ($(GRADE),)
ifneq ($(REVISION),)
$(error GRADE and REVISION name two variants; give one)
endif
VARIANT := g$(GRADE)
else
VARIANT := $(REVISION)
endif
ifeq ($(VARIANT),)
FLOW_BUILD ?= $(BUILD)/flow
VIEWS_FROM ?= eco
else
FLOW_BUILD ?= $(BUILD)/$(VARIANT)
VIEWS_FROM ?= eco
endif
export FLOW_GRADE := $(GRADE)
export FLOW_REVISION := $(REVISION)
DESIGN_JSON := design$(if $(GRADE),_$(GRADE))$(if $(REVISION),_$(REVISION)).json
SDC_DIR := constraints$(if $(GRADE),/g$(GRADE))
export VIEWS_FROM
PYTHON ?= python3
export TMPDIR ?= /tmp

# Every implementation is built from the RTL of release 1.0 in rtl/ with the patches of eco/ applied to a copy
RELEASED_RTL_LIST := rtl/files.f
ECO_RTL_DIR := $(FLOW_BUILD)/eco_rtl
ECO_RTL_LIST := $(ECO_RTL_DIR)/files.f
RELEASED_RTL := $(shell sed -e 's/[#].*//' -e 's://.*::' -e '/^\s*$$/d' $(RELEASED_RTL_LIST))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RELEASED_RTL))

.PHONY: all
all: cases bench

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
