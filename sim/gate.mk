# gate-level simulation of a netlist: scan shift through every chain, memory BIST through the TAP, and the
# control outputs from X through reset
NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?= $(BUILD)/flow/scan_chains.json

GATE_DIR ?= $(BUILD)/gate
GATE_CELLS := $(GATE_DIR)/cells.v
GATE_BENCH := sim/gate/gate_tb.sv
GATE_BENCH_FILES := $(GATE_BENCH) $(wildcard sim/gate/*.svh)
GATE_MODELS := $(MACRO_MODELS)
GATE_INPUTS := $(GATE_CELLS) $(NETLIST) $(GATE_MODELS) $(GATE_BENCH_FILES)
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell

# clk against cfg_clk in shift, in ps: in phase, and each clock 1.5 ns late so that the lockup latches act
SCAN_LAGS := 0 1500 -1500
SCAN_VECTORS := $(GATE_DIR)/scan/vectors.txt
BIST_FAULT_MACROS := 0 1 2 3 4 5 6 7 8 9

.PHONY: scan-sim scan-sim-self-test bist-sim bist-sim-self-test reset-sim reset-sim-self-test \
    scan-sim-verilator bist-sim-verilator

# cell models for the netlist's thresholds
$(GATE_DIR)/cells.stamp: $(NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "netlist $(NETLIST)" $(NETLIST) scripts/gate_cells.py

$(GATE_CELLS): $(GATE_DIR)/cells.stamp
	$(PYTHON) scripts/gate_cells.py --netlist $(NETLIST) --kit $(KIT_VERILOG) --skip ICGx1_ASAP7_75t_R -o $@

# a run that must pass: $(1) netlist, $(2) plusargs, $(3) log
define gate_pass
@mkdir -p $(dir $(3))
$(GATE_SIM) $(GATE_CELLS) $(GATE_MODELS) $(1) $(GATE_BENCH) $(2) > $(3) 2>&1; status=$$?; \
    grep -h "^scan:\|^bist:\|^reset:\|^FAIL\|^GATE" $(3); \
    test $$status -eq 0 && grep -q "^GATE PASS" $(3) || { echo "gate simulation failed (exit $$status), see $(3)"; exit 1; }
endef

# a run that must fail, and whose log must then pass the shell test $(4)
define gate_fail
@mkdir -p $(dir $(3))
$(GATE_SIM) $(GATE_CELLS) $(GATE_MODELS) $(1) $(GATE_BENCH) $(2) > $(3) 2>&1; status=$$?; \
    grep -h "^FAIL\|^GATE" $(3) | head -6; \
    test $$status -ne 0 && grep -q "^GATE FAIL" $(3) || { echo "gate simulation did not fail, see $(3)"; exit 1; }; \
    $(4) || { echo "gate simulation failed for another reason, see $(3)"; exit 1; }
endef

# every chain that the damage file $(1) lists is named in the log $(2)
chains_named = chains=$$(sed -n 's/^damaged chains: //p' $(1)); test -n "$$chains" && \
    for chain in $$chains; do grep -q "^FAIL.*: chain $$chain (" $(2) || { echo "chain $$chain not flagged"; exit 1; }; done

# scan shift
$(SCAN_VECTORS): $(SCAN_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --chains $(SCAN_CHAINS) --output $@

scan-sim: $(SCAN_LAGS:%=$(GATE_DIR)/scan/lag%.passed)

$(GATE_DIR)/scan/lag%.passed: $(GATE_INPUTS) $(SCAN_VECTORS)
	$(call gate_pass,$(NETLIST),+test=scan +vectors=$(SCAN_VECTORS) +clk_lag_ps=$*,$(GATE_DIR)/scan/lag$*.log)
	touch $@

# wrong descriptions, and a netlist without its first lockup latch, must each fail on the chains they touch
scan-sim-self-test: $(GATE_DIR)/scan/self-test.passed

$(GATE_DIR)/scan/self-test.passed: $(GATE_INPUTS) $(SCAN_CHAINS) scripts/scan_sim.py
	@mkdir -p $(dir $@)
	$(PYTHON) scripts/scan_sim.py --self-test --chains $(SCAN_CHAINS) --output $(GATE_DIR)/scan/checked.txt
	$(PYTHON) scripts/scan_sim.py --chains $(SCAN_CHAINS) --damage length --output $(GATE_DIR)/scan/length.txt \
	    | tee $(GATE_DIR)/scan/length.damage
	$(call gate_fail,$(NETLIST),+test=scan +vectors=$(GATE_DIR)/scan/length.txt,$(GATE_DIR)/scan/length.log,\
	    $(call chains_named,$(GATE_DIR)/scan/length.damage,$(GATE_DIR)/scan/length.log))
	$(PYTHON) scripts/scan_sim.py --chains $(SCAN_CHAINS) --damage swap --output $(GATE_DIR)/scan/swap.txt \
	    | tee $(GATE_DIR)/scan/swap.damage
	$(call gate_fail,$(NETLIST),+test=scan +vectors=$(GATE_DIR)/scan/swap.txt,$(GATE_DIR)/scan/swap.log,\
	    $(call chains_named,$(GATE_DIR)/scan/swap.damage,$(GATE_DIR)/scan/swap.log))
	$(PYTHON) scripts/scan_sim.py --chains $(SCAN_CHAINS) --output $(GATE_DIR)/scan/bypass.txt \
	    --netlist $(NETLIST) --bypass-lockup $(GATE_DIR)/scan/bypass.v | tee $(GATE_DIR)/scan/bypass.damage
	$(call gate_fail,$(GATE_DIR)/scan/bypass.v,+test=scan +vectors=$(GATE_DIR)/scan/bypass.txt +clk_lag_ps=1500,\
	    $(GATE_DIR)/scan/bypass.log,$(call chains_named,$(GATE_DIR)/scan/bypass.damage,$(GATE_DIR)/scan/bypass.log))
	touch $@

# memory BIST through the TAP
bist-sim: $(GATE_DIR)/bist/bist.passed

$(GATE_DIR)/bist/bist.passed: $(GATE_INPUTS)
	$(call gate_pass,$(NETLIST),+test=bist,$(GATE_DIR)/bist/bist.log)
	touch $@

# a read data bit stuck in one macro must set that macro's fail bit and no other
bist-sim-self-test: $(BIST_FAULT_MACROS:%=$(GATE_DIR)/bist/fault%.passed)

$(GATE_DIR)/bist/fault%.passed: $(GATE_INPUTS)
	$(call gate_fail,$(NETLIST),+test=bist +fault=$*,$(GATE_DIR)/bist/fault$*.log,grep -qx "bist: fail bits $*" $(GATE_DIR)/bist/fault$*.log)
	touch $@

# control outputs from X
reset-sim: $(GATE_DIR)/reset/reset.passed

$(GATE_DIR)/reset/reset.passed: $(GATE_INPUTS)
	$(call gate_pass,$(NETLIST),+test=reset,$(GATE_DIR)/reset/reset.log)
	touch $@

# with cfg_rst_n left undriven the run must fail on cfg_ack, which is known in the plain run
reset-sim-self-test: $(GATE_DIR)/reset/self-test.passed

$(GATE_DIR)/reset/self-test.passed: $(GATE_INPUTS)
	$(call gate_fail,$(NETLIST),+test=reset +float_cfg_rst_n,$(GATE_DIR)/reset/float_cfg_rst_n.log,\
	    grep -q "^FAIL.* cfg_ack unknown" $(GATE_DIR)/reset/float_cfg_rst_n.log)
	touch $@

# the scan and BIST runs in Verilator as well, in two states from a random start
VERILATOR_DIR := $(GATE_DIR)/verilator
GATE_VERILATOR := $(VERILATOR_DIR)/gate_sim

$(VERILATOR_DIR)/inputs.stamp: $(NETLIST) FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "netlist $(NETLIST)" $(NETLIST) $(GATE_MODELS) $(GATE_BENCH_FILES) scripts/gate_cells.py

# The flat netlist gives some 370 MB of C++; -O1 compiles it in far less time than the default -Os.
$(GATE_VERILATOR): $(VERILATOR_DIR)/inputs.stamp $(GATE_CELLS)
	verilator --binary --timing --x-initial unique --x-assign unique -j 4 --top-module gate_tb --timescale 1ns/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Isim/gate --Mdir $(VERILATOR_DIR) -MAKEFLAGS "OPT_FAST=-O1" \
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
