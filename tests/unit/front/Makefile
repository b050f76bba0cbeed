# ----------------------------------------------------------------------------
# Makefile
# Front-end unit benches
# ----------------------------------------------------------------------------

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../../..)
BUILD     ?= $(ROOT)/build/front
PYTHON    ?= python3
VERILATOR ?= verilator
JOBS      ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_FLAGS   := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style

FRONT_RTL := \
	$(ROOT)/rtl/az_cordic.sv \
	$(ROOT)/rtl/az_cmul.sv \
	$(ROOT)/rtl/az_deramp.sv \
	$(ROOT)/rtl/az_exponent.sv \
	$(ROOT)/rtl/az_input_stage.sv \
	$(ROOT)/rtl/az_ct_writer.sv \
	$(ROOT)/rtl/az_sequencer.sv \
	$(ROOT)/rtl/az_bank_mux.sv \
	$(ROOT)/rtl/az_sram_1p_256x48.sv \
	$(ROOT)/rtl/az_front.sv \
	$(ROOT)/rtl/az_clock_gate.sv

MODEL_FILES := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(CELL_MODELS)/sg13g2_udp.v \
	$(CELL_MODELS)/sg13g2_stdcell.v

.PHONY: all cordic front clean

all: cordic front

# ============================================================================
# CORDIC, every phase at two widths
# ============================================================================

CORDIC_WIDTHS := 12 14

cordic: $(foreach w,$(CORDIC_WIDTHS),cordic_w$(w))

CORDIC_FILES := $(ROOT)/rtl/az_cordic.sv $(ROOT)/rtl/az_clock_gate.sv \
                $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v

cordic_w%: $(ROOT)/rtl/az_cordic.sv $(ROOT)/rtl/az_clock_gate.sv $(HERE)/az_cordic_tb.sv $(HERE)/front_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/front_vectors.py cordic --width $* --out $(BUILD)/cordic_w$*.hex
	$(VERILATOR) $(SIM_FLAGS) -DFUNCTIONAL -GPHASOR_W=$* --top-module az_cordic_tb -Mdir $(BUILD)/obj_cordic_w$* \
		$(CORDIC_FILES) $(HERE)/az_cordic_tb.sv
	$(BUILD)/obj_cordic_w$*/Vaz_cordic_tb +vectors=$(BUILD)/cordic_w$*.hex

# ============================================================================
# Front end, FFT side of three short strips
# ============================================================================

# Input offered every cycle, ahead of the consumed rate, and slower than it
VALID_PERCENTS := 100 75 10

front: $(FRONT_RTL) $(MODEL_FILES) $(HERE)/az_front_tb.sv $(HERE)/front_vectors.py
	mkdir -p $(BUILD)
	$(PYTHON) $(HERE)/front_vectors.py front --out $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) -DFUNCTIONAL --top-module az_front_tb -Mdir $(BUILD)/obj_front \
		$(MODEL_FILES) $(FRONT_RTL) $(HERE)/az_front_tb.sv
	$(foreach percent,$(VALID_PERCENTS),$(BUILD)/obj_front/Vaz_front_tb +vectors=$(BUILD) +valid_percent=$(percent) &&) true

clean:
	rm -rf $(BUILD)/obj_cordic_w* $(BUILD)/obj_front $(BUILD)/cordic_w*.hex $(BUILD)/front_*.hex
