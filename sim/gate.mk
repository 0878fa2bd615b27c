# gate-level simulation of a netlist: scan shift and capture through every chain, memory BIST through the TAP, and
# the control outputs from X through reset; scan and BIST run at zero delay and with the routed design's SDF
NETLIST ?= $(FINAL_NETLIST)
# the chain order of the routed design, which the step after the clock tree sets
GATE_CHAINS ?= $(BUILD)/flow/scan_order.json

# the level's own netlist bench
GATE_CELLS := $(GATE_DIR)/cells.v
GATE_BENCH_DIR := $(call level_file,sim/gate)
GATE_BENCH := $(GATE_BENCH_DIR)/gate_tb.sv
GATE_BENCH_FILES := $(GATE_BENCH) $(wildcard $(GATE_BENCH_DIR)/*.svh)
GATE_MODELS := $(MACRO_MODELS)
GATE_INPUTS := $(GATE_CELLS) $(NETLIST) $(GATE_MODELS) $(GATE_BENCH_FILES) scripts/gate_verdict.py $(LEVEL_PATCHED)
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell

# corners with SDF; the SDF files hold the delays of the final netlist
GATE_CORNERS := slow fast
gate_sdf_file = $(if $(filter slow fast,$(1)),$(LAYOUT_DIR)/final_$(1).sdf)
# wall-clock limit of one simulation, in seconds
GATE_TIMEOUT ?= 3600

# clk against cfg_clk in shift, in ps: in phase, and each clock 1.5 ns late so that the lockup latches act
SCAN_LAGS := 0 1500 -1500
SCAN_VECTORS := $(GATE_DIR)/scan/vectors.txt
SCAN_FLOPS := $(GATE_DIR)/scan/flops.txt
CAPTURE_REFERENCE := $(GATE_DIR)/scan/zero/lag0.capture
BIST_FAULT_MACROS := 0 1 2 3 4 5 6 7 8 9
BIST_SDF_FAULT_MACRO := 7

.PHONY: scan-sim scan-sim-self-test bist-sim bist-sim-self-test reset-sim reset-sim-self-test \
    scan-sim-verilator bist-sim-verilator

# cell models for the netlist's thresholds
$(GATE_DIR)/cells.stamp: $(NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "netlist $(NETLIST)" $(NETLIST) scripts/gate_cells.py

$(GATE_CELLS): $(GATE_DIR)/cells.stamp
	$(PYTHON) scripts/gate_cells.py --netlist $(NETLIST) --kit $(KIT_VERILOG) --skip ICGx1_ASAP7_75t_R -o $@

# One simulation and its verdict: $(1) the run's name, $(2) zero, slow or fast, $(3) the netlist, $(4) defines and
# plusargs, $(5) the log, and $(6) nothing for a run that must pass, or the verdict's terms for a run that must fail.
# Beside a log X.log, a run with SDF writes its timing check violations to X.checks.
gate_checks = $(patsubst %.log,%.checks,$(1))
gate_timing = $(if $(call gate_sdf_file,$(1)),$(call gate_sdf,$(1),$(call gate_sdf_file,$(1)),$(call gate_checks,$(2))),$(GATE_ZERO_DELAY))
gate_judged = $(if $(call gate_sdf_file,$(1)),--report $(call gate_checks,$(2)) --sdf-summary '$(GATE_SDF_SUMMARY)' \
    --sdf-complete '$(GATE_SDF_COMPLETE)' --checks-count '$(GATE_CHECKS_COUNT)')

define gate_run
@mkdir -p $(dir $(5))
@rm -f $(5) $(call gate_checks,$(5))
started=$$(date +%s); \
    timeout $(GATE_TIMEOUT) $(GATE_SIM) $(call gate_timing,$(2),$(5)) $(4) $(GATE_CELLS) $(GATE_MODELS) $(3) $(GATE_BENCH) > $(5) 2>&1; \
    status=$$?; $(PYTHON) scripts/gate_verdict.py --name "$(1)" --log $(5) --status $$status --timeout $(GATE_TIMEOUT) \
    --seconds $$(($$(date +%s) - started)) $(call gate_judged,$(2),$(5)) $(6)
endef

# scan shift and capture
$(SCAN_VECTORS): $(GATE_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --output $@

$(SCAN_FLOPS): $(GATE_CHAINS) scripts/scan_sim.py
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --flops $@

scan_plusargs = +test=scan +vectors=$(SCAN_VECTORS) +clk_lag_ps=$(1) +capture +capture_record=$(2)
scan_compared = +capture_reference=$(CAPTURE_REFERENCE) +flops=$(SCAN_FLOPS)

scan-sim: $(foreach corner,zero $(GATE_CORNERS),$(SCAN_LAGS:%=$(GATE_DIR)/scan/$(corner)/lag%.passed))

# the zero-delay run in phase records the capture that every other run must give
$(GATE_DIR)/scan/zero/lag0.passed $(CAPTURE_REFERENCE) &: $(GATE_INPUTS) $(SCAN_VECTORS)
	$(call gate_run,scan zero lag 0,zero,$(NETLIST),$(call scan_plusargs,0,$(CAPTURE_REFERENCE)),$(GATE_DIR)/scan/zero/lag0.log)
	touch $(GATE_DIR)/scan/zero/lag0.passed

define scan_rule
$(GATE_DIR)/scan/$(1)/lag%.passed: $(GATE_INPUTS) $(SCAN_VECTORS) $(SCAN_FLOPS) $(CAPTURE_REFERENCE) $(call gate_sdf_file,$(1))
	$$(call gate_run,scan $(1) lag $$*,$(1),$(NETLIST),$$(call scan_plusargs,$$*,$$(@:.passed=.capture)) $(scan_compared),$$(@:.passed=.log))
	touch $$@
endef
$(foreach corner,zero $(GATE_CORNERS),$(eval $(call scan_rule,$(corner))))

# Wrong descriptions, a netlist without its first lockup latch, a capture record with one bit inverted and a flop
# that the capture pulse breaks must each fail on the chains or the flop they touch. A run that cannot end, one
# without its vectors, and damaged copies of a passing log with SDF must fail too.
SCAN_TEST_DIR := $(GATE_DIR)/scan/self-test
SCAN_SELF_TESTS := description length swap lockup record width time-out missing verdict
scan-sim-self-test: $(SCAN_SELF_TESTS:%=$(SCAN_TEST_DIR)/%.passed)

$(SCAN_TEST_DIR)/description.passed: $(GATE_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --self-test --chains $(GATE_CHAINS) --output $(SCAN_TEST_DIR)/checked.txt
	touch $@

$(SCAN_TEST_DIR)/length.passed $(SCAN_TEST_DIR)/swap.passed: $(SCAN_TEST_DIR)/%.passed: $(GATE_INPUTS) $(GATE_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --damage $* --output $(SCAN_TEST_DIR)/$*.txt | tee $(SCAN_TEST_DIR)/$*.damage
	$(call gate_run,scan self-test $*,zero,$(NETLIST),+test=scan +vectors=$(SCAN_TEST_DIR)/$*.txt,\
	    $(SCAN_TEST_DIR)/$*.log,--expect-fail --damage $(SCAN_TEST_DIR)/$*.damage)
	touch $@

$(SCAN_TEST_DIR)/lockup.passed: $(GATE_INPUTS) $(GATE_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --output $(SCAN_TEST_DIR)/lockup.txt \
	    --netlist $(NETLIST) --bypass-lockup $(SCAN_TEST_DIR)/lockup.v | tee $(SCAN_TEST_DIR)/lockup.damage
	$(call gate_run,scan self-test lockup,zero,$(SCAN_TEST_DIR)/lockup.v,+test=scan +vectors=$(SCAN_TEST_DIR)/lockup.txt +clk_lag_ps=1500,\
	    $(SCAN_TEST_DIR)/lockup.log,--expect-fail --damage $(SCAN_TEST_DIR)/lockup.damage)
	touch $@

$(SCAN_TEST_DIR)/record.passed: $(GATE_INPUTS) $(SCAN_VECTORS) $(SCAN_FLOPS) $(CAPTURE_REFERENCE) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --flip-capture $(CAPTURE_REFERENCE) $(SCAN_TEST_DIR)/flipped.capture \
	    | tee $(SCAN_TEST_DIR)/record.damage
	$(call gate_run,scan self-test capture record,zero,$(NETLIST),$(call scan_plusargs,0,$(SCAN_TEST_DIR)/record.capture) \
	    +capture_reference=$(SCAN_TEST_DIR)/flipped.capture +flops=$(SCAN_FLOPS),\
	    $(SCAN_TEST_DIR)/record.log,--expect-fail --damage $(SCAN_TEST_DIR)/record.damage)
	touch $@

$(SCAN_TEST_DIR)/width.passed: $(GATE_INPUTS) $(SCAN_VECTORS) $(SCAN_FLOPS) $(CAPTURE_REFERENCE) $(call gate_sdf_file,slow) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(GATE_CHAINS) --netlist $(NETLIST) \
	    --width-sdf $(CAPTURE_REFERENCE) $(SCAN_TEST_DIR)/width.sdf | tee $(SCAN_TEST_DIR)/width.damage
	$(call gate_run,scan self-test capture pulse width,slow,$(NETLIST),$(call gate_extra_sdf,slow,$(SCAN_TEST_DIR)/width.sdf) \
	    $(call scan_plusargs,0,$(SCAN_TEST_DIR)/width.capture) $(scan_compared),\
	    $(SCAN_TEST_DIR)/width.log,--expect-fail --damage $(SCAN_TEST_DIR)/width.damage)
	touch $@

$(SCAN_TEST_DIR)/time-out.passed: $(GATE_INPUTS) $(SCAN_VECTORS)
	$(call gate_run,scan self-test time-out,zero,$(NETLIST),+test=scan +vectors=$(SCAN_VECTORS) +time_limit_ns=2000,\
	    $(SCAN_TEST_DIR)/time-out.log,--expect-fail --require '^FAIL.*time-out')
	touch $@

$(SCAN_TEST_DIR)/missing.passed: $(GATE_INPUTS)
	$(call gate_run,scan self-test missing vectors,zero,$(NETLIST),+test=scan +vectors=$(SCAN_TEST_DIR)/missing.txt,\
	    $(SCAN_TEST_DIR)/missing.log,--expect-fail --require '^FAIL.*cannot open')
	touch $@

$(SCAN_TEST_DIR)/verdict.passed: $(GATE_DIR)/scan/slow/lag0.passed scripts/gate_verdict.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/gate_verdict.py --self-test --name "scan slow lag 0" --log $(GATE_DIR)/scan/slow/lag0.log --status 0 \
	    $(call gate_judged,slow,$(GATE_DIR)/scan/slow/lag0.log)
	touch $@

# memory BIST through the TAP
bist-sim: $(foreach corner,zero $(GATE_CORNERS),$(GATE_DIR)/bist/$(corner).passed)

define bist_rule
$(GATE_DIR)/bist/$(1).passed: $(GATE_INPUTS) $(call gate_sdf_file,$(1))
	$$(call gate_run,bist $(1),$(1),$(NETLIST),+test=bist,$(GATE_DIR)/bist/$(1).log)
	touch $$@
endef
$(foreach corner,zero $(GATE_CORNERS),$(eval $(call bist_rule,$(corner))))

# a read data bit stuck in one macro model must set that macro's fail bit and no other, at zero delay in each
# macro and with the slow SDF in one
bist-sim-self-test: $(BIST_FAULT_MACROS:%=$(GATE_DIR)/bist/fault%.passed) $(GATE_DIR)/bist/slow_fault$(BIST_SDF_FAULT_MACRO).passed

$(GATE_DIR)/bist/fault%.passed: $(GATE_INPUTS)
	$(call gate_run,bist self-test fault in macro $*,zero,$(NETLIST),$(call gate_define,MACRO_FAULTS) +test=bist +fault=$*,\
	    $(@:.passed=.log),--expect-fail --require '^bist: fail bits $*$$')
	touch $@

$(GATE_DIR)/bist/slow_fault%.passed: $(GATE_INPUTS) $(call gate_sdf_file,slow)
	$(call gate_run,bist self-test slow fault in macro $*,slow,$(NETLIST),$(call gate_define,MACRO_FAULTS) +test=bist +fault=$*,\
	    $(@:.passed=.log),--expect-fail --require '^bist: fail bits $*$$')
	touch $@

# control outputs from X
reset-sim: $(GATE_DIR)/reset/reset.passed

$(GATE_DIR)/reset/reset.passed: $(GATE_INPUTS)
	$(call gate_run,reset zero,zero,$(NETLIST),+test=reset,$(GATE_DIR)/reset/reset.log)
	touch $@

# with cfg_rst_n left undriven the run must fail on cfg_ack, which is known in the plain run
reset-sim-self-test: $(GATE_DIR)/reset/self-test.passed

$(GATE_DIR)/reset/self-test.passed: $(GATE_INPUTS)
	$(call gate_run,reset self-test floating cfg_rst_n,zero,$(NETLIST),+test=reset +float_cfg_rst_n,\
	    $(GATE_DIR)/reset/float_cfg_rst_n.log,--expect-fail --require '^FAIL.* cfg_ack unknown')
	touch $@

# the scan and BIST runs in Verilator as well, in two states from a random start
VERILATOR_DIR := $(GATE_DIR)/verilator
GATE_VERILATOR := $(VERILATOR_DIR)/gate_sim

$(VERILATOR_DIR)/inputs.stamp: $(NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "netlist $(NETLIST)" $(NETLIST) $(GATE_MODELS) $(GATE_BENCH_FILES) scripts/gate_cells.py

# The flat netlist gives some 370 MB of C++; -O1 compiles it in far less time than the default -Os.
$(GATE_VERILATOR): $(VERILATOR_DIR)/inputs.stamp $(GATE_CELLS)
	verilator --binary --timing --x-initial unique --x-assign unique -j 4 --top-module gate_tb --timescale 1ns/1ps +define+MACRO_FAULTS \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -I$(GATE_BENCH_DIR) --Mdir $(VERILATOR_DIR) -MAKEFLAGS "OPT_FAST=-O1" \
	    -o gate_sim $(GATE_CELLS) $(GATE_MODELS) $(NETLIST) $(GATE_BENCH) > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { tail -30 $(VERILATOR_DIR)/build.log; exit 1; }

# $(1) plusargs, $(2) log, $(3) the exit that the run must give (0 or 1)
define verilator_run
$(GATE_VERILATOR) +verilator+rand+reset+2 +verilator+seed+1 $(1) > $(2) 2>&1; status=$$?; \
    grep -h "^scan:\|^bist:\|^FAIL\|^GATE" $(2) | head -20; \
    if [ $(3) -eq 0 ]; then test $$status -eq 0 && grep -q "^GATE PASS" $(2); \
    else test $$status -ne 0 && grep -q "^GATE FAIL" $(2); fi || { echo "unexpected result (exit $$status), see $(2)"; exit 1; }
endef

scan-sim-verilator: $(GATE_VERILATOR) $(SCAN_VECTORS)
	$(call verilator_run,+test=scan +vectors=$(SCAN_VECTORS) +clk_lag_ps=0,$(VERILATOR_DIR)/scan_lag0.log,0)
	$(call verilator_run,+test=scan +vectors=$(SCAN_VECTORS) +clk_lag_ps=1500,$(VERILATOR_DIR)/scan_lag1500.log,0)
	$(call verilator_run,+test=scan +vectors=$(SCAN_VECTORS) +clk_lag_ps=-1500,$(VERILATOR_DIR)/scan_lag-1500.log,0)

bist-sim-verilator: $(GATE_VERILATOR)
	$(call verilator_run,+test=bist,$(VERILATOR_DIR)/bist.log,0)
	$(call verilator_run,+test=bist +fault=4,$(VERILATOR_DIR)/bist_fault4.log,1)
	grep -qx "bist: fail bits 4" $(VERILATOR_DIR)/bist_fault4.log
