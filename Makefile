# ------------------------------------------------------------------
# Makefile   synthesis, layout through placement, and checks
# ------------------------------------------------------------------

# Threshold flavours of the cells in the layout: the grade adds SL.
CELL_FLAVORS ?= L R

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD       ?= build/flow
FLOW_BUILD  := build/flow
LOGS        := $(BUILD)/logs
DESIGN      := design.json
PYTHON      ?= python3

TOP         ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["top"])')
RTL_FILES   ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')

# The core period in ps, which constraints/func.sdc reads, and the
# grade's own layout settings (flow/settings.tcl sources them last).
# Releases 1.0 and 1.1 run at 1176 ps with no grade settings.
export CORE_PERIOD_PS ?= 1176
export FLOW_GRADE     ?=
export FLOW_VARIANT   ?=
# A variant's settings file may source a base file, which counts too.
export FLOW_VARIANT_BASE ?=
GRADE_STAMP := -period=$(CORE_PERIOD_PS) $(FLOW_GRADE) $(FLOW_VARIANT_BASE) $(FLOW_VARIANT)
SIGNOFF_CONFIG ?= signoff/massasauga_tas.toml
# A grade's floorplan takes outline, regions, macros and pins from the
# layout folder that FLOW_REFERENCE names.
export FLOW_REFERENCE ?=
REFERENCE_FILES := $(if $(FLOW_REFERENCE),$(FLOW_REFERENCE)/2_floorplan.def $(FLOW_REFERENCE)/2_regions.txt)

CONSTRAINTS := constraints/func.sdc constraints/shift.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl flow/modes.tcl flow/scan.tcl flow/checks.tcl $(GRADE_STAMP)
FLOW_LATE   := flow/skew.tcl flow/reports.tcl
CELL_LEFS   := $(foreach flavor,$(CELL_FLAVORS),$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef

SYNTH_DIR   := $(BUILD)/1_synth
NETLIST     := $(SYNTH_DIR)/$(TOP).v
FLOORPLAN   := $(BUILD)/2_floorplan.odb
PDN         := $(BUILD)/3_pdn.odb
PLACED      := $(BUILD)/4_place.odb
PLACED_DEF  := $(BUILD)/4_place.def
CTS_DB      := $(BUILD)/5_cts.odb
ROUTED      := $(BUILD)/6_route.odb
ECO_DB      := $(BUILD)/7_eco.odb
FINAL       := $(BUILD)/final.odb
FINAL_DEF   := $(BUILD)/final.def
FINAL_GDS   := $(BUILD)/final.gds
VIEWS       := $(BUILD)/views
VIEW_CORNERS:= slow typical fast
PICTURE     ?= $(BUILD)/layout.png
SIGNOFF_OUT ?= build/signoff/massasauga_tas
# --record renews runs/signoff.csv after a whole run.
SIGNOFF_ARGS ?=
EQ_DIR      := $(BUILD)/equivalence

LAYOUT_ENV  := FLOW_OUT=$(BUILD) FLOW_NETLIST=$(NETLIST) FLOW_THREADS=$(THREADS) FLOW_TREE_OPTIONS="$(TREE_OPTIONS)"

.PHONY: synth floorplan pdn place cts route eco final views paths gds picture signoff ci-flow ci-flow-selftest equivalence equivalence-final early check-floorplan check-floorplan-selftest clean-flow FORCE

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# A stamp holds the hash of a stage's inputs and is rewritten only when
# that hash changes, so a stage reruns on new content, not new dates.
$(BUILD)/stamps/%.stamp: FORCE
	@mkdir -p $(BUILD)/stamps $(LOGS)
	@$(PYTHON) scripts/stamp.py $@ $(STAMP_INPUTS)

$(BUILD)/stamps/synth.stamp:     STAMP_INPUTS = $(RTL_FILES) $(DESIGN) constraints/func.sdc $(SYNTH_SCRIPT) $(SYNTH_LIBS) $(SYNTH_LEFS) -top=$(TOP) -threads=$(THREADS) $(GRADE_STAMP)
$(BUILD)/stamps/floorplan.stamp: STAMP_INPUTS = $(NETLIST) $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl -threads=$(THREADS) $(REFERENCE_FILES)
$(BUILD)/stamps/pdn.stamp:       STAMP_INPUTS = $(FLOORPLAN) $(CONSTRAINTS) $(FLOW_COMMON) flow/pdn.tcl
$(BUILD)/stamps/place.stamp:     STAMP_INPUTS = $(PDN) $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/spares.tcl -threads=$(THREADS)
$(BUILD)/stamps/cts.stamp:       STAMP_INPUTS = $(PLACED) $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_LATE) flow/cts.tcl flow/cts_hold.tcl flow/cts_finish.tcl tools/tools.mk -threads=$(THREADS)
$(BUILD)/stamps/route.stamp:     STAMP_INPUTS = $(CTS_DB) $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_LATE) flow/route.tcl -threads=$(THREADS)
$(BUILD)/stamps/eco.stamp:       STAMP_INPUTS = $(ROUTED) $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_LATE) flow/eco.tcl -threads=$(THREADS)
$(BUILD)/stamps/final.stamp:     STAMP_INPUTS = $(ECO_DB) $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_LATE) flow/final.tcl -threads=$(THREADS)
$(BUILD)/stamps/views.stamp:     STAMP_INPUTS = $(FINAL) $(CONSTRAINTS) flow/settings.tcl flow/checks.tcl flow/views.tcl $(GRADE_STAMP) $(addprefix -corner=,$(VIEW_CORNERS)) \
                                 $(addprefix -mode=,$(VIEW_MODES)) $(addprefix -abstract=,$(VIEW_ABSTRACT_LAYERS))
$(BUILD)/stamps/gds.stamp:       STAMP_INPUTS = $(FINAL_DEF) scripts/gds_merge.py

# Each stage's stamp hashes the result of the stage before.
$(BUILD)/stamps/floorplan.stamp: $(NETLIST)
$(BUILD)/stamps/pdn.stamp:       $(FLOORPLAN)
$(BUILD)/stamps/place.stamp:     $(PDN)
$(BUILD)/stamps/cts.stamp:       $(PLACED)
$(BUILD)/stamps/route.stamp:     $(CTS_DB)
$(BUILD)/stamps/eco.stamp:       $(ROUTED)
$(BUILD)/stamps/final.stamp:     $(ECO_DB)
$(BUILD)/stamps/views.stamp:     $(FINAL)
$(BUILD)/stamps/gds.stamp:       $(FINAL)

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

cts: $(CTS_DB)

$(CTS_DB): $(BUILD)/stamps/cts.stamp
	@echo "layout: clock trees, log $(LOGS)/5_cts.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/cts.tcl,$(LOGS)/5_cts.log)
	@$(LAYOUT_ENV) $(call lay_out,flow/cts_hold.tcl,$(LOGS)/5_cts_hold.log)
	@cat $(BUILD)/5_cts_slack.txt $(BUILD)/5_cts_skew.txt

route: $(ROUTED)

$(ROUTED): $(BUILD)/stamps/route.stamp
	@echo "layout: routing, log $(LOGS)/6_route.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/route.tcl,$(LOGS)/6_route.log)
	@cat $(BUILD)/6_1_groute_slack.txt $(BUILD)/6_route_slack.txt
	@grep "^route:" $(LOGS)/6_route.log

eco: $(ECO_DB)

$(ECO_DB): $(BUILD)/stamps/eco.stamp
	@echo "layout: ECO on the routed layout, log $(LOGS)/7_eco.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/eco.tcl,$(LOGS)/7_eco.log)
	@cat $(BUILD)/7_eco_slack.txt $(BUILD)/7_eco_skew.txt
	@grep "^eco:" $(LOGS)/7_eco.log

final: $(FINAL)

ifeq ($(FLOW_METAL_EDITS),)
$(FINAL): $(BUILD)/stamps/final.stamp
	@echo "layout: fill and final views, log $(LOGS)/8_final.log"
	@$(LAYOUT_ENV) $(call lay_out,flow/final.tcl,$(LOGS)/8_final.log)
	@cat $(BUILD)/final_slack.txt $(BUILD)/final_cells.txt
else
# A metal-only release takes the final database of FLOW_ECO_START after
# the edit list, and runs no other stage.
$(BUILD)/stamps/metal_eco.stamp: FORCE
	@mkdir -p $(BUILD)/stamps $(LOGS)
	@$(PYTHON) scripts/stamp.py $@ $(addprefix $(FLOW_ECO_START)/,final.odb final.def final.spef) $(FLOW_METAL_EDITS) \
	    flow/metal_eco.tcl flow/metal_route.tcl scripts/held_wires.py scripts/def_wire_diff.py $(CONSTRAINTS) $(FLOW_COMMON) \
	    $(addprefix -layer=,$(FLOW_METAL_LAYERS)) -threads=$(ECO_THREADS)

$(FINAL): $(BUILD)/stamps/metal_eco.stamp
	@for file in final.odb final.def final.spef; do \
	    [ -f $(FLOW_ECO_START)/$$file ] || { echo "layout: FAIL, no $(FLOW_ECO_START)/$$file to start from"; exit 1; }; \
	done
	@rm -rf $(BUILD)/start && mkdir -p $(BUILD)/start $(LOGS)
	@cp $(addprefix $(FLOW_ECO_START)/,final.odb final.def final.spef) $(BUILD)/start/
	@cp $(FLOW_ECO_START)/2_floorplan.def $(BUILD)/2_floorplan.def
	@echo "layout: metal-only ECO $(FLOW_METAL_EDITS) on $(FLOW_ECO_START)/final.odb, logs $(LOGS)/metal_*.log"
	@ECO_PHASE=edit ECO_START=$(BUILD)/start ECO_EDITS=$(FLOW_METAL_EDITS) FLOW_OUT=$(BUILD) FLOW_THREADS=$(ECO_THREADS) \
	    $(call lay_out,flow/metal_eco.tcl,$(LOGS)/metal_eco_edit.log)
	@grep "^metal-eco:" $(LOGS)/metal_eco_edit.log
	@$(PYTHON) scripts/held_wires.py hold --def $(BUILD)/eco_open.def --tech-lef $(TECH_LEF) --open $(BUILD)/eco_open.txt \
	    --out $(BUILD)/eco_held.def
	@ECO_LAYERS="$(FLOW_METAL_LAYERS)" FLOW_OUT=$(BUILD) FLOW_THREADS=$(ECO_THREADS) \
	    $(call lay_out,flow/metal_route.tcl,$(LOGS)/metal_route.log)
	@$(PYTHON) scripts/held_wires.py splice --design $(BUILD)/eco_open.def --routed $(BUILD)/eco_routed.def \
	    --open $(BUILD)/eco_open.txt --out $(BUILD)/eco_spliced.def
	@ECO_PHASE=finish ECO_START=$(BUILD)/start ECO_EDITS=$(FLOW_METAL_EDITS) FLOW_OUT=$(BUILD) FLOW_THREADS=$(ECO_THREADS) \
	    $(call lay_out,flow/metal_eco.tcl,$(LOGS)/metal_eco.log)
	@grep "^metal-eco:" $(LOGS)/metal_eco.log
	@paste $(BUILD)/eco_before.txt $(BUILD)/final_slack.txt
	@$(PYTHON) scripts/def_wire_diff.py --start $(FLOW_ECO_START)/final.def --final $(BUILD)/final.def \
	    --touched $(BUILD)/eco_touched.txt --fail-untouched > $(BUILD)/eco_wires.txt || { tail -3 $(BUILD)/eco_wires.txt; exit 1; }
	@sed -n '/^layer /,$$p' $(BUILD)/eco_wires.txt
endif

$(FINAL_DEF): $(FINAL)

# Each corner's timing view comes from a session of its own, and so
# does each mode's. The functional session of a corner writes its
# parasitics, and with abstract layers set, the LEF abstract too.
VIEW_MODES           ?= func
VIEW_ABSTRACT_LAYERS ?=
VIEW_THREADS         ?= $(THREADS)

# $(call view_name,MODE): file name stem of the mode's Liberty views
view_name = massasauga_tas$(if $(filter-out func,$(1)),_$(1))

views: $(BUILD)/stamps/views.done

$(BUILD)/stamps/views.done: $(BUILD)/stamps/views.stamp
	@for corner in $(VIEW_CORNERS); do \
	    for mode in $(VIEW_MODES); do \
	        if [ $$mode = func ]; then label=views; log=$(LOGS)/9_views_$$corner.log; \
	        else label="$$mode views"; log=$(LOGS)/9_views_$${mode}_$$corner.log; fi; \
	        echo "layout: $$label at the $$corner corner, log $$log"; \
	        VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_MODES="$(VIEW_MODES)" VIEW_ABSTRACT_LAYERS="$(VIEW_ABSTRACT_LAYERS)" \
	            $(LAYOUT_ENV) FLOW_THREADS=$(VIEW_THREADS) $(call lay_out,flow/views.tcl,$$log); \
	    done; \
	done
	@touch $@

# Worst path of each class, the paths each offset serves and the hold
# buffers by cause, one corner a session.
paths: $(BUILD)/paths/hold_classes_fast.txt

$(BUILD)/paths/hold_classes_fast.txt: $(FINAL) flow/path_report.tcl flow/skew.tcl flow/scan.tcl flow/checks.tcl flow/settings.tcl $(CONSTRAINTS)
	@for corner in slow typical fast; do \
	    echo "layout: paths at the $$corner corner, log $(LOGS)/10_paths_$$corner.log"; \
	    PATHS_CORNER=$$corner $(LAYOUT_ENV) $(call lay_out,flow/path_report.tcl,$(LOGS)/10_paths_$$corner.log); \
	done
	@cat $(BUILD)/paths/offsets_slow.txt $(BUILD)/paths/offsets_fast.txt $@

# Each view against the flat block it stands for. The block, and a top
# that holds one instance of the view, are timed in sessions of their
# own at each corner and in each mode, then every port arc, the clock
# latency and the pins are compared. The functional results lie in
# VIEW_CHECK and those of another mode in a folder of its name below.
# With abstract layers set, the abstract's obstructions on them and its
# pins are also compared with the GDS. The check judges the views as
# they stand and never rebuilds them.
.PHONY: view-check view-check-selftest

VIEW_CHECK := $(BUILD)/view_check
LAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(call view_sessions,VIEWS,FOLDER,CORNERS,MODE): a session that stops
# leaves its result without the end line, which the verdict reads as
# not run.
define view_sessions
for corner in $(3); do \
    echo "view-check: flat block and $(4) view at the $$corner corner, logs in $(2)"; \
    $(PYTHON) scripts/view_check.py top --lib $(1)/massasauga_tas$$( [ $(4) = func ] || echo _$(4) )_$$corner.lib \
        --out $(2)/top_$$corner.v || continue; \
    for side in flat top; do \
        ( FLOW_OUT=$(BUILD) FLOW_THREADS=$(CHECK_THREADS) VIEW_CORNER=$$corner VIEW_MODE=$(4) VIEW_SIDE=$$side VIEW_DIR=$(1) \
          VIEW_RESULT=$(2)/$${side}_$$corner.txt VIEW_TOP=$(2)/top_$$corner.v VIEW_FLAT=$(2)/flat_$$corner.txt \
          $(call lay_out,flow/view_check.tcl,$(2)/$${side}_$$corner.log) ) || true; \
    done; \
done
endef

# $(call view_abstract,LEF,LOG): the abstract against the GDS
define view_abstract
$(PYTHON_KLAYOUT) scripts/view_check.py abstract --lef $(1) --gds $(FINAL_GDS) --tech $(LAYOUT_TECH) \
    --layers $(VIEW_ABSTRACT_LAYERS) > $(2)
endef

view-check:
	@rm -rf $(VIEW_CHECK) && mkdir -p $(VIEW_CHECK)
	@status=0; \
	for mode in $(VIEW_MODES); do \
	    folder=$(VIEW_CHECK)$$( [ $$mode = func ] || echo /$$mode ); \
	    mkdir -p $$folder; \
	    $(call view_sessions,$(VIEWS),$$folder,$(VIEW_CORNERS),$$mode); \
	    $(PYTHON) scripts/view_check.py judge --mode $$mode --views $(VIEWS) --results $$folder \
	        --corners $(VIEW_CORNERS) | tee $$folder/verdict.txt || status=1; \
	done; \
	if [ -n "$(VIEW_ABSTRACT_LAYERS)" ]; then \
	    $(call view_abstract,$(VIEWS)/massasauga_tas.lef,$(VIEW_CHECK)/abstract.txt) || status=1; \
	    cat $(VIEW_CHECK)/abstract.txt; \
	fi; \
	exit $$status

# Each case spoils a copy of the typical views, and the check must fail
# on it with the complaint that the case names. A views_shift case is
# judged in the shift mode, and a views_abstract case against the GDS,
# where the release has such views.
VIEW_CASES     := $(filter-out tests/cases/views_shift_% tests/cases/views_abstract_%,$(wildcard tests/cases/views_*)) \
                  $(if $(filter shift,$(VIEW_MODES)),$(wildcard tests/cases/views_shift_*))
ABSTRACT_CASES := $(if $(VIEW_ABSTRACT_LAYERS),$(wildcard tests/cases/views_abstract_*))

view-check-selftest:
	@rm -rf $(VIEW_CHECK)_selftest
	@for case in $(VIEW_CASES); do \
	    folder=$(VIEW_CHECK)_selftest/$$(basename $$case); \
	    mode=$$(case $$case in *views_shift_*) echo shift ;; *) echo func ;; esac); \
	    echo "view-check-selftest: $$case"; \
	    mkdir -p $$folder/views; \
	    cp $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(call view_name,$(mode))_typical.lib) $(VIEWS)/massasauga_tas.lef $$folder/views/; \
	    $(PYTHON) $$case/spoil.py $$folder/views; \
	    $(call view_sessions,$$folder/views,$$folder,typical,$$mode); \
	    set +e; $(PYTHON) scripts/view_check.py judge --mode $$mode --views $$folder/views --results $$folder \
	        --corners typical > $$folder/verdict.txt; status=$$?; set -e; \
	    grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/verdict.txt || true; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	done
	@for case in $(ABSTRACT_CASES); do \
	    folder=$(VIEW_CHECK)_selftest/$$(basename $$case); \
	    echo "view-check-selftest: $$case"; \
	    mkdir -p $$folder/views; \
	    cp $(VIEWS)/massasauga_tas.lef $$folder/views/; \
	    $(PYTHON) $$case/spoil.py $$folder/views; \
	    set +e; $(call view_abstract,$$folder/views/massasauga_tas.lef,$$folder/verdict.txt); status=$$?; set -e; \
	    grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/verdict.txt || true; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	done; echo "view-check-selftest: PASS, every spoilt view fails"

# ------------------------------------------------------------------
# GDS and picture
# ------------------------------------------------------------------

CELL_GDS    := $(foreach flavor,$(CELL_FLAVORS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)
TECH_LEF    := $(LEF_DIR)/asap7_tech_1x_201209.lef
PYTHON_KLAYOUT ?= $(or $(PYTHON_EXE),python3)

gds: $(FINAL_GDS)

# The SRAM abstracts have no layout and stay empty cells.
$(FINAL_GDS): $(BUILD)/stamps/gds.stamp
	@echo "gds: merging $(FINAL_DEF) with the cell layouts"
	@$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram7_*' --out $@

picture: $(PICTURE)

# Cells by unit region of the settings, macros by role, pins by group.
$(PICTURE): $(FINAL_DEF) scripts/picture.py flow/settings.tcl
	@$(PYTHON_KLAYOUT) scripts/picture.py --def $(FINAL_DEF) --settings flow/settings.tcl --lef $(CELL_LEFS) \
	    --out $@ > $(LOGS)/picture.log 2>&1 || { tail -5 $(LOGS)/picture.log; exit 1; }
	@tail -1 $(LOGS)/picture.log

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Every stage is rebuilt as its inputs ask, then the whole sign-off run
# and the project's own checks follow, for release 1.0 and then for the
# release 1.1 ECO on it. Each runs even when another fails, any failure
# fails the target, and both verdicts are printed at the end.
OWN_CHECKS := check-targets scan-sim xprop-sim view-check
# The grade's LEF pins, outline, rows and macro places must also equal
# those of release 1.0. Release 1.3 adds its spare check.
GRADE_OWN_CHECKS := $(OWN_CHECKS) lef-pins check-floorplan
SPARES_OWN_CHECKS := $(GRADE_OWN_CHECKS) spare-check
# Release 1.4 keeps the 1.3 placement, which the frozen check holds, and
# proves its routed netlist equal to its RTL.
METAL_OWN_CHECKS := $(OWN_CHECKS) lef-pins spare-check equivalence-final
# Release 1.5 is laid out anew as 1.3 was, and takes the 1.3 checks.
POWER_OWN_CHECKS := $(SPARES_OWN_CHECKS)

signoff: $(FINAL_GDS) views paths eco-ready grade-gds grade-views grade-paths spares-gds spares-views spares-paths \
         metal-synth metal-gds metal-views metal-paths power-gds power-views power-paths
	@start=$$(date +%s); status=0; failed=""; eco_failed=""; grade_failed=""; spares_failed=""; metal_failed=""; power_failed=""; \
	signoff run signoff/massasauga_tas.toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(SIGNOFF_OUT) > $(BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(BUILD)/paths/signoff_paths.txt; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || { status=1; failed="$$failed $$check"; }; done; \
	signoff run signoff/massasauga_tas_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(ECO_BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(ECO_SIGNOFF_OUT) > $(ECO_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(ECO_BUILD)/paths/signoff_paths.txt; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || { status=1; eco_failed="$$eco_failed $$check"; }; done; \
	signoff run $(GRADE_SIGNOFF) --out $(GRADE_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(GRADE_BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(GRADE_SIGNOFF_OUT) > $(GRADE_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(GRADE_BUILD)/paths/signoff_paths.txt; \
	for check in $(GRADE_OWN_CHECKS); do $(MAKE) --no-print-directory grade-$$check || { status=1; grade_failed="$$grade_failed $$check"; }; done; \
	signoff run $(SPARES_SIGNOFF) --out $(SPARES_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(SPARES_BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(SPARES_SIGNOFF_OUT) > $(SPARES_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(SPARES_BUILD)/paths/signoff_paths.txt; \
	for check in $(SPARES_OWN_CHECKS); do $(MAKE) --no-print-directory spares-$$check || { status=1; spares_failed="$$spares_failed $$check"; }; done; \
	signoff run $(METAL_SIGNOFF) --out $(METAL_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(METAL_BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(METAL_SIGNOFF_OUT) > $(METAL_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(METAL_BUILD)/paths/signoff_paths.txt; \
	for check in $(METAL_OWN_CHECKS); do $(MAKE) --no-print-directory metal-$$check || { status=1; metal_failed="$$metal_failed $$check"; }; done; \
	signoff run $(POWER_SIGNOFF) --out $(POWER_SIGNOFF_OUT) $(SIGNOFF_ARGS) | tee $(POWER_BUILD)/signoff.log || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(POWER_SIGNOFF_OUT) > $(POWER_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(POWER_BUILD)/paths/signoff_paths.txt; \
	for check in $(POWER_OWN_CHECKS); do $(MAKE) --no-print-directory power-$$check || { status=1; power_failed="$$power_failed $$check"; }; done; \
	echo "release 1.0: $$(tail -1 $(BUILD)/signoff.log); own checks $${failed:+FAIL:}$${failed:-pass}"; \
	echo "release 1.1 ECO: $$(tail -1 $(ECO_BUILD)/signoff.log); own checks $${eco_failed:+FAIL:}$${eco_failed:-pass}"; \
	echo "release 1.2 (1 GHz grade): $$(tail -1 $(GRADE_BUILD)/signoff.log); own checks $${grade_failed:+FAIL:}$${grade_failed:-pass}"; \
	echo "release 1.3 (spare cells): $$(tail -1 $(SPARES_BUILD)/signoff.log); own checks $${spares_failed:+FAIL:}$${spares_failed:-pass}"; \
	echo "release 1.4 (cancel, metal-only): $$(tail -1 $(METAL_BUILD)/signoff.log); own checks $${metal_failed:+FAIL:}$${metal_failed:-pass}"; \
	echo "release 1.5 (gated macro clocks): $$(tail -1 $(POWER_BUILD)/signoff.log); own checks $${power_failed:+FAIL:}$${power_failed:-pass}"; \
	for def in $(FINAL_DEF) $(ECO_FINAL_DEF) $(GRADE_BUILD)/final.def $(SPARES_BUILD)/final.def $(METAL_BUILD)/final.def \
	           $(POWER_BUILD)/final.def; do md5sum $$def; done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min $$(( ($$(date +%s) - start) % 60 )) s"; \
	exit $$status

# ------------------------------------------------------------------
# CI
# ------------------------------------------------------------------

# The stages stop on an illegal macro, an unconnected supply, an
# untimed endpoint or a loaded net without parasitics; a constraint
# that matches nothing only warns there, so the logs are searched for
# it.
ci-flow: place check-floorplan
	@if grep -E $(UNMATCHED) $(LOGS)/2_floorplan.log $(LOGS)/3_pdn.log $(LOGS)/4_place.log $(SYNTH_DIR)/synth.log; then \
	    echo "ci-flow: a constraint matches nothing"; exit 1; fi
	@echo "ci-flow: PASS"

check-floorplan: $(PLACED)
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(NETLIST) \
	    --settings flow/settings.tcl --lef $(CELL_LEFS) $(if $(FLOW_REFERENCE),--reference $(FLOW_REFERENCE)/2_floorplan.def) \
	    $(if $(SCAN_UNCHAINED),--unchained '$(SCAN_UNCHAINED)')

# The bad case must fail with faults, not pass and not stop unread.
check-floorplan-selftest:
	@set +e; $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def \
	    --netlist tests/cases/bad_floorplan/netlist.v --settings flow/settings.tcl --lef $(CELL_LEFS) \
	    > $(LOGS)/check_floorplan_selftest.log; status=$$?; set -e; \
	cat $(LOGS)/check_floorplan_selftest.log; \
	if [ $$status -ne 1 ]; then echo "selftest: expected exit 1, got $$status"; exit 1; fi; \
	for fault in $$(grep -v "^#" tests/cases/bad_floorplan/expected.txt); do \
	    grep -q "FAULT.*$$fault" $(LOGS)/check_floorplan_selftest.log || { echo "selftest: no fault for $$fault"; exit 1; }; \
	done
	@set +e; $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan/placed.def \
	    --netlist tests/cases/bad_floorplan/netlist.v --settings flow/settings.tcl --lef $(CELL_LEFS) \
	    --reference tests/cases/bad_floorplan_reference/reference.def > $(LOGS)/check_floorplan_reference.log; \
	status=$$?; set -e; cat $(LOGS)/check_floorplan_reference.log; \
	$(call expect_failure,$(LOGS)/check_floorplan_reference.log,tests/cases/bad_floorplan_reference)
	@echo "check-floorplan-selftest: PASS, the bad cases fail as expected"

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

equivalence: $(PLACED)
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(EQ_DIR)/files.f
	@echo "equivalence: reference, placed netlist and job in $(EQ_DIR)"
	@$(call reference,$(TOP),$(EQ_DIR)/files.f,$(EQ_DIR)/in/reference.v)
	@EQ_DATABASE=$(PLACED) EQ_OUTPUT=$(EQ_DIR)/in/netlist.v $(call lay_out,$(EQ_NETLIST),$(EQ_DIR)/netlist.log)
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(call equivalence_job,$(TOP),$(EQ_DIR))
	@$(call check_equivalence,$(EQ_DIR))
	@echo "equivalence: PASS"

# The routed netlist of a metal-only release, which was not laid out
# from its own synthesis, against its RTL. The synthesis stages serve
# as hints only.
equivalence-final: $(FINAL)
	@rm -rf $(EQ_DIR)_final && mkdir -p $(EQ_DIR)_final/in
	@printf '%s\n' $(abspath $(RTL_FILES)) > $(EQ_DIR)_final/files.f
	@echo "equivalence: reference, final netlist and job in $(EQ_DIR)_final"
	@$(call reference,$(TOP),$(EQ_DIR)_final/files.f,$(EQ_DIR)_final/in/reference.v)
	@EQ_DATABASE=$(FINAL) EQ_OUTPUT=$(EQ_DIR)_final/in/netlist.v $(call lay_out,$(EQ_NETLIST),$(EQ_DIR)_final/netlist.log)
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)_final/in/stages
	@$(call equivalence_job,$(TOP),$(EQ_DIR)_final)
	@$(call check_equivalence,$(EQ_DIR)_final)
	@echo "equivalence: PASS"

# ------------------------------------------------------------------
# Early sign-off
# ------------------------------------------------------------------

early: $(PLACED)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF)

clean-flow:
	rm -rf $(BUILD)

FORCE:

# ------------------------------------------------------------------
# Own sign-off scripts
# ------------------------------------------------------------------

# These judge the layout as it stands and never rebuild it, and each
# one that finds no input fails as not run.
.PHONY: bench bench-selftest scan-sim scan-sim-selftest xprop-sim xprop-sim-selftest catchup catchup-selftest check-targets check-targets-selftest

CHECK_THREADS := 4
CHECK_LEFS    := $(CELL_LEFS) $(filter-out $(CELL_LEFS),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef)

# $(call expect_failure,LOG,CASE): the run, whose exit status is in
# $$status, must have failed, and LOG must match every line of the
# case's expected.txt.
define expect_failure
if [ $$status -ne 1 ]; then echo "selftest: $(2) gave status $$status, not 1"; exit 1; fi; \
grep -v '^#' $(2)/expected.txt | while read -r pattern; do \
    grep -qE -- "$$pattern" $(1) || { echo "selftest: $(2) printed nothing like '$$pattern'"; exit 1; }; \
done
endef

# Scan shift

SCAN_DIR      := $(BUILD)/scan_sim
SCAN_DATABASE ?= $(or $(lastword $(wildcard $(PLACED) $(BUILD)/5_cts.odb $(BUILD)/final.odb)),$(PLACED))
SCAN_REPORT   ?= $(LOGS)/4_place.log
SCAN_SOURCES  := sim/scan_shift_tb.sv sim/cells/clock_gates.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv

# $(call scan_shift,DATABASE,FOLDER,EDIT): netlist, cell models, chain
# trace and shift run, ahead of the verdict
define scan_shift
rm -rf $(2) && mkdir -p $(2) && \
{ [ -f "$(1)" ] || { echo "scan-sim: FAIL, not run: no layout database '$(1)'"; exit 1; }; } && \
$(call write_netlist,$(1),$(2)/netlist.v,$(3)) && \
$(call cell_models,$(2)/cells.v) && \
$(PYTHON) scripts/scan_sim.py prepare --netlist $(2)/netlist.v --report $(SCAN_REPORT) --lef $(CHECK_LEFS) \
    --sources $(SCAN_SOURCES) $(2)/cells.v $(if $(SCAN_UNCHAINED),--unchained '$(SCAN_UNCHAINED)') --out $(2) && \
$(call simulate,$(2)/files.f,scan_shift_tb,$(2)/sim.log,$$(cat $(2)/plusargs))
endef

scan-sim:
	@echo "scan-sim: chains of $(SCAN_DATABASE), run in $(SCAN_DIR)"
	@$(call scan_shift,$(SCAN_DATABASE),$(SCAN_DIR),)
	@$(PYTHON) scripts/scan_sim.py judge --out $(SCAN_DIR) | tee $(SCAN_DIR)/verdict.txt

scan-sim-selftest:
	@for case in tests/cases/scan_*; do \
	    folder=$(BUILD)/scan_selftest/$$(basename $$case); \
	    echo "scan-sim-selftest: $$case"; \
	    $(call scan_shift,$(SCAN_DATABASE),$$folder,$(CURDIR)/$$case/edit.tcl); \
	    set +e; $(PYTHON) scripts/scan_sim.py judge --out $$folder > $$folder/verdict.txt; status=$$?; set -e; \
	    grep -E "FAIL|^scan_shift" $$folder/verdict.txt; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	done; echo "scan-sim-selftest: PASS, every bad chain fails"

# ------------------------------------------------------------------
# Testbench in the project's simulator
# ------------------------------------------------------------------

# Each run of the design's bench, one line of plusargs each, must end
# with BENCH PASS; a run that stops or prints nothing fails. BENCH_PERIOD
# replaces the core period that each run names.
BENCH_DIR    := $(BUILD)/bench
BENCH_TOP    ?= $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN)"))["bench"]["top"])')
BENCH_ARGS   ?=
BENCH_PERIOD ?=

bench:
	@rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	@$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); b = d["bench"]; \
	    print("\n".join(["--timescale " + b["timescale"]] + ["-I " + i for i in b["inc"]] + ["sim/cells/clock_gates.sv"] + d["files"] + b["files"]))' \
	    > $(BENCH_DIR)/files.f
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("$(DESIGN)"))["bench"]["plusargs"]))' > $(BENCH_DIR)/runs.txt
	@[ -z "$(BENCH_PERIOD)" ] || sed -i -E 's/\+period_ns=[0-9.]+/+period_ns=$(BENCH_PERIOD)/' $(BENCH_DIR)/runs.txt
	@status=0; n=0; while read -r args; do \
	    n=$$((n + 1)); log=$(BENCH_DIR)/run_$$n.log; \
	    $(call simulate,$(BENCH_DIR)/files.f,$(BENCH_TOP),$$log,$$args $(BENCH_ARGS)); \
	    if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then echo "bench: PASS $$args"; \
	    else echo "bench: FAIL $$args, log $$log"; status=1; fi; \
	done < $(BENCH_DIR)/runs.txt; \
	[ $$n -gt 0 ] || { echo "bench: FAIL, no run listed"; exit 1; }; \
	[ $$status = 0 ] && echo "bench: PASS, $$n runs" || { echo "bench: FAIL"; exit 1; }

# The runner must fail a run that ends without BENCH PASS: here a test
# name that the bench does not know.
bench-selftest:
	@mkdir -p $(BUILD)/bench_selftest
	@$(PYTHON) -c 'import json; d = json.load(open("$(DESIGN)")); d["bench"]["plusargs"] = ["+test=no_such_test"]; \
	    json.dump(d, open("$(BUILD)/bench_selftest/design.json", "w"))'
	@if $(MAKE) --no-print-directory bench DESIGN=$(BUILD)/bench_selftest/design.json BENCH_DIR=$(BUILD)/bench_selftest/runs \
	    > $(BUILD)/bench_selftest/bench.log 2>&1; then \
	    cat $(BUILD)/bench_selftest/bench.log; echo "bench-selftest: FAIL, the unknown test passed"; exit 1; fi
	@grep -q "bench: FAIL +test=no_such_test" $(BUILD)/bench_selftest/bench.log || \
	    { cat $(BUILD)/bench_selftest/bench.log; echo "bench-selftest: FAIL, no verdict on the run"; exit 1; }
	@echo "bench-selftest: PASS, a run without BENCH PASS fails"

# Four-state reset run

XPROP_DIR  := $(BUILD)/xprop_sim
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)

xprop-sim:
	@rm -rf $(XPROP_DIR) && mkdir -p $(XPROP_DIR)
	@echo "xprop-sim: RTL and $(NETLIST) from X, run in $(XPROP_DIR)"
	@$(PYTHON) scripts/xprop_sim.py prepare --design $(DESIGN) --netlist $(NETLIST) --kit $(KIT_MODELS) --out $(XPROP_DIR)
	@$(call simulate,$(XPROP_DIR)/rtl.f,xprop_tb,$(XPROP_DIR)/rtl.log,)
	@$(call simulate,$(XPROP_DIR)/netlist.f,xprop_tb,$(XPROP_DIR)/netlist.log,$(NETLIST_SIM))
	@$(PYTHON) scripts/xprop_sim.py judge --design $(DESIGN) --name rtl --log $(XPROP_DIR)/rtl.log \
	    --name netlist --log $(XPROP_DIR)/netlist.log | tee $(XPROP_DIR)/verdict.txt

# Each case patches a copy of the RTL.
xprop-sim-selftest:
	@for case in tests/cases/xprop_*; do \
	    folder=$(BUILD)/xprop_selftest/$$(basename $$case); \
	    echo "xprop-sim-selftest: $$case"; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    patch --quiet -p1 -d $$folder < $$case/rtl.patch; \
	    $(PYTHON) scripts/xprop_sim.py prepare --design $(DESIGN) --root $$folder --out $$folder; \
	    $(call simulate,$$folder/rtl.f,xprop_tb,$$folder/rtl.log,); \
	    set +e; $(PYTHON) scripts/xprop_sim.py judge --design $(DESIGN) --name rtl --log $$folder/rtl.log \
	        > $$folder/verdict.txt; status=$$?; set -e; \
	    grep -E "FAIL|xprop_" $$folder/verdict.txt; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	done; echo "xprop-sim-selftest: PASS, every bad reset fails"

# Gate-list catch-up after a late swap, on the gate control alone

CATCHUP_DIR     ?= $(BUILD)/catchup
CATCHUP_ROOT    ?= .
CATCHUP_SOURCES := sim/cells/clock_gates.sv sim/fakeram7_256x32.sv tb/tas_catchup_tb.sv
CATCHUP_RTL     := rtl/tas_clock_gate.sv rtl/tas_sram_256x32.sv rtl/tas_gate_swap_time.sv \
                   rtl/tas_gate_class.sv rtl/tas_gate_control.sv
CATCHUP_RUNS    := "" "+tick_cycles=5" "+tick_cycles=10" \
                   "+behind=all" "+behind=all +tick_cycles=5" "+behind=all +tick_cycles=10"

catchup:
	@rm -rf $(CATCHUP_DIR) && mkdir -p $(CATCHUP_DIR)
	@printf '%s\n' '--timescale 1ns/1ps' $(CATCHUP_SOURCES) $(addprefix $(CATCHUP_ROOT)/,$(CATCHUP_RTL)) \
	    > $(CATCHUP_DIR)/files.f
	@status=0; n=0; for args in $(CATCHUP_RUNS); do \
	    n=$$((n + 1)); log=$(CATCHUP_DIR)/run_$$n.log; \
	    $(call simulate,$(CATCHUP_DIR)/files.f,tas_catchup_tb,$$log,--seed 1 $$args); \
	    if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then echo "catchup: PASS $$args"; \
	    else grep -m 3 -E "ERROR|error" $$log || true; echo "catchup: FAIL $$args, log $$log"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "catchup: PASS, $$n runs" || { echo "catchup: FAIL"; exit 1; }

# Each case patches a copy of the RTL, and the runs must fail on it.
catchup-selftest:
	@for case in tests/cases/catchup_*; do \
	    folder=$(BUILD)/catchup_selftest/$$(basename $$case); \
	    echo "catchup-selftest: $$case"; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl; \
	    patch --quiet -p1 -d $$folder < $$case/rtl.patch; \
	    if $(MAKE) --no-print-directory catchup CATCHUP_ROOT=$$folder CATCHUP_DIR=$$folder/runs \
	        > $$folder/verdict.txt 2>&1; then status=0; else status=1; fi; \
	    grep -E "FAIL|ERROR" $$folder/verdict.txt || true; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	done; echo "catchup-selftest: PASS, every bad catch-up fails"

# Targets

TARGETS_DIR   := $(BUILD)/targets
TARGET_DEF    ?= $(BUILD)/final.def
TARGET_SPEF   ?= $(wildcard $(BUILD)/final.spef)
SKEW_SCHEDULE := doc/skew_schedule.rst
# The grade plans its offsets in a section of its own.
SKEW_SCHEDULE_SECTION ?=

# A timer that stops leaves its dump without an end line, which the
# check reads as not run.
check-targets:
	@rm -rf $(TARGETS_DIR) && mkdir -p $(TARGETS_DIR)
	@if [ -f $(TARGET_DEF) ]; then \
	    echo "check-targets: clock arrivals of $(TARGET_DEF), log $(TARGETS_DIR)/arrivals.log"; \
	    ( ARRIVALS_DEF=$(TARGET_DEF) ARRIVALS_SPEF=$(TARGET_SPEF) ARRIVALS_OUT=$(TARGETS_DIR)/arrivals.txt \
	      FLOW_THREADS=$(CHECK_THREADS) $(call lay_out,flow/clock_arrivals.tcl,$(TARGETS_DIR)/arrivals.log) ) || true; \
	fi
	@$(PYTHON) scripts/check_targets.py --floorplan $(BUILD)/2_floorplan.def --netlist $(NETLIST) \
	    --final $(TARGET_DEF) --arrivals $(TARGETS_DIR)/arrivals.txt --schedule $(SKEW_SCHEDULE) \
	    $(if $(SKEW_SCHEDULE_SECTION),--schedule-section "$(SKEW_SCHEDULE_SECTION)") \
	    --hold-classes $(BUILD)/paths/hold_classes_fast.txt --lef $(CHECK_LEFS) | tee $(TARGETS_DIR)/verdict.txt

# Each case holds only the inputs of the targets it spoils, so the
# others print as not run, and only the spoilt ones are shown.
check-targets-selftest:
	@rm -rf $(TARGETS_DIR)_selftest && mkdir -p $(TARGETS_DIR)_selftest
	@for case in tests/cases/targets_*; do \
	    log=$(TARGETS_DIR)_selftest/$$(basename $$case).log; \
	    echo "check-targets-selftest: $$case"; \
	    set +e; $(PYTHON) scripts/check_targets.py --floorplan $$case/floorplan.def --netlist $$case/netlist.v \
	        --final $$case/final.def --arrivals $$case/arrivals.txt --hold-classes $$case/hold_classes.txt \
	        --lef $(CHECK_LEFS) > $$log; status=$$?; set -e; \
	    grep -vE "^(target|    |check-targets:)| not run: no (floorplan|synthesized|final layout|clock arrivals|hold-buffer classes)" $$log; \
	    $(call expect_failure,$$log,$$case); \
	done; echo "check-targets-selftest: PASS, every bad input fails"

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

CI_OUT := build/signoff/ci

.PHONY: ci ci-tools ci-function ci-eco ci-power ci-power-cases

ci-tools:
	@for command in $(TOOL_COMMANDS) signoff verilator openroad; do \
	    command -v $$command > /dev/null || { echo "ci: $$command is not installed"; exit 1; }; \
	done

# Only SIGNOFF PASS, PARTIAL or OPEN exit 0; an open item must stand in signoff/pending.
ci-function: ci-tools
	signoff run signoff/massasauga_tas.toml -j 8 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

# Release 1.1: lock, design and testbench of the ECO configuration on the
# patched RTL.
ci-eco: ci-tools eco-src
	signoff run signoff/massasauga_tas_eco.toml -j 8 --only lock,design,bench --out $(CI_OUT)/eco

# Release 1.2: lock, design and testbench of the grade's configuration,
# and the grade's flow through placement with its early run and the
# equivalence of its placed netlist.
ci-grade: ci-tools grade-src
	signoff run $(GRADE_SIGNOFF) -j 8 --only lock,design,bench --out $(CI_OUT)/grade

# Release 1.3: lock, design and testbench of its configuration on its own
# sources. Its flow through placement differs from the grade's only by
# the spare stage, which make signoff runs.
ci-spares: ci-tools spares-src
	signoff run $(SPARES_SIGNOFF) -j 8 --only lock,design,bench --out $(CI_OUT)/spares

# Release 1.4: lock, design and testbench of its configuration on its own
# sources. Its layout is the 1.3 layout after the edit list, which make
# signoff builds.
ci-metal: ci-tools metal-src
	signoff run $(METAL_SIGNOFF) -j 8 --only lock,design,bench --out $(CI_OUT)/metal

# Release 1.5: lock, design and testbench of its configuration on its own
# sources, and the bad cases of its own. Its flow through placement, with
# equivalence and the early run, stands for the grade's, which it follows
# up to the gated macros.
ci-power: ci-tools power-src
	signoff run $(POWER_SIGNOFF) -j 8 --only lock,design,bench --out $(CI_OUT)/power

ci-power-cases: power-src
	@$(MAKE) --no-print-directory power-bench-selftest \
	    POWER_BENCH_CASES="$(wildcard tests/cases/power_mutant_* tests/cases/power_bench_*)"

CI_STEPS := ci-function bench bench-selftest catchup catchup-selftest ci-flow ci-flow-selftest check-floorplan-selftest \
            equivalence early xprop-sim ci-eco eco-bench eco-bench-selftest \
            ci-grade grade-bench grade-tests grade-bench-selftest \
            lef-pins-selftest ci-spares spares-tests spares-bench-selftest docs-check docs-check-selftest \
            ci-metal metal-tests metal-bench-selftest metal-edits metal-edits-selftest def-wires-selftest \
            metal-drc-windows-selftest \
            ci-power power-tests power-runs-selftest ci-power-cases power-rings-equivalence power-rings-equivalence-selftest \
            power-ci-flow power-equivalence power-early

ci: ci-tools
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "=== ci: $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "ci: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Surviving mutants
# ------------------------------------------------------------------

# Each patch of tests/mutants is a mutant that the sign-off mutant
# check leaves alive. Its mutated copy of the RTL is compared with the
# frozen RTL from reset, and only a proof passes.
.PHONY: mutant-equivalence mutant-equivalence-selftest

MUTANT_DIR     := $(BUILD)/mutant_equivalence
MUTANT_PATCHES := $(wildcard tests/mutants/*.patch)

# $(call mutant_equivalence,PATCH,NAME,FOLDER,RELATION): both designs
# as gates, the job with the register relation of RELATION where there
# is one, and the verdict in FOLDER/verdict
define mutant_equivalence
rm -rf $(3) && mkdir -p $(3)/in && cp -r rtl $(3)/rtl || exit 1; \
patch --quiet -p1 -d $(3) < $(1) || exit 1; \
printf '%s\n' $(abspath $(RTL_FILES)) > $(3)/frozen.f; \
printf "$$(realpath $(3))/%s\n" $(RTL_FILES) > $(3)/mutant.f; \
$(call mutant_gates,$(TOP),$(3)/frozen.f,$(3),frozen); \
$(call mutant_gates,$(TOP),$(3)/mutant.f,$(3),mutant); \
$(call mutant_job,$(TOP),$(3)); \
$(call mutant_hints,$(4),$(3)); \
$(call check_mutant,$(2),$(3))
endef

mutant-equivalence:
	@[ -n "$(MUTANT_PATCHES)" ] || { echo "mutant-equivalence: FAIL, not run: no patch in tests/mutants"; exit 1; }
	@status=0; for patch in $(MUTANT_PATCHES); do \
	    name=$$(basename $$patch .patch); folder=$(MUTANT_DIR)/$$name; \
	    ( $(call mutant_equivalence,$$patch,$$name,$$folder,$$name) ) || echo "not run" > $$folder/verdict; \
	    [ "$$(cat $$folder/verdict)" = proved ] || status=1; \
	done; \
	[ $$status = 0 ] && echo "mutant-equivalence: PASS, every survivor proved" || { echo "mutant-equivalence: FAIL"; exit 1; }

# Each case is a mutant that is not equivalent, so the checker must
# find a difference. A case with relation.txt takes the register
# relation of the survivor named there, which must not mask it.
mutant-equivalence-selftest:
	@mkdir -p $(MUTANT_DIR)_selftest
	@for case in tests/cases/mutant_*; do \
	    folder=$(MUTANT_DIR)_selftest/$$(basename $$case); \
	    relation=$$(grep -sv '^#' $$case/relation.txt || true); \
	    echo "mutant-equivalence-selftest: $$case"; \
	    ( $(call mutant_equivalence,$$case/rtl.patch,$$(basename $$case),$$folder,$$relation) ) > $$folder.log 2>&1 || true; \
	    cat $$folder.log; \
	    [ "$$(cat $$folder/verdict 2>/dev/null)" = counterexample ] && status=1 || status=0; \
	    $(call expect_failure,$$folder.log,$$case); \
	done; echo "mutant-equivalence-selftest: PASS, every caught mutant differs"

# ------------------------------------------------------------------
# Release 1.1: functional ECO on the routed 1.0 layout
# ------------------------------------------------------------------

# The frozen RTL and testbench stay as they are. Their patched copies
# live under build/eco/src, and eco/design.json names those copies.
.PHONY: eco-src eco-bench eco-bench-frozen

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_DESIGN  := eco/design.json
ECO_PATCHES := eco/rtl.patch eco/tb.patch
FROZEN_SRC  := $(wildcard rtl/*.sv tb/*.sv tb/*.svh)

$(ECO_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(ECO_BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(FROZEN_SRC) $(ECO_PATCHES)

$(ECO_SRC)/done: $(ECO_BUILD)/stamps/src.stamp
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: $$patch"; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/done

# The patched testbench on the patched RTL.
eco-bench: eco-src
	@$(MAKE) --no-print-directory bench DESIGN=$(ECO_DESIGN) BENCH_DIR=$(ECO_BUILD)/bench

# The 1.0 testbench, unchanged, on the patched RTL.
eco-bench-frozen: eco-src
	@$(PYTHON) -c 'import json; d = json.load(open("$(ECO_DESIGN)")); f = json.load(open("$(DESIGN)")); \
	    d["bench"] = f["bench"]; d["model"] = f["model"]; json.dump(d, open("$(ECO_BUILD)/design_frozen_bench.json", "w"))'
	@$(MAKE) --no-print-directory bench DESIGN=$(ECO_BUILD)/design_frozen_bench.json BENCH_DIR=$(ECO_BUILD)/bench_frozen

# Each case is a mutant of the new logic, patched onto a copy of the
# patched RTL. The runs that its runs.txt lists must fail on it.
.PHONY: eco-bench-selftest

eco-bench-selftest: eco-src
	@for case in tests/cases/eco_mutant_*; do \
	    folder=$(ECO_BUILD)/bench_selftest/$$(basename $$case); \
	    echo "eco-bench-selftest: $$case"; \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(ECO_SRC)/rtl $$folder/rtl; \
	    patch --quiet --fuzz=0 -p1 -d $$folder < $$case/rtl.patch || exit 1; \
	    $(PYTHON) -c 'import json, sys; d = json.load(open("$(ECO_DESIGN)")); \
	        d["files"] = [f.replace("$(ECO_SRC)/rtl/", sys.argv[1] + "/rtl/") for f in d["files"]]; \
	        d["bench"]["plusargs"] = [l.strip() for l in open(sys.argv[2]) if l.strip() and not l.startswith("#")]; \
	        json.dump(d, open(sys.argv[1] + "/design.json", "w"))' $$folder $$case/runs.txt; \
	    if $(MAKE) --no-print-directory bench DESIGN=$$folder/design.json BENCH_DIR=$$folder/runs \
	        > $$folder/verdict.txt 2>&1; then status=0; else status=1; fi; \
	    grep -h -m 3 -E "^ERROR|FAIL" $$folder/verdict.txt $$folder/runs/run_*.log || true; \
	    $(call expect_failure,$$folder/verdict.txt $$folder/runs/run_*.log,$$case); \
	done; echo "eco-bench-selftest: PASS, every mutant of the new logic fails"

# The own checks run again in a make whose BUILD is the ECO folder, and
# that make must not see the ECO's stages as the 1.0 stages of the same
# files.
ifeq ($(BUILD),$(FLOW_BUILD))

# Synthesis of the patched RTL, with the 1.0 script and settings. Its
# netlist is what the ECO's sign-off compares the ECO layout with.
ECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SYNTH_DIR := $(ECO_BUILD)/1_synth
ECO_NETLIST   := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_BUILD)/stamps/synth.stamp: $(ECO_SRC)/done FORCE
	@$(PYTHON) scripts/stamp.py $@ $(ECO_RTL_FILES) $(ECO_DESIGN) constraints/func.sdc $(SYNTH_SCRIPT) \
	    $(SYNTH_LIBS) $(SYNTH_LEFS) -top=$(TOP) -threads=$(THREADS)

$(ECO_NETLIST): $(ECO_BUILD)/stamps/synth.stamp
	@mkdir -p $(ECO_SYNTH_DIR)
	@printf '%s\n' $(abspath $(ECO_RTL_FILES)) > $(ECO_SYNTH_DIR)/files.f
	@echo "synthesis: patched RTL, log $(ECO_SYNTH_DIR)/synth.log"
	@$(call synthesize,$(TOP),$(ECO_SYNTH_DIR)/files.f,constraints/func.sdc,$(ECO_SYNTH_DIR))
	@$(PYTHON) scripts/unit_cells.py $@ $(CELL_LEFS) > $(ECO_SYNTH_DIR)/unit_cells.txt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

# ------------------------------------------------------------------
# Release 1.1: the ECO layout
# ------------------------------------------------------------------

# The ECO script edits the routed 1.0 database; placement, the trees and
# the full routing are not run again.
ECO_FINAL     := $(ECO_BUILD)/final.odb
ECO_FINAL_DEF := $(ECO_BUILD)/final.def
ECO_FINAL_GDS := $(ECO_BUILD)/final.gds
ECO_LOGS      := $(ECO_BUILD)/logs
ECO_ENV       := FLOW_OUT=$(ECO_BUILD) ECO_START=$(BUILD) FLOW_NETLIST=$(ECO_NETLIST) FLOW_THREADS=$(THREADS)

.PHONY: eco-layout eco-views eco-paths eco-gds

$(ECO_BUILD)/stamps/layout.stamp: $(FINAL) $(ECO_NETLIST) FORCE
	@mkdir -p $(ECO_BUILD)/stamps $(ECO_LOGS)
	@$(PYTHON) scripts/stamp.py $@ $(FINAL) $(BUILD)/final.spef $(CONSTRAINTS) $(FLOW_COMMON) $(FLOW_LATE) \
	    flow/eco_fit_fail.tcl -threads=$(THREADS)

$(ECO_FINAL): $(ECO_BUILD)/stamps/layout.stamp
	@echo "layout: release 1.1 ECO on $(FINAL), log $(ECO_LOGS)/eco.log"
	@$(ECO_ENV) $(call lay_out,flow/eco_fit_fail.tcl,$(ECO_LOGS)/eco.log)
	@grep -E "^(eco|scan|final):" $(ECO_LOGS)/eco.log
	@cat $(ECO_BUILD)/final_slack.txt

$(ECO_FINAL_DEF): $(ECO_FINAL)

eco-layout: $(ECO_FINAL)

# The ECO keeps the 1.0 floorplan, which the target checks read.
$(ECO_BUILD)/2_floorplan.def: $(FINAL)
	@cp $(BUILD)/2_floorplan.def $@

ECO_VIEWS_DONE := $(ECO_BUILD)/stamps/views.done
ECO_PATHS_DONE := $(ECO_BUILD)/paths/hold_classes_fast.txt

eco-views: $(ECO_VIEWS_DONE)

$(ECO_VIEWS_DONE): $(ECO_FINAL) flow/views.tcl flow/settings.tcl flow/checks.tcl $(CONSTRAINTS)
	@for corner in $(VIEW_CORNERS); do \
	    echo "layout: ECO views at the $$corner corner, log $(ECO_LOGS)/views_$$corner.log"; \
	    VIEW_CORNER=$$corner $(ECO_ENV) $(call lay_out,flow/views.tcl,$(ECO_LOGS)/views_$$corner.log); \
	done
	@touch $@

eco-paths: $(ECO_PATHS_DONE)

$(ECO_PATHS_DONE): $(ECO_FINAL) flow/path_report.tcl flow/skew.tcl flow/scan.tcl flow/checks.tcl flow/settings.tcl $(CONSTRAINTS)
	@for corner in slow typical fast; do \
	    echo "layout: ECO paths at the $$corner corner, log $(ECO_LOGS)/paths_$$corner.log"; \
	    PATHS_CORNER=$$corner $(ECO_ENV) $(call lay_out,flow/path_report.tcl,$(ECO_LOGS)/paths_$$corner.log); \
	done
	@cat $(ECO_BUILD)/paths/offsets_slow.txt $(ECO_BUILD)/paths/offsets_fast.txt $@

eco-gds: $(ECO_FINAL_GDS)

$(ECO_FINAL_GDS): $(ECO_FINAL) scripts/gds_merge.py
	@echo "gds: merging $(ECO_FINAL_DEF) with the cell layouts"
	@$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(ECO_FINAL_DEF) --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram7_*' --out $@

# ------------------------------------------------------------------
# Release 1.1: sign-off
# ------------------------------------------------------------------

ECO_SIGNOFF_OUT ?= build/signoff/massasauga_tas_eco

# The project's own checks, pointed at the ECO layout and the patched
# design. As for 1.0, the four-state run takes the synthesized netlist.
ECO_CHECK_VARS := BUILD=$(ECO_BUILD) DESIGN=$(ECO_DESIGN) NETLIST=$(ECO_NETLIST) \
                  SCAN_DATABASE=$(ECO_FINAL) SCAN_REPORT=$(ECO_LOGS)/eco.log

.PHONY: eco-signoff eco-own-checks eco-ready

eco-ready: $(ECO_FINAL_GDS) eco-views eco-paths $(ECO_BUILD)/2_floorplan.def

eco-own-checks: $(ECO_BUILD)/2_floorplan.def
	@status=0; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check $(ECO_CHECK_VARS) || status=1; done; \
	exit $$status

eco-signoff: $(ECO_FINAL_GDS) eco-views eco-paths $(ECO_BUILD)/2_floorplan.def
	@status=0; \
	signoff run signoff/massasauga_tas_eco.toml --out $(ECO_SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(PYTHON) scripts/path_excerpt.py $(ECO_SIGNOFF_OUT) > $(ECO_BUILD)/paths/signoff_paths.txt || status=1; \
	cat $(ECO_BUILD)/paths/signoff_paths.txt; \
	$(MAKE) --no-print-directory eco-own-checks || status=1; \
	exit $$status

ECO_PICTURE := doc/eco_layout.png

.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)

# The window of the ECO layout that holds the new cells.
$(ECO_PICTURE): $(ECO_FINAL_DEF) $(FINAL_DEF) scripts/eco_picture.py scripts/picture.py
	@$(PYTHON_KLAYOUT) scripts/eco_picture.py --start $(FINAL_DEF) --def $(ECO_FINAL_DEF) --lef $(CELL_LEFS) \
	    --out $@ > $(ECO_LOGS)/picture.log 2>&1 || { tail -5 $(ECO_LOGS)/picture.log; exit 1; }
	@tail -1 $(ECO_LOGS)/picture.log

endif

# ------------------------------------------------------------------
# Release 1.2: the 1 GHz grade
# ------------------------------------------------------------------

# The release 1.1 function, laid out again from synthesis for a core
# period of 1000 ps in the outline, regions, macro places and pins of
# release 1.0. Its sources are the frozen RTL and testbench with the
# release 1.1 patches and then the grade's own, under build/grade/src.
# Every stage, check and sign-off of release 1.0 runs for the grade in
# a make of its own with the grade's variables.
GRADE_BUILD   := build/grade
GRADE_SRC     := $(GRADE_BUILD)/src
GRADE_DESIGN  := eco/design_1ghz.json
GRADE_PATCHES := $(ECO_PATCHES) $(wildcard eco/rtl_1_2.patch) $(wildcard eco/tb_1_2.patch)
GRADE_SIGNOFF := signoff/massasauga_tas_1ghz.toml
GRADE_SIGNOFF_OUT ?= build/signoff/massasauga_tas_1ghz

GRADE_VARS := BUILD=$(GRADE_BUILD) DESIGN=$(GRADE_DESIGN) CORE_PERIOD_PS=1000 FLOW_GRADE=flow/settings_1ghz.tcl \
              FLOW_REFERENCE=$(FLOW_BUILD) CELL_FLAVORS="L R SL" SIGNOFF_CONFIG=$(GRADE_SIGNOFF) \
              SIGNOFF_OUT=$(GRADE_SIGNOFF_OUT) PICTURE=$(GRADE_BUILD)/layout.png SKEW_SCHEDULE_SECTION="8.2 Schedule"

.PHONY: grade-src

$(GRADE_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(GRADE_BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(FROZEN_SRC) $(GRADE_PATCHES)

$(GRADE_SRC)/done: $(GRADE_BUILD)/stamps/src.stamp
	@rm -rf $(GRADE_SRC) && mkdir -p $(GRADE_SRC)
	@cp -r rtl tb $(GRADE_SRC)/
	@for patch in $(GRADE_PATCHES); do \
	    echo "grade-src: $$patch"; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(GRADE_SRC) < $$patch || exit 1; \
	done
	@touch $@

grade-src: $(GRADE_SRC)/done

# grade-TARGET runs TARGET of release 1.0 for the grade, after the
# grade's sources and the 1.0 floorplan that the grade takes its
# outline from.
ifeq ($(BUILD),$(FLOW_BUILD))
grade-%: $(GRADE_SRC)/done $(FLOORPLAN) FORCE
	@$(MAKE) --no-print-directory $* $(GRADE_VARS)
endif

# Release 1.2 tests of the reset latency and the cause logic
include tests/tests_1_2.mk

# ------------------------------------------------------------------
# Release 1.3: the 1 GHz grade with spare cells
# ------------------------------------------------------------------

# The grade's function and flow, with spare cells placed after global
# placement and the settings of flow/settings_spares.tcl on top of the
# grade's. Its sources take the grade's patches and then its own test
# patch, under build/spares/src.
SPARES_BUILD   := build/spares
SPARES_SRC     := $(SPARES_BUILD)/src
SPARES_DESIGN  := eco/design_1ghz_spares.json
SPARES_PATCHES := $(GRADE_PATCHES) $(wildcard eco/tb_1_3.patch)
SPARES_SIGNOFF := signoff/massasauga_tas_1ghz_spares.toml
SPARES_SIGNOFF_OUT ?= build/signoff/massasauga_tas_1ghz_spares

SPARES_VARS := BUILD=$(SPARES_BUILD) DESIGN=$(SPARES_DESIGN) CORE_PERIOD_PS=1000 FLOW_GRADE=flow/settings_1ghz.tcl \
               FLOW_VARIANT=flow/settings_spares.tcl FLOW_REFERENCE=$(FLOW_BUILD) CELL_FLAVORS="L R SL" \
               SIGNOFF_CONFIG=$(SPARES_SIGNOFF) SIGNOFF_OUT=$(SPARES_SIGNOFF_OUT) PICTURE=$(SPARES_BUILD)/layout.png \
               SKEW_SCHEDULE_SECTION="9.1 Schedule" SCAN_UNCHAINED='spare_*' VIEW_MODES="func shift" VIEW_ABSTRACT_LAYERS=M8

.PHONY: spares-src

$(SPARES_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(SPARES_BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(FROZEN_SRC) $(SPARES_PATCHES)

$(SPARES_SRC)/done: $(SPARES_BUILD)/stamps/src.stamp
	@rm -rf $(SPARES_SRC) && mkdir -p $(SPARES_SRC)
	@cp -r rtl tb $(SPARES_SRC)/
	@for patch in $(SPARES_PATCHES); do \
	    echo "spares-src: $$patch"; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(SPARES_SRC) < $$patch || exit 1; \
	done
	@touch $@

spares-src: $(SPARES_SRC)/done

# spares-TARGET runs TARGET of release 1.0 for release 1.3.
ifeq ($(BUILD),$(FLOW_BUILD))
spares-%: $(SPARES_SRC)/done $(FLOORPLAN) FORCE
	@$(MAKE) --no-print-directory $* $(SPARES_VARS)
endif

# Release 1.3 tests, spare check and metal-only ECO rehearsal
include tests/tests_1_3.mk
include tests/spares.mk
include tests/docs.mk

# ------------------------------------------------------------------
# Release 1.4: cancel of an armed swap, a metal-only ECO on 1.3
# ------------------------------------------------------------------

# The release 1.3 function with the cancel, under build/metal_eco/src.
# Its layout is the release 1.3 layout after the edit list, with every
# cell and fill in place.
METAL_BUILD   := build/metal_eco
METAL_SRC     := $(METAL_BUILD)/src
METAL_DESIGN  := eco/design_1ghz_metal_eco.json
METAL_PATCHES := $(SPARES_PATCHES) $(wildcard eco/rtl_1_4.patch) $(wildcard eco/tb_1_4.patch)
METAL_SIGNOFF := signoff/massasauga_tas_1ghz_metal_eco.toml
METAL_SIGNOFF_OUT ?= build/signoff/massasauga_tas_1ghz_metal_eco

.PHONY: metal-src

$(METAL_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(METAL_BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(FROZEN_SRC) $(METAL_PATCHES)

$(METAL_SRC)/done: $(METAL_BUILD)/stamps/src.stamp
	@rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	@cp -r rtl tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	    echo "metal-src: $$patch"; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@touch $@

metal-src: $(METAL_SRC)/done

# Release 1.4 testbench runs
include tests/tests_1_4.mk

# The layout stages of 1.4 never run from synthesis, so only the named
# release 1.0 targets take the 1.4 variables.
METAL_VARS := BUILD=$(METAL_BUILD) DESIGN=$(METAL_DESIGN) CORE_PERIOD_PS=1000 FLOW_GRADE=flow/settings_1ghz.tcl \
              FLOW_VARIANT=flow/settings_spares.tcl FLOW_REFERENCE=$(FLOW_BUILD) CELL_FLAVORS="L R SL" \
              SIGNOFF_CONFIG=$(METAL_SIGNOFF) SIGNOFF_OUT=$(METAL_SIGNOFF_OUT) \
              SKEW_SCHEDULE_SECTION="9.1 Schedule" SCAN_UNCHAINED='spare_*' VIEW_MODES="func shift" VIEW_ABSTRACT_LAYERS=M8 \
              FLOW_METAL_EDITS=eco/swap_cancel.edits FLOW_ECO_START=$(SPARES_BUILD) FLOW_METAL_LAYERS="M2 M4" \
              SCAN_REPORT=$(SPARES_BUILD)/logs/4_place.log SPARE_ISLANDS=$(SPARES_BUILD)/4_spares_islands.txt \
              SPARE_PLAN="flow/settings_spares.tcl eco/swap_cancel_spares.tcl"

.PHONY: metal-synth metal-final

# Synthesis of the patched RTL with the 1.3 script and settings, the
# netlist that the sign-off compares the ECO layout with
metal-synth: $(METAL_SRC)/done
	@$(MAKE) --no-print-directory synth $(METAL_VARS)

# The edit list on a copy of the release 1.3 layout
metal-final:
	@$(MAKE) --no-print-directory spares-final
	@$(MAKE) --no-print-directory final $(METAL_VARS)

# Targets of release 1.0 that read only the final layout run for 1.4 in
# a make with its variables. Those that need an earlier stage would lay
# the patched netlist out anew, so they are not offered.
METAL_TARGETS := gds views paths picture check-targets scan-sim xprop-sim view-check view-check-selftest lef-pins \
                 spare-check equivalence-final

$(addprefix metal-,$(METAL_TARGETS)): metal-%: metal-final metal-synth $(METAL_SRC)/done
	@$(MAKE) --no-print-directory $* $(METAL_VARS)

# The window of the 1.4 layout that the change touched: joined spares in
# red, the touched nets' wires by layer.
.PHONY: metal-picture-eco
METAL_PICTURE := doc/metal_eco.png

metal-picture-eco: $(METAL_PICTURE)

$(METAL_PICTURE): $(METAL_BUILD)/final.def eco/swap_cancel_spares.tcl scripts/metal_picture.py scripts/picture.py
	@$(PYTHON_KLAYOUT) scripts/metal_picture.py --def $(METAL_BUILD)/final.def --touched $(METAL_BUILD)/eco_touched.txt \
	    --spares eco/swap_cancel_spares.tcl --lef $(foreach flavor,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(LEF_DIR)/fakeram7_128x64.lef $(LEF_DIR)/fakeram7_256x32.lef --out $@

# The edit list read without a layout, and a bad edit that must stop the
# read with its complaint.
.PHONY: metal-edits metal-edits-selftest

METAL_EDITS := eco/swap_cancel.edits

# $(call metal_parse,EDITS,FOLDER)
define metal_parse
mkdir -p $(2) && ECO_PHASE=parse ECO_START=- ECO_EDITS=$(1) FLOW_OUT=$(2) FLOW_THREADS=1 \
    $(call lay_out,flow/metal_eco.tcl,$(2)/parse.log)
endef

metal-edits:
	@$(call metal_parse,$(METAL_EDITS),$(METAL_BUILD)/edits)
	@grep "^metal-eco:" $(METAL_BUILD)/edits/parse.log

metal-edits-selftest:
	@case=tests/cases/metal_eco_unread_edit; folder=$(METAL_BUILD)/edits_selftest; rm -rf $$folder; \
	( $(call metal_parse,$$case/edits,$$folder) ) > /dev/null && status=0 || status=1; \
	grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/parse.log || true; \
	$(call expect_failure,$$folder/parse.log,$$case)
	@echo "metal-edits-selftest: PASS, an unreadable edit stops the read"

# The wiring comparison must fail where a net that no edit touched has
# changed.
.PHONY: def-wires-selftest

def-wires-selftest:
	@case=tests/cases/def_wires_untouched; log=$$(mktemp); trap 'rm -f $$log' EXIT; \
	set +e; $(PYTHON) scripts/def_wire_diff.py --start $$case/start.def --final $$case/final.def \
	    --touched $$case/touched.txt --fail-untouched > $$log 2>&1; status=$$?; set -e; \
	cat $$log; \
	$(call expect_failure,$$log,$$case)
	@echo "def-wires-selftest: PASS, a changed untouched net fails"

# The sign-off's DRC draws of the 1.4 layout (make signoff runs the
# default draw, and each further draw runs by hand with --seed N and its
# own output folder), matched with the wiring of the touched nets.
.PHONY: metal-drc-windows metal-drc-windows-selftest

METAL_DRC_RUNS ?= $(sort $(wildcard build/signoff/metal_drc_*/drc))

metal-drc-windows:
	@[ -n "$(METAL_DRC_RUNS)" ] || { echo "metal-drc-windows: FAIL, not run: no DRC draw of 1.4"; exit 1; }
	@$(PYTHON_KLAYOUT) scripts/drc_windows.py --def $(METAL_BUILD)/final.def --nets $(METAL_BUILD)/eco_touched.txt \
	    $(foreach run,$(METAL_DRC_RUNS),$(notdir $(patsubst %/drc,%,$(run)))=$(patsubst %/drc,%,$(run)))

# A clip whose layers lie in no one window must stop the report.
metal-drc-windows-selftest:
	@case=tests/cases/drc_windows_no_window; log=$$(mktemp); trap 'rm -f $$log' EXIT; \
	set +e; $(PYTHON_KLAYOUT) scripts/drc_windows.py --def $$case/final.def --nets $$case/touched.txt \
	    bad=$$case/run > $$log 2>&1; status=$$?; set -e; \
	cat $$log; \
	$(call expect_failure,$$log,$$case)
	@echo "metal-drc-windows-selftest: PASS, a clip in no window fails"

# ------------------------------------------------------------------
# Release 1.5: the grade laid out anew with gated macro clocks
# ------------------------------------------------------------------

# The release 1.4 function with each SRAM macro clocked through a gate
# that its accesses open, under build/power/src, laid out from synthesis
# with the 1.3 settings and the macro gates in the skew schedule.
POWER_BUILD   := build/power
POWER_SRC     := $(POWER_BUILD)/src
POWER_DESIGN  := eco/design_1ghz_power.json
POWER_PATCHES := $(METAL_PATCHES) $(wildcard eco/rtl_1_5.patch) $(wildcard eco/tb_1_5.patch)
POWER_SIGNOFF := signoff/massasauga_tas_1ghz_power.toml
POWER_SIGNOFF_OUT ?= build/signoff/massasauga_tas_1ghz_power

POWER_VARS := BUILD=$(POWER_BUILD) DESIGN=$(POWER_DESIGN) CORE_PERIOD_PS=1000 FLOW_GRADE=flow/settings_1ghz.tcl \
              FLOW_VARIANT=flow/settings_power.tcl FLOW_VARIANT_BASE=flow/settings_spares.tcl \
              FLOW_REFERENCE=$(FLOW_BUILD) CELL_FLAVORS="L R SL" \
              SIGNOFF_CONFIG=$(POWER_SIGNOFF) SIGNOFF_OUT=$(POWER_SIGNOFF_OUT) PICTURE=doc/layout.png \
              SKEW_SCHEDULE_SECTION="10.1 Schedule" SCAN_UNCHAINED='spare_*' VIEW_MODES="func shift" VIEW_ABSTRACT_LAYERS=M8 \
              SPARE_PLAN=flow/settings_spares.tcl

.PHONY: power-src

$(POWER_BUILD)/stamps/src.stamp: FORCE
	@mkdir -p $(POWER_BUILD)/stamps
	@$(PYTHON) scripts/stamp.py $@ $(FROZEN_SRC) $(POWER_PATCHES)

$(POWER_SRC)/done: $(POWER_BUILD)/stamps/src.stamp
	@rm -rf $(POWER_SRC) && mkdir -p $(POWER_SRC)
	@cp -r rtl tb $(POWER_SRC)/
	@for patch in $(POWER_PATCHES); do \
	    echo "power-src: $$patch"; \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(POWER_SRC) < $$patch || exit 1; \
	done
	@touch $@

power-src: $(POWER_SRC)/done

# Release 1.5 testbench runs and the power breakdown
include tests/tests_1_5.mk
include tests/power.mk

# power-TARGET runs TARGET of release 1.0 for release 1.5.
ifeq ($(BUILD),$(FLOW_BUILD))
power-%: $(POWER_SRC)/done $(FLOORPLAN) FORCE
	@$(MAKE) --no-print-directory $* $(POWER_VARS)
endif

# ------------------------------------------------------------------
# Release 1.2: LEF pins against release 1.0
# ------------------------------------------------------------------

.PHONY: lef-pins lef-pins-selftest

REFERENCE_LEF := $(FLOW_BUILD)/views/massasauga_tas.lef

lef-pins:
	@$(PYTHON) scripts/lef_pins.py --lef $(VIEWS)/massasauga_tas.lef --reference $(REFERENCE_LEF)

# The case's view has one pin moved by one track from its reference,
# and the comparison must fail on it.
lef-pins-selftest: | $(LOGS)
	@set +e; $(PYTHON) scripts/lef_pins.py --lef tests/cases/lef_pins_moved/view.lef \
	    --reference tests/cases/lef_pins_moved/reference.lef > $(LOGS)/lef_pins_selftest.log; status=$$?; set -e; \
	cat $(LOGS)/lef_pins_selftest.log; \
	$(call expect_failure,$(LOGS)/lef_pins_selftest.log,tests/cases/lef_pins_moved)
	@echo "lef-pins-selftest: PASS, a moved pin fails"
