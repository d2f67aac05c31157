# Mendozite-IPRED build

BUILD ?= build

# Speed grades: make GRADE=833 builds and signs off the 833 ps grade of release 1.1 in a build folder
# of its own; without GRADE, make builds release 1.1
GRADE ?=
ifeq ($(GRADE),)
FLOW_BUILD ?= $(BUILD)/flow
VIEWS_FROM ?= feco
else
FLOW_BUILD ?= $(BUILD)/g$(GRADE)
VIEWS_FROM ?= eco
endif
export FLOW_GRADE := $(GRADE)
DESIGN_JSON := design$(if $(GRADE),_$(GRADE)).json
SDC_DIR := constraints$(if $(GRADE),/g$(GRADE))
export VIEWS_FROM
PYTHON ?= python3
export TMPDIR ?= /tmp

# Release 1.1 is built from the RTL of release 1.0 in rtl/ with the patches of eco/ applied to a copy
RELEASED_RTL_LIST := rtl/files.f
ECO_RTL_DIR := $(FLOW_BUILD)/eco_rtl
ECO_RTL_LIST := $(ECO_RTL_DIR)/files.f
RELEASED_RTL := $(shell sed -e 's/[#].*//' -e 's://.*::' -e '/^\s*$$/d' $(RELEASED_RTL_LIST))
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RELEASED_RTL))

.PHONY: all
all: cases bench

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
