# ----------------------------------------------------------------------------
# bench.mk
# Verilator build and runs of the top-level testbench
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

BENCH_TOP     := az_focuser_tb
BENCH_DIR     := build/tb
BENCH_OBJ     := $(BENCH_DIR)/obj
BENCH_BIN     := $(BENCH_OBJ)/$(BENCH_TOP)
BENCH_LOGS    := $(BENCH_DIR)/logs
BENCH_PERIOD  := 6.67
BENCH_THREADS := 4

BENCH_TESTS := workload ready_after_valid overrun long_stalls strips short_strips \
               slow_input fullscale core_reset cfg_reset events registers

BENCH_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_CELL_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

BENCH_MODELS := $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
                $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
                $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                $(BENCH_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(BENCH_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(BENCH_CELL_DIR)/sg13g2_stdcell.v \
                $(BENCH_CELL_DIR)/sg13g2_udp.v

# The design description gives the RTL list where it exists.
BENCH_RTL ?= $(or $(RTL_FILES),$(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(wildcard rtl/*.sv)))
BENCH_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) tb/az_focuser_tb.sv

# ============================================================================
# Build
# ============================================================================

$(BENCH_BIN): $(BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(BENCH_OBJ)
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	    --top-module $(BENCH_TOP) +define+FUNCTIONAL \
	    -j $(BENCH_THREADS) -Mdir $(BENCH_OBJ) -o $(BENCH_TOP) \
	    $(BENCH_SOURCES) > $(BENCH_DIR)/build.log 2>&1 \
	    || { grep -E '^%Error' $(BENCH_DIR)/build.log | head -20; exit 1; }

# ============================================================================
# Runs
# ============================================================================

# Every run starts from the project root, as the sign-off runs do, and passes
# only when its last line is BENCH PASS. The lines of Verilator's own run
# report, which begin with "- ", come after it and are skipped.
bench: $(BENCH_BIN)
	@mkdir -p $(BENCH_LOGS)
	@failed=0; \
	for test in $(BENCH_TESTS); do \
	    start=$$(date +%s.%N); \
	    $(BENCH_BIN) +test=$$test +period_ns=$(BENCH_PERIOD) > $(BENCH_LOGS)/$$test.log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ "$$(grep -v '^- ' $(BENCH_LOGS)/$$test.log | tail -n 1)" = "BENCH PASS" ] && \
	       ! grep -q -E 'BENCH FAIL|%Error' $(BENCH_LOGS)/$$test.log; then \
	        printf '%-20s pass  %6.2f s\n' $$test $$seconds; \
	    else \
	        printf '%-20s FAIL  %6.2f s  (%s)\n' $$test $$seconds $(BENCH_LOGS)/$$test.log; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	grep -h '^FIGURE' $(BENCH_LOGS)/*.log || true; \
	if [ $$failed -ne 0 ]; then echo "$$failed runs failed"; exit 1; fi

bench-one: $(BENCH_BIN)
	@if [ -z "$(TEST)" ]; then echo "usage: make bench-one TEST=name"; exit 1; fi
	$(BENCH_BIN) +test=$(TEST) +period_ns=$(BENCH_PERIOD)

.PHONY: bench bench-one
