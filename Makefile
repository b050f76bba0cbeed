# ----------------------------------------------------------------------------
# Makefile
# Build of the az_focuser block
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

DESIGN      := az_focuser
BUILD       := build
THREADS     := 8
PYTHON      := python3
OPENROAD    := openroad
DESIGN_JSON := design.json

PLATFORM_DIR    := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC_DIR := /opt/signoff

TECH_LEF      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS        := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LEFS    := $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
MACRO_LIBS_SLOW := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

SDC_FUNC  := constraints/$(DESIGN).func.sdc
SDC_SHIFT := constraints/$(DESIGN).shift.sdc

CELLS_DIR := $(BUILD)/cells
APPROVED  := $(CELLS_DIR)/approved.txt
DONT_USE  := $(CELLS_DIR)/dont_use.txt

FLOW_DIR      := $(BUILD)/flow
SYNTH_DIR     := $(FLOW_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_LIST      := $(SYNTH_DIR)/rtl.f

# RTL files and include folders from the design description
RTL_FILES ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)
RTL_INCS  ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("inc") or []))' 2>/dev/null)

CHECK_CELLS := $(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(foreach macro,$(MACROS),--macro $(macro))

empty :=
space := $(empty) $(empty)
comma := ,

.DEFAULT_GOAL := place

# Rewrites a signature file only when the content of its inputs changes, so
# that a step reruns on a change of content and never on a date alone.
define content_stamp
	@mkdir -p $(@D)
	@{ for file in $(filter-out FORCE,$^); do sha256sum $$file; done; echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

FORCE:
.PHONY: FORCE

include tools/tools.mk

# ============================================================================
# Approved cells
# ============================================================================

cells: $(APPROVED)

$(APPROVED) $(DONT_USE) doc/approved_cells.txt &: scripts/approved_cells.py
	$(PYTHON) scripts/approved_cells.py --out $(CELLS_DIR) --report doc/approved_cells.txt

# ============================================================================
# Synthesis
# ============================================================================

synth: $(SYNTH_NETLIST)
	$(CHECK_CELLS) $(SYNTH_NETLIST)

$(RTL_LIST): FORCE
	@mkdir -p $(@D)
	@if [ -z "$(RTL_FILES)" ]; then echo "no RTL files in $(DESIGN_JSON)"; exit 1; fi
	@printf '%s\n' $(RTL_FILES) $(addprefix +incdir+,$(RTL_INCS)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/synth.sig: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(DONT_USE) FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(THREADS))

# ============================================================================
# Layout
# ============================================================================

FLOW_SCRIPTS := flow/$(DESIGN)
FLOW_COMMON  := flow/lib/flow.tcl $(FLOW_SCRIPTS)/setup.tcl $(SDC_FUNC) $(DONT_USE) $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOW_ENV      = env FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) DONT_USE_FILE=$(DONT_USE) \
                    FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS)

# Runs one stage from its script, then checks the cells of what it wrote.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(PNR_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^flow:" $(FLOW_DIR)/logs/$(1).log || true
	@if grep -E '$(PNR_FAIL_MESSAGES)' $(FLOW_DIR)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; rm -f $(FLOW_DIR)/$(1).odb; exit 1; fi
	$(CHECK_CELLS) $(FLOW_DIR)/$(1).def $(FLOW_DIR)/$(1).v > $(FLOW_DIR)/reports/$(1)_cells.rpt; \
	    status=$$?; cat $(FLOW_DIR)/reports/$(1)_cells.rpt; exit $$status
endef

floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png

$(FLOW_DIR)/floorplan.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/floorplan.v &: $(FLOW_DIR)/floorplan.sig
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn.def $(FLOW_DIR)/pdn.v &: $(FLOW_DIR)/pdn.sig
	$(call run_stage,pdn)

$(FLOW_DIR)/place.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_DIR)/pdn.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/place.sig
	$(call run_stage,place)

# The layout tool draws no pictures, so OpenROAD renders the DEF.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/lib/image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/lib/image.tcl > $(FLOW_DIR)/logs/$*_image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$*_image.log; exit 1; }

.PHONY: cells synth floorplan pdn place

# ============================================================================
# Checks
# ============================================================================

CHECK_FLOORPLAN := $(PYTHON) scripts/check_floorplan.py --setup $(FLOW_SCRIPTS)/setup.tcl \
                       --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

check-cells: $(APPROVED)
	$(CHECK_CELLS) $(wildcard $(SYNTH_NETLIST) $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v)

# Passes only when the checker rejects a netlist with a four-input mux.
check-cells-bad: $(APPROVED)
	@mkdir -p $(FLOW_DIR)
	@$(CHECK_CELLS) tests/cases/disallowed_mux4.v > $(FLOW_DIR)/check_cells_bad.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/check_cells_bad.log; \
	    if [ $$status -ne 1 ] || ! grep -q sg13g2_mux4_1 $(FLOW_DIR)/check_cells_bad.log; then \
	        echo "check-cells-bad: the checker missed the disallowed cell"; exit 1; fi; \
	    echo "check-cells-bad: the checker failed as it should"

check-floorplan: $(FLOW_DIR)/place.def $(FLOW_DIR)/floorplan.def
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def

# Passes only when the checker rejects a layout with a macro turned by 90 degrees.
check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@$(CHECK_FLOORPLAN) tests/cases/macro_r90.def > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/check_floorplan_bad.log; \
	    if [ $$status -eq 0 ] || ! grep -q "orientation R90" $(FLOW_DIR)/check_floorplan_bad.log; then \
	        echo "check-floorplan-bad: the checker missed the turned macro"; exit 1; fi; \
	    echo "check-floorplan-bad: the checker failed as it should"

.PHONY: check-cells check-cells-bad check-floorplan check-floorplan-bad

# ============================================================================
# Cleaning
# ============================================================================

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.sig \
	       $(FLOW_DIR)/*.png $(FLOW_DIR)/logs $(FLOW_DIR)/reports

.PHONY: clean-flow
