# ----------------------------------------------------------------------------
# Makefile
# Output side unit benches
# ----------------------------------------------------------------------------

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../../..)
BUILD     ?= $(ROOT)/build/back/unit
PYTHON    ?= python3
VERILATOR ?= verilator
JOBS      ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_FLAGS   := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

# The kit's cell models need their primitive tables, which load first.
KIT_FILES := \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_MODELS)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

BACK_RTL := \
	$(ROOT)/rtl/az_cordic.sv \
	$(ROOT)/rtl/az_cmul.sv \
	$(ROOT)/rtl/az_clock_gate.sv \
	$(ROOT)/rtl/az_sram_2p_256x32.sv \
	$(ROOT)/rtl/az_reorder.sv \
	$(ROOT)/rtl/az_reramp.sv \
	$(ROOT)/rtl/az_stream_out.sv \
	$(ROOT)/rtl/az_back.sv

TESTS       := order stall overrun longstall
LIMIT_PHASE := 0 32 64 96 112 128 144 160 176 192 208 224

.PHONY: all clean limit $(TESTS)

all: $(TESTS) limit

$(BUILD)/back_bins.hex: $(HERE)/back_vectors.py $(ROOT)/model/az_model.py
	mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/back_vectors.py --out $(BUILD)

$(BUILD)/obj_back/Vtb_back: $(BACK_RTL) $(HERE)/tb_back.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) --top-module tb_back -Mdir $(BUILD)/obj_back \
		$(KIT_FILES) $(BACK_RTL) $(HERE)/tb_back.sv

$(TESTS): %: $(BUILD)/obj_back/Vtb_back $(BUILD)/back_bins.hex
	$(BUILD)/obj_back/Vtb_back +test=$* +vectors=$(BUILD) > $(BUILD)/$*.log
	@grep -E "^(test|bin|ERROR|BENCH)" $(BUILD)/$*.log
	@grep -q "^BENCH PASS" $(BUILD)/$*.log

limit: $(BUILD)/obj_back/Vtb_back $(BUILD)/back_bins.hex
	for phase in $(LIMIT_PHASE); do \
	    $(BUILD)/obj_back/Vtb_back +test=limit +phase=$$phase +vectors=$(BUILD) > $(BUILD)/limit_$$phase.log; \
	    echo "phase $$phase: `grep -E '^(test|BENCH)' $(BUILD)/limit_$$phase.log | tr '\n' ' '`"; \
	    grep -q "^BENCH PASS" $(BUILD)/limit_$$phase.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)
