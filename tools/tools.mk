# ----------------------------------------------------------------------------
# tools.mk
# Tool commands for synthesis, layout, simulation and equivalence
# ----------------------------------------------------------------------------

# ============================================================================
# Tools
# ============================================================================

SYNTH := gatesyn
PNR   := laypnr
SIM   := poppy
EQUIV := eqcheck

TOOL_VERSIONS := $(shell for tool in $(SYNTH) $(PNR) $(SIM) $(EQUIV); do $$tool --version 2>/dev/null | head -1; done)

# Layout stages run a Tcl script and exit, and source tools/hooks/STAGE.tcl
# where one is present.
PNR_RUN    = $(PNR) -exit
FLOW_HOOKS = tools/hooks

# Noise estimate of the nets ahead of set and reset pins, sourced by the tree
# noise check: it defines write_noise_estimate PATH.
NOISE_ESTIMATE = tools/noise_estimate.tcl

# Messages that fail a layout stage: a constraint that matches nothing.
PNR_FAIL_MESSAGES := STA-0349|STA-0351|STA-0354|STA-0361|STA-0363|STA-0366

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_LOG := $(SYNTH_DIR)/synth.log

$(SYNTH_NETLIST) &: $(SYNTH_DIR)/synth.sig
	@mkdir -p $(SYNTH_DIR)
	env SYNTH_TOP=$(DESIGN) \
	    SYNTH_OUT=$(SYNTH_DIR) \
	    SYNTH_NETLIST=$(SYNTH_NETLIST) \
	    SYNTH_SDC=$(SYNTH_SDC) \
	    SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	    SYNTH_FILE_LIST=$(RTL_LIST) \
	    DONT_USE_FILE=$(DONT_USE) \
	    THREADS=$(THREADS) \
	    CELL_LIB_SLOW=$(CELL_LIB_SLOW) \
	    MACRO_LIBS_SLOW="$(MACRO_LIBS_SLOW)" \
	    TECH_LEF=$(TECH_LEF) \
	    CELL_LEF=$(CELL_LEF) \
	    $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_LOG) 2>&1 \
	    || { tail -20 $(SYNTH_LOG); rm -f $(SYNTH_NETLIST); exit 1; }
	@grep -h "FLOW-040" $(SYNTH_LOG) || true

# ============================================================================
# Equivalence of the synthesized netlist
# ============================================================================

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level below.
EQUIV_DIR = $(realpath $(FLOW_DIR))/equiv

equiv-synth: $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $(foreach lib,$(MACRO_LIBS_SLOW),--lib $(lib)) \
	    --findings $(EQUIV_DIR)/in/ref.found -o $(EQUIV_DIR)/in/ref.v \
	    $(shell grep -v '^+incdir+' $(RTL_LIST)) > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, cfg_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0}" \
	    "hints: [in/stages]" \
	    "report_json: equiv.json" \
	    "budget_wall_s: 1800" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

.PHONY: equiv-synth

# ============================================================================
# Equivalence of the placed netlist
# ============================================================================

# The placed netlist has its scan chains stitched. Shift is held off, and the
# scan outputs, which the RTL ties low, are taken off both sides.
PLACED_NETLIST    = $(FLOW_DIR)/place.v
EQUIV_PLACE_DIR   = $(realpath $(FLOW_DIR))/equiv_place

equiv-place: $(FLOW_DIR)/place.odb
	@rm -rf $(EQUIV_PLACE_DIR) && mkdir -p $(EQUIV_PLACE_DIR)/in
	$(SYNTH) ref --top $(DESIGN) --lib $(CELL_LIB_SLOW) $(foreach lib,$(MACRO_LIBS_SLOW),--lib $(lib)) \
	    --remove-port scan_out \
	    --findings $(EQUIV_PLACE_DIR)/in/ref.found -o $(EQUIV_PLACE_DIR)/in/ref.v \
	    $(shell grep -v '^+incdir+' $(RTL_LIST)) > $(EQUIV_PLACE_DIR)/ref.log 2>&1 \
	    || { tail -20 $(EQUIV_PLACE_DIR)/ref.log; exit 1; }
	$(PYTHON) scripts/strip_ports.py $(PLACED_NETLIST) --top $(DESIGN) --port scan_out -o $(EQUIV_PLACE_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_PLACE_DIR)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: $(DESIGN)" \
	    "verilog_design2_top: $(DESIGN)" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [core_clk, cfg_clk]" \
	    "control_rule: off" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: [in/stages]" \
	    "report_json: equiv.json" \
	    "budget_wall_s: 1800" > $(EQUIV_PLACE_DIR)/job.yaml
	cd $(EQUIV_PLACE_DIR) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

.PHONY: equiv-place

# ============================================================================
# Hand-off and own checks
# ============================================================================

# Four-state simulation of a testbench, named first, then its files and
# options. It compiles and runs in one call, and exits non-zero on $error.
SIM_RUN        = $(SIM) sim --threads $(CHECK_THREADS) --top

# Sets a parameter of the testbench top, NAME=VALUE following it.
SIM_PARAMETER  = -G

# Gate-level runs leave the cells' specify blocks out.
SIM_GATE_LEVEL = -nospecify

# ============================================================================
# Mutant proofs
# ============================================================================

# The reference is the released unit and the candidate a netlist of the
# mutated copy. The netlist is first proved against the mutated RTL, as in
# equiv-synth, so that the proof is seen to rest on the mutant.
MUTANT_PROOF   = $(MUTANT_DIR)/proofs/$*
MUTANT_SOURCES = $(patsubst rtl/%,$(MUTANT_DIR)/$($*.mutant)/rtl/%,$($*.files))
MUTANT_LIBS    = $(CELL_LIB_SLOW) $(foreach macro,$($*.macros),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
MUTANT_UNIT    = --top $($*.top) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) \
                 $(foreach parameter,$($*.parameters),-G $(parameter)) $(foreach port,$($*.cut),--remove-port $(port))
MUTANT_HELD    = $(if $($*.held),"constants: {$(subst @, ,$(subst $(space),$(comma)$(space),$(foreach input,$($*.held),$(input):@0)))}")

# Job lines shared by both proofs: golden, then candidate. The checker runs
# helpers beside its threads, and two threads kept it under four cores.
define mutant_job
"input_paths:" \
"  - ['in/$(1).v', 'in/$(1).v.boxes']" \
"  - ['in/net.v', 'in/$(1).v.boxes']" \
"verilog_design1_top: $($*.top)" \
"verilog_design2_top: $($*.top)" \
"liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(MUTANT_LIBS)))]" \
"golden_x: free" \
"coarse_cells: true" \
"clock: [clk]" \
$(MUTANT_HELD) \
"hints: [in/stages]" \
"threads: 2"
endef

# Synthesis runs at the core clock period. The checker refuses paths through
# links, so it runs in the real folder.
mutant-proof-%: FORCE
	@if [ -z "$($*.mutant)" ] || [ -z "$($*.top)" ]; then echo "mutant-proof-$*: no such proof"; exit 1; fi
	@$(MAKE) --no-print-directory $(MUTANT_DIR)/$($*.mutant)/rtl/patched
	@rm -rf $(MUTANT_PROOF) && mkdir -p $(MUTANT_PROOF)/in
	$(SYNTH) ref $(MUTANT_UNIT) --findings $(MUTANT_PROOF)/in/ref.found -o $(MUTANT_PROOF)/in/ref.v \
	    $($*.files) > $(MUTANT_PROOF)/ref.log 2>&1 || { tail -20 $(MUTANT_PROOF)/ref.log; exit 1; }
	$(SYNTH) ref $(MUTANT_UNIT) --findings $(MUTANT_PROOF)/in/mutant.found -o $(MUTANT_PROOF)/in/mutant.v \
	    $(MUTANT_SOURCES) > $(MUTANT_PROOF)/mutant.log 2>&1 || { tail -20 $(MUTANT_PROOF)/mutant.log; exit 1; }
	$(SYNTH) --top $($*.top) $(foreach lib,$(MUTANT_LIBS),--lib $(lib)) $(foreach parameter,$($*.parameters),-G $(parameter)) \
	    --lef $(TECH_LEF) --lef $(CELL_LEF) --registers keep --same-polarity --period 7520 --threads 4 \
	    --stages $(MUTANT_PROOF)/in/stages -o $(MUTANT_PROOF)/net_full.v $(MUTANT_SOURCES) \
	    > $(MUTANT_PROOF)/synth.log 2>&1 || { tail -20 $(MUTANT_PROOF)/synth.log; exit 1; }
	$(if $($*.cut),$(PYTHON) scripts/strip_ports.py $(MUTANT_PROOF)/net_full.v --top $($*.top) \
	    $(foreach port,$($*.cut),--port $(port)) -o $(MUTANT_PROOF)/in/net.v,cp $(MUTANT_PROOF)/net_full.v $(MUTANT_PROOF)/in/net.v)
	@printf '%s\n' $(call mutant_job,mutant) "mode: replace" "report_json: synth.json" \
	    "budget_wall_s: 1800" > $(MUTANT_PROOF)/synth.yaml
	@printf '%s\n' $(call mutant_job,ref) "mode: reset" "reset: {rst_n: 0}" "reset_cycles: $(or $($*.reset_edges),1)" \
	    $(if $($*.release_on_edge),"race: hold") "report_json: equiv.json" "budget_wall_s: 1800" > $(MUTANT_PROOF)/job.yaml
	cd "$$(realpath $(MUTANT_PROOF))" && $(EQUIV) --config synth.yaml > synth_equiv.log 2>&1; status=$$?; \
	    tail -1 synth_equiv.log; if [ $$status -ne 0 ]; then echo "mutant-proof-$*: the netlist is not the mutant"; exit 1; fi
	cd "$$(realpath $(MUTANT_PROOF))" && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -1 equiv.log; exit $$status

# Every proof runs, and the target fails if any of them does not pass.
mutant-proofs:
	@failed=0; for proof in $(MUTANT_PROOFS); do \
	    echo "mutant-proofs: $$proof"; \
	    $(MAKE) --no-print-directory mutant-proof-$$proof || failed=1; done; \
	    exit $$failed

# An observable mutant must end as a difference with a complete trace, not as
# no answer.
export MUTANT_TRACED = import json, sys; report = json.load(open(sys.argv[1])); \
    sys.exit(not any(difference.get("witness_complete") for difference in report["comparison"]["differences"]))

mutant-proofs-bad:
	@mkdir -p $(MUTANT_DIR)
	@failed=0; for proof in $(MUTANT_PROOFS_BAD); do \
	    $(MAKE) --no-print-directory mutant-proof-$$proof > $(MUTANT_DIR)/$$proof.log 2>&1; status=$$?; \
	    tail -3 $(MUTANT_DIR)/$$proof.log; \
	    if [ $$status -ne 0 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(MUTANT_DIR)/proofs/$$proof/equiv.log \
	        && $(PYTHON) -c "$$MUTANT_TRACED" $(MUTANT_DIR)/proofs/$$proof/equiv.json; then \
	        echo "mutant-proofs-bad: $$proof failed as it should"; \
	    else echo "mutant-proofs-bad: the proof of $$proof did not find the difference"; failed=1; fi; done; \
	    exit $$failed

# Proofs without an answer yet, run for their record alone
mutant-proofs-open:
	@failed=0; for proof in $(MUTANT_PROOFS_OPEN); do \
	    echo "mutant-proofs-open: $$proof"; \
	    $(MAKE) --no-print-directory mutant-proof-$$proof || failed=1; done; \
	    exit $$failed

.PHONY: mutant-proofs mutant-proofs-bad mutant-proofs-open
