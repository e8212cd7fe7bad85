# Reference model's own test: the model's arithmetic against numpy float32
ROOT := $(abspath ../..)
BUILD := $(ROOT)/build/model_check
PKG ?= $(ROOT)/rtl/sse_pkg.sv
FIT_PKG ?= $(ROOT)/rtl/sse_fit_pkg.sv
MODEL ?= $(ROOT)/model/sse_model_pkg.sv
TEXT_ROWS = $(shell sed -n 's/.*localparam int TEXT_ROWS = \([0-9]*\);.*/\1/p' $(PKG))
VERILATOR ?= verilator
PYTHON ?= python3

.PHONY: check planted

check:
	@test -f $(FIT_PKG) || { echo "missing $(FIT_PKG)"; exit 1; }
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --binary -j 4 --top-module model_check_tb -Mdir $(BUILD)/obj -o model_check \
	  $(PKG) $(FIT_PKG) $(MODEL) model_check_tb.sv
	$(PYTHON) check_model.py --binary $(BUILD)/obj/model_check --fit $(FIT_PKG) --work $(BUILD) \
	  --text-rows $(TEXT_ROWS)

# Plants a round-half-up error in a copy of the model, and passes only if the check catches it.
planted:
	@test -f $(FIT_PKG) || { echo "missing $(FIT_PKG)"; exit 1; }
	mkdir -p $(BUILD)/planted
	sed 's/(remainder == half \&\& kept\[0\])/(remainder == half)/' $(MODEL) > $(BUILD)/planted/sse_model_pkg.sv
	! cmp -s $(MODEL) $(BUILD)/planted/sse_model_pkg.sv
	$(VERILATOR) --binary -j 4 --top-module model_check_tb -Mdir $(BUILD)/planted/obj -o model_check \
	  $(PKG) $(FIT_PKG) $(BUILD)/planted/sse_model_pkg.sv model_check_tb.sv
	$(PYTHON) check_model.py --binary $(BUILD)/planted/obj/model_check --fit $(FIT_PKG) \
	  --work $(BUILD)/planted --text-rows $(TEXT_ROWS) > $(BUILD)/planted/check.log 2>&1 || true
	grep -q '^MODEL CHECK FAIL' $(BUILD)/planted/check.log
	@echo "planted rounding error caught: $$(grep '^MODEL CHECK FAIL' $(BUILD)/planted/check.log)"
