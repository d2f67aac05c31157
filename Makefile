# Mendozite-IPRED build

BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
PYTHON ?= python3
export TMPDIR ?= /tmp

# Release 1.1 is built from the RTL of release 1.0 in rtl/ with the patches of eco/ applied to a copy
ECO_RTL_DIR := $(FLOW_BUILD)/eco_rtl
ECO_RTL_LIST := $(ECO_RTL_DIR)/files.f
RELEASED_RTL := $(shell sed -e 's/[#].*//' -e 's://.*::' -e '/^\s*$$/d' rtl/files.f)
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/rtl/%,$(RELEASED_RTL))

.PHONY: all
all: cases bench

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
