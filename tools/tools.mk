# ------------------------------------------------------------------
# tools.mk   tool commands and options of the make flow
# ------------------------------------------------------------------

# Runs repeat only with a fixed thread count.
THREADS      := 8

# The flow's install, where the environment does not name it.
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# ------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------

# The LVT sequential library comes first, and tools/synth.tcl bars
# the RVT flops, so flops are LVT. The RVT sequential library stays for
# the clock gate that the RTL instantiates. The SS corner is the one
# that synthesis times. A layout whose CELL_FLAVORS hold SL (the 1 GHz
# grade) also gets the SLVT logic libraries, from which synthesis
# takes cells for the critical cones.
SYNTH_LIBS := \
    $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $(foreach kind,INVBUF_SLVT_SS_nldm_220122 SIMPLE_SLVT_SS_nldm_211120 AO_SLVT_SS_nldm_211120 OA_SLVT_SS_nldm_211120, \
        $(if $(filter SL,$(CELL_FLAVORS)),$(LIB_DIR)/asap7sc7p5t_$(kind).lib.gz)) \
    $(LIB_DIR)/fakeram7_128x64.lib \
    $(LIB_DIR)/fakeram7_256x32.lib

SYNTH_LEFS := \
    $(LEF_DIR)/asap7_tech_1x_201209.lef \
    $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
    $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
    $(if $(filter SL,$(CELL_FLAVORS)),$(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef) \
    $(LEF_DIR)/fakeram7_128x64.lef \
    $(LEF_DIR)/fakeram7_256x32.lef

SYNTH_SCRIPT := tools/synth.tcl

# $(call synthesize,TOP,FILE_LIST,SDC,OUT)
define synthesize
env SYNTH_TOP=$(1) SYNTH_FILES=$(2) SYNTH_SDC=$(3) SYNTH_OUT=$(4) SYNTH_THREADS=$(THREADS) \
    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
    gatesyn --run-record $(4)/synth.run.json $(SYNTH_SCRIPT) > $(4)/synth.log 2>&1 \
    || { tail -20 $(4)/synth.log; exit 1; }
endef

# ------------------------------------------------------------------
# Layout (laypnr)
# ------------------------------------------------------------------

# $(call lay_out,SCRIPT,LOG)
define lay_out
env PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# laypnr's tree builder spends skew on timing unless -max_skew bounds
# it. A limit of 0 builds a balanced tree and keeps repair_timing off
# it, so that the scheduled offsets stay as built.
TREE_OPTIONS := -max_skew 0

# Messages of either tool on a constraint that matches nothing.
UNMATCHED := 'WARNING STA-[0-9]+\] .*(not found|does nothing)|SDC-002\].*(nothing is named|names nothing)'

# ------------------------------------------------------------------
# Equivalence (eqcheck)
# ------------------------------------------------------------------

EQ_LIBS    := $(SYNTH_LIBS)
EQ_JOB     := tools/eqcheck.yaml.in
EQ_NETLIST := tools/eqcheck_netlist.tcl
EQ_WALL    := 1800

# $(call reference,TOP,FILE_LIST,OUT)
define reference
gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
    -F $(2) -o $(3) > $(3).log 2>&1
endef

# $(call equivalence_job,TOP,FOLDER)
define equivalence_job
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' $(EQ_JOB) > $(2)/job.yaml
endef

# $(call module_job,TOP,WRAPPER,CLOCK,RESET,FOLDER): a module of a new
# release against the same module of the old one, whose ports the
# wrapper gives the new netlist
define module_job
sed -e 's|@TOP@|$(1)|g' -e 's|@WRAPPER@|$(2)|g' -e 's|@CLOCK@|$(3)|' -e 's|@RESET@|$(4)|' \
    -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
    -e 's|@THREADS@|$(THREADS)|' -e 's|@WALL@|$(EQ_WALL)|' tools/eqcheck_module.yaml.in > $(5)/job.yaml
endef

# $(call module_reference,TOP,FILE_LIST,OUT)
define module_reference
gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS)) -F $(2) -o $(3) > $(3).log 2>&1
endef

# $(call check_equivalence,FOLDER): the job runs in the real folder,
# with its inputs one folder below. Only exit status 0 is a pass.
define check_equivalence
cd "$$(realpath $(1))" && { eqcheck --config job.yaml > eqcheck.log 2>&1 \
    || { tail -3 eqcheck.log; echo "equivalence: FAIL"; exit 1; }; } && grep -m1 "Verdict" eqcheck.log
endef

# ------------------------------------------------------------------
# Simulation (Poppy) and cell models (gatesyn)
# ------------------------------------------------------------------

SIM_THREADS := 4

# Netlists run without the cells' specify blocks, from X.
NETLIST_SIM := -nospecify

# $(call simulate,FILE_LIST,TOP,LOG,OPTIONS): the exit status goes to
# LOG.status, so that the verdict can tell a run that stopped.
define simulate
{ poppy sim -f $(1) --top $(2) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) \
    > $(3) 2>&1 && echo 0 || echo $$?; } > $(3).status
endef

# Cell models from the Liberty functions, every threshold voltage at
# one corner. Clock gates get none (UTIL-014), so sim/cells adds them.
MODEL_LIBS := $(foreach kind,AO INVBUF OA SEQ SIMPLE,$(foreach flavor,LVT RVT SLVT, \
    $(wildcard $(LIB_DIR)/asap7sc7p5t_$(kind)_$(flavor)_SS_nldm_2*.lib*)))

# $(call cell_models,OUT)
define cell_models
gatesyn models $(addprefix --lib ,$(MODEL_LIBS)) -o $(1) > $(1).log 2>&1 || { tail -5 $(1).log; exit 1; }
endef

# ------------------------------------------------------------------
# Netlists of layout databases (laypnr)
# ------------------------------------------------------------------

WRITE_NETLIST := tools/write_netlist.tcl

# $(call write_netlist,DATABASE,OUT,EDIT)
define write_netlist
NETLIST_DATABASE=$(1) NETLIST_OUT=$(2) NETLIST_EDIT=$(3) $(call lay_out,$(WRITE_NETLIST),$(2).log)
endef

# ------------------------------------------------------------------
# Commands that CI needs on the machine
# ------------------------------------------------------------------

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# ------------------------------------------------------------------
# Mutant equivalence (gatesyn, eqcheck)
# ------------------------------------------------------------------

MUTANT_THREADS := 4
MUTANT_WALL    := 900
MUTANT_GATES   := tools/mutant_gates.tcl
MUTANT_JOB     := tools/eqcheck_mutant.yaml.in
MUTANT_HINTS   := tools/mutant_hints

# $(call mutant_gates,TOP,FILE_LIST,FOLDER,NAME): the suffix .gates.v
# makes the dump generic gates rather than Verilog of the words.
define mutant_gates
env GATES_TOP=$(1) GATES_FILES=$(2) GATES_OUT=$(3)/in/$(4).gates.v GATES_THREADS=$(MUTANT_THREADS) \
    GATES_LIBS="$(EQ_LIBS)" gatesyn $(MUTANT_GATES) > $(3)/$(4).log 2>&1 || { tail -5 $(3)/$(4).log; exit 1; }
endef

# $(call mutant_job,TOP,FOLDER)
define mutant_job
sed -e 's|@TOP@|$(1)|g' -e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e 's|,\]|]|' \
    -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@WALL@|$(MUTANT_WALL)|' $(MUTANT_JOB) > $(2)/job.yaml
endef

# $(call mutant_hints,RELATION,FOLDER): a mutant whose relation has a
# file of hints gets them. The register that the relation maps is
# renamed in the mutant first, so that it pairs by the relation and not
# with its namesake.
define mutant_hints
if [ -f $(MUTANT_HINTS)/$(1).lec ]; then \
    cp $(MUTANT_HINTS)/$(1).lec $(2)/in/hints.lec && echo "hints: ['in/hints.lec']" >> $(2)/job.yaml || exit 1; \
    for register in $$(sed -n 's/^# renamed //p' $(2)/in/hints.lec); do \
        REGISTER=$$register perl -pi -e 's/\\\Q$$ENV{REGISTER}\E(?=[\[ \$$])/\\$$ENV{REGISTER}_mutant/g' $(2)/in/mutant.gates.v; \
    done; \
fi
endef

# $(call check_mutant,NAME,FOLDER): one verdict line, and the verdict
# word alone in FOLDER/verdict. Exit 1 of eqcheck is a difference at a
# port or macro pin, 2 is no answer, and any other status, or hints
# that eqcheck refused, means that the check did not run as meant.
define check_mutant
start=$$(date +%s); folder=$$(realpath $(2)); \
( cd $$folder && eqcheck --config job.yaml > eqcheck.log 2>&1 ) && status=0 || status=$$?; \
case $$status in 0) verdict=proved ;; 1) verdict=counterexample ;; 2) verdict=undecided ;; *) verdict="not run" ;; esac; \
if grep -q "^hints:" $$folder/job.yaml && grep -q '"hints": *"not taken' $$folder/report.json; then \
    verdict="not run"; grep -o '"hints": *"not taken[^"]\{0,160\}' $$folder/report.json; fi; \
echo "$$verdict" > $$folder/verdict; \
echo "mutant-equivalence: $(1) $$verdict in $$(( $$(date +%s) - start )) s, exit $$status, log $(2)/eqcheck.log"; \
grep -m1 -o "Verdict: .\{0,200\}" $$folder/eqcheck.log || true
endef
