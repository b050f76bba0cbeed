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

# Gate-level runs leave the cells' specify blocks out.
SIM_GATE_LEVEL = -nospecify
