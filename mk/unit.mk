# Unit checks of the memory and clock modules

UNIT_BUILD := $(BUILD)/rtl_mem/unit

.PHONY: unit
unit:
	VERILATOR="$(VERILATOR)" SIM="$(SIM)" YOSYS="$(YOSYS)" tb/unit/run_unit.sh $(UNIT_BUILD)
