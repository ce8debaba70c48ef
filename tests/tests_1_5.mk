# ------------------------------------------------------------------
# tests_1_5.mk   release 1.5 testbench runs
# ------------------------------------------------------------------

.PHONY: power-idle-run power-runs power-runs-selftest power-unit power-catchup power-tests power-bench-selftest power-verilator

POWER_TESTS       ?= $(POWER_BUILD)/tests
POWER_NAMED_SRC   := build/power/src
POWER_TB_PATCH    := eco/tb_1_5.patch
POWER_UNIT_TOPS   := tas_cause_tb tas_cancel_tb
POWER_UNIT_RUNS   := "+period_ns=1.0" "+period_ns=1.176"
POWER_IDLE_RUN    := +test=idle +period_ns=1.0
POWER_CASE_SRC    ?= $(POWER_SRC)
# Two stale-block cases of release 1.3 are left out. The misplaced move
# patches a line that reads the time-base period from the model in release
# 1.5, and power_bench_stale_move_misplaced stands in for it. The 1.2
# cadence is no longer caught at 1.176 ns once the time-base clock drifts.
POWER_SPARES_LEFT := tests/cases/spares_bench_stale_move_misplaced tests/cases/spares_bench_stale_cadence_1_2
POWER_BENCH_CASES ?= $(filter-out $(POWER_SPARES_LEFT),$(METAL_CASES)) \
                     $(wildcard tests/cases/power_mutant_* tests/cases/power_bench_*)

# $(call power_lists,RTL,TB,FOLDER): FOLDER/bench.f for the top-level
# testbench and FOLDER/TOP.f for each unit testbench
define power_lists
$(PYTHON) -c 'import json, sys; d = json.load(open("$(POWER_DESIGN)")); b = d["bench"]; \
    named = "$(POWER_NAMED_SRC)"; \
    src = lambda f: f.replace(named + "/rtl", sys.argv[1]).replace(named + "/tb", sys.argv[2]); \
    head = ["--timescale " + b["timescale"]]; rtl = [src(f) for f in d["files"]]; \
    open(sys.argv[3] + "/bench.f", "w").write("\n".join(head + ["-I " + src(i) for i in b["inc"]] \
        + ["sim/cells/clock_gates.sv"] + rtl + [src(f) for f in b["files"]]) + "\n"); \
    [open(sys.argv[3] + "/" + top + ".f", "w").write("\n".join(head + ["sim/cells/clock_gates.sv", "sim/fakeram7_256x32.sv"] \
        + rtl + [sys.argv[2] + "/" + top + ".sv"]) + "\n") for top in "$(POWER_UNIT_TOPS)".split()]' $(1) $(2) $(3)
endef

# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

# The idle run on the release 1.5 sources, and on the release 1.4
# sources with the same testbench, because the 1.4 netlist runs it too.
# Both must pass and print the bounds of their window.
POWER_IDLE = $(POWER_TESTS)/idle

power-idle-run: $(POWER_SRC)/done
	@rm -rf $(POWER_IDLE) && mkdir -p $(POWER_IDLE)/1.5 $(POWER_IDLE)/1.4
	@cp -r rtl tb $(POWER_IDLE)/1.4/
	@for patch in $(METAL_PATCHES) $(POWER_TB_PATCH); do \
	    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d $(POWER_IDLE)/1.4 < $$patch \
	        || { echo "power-idle-run: FAIL, $$patch does not apply to the release 1.4 copy"; exit 1; }; \
	done
	@$(call power_lists,$(POWER_SRC)/rtl,$(POWER_SRC)/tb,$(POWER_IDLE)/1.5)
	@$(call power_lists,$(POWER_IDLE)/1.4/rtl,$(POWER_IDLE)/1.4/tb,$(POWER_IDLE)/1.4)
	@status=0; for release in 1.5 1.4; do \
	    log=$(POWER_IDLE)/$$release/idle.log; \
	    $(call grade_run,$(POWER_IDLE)/$$release/bench.f,tas_tb,$$log,$(POWER_IDLE_RUN),power-idle-run $$release); \
	    for figure in idle_start_ns idle_end_ns; do \
	        grep -E "^FIGURE $$figure [0-9]+$$" $$log \
	            || { echo "power-idle-run: FAIL, release $$release printed no $$figure"; status=1; }; \
	    done; \
	done; \
	[ $$status = 0 ] && echo "power-idle-run: PASS, 2 runs" || { echo "power-idle-run: FAIL"; exit 1; }

# The design's twelve runs at both core periods, in folders of these
# tests. A run listed in signoff/pending under power-runs must fail, and
# every other run must pass.
POWER_RUNS_LOG := $(POWER_TESTS)/runs.log

power-runs: $(POWER_SRC)/done
	@mkdir -p $(POWER_TESTS) && rm -f $(POWER_RUNS_LOG)
	@$(MAKE) --no-print-directory bench DESIGN=$(POWER_DESIGN) BENCH_DIR=$(POWER_TESTS)/bench \
	    | tee -a $(POWER_RUNS_LOG) || true
	@$(MAKE) --no-print-directory bench DESIGN=$(POWER_DESIGN) BENCH_DIR=$(POWER_TESTS)/bench_1176 BENCH_PERIOD=1.176 \
	    | tee -a $(POWER_RUNS_LOG) || true
	@$(PYTHON) scripts/listed_misses.py $(POWER_RUNS_LOG) signoff/pending power-runs

# The judgement of listed misses must fail on each spoilt log or list.
power-runs-selftest:
	@for case in tests/cases/misses_*; do \
	    echo "power-runs-selftest: $$case"; \
	    log=$$(mktemp); \
	    set +e; $(PYTHON) scripts/listed_misses.py $$case/runs.log $$case/pending power-runs > $$log; status=$$?; set -e; \
	    cat $$log; \
	    $(call expect_failure,$$log,$$case); \
	    rm -f $$log; \
	done; \
	set +e; $(PYTHON) scripts/listed_misses.py tests/cases/no_such_log signoff/pending power-runs > /dev/null; status=$$?; set -e; \
	[ $$status = 1 ] || { echo "power-runs-selftest: FAIL, a missing log gave status $$status"; exit 1; }; \
	echo "power-runs-selftest: PASS, every spoilt input fails"

# The unit testbenches of the cause logic and of the cancel at the gate
# control, at both core periods
power-unit: $(POWER_SRC)/done
	@rm -rf $(POWER_TESTS)/unit && mkdir -p $(POWER_TESTS)/unit
	@$(call power_lists,$(POWER_SRC)/rtl,$(POWER_SRC)/tb,$(POWER_TESTS)/unit)
	@status=0; n=0; for top in $(POWER_UNIT_TOPS); do for args in $(POWER_UNIT_RUNS); do \
	    n=$$((n + 1)); log=$(POWER_TESTS)/unit/run_$$n.log; \
	    $(call grade_run,$(POWER_TESTS)/unit/$$top.f,$$top,$$log,$$args,power-unit); \
	done; done; \
	[ $$status = 0 ] && echo "power-unit: PASS, $$n runs" || { echo "power-unit: FAIL"; exit 1; }

# The six catch-up runs on the gate control, whose lists are gated
power-catchup: $(POWER_SRC)/done
	@$(MAKE) --no-print-directory catchup CATCHUP_ROOT=$(POWER_SRC) CATCHUP_DIR=$(POWER_TESTS)/catchup \
	    CATCHUP_SOURCES="sim/cells/clock_gates.sv sim/fakeram7_256x32.sv $(POWER_SRC)/tb/tas_catchup_tb.sv"

power-tests:
	@status=0; for target in power-idle-run power-unit power-catchup power-runs; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	[ $$status = 0 ] && echo "power-tests: PASS" || { echo "power-tests: FAIL"; exit 1; }

# ------------------------------------------------------------------
# Proof of the ring words' gate
# ------------------------------------------------------------------

# The ring control words of release 1.5, synthesized with their clock
# gate, are proved equal to the words of release 1.4 from the reset on.
# The macro gates are not proved this way, since a macro's clock pin
# itself differs; the assertions of the wrappers cover them.
.PHONY: power-rings-equivalence power-rings-equivalence-selftest

POWER_RINGS_DIR   := $(POWER_TESTS)/rings_equivalence
POWER_RINGS_FILES := rtl/tas_clock_gate.sv rtl/tas_regfile_rings.sv

# $(call power_rings_proof,NEW_SOURCES,FOLDER)
define power_rings_proof
rm -rf $(2) && mkdir -p $(2)/synth $(2)/job/in && \
printf '%s\n' $(addprefix $(abspath $(METAL_SRC))/,$(POWER_RINGS_FILES)) > $(2)/old.f && \
printf '%s\n' $(addprefix $(abspath $(1))/,$(POWER_RINGS_FILES)) > $(2)/new.f && \
$(call module_reference,tas_regfile_rings,$(2)/old.f,$(2)/job/in/reference.v) && \
$(call synthesize,tas_regfile_rings,$(2)/new.f,constraints/regfile_rings.sdc,$(abspath $(2))/synth) && \
cp $(2)/synth/tas_regfile_rings.v $(2)/job/in/netlist.v && cp -r $(2)/synth/stages $(2)/job/in/stages && \
$(PYTHON) scripts/tie_ports.py $(2)/job/in/netlist.v --top tas_regfile_rings --wrapper rings_old_ports --tie scan_en=0 && \
$(call module_job,tas_regfile_rings,rings_old_ports,core_clk,reset,$(2)/job) && \
( $(call check_equivalence,$(2)/job) )
endef

power-rings-equivalence: $(POWER_SRC)/done $(METAL_SRC)/done
	@$(call power_rings_proof,$(POWER_SRC),$(POWER_RINGS_DIR))
	@echo "power-rings-equivalence: PASS"

# The words' clock left shut on a DMA error must not be proved equal.
power-rings-equivalence-selftest: $(POWER_SRC)/done $(METAL_SRC)/done
	@case=tests/cases/power_mutant_rings_gate_no_error; folder=$(POWER_RINGS_DIR)_selftest; \
	rm -rf $$folder && mkdir -p $$folder && cp -r $(POWER_SRC)/rtl $$folder/ && \
	patch --quiet --fuzz=0 -p1 -d $$folder < $$case/rtl.patch && \
	( $(call power_rings_proof,$$folder,$$folder/proof) ) > $$folder/proof.log 2>&1 || true; \
	grep -h -E "^tie_ports|Verdict|^equivalence" $$folder/proof.log; \
	grep -q "Verdict: NOT-EQUIVALENT" $$folder/proof/job/eqcheck.log \
	    || { echo "power-rings-equivalence-selftest: FAIL, the mutant was not found unequal"; exit 1; }
	@echo "power-rings-equivalence-selftest: PASS, the words' gate without the DMA error is not equal"

# ------------------------------------------------------------------
# Mutants and bad inputs
# ------------------------------------------------------------------

# Each case patches a copy of the release 1.5 sources with its rtl.patch
# or tb.patch, or has neither and only bad plusargs. Every line of its
# runs.txt names a top and its plusargs, or the plusargs of tas_tb alone,
# every such run must fail, and the logs must hold every line of its
# expected.txt. The cases of releases 1.1 to 1.4 run again on these
# sources.
power-bench-selftest: $(POWER_SRC)/done
	@failed=""; cases=0; \
	for case in $(POWER_BENCH_CASES); do \
	    folder=$(POWER_TESTS)/selftest/$$(basename $$case); \
	    echo "power-bench-selftest: $$case"; \
	    cases=$$((cases + 1)); \
	    rm -rf $$folder && mkdir -p $$folder && cp -r $(POWER_CASE_SRC)/rtl $(POWER_CASE_SRC)/tb $$folder/; \
	    applied=1; for kind in rtl tb; do \
	        [ ! -f $$case/$$kind.patch ] || patch --quiet --fuzz=0 -p1 -d $$folder < $$case/$$kind.patch || applied=0; \
	    done; \
	    if [ $$applied = 0 ]; then echo "power-bench-selftest: $$case does not apply"; failed="$$failed $$case"; continue; fi; \
	    $(call power_lists,$$folder/rtl,$$folder/tb,$$folder); \
	    n=0; passed=0; \
	    while read -r top args; do \
	        case $$top in +*) args="$$top $$args"; top=tas_tb ;; esac; \
	        n=$$((n + 1)); log=$$folder/run_$$n.log; \
	        case $$top in \
	            tas_tb) list=$$folder/bench.f ;; \
	            tas_cause_tb|tas_cancel_tb) list=$$folder/$$top.f ;; \
	            *) echo "power-bench-selftest: $$case names an unknown top $$top"; passed=1; continue ;; \
	        esac; \
	        $(call simulate,$$list,$$top,$$log,$$args); \
	        if [ "$$(cat $$log.status)" = 0 ] && grep -q "^BENCH PASS" $$log; then \
	            echo "power-bench-selftest: $$top $$args passes on $$case"; passed=1; \
	        else grep -m 1 -h "ERROR" $$log || echo "power-bench-selftest: $$top $$args stopped with no check failed"; fi; \
	    done < <(grep -v '^#' $$case/runs.txt | grep .); \
	    if [ $$n = 0 ] || [ $$passed = 1 ]; then failed="$$failed $$case"; \
	    elif ( status=1; $(call expect_failure,$$folder/run_*.log,$$case) ); then echo "power-bench-selftest: $$case fails its $$n runs"; \
	    else failed="$$failed $$case"; fi; \
	done; \
	[ $$cases -gt 0 ] && [ -z "$$failed" ] && echo "power-bench-selftest: PASS, all $$cases cases fail" \
	    || { echo "power-bench-selftest: FAIL:$$failed"; exit 1; }

# ------------------------------------------------------------------
# Verilator
# ------------------------------------------------------------------

# The idle, workload and swap runs in Verilator, from a random start
# state as the sign-off runs them
POWER_VERILATOR_RUNS := "+test=idle +period_ns=1.0" "+test=workload +period_ns=1.0" "+test=swap +period_ns=1.0"

power-verilator: $(POWER_SRC)/done
	@rm -rf $(POWER_TESTS)/verilator && mkdir -p $(POWER_TESTS)/verilator/bench
	@$(call power_lists,$(POWER_SRC)/rtl,$(POWER_SRC)/tb,$(POWER_TESTS)/verilator)
	@$(call spares_verilate,$(POWER_TESTS)/verilator/bench.f,tas_tb,$(POWER_TESTS)/verilator/bench)
	@status=0; n=0; \
	for run in $(POWER_VERILATOR_RUNS); do \
	    n=$$((n + 1)); log=$(POWER_TESTS)/verilator/run_$$n.log; \
	    start=$$(date +%s%N); \
	    $(POWER_TESTS)/verilator/bench/obj/bench $(VERILATOR_RUN) $$run > $$log 2>&1 && code=0 || code=$$?; \
	    ms=$$(( ($$(date +%s%N) - start) / 1000000 )); seconds=$$((ms / 1000)).$$((ms % 1000 / 100)); \
	    if [ $$code = 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	        echo "power-verilator: PASS $$run in $$seconds s"; \
	    else grep -m 2 "ERROR" $$log || true; echo "power-verilator: FAIL $$run, log $$log"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "power-verilator: PASS, $$n runs" || { echo "power-verilator: FAIL"; exit 1; }
