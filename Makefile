TOP := oen
BUILD := build
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_FLAGS ?=

# The levels are the sign-off configurations in signoff/, each with its layout folders below. The block has one
# level, built from the sources by the flow.
LEVELS := $(filter-out %.limits %.sources,$(basename $(notdir $(wildcard signoff/*.toml))))
LEVEL ?= $(TOP)
ifeq ($(LEVEL),$(TOP))
LEVEL_SRC := .
LEVEL_PATCHED :=
LEVEL_DESIGN := design.json
LEVEL_REFERENCE := $(BUILD)/equiv/reference
LEVEL_SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/flow
GATE_DIR := $(BUILD)/gate
SIGNOFF_DIR := $(BUILD)/signoff
VIEWS_EXCERPT := doc/views_excerpt.txt
else
$(error LEVEL is one of $(LEVELS), not $(LEVEL))
endif
CONFIG := signoff/$(LEVEL).toml
# a source file of the level, from the project's root
level_file = $(if $(filter .,$(LEVEL_SRC)),$(1),$(addprefix $(LEVEL_SRC)/,$(1)))

.PHONY: all lint design-files bench function synth place equiv equiv-synth early floorplan-check vt-share ci views signoff sim FORCE
.DELETE_ON_ERROR:

all: synth

FORCE:

# sources
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v

# kit views: the slow corner for synthesis, LVT and RVT, with the macros' views last
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
kit_libs = $(foreach vt,$(2),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS := fakeram_256x64 fakeregfile_128x64
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
SLOW_LIBS := $(call kit_libs,SS,L R) $(MACRO_LIBS)
FAST_LIBS := $(call kit_libs,FF,L R) $(MACRO_LIBS)
TYPICAL_LIBS := $(call kit_libs,TT,L R) $(MACRO_LIBS)
SLVT_SLOW_LIBS := $(call kit_libs,SS,SL)
SLVT_FAST_LIBS := $(call kit_libs,FF,SL)
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
SLVT_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The platform's list without the scan flops and clock gates, which the test logic needs.
# The Q-output flops are barred too, because they have no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
# Synthesis leaves the scan flops to the flow's swap, so that no scan enable ever carries function.
SYNTH_DONT_USE_CELLS := $(DONT_USE_CELLS) SDF*_ASAP7*

SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/mbist.sdc
CONSTRAINT_FILES := $(SDC_FILES) $(wildcard constraints/*.tcl)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk
-include flow/flow.mk
-include sim/gate.mk
-include flow/ir.mk

# a stage that the flow does not define yet fails when it is asked for
flow_defines = $(if $($(1)),,$(error flow/flow.mk defines no $(1)))

# checks
lint: design-files $(LINT_STAMP)

design-files:
	@test "$(sort $(RTL_FILES))" = "$(sort $(wildcard rtl/*.sv))" \
	    || { echo "design.json lists other files than rtl/*.sv: $(filter-out $(RTL_FILES),$(wildcard rtl/*.sv)) $(filter-out $(wildcard rtl/*.sv),$(RTL_FILES))"; exit 1; }

bench:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench --out $(SIGNOFF_DIR)/bench

function:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_DIR)/function

# the bench's runs with the assertions on the packer, which the sign-off bench leaves out
bench-checks:
	$(PYTHON) scripts/bench_checks.py --out $(BUILD)/bench_checks

bench-checks-self-test:
	$(PYTHON) scripts/bench_checks.py --self-test --out $(BUILD)/bench_checks

# one mutant for each bit of the BIST schedule table that acts, each against the level's TAP run; the self-test
# takes the bench's stopped-run checks out and must see a mutant survive
.PHONY: schedule-mutants schedule-mutants-self-test
schedule_mutants = $(PYTHON) scripts/schedule_mutants.py --design $(LEVEL_DESIGN) --models $(call level_file,sim) \
    --out $(BUILD)/schedule_mutants/$(LEVEL) --threads 4
schedule-mutants: $(LEVEL_PATCHED)
	$(schedule_mutants)
schedule-mutants-self-test: $(LEVEL_PATCHED)
	$(schedule_mutants) --self-test

# stages
synth: $(SYNTH_NETLIST)

place: $(PLACED_DEF)
	$(call flow_defines,PLACED_DEF)

equiv: $(BUILD)/equiv/placed/passed

equiv-synth: $(BUILD)/equiv/synth/passed

early: $(PLACED_DEF)
	$(call flow_defines,PLACED_DEF)
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

floorplan-check: $(PLACED_DEF)
	$(call flow_defines,FLOORPLAN_CHECK)
	$(FLOORPLAN_CHECK)

# SLVT share of the placed cells, against the specification's 28%
VT_DEF ?= $(PLACED_DEF)
vt-share: $(VT_DEF)
	$(PYTHON) scripts/vt_share.py --self-test --def $(VT_DEF)

# Every level of signoff/ is checked: its bench, mutants and coverage beside its flow to placement, equivalence,
# early sign-off and floorplan check. Each must pass.
ci:
	$(MAKE) design-files
	@mkdir -p $(BUILD)
	@status=0; for level in $(LEVELS); do \
	    echo "ci: level $$level"; \
	    $(MAKE) LEVEL=$$level ci-flow > $(BUILD)/ci-flow-$$level.log 2>&1 & flow=$$!; \
	    $(MAKE) LEVEL=$$level function; bench=$$?; \
	    wait $$flow; placed=$$?; cat $(BUILD)/ci-flow-$$level.log; \
	    test $$bench -eq 0 -a $$placed -eq 0 || { echo "ci: level $$level failed"; status=1; }; \
	done; exit $$status

.PHONY: ci-flow
ci-flow:
	$(MAKE) synth
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) early
	$(MAKE) floorplan-check

# hand-off and sign-off, from the routed database
views: $(VIEWS) $(VIEW_REPORTS) views-check-test clocks ir-bist ir-workload
	$(call flow_defines,VIEWS)

# short excerpts of the hand-off reports, committed with the documents; each kind of damaged report is seen to fail
.PHONY: views-excerpt
views-excerpt: views
	$(PYTHON) scripts/views_excerpt.py --self-test --timing $(VIEW_DIR)/timing --clocks $(LAYOUT_DIR)/reports/clocks.txt \
	    --ir $(IR_DIR) --corners $(IR_CORNERS) --lef $(VIEW_DIR)/$(TOP).lef -o $(VIEWS_EXCERPT)

# Equivalence of the level's routed netlist to the level's RTL, by the project's own run, with the hints of the
# level's own synthesis.
.PHONY: equiv-routed
equiv-routed: $(LAYOUT_DIR)/equiv/passed

$(LAYOUT_DIR)/equiv/passed: $(LEVEL_REFERENCE)/ref.v $(FINAL_NETLIST) $(LEVEL_SYNTH_DIR)/$(TOP).v
	$(call equiv_recipe,$(LAYOUT_DIR)/equiv,$(FINAL_NETLIST),$(LEVEL_SYNTH_DIR)/stages,$(LEVEL_REFERENCE))

# The whole sign-off from the sources: every level is built to its GDS and signed off, while the level's own
# scripts run beside the command, OWN_JOBS steps at a time. One sign-off run holds 15 to 25 GB, so levels follow
# each other. Every step runs, and the target fails if any of them failed. SIGNOFF_LEVELS chooses one level
# while working.
SIGNOFF_JOBS ?= 8
OWN_JOBS ?= 3
SIGNOFF_LEVELS ?= $(LEVELS)
OWN_CHECKS := vt-share scan-sim bist-sim reset-sim ir-bist ir-workload clocks floorplan-check equiv-routed
SIGNOFF_LOG_DIR := $(BUILD)/signoff-logs
signoff_step = echo "$(1) started at $$(date -u +%H:%M:%S)"; $(2) > $(SIGNOFF_LOG_DIR)/$(1).log 2>&1; \
    echo $$? > $(SIGNOFF_LOG_DIR)/$(1).status; echo "$(1) ended at $$(date -u +%H:%M:%S), exit $$(cat $(SIGNOFF_LOG_DIR)/$(1).status)"

.PHONY: signoff signoff-command own-checks
signoff_layouts = $(BUILD)/flow/final.def $(BUILD)/flow/final.gds
signoff: $(SYNTH_NETLIST)
	$(MAKE) --no-print-directory $(signoff_layouts)
	@rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR)
	@( for level in $(SIGNOFF_LEVELS); do \
	    $(call signoff_step,$$level.command,$(MAKE) --no-print-directory LEVEL=$$level signoff-command); \
	done ) & \
	( for level in $(SIGNOFF_LEVELS); do \
	    $(call signoff_step,$$level.own,$(MAKE) --no-print-directory -k -j $(OWN_JOBS) LEVEL=$$level own-checks); \
	done ) & \
	wait
	@status=0; for level in $(SIGNOFF_LEVELS); do \
	    grep -h "^SIGNOFF" $(SIGNOFF_LOG_DIR)/$$level.command.log; grep -h "^own check" $(SIGNOFF_LOG_DIR)/$$level.own.log; \
	    for step in command own; do \
	        test "$$(cat $(SIGNOFF_LOG_DIR)/$$level.$$step.status)" = 0 || { echo "level $$level: $$step failed"; status=1; }; \
	    done; \
	done; exit $$status

signoff-command:
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR)/full

# the level's own scripts; each runs to its end, and those that failed are named
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check VT_DEF=$(FINAL_DEF) NETLIST=$(FINAL_NETLIST) || { echo "own check $$check failed"; status=1; }; \
	done; exit $$status
