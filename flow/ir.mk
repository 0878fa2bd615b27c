# static drop of the BIST groups and of the throughput workload, fed at the bumps, on the routed design
IR_DB ?= $(FLOW_DIR)/10_final.odb
IR_SPEF ?= $(FINAL_SPEF)
IR_SOURCES ?= $(POWER_SOURCES)
IR_DIR := $(FLOW_DIR)/ir
IR_THREADS := 4
IR_LIMITS := signoff/$(TOP).limits.toml
IR_SCRIPTS := flow/ir.tcl flow/ir_load.tcl flow/settings.tcl flow/libraries.tcl

ir_env = FLOW_THREADS=$(IR_THREADS) FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS)" IR_DB=$(IR_DB) \
    IR_SPEF="$(IR_SPEF)" IR_SOURCES=$(IR_SOURCES) IR_LIMITS=$(IR_LIMITS) IR_DIR=$(IR_DIR)
ir_run = @echo "ir: $(2)"; $(ir_env) $(3) $(PNR) flow/$(1).tcl > $(IR_DIR)/$(2).log 2>&1 \
    || { grep "^ir:" $(IR_DIR)/$(2).log; tail -5 $(IR_DIR)/$(2).log; exit 1; }

.PHONY: ir-bist ir-workload ir-test

ir-bist: $(IR_DIR)/bist.txt

$(IR_DIR)/bist.txt: $(IR_DB) $(IR_SOURCES) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_bist.tcl constraints/mbist.sdc
	@mkdir -p $(IR_DIR)
	$(call ir_run,ir_bist,bist,FLOW_SDC=constraints/mbist.sdc)
	@grep "^ir:" $(IR_DIR)/bist.log > $@ && cat $@

# The activity comes from a zero-delay simulation of the database's own netlist, with cell models made
# from the Liberty views. A probe bound into the bench dumps the design and prints the workload's window.
IR_GATE_DIR := $(IR_DIR)/gate
IR_RUNS := workload power

define ir_probe
module ir_probe;
  string dump;
  initial if ($$value$$plusargs("ir_dump=%s", dump)) begin
    $$dumpfile(dump);
    $$dumpvars(0, $(TOP)_tb.dut);
  end
  always @(posedge $(TOP)_tb.measuring) $$display("FIGURE workload_from_ns %0.3f", $$realtime);
  always @(negedge $(TOP)_tb.measuring) $$display("FIGURE workload_to_ns %0.3f", $$realtime);
endmodule
bind $(TOP)_tb ir_probe u_ir_probe ();
endef

# the database's netlist, kept when a new database has the same one
$(IR_GATE_DIR)/netlist.v: $(IR_DB) flow/ir_netlist.tcl flow/ir_load.tcl
	@mkdir -p $(IR_GATE_DIR)
	$(call ir_run,ir_netlist,netlist,IR_NETLIST=$@.new)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Only the nets between the cells are dumped, which the analysis gives to every pin on them. Tracing
# inside the cells too took three times as long to build, in 7 GB. The models are the kit's, as the
# netlist simulations take them, since timing repair sizes the clock gates too.
$(IR_GATE_DIR)/cells.v: $(IR_GATE_DIR)/netlist.v scripts/gate_cells.py
	@mkdir -p $(IR_GATE_DIR)
	@echo "ir: cell models"
	@$(PYTHON) scripts/gate_cells.py --netlist $< --kit $(KIT_VERILOG) --skip ICGx1_ASAP7_75t_R -o $@.body
	@{ echo '/*verilator tracing_off*/'; cat $@.body; } > $@.new && rm $@.body
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# rewritten only when its text changes, as the cell models are, so that an edit elsewhere in this file keeps the build
$(IR_GATE_DIR)/probe.sv: export IR_PROBE = $(ir_probe)
$(IR_GATE_DIR)/probe.sv: FORCE
	@mkdir -p $(IR_GATE_DIR)
	@printf '%s\n' "$$IR_PROBE" | cmp -s - $@ || printf '%s\n' "$$IR_PROBE" > $@

$(IR_GATE_DIR)/obj/Voen_tb: $(IR_GATE_DIR)/netlist.v $(IR_GATE_DIR)/cells.v $(IR_GATE_DIR)/probe.sv $(MACRO_MODELS) $(BENCH_FILES) $(wildcard tb/*.svh)
	@echo "ir: gate simulation build"
	@rm -rf $(IR_GATE_DIR)/obj
	@verilator --binary --timing --trace --trace-underscore -j $(IR_THREADS) --x-assign unique --x-initial unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(TOP)_tb -Itb --Mdir $(IR_GATE_DIR)/obj $(MACRO_MODELS) $(IR_GATE_DIR)/netlist.v \
	    $(BENCH_FILES) $(IR_GATE_DIR)/probe.sv $(IR_GATE_DIR)/cells.v > $(IR_GATE_DIR)/build.log 2>&1 \
	    || { tail -20 $(IR_GATE_DIR)/build.log; exit 1; }

$(IR_RUNS:%=$(IR_DIR)/%.vcd): $(IR_DIR)/%.vcd: $(IR_GATE_DIR)/obj/Voen_tb
	@echo "ir: gate simulation of run $*"
	@$< +test=$* +ir_dump=$(IR_DIR)/$*.vcd +verilator+rand+reset+2 +verilator+seed+1 > $(IR_DIR)/$*.sim.log 2>&1 \
	    || { tail -20 $(IR_DIR)/$*.sim.log; exit 1; }

# the throughput workload, and sign-off's power case beside it
ir-workload: $(IR_RUNS:%=$(IR_DIR)/%.txt)
	@cat $^

$(IR_RUNS:%=$(IR_DIR)/%.txt): $(IR_DIR)/%.txt: $(IR_DIR)/%.vcd $(IR_DB) $(IR_SOURCES) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_workload.tcl constraints/func.sdc
	$(call ir_run,ir_workload,$*,FLOW_SDC=constraints/func.sdc IR_RUN=$* IR_VCD=$(IR_DIR)/$*.vcd IR_SIM_LOG=$(IR_DIR)/$*.sim.log)
	@grep "^ir:" $(IR_DIR)/$*.log > $@

# each way of failing seen once: a rail without feed points, and each rail fed on one strap under one bump
IR_TEST_CASES := no_feed one_strap
ir_damage_no_feed = sed '/^sources.VSS/,$$d'
ir_expect_no_feed = gives no sources of VSS
ir_damage_one_strap = awk '/^sources/ { kept = 0 } /^    \[/ && kept++ >= 3 { next } { print }'
ir_expect_one_strap = over the limit

ir-test: $(IR_TEST_CASES:%=$(IR_DIR)/test/%.passed)

$(IR_DIR)/test/%.passed: $(IR_DB) $(IR_SOURCES) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_bist.tcl constraints/mbist.sdc
	@mkdir -p $(IR_DIR)/test/$*
	@$(ir_damage_$*) $(IR_SOURCES) > $(IR_DIR)/test/$*/sources.toml
	@echo "ir: test $*"; if $(ir_env) IR_SOURCES=$(IR_DIR)/test/$*/sources.toml IR_DIR=$(IR_DIR)/test/$* \
	    FLOW_SDC=constraints/mbist.sdc $(PNR) flow/ir_bist.tcl > $(IR_DIR)/test/$*.log 2>&1; then \
	    echo "ir: test $*: the analysis passed a damaged input"; exit 1; fi
	@grep -q "$(ir_expect_$*)" $(IR_DIR)/test/$*.log \
	    || { echo "ir: test $*: failed without '$(ir_expect_$*)'"; tail -5 $(IR_DIR)/test/$*.log; exit 1; }
	@grep -m 1 "$(ir_expect_$*)" $(IR_DIR)/test/$*.log | tee $@
