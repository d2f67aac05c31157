# Unit checks of the prediction datapath

PRED_UNIT_BUILD := $(BUILD)/rtl_pred/unit

.PHONY: unit unit-pred
unit: unit-pred

# The datapath of the release is the patched copy of the RTL
unit-pred: $(ECO_RTL_FILES)
	VERILATOR="$(VERILATOR)" SIM="$(SIM)" YOSYS="$(YOSYS)" PYTHON="$(PYTHON)" \
	  tb/unit/run_pred_unit.sh $(PRED_UNIT_BUILD) $(ECO_RTL_DIR)/rtl
