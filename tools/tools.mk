# gatesyn synthesizes, laypnr places and routes, poppy simulates and eqcheck proves equivalence
SYNTH := gatesyn
PNR := laypnr -no_splash -exit -threads 4
# options of the router's own that the flow's stages take through hooks
export FLOW_HOOK_CTS := tools/hooks/cts.tcl
SIM := poppy
EQUIV := eqcheck

# the constraints take the mean-arrival helper from the sign-off installation
SDC_HELPER ?= $(abspath $(dir $(realpath $(shell command -v signoff)))../sdc.tcl)
export SDC_HELPER

SYNTH_THREADS ?= 4
EQUIV_THREADS ?= 4
EQUIV_CLOCKS := clk cfg_clk tck
# timing repair in the flow may bring in SLVT cells
EQUIV_LIBS := $(SLOW_LIBS) $(SLVT_SLOW_LIBS)

# lint
LINT_STAMP := $(BUILD)/lint/passed

$(BUILD)/lint/inputs.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ $(RTL_FILES) $(MACRO_MODELS)

$(LINT_STAMP): $(BUILD)/lint/inputs.stamp
	$(SYNTH) lint --rules chip --portable --top $(TOP) --ours $(MACRO_MODELS) --empty-blackboxes $(RTL_FILES) > $(BUILD)/lint/lint.log 2>&1 \
	    || { cat $(BUILD)/lint/lint.log; exit 1; }
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module $(TOP) $(MACRO_MODELS) $(RTL_FILES) > $(BUILD)/lint/verilator.log 2>&1 \
	    || { cat $(BUILD)/lint/verilator.log; exit 1; }
	touch $@

# synthesis: $(1) the output folder, $(2) the sources
define synth_rule
$(1)/inputs.stamp: FORCE
	@mkdir -p $(1)
	@$$(PYTHON) scripts/stamp.py $$@ --text "top $$(TOP)" \
	    --text "dont_use $$(SYNTH_DONT_USE_CELLS)" $(2) $$(CONSTRAINT_FILES) tools/synth.tcl $$(SLOW_LIBS) $$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS)

$(1)/$$(TOP).v: $(1)/inputs.stamp
	@test -f "$$(SDC_HELPER)" || { echo "the sign-off installation has no sdc.tcl (SDC_HELPER=$$(SDC_HELPER))"; exit 1; }
	rm -rf $(1)/stages
	SYNTH_OUT=$(1) SYNTH_TOP=$$(TOP) SYNTH_THREADS=$$(SYNTH_THREADS) SYNTH_PARAMETERS="" \
	SYNTH_SOURCES="$(2)" SYNTH_SDC=constraints/func.sdc SYNTH_LIBS="$$(SLOW_LIBS)" \
	SYNTH_LEFS="$$(TECH_LEF) $$(CELL_LEFS) $$(MACRO_LEFS)" DONT_USE_CELLS="$$(SYNTH_DONT_USE_CELLS)" \
	    $$(SYNTH) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(1)/synth.log
endef
$(eval $(call synth_rule,$(SYNTH_DIR),$(RTL_FILES)))

# equivalence of a netlist to the RTL
# Scan is held off and the scan outputs are left out of both sides. The checker refuses links and
# inputs in its own folder, so it runs in the real folder with its inputs one folder below.

# the reference of an RTL: $(1) its folder, $(2) the sources
define reference_rule
$(1)/inputs.stamp: FORCE
	@mkdir -p $(1)
	@$$(PYTHON) scripts/stamp.py $$@ $(2) $$(SLOW_LIBS)

$(1)/ref.v: $(1)/inputs.stamp
	$$(SYNTH) ref --top $$(TOP) $$(SLOW_LIBS:%=--lib %) --remove-port scan_out \
	    --findings $(1)/findings.txt -o $$@ $(2) > $(1)/ref.log 2>&1 \
	    || { cat $(1)/ref.log; exit 1; }
endef
$(eval $(call reference_rule,$(BUILD)/equiv/reference,$(RTL_FILES)))

# $(1) the run's folder, $(2) the netlist, $(3) synthesis's stages as hints, $(4) the reference's folder if not release 1.0's
define equiv_recipe
rm -rf $(1) && mkdir -p $(1)
$(PYTHON) tools/equiv_job.py --folder $(1) --reference $(or $(4),$(BUILD)/equiv/reference)/ref.v \
    --findings $(or $(4),$(BUILD)/equiv/reference)/findings.txt \
    --netlist $(2) --top $(TOP) $(EQUIV_LIBS:%=--lib %) $(EQUIV_CLOCKS:%=--clock %) --constant scan_en=0 --remove-port scan_out \
    --threads $(EQUIV_THREADS) $(if $(3),--hints $(3))
cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; \
    test $$status -eq 0 || { echo "equivalence of $(2) to the RTL: exit $$status, see $(1)/run.log"; exit 1; }
touch $(1)/passed
endef

$(BUILD)/equiv/synth/passed: $(BUILD)/equiv/reference/ref.v $(SYNTH_NETLIST)
	$(call equiv_recipe,$(BUILD)/equiv/synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

$(BUILD)/equiv/placed/passed: $(BUILD)/equiv/reference/ref.v $(SYNTH_NETLIST) $(PLACED_NETLIST)
	$(call flow_defines,PLACED_NETLIST)
	$(call equiv_recipe,$(BUILD)/equiv/placed,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)

# one bench run in the four-state simulator, for work between sign-off runs
TEST ?= workload
sim:
	mkdir -p $(BUILD)/sim
	$(SIM) sim -I tb $(MACRO_MODELS) $(RTL_FILES) $(BENCH_FILES) --top oen_tb +test=$(TEST) > $(BUILD)/sim/$(TEST).log 2>&1 \
	    || { tail -30 $(BUILD)/sim/$(TEST).log; exit 1; }
	@grep "BENCH" $(BUILD)/sim/$(TEST).log
	@grep -q "^BENCH PASS" $(BUILD)/sim/$(TEST).log && ! grep -q "BENCH FAIL" $(BUILD)/sim/$(TEST).log

# the programs come with the machine image; each must answer for its version
.PHONY: tools-check
tools-check:
	@for program in $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV)) verilator openroad signoff; do \
	    command -v $$program >/dev/null || { echo "$$program is not installed"; exit 1; }; \
	done
	@$(SYNTH) --version | head -1
	@$(firstword $(PNR)) --version | head -1
	@$(SIM) --version | head -1
	@$(EQUIV) --version | head -1

# cell counts by unit, from a synthesis that keeps each unit as a module
SYNTH_UNITS := oen_ingress oen_template_store oen_offset_engine oen_string_pool oen_packer_compactor \
    oen_packer_aligner oen_egress oen_regs oen_mbist oen_tap
.PHONY: synth-units
synth-units:
	mkdir -p $(BUILD)/synth_units
	SYNTH_OUT=$(BUILD)/synth_units SYNTH_TOP=$(TOP) SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_UNITS="$(SYNTH_UNITS)" \
	SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_LEFS="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DONT_USE_CELLS="$(SYNTH_DONT_USE_CELLS)" \
	    $(SYNTH) tools/synth_units.tcl > $(BUILD)/synth_units/synth.log 2>&1 || { tail -30 $(BUILD)/synth_units/synth.log; exit 1; }
	@grep -h "FLOW-040" $(BUILD)/synth_units/synth.log

# gate-level simulation: a netlist from X with the kit's cell models, at zero delay or with an SDF file's delays
GATE_SIM = $(SIM) sim --threads 4 --top gate_tb -I $(GATE_BENCH_DIR)
GATE_ZERO_DELAY := -nospecify
# $(1) the corner (maximum delays at slow, minimum at fast), $(2) the SDF file, $(3) the report of timing check
# violations; a violation makes the flop or latch unknown, negative limits act, and wires to the ports are timed
gate_sdf = -sdf $(if $(filter slow,$(1)),max,min):gate_tb.dut=$(2) +neg_tchk -tchk_xgen -sdf_port_wires -tchk_report $(3)
# extra SDF on top of the first, for the self-tests
gate_extra_sdf = -sdf $(if $(filter slow,$(1)),max,min):gate_tb.dut=$(2)
gate_define = +define+$(1)
# the simulator's summaries of annotation and timing checks, which the verdict reads
GATE_SDF_SUMMARY := ^\[sdf\]
GATE_SDF_COMPLETE := cells (\d+)/\1 matched \(0 not found, 0 CELLTYPE mismatch\).*INTERCONNECT/PORT (\d+) \(\2 applied, 0 unresolved\).*parse errors 0
GATE_CHECKS_COUNT := ^\[tchk\] timing checks .*: (\d+) violation
