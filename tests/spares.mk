# ------------------------------------------------------------------
# spares.mk   spare cell check and metal-only ECO rehearsal
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Spare check
# ------------------------------------------------------------------

# The spares, ties and registers of the final database are written out
# by the router and judged against the plan. Like the other own checks
# it never rebuilds the layout.
.PHONY: spare-check spare-check-selftest

SPARE_CHECK    ?= $(BUILD)/spare_check
SPARE_DATABASE ?= $(FINAL)
SPARE_ISLANDS  ?= $(BUILD)/4_spares_islands.txt
SPARE_PLAN     ?= $(or $(FLOW_VARIANT),flow/settings_spares.tcl)

# $(call spare_report,DATABASE,FOLDER)
define spare_report
{ [ -f "$(1)" ] || { echo "spare-check: FAIL, not run: no layout database '$(1)'"; exit 1; }; } && \
SPARE_DATABASE=$(1) SPARE_REPORT=$(2)/spare_report.txt $(call lay_out,flow/spare_report.tcl,$(2)/spare_report.log)
endef

spare-check:
	@rm -rf $(SPARE_CHECK) && mkdir -p $(SPARE_CHECK)
	@echo "spare-check: spares of $(SPARE_DATABASE), run in $(SPARE_CHECK)"
	@$(call spare_report,$(SPARE_DATABASE),$(SPARE_CHECK))
	@$(PYTHON) scripts/check_spares.py --report $(SPARE_CHECK)/spare_report.txt --plan $(SPARE_PLAN) \
	    --islands $(SPARE_ISLANDS) | tee $(SPARE_CHECK)/verdict.txt

# Each case spoils a copy of the report, plan and island list of the
# layout, and the check must fail on it with the case's complaint. The
# unspoilt copy is judged too, and no complaint of a case may appear
# there, since the layout's own faults would otherwise stand in for it.
SPARE_CASES := $(wildcard tests/cases/spares_check_*)

spare-check-selftest:
	@rm -rf $(SPARE_CHECK)_selftest && mkdir -p $(SPARE_CHECK)_selftest/base
	@$(call spare_report,$(SPARE_DATABASE),$(SPARE_CHECK)_selftest/base)
	@cp $(SPARE_PLAN) $(SPARE_CHECK)_selftest/base/settings_spares.tcl
	@cp $(SPARE_ISLANDS) $(SPARE_CHECK)_selftest/base/4_spares_islands.txt
	@base=$(SPARE_CHECK)_selftest/base; \
	$(PYTHON) scripts/check_spares.py --report $$base/spare_report.txt --plan $$base/settings_spares.tcl \
	    --islands $$base/4_spares_islands.txt > $$base/verdict.txt || true; \
	[ -n "$(SPARE_CASES)" ] || { echo "spare-check-selftest: FAIL, not run: no case"; exit 1; }; \
	for case in $(SPARE_CASES); do \
	    folder=$(SPARE_CHECK)_selftest/$$(basename $$case); \
	    echo "spare-check-selftest: $$case"; \
	    mkdir -p $$folder && cp $$base/spare_report.txt $$base/settings_spares.tcl $$base/4_spares_islands.txt $$folder/; \
	    $(PYTHON) $$case/spoil.py $$folder; \
	    set +e; $(PYTHON) scripts/check_spares.py --report $$folder/spare_report.txt --plan $$folder/settings_spares.tcl \
	        --islands $$folder/4_spares_islands.txt > $$folder/verdict.txt; status=$$?; set -e; \
	    grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/verdict.txt || true; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	    grep -v '^#' $$case/expected.txt | while read -r pattern; do \
	        if grep -qE -- "$$pattern" $$base/verdict.txt; then \
	            echo "selftest: $$case: the unspoilt report prints '$$pattern' too"; exit 1; fi; \
	    done; \
	done; echo "spare-check-selftest: PASS, every spoilt report fails"

# ------------------------------------------------------------------
# Metal-only ECO rehearsal
# ------------------------------------------------------------------

# The release 1.3 layout is copied to a scratch folder, and the edit
# list is applied to the copy with every cell and fill cell held. The
# result is judged by its own sign-off configuration and is never a
# release. Both targets run in a make with the release 1.3 variables,
# so that the session reads the grade's settings and the merge takes
# the SLVT cells.
.PHONY: spares-rehearsal spares-metal-eco-selftest rehearsal metal-eco-selftest

REHEARSAL       := build/rehearsal
REHEARSAL_START := $(REHEARSAL)/start
REHEARSAL_EDITS ?= eco/rehearsal.edits
REHEARSAL_LOGS  := $(REHEARSAL)/logs
ECO_THREADS     := 4

# $(call metal_eco,EDITS,FOLDER,LOG)
define metal_eco
ECO_START=$(REHEARSAL_START) ECO_EDITS=$(1) FLOW_OUT=$(2) FLOW_THREADS=$(ECO_THREADS) \
    $(call lay_out,flow/metal_eco.tcl,$(3))
endef

spares-rehearsal:
	@$(MAKE) --no-print-directory rehearsal $(SPARES_VARS)

spares-metal-eco-selftest:
	@$(MAKE) --no-print-directory metal-eco-selftest $(SPARES_VARS)

# $(call release_1_3,TARGET): the inner targets refuse a make without
# the release 1.3 settings.
define release_1_3
[ "$(FLOW_VARIANT)" = flow/settings_spares.tcl ] || { echo "$(1): FAIL, not run: use make spares-$(1)"; exit 1; }
endef

rehearsal:
	@$(call release_1_3,rehearsal)
	@for file in final.odb final.def final.spef; do \
	    [ -f $(BUILD)/$$file ] || { echo "rehearsal: FAIL, not run: no $(BUILD)/$$file"; exit 1; }; \
	done
	@rm -rf $(REHEARSAL) && mkdir -p $(REHEARSAL_START) $(REHEARSAL_LOGS)
	@cp $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.spef $(REHEARSAL_START)/
	@echo "rehearsal: $(REHEARSAL_EDITS) on a copy of $(FINAL), log $(REHEARSAL_LOGS)/metal_eco.log"
	@$(call metal_eco,$(REHEARSAL_EDITS),$(REHEARSAL),$(REHEARSAL_LOGS)/metal_eco.log)
	@grep "^metal-eco:" $(REHEARSAL_LOGS)/metal_eco.log
	@paste $(REHEARSAL)/eco_before.txt $(REHEARSAL)/final_slack.txt
	@cat $(REHEARSAL)/eco_pins.txt
	@echo "gds: merging $(REHEARSAL)/final.def with the cell layouts"
	@$(PYTHON_KLAYOUT) scripts/gds_merge.py --def $(REHEARSAL)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram7_*' --out $(REHEARSAL)/final.gds

# Each case holds a bad edit list, or a script that moves a cell after
# routing, and the ECO session must stop with the case's complaint.
# They run on the rehearsal's start copy.
METAL_ECO_CASES := $(wildcard tests/cases/metal_eco_*)

metal-eco-selftest:
	@$(call release_1_3,metal-eco-selftest)
	@[ -f $(REHEARSAL_START)/final.odb ] || { echo "metal-eco-selftest: FAIL, not run: no $(REHEARSAL_START)/final.odb"; exit 1; }
	@[ -n "$(METAL_ECO_CASES)" ] || { echo "metal-eco-selftest: FAIL, not run: no case"; exit 1; }
	@rm -rf $(REHEARSAL)_selftest
	@for case in $(METAL_ECO_CASES); do \
	    folder=$(REHEARSAL)_selftest/$$(basename $$case); \
	    edits=$$( [ -f $$case/edits ] && echo $$case/edits || echo $(REHEARSAL_EDITS) ); \
	    spoil=$$( [ -f $$case/spoil.tcl ] && echo $(CURDIR)/$$case/spoil.tcl || true ); \
	    echo "metal-eco-selftest: $$case"; \
	    mkdir -p $$folder; \
	    ( ECO_SPOIL=$$spoil $(call metal_eco,$$edits,$$folder,$$folder/metal_eco.log) ) > /dev/null && status=0 || status=1; \
	    grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/metal_eco.log || true; \
	    $(call expect_failure,$$folder/metal_eco.log,$$case); \
	done; echo "metal-eco-selftest: PASS, every bad edit and moved cell stops the ECO"
