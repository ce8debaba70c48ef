# ------------------------------------------------------------------
# tests_1_4.mk   release 1.4 testbench runs
# ------------------------------------------------------------------

.PHONY: metal-unit metal-catchup metal-edges metal-cancel metal-runs metal-tests metal-bench-selftest \
        metal-verilator

METAL_TESTS      ?= $(METAL_BUILD)/tests
METAL_NAMED_SRC  := build/metal_eco/src
METAL_UNIT_TOPS  := tas_cause_tb tas_cancel_tb
METAL_UNIT_RUNS  := "+period_ns=1.0" "+period_ns=1.176"
METAL_EDGE_RUNS  := "+test=resetedges +period_ns=1.0" "+test=resetedges +period_ns=1.176"
METAL_CANCEL_RUNS := "+test=cancel +period_ns=1.0" "+test=cancel +period_ns=1.176"
METAL_CASE_SRC   ?= $(METAL_SRC)
METAL_CASES      ?= $(wildcard tests/cases/metal_mutant_* tests/cases/metal_bench_* tests/cases/grade_mutant_* \
                    tests/cases/eco_mutant_* tests/cases/spares_bench_*)

# $(call metal_lists,RTL,TB,FOLDER): FOLDER/bench.f for the top-level
# testbench and FOLDER/TOP.f for each unit testbench
define metal_lists
$(PYTHON) -c 'import json, sys; d = json.load(open("$(METAL_DESIGN)")); b = d["bench"]; \
    named = "$(METAL_NAMED_SRC)"; \
    src = lambda f: f.replace(named + "/rtl", sys.argv[1]).replace(named + "/tb", sys.argv[2]); \
    head = ["--timescale " + b["timescale"]]; rtl = [src(f) for f in d["files"]]; \
    open(sys.argv[3] + "/bench.f", "w").write("\n".join(head + ["-I " + src(i) for i in b["inc"]] \
        + ["sim/cells/clock_gates.sv"] + rtl + [src(f) for f in b["files"]]) + "\n"); \
    [open(sys.argv[3] + "/" + top + ".f", "w").write("\n".join(head + ["sim/cells/clock_gates.sv", "sim/fakeram7_256x32.sv"] \
        + rtl + [sys.argv[2] + "/" + top + ".sv"]) + "\n") for top in "$(METAL_UNIT_TOPS)".split()]' $(1) $(2) $(3)
endef

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The unit testbenches of the cause logic and of the cancel at the gate
# control, at both core periods
metal-unit: $(METAL_SRC)/done
	@rm -rf $(METAL_TESTS)/unit && mkdir -p $(METAL_TESTS)/unit
	@$(call metal_lists,$(METAL_SRC)/rtl,$(METAL_SRC)/tb,$(METAL_TESTS)/unit)
	@status=0; n=0; for top in $(METAL_UNIT_TOPS); do for args in $(METAL_UNIT_RUNS); do \
	    n=$$((n + 1)); log=$(METAL_TESTS)/unit/run_$$n.log; \
	    $(call grade_run,$(METAL_TESTS)/unit/$$top.f,$$top,$$log,$$args,metal-unit); \
	done; done; \
	[ $$status = 0 ] && echo "metal-unit: PASS, $$n runs" || { echo "metal-unit: FAIL"; exit 1; }

# The six catch-up runs on the gate control of release 1.4
metal-catchup: $(METAL_SRC)/done
	@$(MAKE) --no-print-directory catchup CATCHUP_ROOT=$(METAL_SRC) CATCHUP_DIR=$(METAL_TESTS)/catchup \
	    CATCHUP_SOURCES="sim/cells/clock_gates.sv sim/fakeram7_256x32.sv $(METAL_SRC)/tb/tas_catchup_tb.sv"

metal-edges: $(METAL_SRC)/done
	@rm -rf $(METAL_TESTS)/edges && mkdir -p $(METAL_TESTS)/edges
	@$(call metal_lists,$(METAL_SRC)/rtl,$(METAL_SRC)/tb,$(METAL_TESTS)/edges)
	@status=0; n=0; for args in $(METAL_EDGE_RUNS); do \
	    n=$$((n + 1)); log=$(METAL_TESTS)/edges/run_$$n.log; \
	    $(call grade_run,$(METAL_TESTS)/edges/bench.f,tas_tb,$$log,$$args,metal-edges); \
	done; \
	[ $$status = 0 ] && echo "metal-edges: PASS, $$n runs" || { echo "metal-edges: FAIL"; exit 1; }

# The cancel phase of the swap run alone, at both core periods
metal-cancel: $(METAL_SRC)/done
	@rm -rf $(METAL_TESTS)/cancel && mkdir -p $(METAL_TESTS)/cancel
	@$(call metal_lists,$(METAL_SRC)/rtl,$(METAL_SRC)/tb,$(METAL_TESTS)/cancel)
	@status=0; n=0; for args in $(METAL_CANCEL_RUNS); do \
	    n=$$((n + 1)); log=$(METAL_TESTS)/cancel/run_$$n.log; \
	    $(call grade_run,$(METAL_TESTS)/cancel/bench.f,tas_tb,$$log,$$args,metal-cancel); \
	    grep -h -E "meetings: [0-9]+ trials|resets: ring reset|arming after" $$log || true; \
	done; \
	[ $$status = 0 ] && echo "metal-cancel: PASS, $$n runs" || { echo "metal-cancel: FAIL"; exit 1; }

# The design's twelve runs, in a folder of these tests
metal-runs: $(METAL_SRC)/done
	@$(MAKE) --no-print-directory bench DESIGN=$(METAL_DESIGN) BENCH_DIR=$(METAL_TESTS)/bench
	@grep -h -E "meetings: [0-9]+ trials|across a cancelled swap" $(METAL_TESTS)/bench/run_*.log

metal-tests:
	@status=0; for target in metal-unit metal-catchup metal-edges metal-cancel metal-runs; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	[ $$status = 0 ] && echo "metal-tests: PASS" || { echo "metal-tests: FAIL"; exit 1; }

# ------------------------------------------------------------------
# Mutants and bad inputs
# ------------------------------------------------------------------

# Each case patches a copy of the release 1.4 sources with its rtl.patch
# or tb.patch, or has neither and only bad plusargs. Every line of its
# runs.txt names a top and its plusargs, or the plusargs of tas_tb alone,
# every such run must fail, and the logs must hold every line of its
# expected.txt. The cases of releases 1.1 to 1.3 run again on these
# sources.
metal-bench-selftest: $(METAL_SRC)/done
	@failed=""; cases=0; \
	for case in $(METAL_CASES); do \
	    folder=$(METAL_TESTS)/selftest/$$(basename $$case); \
	    echo "metal-bench-selftest: $$case"; \
	    cases=$$((cases + 1)); \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(METAL_CASE_SRC)/rtl $(METAL_CASE_SRC)/tb $$folder/; \
	    applied=1; for kind in rtl tb; do \
	        [ ! -f $$case/$$kind.patch ] || patch --quiet --fuzz=0 -p1 -d $$folder < $$case/$$kind.patch || applied=0; \
	    done; \
	    if [ $$applied = 0 ]; then echo "metal-bench-selftest: $$case does not apply"; failed="$$failed $$case"; continue; fi; \
	    $(call metal_lists,$$folder/rtl,$$folder/tb,$$folder); \
	    n=0; passed=0; \
	    while read -r top args; do \
	        case $$top in +*) args="$$top $$args"; top=tas_tb ;; esac; \
	        n=$$((n + 1)); log=$$folder/run_$$n.log; \
	        case $$top in \
	            tas_tb) list=$$folder/bench.f ;; \
	            tas_cause_tb|tas_cancel_tb) list=$$folder/$$top.f ;; \
	            *) echo "metal-bench-selftest: $$case names an unknown top $$top"; passed=1; continue ;; \
	        esac; \
	        $(call simulate,$$list,$$top,$$log,$$args); \
	        if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then \
	            echo "metal-bench-selftest: $$top $$args passes on $$case"; passed=1; \
	        else grep -m 1 -h "ERROR" $$log || echo "metal-bench-selftest: $$top $$args stopped with no check failed"; fi; \
	    done < <(grep -v '^#' $$case/runs.txt | grep .); \
	    if [ $$n = 0 ] || [ $$passed = 1 ]; then failed="$$failed $$case"; \
	    elif ( status=1; $(call expect_failure,$$folder/run_*.log,$$case) ); then echo "metal-bench-selftest: $$case fails its $$n runs"; \
	    else failed="$$failed $$case"; fi; \
	done; \
	[ $$cases -gt 0 ] && [ -z "$$failed" ] && echo "metal-bench-selftest: PASS, all $$cases cases fail" \
	    || { echo "metal-bench-selftest: FAIL:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

# The changed runs and the unit testbenches in Verilator, from a random
# start state as the sign-off runs them
METAL_VERILATOR_RUNS := "bench +test=swap +period_ns=1.0" "bench +test=workload +period_ns=1.0" \
                        "bench +test=cancel +period_ns=1.0" "bench +test=cancel +period_ns=1.176" \
                        "tas_cancel_tb +period_ns=1.0" "tas_cancel_tb +period_ns=1.176" \
                        "tas_cause_tb +period_ns=1.0"

metal-verilator: $(METAL_SRC)/done
	@rm -rf $(METAL_TESTS)/verilator && mkdir -p $(METAL_TESTS)/verilator
	@$(call metal_lists,$(METAL_SRC)/rtl,$(METAL_SRC)/tb,$(METAL_TESTS)/verilator)
	@mkdir -p $(METAL_TESTS)/verilator/bench $(addprefix $(METAL_TESTS)/verilator/,$(METAL_UNIT_TOPS))
	@$(call spares_verilate,$(METAL_TESTS)/verilator/bench.f,tas_tb,$(METAL_TESTS)/verilator/bench)
	@for top in $(METAL_UNIT_TOPS); do \
	    $(call spares_verilate,$(METAL_TESTS)/verilator/$$top.f,$$top,$(METAL_TESTS)/verilator/$$top) || exit 1; \
	done
	@status=0; n=0; \
	for run in $(METAL_VERILATOR_RUNS); do \
	    set -- $$run; kind=$$1; shift; n=$$((n + 1)); log=$(METAL_TESTS)/verilator/run_$$n.log; \
	    start=$$(date +%s%N); \
	    $(METAL_TESTS)/verilator/$$kind/obj/bench $(VERILATOR_RUN) "$$@" > $$log 2>&1 && code=0 || code=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$((ms / 1000)).$$((ms % 1000 / 100)); \
	    if [ $$code = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        echo "metal-verilator: PASS $$kind $$* in $$seconds s"; \
	    else grep -m 2 "ERROR" $$log || true; echo "metal-verilator: FAIL $$kind $$*, log $$log"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "metal-verilator: PASS, $$n runs" || { echo "metal-verilator: FAIL"; exit 1; }
