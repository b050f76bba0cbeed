# ----------------------------------------------------------------------------
# Makefile
# Azimuth FFT unit bench
# ----------------------------------------------------------------------------

HERE      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT      := $(abspath $(HERE)/../../..)
BUILD     ?= $(ROOT)/build/fft/unit
PYTHON    ?= python3
VERILATOR ?= verilator
JOBS      ?= 4

SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_FLAGS   := --binary --timing --assert -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL

KIT_FILES := \
	$(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SRAM_MODELS)/RM_IHPSG13_1P_64x64_c2_bm_bist.v

FFT_RTL := \
	$(ROOT)/rtl/az_sram_1p_64x64.sv \
	$(ROOT)/rtl/az_cmul.sv \
	$(ROOT)/rtl/az_twiddle_rom.sv \
	$(ROOT)/rtl/az_fft_delay_reg.sv \
	$(ROOT)/rtl/az_fft_delay_sram.sv \
	$(ROOT)/rtl/az_fft_bf2i.sv \
	$(ROOT)/rtl/az_fft_bf2ii.sv \
	$(ROOT)/rtl/az_fft_twiddle.sv \
	$(ROOT)/rtl/az_fft_stage.sv \
	$(ROOT)/rtl/az_fft.sv

# PHASOR_W of 12 is the planned width, 10 and 14 the limits
WIDTHS := 10 12 14
FRAMES := 13

.PHONY: all clean $(addprefix w,$(WIDTHS)) reset

all: $(addprefix w,$(WIDTHS)) reset

$(BUILD)/w%/expected.hex: $(HERE)/fft_vectors.py $(ROOT)/model/az_model.py
	$(PYTHON) $(HERE)/fft_vectors.py --phasor-w $* --out $(BUILD)/w$*

$(BUILD)/obj_w%/Vaz_fft_tb: $(FFT_RTL) $(HERE)/az_fft_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) $(SIM_FLAGS) -GPHASOR_W=$* --top-module az_fft_tb -Mdir $(BUILD)/obj_w$* \
		$(KIT_FILES) $(FFT_RTL) $(HERE)/az_fft_tb.sv > $(BUILD)/build_w$*.log 2>&1 \
		|| { tail -20 $(BUILD)/build_w$*.log; exit 1; }

$(addprefix w,$(WIDTHS)): w%: $(BUILD)/obj_w%/Vaz_fft_tb $(BUILD)/w%/expected.hex
	$(BUILD)/obj_w$*/Vaz_fft_tb +vectors=$(BUILD)/w$* +frames=$(FRAMES) > $(BUILD)/w$*.log 2>&1
	@grep -E "^(latency|mismatch|reset|[0-9]+ frames|BENCH)|Assertion" $(BUILD)/w$*.log
	@grep -q "^BENCH PASS" $(BUILD)/w$*.log

# Reset in mid-traffic, with one frame partly out and the delay lines full
reset: $(BUILD)/obj_w12/Vaz_fft_tb $(BUILD)/w12/expected.hex
	$(BUILD)/obj_w12/Vaz_fft_tb +vectors=$(BUILD)/w12 +frames=$(FRAMES) +reset_at=1500 > $(BUILD)/reset.log 2>&1
	@grep -E "^(latency|mismatch|reset|[0-9]+ frames|BENCH)|Assertion" $(BUILD)/reset.log
	@grep -q "^BENCH PASS" $(BUILD)/reset.log

clean:
	rm -rf $(BUILD)
