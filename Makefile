# ------------------------------------------------------------------
# Makefile   synthesis, layout through placement, and checks
# ------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       ?= build/flow
LOGS        := $(BUILD)/logs
DESIGN      := design.json
PYTHON      ?= python3

TOP         ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/modes.tcl flow/scan.tcl flow/checks.tcl
CELL_LEFS   := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
               $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef

SYNTH_DIR   := $(BUILD)/1_synth
NETLIST     := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN   := $(BUILD)/2_floorplan.odb
PDN         := $(BUILD)/3_pdn.odb
PLACED      := $(BUILD)/4_place.odb
PLACED_DEF  := $(BUILD)/4_place.def
EQ_DIR      := $(BUILD)/equivalence

LAYOUT_ENV  := FLOW_OUT=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_THREADS=$(THREADS)

.PHONY: synth floorplan pdn place ci-flow ci-flow-selftest eqcheck early check-floorplan check-floorplan-selftest clean-flow FORCE

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, not new dates.
$(BUILD)/stamps/%.stamp: FORCE
	@mkdir -p $(BUILD)/stamps $(LOGS)
	@$(PYTHON) scripts/stamp.py $@ $(STAMP_INPUTS)

$(BUILD)/stamps/synth.stamp:     STAMP_INPUTS = $(RTL_FILES) $(DESIGN) constraints/func.sdc $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) -top=$(TOP) -threads=$(THREADS)
$(BUILD)/stamps/floorplan.stamp: STAMP_INPUTS = $(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl -threads=$(THREADS)
$(BUILD)/stamps/pdn.stamp:       STAMP_INPUTS = $(FLOORPLAN) $(CONSTRAINTS) $(FLOW_COMMON) flow/pdn.tcl
$(BUILD)/stamps/place.stamp:     STAMP_INPUTS = $(PDN) $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl -threads=$(THREADS)

# Each stage's stamp hashes the result of the stage before.
$(BUILD)/stamps/floorplan.stamp: $(NETLIST)
$(BUILD)/stamps/pdn.stamp:       $(FLOORPLAN)
$(BUILD)/stamps/place.stamp:     $(PDN)

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

synth: $(NETLIST)

$(NETLIST): $(BUILD)/stamps/synth.stamp
	@mkdir -p $(SYNTH_DIR)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/files.f
	@echo "synthesis: $(TOP), log $(SYNTH_DIR)/synth.log"
	@$(call synthesize,$(TOP),$(SYNTH_DIR)/files.f,constraints/func.sdc,$(SYNTH_DIR))
	@$(PYTHON) scripts/unit_cells.py $@ $(CELL_LEFS) | tee $(SYNTH_DIR)/unit_cells.txt

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

floorplan: $(PDN)

$(FLOORPLAN): $(BUILD)/stamps/floorplan.stamp
	@echo "layout: floorplan, log $(LOGS)/2_floorplan.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

pdn: $(PDN)

$(PDN): $(BUILD)/stamps/pdn.stamp
	@echo "layout: power grid, log $(LOGS)/3_pdn.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/pdn.tcl,$(LOGS)/3_pdn.log)

place: $(PLACED)

$(PLACED): $(BUILD)/stamps/place.stamp
	@echo "layout: placement, log $(LOGS)/4_place.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/place.tcl,$(LOGS)/4_place.log)
	@cat $(BUILD)/4_place_slack.txt

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

# The stages stop on an illegal macro, an unconnected supply or an
# untimed endpoint; a constraint that matches nothing only warns there,
# so the logs are searched for it.
ci-flow: place check-floorplan
	@if grep -E $(UNMATCHED) $(LOGS)/2_floorplan.log $(LOGS)/3_pdn.log $(LOGS)/4_place.log $(SYNTH_DIR)/synth.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: PASS"

check-floorplan: $(PLACED)
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(NETLIST) \
	    --settings flow/settings.tcl --lef $(CELL_LEFS)

# The bad case must fail with faults, not pass and not stop unread.
check-floorplan-selftest:
	@set +e; $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def \
	    --netlist tests/cases/bad_floorplan/netlist.v --settings flow/settings.tcl --lef $(CELL_LEFS) \
	    > $(LOGS)/check_floorplan_selftest.log; status=$$?; set -e; \
	cat $(LOGS)/check_floorplan_selftest.log; \
	if [ $$status -ne 1 ]; then echo "selftest: expected exit 1, got $$status"; exit 1; fi; \
	for fault in $$(grep -v "^#" tests/cases/bad_floorplan/expected.txt); do \
	    grep -q "FAULT.*$$fault" $(LOGS)/check_floorplan_selftest.log || { echo "selftest: no fault for $$fault"; exit 1; }; \
	done; echo "check-floorplan-selftest: PASS, the bad case fails as expected"

# The flow's own checks stop on spoilt inputs, and a misspelt port in
# the constraints is found in the log.
ci-flow-selftest: $(PLACED) | $(LOGS)
	@BAD_CONSTRAINTS=tests/cases/bad_constraints/func.sdc $(LAYOUT_ENV) \
	    $(call lay_out,flow/checks_selftest.tcl,$(LOGS)/checks_selftest.log)
	@grep "selftest:" $(LOGS)/checks_selftest.log
	@grep -qE $(UNMATCHED) $(LOGS)/checks_selftest.log || { echo "selftest: the misspelt port went unseen"; exit 1; }
	@echo "ci-flow-selftest: PASS, every check fails on its spoilt input"

$(LOGS):
	@mkdir -p $@

check-floorplan-selftest: | $(LOGS)

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

eqcheck: $(PLACED)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(EQ_DIR)/files.f
	@echo "equivalence: reference, placed netlist and job in $(EQ_DIR)"
	@$(call reference,$(TOP),$(EQ_DIR)/files.f,$(EQ_DIR)/in/reference.v)
	@EQ_DATABASE=$(PLACED) EQ_OUTPUT=$(EQ_DIR)/in/netlist.v $(call lay_out,$(EQ_NETLIST),$(EQ_DIR)/netlist.log)
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(call equivalence_job,$(TOP),$(EQ_DIR))
	@$(call check_equivalence,$(EQ_DIR))
	@echo "equivalence: PASS"

# ------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------

early: $(PLACED)
	signoff run signoff/massasauga_tas.toml --early $(PLACED_DEF)

clean-flow:
	rm -rf $(BUILD)

FORCE:
