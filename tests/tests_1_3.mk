# ------------------------------------------------------------------
# tests_1_3.mk   release 1.3 testbench runs
# ------------------------------------------------------------------

.PHONY: spares-unit spares-edges spares-runs spares-tests spares-bench-selftest spares-verilator \
        spares-probe spares-probe-selftest

SPARES_TESTS     ?= $(SPARES_BUILD)/tests
SPARES_NAMED_SRC := build/spares/src
SPARES_UNIT_RUNS := "+period_ns=1.0" "+period_ns=1.176"
SPARES_EDGE_RUNS := "+test=resetedges +period_ns=1.0" "+test=resetedges +period_ns=1.176"
SPARES_CASE_SRC  ?= $(SPARES_SRC)
SPARES_CASES     ?= $(wildcard tests/cases/grade_mutant_* tests/cases/eco_mutant_* tests/cases/spares_bench_*)

# $(call spares_lists,RTL,TB,FOLDER): FOLDER/bench.f for the top-level
# testbench and FOLDER/unit.f for the cause unit testbench
define spares_lists
$(PYTHON) -c 'import json, sys; d = json.load(open("$(SPARES_DESIGN)")); b = d["bench"]; \
    named = "$(SPARES_NAMED_SRC)"; \
    src = lambda f: f.replace(named + "/rtl", sys.argv[1]).replace(named + "/tb", sys.argv[2]); \
    head = ["--timescale " + b["timescale"]]; rtl = [src(f) for f in d["files"]]; \
    open(sys.argv[3] + "/bench.f", "w").write("\n".join(head + ["-I " + src(i) for i in b["inc"]] \
        + ["sim/cells/clock_gates.sv"] + rtl + [src(f) for f in b["files"]]) + "\n"); \
    open(sys.argv[3] + "/unit.f", "w").write("\n".join(head + ["sim/cells/clock_gates.sv"] + rtl \
        + [sys.argv[2] + "/$(GRADE_UNIT_TOP).sv"]) + "\n")' $(1) $(2) $(3)
endef

# $(call spares_verilate,LIST,TOP,FOLDER): FOLDER/obj/bench from the
# simulator's file list
define spares_verilate
sed -e '/^--timescale/d' -e 's/^-I /-I/' $(1) > $(3)/verilator.f; \
$(VERILATOR) $(filter-out --top-module tas_tb,$(VERILATOR_FLAGS)) --top-module $(2) --timescale 1ns/1ps \
    --Mdir $(3)/obj -f $(3)/verilator.f > $(3)/verilator_build.log 2>&1 \
    && $(MAKE) -s -C $(3)/obj -f V$(2).mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
    >> $(3)/verilator_build.log 2>&1 || { tail -5 $(3)/verilator_build.log; exit 1; }
endef

# Verilator starts from random state, as the sign-off's runs do
VERILATOR_RUN := +verilator+seed+1 +verilator+rand+reset+2

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

spares-unit: $(SPARES_SRC)/done
	@rm -rf $(SPARES_TESTS)/unit && mkdir -p $(SPARES_TESTS)/unit
	@$(call spares_lists,$(SPARES_SRC)/rtl,$(SPARES_SRC)/tb,$(SPARES_TESTS)/unit)
	@status=0; n=0; for args in $(SPARES_UNIT_RUNS); do \
	    n=$$((n + 1)); log=$(SPARES_TESTS)/unit/run_$$n.log; \
	    $(call grade_run,$(SPARES_TESTS)/unit/unit.f,$(GRADE_UNIT_TOP),$$log,$$args,spares-unit); \
	done; \
	[ $$status = 0 ] && echo "spares-unit: PASS, $$n runs" || { echo "spares-unit: FAIL"; exit 1; }

spares-edges: $(SPARES_SRC)/done
	@rm -rf $(SPARES_TESTS)/edges && mkdir -p $(SPARES_TESTS)/edges
	@$(call spares_lists,$(SPARES_SRC)/rtl,$(SPARES_SRC)/tb,$(SPARES_TESTS)/edges)
	@status=0; n=0; for args in $(SPARES_EDGE_RUNS); do \
	    n=$$((n + 1)); log=$(SPARES_TESTS)/edges/run_$$n.log; \
	    $(call grade_run,$(SPARES_TESTS)/edges/bench.f,tas_tb,$$log,$$args,spares-edges); \
	    grep -h "releases taken at their own edge" $$log || true; \
	done; \
	[ $$status = 0 ] && echo "spares-edges: PASS, $$n runs" || { echo "spares-edges: FAIL"; exit 1; }

# The design's twelve runs, in a folder of these tests
spares-runs: $(SPARES_SRC)/done
	@$(MAKE) --no-print-directory bench DESIGN=$(SPARES_DESIGN) BENCH_DIR=$(SPARES_TESTS)/bench
	@grep -h "stale block: steps" $(SPARES_TESTS)/bench/run_*.log

spares-tests:
	@status=0; for target in spares-unit spares-edges spares-runs; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	[ $$status = 0 ] && echo "spares-tests: PASS" || { echo "spares-tests: FAIL"; exit 1; }

# ------------------------------------------------------------------
# Mutants and bad inputs
# ------------------------------------------------------------------

# Each case patches a copy of the release 1.3 sources with its rtl.patch
# or tb.patch, or has neither and only bad plusargs. Every line of its
# runs.txt names a top and its plusargs, or the plusargs of tas_tb alone,
# every such run must fail, and the logs must hold every line of its
# expected.txt.
spares-bench-selftest: $(SPARES_SRC)/done
	@failed=""; cases=0; \
	for case in $(SPARES_CASES); do \
	    folder=$(SPARES_TESTS)/selftest/$$(basename $$case); \
	    echo "spares-bench-selftest: $$case"; \
	    cases=$$((cases + 1)); \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(SPARES_CASE_SRC)/rtl $(SPARES_CASE_SRC)/tb $$folder/; \
	    applied=1; for kind in rtl tb; do \
	        [ ! -f $$case/$$kind.patch ] || patch --quiet --fuzz=0 -p1 -d $$folder < $$case/$$kind.patch || applied=0; \
	    done; \
	    if [ $$applied = 0 ]; then echo "spares-bench-selftest: $$case does not apply"; failed="$$failed $$case"; continue; fi; \
	    $(call spares_lists,$$folder/rtl,$$folder/tb,$$folder); \
	    n=0; passed=0; \
	    while read -r top args; do \
	        case $$top in +*) args="$$top $$args"; top=tas_tb ;; esac; \
	        n=$$((n + 1)); log=$$folder/run_$$n.log; \
	        case $$top in \
	            tas_tb) list=$$folder/bench.f ;; \
	            $(GRADE_UNIT_TOP)) list=$$folder/unit.f ;; \
	            *) echo "spares-bench-selftest: $$case names an unknown top $$top"; passed=1; continue ;; \
	        esac; \
	        $(call simulate,$$list,$$top,$$log,$$args); \
	        if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then \
	            echo "spares-bench-selftest: $$top $$args passes on $$case"; passed=1; \
	        else grep -m 1 -h "ERROR" $$log || echo "spares-bench-selftest: $$top $$args stopped with no check failed"; fi; \
	    done < <(grep -v '^#' $$case/runs.txt | grep .); \
	    if [ $$n = 0 ] || [ $$passed = 1 ]; then failed="$$failed $$case"; \
	    elif ( status=1; $(call expect_failure,$$folder/run_*.log,$$case) ); then echo "spares-bench-selftest: $$case fails its $$n runs"; \
	    else failed="$$failed $$case"; fi; \
	done; \
	[ $$cases -gt 0 ] && [ -z "$$failed" ] && echo "spares-bench-selftest: PASS, all $$cases cases fail" \
	    || { echo "spares-bench-selftest: FAIL:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

# The new and changed runs in Verilator, which the sign-off also uses
spares-verilator: $(SPARES_SRC)/done
	@rm -rf $(SPARES_TESTS)/verilator && mkdir -p $(SPARES_TESTS)/verilator/bench $(SPARES_TESTS)/verilator/unit
	@$(call spares_lists,$(SPARES_SRC)/rtl,$(SPARES_SRC)/tb,$(SPARES_TESTS)/verilator)
	@$(call spares_verilate,$(SPARES_TESTS)/verilator/bench.f,tas_tb,$(SPARES_TESTS)/verilator/bench)
	@$(call spares_verilate,$(SPARES_TESTS)/verilator/unit.f,$(GRADE_UNIT_TOP),$(SPARES_TESTS)/verilator/unit)
	@status=0; n=0; \
	for run in "bench +test=resetedges +period_ns=1.0" "bench +test=resetedges +period_ns=1.176" \
	           "bench +test=fitcause +period_ns=1.0" "bench +test=fitcause +period_ns=1.176" \
	           "unit +period_ns=1.0" "unit +period_ns=1.176"; do \
	    set -- $$run; kind=$$1; shift; n=$$((n + 1)); log=$(SPARES_TESTS)/verilator/run_$$n.log; \
	    start=$$(date +%s); \
	    $(SPARES_TESTS)/verilator/$$kind/obj/bench $(VERILATOR_RUN) "$$@" > $$log 2>&1 && code=0 || code=$$?; \
	    if [ $$code = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        echo "spares-verilator: PASS $$kind $$* in $$(( $$(date +%s) - start )) s"; \
	    else grep -m 2 "ERROR" $$log || true; echo "spares-verilator: FAIL $$kind $$*, log $$log"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "spares-verilator: PASS, $$n runs" || { echo "spares-verilator: FAIL"; exit 1; }

# ------------------------------------------------------------------
# Meetings of the stale-block phase against the block's probe
# ------------------------------------------------------------------

# The fitcause run with the probe of release 1.2 inside the block, in
# both simulators at both core periods. Every pick and move that the
# testbench counts must be found by the probe.
SPARES_PROBE = $(SPARES_TESTS)/probe

spares-probe: $(SPARES_SRC)/done
	@rm -rf $(SPARES_PROBE) && mkdir -p $(SPARES_PROBE)
	@$(PYTHON) scripts/stale_block_probe.py insert $(SPARES_SRC)/tb $(SPARES_PROBE)/tb
	@$(call spares_lists,$(SPARES_SRC)/rtl,$(SPARES_PROBE)/tb,$(SPARES_PROBE))
	@logs=""; for period in $(GRADE_PROBE_RUNS); do \
	    log=$(SPARES_PROBE)/project_$$period.log; logs="$$logs $$log"; \
	    $(call simulate,$(SPARES_PROBE)/bench.f,tas_tb,$$log,+test=fitcause +period_ns=$$period); \
	done; \
	$(call spares_verilate,$(SPARES_PROBE)/bench.f,tas_tb,$(SPARES_PROBE)); \
	for period in $(GRADE_PROBE_RUNS); do \
	    log=$(SPARES_PROBE)/verilator_$$period.log; logs="$$logs $$log"; \
	    $(SPARES_PROBE)/obj/bench $(VERILATOR_RUN) +test=fitcause +period_ns=$$period > $$log 2>&1 || true; \
	done; \
	$(PYTHON) scripts/stale_block_meetings.py $$logs | tee $(SPARES_PROBE)/meetings.txt; \
	[ $${PIPESTATUS[0]} = 0 ] && echo "spares-probe: PASS, $(SPARES_PROBE)/meetings.txt" || { echo "spares-probe: FAIL"; exit 1; }

# Each case spoils the testbench's lines in a copy of the 1.0 ns log of
# spares-probe, which the comparison must then find wrong.
spares-probe-selftest:
	@[ -f $(SPARES_PROBE)/project_1.0.log ] || { echo "spares-probe-selftest: FAIL, not run: no log of spares-probe"; exit 1; }
	@mkdir -p $(SPARES_TESTS)/probe_selftest
	@for case in tests/cases/spares_probe_*; do \
	    echo "spares-probe-selftest: $$case"; \
	    log=$(SPARES_TESTS)/probe_selftest/$$(basename $$case).log; \
	    sed -E -f $$case/spoil.sed $(SPARES_PROBE)/project_1.0.log > $$log; \
	    if cmp -s $$log $(SPARES_PROBE)/project_1.0.log; then echo "selftest: $$case changed nothing"; exit 1; fi; \
	    $(PYTHON) scripts/stale_block_meetings.py $$log > $$log.txt 2>&1 && status=0 || status=$$?; \
	    grep -v "^ " $$log.txt; \
	    $(call expect_failure,$$log.txt,$$case); \
	done; echo "spares-probe-selftest: PASS, every spoilt log fails"
