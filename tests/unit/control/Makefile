# ----------------------------------------------------------------------------
# Makefile
# Control unit benches
# ----------------------------------------------------------------------------

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../../..)
BUILD     ?= $(ROOT)/build/back/control
PYTHON    ?= python3
VERILATOR ?= verilator
JOBS      ?= 4

CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_FLAGS   := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

# The kit's cell models need their primitive tables, which load first.
KIT_FILES := \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v

CONTROL_RTL := \
	$(ROOT)/rtl/az_clock_gate.sv \
	$(ROOT)/rtl/az_reset_sync.sv \
	$(ROOT)/rtl/az_axil_regs.sv \
	$(ROOT)/rtl/az_strip_ctrl.sv

.PHONY: all control clean

all: control

$(BUILD)/control_ops.txt: $(HERE)/control_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/control_vectors.py --out $(BUILD)

$(BUILD)/obj_control/Vtb_control: $(CONTROL_RTL) $(HERE)/tb_control.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module tb_control -Mdir $(BUILD)/obj_control \
		$(KIT_FILES) $(CONTROL_RTL) $(HERE)/tb_control.sv

control: $(BUILD)/obj_control/Vtb_control $(BUILD)/control_ops.txt
	$(BUILD)/obj_control/Vtb_control +vectors=$(BUILD) > $(BUILD)/control.log
	@grep -E "^(control|ERROR|BENCH|\[)" $(BUILD)/control.log
	@grep -q "^BENCH PASS" $(BUILD)/control.log

clean:
	rm -rf $(BUILD)
