# physical stages up to a legal placement; each reads the previous stage's database
FLOW_DIR := $(BUILD)/flow
FLOW_THREADS := 8
FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)
FLOW_LIBS := $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
FLOW_MODES := $(basename $(notdir $(SDC_FILES)))
export FLOW_DIR FLOW_THREADS

PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.json
POWER_SOURCES := $(FLOW_DIR)/power_sources.toml
# the routed layout of the level that the views and own checks judge (LAYOUT_DIR, set in the Makefile)
FINAL_ODB := $(LAYOUT_DIR)/10_final.odb
FINAL_DEF := $(LAYOUT_DIR)/final.def
FINAL_NETLIST := $(LAYOUT_DIR)/final.v
FINAL_SPEF := $(LAYOUT_DIR)/final.spef
FINAL_GDS := $(LAYOUT_DIR)/final.gds
FLOORPLAN_CHECK = $(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_CHAINS) \
    --settings flow/settings.tcl $(FLOW_LEFS:%=--lef %) && \
    $(PYTHON) scripts/check_floorplan.py --self-test --def $(PLACED_DEF) --chains $(SCAN_CHAINS) \
    --settings flow/settings.tcl $(FLOW_LEFS:%=--lef %)

# a stage runs on the main mode's constraints; its log stays beside its database
flow_env = NETLIST=$(SYNTH_NETLIST) FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS)"
flow_run = @echo "flow: $(2)"; $(flow_env) FLOW_SDC=$(firstword $(SDC_FILES)) \
    $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }
flow_stamp = @$(PYTHON) scripts/stamp.py $@ flow/settings.tcl flow/libraries.tcl flow/load.tcl $(1) --text "threads $(FLOW_THREADS)"

.PHONY: floorplan pdn place-global scan-stitch place-report place-check-test image

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
place-global: $(FLOW_DIR)/3_place.odb
scan-stitch: $(FLOW_DIR)/4_scan_stitch.odb

# floorplan, with the scan flops swapped in first so that the die fits them
$(FLOW_DIR)/1_floorplan.stamp: $(SYNTH_NETLIST) FORCE
	$(call flow_stamp,$(SYNTH_NETLIST) flow/floorplan.tcl flow/scan.tcl flow/macros.tcl flow/taps.tcl $(FLOW_LEFS) $(FLOW_LIBS))

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/1_floorplan.stamp
	$(call flow_run,floorplan,1_floorplan)
	@grep "^floorplan:" $(FLOW_DIR)/1_floorplan.log

# power grid and pins
$(FLOW_DIR)/2_pdn.stamp: FORCE
	$(call flow_stamp,flow/pdn.tcl flow/supplies.tcl flow/pins.tcl)

$(FLOW_DIR)/2_pdn.odb $(POWER_SOURCES) &: $(FLOW_DIR)/2_pdn.stamp $(FLOW_DIR)/1_floorplan.odb
	$(call flow_run,pdn,2_pdn)

# global placement
$(FLOW_DIR)/3_place.stamp: FORCE
	$(call flow_stamp,flow/place.tcl $(SDC_FILES) $(wildcard constraints/*.tcl))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/2_pdn.odb
	$(call flow_run,place,3_place)

# scan chains in placement order, then placement again
$(FLOW_DIR)/4_scan_stitch.stamp: FORCE
	$(call flow_stamp,flow/scan_stitch.tcl flow/supplies.tcl)

$(FLOW_DIR)/4_scan_stitch.odb $(SCAN_CHAINS) &: $(FLOW_DIR)/4_scan_stitch.stamp $(FLOW_DIR)/3_place.odb
	$(call flow_run,scan_stitch,4_scan_stitch)
	@grep "^scan:" $(FLOW_DIR)/4_scan_stitch.log

# legal placement, with the DEF and netlist that the checks read
$(FLOW_DIR)/5_place.stamp: FORCE
	$(call flow_stamp,flow/detail_place.tcl flow/supplies.tcl)

$(FLOW_DIR)/5_place.odb $(PLACED_DEF) $(PLACED_NETLIST) &: $(FLOW_DIR)/5_place.stamp $(FLOW_DIR)/4_scan_stitch.odb
	$(call flow_run,detail_place,5_place)

# clock tree, with both corners from here on
late_env = $(flow_env) FLOW_FAST_LIBS="$(FAST_LIBS) $(SLVT_FAST_LIBS)"
late_run = @echo "flow: $(2)"; $(late_env) FLOW_SDC=$(or $(3),$(firstword $(SDC_FILES))) \
    $(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || { tail -30 $(FLOW_DIR)/$(2).log; exit 1; }

.PHONY: cts
cts: $(FLOW_DIR)/6_cts.odb

$(FLOW_DIR)/6_cts.stamp: FORCE
	$(call flow_stamp,flow/cts.tcl flow/clock_nets.tcl flow/supplies.tcl $(FLOW_HOOK_CTS) $(SDC_FILES) $(wildcard constraints/*.tcl) $(FAST_LIBS) $(SLVT_FAST_LIBS))

$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/6_cts.stamp $(FLOW_DIR)/5_place.odb
	$(call late_run,cts,6_cts)

# scan chains ordered by clock leaf, with the description of the final order
SCAN_ORDER := $(FLOW_DIR)/scan_order.json

$(FLOW_DIR)/6_scan_order.stamp: FORCE
	$(call flow_stamp,flow/scan_order.tcl flow/supplies.tcl $(SDC_FILES) $(wildcard constraints/*.tcl))

$(FLOW_DIR)/6_scan_order.odb $(SCAN_ORDER) &: $(FLOW_DIR)/6_scan_order.stamp $(FLOW_DIR)/6_cts.odb
	$(call late_run,scan_order,6_scan_order,constraints/shift.sdc)
	@grep "^scan order:" $(FLOW_DIR)/6_scan_order.log
	@$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --chains $(SCAN_ORDER) --settings flow/settings.tcl \
	    $(FLOW_LEFS:%=--lef %) > $(FLOW_DIR)/6_scan_order.check || { cat $(FLOW_DIR)/6_scan_order.check; exit 1; }

# hold in scan shift, with that mode's constraints
.PHONY: test-hold
test-hold: $(FLOW_DIR)/6_test_hold.odb

$(FLOW_DIR)/6_test_hold.stamp: FORCE
	$(call flow_stamp,flow/test_hold.tcl $(SDC_FILES) $(wildcard constraints/*.tcl))

$(FLOW_DIR)/6_test_hold.odb: $(FLOW_DIR)/6_test_hold.stamp $(FLOW_DIR)/6_scan_order.odb
	$(call late_run,test_hold,6_test_hold,constraints/shift.sdc)

# global route with repair on its wires; it stops on overflow
.PHONY: groute route
groute: $(FLOW_DIR)/7_groute.odb
route: $(FLOW_DIR)/8_route.odb

$(FLOW_DIR)/7_groute.stamp: FORCE
	$(call flow_stamp,flow/groute.tcl)

$(FLOW_DIR)/7_groute.odb: $(FLOW_DIR)/7_groute.stamp $(FLOW_DIR)/6_test_hold.odb
	$(call late_run,groute,7_groute)

# hold in scan shift once more, on the global routes
.PHONY: groute-test
groute-test: $(FLOW_DIR)/7_groute_test.odb

$(FLOW_DIR)/7_groute_test.stamp: FORCE
	$(call flow_stamp,flow/groute_test.tcl $(SDC_FILES) $(wildcard constraints/*.tcl))

$(FLOW_DIR)/7_groute_test.odb: $(FLOW_DIR)/7_groute_test.stamp $(FLOW_DIR)/7_groute.odb
	$(call late_run,groute_test,7_groute_test,constraints/shift.sdc)

# detailed route
$(FLOW_DIR)/8_route.stamp: FORCE
	$(call flow_stamp,flow/route.tcl flow/route_markers.tcl flow/extract.tcl)

$(FLOW_DIR)/8_route.odb: $(FLOW_DIR)/8_route.stamp $(FLOW_DIR)/7_groute_test.odb
	$(call late_run,route,8_route)
	@grep "^route:" $(FLOW_DIR)/8_route.log

# the last repairs, on extracted wires of the routed database
.PHONY: eco final gds sdf
eco: $(FLOW_DIR)/9_eco.odb
final: $(FINAL_DEF)
gds: $(FINAL_GDS)

$(FLOW_DIR)/9_eco.stamp: FORCE
	$(call flow_stamp,flow/eco.tcl flow/route_markers.tcl flow/extract.tcl)

$(FLOW_DIR)/9_eco.odb: $(FLOW_DIR)/9_eco.stamp $(FLOW_DIR)/8_route.odb
	$(call late_run,eco,9_eco)
	@grep "^eco:" $(FLOW_DIR)/9_eco.log

# slew and load in scan shift, on extracted wires of the routed database
$(FLOW_DIR)/9_eco_test.stamp: FORCE
	$(call flow_stamp,flow/eco_test.tcl flow/route_markers.tcl flow/extract.tcl $(SDC_FILES) $(wildcard constraints/*.tcl))

$(FLOW_DIR)/9_eco_test.odb: $(FLOW_DIR)/9_eco_test.stamp $(FLOW_DIR)/9_eco.odb
	$(call late_run,eco_test,9_eco_test,constraints/shift.sdc)
	@grep "^eco test:" $(FLOW_DIR)/9_eco_test.log

# fill, and the DEF, netlist and parasitics of the routed design

$(FLOW_DIR)/10_final.stamp: FORCE
	$(call flow_stamp,flow/final.tcl flow/supplies.tcl flow/extract.tcl)

$(FLOW_DIR)/10_final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef &: $(FLOW_DIR)/10_final.stamp $(FLOW_DIR)/9_eco_test.odb
	$(call late_run,final,10_final)
	@grep "^final:" $(FLOW_DIR)/10_final.log

# GDS streamed by the layout viewer's Python, with the kit's cell layouts; the kit draws none for its fake memories
KIT_GDS := $(wildcard $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)
$(BUILD)/%/final.gds: $(BUILD)/%/final.def scripts/def_to_gds.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the layout viewer's module"; exit 1; }
	$(PYTHON_EXE) scripts/def_to_gds.py --def $< --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    $(FLOW_LEFS:%=--lef %) $(KIT_GDS:%=--gds %) --black-box 'fake*' $@

# utilization, routing overflow, slack and the checks of every mode at placement; a fault fails its mode
place-report: $(FLOW_MODES:%=$(FLOW_DIR)/reports/%.txt)
	@cat $^

$(FLOW_DIR)/reports/%.txt: $(FLOW_DIR)/5_place.odb constraints/%.sdc $(wildcard constraints/*.tcl) flow/report_place.tcl \
    flow/check_place.tcl flow/load.tcl flow/settings.tcl flow/libraries.tcl
	@mkdir -p $(dir $@)
	@echo "flow: report of mode $*"; $(flow_env) FLOW_SDC=constraints/$*.sdc FLOW_MODE=$* \
	    $(PNR) flow/report_place.tcl > $(FLOW_DIR)/reports/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/reports/$*.log; exit 1; }
	@grep "^place:" $(FLOW_DIR)/reports/$*.log > $@

# each check of the report seen to fail on a damaged copy of the constraints or of the placed design
PLACE_CHECK_CASES := constraints macros supplies clock
place-check-test: $(PLACE_CHECK_CASES:%=$(FLOW_DIR)/check_test/%.passed)

$(FLOW_DIR)/check_test/%.passed: $(FLOW_DIR)/5_place.odb $(SDC_FILES) $(wildcard constraints/*.tcl) flow/check_place.tcl \
    flow/check_place_test.tcl flow/load.tcl flow/settings.tcl flow/libraries.tcl
	@mkdir -p $(dir $@)
	@echo "flow: check test $*"; $(flow_env) FLOW_SDC=$(firstword $(SDC_FILES)) FLOW_CHECK_CASE=$* \
	    $(PNR) flow/check_place_test.tcl > $(FLOW_DIR)/check_test/$*.log 2>&1 || { tail -30 $(FLOW_DIR)/check_test/$*.log; exit 1; }
	@grep "^check test:" $(FLOW_DIR)/check_test/$*.log > $@ && cat $@

# the place stage stands only with every mode's checks passed and each check seen to fail
place: place-report place-check-test

# picture of the placed block for the documents, drawn with the layout viewer's Python
image: doc/$(LEVEL)_placed.png

doc/$(LEVEL)_placed.png: $(if $(filter $(TOP),$(LEVEL)),$(PLACED_DEF),$(FINAL_DEF)) scripts/draw_placement.py \
    scripts/check_floorplan.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the layout viewer's module"; exit 1; }
	$(PYTHON_EXE) scripts/draw_placement.py --def $< $(FLOW_LEFS:%=--lef %) $@

# insertion delay and skew of each clock and of the macros against their registers, the port registers' distance
# from the mean, and the clock slew at TT, on the routed design and, from estimated wires, after the tree and the global route
.PHONY: clocks clocks-tree picture
CLOCK_STAGES := 6_cts 7_groute_test
clocks: $(if $(filter $(TOP),$(LEVEL)),clocks-tree) $(LAYOUT_DIR)/reports/clocks.txt
clocks-tree: $(CLOCK_STAGES:%=$(FLOW_DIR)/reports/clocks_%.txt)

clock_report = @mkdir -p $(dir $@); echo "flow: clock report of $(1)"; \
    $(late_env) FLOW_DIR=$(3) FLOW_TYPICAL_LIBS="$(TYPICAL_LIBS) $(call kit_libs,TT,SL)" FLOW_SDC=constraints/func.sdc FLOW_CLOCK_STAGE=$(1) \
    $(PNR) flow/report_clocks.tcl > $(2) 2>&1 || { tail -30 $(2); exit 1; }; grep "^clocks:" $(2) > $@ && cat $@

$(LAYOUT_DIR)/reports/clocks.txt: $(FINAL_ODB) $(FINAL_SPEF) flow/report_clocks.tcl $(SDC_FILES) $(wildcard constraints/*.tcl)
	$(call clock_report,10_final,$(LAYOUT_DIR)/reports/clocks.log,$(LAYOUT_DIR))

$(FLOW_DIR)/reports/clocks_%.txt: $(FLOW_DIR)/%.odb flow/report_clocks.tcl $(SDC_FILES) $(wildcard constraints/*.tcl)
	$(call clock_report,$*,$(FLOW_DIR)/reports/clocks_$*.log,$(FLOW_DIR))

# picture of the routed block for the documents, drawn with the layout viewer's Python
picture: doc/$(LEVEL)_routed.png

doc/$(LEVEL)_routed.png: $(FINAL_DEF) scripts/draw_routed.py scripts/draw_placement.py scripts/check_floorplan.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the layout viewer's module"; exit 1; }
	$(PYTHON_EXE) scripts/draw_routed.py --def $(FINAL_DEF) $(FLOW_LEFS:%=--lef %) $@

# hand-off views of the routed design, with the timing reports of every mode
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_THREADS := 4
VIEW_LINKS := $(addprefix $(VIEW_DIR)/$(TOP),.gds .odb .def .v .spef)
VIEWS := $(VIEW_LINKS) $(VIEW_DIR)/$(TOP)_supplies.v $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP)_ff.lib \
    $(FLOW_MODES:%=$(VIEW_DIR)/$(TOP)_%.sdc)
VIEW_REPORTS := $(foreach mode,$(FLOW_MODES),$(VIEW_DIR)/timing/$(mode).setup.rpt $(VIEW_DIR)/timing/$(mode).hold.rpt)
view_env = FLOW_DIR=$(LAYOUT_DIR) FLOW_THREADS=$(VIEW_THREADS) FLOW_LEFS="$(FLOW_LEFS)" VIEW_DIR=$(VIEW_DIR)

# the routed design's own files, hard linked so that the hand-off folder takes no space of its own
$(VIEW_DIR)/$(TOP).gds: $(FINAL_GDS)
$(VIEW_DIR)/$(TOP).odb: $(FINAL_ODB)
$(VIEW_DIR)/$(TOP).def: $(FINAL_DEF)
$(VIEW_DIR)/$(TOP).v: $(FINAL_NETLIST)
$(VIEW_DIR)/$(TOP).spef: $(FINAL_SPEF)
$(VIEW_LINKS):
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@

# the func constraints without the ports' driving cells, for the Liberty views
VIEW_SDC_DIR := $(VIEW_DIR)/constraints
$(VIEW_SDC_DIR)/func.sdc: $(CONSTRAINT_FILES)
	@mkdir -p $(VIEW_SDC_DIR)
	@grep -q '^set_driving_cell' constraints/ports.tcl || { echo "views: constraints/ports.tcl sets no driving cell"; exit 1; }
	@cp $(CONSTRAINT_FILES) $(VIEW_SDC_DIR)
	@sed -i '/^set_driving_cell/d' $(VIEW_SDC_DIR)/ports.tcl
	@! grep -l 'set_driving_cell' $(VIEW_SDC_DIR)/* || { echo "views: a driving cell is left in the copy"; exit 1; }

# a Liberty view a corner, each in its own session; the slow one also writes the abstract and the netlist with supplies
view_run = @echo "views: $(1) corner"; $(view_env) FLOW_LIBS="$(2)" FLOW_SDC=$(VIEW_SDC_DIR)/func.sdc FLOW_VIEW_CORNER=$(1) \
    $(PNR) flow/views.tcl > $(VIEW_DIR)/$(1).log 2>&1 || { tail -30 $(VIEW_DIR)/$(1).log; exit 1; }; \
    grep -q '^ *cell *( *"*$(TOP)"* *)' $(VIEW_DIR)/$(TOP)_$(1).lib || { echo "views: $(TOP)_$(1).lib holds no cell $(TOP)"; exit 1; }

$(VIEW_DIR)/$(TOP)_ss.lib $(VIEW_DIR)/$(TOP).lef $(VIEW_DIR)/$(TOP)_supplies.v &: $(FINAL_ODB) $(FINAL_SPEF) \
    $(VIEW_SDC_DIR)/func.sdc flow/views.tcl flow/settings.tcl flow/libraries.tcl
	$(call view_run,ss,$(SLOW_LIBS) $(SLVT_SLOW_LIBS))

$(VIEW_DIR)/$(TOP)_ff.lib: $(FINAL_ODB) $(FINAL_SPEF) $(VIEW_SDC_DIR)/func.sdc flow/views.tcl flow/settings.tcl flow/libraries.tcl
	$(call view_run,ff,$(FAST_LIBS) $(SLVT_FAST_LIBS))

# Setup at SS and hold at FF of every mode, one corner a session, on the extracted parasitics: summary,
# mean clock arrival, port budgets and the worst 50 paths. The setup session also writes the mode's
# constraints as the timer holds them. A report without one of its sections fails.
VIEW_SECTIONS := summary "clock arrival" "port budgets" "worst 50 paths"
view_timing = @mkdir -p $(VIEW_DIR)/timing; echo "views: $(2) of mode $(1)"; \
    $(view_env) FLOW_LIBS="$(3)" FLOW_SDC=constraints/$(1).sdc FLOW_MODE=$(1) FLOW_CHECK=$(2) \
    VIEW_REPORT=$(VIEW_DIR)/timing/$(1).$(2).rpt VIEW_SDC=$(VIEW_DIR)/$(TOP)_$(1).sdc \
    $(PNR) flow/report_timing.tcl > $(VIEW_DIR)/timing/$(1).$(2).log 2>&1 \
    || { rm -f $(VIEW_DIR)/timing/$(1).$(2).rpt; tail -30 $(VIEW_DIR)/timing/$(1).$(2).log; exit 1; }; \
    for section in $(VIEW_SECTIONS); do grep -qx "$$section" $(VIEW_DIR)/timing/$(1).$(2).rpt \
    || { echo "views: $(1).$(2).rpt has no section $$section"; rm -f $(VIEW_DIR)/timing/$(1).$(2).rpt; exit 1; }; done; \
    grep "^timing:" $(VIEW_DIR)/timing/$(1).$(2).log

VIEW_TIMING_INPUTS := $(FINAL_ODB) $(FINAL_SPEF) $(wildcard constraints/*.tcl) flow/report_timing.tcl \
    flow/settings.tcl flow/libraries.tcl

$(VIEW_DIR)/timing/%.setup.rpt $(VIEW_DIR)/$(TOP)_%.sdc: constraints/%.sdc $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,setup,$(SLOW_LIBS) $(SLVT_SLOW_LIBS))

$(VIEW_DIR)/timing/%.hold.rpt: constraints/%.sdc $(VIEW_TIMING_INPUTS)
	$(call view_timing,$*,hold,$(FAST_LIBS) $(SLVT_FAST_LIBS))

# the budget check seen to fail once, on a copy of the constraints whose ingress budget is not the specification's
.PHONY: views-check-test
views-check-test: $(VIEW_DIR)/check_test/passed

$(VIEW_DIR)/check_test/passed: $(VIEW_TIMING_INPUTS) $(CONSTRAINT_FILES)
	@mkdir -p $(VIEW_DIR)/check_test
	@cp $(CONSTRAINT_FILES) $(VIEW_DIR)/check_test
	@sed -i 's/-max 400 /-max 350 /' $(VIEW_DIR)/check_test/interfaces.tcl
	@grep -q -- '-max 350 ' $(VIEW_DIR)/check_test/interfaces.tcl || { echo "views: check test: the damage changed nothing"; exit 1; }
	@echo "views: check test"; if $(view_env) FLOW_LIBS="$(SLOW_LIBS) $(SLVT_SLOW_LIBS)" FLOW_SDC=$(VIEW_DIR)/check_test/func.sdc \
	    FLOW_MODE=func FLOW_CHECK=setup VIEW_REPORT=$(VIEW_DIR)/check_test/func.setup.rpt VIEW_SDC=$(VIEW_DIR)/check_test/$(TOP)_func.sdc \
	    $(PNR) flow/report_timing.tcl > $(VIEW_DIR)/check_test/run.log 2>&1; then \
	    echo "views: check test: the report passed an ingress budget of 350 ps"; exit 1; fi
	@grep -m 1 "the specification 400 ps" $(VIEW_DIR)/check_test/run.log > $@ \
	    || { echo "views: check test: failed without naming the budget"; tail -5 $(VIEW_DIR)/check_test/run.log; exit 1; }
	@echo "views: check test: the report fails on an ingress budget of 350 ps"

# delays of the routed design for the netlist simulations, one corner a session
FINAL_SDF := $(LAYOUT_DIR)/final_slow.sdf $(LAYOUT_DIR)/final_fast.sdf
SDF_LIBS_slow = $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
SDF_LIBS_fast = $(FAST_LIBS) $(SLVT_FAST_LIBS)
sdf: $(FINAL_SDF)

$(LAYOUT_DIR)/final_%.sdf: $(FINAL_ODB) $(FINAL_SPEF) flow/sdf.tcl constraints/capture.sdc $(wildcard constraints/*.tcl)
	@echo "flow: SDF, $* corner"; $(flow_env) FLOW_DIR=$(LAYOUT_DIR) FLOW_LIBS="$(SDF_LIBS_$*)" FLOW_THREADS=4 FLOW_SDC=constraints/capture.sdc FLOW_SDF=$@ \
	    $(PNR) flow/sdf.tcl > $(LAYOUT_DIR)/sdf_$*.log 2>&1 || { tail -30 $(LAYOUT_DIR)/sdf_$*.log; exit 1; }
