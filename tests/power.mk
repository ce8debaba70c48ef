# ------------------------------------------------------------------
# power.mk   power breakdown of a sign-off power run
# ------------------------------------------------------------------

.PHONY: power-breakdown power-breakdown-selftest power-idle

POWER_DIR     := build/power_breakdown
POWER_RUN     ?= build/signoff/p14_power
POWER_DEF     ?= build/metal_eco/final.def
POWER_LABEL   ?= 1.4
POWER_LIMITS  ?= signoff/massasauga_tas_1ghz.limits.toml
POWER_LIBERTY := $(foreach flavor,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_TT_nldm_220123.lib)

# A second run, such as the next release, is set beside the first.
POWER_COMPARE       ?=
POWER_COMPARE_DEF   ?=
POWER_COMPARE_LABEL ?=
POWER_OUT ?= $(POWER_DIR)/power_$(subst .,_,$(POWER_LABEL))$(if $(POWER_COMPARE),_$(subst .,_,$(POWER_COMPARE_LABEL))).rst

# $(call power_breakdown,RUN,DEF,LABEL,OUT)
define power_breakdown
$(PYTHON) scripts/power_breakdown.py $(1) --def $(2) --label $(3) --limits $(POWER_LIMITS) \
    --liberty $(POWER_LIBERTY) --out $(4)
endef

power-breakdown:
	@mkdir -p $(POWER_DIR)
	@$(call power_breakdown,$(POWER_RUN),$(POWER_DEF),$(POWER_LABEL),$(POWER_OUT)) \
	    $(if $(POWER_COMPARE),--compare $(POWER_COMPARE) --compare-def $(POWER_COMPARE_DEF) \
	    --compare-label $(POWER_COMPARE_LABEL)) | tee $(basename $(POWER_OUT)).txt

# ------------------------------------------------------------------
# Selftest
# ------------------------------------------------------------------

# Each case spoils a copy of the run's inputs, and the breakdown must
# fail with the case's complaint. The DEF is linked, not copied, unless
# a case spoils it. The unspoilt copy must pass and print no complaint
# of any case.
POWER_CASES := $(wildcard tests/cases/power_breakdown_*)

# $(call power_copy,FOLDER)
define power_copy
mkdir -p $(1)/run/power $(1)/run/activity && \
cp $(POWER_RUN)/report.json $(1)/run/ && \
cp $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/power/macro*.lib $(1)/run/power/ && \
cp $(POWER_RUN)/activity/activity.tcl $(1)/run/activity/ && \
ln -s $(abspath $(POWER_DEF)) $(1)/final.def
endef

power-breakdown-selftest:
	@[ -n "$(POWER_CASES)" ] || { echo "power-breakdown-selftest: FAIL, not run: no case"; exit 1; }
	@for file in $(POWER_RUN)/report.json $(POWER_DEF); do \
	    [ -f $$file ] || { echo "power-breakdown-selftest: FAIL, not run: no $$file"; exit 1; }; done
	@rm -rf $(POWER_DIR)/selftest && mkdir -p $(POWER_DIR)/selftest
	@base=$(POWER_DIR)/selftest/base; \
	$(call power_copy,$$base); \
	$(call power_breakdown,$$base/run,$$base/final.def,base,$$base/breakdown.rst) > $$base/verdict.txt || \
	    { tail -n 3 $$base/verdict.txt; echo "selftest: the unspoilt run fails"; exit 1; }; \
	for case in $(POWER_CASES); do \
	    folder=$(POWER_DIR)/selftest/$$(basename $$case); \
	    echo "power-breakdown-selftest: $$case"; \
	    $(call power_copy,$$folder); \
	    $(PYTHON) $$case/spoil.py $$folder; \
	    set +e; $(call power_breakdown,$$folder/run,$$folder/final.def,$$(basename $$case),$$folder/breakdown.rst) \
	        > $$folder/verdict.txt; status=$$?; set -e; \
	    grep -v '^#' $$case/expected.txt | grep -Ef - $$folder/verdict.txt || true; \
	    $(call expect_failure,$$folder/verdict.txt,$$case); \
	    grep -v '^#' $$case/expected.txt | while read -r pattern; do \
	        if grep -qE -- "$$pattern" $$base/verdict.txt; then \
	            echo "selftest: $$case: the unspoilt run prints '$$pattern' too"; exit 1; fi; \
	    done; \
	done; echo "power-breakdown-selftest: PASS, every spoilt run fails"

# ------------------------------------------------------------------
# Idle power
# ------------------------------------------------------------------

# The sign-off's power check in the window of the idle run, on the final
# layouts of releases 1.4 and 1.5 (specification, section 16.4), each
# in a folder of its own. The figures are printed; the goal of 30% below
# release 1.4 is judged in the run record.
POWER_IDLE_CONFIG := signoff/massasauga_tas_1ghz_idle.toml
POWER_IDLE_OUT    := build/signoff/idle

power-idle:
	@for release in metal_eco power; do \
	    signoff run $(POWER_IDLE_CONFIG) --only power -j 4 -D release=$$release \
	        --out $(POWER_IDLE_OUT)_$$release > $(POWER_IDLE_OUT)_$$release.log 2>&1 \
	        || { tail -5 $(POWER_IDLE_OUT)_$$release.log; echo "power-idle: FAIL, $$release not measured"; exit 1; }; \
	    grep -q '^PASS  power' $(POWER_IDLE_OUT)_$$release.log \
	        || { tail -5 $(POWER_IDLE_OUT)_$$release.log; echo "power-idle: FAIL, no power check passed on $$release"; exit 1; }; \
	    figure=$$(sed -n 's/^figures: .*power_mw=\([0-9.]*\).*/\1/p' $(POWER_IDLE_OUT)_$$release.log); \
	    [ -n "$$figure" ] || { echo "power-idle: FAIL, $$release gave no power_mw"; exit 1; }; \
	    echo "power-idle: $$release $$figure mW"; \
	done
