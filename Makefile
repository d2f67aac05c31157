# Mendozite-IPRED build

BUILD ?= build
PYTHON ?= python3
export TMPDIR ?= /tmp

.PHONY: all
all: cases bench

include tools/tools.mk
include $(sort $(wildcard mk/*.mk))
