# ------------------------------------------------------------------
# tests_1_2.mk   release 1.2 reset-edge and cause-logic runs
# ------------------------------------------------------------------

.PHONY: grade-unit grade-edges grade-tests grade-bench-selftest grade-probe

GRADE_TESTS     ?= $(GRADE_BUILD)/tests
GRADE_NAMED_SRC := build/grade/src
GRADE_UNIT_TOP  := tas_cause_tb
GRADE_UNIT_RUNS := "+period_ns=1.0" "+period_ns=1.176"
GRADE_EDGE_RUNS := "+test=resetedges +period_ns=1.0" "+test=resetedges +period_ns=1.176"

# $(call grade_lists,RTL,FOLDER): FOLDER/bench.f for the top-level
# testbench and FOLDER/unit.f for the unit testbench, both on the RTL
# copy in RTL and the testbench of the grade's sources
define grade_lists
$(PYTHON) -c 'import json, sys; d = json.load(open("$(GRADE_DESIGN)")); b = d["bench"]; \
    src = lambda f: f.replace("$(GRADE_NAMED_SRC)", "$(GRADE_SRC)"); \
    rtl = [f.replace("$(GRADE_NAMED_SRC)/rtl", sys.argv[1]) for f in d["files"]]; \
    head = ["--timescale " + b["timescale"]]; \
    open(sys.argv[2] + "/bench.f", "w").write("\n".join(head + ["-I " + src(i) for i in b["inc"]] \
        + ["sim/cells/clock_gates.sv"] + rtl + [src(f) for f in b["files"]]) + "\n"); \
    open(sys.argv[2] + "/unit.f", "w").write("\n".join(head + ["sim/cells/clock_gates.sv"] + rtl \
        + ["$(GRADE_SRC)/tb/$(GRADE_UNIT_TOP).sv"]) + "\n")' $(1) $(2)
endef

# $(call grade_run,LIST,TOP,LOG,PLUSARGS,TARGET): a run passes only when
# it exits 0 and ends with BENCH PASS, and a failure sets $$status
define grade_run
$(call simulate,$(1),$(2),$(3),$(4)); \
if [ "$$(cat $(3).status)" = 0 ] && grep -q "^BENCH PASS" $(3); then echo "$(5): PASS $(2) $(4)"; \
else grep -m 2 -E "ERROR|error" $(3) || true; echo "$(5): FAIL $(2) $(4), log $(3)"; status=1; fi
endef

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The cause logic of the register file alone, in the simulator
grade-unit: $(GRADE_SRC)/done
	@rm -rf $(GRADE_TESTS)/unit && mkdir -p $(GRADE_TESTS)/unit
	@$(call grade_lists,$(GRADE_SRC)/rtl,$(GRADE_TESTS)/unit)
	@status=0; n=0; for args in $(GRADE_UNIT_RUNS); do \
	    n=$$((n + 1)); log=$(GRADE_TESTS)/unit/run_$$n.log; \
	    $(call grade_run,$(GRADE_TESTS)/unit/unit.f,$(GRADE_UNIT_TOP),$$log,$$args,grade-unit); \
	done; \
	[ $$status = 0 ] && echo "grade-unit: PASS, $$n runs" || { echo "grade-unit: FAIL"; exit 1; }

# Reset edges of every domain, at both core periods. The design lists
# twelve runs already, so these runs stand beside its bench.
grade-edges: $(GRADE_SRC)/done
	@rm -rf $(GRADE_TESTS)/edges && mkdir -p $(GRADE_TESTS)/edges
	@$(call grade_lists,$(GRADE_SRC)/rtl,$(GRADE_TESTS)/edges)
	@status=0; n=0; for args in $(GRADE_EDGE_RUNS); do \
	    n=$$((n + 1)); log=$(GRADE_TESTS)/edges/run_$$n.log; \
	    $(call grade_run,$(GRADE_TESTS)/edges/bench.f,tas_tb,$$log,$$args,grade-edges); \
	done; \
	[ $$status = 0 ] && echo "grade-edges: PASS, $$n runs" || { echo "grade-edges: FAIL"; exit 1; }

grade-tests:
	@status=0; for target in grade-unit grade-edges; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	[ $$status = 0 ] && echo "grade-tests: PASS" || { echo "grade-tests: FAIL"; exit 1; }

# ------------------------------------------------------------------
# Mutants of the release 1.2 checks
# ------------------------------------------------------------------

# Each case patches a copy of the grade's RTL. Every line of its
# runs.txt is a top and its plusargs, every such run must fail, and the
# logs must hold every line of its expected.txt.
grade-bench-selftest: $(GRADE_SRC)/done
	@failed=""; cases=0; \
	for case in tests/cases/grade_mutant_*; do \
	    folder=$(GRADE_TESTS)/selftest/$$(basename $$case); \
	    echo "grade-bench-selftest: $$case"; \
	    cases=$$((cases + 1)); \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(GRADE_SRC)/rtl $$folder/rtl; \
	    patch --quiet --fuzz=0 -p1 -d $$folder < $$case/rtl.patch || { failed="$$failed $$case"; continue; }; \
	    $(call grade_lists,$$folder/rtl,$$folder); \
	    n=0; passed=0; \
	    while read -r top args; do \
	        n=$$((n + 1)); log=$$folder/run_$$n.log; \
	        case $$top in \
	            tas_tb) list=$$folder/bench.f ;; \
	            $(GRADE_UNIT_TOP)) list=$$folder/unit.f ;; \
	            *) echo "grade-bench-selftest: $$case names an unknown top $$top"; passed=1; continue ;; \
	        esac; \
	        $(call simulate,$$list,$$top,$$log,$$args); \
	        if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then \
	            echo "grade-bench-selftest: $$top $$args passes on $$case"; passed=1; \
	        else grep -m 1 -h "ERROR" $$log || echo "grade-bench-selftest: $$top $$args stopped with no check failed"; fi; \
	    done < <(grep -v '^#' $$case/runs.txt | grep .); \
	    if [ $$n = 0 ] || [ $$passed = 1 ]; then failed="$$failed $$case"; \
	    elif ( status=1; $(call expect_failure,$$folder/run_*.log,$$case) ); then echo "grade-bench-selftest: $$case fails its $$n runs"; \
	    else failed="$$failed $$case"; fi; \
	done; \
	[ $$cases -gt 0 ] && [ -z "$$failed" ] && echo "grade-bench-selftest: PASS, all $$cases mutants of the release 1.2 checks fail" \
	    || { echo "grade-bench-selftest: FAIL:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Probe of the stale-block phase
# ------------------------------------------------------------------

# The fitcause run with a probe inside the block, in both simulators at
# both core periods: picks of ring 21 that meet an entry change, by class,
# before and after the time-base slip. A diagnosis, not a check of the
# design; Verilator runs as the sign-off runs it, from random state.
GRADE_PROBE       = $(GRADE_TESTS)/probe
GRADE_PROBE_RUNS := 1.0 1.176
VERILATOR        ?= verilator
VERILATOR_FLAGS  := --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
                    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique \
                    --x-assign unique --cc --main --exe --top-module tas_tb -o bench

grade-probe: $(GRADE_SRC)/done
	@rm -rf $(GRADE_PROBE) && mkdir -p $(GRADE_PROBE)
	@$(PYTHON) scripts/stale_block_probe.py insert $(GRADE_SRC)/tb $(GRADE_PROBE)/tb
	@$(call grade_lists,$(GRADE_SRC)/rtl,$(GRADE_PROBE))
	@sed -i 's#$(GRADE_SRC)/tb#$(GRADE_PROBE)/tb#' $(GRADE_PROBE)/bench.f
	@status=0; logs=""; for period in $(GRADE_PROBE_RUNS); do \
	    log=$(GRADE_PROBE)/project_$$period.log; logs="$$logs $$log"; \
	    $(call simulate,$(GRADE_PROBE)/bench.f,tas_tb,$$log,+test=fitcause +period_ns=$$period); \
	done; \
	sed -e '/^--timescale/d' -e 's/^-I /-I/' $(GRADE_PROBE)/bench.f > $(GRADE_PROBE)/verilator.f; \
	$(VERILATOR) $(VERILATOR_FLAGS) --timescale 1ns/1ps --Mdir $(GRADE_PROBE)/obj -f $(GRADE_PROBE)/verilator.f \
	    > $(GRADE_PROBE)/verilator_build.log 2>&1 \
	    && $(MAKE) -s -C $(GRADE_PROBE)/obj -f Vtas_tb.mk -j $(SIM_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    >> $(GRADE_PROBE)/verilator_build.log 2>&1 || { tail -5 $(GRADE_PROBE)/verilator_build.log; exit 1; }; \
	for period in $(GRADE_PROBE_RUNS); do \
	    log=$(GRADE_PROBE)/verilator_$$period.log; logs="$$logs $$log"; \
	    $(GRADE_PROBE)/obj/bench +verilator+seed+1 +verilator+rand+reset+1 +test=fitcause +period_ns=$$period \
	        > $$log 2>&1 || true; \
	done; \
	$(PYTHON) scripts/stale_block_probe.py count $$logs | tee $(GRADE_PROBE)/meetings.txt; \
	[ $${PIPESTATUS[0]} = 0 ] && echo "grade-probe: counted, $(GRADE_PROBE)/meetings.txt" || { echo "grade-probe: FAIL"; exit 1; }
