# physical stages up to a legal placement; each reads the previous stage's database
FLOW_DIR := $(BUILD)/flow
FLOW_THREADS := 4
FLOW_LEFS := $(TECH_LEF) $(CELL_LEFS) $(SLVT_LEF) $(MACRO_LEFS)
FLOW_LIBS := $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
FLOW_MODES := $(basename $(notdir $(SDC_FILES)))
export FLOW_DIR FLOW_THREADS

PLACED_DEF := $(FLOW_DIR)/$(TOP)_placed.def
PLACED_NETLIST := $(FLOW_DIR)/$(TOP)_placed.v
SCAN_CHAINS := $(FLOW_DIR)/scan_chains.json
POWER_SOURCES := $(FLOW_DIR)/power_sources.toml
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
image: doc/$(TOP)_placed.png

doc/$(TOP)_placed.png: $(PLACED_DEF) scripts/draw_placement.py scripts/check_floorplan.py
	@test -n "$(PYTHON_EXE)" || { echo "PYTHON_EXE names no Python with the layout viewer's module"; exit 1; }
	$(PYTHON_EXE) scripts/draw_placement.py --def $(PLACED_DEF) $(FLOW_LEFS:%=--lef %) $@
