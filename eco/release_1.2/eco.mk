# ----------------------------------------------------------------------------
# eco.mk
# The rules of release 1.2's metal-only DONE_LOST ECO, as they stand in the
# Makefile of commit 8f842dc (its sections "ECO sources and synthesis", "ECO
# layout", "ECO testbench", the sign-off target with the ECO beside it and
# "ECO layout views and checks"), kept with the ECO's scripts and patches.
# Nothing includes this file; the paths in it are those of that commit's
# tree, where the rules run (README, section 2).
# ----------------------------------------------------------------------------

# ============================================================================
# ECO sources and synthesis
# ============================================================================

# A functional ECO keeps the released RTL, testbench and model as they are.
# Its changes are patches in eco/, applied to a copy in the build folder, and
# the copy's design description names the patched files. That description is
# written to the project's root, not beside the copy: a release run of the
# sign-off command reads its paths from the description's folder, and other
# runs from the root (run r13).
ECO_DIR         := $(BUILD)/eco
ECO_SRC         := $(ECO_DIR)/src
ECO_FLOW        := $(ECO_DIR)/flow
ECO_PATCHES     := $(sort $(wildcard eco/*.patch))
ECO_DESIGN_JSON := design_eco1.json
ECO_COPIED      := rtl tb model

$(ECO_SRC)/source.sig: $(ECO_PATCHES) $(DESIGN_JSON) $(shell find $(ECO_COPIED) -type f 2>/dev/null) FORCE
	$(call content_stamp)

$(ECO_DESIGN_JSON): $(ECO_SRC)/source.sig
	@rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	@cp -r $(ECO_COPIED) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch -i $(abspath $$patch) || exit 1; \
	done
	$(PYTHON) -c 'import json, sys; \
	    prefix = "$(ECO_SRC)/"; \
	    design = json.load(open("$(DESIGN_JSON)")); \
	    design["files"] = [prefix + name for name in design["files"]]; \
	    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]; \
	    design["model"] = prefix + design["model"]; \
	    json.dump(design, open("$@", "w"), indent=2); print(file=open("$@", "a"))'

eco-source: $(ECO_DESIGN_JSON)

# The patched model's self-test reads the cases where the project keeps them.
eco-model-test: $(ECO_DESIGN_JSON)
	@ln -sfn $(abspath tests) $(ECO_SRC)/tests
	$(PYTHON) $(ECO_SRC)/model/test_model.py

# Synthesis of the patched RTL, with the settings of the released netlist
eco-synth: $(ECO_DESIGN_JSON)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN_JSON)

.PHONY: eco-source eco-model-test eco-synth

# ============================================================================
# ECO layout
# ============================================================================

# The metal-only ECO starts from the routed layout that the frozen scripts
# rebuild, and writes its layout, its table of spare cells and a picture of
# its nets to a folder of its own.
ECO_LAYOUT := $(ECO_DIR)/layout
ECO_SCRIPT := $(FLOW_SCRIPTS)/eco_done_lost.tcl
ECO_FILES  := $(addprefix $(ECO_LAYOUT)/,final.odb final.def final.v spares.rst)

$(ECO_LAYOUT)/eco.sig: $(FLOW_COMMON) $(ECO_SCRIPT) $(FLOW_DIR)/final.odb FORCE
	$(call content_stamp,$(TOOL_VERSIONS) $(THREADS))

$(ECO_FILES) &: $(ECO_LAYOUT)/eco.sig
	@mkdir -p $(ECO_LAYOUT)/logs
	env FLOW_BUILD=$(FLOW_DIR) ECO_BASE=$(FLOW_DIR) ECO_OUT=$(ECO_LAYOUT) DONT_USE_FILE=$(DONT_USE) \
	    FLOW_THREADS=$(THREADS) $(PNR_RUN) $(ECO_SCRIPT) > $(ECO_LAYOUT)/logs/eco.log 2>&1 \
	    || { tail -20 $(ECO_LAYOUT)/logs/eco.log; exit 1; }
	@grep -h "^flow: eco:" $(ECO_LAYOUT)/logs/eco.log | grep -v "^flow: eco: [a-z_]* *[_a-z0-9\\[]*$$" || true
	$(CHECK_CELLS) $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v > $(ECO_LAYOUT)/logs/cells.rpt; \
	    status=$$?; cat $(ECO_LAYOUT)/logs/cells.rpt; exit $$status

$(ECO_LAYOUT)/final.gds.sig: $(ECO_LAYOUT)/final.def $(FLOW_SCRIPTS)/finish.tcl flow/lib/stream.py FORCE
	$(call content_stamp,$(KLAYOUT_VERSION))

$(ECO_LAYOUT)/final.gds: $(ECO_LAYOUT)/final.gds.sig
	env FLOW_BUILD=$(ECO_LAYOUT) GDS_STAGE=final KLAYOUT=$(KLAYOUT) \
	    $(TCLSH) $(FLOW_SCRIPTS)/finish.tcl > $(ECO_LAYOUT)/logs/gds.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_LAYOUT)/logs/gds.log; exit 1; }

# Picture of the ECO's nets and spare cells over the die
$(ECO_LAYOUT)/eco_nets.png: $(ECO_FILES) scripts/eco_picture.py scripts/def_layout.py
	$(KLAYOUT_PYTHON) scripts/eco_picture.py $(ECO_LAYOUT)/final.def $(LAYOUT_LEFS) \
	    --nets $(ECO_LAYOUT)/reports/eco_nets.txt --taken $(ECO_LAYOUT)/spares.rst \
	    --title "Release 1.2: nets of the DONE_LOST ECO" --output $@

# Slack of the paths through the spare cells, on the parasitics of the ECO's
# sign-off run. It reads a finished run, so it is not one of the checks that
# run beside it.
ECO_SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)_eco1

eco-paths: $(ECO_FILES) scripts/eco_paths.tcl
	@mkdir -p $(ECO_DIR)/checks
	env PATHS_DB=$(ECO_LAYOUT)/final.odb PATHS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    PATHS_OUT=$(ECO_DIR)/checks/eco_paths.rst PATHS_RUN=$(RUN) FLOW_THREADS=$(CHECK_THREADS) \
	    $(PNR_RUN) scripts/eco_paths.tcl > $(ECO_DIR)/checks/eco_paths.log 2>&1; status=$$?; \
	    grep -h "^flow: eco paths" $(ECO_DIR)/checks/eco_paths.log; \
	    if [ $$status -ne 0 ]; then tail -5 $(ECO_DIR)/checks/eco_paths.log; exit 1; fi; \
	    cat $(ECO_DIR)/checks/eco_paths.rst

# Passes only when the report fails the same layout with 0.2 ns more hold
# margin than the new paths have.
eco-paths-bad: $(ECO_FILES) scripts/eco_paths.tcl
	$(call expect_failure,$@,env PATHS_DB=$(ECO_LAYOUT)/final.odb PATHS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
	    PATHS_OUT=$(CHECKS_DIR)/eco_paths_bad.rst PATHS_HOLD_MARGIN=0.2 FLOW_THREADS=$(CHECK_THREADS) \
	    $(PNR_RUN) scripts/eco_paths.tcl,eco_paths: FAIL)

eco-layout: $(ECO_FILES) $(ECO_LAYOUT)/final.gds
eco-picture: $(ECO_LAYOUT)/eco_nets.png

.PHONY: eco-layout eco-picture eco-paths eco-paths-bad

# ============================================================================
# ECO testbench
# ============================================================================

# Both targets run the twelve runs on the patched RTL, through the testbench
# makefile with its own folder. eco-bench takes the patched testbench, and
# eco-bench-base the released one, whose runs must pass unchanged.
ECO_BENCH_DIR := $(ECO_DIR)/tb
ECO_RTL_FILES  = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN_JSON)"))["files"]))')

# Runs the testbench makefile: build folder, testbench source.
define eco_bench
	@rtl="$(ECO_RTL_FILES)"; if [ -z "$$rtl" ]; then echo "no RTL files in $(ECO_DESIGN_JSON)"; exit 1; fi; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench BENCH_DIR=$(1) BENCH_RTL="$$rtl" \
	    BENCH_SOURCES='$$(BENCH_MODELS) $$(BENCH_RTL) $(2)'
endef

eco-bench: $(ECO_DESIGN_JSON)
	$(call eco_bench,$(ECO_BENCH_DIR)/patched,$(ECO_SRC)/tb/az_focuser_tb.sv)

eco-bench-base: $(ECO_DESIGN_JSON)
	$(call eco_bench,$(ECO_BENCH_DIR)/released,tb/az_focuser_tb.sv)

.PHONY: eco-bench eco-bench-base

# The whole sign-off runs are long, so they run in the background while the
# views and the own checks are made: release 1.1's layout with its
# configuration, and the ECO's layout with its own, side by side. The feed
# points come first, since both configurations read them.
ECO_CONFIG      := signoff/$(DESIGN)_eco1.toml
ECO_OWN_CHECKS  := eco-handoff eco-own-checks eco-lef-compare eco-gds-layers
ECO_SIGNOFF_LOG := $(CHECKS_DIR)/signoff_eco1.log

signoff: $(FINAL_GDS) $(FINAL_ODB) $(FINAL_DEF) $(FINAL_V) $(SYNTH_NETLIST) $(POWER_SOURCES) \
         $(FLOW_DIR)/final.digest $(ECO_FILES) $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/eco_nets.png eco-synth
	$(start_summary)
	@echo "signoff: running in the background, logs $(CHECKS_DIR)/signoff.log and $(ECO_SIGNOFF_LOG)"
	@failed=0; \
	    $(SIGNOFF) run $(SIGNOFF_ARGS) signoff/$(DESIGN).toml > $(CHECKS_DIR)/signoff.log 2>&1 & signoff_pid=$$!; \
	    $(SIGNOFF) run $(SIGNOFF_ARGS) $(ECO_CONFIG) > $(ECO_SIGNOFF_LOG) 2>&1 & eco_pid=$$!; \
	    $(foreach check,handoff $(OWN_CHECKS) $(TEAM_CHECKS) $(ECO_OWN_CHECKS),$(call run_check,$(check))) \
	    wait $$signoff_pid; signoff_status=$$?; \
	    wait $$eco_pid; eco_status=$$?; \
	    $(call run_check,eco-paths) \
	    verdict=$$(grep -E '^SIGNOFF ' $(CHECKS_DIR)/signoff.log | tail -1); \
	    eco_verdict=$$(grep -E '^SIGNOFF ' $(ECO_SIGNOFF_LOG) | tail -1); \
	    printf '%-28s %-6s %s\n' "signoff run" $$([ $$signoff_status -eq 0 ] && echo pass || echo FAIL) \
	        $(CHECKS_DIR)/signoff.log >> $(CHECKS_DIR)/summary.txt; \
	    printf '%-28s %-6s %s\n' "signoff run, ECO" $$([ $$eco_status -eq 0 ] && echo pass || echo FAIL) \
	        $(ECO_SIGNOFF_LOG) >> $(CHECKS_DIR)/summary.txt; \
	    cat $(CHECKS_DIR)/summary.txt; \
	    echo "$${verdict:-SIGNOFF gave no verdict}"; echo "$${eco_verdict:-SIGNOFF gave no verdict for the ECO}"; \
	    if [ $$signoff_status -ne 0 ] || [ -z "$$verdict" ] || [ $$eco_status -ne 0 ] || [ -z "$$eco_verdict" ]; then \
	        failed=1; fi; \
	    exit $$failed

.PHONY: own-checks own-checks-bad signoff
# ============================================================================
# ECO layout views and checks
# ============================================================================

ECO_HANDOFF := $(ECO_DIR)/handoff
ECO_CHECKS  := $(ECO_DIR)/checks
ECO_LAYOUT_FILES := $(ECO_FILES) $(ECO_LAYOUT)/final.gds

# ----------------------------------------------------------------------------
# Layout digest
# ----------------------------------------------------------------------------

# eco/base_layout.digest is this digest as written from the DEF of release
# run r12. Sign-off compares it with the one of the rebuilt layout.
LAYOUT_DIGEST := $(FLOW_DIR)/final.digest

layout-digest: $(LAYOUT_DIGEST)

$(LAYOUT_DIGEST): $(FLOW_DIR)/final.def scripts/layout_digest.py scripts/def_layout.py scripts/netlist.py
	$(PYTHON) scripts/layout_digest.py $< $(CELL_LEFS) --spare-prefix=$(SPARE_PREFIX) \
	    --output $@ --listing $(@:.digest=.listing)

.PHONY: layout-digest

# ----------------------------------------------------------------------------
# Views and own checks of the ECO layout
# ----------------------------------------------------------------------------

# The rules of the base views and checks run in a make of their own on the
# ECO layout, with every folder moved into build/eco. The feed points go to
# the ECO checks as well, so the committed file stays as released.
ECO_MAKE = $(MAKE) --no-print-directory FINAL_DIR=$(ECO_LAYOUT) HANDOFF_DIR=$(ECO_HANDOFF) CHECKS_DIR=$(ECO_CHECKS) \
               POWER_SOURCES=$(ECO_CHECKS)/$(notdir $(POWER_SOURCES))

# The x-propagation run takes the patched RTL. The file list is given, not the
# ECO's design description, whose own rule would then depend on itself.

eco-handoff: $(ECO_LAYOUT_FILES)
	$(ECO_MAKE) handoff

eco-handoff-readback: $(ECO_LAYOUT_FILES)
	$(ECO_MAKE) handoff-readback

eco-port-timing: $(ECO_LAYOUT_FILES)
	$(ECO_MAKE) port-timing

# The patched RTL goes to the x-propagation run alone: given to the whole
# make, it would resynthesize and rebuild the released layout.
eco-own-checks: $(ECO_LAYOUT_FILES) $(ECO_DESIGN_JSON)
	$(ECO_MAKE) own-checks TEAM_CHECKS=eco-check-cells \
	    OWN_CHECKS="$(filter-out mutant-proofs xprop,$(OWN_CHECKS)) eco-xprop"

eco-xprop: $(ECO_DESIGN_JSON)
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-xprop: no RTL files in $(ECO_DESIGN_JSON)"; exit 1; }
	$(MAKE) --no-print-directory xprop RTL_FILES="$(ECO_RTL_FILES)" DESIGN_JSON=$(ECO_DESIGN_JSON)

eco-check-cells: $(APPROVED) $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v
	$(CHECK_CELLS) $(ECO_LAYOUT)/final.def $(ECO_LAYOUT)/final.v

.PHONY: eco-handoff eco-handoff-readback eco-port-timing eco-own-checks eco-xprop eco-check-cells

# ----------------------------------------------------------------------------
# Abstract against release 1.1
# ----------------------------------------------------------------------------

# The base abstract and GDS are read where they lie and not made, so that no
# ECO target rebuilds the base layout. make handoff writes the base abstract.
BASE_LEF    := $(BUILD)/handoff/$(DESIGN).lef
ECO_LEF     := $(ECO_HANDOFF)/$(DESIGN).lef
ECO_LEF_BAD := $(ECO_CHECKS)/lef_bad/$(DESIGN).lef

# Compares an abstract with the base one: abstract, file of the differences.
define lef_compare
test -s $(BASE_LEF) || { echo "lef-compare: FAIL: no $(BASE_LEF), which make handoff writes"; exit 1; }; \
diff -u $(BASE_LEF) $(1) > $(2); status=$$?; head -40 $(2); \
if [ $$status -ne 0 ]; then echo "lef-compare: FAIL: $(1) differs from $(BASE_LEF)"; exit 1; fi; \
echo "lef-compare: PASS, $(1) equals $(BASE_LEF)"
endef

eco-lef-compare: $(ECO_LAYOUT_FILES)
	$(ECO_MAKE) $(ECO_LEF)
	@mkdir -p $(ECO_CHECKS)
	@$(call lef_compare,$(ECO_LEF),$(ECO_CHECKS)/lef_compare.diff)

# A copy of the base abstract with the first pin moved east by 0.48 um, one site
MOVE_FIRST_PIN := /^  PIN / { pin = 1 } \
                  pin && !moved && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; moved = 1 } \
                  { print }

eco-lef-compare-bad: CHECKS_DIR = $(ECO_CHECKS)
eco-lef-compare-bad:
	@mkdir -p $(dir $(ECO_LEF_BAD))
	awk '$(MOVE_FIRST_PIN)' $(BASE_LEF) > $(ECO_LEF_BAD)
	$(call expect_failure,$@,$(call lef_compare,$(ECO_LEF_BAD),$(ECO_LEF_BAD:.lef=.diff)),lef-compare: FAIL: .* differs)

.PHONY: eco-lef-compare eco-lef-compare-bad

# ----------------------------------------------------------------------------
# GDS layers against release 1.1
# ----------------------------------------------------------------------------

# A metal-only ECO may change Metal1 to Metal5 and the vias between them, in
# every datatype, and no other layer.
ECO_LAYERS  := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
BASE_GDS    := $(FLOW_DIR)/final.gds
ECO_GDS_BAD := $(ECO_CHECKS)/gds_bad/final_activ.gds

GDS_LAYER_DIFF = $(KLAYOUT_PYTHON) scripts/gds_layer_diff.py --lyp $(KIT_LYP) $(addprefix --allow ,$(ECO_LAYERS)) \
                     --processes $(CHECK_THREADS)

eco-gds-layers: $(ECO_LAYOUT)/final.gds scripts/gds_layer_diff.py
	@mkdir -p $(ECO_CHECKS)
	$(GDS_LAYER_DIFF) $(BASE_GDS) $< --output $(ECO_CHECKS)/gds_layers.rst

# The bad input is a copy of the base GDS with one Metal2 shape moved and a
# square added on Activ in the keep-out.
$(ECO_GDS_BAD): $(BASE_GDS) tests/cases/eco_layer_change.py
	@mkdir -p $(@D)
	$(KLAYOUT_PYTHON) tests/cases/eco_layer_change.py $(BASE_GDS) $@

eco-gds-layers-bad: CHECKS_DIR = $(ECO_CHECKS)
eco-gds-layers-bad: $(ECO_GDS_BAD) scripts/gds_layer_diff.py
	$(call expect_failure,$@,$(GDS_LAYER_DIFF) $(BASE_GDS) $(ECO_GDS_BAD) \
	    --output $(ECO_CHECKS)/gds_layers_bad.rst,gds-layers: FAIL: Activ.drawing (1/0) differs)

.PHONY: eco-gds-layers eco-gds-layers-bad
