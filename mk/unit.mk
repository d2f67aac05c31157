# Unit checks of the memory and clock modules

UNIT_BUILD := $(BUILD)/rtl_mem/unit

.PHONY: unit
# The memory and clock modules of the release are those of the patched copy of the RTL
unit: $(ECO_RTL_FILES)
	VERILATOR="$(VERILATOR)" SIM="$(SIM)" YOSYS="$(YOSYS)" tb/unit/run_unit.sh $(UNIT_BUILD) $(ECO_RTL_DIR)/rtl
