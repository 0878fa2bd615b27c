# The ECO's layout: release 1.0's routed database with the new cones of the changed registers copied in,
# placed among cells that stay where they are, and routed again on the changed nets alone.
ECO_COMPARE := $(ECO_DIR)/compare
ECO_START := $(BUILD)/flow/10_final.odb
ECO_START_SPEF := $(BUILD)/flow/final.spef
ECO_THREADS := 8
ECO_PREFIX := eco_$(ECO)_
ECO_LIBS = $(SLOW_LIBS) $(SLVT_SLOW_LIBS)
# registers whose next-state logic the ECO may change; a change anywhere else stops it
ECO_EXPECTED := u_mbist.issue_*
# needed, or always to run the repair on a layout that needs none
ECO_REPAIR ?= needed

.PHONY: eco-compare eco-layout eco-layout-check eco-timing
eco-compare: $(ECO_COMPARE)/summary.txt
eco-layout: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef eco-layout-check eco-timing

# Registers whose cones differ between release 1.0's netlist and the ECO's. The lists keep their date
# while their content stays, so that a new run of the comparison redoes no layout stage.
$(ECO_COMPARE)/summary.txt: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) scripts/eco_cones.py
	@mkdir -p $(ECO_COMPARE)
	$(PYTHON) scripts/eco_cones.py compare --self-test --old $(SYNTH_NETLIST) --new $(ECO_SYNTH_NETLIST) \
	    $(ECO_LIBS:%=--lib %) --expect '$(ECO_EXPECTED)' --out $(ECO_COMPARE)

$(ECO_COMPARE)/changed.tsv $(ECO_COMPARE)/registers.txt: $(ECO_COMPARE)/summary.txt ;

# the ECO's routed netlist against its synthesized one, scan aside
eco-layout-check: $(ECO_COMPARE)/layout/layout.txt

$(ECO_COMPARE)/layout/layout.txt: $(ECO_SYNTH_NETLIST) $(ECO_FLOW)/final.v scripts/eco_cones.py
	$(PYTHON) scripts/eco_cones.py layout --self-test --synth $(ECO_SYNTH_NETLIST) --layout $(ECO_FLOW)/final.v \
	    $(ECO_LIBS:%=--lib %) --ignore 'port scan_out*' --out $(ECO_COMPARE)/layout

# the router's commands that copy the new cones
$(ECO_FLOW)/eco_edit.tcl $(ECO_FLOW)/eco_edit.cells &: $(ECO_COMPARE)/changed.tsv $(ECO_SYNTH_NETLIST) scripts/eco_cones.py
	@mkdir -p $(ECO_FLOW)
	$(PYTHON) scripts/eco_cones.py edit --netlist $(ECO_SYNTH_NETLIST) --changed $(ECO_COMPARE)/changed.tsv \
	    $(ECO_LIBS:%=--lib %) --prefix $(ECO_PREFIX) --tcl $(ECO_FLOW)/eco_edit.tcl --cells $(ECO_FLOW)/eco_edit.cells

# Each stage reads the one before from the ECO's folder, the first the release's routed database.
eco_env = FLOW_DIR=$(ECO_FLOW) FLOW_THREADS=$(ECO_THREADS) FLOW_LEFS="$(FLOW_LEFS)" FLOW_LIBS="$(FLOW_LIBS)" \
    FLOW_FAST_LIBS="$(FAST_LIBS) $(SLVT_FAST_LIBS)" FLOW_SDC=$(firstword $(SDC_FILES)) ECO_PREFIX=$(ECO_PREFIX) \
    ECO_START=$(ECO_START) ECO_EDIT=$(ECO_FLOW)/eco_edit.tcl ECO_REGISTERS=$(ECO_COMPARE)/registers.txt ECO_REPAIR=$(ECO_REPAIR)
eco_run = @echo "eco: $(1)"; $(eco_env) $(PNR) flow/$(1).tcl > $(ECO_FLOW)/$(1).log 2>&1 || { tail -30 $(ECO_FLOW)/$(1).log; exit 1; }; \
    grep "^$(2)" $(ECO_FLOW)/$(1).log | grep -v " um from its start point"
eco_stamp = @$(PYTHON) scripts/stamp.py $@ flow/settings.tcl flow/libraries.tcl flow/load.tcl flow/eco_fill.tcl $(1) \
    --text "threads $(ECO_THREADS)" --text "prefix $(ECO_PREFIX)" $(2)

# the new cones, with the gates of the old ones that are left without load swept out
$(ECO_FLOW)/eco_cones.stamp: $(ECO_FLOW)/eco_edit.tcl FORCE
	$(call eco_stamp,flow/eco_cones.tcl $(ECO_FLOW)/eco_edit.tcl)

$(ECO_FLOW)/eco_cones.odb $(ECO_FLOW)/eco_cones.nets $(ECO_FLOW)/eco_start.cells &: $(ECO_FLOW)/eco_cones.stamp $(ECO_START)
	$(call eco_run,eco_cones,eco cones:)

# the new cells placed in room made from fillers
$(ECO_FLOW)/eco_place.stamp: FORCE
	$(call eco_stamp,flow/eco_place.tcl flow/supplies.tcl)

$(ECO_FLOW)/eco_place.odb: $(ECO_FLOW)/eco_place.stamp $(ECO_FLOW)/eco_cones.odb
	$(call eco_run,eco_place,eco place:)

# the changed nets routed again, and repair if the new cones miss
$(ECO_FLOW)/eco_route.stamp: $(ECO_COMPARE)/registers.txt FORCE
	$(call eco_stamp,flow/eco_route.tcl flow/route_markers.tcl flow/extract.tcl flow/supplies.tcl $(ECO_COMPARE)/registers.txt,\
	    --text "repair $(ECO_REPAIR)")

$(ECO_FLOW)/eco_route.odb: $(ECO_FLOW)/eco_route.stamp $(ECO_FLOW)/eco_place.odb
	$(call eco_run,eco_route,eco route:)

# the views of the ECO's layout, and the cells that it added and removed, for the sign-off's frozen table
$(ECO_FLOW)/10_final.stamp: FORCE
	$(call eco_stamp,flow/eco_final.tcl flow/extract.tcl)

$(ECO_FLOW)/10_final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef \
    $(ECO_FLOW)/added_cells.txt $(ECO_FLOW)/removed_cells.txt &: $(ECO_FLOW)/10_final.stamp $(ECO_FLOW)/eco_route.odb
	$(call eco_run,eco_final,eco)

# Setup at SS and hold at FF of every mode, one corner a session, before and after the ECO: the worst
# slack and the five worst paths that end at the changed registers.
ECO_MODES := $(basename $(notdir $(SDC_FILES)))
ECO_TIMING := $(ECO_FLOW)/timing
ECO_TIMING_REPORTS := $(foreach layout,release eco,$(foreach mode,$(ECO_MODES),\
    $(ECO_TIMING)/$(layout).$(mode).setup.rpt $(ECO_TIMING)/$(layout).$(mode).hold.rpt))
ECO_TIMING_INPUTS := flow/eco_timing.tcl flow/settings.tcl flow/libraries.tcl $(wildcard constraints/*.tcl) \
    $(ECO_COMPARE)/registers.txt
eco_timing = @mkdir -p $(ECO_TIMING); FLOW_DIR=$(1) FLOW_THREADS=$(ECO_THREADS) FLOW_LIBS="$(5)" FLOW_SDC=constraints/$(3).sdc \
    FLOW_MODE=$(3) FLOW_CHECK=$(4) ECO_LAYOUT=$(2) ECO_REGISTERS=$(ECO_COMPARE)/registers.txt ECO_REPORT=$@ \
    $(PNR) flow/eco_timing.tcl > $(@:.rpt=.log) 2>&1 || { rm -f $@; tail -30 $(@:.rpt=.log); exit 1; }; \
    grep "^eco timing:" $(@:.rpt=.log)

eco-timing: $(ECO_TIMING)/summary.txt

# one router session at a time, also under make -j
.NOTPARALLEL: eco-layout $(ECO_TIMING)/summary.txt

$(ECO_TIMING)/release.%.setup.rpt: constraints/%.sdc $(ECO_START) $(ECO_START_SPEF) $(ECO_TIMING_INPUTS)
	$(call eco_timing,$(BUILD)/flow,release,$*,setup,$(SLOW_LIBS) $(SLVT_SLOW_LIBS))

$(ECO_TIMING)/release.%.hold.rpt: constraints/%.sdc $(ECO_START) $(ECO_START_SPEF) $(ECO_TIMING_INPUTS)
	$(call eco_timing,$(BUILD)/flow,release,$*,hold,$(FAST_LIBS) $(SLVT_FAST_LIBS))

$(ECO_TIMING)/eco.%.setup.rpt: constraints/%.sdc $(ECO_FLOW)/10_final.odb $(ECO_FLOW)/final.spef $(ECO_TIMING_INPUTS)
	$(call eco_timing,$(ECO_FLOW),eco,$*,setup,$(SLOW_LIBS) $(SLVT_SLOW_LIBS))

$(ECO_TIMING)/eco.%.hold.rpt: constraints/%.sdc $(ECO_FLOW)/10_final.odb $(ECO_FLOW)/final.spef $(ECO_TIMING_INPUTS)
	$(call eco_timing,$(ECO_FLOW),eco,$*,hold,$(FAST_LIBS) $(SLVT_FAST_LIBS))

$(ECO_TIMING)/summary.txt: $(ECO_TIMING_REPORTS)
	@grep -h "^eco timing:" $(ECO_TIMING_REPORTS:.rpt=.log) > $@
	@cat $@
