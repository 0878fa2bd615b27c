# static drop of the BIST sets and of the throughput workload, fed at the bumps, on the level's routed layout
IR_DB ?= $(FINAL_ODB)
IR_DEF ?= $(FINAL_DEF)
IR_SPEF ?= $(FINAL_SPEF)
IR_SOURCES ?= $(POWER_SOURCES)
IR_DIR := $(LAYOUT_DIR)/ir
IR_THREADS := 4
IR_LIMITS := signoff/$(TOP).limits.toml
IR_SCRIPTS := flow/ir.tcl flow/ir_load.tcl flow/settings.tcl flow/libraries.tcl

# Each case is judged at SS, the specification's corner, at TT, sign-off's, and at FF, where the block draws
# the most power. The macros' Liberty is typical only, so their power is the same at every corner. At SS that
# overstates their current by the ratio of the supplies, and the SS figures are estimates on the high side.
IR_CORNERS ?= SS TT FF
ir_libs_SS = $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
ir_libs_TT = $(TYPICAL_LIBS) $(call kit_libs,TT,SL)
ir_libs_FF = $(FAST_LIBS) $(SLVT_FAST_LIBS)

# The router's timer gives the power of every cell in each case, and OpenROAD solves the grid, as sign-off
# does. The router's own grid analysis spreads a macro's current over every node of its pin shapes and
# reports the worst, which put the drop at the macros a third above sign-off's with the same powers,
# resistances and feed points; OpenROAD joins the shapes of one pin.
ir_env = FLOW_THREADS=$(IR_THREADS) FLOW_LEFS="$(FLOW_LEFS)" IR_DB=$(IR_DB) IR_SPEF="$(IR_SPEF)" IR_LIMITS=$(IR_LIMITS)
ir_run = @echo "ir: $(2)"; $(ir_env) $(3) $(PNR) flow/$(1).tcl > $(2).log 2>&1 \
    || { grep "^ir:" $(2).log; tail -5 $(2).log; exit 1; }
ir_power = $(call ir_run,$(1),$(2),FLOW_LIBS="$(ir_libs_$(3))" IR_CORNER=$(3) IR_DIR=$(patsubst %/,%,$(dir $(2))) $(4))
IR_GRID = openroad -no_splash -exit -threads $(IR_THREADS) flow/ir_grid.tcl
ir_grid_env = IR_LEFS="$(FLOW_LEFS)" IR_DEF=$(IR_DEF) IR_SOURCES=$(IR_SOURCES) IR_LIMITS=$(IR_LIMITS)

.PHONY: ir-bist ir-workload ir-test ir-candidates

# the grid of one table of powers
$(IR_DIR)/%.txt: $(IR_DIR)/%.tsv $(IR_DEF) $(IR_SOURCES) $(IR_LIMITS) flow/ir_grid.tcl flow/settings.tcl
	@echo "ir: grid $*"; $(ir_grid_env) IR_TABLE=$< $(IR_GRID) > $(IR_DIR)/$*.grid.log 2>&1 \
	    || { grep "^ir:" $(IR_DIR)/$*.grid.log; tail -5 $(IR_DIR)/$*.grid.log; exit 1; }
	@grep "^ir:" $(IR_DIR)/$*.grid.log > $@

# The BIST sets come from the schedule of the level's RTL, and each report is checked against that RTL.
IR_BIST_RTL ?= $(call level_file,rtl/oen_mbist.sv)
IR_BIST_INPUTS := $(IR_DB) $(IR_SPEF) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_bist.tcl constraints/mbist.sdc
BIST_TABLE := $(PYTHON) scripts/bist_table.py
# $(1) the corner's folder, $(2) the corner, $(3) the RTL
define ir_bist_power
@mkdir -p $(1)
$(call ir_power,ir_bist,$(1)/bist.power,$(2),FLOW_SDC=constraints/mbist.sdc IR_BIST_RTL=$(3))
@grep "^ir:" $(1)/bist.power.log > $(1)/bist.power.txt
endef

ir-bist: $(IR_CORNERS:%=$(IR_DIR)/%/bist.txt) scripts/bist_table.py
	@cat $(IR_CORNERS:%=$(IR_DIR)/%/bist.power.txt) $(IR_CORNERS:%=$(IR_DIR)/%/bist.txt)
	@$(BIST_TABLE) check --rtl $(IR_BIST_RTL) --report $(IR_CORNERS:%=$(IR_DIR)/%)

$(IR_CORNERS:%=$(IR_DIR)/%/bist.tsv): $(IR_DIR)/%/bist.tsv: $(IR_BIST_INPUTS) $(IR_BIST_RTL) $(LEVEL_PATCHED)
	$(call ir_bist_power,$(IR_DIR)/$*,$*,$(IR_BIST_RTL))

# Other schedules on the same layout, each from a copy of release 1.0's RTL with the two constants replaced:
# name=MACRO_GROUP/MACRO_HALF in binary digits of macro 9 down to 0. A case over the limit is reported and
# does not stop the study.
IR_STUDY_DIR := $(BUILD)/ir_candidates
IR_STUDY_CORNERS ?= $(IR_CORNERS)
IR_CANDIDATES ?= plan=1100101010/1010000000 runs022=1100100110/1010000000 split=0110101010/1010000000 \
    split022=0110100110/1010000000 apart=1100110010/1010000000
ir_candidate_names = $(foreach candidate,$(IR_CANDIDATES),$(firstword $(subst =, ,$(candidate))))
ir_candidate_reports = $(foreach name,$(ir_candidate_names),$(IR_STUDY_CORNERS:%=$(IR_STUDY_DIR)/$(name)/%/bist.txt))

define ir_candidate
$(IR_STUDY_DIR)/$(1)/oen_mbist.sv: rtl/oen_mbist.sv scripts/bist_table.py
	@$(BIST_TABLE) write --rtl $$< --group $(2) --half $(3) -o $$@

$(IR_STUDY_CORNERS:%=$(IR_STUDY_DIR)/$(1)/%/bist.tsv): $(IR_STUDY_DIR)/$(1)/%/bist.tsv: $(IR_STUDY_DIR)/$(1)/oen_mbist.sv $(IR_BIST_INPUTS)
	$$(call ir_bist_power,$(IR_STUDY_DIR)/$(1)/$$*,$$*,$(IR_STUDY_DIR)/$(1)/oen_mbist.sv)
endef
$(foreach candidate,$(IR_CANDIDATES),$(eval $(call ir_candidate,$(firstword $(subst =, ,$(candidate))),$(firstword \
    $(subst /, ,$(lastword $(subst =, ,$(candidate))))),$(lastword $(subst /, ,$(candidate))))))

$(IR_STUDY_DIR)/%/bist.txt: $(IR_STUDY_DIR)/%/bist.tsv $(IR_DEF) $(IR_SOURCES) $(IR_LIMITS) flow/ir_grid.tcl flow/settings.tcl
	@echo "ir: grid $*"; $(ir_grid_env) IR_TABLE=$< $(IR_GRID) > $(@D)/bist.grid.log 2>&1 \
	    || grep -q "ir: [0-9]* of [0-9]* analyses over the limit" $(@D)/bist.grid.log \
	    || { grep "^ir:" $(@D)/bist.grid.log; tail -5 $(@D)/bist.grid.log; exit 1; }
	@grep "^ir:" $(@D)/bist.grid.log > $@

ir-candidates: $(ir_candidate_reports) scripts/bist_table.py
	@$(BIST_TABLE) summary --study $(IR_STUDY_DIR) --candidates $(ir_candidate_names) --corners $(IR_STUDY_CORNERS) \
	    -o $(IR_STUDY_DIR)/summary.txt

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
	$(call ir_run,ir_netlist,$(IR_DIR)/netlist,FLOW_LIBS="$(FLOW_LIBS)" IR_NETLIST=$@.new)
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

# the level's own bench
IR_BENCH_FILES := $(call level_file,$(BENCH_FILES))
IR_BENCH_INCLUDE := $(call level_file,tb)

$(IR_GATE_DIR)/obj/Voen_tb: $(IR_GATE_DIR)/netlist.v $(IR_GATE_DIR)/cells.v $(IR_GATE_DIR)/probe.sv $(MACRO_MODELS) $(IR_BENCH_FILES) \
    $(wildcard $(IR_BENCH_INCLUDE)/*.svh) $(LEVEL_PATCHED)
	@echo "ir: gate simulation build"
	@rm -rf $(IR_GATE_DIR)/obj
	@verilator --binary --timing --trace --trace-underscore -j $(IR_THREADS) --x-assign unique --x-initial unique \
	    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module $(TOP)_tb -I$(IR_BENCH_INCLUDE) --Mdir $(IR_GATE_DIR)/obj $(MACRO_MODELS) $(IR_GATE_DIR)/netlist.v \
	    $(IR_BENCH_FILES) $(IR_GATE_DIR)/probe.sv $(IR_GATE_DIR)/cells.v > $(IR_GATE_DIR)/build.log 2>&1 \
	    || { tail -20 $(IR_GATE_DIR)/build.log; exit 1; }

$(IR_RUNS:%=$(IR_DIR)/%.vcd): $(IR_DIR)/%.vcd: $(IR_GATE_DIR)/obj/Voen_tb
	@echo "ir: gate simulation of run $*"
	@$< +test=$* +ir_dump=$(IR_DIR)/$*.vcd +verilator+rand+reset+2 +verilator+seed+1 > $(IR_DIR)/$*.sim.log 2>&1 \
	    || { tail -20 $(IR_DIR)/$*.sim.log; exit 1; }

# the throughput workload, and sign-off's power case beside it
IR_WORKLOADS := $(foreach corner,$(IR_CORNERS),$(IR_RUNS:%=$(corner)/%))

ir-workload: $(IR_WORKLOADS:%=$(IR_DIR)/%.txt)
	@cat $(IR_WORKLOADS:%=$(IR_DIR)/%.power.txt) $^

$(IR_WORKLOADS:%=$(IR_DIR)/%.tsv): $(IR_DIR)/%.tsv: $(IR_DB) $(IR_SPEF) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_workload.tcl constraints/func.sdc
	@mkdir -p $(IR_DIR)/$(*D)
	$(call ir_power,ir_workload,$(IR_DIR)/$*.power,$(*D),FLOW_SDC=constraints/func.sdc IR_RUN=$(*F) IR_VCD=$(IR_DIR)/$(*F).vcd \
	    IR_SIM_LOG=$(IR_DIR)/$(*F).sim.log)
	@grep "^ir:" $(IR_DIR)/$*.power.log > $(IR_DIR)/$*.power.txt

$(foreach run,$(IR_RUNS),$(eval $(IR_CORNERS:%=$(IR_DIR)/%/$(run).tsv): $(IR_DIR)/$(run).vcd))

# Each way of failing is seen once, on a damaged copy of one input: the grid on the power case at TT, and the
# timer's step on that run.
ir_test_dir = $(IR_DIR)/test/$*
IR_GRID_TESTS := no_feed one_strap bad_source bad_table no_table
ir_damage_no_feed = sed -i '/^sources.VSS/,$$d' $(ir_test_dir)/sources.toml
ir_expect_no_feed = gives no sources of VSS
ir_damage_one_strap = awk '/^sources/ { kept = 0 } /^    \[/ && kept++ >= 3 { next } { print }' $(IR_SOURCES) > $(ir_test_dir)/sources.toml
ir_expect_one_strap = over the limit
ir_damage_bad_source = sed -i '0,/\["M9", /s//["M9" /' $(ir_test_dir)/sources.toml
ir_expect_bad_source = unparsed line of sources.VDD
ir_damage_bad_table = sed -i '0,/^power\t/s/\t[^\t]*$$/\t-1.0/' $(ir_test_dir)/table.tsv
ir_expect_bad_table = unparsed line
ir_damage_no_table = rm $(ir_test_dir)/table.tsv
ir_expect_no_table = couldn't open

IR_POWER_TESTS := no_macro_power failed_run no_window no_sim_log
ir_damage_no_macro_power = sed -i '/^macro_mw.fakeregfile_128x64/d' $(ir_test_dir)/limits.toml
ir_expect_no_macro_power = gives no macro_mw.fakeregfile_128x64
ir_damage_failed_run = sed -i '/^BENCH PASS/d' $(ir_test_dir)/power.sim.log
ir_expect_failed_run = did not pass
ir_damage_no_window = sed -i 's/^FIGURE power_to_ns .*/FIGURE power_to_ns end/' $(ir_test_dir)/power.sim.log
ir_expect_no_window = gives no FIGURE power_to_ns
ir_damage_no_sim_log = rm $(ir_test_dir)/power.sim.log
ir_expect_no_sim_log = couldn't open

# The BIST report at TT against a copy of the level's RTL: another table, another text, a constant missing, and
# a report short of a set's drop; the timer's step on the RTL without that constant.
IR_BIST_TESTS := bist_other_table bist_other_text bist_no_constant bist_no_drop
ir_damage_bist_other_table = $(BIST_TABLE) write --rtl $(IR_BIST_RTL) --move-macro 0 -o $(ir_test_dir)/oen_mbist.sv
ir_expect_bist_other_table = was made from MACRO_GROUP
ir_damage_bist_other_text = echo "// end" >> $(ir_test_dir)/oen_mbist.sv
ir_expect_bist_other_text = has sha256
ir_damage_bist_no_constant = sed -i '/localparam.* MACRO_HALF =/d' $(ir_test_dir)/oen_mbist.sv
ir_expect_bist_no_constant = gives no localparam MACRO_HALF
ir_damage_bist_no_drop = sed -i '/^ir: bist walk .* VSS .* the limit of /d' $(ir_test_dir)/bist.txt
ir_expect_bist_no_drop = gives no VSS drop of bist walk
ir_damage_bist_timer_no_constant = $(ir_damage_bist_no_constant)
ir_expect_bist_timer_no_constant = gives no localparam MACRO_HALF

ir-test: $(IR_GRID_TESTS:%=$(IR_DIR)/test/%.passed) $(IR_POWER_TESTS:%=$(IR_DIR)/test/%.passed) \
    $(IR_BIST_TESTS:%=$(IR_DIR)/test/%.passed) $(IR_DIR)/test/bist_timer_no_constant.passed

# the step must fail, and with the message that the damage calls for
ir_test_verdict = \
	if $(1) > $(ir_test_dir).log 2>&1; then echo "ir: test $*: the analysis passed a damaged input"; exit 1; fi; \
	grep -q "$(ir_expect_$*)" $(ir_test_dir).log \
	    || { echo "ir: test $*: failed without '$(ir_expect_$*)'"; tail -5 $(ir_test_dir).log; exit 1; }; \
	grep -m 1 "$(ir_expect_$*)" $(ir_test_dir).log | tee $@

$(IR_GRID_TESTS:%=$(IR_DIR)/test/%.passed): $(IR_DIR)/test/%.passed: $(IR_DIR)/TT/power.tsv $(IR_DEF) $(IR_SOURCES) $(IR_LIMITS) flow/ir_grid.tcl \
    flow/settings.tcl
	@rm -rf $(ir_test_dir) && mkdir -p $(ir_test_dir)
	@cp $(IR_DIR)/TT/power.tsv $(ir_test_dir)/table.tsv && cp $(IR_SOURCES) $(ir_test_dir)/sources.toml
	@$(ir_damage_$*)
	@echo "ir: test $*"; $(call ir_test_verdict,$(ir_grid_env) IR_TABLE=$(ir_test_dir)/table.tsv \
	    IR_SOURCES=$(ir_test_dir)/sources.toml $(IR_GRID))

$(IR_POWER_TESTS:%=$(IR_DIR)/test/%.passed): $(IR_DIR)/test/%.passed: $(IR_DIR)/power.vcd $(IR_DB) $(IR_SPEF) $(IR_LIMITS) $(IR_SCRIPTS) flow/ir_workload.tcl
	@rm -rf $(ir_test_dir) && mkdir -p $(ir_test_dir)
	@cp $(IR_LIMITS) $(ir_test_dir)/limits.toml && cp $(IR_DIR)/power.sim.log $(ir_test_dir)/power.sim.log
	@$(ir_damage_$*)
	@echo "ir: test $*"; $(call ir_test_verdict,$(ir_env) FLOW_LIBS="$(ir_libs_TT)" IR_CORNER=TT IR_DIR=$(ir_test_dir) \
	    IR_LIMITS=$(ir_test_dir)/limits.toml FLOW_SDC=constraints/func.sdc IR_RUN=power IR_VCD=$(IR_DIR)/power.vcd \
	    IR_SIM_LOG=$(ir_test_dir)/power.sim.log $(PNR) flow/ir_workload.tcl)

$(IR_BIST_TESTS:%=$(IR_DIR)/test/%.passed): $(IR_DIR)/test/%.passed: $(IR_DIR)/TT/bist.txt $(IR_BIST_RTL) scripts/bist_table.py
	@rm -rf $(ir_test_dir) && mkdir -p $(ir_test_dir)
	@cp $(IR_DIR)/TT/bist.power.txt $(IR_DIR)/TT/bist.txt $(ir_test_dir) && cp $(IR_BIST_RTL) $(ir_test_dir)/oen_mbist.sv
	@$(ir_damage_$*)
	@echo "ir: test $*"; $(call ir_test_verdict,$(BIST_TABLE) check --rtl $(ir_test_dir)/oen_mbist.sv --report $(ir_test_dir))

$(IR_DIR)/test/bist_timer_no_constant.passed: $(IR_DIR)/test/%.passed: $(IR_BIST_RTL) $(IR_BIST_INPUTS)
	@rm -rf $(ir_test_dir) && mkdir -p $(ir_test_dir)
	@cp $(IR_BIST_RTL) $(ir_test_dir)/oen_mbist.sv
	@$(ir_damage_$*)
	@echo "ir: test $*"; $(call ir_test_verdict,$(ir_env) FLOW_LIBS="$(ir_libs_TT)" IR_CORNER=TT IR_DIR=$(ir_test_dir) \
	    FLOW_SDC=constraints/mbist.sdc IR_BIST_RTL=$(ir_test_dir)/oen_mbist.sv $(PNR) flow/ir_bist.tcl)
