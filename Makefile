# ----------------------------------------------------------------------------
# Makefile
# Build of the az_focuser block
# ----------------------------------------------------------------------------

# ============================================================================
# Settings
# ============================================================================

DESIGN      := az_focuser
BUILD       := build

# Synthesis and layout repeat exactly at a fixed thread count. Release 2.1
# was closed at 7.
THREADS     := 7
PYTHON      := python3
OPENROAD    := openroad
STA         := sta
KLAYOUT     := klayout
TCLSH       := tclsh

# Python with KLayout's module, for the scripts that read GDS
KLAYOUT_PYTHON := $(or $(PYTHON_EXE),$(PYTHON))

KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
DESIGN_JSON := design.json

PLATFORM_DIR     := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR         := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_SDC_DIR  := /opt/signoff
SIGNOFF_SPEF_DIR := $(BUILD)/signoff/$(DESIGN)/parasitics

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

# Spare cells carry the prefix that the flow settings give. Their outputs are
# open by design.
SPARE_PREFIX := $(shell sed -n 's/^set spare_prefix[[:space:]]*\([^[:space:]]*\).*/\1/p' flow/$(DESIGN)/setup.tcl)

CHECK_CELLS := $(PYTHON) scripts/check_cells.py --approved $(APPROVED) $(foreach macro,$(MACROS),--macro $(macro)) \
                   --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef)) --spare-prefix=$(SPARE_PREFIX)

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

# Synthesis takes the functional constraints without the transition limits,
# which the layout repairs once the wires are known. With them, synthesis
# added 75 cells by fan-out alone, and the floorplan's utilization
# rose from 52.99 % to 53.02 %, over its target (run r11).
SYNTH_SDC := $(SYNTH_DIR)/$(DESIGN).synth.sdc

$(SYNTH_SDC): $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_max_transition' $< > $@

$(SYNTH_DIR)/synth.sig: $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(DONT_USE) FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(CELL_LIB_SLOW) $(MACRO_LIBS_SLOW) $(THREADS))

# ============================================================================
# Layout
# ============================================================================

FLOW_SCRIPTS := flow/$(DESIGN)
FLOW_COMMON  := flow/lib/flow.tcl $(FLOW_SCRIPTS)/setup.tcl $(FLOW_SCRIPTS)/wire_rc.tcl $(FLOW_SCRIPTS)/extract.tcl $(SDC_FUNC) $(SDC_SHIFT) $(DONT_USE) $(wildcard $(FLOW_HOOKS)/*.tcl)
FLOW_ENV      = env FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(SYNTH_NETLIST) DONT_USE_FILE=$(DONT_USE) \
                    FLOW_THREADS=$(THREADS) FLOW_HOOKS=$(FLOW_HOOKS) NOISE_ESTIMATE=$(NOISE_ESTIMATE) \
                    SIGNOFF_SPEF_DIR=$(SIGNOFF_SPEF_DIR) FLOW_EXTRACTOR=$(OPENROAD)

# Runs one stage from its script, then checks the cells of what it wrote.
# The second argument names the database that the stage writes, where it is
# not the stage's own name.
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(PNR_RUN) $(FLOW_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	@grep -h "^flow:" $(FLOW_DIR)/logs/$(1).log || true
	@if grep -E '$(PNR_FAIL_MESSAGES)' $(FLOW_DIR)/logs/$(1).log; then \
	    echo "$(1): a constraint matches nothing"; rm -f $(FLOW_DIR)/$(or $(2),$(1)).odb; exit 1; fi
	$(CHECK_CELLS) $(FLOW_DIR)/$(or $(2),$(1)).def $(FLOW_DIR)/$(or $(2),$(1)).v \
	    > $(FLOW_DIR)/reports/$(or $(2),$(1))_cells.rpt; \
	    status=$$?; cat $(FLOW_DIR)/reports/$(or $(2),$(1))_cells.rpt; exit $$status
endef

floorplan: $(FLOW_DIR)/floorplan.odb
pdn:       $(FLOW_DIR)/pdn.odb
place:     $(FLOW_DIR)/place.odb $(FLOW_DIR)/place.png
cts:       $(FLOW_DIR)/clock.odb $(FLOW_DIR)/clock.png
route:     $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.png
gds:       $(FLOW_DIR)/final.gds
eco:       $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.png $(FLOW_DIR)/eco.gds

$(FLOW_DIR)/floorplan.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/spares.tcl \
                           $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/floorplan.odb $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/floorplan.v &: $(FLOW_DIR)/floorplan.sig
	$(call run_stage,floorplan)

$(FLOW_DIR)/pdn.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/pdn.odb $(FLOW_DIR)/pdn.def $(FLOW_DIR)/pdn.v &: $(FLOW_DIR)/pdn.sig
	$(call run_stage,pdn)

$(FLOW_DIR)/place.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan.tcl $(FLOW_SCRIPTS)/trees.tcl \
                       $(FLOW_DIR)/pdn.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/place.odb $(FLOW_DIR)/place.def $(FLOW_DIR)/place.v &: $(FLOW_DIR)/place.sig
	$(call run_stage,place)

$(FLOW_DIR)/clock.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/clock.tcl $(FLOW_DIR)/place.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/clock.odb $(FLOW_DIR)/clock.def $(FLOW_DIR)/clock.v &: $(FLOW_DIR)/clock.sig
	$(call run_stage,clock)

$(FLOW_DIR)/route.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/route.tcl $(FLOW_SCRIPTS)/trees.tcl $(NOISE_ESTIMATE) \
                       $(FLOW_DIR)/clock.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/route.sig
	$(call run_stage,route,final)

$(FLOW_DIR)/eco.sig: $(FLOW_COMMON) $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/trees.tcl $(FLOW_DIR)/final.odb \
                     $(wildcard $(SIGNOFF_SPEF_DIR)/*.spef $(dir $(SIGNOFF_SPEF_DIR))report.json) FORCE
	$(call content_stamp,$(TOOL_VERSIONS))
$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco.def $(FLOW_DIR)/eco.v &: $(FLOW_DIR)/eco.sig
	$(call run_stage,eco)

# The GDS merge is KLayout's. It streams a stage's DEF with the cell and
# SRAM layouts, and fails where the signal vias did not come through.
$(FLOW_DIR)/%.gds.sig: $(FLOW_DIR)/%.def $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/setup.tcl flow/lib/stream.py FORCE
	$(call content_stamp,$(KLAYOUT_VERSION))
$(FLOW_DIR)/%.gds: $(FLOW_DIR)/%.gds.sig
	@mkdir -p $(FLOW_DIR)/logs
	env FLOW_BUILD=$(FLOW_DIR) GDS_STAGE=$* KLAYOUT=$(KLAYOUT) \
	    $(TCLSH) $(FLOW_SCRIPTS)/finish.tcl > $(FLOW_DIR)/logs/$*_gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(FLOW_DIR)/logs/$*_gds.log; exit 1; }
	@grep -h "^flow:" $(FLOW_DIR)/logs/$*_gds.log || true

# The layout tool draws no pictures, so OpenROAD renders the DEF.
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/lib/image.tcl
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$< IMAGE_PNG=$@ \
	    $(OPENROAD) -no_init -exit flow/lib/image.tcl > $(FLOW_DIR)/logs/$*_image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/logs/$*_image.log; exit 1; }

.PRECIOUS: $(FLOW_DIR)/%.gds.sig
.PHONY: cells synth floorplan pdn place cts route gds eco

# ============================================================================
# Mutant proofs
# ============================================================================

# A survivor of the sign-off mutants check that no test can reach is settled
# by a proof that its unit equals the released one from reset. Each mutant is
# a patch in tests/mutants, applied to a copy of the RTL in the build folder.
MUTANT_DIR := $(BUILD)/mutants

$(MUTANT_DIR)/%/source.sig: tests/mutants/%.patch $(RTL_FILES) FORCE
	$(call content_stamp)

$(MUTANT_DIR)/%/rtl/patched: $(MUTANT_DIR)/%/source.sig
	@rm -rf $(MUTANT_DIR)/$*/rtl
	@cp -r rtl $(MUTANT_DIR)/$*/
	@echo "mutant-source: tests/mutants/$*.patch"
	@patch -s -p1 -d $(MUTANT_DIR)/$* --no-backup-if-mismatch -i $(abspath tests/mutants/$*.patch)
	@touch $@

FFT_UNIT_FILES := rtl/az_sram_1p_64x64.sv rtl/az_cmul.sv rtl/az_twiddle_rom.sv rtl/az_fft_delay_reg.sv \
                  rtl/az_fft_delay_sram.sv rtl/az_fft_bf2i.sv rtl/az_fft_bf2ii.sv rtl/az_fft_twiddle.sv \
                  rtl/az_fft_stage.sv rtl/az_fft.sv

# Each proof names its mutant, the unit's top, files and macros, the top's
# parameters, the outputs left out, the inputs held at 0 and the clock edges
# of the first reset (one when omitted).

# Mutant 23, outputs other than the tag: any input.
fft_outputs.mutant     := fft_tag_count16
fft_outputs.top        := az_fft
fft_outputs.files      := $(FFT_UNIT_FILES)
fft_outputs.macros     := RM_IHPSG13_1P_64x64_c2_bm_bist
fft_outputs.parameters := PHASOR_W=10
fft_outputs.cut        := out_tag

# Mutant 23, count and tag: the unit fed by the sequencer, as in the top.
fft_tag.mutant := fft_tag_count16
fft_tag.top    := az_fft_sequenced
fft_tag.files  := rtl/az_sequencer.sv $(FFT_UNIT_FILES) tests/mutants/az_fft_sequenced.sv
fft_tag.macros := RM_IHPSG13_1P_64x64_c2_bm_bist

# Mutant 96, which the testbench catches, in the frame tag proof
fft_tag_bad.mutant := fft_waiting_tag_always
fft_tag_bad.top    := $(fft_tag.top)
fft_tag_bad.files  := $(fft_tag.files)
fft_tag_bad.macros := $(fft_tag.macros)

# Mutant 98: the output side behind the core reset synchronizer, so that
# every reset holds at least one clock edge. The reset is released on an edge,
# which the registers still see in reset. The checker gives no answer on it,
# so the proof is kept apart.
back_ready.mutant          := reorder_ready_unreset
back_ready.top             := az_back_synced
back_ready.files           := rtl/az_reset_sync.sv rtl/az_clock_gate.sv rtl/az_sram_2p_256x32.sv rtl/az_cmul.sv \
                              rtl/az_cordic.sv rtl/az_reorder.sv rtl/az_reramp.sv rtl/az_stream_out.sv rtl/az_back.sv \
                              tests/mutants/az_back_synced.sv
back_ready.macros          := RM_IHPSG13_2P_256x32_c2_bm_bist
back_ready.held            := scan_en test_mode
back_ready.reset_edges     := 2
back_ready.release_on_edge := yes

MUTANT_PROOFS      := fft_outputs fft_tag
MUTANT_PROOFS_BAD  := fft_tag_bad
MUTANT_PROOFS_OPEN := back_ready

# ============================================================================
# Datapath bounds
# ============================================================================

# Exponent 6 and the saturation of the reramp multiplier are unreachable, so
# sign-off's coverage leaves their branches out. The bounds take the CORDIC
# of the model, which the front-end unit bench first matches to the RTL at
# every phase, and the twiddle ROM of the RTL.
datapath-bounds:
	$(MAKE) --no-print-directory -C tests/unit/front cordic_w10
	$(PYTHON) scripts/datapath_bounds.py

# A twiddle ROM whose entry 1 has a magnitude of 512.6, above the divisor.
DATAPATH_BAD_ROM := $(CHECKS_DIR)/datapath_bounds_bad/az_twiddle_rom.sv

datapath-bounds-bad:
	@mkdir -p $(dir $(DATAPATH_BAD_ROM))
	@sed "s/6'd1:    entry = {9'd511, 9'd13};/6'd1:    entry = {9'd511, 9'd40};/" rtl/az_twiddle_rom.sv > $(DATAPATH_BAD_ROM)
	@! cmp -s rtl/az_twiddle_rom.sv $(DATAPATH_BAD_ROM) || { echo "$@: the bad ROM equals the RTL's"; exit 1; }
	$(call expect_failure,$@,$(PYTHON) scripts/datapath_bounds.py --rom $(DATAPATH_BAD_ROM),reramp multiplier can saturate)

.PHONY: datapath-bounds datapath-bounds-bad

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

# Passes only when the checker names the repair inverter that drives nothing,
# in a netlist and in a DEF, and passes over the spare cells and a flop with
# one output open.
check-cells-dangling-bad: $(APPROVED)
	@mkdir -p $(FLOW_DIR)
	@$(CHECK_CELLS) tests/cases/dangling_repair.v tests/cases/dangling_repair.def \
	    > $(FLOW_DIR)/check_cells_dangling_bad.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/check_cells_dangling_bad.log; \
	    if [ $$status -ne 1 ] || [ $$(grep -c '^  drives nothing  rebuffer483 ' $(FLOW_DIR)/check_cells_dangling_bad.log) -ne 2 ] \
	        || grep -q '^  drives nothing  \($(SPARE_PREFIX)\|u_flop \)' $(FLOW_DIR)/check_cells_dangling_bad.log; then \
	        echo "check-cells-dangling-bad: the checker missed the cell that drives nothing"; exit 1; fi; \
	    echo "check-cells-dangling-bad: the checker failed as it should"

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

# Passes only when the checker rejects chains that cross from cfg_clk to
# core_clk without a lockup flop, cross back, or hold a lockup that is not
# on the falling edge of core_clk.
check-floorplan-scan-bad:
	@mkdir -p $(FLOW_DIR)
	@$(CHECK_FLOORPLAN) tests/cases/scan_crossing.def > $(FLOW_DIR)/check_floorplan_scan_bad.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/check_floorplan_scan_bad.log; \
	    if [ $$status -eq 0 ] \
	        || ! grep -q "chain 0 crosses from cfg_clk to core_clk without a lockup flop" $(FLOW_DIR)/check_floorplan_scan_bad.log \
	        || ! grep -q "chain 0 passes from core_clk to cfg_clk" $(FLOW_DIR)/check_floorplan_scan_bad.log \
	        || ! grep -q "chain 1 has a lockup off the falling edge of core_clk" $(FLOW_DIR)/check_floorplan_scan_bad.log; then \
	        echo "check-floorplan-scan-bad: the checker missed a bad scan crossing"; exit 1; fi; \
	    echo "check-floorplan-scan-bad: the checker failed as it should"

# Passes only when the checker rejects spare cells that stand on a chain,
# take a clock, have an input that no tie holds, or are not fixed.
check-floorplan-spares-bad:
	@mkdir -p $(FLOW_DIR)
	@$(CHECK_FLOORPLAN) tests/cases/spare_misuse.def > $(FLOW_DIR)/check_floorplan_spares_bad.log 2>&1; status=$$?; \
	    cat $(FLOW_DIR)/check_floorplan_spares_bad.log; \
	    if [ $$status -eq 0 ] \
	        || ! grep -q "chain 0 passes through the spare flop spare_00_flop" $(FLOW_DIR)/check_floorplan_spares_bad.log \
	        || ! grep -q "spare flop spare_00_flop is clocked from cfg_clk" $(FLOW_DIR)/check_floorplan_spares_bad.log \
	        || ! grep -q "spare inputs held by no spare tie cell" $(FLOW_DIR)/check_floorplan_spares_bad.log \
	        || ! grep -q "spare cells not fixed, such as spare_01_nand" $(FLOW_DIR)/check_floorplan_spares_bad.log; then \
	        echo "check-floorplan-spares-bad: the checker missed a misused spare cell"; exit 1; fi; \
	    echo "check-floorplan-spares-bad: the checker failed as it should"

.PHONY: check-cells check-cells-bad check-cells-dangling-bad check-floorplan check-floorplan-bad \
        check-floorplan-scan-bad check-floorplan-spares-bad

# ============================================================================
# Cleaning
# ============================================================================

clean-flow:
	rm -rf $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.v $(FLOW_DIR)/*.sig $(FLOW_DIR)/*.spef \
	       $(FLOW_DIR)/*.png $(FLOW_DIR)/*.gds $(FLOW_DIR)/logs $(FLOW_DIR)/reports

.PHONY: clean-flow

# ============================================================================
# Hand-off and own checks
# ============================================================================

SIGNOFF       := signoff
SIGNOFF_ARGS  ?=
CHECK_THREADS := 4

HANDOFF_DIR   := $(BUILD)/handoff
HANDOFF_WORK  := $(HANDOFF_DIR)/work
CHECKS_DIR    := $(BUILD)/checks

# The views and checks take the flow's final layout. FINAL_DIR may name a
# saved copy of the flow's folder instead, which is then not rebuilt.
FINAL_DIR     := $(FLOW_DIR)
HANDOFF_STAGE := final

FINAL_ODB := $(FINAL_DIR)/$(HANDOFF_STAGE).odb
FINAL_DEF := $(FINAL_DIR)/$(HANDOFF_STAGE).def
FINAL_V   := $(FINAL_DIR)/$(HANDOFF_STAGE).v
FINAL_GDS := $(FINAL_DIR)/$(HANDOFF_STAGE).gds
PLACE_ODB := $(FINAL_DIR)/place.odb

LAYOUT_LEFS := --lef $(TECH_LEF) --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))
CELL_LEFS   := --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))

# Passes only when a check fails: target, command, text that the log must hold.
define expect_failure
	@mkdir -p $(CHECKS_DIR)
	@( $(2) ) > $(CHECKS_DIR)/$(1).log 2>&1; status=$$?; cat $(CHECKS_DIR)/$(1).log; \
	    if [ $$status -eq 0 ] || ! grep -q -- '$(3)' $(CHECKS_DIR)/$(1).log; then \
	        echo "$(1): the check missed the bad input"; exit 1; fi; \
	    echo "$(1): the check failed as it should"
endef

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES   := func shift

# Timing views by mode and corner. Shift is timed at the slow and fast
# corners, where its setup and hold are worst.
VIEW_CORNERS_func  := slow typ fast
VIEW_CORNERS_shift := slow fast
TIMING_VIEWS       := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(VIEW_CORNERS_$(mode))))

MODE_SDC_func  = $(SDC_FUNC)
MODE_SDC_shift = $(SDC_SHIFT)

# Mode and corner of a view's stem, such as shift.slow
view_mode   = $(word 1,$(subst ., ,$(1)))
view_corner = $(word 2,$(subst ., ,$(1)))

# The extraction rules hold one nominal model. The slow and fast SPEF scale
# its capacitance by the spread of the kit's other rule sets, which is also
# how sign-off times those corners.
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typ  := 1.00
SPEF_SCALE_fast := 0.88

nodrive_sdc = $(HANDOFF_WORK)/$(DESIGN).$(1).nodrive.sdc

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN).,gds lef v \
                     $(addsuffix .lib,$(TIMING_VIEWS)) $(addsuffix .spef,$(HANDOFF_CORNERS)) \
                     $(addsuffix .sdc,$(HANDOFF_MODES)))

# The rules below take the mode and corner of a view from its stem.
.SECONDEXPANSION:

HANDOFF_ENV = env HANDOFF_DB=$(FINAL_ODB) HANDOFF_THREADS=$(CHECK_THREADS)

# Runs one session of the layout tool for a view: view, output, settings.
define handoff_view
	@mkdir -p $(HANDOFF_WORK)
	$(HANDOFF_ENV) HANDOFF_VIEW=$(1) HANDOFF_OUT=$(2) $(3) $(PNR_RUN) scripts/handoff.tcl \
	    > $(HANDOFF_WORK)/$(notdir $(2)).log 2>&1 \
	    || { rm -f $(2); tail -20 $(HANDOFF_WORK)/$(notdir $(2)).log; exit 1; }
	@test -s $(2) || { echo "handoff: $(2) was not written"; exit 1; }
endef

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/SHA256SUMS

$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(FINAL_V)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_WORK)/$(DESIGN).abstract.lef: $(FINAL_ODB) scripts/handoff.tcl
	$(call handoff_view,abstract,$@)

# The chip places its process monitor in the keep-out, so the abstract leaves
# Metal1 to Metal3 open there.
$(HANDOFF_DIR)/$(DESIGN).lef: $(HANDOFF_WORK)/$(DESIGN).abstract.lef scripts/abstract_keepout.py
	$(PYTHON) scripts/abstract_keepout.py $< $@

# The open extractor that sign-off runs, on the final DEF
$(HANDOFF_WORK)/$(DESIGN).nominal.spef: $(FINAL_DEF) $(FLOW_SCRIPTS)/extract.tcl $(FLOW_SCRIPTS)/setup.tcl
	@mkdir -p $(@D)
	env EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$@ EXTRACT_THREADS=$(CHECK_THREADS) \
	    $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/extract.tcl > $(HANDOFF_WORK)/extract.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_WORK)/extract.log; exit 1; }
	@test -s $@ || { echo "handoff: $@ was not written"; exit 1; }

$(HANDOFF_DIR)/$(DESIGN).%.spef: $(HANDOFF_WORK)/$(DESIGN).nominal.spef scripts/spef_corner.py
	$(PYTHON) scripts/spef_corner.py $< $@ --scale $(SPEF_SCALE_$*)

# The stamp of a mode's SDC holds its path and content, so that the views
# follow a change of either, also to an older file.
SDC_STAMPS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/$(DESIGN).$(mode).sdc.sig)

$(SDC_STAMPS): $(HANDOFF_WORK)/$(DESIGN).%.sdc.sig: $$(MODE_SDC_$$*) FORCE
	@test -n "$(MODE_SDC_$*)" || { echo "handoff: no SDC for the mode $*"; exit 1; }
	$(call content_stamp)

# A driving cell on the clock ports would be counted into every arc of the
# timing views, so they are written from each mode's SDC without it.
$(foreach mode,$(HANDOFF_MODES),$(call nodrive_sdc,$(mode))): $(call nodrive_sdc,%): $(HANDOFF_WORK)/$(DESIGN).%.sdc.sig
	@mkdir -p $(@D)
	@grep -q '^[[:space:]]*set_driving_cell' $(MODE_SDC_$*) || { echo "handoff: no set_driving_cell in $(MODE_SDC_$*)"; exit 1; }
	grep -v '^[[:space:]]*set_driving_cell' $(MODE_SDC_$*) > $@
	@if grep -q 'set_driving_cell' $@; then echo "handoff: $@ still sets a driving cell"; rm -f $@; exit 1; fi

$(HANDOFF_DIR)/$(DESIGN).%.lib: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).$$(call view_corner,$$*).spef \
                                $(call nodrive_sdc,$$(call view_mode,$$*)) scripts/handoff.tcl
	$(call handoff_view,liberty,$@,HANDOFF_MODE=$(call view_mode,$*) HANDOFF_CORNER=$(call view_corner,$*) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).$(call view_corner,$*).spef \
	    HANDOFF_SDC=$(call nodrive_sdc,$(call view_mode,$*)))

$(HANDOFF_DIR)/$(DESIGN).%.sdc: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).slow.spef $(HANDOFF_WORK)/$(DESIGN).%.sdc.sig \
                                scripts/handoff.tcl
	$(call handoff_view,sdc,$@,HANDOFF_CORNER=slow HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN).slow.spef \
	    HANDOFF_SDC=$(MODE_SDC_$*))

$(HANDOFF_DIR)/SHA256SUMS: $(HANDOFF_VIEWS)
	cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)) > SHA256SUMS

.PHONY: handoff

# ----------------------------------------------------------------------------
# Read-back of the hand-off views
# ----------------------------------------------------------------------------

READBACK_DIR := $(HANDOFF_DIR)/readback
GDS_MAP      := $(PLATFORM_DIR)/sg13g2.map

# Sessions by the name of their log, each with the views that it reads.
READBACK_SESSIONS := \
    $(foreach view,$(TIMING_VIEWS),router_$(subst .,_,$(view))=$(DESIGN).lef$(comma)$(DESIGN).$(view).lib \
        liberty_$(subst .,_,$(view))=$(DESIGN).$(view).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES), \
        netlist_$(corner)_$(mode)=$(DESIGN).v$(comma)$(DESIGN).$(corner).spef$(comma)$(DESIGN).$(mode).sdc)) \
    layout=$(DESIGN).gds$(comma)$(DESIGN).lef

READBACK_SUMMARY = $(PYTHON) scripts/readback_summary.py --views $(HANDOFF_DIR) \
                       $(addprefix --view ,$(notdir $(HANDOFF_VIEWS))) $(addprefix --session ,$(READBACK_SESSIONS))

# Runs one session and keeps its log, closed by its exit status: name,
# command, folder of the log where it is not the read-back's own.
define readback_session
( $(2) ) > $(or $(3),$(READBACK_DIR))/$(1).log 2>&1; echo "exit status $$?" >> $(or $(3),$(READBACK_DIR))/$(1).log;
endef

# The router's database reads an abstract with one timing view: view (mode
# and corner, such as func.slow), abstract, folder of the log.
define readback_router
$(call readback_session,router_$(subst .,_,$(1)),env READBACK_LEF=$(2) READBACK_LIB=$(HANDOFF_DIR)/$(DESIGN).$(1).lib \
    READBACK_DEF=$(FINAL_DEF) $(PNR_RUN) scripts/readback_abstract.tcl,$(3))
endef

READBACK_SCRIPTS := scripts/readback_abstract.tcl scripts/readback_liberty.tcl scripts/readback_netlist.tcl \
                    scripts/readback_gds.py scripts/readback_summary.py

handoff-readback: $(HANDOFF_VIEWS) $(FINAL_DEF) $(READBACK_SCRIPTS)
	@rm -rf $(READBACK_DIR) && mkdir -p $(READBACK_DIR)
	@$(foreach view,$(TIMING_VIEWS),echo "handoff-readback: $(view) timing view"; \
	    $(call readback_router,$(view),$(HANDOFF_DIR)/$(DESIGN).lef) \
	    $(call readback_session,liberty_$(subst .,_,$(view)),env READBACK_LIB=$(HANDOFF_DIR)/$(DESIGN).$(view).lib \
	        $(STA) -no_splash -exit scripts/readback_liberty.tcl)) \
	    $(foreach corner,$(HANDOFF_CORNERS),echo "handoff-readback: $(corner) netlist"; \
	        $(foreach mode,$(HANDOFF_MODES),$(call readback_session,netlist_$(corner)_$(mode),env READBACK_CORNER=$(corner) \
	            READBACK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v READBACK_SPEF=$(HANDOFF_DIR)/$(DESIGN).$(corner).spef \
	            READBACK_SDC=$(HANDOFF_DIR)/$(DESIGN).$(mode).sdc \
	            $(STA) -no_splash -threads $(CHECK_THREADS) -exit scripts/readback_netlist.tcl))) \
	    echo "handoff-readback: GDS"; \
	    $(call readback_session,layout,$(KLAYOUT_PYTHON) scripts/readback_gds.py $(HANDOFF_DIR)/$(DESIGN).gds \
	        --lef $(HANDOFF_DIR)/$(DESIGN).lef --map $(GDS_MAP))
	$(READBACK_SUMMARY) --logs $(READBACK_DIR) --output $(READBACK_DIR)/summary.txt

# The views of a copy, in which the abstract is the keep-out case and the
# functional typical timing view is missing. Only the router's sessions run
# on it.
READBACK_BAD_DIR := $(CHECKS_DIR)/readback_bad

handoff-readback-bad: $(HANDOFF_VIEWS) $(FINAL_DEF) $(READBACK_SCRIPTS) tests/cases/keepout_blocked.lef
	@rm -rf $(READBACK_BAD_DIR) && mkdir -p $(READBACK_BAD_DIR)
	@for view in $(filter-out %.lef %.func.typ.lib,$(notdir $(HANDOFF_VIEWS))); do \
	    ln -s $(abspath $(HANDOFF_DIR))/$$view $(READBACK_BAD_DIR)/$$view; done
	@cp tests/cases/keepout_blocked.lef $(READBACK_BAD_DIR)/$(DESIGN).lef
	@$(foreach view,func.slow func.fast,$(call readback_router,$(view),$(READBACK_BAD_DIR)/$(DESIGN).lef,$(READBACK_BAD_DIR)))
	$(call expect_failure,$@,$(PYTHON) scripts/readback_summary.py --views $(READBACK_BAD_DIR) \
	    $(addprefix --view ,$(notdir $(HANDOFF_VIEWS))) \
	    $(addprefix --session ,$(filter router_func_slow=% router_func_fast=%,$(READBACK_SESSIONS))) \
	    --logs $(READBACK_BAD_DIR) --output $(READBACK_BAD_DIR)/summary.txt,$(DESIGN).func.typ.lib *func *typ *FAIL: missing)

.PHONY: handoff-readback handoff-readback-bad

# ----------------------------------------------------------------------------
# Timing views against the layout at the ports
# ----------------------------------------------------------------------------

PORT_DIR     := $(CHECKS_DIR)/port_timing
PORT_CORNERS := slow fast
PORT_VIEWS   := $(foreach mode,$(HANDOFF_MODES),$(addprefix $(mode).,$(PORT_CORNERS)))
PORT_TABLE   := $(CHECKS_DIR)/port_timing.rst

# Each mode and corner is timed in a session of its own from the SDC that
# the mode's views were written from.
$(PORT_DIR)/%.tsv: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).$$(call view_corner,$$*).spef \
                   $(call nodrive_sdc,$$(call view_mode,$$*)) scripts/port_timing.tcl
	@mkdir -p $(@D)
	env PORT_MODE=$(call view_mode,$*) PORT_CORNER=$(call view_corner,$*) PORT_DB=$(FINAL_ODB) \
	    PORT_SPEF=$(HANDOFF_DIR)/$(DESIGN).$(call view_corner,$*).spef PORT_SDC=$(call nodrive_sdc,$(call view_mode,$*)) \
	    PORT_OUT=$@ PORT_THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/port_timing.tcl > $(PORT_DIR)/$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(PORT_DIR)/$*.log; exit 1; }
	@if grep -E '$(PNR_FAIL_MESSAGES)' $(PORT_DIR)/$*.log; then \
	    echo "port-timing: a constraint matches nothing"; rm -f $@; exit 1; fi

# Compares timing views with static timing: views (as mode.corner), and the
# timing that one view is compared against where it is not its own.
port_modes   = $(sort $(foreach view,$(1),$(call view_mode,$(view))))
port_view    = --view $(subst .,:,$(2)):$(HANDOFF_DIR)/$(DESIGN).$(1).lib:$(PORT_DIR)/$(2).tsv
port_compare = $(PYTHON) scripts/port_timing.py $(if $(RUN),--run $(RUN)) \
                   $(foreach mode,$(call port_modes,$(1)),--sdc $(mode):$(call nodrive_sdc,$(mode))) \
                   $(foreach view,$(1),$(call port_view,$(view),$(or $(2),$(view))))

port-timing: $(foreach view,$(PORT_VIEWS),$(PORT_DIR)/$(view).tsv $(HANDOFF_DIR)/$(DESIGN).$(view).lib) \
             scripts/port_timing.py scripts/liberty.py
	$(call port_compare,$(PORT_VIEWS)) --output $(PORT_TABLE)

# The functional fast view against the slow corner's timing.
port-timing-bad: $(PORT_DIR)/func.slow.tsv $(HANDOFF_DIR)/$(DESIGN).func.fast.lib scripts/port_timing.py scripts/liberty.py
	$(call expect_failure,$@,$(call port_compare,func.fast,func.slow) --output $(CHECKS_DIR)/port_timing_bad.rst,differences are not explained)

.PHONY: port-timing port-timing-bad

# ----------------------------------------------------------------------------
# Port arcs of two sets of timing views
# ----------------------------------------------------------------------------

# The views of an earlier release are named in LIBERTY_OLD, as in
# LIBERTY_OLD=../r15/build/handoff, and are compared with this build's.
LIBERTY_OLD   ?= $(HANDOFF_DIR)
LIBERTY_NEW   ?= $(HANDOFF_DIR)
LIBERTY_BAD   := $(CHECKS_DIR)/liberty_ports_bad
LIBERTY_PORTS  = $(PYTHON) scripts/liberty_ports.py --design $(DESIGN) $(addprefix --view ,$(PORT_VIEWS)) \
                     $(if $(RUN),--run $(RUN))

liberty-ports: scripts/liberty_ports.py scripts/liberty.py
	$(LIBERTY_PORTS) --old $(LIBERTY_OLD) --new $(LIBERTY_NEW) \
	    --tsv $(CHECKS_DIR)/liberty_ports.tsv --rst $(CHECKS_DIR)/liberty_ports.rst

# A copy of the new views in which the functional fast view has lost
# s_axis_tdata[0].
liberty-ports-bad: scripts/liberty_ports.py scripts/liberty.py
	@rm -rf $(LIBERTY_BAD) && mkdir -p $(LIBERTY_BAD)
	for view in $(PORT_VIEWS); do ln -s $(abspath $(LIBERTY_NEW))/$(DESIGN).$$view.lib $(LIBERTY_BAD)/; done
	rm $(LIBERTY_BAD)/$(DESIGN).func.fast.lib
	awk '/^ *pin\("s_axis_tdata\[0\]"\)/ { skip = 1; depth = 0 } \
	     skip { depth += gsub(/{/, "{") - gsub(/}/, "}"); if (depth == 0) skip = 0; next } { print }' \
	    $(LIBERTY_NEW)/$(DESIGN).func.fast.lib > $(LIBERTY_BAD)/$(DESIGN).func.fast.lib
	$(call expect_failure,$@,$(LIBERTY_PORTS) --old $(LIBERTY_NEW) --new $(LIBERTY_BAD) \
	    --tsv $(LIBERTY_BAD)/liberty_ports.tsv --rst $(LIBERTY_BAD)/liberty_ports.rst,ports only in)

.PHONY: liberty-ports liberty-ports-bad

# ----------------------------------------------------------------------------
# Scan enable and test mode trees
# ----------------------------------------------------------------------------

TREE_DIR := $(CHECKS_DIR)/scan_enable

# Each corner in a session of its own, in the shift mode, where both ports
# are free.
$(TREE_DIR)/%.tsv: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).%.spef $(SDC_SHIFT) scripts/scan_enable_tree.tcl
	@mkdir -p $(@D)
	env TREE_CORNER=$* TREE_DB=$(FINAL_ODB) TREE_SPEF=$(HANDOFF_DIR)/$(DESIGN).$*.spef TREE_SDC=$(SDC_SHIFT) \
	    TREE_OUT=$@ TREE_THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/scan_enable_tree.tcl > $(TREE_DIR)/$*.log 2>&1 \
	    || { rm -f $@; tail -20 $(TREE_DIR)/$*.log; exit 1; }
	@grep '^flow: tree:' $(TREE_DIR)/$*.log

scan-enable-tree: $(TREE_DIR)/slow.tsv $(TREE_DIR)/fast.tsv

.PHONY: scan-enable-tree

# ----------------------------------------------------------------------------
# Planned trees of the scan enable and resets
# ----------------------------------------------------------------------------

PLANNED_DIR := $(CHECKS_DIR)/planned_trees

# Runs the report: corner, output, further settings.
planned_run = env TREES_CORNER=$(1) TREES_DB=$(FINAL_ODB) TREES_SPEF=$(HANDOFF_DIR)/$(DESIGN).$(1).spef \
                  TREES_OUT=$(2) $(3) TREES_THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/planned_trees.tcl

# Each corner in a session of its own, with both modes: the scan enable in
# shift, the resets in the functional mode.
$(PLANNED_DIR)/%.tsv: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).%.spef $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS)/setup.tcl \
                      scripts/planned_trees.tcl
	@mkdir -p $(@D)
	$(call planned_run,$*,$@) > $(PLANNED_DIR)/$*.log 2>&1 \
	    || { rm -f $@; grep '^flow: trees:' $(PLANNED_DIR)/$*.log; tail -5 $(PLANNED_DIR)/$*.log; exit 1; }
	@grep '^flow: trees:' $(PLANNED_DIR)/$*.log

planned-trees: $(PLANNED_DIR)/slow.tsv $(PLANNED_DIR)/fast.tsv

# Passes only when the report fails the same layout held to a scan enable
# tree of four levels.
planned-trees-bad: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).slow.spef scripts/planned_trees.tcl
	$(call expect_failure,$@,$(call planned_run,slow,$(CHECKS_DIR)/planned_trees_bad.tsv,TREES_SCAN_LEVELS=4),over 4)

.PHONY: planned-trees planned-trees-bad

# ----------------------------------------------------------------------------
# Noise on the clock, reset and scan_en trees
# ----------------------------------------------------------------------------

NOISE_DIR    := $(CHECKS_DIR)/tree_noise
NOISE_CORNER := slow
NOISE_ODB     = $(FINAL_ODB)
NOISE_SPEF    = $(HANDOFF_DIR)/$(DESIGN).$(NOISE_CORNER).spef

# Limits of the specification: the router's estimate as a share of the
# supply, and the coupled share of a reset net's wire capacitance.
NOISE_ESTIMATE_LIMIT := 0.30
NOISE_RESET_COUPLING := 0.30

# The bad case gives the core reset tree buffer with the longest net the
# weakest buffer of the trees before the estimate. A fixed driver
# (core_reset_tree_4_72, 0.287 as built in release 2.0) stayed at 0.193 when
# weakened on release 3.0's layout (run r25), where its net is short.
NOISE_WEAKEN := longest

NOISE_INPUTS = $(NOISE_ODB) $(NOISE_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(FLOW_SCRIPTS)/setup.tcl scripts/tree_nets.tcl \
               $(NOISE_ESTIMATE) scripts/net_coupling.py scripts/tree_noise.py

# Runs the check: output folder, settings of the session, options of the
# report.
noise_check = mkdir -p $(1) \
    && { env NOISE_CORNER=$(NOISE_CORNER) NOISE_DB=$(NOISE_ODB) NOISE_SPEF=$(NOISE_SPEF) NOISE_NETS=$(1)/nets.tsv \
             NOISE_OUT=$(1)/estimate.tsv NOISE_ESTIMATE=$(NOISE_ESTIMATE) NOISE_THREADS=$(CHECK_THREADS) $(2) \
             $(PNR_RUN) scripts/tree_nets.tcl > $(1)/session.log 2>&1 || { tail -5 $(1)/session.log; exit 1; }; } \
    && grep '^flow: noise:' $(1)/session.log \
    && $(PYTHON) scripts/net_coupling.py $(NOISE_SPEF) --nets $(1)/nets.tsv --output $(1)/coupling.tsv \
    && $(PYTHON) scripts/tree_noise.py --nets $(1)/nets.tsv --coupling $(1)/coupling.tsv --estimate $(1)/estimate.tsv \
           --estimate-limit $(NOISE_ESTIMATE_LIMIT) --reset-coupling-limit $(NOISE_RESET_COUPLING) \
           --report $(1)/report.rst $(3)

tree-noise: $(NOISE_INPUTS)
	@$(call noise_check,$(NOISE_DIR))

tree-noise-bad: $(NOISE_INPUTS)
	$(call expect_failure,$@,$(call noise_check,$(NOISE_DIR)/bad,NOISE_WEAKEN=$(NOISE_WEAKEN),--weakened @$(NOISE_DIR)/bad/nets.tsv.weakened),weakened .* drives .* over $(NOISE_ESTIMATE_LIMIT))

.PHONY: tree-noise tree-noise-bad

# ----------------------------------------------------------------------------
# Parasitics and slack against sign-off
# ----------------------------------------------------------------------------

# Sign-off's folders by the corner of the hand-off views
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typ  := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_TIMING      := $(dir $(SIGNOFF_SPEF_DIR))timing
SIGNOFF_INPUTS      := $(dir $(SIGNOFF_SPEF_DIR))report.json

# Sign-off's parasitics are compared only where its run read this layout,
# which its report records by the hash of the final DEF.
define signoff_current
test -f $(SIGNOFF_INPUTS) || { echo "$(1): no sign-off report $(SIGNOFF_INPUTS)"; exit 1; }; \
    test -f $(FINAL_DEF) || { echo "$(1): no layout $(FINAL_DEF)"; exit 1; }; \
    hash=$$(grep -o '"[^"]*final\.def": "[0-9a-f]\{64\}"' $(SIGNOFF_INPUTS) | head -1 | grep -o '[0-9a-f]\{64\}'); \
    if [ "$$hash" != "$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)" ]; then \
        echo "$(1): sign-off's run read another layout than $(FINAL_DEF), so its parasitics are not compared"; exit 1; fi;
endef

# The release layout extracted again with the via resistances of the
# platform's settings, for the bad cases. The extractor takes a via's
# resistance from its definition in the technology LEF, so it reads a copy
# whose vias carry those values. Capacitance stays as it was. Each bad case
# makes it anew from the layout as it lies, so that no stage of the flow is
# brought up to date first.
STOCK_DIR  := $(CHECKS_DIR)/stock_extraction
STOCK_VIAS := $(PLATFORM_DIR)/setRC.tcl

define stock_extraction
mkdir -p $(STOCK_DIR); \
    test -f $(FINAL_DEF) || { echo "$(1): no layout $(FINAL_DEF)"; exit 1; }; \
    $(PYTHON) scripts/stock_via_lef.py $(TECH_LEF) $(STOCK_VIAS) --output $(STOCK_DIR)/tech.lef || exit 1; \
    env EXTRACT_DEF=$(FINAL_DEF) EXTRACT_SPEF=$(STOCK_DIR)/$(DESIGN).nominal.spef EXTRACT_TECH_LEF=$(STOCK_DIR)/tech.lef \
        EXTRACT_THREADS=$(CHECK_THREADS) $(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/extract.tcl \
        > $(STOCK_DIR)/extraction.log 2>&1 || { tail -20 $(STOCK_DIR)/extraction.log; exit 1; }; \
    $(foreach corner,$(2),$(PYTHON) scripts/spef_corner.py $(STOCK_DIR)/$(DESIGN).nominal.spef \
        $(STOCK_DIR)/$(DESIGN).$(corner).spef --scale $(SPEF_SCALE_$(corner)) || exit 1;)
endef

SPEF_REPORT  := $(CHECKS_DIR)/spef_identity.rst
SPEF_COMPARE := $(PYTHON) scripts/spef_compare.py

# Compares two SPEF files into a report: title, SPEF, sign-off's SPEF,
# report.
define spef_pair
test -f $(2) || { echo "spef-identity: no SPEF $(2)"; exit 1; }; \
    test -f $(3) || { echo "spef-identity: no SPEF $(3)"; exit 1; }; \
    echo "spef-identity: $(1)"; \
    $(SPEF_COMPARE) $(2) $(3) --title "$(1)" --output $(4) > $(4:.rst=.log) 2>&1; result=$$?; \
    grep -E '^(Quantity|(total|coupled) capacitance|resistance) |^Nets only|^spef:' $(4:.rst=.log); \
    if [ $$result -ne 0 ]; then status=1; fi;
endef

define spef_header
printf '%s\n' "$(1)" "$$(echo '$(1)' | tr '[:print:]' '=')" "" \
    "Generated by make $(2) with scripts/spef_compare.py." "" > $(3);
endef

spef-identity: scripts/spef_compare.py
	@mkdir -p $(CHECKS_DIR)
	@$(call signoff_current,$@) \
	    status=0; $(call spef_header,Parasitics of the hand-off against sign-off,$@,$(SPEF_REPORT)) \
	    $(foreach corner,$(HANDOFF_CORNERS),$(call spef_pair,Hand-off $(corner) SPEF,$(HANDOFF_DIR)/$(DESIGN).$(corner).spef,$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(corner)).spef,$(SPEF_REPORT))) \
	    $(call spef_pair,Flow nominal extraction,$(FLOW_DIR)/route.spef,$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_typ).spef,$(SPEF_REPORT)) \
	    echo "spef-identity: report $(SPEF_REPORT)"; exit $$status

# The slow corner of the stock extraction, whose via resistance is a tenth of
# the technology LEF's.
SPEF_BAD_REPORT := $(CHECKS_DIR)/spef_identity_bad.rst

spef-identity-bad: scripts/spef_compare.py scripts/stock_via_lef.py $(FLOW_SCRIPTS)/extract.tcl
	@$(call signoff_current,$@) $(call stock_extraction,$@,slow)
	$(call expect_failure,$@,status=0; $(call spef_header,Stock extraction against sign-off,$@,$(SPEF_BAD_REPORT)) \
	    $(call spef_pair,Stock slow SPEF,$(STOCK_DIR)/$(DESIGN).slow.spef,$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_slow).spef,$(SPEF_BAD_REPORT)) \
	    exit $$status,FAIL: differs in resistance; matches in total capacitance$(comma) coupled capacitance)

# Slack at the worst endpoints of each check, mode and corner, from the
# routed layout without the flow's hold margins. SLACK_SOURCE picks the
# parasitics: flow (the routed extraction) or handoff.
SLACK_DIR     := $(CHECKS_DIR)/slack_identity
SLACK_CORNERS := slow fast
SLACK_SOURCE  ?= flow
SLACK_COUNT   := 200
SLACK_LIMIT   := 0.002

slack_spef_flow    = $(FINAL_DIR)/route_$(1).spef
slack_spef_handoff = $(HANDOFF_DIR)/$(DESIGN).$(1).spef
slack_spef_stock   = $(STOCK_DIR)/$(DESIGN).$(1).spef

# Each corner is timed in a session of its own, as sign-off does, because a
# session with both corners mixes them in the latency of cfg_clk, which is a
# generated clock. Folder, corner, source of the SPEF.
define slack_session
test -f $(call slack_spef_$(3),$(2)) || { echo "slack-identity: no SPEF $(call slack_spef_$(3),$(2))"; exit 1; }; \
    env FLOW_BUILD=$(FINAL_DIR) SLACK_CORNERS=$(2) SLACK_SPEF_$(2)=$(call slack_spef_$(3),$(2)) SLACK_OUT=$(1)/$(2).tsv \
        SLACK_THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/slack_identity.tcl > $(1)/$(2).log 2>&1 \
        || { tail -5 $(1)/$(2).log; exit 1; }; \
    grep '^flow: slack:' $(1)/$(2).log; \
    if grep -E '$(PNR_FAIL_MESSAGES)' $(1)/$(2).log; then echo "slack-identity: a constraint matches nothing"; exit 1; fi;
endef

# Runs the sessions and compares them: folder, source of the SPEF.
slack_check = mkdir -p $(1) && $(foreach corner,$(SLACK_CORNERS),$(call slack_session,$(1),$(corner),$(2))) \
    $(PYTHON) scripts/slack_identity.py $(foreach corner,$(SLACK_CORNERS),$(1)/$(corner).tsv) \
        --signoff $(SIGNOFF_TIMING) --corners $(subst $(space),$(comma),$(SLACK_CORNERS)) --count $(SLACK_COUNT) \
        --tolerance $(SLACK_LIMIT) --title "Slack of the $(2) parasitics against sign-off" --output $(1)/report.rst

SLACK_SCRIPTS := scripts/slack_identity.tcl scripts/slack_identity.py flow/lib/flow.tcl $(FLOW_SCRIPTS)/setup.tcl \
                 $(SDC_FUNC) $(SDC_SHIFT)

slack-identity: $(SLACK_SCRIPTS)
	@$(call signoff_current,$@) $(call slack_check,$(SLACK_DIR)/$(SLACK_SOURCE),$(SLACK_SOURCE))

slack-identity-bad: $(SLACK_SCRIPTS) scripts/stock_via_lef.py $(FLOW_SCRIPTS)/extract.tcl
	@$(call signoff_current,$@) $(call stock_extraction,$@,$(SLACK_CORNERS))
	$(call expect_failure,$@,$(call slack_check,$(SLACK_DIR)/stock,stock),slack: FAIL: [1-9][0-9]* endpoints differ)

.PHONY: spef-identity spef-identity-bad slack-identity slack-identity-bad

# ----------------------------------------------------------------------------
# Abstract layers and keep-out
# ----------------------------------------------------------------------------

lef-summary: $(HANDOFF_DIR)/$(DESIGN).lef scripts/lef_summary.py scripts/abstract_keepout.py
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON) scripts/lef_summary.py $< > $(CHECKS_DIR)/lef_summary.rpt; status=$$?; \
	    cat $(CHECKS_DIR)/lef_summary.rpt; exit $$status

lef-summary-bad:
	$(call expect_failure,$@,$(PYTHON) scripts/lef_summary.py tests/cases/keepout_blocked.lef,keep-out is obstructed on Metal1)

.PHONY: lef-summary lef-summary-bad

# ----------------------------------------------------------------------------
# Layer density
# ----------------------------------------------------------------------------

KIT_KLAYOUT       := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_LYP           := $(KIT_KLAYOUT)/tech/sg13g2.lyp
KIT_DENSITY_RULES := $(KIT_KLAYOUT)/tech/drc/rule_decks/sg13g2_tech_default.json \
                     $(KIT_KLAYOUT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
DENSITY_TABLE     := $(CHECKS_DIR)/metal_density.rst

DENSITY = $(KLAYOUT_PYTHON) scripts/metal_density.py --lyp $(KIT_LYP) $(addprefix --rules ,$(KIT_DENSITY_RULES))

metal-density: $(HANDOFF_DIR)/$(DESIGN).gds scripts/metal_density.py
	@mkdir -p $(CHECKS_DIR)
	$(DENSITY) $< $(if $(RUN),--run $(RUN)) --output $(DENSITY_TABLE)

metal-density-bad: tests/cases/density_missing_layer.py scripts/metal_density.py
	@mkdir -p $(CHECKS_DIR)
	$(KLAYOUT_PYTHON) tests/cases/density_missing_layer.py --lyp $(KIT_LYP) $(CHECKS_DIR)/density_missing_metal3.gds
	$(call expect_failure,$@,$(DENSITY) $(CHECKS_DIR)/density_missing_metal3.gds \
	    --output $(CHECKS_DIR)/density_bad.rst,Metal3 (30/0) has no shapes)

.PHONY: metal-density metal-density-bad

# ----------------------------------------------------------------------------
# Workload power
# ----------------------------------------------------------------------------

SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)
POWER_TABLE := $(CHECKS_DIR)/power.rst

# Reads the report of a finished sign-off run, so it is not one of the checks
# that run beside it.
power-summary: scripts/power_summary.py signoff/$(DESIGN).toml
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_summary.py --signoff $(SIGNOFF_OUT) --config signoff/$(DESIGN).toml \
	    $(if $(RUN),--run $(RUN)) --output $(POWER_TABLE)

.PHONY: power-summary

# ----------------------------------------------------------------------------
# Power and area breakdown
# ----------------------------------------------------------------------------

# These read a finished build, by default this one. BREAKDOWN_FROM names
# another build folder, which is only read.
BREAKDOWN_FROM ?= $(BUILD)
BREAKDOWN_DIR  ?= $(CHECKS_DIR)/breakdown
BREAKDOWN_BAD  := $(BREAKDOWN_DIR)/bad
BREAKDOWN_LEFS := --lef $(CELL_LEF) $(foreach lef,$(MACRO_LEFS),--lef $(lef))
CELL_LIB_TYP   := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
BREAKDOWN_SIGNOFF = $(BREAKDOWN_FROM)/signoff/$(DESIGN)
BREAKDOWN_SCRIPTS := scripts/design_units.py scripts/netlist.py

POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --signoff $(BREAKDOWN_SIGNOFF) \
    --netlist $(BREAKDOWN_FROM)/flow/final.v --liberty $(CELL_LIB_TYP) $(BREAKDOWN_LEFS) $(if $(RUN),--run $(RUN))

power-breakdown: scripts/power_breakdown.py $(BREAKDOWN_SCRIPTS)
	$(POWER_BREAKDOWN) --output-dir $(BREAKDOWN_DIR)

# One instance of the power table doubled, so the rows no longer add up to
# the run's total.
power-breakdown-bad: scripts/power_breakdown.py $(BREAKDOWN_SCRIPTS)
	@mkdir -p $(BREAKDOWN_BAD)
	awk -F'\t' 'BEGIN { OFS = "\t" } NR > 1 && !done && $$6 > 1e-4 { $$3 *= 2; $$6 += $$3 / 2; done = 1 } { print }' \
	    $(BREAKDOWN_SIGNOFF)/power/instances.tsv > $(BREAKDOWN_BAD)/instances.tsv
	$(call expect_failure,$@,$(POWER_BREAKDOWN) --instances $(BREAKDOWN_BAD)/instances.tsv \
	    --output-dir $(BREAKDOWN_BAD),power of the instances adds up to)

# Counts that the final layout must hold, as hold=2233 or clock_tree=1451.
BUFFER_EXPECT ?=
# Sign-off's clock group is compared with the traced clock tree where the
# build has been signed off.
BUFFER_ORIGIN  = $(PYTHON) scripts/buffer_origin.py \
    $(if $(wildcard $(BREAKDOWN_SIGNOFF)/power/clocks.log),--clock-group $(BREAKDOWN_SIGNOFF)/power/clocks.log) \
    $(BREAKDOWN_LEFS) $(addprefix --expect ,$(BUFFER_EXPECT)) $(if $(RUN),--run $(RUN))

buffer-origin: scripts/buffer_origin.py $(BREAKDOWN_SCRIPTS)
	$(BUFFER_ORIGIN) --flow $(BREAKDOWN_FROM)/flow --output-dir $(BREAKDOWN_DIR)

# A copy of the stage files in which the final DEF has lost one repair buffer.
buffer-origin-bad: scripts/buffer_origin.py $(BREAKDOWN_SCRIPTS)
	@rm -rf $(BREAKDOWN_BAD)/flow && mkdir -p $(BREAKDOWN_BAD)/flow/logs
	for stage in floorplan place clock; do ln -s $(abspath $(BREAKDOWN_FROM))/flow/$$stage.def $(BREAKDOWN_BAD)/flow/; done
	ln -s $(abspath $(BREAKDOWN_FROM))/flow/final.v $(BREAKDOWN_BAD)/flow/
	for log in $(BREAKDOWN_FROM)/flow/logs/*.log; do ln -s $(abspath $(BREAKDOWN_FROM))/flow/logs/$$(basename $$log) $(BREAKDOWN_BAD)/flow/logs/; done
	awk '!done && /^ *- rebuffer[0-9]+ / { done = 1; next } { print }' $(BREAKDOWN_FROM)/flow/final.def \
	    > $(BREAKDOWN_BAD)/flow/final.def
	$(call expect_failure,$@,$(BUFFER_ORIGIN) --flow $(BREAKDOWN_BAD)/flow --output-dir $(BREAKDOWN_BAD),hold different instances)

# The earlier synthesis must be named, as in SYNTH_BEFORE=../r13/build/flow/synth.
SYNTH_BEFORE ?=
SYNTH_COMPARE = $(PYTHON) scripts/synth_compare.py $(BREAKDOWN_LEFS) $(if $(RUN),--run $(RUN)) \
    --names $(or $(SYNTH_NAMES),before$(comma)after)

synth-compare: scripts/synth_compare.py $(BREAKDOWN_SCRIPTS)
	@if [ -z "$(SYNTH_BEFORE)" ]; then echo "synth-compare: name the earlier synthesis folder in SYNTH_BEFORE"; exit 1; fi
	$(SYNTH_COMPARE) --before $(SYNTH_BEFORE) --after $(BREAKDOWN_FROM)/flow/synth --output-dir $(BREAKDOWN_DIR)

# The same synthesis on both sides.
synth-compare-bad: scripts/synth_compare.py $(BREAKDOWN_SCRIPTS)
	$(call expect_failure,$@,$(SYNTH_COMPARE) --before $(BREAKDOWN_FROM)/flow/synth --after $(BREAKDOWN_FROM)/flow/synth \
	    --output-dir $(BREAKDOWN_BAD),one was given twice)

.PHONY: power-breakdown power-breakdown-bad buffer-origin buffer-origin-bad synth-compare synth-compare-bad

# ----------------------------------------------------------------------------
# Tables of the integration notes
# ----------------------------------------------------------------------------
# Wire settings
# ----------------------------------------------------------------------------

WIRE_DIR    := $(BUILD)/wire
WIRE_TABLE  := $(FLOW_SCRIPTS)/wire_table.tsv
WIRE_SOURCE ?= build $(BUILD)

# The table comes from a routed build and sign-off's typical parasitics of
# that layout, named by WIRE_SOURCE. It is committed by hand, and so are the
# settings that wire-fit derives from it, so that a clean checkout builds
# from the committed values.
wire-table: $(FINAL_ODB) $(FINAL_DEF) scripts/wire_table.tcl scripts/wire_table.py
	@mkdir -p $(WIRE_DIR)
	@test -f $(SIGNOFF_SPEF_DIR)/typ_1p20V_25C.spef || { echo "wire: no sign-off parasitics in $(SIGNOFF_SPEF_DIR)"; exit 1; }
	@grep -q "$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1)" $(dir $(SIGNOFF_SPEF_DIR))report.json \
	    || { echo "wire: sign-off's parasitics are not of this layout"; exit 1; }
	env WIRE_DB=$(FINAL_ODB) WIRE_OUT=$(WIRE_DIR)/nets.tsv WIRE_STEINER_SPEF=$(WIRE_DIR)/steiner.spef \
	    WIRE_THREADS=$(CHECK_THREADS) $(PNR_RUN) scripts/wire_table.tcl > $(WIRE_DIR)/wire_table.log 2>&1 \
	    || { tail -20 $(WIRE_DIR)/wire_table.log; exit 1; }
	$(PYTHON) scripts/wire_table.py $(WIRE_DIR)/nets.tsv $(SIGNOFF_SPEF_DIR)/typ_1p20V_25C.spef $(WIRE_DIR)/steiner.spef \
	    --source "$(WIRE_SOURCE), final.def MD5 $$(md5sum $(FINAL_DEF) | cut -d' ' -f1), and sign-off's typical parasitics" \
	    --cuts $$($(PYTHON) scripts/fit_wire_rc.py --cuts-of $(TECH_LEF)) --output $(WIRE_DIR)/wire_table.tsv

wire-fit: $(WIRE_TABLE) scripts/fit_wire_rc.py
	@mkdir -p $(WIRE_DIR)
	$(PYTHON) scripts/fit_wire_rc.py $(WIRE_TABLE) --lef $(TECH_LEF) --output $(WIRE_DIR)/wire_rc.tcl
	@if cmp -s $(WIRE_DIR)/wire_rc.tcl $(FLOW_SCRIPTS)/wire_rc.tcl; then echo "wire: the committed settings are the fit of the committed table"; \
	else echo "wire: the fit differs from $(FLOW_SCRIPTS)/wire_rc.tcl"; diff $(FLOW_SCRIPTS)/wire_rc.tcl $(WIRE_DIR)/wire_rc.tcl; exit 1; fi

.PHONY: wire-table wire-fit

# ----------------------------------------------------------------------------

INTEGRATION_DOC := doc/integration.rst

# Rewrites the generated tables of the integration notes from one build and
# its sign-off run, named by RUN.
integration-tables:
	@if [ -z "$(RUN)" ]; then echo "integration-tables: name the run, as in make integration-tables RUN=r08"; exit 1; fi
	$(MAKE) --no-print-directory port-timing metal-density power-summary RUN=$(RUN)
	$(PYTHON) scripts/insert_tables.py $(INTEGRATION_DOC) --run $(RUN) --table port-timing=$(PORT_TABLE) \
	    --table metal-density=$(DENSITY_TABLE) --table power=$(POWER_TABLE)

.PHONY: integration-tables

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

HOLD_PREFIX := hold
CHECK_HOLD   = $(PYTHON) scripts/check_hold_buffers.py $(CELL_LEFS) --prefix $(HOLD_PREFIX)

check-hold-buffers: $(FINAL_V)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_HOLD) $(FINAL_V) > $(CHECKS_DIR)/hold_buffers.rpt; status=$$?; \
	    cat $(CHECKS_DIR)/hold_buffers.rpt; exit $$status

check-hold-buffers-bad:
	$(call expect_failure,$@,$(CHECK_HOLD) tests/cases/hold_heavy.v,hold: FAIL$$)

# Release 2.0 targets: at most 1,100 hold buffers and 1.0 % of the cell area.
HOLD_TARGET = --limit 1.0 --max-count 1100

hold-buffer-target: $(FINAL_V)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_HOLD) $(HOLD_TARGET) $(FINAL_V) > $(CHECKS_DIR)/hold_buffer_target.rpt; status=$$?; \
	    cat $(CHECKS_DIR)/hold_buffer_target.rpt; exit $$status

hold-buffer-target-bad:
	$(call expect_failure,$@,$(CHECK_HOLD) $(HOLD_TARGET) tests/cases/hold_heavy.v,hold: FAIL$$)

# Release 3.0 targets for setup and hold, read from the figures of the
# finished sign-off run: the flow's aim of +0.20 ns of setup at 6.67 ns, and
# hold at the fast and slow corners in both modes. Coverage and mutants are
# bars of the sign-off configuration itself from release 2.1 on.
SIGNOFF_REPORT := $(BUILD)/signoff/$(DESIGN)/report.json
FIGURE_TARGETS := --min setup_slack_ns=0.20 \
                  --min hold_slack_func_fast_1p32V_m40C_ns=0 --min hold_slack_shift_fast_1p32V_m40C_ns=0 \
                  --min hold_slack_func_slow_1p08V_125C_ns=0 --min hold_slack_shift_slow_1p08V_125C_ns=0
FIGURE_TARGETS_BAD := $(CHECKS_DIR)/figure_targets_bad/report.json

figure-targets: scripts/figure_targets.py
	$(PYTHON) scripts/figure_targets.py $(SIGNOFF_REPORT) $(FIGURE_TARGETS)

# A copy of the report whose setup slack is 0.1 ns.
figure-targets-bad: scripts/figure_targets.py
	@mkdir -p $(dir $(FIGURE_TARGETS_BAD))
	$(PYTHON) -c 'import json, sys; r = json.load(open(sys.argv[1])); r["figures"]["setup_slack_ns"] = 0.1; \
	    json.dump(r, open(sys.argv[2], "w"))' $(SIGNOFF_REPORT) $(FIGURE_TARGETS_BAD)
	$(call expect_failure,$@,$(PYTHON) scripts/figure_targets.py $(FIGURE_TARGETS_BAD) $(FIGURE_TARGETS),setup_slack_ns .* MISS)

# Hold buffers of the clock tree stage and of the final netlist by the kind
# of path they serve. Like the breakdown, this reads a finished build
# (BREAKDOWN_FROM) and rebuilds nothing.
HOLD_CLASSES = $(PYTHON) scripts/hold_buffer_classes.py $(CELL_LEFS) --prefix $(HOLD_PREFIX) $(if $(RUN),--run $(RUN))

hold-buffer-classes: scripts/hold_buffer_classes.py $(BREAKDOWN_SCRIPTS)
	$(HOLD_CLASSES) --clock $(BREAKDOWN_FROM)/flow/clock.v --final $(BREAKDOWN_FROM)/flow/final.v \
	    --tsv $(CHECKS_DIR)/hold_buffer_classes.tsv --rst $(CHECKS_DIR)/hold_buffer_classes.rst

# A netlist in which one hold buffer drives nothing.
hold-buffer-classes-bad: scripts/hold_buffer_classes.py $(BREAKDOWN_SCRIPTS)
	$(call expect_failure,$@,$(HOLD_CLASSES) --clock tests/cases/hold_open.v --final $(BREAKDOWN_FROM)/flow/final.v \
	    --tsv $(CHECKS_DIR)/hold_buffer_classes_bad.tsv --rst $(CHECKS_DIR)/hold_buffer_classes_bad.rst,hold3 reaches no pin)

.PHONY: check-hold-buffers check-hold-buffers-bad hold-buffer-target hold-buffer-target-bad figure-targets figure-targets-bad \
        hold-buffer-classes hold-buffer-classes-bad

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

CHECK_KEEPOUT = $(PYTHON) scripts/check_keepout.py $(LAYOUT_LEFS)

check-keepout: $(FINAL_DEF) $(FINAL_GDS)
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_KEEPOUT) $(FINAL_DEF) --gds $(FINAL_GDS) --gds-map $(PLATFORM_DIR)/sg13g2.map \
	    > $(CHECKS_DIR)/keepout.rpt; status=$$?; cat $(CHECKS_DIR)/keepout.rpt; exit $$status

check-keepout-bad:
	$(call expect_failure,$@,$(CHECK_KEEPOUT) tests/cases/keepout_intrusion.def,^cells  *1$$)

.PHONY: check-keepout check-keepout-bad

# ----------------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------------

SKEW_CORNERS := slow fast
SKEW_ENV      = env SKEW_SDC=$(SDC_FUNC) SKEW_THREADS=$(CHECK_THREADS)

# Runs the skew check at one corner: corner, database, SPEF (none for
# placement estimates), log.
define clock_skew
$(SKEW_ENV) SKEW_CORNER=$(1) SKEW_DB=$(2) SKEW_SPEF=$(3) $(PNR_RUN) scripts/check_clock_skew.tcl > $(4) 2>&1; \
    result=$$?; grep -E '^(skew:|clock |core_clk |cfg_clk )' $(4); \
    if [ $$result -ne 0 ] || ! grep -q '^skew: PASS' $(4); then status=1; fi;
endef

check-clock-skew: $(FINAL_ODB) $(foreach corner,$(SKEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef)
	@mkdir -p $(CHECKS_DIR)
	@status=0; $(foreach corner,$(SKEW_CORNERS),$(call clock_skew,$(corner),$(FINAL_ODB),$(HANDOFF_DIR)/$(DESIGN).$(corner).spef,$(CHECKS_DIR)/clock_skew_$(corner).log)) \
	    exit $$status

# The placed layout has no clock tree yet.
check-clock-skew-bad: $(PLACE_ODB)
	$(call expect_failure,$@,status=0; $(call clock_skew,slow,$(PLACE_ODB),,$(CHECKS_DIR)/clock_skew_place.log) exit $$status,skew: FAIL$$)

# The routed layout against matched trees, where the flow builds cfg_clk
# later on purpose.
check-clock-skew-delay-bad: SKEW_ENV += SKEW_TREE_TARGET=0.0
check-clock-skew-delay-bad: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).fast.spef
	$(call expect_failure,$@,status=0; $(call clock_skew,fast,$(FINAL_ODB),$(HANDOFF_DIR)/$(DESIGN).fast.spef,$(CHECKS_DIR)/clock_skew_delay.log) exit $$status,skew: FAIL: tree skew)

# The routed layout against a target that its own tree skew at the fast
# corner misses by 0.142 ns: over the tolerance of 2 % of the core_clk
# period (0.133 ns at 6.67 ns), under a fixed 0.15 ns. A first run measures
# the tree skew; without that figure the check counts as missed.
SKEW_LIMIT_MISS := 0.142
check-clock-skew-limit-bad: $(FINAL_ODB) $(HANDOFF_DIR)/$(DESIGN).fast.spef
	$(call expect_failure,$@,\
	    $(SKEW_ENV) SKEW_CORNER=fast SKEW_DB=$(FINAL_ODB) SKEW_SPEF=$(HANDOFF_DIR)/$(DESIGN).fast.spef \
	        $(PNR_RUN) scripts/check_clock_skew.tcl > $(CHECKS_DIR)/clock_skew_limit_measure.log 2>&1; \
	    skew=$$(sed -n "s/^skew: cfg_clk mean insertion minus core_clk's \([-0-9.]*\) ns.*/\1/p" \
	        $(CHECKS_DIR)/clock_skew_limit_measure.log); \
	    if [ -z "$$skew" ]; then echo "no tree skew in clock_skew_limit_measure.log"; exit 0; fi; \
	    target=$$(awk -v skew=$$skew -v miss=$(SKEW_LIMIT_MISS) 'BEGIN { print skew - miss }'); \
	    echo "tree skew $$skew ns measured; target $$target ns"; \
	    $(SKEW_ENV) SKEW_TREE_TARGET=$$target SKEW_CORNER=fast SKEW_DB=$(FINAL_ODB) \
	        SKEW_SPEF=$(HANDOFF_DIR)/$(DESIGN).fast.spef $(PNR_RUN) scripts/check_clock_skew.tcl,skew: FAIL: tree skew)

.PHONY: check-clock-skew check-clock-skew-bad check-clock-skew-delay-bad check-clock-skew-limit-bad

# ----------------------------------------------------------------------------
# Wire estimates against sign-off parasitics
# ----------------------------------------------------------------------------

# The placement and global-route estimates of the final layout are timed
# against sign-off's SPEF on the same layout, one session per method, corner
# and mode. The wire settings are an input, so that a new file can be tried
# with CORRELATION_WIRES=PATH (the flow's own by default). Its results go to a
# folder of its own name.
CORRELATION_DIR     := $(CHECKS_DIR)/correlation
CORRELATION_WIRES   ?= $(FLOW_SCRIPTS)/wire_rc.tcl
CORRELATION_NAME    ?= $(basename $(notdir $(CORRELATION_WIRES)))
CORRELATION_RUN      = $(CORRELATION_DIR)/$(CORRELATION_NAME)
CORRELATION_SIGNOFF := $(CORRELATION_DIR)/signoff
CORRELATION_METHODS := placement global_route
CORRELATION_CORNERS := slow fast
CORRELATION_MODES   := func shift
CORRELATION_STAGE    = $(FLOW_DIR)/clock.odb
CORRELATION_STAGE_KIND ?= clock
CORRELATION_JOBS    := 4

# scan_en is constant in the functional mode, so the shift sessions dump its
# tree and the endpoints alone. The clock offsets are those of the
# functional clocks.
CORRELATION_PARTS_func  :=
CORRELATION_PARTS_shift := ESTIMATE_PARTS="pins endpoints" ESTIMATE_CLASSES=scan_en

CORRELATION_VIEWS := $(foreach corner,$(CORRELATION_CORNERS),$(addprefix $(corner).,$(CORRELATION_MODES)))
CORRELATION_PAIRS := $(foreach method,$(CORRELATION_METHODS),$(addprefix $(method).,$(CORRELATION_VIEWS)))
CORRELATION_INPUTS = $(CORRELATION_DIR)/layout.sig $(CORRELATION_WIRES) scripts/estimate_dump.tcl flow/lib/flow.tcl \
                     $(FLOW_SCRIPTS)/setup.tcl $(SDC_FUNC) $(SDC_SHIFT)
CORRELATION_LAYOUT = $(FINAL_ODB) $(CORRELATION_STAGE) \
                     $(foreach corner,$(CORRELATION_CORNERS),$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(corner)).spef)

stem_word = $(word $(1),$(subst ., ,$(2)))

# Runs one dump: folder, database, method, corner, mode, further settings.
define estimate_dump
	@mkdir -p $(1)
	env ESTIMATE_DB=$(2) ESTIMATE_METHOD=$(3) ESTIMATE_CORNER=$(4) ESTIMATE_MODE=$(5) \
	    ESTIMATE_SPEF=$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(4)).spef ESTIMATE_WIRES=$(CORRELATION_WIRES) \
	    ESTIMATE_OUT=$(1) ESTIMATE_THREADS=2 $(CORRELATION_PARTS_$(5)) $(6) \
	    $(PNR_RUN) scripts/estimate_dump.tcl > $(1)/session.log 2>&1 \
	    || { rm -f $@; tail -20 $(1)/session.log; exit 1; }
	@if grep -E '$(PNR_FAIL_MESSAGES)' $(1)/session.log; then \
	    echo "estimate-correlation: a constraint matches nothing"; rm -f $@; exit 1; fi
	@grep -h '^flow: estimate:' $(1)/session.log | sed 's|^|$(1): |'
endef

# The layout is taken as built. The dumps follow the content of its
# databases and of the sign-off SPEF, and never start the flow.
$(CORRELATION_DIR)/layout.sig: FORCE
	@mkdir -p $(@D)
	@sha256sum $(CORRELATION_LAYOUT) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(CORRELATION_SIGNOFF)/%/endpoints.tsv: $(CORRELATION_INPUTS)
	$(call estimate_dump,$(@D),$(FINAL_ODB),spef,$(call stem_word,1,$*),$(call stem_word,2,$*))

$(CORRELATION_RUN)/%/endpoints.tsv: $(CORRELATION_INPUTS)
	$(call estimate_dump,$(@D),$(FINAL_ODB),$(call stem_word,1,$*),$(call stem_word,2,$*),$(call stem_word,3,$*))

# The clock stage's database on global routes made again in a session of one
# corner, and the figures that the stage itself read after its last repair,
# on the routes that it decided on. On run r23's layout the first read the
# core_clk tree 80 ps later at the fast corner than the stage and sign-off
# did, so the limit is judged on the second.
$(CORRELATION_RUN)/clock_stage.%/clocks.tsv: $(CORRELATION_INPUTS)
	$(call estimate_dump,$(@D),$(CORRELATION_STAGE),global_route,$*,func,ESTIMATE_PARTS=clocks ESTIMATE_WIRE_KIND=$(CORRELATION_STAGE_KIND))

$(CORRELATION_RUN)/clock_report.%/clocks.tsv: $(FLOW_DIR)/reports/clock_clocks.rpt scripts/stage_clocks.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/stage_clocks.py $< --corner $* --database $(CORRELATION_STAGE) --output $@

CORRELATION_DUMPS := $(foreach view,$(CORRELATION_VIEWS),$(CORRELATION_SIGNOFF)/$(view)/endpoints.tsv) \
                     $(foreach pair,$(CORRELATION_PAIRS),$(CORRELATION_RUN)/$(pair)/endpoints.tsv) \
                     $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_RUN)/clock_stage.$(corner)/clocks.tsv) \
                     $(foreach corner,$(CORRELATION_CORNERS),$(CORRELATION_RUN)/clock_report.$(corner)/clocks.tsv)

view_of = $(call stem_word,2,$(1)).$(call stem_word,3,$(1))

ESTIMATE_COMPARE = $(PYTHON) scripts/estimate_compare.py \
    $(foreach pair,$(CORRELATION_PAIRS),--pair $(pair)=$(CORRELATION_RUN)/$(pair)$(comma)$(CORRELATION_SIGNOFF)/$(call view_of,$(pair))) \
    $(foreach corner,$(CORRELATION_CORNERS),--stage clock_stage.global_route.$(corner).func=$(CORRELATION_RUN)/clock_stage.$(corner)$(comma)$(CORRELATION_SIGNOFF)/$(corner).func) \
    $(foreach corner,$(CORRELATION_CORNERS),--stage clock_report.global_route.$(corner).func=$(CORRELATION_RUN)/clock_report.$(corner)$(comma)$(CORRELATION_SIGNOFF)/$(corner).func) \
    $(foreach view,$(CORRELATION_VIEWS),--agreement $(view)=$(CORRELATION_SIGNOFF)/$(view)$(comma)$(SIGNOFF_TIMING)/$(call stem_word,2,$(view))/$(SIGNOFF_CORNER_$(call stem_word,1,$(view)))/sta.tsv)

# The targets of the estimates (Azimuth Focuser Specification, section 11):
# the setup margin of the global-route estimate covers its optimistic error
# at the 99th percentile, the trees' buffer inputs read under sign-off by no
# more than the room that the trees' aim (planned trees) and the slew margin
# (clock trees) leave under the transition limit, and the clock stage reads
# the SRAM clock lead and the copy lead at the fast corner within 20 ps.
flow_setting = $(shell sed -n 's/^set $(1)[[:space:]]*\([-0-9.]*\).*/\1/p' $(FLOW_SCRIPTS)/setup.tcl)
TRANSITION_LIMIT   := 0.64
CLOCK_TRANSITION   := 0.33
TREE_ROOM           = $(shell awk 'BEGIN { print $(TRANSITION_LIMIT) - $(call flow_setting,tree_slew) }')
CLOCK_ROOM          = $(shell awk 'BEGIN { print $(CLOCK_TRANSITION) * $(call flow_setting,slew_margin) / 100 }')
CORRELATION_LIMITS  = --limit setup_slack/global_route.slow.func/*/near/optimistic_p99=$(call flow_setting,cts_setup_margin) \
                      $(foreach corner,$(CORRELATION_CORNERS), \
                          --limit load_slew/global_route.$(corner).func/reset_buffer/all/optimistic_max=$(TREE_ROOM) \
                          --limit load_slew/global_route.$(corner).func/clock_buffer/all/optimistic_max=$(CLOCK_ROOM)) \
                      --lead-limit clock_report.global_route.fast.func=0.020

# Sessions of two threads each, four at a time
estimate-correlation: scripts/estimate_compare.py
	@$(MAKE) --no-print-directory -j$(CORRELATION_JOBS) $(CORRELATION_DUMPS)
	$(ESTIMATE_COMPARE) --title "Estimates with $(notdir $(CORRELATION_WIRES)) against sign-off parasitics" \
	    --output $(CORRELATION_RUN)/statistics.tsv --worst $(CORRELATION_RUN)/worst.tsv --summary $(CORRELATION_RUN)/summary.rst \
	    $(CORRELATION_LIMITS)

# Fails on a sign-off pin dump with a cut line, on an estimate compared with
# sign-off at the other corner, and on a dump whose SPEF is missing.
CORRELATION_BAD := $(CHECKS_DIR)/correlation_bad

estimate-correlation-bad: scripts/estimate_compare.py $(CORRELATION_RUN)/placement.slow.func/endpoints.tsv \
                          $(CORRELATION_SIGNOFF)/slow.func/endpoints.tsv $(CORRELATION_SIGNOFF)/fast.func/endpoints.tsv
	@$(MAKE) --no-print-directory -j$(CORRELATION_JOBS) $(CORRELATION_DUMPS)
	@rm -rf $(CORRELATION_BAD) && mkdir -p $(CORRELATION_BAD)/cut
	@cp $(CORRELATION_SIGNOFF)/slow.func/*.tsv $(CORRELATION_BAD)/cut/
	@sed -i '100s/\t[^\t]*$$//' $(CORRELATION_BAD)/cut/pins.tsv
	$(call expect_failure,$@,$(PYTHON) scripts/estimate_compare.py \
	    --pair cut=$(CORRELATION_RUN)/placement.slow.func$(comma)$(CORRELATION_BAD)/cut \
	    --output $(CORRELATION_BAD)/cut.tsv --worst $(CORRELATION_BAD)/cut_worst.tsv --summary $(CORRELATION_BAD)/cut.rst,pins.tsv:100: unparsed line)
	$(call expect_failure,$@-corner,$(PYTHON) scripts/estimate_compare.py \
	    --pair corner=$(CORRELATION_RUN)/placement.slow.func$(comma)$(CORRELATION_SIGNOFF)/fast.func \
	    --output $(CORRELATION_BAD)/corner.tsv --worst $(CORRELATION_BAD)/corner_worst.tsv --summary $(CORRELATION_BAD)/corner.rst,corner slow against fast)
	$(call expect_failure,$@-lead,$(ESTIMATE_COMPARE) --title "Lead limit of 0.1 ps" --output $(CORRELATION_BAD)/lead.tsv \
	    --worst $(CORRELATION_BAD)/lead_worst.tsv --summary $(CORRELATION_BAD)/lead.rst \
	    --lead-limit clock_report.global_route.fast.func=0.0001,FAIL: clock_report.global_route.fast.func)
	$(call expect_failure,$@-spef,env ESTIMATE_DB=$(FINAL_ODB) ESTIMATE_METHOD=spef ESTIMATE_CORNER=slow \
	    ESTIMATE_SPEF=$(CORRELATION_BAD)/missing.spef ESTIMATE_OUT=$(CORRELATION_BAD)/spef \
	    $(PNR_RUN) scripts/estimate_dump.tcl,estimate: no file)

.PHONY: estimate-correlation estimate-correlation-bad

# ----------------------------------------------------------------------------
# Setup paths by class
# ----------------------------------------------------------------------------

# The endpoints under a slack bound by unit and path class, with the worst
# paths of each class: on the clock stage's database timed on global routes
# by default, or on the routed one with sign-off's parasitics
# (PATHS_METHOD=spef). A report, not a check.
PATHS_DIR    := $(CHECKS_DIR)/paths
PATHS_METHOD ?= global_route
PATHS_CORNER ?= slow
PATHS_BOUND  ?= 0.5
PATHS_DB      = $(if $(filter spef,$(PATHS_METHOD)),$(FINAL_ODB),$(FLOW_DIR)/clock.odb)
PATHS_STEM    = $(PATHS_DIR)/$(PATHS_METHOD).$(PATHS_CORNER)

path-classes: scripts/path_classes.tcl scripts/path_classes.py
	@mkdir -p $(PATHS_DIR)
	env PATHS_DB=$(PATHS_DB) PATHS_METHOD=$(PATHS_METHOD) PATHS_CORNER=$(PATHS_CORNER) \
	    PATHS_SPEF=$(SIGNOFF_SPEF_DIR)/$(SIGNOFF_CORNER_$(PATHS_CORNER)).spef PATHS_OUT=$(PATHS_STEM).json \
	    PATHS_SLACK_MAX=$(PATHS_BOUND) PATHS_THREADS=$(CHECK_THREADS) \
	    $(PNR_RUN) scripts/path_classes.tcl > $(PATHS_STEM).log 2>&1 || { tail -5 $(PATHS_STEM).log; exit 1; }
	@if grep -E '$(PNR_FAIL_MESSAGES)' $(PATHS_STEM).log; then echo "path-classes: a constraint matches nothing"; exit 1; fi
	@grep -h '^flow: paths:' $(PATHS_STEM).log
	$(PYTHON) scripts/path_classes.py $(PATHS_STEM).json $(if $(RUN),--title "Setup endpoints of run $(RUN), $(PATHS_METHOD), $(PATHS_CORNER)") \
	    > $(PATHS_STEM).rst
	@head -40 $(PATHS_STEM).rst

# Paths cut short inside their first check (tests/cases/paths_cut.json, by
# hand).
path-classes-bad: scripts/path_classes.py tests/cases/paths_cut.json
	$(call expect_failure,$@,$(PYTHON) scripts/path_classes.py tests/cases/paths_cut.json,path-classes: .*paths_cut.json)

.PHONY: path-classes path-classes-bad

# ----------------------------------------------------------------------------
# IR-drop feed points
# ----------------------------------------------------------------------------

POWER_SOURCES := signoff/$(DESIGN).power.toml

power-sources: $(POWER_SOURCES)

$(POWER_SOURCES): $(FINAL_DEF) scripts/power_sources.py scripts/def_layout.py
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) $(LAYOUT_LEFS) --output $@

power-sources-bad:
	$(call expect_failure,$@,$(PYTHON) scripts/power_sources.py tests/cases/short_straps.def $(LAYOUT_LEFS) \
	    --output $(CHECKS_DIR)/short_straps.power.toml,get no feed point)

.PHONY: power-sources power-sources-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

SCAN_DIR     := $(CHECKS_DIR)/scan
SCAN_CHAINS  := $(SCAN_DIR)/chains.f
SCAN_CUT     := 3
CELL_MODELS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS  := $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v) \
                $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Spare flops stay off the chains.
TRACE_SCAN    = $(PYTHON) scripts/scan_shift.py $(CELL_LEFS) --spare-prefix=$(SPARE_PREFIX)

$(SCAN_CHAINS): $(FINAL_V) scripts/scan_shift.py scripts/netlist.py
	@mkdir -p $(@D)
	@rm -f $@
	$(TRACE_SCAN) $(FINAL_V) --plusargs $@ > $(SCAN_DIR)/trace.rpt; status=$$?; cat $(SCAN_DIR)/trace.rpt; exit $$status

# Shifts the pattern through a netlist: netlist, log, skew of core_clk
# behind cfg_clk in ns.
define scan_shift
printf '%s\n' $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS) $(1) tests/scan/az_scan_tb.sv \
    > $(2:.log=.f); \
$(SIM_RUN) az_scan_tb $(SIM_GATE_LEVEL) +define+FUNCTIONAL -f $(2:.log=.f) -f $(SCAN_CHAINS) +skew=$(or $(3),0) > $(2) 2>&1; \
    result=$$?; grep -E '^(scan:|SCAN| *chain | *[0-9]+ +[0-9]+ +[0-9]+ +[0-9]+$$)' $(2); \
    if [ $$result -ne 0 ] || ! grep -q '^SCAN PASS' $(2); then status=1; fi;
endef

# Runs with the clocks in step, with core_clk late and early by the port skew
# that the chip guarantees, and late and early by 10 ns, which only a lockup
# flop at each crossing rides out.
SCAN_SKEWS := 0 0.5 -0.5 10 -10
scan_log    = $(SCAN_DIR)/shift$(if $(filter 0,$(1)),,_skew_$(subst -,minus,$(1))).log

scan-shift: $(SCAN_CHAINS) $(FINAL_V) tests/scan/az_scan_tb.sv
	@status=0; $(foreach skew,$(SCAN_SKEWS),echo "scan-shift: core_clk $(skew) ns after cfg_clk"; \
	    $(call scan_shift,$(FINAL_V),$(call scan_log,$(skew)),$(skew))) exit $$status

# One chain is cut in a copy of the netlist. Both the trace and the shift
# must fail on it, the shift with the lengths of the real chains.
scan-shift-bad: $(SCAN_CHAINS) $(FINAL_V) tests/scan/az_scan_tb.sv
	$(TRACE_SCAN) $(FINAL_V) --cut $(SCAN_CUT) --output $(SCAN_DIR)/cut.v
	$(call expect_failure,scan-trace-cut,$(TRACE_SCAN) $(SCAN_DIR)/cut.v,chain $(SCAN_CUT) is tied)
	$(call expect_failure,$@,status=0; $(call scan_shift,$(SCAN_DIR)/cut.v,$(SCAN_DIR)/shift_cut.log) exit $$status,SCAN FAIL)

.PHONY: scan-shift scan-shift-bad

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------

XPROP_DIR := $(CHECKS_DIR)/xprop

$(XPROP_DIR)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS) $(RTL_FILES) \
	    tests/xprop/az_xprop_tb.sv > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

# Runs the testbench on the RTL: log, plusargs.
define xprop_run
$(SIM_RUN) az_xprop_tb +define+FUNCTIONAL -f $(XPROP_DIR)/files.f $(2) > $(1) 2>&1; \
    result=$$?; grep -E '^(xprop:|XPROP)' $(1) | head -20; \
    if [ $$result -ne 0 ] || ! grep -q '^XPROP PASS' $(1); then status=1; fi;
endef

xprop: $(XPROP_DIR)/files.f tests/xprop/az_xprop_tb.sv $(RTL_FILES)
	@status=0; $(call xprop_run,$(XPROP_DIR)/xprop.log,) exit $$status

# A run in which the reset is never asserted.
xprop-bad: $(XPROP_DIR)/files.f tests/xprop/az_xprop_tb.sv $(RTL_FILES)
	$(call expect_failure,$@,status=0; $(call xprop_run,$(XPROP_DIR)/xprop_no_reset.log,+skip_reset) exit $$status,XPROP FAIL)

.PHONY: xprop xprop-bad

# ----------------------------------------------------------------------------
# Output stalls at the limit
# ----------------------------------------------------------------------------

STALL_DIR     := $(CHECKS_DIR)/stall
STALL_BENCH   := tests/stall/az_stall_tb.sv
STALL_PATCH   := tests/stall/push_stage.patch
STALL_COPY    := $(STALL_DIR)/push_stage
STALL_OFFSETS := 0 64 128 192

# The RTL passes down to DEPTH 22, so 21 is one entry short. The copy with
# one more push register passes down to 23.
STALL_DEPTH       := $(shell sed -n 's/^ *parameter int DEPTH *= *\([0-9][0-9]*\).*/\1/p' rtl/az_stream_out.sv)
STALL_DEPTH_SHORT := 21
STALL_COPY_SHORT  := 22

$(STALL_DIR)/files.f: $(DESIGN_JSON) FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(CELL_MODELS)/sg13g2_stdcell.v $(CELL_MODELS)/sg13g2_udp.v $(SRAM_MODELS) $(RTL_FILES) \
	    $(STALL_BENCH) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(STALL_COPY)/files.f: $(STALL_DIR)/files.f $(STALL_PATCH) $(RTL_FILES)
	@rm -rf $(STALL_COPY) && mkdir -p $(STALL_COPY)
	@cp -r rtl $(STALL_COPY)/
	@patch -s -p1 -d $(STALL_COPY) --no-backup-if-mismatch -i $(abspath $(STALL_PATCH))
	@sed 's|^rtl/|$(STALL_COPY)/rtl/|' $< > $@

# Sweeps the 256 phases in four parts at once: file list, FIFO depth, log
# stem. It passes when every part passes and the passing runs cover every
# phase.
define stall_sweep
pids=""; for first in $(STALL_OFFSETS); do \
    $(SIM_RUN) az_stall_tb $(SIM_PARAMETER) FIFO_DEPTH=$(2) +define+FUNCTIONAL -f $(1) \
        +first=$$first +last=$$((first + 63)) > $(3)_$$first.log 2>&1 & pids="$$pids $$!"; done; \
    result=0; for pid in $$pids; do wait $$pid || result=1; done; \
    logs="$(foreach first,$(STALL_OFFSETS),$(3)_$(first).log)"; \
    grep -h -E '^stall: (FIFO|phases)' $$logs; grep -h '^stall: FAIL' $$logs | head -12; \
    awk '$$1 == "phase" && $$10 > 0 { phases++; bins += $$10; lost += $$8 - $$6 } \
        END { if (phases) printf "stall: %d bins closed by an overrun in %d phases, %d beats lost\n", bins, phases, lost }' $$logs; \
    covered=$$(awk '$$1 == "phase" && $$NF == "pass" { print $$2 }' $$logs | sort -u | wc -l); \
    spare=$$(awk '$$1 == "phase" { print $$20 }' $$logs | sort -n | head -1); \
    echo "stall: $$covered of 256 phases pass at FIFO depth $(2), fewest spare entries $$spare"; \
    for log in $$logs; do grep -q '^STALL PASS' $$log || result=1; done; \
    if [ $$result -ne 0 ] || [ $$covered -ne 256 ]; then echo "STALL FAIL"; status=1; else echo "STALL PASS"; fi;
endef

stall_check = status=0; $(call stall_sweep,$(1),$(2),$(3)) exit $$status

stall-run: $(STALL_DIR)/files.f $(STALL_BENCH) $(RTL_FILES)
	@if [ -z "$(STALL_DEPTH)" ]; then echo "$@: no DEPTH found in rtl/az_stream_out.sv"; exit 1; fi
	@$(call stall_check,$(STALL_DIR)/files.f,$(STALL_DEPTH),$(STALL_DIR)/depth_$(STALL_DEPTH))

# The FIFO one entry short, on the RTL and on the copy with one more register
# ahead of the FIFO.
stall-run-bad: $(STALL_DIR)/files.f $(STALL_COPY)/files.f $(STALL_BENCH) $(RTL_FILES)
	$(call expect_failure,$@,$(call stall_check,$(STALL_DIR)/files.f,$(STALL_DEPTH_SHORT),$(STALL_DIR)/short),bins closed by an overrun)
	$(call expect_failure,$@-push-stage,$(call stall_check,$(STALL_COPY)/files.f,$(STALL_COPY_SHORT),$(STALL_COPY)/short),bins closed by an overrun)

.PHONY: stall-run stall-run-bad

# ----------------------------------------------------------------------------
# Checks of the build as it stands
# ----------------------------------------------------------------------------

# These run a check on the built files where they lie, with no prerequisite
# that could bring the flow up to date first. Sign-off plants each fault in a
# copy of the project and its build and runs them there, where a rebuild
# would start the layout tool or overwrite the planted file. The feed points
# go to build/checks, so the committed file is left alone.
check-floorplan-as-built:
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_DIR)/floorplan.def $(FLOW_DIR)/place.def

check-keepout-as-built:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_KEEPOUT) $(FINAL_DEF) --gds $(FINAL_GDS) --gds-map $(PLATFORM_DIR)/sg13g2.map \
	    > $(CHECKS_DIR)/keepout.rpt; status=$$?; cat $(CHECKS_DIR)/keepout.rpt; exit $$status

check-hold-buffers-as-built:
	@mkdir -p $(CHECKS_DIR)
	@$(CHECK_HOLD) $(FINAL_V) > $(CHECKS_DIR)/hold_buffers.rpt; status=$$?; \
	    cat $(CHECKS_DIR)/hold_buffers.rpt; exit $$status

power-sources-as-built:
	@mkdir -p $(CHECKS_DIR)
	$(PYTHON) scripts/power_sources.py $(FINAL_DEF) $(LAYOUT_LEFS) \
	    --output $(CHECKS_DIR)/$(notdir $(POWER_SOURCES))

.PHONY: check-floorplan-as-built check-keepout-as-built check-hold-buffers-as-built power-sources-as-built

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------

OWN_CHECKS     := check-hold-buffers check-keepout check-clock-skew power-sources scan-shift xprop stall-run \
                  handoff-readback port-timing lef-summary metal-density mutant-proofs \
                  hold-buffer-target planned-trees tree-noise datapath-bounds
OWN_CHECKS_BAD := $(addsuffix -bad,$(OWN_CHECKS))
TEAM_CHECKS    := check-cells check-floorplan

# Checks that read a finished sign-off run, so they follow it and never run
# beside it.
SIGNOFF_READERS := figure-targets spef-identity slack-identity estimate-correlation

# Reports on a finished build, whose bad inputs are checked with the others
REPORT_CHECKS := hold-buffer-classes liberty-ports path-classes

# Runs a target in a make of its own, keeps its log and adds a summary line.
define run_check
$(MAKE) --no-print-directory $(1) > $(CHECKS_DIR)/logs/$(1).log 2>&1 \
    && result=pass || { result=FAIL; failed=1; }; \
    printf '%-28s %-6s %s\n' $(1) $$result $(CHECKS_DIR)/logs/$(1).log >> $(CHECKS_DIR)/summary.txt;
endef

define start_summary
	@mkdir -p $(CHECKS_DIR)/logs
	@printf '%-28s %-6s %s\n' check result log > $(CHECKS_DIR)/summary.txt
endef

own-checks: $(FINAL_GDS) $(FINAL_ODB) $(FINAL_DEF) $(FINAL_V)
	$(start_summary)
	@failed=0; $(foreach check,$(OWN_CHECKS) $(TEAM_CHECKS),$(call run_check,$(check))) \
	    cat $(CHECKS_DIR)/summary.txt; exit $$failed

own-checks-bad:
	$(start_summary)
	@failed=0; $(foreach check,$(OWN_CHECKS_BAD) $(addsuffix -bad,$(SIGNOFF_READERS) $(REPORT_CHECKS)) check-clock-skew-delay-bad check-clock-skew-limit-bad check-cells-bad check-cells-dangling-bad check-floorplan-bad \
	    check-floorplan-scan-bad check-floorplan-spares-bad,$(call run_check,$(check))) \
	    cat $(CHECKS_DIR)/summary.txt; exit $$failed

# The whole sign-off run is long, so it runs in the background while the
# views and the own checks are made. The feed points and the layout digests
# come first, since the configuration reads them.
signoff: $(FINAL_GDS) $(FINAL_ODB) $(FINAL_DEF) $(FINAL_V) $(SYNTH_NETLIST) $(POWER_SOURCES) \
         $(FLOW_DIR)/final.digest $(FLOW_DIR)/final.frame.digest $(HANDOFF_DIR)/$(DESIGN).lef.digest
	$(start_summary)
	@echo "signoff: running in the background, log $(CHECKS_DIR)/signoff.log"
	@failed=0; \
	    $(SIGNOFF) run $(SIGNOFF_ARGS) signoff/$(DESIGN).toml > $(CHECKS_DIR)/signoff.log 2>&1 & signoff_pid=$$!; \
	    $(foreach check,handoff $(OWN_CHECKS) $(TEAM_CHECKS),$(call run_check,$(check))) \
	    wait $$signoff_pid; signoff_status=$$?; \
	    $(foreach check,$(SIGNOFF_READERS),$(call run_check,$(check))) \
	    verdict=$$(grep -E '^SIGNOFF ' $(CHECKS_DIR)/signoff.log | tail -1); \
	    printf '%-28s %-6s %s\n' "signoff run" $$([ $$signoff_status -eq 0 ] && echo pass || echo FAIL) \
	        $(CHECKS_DIR)/signoff.log >> $(CHECKS_DIR)/summary.txt; \
	    cat $(CHECKS_DIR)/summary.txt; \
	    echo "$${verdict:-SIGNOFF gave no verdict}"; \
	    if [ $$signoff_status -ne 0 ] || [ -z "$$verdict" ]; then failed=1; fi; \
	    exit $$failed

.PHONY: own-checks own-checks-bad signoff
# ============================================================================
# Picture of the clock gates and trees
# ============================================================================

# The keep-out is the south-east square of side H/5 (specification 8.2).
TREE_PICTURE := $(CHECKS_DIR)/$(DESIGN)_trees.png

tree-picture: $(TREE_PICTURE)

$(TREE_PICTURE): $(FINAL_DEF) scripts/tree_picture.py scripts/def_layout.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/tree_picture.py $(FINAL_DEF) $(LAYOUT_LEFS) --keepout 1767.34 0 2019.84 252.50 \
	    --title "$(DESIGN): clock gates and planned trees" --output $@

.PHONY: tree-picture

# ============================================================================
# Layout digests
# ============================================================================

# The die, rows and pins of the layout, and the pins and obstructions of its
# abstract. The committed digests in signoff/release_1.1 were written from
# the rebuild of release 1.1 at its commit, and sign-off compares them with
# the built ones, so that the block stays a drop-in for the chip.
LAYOUT_DIGEST := $(FLOW_DIR)/final.digest
FRAME_DIGEST  := $(FLOW_DIR)/final.frame.digest
LEF_DIGEST    := $(HANDOFF_DIR)/$(DESIGN).lef.digest

layout-digest: $(LAYOUT_DIGEST) $(LEF_DIGEST)

$(LAYOUT_DIGEST) $(FRAME_DIGEST) &: $(FLOW_DIR)/final.def scripts/layout_digest.py scripts/def_layout.py scripts/netlist.py
	$(PYTHON) scripts/layout_digest.py $< $(CELL_LEFS) --spare-prefix=$(SPARE_PREFIX) \
	    --output $(LAYOUT_DIGEST) --listing $(LAYOUT_DIGEST:.digest=.listing) --frame $(FRAME_DIGEST)

$(LEF_DIGEST): $(HANDOFF_DIR)/$(DESIGN).lef scripts/lef_digest.py
	$(PYTHON) scripts/lef_digest.py $< --output $@ --listing $(@:.digest=.listing)

.PHONY: layout-digest
