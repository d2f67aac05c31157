# Unit checks of the prediction datapath

PRED_UNIT_BUILD := $(BUILD)/rtl_pred/unit

.PHONY: unit unit-pred
unit: unit-pred

unit-pred:
	VERILATOR="$(VERILATOR)" SIM="$(SIM)" YOSYS="$(YOSYS)" PYTHON="$(PYTHON)" \
	  tb/unit/run_pred_unit.sh $(PRED_UNIT_BUILD)
